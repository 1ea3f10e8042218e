Flush of a dump with no data record under an fch reset, release 1.5
=================================================================

Release 1.4 (commit bf616b4) could end a dump in which no lane takes a data
record during an fch reset at the start of its flush, with no flush page on
any lane (*Sustenance-VDC design review*, row 53). *Sustenance-VDC interface*,
section *Dump end*, has a lane that is reset before the dump is done get the
flush record again and repeat its flush. The mend is in the RTL patch of the
functional change, its test in the patched testbench, and the change is built
once more by the change stage on the release 1.1 database.

The fault
---------

After a finished dump every lane shows that dump's flush done until it takes
its next record. In a dump with no data record (``ENGINES`` 0, ``DUMP_BLOCKS``
0, or ``BUDGET`` at ``RESERVE``) the distributor goes to its flush a few
core_clk cycles after the START and counts a lane as finished when its
synchronized flush done is high and either it has been seen low in this flush
or the lane shows no ``lane_ready`` (a lane whose targets are all retired takes
no slot). The fch reset's core_clk flag clears the crossbar's copy of
``lane_ready`` one cycle after it falls, and the crossbar's ``flush_sent``
counts a lane without ``lane_ready`` as sent. The lane clears its flush done at
its first fch_clk edge in reset, and that reaches the distributor through a
plain two-flop synchronizer. Where the first rising fch_clk edge after the
reset's start comes after the second core_clk edge, the stale flush done is
still high in the cycle after ``lane_ready`` falls, every lane counts as
finished, and the dump is done during the reset.

A probe of the ``resets`` run on release 1.4's RTL at four engines, with
signals of the distributor printed (not committed), showed it at one reset:
the START's toggle reached the core 6.3 ns after ``reg_req`` rose, the
distributor was flushing 2.1 ns later, the reset began 9.5 ns after the
request, 0.15 ns after a rising fch_clk edge, the flag fell at the second
core_clk edge after it, the lanes cleared their flush done 1.1 ns after the
reset began, and the distributor went to done in the cycle before its
synchronized flush done fell. Of 61 resets swept from 5 to 20 ns after the
request in steps of 0.25 ns at any phase, only that one ended the dump; from
17 ns on, resets that began between a rising fch_clk edge and the pins'
sample failed the run with ``ADDR cycle out of sequence`` on every lane, since
the lanes were then in the setup of their flush page and the channel model
takes such a sample as the lane's after the reset.

The mend
--------

A lane without ``lane_ready`` counts as finished only while the fch reset's
core_clk flag is high and has not fallen during the flush; after an fch reset
in the flush a lane's flush counts only once its flush done has been seen low
and high again. The flag stays low for at least the reset's 8 fch_clk cycles,
longer than the synchronized flush done takes to fall, so a flush that begins
after a reset never sees a stale flush done. The distributor gains one
register and the flag as an input. The other levels that cross from the lanes
and are read beside the lanes' reset flag were read in the RTL: the
crossbar's copies of ``lane_ready`` are cleared by the flag itself, its read
pointers and lost-record toggles are kept through the reset and taken two
core_clk cycles after the flag falls, and the register file's
acknowledgements and status snapshots are taken in mgmt_clk, whose first edge
after the flag comes long after the lanes have cleared them. None needed a
change.

The test
--------

The patched testbench's ``resets`` run gains 30 dumps with no data record
(*Top-level testbench*, section *Fch resets at the start of a dump with no
data*). The testbench's fch_clk and mgmt_clk periods are in the ratio 1 to 8,
so resets placed at a delay after ``reg_req`` and aligned to a falling fch_clk
edge, as the other resets of the run are, all fall on one phase of fch_clk.
Two first versions never ended a dump on release 1.4's RTL at four engines:
25 resets from 18 to 30 ns after the request at any phase (after the lanes
had taken the flush record; the second of them stopped the run with ``ADDR
cycle out of sequence`` on every lane), and 49 resets from 6 to 30 ns
aligned to a falling fch_clk edge. The resets of the test therefore begin
0.1 ns after a rising fch_clk edge. A version with seven points, 6.95 to
14.45 ns after the request, failed on release 1.4's RTL at every engine count
and passed on the mended RTL at three, four and six engines, but at five
engines the mended RTL's run stopped at both 14.45 ns points with ``program
setup on target 1 before the page on target 0 was confirmed`` on every lane:
the lanes had sent their flush page's setup at 14.35 ns, and the channel model
took the command, sampled after the reset began, as the lane's after the
reset. The test now takes five points, 6.95 to 11.95 ns after the request,
each kind of dump twice; the core_clk phase moves from dump to dump.

