# Metal-only ECO of one level, from its final database and the change list
# eco/ECO/changes.tcl, and the ECO's RTL, patched from rtl/ and synthesized.
# usage: make metal-eco LEVEL=hpcd ECO=trial-1
# Neither target runs the flow: the level's final database must exist.

BUILD_DIR ?= build
PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
METAL_ECO_THREADS ?= 4
ECO_BUILD = $(BUILD_DIR)/eco/$(ECO)
ECO_CHANGES ?= eco/$(ECO)/changes.tcl
ECO_OUT = $(ECO_BUILD)/$(LEVEL)
ECO_RTL = $(ECO_BUILD)/rtl
ECO_OPENROAD = openroad -exit -no_init -threads $(METAL_ECO_THREADS)
ECO_LEVEL_INPUTS_hpcd = $(BUILD_DIR)/hpcd_part/6_final.gds $(BUILD_DIR)/hpcd_part/views/hpcd_part.lef
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL)/%,$(if $(filter hpcd_part,$(LEVEL)),$(PART_RTL_FILES),$(RTL_FILES)))

.PHONY: metal-eco eco-rtl eco-synth eco-arguments

eco-arguments:
	@test -n "$(ECO)" -a -n "$(LEVEL)" || { echo "give ECO=NAME and LEVEL=hpcd or hpcd_part" >&2; exit 1; }

# The router runs in a scratch session from the DEF, with every net that the
# change list leaves held as a special net, and its wiring is spliced into
# the patched DEF, from which the new database is built.
metal-eco: eco-arguments
	@sh flow/stage.sh $(ECO_OUT)/metal_eco.stamp $(ECO_OUT)/logs/metal_eco.log \
	    flow/common.tcl flow/platform.tcl flow/$(LEVEL)/setup.tcl $(BUILD_DIR)/platform/platform.stamp \
	    $(ECO_CHANGES) $(BUILD_DIR)/$(LEVEL)/6_final.odb $(ECO_LEVEL_INPUTS_$(LEVEL)) \
	    flow/metal_eco.tcl flow/metal_eco_route.tcl flow/def_splice.tcl flow/metal_eco_finish.tcl \
	    flow/wire_shapes.tcl flow/gds.py -- \
	    env BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) \
	    THREADS=$(METAL_ECO_THREADS) OMP_NUM_THREADS=$(METAL_ECO_THREADS) \
	    ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_OUT) \
	    sh -c "$(ECO_OPENROAD) flow/metal_eco.tcl && $(ECO_OPENROAD) flow/metal_eco_route.tcl && \
	    tclsh flow/def_splice.tcl $(ECO_OUT)/patched.def $(ECO_OUT)/routed.def $(ECO_OUT)/changed_nets.txt \
	    $(ECO_OUT)/spliced.def && $(ECO_OPENROAD) flow/metal_eco_finish.tcl"
	@cat $(ECO_OUT)/metal_eco.rpt

# the RTL of the change, as a patch on a copy of rtl/
eco-rtl: eco-arguments
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.v $(ECO_RTL)/
	patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < eco/$(ECO)/rtl.patch

eco-synth: eco-rtl
	@sh flow/stage.sh $(ECO_OUT)/1_synth.stamp $(ECO_OUT)/logs/1_synth.log \
	    flow/synth.tcl flow/platform.tcl flow/$(LEVEL)/setup.tcl $(BUILD_DIR)/platform/platform.stamp $(ECO_RTL_FILES) -- \
	    env BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LEVEL=$(LEVEL) \
	    RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl
