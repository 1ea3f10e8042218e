Reset faults of release 1.3, a functional change on the release 1.1 layout
==========================================================================

Four faults of release 1.3 broke rules of the interface on legal input
(*Sustenance-VDC design review*, rows 48 to 51). Each is mended in the RTL
patch of the functional change, each has a testbench test that fails on
release 1.3 and passes on the mended RTL at three to six engines, and the
change is built once, for all four, by the change stage on the release 1.1
database, as release 1.3 was.

The faults and their mends
--------------------------

A mgmt reset cleared what the register file had sent, and ``lanes_current``,
which a later fch reset clears, rose again only when the core took a commit
that the register file had sent since. After a mgmt reset and then a lane
reset, a configuration that the core and every lane had held could therefore
start no dump. The register file now keeps, through a mgmt reset, that the
core and every lane held the latest commit (cleared by a COMMIT or a core
reset), and makes the lanes current again once the resend after the lane
reset has reached every lane.

``CHUNKS_LOST`` counted only the chunks open on a lane at an fch reset. Each
lane now counts the records of its open page through the reset, in a 16-bit
LFSR stepped forward for a record and back for a loss, so that neither step
needs a carry chain. Once reset, it sends one toggle for each to the crossbar
every eighth fch_clk cycle and takes no slot until it has sent them all. The
crossbar counts the closed chunks in the slots that the reset discards from
its write side, held as it stood when the reset came, and the read pointer
that the lane now keeps through the reset. It serves the lanes' counts into
the core's lost count one chunk a cycle. A lane with no configuration discards
slots until its kept read pointer meets the crossbar's cleared write pointer.

After a core reset the lanes read back their unchecked programs only at the
end of the next dump, on the targets of the configuration that they then held,
and took the page of a checked program from round pointers that a held
commit's pointer load could have replaced. A lane that has an unchecked
program confirmed since its last fch reset now reads back every target below
``TARGETS`` with an unchecked program as soon as it sees the core reset, and
takes no configuration or slot before, so the pages are those of the round
pointers that wrote them.

Another domain's reset, the output of an asynchronously cleared reset
synchronizer, was logic in a running domain: in the crossbar, the lanes and the
register file, one clock edge could act on it in one register and not in
another. Each domain now takes another domain's reset on its own clock in a
flag before any use, two flops in core_clk and fch_clk and one in mgmt_clk,
where the 10 ns cycle gives a sampled edge the time to settle. The register
file then clears what it sends a cycle or two later than a lane or the core
can leave a minimum-length reset. A lane counts its configuration toggle only
once a second synchronizer of it has seen it low after the lane's reset, and
what the register file sends the core passes an AND with the core reset's
mgmt_clk synchronizer and its flag, so that the core reads it low from the
start of its reset until the register file has cleared it (the last two were
found after the first layout, below).

The tests
---------

The ``regs`` run's ``cfg_commit`` part starts a dump by START and by ARM with a
power fail from a configuration held across a mgmt and an fch reset, and
resets the core with a commit of 2 and of 7 targets held in a dump whose every
program fails. The ``resets`` run resets the lanes in three dumps of 16 blocks
after 8, 5 and 12 requests, and checks ``CHUNKS_LOST`` against the records on
abandoned pages and the chunks that reached no lane at the pins, and that each
dump ends with its flush within 20 us. The planted fault
``tests/faults/reset_race.patch`` makes release 1.3's crossbar see the fch reset
in its lost report one edge after its ``open`` flags, as its hardware can, and
the ``resets`` run hangs on it. On release 1.3 at four engines:

::

  dump 2, fch reset after 8 requests: CHUNKS_LOST 3 with 18 records on abandoned pages and 4 chunks that reached no lane
  dump 22, core reset with a commit of 2 targets held: lane 0 holds 4 unchecked programs when STATE reads 0x4003
  LANE_FAIL_PAGE[0]: expected 0x6001cf3c, seen 0x600355db
  dump 26, held configuration after a mgmt and an fch reset, started by START: no request within 20 us, STATE 0x3
  the dump was not done 20000 ns after the reset, STATE 0x4001, 0 lanes with a flush record   (with the race)

