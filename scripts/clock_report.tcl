# one corner a session, so that generated clocks take their latency from that corner alone

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
  foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_def $::env(CHECK_DEF)

# a placed layout has no parasitics yet, so its wires are estimated, the clock nets on
# the layer that the tree stage prices them on
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# registers behind each port group, to judge the spread of port registers
set port_registers [dict create]
foreach group {mc fch reg} {
  foreach port [get_ports -quiet ${group}_*] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      dict set port_registers [get_full_name [$pin instance]] $group 1
    }
  }
}

set out [open $::env(CHECK_OUT).part w]
puts $out "\{\"corner\": [quoted $corner], \"mode\": [quoted $::env(CHECK_MODE)],"
puts $out [format "\"setup_slack_ps\": %.2f, \"hold_slack_ps\": %.2f," [worst_slack -max] [worst_slack -min]]

# rising-edge register clock pins, early and late latency
puts $out "\"registers\": \["
set rows {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_macro $pin]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    set groups [expr {[dict exists $port_registers $instance] ? [dict keys [dict get $port_registers $instance]] : {}}]
    lappend rows [format "\{\"pin\": %s, \"clock\": %s, \"early\": %s, \"late\": %s, \"ports\": \[%s\]\}" \
      [quoted [get_full_name $pin]] [quoted $name] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [join [lmap group $groups {quoted $group}] ", "]]
  }
}
puts $out [join $rows ",\n"]
puts $out "\],"

# every pin of the clock networks, ports included, with the clocks that reach it, for slew
puts $out "\"clocks\": \[[join [lmap clock [all_clocks] {quoted [get_name $clock]}] ", "]\],"
puts $out "\"clock_pins\": \["
set rows {}
set sources {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend sources {*}[get_property $clock sources]
  }
}
foreach pin [get_fanout -from [lsort -unique $sources] -flat] {
  if {[get_property $pin is_port]} {
    set cell port
  } else {
    set cell [get_property [$pin instance] ref_name]
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lappend rows [format "\{\"pin\": %s, \"cell\": %s, \"direction\": %s, \"clocks\": \[%s\], \"slew\": %.2f\}" \
    [quoted [get_full_name $pin]] [quoted $cell] [quoted [get_property $pin direction]] \
    [join [lmap clock $clocks {quoted $clock}] ", "] $slew]
}
puts $out [join $rows ",\n"]
puts $out "\],"

# lane outputs against their forwarded clock; the skew is the data's arrival at the pin
# less the clock's, with the common path's pessimism taken out as the slack takes it out
puts $out "\"lane_outputs\": \["
set ends [dict create]
set lanes [expr {[llength [get_clocks -quiet fch_fwd*]] ? [get_ports {fch_dq[*] fch_ctl[*]}] : {}}]
foreach crpr {1 0} {
  sta::set_crpr_enabled $crpr
  foreach port $lanes {
    foreach side {max min} {
      set end [find_timing_paths -to $port -path_delay $side]
      dict set ends [get_full_name $port] $side $crpr [list [$end slack] [$end data_arrival_time] \
        [$end target_clk_delay] [get_name [$end target_clk]]]
    }
  }
}
sta::set_crpr_enabled 1
set rows {}
dict for {port sides} $ends {
  lassign [dict get $sides max 1] setup_slack late_data early_clock clock
  set setup_crpr [expr {$setup_slack - [lindex [dict get $sides max 0] 0]}]
  lassign [dict get $sides min 1] hold_slack early_data late_clock
  set hold_crpr [expr {$hold_slack - [lindex [dict get $sides min 0] 0]}]
  lappend rows [format "\{\"port\": %s, \"clock\": %s, \"setup_slack\": %s, \"hold_slack\": %s, \"late_skew\": %s, \"early_skew\": %s, \"clock_early\": %s, \"clock_late\": %s\}" \
    [quoted $port] [quoted $clock] [ps $setup_slack] [ps $hold_slack] \
    [ps [expr {$late_data - $early_clock - $setup_crpr}]] [ps [expr {$early_data - $late_clock + $hold_crpr}]] \
    [ps $early_clock] [ps $late_clock]]
}
puts $out [join $rows ",\n"]
puts $out "\]\}"
close $out
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
