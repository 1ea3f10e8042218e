Sustenance-VDC units
====================

The block is built from the units below, one module a file in ``rtl/``. The
external behaviour is given in the interface document; this page fixes the
signals between the units so that each can be built and tested on its own.

Conventions
-----------

Every unit of a clock domain takes that domain's clock and ``rst_n``, the
output of the domain's reset synchronizer (``vdc_rst_sync``). ``rst_n`` falls
at once when the raw reset falls and rises two clock edges after the raw reset
rises. Registers use it as a synchronous reset (``if (!rst_n)`` inside
``always_ff @(posedge clk)``), because no ASAP7 scan flop has an asynchronous
reset. The handshake outputs ``mc_req_valid``, ``mc_rd_ready`` and ``reg_ack``
are ANDed with ``rst_n`` after their flop, so that they fall from the instant
of reset.

Every signal that crosses between clocks passes through ``vdc_sync``
(two flops) in the receiving unit, or is held data qualified by a synchronized
toggle. A "toggle" below is a one-bit register that the sender inverts once
for each transfer, with the held data stable from before the toggle until the
receiver's acknowledge toggle has come back.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contains
   * - ``vdc_ram_256x64``
     - clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]
     - ``u_macro`` (fakeram_256x64) and ``u_clk_gate`` (``vdc_icg``), which
       passes ``clk`` only in a cycle with ``ce``. Read data appears after
       the edge that takes ``ce & !we``, and holds otherwise.
   * - ``vdc_rf_128x64``
     - wclk, we, waddr[6:0], wdata[63:0], rclk, re, raddr[6:0], rdata[63:0]
     - ``u_macro`` (fakeregfile_128x64), write mask tied to ones, and
       ``u_wclk_gate`` and ``u_rclk_gate`` (``vdc_icg``), which pass each
       clock only in a cycle with its enable
   * - ``vdc_rf_64x64``
     - as above with 6-bit addresses
     - ``u_macro`` (fakeregfile_64x64) and the same two gates
   * - ``vdc_icg``
     - clk, en, test_en, gclk
     - ``u_cell``, the kit's integrated clock gate
   * - ``vdc_sync``
     - #(WIDTH, STAGES=2) clk, rst_n, d, q
     - flops ``sync_stage*``
   * - ``vdc_rst_sync``
     - clk, arst_n, rst_n_out
     - two flops with asynchronous clear

The test enable of each macro gate is tied low, so a macro's clock follows
its enable in every mode. A read of the two-clock register files returns the
data written by a write whose edge came strictly before the read edge. The same address is never read
and written in one cycle by the design.

Instances
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_ingress``
     - ``vdc_ingress``
     - core_clk
   * - ``u_bus_stage[c]`` (c = 0 to 2)
     - ``vdc_bus_stage``
     - core_clk
   * - ``u_dist``
     - ``vdc_dist``
     - core_clk
   * - ``u_deadline``
     - ``vdc_deadline``
     - core_clk
   * - ``g_engine[e].u_engine``
     - ``vdc_engine #(.ID(e))``
     - core_clk
   * - ``u_xbar``
     - ``vdc_xbar #(.N_ENGINES)``
     - core_clk
   * - ``g_lane[l].u_lane``
     - ``vdc_lane #(.ID(l))``
     - fch_clk, core_clk for the staging write side
   * - ``u_regs``
     - ``vdc_regs``
     - mgmt_clk
   * - ``u_core_rst``, ``u_fch_rst``, ``u_mgmt_rst``
     - ``vdc_rst_sync``
     - own clock

Inside an engine: ``u_hist_a_even``, ``u_hist_a_odd``, ``u_hist_b_even``,
``u_hist_b_odd`` (``vdc_ram_256x64``) and ``u_table0``, ``u_table1``
(``vdc_rf_128x64``, both clocks core_clk). Inside a lane: ``u_staging``
(``vdc_rf_64x64``, write clock core_clk, read clock fch_clk) and ``u_fwd_gate``
(``vdc_icg``).

Engine
------

``vdc_engine #(parameter int ID = 0)`` on core_clk.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``bus_valid``, ``bus_engine[2:0]``, ``bus_data[127:0]``
     - in
     - input bus from the engine's column stage. A beat is the engine's when
       ``bus_valid`` and ``bus_engine == ID``. The engine counts 256 beats a
       block and always takes a beat.
   * - ``rsv_valid``, ``rsv_block[31:0]``, ``rsv_raw``
     - in
     - one-cycle reservation by the distributor: the next 256 beats for this
       engine are block ``rsv_block``, sent raw if ``rsv_raw``. Given only
       while ``free`` is high. The first beat comes at least 3 cycles later.
   * - ``free``
     - out
     - the engine can be reserved (idle, or its compressed block has passed
       the end-of-block bound). Falls in the cycle after ``rsv_valid``.
   * - ``idle``
     - out
     - no block in the engine and every chunk closed and handed over
   * - ``done_valid``, ``done_kind[1:0]``, ``done_bytes[13:0]``
     - out
     - one-cycle report when a block's last stream ends: kind 0 kept
       compressed, 1 abandoned (reported after the raw resend), 2 marked raw.
       ``done_bytes`` is the figure that enters ``S`` (kinds 0 and 1 only).
   * - ``slot_req``
     - out
     - the engine has words to send and no open chunk
   * - ``grant``
     - in
     - one-cycle grant of a slot. The engine then owns a chunk until it sends
       the tag.
   * - ``wr_valid``, ``wr_tag``, ``wr_data[63:0]``
     - out
     - one word of the open chunk a cycle: data words first, then the tag
       (``wr_tag``), which closes the chunk. At most 31 data words. Never
       with ``wr_valid`` before ``grant``.
   * - ``lost``
     - in
     - the lane of the open chunk went into reset. The engine drops the chunk
       (its words are gone), counts it with ``lost_count`` and goes on with
       the next chunk of the stream, whose sequence number moves on by one.
   * - ``lost_pulse``
     - out
     - one-cycle pulse for each chunk lost

