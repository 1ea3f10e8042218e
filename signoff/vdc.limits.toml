kind = "block"
kit = "asap7"
cells = 160000                 # ceiling, twice the planned 80,000 synthesized cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signal routing M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 2.4
fakeregfile_128x64 = 1.3
fakeregfile_64x64 = 1.1

[timing]
max_delay_ns = 0.689           # one core_clk period bounds every crossing and asynchronous input

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6896             # 1.45 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fch_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fch_fwd*"
modes = ["func"]
period_ns = 1.25               # forwarded lane clocks, generated from fch_clk
uncertainty_ns = [0.008, 0.008] # fch_clk jitter is common to a lane's data and its forwarded clock, so only non-common uncertainty is carried

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west read port, 65% of the period outside
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# lane data and controls against their own forwarded clock at the pins
[[timing.port]]
name = "fch_dq*"
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"

[[timing.port]]
name = "fch_ctl*"
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"

[[timing.port]]
name = "fch_status*"
modes = ["func"]
input_ns = [0.0, 0.600]

# register port on mgmt_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port at 40% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# any other port, and drivers and loads for all
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained input on data that compresses 2:1, 3.2 bytes per core cycle for each engine
# four engines are built, sized at the first synthesis, so 12.8 bytes per cycle (16 needs five or six)
[[goal]]
figure = "bench_input_bytes_per_kcycle"
min = 12800

# one 4 KB block per 1,280 cycles in each engine
[[goal]]
figure = "bench_block_cycles"
max = 1280

# outline fixed at RTL freeze, height 1.2 times width at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 48686.2
