# power ratios, SRAM idle and IR drop

POWER_OUT ?= $(BUILD)/power
POWER_LANE_ODB ?= $(BUILD)/vpe_lane/9_final.odb
POWER_TOP_ODB ?= $(BUILD)/vpe_top/9_final.odb
POWER_SIM := $(POWER_OUT)/sim/Vbench
POWER_FILES = $(shell /usr/bin/python3 checks/power/activity.py files)
POWER_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
POWER_TESTS := workload showtime idle
POWER_LANES := u_lane0 u_lane1 u_lane2 u_lane3
POWER_ACTIVITY := $(foreach test,$(POWER_TESTS),$(POWER_OUT)/activity/$(test)/window.saif)

# typical supply, and the load that the drop is judged at
POWER_SUPPLY := 0.7
POWER_IR_SCALE := 1.25

# bumps, VDD from the origin and VSS offset in x and y, as the power grid script plans them
POWER_BUMP_PITCH ?= 50
POWER_BUMP_ORIGIN ?= 25 25
POWER_BUMP_OFFSET ?= 25
POWER_BUMP_SIZE ?= 10

.PHONY: power-sim power-activity power-ratios power-ratios-fault sram-idle sram-idle-fault ir-drop ir-drop-fault

# testbench with SAIF tracing
# One compile serves every run. The file list comes from the design and sign-off configurations. The
# clock gate cell that the RTL instantiates gets a behavioural model of its own.
$(POWER_SIM): checks/power/trace_main.cpp checks/power/kit_cells.sv designs/vpe_top.json signoff/vpe_top.toml $(POWER_FILES)
	@mkdir -p $(POWER_OUT)/sim
	verilator --cc --exe --build --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
		--top-module vpe_top_tb --prefix Vbench -Mdir $(POWER_OUT)/sim -o Vbench --build-jobs $(THREADS) \
		$(POWER_FILES) checks/power/kit_cells.sv $(abspath checks/power/trace_main.cpp) > $(POWER_OUT)/sim/compile.log 2>&1 \
		|| { tail -30 $(POWER_OUT)/sim/compile.log; exit 1; }

power-sim: $(POWER_SIM)

# activity of each run over its steady window
$(POWER_OUT)/activity/%/window.saif: $(POWER_SIM)
	/usr/bin/python3 checks/power/activity.py run $(POWER_SIM) $* $(POWER_OUT)/activity

power-activity: $(POWER_ACTIVITY)

# standard-cell power at TT
# Every lane is the same netlist with its own instance's activity. The top counts its own cells.
POWER_LANE_RUNS := $(foreach test,$(POWER_TESTS) workload-run,$(foreach lane,$(POWER_LANES),$(test)_$(lane) $(test) vpe_top_tb/dut/$(lane)))
POWER_TOP_RUNS := $(foreach test,$(POWER_TESTS) workload-run,$(test) $(test) vpe_top_tb/dut)

$(POWER_OUT)/vpe_lane/power.done: checks/power/power.tcl checks/power/activity.py $(POWER_ACTIVITY) $(wildcard $(POWER_LANE_ODB))
	@test -f $(POWER_LANE_ODB) || { echo "power: no $(POWER_LANE_ODB)"; exit 1; }
	@mkdir -p $(@D)
	POWER_LEVEL=vpe_lane POWER_ODB=$(POWER_LANE_ODB) POWER_LEVEL_OUT=$(@D) POWER_ACTIVITY=$(POWER_OUT)/activity \
		POWER_BLOCK_DIR=$(BUILD) POWER_RUNS="$(POWER_LANE_RUNS)" POWER_MAPS="$(POWER_LANES:%=workload_%)" \
		$(POWER_OPENROAD) -log $(@D)/power.log checks/power/power.tcl
	touch $@

