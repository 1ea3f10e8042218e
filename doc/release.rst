Sustenance-VDC releases
=======================

Each release of Sustenance-VDC is the four-engine block with 32 SRAM macros,
routed to GDS on a die of 201.474 by 241.650 um at 1.45 GHz. A release is
built from the committed files of its commit by ``make final`` and ``make
handoff``, and judged by ``make signoff``. Releases 1.3, 1.4 and 1.5 are
functional changes on release 1.1's layout, built by ``make
functional-eco`` and ``make handoff-functional`` and judged by ``make
signoff-functional``, each from its own commit.

Release 1.5
-----------

Release 1.5 mends the flush of a dump in which no lane takes a data record,
with ``ENGINES`` 0, ``DUMP_BLOCKS`` 0, or a stop before the first request
(*Sustenance-VDC design review*, row 53). After a finished dump every lane
still shows that dump's flush done, and an fch reset at the start of such a
dump's flush could let the core take it as this dump's: the dump was done
during the reset, and no lane wrote its flush page. The distributor now
counts a lane without ``lane_ready`` as finished only while the fch reset's
flag is high and has not fallen during the flush, so after an fch reset every
lane gets the flush record again, writes, pads and confirms its flush page
and reads its targets before the dump is done, as *Sustenance-VDC interface*,
section *Dump end*, states. The interface now also states, under *Flash
lanes*, that the read-back after a core reset counts its reads toward
``POLL.limit`` afresh and may read again a status read that the reset met.

The mend is in ``eco/rtl.patch`` with those of release 1.4, and its test in
``eco/bench.patch``: 30 dumps with no data record in the ``resets`` run, each
with an fch reset as its START reaches the core, which fail on release 1.4's
RTL (``eco/release_1.4/rtl.patch``) and pass on the mended RTL at three to six
engines. ``make functional-eco`` builds the change on the release 1.1
database with no start cell moved or resized: 3168 cells of the patch, 849
gates of the old cones removed and 343 new flops stitched into the chains of
their clocks (run record *Flush of a dump with no data record under an fch
reset, release 1.5*).

Release 1.5 is commit f303560. From clean clones at 4894f24 whose build folder
holds the layout of ef06352 (the release 1.1 database 07a8053d89479ffb and the
change's final database d10ffb6a0c1ebda4, the same from CI's clean build), the
whole sign-off run of ``signoff/vdc_eco.toml`` with ``--record`` gives SIGNOFF
PASS with 30 checks, and the release run beside it SIGNOFF PASS with 31, its
record check finding all 18 figures within 2% of the figures that sign-off had
recorded on the same layout at 4894f24. Setup and hold are +1.8 ps and +4.8 ps
over every mode and corner, power is 124.8 mW, the frozen table excepts only
the 849 removed gates and 343 new flops, and every goal is met. Every own
check of the project passes on that layout. Its hand-off views are built and
compared with the flat layout (``make handoff-functional``, *Hand-off* in
``doc/handoff``).

Reset mends after release 1.3
-----------------------------

Release 1.4, the functional change that follows release 1.3, mends four
of its reset faults (*Sustenance-VDC design review*, rows 48 to 51) and one
that the four-state reset check found in the mend (row 56):

- a configuration that the core and every lane held before a mgmt reset now
  starts a dump after a later lane reset, once the lanes have their lane part
  again;
- ``CHUNKS_LOST`` counts every chunk that a lane reset loses: those open on the
  lane, the closed ones in the slots that the crossbar discards, and the
  records of the page that the lane abandons, which the lane sends to the core
  after the reset before it takes a slot again;
- after a core reset a lane that has an unchecked program confirmed since its
  last fch reset reads back every program that it has not checked at once,
  before it takes a configuration, and reports each failure with the page of
  its program (*Sustenance-VDC interface*, section *Flash lanes*);
- another domain's reset reaches the logic of a running domain only through a
  flag on that domain's clock, so every register acts on it in the same cycle,
  from the second or third edge after the reset begins;
- what the register file sends the core reads low from the start of a core
  reset until the register file has cleared it, so a core reset of the
  minimum length no longer lets the core leave reset with the register file's
  values from before it (unknown at power-on).

The interface states the new rules, among them that a register access
acknowledged at the first two mgmt_clk edges of a core or fch reset is handled
as if the reset had not begun. The patched testbench has a test of each fault,
which fails on release 1.3's RTL (``eco/release_1.3/rtl.patch``) and passes on
the mended RTL at three to six engines, and the planted fault
``tests/faults/reset_race.patch`` shows that the fch reset run catches the race
of release 1.3. ``make functional-eco`` builds the change on the release 1.1
database with no start cell moved or resized (run record *Reset faults of
release 1.3*).

