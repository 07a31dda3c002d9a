# clock tree and repair
# The lane gates' enable registers stay at the root, about 800 ps ahead of the balanced tree. The gates
# themselves are left out, since an ideal latency on a gate reaches the lanes behind it.
export ROOT_LEAD := 800
export ROOT_PINS := *.u_gate.u_enable/CLK
# Setup repair clones no gate here: a clone of an ingress clock gate was placed far from its enable's
# driver, whose slew then passed 1 ns.
export SETUP_REPAIR_FLAGS := -skip_gate_cloning
export DESIGN_REPAIR_FLAGS :=
REPAIR_CORNERS := slow fast
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export HOLD_MARGIN := 10
export CTS_BALANCE_TOLERANCE := 20
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP := 15
# Delay that every register behind a clock gate needs goes ahead of the gate, so that enables from
# ports and from the ingress and egress control meet the gate's setup.
export CTS_GATE_HOIST := 1
# Clock gates whose enables still miss are swapped for the SLVT gate.
export FAST_CLOCK_GATES := 1
# The top's clock nets keep the default width and spacing: the south channel's horizontal tracks are
# the scarce resource, and the router dropped the rule of congested clock nets itself (GRT-0273).
export CTS_APPLY_NDR := none
# The error-buffer SRAMs join the clock net of the nearest register that drives their inputs once the
# leaves are balanced. Joined to the nearest register of any kind, an SRAM was clocked about 40 ps
# after the registers that drive it, and hold repair put up to 17 buffers on each of its data inputs.
export MACRO_CLOCK_JOIN := driver

# routing
export GRT_ITERATIONS := 30
export ROUTE_ADJUSTMENT := 0.3
# The horizontal layers keep back 7% for the detailed router. At 15% run T14's global route ended with
# one track of overflow in each of 37 cells of the channel under lane 1's pins, and at 10% run T27's
# ended with one track over in one cell there, where nets along the channel peak at 597.
export HORIZONTAL_ADJUSTMENT := 0.07

# ECO on the routed database
# Slew, capacitance and hold are repaired on the extracted wires, where run T28 ended with 277 slew
# pins and hold at -54.3 ps after a global route that showed neither. Setup repair takes only the worst
# endpoint, so that few nets are routed again.
FINAL_SOURCE := 8_1_eco
ECO_DESIGN_REPAIR_FLAGS := -slew_margin 10 -cap_margin 10
ECO_SETUP_REPAIR_FLAGS := -repair_tns 0
ECO_HOLD_MARGIN := 5

# clock pin slew
# After the routed balance, drivers of clock nets whose loads see more than this slew (ps, at SS on
# the routed estimate) are swapped for a larger size: sign-off allows 60 ps at TT.
GRT_SCRIPTS := flow/clock_slew.tcl
export CLOCK_SLEW_LIMIT := 75
