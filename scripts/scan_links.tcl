# shift-mode slack in ps at the scan inputs of the chain links that a change split, one corner a session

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
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# each new flop's scan input and that of the flop after it on the chain
set out [open $::env(CHECK_OUT) w]
set worst_setup {}
set worst_hold {}
foreach name [regexp -all -inline {\S+} $::env(CHECK_FLOPS)] {
  set flop [get_cells -quiet $name]
  if {[llength $flop] != 1} {
    error "scan_links: no flop $name"
  }
  # the link from QN to the next flop's SI, also where a repair put buffers on QN's net
  set pins [list [get_pins $name/SI]]
  set nets [get_nets -of_objects [get_pins $name/QN]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend pins $pin
      } elseif {[regexp {^(BUF|HB)} $cell_name]} {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend following [get_nets -of_objects $output]
        }
      }
    }
    set nets $following
  }
  if {[llength $pins] != 2} {
    error "scan_links: $name drives [expr {[llength $pins] - 1}] scan inputs"
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out [format "%s %s setup %.2f ps hold %.2f ps" $corner [get_full_name $pin] $setup $hold]
    if {$worst_setup eq {} || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq {} || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
}
puts $out [format "%s worst setup %.2f ps hold %.2f ps" $corner $worst_setup $worst_hold]
close $out
