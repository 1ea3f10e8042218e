source $::env(FLOW_DIR)/common.tcl
load_stage $::env(SYNTH_NETLIST)

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# cell and macro area, with flops counted as the scan twins that replace them
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDF\1\2} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is the die, height over width CORE_ASPECT_RATIO, with the core inside its margin
# the taps' share of the core depends on how the macros cut the rows, so the
# outline is drawn again until the share that it was sized for is the one measured
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT_RATIO)
set tap_share 0.0
for {set pass 1} {$pass <= 4} {incr pass} {
  set core_area [expr {($cell_area + $macro_area) / ($target - $tap_share)}]
  set die_width [expr {(2.0 * $margin * (1 + $ratio) + sqrt(pow(2.0 * $margin * (1 + $ratio), 2) \
    - 4 * $ratio * (4 * $margin * $margin - $core_area))) / (2 * $ratio)}]
  set core_x1 [expr {$margin + round(($die_width - 2 * $margin) / $site_width) * $site_width}]
  set core_y1 [expr {$margin + round(($ratio * ($core_x1 + $margin) - 2 * $margin) / $row_height) * $row_height}]

  # the outline fixed at the RTL freeze stands, and the utilization follows the netlist
  if {[info exists ::env(CORE_SIZE_FROZEN)]} {
    lassign $::env(CORE_SIZE_FROZEN) frozen_width frozen_height
    set core_x1 [expr {$margin + round($frozen_width / $site_width) * $site_width}]
    set core_y1 [expr {$margin + round($frozen_height / $row_height) * $row_height}]
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $margin $margin $core_x1 $core_y1]
  source $platform_dir/openRoad/make_tracks.tcl
  source $::env(FLOW_DIR)/macros.tcl
  tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set real_core [expr {($core_x1 - $margin) * ($core_y1 - $margin)}]
  set measured [expr {$tap_area / $real_core}]
  set utilization [expr {($cell_area + $macro_area + $tap_area) / $real_core}]
  puts [format "floorplan pass %d: core %.2f x %.2f um, taps %.2f%%, utilization %.2f%%" \
    $pass [expr {$core_x1 - $margin}] [expr {$core_y1 - $margin}] \
    [expr {100 * $measured}] [expr {100 * $utilization}]]
  if {abs($utilization - $target) < 0.001 || [info exists ::env(CORE_SIZE_FROZEN)]} {
    break
  }
  set tap_share $measured
}
set_layers

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/regions.tcl

save_stage vdc

set summary [open $::env(STAGE_DIR)/summary.rpt w]
puts $summary [format "die_um %.3f %.3f" [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]]
puts $summary [format "core_um %.3f %.3f" [expr {$core_x1 - $margin}] [expr {$core_y1 - $margin}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $summary [format "spine_um %.2f" $spine]
puts $summary [format "tile_width_um %.2f" $tile_width]
puts $summary [format "channel_um %.2f" $channel]
close $summary
