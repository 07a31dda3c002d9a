LEVEL ?= vpe_lane
THREADS ?= 8
ABSTRACT_STAGE ?= 9_final
BUILD ?= build

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export BUILD
export THREADS
export ABSTRACT_STAGE

include flow/rtl_files.mk
include flow/$(LEVEL).mk
include flow/$(LEVEL)_layout.mk
-include flow/$(LEVEL)_eco.mk

export DESIGN := $(LEVEL)
export OUT := $(BUILD)/$(LEVEL)
export SDC := constraints/$(LEVEL).sdc
export RTL := $($(LEVEL)_RTL)

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON_ODB := openroad -no_init -no_splash -python -exit

include flow/scan_sim.mk

.PHONY: synth floorplan pdn place scan cts grt route eco final gds abstract latency-slew flow check-floorplan check-floorplan-fault \
	image channel-cut congestion ci-flow ci xcheck signoff signoff-checks clean
.DELETE_ON_ERROR:
.SECONDARY:

# stamps
# A stage reruns when the content of one of its source inputs changed, not its time. Each level keeps
# a stamp for every source input, holding its hash, which is rewritten when make reads this file and
# only when the hash differs. Results of earlier stages are prerequisites by their own time.
source_stamp = $(if $(wildcard $(1)),$(shell stamp=$(OUT)/hash/$(1).sha; mkdir -p $$(dirname $$stamp); \
	hash=$$(sha256sum $(1) | cut -d' ' -f1); [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ] || echo $$hash > $$stamp; \
	echo $$stamp),$(error missing input $(1)))
stamps = $(foreach file,$(1),$(if $(filter $(BUILD)/%,$(file)),$(file),$(call source_stamp,$(file))))

SETTINGS := flow/$(LEVEL).mk flow/rtl_files.mk
ODB_COMMON := flow/platform.tcl $(SETTINGS)
LAYOUT_COMMON := $(ODB_COMMON) flow/$(LEVEL)_layout.mk
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib)
BLOCK_LATENCY := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_slow.latency_slew)
VIEWS := $(OUT)/$(LEVEL).lef $(foreach corner,slow typical fast,$(OUT)/$(LEVEL)_$(corner).lib $(OUT)/$(LEVEL)_$(corner).latency)

# synthesis
$(OUT)/1_synth.v: $(call stamps,flow/synth.tcl $(SETTINGS) $(RTL))
	@mkdir -p $(OUT)/reports $(OUT)/logs
	$(YOSYS) -q -c flow/synth.tcl -l $(OUT)/logs/1_synth.log

# floorplan, macros, pins and taps
$(OUT)/2_floorplan.odb: $(call stamps,flow/floorplan.tcl flow/$(LEVEL)_floorplan.tcl $(ODB_COMMON) $(OUT)/1_synth.v $(BLOCK_VIEWS))
	$(OPENROAD) -log $(OUT)/logs/2_floorplan.log flow/floorplan.tcl

# power grid
$(OUT)/3_pdn.odb: $(call stamps,flow/pdn.tcl $(ODB_COMMON) $(OUT)/2_floorplan.odb)
	$(OPENROAD) -log $(OUT)/logs/3_pdn.log flow/pdn.tcl

# global placement
$(OUT)/4_place.odb: $(call stamps,flow/place.tcl $(wildcard flow/$(LEVEL)_place.tcl) $(ODB_COMMON) $(SDC) $(OUT)/3_pdn.odb)
	$(OPENROAD) -log $(OUT)/logs/4_place.log flow/place.tcl

# scan cells and chains
$(OUT)/5_scan.odb: $(call stamps,flow/scan.tcl $(wildcard flow/$(LEVEL)_scan.tcl) $(LAYOUT_COMMON) $(SDC) $(OUT)/4_place.odb)
	$(OPENROAD) -log $(OUT)/logs/5_scan.log flow/scan.tcl

# clock tree, with timing repair at both corners
$(OUT)/6_cts.odb: $(call stamps,flow/cts.tcl flow/clock_latency.tcl $(LAYOUT_COMMON) $(SDC) $(OUT)/5_scan.odb $(BLOCK_VIEWS))
	CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) -log $(OUT)/logs/6_cts.log flow/cts.tcl

# global route and the level's clock balance on it, then a new global route and repair on its
# parasitics, in a session of its own
GRT_HOOKS = $(wildcard flow/$(LEVEL)_grt_adjust.tcl flow/$(LEVEL)_grt.tcl flow/$(LEVEL)_grt_balance.tcl) $(GRT_SCRIPTS)
$(OUT)/7_1_grt_route.odb: $(call stamps,flow/grt.tcl flow/grt_route.tcl $(GRT_HOOKS) $(LAYOUT_COMMON) $(SDC) $(OUT)/6_cts.odb) \
		$(BLOCK_LATENCY)
	CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) -log $(OUT)/logs/7_1_grt_route.log flow/grt.tcl
