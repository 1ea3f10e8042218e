Timing models against the flat layout
=====================================

The first ``make handoff`` on the final layout of 89762e2, with 3 threads.
Every view was built and checked, and the timing models of SS and FF were
compared with the flat layout on every port of the west memory port, the
lanes, the register port and ``pwr_fail_n`` (``make handoff-compare``). From
an empty folder the target took 19 min 24 s on the shared machine.

Method
------

Each side is timed under the same port constraints: the hand-off func SDC of
the corner, with the port delays counted from the clock at the port (the
model has no register pin to refer to), no driving cells, and an input delay
on core_clk and mgmt_clk for ``pwr_fail_n`` in place of its latency-free
bound. The flat side is the final netlist with the final parasitics. The model
side is the model alone in a shell netlist with the block's ports. A
difference is the model's slack less the flat slack, so a negative one is
pessimistic. The slacks themselves are not sign-off's, since the port delays
no longer count from the mean clock arrival.

Cause and fix
-------------

In the first comparison the shell carried no derates, on the reasoning that
the model holds them. The inputs then agreed within 0.13 ps, but every
clock-to-output arc was optimistic: the checks of the model are computed with
the SDC's derates, and its delay arcs are written without them. The shell now
keeps the global derates, as a top applies them to the block's instance, and
leaves out only those of the SRAM cells. The clock-to-output arcs then agree
within 0.42 ps, apart from the lane outputs.

.. list-table:: Largest difference at SS, before and after (ps)
   :header-rows: 1

   * - Interface
     - Check
     - Shell without derates
     - Shell with derates
   * - west memory port outputs
     - setup / hold
     - +18.61 / +17.47
     - -0.19 / -0.23
   * - register port outputs
     - setup / hold
     - +24.30 / +22.92
     - -0.13 / -0.33
   * - lane outputs
     - setup / hold
     - +4.40 / +4.62
     - -25.71 / -25.67
   * - west memory port inputs
     - setup / hold
     - +0.10 / -0.13
     - +0.10 / -0.13

The lane outputs are timed against their forwarded clocks, whose arc from
``fch_clk`` shares most of its path with the data's. The flat timing removes
the derate on that common path, while the model keeps no record of it, so with
derates the model is 17 to 26 ps pessimistic, and without them 2 to 5 ps
optimistic. The lane window is therefore taken from the lane skew table of the
flat layout, which the hand-off carries, and not from the model.

Result
------

.. list-table:: Largest difference of the model's slack from the flat layout's (ps)
   :header-rows: 1

   * - Interface
     - Paths
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - west memory port inputs
     - 131
     - +0.10
     - -0.13
     - +0.03
     - -0.04
   * - west memory port outputs
     - 30
     - -0.19
     - -0.23
     - -0.38
     - -0.05
   * - lane outputs against their forwarded clocks
     - 160
     - -25.71
     - -25.67
     - -16.97
     - -16.88
   * - lane status inputs
     - 16
     - -0.08
     - +0.07
     - -0.04
     - +0.06
   * - register port inputs
     - 50
     - -9.29
     - -17.22
     - -5.94
     - -9.73
   * - register port outputs
     - 33
     - -0.13
     - -0.33
     - -0.42
     - -0.15
   * - power-fail input
     - 2
     - +0.11
     - none
     - +0.03
     - none

The power-fail input has no hold check, because the SDC takes it off. The 48
status inputs that no lane reads are untimed on both sides. The comparison
script reports::

  handoff_compare: 1684 port checks compared, largest difference 25.71 ps

The register port inputs are pessimistic by up to 17.2 ps in hold
(``reg_wdata[20]`` at SS), where each data bit feeds several registers of the
register file. The cause was not traced. It lies on the safe side, and the
register port has a 10 ns period.

The largest optimistic difference is +0.11 ps. No compared path starts or ends
at an SRAM, so no row is an estimate of the SRAMs' typical views.

The hand-off SDC checks passed for both modes at SS and FF, for example::

  handoff_check_sdc: .../vdc_func_SS.sdc: 1563 commands, read clean, written back unchanged, 72 slacks equal to the original's, 8 unconstrained endpoints, all of them clock outputs or unread inputs

Each timing model session warned that exceptions with ``-to`` or ``-through``
are left out of the model (the lane multicycle paths and the false paths to
``scan_out``). The top's SDC must carry them, as the hand-off README states.

Failures on the way
-------------------

The first version of the target named the final stage's files as
prerequisites. Given an absolute ``BUILD``, those names equalled the flow's
own targets, and make rebuilt the layout from the current RTL into a test
folder whose final stage linked to ``build/flow/final``, overwriting the
database, DEF, netlist, GDS and reports there. They were restored by running
the final stage again on the unchanged ECO database: the DEF's digest equals
the one in the GDS stamp, the SPEF and netlist are equal byte for byte to the
hand-off's copies, and the GDS differs only in its dates. The final folder's
files now enter the hand-off through a stamp and are no prerequisites, and a
final folder without a SPEF stops the target at once::

  stamp: input .../final/vdc.spef is missing

Each check was also seen to fail on a bad input. A hand-off SDC with one
port misspelled (``mc_rd_dat[0]``) failed on the warning, on the commands
written back, on the two slacks of ``mc_rd_data[0]`` and on its register left
unconstrained::

  reading the SDC: [WARNING STA-0366] port 'mc_rd_dat[0]' not found.
  port mc_rd_data[0] max: slack 29.509 with the original SDC, none with the hand-off SDC
  .../check_func_SS.setup: 1 unconstrained endpoints, such as u_ingress.beat_data_q[0]$_DFF_P_/D

An empty LEF failed the view check (``empty view .../vdc.lef``).

The SDC check first took ``-source`` of ``create_generated_clock`` for a
sourced file, and then failed on the order in which the writer puts the SRAM
derates, which follows a hash. It now compares the commands as multisets.

Not checked
-----------

- The models in shift mode, and a TT model, which were not built.
- The SPEF is the layout stage's own extraction. Sign-off extracts its own
  from the same rules, and the two were not compared.
- The reference pins of the hand-off SDCs are chosen on the layout stage's
  parasitics. Sign-off chooses them on its own, and they were not compared.
- The GDS is a copy of the final stage's, and was not checked again.
