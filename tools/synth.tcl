# runs under the synthesis tool; every input comes from the environment set by tools/tools.mk

set threads $::env(THREADS)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $threads

# slow corner, LVT ahead of SLVT, macros last
# RVT is read only for the cells that the RTL instantiates (the clock-gate wrapper) and the
# constraints' driving cell, and is barred from mapping below
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend lib_files \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend lib_files $lib_dir/$macro.lib
}
foreach lib $lib_files {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFLQx4*}

read_rtl -top $::env(SYNTH_TOP) -parameter N_ENGINES=$::env(N_ENGINES) {*}$::env(SYNTH_RTL)

# SLVT is priced up from 0.04 so that it goes only where a path needs it
set_layout_estimate -figures {leak_price 0.3}

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/$::env(SYNTH_TOP).v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
