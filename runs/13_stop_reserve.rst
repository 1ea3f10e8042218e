Stop reserve
============

Release 1.1 left design review row 22 open. The interface stated that
``RESERVE`` must cover the block in flight longest, 2115 cycles from its
presentation "when no output is held", the staging slots (about 470 cycles),
the flush with a full page of padding, the program time of the last pages and
their status reads. At a stop up to ``N_ENGINES + 2`` blocks are in flight,
and two of them can be reserved ahead only while the lanes hold the engines'
output, which the stated terms did not count. This record works the case,
gives the fix and the runs that cover it, and holds the other figures of
release 1.2. The RTL and the layout are release 1.1's.

The case
--------

A first estimate from the specification alone took a dump gone raw, with six
raw blocks of 514 words in 17 chunks each (531 words) still to leave at four
engines. Over eight lanes at 4 fch_clk cycles a word that is 1593 fch_clk
cycles, 2888 core_clk cycles before page overheads, against 2115.

The RTL corrects the case in one point. A block marked raw never makes its
engine soon free, since only the early bound of a compressed block does, so
while a dump is raw no block is reserved ahead except behind a compressed
sample, and samples are 16 blocks apart. A raw dump therefore stops with
``N_ENGINES`` blocks in flight, 2124 words at four engines. Two reservations
with the lanes as the bottleneck arise in a dump that is still compressed but
barely shrinks: the reference model's block 12 of ``rate`` is kept at
``T = 4088`` (513 words) and passes its early bound, so four engines make
about 12.8 bytes of output a cycle against the lanes' 8.83, the engines wait
on the lanes, and soon free engines are reserved ahead. The output window
``S`` then stays at 32,832, below the ratio limit of 33,751. The heaviest
blocks to reserve are abandoned ones: block 5 of ``rate`` is abandoned at
group 1023 with 4070 token bytes, so it sends an abandoned stream of 509
words and a raw stream of 514.

The case was run on the RTL in the testbench's deadline run (hold-up part,
*Top-level testbench*, section *Hold-up end*): 128-word pages, four targets
a lane, a program time of 1548 fch_clk cycles (three page transfers) and a
poll interval of 64. The stop point lies where two blocks wait on two
engines, and both are block 5. The time counted is from the stop point to the
last status sample of the flush.

.. list-table:: The stop with the lanes holding output, against the rule of release 1.1
   :header-rows: 1

   * - Engines
     - Blocks in flight
     - Words sent after the stop point
     - Stop point to last status sample
     - ``RESERVE`` by the rule of release 1.1
     - Shortfall
   * - 4
     - 6
     - 3179
     - 6630
     - 6356
     - 274
   * - 5
     - 7
     - 3419
     - 7114
     - 6356
     - 758
   * - 6
     - 9 (8 and one last word in a fifo)
     - 3859
     - 7548
     - 6356
     - 1192

With ``RESERVE`` at 6356 the hold-up part fails at every count: pages whose
program ends after ``C`` reaches 0 are lost, and with them every lane's flush
record and the last blocks. In earlier forms of the part, whose bench was not
committed, the two reserved blocks were kept ones; the old rule was then met
by 52 to 1348 cycles, because the flush page's padding was shorter than the
full page that the rule counts. The rule's slack lies in that term, not in a
count of the blocks in flight, and the worst case for any data is larger:
``N_ENGINES + 2`` abandoned blocks of up to 1067 words each.

The fix
-------

Two fixes were open: the host's rule could gain the drain of the blocks in
flight, or the monitor could add its own estimate of that drain to the stop
test. The second lets a well-compressing dump run longer, but it is an RTL
change, so an ECO with placement, routing and a new sign-off of the released
layout. The first keeps the guarantee (every block presented is on flash,
programmed and checked before ``C`` reaches 0) for any data with no change to
the RTL or the layout, so it was taken. Its cost is that a dump stops earlier
by the drain term, about 9,200 cycles (6.3 us) at four engines and the
testbench's settings, and about 9,000 at 16 KB pages, against hold-up budgets
of milliseconds.

The rule, with its terms and worked figures, is in *Sustenance-VDC
interface*, section *Deadline monitor*, and the integration notes give the
host the formula under *Hold-up settings*. A fresh review worked it before it
landed (*Sustenance-VDC design review*, rows 32 to 40) and found four faults
that block the guarantee: a lane that cannot stream because a target retired
or because too few targets cover the program time, a ``POLL.limit`` that
retires the flush page's target while it programs, and a commit with ARM set
that starts a second dump over the first one's pages once a stopped dump ends
early. The rule now has a wait term for each page, the conditions on
``POLL.limit``, ``TARGETS`` and such a commit, a term for an engine that waits
while a lane is idle, and a named term for the controller's wait.

