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

Fix
---

The request for an engine's next block is now made ahead of its free, at
dcc92e3. The engine takes its end-of-block bound also after group 959. A
compressed block whose bound there is at most 4088 can no longer be abandoned,
and from the cycle after that result its engine is soon free. The distributor
reserves the lowest-numbered free engine, or the lowest-numbered soon free one
when none is free. A soon free engine holds the reservation and starts the
load at its last history read. It opens its load gate to the port early by the
round trip through a gate register at the port and the bus stages, so that the
first beat of the next block is written 1280 cycles after the first beat of
the last, two cycles after the last read. It does so only while its output
fifo has room for every word of those cycles, and otherwise opens at the last
read. The port keeps the beats of a block whose engine is not yet open in its
two-entry buffer, and drops ``mc_rd_ready`` only when that buffer is full.

The same run at dcc92e3, with the probe in a scratch copy as before:

.. list-table::
   :header-rows: 1

   * - Engine 0 event
     - Cycle
   * - first history write of block 0
     - 899
   * - bound after group 959 passed
     - 2118
   * - soon free
     - 2119
   * - block 4 reserved, request at the pins and accepted
     - 2120
   * - beats 0 and 1 of block 4 at the pins
     - 2144, 2145
   * - ``mc_rd_ready`` low
     - 2146 to 2178
   * - load gate open, last history read of block 0, load of block 4
     - 2177
   * - first history write of block 4
     - 2179

::

  block 0: presented 873 accepted 873 first beat 897 last beat 1152 engine 0 first write 899 period 1280
  block 4: presented 2120 accepted 2120 first beat 2144 last beat 2432 engine 0 first write 2179 period 1280
  block 8: presented 3400 accepted 3400 first beat 3424 last beat 3712 engine 0 first write 3459 period 1280
  block 40: presented 13640 accepted 13640 first beat 13664 last beat 13952 engine 0 first write 13699 period 1280
  44 of 48 requests made ahead of the engine's free
  steady state: blocks 8 to 40, 10240 cycles
  FIGURE input_bytes_per_kcycle 12800

.. list-table::
   :header-rows: 1

   * - Figure
     - 6e6d555
     - dcc92e3
   * - ``input_bytes_per_kcycle``, four engines
     - 12,535
     - 12,800
   * - the same, five engines
     - 14,666
     - 15,032
   * - the same, six engines
     - 15,498
     - 15,384
   * - the same, three engines
     - not run
     - 9,481
   * - workload periods of one engine, start to start
     - 1307 or 1308
     - 1280 in 39 of 44, 1285 to 1293 in 5
   * - ``block_cycles`` (rate run)
     - 1280
     - 1280
   * - rate blocks listed beside the figure
     - block 3, 1284
     - block 1, 1284, and block 3, 1288

``block_cycles`` is now the start-to-start period between the starts of two
blocks at the pins (the last beat less 255), over the kept blocks whose bound
after group 959 is at most 4088. The old figure, the next request less the
first beat less 3, would read well under 1280 for those blocks, since their
next request now comes 59 cycles before the free and their own first beats
wait at the pins.
Rate block 1 (bound 4308 after group 959 and 4083 after group 1020) now
counts beside the figure, as its next request waits for the free.

The five longer periods are on engines 1 to 3. Output fifos full in mid-block
held engine 2's blocks 10 and 26 (periods 1293 and 1291), engine 1's block 25
(1285) and engine 3's block 27 (1292). The four blocks of a period follow one
another on the port with no gap between engines 1, 2 and 3, so after block 10
engine 3's next block waited for engine 2's beats, and block 11 took 1293.
Engine 0, whose blocks 8 and 40 bound the window, starts after the 256 idle
port cycles of each period, so the figure holds at 12,800 while no hold falls
on engine 0 in the window. At six engines the port carries 1,536 beat cycles
a period, and a soon free engine's block waiting at the port costs more than
the early request gains, so the figure falls by 114.

Review
------

The change was reviewed from the interface specification and the proposal
alone, and every finding is taken in (design review rows 20 to 26). The
proposal held that the bound falls from group to group. It can rise by one,
so a block that passed after group 959 could have failed after group 1020
and waited for its last accept with the next block's beats already due. Such
a block now frees at its last read with no second test, which is safe since
no later group's abandon bound exceeds the early bound. The rate case gained
that block (``T = 4088``, 4088 after group 959, 4089 after group 1020), and
its next block starts 1280 cycles after it. The other findings changed the
pick to free engines first, kept an engine with a held reservation from idle,
and put the read port rule, the engine timing table, the reserve, the status
count and the configuration at dump end in the specification.

Runs
----

The reference model's tests, and every testbench run of the design at three,
four, five and six engines (the last three on scratch copies with the
``N_ENGINES`` default changed), pass. So do the engine unit runs, 17 on the
RTL and 17 on the form that Yosys reads, and the ingress, deadline, crossbar
and distributor unit benches. Sign-off run with ``--only
lock,design,bench,mutants -j 4``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 30 s
  PASS  bench        17 of 17 items passed, 101 s
  PASS  mutants      2 of 2 items passed, 647 s
  figures: bench_input_bytes_per_kcycle=12800 bench_block_cycles=1280

The mutant check caught 27 of 30 over all modules and 19 of 20 in control
logic. A first run caught 18 of 20, as the bound after group 1020 of a block
held to its last accept was no longer checked at the ports. The testbench now
requires such a block's next request no earlier than 1285 cycles after its
first history write, which the limits run checks on every engine.

Not checked here: synthesis, the layout and timing of the change. The port's
gate select lengthens the path from the gate registers through the beat's
take to the request logic, the distributor's pick has a second priority
level, and the engine adds the early compare after the record stage. No
top-level run meets a free and a soon free engine at one request, which only
the distributor's unit bench does. No run holds two reservations at a stop
point, checks ``RESERVE`` against the stated bound, or commits during a
stopped dump with a reservation held (design review rows 22 and 25 stay open).
