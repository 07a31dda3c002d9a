# own checks beside sign-off
CHECK_BUILD ?= $(BUILD)/checks
CHECK_DB ?= $(BUILD)/$(LEVEL)/9_final.odb
CHECK_LANE_DB ?= $(BUILD)/vpe_lane/9_final.odb
CHECK_TOP_DB ?= $(BUILD)/vpe_top/9_final.odb
CHECK_THREADS ?= 2
CHECK_SIGNOFF ?= $(BUILD)/signoff
CHECK_PYTHON = timeout 1800 openroad -no_init -no_splash -threads $(CHECK_THREADS) -python -exit
CHECK_OPENROAD = timeout 3600 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA = timeout 3600 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_FAULTS = $(CHECK_BUILD)/faults
CHECK_MISSING = $(CHECK_BUILD)/missing.odb

.PHONY: checks check-utilization check-outline check-channels check-aspect check-lane-gates check-slvt \
	check-chains check-clock-gating check-flat-timing check-flat-export check-faults check-floorplan-figures-fault \
	check-slvt-fault check-chains-fault check-clock-gating-fault check-lane-gates-fault check-flat-timing-fault

# A fault target passes only when the check fails, with its CHECK line, on the input it is given.
define check_rejects
	@mkdir -p $(CHECK_FAULTS)
	@if $(1) > $(CHECK_FAULTS)/$(2).log 2>&1; then cat $(CHECK_FAULTS)/$(2).log; \
		echo "$(2): the check passed a bad input"; exit 1; fi
	@grep "^CHECK .* FAIL" $(CHECK_FAULTS)/$(2).log || { cat $(CHECK_FAULTS)/$(2).log; \
		echo "$(2): the check failed without its CHECK line"; exit 1; }
endef

# lane floorplan
check-utilization:
	$(CHECK_PYTHON) checks/floorplan.py vpe_lane_utilization $(CHECK_LANE_DB)

check-outline:
	$(CHECK_PYTHON) checks/floorplan.py vpe_lane_outline $(CHECK_LANE_DB)

# top floorplan and clock root
check-channels:
	$(CHECK_PYTHON) checks/floorplan.py vpe_top_channels $(CHECK_TOP_DB)

check-aspect:
	$(CHECK_PYTHON) checks/floorplan.py vpe_top_aspect $(CHECK_TOP_DB)

check-lane-gates:
	$(CHECK_PYTHON) checks/clock_gates.py vpe_top_lane_gates $(CHECK_TOP_DB)

# each level
check-slvt:
	$(CHECK_PYTHON) checks/slvt.py $(LEVEL) $(CHECK_DB)

check-clock-gating:
	$(CHECK_PYTHON) checks/clock_gates.py $(LEVEL)_clock_gating $(CHECK_DB)

# The top's chains run through the lanes, whose lengths come from the lane's own database.
check-chains:
	$(CHECK_PYTHON) checks/chains.py $(LEVEL) $(CHECK_DB) $(if $(filter vpe_top,$(LEVEL)),$(CHECK_LANE_DB))

# flat timing of both levels
# One session for each mode and corner, as sign-off times each level. Netlists and parasitics are the
# ones the last sign-off run of each level left.
CHECK_MODES := func shift bist
CHECK_CORNERS := SS FF
CHECK_TOP_OUT ?= $(CHECK_SIGNOFF)/vpe_top
CHECK_LANE_OUT ?= $(CHECK_SIGNOFF)/vpe_lane
CHECK_SDC ?= constraints/vpe_top.sdc

check-flat-timing:
	@mkdir -p $(CHECK_BUILD)
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		log=$(CHECK_BUILD)/flat_timing_$${mode}_$$corner.log; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_TOP_OUT=$(CHECK_TOP_OUT) CHECK_LANE_OUT=$(CHECK_LANE_OUT) \
		CHECK_SDC=$(CHECK_SDC) CHECK_REPORTS=$(CHECK_BUILD)/flat_timing \
		$(CHECK_STA) checks/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep "^  \|^CHECK" $$log || { tail -5 $$log; status=1; }; \
	done; done; exit $$status

# Netlists and placement estimates of parasitics from the two databases, laid out as sign-off's own,
# for use before a sign-off run exists: make check-flat-timing CHECK_TOP_OUT=... CHECK_LANE_OUT=...
check-flat-export:
	@mkdir -p $(CHECK_BUILD)
	CHECK_DATABASE=$(CHECK_LANE_DB) CHECK_OUT=$(CHECK_BUILD)/flat/vpe_lane $(CHECK_OPENROAD) \
		-log $(CHECK_BUILD)/flat_export_vpe_lane.log checks/export.tcl
	CHECK_DATABASE=$(CHECK_TOP_DB) CHECK_OUT=$(CHECK_BUILD)/flat/vpe_top $(CHECK_OPENROAD) \
		-log $(CHECK_BUILD)/flat_export_vpe_top.log checks/export.tcl

# every check runs, and the target fails at the end if any did
checks:
	@status=0; \
	$(MAKE) -k check-utilization check-outline check-channels check-aspect check-lane-gates || status=1; \
	$(MAKE) -k check-slvt check-clock-gating check-chains LEVEL=vpe_lane || status=1; \
	$(MAKE) -k check-slvt check-clock-gating check-chains LEVEL=vpe_top || status=1; \
	$(MAKE) check-flat-timing || status=1; \
	exit $$status

