source $::env(FLOW_DIR)/corners.tcl
open_stage $::env(PLACED_DB)

set block [ord::get_db_block]
set hand_buffers {}
set delay_stages 0

# the platform prices clock wires at 51 ohm/um, the mean of its lower layers, while the
# tree runs on M4 to M7 at 12 to 20 ohm/um, so estimates on M5 keep the trunk from being overbuilt
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# a clock buffer at x y (dbu) that takes the loads off their net and drives them on a net of
# its own; the net's name differs from the buffer's, because a name shared by a net and an
# instance confuses parasitics readers
proc clock_buffer {name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TREE_BUFFER)]
  set parent [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lappend ::hand_buffers $name
  return [$buffer findITerm A]
}

proc clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "clock port $port drives nothing"
  }
  return $net
}

# the macro clock gates, and any macro clock pin without one, leave their nets while the
# tree is built, or the builder balances the registers against them and puts the macros on a
# tree of their own
proc macro_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set macro_clocks {}
foreach clock {core_clk fch_clk} {
  foreach iterm [[clock_net $clock] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [list $iterm $clock $iterm]
      $iterm disconnect
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [set pins [macro_loads $gated]]]} {
        foreach pin $pins {
          lappend macro_clocks [list $pin $clock $iterm]
        }
        $iterm disconnect
      }
    }
  }
}
set gated_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"] {
      set net [[$inst findITerm [get_property $pin name]] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "macro clock pin [get_full_name $pin] is neither gated nor off the clock nets"
      }
      incr gated_pins
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock nets, $gated_pins of them behind a gate"

# floorplan regions from the engine tiles' macros
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^g_engine\\?\[(\d+)\\?\]} [$inst getName] -> engine]} {
    continue
  }
  set box [$inst getBBox]
  if {![info exists tile($engine)]} {
    set tile($engine) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $tile($engine) x0 y0 x1 y1
    set tile($engine) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north_floor [$core yMax]
set south_ceiling [$core yMin]
set columns {}
foreach engine [array names tile] {
  lassign $tile($engine) x0 y0 x1 y1
  if {($y0 + $y1) / 2 > $core_middle} {
    set north_floor [expr {min($north_floor, $y0)}]
  } else {
    set south_ceiling [expr {max($south_ceiling, $y1)}]
  }
  lappend columns [list $x0 $x1]
}
set spine_y [expr {($north_floor + $south_ceiling) / 2}]

# engines that share an x span form a column
set spans {}
foreach span [lsort -integer -index 0 $columns] {
  lassign $span x0 x1
  if {[llength $spans] && $x0 < [lindex $spans end 1]} {
    lset spans end 1 [expr {max($x1, [lindex $spans end 1])}]
  } else {
    lappend spans $span
  }
}
set tiles_x0 [lindex $spans 0 0]
set tiles_x1 [lindex $spans end 1]
puts [format "cts: spine at %.2f um, %d engine columns from %.2f to %.2f um" \
  [um $spine_y] [llength $spans] [um $tiles_x0] [um $tiles_x1]]

# the first column's west stacks stand on the core edge, so the west region is the spine's
# west end beside them
set west_x1 $tiles_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $tiles_x0} {
    set west_x1 [expr {min($west_x1, [[$inst getBBox] xMax])}]
  }
}

# core_clk sinks by region: spine's west end, each tile, east column
proc region_of {x y} {
  if {$x < $::west_x1} {
    return west
  } elseif {$x > $::tiles_x1} {
    return east
  }
  set column 0
  foreach span $::spans {
    if {$x < [lindex $span 1]} {
      break
    }
    incr column
  }
  return [expr {$y > $::spine_y ? "c${column}n" : "c${column}s"}]
}

# the west port flops share the west tap wherever the placer put them, because sign-off holds
# them within 5% of the period of their mean
set core_net [clock_net core_clk]
set regions [dict create]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(u_ingress|u_port_rst)[./]} [plain_name $inst]]} {
    dict lappend regions west $iterm
  } else {
    dict lappend regions [region_of {*}[center $inst]] $iterm
  }
}
dict for {region loads} $regions {
  puts "cts: core_clk region $region, [llength $loads] sinks"
}

# a tap at the centroid of each region's registers
set taps [dict create]
dict for {region loads} $regions {
  lassign [centroid $loads] x y
  dict set taps $region [clock_buffer core_clk_tap_$region $x $y $loads]
  lappend tap_roots core_clk_tap_$region
}

