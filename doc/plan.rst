Sustenance-VDC plan
===================

Sustenance-VDC (block and top module ``vdc``) is the vault-dump compressor of
a storage array controller. When power fails, the controller's supercapacitor
holds the board up for a fixed budget. In that window the block reads the
dirty write cache from DRAM in 4 KB blocks, compresses each block
independently, and writes the result to eight flash channels. It is one flat
ASAP7 block at 1.45 GHz, planned with about 80,000 cells and 44 SRAM macros
at six engines. It is built with four engines and 32 macros, the engine count
that the first synthesis gave for that cell count (see Sizing).

The ports, registers and the exact rules of the function are given in
*Sustenance-VDC interface*, and the signals between units in *Sustenance-VDC
units*. Every figure below is an estimate from the plan until a run has
measured it.

Function
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Count
     - Macros
     - Function
   * - ``u_ingress``
     - core_clk
     - 1
     -
     - request channel, two-entry skid buffer at the west pins, beat count
   * - ``u_bus_stage[c]``
     - core_clk
     - 3
     -
     - input bus register at each engine column
   * - ``u_dist``
     - core_clk
     - 1
     -
     - dump sequence, engine reservation, block numbers, raw choice, flush
   * - ``g_engine[e].u_engine``
     - core_clk
     - ``N_ENGINES``
     - 4 fakeram_256x64, 2 fakeregfile_128x64
     - load, hash, match, token packing, CRC-32, raw fallback
   * - ``u_xbar``
     - core_clk
     - 1
     -
     - chunk switch from the engines to the lanes, staging write side
   * - ``g_lane[l].u_lane``
     - fch_clk
     - 8
     - 1 fakeregfile_64x64
     - staging read side, page programs, 16-bit stream, forwarded clock
   * - ``u_deadline``
     - core_clk
     - 1
     -
     - hold-up cycle count, output ratio, raw switch, stop point
   * - ``u_regs``
     - mgmt_clk
     - 1
     -
     - four-phase register port, register file, status snapshots

A dump starts on the filtered power-fail input or on a START write. The
distributor reserves a free engine and presents a request for one block. The
ingress takes the block's 256 beats through its skid buffer onto the input
bus, which runs east along the spine with a register at each engine column,
and the reserved engine writes them into both copies of its history. The
engine then advances four positions a cycle through hash, table lookup,
verify and accept, and its packer emits a stream of 64-bit words (header,
tokens, trailer). The crossbar cuts each stream into chunks of at most 31
words and writes each chunk, with its tag, into a free staging slot of
whichever lane grants one. Each lane reads its slots on fch_clk, packs the
records into pages and drives the page-program sequence on its 16-bit
bus. The deadline monitor compares the cycles left with the work remaining
and tells the distributor when to send blocks raw and when to stop.

Rates
-----

A block is 4096 bytes, which the read port delivers as 256 beats. An engine
loads a block in 256 cycles and compresses it in 1024 cycles at four positions
a cycle, so a compressed block holds its engine for 1280 cycles and one engine
takes 4096 / 1280 = 3.2 bytes per cycle. Six engines could take 19.2 bytes
per cycle against the port's 16, so the port sets the sustained rate. The 20%
in hand covers abandoned blocks, which hold an engine for about 1800 cycles.
At one block every 256 cycles the six engines have 1536 engine cycles for each
block, so up to about half of the blocks can be abandoned before the engines,
rather than the port, limit the input rate.

Each lane carries 16 bits at 800 MHz. The eight lanes together carry
12.8 GB/s, which is 8.83 bytes per core cycle. Data that compresses 2:1 in
the token format gives 8.0 bytes per cycle of tokens at the full input rate,
and the other 0.83 bytes per cycle (9.4%) must carry the rest of the stream,
the page overheads and the lanes' idle time. A full chunk has one tag in 32
words. At 2:1 an engine makes about 2 bytes of tokens a cycle, however, so
most chunks would close at a 100-cycle limit with about 21 words. The limit is
200 cycles, still below the 232 cycles in which a lane drains a full slot, and
the workload then measures 26.1 words a chunk and 9.5 tags a block. The estimate below assumes 16 KB pages.

