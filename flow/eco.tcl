source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_stage $::env(ROUTED_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the routed wires' parasitics, the same rules at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
set setup_before [worst_slack -max -corner slow]
set hold_before [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# cells and nets as routed, to find what the repairs touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_vt_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# a repair can hang a port's loads beside its buffer, so an input that meets more than one
# buffer gets a buffer of its own again
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [plain_name $bterm] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1
      && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [$net getName] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffered_$port_buffers
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered again"

# hold repair can leave a few ends in every round; each gets a delay cell of its own
# where its setup slack pays for it
set count 0
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_RESERVE)} {
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
}
puts "eco: $count delay cells at hold ends"

# only new and resized cells move in legalization
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $changed $name] || [lindex [dict get $before $name] 1] ne [[$iterm getInst] getLocation]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed] cells new or resized, $rerouted nets routed again"
global_route -end_incremental

# long nets routed again can break antenna rules anew, so check and route until clean
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
  if {[check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt] == 0} {
    break
  }
  repair_antennas -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
}

filler_placement $::env(FILL_CELLS)
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage vdc

if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
  puts "eco: no timing, extraction refused the layout: $message"
  exit 0
}
write_spef $::env(STAGE_DIR)/vdc.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/vdc.spef
}
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] \
  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]
source $::env(FLOW_DIR)/report_stage.tcl
