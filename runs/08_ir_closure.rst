Static IR drop closed at the bump array
========================================

The whole sign-off run at 89762e2 failed the static drop at the bump array
with VDD 3.39% and VSS 5.71% (limit 3% a rail), both worst at the lane
staging macros. The macro straps of ``runs/05_ir_grid.rst`` and a new bump
array were put into one run, judged by ``signoff run --only power,ir`` on a
copy of the configuration that pointed at this build.

Cause
-----

Sign-off's IR step writes the voltage of each instance and the current in
each resistor of the grid, but no voltage on the layers above M1. The node
voltages were therefore rebuilt from its current report, with the layer and
cut resistances that sign-off states, the strap widths of the layout and the
instance powers of its run, and solved again with the bump points fixed. At
the cell terminals the rebuilt drop is within 1 to 4% of sign-off's on
average (median 10.96 mV on VSS, where sign-off has 10.96 mV). At a macro it
reads high (53.2 mV where sign-off has 40.0 mV), because the solver hangs a
macro's current on its pins in its own way, so the two rows into the macro
are upper bounds.

Drop from the bump at 89762e2, in mV and counted from the bump:

.. list-table::
   :header-rows: 1

   * - Level
     - VSS, lane 7 staging macro (169, 17)
     - VDD, lane 6 staging macro (169, 46)
     - VSS, engine tile (100, 120)
     - VDD, engine tile (100, 120)
   * - M8 and M9 above the point
     - 27.3
     - 6.4
     - 3.6
     - 2.8
   * - M6, through M7 and the via stacks
     - 32.6
     - 13.2
     - 3.8
     - 3.4
   * - M5, through the V5 cuts
     - 49.0
     - 25.0
     - 4.5
     - 3.9
   * - macro bars (M4) or cell rails (M1)
     - 53.2
     - 33.8
     - 4.6
     - 4.1
   * - sign-off at the instance
     - 40.0
     - 23.7
     - 4.7
     - 4.1

On VSS, half of the drop at the lane column lies in the M8 and M9 mesh
before any via: the nearest VSS bump stands at x = 162 um and 25 um from the
macro, since the bump array gave VSS four columns to VDD's five and none over
the east 37 um of the core. On VDD the bumps are close, and most of the drop
lies between M6 and the macro's M4 bars. A staging macro (7.3 mW, 10.4 mA)
met one or two core M5 straps of each rail, and each M5 to M6 crossing has
two V5 cuts of 11.8 ohm. In the engine tiles the drop is small on every
level.

Changes
-------

* M5 straps over every macro at a 1.08 um pitch, joined to the M4 bars and to
  every M6 strap that crosses them (``flow/pdn.tcl``). This treats the way
  into the macros on both rails.
* A bump array with the same density and spacing, turned through 45 degrees:
  a 28.28 um square grid, VDD and VSS alternating along every row and column,
  centered on the core, 28 bumps of each rail (``scripts/bump_sources.py``,
  derived in the plan and stated in the integration notes). Each rail keeps
  its 40 um pitch on the diagonals, and VSS bumps now stand in the columns at
  x = 157 and 186 um, on either side of the lanes. This treats the mesh drop
  on VSS.

Wider or denser M8 and M9 straps over the lane column were not made. After
the two changes the mesh part at the lane column is 7.8 mV on VSS, and the
denser mesh would need M7 landing straps, which take routing tracks on the
top signal layer.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 89762e2, whole run
     - Macro straps and checkerboard bumps, power and ir
   * - power on the workload
     - 283.5 mW
     - 282.3 mW
   * - bumps, VDD and VSS
     - 30 and 20
     - 28 and 28
   * - static drop, VDD
     - 3.39%, 23.7 mV at the lane 6 staging macro
     - 2.46%, 17.2 mV at (31.3, 187.1) um, an engine tile
   * - static drop, VSS
     - 5.71%, 40.0 mV at the lane 7 staging macro
     - 2.58%, 18.1 mV at (31.3, 54.5) um, an engine tile
   * - average drop, VDD and VSS
     - 5.2 and 11.6 mV
     - 7.4 and 5.7 mV

Sign-off's verdict on that layout::

  PASS  power        5 of 5 items passed, 636 s
  PASS  ir           2 of 2 items passed, 919 s
  figures: power_mw=282.34

The rebuilt drop of that run, in mV:

