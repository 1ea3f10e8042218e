Macro straps against the IR drop
================================

An experiment on the IR drop that the whole sign-off run at 89762e2 failed
(``runs/04_signoff.rst``). It was not landed, because a layout change needs a
whole sign-off run of its own, and the session's time ran out before one.

Cause
-----

The drop was highest along the lane staging column, on VDD too, beside its
VDD bumps. Each SRAM takes its supply on M4 bars, which the grid reached only
where a core M5 strap (0.12 um, 5.4 um pitch) crossed the macro, so a macro
8.4 um wide met one or two straps of each rail. The staging buffers run at
fch_clk and the engines' tables at core_clk, and the macros' Liberty power
makes up 235 mW of the 283.5 mW on the workload.

Change tried
------------

The macro grid got its own M5 straps over every macro at a 1.08 um pitch,
with vias from M4 to M5 and from M5 to M6 (``add_pdn_stripe -grid macros
-layer M5`` and ``add_pdn_connect -grid macros -layers {M5 M6}``). The flow ran
in its own build folder to the final stage with 8 threads: no router marker,
setup +5.0 ps and hold +5.3 ps after the ECO. pdngen reported 880 places at
the macros' pin edges where it left out an M4 to M5 via (PDN-0110).
Sign-off was then run for power and IR drop alone, on a copy of the
configuration that pointed at that build (``--only power,ir``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 89762e2, whole run
     - Macro straps, power and ir only
   * - power on the workload
     - 283.5 mW
     - 282.3 mW
   * - static drop, VDD
     - 3.39%
     - under 3% (passed)
   * - static drop, VSS
     - 5.71%
     - 4.36%, 30.5 mV at g_lane[7].u_lane.u_staging.u_macro

Not checked on that layout: DRC, LVS, routing, timing at every corner and the
rest of sign-off. The VSS drop left is worst at the same place, where the
nearest VSS bump lies at x = 162 um, 37 um west of the core's east edge. The
next steps are the macro straps with a whole sign-off run, then a VSS feed
for the lane column: a denser M8 and M9 mesh there, or a bump array whose
phase puts VSS bumps over the lanes, which the chip's integration must agree.