.. list-table:: Lane budget at 16 bytes per cycle of 2:1 data
   :header-rows: 1

   * - Item
     - Bytes per block
     - Bytes per core cycle
   * - tokens
     - 2048
     - 8.00
   * - header and trailer
     - 16
     - 0.06
   * - zero bytes in the last token word
     - 4
     - 0.02
   * - chunk tags, about 11
     - 88
     - 0.34
   * - page padding, about 15 words in each 2048-word page
     - 16
     - 0.06
   * - page commands and status reads, about 10 lane cycles a page
     - 3
     - 0.01
   * - total
     - 2175
     - 8.50
   * - left for lane idle time, of 8.83
     -
     - 0.33 (3.8%)

The workload run must show that this margin holds.

One lane carries 1.10 bytes per core cycle, while an engine emits about 2
bytes per cycle of tokens as it compresses. An engine held to one lane for a
whole block would need about 1870 cycles to send its 2064 bytes, and with its
load a block would take about 2130 cycles, which limits six engines to about
11.6 bytes per cycle of input. The crossbar therefore switches chunks, not
blocks, so that any engine can use any lane.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 24
     - 16,854
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 12
     - 3,371
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 8
     - 1,873
   * - total
     -
     - 44
     - 22,097

The standard cells are estimated at about 10,500 um², scan flops included.
At 62% utilization (cells, taps and macros over the core) the core needs
(22,100 + 10,500) / 0.62 = 52,600 um². With the height 1.2 times the width,
the width is sqrt(52,600 / 1.2) = 209 um, which gives a core near 210 by
252 um. The final outline is fixed at RTL freeze from the synthesized cell
count, scan flops included, and then joins the specification's limits.

With four engines (32 macros, 15,356 um²) the placement run at commit f092255
sized the die at 200.7 by 240.8 um, a core of 196.4 by 236.5 um at 62.0%
utilization with 13,139 um² of cells (scan flops counted) and 307 um² of taps.
A core of that height cannot hold two tiles whose history stacks are closed
by their table banks and still leave the spine, so the table banks stand in
the tile's channel at the spine end, with their pins facing the channel.

Timing budgets
--------------

Setup is met at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Basis
   * - core_clk period
     - 689.6 ps
     - 1.45 GHz, 669.6 ps after 20 ps of setup uncertainty
   * - SRAM clock to output
     - 240 ps
     - 218 ps in the kit's Liberty for all three macros, a typical view
       only (0.7 V, 25 C), derated by 10%
   * - SRAM setup and hold
     - 50 ps each
     - same views, at all corners
   * - SRAM read to the next flop
     - about 465 ps
     - 669.6 - 240 + 35, with the macro clock 35 ps early
   * - flop to SRAM input
     - about 585 ps
     - 669.6 - 50 - 35
   * - SRAM input hold
     - about 15 ps
     - 50 ps less the 35 ps early macro clock
   * - west port inside
     - about 220 ps
     - 689.6 - 450 outside - 20 uncertainty
   * - lane data and controls
     - ±32 ps
     - ±40 ps at the pin less 8 ps of uncertainty each way
   * - lane status inside
     - 615 ps
     - 1250 - 600 outside - 35 uncertainty
   * - register port inside
     - about 5.96 ns
     - 10 ns - 4 ns outside - 35 ps uncertainty
   * - crossings and ``pwr_fail_n``
     - 689 ps
     - maximum delay, one core_clk period
   * - SLVT share
     - at most 25% of cells
     -

The SRAM figures rest on a typical-only model and remain estimates until the
macros have slow and fast views. Of the ±32 ps lane window, 5% OCV on a
lane's matched data and clock paths of about 95 ps each takes about 9.5 ps,
which leaves about 22 ps for the mismatch between the two paths.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Stated, each (mW)
     - Stated, total (mW)
     - Workload, total (mW)
   * - fakeram_256x64
     - 16
     - 2.4
     - 38.4
     - 102.9
   * - fakeregfile_128x64
     - 8
     - 1.3
     - 10.4
     - 73.8
   * - fakeregfile_64x64
     - 8
     - 1.1
     - 8.8
     - 58.3
   * - logic and clock
     -
     -
     -
     - 48.5
   * - total
     -
     -
     - 57.6
     - 283.5

