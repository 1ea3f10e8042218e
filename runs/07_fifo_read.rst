Defined read of the engine word fifo
====================================

The equivalence proofs of the synthesized, placed and final netlists passed
only because an x of the reference was taken as a don't-care, which let any
value of the netlist pass wherever the RTL gave x. This record is the reason
for the RTL change at 09a0a00, after the freeze, and for the job change at
9a07fda, which removes the don't-care.

Cause
-----

The word fifo of each engine holds 12 entries (``DEPTH``) behind 4-bit
pointers. The head word was read at ``rd_ptr`` and the head flags at
``flag_ptr`` by index, so a pointer of 12 to 15 reads past the end of
``fifo_data``, ``fifo_patch``, ``fifo_patch_at``, ``fifo_ready``,
``fifo_first``, ``fifo_last`` and ``fifo_void``. No run from reset takes a
pointer past 11, but the RTL leaves those reads undefined. The reference
written from the RTL at four engines therefore held 18 findings of an x,
among them ``head_ready``, ``head_first``, ``head_last`` and ``head_void`` of
every engine, and synthesis warned of all seven reads.

Without the don't-care the proof of the synthesized netlist could not show
that the pointers never pass 11. It found no relation between the registers,
named 512 points that differ and ended with no answer within its 300 s
budget::

    equivalence of .../synth/vdc.v: exit 2 after 272 s

Fix
---

Each entry is now picked by a compare of the pointer with its index, so that
a pointer past the last entry reads zero. The edit is confined to the head
reads of ``vdc_engine_pack``. The reference holds no x from that module, and
synthesis gives no warning for it. One x finding is left in the design, the
default that the reference writes for some selections, such as those of the
crossbar, and the proofs show that it reaches no compared point. The job now
never takes an x as a don't-care (*Tools*, section *Equivalence*).

The change was synthesized in a build of its own with 3 threads and compared
with a synthesis of the RTL before it. The worst slack from the read pointers
was taken from a timing run of each synthesized netlist without wires, at the
slow corner and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Read by index (fde4a3f)
     - Read by compare (09a0a00)
   * - x findings of the reference
     - 18
     - 1
   * - synthesis warnings of a read past the end
     - 7
     - 0
   * - cells, registers
     - 85,443, 18,486
     - 85,498, 18,486
   * - area
     - 27,089.3 um2
     - 27,095.3 um2
   * - worst slack from ``flag_ptr``, four engines
     - 96.8 to 118.1 ps
     - 91.4 to 113.8 ps
   * - worst slack from ``rd_ptr``, four engines
     - 117.4 to 169.8 ps
     - 144.6 to 157.5 ps
   * - proof of the synthesized netlist, with the don't-care
     - exit 0 after 20 s
     - not run, the job has none
   * - proof of the synthesized netlist, without it
     - exit 2 after 272 s
     - exit 0 after 19 to 20 s (three runs)
   * - synthesized netlist with one gate swapped
     - exit 2 after 269 s, with the don't-care
     - exit 1 after 87 to 97 s (three runs)

The synthesis estimate of the worst slack moved from -199.2 ps in a lane's
``fail_page`` to -84.5 ps in an engine's ``t0_sig``. Neither path passes
through the fifo read.

The engine testbench passed its 13 runs, and the same runs on the engine as
Yosys reads it. The ``workload``, ``rate`` and ``mixed`` runs of the
top-level testbench passed and printed the same lines as before the change,
apart from paths and run times::

    PASS test=workload,page_words=2048    6.0 s input_bytes_per_kcycle 12535
    PASS test=rate           3.1 s block_cycles 1280
    PASS test=mixed          2.2 s

Line and branch coverage of ``vdc_engine_pack`` stays at 212 of 212 lines
and 123 of 124 branches, with the same branch left unhit.

Not checked
-----------

No layout has been built from this RTL, so the placed and final netlists were
not proved, and the proof of a layout copy with one gate swapped was run on
the synthesized netlist instead. The netlist synthesized from the RTL before
the change does not prove against the RTL after it (exit 2 after 273 s),
because its reads past the end return other values than zero, so the layout
must be built again before those proofs can pass. Sign-off was not run.

A gate swapped in the ready flag read of engine 0 still ends with no answer
(exit 2 after 516 s of a 600 s budget, against 525 s with the don't-care)
rather than a difference, although the proof names that gate among its
suspects.
