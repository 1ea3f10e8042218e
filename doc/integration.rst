Sustenance-VDC integration notes
================================

Sustenance-VDC (block ``vdc``) is delivered as one flat ASAP7 hard block of
about 210 by 252 um (estimate, fixed at RTL freeze). It reads the dirty write
cache from the memory controller on its west edge, writes compressed data to
eight flash channels on its east edge, and is configured over a register port
on its south edge. The ports and their behaviour are specified in
*Sustenance-VDC interface*.

Memory controller and core reset
--------------------------------

The memory controller's read channel must share ``core_rst_n`` with the block
and drop every request that it has not completed when that reset is asserted.
The block forces ``mc_req_valid`` and ``mc_rd_ready`` low from the instant
``core_rst_n`` falls and forgets its outstanding requests, so a beat still
owed from before the reset would be taken as part of the next block that it
requests. This is an integration requirement (*Sustenance-VDC interface*,
section *Memory read port*).

The controller returns the blocks of successive requests in order, with at
most two outstanding. Its return path and the route between the two blocks
must fit in the 450 ps that the block leaves outside on each west input and
output.

Clocks and resets
-----------------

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

The block's insertion delay is at most 380 ps on core_clk and on fch_clk to
the lane flops and forwarded-clock pins. The figures for balancing against
the chip's clocks come from the timing abstract. In scan shift, all three
clocks are driven at 10 ns from their ports.

Each reset is active low, may be asserted asynchronously at any time, and must
be held for at least its minimum length with its clock running, because the
registers behind it are reset synchronously. The block releases each reset
through its own synchronizer, so the chip need not align the release to any
clock.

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

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Order
   * - west
     - read port (``mc_*``), ``core_clk``
     - centred on the horizontal spine at mid-height, ``core_clk`` at the
       spine
   * - east
     - eight lanes of ``fch_dq``, ``fch_ctl``, ``fch_fwd`` and
       ``fch_status``, ``fch_clk``
     - in lane order from lane 0 in the north, each lane's 29 pins together,
       ``fch_clk`` between lanes 3 and 4
   * - south
     - register port (``reg_*``), ``pwr_fail_n``, ``mgmt_clk``, the three
       resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - register port towards the west end
   * - north
     - none
     -

Each lane's data and controls leave the pins within ±40 ps of its forwarded
clock at both corners, and the forwarded clocks leave within 150 ps of one
another. The chip must route each lane's 20 signals and its forwarded clock
to the PHY as a matched group. The PHY's status must reach ``fch_status`` at
most 600 ps after the fch_clk edge at the block's clock pin.

Power and bumps
---------------

The block has one supply pair (VDD and VSS). On the workload it draws
283.5 mW, 235 mW of it in the macros, about 6.1 W/mm² and 405 mA at 0.7 V.
The block's grid ends in a mesh on M8 and M9 and assumes a flip-chip bump
array over the core:

- bumps on a square grid of 28.28 um (40 um over √2), VDD and VSS
  alternating along every row and column, so that each rail's nearest bumps
  stand 40 um apart on the diagonals
- 16 um pads, the grid centered on the core with the first bump (VDD) at
  (13.72, 19.67) um from the core origin, 7 columns by 8 rows, 28 VDD and
  28 VSS bumps over this core
- each bump feeding the M9 straps below it across the pad's width

The specification's static drop limit of 3% per rail counts from the bump
pads down. The drop in the package and bumps is the chip's. Signals route on
M1 to M7 inside the block, and the chip routes no signal over it.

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

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - merged layout of the block with its macros
     - not yet produced
   * - LEF
     - abstract with pins, obstructions and supply pins
     - not yet produced
   * - Liberty
     - timing abstract, one for each corner (SS and FF)
     - not yet produced
   * - netlist
     - final Verilog netlist with scan
     - not yet produced
   * - SPEF
     - extracted parasitics at each corner
     - not yet produced
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
     - not yet produced
   * - lane skew table
     - each lane's data and control skew to its forwarded clock at SS and
       FF, from extracted parasitics
     - not yet produced

The flow produces these views once it reaches routing.

The block's constraints source a helper of the sign-off installation, which
places each port budget at the mean clock arrival at the registers. This is
accepted for sign-off, which runs where the helper is installed. The SDC of
the hand-off will stand alone without it, with each budget written against
its clock and reference pin.