The workload column is sign-off's power analysis of the routed layout with
the testbench's activity. Sign-off adds the specification's stated power to
each macro's own Liberty power, and the SRAM models charge their clock pins'
internal energy on every edge, whether or not the macro is enabled
(1.345 pJ an edge on fakeram_256x64, 3.9 mW at core_clk). The macros
therefore carry 177.4 mW of Liberty power on top of the 57.6 mW stated, about
four times the stated figure, and 235 mW of the 283.5 mW in all.

Release 1.1 gates each macro clock pin by the macro's own enable (section
*Clock structure*), with a goal of at most 141 mW on the workload, half of
release 1.0's 282.8 mW. The clock pins drew 173.2 mW of it. On the workload
the history RAMs' ``ce`` is high 9.5 to 15.7% of the time, the tables'
enables 6 to 17% and the staging buffers' 0.6 to 4.7%, so gating takes off
about 55 mW in the history RAMs, 56 mW in the tables and 47 mW in the staging
buffers. That leaves an estimate of about 125 mW, to which the 48 gates add
about 0.1 mW. The grid and the bump array stay as released, and the drop
falls with the current. The whole sign-off run of the release 1.1 layout
gave 124.1 mW, 77.6 mW of it in the macros, with 1.10% of drop on VDD and
1.15% on VSS (run record *Gated macro clocks*).

Over the 0.047 mm² core this is about 6.1 W/mm², and 405 mA at the 0.7 V
typical supply. The lane staging column is the densest part. Each staging
macro draws 7.3 mW on an 8.4 um wide footprint, and the eight of them stand
in one column with the lanes' logic beside them.

The static drop is at most 3% per rail (21 mV). With each rail's bumps 40 um
apart and 16 um pads fed as pad-wide source points on the M9 straps, the
drop was expected near 1.4% at 2.7 W/mm². The drop grows with the current
density, so the measured 6.1 W/mm² takes that estimate to about 3.2%, and the
grid has no margin left where the current gathers. The drop there has two
large parts:

- The mesh from the bump to the M8 and M9 straps above a point. It grows with
  the distance to the nearest bump of the rail.
- The way into a macro. The macros take their supply on horizontal M4 bars,
  and a core M5 strap (0.12 um on a 5.4 um pitch) meets a macro 8.4 um wide
  once or twice a rail. Each M5 to M6 crossing has two V5 cuts (5.9 ohm), so
  a staging macro's 10.4 mA crossed a few such vias at 10 to 16 mV.

The macros therefore get M5 straps of their own on a 1.08 um pitch, about
seven a rail over each staging macro, each joined to every M6 strap that
crosses it. The way from M6 into a staging macro's bars then costs about
3 mV.

The bump array keeps each rail's bump density (one bump per 1,600 um²), the
40 um pitch of each rail and the 28.3 um between adjacent bumps, but the
bumps stand on a square grid of 28.28 um (40 um over √2), VDD and VSS
alternating along every row and column. Each rail's nearest bumps are then
40 um apart on the diagonals, both rails have the same number of bumps, and
every row and column of bumps holds both rails, so both reach each edge of
the core. No point inside the array is more than 28.3 um from a bump of
either rail. A grid with VSS moved 20 um in x and y from VDD on a 40 um pitch
leaves one rail a row and a column short, which put VSS 37 um from the east
edge of this core. The grid is centered on the core with every pad wholly over it:
(197.15 - 16) / 28.28 gives 7 columns and (237.33 - 16) / 28.28 gives 8 rows.

.. list-table:: Bump array
   :header-rows: 1

   * - Item
     - Value
   * - grid
     - 28.28 um square, VDD and VSS alternating along rows and columns
   * - pitch, each rail
     - 40 um on the diagonals
   * - pad
     - 16 um across
   * - bumps
     - 7 columns by 8 rows, centered on the core, 28 VDD and 28 VSS
   * - first bump (VDD)
     - (13.72, 19.67) um from the core origin
   * - feed
     - source points across the pad's width on the M9 straps below it
   * - measured drop
     - 2.46% on VDD and 2.58% on VSS at 282.3 mW