The testbench's rules moved with the mend in two places, each stated in
*Top-level testbench*. A COMMIT read acknowledged at the first two mgmt_clk
edges after a core reset may return the state from before it, since the
register file now acts on the reset from its flag. A status sample taken in
the 8 fch_clk cycles before a core reset, or of a command sent in its first 8
cycles, may be one that the lane did not take, and the lane reads that target
again in its read-back; the channel model then takes the later read.

The change stage
----------------

The first patch of the mends copied 11,862 gates of new cones into the
database. Putting the flags into the RTL changed the cones of every register
that used another domain's reset, and moving a lane's read-back into its idle
state changed the enables of every configuration register of the lanes. The
change stage now splices the flags into the database between the old reset
synchronizers and the nets that they drove (``FUNCTIONAL_SPLICE`` in
``flow/functional.mk``), so the cones behind them stay as they are, and the
read-back starts from the core reset itself. The count of lost records first
stood in the crossbar, where its gates found fill only far from their pins:
the router left 708 violations after 32 rounds in one run and about 1,500 in
the next, all in the crossbar's region. In the lanes, spread over the die, the
route closes with none.

The copied gates are not sized by any later stage, and the routed changes
missed setup by up to 731 ps on the new counting paths. New gates now take
the fastest threshold of their footprint, and the stage sizes them against the
placement's estimate with every start cell held (``repair_timing -sequence
size,vt_swap``); a gate that grows goes to the fill nearest its pins again. The
new loads of an old net beyond the fanout limit go behind one buffer, which
took the last miss, an old path through the core reset's tree, from -16.8 ps
to -0.2 ps, and a buffer that isolates new loads now stands beside the old
driver, which closed it.

::

  eco_function: start, setup 1.6 ps, hold 6.2 ps
  eco_function: 3043 cells added, 375 pins connected to new logic
  eco_function: 827 gates of the old cones removed
  eco_function: 33 buffers for the new loads of old nets
  eco_function: 134 buffers for the loads of new nets of high fanout
  eco_function: 326 new flops stitched into the chains
  eco_function: 2699 new gates sized for setup
  eco_function: 5992 nets routed again
  eco_function: routed, setup 1.5 ps, hold 6.2 ps

A first whole sign-off run of the change, started at commit 9a46958, was
stopped after 17 minutes, once two of its checks had failed:

::

  FAIL  electrical   11 of 13 items passed, 917 s
        fail slew/func/SS: 24 pins over; worst eco__119489_/B 0.4099 ns (at most 0.32), eco__143871_/B 0.3978 ns (at most 0.32)
  FAIL  equiv        5 of 6 items passed, 934 s
        fail registers: 1160 of 19066 registers' next states differ from the synthesised netlist: core_rst_mgmt_flag_n, ...

The splice had put each flag's first flop straight on the synchronizer's
inverted output, so that it held the complement of the synthesized flop, and
the loads behind it took the reset in the right polarity but from registers of
other values. The project's clock-slew check failed on the same layout, with
74 clock pins over 50 ps behind buffers that the stage had put on clock leaf
nets for the new flops. Each spliced flop now takes the inverter before it
that synthesis gave it, clock and scan enable nets keep their trees, the new
nets are repaired for slew and load before the sizing, and the sizing runs in
three passes, each against the placement as it then stands. The flags, which
now drive the old trees of another domain's reset, are strong SL scan flops
(``CHANGE_SPLICE_FLOP``).

The stage's report on the layout of commit 1b703b1:

::

  eco_function: 3047 cells added, 375 pins connected to new logic
  eco_function: 827 gates of the old cones removed
  eco_function: 24 buffers for the new loads of old nets
  eco_function: 111 buffers for the loads of new nets of high fanout
  eco_function: 326 new flops stitched into the chains
  eco_function: 2792 new gates sized for setup, 102 buffers for slew and load
  eco_function: 6002 nets routed again
  eco_function: routed, setup -0.2 ps, hold 6.4 ps

The change database has digest 04012f5078622445 and the final database
c1eff4e8eb77c71e, the same with 8 threads, as CI builds it, as with 14.

The patched RTL synthesizes to 87,235 cells and 19,010 registers, against
86,297 and 18,684 for the release RTL. The cone report counts 375 changed
registers, 320 new registers, 2,715 new gates and the 6 spliced flags, each
after the inverter that synthesis gave it (6 more inverters).