Release 1.4 is commit bf616b4. From clean clones at e52777c whose build
folder holds the layout of ee5dc4c (the release 1.1 database 07a8053d89479ffb
and the change's final database 29f0c338aa6b2f10, the same from a clean
build), the whole sign-off run of ``signoff/vdc_eco.toml`` with ``--record``
gives SIGNOFF PASS with 30 checks, and the release run beside it SIGNOFF PASS
with 31, its record check finding all 18 figures within 2% of the figures that
sign-off had recorded on the same layout at 0b294fc. Setup and hold keep +1.7
ps and +5.1 ps over every mode and corner, power is 124.8 mW, the frozen table
excepts only the 832 removed gates and 342 new flops, and every goal is met.
Every own check of the project passes on that layout, the four-state reset
check among them. Its hand-off views were not built (run record *Reset faults
of release 1.3*).

Release 1.3
-----------

Release 1.3 lets the host commit a configuration at any time. In releases up
to 1.2 a lane took a configuration committed during a dump as soon as it was
idle with no record of that dump, and wrote the rest of the dump from the new
``PAGE_BASE`` or in a new geometry (design review row 41). Now the register
file sends a commit's lane part only once the core has taken its core part,
which the core does only while no dump runs, and the core starts a dump only
while every lane holds the lane part of its configuration. Each dump is
therefore written wholly in the commit that it started from, a START that
comes before the lanes hold the lane part waits for them, and after a lane
reset the lanes get their last bundle again (*Sustenance-VDC interface*,
section *Configuration*). The change was reviewed from the interface, the
plan and the patch before it landed (*Sustenance-VDC design review*, rows 42
to 48), and two of the review's findings changed the patch.

Release 1.3 is a functional change on the release 1.1 layout. The release RTL,
testbench and flow stay as they are, and ``make final`` still rebuilds the
release 1.1 database (digest 07a8053d89479ffb, seen again from a clean
checkout at f60f576). ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to
a copy by ``make functional-src``, and ``make functional-eco`` synthesizes the
patched RTL, copies the changed registers' fan-in cones into the release 1.1
final database, places the new cells on fill with every start cell where it
is, stitches the six new registers, made as scan flops, into the nearest link
of their clocks' chains, routes only the changed nets and writes the final
database, netlist, parasitics, chain list and GDS of release 1.3 (run record
*Configuration commit*). The
testbench patch adds the ``cfg_commit`` part to the ``regs`` run, which passes
on the patched RTL and fails on the release RTL at three to six engines.

At release 1.3 the patched testbench passes all twelve runs on the patched
RTL, and the release testbench all twelve on the release RTL. The commits
after the release bring the testbench to every engine count for the next
release, with the RTL and the layout unchanged. ``make bench-engines`` runs
all twelve at three, four, five and six engines, the release testbench on the
release RTL and the patched one on the patched RTL, and requires the patched
``regs`` run to fail on the release RTL. At 38b63ff every run passes at every
count, and the patched ``regs`` run fails on the release RTL at every count.
The ``cfg_commit`` part reaches the middle of a dump at three engines because
its two dumps with a commit there hold 14 blocks, and the deadline run places
both of its stop points with two reservations at each count (*Top-level
testbench*, sections on the runs and *Misses*). Every survivor of the mutant
draw with seed 4 has a better test or a written argument. At 1b0f09e the draws
with seeds 2, 3 and 4 and the default draw catch 26, 29, 27 and 27 of 30 over
all modules and 20, 19, 20 and 20 of 20 in control logic, each at or above
the bar, and the draw with seed 5, against which no test was written, catches
23 of 30 and 19 of 20, below the bar.

Sign-off
~~~~~~~~