The grid has M1 and M2 rails, M5 and M6 straps over the cells, M5 straps over
the macros, and a mesh on M8 and M9 under the bumps. M8 and M9 carry power
only. The bump positions follow the outline and are fixed with it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - ``core_clk``
     - SoC PLL, port ``core_clk``
     - 689.6 ps
     - 20 / 8 ps
     - ingress, engines, distributor, monitor, crossbar, staging write side
   * - ``fch_clk``
     - flash PHY PLL, port ``fch_clk``
     - 1250 ps
     - 35 / 8 ps
     - lanes, staging read side
   * - ``fch_fwd0`` to ``fch_fwd7``
     - generated from fch_clk through each lane's clock gate
     - 1250 ps
     - 8 / 8 ps
     - output ports ``fch_fwd[7:0]``
   * - ``mgmt_clk``
     - board management controller, port ``mgmt_clk``
     - 10 ns
     - 35 / 8 ps
     - register port and register file

The three source clocks are asynchronous to one another. The jitter of
fch_clk is common to a lane's launch flops and its forwarded clock, so the
forwarded clocks carry only 8 ps of uncertainty each way. Each forwarded clock
is a generated clock on its output port, and its lane's ``fch_dq`` and
``fch_ctl`` bits are checked against it at the pins on the same rising edge.
The channel samples on the falling edge.

The modes are ``func`` and ``shift``. In ``shift`` all clocks run at 10 ns from
their ports, ``scan_en`` and ``test_mode`` are 1, the lane clock gates are
open, and all ports have 4 ns of input and output delay. The SDC is
written in picoseconds and femtofarads.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Scheme
   * - staging slot pointers, core to fch and back
     - Gray code, two-flop synchronizer
   * - configuration, mgmt to core and fch
     - held data qualified by a synchronized toggle
   * - status snapshots, core and fch to mgmt
     - held data qualified by a synchronized toggle
   * - lanes hold the core's configuration (``lanes_current``), mgmt to core
     - level, two-flop synchronizer
   * - ``pwr_fail_n`` to core and mgmt
     - two-flop synchronizer in each, then an 8-sample filter on core_clk
   * - reset state of each domain, to the other two
     - reset synchronizer, then a flag on the receiving clock
   * - lost records of a lane's abandoned page, fch to core
     - one toggle each, every 8 fch_clk cycles, two-flop synchronizer
   * - each raw reset
     - reset synchronizer

The staging data itself crosses inside the two-clock register file.

Resets
------

Each clock domain has a separate active-low reset (``core_rst_n``,
``fch_rst_n``, ``mgmt_rst_n``), asserted asynchronously and released through
the domain's reset synchronizer. All other registers take the synchronous
reset of its domain, because no ASAP7 scan flop has an asynchronous reset. The
handshake outputs ``mc_req_valid``, ``mc_rd_ready`` and ``reg_ack`` are gated
by the asynchronously asserted reset, so that no port accepts a transfer
while the logic behind it is in reset. A reset from another domain clears
only the handshake flops of a crossing, never held configuration. That domain
catches the reset in a ``vdc_rst_sync`` of its own and takes the result on its
own clock in a flag (two flops in core_clk and fch_clk, ``u_*_flag``, and one
in mgmt_clk, ``*_flag_n``) before any logic uses it, so that every register of
the running domain sees it in the same cycle. The register file clears what
it sends at the second mgmt_clk edge of another domain's reset at the
latest, which can be after a minimum-length core or fch reset has ended. A
lane therefore counts its configuration toggle only once it has seen it low
after its own reset, through a second synchronizer of the toggle, so that
each synchronizer's first stage feeds only its second. What goes to the core (the configuration and start
toggles, ``lanes_current`` and the status acknowledge) passes an AND with the
core reset's mgmt_clk synchronizer and its flag, so the core reads it low from
the start of its reset until the register file has cleared it; the gate
changes nothing that a running core sees, since the signals are already low
when the flag rises. Each lane keeps its slot
read pointer and the count of the records in its open page through an fch
reset, for ``CHUNKS_LOST``. Each reset's minimum length and its effect on the
other domains are given in *Sustenance-VDC interface*, section *Resets*.

