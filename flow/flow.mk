# Flow through placement for hpcd_part and hpcd. Each stage reruns only when
# the content of its inputs or its command line changes, since a fresh
# checkout gives every file a new date.

BUILD_DIR ?= build
THREADS ?= 4
PLACE_TIMING_DRIVEN ?= 1
PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

STAGE := sh flow/stage.sh
SETTINGS := BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) OMP_NUM_THREADS=$(THREADS)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PART := $(BUILD_DIR)/hpcd_part
TOP := $(BUILD_DIR)/hpcd
PLATFORM_STAMP := $(BUILD_DIR)/platform/platform.stamp

COMMON := flow/common.tcl flow/platform.tcl $(PLATFORM_STAMP)
PART_COMMON := $(COMMON) flow/hpcd_part/setup.tcl constraints/hpcd_part.sdc
TOP_COMMON := $(COMMON) flow/hpcd/setup.tcl constraints/hpcd.sdc

.PHONY: platform part-synth part-floorplan part-pdn part-global-place part-place top-global-place part-lef part-lib \
    part-check part-image top-synth top-floorplan top-pdn top-place top-check top-image \
    flow-place flow-check

# platform copy without the withdrawn fakeram_256x128
platform:
	@$(STAGE) $(PLATFORM_STAMP) $(BUILD_DIR)/platform/copy.log flow/copy_platform.sh -- \
	    env FLOW_HOME=$(FLOW_HOME) sh flow/copy_platform.sh $(PLATFORM_DIR)

# partition
part-synth: platform
	@$(STAGE) $(PART)/1_synth.stamp $(PART)/logs/1_synth.log \
	    flow/synth.tcl flow/platform.tcl flow/hpcd_part/setup.tcl $(PLATFORM_STAMP) $(RTL_FILES) -- \
	    env $(SETTINGS) LEVEL=hpcd_part RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl

part-floorplan: part-synth
	@$(STAGE) $(PART)/2_1_floorplan.stamp $(PART)/logs/2_1_floorplan.log \
	    $(PART_COMMON) $(PART)/1_synth.stamp flow/floorplan.tcl flow/hpcd_part/floorplan.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/floorplan.tcl

part-pdn: part-floorplan
	@$(STAGE) $(PART)/2_2_pdn.stamp $(PART)/logs/2_2_pdn.log \
	    $(PART_COMMON) $(PART)/2_1_floorplan.stamp flow/power.tcl flow/hpcd_part/pdn.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/power.tcl

part-global-place: part-pdn
	@$(STAGE) $(PART)/3_1_global_place.stamp $(PART)/logs/3_1_global_place.log \
	    $(PART_COMMON) $(PART)/2_2_pdn.stamp flow/global_place.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) flow/global_place.tcl

part-place: part-global-place
	@$(STAGE) $(PART)/3_place.stamp $(PART)/logs/3_place.log \
	    $(PART_COMMON) $(PART)/3_1_global_place.stamp flow/place.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/place.tcl

# partition views for the top: LEF from the floorplan, timing from placement
part-lef: part-pdn
	@$(STAGE) $(PART)/lef.stamp $(PART)/logs/lef.log \
	    $(PART_COMMON) $(PART)/2_2_pdn.stamp flow/abstract.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/abstract.tcl

part-lib: part-place
	@$(STAGE) $(PART)/lib_ss.stamp $(PART)/logs/lib_ss.log \
	    $(PART_COMMON) $(PART)/3_place.stamp flow/timing_model.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part CORNER=ss $(OPENROAD) flow/timing_model.tcl
	@$(STAGE) $(PART)/lib_ff.stamp $(PART)/logs/lib_ff.log \
	    $(PART_COMMON) $(PART)/3_place.stamp flow/timing_model.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part CORNER=ff $(OPENROAD) flow/timing_model.tcl

part-check: part-place
	@env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/check_floorplan.tcl

part-image: part-place
	@$(STAGE) $(PART)/image.stamp $(PART)/logs/image.log \
	    $(PART_COMMON) $(PART)/3_place.stamp flow/image.tcl flow/image.py -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/image.tcl

# top, with the partition as a block
top-synth: platform
	@$(STAGE) $(TOP)/1_synth.stamp $(TOP)/logs/1_synth.log \
	    flow/synth.tcl flow/platform.tcl flow/hpcd/setup.tcl $(PLATFORM_STAMP) $(RTL_FILES) -- \
	    env $(SETTINGS) LEVEL=hpcd RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl

top-floorplan: top-synth part-lef part-lib
	@$(STAGE) $(TOP)/2_1_floorplan.stamp $(TOP)/logs/2_1_floorplan.log \
	    $(TOP_COMMON) $(TOP)/1_synth.stamp $(PART)/lef.stamp $(PART)/lib_ss.stamp $(PART)/lib_ff.stamp \
	    flow/floorplan.tcl flow/hpcd/floorplan.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/floorplan.tcl

top-pdn: top-floorplan
	@$(STAGE) $(TOP)/2_2_pdn.stamp $(TOP)/logs/2_2_pdn.log \
	    $(TOP_COMMON) $(TOP)/2_1_floorplan.stamp flow/power.tcl flow/hpcd/pdn.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/power.tcl

top-global-place: top-pdn
	@$(STAGE) $(TOP)/3_1_global_place.stamp $(TOP)/logs/3_1_global_place.log \
	    $(TOP_COMMON) $(TOP)/2_2_pdn.stamp flow/global_place.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) flow/global_place.tcl

top-place: top-global-place
	@$(STAGE) $(TOP)/3_place.stamp $(TOP)/logs/3_place.log \
	    $(TOP_COMMON) $(TOP)/3_1_global_place.stamp flow/place.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/place.tcl

top-check: top-place
	@env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/check_floorplan.tcl

top-image: top-place
	@$(STAGE) $(TOP)/image.stamp $(TOP)/logs/image.log \
	    $(TOP_COMMON) $(TOP)/3_place.stamp flow/image.tcl flow/image.py -- \
	    env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/image.tcl

flow-place: part-place top-place
flow-check: part-check top-check
