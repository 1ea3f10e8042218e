# the flat layout, or the block's timing model alone inside a shell with the same ports, under
# the same port constraints, so that the slack of each port path shows the model's error

if {$::env(HANDOFF_SIDE) eq "flat"} {
  source $::env(FLOW_DIR)/handoff_corner.tcl
  load_final_netlist
} else {
  set_thread_count $::env(THREADS)
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
  read_liberty $::env(HANDOFF_LIB)
  read_verilog $::env(HANDOFF_SHELL)
  link_design $::env(DESIGN_NAME)_shell
}
read_sdc $::env(HANDOFF_SDC)

proc on_macro {pin} {
  if {$::env(HANDOFF_SIDE) ne "flat" || [get_property $pin is_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# each sample line: interface, port, clock
set sample [open $::env(HANDOFF_SAMPLE)]
set report [open $::env(HANDOFF_OUT) w]
while {[gets $sample line] >= 0} {
  lassign $line interface name clock
  set port [get_ports $name]
  foreach side {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -path_delay $side -from $port -to [get_clocks $clock] -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay $side -to $port -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      puts $report [join [list $interface $name $clock $side none - - 0] \t]
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set macro [expr {[on_macro $start] || [on_macro $end]}]
    puts $report [join [list $interface $name $clock $side [format %.2f [get_property $path slack]] \
      [get_full_name $start] [get_full_name $end] $macro] \t]
  }
}
close $report
puts "handoff: done"