Sign-off on that layout
-----------------------

``signoff run signoff/vdc_eco.toml --only equiv,electrical,slack,frozen`` on
the layout built at commit 1b703b1 (with 14 threads):

::

  PASS  equiv        6 of 6 items passed, 132 s
  PASS  frozen       7 of 7 items passed, 203 s
  FAIL  electrical   11 of 13 items passed, 600 s
        fail slew/func/SS: 5 pins over; worst load_slew13172/A 0.3574 ns (at most 0.32), load_slew13171/A 0.348 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 602 s
  figures: period_ns=0.6896 setup_slack_ns=0.001765 hold_slack_ns=0.005088

The 5 pins are inputs of buffers that the slew repair added and that found
fill far from the gate that drives them. The project's own checks on the same
layout: the flow and chain check, the clock, lane skew, SLVT and clock-slew
checks, the equivalence proof (``make equiv-functional``, exit 0) and scan
shift through all 16 chains pass. The four-state reset check
(``make xcheck-functional``) fails: ``mc_req_valid`` is unknown from 11.4 ns,
``COMMIT`` reads bit 0 unknown, and all 48 macro clock pins are unknown after
reset. It fails the same way on the patched RTL's synthesized netlist, so the
cause is in the RTL patch, where registers of the mends have no reset and
another domain's reset now acts through a flag that is itself unknown until
its first clock edge; the cause is found below, in *The four-state reset
check*.

CI at a8db11d
-------------

CI failed on commit a8db11d after 1377 s, in its flow step: the change stage
ended at setup -17.0 ps, and the flow check of the change failed at -11.5 ps
in func at the slow corner. A clean clone built the same. The release flow's
ECO stage there had made another final database (2d8280ee2ae98af4 where
release 1.1 is 07a8053d89479ffb), and the change had started from it at
setup 0.4 ps. ``flow/functional.mk`` exported ``ECO_SETUP_MARGIN = 15`` for
the change stage, and make's variables are global, so the release ECO stage
took 15 ps in place of its own 5; the working build had kept its release
stages from before that line. The change stage's settings are now named
``CHANGE_*``, and a clean clone builds 07a8053d89479ffb again.

The four-state reset check
--------------------------

A probe printed every register of the patched RTL's synthesized netlist that
was unknown at 11.0, 11.5, 30 and 200 ns of the four-state reset run. At 11 ns
the distributor's state, its synchronizers of the register file's start
toggle and ``lanes_current``, its configuration flag and the register file's
toggles were unknown: the core leaves its 8-cycle reset at 5.5 ns, and the
register file clears what it sends the core only at the second mgmt_clk edge
after its flag has seen the reset (15 ns on hardware, 25 ns in the simulation,
whose synchronizer holds an unknown until its first edge). With the core
reset held 64 core_clk cycles the check passed. Release 1.3 cleared the same
signals at the first mgmt_clk edge, which an 8-cycle core reset can also end
before. What the register file sends the core now passes an AND with the core
reset's mgmt_clk synchronizer and its flag (design review row 56); the check
passes on the synthesized netlist, and every bench run passes at three to six
engines.

The crossing check
------------------

Sign-off's crossing check, run on the layout of commit bf6c553, failed twice.
The lane's toggle synchronizer of row 51 took its arming condition from its
first stage, which must feed only the second; a second synchronizer of the
toggle now arms it (every bench run passes at three to six engines again). The
core's gate was an unlisted crossing; it is listed, and the arming flop is a
listed enable of the lane synchronizer's second stage.

The change stage, again
-----------------------

The first build with the gate had 53 pins over the 320 ps slew limit in the
stage's report, up to 425 ps, most on old nets whose new loads had landed up
to 100 um from an old driver, which the stage holds through its repairs. Such
loads now go behind a buffer beside the old driver when one lands over 30 um
away (``CHANGE_ISOLATE_REACH``). One new 2-pin net then ended 10% over its
load limit at a repair margin of 10%; the margin is 25%. The stage also sizes
the new gates once more on the routed database when setup is under 3 ps, with
every start cell held, and routes the nets of any gate that changes.

