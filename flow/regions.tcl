proc make_region {name members box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d cells in %.1f %.1f %.1f %.1f" $name [llength $members] {*}$box]
}

# the flops of a unit, and the area that a region needs for cells at REGION_DENSITY
proc unit_flops {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend members $inst
    }
  }
  return $members
}

proc needed_area {members} {
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  return [expr {$area / $::env(REGION_DENSITY)}]
}

# a region keeps out every cell that is not its own, so a unit's logic must join its flops or
# it is placed outside and every flop's nets cross the region's edge; synthesis leaves the logic
# without names, so it is found backwards from the flops: a cell whose loads are all the
# unit's own is the unit's too
proc with_logic {members} {
  set owned [dict create]
  foreach inst $members {
    dict set owned $inst 1
  }
  set frontier $members
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          continue
        }
        set cell [$driver getInst]
        if {[dict exists $owned $cell] || [$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock] \
          || [regexp {^(SDF|DFF|ICG|TIE)} [[$cell getMaster] getName]]} {
          continue
        }
        set own 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} {
            continue
          }
          if {[llength [$load_net getBTerms]]} {
            set own 0
          }
          foreach load [$load_net getITerms] {
            if {$load ne $output && ![dict exists $owned [$load getInst]]} {
              set own 0
            }
          }
        }
        if {$own} {
          dict set owned $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [dict keys $owned]
}

# the distributor and the deadline monitor talk to every engine and lane, so they stand
# together in the spine at the middle column
set members [with_logic [unit_flops {^(u_dist|u_deadline)\.}]]
set height [expr {$spine - 2 * $::env(MACRO_ROWS_HALO)}]
set width [expr {[needed_area $members] / $height}]
set center_x [expr {$tiles_x0 + $columns * $tile_width / 2.0}]
make_region control $members [list [expr {$center_x - $width / 2}] [expr {$spine_y - $height / 2}] \
  [expr {$center_x + $width / 2}] [expr {$spine_y + $height / 2}]]

# the register file talks to all eight lanes and to the distributor, so it stands at the
# spine's east end, beside the east column
set members [with_logic [unit_flops {^u_regs\.}]]
set height [expr {$spine - 2 * $::env(MACRO_ROWS_HALO)}]
set x0 [expr {$tiles_x1 - [needed_area $members] / $height}]
if {$x0 < $center_x + $width / 2} {
  error "the register file reaches the distributor's region"
}
make_region registers $members [list $x0 [expr {$spine_y - $height / 2}] $tiles_x1 [expr {$spine_y + $height / 2}]]

# each lane stands whole in the east column level with its pins, so that its fch_clk tree is
# short: its launch flops and forwarded-clock gate in a narrow region at the pins, its other
# registers in a region beside its staging buffer, which leaves the room between the two to
# the lane's logic and its clock and repair buffers

# the cell that drives a port, past any buffers and inverters of synthesis
proc port_source {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

for {set lane 0} {$lane < 8} {incr lane} {
  set ports [concat [bits fch_dq [expr {16 * $lane + 15}] [expr {16 * $lane}]] \
    [bits fch_ctl [expr {4 * $lane + 3}] [expr {4 * $lane}]] "fch_fwd\[$lane\]"]
  set members {}
  foreach port $ports {
    set source [port_source $port]
    if {$source eq "NULL" || ![regexp {^(SDF|DFF|ICG)} [[$source getMaster] getName]]} {
      error "lane $lane: $port is not driven by a flop or a clock gate"
    }
    if {$source ni $members} {
      lappend members $source
    }
  }

  set x0 [expr {$core_x1 - $::env(LANE_GROUP_WIDTH)}]
  set y0 [expr {$lane_center($lane) - $lane_height / 2.0 + $::env(MACRO_ROWS_HALO)}]
  set y1 [expr {$lane_center($lane) + $lane_height / 2.0 - $::env(MACRO_ROWS_HALO)}]
  make_region lane_$lane $members [list $x0 $y0 $core_x1 $y1]

  set staging [lindex [find_macros "^g_lane\\\[$lane\\\]\[./\]u_lane\[./\]u_staging\[./\]u_macro$"] 0]
  set body {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_lane\\\[$lane\\\]\[./\]u_lane\[./\]" [plain_name $inst]] && ![[$inst getMaster] isBlock] \
      && [$inst getGroup] eq "NULL"} {
      lappend body $inst
    }
  }
  set body_x0 [expr {[um [[$staging getBBox] xMax]] + $::env(MACRO_PIN_KEEPOUT)}]
  set body_x1 [expr {$body_x0 + [needed_area $body] / ($y1 - $y0)}]
  if {$body_x1 > $x0} {
    error "lane $lane: its registers do not fit between its staging buffer and its pins"
  }
  make_region lane_${lane}_body $body [list $body_x0 $y0 $body_x1 $y1]
}
