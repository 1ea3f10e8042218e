source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
open_stage $::env(START_DB)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF)
}
puts [format "eco_function: start, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] \
  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]

# the start as it is, to tell new, resized and moved cells and touched nets afterwards
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [[$inst getMaster] getName]]
}

# an instance by its name in the patch, whose bus brackets the database keeps escaped
proc find_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# new gates take the fastest threshold of their footprint, since nothing sizes them after the patch; flops keep
# theirs, for the hold of the short paths between them
proc fast_master {name} {
  if {[regexp {^(DFF|SDF|ICG)} $name]} {
    return $name
  }
  regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} fast
  if {[[ord::get_db] findMaster $fast] ne "NULL"} {
    return $fast
  }
  return $name
}

# a patch reference is a net of the patch, a port, or an old net found by name or by its driver
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name driver
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco_function: no port $name"
      }

      # an input port's logic hangs behind its port buffer
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          return [[$inst findITerm Y] getNet]
        }
      }
      return [$bterm getNet]
    }
    old {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        return $net
      }
      set slash [string last / $driver]
      set inst [find_inst [string range $driver 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "eco_function: old net $name and its driver $driver are not in the database"
    }
  }
  error "eco_function: reference $reference not understood"
}

# the fan-in cone of a pin down to registers, macros and ports
proc fanin_cone {iterm} {
  set cone {}
  set nets [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_sequential [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cone
}

global_route -start_incremental

# the patch
set patch [open $::env(ECO_PATCH)]
set edits [split [string trim [read $patch]] \n]
close $patch

# setup slack of the old drivers that the patch loads, taken before it adds any load, at the pin that drives
# the net in the database, which may be a buffer that timing repair put behind the old driver
set driver_slack [dict create]
foreach reference [lsort -unique [regexp -all -inline {old:[^ ]+} $edits]] {
  set net [patch_net $reference]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {![dict exists $driver_slack $pin]} {
    set sta_pin [[$driver getInst] getName]/[string map {[ \\[ ] \\]} [[$driver getMTerm] getName]]
    dict set driver_slack $pin [get_property [get_pins $sta_pin] slack_max]
  }
}

set added {}
set cone {}
set reconnected 0
foreach edit $edits {
  set fields [split $edit " "]
  switch [lindex $fields 0] {
    cell - register {
      lassign $fields kind name master
      set connections [lrange $fields [expr {$kind eq "cell" ? 3 : 4}] end]
      # new registers are scan flops, as the release flow makes every flop with a scan twin
      regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master {SDF\1\2} master
      set master [fast_master $master]

      # bus brackets in an instance name are escaped, as in the rest of the database
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
      foreach connection $connections {
        set equals [string first = $connection]
        [$inst findITerm [string range $connection 0 [expr {$equals - 1}]]] connect \
          [patch_net [string range $connection [expr {$equals + 1}] end]]
      }
      if {$kind eq "register"} {
        set like [find_inst [lindex $fields 3]]
        [$inst findITerm CLK] connect [[$like findITerm CLK] getNet]
      }
      lappend added $inst
    }
    splice {
      # the new cell goes between an old output pin and its net, so that every load of the net follows it
      lassign $fields kind name master like source
      regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master {SDF\1\2} master
      set master [fast_master $master]
      set slash [string last / $source]
      set source_inst [find_inst [string range $source 0 [expr {$slash - 1}]]]
      set source_pin [$source_inst findITerm [string range $source [expr {$slash + 1}] end]]
      set net [$source_pin getNet]
      set feed [odb::dbNet_create $block eco_net_splice_[llength $added]]
      $source_pin disconnect
      $source_pin connect $feed
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
      if {[string match SDF* $master]} {
        # a flag that now drives the old tree of another domain's reset takes a strong, fast flop
        set inst_master [[ord::get_db] findMaster $::env(CHANGE_SPLICE_FLOP)]
        $inst swapMaster $inst_master
        [$inst findITerm D] connect $feed
        [$inst findITerm QN] connect $net
        [$inst findITerm CLK] connect [[[find_inst $like] findITerm CLK] getNet]
      } else {
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
      }
      lappend added $inst
    }
    reconnect {
      lassign $fields kind name pin reference
      set iterm [[find_inst $name] findITerm $pin]
      lappend cone {*}[fanin_cone $iterm]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      incr reconnected
    }
    default {
      error "eco_function: edit not understood: $edit"
    }
  }
}
puts "eco_function: [llength $added] cells added, $reconnected pins connected to new logic"

# gates of the old cones that drive nothing now
set removed {}
set holes {}
set sweep 1
while {$sweep} {
  set sweep 0
  set kept {}
  foreach inst [lsort -unique $cone] {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    lassign [$inst getLocation] x y
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    lappend holes [list $x $y [[$inst getMaster] getWidth] [$inst getOrient] $flavour]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweep 1
  }
  set cone $kept
}
puts "eco_function: [llength $removed] gates of the old cones removed"

# their places are filled in their own threshold, since a gap in a row cuts the n-well off its taps
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set hole_fill 0
foreach hole $holes {
  lassign $hole x y width orient flavour
  for {set at $x} {$at < $x + $width} {incr at [[$piece getMaster] getWidth]} {
    set sites [expr {($x + $width - $at) / $site_width}]
    set filler [expr {$sites >= 2 ? "FILLER_ASAP7_75t_$flavour" : "FILLERxp5_ASAP7_75t_$flavour"}]
    set piece [odb::dbInst_create $block [[ord::get_db] findMaster $filler] eco_hole_fill_$hole_fill]
    $piece setOrient $orient
    $piece setLocation $at $y
    $piece setPlacementStatus PLACED
    incr hole_fill
  }
}
puts "eco_function: $hole_fill fill cells where the old gates stood"

# the new loads of an old net that times tightly go behind a buffer of their own, so that the old
# paths keep their slack, and so do those of an old net that gets many new loads, a buffer for each group
set isolated 0
set loaded_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loaded_nets [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $loaded_nets] {
  # clock and scan enable nets keep their trees, which take the new flops by hand
  if {$net eq "NULL" || [string match eco_net* [$net getName]] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  set load_iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend load_iterms $iterm
    }
  }
  set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set tight [expr {[dict exists $driver_slack $driver_name] && [dict get $driver_slack $driver_name] < $::env(CHANGE_ISOLATE_SLACK)}]
  if {[llength $loads] > $::env(CHANGE_FANOUT)} {
    # one pin more on the old net, and the buffers for the groups follow below as on any new net of high fanout
    insert_buffer -buffer_cell $::env(CHANGE_FANOUT_BUFFER) -load_pins $loads \
      -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
    lappend added [[driver_of [[lindex $load_iterms 0] getNet]] getInst]
    incr isolated
  } elseif {$tight} {
    insert_buffer -buffer_cell $::env(CHANGE_BUFFER) -load_pins $loads \
      -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
    incr isolated
  }
}
puts "eco_function: $isolated buffers for the new loads of old nets"

# new nets of high fanout get a level of buffers, each for a cluster of nearby loads
set trees 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= $::env(CHANGE_FANOUT) + 1} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend loads [list $x $y [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $::env(CHANGE_FANOUT)} {
      set group [lmap load [lrange $loads $first [expr {$first + $::env(CHANGE_FANOUT) - 1}]] {get_pins [lindex $load 2]}]
      insert_buffer -buffer_cell $::env(CHANGE_FANOUT_BUFFER) -load_pins $group \
        -buffer_name eco_fanout_$trees -net_name eco_fanout_net_$trees
      incr trees
    }
  }
}
puts "eco_function: $trees buffers for the loads of new nets of high fanout"
global_connect

