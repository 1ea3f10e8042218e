Hand-off
========

The hand-off views describe the final layout of ``vdc`` to chip integration.
``make handoff`` builds them into ``HANDOFF_DIR`` (``build/handoff`` by default)
from the final stage's folder, ``$(BUILD)/final``, checks each one, and fails
if a view is missing or empty. The target only reads that folder and never
rebuilds the layout, so a missing file of the final stage stops it. With
``THREADS=3`` a whole run takes about 20 minutes, most of it in the timer
sessions that write and check the SDCs.

Nothing built is committed. Every view comes from the layout in the final
folder and from the commit at which ``make handoff`` is run. The target writes
``manifest.rst`` beside the views, with that commit, the path of the final
folder, the digest of the final database, and the size and digest of every
view.

The views of release 1.5 were built by ``make handoff-functional THREADS=4``
(``make handoff handoff-compare`` on ``build/flow/functional/final``) at
commit 4894f24, with only documents uncommitted, from the changed layout of
ef06352, whose final database has the sha256 digest d10ffb6a0c1ebda4 (the
same in the clean clones of its sign-off runs). The
lane skew table in this folder is that layout's (``make
handoff-lanes-functional``), which the target requires; every pin is within
40 ps of its forwarded clock, and the table is within 0.2 ps of release
1.1's. All 15 views were written and checked, each hand-off SDC read cleanly
and was written back unchanged, and the timing models differ from the flat
layout by at most 26.38 ps, on a lane output (``fch_dq[36]``, setup at SS), as
in releases 1.1 and 1.3. The views of release 1.4 were not built.

The views of release 1.3 were built by ``make handoff-functional THREADS=4``
(``make handoff handoff-compare`` on ``build/flow/functional/final``) at
commit 3476d4b, with only documents uncommitted, from the changed layout of
commit a3fb417, whose final database has the sha256 digest e875af35703f265f
(the same in the clean checkout of its sign-off run). All 15 views were
written and checked in 39 minutes, each hand-off SDC read cleanly and was
written back unchanged, and the timing models differ from the flat layout by
at most 26.35 ps, on a lane output, as in release 1.1. Against release 1.1's
views, the lane outputs' flat slacks and the lane skew table are unchanged.
The register port's flat slacks moved by up to 197 ps (``reg_ack`` setup at
SS, 5399.68 ps against 5596.35 ps) and the model's difference from the flat
layout there is at most 16.24 ps, because the change rebuilt the logic behind
``reg_addr`` and ``reg_wdata``. Every other port moved by less than 1 ps, since
the port budgets count from the mean clock arrival and the change added six
flops to the trees. The LEF differs from release 1.1's only in the
obstructions over the new cells' places, and the netlists in the change's
cells and the three split scan chains.

The views of release 1.1 were built by ``make handoff handoff-compare
THREADS=3`` at commit e9c4ad7 in the clean checkout of its record run (run
record *Gated macro clocks*), whose final database has the sha256 digest
07a8053d89479ffb. Every view was written and checked, each hand-off SDC read
cleanly and was written back unchanged, and the timing models differ from the
flat layout by at most 26.35 ps, on a lane output.

The views of release 1.0 were built by ``make handoff THREADS=3`` at commit
bed18b6 from the layout of its record run (run record *Release 1.0*), whose
final database has the sha256 digest 521835c6b1fee891, the same as at
8e3c638. Every view was written and checked, and each hand-off SDC read
cleanly and was written back unchanged.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``vdc.gds``
     - Layout merged with the kit's cell layouts
     - Copy of the final stage's GDS (``scripts/gds_merge.py``)
   * - ``vdc.lef``
     - Abstract: outline, every signal pin and the VDD and VSS pins with
       their layers and shapes, and obstructions on M1 to M9 and the threshold implant layers
     - ``write_abstract_lef`` on the final database
       (``flow/handoff_physical.tcl``)
   * - ``vdc.v``
     - Netlist without fill, tap and decap cells
     - ``write_verilog -remove_cells`` on the final database
       (``flow/handoff_physical.tcl``)
   * - ``vdc_physical.v``
     - Netlist of every placed cell, with the supply connections
     - ``write_verilog -include_pwr_gnd`` (``flow/handoff_physical.tcl``)
   * - ``vdc_SS.lib``, ``vdc_FF.lib``
     - Timing models of the block in func mode
     - ``write_timing_model`` with the final parasitics, one session a
       corner (``flow/handoff_abstract.tcl``)
   * - ``vdc.spef``
     - Parasitics of the final layout
     - Copy of the final stage's extraction
   * - ``vdc_func_SS.sdc``, ``vdc_func_FF.sdc``, ``vdc_shift_SS.sdc``,
       ``vdc_shift_FF.sdc``
     - Constraints that stand alone, one file a mode and corner
     - ``write_sdc`` after the mode's SDC is read on the final netlist and
       parasitics (``flow/handoff_sdc.tcl``)
   * - ``lane_skew.rst``, ``lane_skew.csv``
     - Skew of every lane pin against its forwarded clock at SS and FF
     - ``make handoff-lanes`` (``scripts/lane_skew.py``), copied from this
       folder
   * - ``abstract_compare.rst``, ``abstract_compare.csv``
     - Slack of every port path in the timing models against the flat layout
     - ``make handoff-compare`` (``scripts/handoff_compare.py``)