The engine holds a small word FIFO between its packer and ``wr_data``, and
stalls its whole compression pipeline when the FIFO is full.

Crossbar and lanes
------------------

``vdc_xbar #(parameter int N_ENGINES = 6)`` on core_clk keeps for each lane its
write slot pointer and the engine that owns the lane's open chunk. A lane has
at most one open chunk. Each cycle a lane with a free slot, ready and with no
open chunk grants to the next requesting engine in round robin; an engine
holds at most one grant. The engine's words go to rows 1 to 31 of the slot and
the tag to row 0, then the slot pointer advances.

Signals between ``u_xbar`` and lane ``l`` (arrays of 8):

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from xbar)
     - Clock
     - Meaning
   * - ``st_we[l]``, ``st_waddr[l][5:0]``, ``st_wdata[l][63:0]``
     - out
     - core_clk
     - staging write port (slot ``s`` at rows ``32s`` to ``32s+31``)
   * - ``wr_ptr[l][1:0]``
     - out
     - core_clk
     - slots written, Gray code, from a flop
   * - ``rd_ptr[l][1:0]``
     - in
     - fch_clk
     - slots read, Gray code, from a flop; synchronized in the crossbar
   * - ``lane_ready[l]``
     - in
     - fch_clk
     - the lane has its configuration, is out of reset and has a target left;
       synchronized in the crossbar
   * - ``flush_done[l]``
     - in
     - fch_clk
     - level, set when the lane's flush is done, cleared when the lane takes
       the first record of a dump and by an fch reset; synchronized in the
       distributor

``flush_req`` from the distributor asks the crossbar to write one flush record
(the tag alone, count 0) into a slot of every lane; ``flush_sent`` answers
when all eight are written. ``fch_rst_core_n`` is fch_rst_n through a
``vdc_rst_sync`` on core_clk: while it is low, every lane's write pointer is
held at 0, grants are cancelled, open chunks are lost and the flush records
already written are forgotten, so that each lane gets its flush record again
once it is ready. The lane likewise holds its read pointer at 0 while
``core_rst_fch_n`` (core_rst_n through a ``vdc_rst_sync`` on fch_clk) is low,
and abandons its open page.

Lane
----

``vdc_lane #(parameter int ID = 0)`` has ``fch_clk``, ``rst_n`` (fch domain),
``core_clk``, ``core_rst_fch_n``, the staging write port above, the pins of its
lane (``dq[15:0]``, ``ctl[3:0]``, ``fwd``, ``status[7:0]``), ``test_mode``,
the configuration bundle below with its toggle, its acknowledge toggle, and
its status bundle with a toggle and the returning acknowledge.

Configuration and status
------------------------

The register file (mgmt_clk) sends two configuration bundles.

.. list-table::
   :header-rows: 1

   * - Bundle
     - Fields
     - Handshake
   * - core configuration
     - arm, dump_base[27:0], dump_blocks[23:0], budget[31:0],
       reserve[23:0], engines[5:0]
     - ``cfg_core_tgl`` out, ``cfg_core_ack_tgl`` back
   * - lane configuration, shared by all lanes
     - page_words[15:0], targets[3:0], page_base[31:0], poll_interval[15:0],
       poll_limit[15:0], load_pointers
     - ``cfg_lane_tgl`` out, ``cfg_lane_ack_tgl[l]`` back from each
   * - start
     - none
     - ``start_tgl`` out, ``start_ack_tgl`` back
   * - core status
     - state[2:0], raw_mode, stopped, port_error, power_fail,
       blocks_started[31:0], blocks_done[31:0], blocks_raw[31:0],
       blocks_abandoned[31:0], chunks_lost[31:0], cycles_left[31:0],
       has_config
     - ``stat_core_tgl`` in, ``stat_core_ack_tgl`` out
   * - lane status, one for each lane
     - retired[14:0], failures[7:0], flush_done, fail_target[3:0],
       fail_page[27:0], has_config
     - ``stat_lane_tgl[l]`` in, ``stat_lane_ack_tgl[l]`` out

The sender of a status bundle loads it and toggles whenever the previous
acknowledge has come back, so the snapshot is renewed continuously. The core
status bundle is assembled in ``u_dist`` from the distributor, the monitor,
the crossbar and the engines.

The register file also takes ``core_rst_mgmt_n`` and ``fch_rst_mgmt_n``
(core_rst_n and fch_rst_n through ``vdc_rst_sync`` on mgmt_clk) and the raw
``pwr_fail_n`` through a ``vdc_sync``.
