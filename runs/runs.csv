stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
synthesis,-190.2,,,,,37637,113456,f33b2c9,six engines; over the machine's sign-off capacity (sizing)
synthesis,-279.6,,,,,32387,100192,f33b2c9,five engines (sizing)
synthesis,-124.6,,,,,26892,84332,f33b2c9,four engines; chosen (sizing)
placement,-41.5,-52.0,,,,,126670,a4cdc0e,six engines; engine free path and bus stage paths (first_placement)
placement,0.0,0.0,,,,,93747,f092255,four engines; tables in the tile channel; fch_clk -8.3 ps (first_placement)
placement,0.0,0.0,,,,,93659,bf1d79b,four engines after the engine's bound and fifo paths were shortened; fch_clk met; 84520 synthesized cells; SLVT 6.2% (landing check)