$(OUT)/7_grt.odb: $(call stamps,flow/grt_repair.tcl flow/grt_route.tcl $(wildcard flow/$(LEVEL)_grt_adjust.tcl) \
		$(LAYOUT_COMMON) $(SDC) $(OUT)/7_1_grt_route.odb)
	CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) -log $(OUT)/logs/7_grt.log flow/grt_repair.tcl

# detailed route
$(OUT)/8_route.odb: $(call stamps,flow/route.tcl $(LAYOUT_COMMON) $(OUT)/7_grt.odb)
	$(OPENROAD) -log $(OUT)/logs/8_route.log flow/route.tcl

# ECO on the routed database: repair on extracted parasitics, then route what changed
# Its parasitics are sign-off's, so its margins only cover the nets that are routed again.
ECO_DESIGN_REPAIR_FLAGS ?= -slew_margin 10
ECO_SETUP_REPAIR_FLAGS ?= -setup_margin 10
ECO_HOLD_MARGIN ?= 3
ECO_ROUTE_ITERATIONS ?= 20
ECO_ROUTE_ROUNDS ?= 3
ECO_ROUTE_ALL ?= 0
$(OUT)/8_1_eco.odb: $(call stamps,flow/eco.tcl flow/net_names.tcl $(wildcard flow/$(LEVEL)_eco.mk) $(LAYOUT_COMMON) $(SDC) $(OUT)/8_route.odb)
	CORNERS="$(REPAIR_CORNERS)" ECO_DESIGN_REPAIR_FLAGS="$(ECO_DESIGN_REPAIR_FLAGS)" \
		ECO_SETUP_REPAIR_FLAGS="$(ECO_SETUP_REPAIR_FLAGS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) \
		$(OPENROAD) -log $(OUT)/logs/8_eco.log flow/eco.tcl

# fill, final database, netlist and DEF
# FINAL_SOURCE names the stage that the final database starts from, the routed database or its ECO.
export FINAL_SOURCE ?= 8_route
$(OUT)/9_final.odb $(OUT)/9_final.def $(OUT)/9_final.v &: $(call stamps,flow/final.tcl flow/net_names.tcl $(LAYOUT_COMMON) $(SDC) $(OUT)/$(FINAL_SOURCE).odb)
	$(OPENROAD) -log $(OUT)/logs/9_final.log flow/final.tcl

