# pins by interface: memory read port west, flash lanes east, control and test south

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc bits {name msb lsb} {
  set result {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend result "$name\[$i\]"
  }
  return $result
}

# pins on the west and east edges sit on M4 tracks, those on the south edge on M5 tracks
proc snap {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc place_column {ports x y_top pitch} {
  set y $y_top
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x [snap $y]] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# south pins skip the stretches where macros stand on the core edge
proc place_south {ports x pitch} {
  foreach port $ports {
    foreach range $::south_blocked {
      lassign $range x0 x1
      if {$x > $x0 && $x < $x1} {
        set x $x1
      }
    }
    place_pin -pin_name $port -layer M5 -location [list [snap $x] 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# west, centred on the spine, with core_clk at its middle
set north_ports [concat mc_req_valid mc_req_ready [bits mc_req_addr 27 0] \
  mc_rd_valid mc_rd_ready mc_rd_last [bits mc_rd_data 127 64]]
set south_ports [bits mc_rd_data 63 0]
set pitch $::env(PIN_PITCH)
place_column $north_ports 0 [expr {$spine_y + [llength $north_ports] * $pitch}] $pitch
place_column core_clk 0 $spine_y $pitch
place_column $south_ports 0 [expr {$spine_y - $pitch}] $pitch

# east, each lane level with its staging buffer, the forwarded clock among its data
set pitch $::env(LANE_PIN_PITCH)
for {set lane 0} {$lane < 8} {incr lane} {
  set dq_msb [expr {16 * $lane + 15}]
  set ports [concat \
    [bits fch_status [expr {8 * $lane + 7}] [expr {8 * $lane}]] \
    [bits fch_dq $dq_msb [expr {$dq_msb - 7}]] \
    "fch_fwd\[$lane\]" \
    [bits fch_dq [expr {$dq_msb - 8}] [expr {$dq_msb - 15}]] \
    [bits fch_ctl [expr {4 * $lane + 3}] [expr {4 * $lane}]]]
  set y_top [expr {$lane_center($lane) + ([llength $ports] - 1) * $pitch / 2.0}]
  place_column $ports $die_x1 $y_top $pitch
}
place_column fch_clk $die_x1 $spine_y $::env(PIN_PITCH)

# south: register port and mgmt_clk east of the tiles, nearest the register file, core reset,
# power fail and test ports in the second column's channel
set south_blocked {}
foreach inst [find_macros .] {
  set box [$inst getBBox]
  if {[um [$box yMin]] - $core_y0 < 1.0} {
    lappend south_blocked [list [expr {[um [$box xMin]] - 1.0}] [expr {[um [$box xMax]] + 1.0}]]
  }
}
set south_blocked [lsort -real -index 0 $south_blocked]

set pitch $::env(PIN_PITCH)
set register_ports [concat mgmt_clk mgmt_rst_n fch_rst_n reg_req reg_ack reg_wr [bits reg_addr 15 0] \
  [bits reg_wdata 31 0] [bits reg_rdata 31 0]]
place_south $register_ports [expr {$tiles_x1 + 1.0}] $pitch

set test_ports [list core_rst_n pwr_fail_n test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_south $test_ports [expr {$tiles_x0 + $tile_width + $ram_width + 1.0}] $pitch
