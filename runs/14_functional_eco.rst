Configuration commit, a functional change on the release 1.1 layout
===================================================================

Design review row 41 was found by a testbench probe at release 1.2. A lane
took a configuration that was committed during a dump as soon as it was idle
with no record of the dump, so a lane that had not yet written a record of
the running dump wrote the rest of it from the new ``PAGE_BASE``, or in a new
``PAGE_WORDS`` and ``TARGETS``, where recovery of that dump does not look.
Release 1.2 only restricted the host. Release 1.3 fixes it in the RTL, as a
functional change on the signed-off layout of release 1.1, whose RTL, scripts
and database stay as they are.

The case
--------

The register file sent the core part and the lane part of a commit at the
same time. The core took its part only while no dump ran, but each lane took
its part whenever it was idle and had no record of a dump since its last
flush. At the commit that waits at a stop point every lane had already
flushed, and at five and six engines five lanes had no record yet at the
first commit during a dump, so both wrote the dump's remaining pages from the
new page base. The release testbench's channel models allowed this, because
they reloaded the page index at any program setup after a commit.

The fix
-------

The smallest change that needs no state in the lane is a change of order in
the register file and one more condition in the core. The register file sends
a commit's lane part only once the core has acknowledged its core part, and
the core takes a core part only while no dump runs. A level ``lanes_current``,
set once the core has taken the latest commit and every lane has taken its
lane part, is synchronized into the core, which starts a dump only while it is
high and keeps a START until then. The core alone decides whether a dump
starts from the old configuration or the new one, and the lanes never see a
later commit before the running dump is done. After an fch reset the register
file sends the lanes their last bundle again, so a lane reset in mid-dump goes
on in the dump's own configuration. The interface (*Sustenance-VDC
interface*, section *Configuration*) was written before the RTL, and the sixth
review worked the change from the interface, the plan and the patch (*Sustenance-VDC
design review*, rows 42 to 48). Two of its findings changed the patch: a mgmt
reset followed by an fch reset in one dump hung it, and ``COMMIT`` could read
bit 2 without bit 1 after a core reset.

The patch and its size
----------------------

``eco/rtl.patch`` changes ``vdc_regs.sv``, ``vdc_dist.sv`` and ``vdc.sv``. Its
synthesis with the release script gives 86,318 cells and 18,690 registers,
against 86,297 and 18,684 for the release RTL. The new registers are
``u_regs.lane_valid``, ``u_regs.lane_again``, ``u_regs.lanes_current``,
``u_dist.start_held`` and the two stages of ``u_dist.u_lanes_sync``.

``scripts/eco_cones.py`` compares the two synthesized netlists. Every
register output, macro output and input port takes the same pseudo-random
value in both, over 65,536 patterns at eight densities of ones, and every
gate is evaluated from its Liberty function. 207 registers change their next
state: the 113 bits of the core's held configuration (``arm`` among them)
and ``cfg_seen``, ``fresh``, ``has_config`` and ``dump_start`` behind the new
start condition, the 85 bits of the lane bundle and ``cfg_lane_tgl``,
``lane_dirty``, ``lane_sent`` and ``lanes_loaded`` behind the new send
condition, and ``rdata_q[2]`` (COMMIT bit 2). Their new fan-in cones are copied
down to nets of the release netlist of equal structure that the final database
still drives with the same function. That gives 370 gates and the 6 registers,
376 cells, the estimate from which the frozen goals were set: at most one
buffer for each (752 added), no more old gates removed than new ones (376), no
start cell resized or moved, and four rerouted nets for each (1504).

The stage
---------

``flow/eco_function.tcl`` (``make functional-eco``) opens the release 1.1
final database with its parasitics and applies the patch: new cells and nets,
the changed registers' D pins moved to the new cones, and the gates of the old
cones that then drive nothing removed (311). Old nets with less than 60 ps of
setup slack give their new loads a buffer of their own (18), and new nets of
high fanout get one level of buffers for each 16 loads (36, for the enables of
the 113 configuration bits and of the 85 bundle bits). Each new cell goes onto
the nearest run of fill wide enough for it, and the fill that it leaves at
either end is filled again in its own threshold, so that no start cell moves.
Only the nets whose pins changed are routed again (1046), with incremental
global routing and detailed routing on the routed database.