# each new cell goes to the run of fill nearest the pins that it connects to, and only the fill
# under it is replaced, so that no other cell moves
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
  }
}
dict for {y fills} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $fills]
}
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

# a buffer that the repair of slew and load added goes to the fill nearest the place that the repair chose for it
set repair_target [dict create]

proc pin_centre {inst} {
  global repair_target
  if {[dict exists $repair_target [$inst getName]]} {
    return [dict get $repair_target [$inst getName]]
  }
  # a buffer that isolates new loads stands beside the old driver, so that the old net gains the least wire
  if {[string match eco_isolate_* [$inst getName]]} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] ne "NONE"} {
      return [[$driver getInst] getLocation]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc nearer {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

set fill_removed {}
set fill_added {}
proc place_on_fill {inst} {
  global block fill_by_row row_orient site_width row_height fill_removed fill_added
  set centre [pin_centre $inst]
  if {$centre eq {}} {
    error "eco_function: [$inst getName] connects to nothing placed"
  }
  lassign $centre target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  foreach y [lsort -integer -command [list nearer $target_y] [dict keys $fill_by_row]] {
    set dy [expr {abs($y - $target_y)}]
    if {$best_cost ne {} && $dy >= $best_cost} {
      break
    }

    # runs of abutting fill near the target on this row
    set fills [dict get $fill_by_row $y]
    set at [lsearch -integer -sorted -bisect -index 0 $fills $target_x]
    set window [lrange $fills [expr {max(0, $at - 60)}] [expr {$at + 60}]]
    set run_start -1
    set run_end -1
    foreach fill [concat $window [list {-1 -1 {}}]] {
      lassign $fill x0 x1
      if {$x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_end - $run_start >= $width} {
        set x [expr {min(max($target_x, $run_start), $run_end - $width)}]
        set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
        set cost [expr {abs($x - $target_x) + $dy}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best [list $x $y]
          set best_cost $cost
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq {}} {
    error "eco_function: no fill wide enough near [$inst getName]"
  }
  lassign $best x y
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # the fill under the cell goes, and the ends that it leaves are filled again in their own flavour
  set kept {}
  foreach fill [dict get $fill_by_row $y] {
    lassign $fill x0 x1 name
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend kept $fill
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} $master -> flavour
    odb::dbInst_destroy [$block findInst $name]
    lappend fill_removed $name
    foreach {from to} [list $x0 [expr {min($x1, $x)}] [expr {max($x0, $x + $width)}] $x1] {
      for {set at $from} {$at < $to} {incr at $width_used} {
        set sites [expr {($to - $at) / $site_width}]
        set filler [expr {$sites >= 2 ? "FILLER_ASAP7_75t_$flavour" : "FILLERxp5_ASAP7_75t_$flavour"}]
        set piece [odb::dbInst_create $block [[ord::get_db] findMaster $filler] eco_fill_[llength $fill_added]]
        $piece setOrient [dict get $row_orient $y]
        $piece setLocation $at $y
        $piece setPlacementStatus PLACED
        set width_used [[$piece getMaster] getWidth]
        lappend fill_added [$piece getName]
        lappend kept [list $at [expr {$at + $width_used}] [$piece getName]]
      }
    }
  }
  dict set fill_by_row $y [lsort -integer -index 0 $kept]
}

# cells that connect to placed cells first, so that chains of new cells find their places
proc place_new {cells} {
  set waiting $cells
  while {[llength $waiting] > 0} {
    set later {}
    foreach inst $waiting {
      if {[pin_centre $inst] eq {}} {
        lappend later $inst
      } else {
        place_on_fill $inst
      }
    }
    if {[llength $later] == [llength $waiting]} {
      error "eco_function: [llength $later] new cells connect to nothing placed"
    }
    set waiting $later
  }
}

set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [lsearch -exact $added $inst] < 0
      && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend inserted $inst
  }
}
foreach inst [concat $added $inserted] {
  $inst setPlacementStatus NONE
}
place_new [concat $added $inserted]

# an old driver keeps the nets that it drove: where a new load has landed far from it, its new loads go behind
# a buffer of their own beside it, since the old net is held through the repairs and the new one is not
set far 0
foreach net [lsort -unique $loaded_nets] {
  if {$net eq "NULL" || [string match eco_* [$net getName]] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![dict exists $start [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  set load_iterms {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $start [[$iterm getInst] getName]]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend load_iterms $iterm
      lassign [[$iterm getInst] getLocation] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {[llength $loads] == 0 || $reach <= $::env(CHANGE_ISOLATE_REACH) * [$block getDbUnitsPerMicron]} {
    continue
  }
  insert_buffer -buffer_cell $::env(CHANGE_BUFFER) -load_pins $loads \
    -buffer_name eco_isolate_far_$far -net_name eco_isolate_far_net_$far
  set buffer [[driver_of [[lindex $load_iterms 0] getNet]] getInst]
  $buffer setPlacementStatus NONE
  place_on_fill $buffer
  lappend inserted $buffer
  incr far
}
puts "eco_function: $far buffers for new loads far from their old driver"

# scan: each new flop splits the nearest link of its clock net's chain whose two flops share that
# net, so that the shift path keeps the skew of the link that it splits and the chain's end stays
proc chain_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# the net at the top of a clock net's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set chain_file [open $::env(SCAN_CHAINS_START)]
set chain_text [read $chain_file]
close $chain_file
set stitched {}
foreach inst $added {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best {}
  set best_cost {}
  foreach iterm [$clock getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$next getMaster] getName]]
        || [lsearch -exact $added $next] >= 0} {
      continue
    }
    set previous [chain_source [[$next findITerm SI] getNet]]
    if {$previous eq "NULL" || [[$previous findITerm CLK] getNet] ne $clock || [lsearch -exact $added $previous] >= 0} {
      continue
    }
    lassign [$next getLocation] next_x next_y
    lassign [$previous getLocation] previous_x previous_y
    set cost [expr {abs($next_x - $x) + abs($next_y - $y) + abs($previous_x - $x) + abs($previous_y - $y)}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best [list $previous $next]
      set best_cost $cost
    }
  }
  # else the nearest link on another leaf of the same clock tree, whose leaf the new flop then takes
  if {$best eq {}} {
    set root [clock_root $clock]
    foreach next [$block getInsts] {
      if {![string match SDF* [[$next getMaster] getName]] || [lsearch -exact $added $next] >= 0} {
        continue
      }
      set leaf [[$next findITerm CLK] getNet]
      if {$leaf eq "NULL" || [$leaf isDoNotTouch] || [clock_root $leaf] ne $root} {
        continue
      }
      set previous [chain_source [[$next findITerm SI] getNet]]
      if {$previous eq "NULL" || [[$previous findITerm CLK] getNet] ne $leaf || [lsearch -exact $added $previous] >= 0} {
        continue
      }
      lassign [$next getLocation] next_x next_y
      lassign [$previous getLocation] previous_x previous_y
      set cost [expr {abs($next_x - $x) + abs($next_y - $y) + abs($previous_x - $x) + abs($previous_y - $y)}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best [list $previous $next]
        set best_cost $cost
      }
    }
    if {$best eq {}} {
      error "eco_function: no chain link on the clock tree of [plain_name $inst]"
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[[lindex $best 1] findITerm CLK] getNet]
  }
  lassign $best previous next
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]

  # the scan enable tree is kept from repair, so its leaf takes the new load by hand
  set enable [[$next findITerm SE] getNet]
  set kept [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  $enable setDoNotTouch $kept

  set quoted "\"[plain_name $next]\""
  set first [string first $quoted $chain_text]
  if {$first < 0 || [string first $quoted $chain_text [expr {$first + 1}]] >= 0} {
    error "eco_function: [plain_name $next] is not on the chains exactly once"
  }
  set chain_text [string map [list $quoted "\"[plain_name $inst]\", $quoted"] $chain_text]
  lappend stitched [plain_name $inst]
  puts [format "eco_function: scan %s between %s and %s, %.1f um of links" [plain_name $inst] \
    [plain_name $previous] [plain_name $next] [um $best_cost]]
}
set chain_file [open $::env(STAGE_DIR)/scan_chains.json w]
puts -nonewline $chain_file $chain_text
close $chain_file
puts "eco_function: [llength $stitched] new flops stitched into the chains"
global_connect
check_placement
puts "eco_function: [llength $fill_removed] fill cells replaced by [llength $fill_added] and the new cells"

# the new gates are sized against the placement's estimate, with every start cell held as it is, and each gate
# that changes size leaves fill where it stood and goes to the fill nearest its pins again
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch] && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set new_cells [concat $added $inserted]
set masters [dict create]
foreach inst $new_cells {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}
# buffers that the repair added go to the fill nearest the place that the repair gave them. A second round
# repairs what that move left: a buffer that lands further from its driver than the repair assumed
set repair_cells {}
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(CHANGE_SLEW_MARGIN) -cap_margin $::env(CHANGE_SLEW_MARGIN)
  set round_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![dict exists $masters [$inst getName]]
        && ![string match FILLER* [[$inst getMaster] getName]] && ![string match eco_*fill_* [$inst getName]]} {
      dict set repair_target [$inst getName] [$inst getLocation]
      $inst setPlacementStatus NONE
      lappend round_cells $inst
      dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
    }
  }
  puts "eco_function: repair round $round, [llength $round_cells] buffers for slew and load"
  place_new $round_cells
  set repair_cells [concat $repair_cells $round_cells]
}
set new_cells [concat $new_cells $repair_cells]

