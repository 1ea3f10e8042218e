Sustenance-VDC integration notes
================================

Sustenance-VDC (block ``vdc``) is delivered as one flat ASAP7 hard block of
201.474 by 241.650 um, the outline fixed at the RTL freeze. It reads the dirty
write cache from the memory controller on its west edge, writes compressed
data to eight flash channels on its east edge, and is configured over a
register port on its south edge. The ports and their behaviour are specified
in *Sustenance-VDC interface*. The figures below come from the final layout
of release 1.1 (see *Sustenance-VDC releases*), unless another run is
named. Release 1.3 changes that layout only by its functional change (430
cells added, 311 removed, no other cell moved, the six new flops stitched into
three of the scan chains, and the changed nets routed again). Its pins,
outline, clock trees, lane skew table, power and drop are release 1.1's, and
its worst slacks over every mode and corner are +1.8 ps in setup and +5.0 ps
in hold (release 1.1: +1.8 ps and +4.8 ps). The functional change of
releases 1.4 and 1.5, which mends the reset faults of release 1.3 and the
flush of a dump with no data record, is larger (3168 cells added by its patch
at release 1.5, 849 removed, no start cell moved and 343 new flops on the
chains): its slacks at release 1.5 are +1.8 ps and +4.8 ps in sign-off's slack
check, and its sign-off state is given in the README.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layer
     - Order
   * - west (162 pins)
     - read port (``mc_*``), ``core_clk``
     - M4
     - centred on the horizontal spine at mid-height, ``core_clk`` at the
       spine
   * - east (233 pins)
     - eight lanes of ``fch_dq``, ``fch_ctl``, ``fch_fwd`` and
       ``fch_status``, ``fch_clk``
     - M4
     - in lane order from lane 0 in the north, each lane's 29 pins together,
       ``fch_clk`` between lanes 3 and 4
   * - south (122 pins)
     - register port (``reg_*``), ``pwr_fail_n``, ``mgmt_clk``, the three
       resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5
     - register port towards the west end
   * - north
     - none
     -
     -

The pins stand on the routing tracks of their layer at the die edge. The LEF
abstract of the hand-off gives every pin's shape. Signals route on M1 to M7
inside the block, and the chip routes no signal over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - SoC PLL
     - 1.45 GHz
     - main clock
   * - ``fch_clk``
     - flash PHY PLL
     - 800 MHz
     - asynchronous to core_clk
   * - ``mgmt_clk``
     - board management controller
     - 100 MHz
     - asynchronous to both
   * - ``fch_fwd[7:0]``
     - fch_clk through each lane's clock gate
     - 800 MHz
     - generated in the block, forwarded to the PHY

The chip balances its clocks against the block's insertion delay to the
registers behind each interface. The table gives the latest arrival at those
registers from the clock pin, as the mean and the range over the registers,
from the final layout with extracted parasitics (``make check-clocks``).

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS (ps)
     - FF (ps)
   * - core_clk, west read port (162 registers)
     - 236.3 (235.0 to 237.4)
     - 155.1 (153.4 to 156.1)
   * - core_clk, every register (largest insertion)
     - 250.2
     - 165.3
   * - fch_clk, lane registers (3,004)
     - 221.6 (214.5 to 225.1)
     - 148.1 (143.3 to 151.1)
   * - fch_clk, forwarded-clock pins (largest)
     - 335.5
     - 206.1
   * - mgmt_clk, register port (635 registers)
     - 137.7 (131.2 to 140.7)
     - 92.3 (87.3 to 94.7)

The core_clk skew over the registers is 18.3 ps at SS and 12.5 ps at FF. Every
clock network pin is within the constraints' clock-path slew limit of 50 ps at
SS, TT and FF.

Forwarded clocks and lane skew
------------------------------

Each lane's data and controls change on the rising edge of its forwarded clock
and the PHY samples them on the falling edge. At the pins, every data and
control bit of a lane lies within ±40 ps of that lane's forwarded clock at SS
and FF, and the forwarded clocks spread by 21.1 ps at SS. The hand-off's lane
skew table gives each pin. The chip must route each lane's 20 signals and its
forwarded clock to the PHY as a matched group. The PHY's status must reach
``fch_status`` at most 600 ps after the fch_clk edge at the block's clock pin.

Resets
------

Each reset is active low, may be asserted asynchronously at any time, and must
be held for at least its minimum length with its clock running, because the
registers behind it are reset synchronously. The block releases each reset
through its own synchronizer, so the chip need not align the release to any
clock. The resets may be asserted and released in any order, and the
testbench's ``resets`` and ``resets_min`` runs apply them alone and together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Shared with
   * - ``core_rst_n``
     - 8 core_clk cycles
     - the memory controller's read channel
   * - ``fch_rst_n``
     - 8 fch_clk cycles
     -
   * - ``mgmt_rst_n``
     - 8 mgmt_clk cycles
     -

The effect of each reset on the other domains is given in *Sustenance-VDC
interface*, section *Resets*. ``pwr_fail_n`` is asynchronous and is
synchronized and filtered inside the block.