$(POWER_OUT)/vpe_top/power.done: checks/power/power.tcl checks/power/activity.py $(POWER_ACTIVITY) $(wildcard $(POWER_TOP_ODB))
	@test -f $(POWER_TOP_ODB) || { echo "power: no $(POWER_TOP_ODB)"; exit 1; }
	@mkdir -p $(@D)
	POWER_LEVEL=vpe_top POWER_ODB=$(POWER_TOP_ODB) POWER_LEVEL_OUT=$(@D) POWER_ACTIVITY=$(POWER_OUT)/activity \
		POWER_BLOCK_DIR=$(BUILD) POWER_RUNS="$(POWER_TOP_RUNS)" POWER_MAPS=workload \
		$(POWER_OPENROAD) -log $(@D)/power.log checks/power/power.tcl
	touch $@

POWER_DONE := $(POWER_OUT)/vpe_lane/power.done $(POWER_OUT)/vpe_top/power.done

# A power run that fails stops the check, so that it never judges the results of an earlier layout.
# The targets below share their runs, so they are made one at a time.
power-ratios:
	@$(MAKE) -k $(POWER_DONE) || { echo "CHECK power-ratios FAIL: a power run did not finish"; exit 1; }
	/usr/bin/python3 checks/power/power_check.py ratios $(POWER_OUT)

# The same figures with the idle run's results replaced by the full-load run's must fail.
power-ratios-fault:
	@$(MAKE) -k $(POWER_DONE) || { echo "power-ratios-fault: a power run did not finish"; exit 1; }
	/usr/bin/python3 checks/power/power_check.py ratios-fault $(POWER_OUT) $(POWER_OUT)/fault/ratios
	@if /usr/bin/python3 checks/power/power_check.py ratios $(POWER_OUT)/fault/ratios > $(POWER_OUT)/fault/ratios.log; then \
		cat $(POWER_OUT)/fault/ratios.log; echo "power-ratios passed with full-load activity in the idle run"; exit 1; fi
	@grep "^CHECK power-ratios FAIL idle" $(POWER_OUT)/fault/ratios.log || \
		{ cat $(POWER_OUT)/fault/ratios.log; echo "power-ratios failed for another reason"; exit 1; }
	@echo "power-ratios rejected full-load activity in the idle run"

# SRAM enables in the idle window
sram-idle: $(POWER_OUT)/activity/idle/window.saif
	/usr/bin/python3 checks/power/activity.py sram-idle $(POWER_OUT)/activity

# The full-load window in place of the idle one must fail.
sram-idle-fault: $(POWER_OUT)/activity/workload/window.saif
	rm -rf $(POWER_OUT)/fault/sram
	mkdir -p $(POWER_OUT)/fault/sram/idle
	ln -s $(abspath $(POWER_OUT)/activity/workload/window.saif) $(POWER_OUT)/fault/sram/idle/window.saif
	ln -s $(abspath $(POWER_OUT)/activity/workload/window.json) $(POWER_OUT)/fault/sram/idle/window.json
	@if /usr/bin/python3 checks/power/activity.py sram-idle $(POWER_OUT)/fault/sram > $(POWER_OUT)/fault/sram.log; then \
		cat $(POWER_OUT)/fault/sram.log; echo "sram-idle passed the full-load window"; exit 1; fi
	@grep "^CHECK sram-idle FAIL [0-9]* of" $(POWER_OUT)/fault/sram.log || \
		{ cat $(POWER_OUT)/fault/sram.log; echo "sram-idle failed for another reason"; exit 1; }
	@echo "sram-idle rejected the full-load window"

# static IR drop at 1.25 times full load
# Each level is analysed on its own and the drops add. A lane is fed ideally at its own pins and
# draws its instance power map. The top is fed at its bumps, and each lane draws its whole power
# through its pins, where the top's drop is read and the lane's own drop added.
POWER_IR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) POWER_IR_SCALE=$(POWER_IR_SCALE) POWER_IR_SUPPLY=$(POWER_SUPPLY)

$(POWER_OUT)/ir/inputs.done: $(POWER_DONE) checks/power/power_check.py
	/usr/bin/python3 checks/power/power_check.py ir-inputs $(POWER_OUT)
	touch $@

