# setup at the slow corner with 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set summary [open $::env(STAGE_DIR)/summary.rpt w]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set ends [find_timing_paths -path_group $clock -path_delay max -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst {}
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $summary [format "setup_wns_ps %s %.1f" $clock [expr {$worst eq {} ? 0.0 : min(0.0, $worst)}]]
  puts $summary [format "setup_tns_ps %s %.1f" $clock $tns]
  puts $summary [format "setup_failing_endpoints %s %d" $clock $failing]
  puts $summary [format "setup_worst_slack_ps %s %s" $clock [expr {$worst eq {} ? "none" : [format %.1f $worst]}]]
}

set cells 0
set slvt 0
set macros 0
set taps 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $summary "placed_cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "macros $macros"
puts $summary "taps $taps"
puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(STAGE_DIR)/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