.. list-table:: ``RESERVE`` by rule (core_clk cycles)
   :header-rows: 1

   * - Settings
     - Engines
     - Release 1.1 rule
     - Stated rule
   * - 128-word pages, 4 targets, program time 1548, poll interval 64
     - 4 / 5 / 6
     - 6356
     - 15526 / 16892 / 18515
   * - the same with 2 targets
     - 4 / 5 / 6
     - 6356
     - 37591 / 40968 / 46611
   * - 2048-word pages, 11 targets, 100 us, poll interval 1024
     - 4 / 5 / 6
     - 162483
     - 171513 / 172624 / 173736

The runs that cover it
----------------------

The deadline run's hold-up part (*Top-level testbench*, section *Hold-up
end*) ends the hold-up when ``C`` reaches 0: the channel models then take no
lane cycle, and a page counts only if its program has ended. It runs at four
engines in every bench run, CI included, and at five and six engines with
``make bench-engines`` on copies of the RTL.

.. list-table:: Hold-up part at commit 8274202, and at 731ff3b in the sign-off's bench run at four engines (core_clk cycles)
   :header-rows: 1

   * - Engines
     - Targets
     - Blocks started
     - Waiting at the stop point
     - Stop point to last status sample
     - ``RESERVE``
     - Margin
     - Release 1.1 rule
   * - 4
     - 4
     - 31
     - 2, engines 1 and 2
     - 6630
     - 15526
     - 8896
     - fails
   * - 4
     - 2
     - 8
     - 1
     - 9152
     - 37591
     - 28439
     -
   * - 5
     - 4
     - 30
     - 2, engines 3 and 4
     - 7114
     - 16892
     - 9778
     - fails
   * - 5
     - 2
     - 8
     - 1
     - 9297
     - 40968
     - 31671
     -
   * - 6
     - 4
     - 38
     - 2, engines 1 and 3
     - 7548
     - 18515
     - 10967
     - fails
   * - 6
     - 2
     - 8
     - 0
     - 9268
     - 46611
     - 37343
     -

With the rule of release 1.1 the first stopped dump loses pages at every
engine count::

    hold-up reference dump: two blocks from block 29 waiting on two engines for 192 cycles, RESERVE 6356 by the rule of release 1.1
    ERROR at 145132.9 ns: dump 13: lane 4 holds 0 flush records
    ERROR at 145132.9 ns: dump 13 block 29 was not recovered

Sign-off's fault check plants the same change (``tests/faults/old_reserve.patch``)
and requires the deadline run to fail. The stopped dump must repeat the
reference's request timing up to its stop point; both start where the three
clocks meet in phase, and without that the first stopped dump at four and five
engines missed the window, since the lanes shifted a request by a cycle and
the difference grew. The deadline run at five engines still fails on its
older stop point with two reservations, which misses at five engines as it
did at release 1.1 (*Top-level testbench*, section *Misses*); starting those
dumps in phase reached the two waiting blocks on the second stopped dump at
five engines but lost the reference window at six engines, so that part was
left as it was.

Sign-off of release 1.2
-----------------------

The layout is release 1.1's. ``make final`` in a clean checkout at 8274202
rebuilt it from the committed files with the same final database
(07a8053d89479ffb), and in a clean checkout at 731ff3b, on that build, the
release's sign-off ran ``signoff run signoff/vdc.toml --only
lock,design,bench,gatesim,coverage,mutants,faults -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  bench        17 of 17 items passed, 1039 s
    PASS  coverage     3 of 3 items passed, 1071 s
    PASS  gatesim      24 of 24 items passed, 1968 s
    PASS  mutants      2 of 2 items passed, 3127 s
    PASS  faults       1 of 1 items passed, 266 s
    figures: bench_input_bytes_per_kcycle=12800 bench_block_cycles=1280
    SIGNOFF PARTIAL vdc (not signed off): 7 passed; not run: size, equiv, rtl, ...

PARTIAL is the verdict of any run that leaves checks out; every check that
it ran passed. Coverage is 99.7% of lines and 98.4% of branches, and the
default mutant draw catches 27 of 30 over all modules and 20 of 20 in control
logic, with the three survivors of release 1.1. The checks of the layout were
not run again, since it is unchanged, and their figures are release 1.1's
(run record *Gated macro clocks*). A first run of this set at 6e636da failed
only its fault check, whose item was named ``bench:test=deadline`` where
sign-off reports ``bench:run/test=deadline``; the patched run had failed as
it must. The bench's runs now take 168 s in all (140 s at 6e636da, before
the ``lanes`` and ``resets`` additions), against sign-off's advice of 40 s.