Release 1.3 is commit 01a8197. From a clean checkout at 4e54e61 (the same
layout, with only the CI's order changed since the change stage's commit
a3fb417), ``make signoff-functional`` built the release 1.1 database (up to
date by content, digest 07a8053d89479ffb) and the change on it (final
database e875af35703f265f, the same as in the working build), and every own
check passed. Its sign-off step, started by hand with the same arguments
while the last two own checks ran, gave SIGNOFF PASS with 30 checks, the
frozen table unchanged against release 1.1 and every goal met, and wrote the
``vdc_eco`` rows of ``runs/signoff.csv`` (commit 01a8197). The release run,
``signoff run signoff/vdc_eco.toml --release`` in the same checkout brought
to 01a8197, gave SIGNOFF PASS with 31 checks, the record check finding all 16
figures equal to the record. The test command, ``bash .ci/run``, passed alone
from a clean clone at dffdd35 in 72 minutes, rebuilding the release 1.1
database to its digest 07a8053d89479ffb (run record *Configuration commit*,
section *CI time*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Setup and hold, every mode and corner
     - +1.8 ps, +4.8 ps
     - +1.8 ps, +5.0 ps
   * - Power on the workload, TT
     - 124.1 mW
     - 124.1 mW
   * - Static drop, VDD and VSS
     - 1.10%, 1.15%
     - 1.10%, 1.15%
   * - DRC, 105 of 525 windows
     - no violation
     - no violation
   * - Gate-level runs, synthesized and final netlists
     - pass
     - pass
   * - Scan chains on core_clk, fch_clk and mgmt_clk (flops)
     - 11 (1301 to 1302), 3 (1000), 2 (676)
     - 11 (1301 to 1305), 3 (1000), 2 (677 and 678)
   * - Cells added, removed, resized, moved against release 1.1
     - none
     - 430, 311, 0, 0 (goals 776, 376, 0, 0)
   * - Nets routed again against release 1.1
     - none
     - 1506 (goal 1552)

The hand-off views of release 1.3 are built by ``make handoff-functional``
from the changed layout. Their timing models differ from the flat layout by
at most 26.35 ps, on a lane output, as release 1.1's, the lane skew table is
release 1.1's, and the register port's slacks moved with the changed logic
behind it (*Hand-off*, in ``doc/handoff``).

Known weaknesses
~~~~~~~~~~~~~~~~

- Design review row 48: after a core reset in mid-dump with a held commit of
  fewer ``TARGETS``, the lanes read back their last programs only on the new
  targets, so a failure on a higher target is not reported.
- The weaknesses of release 1.1 stand where the change does not reach.

Release 1.2
-----------

Release 1.2 gives the host a stop reserve that covers the drain of the blocks
in flight. The rule of release 1.1 counted the block in flight longest, the
staging slots, a full flush page, the program time and the status reads, but
not the words that up to ``N_ENGINES + 2`` blocks still send through the
lanes after the stop point, which is what a stop with two reservations leaves
when the lanes hold the engines' output. At the testbench's settings that
stop takes 6630, 7114 and 7548 cycles to its last status read at four, five
and six engines, against the 6356 cycles that the old rule gave. The rule in
*Sustenance-VDC interface*, section *Deadline monitor*, now counts those
words, the page padding and commands, a wait for a target still programming,
the time an engine waits while a lane is idle and the memory controller's
wait, and gives the conditions on ``POLL.limit``, ``TARGETS``, resets and a
commit during a dump under which it holds. At the testbench's settings it
gives 15,526 cycles at four engines, and 171,513 at 16 KB pages and 100 us.

The RTL, the scripts and the layout are release 1.1's, and ``make final``
rebuilds the release 1.1 database (digest 07a8053d89479ffb). The change was
reviewed before it landed (*Sustenance-VDC design review*, rows 32 to 40,
with row 22 closed) and is recorded in run record *Stop reserve*, with the
other draws of DRC and mutants and the figures for planning.

Testbench
~~~~~~~~~

- The ``deadline`` run gains a hold-up part. It stops a dump of blocks kept at
  4088 bytes while two engines hold reservations of abandoned blocks, with
  ``RESERVE`` by the stated rule, ends the hold-up when ``C`` reaches 0 and
  requires every presented block to be recovered from pages programmed by
  then. A second stop uses two targets a lane. It passes at four, five and six
  engines, and fails at each with ``RESERVE`` by the rule of release 1.1.
- Sign-off's fault check plants that old rule (``tests/faults/old_reserve.patch``)
  and requires the deadline run to fail; CI runs it.
- The ``lanes`` run ends with target 1 of every lane held busy until retired,
  and the ``resets`` run takes a core reset while every engine compresses.
- ``make bench-engines`` runs the deadline run at five and six engines on
  copies of the RTL.

Sign-off
~~~~~~~~

The release's sign-off is ``signoff run signoff/vdc.toml --only
lock,design,bench,gatesim,coverage,mutants,faults`` from a clean checkout at
731ff3b on the release 1.1 layout, rebuilt there by ``make final``. Every one
of its seven checks passes (verdict PARTIAL, since the layout's checks are
left out): the bench gives 12,800 bytes per 1000 cycles and ``block_cycles``
1280, coverage is 99.7% of lines and 98.4% of branches, the default mutant
draw catches 27 of 30 and 20 of 20, gate-level runs pass on both netlists, and
the planted old rule fails the deadline run. The layout's figures are release
1.1's.

The other draws ran ``--only drc,mutants`` with seeds 2 and 3. Each DRC draw
judges 105 of the die's 525 windows of 10 um, a fifth of the die, and finds
no violation. The mutant draw with seed 3 catches 27 of 30 and 18 of 20. The
draw with seed 2 catches 25 of 30, one below sign-off's bar, and 17 of 20.

Sign-off's RTL check rests some compare points on 64 random runs of 20,000
cycles: 363 of 59,859 in the release 1.1 record run, 305 of them the engines'
CRC registers and 58 the deadline monitor's. The project's own equivalence
proof compares outputs, macro pins and clock gate pins with registers free,
so it proves what the CRC registers drive at the lanes but no CRC register as
a point of its own.

Known weaknesses
~~~~~~~~~~~~~~~~

- The stop reserve is a bound for any data and holds with all eight lanes in
  service, ``POLL.limit`` above the program time and no reset after the stop
  point. It stops a dump about 9,200 cycles earlier than the old rule at four
  engines and the testbench's settings. No run measures its term for an
  engine that waits while a lane is idle, and its controller term is 0 in
  every run.
- A lane can take a configuration committed during a dump before its own
  flush of that dump (design review row 41, open). Such a configuration must
  keep ``PAGE_WORDS``, ``TARGETS`` and ``POLL``.
- The ``deadline`` run still fails at five engines on its older stop point
  with two reservations; its hold-up part reaches that stop at five engines.
- Ten surviving mutants of the draws with seeds 2 and 3 have no better test
  (``tb/README.rst``, *Mutants*).
- The weaknesses of release 1.1 stand, since its layout is unchanged.

Release 1.1
-----------

Release 1.1 gates the clock pin of every SRAM macro by the macro's own
enable: ``clk`` of each history RAM by ``ce``, and ``wclk`` and ``rclk`` of
each table and staging buffer by ``we`` and ``re``, through the project's
clock gate in each SRAM wrapper. The tree stage places each gate at its
macro's pin and hangs the macro branches nearer their taps to win back the
gate's delay. The function, the outline, the bump array, the grid, the
workload and the stated macro power are those of release 1.0, and the
testbench is unchanged. The change was reviewed before its RTL (*Sustenance-VDC
design review*, rows 27 to 31) and is recorded in run record *Gated macro
clocks*.

The whole sign-off run at commit e9c4ad7, started by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout, gave SIGNOFF PASS with
28 checks passing and every own check of the project passing in the same
run, and wrote the figures of ``runs/signoff.csv`` unchanged from the earlier
whole run of the same layout. The release run, ``signoff run
signoff/vdc.toml --release`` after ``make final`` from a second clean
checkout at e9c4ad7, gave SIGNOFF PASS with 29 checks passing, among them
the comparison of the recorded figures. Release 1.1 is commit e9c4ad7. The
pending list is empty, and the power goal of at most 141 mW is met at
124.1 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power on the workload, TT (goal of 1.1 at most 141 mW)
     - 282.8 mW, 235.0 mW of it in the macros
     - 124.1 mW, 77.6 mW of it in the macros
   * - Static drop at the bump array
     - 2.45% VDD, 2.60% VSS
     - 1.10% VDD, 1.15% VSS
   * - Worst setup slack, func SS
     - +2.0 ps
     - +1.8 ps
   * - Worst hold slack, FF
     - +6.1 ps
     - +4.8 ps
   * - Worst setup and hold at the macro clock gates' enables
     -
     - +73.3 ps at SS, +88.6 ps at FF
   * - Input rate on the workload, engine period
     - 12,800 bytes per 1000 cycles, 1280 cycles
     - 12,800 bytes per 1000 cycles, 1280 cycles
   * - core_clk skew and insertion, SS
     - 15.7 ps, 247.9 ps
     - 18.3 ps, 250.2 ps
   * - Clock-path slew, worst pin at SS
     - 43.9 ps
     - 43.4 ps
   * - Die area
     - 48,686.2 um²
     - 48,686.2 um²
   * - Synthesized and placed cells (sign-off's counts)
     - 85,706 and 95,654
     - 86,265 and 96,432
   * - Mutants caught
     - 27 of 30, 20 of 20 in control logic
     - 27 of 30, 20 of 20 in control logic
   * - Coverage, lines and branches
     - 99.7%, 98.4%
     - 99.7%, 98.4%

The hand-off views were built again from the release 1.1 layout. The timing
models agree with the flat layout as before, and read up to 26.4 ps
pessimistic on the lane outputs and 10.8 ps on the west inputs' hold
(``make handoff-compare``). The known weaknesses of release 1.0 stand, with
two more: the history RAMs and the staging write clocks come 24 to 29 ps and
10 to 16 ps ahead of their registers, short of the plan's 30 to 40 ps, and a
testbench that drives a macro's inputs from a task right after a clock edge
races the gated macro clock in Verilator.

Release 1.0
-----------

Sign-off
~~~~~~~~

The whole sign-off run at commit bed18b6, started by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout, gave SIGNOFF PASS, with every
own check of the project passing in the same run. Its figures are in
``runs/signoff.csv`` and its report lines in run record *Release 1.0*. The
release run, ``signoff run signoff/vdc.toml --release`` after ``make final``
from a second clean checkout at bed18b6, gave SIGNOFF PASS with 29 checks
passing, among them the comparison of all 18 recorded figures. Release 1.0
is commit bed18b6. The pending list is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Input rate on the workload, four engines
     - 12,800 bytes per 1000 cycles (goal at least 12,800)
   * - Engine period, start to start
     - 1280 cycles (at most 1280)
   * - Worst setup slack, func SS
     - +2.0 ps
   * - Worst hold slack, FF
     - +6.1 ps
   * - Power on the workload, TT
     - 282.8 mW, 235.0 mW of it in the macros
   * - Static drop at the bump array
     - 2.45% VDD, 2.60% VSS (at most 3%)
   * - Die area
     - 48,686.2 um² (at most 48,686.2)
   * - Synthesized cells (sign-off's count)
     - 85,706
   * - Mutants caught
     - 27 of 30, 20 of 20 in control logic
   * - Coverage, lines and branches
     - 99.7%, 98.4%

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` writes every view into ``build/handoff`` from the final
database, with a manifest of the commit and the digest of each file. Nothing
built is committed. The views and their limits are described in
``doc/handoff/README.rst``, and their use by the chip in the integration
notes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout, merged with the kit's cells
     - ``vdc.gds``
   * - Abstract with pins, obstructions and supply pins
     - ``vdc.lef``
   * - Netlists without and with physical cells
     - ``vdc.v``, ``vdc_physical.v``
   * - Timing models, func mode, one session a corner
     - ``vdc_SS.lib``, ``vdc_FF.lib``
   * - Parasitics
     - ``vdc.spef``
   * - Constraints that stand alone, func and shift at SS and FF
     - ``vdc_func_SS.sdc``, ``vdc_func_FF.sdc``, ``vdc_shift_SS.sdc``,
       ``vdc_shift_FF.sdc``
   * - Lane skew table at SS and FF
     - ``lane_skew.rst``, ``lane_skew.csv``
   * - Comparison of the timing models with the flat layout
     - ``abstract_compare.rst``, ``abstract_compare.csv``

Known weaknesses
~~~~~~~~~~~~~~~~

- The input rate meets its goal with no margin, since 12,800 is the most
  that four engines take. The request made ahead hides a controller latency
  up to about 55 cycles from request to first beat.
- The SRAM models have typical views only. Paths through them are estimates
  at SS and FF, and their Liberty charges clock energy on every edge, so
  about three quarters of the macros' 235.0 mW is the models' figure.
- The static drop holds for the bump array of the integration notes, which
  the chip's bump plan must repeat, or the analysis must be run again.
- The timing models are pessimistic by up to 25.7 ps on the lane outputs
  against their forwarded clocks and up to 13.2 ps on the register port
  inputs. The lane window is given by the lane skew table of the flat layout.
- Three mutants over all modules survive. Two are equivalent, and one
  changes only a latency that the interface leaves open (``tb/README.rst``,
  *Mutants*).

Open rows
~~~~~~~~~

Sign-off has no open row. One row of *Sustenance-VDC design review* stays
open. Row 22 concerns a stop point at which two engines hold reservations.
The ``deadline`` run reaches it and passes at four engines, as built, and at
six, but not at five. The specification's bound of 2115 cycles for the block
in flight longest holds only while no output is held, while two reservations
arise at a stop only while the lanes hold the engines' output, so the stated
reserve is not shown to cover that case.
