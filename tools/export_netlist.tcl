# Verilog of a placed database, for the equivalence check

read_db $::env(PLACED_DB)

# Taps, fill and decap cells have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