# one buffer a column on the spine feeds the column's taps, the first column's the west tap
# too, and the east tap has one of its own at the spine's east end, because a single trunk
# buffer driving every tap across the die left its far branches at twice the clock-path
# slew limit
set columns_in {}
for {set column 0} {$column < [llength $spans]} {incr column} {
  set inputs {}
  foreach region [list c${column}n c${column}s] {
    if {[dict exists $taps $region]} {
      lappend inputs [dict get $taps $region]
    }
  }
  if {![llength $inputs]} {
    continue
  }
  set x [lindex [centroid $inputs] 0]
  if {$column == 0 && [dict exists $taps west]} {
    lappend inputs [dict get $taps west]
  }
  lappend columns_in [clock_buffer core_clk_column_$column $x $spine_y $inputs]
}
set spine_in $columns_in
if {[dict exists $taps east]} {
  set east [dict get $taps east]
  lappend spine_in [clock_buffer core_clk_east [lindex [center [$east getInst]] 0] $spine_y [list $east]]
}

# trunk: on the spine between the column buffers, fed from a root buffer at the west pin
set middle [clock_buffer core_clk_trunk [lindex [centroid $columns_in] 0] $spine_y $spine_in]
set pin_box [[[$block findBTerm core_clk] getBPins] getBBox]
set root_x [expr {max([$pin_box xMax], [$core xMin]) + [dbu 2.0]}]
clock_buffer core_clk_root $root_x $spine_y [list $middle]

# fch_clk: lane groups by name, anything else to the nearest lane
set fch_net [clock_net fch_clk]
set lanes [dict create]
set strays {}
foreach iterm [$fch_net getITerms] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> lane]} {
    dict lappend lanes $lane $iterm
  } else {
    lappend strays $iterm
  }
}
set lane_y [dict create]
dict for {lane loads} $lanes {
  dict set lane_y $lane [lindex [centroid $loads] 1]
}
foreach iterm $strays {
  set y [lindex [center [$iterm getInst]] 1]
  set nearest [lindex [lsort -integer -index 1 [lmap {lane ly} $lane_y {list $lane [expr {abs($ly - $y)}]}]] 0 0]
  dict lappend lanes $nearest $iterm
}

# the register or gate behind a port, through buffers and inverters
proc source_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "port $port has no driving cell"
}

# each lane's launch flops and forwarded-clock gate share one buffer, so that the
# forwarded clock and the data leave through the same kind of cell; the spine runs
# through the gates, which stand at the pins
set lane_x [lindex [centroid [lmap lane [dict keys $lanes] {[source_of "fch_fwd\[$lane\]"] findITerm CLK}]] 0]
set lane_taps {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set launch {}
  set gate [source_of "fch_fwd\[$lane\]"]
  lappend launch [$gate findITerm CLK]
  foreach {name width} {fch_dq 16 fch_ctl 4} {
    for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
      set flop [source_of "$name\[$bit\]"]
      if {[$flop findITerm CLK] eq "NULL"} {
        error "$name\[$bit\] does not come from a register"
      }
      lappend launch [$flop findITerm CLK]
    }
  }
  set launch [lsort -unique $launch]
  set inner {}
  foreach iterm [dict get $lanes $lane] {
    if {$iterm ni $launch} {
      lappend inner $iterm
    }
  }
  lassign [centroid $launch] x y
  set pins [clock_buffer fch_clk_pins_$lane $x $y $launch]
  lappend lane_pin_roots fch_clk_pins_$lane
  if {[set group [$gate getGroup]] ne "NULL"} {
    $group addInst [$pins getInst]
  }
  lassign [centroid $inner] x y
  set lane_inner [clock_buffer fch_clk_lane_$lane $x $y $inner]
  lappend lane_inner_roots fch_clk_lane_$lane
  lappend lane_taps [list [dict get $lane_y $lane] \
    [clock_buffer fch_clk_tap_$lane $lane_x [dict get $lane_y $lane] [list $pins $lane_inner]]]
  puts "cts: lane $lane, [llength $launch] pin sinks, [llength $inner] other sinks"
}

