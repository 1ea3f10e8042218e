Release 1.0
===========

The release layout was built from a clean checkout with ``make signoff``,
which runs the flow to GDS, every own check of the project and the whole
sign-off in one command, each stage with 8 threads and sign-off with 7 jobs.
The first such run, at 8e3c638, recorded its figures with
``SIGNOFF_FLAGS=--record``. Sign-off refuses ``--record`` and ``--release``
together, so the release bars are applied in a run of their own.

Record run at 8e3c638
---------------------

The flow took 7 minutes from synthesis to the merged GDS, the own checks 22
and sign-off 66, on a machine that also ran a CI rehearsal and ``make
handoff``. The layout repeats the one at dfe2c74 stage by stage (ECO setup
-1.3 to +2.5 ps, hold 5.8 ps, 0 router markers), since the RTL, constraints
and scripts are unchanged since then.

::

  check_flow: PASS ... setup_slack_ps func fast 12.76, hold_slack_ps func fast 5.8,
    setup_slack_ps func slow 2.46, hold_slack_ps func slow 9.27, ... hold_slack_ps shift slow 23.34
  check_clocks: all 14 figures within their limits
  lane_skew: every pin within +-40 ps of its forwarded clock
  check_slvt: 4541 SLVT of 95654 cells, 4.75% against 25%
  equivalence of build/flow/final/vdc.v: exit 0 after 41 s
  coverage PASS: lines 99.9%, branches 99.7%, threshold 90%
  selftest: every check passed its good inputs and failed each faulty one with its own message
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS vdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: every check passed

.. list-table:: Figures of the record run against the whole sign-off run at 89762e2
   :header-rows: 1

   * - Figure
     - 89762e2
     - 8e3c638
   * - input rate on the workload (bytes per 1000 cycles)
     - 12,535
     - 12,800
   * - engine period, start to start (cycles)
     - 1280
     - 1280
   * - worst setup slack (ps)
     - +1.4
     - +2.0, func SS, ``fch_dq[49]`` against ``fch_fwd[3]``
   * - worst hold slack (ps)
     - +2.5, shift FF
     - +6.1, func and shift FF, ``u_deadline.bytes_q`` to itself
   * - power on the workload, TT (mW)
     - 283.5
     - 282.8, 235.0 in the macros
   * - static drop VDD / VSS (%)
     - 3.39 / 5.71
     - 2.45 / 2.60
   * - synthesized cells (sign-off's count)
     - 85,411
     - 85,706
   * - wire length (um)
     - 817,393
     - 822,450
   * - mutants caught, all and control
     - 27 / 19
     - 27 / 19
   * - coverage, lines and branches (%)
     - 99.7 / 98.4
     - 99.7 / 98.4

The worst VDD point is the lane 1 staging macro (169.1, 195.9) with 17.2 mV,
and the worst VSS point a core_clk macro branch buffer (31.5, 54.5) with
18.2 mV. The gate-level bench passed on the synthesized and the final netlist
from each of sign-off's starts (seed1, seed2, seed3 and all ones) in every
one of the twelve runs, including the run from seed 3 that failed at 89762e2
before the host model was fixed. The worst ten setup and hold paths of each
mode and corner are in *Release 1.0 timing paths*, made by
``scripts/timing_excerpt.py`` from sign-off's reports of the record run at
bed18b6, which repeat this run's path for path. Setup is
set by the lane outputs against their forwarded clocks at SS (2.0 to 2.9 ps
on the worst ten), and hold by the deadline monitor's byte counter at FF.

Hand-off at 8e3c638
-------------------

``make handoff THREADS=3`` in the same checkout built and checked all 15
views, with 517 ports in the LEF and in each timing model, and every
hand-off SDC read cleanly. The timing models against the flat layout agree as
they did on the layout of 89762e2: within 0.5 ps on the west memory port, the
lane status inputs, the register port outputs and ``pwr_fail_n``, and
pessimistic by up to 25.7 ps (SS) and 17.0 ps (FF) on the lane outputs and by
up to 13.2 ps on the register port inputs, for the reasons given in *Timing
models against the flat layout*. None of the 842 paths compared starts or
ends at an SRAM.

CI rehearsal
------------

``bash .ci/run`` on a clean clone of 8e3c638, with an empty HOME and
``CI_JOBS=4``, ended with ``ci: every check passed`` after 68 minutes, while
the record run and the hand-off used the other cores. Alone it took about 27
minutes at dfe2c74.

Record and release runs at bed18b6
----------------------------------

The bench then gained two cases. The ``deadline`` run stops a dump while two
engines hold reservations, and holds a raw block behind a compressed block
whose records wait on a full packer fifo. The ``regs`` run commits during a
dump that stops while an engine holds a reservation. The first version of
both looked at the distributor's reservations and bound a look into the
engine. Sign-off's design check refused it (``fail bench/inside: 2 places
where the bench reaches inside the design``), and the mutant check stopped
because the bench did not build on the flattened netlist. Both now judge
the case at the pins alone.

At bed18b6, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout and
``make final`` followed by ``signoff run signoff/vdc.toml -j 5 --release``
from a second clean checkout ran side by side, with a CI rehearsal beside
them. The layout is the same as at 8e3c638, with the same final database
digest (521835c6b1fee891), and every figure but the mutant count repeats:
the record run wrote ``runs/signoff.csv`` unchanged, and the release run's
record check found all 18 recorded figures equal. The record run took 114
minutes and the release run 101, on a machine also running CI.

::

  record run:  SIGNOFF PASS vdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
               signoff: every check passed
  release run: PASS  record       18 of 18 items passed
               SIGNOFF PASS vdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  mutants:     survivor 1 (all) ..., survivor 5 (all) ..., survivor 9 (all) ...
  CI:          ci: every check passed (71 minutes, CI_JOBS=4, beside both runs)
  CI at fbe9549: ci: every check passed (42 minutes, alone, default jobs)

The control mutant that had survived (``proceed & rec_first`` held at 0 in
engine 3's packer) is now caught, so the mutant figures are 27 of 30 and 20
of 20. ``make handoff THREADS=3`` in the record run's checkout built and
checked all 15 views at bed18b6, and its comparison of the timing models
with the flat layout repeats the table of 8e3c638 to the last digit.

Not checked
-----------

The record run at 8e3c638 came before the new cases of the ``deadline`` and
``regs`` runs, so its mutant figure is that of the bench before them. The
``deadline`` run misses its stop point with two reservations at five engines
(``tb/README.rst``, *Misses*), which sign-off does not run, since it judges
the block as built. No run was made at three engines for the new cases.
