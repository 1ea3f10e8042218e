# functional mode, times in ps and loads in fF

# clocks
create_clock -name core_clk -period 689.6 [get_ports core_clk]
create_clock -name fch_clk -period 1250 [get_ports fch_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks {fch_clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fch_clk mgmt_clk}]
set_max_transition 50 -clock_path [get_clocks {core_clk fch_clk mgmt_clk}]

# forwarded lane clocks
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name fch_fwd$lane -source [get_ports fch_clk] -divide_by 1 [get_ports "fch_fwd\[$lane\]"]
}

# fch_clk jitter is common to a lane's launch flops and its forwarded clock, so only the lane's own spread is carried
set_clock_uncertainty -setup 8 [get_clocks fch_fwd*]
set_clock_uncertainty -hold 8 [get_clocks fch_fwd*]
set_max_transition 50 -clock_path [get_clocks fch_fwd*]

# test controls
set_case_analysis 0 [get_ports scan_en] ;# scan shift is off in functional mode
set_case_analysis 0 [get_ports test_mode] ;# test mode is off, so the lane clock gates follow their enables
set_case_analysis 0 [get_ports {scan_in[*]}] ;# scan data is ignored while scan_en is low

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they carry twice the usual derate
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk fch_clk mgmt_clk} {
  set edge($clock) [at_mean_arrival $clock]
}

# memory read port, west
set mc_inputs [get_ports {mc_req_ready mc_rd_valid mc_rd_data[*] mc_rd_last}]
set mc_outputs [get_ports {mc_req_valid mc_req_addr[*] mc_rd_ready}]
set_input_delay {*}$edge(core_clk) -max 450 $mc_inputs
set_input_delay {*}$edge(core_clk) -min 0 $mc_inputs
set_output_delay {*}$edge(core_clk) -max 450 $mc_outputs
set_output_delay {*}$edge(core_clk) -min 0 $mc_outputs

# flash lanes, east, with data and controls within 40 ps of the lane's forwarded clock at the pins
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "fch_dq\[[expr {16 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "fch_ctl\[[expr {4 * $lane + $bit}]\]"
  }
  set lane_outputs [get_ports $names]
  set_output_delay -clock fch_fwd$lane -max -40 $lane_outputs
  set_output_delay -clock fch_fwd$lane -min 40 $lane_outputs
  set_multicycle_path 0 -setup -to $lane_outputs ;# data and its forwarded clock leave on the same edge, so setup is checked on that edge
  set_multicycle_path -1 -hold -to $lane_outputs ;# hold moves to the same edge, which leaves the two-sided skew window
}

set_input_delay {*}$edge(fch_clk) -max 600 [get_ports {fch_status[*]}]
set_input_delay {*}$edge(fch_clk) -min 0 [get_ports {fch_status[*]}]

# register port, south
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$edge(mgmt_clk) -max 4000 $reg_inputs
set_input_delay {*}$edge(mgmt_clk) -min 0 $reg_inputs
set_output_delay {*}$edge(mgmt_clk) -max 4000 $reg_outputs
set_output_delay {*}$edge(mgmt_clk) -min 0 $reg_outputs

# chains are stitched after placement, so each scan output finds its chain's clock by query
proc chain_clock {port registers} {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[dict exists $registers [get_full_name $pin]]} {
      return [dict get $registers [get_full_name $pin]]
    }
  }
  return ""
}

set registers {}
foreach clock {core_clk fch_clk mgmt_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] $clock
  }
}

# scan outputs, on the clock of the chain behind each
foreach port [get_ports {scan_out[*]}] {
  set clock [chain_clock $port $registers]
  if {$clock ne ""} {
    set_output_delay {*}$edge($clock) -max 450 $port
    set_output_delay {*}$edge($clock) -min 0 $port
  }
}

# a scan output carries its chain's last register, which nothing outside samples in functional mode
set_false_path -to [get_ports {scan_out[*]}]

# asynchronous inputs, each bounded to one core_clk period to its first register
set async_inputs [get_ports {pwr_fail_n core_rst_n fch_rst_n mgmt_rst_n}]
set_max_delay 689 -ignore_clock_latency -from $async_inputs ;# power fail and the resets have no clock, so they get a delay bound instead
set_false_path -hold -from $async_inputs ;# no clock to hold against, the synchronizers take any arrival time

# clock-domain crossings, each bounded to one core_clk period
foreach {launch capture} {core_clk fch_clk fch_clk core_clk core_clk mgmt_clk mgmt_clk core_clk fch_clk mgmt_clk mgmt_clk fch_clk} {
  set_max_delay 689 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous clocks, only synchronizers and held data cross
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous clocks have no hold relation
}