proc leave_fill {inst width} {
  global block fill_by_row fill_added site_width
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
  set kept [dict get $fill_by_row $y]
  for {set at $x} {$at < $x + $width} {incr at $used} {
    set sites [expr {($x + $width - $at) / $site_width}]
    set filler [expr {$sites >= 2 ? "FILLER_ASAP7_75t_$flavour" : "FILLERxp5_ASAP7_75t_$flavour"}]
    set piece [odb::dbInst_create $block [[ord::get_db] findMaster $filler] eco_fill_[llength $fill_added]]
    $piece setOrient $orient
    $piece setLocation $at $y
    $piece setPlacementStatus PLACED
    set used [[$piece getMaster] getWidth]
    lappend fill_added [$piece getName]
    lappend kept [list $at [expr {$at + $used}] [$piece getName]]
  }
  dict set fill_by_row $y [lsort -integer -index 0 $kept]
}

# three passes of sizing, each against the placement as it then stands
set resized {}
foreach pass {1 2 3} {
  estimate_parasitics -placement
  repair_timing -setup -sequence size,vt_swap -skip_placing_again -setup_margin $::env(CHANGE_SETUP_MARGIN)
  foreach inst $new_cells {
    lassign [dict get $masters [$inst getName]] master width
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    if {[[$inst getMaster] getWidth] != $width} {
      leave_fill $inst $width
      $inst setPlacementStatus NONE
      place_on_fill $inst
    }
    lappend resized [$inst getName]
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
  }
}
set resized [llength [lsort -unique $resized]]
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
check_placement
puts "eco_function: $resized new gates sized for setup, [llength $repair_cells] buffers for slew and load"

