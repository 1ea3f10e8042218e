# scan shift mode, times in ps and loads in fF

# clocks, every one from its own port at the tester's rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fch_clk -period 10000 [get_ports fch_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 50 -clock_path [get_clocks {core_clk fch_clk mgmt_clk}]

# test controls
set_case_analysis 1 [get_ports scan_en] ;# the chains shift in this mode
set_case_analysis 1 [get_ports test_mode] ;# test mode opens the lane clock gates for the shift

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

proc shift_budget {edge inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max 4000 $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max 4000 $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# memory read port, west
shift_budget $edge(core_clk) [get_ports {mc_req_ready mc_rd_valid mc_rd_data[*] mc_rd_last}] [get_ports {mc_req_valid mc_req_addr[*] mc_rd_ready}]

# flash lanes, east, where the forwarded clocks are plain outputs of fch_clk
shift_budget $edge(fch_clk) [get_ports {fch_status[*]}] [get_ports {fch_dq[*] fch_ctl[*] fch_fwd[*]}]

# register port, south
shift_budget $edge(mgmt_clk) [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}] [get_ports {reg_ack reg_rdata[*]}]

# chains are stitched after placement, so each scan port finds its chain's clock by query
proc chain_clock {port registers} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[dict exists $registers [get_full_name $pin]]} {
      return [dict get $registers [get_full_name $pin]]
    }
  }
  return ""
}

set registers {}
foreach clock {core_clk fch_clk mgmt_clk} {
  foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -clock_pins]] {
    dict set registers [get_full_name $pin] $clock
  }
}

# scan ports on the clock of each chain, and nothing yet for a port that reaches no register
foreach port [get_ports {scan_in[*]}] {
  set clock [chain_clock $port $registers]
  if {$clock ne ""} {
    shift_budget $edge($clock) $port {}
  }
}
foreach port [get_ports {scan_out[*]}] {
  set clock [chain_clock $port $registers]
  if {$clock ne ""} {
    shift_budget $edge($clock) {} $port
  }
}

# asynchronous inputs, each bounded to one core_clk period to its first register
set async_inputs [get_ports {pwr_fail_n core_rst_n fch_rst_n mgmt_rst_n}]
set_max_delay 689 -ignore_clock_latency -from $async_inputs ;# power fail and the resets have no clock, so they get a delay bound instead
set_false_path -hold -from $async_inputs ;# no clock to hold against, the synchronizers take any arrival time

# clock-domain crossings, each bounded to one core_clk period as in functional mode
foreach {launch capture} {core_clk fch_clk fch_clk core_clk core_clk mgmt_clk mgmt_clk core_clk fch_clk mgmt_clk mgmt_clk fch_clk} {
  set_max_delay 689 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] ;# the clocks come from separate tester pins, so only synchronizers and held data cross
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# separate tester clocks have no hold relation
}
