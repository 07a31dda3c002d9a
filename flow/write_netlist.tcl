read_db $::env(NETLIST_DB)

# Taps, fill and decaps have no function and no timing view, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