# the wires of every net whose pins changed are routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
puts "eco_function: [llength $rerouted] nets routed again"

proc route_detail {} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
}

proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/vdc.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/vdc.spef
  }
}
route_detail

# the last slew, load and setup misses are mended on the routed database, with every start cell and net held:
# repair_design against the extracted wires, whose buffers go to the fill nearest the place that it gave them,
# then sizing of the new gates for setup if the slack is short; a gate that grows goes to fill again, and the nets
# of the gates that changed or were added are routed again
read_routed_parasitics
puts [format "eco_function: routed once, setup %.1f ps" [worst_slack -max -corner slow]]
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
global_route -start_incremental
repair_design -slew_margin $::env(CHANGE_ROUTED_SLEW_MARGIN) -cap_margin $::env(CHANGE_ROUTED_SLEW_MARGIN)
set routed_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![dict exists $masters [$inst getName]]
      && ![string match FILLER* [[$inst getMaster] getName]] && ![string match eco_*fill_* [$inst getName]]} {
    dict set repair_target [$inst getName] [$inst getLocation]
    $inst setPlacementStatus NONE
    lappend routed_buffers $inst
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
  }
}
place_new $routed_buffers
set new_cells [concat $new_cells $routed_buffers]
if {[worst_slack -max -corner slow] < $::env(CHANGE_ROUTED_MARGIN)} {
  repair_timing -setup -sequence size,vt_swap -skip_placing_again -setup_margin $::env(CHANGE_ROUTED_MARGIN)
}
set routed_sized {}
foreach inst $new_cells {
  lassign [dict get $masters [$inst getName]] master width
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  if {[[$inst getMaster] getWidth] != $width} {
    leave_fill $inst $width
    $inst setPlacementStatus NONE
    place_on_fill $inst
  }
  lappend routed_sized $inst
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
check_placement
set touched {}
foreach inst [concat $routed_sized $routed_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set rerouted [lsort -unique $rerouted]
global_route -end_incremental
puts "eco_function: [llength $routed_buffers] buffers for slew and load and [llength $routed_sized] new gates sized on the routed database, [llength [lsort -unique $touched]] nets routed again"
if {[llength $touched] > 0} {
  route_detail
}
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
check_placement
save_stage vdc

# what changed against the start, for the sign-off configuration's frozen table
set report [open $::env(STAGE_DIR)/changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts $report "added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    puts $report "resized $name"
  } elseif {[lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    puts $report "moved $name"
  }
}
foreach name $removed {
  puts $report "removed $name"
}
foreach name $fill_removed {
  puts $report "fill_removed $name"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report

read_routed_parasitics
puts [format "eco_function: routed, setup %.1f ps, hold %.1f ps" [worst_slack -max -corner slow] \
  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]]
source $::env(FLOW_DIR)/report_stage.tcl