Sign-off's equivalence check then found, first, the core's four gated
synchronizer stages differing: the patch had taken the core reset's
undelayed copy at the old net of the same function, which the splice puts
behind the flag. The patch now takes a net ahead of a spliced chain at the
source register's pin, and the splices go in before the new cells. Applied
to every reference, that rule also fed the copies of the spliced flags that
no old net stands for, which then lost the flag's delay, and 355 lane
registers differed; only the other new logic takes the undelayed copy now,
and the patch differs from the one before the gate by the gate's inverter
and input alone.

The stage's report on the layout of commit ee5dc4c, which later commits
change only in the sign-off configuration and the documents:

::

  eco_function: start, setup 1.6 ps, hold 6.2 ps
  eco_function: 3090 cells added, 378 pins connected to new logic
  eco_function: 832 gates of the old cones removed
  eco_function: 24 buffers for the new loads of old nets
  eco_function: 106 buffers for the loads of new nets of high fanout
  eco_function: 307 buffers for new loads far from their old driver
  eco_function: 342 new flops stitched into the chains
  eco_function: repair round 1, 115 buffers for slew and load
  eco_function: repair round 2, 0 buffers for slew and load
  eco_function: 3166 new gates sized for setup, 115 buffers for slew and load
  eco_function: 6355 nets routed again
  eco_function: routed once, setup 1.6 ps
  eco_function: 0 new gates sized on the routed database, 0 nets routed again
  eco_function: routed, setup 1.6 ps, hold 6.4 ps

The stage's own slew and load report lists no pin. The patched RTL
synthesizes to 86,741 cells and 19,026 registers; the cone report counts 378
changed registers, 336 new registers, 2,742 new gates and the 6 spliced flags
with their 6 inverters. The change database has digest fb47eca5783f5b42 and
the final database 29f0c338aa6b2f10, built with 8 threads in the working
tree and with 4 threads from a clean clone, where ``make final`` gave
07a8053d89479ffb again.

