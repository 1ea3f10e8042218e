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
  set region [odb::dbRegion_create $block "lane_$lane"]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $core_x1] [dbu $y1]
  set group [odb::dbGroup_create $region "lane_$lane"]
  foreach inst $members {
    $group addInst $inst
  }
  puts "lanes: lane $lane holds [llength $members] launch cells"
}
