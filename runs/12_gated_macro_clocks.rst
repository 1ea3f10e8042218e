Gated macro clocks
==================

Release 1.0 drew 282.8 mW on the workload at TT in sign-off's power check,
235.0 mW of it in the 32 macros, and every macro clock pin ran free. The
macros' Liberty charges 1.345 pJ on every clock edge, enabled or not, so the
48 clock pins alone drew 173.2 mW (run record *IR closure*). This RTL change
after the freeze gates each pin by its macro's own enable, for release 1.1,
with a goal of at most 141 mW. The outline, the bump array, the grid, the
workload and the stated macro power are those of release 1.0.

Change
------

Each SRAM wrapper now holds a clock gate (``vdc_icg``) ahead of each macro
clock pin: ``clk`` of a history RAM by ``ce``, and ``wclk`` and ``rclk`` of a
table or staging buffer by ``we`` and ``re``. The test enables are tied low,
as the review decided (*Sustenance-VDC design review*, the points after row
31). Every testbench run gives the same
output as before, and the synthesized netlist proves equal to the RTL without
a don't-care.

The tree stage takes the 48 gates off the clock nets while the tree is built,
swaps each for ICGx3, and places it at its macro's pin beside the pin buffer,
which it alone drives. The first layout built so (run A below) had every
macro clock late: the gate takes 34 to 40 ps at SS ahead of the pin buffer,
and a branch could climb only onto a net whose feeder stood within 45 um,
which no tile branch had. Two changes to the climb won the lead back:

- a branch whose feeder stands too far moves beside its driver, which the
  feeding net already reaches, if the estimated slew at its own loads stays
  within 35 ps (run C);
- the nearest branch above a late macro climbs first, and its parent only
  where it cannot, and a branch buffer left with no load is removed (run E,
  the release 1.1 layout).

In a tile the two halves of the macro branch now hang on the tap's own net,
one beside the old branch buffer at 33.6 ps of estimated slew, and the
branch buffer is gone. The east branch of staging write clocks still hangs
behind ``core_clk_east``, since beside it the slew would be 45.5 ps, and its
halves beside it 62.3 and 62.7 ps.

.. list-table:: Macro clock lead over the nearest registers, tree stage, SS (ps)
   :header-rows: 1

   * - Macros
     - Release 1.0
     - Run A
     - Run C
     - Run E
   * - history RAMs
     - 30 to 40
     - 4.4 to 6.6
     - 18.3 to 21.0
     - 24.3 to 29.0
   * - tables
     - 30 to 40
     - 16.6 to 20.4
     - 30 to 40
     - 30 to 40
   * - staging writes (core_clk)
     - 30 to 40
     - 9.9 to 15.2
     - 9.9 to 15.2
     - 9.9 to 15.8
   * - staging reads (fch_clk)
     - 30 to 40
     - 18.5 to 19.3 on four lanes
     - 30 to 40
     - 30 to 40
   * - hold cells after the tree stage
     - 1334
     - 2039
     - 1655
     - 1519
   * - hold cells in the final layout
     - 2074
     - 2762
     - 2319
     - 2122
   * - setup and hold after the ECO, SS and FF
     - +2.0 and +6.1 ps
     - +2.0 and +6.3 ps
     - +2.5 and +6.8 ps
     - +1.6 and +6.2 ps

Each run was judged at the tree stage's log (``cts: ... clocked N ps ahead``)
before routing, and every one of them went on to route with no router marker.
The ECO figures are the flow's own, from the ECO stage's log. Run B, between A
and C, let a branch move beside its driver only where its loads lay within
45 um of it; no tile branch qualified, and it changed nothing on the tiles.
A run between C and E that tried the nearest branch alone left the east
branch of staging write clocks behind its tap, 1 to 8 ps late, which led to
the fallback onto the parent.

Sign-off
--------

