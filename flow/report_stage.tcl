set summary [open $::env(STAGE_DIR)/summary.rpt w]

# slack by corner
foreach corner {slow fast} {
  puts $summary [format "setup_wns_ps %s %.1f" $corner [expr {min(0.0, [worst_slack -max -corner $corner])}]]
  puts $summary [format "setup_tns_ps %s %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_ps %s %.1f" $corner [expr {min(0.0, [worst_slack -min -corner $corner])}]]
  puts $summary [format "hold_tns_ps %s %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# clock arrival at the registers, late at the slow corner
foreach clock {core_clk fch_clk mgmt_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts $summary [format "insertion_ps %s %.1f" $clock $latest]
  puts $summary [format "skew_ps %s %.1f" $clock [expr {$latest - $earliest}]]
}

# cells
set cells 0
set slvt 0
set hold 0
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match HB* $name] || [string match hold* [$inst getName]]} {
    incr hold
  }
  if {[string match BUF* $name] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}
puts $summary "cells $cells"
puts $summary "clock_buffers $clock_cells"
puts $summary "hold_cells $hold"
puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
