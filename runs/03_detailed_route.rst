Detailed routing to GDS
=======================

The first detailed routes of the four-engine design (``make route``, then
``make final``), from the clock-tree database of commit 346ca3d onward. Each
stage ran with 8 threads. Global and detailed routing together take about
80 seconds, the ECO and final stages about two minutes, and the GDS merge
another two.

Markers at the engine tables
----------------------------

The first route left 175 markers, and extraction then refused the layout
(``RCX-0577``, 46 nets touching another net). All but three lay in a 0.1 um
strip along the pin edge of the table banks of engines 2 and 3::

  175 violations are left after 4 rounds; this layout does not close.
  15 at ( 127.10 155.48 ) - ( 127.15 156.74 ): pins or wires hemmed in by obstructions or supply wires
  Cells under those on the low layers: 1 fakeram_256x64.

A macro pin is a 24 nm square at the edge on M4, and the macro's own VDD and
VSS bars start 48 nm inside the edge. Where an M5 track crossed the pin, the
router dropped a via onto it, and the via's M4 landing reached within spacing
of the supply bars. The tables of engines 0 and 1 lay with the nearest M5
track 14 nm outside their pins and were clean, those of engines 2 and 3 with
a track 18 nm inside. Each macro is now moved toward its pin side by less
than one M5 pitch, until the nearest track stands ``MACRO_PIN_TRACK_OFFSET``
(14 nm) outside its pins. That left four markers, each the 36 nm sliver
between two history banks of neighbouring tiles that had abutted before,
which wide metal's 72 nm spacing forbids. The tiles now stand
``MACRO_TILE_GAP`` (0.1 um) apart. A macro at the core's edge that the track
snap pushed 10 nm past the core goes one track back.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Extraction
   * - macros as placed before (346ca3d)
     - 175
     - refused, 46 faults
   * - pins between M5 tracks
     - 4
     - refused
   * - tiles 0.1 um apart (b4aa089)
     - 0
     - 817,380 um of wire after the ECO

Shift mode hold
---------------

The flow repairs hold under the functional constraints, where ``scan_en`` is
held low, so no shift path was repaired. The first sign-off timing run on the
routed layout (``--only slack,electrical,constrained,sdc,clocks,exceptions``) read::

  fail hold/shift/SS: -0.049887 ns (at least 0), scan_in[0] to g_engine[3].u_engine.u_accept.total[8]$_DFFE_PP_/SI; 9 of 39141 endpoints miss
  fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...

The scan inputs are held by case analysis in functional mode, so the port
buffering passed them over. They now get a buffer each after placement, and
a second session after the clock tree repairs hold under the shift
constraints (45 hold buffers). The next whole sign-off run still found one
scan input 0.03 ps short at FF after routing, because a port's budget counts
from the mean clock arrival, which the later stages move. A 20 ps margin
everywhere fixed that at the cost of 13,363 hold buffers and a lane output
path 15.9 ps short, so the 20 ps are now kept only on the 16 scan input paths,
by delay cells (6 or 7 of them).

Netlist names
-------------

The scan enable tree gave each buffer and its output net the same name
(``scan_en_tree_0_0``). The router and the timer accept that, but every
netlist reader of sign-off stopped on it, so its rtl, structure, crossings,
equiv, gatesim, power and ir checks could not run, and the parasitics check
found those 357 nets without parasitics. The nets now end in ``_net``.

Result
------

Final stage at fde4a3f, timed one corner and mode a session by
``scripts/clock_report.tcl`` on the extracted parasitics (``make check-flow``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +1.1 ps
     - +12.1 ps
     - +5.5 ps
     - +6.9 ps
   * - shift
     - +190.2 ps
     - +417.9 ps
     - +20.6 ps
     - +2.6 ps

95,058 cells with the clock tree (917 buffers) and 2,767 hold cells, SLVT
4.7%, no router marker, every supply pin connected and every net routed.
Detailed routing runs on M2 to M7. The kit's technology LEF has no antenna
rules, so antenna repair finds nothing to do.