# spine along the east edge: lanes paired recursively, each pair fed from its midpoint
proc lane_spine {name taps} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0 1]
  }
  set half [expr {[llength $taps] / 2}]
  set upper [lane_spine ${name}0 [lrange $taps 0 $half-1]]
  set lower [lane_spine ${name}1 [lrange $taps $half end]]
  set y [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
  return [clock_buffer $name $::lane_x $y [list $upper $lower]]
}
set spine [lane_spine fch_clk_spine_ [lsort -integer -decreasing -index 0 $lane_taps]]
set pin_box [[[$block findBTerm fch_clk] getBPins] getBBox]
set root_x [expr {min([$pin_box xMin], [$core xMax]) - [dbu 2.0]}]
clock_buffer fch_clk_root $root_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [list $spine]

# leaf trees under the taps, and the small mgmt_clk tree, built to the SDC's clock-path
# slew limit, which the slow corner binds
set leaf_nets [concat [lmap root [concat $tap_roots $lane_inner_roots] {string cat $root _clock}] \
  [[clock_net mgmt_clk] getName]]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_TREE_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
estimate_parasitics -placement

# clock pins below a net, through the tree's buffers
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc late_arrival {iterm} {
  return [get_property [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# sibling subtrees of unequal size come out of the builder at different latencies, so
# the early ones get a buffer in front of their hand-placed root, one a round
proc balance {roots} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set means [dict create]
    foreach root $roots {
      dict set means $root [mean_arrival [sinks_below [$block findNet ${root}_clock]]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set delayed 0
    dict for {root mean} $means {
      if {$latest - $mean > $::env(CTS_BALANCE_TOLERANCE)} {
        set input [[$block findInst $root] findITerm A]
        lassign [center [$input getInst]] x y
        clock_buffer ${root}_delay[incr ::delay_stages] $x $y [list $input]
        incr delayed
      }
    }
    puts [format "cts: balance round %d, latest %.1f ps, earliest %.1f ps, %d roots delayed" \
      $round $latest [tcl::mathfunc::min {*}[dict values $means]] $delayed]
    if {!$delayed} {
      break
    }
    estimate_parasitics -placement
  }
}
balance $tap_roots
balance [concat $lane_inner_roots $lane_pin_roots]

# a gate passes the clock sooner than a flop passes its data, so each lane's gate gets a
# buffer of its own on the pin net, sized and stacked until the lane's data sit in the
# middle of the window around its forwarded clock at the slow corner
proc lane_offset {lane} {
  set setup inf
  set hold inf
  foreach {name width} {fch_dq 16 fch_ctl 4} {
    for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
      set port [get_ports "$name\[$bit\]"]
      set setup [expr {min($setup, [[find_timing_paths -to $port -path_delay max -corner slow] slack])}]
      set hold [expr {min($hold, [[find_timing_paths -to $port -path_delay min -corner slow] slack])}]
    }
  }
  return [expr {($setup - $hold) / 2 * 1e12}]
}

set trims $::env(CTS_TRIM_BUFFERS)
set trim [dict create]
foreach lane [lsort -integer [dict keys $lanes]] {
  set gate [[source_of "fch_fwd\[$lane\]"] findITerm CLK]
  clock_buffer fch_clk_gate_$lane {*}[center [$gate getInst]] [list $gate]
  dict set trim $lane [list fch_clk_gate_$lane 0 {}]
}
for {set round 1} {$round <= $::env(CTS_TRIM_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set moving 0
  set offsets {}
  dict for {lane state} $trim {
    lassign $state name size last
    set offset [lane_offset $lane]
    lappend offsets [format %.1f $offset]
    if {$last eq "done" || abs($offset) <= $::env(CTS_TRIM_TOLERANCE)} {
      continue
    }
    if {$last ne "" && ($last < 0) != ($offset < 0)} {
      if {abs($last) < abs($offset)} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $trims $previous($lane)]]
        incr moving
      }
      dict set trim $lane [list $name $size done]
      continue
    }
    set previous($lane) $size
    set buffer [$block findInst $name]
    if {$offset < 0 && $size == [llength $trims] - 1} {
      set input [$buffer findITerm A]
      set name fch_clk_gate_${lane}_$round
      set buffer [[clock_buffer $name {*}[center $buffer] [list $input]] getInst]
      set size 0
    } elseif {$offset < 0} {
      incr size
    } elseif {$size > 0} {
      incr size -1
    } else {
      dict set trim $lane [list $name $size done]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $trims $size]]
    dict set trim $lane [list $name $size $offset]
    incr moving
  }
  puts "cts: gate round $round, data ahead of the forwarded clock by $offsets ps"
  if {!$moving} {
    break
  }
}