.. list-table::
   :header-rows: 1

   * - Level
     - VSS, worst (31, 55)
     - VSS, lane 7 staging macro
     - VDD, worst (31, 187)
     - VDD, lane 1 staging macro
   * - M8 and M9 above the point
     - 7.8
     - 7.8
     - 7.8
     - 9.4
   * - M6
     - 12.0
     - 11.3
     - 8.7
     - 14.3
   * - M5
     - 15.4
     - 13.4
     - 12.4
     - 15.9
   * - macro bars or cell rails
     - 18.5
     - 13.9
     - 17.0
     - 16.3
   * - sign-off at the instance
     - 18.1
     - 16.7 (lane 6)
     - 17.2
     - 17.0

The worst points moved to the west engine tiles, where the M5 straps and M1
rails carry 4 to 6 mV and the mesh 8 to 9 mV. The way into a staging macro
now costs about 3 mV. VDD's average drop rose a little, as VDD has 28 bumps
instead of 30.

Timing after the grid change
----------------------------

The new grid moves placement, and the flow then ended with shift hold at FF
4.0 ps short, on ``scan_in[8]`` to ``g_engine[2].u_engine.u_pack.fifo_data[181]``.
No later stage repairs shift hold, and the routed scan input paths had lost up
to 24 ps of hold slack since the tree stage (scan_in[6] 33.3 to 9.0 ps,
scan_in[12] 25.8 to 3.3 ps, scan_in[8] 7.9 to -4.0 ps), which the 20 ps
margin on those paths did not cover. The margin is now 40 ps. That costs
20 delay cells on the 16 shift-only paths instead of 4, and no functional
path.

.. list-table:: Final stage, from the flow's own timing of the final layout
   :header-rows: 1

   * - Figure
     - 89762e2
     - Macro straps, 20 ps margin
     - Macro straps, 40 ps margin
   * - setup, func SS
     - +1.1 ps
     - +5.0 ps
     - +5.0 ps
   * - hold, func SS and FF
     - +5.5 and +6.9 ps
     - +5.3 and +5.8 ps
     - +5.4 and +6.8 ps
   * - hold, shift SS and FF
     - +20.6 and +2.6 ps
     - +8.3 and -4.0 ps
     - +21.6 and +6.8 ps
   * - router markers
     - 0
     - 0
     - 0

``make check-flow`` passes on the last layout::

  check_flow: PASS macros 32, illegal_macros 0, unconnected_supply_pins 0, power_grid_failed VDD 0, power_grid_failed VSS 0, unrouted_nets 0, ...

Macro clocks
------------

Every macro clock pin runs free: ``clk`` of each history RAM and ``wclk`` and
``rclk`` of each table and staging buffer are tied to core_clk or fch_clk
without a gate, and the macro models' Liberty charges each pin's internal
energy on every edge. That clock energy is 173.2 mW of the 283.5 mW. On the
workload the enables are mostly low, by their static probability in sign-off's
activity:

.. list-table::
   :header-rows: 1

   * - Macros
     - Enables high
     - Clock pin power (mW)
     - Saved if gated by the enable (mW)
   * - 16 history RAMs, ``clk`` by ``ce``
     - 9.5 to 15.7% of the time
     - 62.4
     - 54.9
   * - 8 tables, ``wclk`` by ``we``, ``rclk`` by ``re``
     - 8 to 17% and 6 to 11%
     - 62.4
     - 55.5
   * - 8 staging buffers, ``wclk`` by ``we``, ``rclk`` by ``re``
     - 0.6 to 2.6% and 1.1 to 4.7%
     - 48.4
     - 47.2

A clock gate of the project's own (``vdc_icg``) on each of these 48 pins,
enabled by the macro's own enable, would take about 157 mW off the analysis,
to about 126 mW, and the drop with it. The macro models hold their contents
and read data while the enable is low, so the gate changes no function. Two
cautions: the saving is in the macro models, which charge a disabled clock
edge as much as an enabled one, and the staging buffers' ``rclk`` belongs to
the lanes' matched data and clock paths, so a gate there moves the lane
skew. This is an RTL change and is not made here.

Unchecked
---------

A whole sign-off run on this layout has not been made: LVS, the equivalence
and simulation checks, and timing at every corner in sign-off are open. The
power and IR result above is for the layout with the 20 ps margin. The last
layout differs from it by 16 delay cells and has the same grid. A run of
power, ir, drc, grid and routing on it passed grid (7 of 7 items), and its
power, ir, drc and routing checks had not ended when this record was written. The
rebuilt node voltages are not sign-off's own, and its macro rows read high.
