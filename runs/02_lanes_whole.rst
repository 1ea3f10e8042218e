Lanes placed whole
==================

Clock trees of the placed design (``make cts``), four engines, with the clock
figures from ``make check-clocks-cts``: ``scripts/clock_report.tcl`` on wires
estimated from the placement, clock nets priced on M5 as the clock-tree stage
prices them, one corner a session. The run before the change is at commit
d179676, the run after at commit 177b69c, from the same RTL. The layout
picture ``doc/figures/placed.png`` is this run's placement.

Cause
-----

Only each lane's launch flops, forwarded-clock gate and port buffers were
held at its pins. The lane's other 340 registers (configuration copies,
status, page and target state) were free, and the placer pulled them west
toward the register file in the south-west corner: of the 2,880 lane flops,
173 stood east of the staging column, and the westmost at x = 19.9 um, 878 of
them between x = 40 and 60 um. Each lane's inner fch_clk tree then spanned the
die, and the pin branches were delayed to match it. The balancing still had
six branches to delay when its eight rounds ran out::

  cts: balance round 8, latest 303.7 ps, earliest 269.3 ps, 6 roots delayed

Fix
---

Each lane's other registers form a region beside its staging buffer, past the
buffer's 2.5 um pin keep-out and level with the lane's slot, sized at
``REGION_DENSITY`` 0.6 (about 7.6 by 27 um). The room between that region and
the pin region is left open, because a region keeps out every cell that is
not its own, and the lane's logic and its clock, hold and repair buffers
need it. The lane zone east of the staging buffers is 26 um wide, and the
register file now stands at the spine's east end (see
``runs/01_west_pocket.rst``), so the lanes' configuration and status wires
are short. ``make check-floorplan`` now holds every named lane cell east of
its staging buffer and level with it. After the change::

  cts: balance round 5, latest 221.1 ps, earliest 215.3 ps, 0 roots delayed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps unless given)
     - Limit
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - fch_clk lane register spread
     - 50
     - 41.8
     - 8.0
     - 34.8
     - 6.7
   * - fch_clk insertion to lane registers
     - 380
     - 338.4
     - 235.1
     - 235.4
     - 158.9
   * - fch_clk insertion to forwarded-clock pins
     - 380
     - 429.7
     - 326.0
     - 287.7
     - 202.6
   * - Forwarded clock spread
     - 150
     - 32.2
     - 2.2
     - 32.6
     - 1.0
   * - core_clk skew
     - 60
     - 26.6
     - 23.1
     - 21.6
     - 22.8
   * - core_clk insertion
     - 380
     - 280.9
     - 285.0
     - 197.6
     - 198.8
   * - West port registers from their mean
     - 34
     - 11.7
     - 2.8
     - 5.5
     - 3.9

.. list-table:: Clock-tree stage summary
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup and hold WNS at both corners (ps)
     - 0.0
     - 0.0
   * - Cells
     - 95,130
     - 92,169
   * - Clock buffers
     - 1,015
     - 858
   * - Hold cells
     - 2,448
     - 1,323
   * - Lane flops east of the staging buffers
     - 173 of 2,880
     - 2,880 of 2,880

Every lane data and control pin stays within ±40 ps of its forwarded clock
at both corners on these estimated wires (``scripts/lane_skew.py``, worst
-23.3 and +32.6 ps at SS).

Not checked: the figures come from estimated parasitics of the placed tree,
not from an extracted routed layout, which ``make check-clocks`` needs.
