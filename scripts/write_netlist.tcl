# physical-only cells have no function and no model, so they stay out of the netlist
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(NETLIST_OUT)