# layout stream
# The platform's layer map and the cells' GDS are read where they lie. Macros of the kit without a
# layout stay empty cells, and hardened blocks come from their own final GDS.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/9_final.gds)
$(OUT)/9_final.gds: $(call stamps,$(OUT)/9_final.def $(BLOCK_GDS))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(OUT)/klayout.lyt --reference-dir $(OUT) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,$(MACROS) $(BLOCK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
		$(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/9_final.def \
		-rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		> $(OUT)/logs/9_gds.log 2>&1 || { tail -20 $(OUT)/logs/9_gds.log; rm -f $@; exit 1; }

# block views for the level above
# Each corner's timing view is written in a session of its own, since a session with several corners
# gives every view the slow corner's clock-to-output.
$(VIEWS) &: $(call stamps,flow/abstract.tcl flow/clock_latency.tcl $(LAYOUT_COMMON) $(SDC) $(OUT)/$(ABSTRACT_STAGE).odb)
	for corner in slow typical fast; do \
		CORNER=$$corner $(OPENROAD) -log $(OUT)/logs/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# clock insertion against the slew at the clock pin, which the level above reads on its routed clock
$(OUT)/$(LEVEL)_slow.latency_slew: $(call stamps,flow/block_latency.tcl flow/clock_latency.tcl $(LAYOUT_COMMON) $(SDC)) $(VIEWS)
	CORNER=slow $(OPENROAD) -log $(OUT)/logs/latency_slew.log flow/block_latency.tcl

# views of the blocks a level instantiates
# The block's own make decides whether its views are out of date.
$(BUILD)/%.lef $(BUILD)/%_slow.lib: FORCE
	$(MAKE) abstract LEVEL=$(notdir $(@D))
$(BUILD)/%_slow.latency_slew: FORCE
	$(MAKE) latency-slew LEVEL=$(notdir $(@D))

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
scan: $(OUT)/5_scan.odb
cts: $(OUT)/6_cts.odb
grt: $(OUT)/7_grt.odb
route: $(OUT)/8_route.odb
eco: $(OUT)/8_1_eco.odb
final: $(OUT)/9_final.odb
gds: $(OUT)/9_final.gds
abstract: $(VIEWS)
latency-slew: $(OUT)/$(LEVEL)_slow.latency_slew
flow: gds

# floorplan and scan targets
check-floorplan: $(OUT)/5_scan.odb
	$(PYTHON_ODB) flow/check_floorplan.py $(LEVEL) $(OUT)/5_scan.odb

# The check must reject a database that breaks its rules. The bad copy moves a port off its edge,
# turns a macro and joins two scan chains, and the target passes only when all three are reported.
check-floorplan-fault: $(OUT)/5_scan.odb
	$(OPENROAD) -log $(OUT)/logs/bad_floorplan.log flow/bad_floorplan.tcl
	@if $(PYTHON_ODB) flow/check_floorplan.py $(LEVEL) $(OUT)/bad_floorplan.odb > $(OUT)/logs/bad_floorplan_check.log 2>&1; then \
		echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@for rule in "not on the" "orientation" "chain"; do \
		grep -q "$$rule" $(OUT)/logs/bad_floorplan_check.log || { echo "check_floorplan.py missed: $$rule"; exit 1; }; done
	@echo "check_floorplan.py rejected the bad floorplan"

# wires across the cuts of the top's south channel, from the global route's guides
CHANNEL_STAGE ?= 7_grt
channel-cut:
	$(PYTHON_ODB) flow/channel_cut.py $(BUILD)/vpe_top/$(CHANNEL_STAGE).odb $(BUILD)/vpe_top/reports/channel_cut.txt M7

# where the top's global route runs out of room: cells by region, nets and guides along the channel,
# guides over the lanes, and the router's congested cells by region with a picture of them
CONGESTION_STAGE ?= 7_grt_congested
CONGESTION_REPORT := $(BUILD)/vpe_top/reports/7_congestion.rpt
congestion:
	$(PYTHON_ODB) flow/vpe_top_congestion.py $(BUILD)/vpe_top/$(CONGESTION_STAGE).odb \
		$(BUILD)/vpe_top/reports/congestion_$(CONGESTION_STAGE).txt \
		$(if $(wildcard $(CONGESTION_REPORT)),$(CONGESTION_REPORT) $(BUILD)/vpe_top/congestion_$(CONGESTION_STAGE).png)

IMAGE_STAGE ?= 9_final
image: $(OUT)/$(IMAGE_STAGE).odb
	IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/logs/image.log flow/image.tcl

# four-state simulation from reset
XCHECK_RTL := $(TOP_RTL) $(filter-out $(TOP_RTL),$(LANE_RTL))
XCHECK_BENCH := tb/vpe_bench_pkg.sv tb/fakeram_256x128.sv tb/fakeram7_2048x39.sv tb/vpe_xcheck_tb.sv
XCHECK_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -s vpe_xcheck_tb -o $(BUILD)/xcheck/xcheck.vvp $(XCHECK_RTL) $(XCHECK_BENCH) $(XCHECK_CELLS) \
		> $(BUILD)/xcheck/compile.log 2>&1 || { tail -20 $(BUILD)/xcheck/compile.log; exit 1; }
	vvp -n $(BUILD)/xcheck/xcheck.vvp | tee $(BUILD)/xcheck/run.log
	grep -q "^XCHECK PASS" $(BUILD)/xcheck/run.log

# continuous integration
ci-flow:
	$(MAKE) scan check-floorplan check-floorplan-fault LEVEL=vpe_lane
	$(MAKE) scan-sim-fault LEVEL=vpe_lane SCAN_SIM_STAGE=5_scan

ci: ci-flow xcheck
	/usr/bin/python3 model/vpe_schedule.py
	signoff run signoff/vpe_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/vpe_lane
	signoff run signoff/vpe_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/vpe_top
	signoff run signoff/vpe_lane.toml --early $(BUILD)/vpe_lane/5_scan.odb -j $(THREADS)
	$(MAKE) synth LEVEL=vpe_top
	signoff run signoff/vpe_top.toml --early $(BUILD)/vpe_top/1_synth.v -j $(THREADS)

# whole sign-off, lane first
# Both levels are built to GDS and judged by the installed command, whose top run reads the lane's. The
# project's own scripts then cover what the command does not measure. Every step after the build runs,
# and the target fails at the end if any of them failed.
signoff:
	$(MAKE) gds abstract LEVEL=vpe_lane
	$(MAKE) gds LEVEL=vpe_top
	$(MAKE) signoff-checks

signoff-checks:
	@status=0; \
	signoff run signoff/vpe_lane.toml -j $(THREADS) || status=1; \
	signoff run signoff/vpe_top.toml -j $(THREADS) || status=1; \
	$(MAKE) scan-sim LEVEL=vpe_lane || status=1; \
	$(MAKE) scan-sim LEVEL=vpe_top || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) -k power-ratios sram-idle ir-drop || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: at least one sign-off run or own check failed"; fi; \
	exit $$status

clean:
	rm -rf $(OUT)

FORCE:
include checks/power/power.mk
include checks/checks.mk
