# one corner and mode a session, as the clock reports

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

# the enable pin of every clock gate whose output reaches a macro clock pin
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # the gate drives its macro's pin buffer, or the pin itself in a netlist before the tree
  set macro ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set pins [list $iterm]
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      set pins [[[$load findITerm Y] getNet] getITerms]
    }
    foreach pin_iterm $pins {
      if {[[[$pin_iterm getInst] getMaster] isBlock]} {
        set macro [string map {\\ {}} [[$pin_iterm getInst] getName]]/[[$pin_iterm getMTerm] getName]
      }
    }
  }
  if {$macro ne ""} {
    lappend enables [list [get_pins [string map {\\ {}} [$inst getName]]/ENA] $macro]
  }
}
if {[llength $enables] != $::env(CHECK_GATES)} {
  error "[llength $enables] macro clock gates found, $::env(CHECK_GATES) expected"
}

# worst setup and hold at each gate's enable, and the worst path of each in full
set out [open $::env(CHECK_OUT).part w]
foreach side {max min} {
  set rows {}
  foreach entry $enables {
    lassign $entry pin macro
    set end [find_timing_paths -to $pin -path_delay $side]
    if {$end eq ""} {
      error "the enable [get_full_name $pin] of the gate of $macro is not timed"
    }
    lappend rows [list [expr {[$end slack] * 1e12}] [get_full_name $pin] $macro]
  }
  set rows [lsort -real -index 0 $rows]
  puts $out "[dict get {max setup min hold} $side] at the gate enables, $::env(CHECK_MODE) $corner, [llength $rows] gates"
  foreach row [lrange $rows 0 9] {
    puts $out [format "  %8.1f ps  %s  (%s)" {*}$row]
  }
  puts $out ""
  dict set worst $side [lindex $rows 0 1]
}
close $out
foreach side {max min} {
  report_checks -to [get_pins [dict get $worst $side]] -path_delay $side -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $::env(CHECK_OUT).part
}
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
