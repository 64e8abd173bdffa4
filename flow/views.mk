# The partition's abstract and timing models come from part-views, so only
# its other views are written here.

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
PART_VIEWS := $(PART)/views
TOP_VIEWS := $(TOP)/views

.PHONY: views part-views-rest top-views

views: part-views-rest top-views

# partition
part-views-rest: part-views
	@$(STAGE) $(PART_VIEWS)/gds.stamp $(PART)/logs/views_gds.log \
	    $(PART)/6_final.gds -- \
	    cp $(PART)/6_final.gds $(PART_VIEWS)/hpcd_part.gds
	@$(STAGE) $(PART_VIEWS)/netlist.stamp $(PART)/logs/views_netlist.log \
	    $(PART)/6_final.v -- \
	    cp $(PART)/6_final.v $(PART_VIEWS)/hpcd_part.v
	@for corner in $(VIEW_CORNERS); do \
	    $(STAGE) $(PART_VIEWS)/spef_$$corner.stamp $(PART)/logs/views_spef_$$corner.log \
	        $(PART)/6_final.spef -- \
	        cp $(PART)/6_final.spef $(PART_VIEWS)/hpcd_part_$$corner.spef || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    $(STAGE) $(PART_VIEWS)/sdc_$$mode.stamp $(PART)/logs/views_sdc_$$mode.log \
	        $(PART_COMMON) $(PART)/6_final.stamp flow/views_sdc.tcl -- \
	        env $(SETTINGS) LEVEL=hpcd_part MODE=$$mode VIEW_DIR=$(PART_VIEWS) $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done

# top, timed through the partition's models of the same corner
top-views: top-final part-views
	@$(STAGE) $(TOP_VIEWS)/lef.stamp $(TOP)/logs/views_lef.log \
	    $(TOP_COMMON) $(TOP)/6_final.stamp flow/abstract.tcl -- \
	    env $(SETTINGS) LEVEL=hpcd VIEW_SOURCE=6_final VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
	    $(STAGE) $(TOP_VIEWS)/lib_$$corner.stamp $(TOP)/logs/views_lib_$$corner.log \
	        $(TOP_COMMON) $(TOP)/6_final.stamp $(PART_VIEWS)/lib_$$corner.stamp flow/views_timing_model.tcl flow/view_tables.tcl -- \
	        env $(SETTINGS) LEVEL=hpcd CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/views_timing_model.tcl || exit 1; \
	done
	@$(STAGE) $(TOP_VIEWS)/gds.stamp $(TOP)/logs/views_gds.log \
	    $(TOP)/6_final.gds -- \
	    cp $(TOP)/6_final.gds $(TOP_VIEWS)/hpcd.gds
	@$(STAGE) $(TOP_VIEWS)/netlist.stamp $(TOP)/logs/views_netlist.log \
	    $(TOP)/6_final.v -- \
	    cp $(TOP)/6_final.v $(TOP_VIEWS)/hpcd.v
	@for corner in $(VIEW_CORNERS); do \
	    $(STAGE) $(TOP_VIEWS)/spef_$$corner.stamp $(TOP)/logs/views_spef_$$corner.log \
	        $(TOP)/6_final.spef -- \
	        cp $(TOP)/6_final.spef $(TOP_VIEWS)/hpcd_$$corner.spef || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	    $(STAGE) $(TOP_VIEWS)/sdc_$$mode.stamp $(TOP)/logs/views_sdc_$$mode.log \
	        $(TOP_COMMON) $(TOP)/6_final.stamp $(PART_VIEWS)/lib_slow.stamp $(PART_VIEWS)/lib_fast.stamp flow/views_sdc.tcl -- \
	        env $(SETTINGS) LEVEL=hpcd MODE=$$mode VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	done
