# macro placement by data flow: west to east along a spine at mid-height

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# the M5 tracks must miss the 24 nm pin column at a macro's edge: a via dropped on a pin there
# ends its M4 within spacing of the supply bars that start 48 nm inside the edge. each macro
# is moved toward its pin side until the nearest track stands MACRO_PIN_TRACK_OFFSET outside
proc put_macro {inst x y orient} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridX] track next
  set pitch [expr {$next - $track}]
  set offset [dbu $::env(MACRO_PIN_TRACK_OFFSET)]
  set width [[$inst getMaster] getWidth]
  if {$orient in {MY R180}} {
    set edge [expr {[dbu $x] + $width}]
    set shift [expr {($track - $offset - $edge) % $pitch}]
  } else {
    set edge [dbu $x]
    set shift [expr {-(($edge - $track - $offset) % $pitch)}]
  }
  set x [expr {$x + [um $shift]}]

  # place_macro moves the macro onto the M4 tracks, so stacks continue from where it landed;
  # a macro at the core's edge that lands past it goes one track back
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] first second
  set step [um [expr {$second - $first}]]
  if {[$box yMax] > [$core yMax]} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $step}]] -orientation $orient
  } elseif {[$box yMin] < [$core yMin]} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $step}]] -orientation $orient
  }
  $inst setPlacementStatus FIRM
  return [$inst getBBox]
}