# faults
check-floorplan-figures-fault:
	$(call check_rejects,$(CHECK_PYTHON) checks/floorplan.py vpe_lane_utilization $(CHECK_MISSING),utilization_missing)
	$(CHECK_PYTHON) checks/fault.py floorplan $(CHECK_LANE_DB) $(CHECK_FAULTS)/vpe_lane_floorplan.odb
	$(call check_rejects,$(CHECK_PYTHON) checks/floorplan.py vpe_lane_utilization $(CHECK_FAULTS)/vpe_lane_floorplan.odb,utilization)
	$(call check_rejects,$(CHECK_PYTHON) checks/floorplan.py vpe_lane_outline $(CHECK_FAULTS)/vpe_lane_floorplan.odb,outline)
	$(CHECK_PYTHON) checks/fault.py floorplan $(CHECK_TOP_DB) $(CHECK_FAULTS)/vpe_top_floorplan.odb
	$(call check_rejects,$(CHECK_PYTHON) checks/floorplan.py vpe_top_channels $(CHECK_FAULTS)/vpe_top_floorplan.odb,channels)
	$(call check_rejects,$(CHECK_PYTHON) checks/floorplan.py vpe_top_aspect $(CHECK_FAULTS)/vpe_top_floorplan.odb,aspect)

check-slvt-fault:
	$(call check_rejects,$(CHECK_PYTHON) checks/slvt.py $(LEVEL) $(CHECK_MISSING),slvt_missing)
	$(CHECK_PYTHON) checks/fault.py slvt $(CHECK_DB) $(CHECK_FAULTS)/$(LEVEL)_slvt.odb
	$(call check_rejects,$(CHECK_PYTHON) checks/slvt.py $(LEVEL) $(CHECK_FAULTS)/$(LEVEL)_slvt.odb,slvt)

check-chains-fault:
	$(call check_rejects,$(CHECK_PYTHON) checks/chains.py $(LEVEL) $(CHECK_MISSING),chains_missing)
	$(CHECK_PYTHON) checks/fault.py chains $(CHECK_DB) $(CHECK_FAULTS)/$(LEVEL)_chains.odb
	$(call check_rejects,$(CHECK_PYTHON) checks/chains.py $(LEVEL) $(CHECK_FAULTS)/$(LEVEL)_chains.odb \
		$(if $(filter vpe_top,$(LEVEL)),$(CHECK_LANE_DB)),chains)

check-clock-gating-fault:
	$(call check_rejects,$(CHECK_PYTHON) checks/clock_gates.py $(LEVEL)_clock_gating $(CHECK_MISSING),gating_missing)
	$(CHECK_PYTHON) checks/fault.py gating $(CHECK_DB) $(CHECK_FAULTS)/$(LEVEL)_gating.odb
	$(call check_rejects,$(CHECK_PYTHON) checks/clock_gates.py $(LEVEL)_clock_gating $(CHECK_FAULTS)/$(LEVEL)_gating.odb,gating)

check-lane-gates-fault:
	$(CHECK_PYTHON) checks/fault.py lane_gates $(CHECK_TOP_DB) $(CHECK_FAULTS)/vpe_top_lane_gates.odb
	$(call check_rejects,$(CHECK_PYTHON) checks/clock_gates.py vpe_top_lane_gates $(CHECK_FAULTS)/vpe_top_lane_gates.odb,lane_gates)

# The bad constraints clock the core at 500 ps and delay the clock into the second lane by 300 ps or more,
# so that a design within the skew limit shows at least 200 ps.
check-flat-timing-fault:
	@mkdir -p $(CHECK_FAULTS)
	$(call check_rejects,CHECK_MODE=func CHECK_CORNER=SS CHECK_TOP_OUT=$(CHECK_FAULTS)/none \
		CHECK_LANE_OUT=$(CHECK_LANE_OUT) CHECK_SDC=$(CHECK_SDC) CHECK_REPORTS=$(CHECK_FAULTS)/flat_timing \
		$(CHECK_STA) checks/flat_timing.tcl,flat_timing_missing)
	sed 's/set core_period 889/set core_period 500/' $(CHECK_SDC) > $(CHECK_FAULTS)/vpe_top_fault.sdc
	grep -q "set core_period 500" $(CHECK_FAULTS)/vpe_top_fault.sdc
	cat checks/late_lane_clock.tcl >> $(CHECK_FAULTS)/vpe_top_fault.sdc
	$(call check_rejects,CHECK_MODE=func CHECK_CORNER=SS CHECK_TOP_OUT=$(CHECK_TOP_OUT) \
		CHECK_LANE_OUT=$(CHECK_LANE_OUT) CHECK_SDC=$(CHECK_FAULTS)/vpe_top_fault.sdc \
		CHECK_REPORTS=$(CHECK_FAULTS)/flat_timing $(CHECK_STA) checks/flat_timing.tcl,flat_timing)
	@for name in flat_timing_func_SS flat_skew_SS; do grep -q "^CHECK vpe_top_$$name FAIL" $(CHECK_FAULTS)/flat_timing.log \
		|| { echo "flat_timing: vpe_top_$$name passed the bad constraints"; exit 1; }; done

check-faults:
	@status=0; \
	$(MAKE) -k check-floorplan-figures-fault check-lane-gates-fault check-flat-timing-fault || status=1; \
	$(MAKE) -k check-slvt-fault check-chains-fault check-clock-gating-fault LEVEL=vpe_lane || status=1; \
	$(MAKE) -k check-slvt-fault check-chains-fault check-clock-gating-fault LEVEL=vpe_top || status=1; \
	exit $$status