Floorplan
---------

The data flows west to east along a horizontal spine at mid-height.

.. list-table::
   :header-rows: 1

   * - Region
     - Place and size (estimate)
     - Contents
   * - spine, west end
     - beside the west pins
     - ``u_ingress`` and the west port flops
   * - engine tiles
     - columns of two (two columns as built), about 76 by 85 um each
     - engine ``e`` in column ``floor(e / 2)`` from the west, even engines
       north of the spine and odd engines south
   * - spine
     - about 12 um between the tile rows
     - ``u_bus_stage[c]`` at each column, crossbar pipeline registers at each
       column boundary
   * - spine, east end
     - between the last column and the lanes
     - ``u_dist``, ``u_deadline`` and ``u_regs``, each held in a region with
       its own logic
   * - east column
     - about 35 um wide, full height
     - ``u_xbar``, the eight staging buffers, each lane whole beside its
       staging buffer and level with its pins

In each north tile, the history copy A stands as a stack of two
fakeram_256x64 on the tile's west side and copy B as a stack on its east
side, at the north end of the tile. The macros have their pins on the left
edge, so the west stack is mirrored to face its pins east, and both pin edges
face the engine logic in the 21.6 um between the stacks. The two table banks
stand at the spine end, bank 0 under copy A and bank 1 under copy B, with
their pin edges facing the same logic. Bank 0 supplies candidate A, which is
verified from copy A, so each candidate's path stays on one side. The
south tiles mirror the north tiles about the spine.

The spine's 12 um hold the bus stages and pipeline registers. The input bus
and the crossbar paths route on M5 to M7 over the tiles, which the macros
leave free above M4. The far column is about 150 um from the staging buffers,
and the crossbar path is pipelined at each column boundary for that reason.

The eight staging buffers stand in a column near the east edge, each level
with its lane's pins, with their pin edges facing the lane logic to the east.
The crossbar stands west of them. Each lane's launch flops, clock gate and
forwarded-clock driver form one placed group at its pins.

.. list-table:: Pins
   :header-rows: 1

   * - Side
     - Ports
     - Order
   * - west
     - ``mc_*`` (161), ``core_clk``
     - centred on the spine, ``core_clk`` at the spine
   * - east
     - ``fch_dq``, ``fch_ctl``, ``fch_fwd``, ``fch_status`` (29 a lane),
       ``fch_clk``
     - lane by lane from lane 0 in the north, ``fch_clk`` between lanes 3
       and 4
   * - south
     - ``reg_*`` (83), ``pwr_fail_n``, ``mgmt_clk``, the three resets,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - register port and ``mgmt_clk`` nearest ``u_regs`` at the west end
   * - north
     - none
     -

Keep-outs:

- a band in front of each macro's pin edge holds only the cells that connect
  to that macro (its flops and hold cells), and a partial blockage keeps other
  logic out of it
- the lane groups are fenced, and other logic stays outside them
- no signal routes above M7, and M8 and M9 carry the power mesh

Clock structure
---------------

The core_clk tree is a trunk along the spine from the west pin. The trunk
buffer, between the engine columns, drives one buffer per column on the spine
and one at the spine's east end. Each column buffer drives the taps of its
column's north and south tiles, the first column's also the west tap, and
each tap stands at its region's register centroid. The macro buffers of a
region hang behind its tap through a branch buffer, and a branch whose
buffers spread more than 45 um from its centre is split in halves, so the
staging write clocks in the east column run through two levels. The tree
meets 60 ps of skew over the flops and at most 380 ps of insertion
delay. Sign-off holds the registers on port paths within 5% of the period of
their mean arrival, so the west port flops must lie within 34 ps of their
mean.

Every macro clock pin is gated by the macro's own enable: ``clk`` of each
history RAM by ``ce``, and ``wclk`` and ``rclk`` of each table and staging
buffer by ``we`` and ``re``, 48 gates in all. Each SRAM wrapper holds its
gates (``vdc_icg``). The gate's latch is open while the clock is low, so the
enable of a cycle passes or stops the edge at its end, the same edge at which
the macro samples that enable, and no access gains a cycle. The macros hold
their contents and read data on an edge with the enable low, so a stopped
edge changes nothing. The test enable of each macro gate is tied low. No scan
flop lies behind one, and with the test enable held at 1 in shift the timer
would pass no edge to the macros. In shift the macros are clocked only where
the shifted state raises an enable, and their outputs reach only D inputs
that the scan mux deselects.