The project's own checks on that layout: ``make check-flow-functional``
passes (setup +1.58 ps and hold +7.73 ps in func at SS, the chain check with
all 19,010 scan flops on the 16 chains), ``make equiv-functional`` proves the
final netlist equal to the patched RTL (exit 0 after 34 s; on the layout of
d1874b2 the same proof ran out of its 300 s budget, inconclusive, where
sign-off found 355 registers differing), ``make scan-sim-functional`` flushes
all 16 chains, and ``make xcheck-functional`` passes with no unknown value.
``make backend-checks-functional`` passes: core_clk skew 16.2 ps and
insertion 251.5 ps at SS, the west port flops within 1.3 ps of their mean,
the lane flops within 14.7 ps, 335.8 ps to the forwarded-clock pins, the
forwarded clocks within 21.2 ps, every lane pin within 40 ps of its forwarded
clock (the table differs from release 1.1's by at most 0.3 ps), the clock-path slew at most 44.8 ps, and 5.56% SLVT cells. The
48 macro clock gates' enables keep +73.3 ps of setup at SS and +88.1 ps of
hold at FF (``make gate-enables-functional``). ``make scan-links-functional``
first stopped on ``u_xbar.fch_rst_seen[2]``, whose link to the next flop's
scan input the slew repair had put behind a buffer; the check now follows
buffers from QN to SI (a flop that reaches no SI still stops it), and every
new link keeps +22.9 ps of shift hold at SS and +8.1 ps at FF.

Gate-level runs
---------------

A whole sign-off run started at commit 10abf71 failed its gate-level check:
the ``regs`` run with ``cfg_commit``, with every register started at a random
value and seed 3, stopped on the synthesized and the final netlist at
144,282.9 ns with ``lane 5: program setup on target 0 before the page on
target 0 was confirmed``, in the dump that a core reset cuts with a commit of
2 targets held. The RTL in Verilator fails the same way with the same seed
and random start, and passes with seeds 1 and 2. The lane takes a core reset
through its synchronizer and flag and acts on it up to 4 fch_clk cycles after
it begins, as the testbench notes already said for status reads, but the
channel model let a page that the reset cuts begin only in the first 2. It
now allows 4; the run passes with seeds 1, 2 and 3 and a random start, and
the whole run was started again.

Sign-off checks of the layout
-----------------------------

On the layout of ee5dc4c, from clean clones at later commits whose build
folder holds that layout (the same digests as a clean build), sign-off's
checks pass in four ``--only`` runs with ``--record`` (the crossing check
with the configuration of 10abf71):

::

  PASS  size         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        5 of 5 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    12 of 12 items passed
  figures: synth_cells=86709 wire_length_um=9.3209e+05 power_mw=124.77 period_ns=0.6896 setup_slack_ns=0.001706 hold_slack_ns=0.005051 exceptions=16 excepted_endpoints=6712
  figures: die_area_um2=48686 core_area_um2=46791 cell_area_um2=14762

Those figures are the ``vdc_eco`` rows of ``runs/signoff.csv`` at 0b294fc,
with which a release run compares its own.

Whole run and release run
-------------------------

``signoff run signoff/vdc_eco.toml --record -j 7`` in one clean clone and
``signoff run signoff/vdc_eco.toml --release -j 6`` in another, both at
e52777c with a build folder holding the layout of ee5dc4c, ran side by side
from 06:33 and ended at 08:15 and 08:19. The release run compared its figures
with the ``vdc_eco`` rows of ``runs/signoff.csv`` at 0b294fc, which sign-off
had recorded on that layout, and the whole run renewed them at bf616b4 with
only ``timed_endpoints`` new (81,504 for 80,160):

::

  whole run:   PASS  frozen       7 of 7 items passed, 419 s
               PASS  crossings    12 of 12 items passed, 1134 s
               PASS  coverage     3 of 3 items passed, 1276 s     (99.70% lines, 98.66% branches)
               PASS  bench        17 of 17 items passed, 1665 s
               PASS  slack        42 of 42 items passed, 2399 s
               PASS  ir           2 of 2 items passed, 2836 s     (1.38% VDD, 1.33% VSS)
               PASS  gatesim      24 of 24 items passed, 3802 s
               PASS  drc          3 of 3 items passed, 3990 s
               PASS  mutants      2 of 2 items passed, 4586 s     (28 of 30, 20 of 20)
               PASS  goals        9 of 9 items passed, 0 s
               PASS  faults       3 of 3 items passed, 1078 s
               N/A   record       16 figures were written to runs/signoff.csv, not compared
               figures: ... cell_area_um2=14762 wire_length_um=9.3209e+05 power_mw=124.77 period_ns=0.6896 setup_slack_ns=0.001706 hold_slack_ns=0.005051 timed_endpoints=81504 ...
               SIGNOFF PASS vdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  release run: PASS  faults       3 of 3 items passed, 1058 s
               PASS  record       18 of 18 items passed, 0 s
               SIGNOFF PASS vdc_eco: 31 passed; not applicable: antenna, rebuilt, levels

The goals: 3642 cells added (at most 7524), 832 removed (at most 3090), none
resized or moved, 8664 nets routed again (at most 15,048), 124.77 mW (at most
141). The faults: release 1.3's RTL fails the ``resets`` run (``CHUNKS_LOST
3`` with 18 records on abandoned pages), the release 1.1 stop reserve rule
the ``deadline`` run, and the release RTL the ``regs`` run with
``cfg_commit``. The mutant survivors are ``rec_tokens[52]`` stuck at 1 and
``age[4]`` inverted, both in engine 0. Release 1.4 is commit bf616b4.

CI rehearsal
------------

``bash .ci/run`` on a clean clone of cbc2d5b with no ``HOME`` ended with
``ci: every check passed`` after 61 minutes, alone on the machine, with the
release 1.1 final database 07a8053d89479ffb, the change's flow check passing
at setup +1.57 ps, the equivalence proof of the change in 25 s and both
configurations' planted faults caught.

What was not run
----------------

- ``make bench-engines`` as one target: its configurations were run with
  ``scripts/run_bench.py``. On the RTL and testbench of e52777c every run
  passes at three to six engines, and on release 1.3's RTL with this
  testbench ``regs`` and ``resets`` fail at three, four, five and six
  engines; sign-off's fault check runs release 1.3's RTL again at four.
- ``make signoff-functional`` as one target: its own checks and the two
  sign-off runs above were run one by one.
- The hand-off views of release 1.4 (``make handoff-functional``).
