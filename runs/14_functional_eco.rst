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

The six new registers are plain flops on no scan chain, so the chains and
their lengths are release 1.1's, and scan does not reach the new state.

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

The flow check and the equivalence proof pass on it too (``check_flow: PASS``,
setup 0.85 ps at SS and hold 6.32 ps at FF in the flow's own timing;
equivalence exit 0 after 42 s). The whole run at f60f576 was still running
for its other checks (gatesim, mutants, power, IR, routing, macros, DRC,
clocks and the SDC audits) when this record was written.

Before and after
----------------

Release 1.1 is its whole sign-off run at e9c4ad7 and its own checks; release
1.3 is the own checks on the final layout of 1ce24f3 (clock, lane, SLVT, slew
and gate figures were taken on the layout of f60f576, whose cells and clock
trees are the same) and the flow's stage reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Synthesized cells (the release script)
     - 86,297
     - 86,318
   * - Cells in the final database, without fill
     - 95,322
     - 95,441 (376 added and 54 buffers, 311 removed)
   * - Worst setup and hold at the flow's last stage, SS and FF
     - +1.6 ps, +6.2 ps
     - +0.5 ps, +6.3 ps
   * - Sign-off setup and hold, every mode and corner
     - +1.8 ps, +4.8 ps
     - +1.8 ps, +5.0 ps (``--only`` run on 1ce24f3)
   * - core_clk skew and insertion, SS
     - 18.3 ps, 250.2 ps
     - 18.2 ps, 250.7 ps
   * - fch_clk lane spread, insertion to forwarded-clock pins, forwarded
       spread, SS
     - 8.8 ps, 335.5 ps, 21.1 ps
     - 8.8 ps, 335.5 ps, 21.1 ps
   * - Lane data and control pins against their forwarded clock
     - every pin within 40 ps
     - the same table
   * - Clock-path slew, worst, SS
     - 43.4 ps
     - 44.2 ps (within 50 ps on 123,702 pins)
   * - SLVT share
     - 5.39%
     - 5.43%
   * - Gate enables, setup SS and hold FF
     - +73.3 ps, +88.6 ps
     - +73.3 ps, +88.5 ps
   * - Router markers
     - 0
     - 0
   * - Power on the workload, drop on each rail, DRC windows
     - 124.1 mW, 1.10% VDD and 1.15% VSS, 105 windows with no violation
     - not measured yet

What was not checked
--------------------

- The whole sign-off run on the final layout, and the release run with
  ``--release``, which needs that run's record.
- Power, IR drop and DRC of the changed layout, and gate-level simulation of
  its netlist, by the end of these records.
- The hand-off views of release 1.3 (``make handoff-functional``) were not
  built in this session.
- The six new registers are on no scan chain, so scan does not reach them.
- A lane's read-back after a core reset with a held commit of fewer
  ``TARGETS`` (design review row 48).
