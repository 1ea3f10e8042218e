Requesting a block ahead of its engine's free
=============================================

The ``workload`` run at four engines gives 12,535 input bytes per 1000 cycles,
and the sign-off goal ``bench_input_bytes_per_kcycle`` asks for at least
12,800. Its steady-state window holds 32 blocks in 10,456 cycles, so each
engine starts a block every 1,307 or 1,308 cycles instead of 1,280. This
record traces where the extra cycles go. It is the reason for the RTL change
after the freeze.

Cause
-----

The run was made at 6e6d555 (RTL of fde4a3f) with ``+verbose``, which prints
the cycles of every request at the pins. The cycles of each engine's first
history write, last history read and free were read from the engine's own
signals through a probe in a scratch copy of the testbench, which is not
committed. Cycles count core_clk edges from the start of the run.

An engine is free 1,280 cycles after its block's first history write, and only
then does the distributor present the request for the engine's next block.
The memory latency, the request register and the input bus then pass before
the next block's first history write. Every block of the run but two splits
the interval from one first history write to the next on the same engine as
follows.

.. list-table::
   :header-rows: 1

   * - Interval
     - Engines 0 and 1
     - Engines 2 and 3
   * - first history write to last history read (group 1023)
     - 1278
     - 1278
   * - last history read to free
     - 2
     - 2
   * - free to request presented
     - 1
     - 1
   * - presented to accepted (``mc_req_ready`` held high)
     - 0
     - 0
   * - accepted to first beat (memory latency)
     - 24
     - 24
   * - first beat at the pins to first history write (input bus)
     - 2
     - 3
   * - first history write to the next, start to start
     - 1307
     - 1308

Block 4 is the first to follow a block on the same engine (block 0 on engine
0)::

  block 0: presented 873 accepted 873 first beat 897 last beat 1152
  block 4: presented 2180 accepted 2180 first beat 2204 last beat 2459

.. list-table::
   :header-rows: 1

   * - Engine 0 event
     - Cycle
   * - first history write of block 0
     - 899
   * - last history read of block 0
     - 2177
   * - free
     - 2179
   * - block 4 reserved, request at the pins
     - 2180
   * - first beat of block 4 at the pins
     - 2204
   * - first history write of block 4
     - 2206

The two exceptions do not touch engine 0, whose blocks 8 and 40 bound the
window. Block 26 on engine 2 was held for 6 cycles at cycle 9816 by its full
output fifo, so its last history read came 1,284 cycles after its first write.
Block 31 waited 30 cycles at the port for the last beats of block 30
(first beat 10,827 against 10,821), as block 30 had come late behind block 26.

The figure 12,800 needs each engine's period to be at most 1,280 cycles over
the whole window (10,240 cycles for 32 blocks), so the 27 or 28 cycles from
free to the next first write must all go. The next block's first history write
can come no earlier than the cycle after the last history read (1,279 cycles
after the first write), so the request, the memory latency and the input bus
must be spent before the engine frees.
