# Flow through placement for hpcd_part and hpcd. Each stage reruns only when
# the content of its inputs or its command line changes, since a fresh
# checkout gives every file a new date.

BUILD_DIR ?= build
THREADS ?= 8
PLACE_TIMING_DRIVEN ?= 1
PLACE_REPAIR_TIMING ?= 1
# Detailed routing holds about 25 GB at 12 threads on the partition, so it
# has a thread count of its own. The defaults are the counts that every
# recorded run used, and a stage reruns when its count changes.
ROUTE_THREADS ?= 12
ECO_THREADS ?= 10
PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
# the partition's own modules, so that a change to a top-only file leaves
# the partition's stages as they are
PART_RTL_FILES ?= $(addprefix rtl/,bank_ports.v bdd_decoder.v bit_locator.v clock_gate.v decode_engine.v \
    flip_unit.v gf_antilog.v gf_cube_root.v gf_cubic_roots.v gf_log.v gf_power.v hpcd_part.v lookup_table.v \
    mod255_add.v mod255_csa.v plane_store.v regfile_64x64.v sram_256x64.v syndrome_array.v)

STAGE := sh flow/stage.sh
SETTINGS := BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) OMP_NUM_THREADS=$(THREADS)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PART := $(BUILD_DIR)/hpcd_part
TOP := $(BUILD_DIR)/hpcd
PLATFORM_STAMP := $(BUILD_DIR)/platform/platform.stamp

COMMON := flow/common.tcl flow/platform.tcl $(PLATFORM_STAMP)
PART_COMMON := $(COMMON) flow/hpcd_part/setup.tcl constraints/hpcd_part.sdc
TOP_COMMON := $(COMMON) flow/hpcd/setup.tcl constraints/hpcd.sdc

.PHONY: platform part-synth part-floorplan part-pdn part-global-place part-place part-cts part-grt part-route part-eco part-hold part-final \
    part-views top-global-place part-lef part-lib \
    part-check part-image part-final-image top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-hold top-final top-check top-image top-final-image \
    flow-place flow-check

# platform copy without the withdrawn fakeram_256x128
platform:
	@$(STAGE) $(PLATFORM_STAMP) $(BUILD_DIR)/platform/copy.log flow/copy_platform.sh -- \
	    env FLOW_HOME=$(FLOW_HOME) sh flow/copy_platform.sh $(PLATFORM_DIR)

# partition
part-synth: platform
	@$(STAGE) $(PART)/1_synth.stamp $(PART)/logs/1_synth.log \
	    flow/synth.tcl flow/platform.tcl flow/hpcd_part/setup.tcl $(PLATFORM_STAMP) $(PART_RTL_FILES) -- \
	    env $(SETTINGS) LEVEL=hpcd_part RTL_FILES="$(PART_RTL_FILES)" yosys -c flow/synth.tcl

part-floorplan: part-synth
	@$(STAGE) $(PART)/2_1_floorplan.stamp $(PART)/logs/2_1_floorplan.log \
	    $(PART_COMMON) $(PART)/1_synth.stamp flow/floorplan.tcl flow/scan_swap.tcl flow/hpcd_part/floorplan.tcl -- \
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
	    $(PART_COMMON) $(PART)/3_1_global_place.stamp flow/place.tcl flow/scan_stitch.tcl \
	    flow/spares.tcl flow/spare_group.tcl flow/hpcd_part/spares.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) \
	    sh -c "$(OPENROAD) flow/place.tcl && $(OPENROAD) flow/spares.tcl"

part-cts: part-place
	@$(STAGE) $(PART)/4_cts.stamp $(PART)/logs/4_cts.log \
	    $(PART_COMMON) $(PART)/3_place.stamp flow/cts.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/cts.tcl

part-grt: part-cts
	@$(STAGE) $(PART)/5_1_grt.stamp $(PART)/logs/5_1_grt.log \
	    $(PART_COMMON) $(PART)/4_cts.stamp flow/global_route.tcl flow/hpcd_part/route.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/global_route.tcl

part-route: part-grt
	@$(STAGE) $(PART)/5_2_route.stamp $(PART)/logs/5_2_route.log \
	    $(PART_COMMON) $(PART)/5_1_grt.stamp flow/detail_route.tcl -- \
	    env $(SETTINGS) THREADS=$(ROUTE_THREADS) OMP_NUM_THREADS=$(ROUTE_THREADS) LEVEL=hpcd_part \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl

# repair on extracted parasitics, and the changed nets routed again
part-eco: part-route
	@$(STAGE) $(PART)/5_3_eco.stamp $(PART)/logs/5_3_eco.log \
	    $(PART_COMMON) $(PART)/5_2_route.stamp flow/eco.tcl flow/eco_apply.tcl flow/hpcd_part/route.tcl -- \
	    env $(SETTINGS) THREADS=$(ECO_THREADS) OMP_NUM_THREADS=$(ECO_THREADS) LEVEL=hpcd_part \
	    sh -c "openroad -exit -no_init -threads $(ECO_THREADS) flow/eco.tcl && \
	    openroad -exit -no_init -threads $(ECO_THREADS) flow/eco_apply.tcl"

# hold repair on extracted parasitics, by threshold voltage swaps that keep every wire
part-hold: part-eco
	@$(STAGE) $(PART)/5_4_hold.stamp $(PART)/logs/5_4_hold.log \
	    $(PART_COMMON) $(PART)/5_3_eco.stamp flow/hold_eco.tcl flow/hpcd_part/hold.tcl -- \
	    env $(SETTINGS) THREADS=$(ECO_THREADS) OMP_NUM_THREADS=$(ECO_THREADS) LEVEL=hpcd_part \
	    openroad -exit -no_init -threads $(ECO_THREADS) flow/hold_eco.tcl

part-final: part-hold
	@$(STAGE) $(PART)/6_final.stamp $(PART)/logs/6_final.log \
	    $(PART_COMMON) $(PART)/5_4_hold.stamp flow/finish.tcl flow/gds.py -- \
	    env $(SETTINGS) LEVEL=hpcd_part $(OPENROAD) flow/finish.tcl

# hand-off views of the routed partition, one corner a session
part-views: part-final
	@$(STAGE) $(PART)/views/lef.stamp $(PART)/logs/views_lef.log \
	    $(PART_COMMON) $(PART)/6_final.stamp flow/abstract.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part VIEW_SOURCE=6_final VIEW_DIR=$(PART)/views $(OPENROAD) flow/abstract.tcl
	@$(STAGE) $(PART)/views/lib_slow.stamp $(PART)/logs/views_lib_slow.log \
	    $(PART_COMMON) $(PART)/6_final.stamp flow/timing_model.tcl flow/view_tables.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part CORNER=slow VIEW_SOURCE=6_final VIEW_DIR=$(PART)/views $(OPENROAD) flow/timing_model.tcl
	@$(STAGE) $(PART)/views/lib_fast.stamp $(PART)/logs/views_lib_fast.log \
	    $(PART_COMMON) $(PART)/6_final.stamp flow/timing_model.tcl flow/view_tables.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part CORNER=fast VIEW_SOURCE=6_final VIEW_DIR=$(PART)/views $(OPENROAD) flow/timing_model.tcl
	@$(STAGE) $(PART)/views/lib_typical.stamp $(PART)/logs/views_lib_typical.log \
	    $(PART_COMMON) $(PART)/6_final.stamp flow/timing_model.tcl flow/view_tables.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd_part CORNER=typical VIEW_SOURCE=6_final VIEW_DIR=$(PART)/views $(OPENROAD) flow/timing_model.tcl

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
	    $(PART)/3_place.stamp flow/picture.py -- \
	    openroad -python -exit -no_init flow/picture.py $(PART)/3_place.odb $(PART)/3_place.png

part-final-image: part-final
	@$(STAGE) $(PART)/final_image.stamp $(PART)/logs/final_image.log \
	    $(PART)/6_final.stamp flow/picture.py -- \
	    openroad -python -exit -no_init flow/picture.py $(PART)/6_final.odb $(PART)/6_final.png

# top, with the partition as a block
top-synth: platform
	@$(STAGE) $(TOP)/1_synth.stamp $(TOP)/logs/1_synth.log \
	    flow/synth.tcl flow/platform.tcl flow/hpcd/setup.tcl $(PLATFORM_STAMP) $(RTL_FILES) -- \
	    env $(SETTINGS) LEVEL=hpcd RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl

top-floorplan: top-synth part-views
	@$(STAGE) $(TOP)/2_1_floorplan.stamp $(TOP)/logs/2_1_floorplan.log \
	    $(TOP_COMMON) $(TOP)/1_synth.stamp $(PART)/views/lef.stamp $(PART)/views/lib_slow.stamp $(PART)/views/lib_fast.stamp \
	    flow/floorplan.tcl flow/scan_swap.tcl flow/hpcd/floorplan.tcl -- \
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
	    $(TOP_COMMON) $(TOP)/3_1_global_place.stamp flow/place.tcl flow/scan_stitch.tcl flow/hpcd/scan_chains.tcl \
	    flow/spares.tcl flow/spare_group.tcl flow/hpcd/spares.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd sh -c "$(OPENROAD) flow/place.tcl && $(OPENROAD) flow/hpcd/scan_chains.tcl && \
	    $(OPENROAD) flow/spares.tcl"

