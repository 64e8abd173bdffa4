# scan shift and four-state simulations

BUILD_DIR ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
SCAN_STAGE ?= 6_final
SCAN_DIR := $(BUILD_DIR)/scan

SCAN_PART_NETLIST ?= $(SCAN_DIR)/hpcd_part.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/hpcd.v
SCAN_PART_REPORT ?= $(BUILD_DIR)/hpcd_part/scan_chains.rpt
SCAN_TOP_REPORT ?= $(BUILD_DIR)/hpcd/scan_chains.rpt

FOUR_STATE_RTL ?= $(sort $(wildcard rtl/*.v))
# the final netlists of both levels
FOUR_STATE_NETLISTS ?= $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)

# The kit's Verilog models exist in RVT alone, and a cell has the same
# function at every threshold voltage, so netlists are read with RVT names.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
LOGIC_MODELS := $(foreach group,SIMPLE AO OA INVBUF,$(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(CELL_MODELS)/empty.v
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v
TO_RVT := sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

SHIFT_BUILD := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-SPECIFYIGN
SHIFT_MODELS := $(LOGIC_MODELS) tests/scan/sequential_cells.v tb/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)
SHIFT_BENCH := tests/scan/scan_chain_check.v

.PHONY: scan-shift scan-shift-part scan-shift-top four-state four-state-rtl four-state-netlist

scan-shift: scan-shift-part scan-shift-top

$(SCAN_DIR)/%.v: $(BUILD_DIR)/%/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	env SCAN_DB=$< SCAN_NETLIST=$@ openroad -exit -no_init -threads $(THREADS) tests/scan/write_netlist.tcl \
	    > $(SCAN_DIR)/$*_netlist.log 2>&1

scan-shift-part: $(SCAN_PART_NETLIST) $(SCAN_PART_REPORT)
	@mkdir -p $(SCAN_DIR)/part
	python3 tests/scan/chain_lengths.py $(SCAN_PART_REPORT) $(SCAN_PART_NETLIST) > $(SCAN_DIR)/part/lengths
	$(TO_RVT) $(SCAN_PART_NETLIST) > $(SCAN_DIR)/part/hpcd_part.v
	$(SHIFT_BUILD) --top scan_shift_part_tb -Mdir $(SCAN_DIR)/part -o shift $(SHIFT_MODELS) \
	    $(SCAN_DIR)/part/hpcd_part.v $(SHIFT_BENCH) tests/scan/scan_shift_part_tb.v > $(SCAN_DIR)/part/build.log 2>&1
	$(SCAN_DIR)/part/shift $$(cat $(SCAN_DIR)/part/lengths)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_PART_NETLIST) $(SCAN_PART_REPORT)
	@mkdir -p $(SCAN_DIR)/top
	python3 tests/scan/chain_lengths.py $(SCAN_TOP_REPORT) $(SCAN_TOP_NETLIST) \
	    $(SCAN_PART_REPORT) $(SCAN_PART_NETLIST) > $(SCAN_DIR)/top/lengths
	$(TO_RVT) $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) > $(SCAN_DIR)/top/hpcd.v
	$(SHIFT_BUILD) --top scan_shift_top_tb -Mdir $(SCAN_DIR)/top -o shift $(SHIFT_MODELS) \
	    $(SCAN_DIR)/top/hpcd.v $(SHIFT_BENCH) tests/scan/scan_shift_top_tb.v > $(SCAN_DIR)/top/build.log 2>&1
	$(SCAN_DIR)/top/shift $$(cat $(SCAN_DIR)/top/lengths)

four-state: four-state-rtl four-state-netlist

# the RTL instantiates the clock gate and tie cells, so it takes the
# project's models of them
four-state-rtl:
	@mkdir -p $(SCAN_DIR)
	iverilog -g2012 -o $(SCAN_DIR)/four_state_rtl.vvp -s four_state_tb $(FOUR_STATE_RTL) \
	    tb/models/ICGx1_ASAP7_75t_R.v tb/models/TIELOx1_ASAP7_75t_R.v $(MACRO_MODELS) tests/scan/four_state_tb.v
	vvp -n $(SCAN_DIR)/four_state_rtl.vvp > $(SCAN_DIR)/four_state_rtl.log; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(SCAN_DIR)/four_state_rtl.log; exit $$status

# Netlists take the kit's own sequential models, whose primitives keep X.
# Icarus reports their ifnone edge paths as unsupported, which only affects
# delays.
four-state-netlist: $(FOUR_STATE_NETLISTS)
	@mkdir -p $(SCAN_DIR)
	$(TO_RVT) $(FOUR_STATE_NETLISTS) > $(SCAN_DIR)/four_state_netlist.v
	iverilog -g2012 -o $(SCAN_DIR)/four_state_netlist.vvp -s four_state_tb $(LOGIC_MODELS) \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) $(SCAN_DIR)/four_state_netlist.v \
	    tests/scan/four_state_tb.v 2> $(SCAN_DIR)/four_state_netlist_build.log
	vvp -n $(SCAN_DIR)/four_state_netlist.vvp > $(SCAN_DIR)/four_state_netlist.log; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(SCAN_DIR)/four_state_netlist.log; exit $$status