::

  eco_function: start, setup 1.6 ps, hold 6.2 ps
  eco_function: 376 cells added, 207 pins connected to new logic
  eco_function: 311 gates of the old cones removed
  eco_function: 18 old nets give their new loads a buffer
  eco_function: 36 buffers for the loads of new nets of high fanout
  eco_function: 1719 fill cells replaced by 234 and the new cells
  eco_function: 1046 nets routed again
  eco_function: routed, setup 1.5 ps, hold 6.2 ps

Three attempts failed before this one, each on a check that was then kept.
The first, without the buffers, missed setup by 16 ps, on the take enable of
the core's configuration (116 loads behind an OR2 and an INV) and on an old
path from ``u_dist.dump_blocks`` whose inverter had taken new loads. The
second took an old net whose polarity timing repair had turned (an inverter
pair moved ahead of ``_092905_``), so nine registers differed; the
equivalence proof ended with no answer after 772 s, and a simulation of both
netlists over the same patterns named the nine. The cone copy now checks each
old net's function in the layout netlist too. The third left the supply pins
of 222 fill pieces unconnected, which the flow check found (444 pins).

The release 1.1 database rebuilt from a clean checkout at f60f576 has its
digest of release 1.1 (07a8053d89479ffb), and the change made there gives the
same change and final databases as in the working build, so both stages
repeat exactly with 8 threads.

Equivalence and own checks
--------------------------

``make equiv-functional`` proves the final netlist of release 1.3 equal to the
patched RTL (exit 0 after 36 to 65 s, with the patched synthesis' stages as
hints). The own checks of the changed layout, each in its ``-functional``
target over the final files of release 1.3:

::

  check_flow: PASS macros 32, illegal_macros 0, unconnected_supply_pins 0, ... unrouted_nets 0,
    setup_slack_ps func fast 12.38, hold_slack_ps func fast 6.21
  check_clocks: all 14 figures within their limits (core_clk skew 18.2 ps, insertion 250.7 ps at SS)
  lane_skew: every pin within +-40 ps of its forwarded clock (the table equal to doc/handoff/lane_skew.csv)
  check_slvt: 5246 SLVT of 96551 cells, 5.43% against 25%
  check_clock_slew: every clock pin within its clock-path limit, 123702 pins judged
  setup at the gate enables, func slow, 48 gates: 73.3 ps; hold, func fast: 88.5 ps
  SCAN PASS: 16 chains flushed
  xcheck: 63700 samples of mc_req_valid, mc_rd_ready, fch_ctl, fch_fwd and reg_ack and of 48 macro
    clock pins, 0 unknown values

Scan of the new registers
-------------------------

Up to commit 1ce24f3 the six new registers were plain flops on no chain, and
the chain check counted only scan flops, so it passed. The check now counts
every flop and lets only the 16 with an asynchronous set and reset, which have
no scan twin, stay off the chains. On the final layout of 1ce24f3 it fails
(``scripts/check_floorplan.py --chains-only`` with the release chains):

::

  pass  every scan flop on exactly one chain (18668 of 18668)
  FAIL  every flop on a chain but the 16 with asynchronous set and reset (18690 flops,
        6 plain flops off the chains: u_dist.start_held$_DFFE_PP_, u_dist.u_lanes_sync.sync_stage[0]$_DFF_P_, ...)

The check's self-test plants a plain flop in the placed layout and requires
the same failure. The change stage now creates each new register as the scan
twin of its synthesized cell (SDFHx1 for DFFHQNx1), places it on fill as
before, and splits the nearest chain link whose two flops share the new flop's
clock net, so that the shift path keeps the skew of the link it splits and no
chain's end changes. Only the split links and the scan enable leaves gain a
pin, and those nets are routed again with the rest. The stage writes the new
chain list, which the chain check, scan shift and the hand-off netlist use.

