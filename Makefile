SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4

.PHONY: test bench early checks model cases model-test signoff clean

-include model/model.mk
-include model/murphi/murphi.mk
-include flow/flow.mk

test: bench part-place checks early

bench:
	signoff run signoff/hpcd.toml --only lock,design,bench
	signoff run signoff/hpcd_part.toml --only lock,design,bench

clean:
	rm -rf build/*
