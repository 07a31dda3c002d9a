# synthesis
export MACROS := fakeram7_2048x39
export BLOCKS := vpe_lane
export BLOCK_MACROS := fakeram_256x128
export SYNTH_KEEP_COST := 400
export SYNTH_GATE_MIN_FLOPS := 2
# Flops with a reset over their enable go behind gates too: without them 91.7% of the top's flops
# were gated on run T22's final database (the egress's write pointers and one-hot write selects).
export SYNTH_GATE_RESET_FLOPS := 1
# The correction trees stay in gates here: with FAx1 cells they missed the period by about 140 ps.
export SYNTH_ADDER_MODULES :=

# floorplan
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MACRO_HALO := 1.08

# power grid
export PDN_PIN_LAYER := M9

# placement
export PLACE_DENSITY := 0.60
# The placer's own timing repair is not kept in the netlist here: once kept at an overflow of 0.19,
# the placement diverged, its wire length rising fiftyfold. The density penalty grows by at most 3%
# an iteration instead of the placer's 5%. At 5% the placement diverged after its routability step,
# at an overflow of 0.15, with the cells inflated in the channels (GPL-0305), whether or not the nets
# were weighted for timing again at 0.20.
export PLACE_FLAGS := -keep_resize_below_overflow 0 -max_phi_coef 1.03

# scan
export SCAN_DOMAIN_CHAINS := clk_core 15 clk_reg 1
export SCAN_MAX_FLOPS := 500
