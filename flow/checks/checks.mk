# These read the final results as they stand, without running the flow,
# and fail when one is missing.

BUILD_DIR ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_ENV := BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECK_DIR)
CHECK_OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: check-slvt check-ir flat-timing top-bumps

# SLVT share of the standard cells at each level
SLVT_DBS ?= $(BUILD_DIR)/hpcd_part/6_final.odb $(BUILD_DIR)/hpcd/6_final.odb

check-slvt:
	env $(CHECK_ENV) LEVEL_DBS="$(SLVT_DBS)" OUTPUT_FILE=$(CHECK_DIR)/slvt.txt \
	    $(CHECK_OPENROAD) flow/checks/slvt.tcl

# spares of each level on its final database, against the list that the
# placement stage wrote, at the top with the groups added after repair
SPARE_LEVELS ?= hpcd_part $(BUILD_DIR)/hpcd_part/6_final.odb $(BUILD_DIR)/hpcd_part/spares.rpt \
    hpcd $(BUILD_DIR)/hpcd/6_final.odb $(BUILD_DIR)/hpcd/5_1_spares.rpt
# after a metal ECO, the list of spares that it used
SPARE_USED ?=
.PHONY: check-spares

check-spares:
	mkdir -p $(CHECK_DIR)
	env $(CHECK_ENV) SPARE_LEVELS="$(SPARE_LEVELS)" SPARE_USED="$(SPARE_USED)" OUTPUT_FILE=$(CHECK_DIR)/spares.txt \
	    $(CHECK_OPENROAD) flow/checks/spares.tcl

# static drop of partition and top added per rail, from sign-off's reports
# The top's figure is check-ir-top's, since sign-off's drop analysis feeds
# each partition's whole power through the middle of its pin straps.
IR_REPORTS ?= $(BUILD_DIR)/signoff/hpcd_part/report.json $(CHECK_DIR)/ir_top.txt

check-ir:
	tclsh flow/checks/ir_drop.tcl $(IR_REPORTS) $(CHECK_DIR)/ir_drop.txt

# flat setup and hold, one sta session for each mode and corner, on the
# netlists and parasitics that sign-off wrote for each level, with the
# partition's parasitics joined into the top's once for each corner
FLAT_TOP ?= $(BUILD_DIR)/signoff/hpcd
FLAT_PART ?= $(BUILD_DIR)/signoff/hpcd_part
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_TARGETS := $(addprefix flat-timing-,$(FLAT_SESSIONS))
.PHONY: $(FLAT_TARGETS)

upper = $(shell echo $(1) | tr a-z A-Z)

$(CHECK_DIR)/flat_%.spef: $(FLAT_TOP)/parasitics/%.spef $(FLAT_TOP)/layout/final.v \
        $(FLAT_PART)/parasitics/%.spef $(FLAT_PART)/layout/final.v flow/checks/stitch_spef.py
	mkdir -p $(CHECK_DIR)
	python3 flow/checks/stitch_spef.py \
	    --top-spef $(FLAT_TOP)/parasitics/$*.spef --top-netlist $(FLAT_TOP)/layout/final.v \
	    --part-spef $(FLAT_PART)/parasitics/$*.spef --part-netlist $(FLAT_PART)/layout/final.v \
	    --output $@.partial || { rm -f $@.partial; exit 1; }
	mv $@.partial $@

$(filter %_ss,$(FLAT_TARGETS)): $(CHECK_DIR)/flat_SS.spef
$(filter %_ff,$(FLAT_TARGETS)): $(CHECK_DIR)/flat_FF.spef

