# scan shift simulation
# The chains of the level's netlist are traced from scan_in to scan_out, and a pattern is then shifted
# through all of them at once in Icarus. A top includes the netlist of every block it instantiates.
SCAN_SIM_STAGE ?= 9_final
SCAN_SIM_SOURCE ?= $(BUILD)
SCAN_SIM_TIMEOUT ?= 1800
SCAN_SIM := $(OUT)/scansim

SCAN_SIM_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_SIM_MEMORIES := tb/fakeram_256x128.sv tb/fakeram7_2048x39.sv
SCAN_SIM_MODULES := $(LEVEL) $(BLOCKS)
SCAN_SIM_NETLISTS := $(foreach module,$(SCAN_SIM_MODULES),$(BUILD)/$(module)/scansim/netlist.v)

SCAN_TRACE := /usr/bin/python3 tb/vpe_scan_chains.py --level $(LEVEL) --max-flops $(SCAN_MAX_FLOPS) \
	$(addprefix --cells ,$(SCAN_SIM_CELLS) $(SCAN_SIM_MEMORIES)) \
	$(foreach module,$(SCAN_SIM_MODULES),--report $(module)=$(SCAN_SIM_SOURCE)/$(module)/reports/scan_chains.txt)

.PHONY: scan-sim scan-sim-fault

# netlists of the level and its blocks
$(SCAN_SIM_NETLISTS): $(BUILD)/%/scansim/netlist.v: $(SCAN_SIM_SOURCE)/%/$(SCAN_SIM_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST=$@ $(OPENROAD) -log $(@D)/write_netlist.log flow/write_netlist.tcl

# compile and shift, in folder $(1) with the chain description of folder $(2)
define scan_shift
	timeout $(SCAN_SIM_TIMEOUT) iverilog -g2012 -s vpe_scan_tb $(if $(filter vpe_top,$(LEVEL)),-DSCAN_TOP) -I $(2) \
		-o $(1)/scan.vvp tb/vpe_scan_tb.sv tb/vpe_bench_pkg.sv $(SCAN_SIM_MEMORIES) \
		$(foreach module,$(SCAN_SIM_MODULES),$(1)/$(module).v) $(SCAN_SIM_CELLS) > $(1)/compile.log 2>&1 \
		|| { grep -i error $(1)/compile.log | head -5; echo "SCAN FAIL $(LEVEL): compile, see $(1)/compile.log"; exit 1; }
	timeout $(SCAN_SIM_TIMEOUT) vvp -n $(1)/scan.vvp > $(1)/run.log 2>&1 \
		|| { tail -5 $(1)/run.log; echo "SCAN FAIL $(LEVEL): the simulation stopped, see $(1)/run.log"; exit 1; }
	@grep "wrong bits" $(1)/run.log | head -10 || true
	@grep "^SCAN \(PASS\|FAIL\)" $(1)/run.log || echo "SCAN FAIL $(LEVEL): no result in $(1)/run.log"
endef

# chains of the level
scan-sim: $(SCAN_SIM_NETLISTS)
	@rm -rf $(SCAN_SIM)/run && mkdir -p $(SCAN_SIM)/run
	$(SCAN_TRACE) $(addprefix --netlist ,$^) --out $(SCAN_SIM)/run \
		|| { echo "SCAN FAIL $(LEVEL): chain trace, see $(SCAN_SIM)/run/chains.txt"; exit 1; }
	$(call scan_shift,$(SCAN_SIM)/run,$(SCAN_SIM)/run)
	@grep -q "^SCAN PASS" $(SCAN_SIM)/run/run.log

# The check must reject a broken netlist. The bad copy ties the scan input of the first scan flop in the
# netlist to scan_en. The trace must report the break, and the shift through the bad copy, checked against
# the chains of the good one, must fail.
SCAN_SIM_FAULT := $(SCAN_SIM)/fault/netlist.v $(filter-out $(SCAN_SIM)/netlist.v,$(SCAN_SIM_NETLISTS))

scan-sim-fault: scan-sim
	@rm -rf $(SCAN_SIM)/fault && mkdir -p $(SCAN_SIM)/fault
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(SCAN_SIM)/netlist.v > $(SCAN_SIM)/fault/netlist.v
	@if cmp -s $(SCAN_SIM)/netlist.v $(SCAN_SIM)/fault/netlist.v; then \
		echo "scan-sim-fault: no scan input found to break"; exit 1; fi
	@if $(SCAN_TRACE) $(addprefix --netlist ,$(SCAN_SIM_FAULT)) --out $(SCAN_SIM)/fault > $(SCAN_SIM)/fault/trace.log 2>&1; \
		then echo "scan-sim-fault: the trace passed a broken chain"; exit 1; fi
	@grep "is broken" $(SCAN_SIM)/fault/trace.log || { echo "scan-sim-fault: the trace missed the break"; exit 1; }
	$(call scan_shift,$(SCAN_SIM)/fault,$(SCAN_SIM)/run)
	@grep -q "^SCAN FAIL" $(SCAN_SIM)/fault/run.log || { echo "scan-sim-fault: the shift passed a broken chain"; exit 1; }
	@echo "scan-sim-fault: $(LEVEL) with a broken chain was rejected by the trace and by the shift"