The ``resets`` run alone at 0ae2ee6's testbench (``scripts/run_bench.py
--engines N resets``):

::

  release 1.4's RTL   fails: a dump with no flush page at 8, 7, 4 and 6 of the 30 resets at 3, 4, 5, 6 engines,
                      each with "flush pages on lane 0 when STATE first read 3: expected 0xc, seen 0xb"
                      and the same on the other seven lanes
  mended RTL          passes: 30 of 30 at 3, 4, 5 and 6 engines, 209 to 219 us simulated, 60 to 68 s

``make bench-engines BENCH_ENGINES=N THREADS=1``, one invocation for each
engine count side by side, each with a build folder of its own, at 0ae2ee6:

::

  release RTL and testbench                     12 of 12 pass at 3, 4, 5, 6 engines
  patched RTL and testbench                     12 of 12 pass at 3, 4, 5, 6 engines
  patched testbench, release RTL, regs          fails at 3, 4, 5, 6 engines, as required
  patched testbench, release 1.3's RTL          regs and resets fail at 3, 4, 5, 6 engines, as required
  patched testbench, release 1.3 with the race  resets fails at 3, 4, 5, 6 engines, as required
  patched testbench, release 1.4's RTL, resets  fails at 3, 4, 5, 6 engines, as required

Each invocation exited 0. At aef526b's testbench the same target had failed at
five engines only, on the mended RTL's ``resets`` run (above).

The change stage
----------------

