proc make_region {name members box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d cells in %.1f %.1f %.1f %.1f" $name [llength $members] {*}$box]
}

# the flops of a unit, and the area that they need at REGION_DENSITY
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

# the distributor and the deadline monitor talk to every engine and lane, so their
# registers stand together in the spine at the middle column
set members [unit_flops {^(u_dist|u_deadline)\.}]
set height [expr {$spine - 2 * $::env(MACRO_ROWS_HALO)}]
set width [expr {[needed_area $members] / $height}]
set center_x [expr {$tiles_x0 + $columns * $tile_width / 2.0}]
make_region control $members [list [expr {$center_x - $width / 2}] [expr {$spine_y - $height / 2}] \
  [expr {$center_x + $width / 2}] [expr {$spine_y + $height / 2}]]

# the register file at the south end of the west strip, beside its pins
set members [unit_flops {^u_regs\.}]
set width [expr {$tiles_x0 - $core_x0 - $::env(MACRO_ROWS_HALO)}]
set height [expr {[needed_area $members] / $width}]
make_region registers $members [list $core_x0 $core_y0 [expr {$core_x0 + $width}] [expr {$core_y0 + $height}]]

# each lane's launch flops and forwarded-clock gate are held in one region at its pins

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
}