# each macro clock pin gets a buffer of its own at the pin, because a pin loads a net like
# fifty flops, and a register file's two pins on one buffer took its output over the
# clock-path slew limit; the buffers of a region hang on the net behind the region's tap,
# through one buffer of their own, so that the registers see one more load on that net at
# most; a macro's reference is the mean arrival of the registers nearest to it
foreach clock {core_clk fch_clk} {
  set clocked($clock) {}
  foreach iterm [sinks_below [clock_net $clock]] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend clocked($clock) $iterm
    }
  }
}

set groups [dict create]
set macro_gates {}
set gated_nets {}
foreach entry $macro_clocks {
  lassign $entry iterm clock head
  dict lappend groups [list [$iterm getInst] $clock $head] $iterm
}
set macro_buffers {}
set branches [dict create]
set index 0
dict for {key pins} $groups {
  lassign $key inst clock head
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set outward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {$x + $outward * [dbu 1.0]}]

  set near [lmap entry [lrange [lsort -integer -index 0 [lmap iterm $clocked($clock) {
    lassign [center [$iterm getInst]] register_x register_y
    list [expr {abs($register_x - $x) + abs($register_y - $y)}] $iterm
  }]] 0 $::env(CTS_MACRO_NEIGHBOURS)-1] {lindex $entry 1}]

  if {$clock eq "core_clk"} {
    set tap core_clk_tap_[region_of $x $y]
  } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set tap fch_clk_tap_$lane
  } else {
    error "[plain_name $inst] is clocked by $clock outside a lane"
  }
  set parent [[[$block findInst $tap] findITerm Y] getNet]
  set name ${clock}_macro_$index
  incr index

  # a gate stands at its macro's pin, outside the pin buffer, and drives only that buffer,
  # because even the kit's strongest gate takes a macro clock pin far over the slew limit
  if {$head in $pins} {
    foreach pin $pins {
      $pin connect $parent
    }
    set head [clock_buffer $name $x $y $pins]
  } else {
    set gate [$head getInst]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    clock_buffer $name $x $y $pins
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
    if {[set group [$gate getGroup]] ne "NULL"} {
      $group removeInst $gate
    }
    set step [expr {[[[$block findInst $name] getMaster] getWidth] / 2 + [[$gate getMaster] getWidth] / 2}]
    $gate setLocation [expr {$x + $outward * $step - [[$gate getMaster] getWidth] / 2}] \
      [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    $head connect $parent
    lappend macro_gates [plain_name $gate]
    lappend gated_nets [plain_name $gated]
  }
  dict lappend branches $tap $head
  lappend macro_buffers [list $name $pins $near $head]
}

# a branch whose macro buffers lie farther from its centre than CTS_BRANCH_REACH is split
# in halves along its longer side, each half under a buffer of its own, because the lane
# staging macros span the die's height and one buffer cannot drive that wire within the limit
proc macro_branch {name inputs} {
  lassign [centroid $inputs] x y
  set reach 0
  set xs {}
  set ys {}
  foreach input $inputs {
    lassign [center [$input getInst]] input_x input_y
    set reach [expr {max($reach, abs($input_x - $x) + abs($input_y - $y))}]
    lappend xs $input_x
    lappend ys $input_y
  }
  if {[llength $inputs] > 1 && $reach > [dbu $::env(CTS_BRANCH_REACH)]} {
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap input $inputs {
      list [lindex [center [$input getInst]] $axis] $input
    }]] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    set inputs [list [macro_branch ${name}_0 [lrange $sorted 0 $half-1]] \
      [macro_branch ${name}_1 [lrange $sorted $half end]]]
    lassign [centroid $inputs] x y
  }
  return [clock_buffer $name $x $y $inputs]
}
dict for {tap inputs} $branches {
  macro_branch ${tap}_macros $inputs
}

# pin buffers are sized by their lead at the strongest and the weakest size, then stepped
# one size at a time; one that crosses the window keeps the nearer of its last two sizes,
# and one still early at the weakest size gets another buffer in front
set sizes $::env(CTS_MACRO_BUFFERS)

proc size_buffers {steps} {
  dict for {name size} $steps {
    set buffer [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster [lindex $::sizes $size]]
    if {[$buffer getMaster] ne $master} {
      $buffer swapMaster $master
    }
  }
  estimate_parasitics -placement
}

# the first clock input of a macro's own branch: its gate, or its pin buffer where it has none
proc macro_head {name} {
  return [lindex [lsearch -inline -index 0 $::macro_buffers $name] 3]
}