The whole sign-off run of the release 1.1 layout (``signoff run
signoff/vdc.toml --record`` on the build of commit 3a56ebf, whose RTL,
constraints and flow are the release's) ended::

  PASS  mutants      2 of 2 items passed, 5780 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_input_bytes_per_kcycle=12800 bench_block_cycles=1280 synth_cells=86265 die_area_um2=48686
    core_area_um2=46791 cell_area_um2=14404 wire_length_um=8.2223e+05 power_mw=124.1 period_ns=0.6896
    setup_slack_ns=0.001772 hold_slack_ns=0.004841
  SIGNOFF PASS vdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants are caught 27 of 30 over all modules and 20 of 20 in control logic,
with the same three survivors as release 1.0, and coverage is 99.7% of lines
and 98.4% of branches. The project's own checks passed on the same layout:
``check-floorplan``, ``check-flow``, ``backend-checks``, ``scan-sim``,
``xcheck``, ``equiv``, ``coverage`` and ``check-selftest``, and each faulty
input failed as it must (``scan-sim-bad``, ``xcheck-bad``,
``xcheck-gate-bad``).

Record and release runs
-----------------------

Release 1.1 is commit e9c4ad7. From a clean checkout at that commit, ``make
signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=3`` rebuilt the layout
(the same final database as above, sha256 07a8053d89479ffb), ran every own
check, which passed, and gave SIGNOFF PASS with 28 checks passing in
180 minutes beside the release run. It wrote ``runs/signoff.csv`` with
the committed figures unchanged. From a second clean checkout at e9c4ad7,
``make final`` and ``signoff run signoff/vdc.toml --release -j 3`` gave
SIGNOFF PASS with 29 checks passing in 157 minutes, the record
check finding every figure within 2% of ``runs/signoff.csv``.

Power and drop
--------------

Sign-off's power check on the workload at TT, release 1.0 against the release
1.1 layout, with the activity of each run's own gate-level workload. The
clock pin share is ``scripts/macro_clock_power.py`` on each run's power and
activity files: the Liberty energy of a clock edge (1.345 pJ on every macro
clock pin) times the pin's toggle rate. Each group's total adds the stated
macro power (2.4, 1.3 and 1.1 mW a macro) to the instances' Liberty power.

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock pin toggle rate, 1.0 / 1.1 (% of its clock)
     - Clock pin power, 1.0 / 1.1 (mW)
     - Group power with the stated power, 1.0 / 1.1 (mW)
   * - 16 history RAMs, ``clk``
     - 100 / 9.6 to 15.8
     - 62.4 / 7.6
     - 102.9 / 48.1
   * - 8 tables, ``wclk`` and ``rclk``
     - 100 / 6.2 to 17.4
     - 62.4 / 7.0
     - 73.8 / 18.4
   * - 8 staging buffers, ``wclk`` and ``rclk``
     - 100 / 0.8 to 4.8
     - 48.4 / 1.2
     - 58.2 / 11.1
   * - all macros
     -
     - 173.2 / 15.8
     - 235.0 / 77.6
   * - clock gates, the lanes' eight included
     -
     -
     - 0.01 / 0.05
   * - clock buffers
     -
     -
     - 15.8 / 14.4
   * - other cells
     -
     -
     - 32.0 / 32.0
   * - total (``power_mw``)
     -
     -
     - 282.8 / 124.1

The macro clock pins now toggle only in the cycles with an enable, and the
157.4 mW that they no longer draw is nearly all of the 158.7 mW saved. The
pin buffers behind the gates switch as rarely, which takes 1.4 mW off the
clock buffers.
The first gated layout, before the climb changes (run A), gave 124.2 mW in a
power-only sign-off run.

.. list-table:: Static drop at the bump array of the integration notes
   :header-rows: 1

   * - Rail
     - Release 1.0
     - Release 1.1
   * - VDD
     - 2.45% (17.2 mV)
     - 1.10% (7.7 mV)
   * - VSS
     - 2.60% (18.2 mV)
     - 1.15% (8.1 mV)

Gate enables
------------

``make gate-enables`` times the enable of every gate on the final layout's
own parasitics, at SS, TT and FF in both modes. The worst at SS is a history
RAM's ``ce``, the deepest enable, at +73.3 ps. It leaves the engine's packer
count through six cells, and the gate's 77.1 ps of setup at a 68.8 ps enable
slew sits against a gate clock input 54 ps ahead of the macro pin.

The worst ten gate enables in setup at SS and in hold at FF, func mode, from
``build/flow/checks/gates_slow_func.txt`` and ``gates_fast_func.txt``::

  setup at the gate enables, func slow, 48 gates
        73.3 ps  g_engine[0].u_engine.u_hist_a_odd.u_clk_gate.u_cell/ENA  (g_engine[0].u_engine.u_hist_a_odd.u_macro/clk)
        86.5 ps  g_engine[2].u_engine.u_hist_a_odd.u_clk_gate.u_cell/ENA  (g_engine[2].u_engine.u_hist_a_odd.u_macro/clk)
        92.9 ps  g_engine[3].u_engine.u_hist_a_odd.u_clk_gate.u_cell/ENA  (g_engine[3].u_engine.u_hist_a_odd.u_macro/clk)
       108.9 ps  g_engine[1].u_engine.u_hist_a_odd.u_clk_gate.u_cell/ENA  (g_engine[1].u_engine.u_hist_a_odd.u_macro/clk)
       110.2 ps  g_engine[2].u_engine.u_table0.u_wclk_gate.u_cell/ENA  (g_engine[2].u_engine.u_table0.u_macro/wclk)
       112.7 ps  g_engine[0].u_engine.u_hist_a_even.u_clk_gate.u_cell/ENA  (g_engine[0].u_engine.u_hist_a_even.u_macro/clk)
       114.5 ps  g_engine[2].u_engine.u_hist_b_odd.u_clk_gate.u_cell/ENA  (g_engine[2].u_engine.u_hist_b_odd.u_macro/clk)
       115.1 ps  g_engine[2].u_engine.u_table0.u_rclk_gate.u_cell/ENA  (g_engine[2].u_engine.u_table0.u_macro/rclk)
       118.2 ps  g_engine[2].u_engine.u_hist_b_even.u_clk_gate.u_cell/ENA  (g_engine[2].u_engine.u_hist_b_even.u_macro/clk)
       119.2 ps  g_engine[2].u_engine.u_hist_a_even.u_clk_gate.u_cell/ENA  (g_engine[2].u_engine.u_hist_a_even.u_macro/clk)

  hold at the gate enables, func fast, 48 gates
        88.6 ps  g_lane[1].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[1].u_lane.u_staging.u_macro/wclk)
        89.8 ps  g_lane[3].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[3].u_lane.u_staging.u_macro/wclk)
        90.8 ps  g_lane[2].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[2].u_lane.u_staging.u_macro/wclk)
        93.1 ps  g_lane[5].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[5].u_lane.u_staging.u_macro/wclk)
        95.1 ps  g_lane[7].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[7].u_lane.u_staging.u_macro/wclk)
        97.6 ps  g_lane[4].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[4].u_lane.u_staging.u_macro/wclk)
       104.3 ps  g_lane[0].u_lane.u_staging.u_wclk_gate.u_cell/ENA  (g_lane[0].u_lane.u_staging.u_macro/wclk)
       105.2 ps  g_engine[2].u_engine.u_hist_a_even.u_clk_gate.u_cell/ENA  (g_engine[2].u_engine.u_hist_a_even.u_macro/clk)
       105.3 ps  g_engine[0].u_engine.u_hist_a_even.u_clk_gate.u_cell/ENA  (g_engine[0].u_engine.u_hist_a_even.u_macro/clk)
       105.8 ps  g_engine[2].u_engine.u_table1.u_rclk_gate.u_cell/ENA  (g_engine[2].u_engine.u_table1.u_macro/rclk)

