# design
export DESIGN_NAME = vdc
export PLATFORM = asap7
export N_ENGINES ?= 4

# floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 2.16
# core of the outline fixed at the RTL freeze (62.0% at fde4a3f), in um
export CORE_SIZE_FROZEN = 197.154 237.330
export FP_XBAR_WIDTH = 10.0
export FP_LANE_WIDTH = 26.0
export FP_SPINE_MIN = 10.0
export MACRO_ROWS_HALO = 1.0
export MACRO_PIN_KEEPOUT = 2.5
export MACRO_PIN_TRACK_OFFSET = 0.014
export MACRO_TILE_GAP = 0.1
export TAP_DISTANCE = 25
export PIN_PITCH = 0.192
export LANE_PIN_PITCH = 0.384
export LANE_GROUP_WIDTH = 3.0
export REGION_DENSITY = 0.6

# power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_MACRO_M5_PITCH = 1.08
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_MESH_WIDTH = 1.6
export PDN_MESH_PITCH = 12.0

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_CHAINS = 16
export SCAN_SYNC_PATTERN = *sync_stage*
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 16

# placement
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1
export PORT_BUFFER = BUFx2_ASAP7_75t_L