proc macro_leads {} {
  set leads [dict create]
  foreach entry $::macro_buffers {
    lassign $entry name pins near
    dict set leads $name [expr {[mean_arrival $near] - [mean_arrival $pins]}]
  }
  return $leads
}

proc fit_macros {names} {
  set weakest [expr {[llength $::sizes] - 1}]
  set middle [expr {($::env(CTS_MACRO_EARLY_MIN) + $::env(CTS_MACRO_EARLY_MAX)) / 2.0}]
  set pending $names
  set step [dict create]
  for {set round 1} {$round <= $::env(CTS_MACRO_ROUNDS)} {incr round} {
    if {[llength $pending]} {
      size_buffers [dict create {*}[concat {*}[lmap name $pending {list $name 0}]]]
      set fast [macro_leads]
      size_buffers [dict create {*}[concat {*}[lmap name $pending {list $name $weakest}]]]
      set slow [macro_leads]
      foreach name $pending {
        set lead_fast [dict get $fast $name]
        set lead_slow [dict get $slow $name]
        if {$lead_slow > $::env(CTS_MACRO_EARLY_MAX)} {
          set input [macro_head $name]
          clock_buffer ${name}_delay[incr ::delay_stages] {*}[center [$input getInst]] [list $input]
          continue
        }
        set share [expr {$lead_fast == $lead_slow ? 0 : ($lead_fast - $middle) / ($lead_fast - $lead_slow)}]
        dict set step $name [expr {max(0, min($weakest, round($share * $weakest)))}]
        dict set tried $name {}
      }
    }
    set pending [lmap name $names {expr {[dict exists $step $name] ? [continue] : $name}}]
    size_buffers $step

    set moving [llength $pending]
    set leads [macro_leads]
    dict for {name size} $step {
      if {[dict exists $tried $name done]} {
        continue
      }
      set lead [dict get $leads $name]
      dict set tried $name $size $lead
      if {$lead > $::env(CTS_MACRO_EARLY_MAX)} {
        set next [expr {$size + 1}]
      } elseif {$lead < $::env(CTS_MACRO_EARLY_MIN)} {
        set next [expr {$size - 1}]
      } else {
        dict set tried $name done 1
        continue
      }
      if {$next < 0 || $next > $weakest} {
        dict set tried $name done 1
      } elseif {[dict exists $tried $name $next]} {
        if {abs([dict get $tried $name $next] - $middle) < abs($lead - $middle)} {
          dict set step $name $next
        }
        dict set tried $name done 1
      } else {
        dict set step $name $next
        incr moving
      }
    }
    set outside [llength [lmap name $names {
      set lead [dict get $leads $name]
      expr {$lead < $::env(CTS_MACRO_EARLY_MIN) || $lead > $::env(CTS_MACRO_EARLY_MAX) ? 1 : [continue]}
    }]]
    puts [format "cts: macro round %d, %d of %d macros outside the window" $round $outside [llength $names]]
    if {!$moving} {
      break
    }
  }
  size_buffers $step
  return $step
}
set steps [fit_macros [lmap entry $macro_buffers {lindex $entry 0}]]