From the functional change that mends the reset faults of release 1.3, each
domain acts on another domain's reset from the second or third edge of its own
clock after the reset begins. A register access that the host sees
acknowledged at the first two mgmt_clk edges after a core or fch reset begins
was handled as if the reset had not begun, so after a core reset the host reads
``COMMIT`` again later than that before it writes START. After an fch reset
each lane sends the core one toggle every 8 fch_clk cycles for each record of
the page that it abandoned, and takes no slot until it has, so ``CHUNKS_LOST``
reaches its final count and the lane its full rate within about 8 fch_clk
cycles a record (a few microseconds for the pages of the testbench). After a
core reset a lane that has an unchecked program confirmed since its last fch
reset reads back its unchecked programs before it takes a configuration
(*Sustenance-VDC interface*, section *Flash lanes*), which can hold a commit
back from the lanes for up to ``POLL.limit`` status reads of each target.

Memory controller and core reset
--------------------------------

The memory controller's read channel must share ``core_rst_n`` with the block
and drop every request that it has not completed when that reset is asserted.
The block forces ``mc_req_valid`` and ``mc_rd_ready`` low from the instant
``core_rst_n`` falls and forgets its outstanding requests, its held
reservations and the beats in its input buffer, so a beat still owed from
before the reset would be taken as part of the next block that it requests.
This is an integration requirement (*Sustenance-VDC interface*, section
*Memory read port*).

The controller returns the blocks of successive requests in order, with at
most two outstanding. The block requests a compressed block's successor
59 cycles before the engine that will take it is free, and holds the first
beats in a two-entry buffer until then, so ``mc_rd_ready`` can stay low for
up to 57 cycles less the controller's latency before a block. The input rate
of 12,800 bytes per 1000 cycles was measured with a latency of 24 cycles from
request to first beat, and a latency up to about 55 cycles is hidden in the
same way. The return path and the
route between the two blocks must fit in the 450 ps that the block leaves
outside on each west input and output.

Power and bumps
---------------

The block has one supply pair (VDD and VSS). On the testbench's workload
sign-off's power analysis gives 124.1 mW at TT, 77.6 mW of it in the 32
macros (whole sign-off run of release 1.1, run record *Gated macro clocks*).
Every macro clock pin is gated by its macro's enable, so the SRAM models'
Liberty, which charges clock energy on every edge that reaches the pin, now
counts only the enabled cycles. The macros' figure is the specification's
stated macro power (57.6 mW in all) added to that Liberty power (20.0 mW), so
three quarters of it is the stated figure. The chip's supply should be sized
from the logic's share plus the stated macro power (46.5 mW and 57.6 mW,
104.1 mW in all), and the grid below is sized for release 1.0's 282.8 mW.

The block's grid runs M1 rails, M2 and M5 to M7 straps with M5 straps over
every macro, and ends in a mesh on M8 and M9. It assumes a flip-chip bump
array over the core:

- bumps on a square grid of 28.28 um (40 um over √2), VDD and VSS
  alternating along every row and column, so that each rail's nearest bumps
  stand 40 um apart on the diagonals
- 16 um pads, the grid centered on the core with the first bump (VDD) at
  (13.72, 19.67) um from the core origin, 7 columns by 8 rows, 28 VDD and
  28 VSS bumps over this core
- each bump feeding the M9 straps below it across the pad's width

With this array, sign-off's static drop is 1.10% on VDD and 1.15% on
VSS against the specification's limit of 3% per rail, counted from the bump
pads down (2.45% and 2.60% in release 1.0). The drop in the package and bumps is the chip's. The chip's bump
plan must place the block's bumps as listed, or repeat the analysis.

Register port
-------------

The register port is a four-phase request and acknowledge interlock on
mgmt_clk. The host sets ``reg_addr``, ``reg_wr`` and ``reg_wdata`` and then
raises ``reg_req``. The block performs the access and raises ``reg_ack``, with
``reg_rdata`` valid for a read until ``reg_ack`` falls. The host then drops
``reg_req``, the block drops ``reg_ack``, and only then may the host start the
next access. This follows the data-valid and data-accepted interlock of *The
General-Purpose Interface Bus*, section *Review of the IEEE-488 standard*.
``reg_ack`` may be withheld while a domain behind the register is in reset,
and the inputs and outputs have 4 ns of the 10 ns cycle outside the block.
The timing, the register map and the reset rules are given in
*Sustenance-VDC interface*, section *Registers*.

Hold-up settings
----------------

The host sets ``BUDGET`` to the hold-up time in core_clk cycles and
``RESERVE`` to the stop reserve, and the block then finishes every block that
it presents before ``C`` reaches 0. The reserve follows from the engine count,
the page size, the targets in service, the program time, the poll interval
and the memory controller's wait during hold-up, as *Sustenance-VDC
interface*, section *Deadline monitor*, gives it:

.. code-block:: text

   RESERVE >= 2115 + M + 470 + ceil(2115 N_ENGINES / 16) + ceil(L * 1.25 / 0.6896)
   L = 4 D + 141 P + (P + 1) w + (4 PAGE_WORDS + 17) + t_prog + POLL.interval + 13 TARGETS + 16
   W = 1067 (N_ENGINES + 2) + 13 N_ENGINES,  D = ceil(W / 8),  P = ceil(D / (PAGE_WORDS - 31)) + 1
   w = t_prog - (T_s - 1)(4 PAGE_WORDS + 4) + POLL.interval + 13  where t_prog > (T_s - 1)(4 PAGE_WORDS + 4), else 0