``make functional-eco THREADS=6`` at aef526b, on the release 1.1 final
database 07a8053d89479ffb. The patched RTL synthesizes to 87,273 cells and
19,027 registers; the cone report counts 381 changed endpoints, 337 new
registers (the distributor's one more than at release 1.4), 2,819 new gates
and the 6 spliced flags with their 6 inverters. The stage ended at setup
+1.3 ps and hold +6.2 ps, with 107 buffers for slew and load before routing
and one new gate sized on the routed database. Its own slew report listed
three pins over 320 ps at SS, all on one net: the new flop
``g_lane[7].u_lane.u_cfg_sync.fill[0]`` (SDFHx1), placed by its scan link
among lane 6's flops, drives ``eco__125932_/A`` (332.8 ps) far away and its
scan successor. The flow check does not read that report, and the first
layout's record run left the electrical check out; a release run on that
layout (stopped, with the whole run beside it ended by the kernel's
out-of-memory killer while four testbench builds ran too) failed it on
``eco__125932_/A`` at 327.1 ps, 7.1 ps over, in func and in shift at SS.

The stage now repairs slew and load on the routed database as well, against
the extracted wires with every start cell and net held
(``CHANGE_ROUTED_SLEW_MARGIN`` 5%), places what the repair adds on the fill
nearest the place that the repair chose, and then sizes the new gates for
setup if the slack is short. ``make functional-eco THREADS=8`` at ef06352:

::

  eco_function: start, setup 1.6 ps, hold 6.2 ps
  eco_function: 3168 cells added, 381 pins connected to new logic
  eco_function: 849 gates of the old cones removed
  eco_function: 55 buffers for the new loads of old nets
  eco_function: 103 buffers for the loads of new nets of high fanout
  eco_function: 311 buffers for new loads far from their old driver
  eco_function: scan u_dist.lanes_reset_seen$_DFFE_PP_ between u_xbar.g_pipe[1].up_data[49]$_DFF_P_ and u_xbar.g_pipe[1].up_data[121]$_DFF_P_, 3.2 um of links
  eco_function: 343 new flops stitched into the chains
  eco_function: repair round 1, 107 buffers for slew and load
  eco_function: repair round 2, 0 buffers for slew and load
  eco_function: 3251 new gates sized for setup, 107 buffers for slew and load
  eco_function: 6563 nets routed again
  eco_function: routed once, setup -4.9 ps
  eco_function: 1 buffers for slew and load and 1 new gates sized on the routed database, 5 nets routed again
  eco_function: routed, setup 0.8 ps, hold 6.2 ps

The stage's slew and load report is empty. The change database has digest
95597100811e3806 and the final database d10ffb6a0c1ebda4.
``scripts/frozen_except.py`` wrote the same frozen exceptions from the stage's
report: 343 registers added and 849 gates removed, nothing resized or moved.
The goals follow from the patch's 3168 cells and the scan step's estimate of
674 delay cells: at most 7684 cells added, 3168 removed and 15,368 nets routed
again.

Own checks of the layout
------------------------

On the layout of ef06352, in the working tree:

::

  check_flow: PASS ... setup_slack_ps func slow 1.04, hold_slack_ps func fast 6.2, hold_slack_ps shift fast 6.2 ...
  check-chains: all passed (19011 scan flops on 16 chains, none ending on a synchronizer's first stage)
  check_clocks: all 14 figures within their limits (core_clk skew 15.9 ps, insertion 251.1 ps at SS; west ports 1.3 ps;
                lane register spread 13.8 ps, insertion to the forwarded-clock pins 335.8 ps, forwarded spread 21.2 ps)
  lane_skew: every pin within +-40 ps of its forwarded clock (the table within 0.2 ps of release 1.1's)
  check_slvt: 5511 SLVT of 99328 cells, 5.55% against 25%
  check_clock_slew: every clock pin within its clock-path limit, 125724 pins judged (worst 44.20 ps, core_clk_east/A, SS)
  gate enables: setup +73.3 ps (func, SS), hold +87.7 ps (func, FF)
  scan links: slow worst hold 22.91 ps, fast worst hold 8.10 ps
  equivalence of build/flow/functional/final/vdc.v: exit 0 after 28 s
  SCAN PASS: 16 chains flushed
  XCHECK PASS

The chains hold 1301, 1301, 1302, 1301, 1307, 1302, 1303, 1301, 1395, 1320
and 1302 flops (0 to 10, core_clk), 1073, 1066 and 1079 (11 to 13, fch_clk)
and 682 and 676 (14 and 15, mgmt_clk).

Sign-off runs
-------------

On the first layout (aef526b), ``signoff run signoff/vdc_eco.toml --only
size,placement,routing,power,slack,exceptions --record -j 5`` in a clean
clone at cec1510 passed all six and wrote the record of 6f093eb. A whole run
and a release run started at 606f6fb were stopped after two minutes for the
testbench change of 0ae2ee6. Started again at 0ae2ee6, the whole run was
ended by the kernel's out-of-memory killer 5 minutes in (its sign-off process
at 10 GB, beside the release run and four testbench builds), and the release
run, which had reached the electrical failure above, was stopped once the
layout had to change.

On the layout of ef06352, ``signoff run signoff/vdc_eco.toml --only
size,placement,routing,power,slack,electrical --record -j 5`` in a clean
clone at ef06352 passed all six (electrical 13 of 13) and wrote the record of
4894f24: setup +1.789 ps and hold +4.824 ps over every mode and corner,
124.77 mW, 87,241 synthesized cells, 14,771.8 um2 of cells and 933,975 um of
wire; the exception figures stand from the first layout's run, since the
change adds no exception.

``signoff run signoff/vdc_eco.toml --record -j 6`` in one clean clone and
``signoff run signoff/vdc_eco.toml --release -j 5`` in another, both at
4894f24 with a build folder holding the layout of ef06352, ran side by side
from 13:57 and ended at about 15:47. The release run compared its figures
with the ``vdc_eco`` rows of ``runs/signoff.csv`` at 4894f24, and the whole
run renewed them at f303560 with only ``timed_endpoints`` new (81,508 for
81,504):

::

  whole run:   PASS  equiv        6 of 6 items passed, 363 s
               PASS  frozen       7 of 7 items passed, 434 s
               PASS  crossings    12 of 12 items passed, 487 s
               PASS  coverage     3 of 3 items passed, 1848 s     (99.70% lines, 98.66% branches)
               PASS  bench        17 of 17 items passed, 2052 s
               PASS  electrical   13 of 13 items passed, 2290 s
               PASS  ir           2 of 2 items passed, 3401 s     (1.39% VDD, 1.33% VSS)
               PASS  gatesim      24 of 24 items passed, 3784 s
               PASS  drc          3 of 3 items passed, 4033 s
               PASS  mutants      2 of 2 items passed, 4636 s     (28 of 30, 20 of 20)
               PASS  goals        9 of 9 items passed, 0 s
               PASS  faults       4 of 4 items passed, 825 s
               N/A   record       16 figures were written to runs/signoff.csv, not compared
               figures: ... cell_area_um2=14772 wire_length_um=9.3397e+05 power_mw=124.77 period_ns=0.6896 setup_slack_ns=0.001789 hold_slack_ns=0.004824 timed_endpoints=81508 ...
               SIGNOFF PASS vdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  release run: PASS  record       18 of 18 items passed, 0 s
               SIGNOFF PASS vdc_eco: 31 passed; not applicable: antenna, rebuilt, levels

The goals: 3745 cells added (at most 7684), 849 removed (at most 3168), none
resized or moved, 8864 nets routed again (at most 15,368), 124.77 mW (at most
141), 77.6 mW of it in the macros. The four faults are caught: release 1.4's
RTL fails the ``resets`` run, release 1.3's RTL the ``resets`` run, the
release 1.1 stop reserve rule the ``deadline`` run, and the release RTL the
``regs`` run with ``cfg_commit``. The mutant survivors are ``rec_tokens[52]``
stuck at 1 and ``age[4]`` inverted, both in engine 0, as at release 1.4.
Release 1.5 is commit f303560.

Hand-off views
--------------

``make handoff-functional THREADS=2`` at 4894f24, with only documents
uncommitted, on the layout of ef06352 (final database d10ffb6a0c1ebda4): 15
views written and checked, the four hand-off SDCs read clean and written back
unchanged, and the timing models within 26.38 ps of the flat layout, on
``fch_dq[36]`` (setup at SS), against 26.35 ps at release 1.1. The target
first stopped because ``doc/handoff/lane_skew.csv`` was release 1.1's table;
``make handoff-lanes-functional`` (new) writes the changed layout's table
there, which differs from release 1.1's by at most 0.2 ps and is the same on
both layouts of this change.

CI rehearsal
------------

``env -u HOME bash .ci/run`` on a clean clone of ef06352 (at ``/work``, so that
sign-off's lock check finds its limits) ended with ``ci: every check passed``
after 3792 s, from 13:41 to 14:45, beside the record run above until 13:56, the
hand-off views until 14:08 and the whole and release runs from 13:57. It
rebuilt the release 1.1 final database to 07a8053d89479ffb and the functional
change to the same change and final databases as the working tree
(95597100811e3806, d10ffb6a0c1ebda4), the change's flow check passing at
setup +1.04 ps in func at SS; the equivalence proof of the change took 26 s.
The planted faults ran from 14:13: release 1.1's one in 527 s and the
functional change's four (release 1.4's RTL among them) in 1864 s. The later
commits change only the sign-off record and documents.

What was not run
----------------

- ``make signoff-functional`` as one target: its own checks and the sign-off
  runs above were run one by one.
- ``make bench-engines`` ran as four invocations side by side, one for each
  engine count, not as one serial target.
- The hand-off views of release 1.4, which were never built.