$(POWER_OUT)/ir/%/VSS.voltage.csv: $(POWER_OUT)/ir/inputs.done checks/power/ir.tcl
	$(POWER_IR_ENV) POWER_ODB=$(POWER_LANE_ODB) POWER_IR_OUT=$(@D) \
		POWER_IR_MAPS="$(POWER_OUT)/vpe_lane/workload_$*.instances.tsv $(POWER_OUT)/ir/$*.macros" \
		$(POWER_OPENROAD) -log $(@D).log checks/power/ir.tcl

$(POWER_OUT)/ir/top/VSS.voltage.csv: $(POWER_OUT)/ir/inputs.done checks/power/ir.tcl
	$(POWER_IR_ENV) POWER_ODB=$(POWER_TOP_ODB) POWER_IR_OUT=$(@D) \
		POWER_IR_MAPS="$(POWER_OUT)/vpe_top/workload.instances.tsv $(POWER_OUT)/ir/top.macros $(POWER_OUT)/ir/top.lanes" \
		POWER_IR_BUMP_PITCH=$(POWER_BUMP_PITCH) POWER_IR_BUMP_ORIGIN="$(POWER_BUMP_ORIGIN)" POWER_IR_BUMP_OFFSET=$(POWER_BUMP_OFFSET) POWER_IR_BUMP_SIZE=$(POWER_BUMP_SIZE) \
		$(POWER_OPENROAD) -log $(@D).log checks/power/ir.tcl

POWER_IR := $(foreach part,$(POWER_LANES) top,$(POWER_OUT)/ir/$(part)/VSS.voltage.csv)

ir-drop:
	@$(MAKE) -k $(POWER_IR) || { echo "CHECK ir-drop FAIL: an IR drop run did not finish"; exit 1; }
	/usr/bin/python3 checks/power/power_check.py ir $(POWER_OUT) $(POWER_SUPPLY)

# The top fed by one bump in four along each axis must fail.
ir-drop-fault:
	@$(MAKE) -k $(POWER_IR) || { echo "ir-drop-fault: an IR drop run did not finish"; exit 1; }
	rm -rf $(POWER_OUT)/fault/ir
	mkdir -p $(POWER_OUT)/fault/ir/ir
	for lane in $(POWER_LANES); do ln -s $(abspath $(POWER_OUT)/ir/$$lane) $(POWER_OUT)/fault/ir/ir/$$lane; done
	-$(POWER_IR_ENV) POWER_ODB=$(POWER_TOP_ODB) POWER_IR_OUT=$(POWER_OUT)/fault/ir/ir/top \
		POWER_IR_MAPS="$(POWER_OUT)/vpe_top/workload.instances.tsv $(POWER_OUT)/ir/top.macros $(POWER_OUT)/ir/top.lanes" \
		POWER_IR_BUMP_PITCH=$$(( $(POWER_BUMP_PITCH) * 4 )) POWER_IR_BUMP_ORIGIN="$(POWER_BUMP_ORIGIN)" POWER_IR_BUMP_OFFSET=$(POWER_BUMP_OFFSET) POWER_IR_BUMP_SIZE=$(POWER_BUMP_SIZE) \
		$(POWER_OPENROAD) -log $(POWER_OUT)/fault/ir/top.log checks/power/ir.tcl
	@if /usr/bin/python3 checks/power/power_check.py ir $(POWER_OUT)/fault/ir $(POWER_SUPPLY) > $(POWER_OUT)/fault/ir.log; then \
		cat $(POWER_OUT)/fault/ir.log; echo "ir-drop passed with one bump in four"; exit 1; fi
	@grep "^CHECK ir-drop FAIL VDD" $(POWER_OUT)/fault/ir.log || \
		{ cat $(POWER_OUT)/fault/ir.log; echo "ir-drop failed for another reason"; exit 1; }
	@echo "ir-drop rejected the top fed by one bump in four"
