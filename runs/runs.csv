stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
synthesis,-190.2,,,,,37637,113456,f33b2c9,six engines; over the machine's sign-off capacity (sizing)
synthesis,-279.6,,,,,32387,100192,f33b2c9,five engines (sizing)
synthesis,-124.6,,,,,26892,84332,f33b2c9,four engines; chosen (sizing)
placement,-41.5,-52.0,,,,,126670,a4cdc0e,six engines; engine free path and bus stage paths (first_placement)
placement,0.0,0.0,,,,,93747,f092255,four engines; tables in the tile channel; fch_clk -8.3 ps (first_placement)
placement,0.0,0.0,,,,,93659,bf1d79b,four engines after the engine's bound and fifo paths were shortened; fch_clk met; 84520 synthesized cells; SLVT 6.2% (landing check)
global route,,,,46386,,,95130,d179676,before the floorplan change; stopped with GRT-0116; 2909 nets across the west pocket against 1388 tracks (01_west_pocket)
clock tree,0.0,0.0,0.0,,,,95130,d179676,before the lanes were placed whole; fch_clk insertion to forwarded-clock pins 429.7 ps at SS; lane spread 41.8 ps (02_lanes_whole)
placement,0.0,0.0,,,,13863,92109,177b69c,tiles from the west edge; register file with its logic at the spine's east end; lanes whole; worst core_clk +11.2 ps; SLVT 5.4% (01_west_pocket)
clock tree,0.0,0.0,0.0,,,,92169,177b69c,fch_clk lane spread 8.0 ps and insertion to forwarded-clock pins 326.0 ps at SS; 1323 hold cells (02_lanes_whole)
global route,-1.1,-9.7,-1.7,45,,,92169,177b69c,finished; 45 tracks over the derated capacity and no edge short of tracks (01_west_pocket)
placement,-6.8,-6.8,,,,13873,92236,177b69c,PLACE_SEED 2; its global route 60 tracks over the derated capacity and none short (01_west_pocket)
detailed route,,,,0,175,,,346ca3d,first detailed route; markers at the pin edges of the engine 2 and 3 tables; extraction refused (03_detailed_route)
detailed route,-1.3,-2.9,0.0,0,0,,92339,b4aa089,macro pins between M5 tracks and tiles 0.1 um apart (03_detailed_route)
final,1.1,0.0,5.5,0,0,14296,95063,89762e2,after the ECO; func SS/FF and shift timed one corner a session; shift hold FF +2.6 ps (03_detailed_route)
sign-off,1.4,,2.5,,0,14296,95063,4b9ed89,whole run; every check passed or failed only on stale pending rows but structure and electrical; input rate goal open (04_signoff)
sign-off,1.4,,2.5,,0,14297,96126,89762e2,whole run with --record; 26 checks pass; IR drop at the bump array VDD 3.39% and VSS 5.71% fails; input rate goal open (04_signoff)
final,5.0,0.0,5.3,0,0,,,89762e2,"experiment not landed: M5 straps over every macro at 1.08 um; sign-off power and ir alone: VDD under 3%, VSS 4.36% (05_ir_grid)"
bench,,,,,,,,6e6d555,"workload at four engines 12535 bytes per 1000 cycles; each engine 1307 or 1308 cycles start to start, 27 or 28 of them from free to the next first history write (06_request_ahead)"
hand-off,,,,,,,,89762e2,timing models at SS and FF against the flat layout on 1684 port checks: within 0.42 ps on the west memory port and register port outputs and the status and power-fail inputs; lane outputs 17 to 26 ps pessimistic; register port inputs up to 17.2 ps pessimistic in hold (09_handoff_abstract)
synthesis,-84.5,,,,,27095,85498,09a0a00,engine fifo read by compare; x findings of the reference 18 to 1; synthesized netlist proved without a don't-care in 19 to 20 s (no answer after 272 s before); one gate swapped ends in a difference in 87 to 97 s; no layout built (07_fifo_read)
sign-off,,,,,,,,503ef65,power and ir only: M5 straps over every macro and the checkerboard bump array (28 VDD and 28 VSS); VDD 2.46% and VSS 2.58% at 282.3 mW; worst in the west engine tiles (08_ir_closure)
final,5.0,0.0,5.4,0,0,,,96ce22a,macro straps with a 40 ps hold margin on the scan input paths (20 delay cells); shift hold FF -4.0 to +6.8 ps; check-flow passes (08_ir_closure)
final,1.3,0.0,5.4,0,0,,94510,e9bef4c,core_clk trunk through one buffer per column and one at the east end; macro branches split beyond 45 um; one buffer per macro clock pin; worst clock-network pin 45.3 ps SS and 41.2 ps FF (was 150.2 and 143.3); shift and TT reports not finished (10_clock_slew)
bench,,,,,,,,dcc92e3,workload at four engines 12800 bytes per 1000 cycles with requests made ahead of the engine's free; engine 0 at 1280 cycles start to start; block_cycles 1280; sign-off bench and mutants pass with 27 of 30 and 19 of 20 (06_request_ahead)
sign-off,2.0,0.0,6.1,0,0,14336.9,85706,8e3c638,make signoff with --record from a clean checkout: SIGNOFF PASS with 28 checks passing and every own check passing; VDD 2.45% and VSS 2.60% at 282.8 mW; 12800 bytes per 1000 cycles (11_release)
sign-off,2.0,0.0,6.1,0,0,14336.9,85706,bed18b6,make signoff with --record from a clean checkout: SIGNOFF PASS with 28 checks passing and every own check passing; figures equal to 8e3c638; mutants 27 of 30 and 20 of 20 (11_release)
release,2.0,0.0,6.1,0,0,14336.9,85706,bed18b6,"signoff run --release after make final from a clean checkout: SIGNOFF PASS with 29 checks passing, the record check finding all 18 figures equal to runs/signoff.csv; release 1.0 (11_release)"
final,2.0,0.0,6.3,0,0,,96092,619e529,gated macro clocks with the release 1.0 climb (run A, a tree stage that was not committed): history RAMs 4.4 to 6.6 ps and staging writes 9.9 to 15.2 ps ahead of their registers; 2762 hold cells; 124.2 mW in a power-only sign-off run (12_gated_macro_clocks)
final,2.5,0.0,6.8,0,0,,95568,619e529,run C (a tree stage that was not committed): a branch whose feeder stands too far moves beside its driver within 35 ps of estimated slew; history RAMs 18.3 to 21.0 ps ahead; 2319 hold cells (12_gated_macro_clocks)
final,1.6,0.0,6.2,0,0,,95322,03355e2,run E: the nearest branch climbs first and then its parent; history RAMs 24.3 to 29.0 ps and staging writes 9.9 to 15.8 ps ahead, tables and staging reads in the 30 to 40 ps window; 2122 hold cells (12_gated_macro_clocks)
sign-off,1.8,0.0,4.8,0,0,14404.1,86265,3a56ebf,"whole sign-off run of the release 1.1 layout with --record: SIGNOFF PASS with 28 checks passing and every own check passing; 124.1 mW on the workload (282.8 at release 1.0), VDD 1.10% and VSS 1.15%; mutants 27 of 30 and 20 of 20 (12_gated_macro_clocks)"
sign-off,1.8,0.0,4.8,0,0,14404.1,86265,e9c4ad7,"make signoff with --record from a clean checkout: SIGNOFF PASS with 28 checks passing and every own check passing; figures equal to the earlier run of the same layout (12_gated_macro_clocks)"
release,1.8,0.0,4.8,0,0,14404.1,86265,e9c4ad7,"signoff run --release after make final from a clean checkout: SIGNOFF PASS with 29 checks passing; release 1.1 (12_gated_macro_clocks)"
synthesis,-175.0,,,,,32775,101419,8b9470f,"five engines, synthesis alone, for planning; 38 macros not counted in cells (13_stop_reserve)"
synthesis,-276.1,,,,,38059,114978,8b9470f,"six engines, synthesis alone, for planning; 44 macros not counted in cells (13_stop_reserve)"
sign-off,,,,,0,,,731ff3b,"release 1.2 sign-off on the release 1.1 layout rebuilt from a clean checkout (final database 07a8053d89479ffb): --only lock,design,bench,gatesim,coverage,mutants,faults, all 7 pass; mutants 27 of 30 and 20 of 20 (13_stop_reserve)"
sign-off,,,,,0,,,731ff3b,"--only drc,mutants --seed 2: DRC 0 violations on 105 of 525 windows; mutants 25 of 30 (below the bar of 26) and 17 of 20 (13_stop_reserve)"
sign-off,,,,,0,,,731ff3b,"--only drc,mutants --seed 3: DRC 0 violations on 105 of 525 windows; mutants 27 of 30 and 18 of 20 (13_stop_reserve)"
synthesis,,,,,,27245,86318,a0f2d59,"release 1.3 patched RTL with the release script: 86318 cells and 18690 registers against 86297 and 18684 (14_functional_eco)"
eco,1.6,0.0,6.2,0,0,,95441,f60f576,"functional change on the release 1.1 database: 376 cells added (370 gates and 6 registers), 311 old gates removed, 18 isolation and 36 fanout buffers, 1046 nets routed again, 0 router markers; no start cell moved (14_functional_eco)"
sign-off,,,,,,,,f60f576,"whole run of signoff/vdc_eco.toml with --record from a clean checkout: 14 checks passed (lock, size, structure, design, placement, crossings, frozen, grid, lvs, bench, slack, corners, equiv, coverage); electrical (port buffers) and parasitics (5 nets of the new synchronizer) failed; the run was not finished when these records were written (14_functional_eco)"
eco,0.5,0.0,6.3,0,0,,95441,1ce24f3,"the change with new logic behind the port buffers and escaped register names; frozen and lvs pass in signoff --only (14_functional_eco)"
sign-off,,,,,,,,a0f2d59,"--only mutants --seed 2: 26 of 30 (the bar) and 20 of 20; --seed 3: 29 of 30 and 19 of 20; --seed 4 (no test written against it): 24 of 30 (below the bar) and 17 of 20 (14_functional_eco)"
eco,0.4,0.0,6.4,0,0,,95441,a3fb417,"the change with the six new registers as scan flops, each stitched into the nearest link of its clock's chain (chains 4, 14 and 15), 1056 nets routed again, 0 router markers; scan shift passes through all 16 chains and the split links keep 15.5 ps of shift hold at FF (14_functional_eco)"
sign-off,1.8,0.0,5.0,0,0,14417.9,86286,01a8197,"release 1.3 whole run of signoff/vdc_eco.toml --record, layout built by make signoff-functional from a clean checkout at 4e54e61: SIGNOFF PASS with 30 checks; frozen 0 changes, 430 cells added, 311 removed, 1506 nets routed again; 124.1 mW, drop 1.10% VDD and 1.15% VSS, DRC 0 on 105 windows, mutants 28 of 30 and 20 of 20 (14_functional_eco)"
hand-off,,,,,,,,3476d4b,"release 1.3 views by make handoff-functional from the final database e875af35703f265f: 15 views checked, models within 26.35 ps of the flat layout (lane outputs), register port input hold 16.24 ps, elsewhere 0.47 ps (14_functional_eco)"
sign-off,,,,,,,,1b0f09e,"--only mutants with the tests for the draw with seed 4: --seed 4 27 of 30 and 20 of 20; --seed 2 26 of 30 (the bar) and 20 of 20; --seed 3 29 of 30 and 19 of 20; default 27 of 30 and 20 of 20; --seed 5 (no test written against it) 23 of 30 (below the bar) and 19 of 20 (tb/README.rst, Other draws)"
bench,,,,,,,,38b63ff,"make bench-engines THREADS=4: all twelve runs pass at three, four, five and six engines, the release testbench on the release RTL and the patched testbench on the patched RTL, and the patched regs run fails on the release RTL at every count, 80 minutes (tb/README.rst)"
release,1.8,0.0,5.0,0,0,14417.9,86286,01a8197,"signoff run signoff/vdc_eco.toml --release on the record of the whole run, in its clean checkout brought to 01a8197: SIGNOFF PASS with 31 checks passing, the record check finding all 16 figures equal to runs/signoff.csv; release 1.3 (14_functional_eco)"
bench,,,,,,,,d224121,"scripts/run_bench.py with the patched testbench: every run passes on the mended RTL at three, four, five and six engines; on release 1.3's RTL regs and resets fail at each count, and resets with the planted reset race; on the release RTL regs fails at four engines (16_reset_faults)"
sign-off,,,,,,,,9a46958,"signoff run signoff/vdc_eco.toml --record -j 7 on the change of 9a46958, stopped after 17 minutes: electrical failed with 24 new pins over 320 ps slew at SS and equiv with 1160 registers whose next states differ, from spliced flags that held the complement of the synthesized flops (16_reset_faults)"
change,-0.2,-0.2,6.4,,0,,,1b703b1,"make functional-eco THREADS=14: 3047 cells added by the patch (2715 gates, 320 registers, 6 spliced flags and their inverters), 827 gates removed, 326 flops stitched, 102 buffers for slew, 6002 nets routed again, no router violation (16_reset_faults)"
sign-off,1.8,,5.1,,,,,1b703b1,"signoff run signoff/vdc_eco.toml --only equiv,electrical,slack,frozen on that change: equiv, frozen and slack pass (setup +1.765 ps, hold +5.088 ps), electrical fails with 5 pins over 320 ps slew at SS; make xcheck-functional fails, on the synthesized netlist too (16_reset_faults)"
ci,,,,,,,,a8db11d,"CI failed after 1377 s: the change stage ended at setup -17.0 ps and check-flow-functional at -11.5 ps, since the change's ECO_SETUP_MARGIN overrode the release ECO stage's and a clean build made release final database 2d8280ee2ae98af4 (16_reset_faults)"
change,1.6,0.0,6.4,,0,,,ee5dc4c,"make functional-eco THREADS=8 in the working tree and THREADS=4 from a clean clone, the same digests (change fb47eca5783f5b42, final 29f0c338aa6b2f10, release final 07a8053d89479ffb): 3090 cells added by the patch, 832 removed, 342 flops stitched, 307 buffers for far new loads, 115 for slew, 6355 nets routed again, no slew or load miss in the stage's report (16_reset_faults)"
sign-off,1.7,,5.1,,,14761.6,86709,ee5dc4c,"signoff run signoff/vdc_eco.toml --only with --record on that layout in clean clones: size, frozen, equiv, electrical, slack, routing, power (124.77 mW), exceptions, placement and crossings pass (16_reset_faults)"
sign-off,,,,,,,,10abf71,"whole run on that layout, stopped after gatesim failed regs with cfg_commit at seed 3 with a random start on both netlists (the channel model's core reset window), with lock to drc otherwise passing (16_reset_faults)"
sign-off,1.7,,5.1,,0,14761.6,86709,e52777c,"signoff run signoff/vdc_eco.toml --record -j 7 in a clean clone with the layout of ee5dc4c: SIGNOFF PASS with 30 checks, recorded at bf616b4 (16_reset_faults)"
release,1.7,,5.1,,0,14761.6,86709,e52777c,"signoff run signoff/vdc_eco.toml --release -j 6 beside it in another clean clone: SIGNOFF PASS with 31 checks, record 18 of 18 against the figures of 0b294fc; release 1.4 is bf616b4 (16_reset_faults)"
change,1.3,0.0,6.2,,0,,,aef526b,"make functional-eco THREADS=6 in the working tree (final a41fe125e01cc42d, release final 07a8053d89479ffb): 3168 cells added by the patch, 849 removed, 343 flops stitched, 311 buffers for far new loads, 107 for slew, 6563 nets routed again; the stage's slew report lists 3 pins over 320 ps on one net (17_empty_flush)"
sign-off,1.8,,4.8,,,14771.7,87241,cec1510,"signoff run signoff/vdc_eco.toml --only size,placement,routing,power,slack,exceptions --record on that layout in a clean clone: all six pass (124.77 mW), recorded at 6f093eb (17_empty_flush)"
release,,,,,,,,0ae2ee6,"signoff run --release on that layout, stopped after electrical failed (eco__125932_/A 327.1 ps against 320 ps at SS); the whole run beside it was ended by the out-of-memory killer (17_empty_flush)"
change,0.8,0.0,6.2,,0,,,ef06352,"make functional-eco THREADS=8 with slew and load repaired on the routed database (change 95597100811e3806, final d10ffb6a0c1ebda4): 1 more buffer, 1 gate sized, 5 nets routed again, the stage's slew report empty (17_empty_flush)"
sign-off,1.8,,4.8,,,14771.8,87241,ef06352,"signoff run signoff/vdc_eco.toml --only size,placement,routing,power,slack,electrical --record on that layout in a clean clone: all six pass, recorded at 4894f24 (17_empty_flush)"
handoff,,,,,,,,4894f24,"make handoff-functional THREADS=2 on the layout of ef06352: 15 views written and checked, timing models within 26.38 ps of the flat layout (17_empty_flush)"
ci,,,,,,,,ef06352,"env -u HOME bash .ci/run on a clean clone: ci: every check passed after 3792 s beside the sign-off runs; the change rebuilt to the same digests (17_empty_flush)"
sign-off,1.8,,4.8,,0,14771.8,87241,4894f24,"signoff run signoff/vdc_eco.toml --record -j 6 in a clean clone with the layout of ef06352: SIGNOFF PASS with 30 checks, recorded at f303560 (17_empty_flush)"
release,1.8,,4.8,,0,14771.8,87241,4894f24,"signoff run signoff/vdc_eco.toml --release -j 5 beside it in another clean clone: SIGNOFF PASS with 31 checks, record 18 of 18 against the figures of 4894f24; release 1.5 is f303560 (17_empty_flush)"
