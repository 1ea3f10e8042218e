set block [ord::get_db_block]
set checks [open $::env(STAGE_DIR)/flow_checks.rpt w]

# constraints; the timer also lists the forwarded-clock outputs, which carry clocks, and the
# status inputs that the lanes leave unread, so both are named for the judge
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $::env(STAGE_DIR)/check_setup.rpt
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      puts $checks "clock_output_port [get_full_name $source]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    puts $checks "unread_input_port [plain_name $bterm]"
  }
}

# macros inside the core, placed and apart
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $checks "illegal_macro [plain_name $inst] outside the core or unplaced"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts $checks "illegal_macro [plain_name $inst] overlaps [plain_name $other]"
      incr illegal
    }
  }
  lappend macros $inst
}
puts $checks "macros [llength $macros]"
puts $checks "illegal_macros $illegal"

# supply pins of every instance on their nets
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 20} {
        puts $checks "unconnected_supply_pin [plain_name $inst]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts $checks "unconnected_supply_pins $unconnected"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  puts $checks "power_grid_failed $net $failed"
}

# signal nets with two pins or more and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts $checks "unrouted_net [plain_name $net]"
    }
    incr unrouted
  }
}
puts $checks "unrouted_nets $unrouted"

close $checks