.. list-table:: Worst gate enable in each mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +73.3
     - +241.9
     - +336.7
     - +168.0
     - +119.6
     - +88.6
   * - shift
     - +9277.2
     - +9477.8
     - +9591.7
     - +168.0
     - +119.6
     - +88.6

Sign-off's own timing, which judges the gate enables with every other
endpoint on its own extraction, passes at SS, TT and FF in both modes. Its
worst ten setup and hold paths of each mode and corner are in run record
*Release 1.1 timing paths* (``scripts/timing_excerpt.py`` on its reports).
The worst setup is +1.8 ps at SS on a lane output against its forwarded
clock, as in release 1.0, and the worst hold +4.8 ps at FF, where release
1.0 had +6.1 ps.

Clock reports
-------------

The clock reports (``make backend-checks``) cover the gated branches: the
48 gates' clock and gated clock pins, 96 of the 20,611 clock network pins in
each report, are held to the 50 ps clock-path limit with the others. The
worst pin at SS is still the east spine buffer's input, 43.4 ps, and the
worst gate pin 31.3 ps at SS, 26.2 ps at TT and 24.3 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Release 1.0
     - Release 1.1
   * - core_clk skew, SS and FF
     - 15.7 and 12.3 ps
     - 18.3 and 12.5 ps
   * - core_clk insertion, SS and FF
     - 247.9 and 164.4 ps
     - 250.2 and 165.3 ps
   * - west port registers from their mean
     - 3.2 ps
     - 1.4 ps
   * - fch_clk lane register spread
     - 9.2 ps
     - 8.8 ps
   * - fch_clk insertion to the forwarded-clock pins, SS and FF
     - 333.2 and 204.4 ps
     - 335.5 and 206.1 ps
   * - forwarded clock spread
     - 20.0 ps
     - 21.1 ps
   * - worst clock network pin
     - 43.9 ps
     - 43.4 ps

Every lane data and control pin stays within 40 ps of its forwarded clock at
SS and FF (``doc/handoff/lane_skew.rst``), since the staging read gates lie
on no lane's launch or forwarded-clock path.

Layout picture
--------------

``doc/figures/routed.png`` (``make picture-final``) shows the release 1.1
layout. It looks as release 1.0's, since the gates and pin buffers stand in
the channels in front of the macros' pin edges where the pin buffers stood.

Testbench
---------

The bench is unchanged and passes every run in the simulator and in
sign-off's bench, gate-level and mutant checks. One unit bench did not: the
lane status bench drove the staging write port from a task right after a
core_clk edge, and the gated write clock, which rises in the same step as
that edge, took the task's new values in Verilator. The first data word of
every record was lost, and its ``saturate`` and ``final_retire`` runs failed.
The bench now drives the port through a register, as the crossbar does, and
both runs pass. The engine bench changes its inputs at the falling edge, the
lane bench drives the staging port from an always block, and the top-level
bench reaches the macros only through the block's registers, so none of them
meets the race.

Not checked
-----------

The SRAM models have a typical view only, and their Liberty charges a fixed
energy on every clock edge that reaches the pin, so the saving is the models'
and the power of a real macro with a disabled clock is not known here. The
activity comes from a gate-level run without delays, so the gated clocks
carry no glitch power, which a latch-based gate should not produce but which
was not simulated with delays. The gate figures and the tree's leads are from
the flow's own extraction, and sign-off's slack, clock and electrical checks
judge the same pins on its own. The review's point on power (the gates adding
about 0.1 mW) was borne out at 0.05 mW. Shift-mode power was not analysed,
since sign-off's power check runs the functional workload.