top-check: top-place
	@env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/check_floorplan.tcl

# the partitions are drawn from their own routed database
top-final-image: top-final
	@$(STAGE) $(TOP)/final_image.stamp $(TOP)/logs/final_image.log \
	    $(TOP)/6_final.stamp $(PART)/6_final.stamp flow/picture.py -- \
	    openroad -python -exit -no_init flow/picture.py $(TOP)/6_final.odb $(TOP)/6_final.png $(PART)/6_final.odb

top-image: top-place
	@$(STAGE) $(TOP)/image.stamp $(TOP)/logs/image.log \
	    $(TOP)/3_place.stamp flow/picture.py -- \
	    openroad -python -exit -no_init flow/picture.py $(TOP)/3_place.odb $(TOP)/3_place.png

top-cts: top-place
	@$(STAGE) $(TOP)/4_cts.stamp $(TOP)/logs/4_cts.log \
	    $(TOP_COMMON) $(TOP)/3_place.stamp $(PART)/views/hpcd_part_slow_latency.rpt flow/cts.tcl flow/hpcd/block_clocks.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/cts.tcl

top-grt: top-cts
	@$(STAGE) $(TOP)/5_1_grt.stamp $(TOP)/logs/5_1_grt.log \
	    $(TOP_COMMON) $(TOP)/4_cts.stamp flow/global_route.tcl flow/hpcd/route.tcl \
	    flow/hpcd/repair_spares.tcl flow/spare_group.tcl flow/hpcd/spares.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd sh -c "$(OPENROAD) flow/global_route.tcl && $(OPENROAD) flow/hpcd/repair_spares.tcl"

top-route: top-grt
	@$(STAGE) $(TOP)/5_2_route.stamp $(TOP)/logs/5_2_route.log \
	    $(TOP_COMMON) $(TOP)/5_1_grt.stamp flow/detail_route.tcl -- \
	    env $(SETTINGS) THREADS=$(ROUTE_THREADS) OMP_NUM_THREADS=$(ROUTE_THREADS) LEVEL=hpcd \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl

top-eco: top-route
	@$(STAGE) $(TOP)/5_3_eco.stamp $(TOP)/logs/5_3_eco.log \
	    $(TOP_COMMON) $(TOP)/5_2_route.stamp flow/eco.tcl flow/eco_apply.tcl flow/hpcd/route.tcl flow/hpcd/clock_trim.tcl flow/hpcd/hold.tcl flow/hpcd/boundary_margin.tcl \
	    $(PART)/views/hpcd_part_slow_latency.rpt $(PART)/views/hpcd_part_fast_latency.rpt -- \
	    env $(SETTINGS) THREADS=$(ECO_THREADS) OMP_NUM_THREADS=$(ECO_THREADS) LEVEL=hpcd \
	    sh -c "openroad -exit -no_init -threads $(ECO_THREADS) flow/eco.tcl && \
	    openroad -exit -no_init -threads $(ECO_THREADS) flow/eco_apply.tcl"

top-hold: top-eco
	@$(STAGE) $(TOP)/5_4_hold.stamp $(TOP)/logs/5_4_hold.log \
	    $(TOP_COMMON) $(TOP)/5_3_eco.stamp flow/hold_eco.tcl flow/hpcd/hold.tcl flow/hpcd/boundary_margin.tcl \
	    $(PART)/views/lib_slow.stamp $(PART)/views/lib_fast.stamp -- \
	    env $(SETTINGS) THREADS=$(ECO_THREADS) OMP_NUM_THREADS=$(ECO_THREADS) LEVEL=hpcd \
	    openroad -exit -no_init -threads $(ECO_THREADS) flow/hold_eco.tcl

# the partition's layout is merged into the top's stream
top-final: top-hold part-final
	@$(STAGE) $(TOP)/6_final.stamp $(TOP)/logs/6_final.log \
	    $(TOP_COMMON) $(TOP)/5_4_hold.stamp $(PART)/6_final.stamp flow/finish.tcl flow/gds.py -- \
	    env $(SETTINGS) LEVEL=hpcd $(OPENROAD) flow/finish.tcl

flow-place: part-place top-place
flow-check: part-check top-check
