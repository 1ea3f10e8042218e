source $::env(FLOW_DIR)/handoff_corner.tcl
load_final_netlist

# the markers bound the constraints' own messages for the check
set ::clock_tree_built 1
puts "handoff: reading $::env(HANDOFF_SDC_IN)"
read_sdc $::env(HANDOFF_SDC_IN)
puts "handoff: constraints read"
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)

proc slack {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# worst setup and hold slack of every clock, and of two bits of every bus and each other port
set sample {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bus [regsub {\[\d+\]$} $name {}]
  if {![dict exists $sample $bus]} {
    dict set sample $bus [list $port]
  } else {
    dict set sample $bus [list [lindex [dict get $sample $bus] 0] $port]
  }
}

set report [open $::env(HANDOFF_PATHS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    puts $report "clock $name $side [slack [find_timing_paths -path_delay $side -to $clock -sort_by_slack]]"
  }
}
foreach port [concat {*}[dict values $sample]] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    puts $report "port $name $side [slack [find_timing_paths -path_delay $side $direction $port -sort_by_slack]]"
  }
}
close $report

# endpoints that the timer leaves unconstrained, with the ports that carry a clock or are never read
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $::env(HANDOFF_SETUP)
set setup [open $::env(HANDOFF_SETUP) a]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      puts $setup "clock_output_port [get_full_name $source]"
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    puts $setup "unread_input_port [$bterm getName]"
  }
}
close $setup
puts "handoff: done"
