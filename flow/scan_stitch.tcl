# scan chains stitched in placement order, one clock to a chain
set block [ord::get_db_block]

# the port a clock pin is fed from, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      error "clock of [plain_name $inst] cannot be traced to a port"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock net [plain_name $net] reaches no port"
}

# a synchronizer's first stage is one whose data cone holds no other stage
proc stage_in_cone {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match $::env(SCAN_SYNC_PATTERN) [plain_name $inst]]} {
    return 1
  }
  if {$depth == 0 || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [stage_in_cone [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc first_stage {inst} {
  return [expr {[string match $::env(SCAN_SYNC_PATTERN) [plain_name $inst]] \
    && ![stage_in_cone [[$inst findITerm D] getNet] 3]}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# removes the tie cells and buffers that drove a scan output in the netlist
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
  odb::dbNet_destroy $net
}

# flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
set domains [lsort [dict keys $flops]]

# chains shared out in proportion to the flops, at least one to a domain: each further chain
# goes to the domain whose chains are longest, so that the longest chain is as short as it can be
set chains_of [dict create]
foreach domain $domains {
  dict set chains_of $domain 1
}
for {set given [llength $domains]} {$given < $::env(SCAN_CHAINS)} {incr given} {
  set longest {}
  set length 0
  foreach domain $domains {
    set per_chain [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
    if {$per_chain > $length} {
      set longest $domain
      set length $per_chain
    }
  }
  dict incr chains_of $longest
}

# placement order: a snake over horizontal stripes, cut into chains of equal length
set chains {}
foreach domain $domains {
  set members [dict get $flops $domain]
  set count [dict get $chains_of $domain]
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
  set stripe [expr {max(1, round(4 * sqrt($area / [llength $members])))}]
  set keyed {}
  foreach inst $members x $xs y $ys {
    set row [expr {($y - $y0) / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set length [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $length / $count}]
    set last [expr {($part + 1) * $length / $count - 1}]
    set cells [lrange $ordered $first $last]
    if {[first_stage [lindex $cells end]]} {
      for {set position [expr {[llength $cells] - 2}]} {$position >= 0} {incr position -1} {
        set moved [lindex $cells $position]
        if {![first_stage $moved]} {
          lset cells $position [lindex $cells end]
          lset cells end $moved
          break
        }
      }
    }
    if {[first_stage [lindex $cells end]]} {
      error "chain of $domain ends on a synchronizer's first stage"
    }
    lappend chains [list $domain $cells]
  }
}

# scan_en reaches the scan flops through a tree of buffers that follows the chains,
# kept from later steps because the functional constraints hold scan_en constant
proc buffer_tree {sinks fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
  set level 0
  while {[llength $sinks] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
      set group [lrange $sinks $first [expr {$first + $fanout - 1}]]
      set name "scan_en_tree_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend ::enable_tree $buffer $net
      lappend drivers [$buffer findITerm A]
    }
    set sinks $drivers
    incr level
  }
  return $sinks
}

# stitching
set chain_file [open $::env(STAGE_DIR)/scan_chains.json w]
puts $chain_file "\{\"chains\": \["
set index 0
set enables {}
foreach chain $chains {
  lassign $chain domain cells
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $cells {
    [$inst findITerm SI] connect $previous
    lappend enables [$inst findITerm SE]
    set previous [output_net $inst QN]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    prune $old
  }
  $out connect $previous

  set names {}
  foreach inst $cells {
    lappend names "\"[plain_name $inst]\""
  }
  puts -nonewline $chain_file [format "  {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"inverting\": true, \"cells\": \[%s\]}" \
    $index $domain $index $index [join $names ", "]]
  puts $chain_file [expr {$index < [llength $chains] - 1 ? "," : ""}]
  puts "scan: chain $index on $domain, [llength $cells] flops"
  incr index
}
puts $chain_file "\]\}"
close $chain_file

set enable [port_net scan_en]
set enable_tree {}
foreach iterm [buffer_tree $enables $::env(SCAN_ENABLE_FANOUT)] {
  $iterm connect $enable
}
foreach {buffer net} $enable_tree {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$net getName]]
}
puts "scan: scan_en drives [llength $enables] flops through [expr {[llength $enable_tree] / 2}] buffers"