With the built four engines, 16 KB pages (2048 words), eleven targets, a
program time of 100 us (80000 fch_clk cycles), a poll interval of 1024 and a
controller that takes requests at once (``M`` = 0), ``RESERVE`` is 171513
cycles (118.3 us), and 211063 (145.6 us) if one target of a lane may retire.
The rule of release 1.1 gave 162483 for the same settings and left out the
drain of the blocks in flight. ``POLL.limit`` must then be at least 79, above
the reset value of 16, or the lanes retire the target of the last page while
it programs. A configuration committed during a dump takes effect when the
dump is done, which can be before the hold-up ends, so it must clear ARM or
move ``PAGE_BASE`` past the dump's pages. From release 1.3 on the host may commit at any time: a
commit takes effect in the core and then the lanes only once no dump runs, and
the next dump starts once ``COMMIT`` reads 7, within 16 mgmt_clk cycles of the
commit when no dump runs, no lane is reading back after a core reset, and no
reset comes.

Test mode
---------

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location with no chain mixing clocks. Shift runs at 100 MHz on
all three clocks from their ports, with ``scan_en`` and ``test_mode`` at 1,
which also open the lane clock gates. In functional mode both are held at 0.
The scan flops' output is inverted, so a chain's data appears inverted at
every other flop, and the chip's test program must follow the chain order,
which the hand-off netlist gives. ``scan_out`` reads 0 in functional mode.

In release 1.1 chains 0 to 10 (core_clk) hold 1301 or 1302 flops, chains 11
to 13 (fch_clk) 1000 each and chains 14 and 15 (mgmt_clk) 676 each. Release
1.3 puts its six new flops on the chains of their clocks, so chain 4 holds
1305 flops, chain 14 holds 678 and chain 15 holds 677, and the test program
of release 1.3 must take its chain order from release 1.3's netlist. The
functional change of release 1.5 puts its 343 new flops on the chains of their
clocks: chains 0 to 10 then hold 1301 to 1395 flops, chains 11 to 13 hold
1073, 1066 and 1079, and chains 14 and 15 hold 682 and 676. Its test program
takes the chain order from its own netlist, since the chain order differs from
release 1.4's. The 16 flops of the eight
reset synchronizers, which have an asynchronous set and reset, are on no chain
in any release.

Constraints and timing views
----------------------------

The block's constraints source a helper of the sign-off installation, which
places each port budget at the mean clock arrival at the registers. This is
accepted for sign-off, which runs where the helper is installed. The hand-off
SDCs, one for each mode and corner, stand alone without it, with each budget
written against its clock and reference pin. The reference pins are flat
instance names inside the block, so a top's SDC must prefix them with the
block's instance path.

The timing models (Liberty at SS and FF, func mode) agree with the flat layout
within 0.47 ps on the west memory port outputs, the west inputs' setup, the
register port outputs and the status and power-fail inputs, provided that the
top applies its global derates to the block instance, because the models'
delay arcs are written without them (run record *Timing models against the
flat layout*, and ``make handoff-compare`` on the release 1.1 layout). They
are pessimistic by 17 to 26 ps on the lane outputs, which lose the clock path
that the data share with their forwarded clock, so the lane skew table and not
the models is the reference for the lane window. The register port inputs
read up to 16 ps pessimistic in hold, and the west inputs up to 11 ps. The
models of release 1.3 agree with its flat layout by the same margins (0.47 ps,
26.35 ps on a lane output, 16.24 ps on a register port input's hold and
10.76 ps on a west input's hold). The models leave out the lane multicycle paths, the
false paths to ``scan_out`` and the bounds on the asynchronous inputs and the
clock crossings, which the top's SDC must carry from the hand-off SDC. Paths
through the SRAMs are estimates, since the SRAM views are typical only.

Hand-off views
--------------

``make handoff`` builds every view from the final layout and checks it, and
``make handoff-functional`` builds the same views of the functional change
(release 1.5 at its commit, release 1.3 at its own) from the changed layout
into ``build/flow/functional/handoff``, with the comparison of its timing
models against the flat layout:
the GDS merged with the kit's cells, the LEF abstract, the netlists with and
without physical cells, the SPEF, the timing models at SS and FF, the
stand-alone SDCs for func and shift, and the lane skew table. The views, the
commands that make them and their checks are listed in the hand-off README
(*Hand-off*, in ``doc/handoff``).

Open and estimated figures
--------------------------

- The SRAM models have a typical view only, so paths through the SRAMs and
  their power are estimates, and their Liberty power carries clock energy on
  every edge.
- The input rate meets its figure of 12,800 bytes per 1000 cycles with no
  margin. It holds while the controller's first beat comes within about 55
  cycles of a request and the lanes do not hold an engine's output.
- The bump array above is the block's assumption and must be agreed with the
  chip's bump plan.