proc branch_slew {buffer} {
  set slew 0.0
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set pin [get_pins [plain_name [$load getInst]]/[[$load getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $slew
}

# the nearest branch buffer above a macro's head, past its delay buffers
proc macro_branch_of {name} {
  set branch [[driver_of [[macro_head $name] getNet]] getInst]
  while {![string match *_macros* [$branch getName]]} {
    set branch [[driver_of [[$branch findITerm A] getNet]] getInst]
  }
  return $branch
}

# the pin buffers whose clock passes through a branch buffer
proc branch_members {branch} {
  set found {}
  foreach entry $::macro_buffers {
    set name [lindex $entry 0]
    set inst [[driver_of [[macro_head $name] getNet]] getInst]
    while {$inst ne "NULL"} {
      if {[$inst getName] eq $branch} {
        lappend found $name
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [set driver [driver_of [$input getNet]]] eq "NULL"} {
        break
      }
      set inst [$driver getInst]
    }
  }
  return $found
}

# a branch climbs only onto a net driven from within CTS_BRANCH_REACH of it, so that no
# hand-built net gets a branch longer than a buffer drives within the slew limit
proc climb_branch {branch} {
  set block [ord::get_db_block]
  set input [[$block findInst $branch] findITerm A]
  set driver [driver_of [$input getNet]]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return 0
  }
  set above [$driver getInst]
  set parent [[$above findITerm A] getNet]
  if {[driver_of $parent] eq "NULL"} {
    return 0
  }
  set feeder [[driver_of $parent] getInst]
  lassign [center $feeder] feeder_x feeder_y
  lassign [center [$input getInst]] branch_x branch_y
  set beside [expr {abs($feeder_x - $branch_x) + abs($feeder_y - $branch_y) > [dbu $::env(CTS_BRANCH_REACH)]}]

  # where the feeder stands too far, the branch buffer moves beside its driver, which the
  # parent net already reaches, and stays there only if the estimated slew at its own loads
  # is at most CTS_BESIDE_SLEW, which leaves room under the clock-path limit for routing
  set buffer [$input getInst]
  set home [$buffer getLocation]
  if {$beside} {
    lassign [center $above] driver_x driver_y
    set master [$buffer getMaster]
    $buffer setLocation [expr {$driver_x - [$master getWidth] / 2}] [expr {$driver_y + [$master getHeight] / 2}]
  }
  $input disconnect
  $input connect $parent
  if {$beside} {
    estimate_parasitics -placement
    set slew [branch_slew $buffer]
    if {$slew > $::env(CTS_BESIDE_SLEW)} {
      $input disconnect
      $input connect [[$above findITerm Y] getNet]
      $buffer setLocation {*}$home
      estimate_parasitics -placement
      puts [format "cts: %s stays behind %s, because %s stands too far from it and %.1f ps of slew beside %s is too much" \
        $branch [$above getName] [$feeder getName] $slew [$above getName]]
      return 0
    }
    puts [format "cts: %s moved beside %s and hung ahead of it, %.1f ps of slew at its loads" $branch [$above getName] $slew]
  } else {
    puts "cts: $branch hung ahead of [$above getName]"
  }

  # a branch buffer whose every load has climbed past it is removed
  set left [[$above findITerm Y] getNet]
  if {[string match *_macros* [$above getName]] && [llength [$left getITerms]] == 1} {
    set ::hand_buffers [lsearch -all -inline -not -exact $::hand_buffers [$above getName]]
    puts "cts: [$above getName] removed, with no load left"
    odb::dbInst_destroy $above
    odb::dbNet_destroy $left
  }
  return 1
}

# the branch buffer next above a branch, or NULL at a tap
proc parent_branch {branch} {
  set inst [[ord::get_db_block] findInst $branch]
  while {[set input [$inst findITerm A]] ne "NULL" && [set driver [driver_of [$input getNet]]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match *_macros* [$inst getName]]} {
      return [$inst getName]
    }
  }
  return NULL
}

# a branch whose macros are late at the strongest size moves one level up the tree, as
# often as it needs and the tree has levels; the nearest branch above a late macro tries
# first, and its parent only where it cannot
for {set climb 1} {$climb <= $::env(CTS_MACRO_CLIMBS)} {incr climb} {
  set moved {}
  set tried {}
  dict for {name lead} [macro_leads] {
    if {$lead >= $::env(CTS_MACRO_EARLY_MIN) || [dict get $steps $name] != 0} {
      continue
    }
    set branch [[macro_branch_of $name] getName]
    while {$branch ne "NULL" && $branch ni $moved} {
      if {$branch ni $tried} {
        lappend tried $branch
        if {[climb_branch $branch]} {
          lappend moved $branch
          break
        }
      }
      set branch [parent_branch $branch]
    }
  }
  if {![llength $moved]} {
    break
  }
  set steps [dict merge $steps [fit_macros [lsort -unique [concat {*}[lmap branch $moved {branch_members $branch}]]]]]
}

dict for {name lead} [macro_leads] {
  if {$lead < $::env(CTS_MACRO_EARLY_MIN) || $lead > $::env(CTS_MACRO_EARLY_MAX)} {
    set pins [lindex [lsearch -inline -index 0 $macro_buffers $name] 1]
    puts [format "cts: %s clocked %.1f ps ahead of its registers" [plain_name [[lindex $pins 0] getInst]] $lead]
  }
}

# the hand-built levels stay as they are through the repairs
set_dont_touch [concat $hand_buffers $macro_gates]
set_dont_touch [concat [lmap name $hand_buffers {string cat $name _clock}] $gated_nets]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# synthesis chose the threshold mix under the SLVT cap, and the tree's own SLVT buffers
# take the rest of the margin, so repair sizes and buffers but swaps no threshold
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_vt_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose

save_stage 1_func
source $::env(FLOW_DIR)/report_stage.tcl