Corners and modes
-----------------

Every timing view is written at SS and FF, with the Liberty of that corner
alone loaded, because a session that holds both corners gives a forwarded or
propagated clock a latency that mixes them. The SRAMs have a typical view
only, at every corner, which the constraints derate by 10%. The kit has one
set of extraction rules, so one SPEF serves both corners, as it does at the
sign-off, which extracts its own copy from the same rules.

The timing models cover func mode. Shift mode is given by its SDC only, since
scan runs at the tester's 100 MHz.

Timing models
-------------

Each model is one cell, ``vdc``, in a library named ``vdc_SS`` or ``vdc_FF``,
in ps and fF. Inputs carry setup and hold checks against the clock of the
registers behind them, outputs carry clock-to-output arcs, the forwarded
clocks ``fch_fwd[7:0]`` carry an arc from ``fch_clk``, and each clock pin
carries its least and greatest insertion delay. Every arc has a second group,
marked with an ``sdf_cond``, that holds its early times. The checks were
computed with the SDC's derates, but the delay arcs are written without them,
so the top must apply the same derates (5% early and late) to the block's
instance.

The models are written from the func SDC without its ``set_driving_cell``
line. A driving cell on the clock ports is counted into every arc (about
25 ps), so a top timed with the model would see hold that much better than
flat timing. The top's own drivers apply instead.

The following are not carried by the models, and the top's constraints must
hold them:

- The multicycle paths of the lane outputs and the false paths to
  ``scan_out``, since exceptions with ``-to`` or ``-through`` are left out.
- The bounds of one core_clk period on the asynchronous inputs
  (``pwr_fail_n`` and the three resets) and on the clock crossings. These
  ignore clock latency, which the model folds into its checks, so the model
  gives those inputs setup checks against the clocks of their synchronizers
  instead.

Constraints
-----------

The hand-off SDC of each mode and corner holds the clocks, uncertainties,
case analysis, drivers, loads, derates, port delays and exceptions of the
mode's SDC as the timer read them on the final layout. The port delays count
from the mean clock arrival at the registers, so each names a register clock
pin (``-reference_pin``), chosen at that corner. These pin names are those of
the flat netlist, and a top that instantiates the block must prefix them with
the instance's path. No file is sourced and no procedure is called. Times are
in ps and loads in fF, as in the project's SDC.

``make handoff`` reads each hand-off SDC in a fresh session on the final
netlist and parasitics, and fails unless:

- it holds SDC commands only,
- it reads without an error or a warning,
- the session writes it back unchanged, so that no name matched more or fewer
  objects than it was written for,
- the only unconstrained endpoints are the forwarded clock outputs and inputs
  that nothing reads, as with the original SDC,
- the worst setup and hold slack of every clock, and of two bits of every bus
  and each other port, equals that of the original SDC to 0.001 ps.

Comparison with the flat layout
-------------------------------

``make handoff-compare`` times every port of the west memory port, the lanes,
the register port and ``pwr_fail_n`` in two sessions a corner, under the same
port constraints: the flat netlist with the final parasitics, and the model
alone in a shell with the block's ports. The constraints are the hand-off func
SDC with the reference pins, drivers and latency-free bounds taken out,
because the model cannot carry them. The power-fail input is given an input
delay on core_clk and mgmt_clk in their place, and the clock crossings are
left out. The model keeps the global derates, as a top applies them, but not
those of the SRAM cells, which it does not hold. ``abstract_compare.rst`` lists, for each interface,
corner and check, the port whose slack differs most, and
``abstract_compare.csv`` holds every port. A path that starts or ends at an
SRAM is marked as an estimate, since the SRAMs have typical views only.

Lane skew table
---------------

``lane_skew.rst`` and ``lane_skew.csv`` give the skew of every fch_dq and
fch_ctl pin against its lane's forwarded clock at SS and FF, from the
extracted parasitics of the final layout. Both are generated by
``make handoff-lanes`` (``scripts/lane_skew.py``) and committed here, and the
first line of the RST names the layout that they come from. ``make handoff``
copies them into the hand-off, and fails unless the CSV equals the one that
``make check-lanes`` wrote from the layout in the final folder.