Other draws
-----------

Beside the release's sign-off, ``signoff run signoff/vdc.toml --only
drc,mutants --seed N -j 4`` ran with seeds 2 and 3, each with its own out
folder, in the same checkout at 731ff3b. Every DRC draw runs the kit's deck
on 105 of the die's 525 windows of 10 um, a fifth of the die, as sign-off's
note gives it; the window layouts keep every shape that touches a window, so
the windows' exact places were not read back, and how much of the die the
three draws cover together is not known.

.. list-table::
   :header-rows: 1

   * - Draw
     - DRC windows
     - DRC violations
     - Markers of rules that stock blocks break
     - Mutants, all modules
     - Mutants, control logic
   * - default (release 1.1 record run, and the release 1.2 sign-off for
       mutants)
     - 105 of 525
     - 0
     - 76,481
     - 27 of 30
     - 20 of 20
   * - seed 2
     - 105 of 525
     - 0
     - 76,183
     - 25 of 30, below the bar of 26
     - 17 of 20
   * - seed 3
     - 105 of 525
     - 0
     - 76,822
     - 27 of 30
     - 18 of 20

The draw with seed 2 fails sign-off's mutant bar over all modules::

    FAIL  mutants   all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
                    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``runs/13_mutants_seed2.csv`` and ``runs/13_mutants_seed3.csv`` are sign-off's
lists of the mutants that each draw judged, with their verdicts, copied from
those runs. At 8274202 the two draws left 14 survivors. A better test for
lane 5's status read count (seed 2, mutant 105), a last dump of the ``lanes``
run that holds a target busy on every lane, catches it at 731ff3b; a core
reset while every engine compresses, added to the ``resets`` run for engine
2's ``b_valid`` (seed 3, mutant 101), does not. One survivor is argued
equivalent, two change only a reset release by a cycle, and the other ten
have no better test yet (*Top-level testbench*, section *Mutants*). A check
tried for lane 1's dump flag (seed 3, mutant 91) failed on the design itself
and found design review row 41.

Compare points of the RTL check
-------------------------------

Sign-off's RTL check proves most of the final netlist's compare points equal
to the RTL and rests the rest on random simulation. In the whole sign-off run
of release 1.1 (record run at e9c4ad7) it reads::

    registers: 18377 of 18740 registers' next states proved equal to the RTL
    random: 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 363 of 59859 compare points rest on 20000 random cycles
          (g_engine[0].u_engine.crc[0], g_engine[0].u_engine.crc[12], ... and 360 more)

Of the 363, 305 are the engines' CRC registers (``crc`` and ``crc_part``) and
58 are registers of the deadline monitor's decision pipeline (``need_s_qq``,
``out_sum``, ``prod_q``). The undecided set differs from run to run: the
release run of release 1.1 left 532 of 59,859 points to the random runs (384
CRC points). Sign-off's netlist-to-netlist check (``equiv``) proves all 18,740
registers of the final netlist against the synthesized one.

The project's own proof (``make equiv``) compares the synthesized and the
final netlist each with the RTL in replace mode, with registers free rather
than paired one to one, at every output, every macro pin and every clock gate
pin: 3935 points for the synthesized netlist and 3919 for the final one, none
left open and no don't-care. It therefore proves what the CRC registers
drive at the lanes, since the CRC leaves the block only in the trailer word
of a stream, but it proves no CRC register as a point of its own. The runs
are the record run's ``build/checks/equiv`` of release 1.1::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming the golden powers up in whatever state serves

Figures for planning
--------------------