::

  eco_function: scan u_dist.start_held$_DFFE_PP_ between u_dist.stat_core[0]$_DFFE_PP_ and u_dist.stat_core[187]$_DFFE_PP_, 1.0 um of links
  eco_function: scan u_dist.u_lanes_sync.sync_stage[0]$_DFF_P_ between u_dist.stat_core[59]$_DFFE_PP_ and u_dist.stat_core[60]$_DFFE_PP_, 0.8 um of links
  eco_function: scan u_dist.u_lanes_sync.sync_stage[1]$_DFF_P_ between u_dist.stat_core[60]$_DFFE_PP_ and u_dist.chunks_lost[26]$_DFF_P_, 0.5 um of links
  eco_function: scan u_regs.lane_again$_DFFE_PP_ between u_regs.lane_snap[284]$_DFFE_PP_ and u_regs.lane_snap[177]$_DFFE_PP_, 3.2 um of links
  eco_function: scan u_regs.lane_valid$_DFFE_PP_ between u_regs.lane_snap[265]$_DFFE_PP_ and u_regs.lane_snap[185]$_DFFE_PP_, 4.5 um of links
  eco_function: scan u_regs.lanes_current$_DFFE_PP_ between u_regs.lane_snap[178]$_DFFE_PP_ and u_regs.lane_snap[212]$_DFFE_PP_, 3.1 um of links
  eco_function: 1056 nets routed again
  eco_function: routed, setup 0.4 ps, hold 6.4 ps

Before the run the step was estimated at no new cell, two changed nets for
each flop, and at most two delay cells for each should a link miss shift
hold, 12 cells in all. With the patch's 376 that gives 388, from which the
frozen goals were set by the same rules as before: at most 776 cells added,
376 removed, none resized or moved, and 1552 nets routed again. No delay
cell was needed.

The three core_clk flops went to chain 4 and the three mgmt_clk flops to
chains 14 (two) and 15 (one), so the synchronizer's first stage sits inside
chain 4 and no chain mixes clocks. The chain lengths are now:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.1
     - Release 1.3
   * - 0, 1, 3, 5, 7, 9
     - core_clk
     - 1301 each
     - 1301 each
   * - 2, 6, 8, 10
     - core_clk
     - 1302 each
     - 1302 each
   * - 4
     - core_clk
     - 1302
     - 1305
   * - 11 to 13
     - fch_clk
     - 1000 each
     - 1000 each
   * - 14, 15
     - mgmt_clk
     - 676, 676
     - 678, 677

``make scan-sim-functional`` shifts every chain of the final netlist with the
new list (``SCAN PASS: 16 chains flushed``, no flop wrong), ``make
check-flow-functional`` now also runs the chain check (``check-chains: all
passed``, 18,674 scan flops of 18,690), and ``make scan-links-functional``
times the six new flops' scan inputs and those of the flops after them in
shift mode, one corner a session:

::

  slow worst setup 9840.13 ps hold 41.26 ps
  fast worst setup 9902.70 ps hold 15.55 ps

The equivalence proof of the final netlist against the patched RTL still
passes with ``scan_en`` held at 0 (exit 0 after 60 s).

Sign-off
--------

The whole run, ``signoff run signoff/vdc_eco.toml --record -j 6`` on the
layout built by ``make final functional-eco`` from a clean checkout at
f60f576, found two faults of the stage that the project's own checks had not
seen:

::

  FAIL  electrical   12 of 13 items passed, 3294 s
        fail port_buffers: 12 ports meet logic with no buffer or pad between: reg_addr[0], reg_addr[1], ...
  FAIL  parasitics   0 of 3 items passed, 3300 s
        fail SS: 5 of 99376 loaded nets have no or partial parasitics (unrouted or open?):
          clknet_leaf_7_core_clk_tap_c1s_clock, eco_net_016403_, eco_net_016404_, eco_net_051639_, eco_net_064869_