$(FLAT_TARGETS): flat-timing-%:
	env $(CHECK_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    TOP_NETLIST=$(FLAT_TOP)/layout/final.v PART_NETLIST=$(FLAT_PART)/layout/final.v \
	    FLAT_SPEF=$(CHECK_DIR)/flat_$(call upper,$(word 2,$(subst _, ,$*))).spef \
	    sta -no_init -no_splash -exit -threads $(THREADS) flow/checks/flat_timing.tcl

flat-timing: $(FLAT_TARGETS)
	tclsh flow/checks/flat_summary.tcl $(CHECK_DIR) $(FLAT_SESSIONS)

# supply bumps of the top, from its power grid
BUMPS_DB ?= $(BUILD_DIR)/hpcd/2_2_pdn.odb

top-bumps:
	env $(CHECK_ENV) LEVEL=hpcd DB=$(BUMPS_DB) BUMPS_FILE=signoff/hpcd.bumps.toml \
	    $(CHECK_OPENROAD) flow/hpcd/bumps.tcl

# static drop of the top alone, with each partition's power spread over its
# M6 supply pins, from the powers of the top's sign-off run
IR_TOP_DB ?= $(BUILD_DIR)/hpcd/6_final.odb
.PHONY: check-ir-top

check-ir-top:
	env $(CHECK_ENV) DB=$(IR_TOP_DB) $(CHECK_OPENROAD) flow/checks/ir_top.tcl

# clock paths of the worst paths across each partition's boundary, setup at
# SS and hold at FF, with the pessimism credit and what the derates cost,
# in flat timing's own session
BOUNDARY_SPEF_DIR ?= $(CHECK_DIR)
BOUNDARY_TARGETS := boundary-clock-func_ss boundary-clock-func_ff
.PHONY: boundary-clock $(BOUNDARY_TARGETS)

boundary-clock-func_ss: $(BOUNDARY_SPEF_DIR)/flat_SS.spef
boundary-clock-func_ff: $(BOUNDARY_SPEF_DIR)/flat_FF.spef

$(BOUNDARY_TARGETS): boundary-clock-func_%:
	rm -f $(CHECK_DIR)/boundary_clock_func_$*.txt
	env $(CHECK_ENV) MODE=func CORNER=$* \
	    TOP_NETLIST=$(FLAT_TOP)/layout/final.v PART_NETLIST=$(FLAT_PART)/layout/final.v \
	    FLAT_SPEF=$(BOUNDARY_SPEF_DIR)/flat_$(call upper,$*).spef \
	    sta -no_init -no_splash -exit -threads $(THREADS) flow/checks/boundary_clock.tcl

boundary-clock: $(BOUNDARY_TARGETS)

# each level's Liberty views against flat timing at its ports, setup at SS
# and hold at FF: the top's view in a wrapper with the top's ports, and the
# partition's views inside the top, with flat timing's own session as the
# reference
# The bar is 10 ps, since the partition's clock wire ahead of its first
# buffer can only be a lumped pin load in Liberty and leaves paths into the
# partition up to 9.6 ps better through the view (release 1.1 databases).
VIEW_ERROR_BAR ?= 10
VIEW_SPEF_DIR ?= $(CHECK_DIR)
PART_VIEW_DIR ?= $(BUILD_DIR)/hpcd_part/views
TOP_VIEW_DIR ?= $(BUILD_DIR)/hpcd/views
VIEW_TARGETS := check-views-ss check-views-ff
.PHONY: check-views $(VIEW_TARGETS)

view_corner = $(if $(filter ss,$(1)),slow,fast)

check-views-ss: $(VIEW_SPEF_DIR)/flat_SS.spef
check-views-ff: $(VIEW_SPEF_DIR)/flat_FF.spef

$(VIEW_TARGETS): check-views-%:
	rm -f $(CHECK_DIR)/view_ports_$*.*
	@for session in flat part top; do \
	    env $(CHECK_ENV) VIEW_SESSION=$$session CORNER=$* VIEW_ERROR_BAR=$(VIEW_ERROR_BAR) \
	        TOP_NETLIST=$(FLAT_TOP)/layout/final.v PART_NETLIST=$(FLAT_PART)/layout/final.v \
	        FLAT_SPEF=$(VIEW_SPEF_DIR)/flat_$(call upper,$*).spef TOP_SPEF=$(FLAT_TOP)/parasitics/$(call upper,$*).spef \
	        PART_VIEW=$(PART_VIEW_DIR)/hpcd_part_$(call view_corner,$*).lib TOP_VIEW=$(TOP_VIEW_DIR)/hpcd_$(call view_corner,$*).lib \
	        sta -no_init -no_splash -exit -threads $(THREADS) flow/checks/view_ports.tcl || exit 1; \
	done

check-views: $(VIEW_TARGETS)
