source $::env(FLOW_DIR)/common.tcl
load_stage $::env(FLOORPLAN_DB)

# a first spread, so that the chains can follow the flops' places
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source $::env(FLOW_DIR)/scan_stitch.tcl

# the placement that counts, with the chains in it
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage 1_global