proc engine_macro {engine unit} {
  set found [find_macros "^g_engine\\\[$engine\\\]\[./\]u_engine\[./\]${unit}\[./\]u_macro$"]
  if {[llength $found] != 1} {
    error "engine $engine: expected one macro $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

# tile stacks from the core edge: odd and even history banks, then the table bank at the spine end
# the west stack of a tile holds copy A, the east stack copy B, pin edges facing each other
set engines [llength [find_macros {^g_engine\[\d+\][./]u_engine[./]u_table0[./]u_macro$}]]
if {$engines != $::env(N_ENGINES)} {
  error "found $engines engine tiles, expected $::env(N_ENGINES)"
}
set columns [expr {($engines + 1) / 2}]
lassign [macro_size [engine_macro 0 u_hist_a_even]] ram_width ram_height
lassign [macro_size [engine_macro 0 u_table0]] table_width table_height
set stack_gap 0.1
set keepout $::env(MACRO_PIN_KEEPOUT)

# the table banks close the stacks at the spine end, unless the outline is too short for
# that, as with fewer engines at the same utilization: they then stand in the channel
# between the stacks at the spine end, pins facing the channel
set stack_height [expr {$table_height + 2 * $ram_height + 3 * $stack_gap}]
set tables_in_channel 0
if {$core_y1 - $core_y0 - 2 * $stack_height < $::env(FP_SPINE_MIN)} {
  set tables_in_channel 1
  set stack_height [expr {2 * $ram_height + 2 * $stack_gap}]
}
set spine [expr {$core_y1 - $core_y0 - 2 * $stack_height}]
if {$spine < $::env(FP_SPINE_MIN)} {
  error [format "spine of %.2f um is below FP_SPINE_MIN" $spine]
}
set spine_y [expr {($core_y0 + $core_y1) / 2.0}]

set lane_macro_width [lindex [macro_size [lindex [find_macros {u_staging[./]u_macro$}] 0]] 0]
# the tiles start at the core's west edge: the ingress fits in the spine's west end, and a
# strip beside the west stacks is left only through its ends or over the macros on M6
set tiles_x0 $core_x0
set tiles_x1 [expr {$core_x1 - $::env(FP_LANE_WIDTH) - $lane_macro_width - $::env(FP_XBAR_WIDTH)}]
set tile_width [expr {($tiles_x1 - $tiles_x0) / $columns}]
set channel [expr {$tile_width - 2 * $ram_width}]
puts [format "floorplan: spine %.2f um, tile %.2f um wide, channel %.2f um" $spine $tile_width $channel]

for {set engine 0} {$engine < $engines} {incr engine} {
  set column [expr {$engine / 2}]
  set north [expr {$engine % 2 == 0}]
  set west_x [expr {$tiles_x0 + $column * $tile_width}]

  # neighbouring tiles stand MACRO_TILE_GAP apart, more than wide metal's spacing, because the
  # moves onto the M5 tracks would otherwise leave a sliver between their stacks
  set east_x [expr {$west_x + $tile_width - $ram_width - $::env(MACRO_TILE_GAP)}]
  if {$north} {
    set west_orient MY
    set east_orient R0
  } else {
    set west_orient R180
    set east_orient MX
  }
  foreach side {west east} copy {a b} table {u_table0 u_table1} {
    if {$side eq "west"} {
      set x $west_x
      set orient $west_orient
      if {$tables_in_channel} {
        set table_x [expr {$x + $ram_width + $keepout}]
        set table_orient $west_orient
      } else {
        set table_x [expr {$x + $ram_width - $table_width}]
        set table_orient $orient
      }
    } else {
      set x $east_x
      set orient $east_orient
      if {$tables_in_channel} {
        set table_x [expr {$x - $keepout - $table_width}]
        set table_orient $east_orient
      } else {
        set table_x $x
        set table_orient $orient
      }
    }
    set units [list u_hist_${copy}_odd u_hist_${copy}_even]
    if {!$tables_in_channel} {
      lappend units $table
    }
    if {$north} {
      set y $core_y1
    } else {
      set y $core_y0
    }
    foreach unit $units {
      set inst [engine_macro $engine $unit]
      set unit_x [expr {$unit eq $table ? $table_x : $x}]
      set height [lindex [macro_size $inst] 1]
      if {$north} {
        set box [put_macro $inst $unit_x [expr {$y - $height}] $orient]
        set y [expr {[um [$box yMin]] - $stack_gap}]
      } else {
        set box [put_macro $inst $unit_x $y $orient]
        set y [expr {[um [$box yMax]] + $stack_gap}]
      }
    }
    if {$tables_in_channel} {
      set inst [engine_macro $engine $table]
      if {$north} {
        put_macro $inst $table_x [expr {$core_y1 - $stack_height}] $table_orient
      } else {
        put_macro $inst $table_x [expr {$core_y0 + $stack_height - $table_height}] $table_orient
      }
    }
  }
}

# staging buffers in a column near the east edge, lane 0 at the top, pins facing the lane logic
# the lanes keep a gap at the spine for core_clk and fch_clk, no wider than their macros allow
set staging_height [lindex [macro_size [lindex [find_macros {u_staging[./]u_macro$}] 0]] 1]
set lane_gap [expr {min($spine, $core_y1 - $core_y0 - 8 * ($staging_height + 1.0))}]
set lane_height [expr {($core_y1 - $core_y0 - $lane_gap) / 8.0}]
set staging_x [expr {$core_x1 - $::env(FP_LANE_WIDTH) - $lane_macro_width}]
for {set lane 0} {$lane < 8} {incr lane} {
  set found [find_macros "^g_lane\\\[$lane\\\]\[./\]u_lane\[./\]u_staging\[./\]u_macro$"]
  if {[llength $found] != 1} {
    error "lane $lane: expected one staging macro, found [llength $found]"
  }
  set inst [lindex $found 0]
  set height [lindex [macro_size $inst] 1]
  if {$lane < 4} {
    set slot_top [expr {$core_y1 - $lane * $lane_height}]
    set orient MY
  } else {
    set slot_top [expr {$spine_y - $lane_gap / 2.0 - ($lane - 4) * $lane_height}]
    set orient R180
  }
  set lane_center($lane) [expr {$slot_top - $lane_height / 2.0}]
  put_macro $inst $staging_x [expr {$lane_center($lane) - $height / 2.0}] $orient
}

# keep-outs in front of pin edges, soft so that hold and repair buffers may still go there
foreach inst [find_macros .] {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set keepout [dbu $::env(MACRO_PIN_KEEPOUT)]
  if {$pins_east} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $keepout}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $keepout}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
