Clock-path slew of the core_clk trunk
=====================================

Final layouts (``make final``, then ``make check-flow check-clock-slew
check-clocks check-lanes``) from the same RTL and placement, four engines,
6 threads. The constraints hold every clock-network pin to 50 ps with
``set_max_transition -clock_path`` in both modes. Before the change, the last
final layout failed that limit on 26 hand-built core_clk pins at SS.

Cause
-----

The trunk buffer at the spine's centre drove one tap per region (west, the
north and south tile of each engine column, east), the balancing delays in
front of them and any macro branch moved ahead of its tap. One BUFx16f thus
drove a star of wires across the die. The router took them high, so layers
were not the cause: the trunk net held 412 um of wire (294 um on M6, 115 um
on M7) and 56 fF, with branches of 50 to 110 um each behind shared segments
along the spine. Its output reached 63.5 ps at SS, and its far taps 100 to
150 ps, nearly as much at FF (88 to 143 ps), so the wire dominated.

Two smaller causes showed once the trunk was split. The east branch of macro
buffers, on the lane staging column, was one net of 233 um from y = 5 to
237 um. A register file's rclk and wclk (25 fF each) shared one buffer, whose
output reached 63 ps as a BUFx10 and 54 ps as a BUFx12f.

Fix
---

The trunk now feeds one buffer per engine column on the spine, which drives
the column's two taps (the first column's also the west tap), and one buffer
at the spine's east end for the east tap. A region's macro buffers whose
spread exceeds ``CTS_BRANCH_REACH`` (45 um) from their centre are split in
halves along the longer side, each half under its own buffer. Every macro
clock pin has its own buffer. A branch that is late at the strongest size
still climbs ahead of its tap, but only onto a net whose driver stands within
the same reach, since a climb onto a column net had left a 90 um branch at
57 ps. The balancing of taps, lanes and macros is unchanged.

After the change the trunk holds 126 um of wire, the column nets 122 and
106 um, and the east macro branch 146 um above two halves of 90 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst clock-network pin, SS func
     - 150.2 ps (``core_clk_tap_c1n_macros/A``)
     - 45.3 ps (``core_clk_east/A``)
   * - Worst clock-network pin, FF func
     - 143.3 ps
     - 41.2 ps (``core_clk_east/A``)
   * - Pins over 50 ps, SS and FF func
     - 26 and 13
     - 0 and 0
   * - core_clk skew, SS and FF
     - 28.1 and 26.7 ps
     - 18.4 and 14.9 ps
   * - core_clk insertion, SS and FF
     - 263.9 and 184.8 ps
     - 250.9 and 166.7 ps
   * - West port registers from their mean, SS
     - 2.1 ps
     - 1.2 ps
   * - fch_clk lane register spread, SS
     - 9.1 ps
     - 8.2 ps
   * - fch_clk insertion to forwarded-clock pins, SS
     - 332.9 ps
     - 314.6 ps
   * - Setup and hold after the ECO, SS func
     - +1.1 and +5.5 ps
     - +1.3 and +8.8 ps
   * - Setup and hold after the ECO, FF func
     - +12.1 and +6.9 ps
     - +12.1 and +5.4 ps
   * - Router markers
     - 0
     - 0

Every lane pin stays within 40 ps of its forwarded clock at SS and FF. The
ECO stage reported::

  eco: before, setup -1.3 ps, hold 5.4 ps
  eco: after, setup 1.3 ps, hold 5.4 ps

An intermediate run with the column buffers but without the reach rule and
with one buffer per macro left 10 pins over the limit at SS (worst 54.1 ps),
all on the tile macro branches and on two branches that had climbed onto the
first column's net.

Not checked
-----------

The shift mode and TT reports, and with them ``make check-clock-slew`` and
``make check-flow``, had not finished when this record was written, so the
slew limit is confirmed here for the functional mode at SS and FF only.
``make check-clocks`` and ``make check-lanes`` were run on the SS and FF
reports (``scripts/check_clocks.py``, ``scripts/lane_skew.py``) and pass.
The before figures are those of the last final layout under the previous
tree, whose clock reports covered SS and FF only, so TT has no before figure.
The worst pin, at the input of the east spine buffer, is 4.7 ps under the
limit at SS, the smallest margin on the tree. The macro branches' lead over
their registers was not re-measured after routing.
