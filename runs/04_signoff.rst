First whole sign-off runs
=========================

Three whole runs of ``signoff run signoff/vdc.toml -j 4`` on the routed
layout, each about 50 minutes on this machine, and one earlier run of the
timing checks alone. The last run, at commit 89762e2 (RTL of fde4a3f), was
made with ``--record`` and wrote ``runs/signoff.csv``.

First run (layout of b4aa089's flow)
------------------------------------

The netlist readers of sign-off stopped on a buffer and a net of the scan
enable tree that had the same name, so rtl, structure, crossings, equiv,
gatesim, power and ir could not run, and parasitics found those nets without
parasitics::

  error run: yosys exited with 1: .../final.v:483736: ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

Shift hold still missed by 0.03 ps at FF on one scan input. Every other check
passed. The nets were renamed and the scan input paths given a 20 ps hold
margin (``runs/03_detailed_route.rst``).

Second run (4b9ed89)
--------------------

Every check ran. Apart from rows of ``signoff/pending`` that nothing failed
under any more, two items failed:

* structure, unread inputs: bits 2 to 7 of each lane's ``fch_status``, which
  the channel protocol leaves unused. They are listed under ``[[allow]]``.
* electrical, port buffers: ``fch_rst_n`` drove a reset pin directly, because a
  setup repair had hung the port's loads beside its buffer. The ECO stage now
  buffers such an input again (5 ports in this layout).

IR drop was then judged with the supplies fed over the block's M9 pins and
passed at 2.87%.

Third run (89762e2)
-------------------

Sign-off's IR drop is now fed at the bump array that the integration notes
state (``make bump-sources``). The verdict::

  SIGNOFF FAIL vdc (not signed off): 26 passed; failed: ir; open: goals
  fail drop/VDD: 3.3929 % (at most 3), 23.7 mV at g_lane[6].u_lane.u_staging.u_macro (169.146, 45.768)
  fail drop/VSS: 5.7119 % (at most 3), 40 mV at g_lane[7].u_lane.u_staging.u_macro (169.146, 16.776)

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Third run
   * - setup slack, func, SS / FF
     - 0
     - +1.4 / +12.2 ps
   * - hold slack, func, SS / FF
     - 0
     - +5.5 / +6.7 ps
   * - hold slack, shift, FF
     - 0
     - +2.5 ps
   * - clock skew, port skew, clock slew
     - see the specification
     - 27.5 ps, 14.2 ps, 27.7 ps
   * - line and branch coverage (sign-off's own count)
     - 90%
     - 99.7%, 98.4%
   * - mutants caught, all modules / control
     - 26 of 30 / 16 of 20
     - 27 / 19
   * - power on the workload
     -
     - 283.5 mW (235.0 mW in macros)
   * - static IR drop, VDD / VSS
     - 3%
     - 3.39% / 5.71%
   * - router markers, DRC, LVS
     - none
     - 0, pass (74,459 markers in rules that stock blocks break), pass
   * - input rate on 2:1 data
     - 16,000 bytes per 1000 cycles
     - 12,535

Open
----

The drop is highest along the lane staging column (x from 160 to 180 um) on
both rails, 23 mV on VDD even beside its VDD bumps, so the bump distance alone
does not explain it. The staging macros and the lanes' logic draw from M4
supply bars that the grid reaches only through the 0.12 um M5 straps. The
grid was sized for the 142 mW of the plan, and the workload draws 283.5 mW,
of which 235 mW is the macros' stated power. The VSS bumps also stop at
x = 162 um, 37 um short of the core's east edge. Not yet tried: M5 straps
in a macro grid over the staging buffers, a denser M8 and M9 mesh in the
lane column, and a bump array whose phase puts a VSS bump over the lanes.

The input rate stays open: four engines take at most 12.8 bytes a cycle.