Synthesis alone of the current RTL (``make synth N_ENGINES=5`` and ``6``,
each in a build folder of its own, at 8b9470f, whose RTL is release 1.1's):

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells (without the SRAM macros)
     - SRAM macros
     - Registers
     - Area with macros (um²)
   * - 4 (release 1.1)
     - 86,265
     - 32
     - 18,684
     - 27,243.8
   * - 5
     - 101,419
     - 38
     - 22,028
     - 32,775.3
   * - 6
     - 114,978
     - 44
     - 24,964
     - 38,058.7

Six engines are over the machine's sign-off capacity of about 110,000
synthesized cells, as at the sizing.

Worst setup slack at SS in the func mode, from the timing reports of the
whole sign-off run of release 1.1 (record run, ``timing/func/SS``).
Sign-off's endpoint report keeps only the worst path into each endpoint, so
each group was also timed apart in a scratch OpenSTA session on the same
database, parasitics, Liberty and SDC, which is not kept in the repository.
Both agree on every group but the mgmt_clk registers, whose own worst path
hides in the endpoint report behind a register port path into the same flop
(9030.3 ps there).

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup (ps)
     - Path
   * - core_clk, register to register
     - +11.1
     - ``u_deadline.blocks_left[3]`` to ``u_deadline.prod_q[51]``
   * - west port inputs
     - +16.0
     - ``mc_rd_data[85]`` to ``u_ingress.pin_data[85]``
   * - west port outputs
     - +68.9
     - ``u_port_rst.rst_stage[1]`` to ``mc_req_valid``
   * - lane outputs (against the forwarded clocks)
     - +1.8
     - ``g_lane[0].u_lane.ctl_q[0]`` to ``fch_ctl[0]``
   * - lane status inputs
     - +422.7
     - ``fch_status[25]`` to ``g_lane[3].u_lane.status_q[1]``
   * - register port inputs
     - +4648.0
     - ``reg_addr[13]`` to ``u_regs.cfg_core[98]``
   * - register port outputs
     - +5591.7
     - ``u_regs.rdata_q[1]`` to ``reg_rdata[1]``
   * - fch_clk, register to register
     - +136.9
     - ``g_lane[7].u_lane.round_page[2]`` to ``g_lane[7].u_lane.round_page[31]``
   * - mgmt_clk, register to register
     - +8922.2
     - ``u_core_rst_mgmt.rst_stage[1]`` to ``u_regs.cfg_core[98]``
   * - clock crossings (max delay 0.689 ns)
     - +160.6
     - ``u_regs.cfg_lane[79]`` to ``g_lane[7].u_lane.page_words[3]``

Time and memory of the check groups, from the whole sign-off run of release
1.1 (record run, 8461 s at ``-j 4``, beside the release run). Sign-off's
report gives each check's end as seconds from the run's start, not its own
time, and records no memory; the own times below are from its tools' log
times. The memory of the function group and of DRC is from the release 1.2
runs above, sampled over their whole process trees with
``scripts/peak_memory.py``; the other groups' memory was not measured.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks, end from the run's start (s)
     - Own time of the main tools
     - Peak memory
   * - function
     - design 102, bench 2889, coverage 3254, gatesim 6780, mutants 8458
     - bench runs 135 s; gatesim builds 159 and 161 s and 96 runs; mutants'
       proofs about 1.3 min and 57 bench runs
     - 5.5 GB for lock, design, bench, coverage, gatesim, mutants and faults
       together (release 1.2 sign-off, 3400 s); Yosys reports 10.4 GB in the
       record run's mutant proofs
   * - logic
     - size 71, structure 83, crossings 425, equiv 1228, rtl 2244
     - crossings 7.3 min; equiv proof 15.8 min; rtl proof 7.6 min, then the
       random runs
     - not measured
   * - layout
     - placement 165, grid 407, power 3568, ir 4243, routing 4710, macros 5265
     - power 30.6 min of clock analysis and 11.1 min of power; IR 10.7 min;
       routing checks 52 min in eight tiles
     - not measured
   * - decks
     - lvs 898, drc 8009
     - DRC 105 windows over 124 min
     - 5.3 GB and 5.4 GB for DRC with mutants (draws with seeds 2 and 3,
       3735 and 3747 s)
   * - timing
     - parasitics and electrical 3195, slack and corners 3201, clocks, sdc,
       constrained and exceptions 6348
     - six timing sessions of 9 to 24 min; audits of 32 and 21 min
     - not measured
   * - project
     - lock 0.6, goals 0
     -
     -

What was not checked
--------------------

- The hold-up part runs at four, five and six engines, not at three, with all
  eight lanes in service, no retired target before its stop point, a
  controller that takes every request at once, and no reset after the stop.
- No run measures the cycles in which an engine waits for a slot while a lane
  is idle, which the rule bounds, and no run sets the controller term above 0.
- Ten surviving mutants of the draws with seeds 2 and 3 have no better test,
  and the draw with seed 2 is below sign-off's bar over all modules.
- The DRC draws' windows could not be placed exactly, so their union is not
  known.
- The layout's checks were not run again for release 1.2, since the layout
  is release 1.1's.
