SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF_CORES ?= 4

.PHONY: test bench bench-top bench-part coverage coverage-top coverage-part mutants mutants-top mutants-part \
    ci-check ci-early signoff clean

-include model/model.mk
-include model/murphi/murphi.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/checks/checks.mk
-include flow/eco.mk
-include tests/scan/scan.mk

# the checks CI runs on every landing
test: bench coverage mutants ci-check ci-early

bench: bench-top bench-part

bench-top:
	signoff run signoff/hpcd.toml --only lock,design,bench --out build/signoff/bench_hpcd

bench-part:
	signoff run signoff/hpcd_part.toml --only lock,design,bench --out build/signoff/bench_hpcd_part

coverage: coverage-top coverage-part

coverage-top:
	signoff run signoff/hpcd.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage_hpcd

coverage-part:
	signoff run signoff/hpcd_part.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage_hpcd_part

mutants: mutants-top mutants-part

mutants-top:
	signoff run signoff/hpcd.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants_hpcd

mutants-part:
	signoff run signoff/hpcd_part.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants_hpcd_part

# floorplan and scan targets held on the legalized partition, since keep-outs
# are only honoured once the rows are legal
ci-check: part-place
	env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/check_floorplan.tcl

ci-early: part-place top-synth
	signoff run signoff/hpcd_part.toml --early $(PART)/3_place.odb
	signoff run signoff/hpcd.toml --early $(TOP)/1_synth.v

# every level through the flow as far as it goes, then the whole sign-off
# and the project's own checks; every step runs, and any failure fails the
# target. flow/signoff.sh runs steps that read disjoint results side by side.
# The partition's sign-off runs beside the top's route (12 threads) with its
# 4 cores; the top's runs beside short checks only: at 6 cores it took 96 min
# in top-signoff-5, and at 8 its mutants runner once failed to start a script
# ("Text file busy", top-signoff-4).
PART_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
TOP_SIGNOFF_CORES ?= 6

signoff:
	env MAKE="$(MAKE)" PART_SIGNOFF_CORES=$(PART_SIGNOFF_CORES) TOP_SIGNOFF_CORES=$(TOP_SIGNOFF_CORES) \
	    bash flow/signoff.sh

clean:
	rm -rf build/*
