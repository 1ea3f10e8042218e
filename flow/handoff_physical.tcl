source $::env(FLOW_DIR)/handoff_corner.tcl

read_db $::env(HANDOFF_DB)

write_abstract_lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef

# fill, taps and decap carry no logic, and the logical netlist leaves them out
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_physical.v
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).v