The copied cones took the register port's inputs at the port itself, ahead
of the port buffers, and the two new synchronizer stages were created with
bare bus brackets in their names, so the extraction could not join their pins
to their nets (every net of the five touches them). The stage now takes an
input port's net behind its buffer and escapes the brackets as in the rest of
the database (commit 1ce24f3). Its worst setup slack at the stage moved from
1.6 to 0.5 ps.

In the same whole run lock, size, structure, design, placement, crossings,
frozen (ports, pins, pin order, outline, placement and clock tree, with the
311 removed gates and 6 added registers excepted), grid, LVS, bench, slack
(42 items), corners, equiv and coverage passed; antenna and rebuilt have
nothing to judge. LVS had failed at the commit before (an n-well cut off its
taps by the gaps of the removed gates, fixed by the fill of commit f60f576).

On the fixed layout (commit 1ce24f3), ``signoff run signoff/vdc_eco.toml
--only lock,frozen,lvs,parasitics,electrical,slack -j 4`` passed all six
checks in 1121 s:

::

  PASS  frozen       7 of 7 items passed, 448 s
  PASS  lvs          7 of 7 items passed, 526 s
  PASS  electrical   13 of 13 items passed, 1102 s
  PASS  parasitics   3 of 3 items passed, 1106 s
  PASS  slack        42 of 42 items passed, 1110 s
  figures: period_ns=0.6896 setup_slack_ns=0.001772 hold_slack_ns=0.004986
  SIGNOFF PARTIAL vdc_eco (not signed off): 6 passed

The flow check and the equivalence proof passed on it too (``check_flow:
PASS``, setup 0.85 ps at SS and hold 6.32 ps at FF in the flow's own timing;
equivalence exit 0 after 42 s).

The whole run of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final layout, with the new flops on scan (stage of commit a3fb417), was
built by ``make signoff-functional THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record`` from a clean checkout at 4e54e61, on a copy of the
release 1.1 build without its functional folder, so the patched synthesis,
the cone copy, the change, the final stage and the GDS were made afresh. The
release 1.1 stages were up to date by content, with the final database's
digest 07a8053d89479ffb. The change and final databases came out equal to
those of the working build (sha256 4ef8dde5b0d72008 and e875af35703f265f).
The target's own checks passed: the flow check with the chain check, the
clock, lane skew, SLVT and clock-slew checks, the equivalence proof (exit 0
after 39 s), scan shift through all 16 chains, the scan links and the
four-state reset check. The sign-off step of the target was then started by
hand with the same arguments, ``signoff run signoff/vdc_eco.toml -j 5 --out
build/signoff/functional --record``, while the last two own checks ran beside
it, and the target's own sign-off step was not run. It gave SIGNOFF PASS in
2 h 10 min:

::

  PASS  frozen       7 of 7 items passed, 633 s
  PASS  lvs          7 of 7 items passed, 933 s
  PASS  bench        17 of 17 items passed, 1548 s
  PASS  slack        42 of 42 items passed, 3506 s
  PASS  power        5 of 5 items passed, 3508 s
  PASS  ir           2 of 2 items passed, 4501 s
  PASS  gatesim      24 of 24 items passed, 5186 s
  PASS  drc          3 of 3 items passed, 5922 s
  PASS  mutants      2 of 2 items passed, 6678 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=124.12 period_ns=0.6896 setup_slack_ns=0.001772 hold_slack_ns=0.00499 ...
  SIGNOFF PASS vdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen table holds every kept item against the release 1.1 final DEF:

::

  pass ports : 0 changes
  pass pins : 0 changes
  pass pin_order : 0 changes
  pass outline : 0 changes
  pass placement : 0 changes          (note: frozen.except allows 311 changes)
  pass clock_tree : 0 changes         (note: frozen.except allows 6 changes)
  pass listed : 0 frozen.except names that match no change

and the goals on the change's size:

::

  pass cells_added : 430 (at most 776)
  pass cells_removed : 311 (at most 376)
  pass cells_resized : 0 (at most 0)
  pass cells_moved : 0 (at most 0)
  pass nets_rerouted : 1506 (at most 1552)