The kit's gates are weak: at SS an ICGx8DC takes a 25 fF macro clock pin to
49 ps of slew and needs 107 to 135 ps of enable setup. Each gate therefore
stands at its macro's clock pin and drives only a pin buffer beside it. The
tree stage swaps it for ICGx3, which drives the 2.3 fF of the buffer in 34 to
40 ps at SS with 16 to 19 ps of output slew. Gate and pin buffer take 60 to
67 ps at SS where the pin buffer alone took about 30 ps, and the macro's
branch wins that back by hanging nearer the tap. The enable's setup at the
gate, 60 to 85 ps at SS depending on its slew, is checked against the gate's
clock input, about 60 ps ahead of the macro pin. The history RAM's ``ce``,
the deepest enable, keeps 73 ps at the gate in the release 1.1 layout, where
it had 116 ps at the macro pin in release 1.0.

The macros' clock gates are left off the tree while it is built, and then
hung on the register tree at points that clock the macro pins 30 to 40 ps
early. Each macro input needs 50 ps of hold at all corners, which would take
about 16,800 hold buffers on the 3,360 inputs that are not tied if left to
repair. The early
clock takes most of that hold away and gives the read paths the same time.
The kit's hold delay cells are allowed, and hold buffers count in the cell
budget.

A macro branch hangs behind its region's tap through one branch buffer, split
in halves where it spreads wider than 45 um. Where its macros are still late
at the strongest pin buffer, the nearest branch above them climbs one level,
onto the net that feeds its driver. Where the feeder of that net stands more
than 45 um away, the branch buffer moves beside its driver instead, which the
net already reaches, and stays there only if the estimated slew at its own
loads is at most 35 ps, 15 ps under the limit for routing detours. A branch
buffer left with no load is removed. In the release 1.1 layout the tables and
the staging read clocks stand 30 to 40 ps early, the history RAMs 24 to 29 ps
and the staging write clocks 10 to 16 ps, since the east branch cannot climb
past its driver within the slew limit. Hold repair pays for the shortfall
with about 50 more hold cells than release 1.0, and the read paths from
those macros keep positive setup slack at SS.

The fch_clk tree is a spine along the east edge from the pin between lanes 3
and 4, built by hand down to the eight lane clock gates with equal branches.
The lanes' flops lie within 50 ps of one another at both corners, against the
62 ps that sign-off allows port registers at 1250 ps. A spread of 150 ps
would put lanes 0 and 7 about 75 ps from the mean. The insertion delay to the
lane flops and the forwarded-clock pins is at most 380 ps, and the forwarded
clocks spread by much less than the 150 ps allowed. In each lane the
forwarded-clock path is built from the same cells as the launch flops' clock
to output path, so that the two track at SS and FF under 5% OCV.

The mgmt_clk tree is a small tree at the register file, at the east end of
the spine, with ``mgmt_clk`` and the register port on the south edge east of
the tiles.

Every pin of the clock networks is held to 50 ps of slew at every corner and
in both modes. This covers buffer and gate inputs and outputs, register and
macro clock pins, and the clock ports, forwarded clocks included. The SDC sets
the limit with ``set_max_transition -clock_path`` on each clock, and the tree
is built to it at SS, where it binds. The kit's own limits are far wider. The
flops' Liberty allows 320 ps at the clock pin and the macros' 227 ps, and
sign-off holds register clock pins to 60 ps at TT, which is about 80 ps at SS
because slews on this tree are 1.3 to 1.4 times larger at SS than at TT.

The limit is therefore set by the registers' timing. For SDFHx1 at SS, a
50 ps clock edge in place of a 20 ps one raises clock to output from 63 to
69 ps and the hold requirement from 3 to 10 ps. A path launched on a slow edge
and captured on a sharp one loses about 6 ps of setup, under 1% of the
period, and the opposite pair needs about 7 ps more hold. The leaves built to
50 ps reach 37 ps at the register clock pins and 49 ps at the macro clock
pins at SS after routing, and 28 ps at TT, where sign-off measured 27.7 ps. A
limit of 50 ps admits them and keeps TT about 22 ps under sign-off's limit.
With one trunk buffer driving every tap, the hand-built core_clk nets reached
150 ps at SS. Split as described above, with one buffer per macro clock pin,
they reach at most 45 ps at SS after routing.

Scan
----

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), stitched by
clock domain, so no chain mixes clocks and no lockup latch is needed. The
planned split is 13 chains on core_clk, 2 on fch_clk (lanes 0 to 3 and 4 to
7) and 1 on mgmt_clk, balanced within each domain from the first synthesis's
flop counts. No chain ends on the first stage of a synchronizer, because that
flop's captured value depends on another clock. Flops are swapped for SDFH
cells after the floorplan and stitched by location after the first global
placement. Until then the scan ports stand in the RTL with the outputs tied
low.

Sizing
------

``N_ENGINES`` is the sizing parameter, planned at 6 and accepted from 3 to 6.
A sign-off run fits the build machine up to about 110,000 synthesized cells,
and the plan counts about 80,000. The value is the one whose synthesized cell
count comes nearest 80,000. Synthesis of the whole design at commit f33b2c9
gave:

.. list-table::
   :header-rows: 1

   * - ``N_ENGINES``
     - Synthesized cells
     - Registers
     - Cell area (um²)
   * - 4
     - 84,332
     - 17,714
     - 11,537
   * - 5
     - 100,192
     - 20,878
     - 13,661
   * - 6
     - 113,456
     - 23,634
     - 15,540

Four engines is built. The engines then take at most 12.8 bytes per cycle,
below the specification's sustained 16 bytes per cycle, which stays an open
goal. Six engines would meet the input rate on the engine side but would be
over the machine's sign-off capacity, and five would leave no margin for
abandoned blocks. An engine costs about 14,500 cells, of which the packer,
the lookup and the verify stages take most, so a smaller engine is the way to
six engines.

.. list-table::
   :header-rows: 1

   * - ``N_ENGINES``
     - Engine input (bytes/cycle)
     - Sustained input (bytes/cycle)
     - Macros
     - Macro area (um²)
   * - 6
     - 19.2
     - 16.0
     - 44
     - 22,097
   * - 5
     - 16.0
     - 16.0, no margin for abandoned blocks
     - 38
     - 18,726
   * - 4
     - 12.8
     - 12.8
     - 32
     - 15,356
   * - 3
     - 9.6
     - 9.6
     - 26
     - 11,985

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - Risk
     - Handling
   * - The west port leaves about 220 ps inside the block under a 25% SLVT
       cap.
     - Each west input passes at most one gate before a flop at its pin, and
       each west output comes from a flop at its pin. ``mc_rd_ready`` comes
       from a flop through the skid buffer. The port flops form a placed
       group at the pins, within 34 ps of their mean clock arrival.
   * - Match accept is a one-cycle loop.
     - Everything that does not depend on the cursor offset is computed in
       V2, so the loop holds only a select and a small compare.
   * - Table read to accept is fixed at no more than six cycles.
     - Up to two pending table writes are forwarded to a later group's read,
       and the reference model reproduces each dropped lookup and
       candidate.
   * - The crossbar runs from the engines to the east edge past 44 macros.
     - The crossbar switches chunks, its path is pipelined at each column
       boundary, and the buses route over the macros on M5 to M7.
   * - Lane skew must hold under OCV at both corners.
     - The fch_clk spine is built by hand, each lane is one placed group, and
       its data and clock paths use the same cells. The per-lane skew table
       is taken from extracted parasitics at SS and FF.
   * - Hold on the macro inputs could add some 16,800 buffers.
     - The macro clocks run 30 to 40 ps early, hold delay cells are allowed,
       and each run records its placed cell and hold buffer counts.
   * - The SRAM views are typical only.
     - They are derated by 10%, and the SRAM path figures are marked as
       estimates.
   * - The block draws about 6.1 W/mm² on the workload.
     - The grid and the bump array above are sized from the workload's power.