Sign-off counts 1506 nets routed again where the stage counts 1056, because
it also counts the neighbours whose wires the detailed router moved. That is
two more than the goal of 1504 that the patch alone gave, so the goal set
from the estimate with the scan step is the one that holds it. The two
planted faults fail the bench as they must (``old_reserve`` in the deadline
run, ``release_rtl`` in the regs run with ``cfg_commit``), and the default
mutant draw on the patched RTL and testbench catches 28 of 30 and 20 of 20.
The run's 16 figures are the ``vdc_eco`` rows of ``runs/signoff.csv``
(commit 01a8197).

The release run
~~~~~~~~~~~~~~~

With the record committed, ``signoff run signoff/vdc_eco.toml --release -j 5
--out build/signoff/functional-release`` was run in the same clean checkout,
brought to 01a8197 (only the record and documents had changed, and ``make
functional-eco`` found every stage up to date). It gave SIGNOFF PASS with 31
checks in 2 h 28 min, the frozen table and every goal as in the whole run,
and the record check found all 16 figures equal to ``runs/signoff.csv``:

::

  PASS  frozen       7 of 7 items passed, 661 s
  PASS  lvs          7 of 7 items passed, 1450 s
  PASS  bench        17 of 17 items passed, 2435 s
  PASS  slack        42 of 42 items passed, 3011 s
  PASS  power        5 of 5 items passed, 3897 s
  PASS  ir           2 of 2 items passed, 4495 s
  PASS  gatesim      24 of 24 items passed, 6051 s
  PASS  drc          3 of 3 items passed, 7012 s
  PASS  mutants      2 of 2 items passed, 7595 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       2 of 2 items passed, 1208 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=124.12 period_ns=0.6896 setup_slack_ns=0.001772 hold_slack_ns=0.00499 ...
  SIGNOFF PASS vdc_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.3 is commit 01a8197.

Hand-off views
--------------

``make handoff-functional THREADS=4`` built the 15 views of release 1.3 from
the final database e875af35703f265f in 39 minutes, and compared the timing
models with the flat layout:

::

  handoff_check_sdc: build/flow/functional/handoff/vdc_func_SS.sdc: 1574 commands, read clean,
    written back unchanged, 72 slacks equal to the original's, 8 unconstrained endpoints
  handoff_compare: 1684 port checks compared, largest difference 26.35 ps
  handoff_views: 15 views, 517 ports in the LEF and every model

Against release 1.1's views, the lane outputs' flat slacks and the lane skew
table are unchanged, the LEF differs only in its obstructions, and the
register port's slacks moved with the logic that the change rebuilt behind
it (by up to 197 ps, in ``reg_ack`` setup at SS, which keeps 5.4 ns). Every other port moved by less than 1 ps, since the port budgets
count from the mean clock arrival, which the six new flops move slightly.

CI time
-------

``.ci/run`` now runs the two configurations' testbench checks and the flow
lane side by side, each at a pinned thread count, and the planted faults after
them. It was measured alone, from a clean clone at dffdd35 with an empty
``HOME`` (``time bash .ci/run``), and passed in 72 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - From
     - To
     - Minutes
   * - model tests
     - 1
     - 11:25:35
     - 11:26:35
     - 1.0
   * - release 1.3 lock, design, bench
     - 3 jobs
     - 11:26:36
     - 11:35:05
     - 8.5
   * - release 1.1 lock, design, bench, mutants
     - 5 jobs
     - 11:26:36
     - 11:57:59
     - 31.4
   * - coverage
     - 5
     - 11:57:59
     - 12:03:28
     - 5.5
   * - flow to GDS, release 1.3 change, flow and chain checks
     - 8, checks four at once at 2
     - 11:26:36
     - 11:56:37
     - 30.0
   * - early sign-off on the placed layout
     - 8 jobs
     - 11:56:37
     - 12:04:54
     - 8.3
   * - proofs, scan and reset simulations, self-test, clock checks
     - 8, clock checks four at once at 2
     - 12:04:54
     - 12:17:56
     - 13.0
   * - planted faults of both configurations, side by side
     - 4 jobs each
     - 12:17:56
     - 12:37:34
     - 19.6

The flow step rebuilt the release 1.1 database from the sources to its digest
(``ci: release 1.1 final database digest 07a8053d89479ffb``). The flow lane
(51 minutes) and the faults (20 minutes, most of it in copying the project
and building the bench twice) set the time, so the aim of 30 minutes is not
met. A first run at e97cb4e, with the timer sessions one after another, took
about 29 minutes of its flow step to the end of the release flow check, and
was stopped after 30 minutes, in the release 1.3 flow check, for the change
above.

Before and after
----------------

Release 1.1 is its whole sign-off run at e9c4ad7 and its own checks (run
record *Gated macro clocks*, with its worst paths in *Release 1.1 timing
paths*). Release 1.3 is the whole run above on the layout of a3fb417 and the
own checks of the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Synthesized cells (the release script; sign-off's count)
     - 86,297 (86,265)
     - 86,318 (86,286)
   * - Cells in the final database, without fill
     - 95,322
     - 95,441 (430 added, 311 removed)
   * - Setup, func, SS, TT and FF
     - +1.8, +9.0, +12.3 ps
     - +1.8, +9.0, +12.3 ps
   * - Hold, func, SS, TT and FF
     - +8.0, +13.3, +4.8 ps
     - +8.0, +13.3, +5.0 ps
   * - Setup, shift, SS, TT and FF
     - +160.6, +311.9, +394.0 ps
     - +153.9, +307.6, +390.9 ps
   * - Hold, shift, SS, TT and FF
     - +23.3, +13.3, +4.8 ps
     - +23.3, +13.3, +5.0 ps
   * - Power on the workload, TT
     - 124.1 mW, 77.6 mW of it in the macros
     - 124.1 mW, 77.6 mW of it in the macros
   * - Static drop, VDD and VSS
     - 1.10%, 1.15%
     - 1.10% (7.72 mV), 1.15% (8.08 mV)
   * - DRC, default draw
     - 105 of 525 windows, no violation
     - 105 of 525 windows, no violation (77,475 markers of the 16 rules
       that stock blocks break, not judged)
   * - Gate-level simulation, synthesized and final netlists
     - every run from three random starts and from all ones
     - every run from three random starts and from all ones, the regs
       run with ``cfg_commit``
   * - Scan chains (flops)
     - 11 on core_clk (1301 or 1302), 3 on fch_clk (1000), 2 on mgmt_clk
       (676)
     - the same, with chain 4 at 1305 and chains 14 and 15 at 678 and 677
   * - core_clk skew and insertion, SS
     - 18.3 ps, 250.2 ps
     - 18.2 ps, 250.6 ps
   * - fch_clk lane spread, insertion to forwarded-clock pins, forwarded
       spread, SS
     - 8.8 ps, 335.5 ps, 21.1 ps
     - 8.8 ps, 335.5 ps, 21.1 ps
   * - Lane data and control pins against their forwarded clock
     - every pin within 40 ps
     - the same table
   * - Clock-path slew, worst, SS
     - 43.4 ps
     - 44.1 ps (within 50 ps on 123,702 pins)
   * - SLVT share
     - 5.39%
     - 5.43%
   * - Gate enables, setup SS and hold FF
     - +73.3 ps, +88.6 ps
     - +73.3 ps, +88.4 ps
   * - Router markers, LVS
     - 0, pass
     - 0, pass
   * - Mutants, default draw
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20 (patched RTL and testbench)

What was not checked
--------------------

- DRC was judged on the default draw of 105 of the die's 525 windows only;
  no other draw was run on the changed layout.
- Scan is checked by flushing every chain in simulation (``make
  scan-sim-functional``) and by timing the split links; no test pattern set
  was generated for the new flops.
- The target's own sign-off step was replaced by the same command started by
  hand, as described above, so that it could begin while the last two own
  checks ran.
- A lane's read-back after a core reset with a held commit of fewer
  ``TARGETS`` (design review row 48) stays open under the interface's rule
  for the host.
- The SRAM views are typical only, so paths through the macros and their
  power are estimates, as in release 1.1.
