Sizing from the first synthesis
===============================

The whole design was synthesized at the slow corner with the flip-flops kept,
once for each engine count that the specification accepts above three, at
commit f33b2c9 (``make synth N_ENGINES=n``). The synthesis estimate of the
worst slack is before placement and repair.

.. list-table::
   :header-rows: 1

   * - ``N_ENGINES``
     - Cells
     - Registers
     - Area (um², macros included)
     - Worst slack estimate (ps)
   * - 4
     - 84,332
     - 17,714
     - 26,892
     - -124.6
   * - 5
     - 100,192
     - 20,878
     - 32,387
     - -279.6
   * - 6
     - 113,456
     - 23,634
     - 37,637
     - -190.2

An engine costs about 14,500 cells in the whole design, against about 9,000
that the plan's 80,000 cells allow for six. Six engines give 113,456 cells,
over the 110,000 synthesized cells that a sign-off run fits on the build
machine, and the placed count with scan and taps was 126,670. Four engines
come nearest the planned 80,000 and are built (the top's default and the
flow's ``N_ENGINES``).

The cost is the input rate. Four engines take at most 4 x 4096 / 1280 = 12.8
bytes per cycle, and the workload run gives about 12,500 input bytes per 1000
cycles against the specification's 16,000, which stays open in the sign-off
pending list. Six engines were measured too before the change (14,755 at
256-word pages, 15,511 at 2048-word pages), and there the lanes limited the
rate, with about 94% of their cycles carrying data, mostly because chunks
closed after 100 cycles carry a tag for every 20 to 25 words.

Not done: a smaller engine. The packer (4,640 cells alone), the lookup (3,445)
and the verify stages (about 3,100) are where six engines would have to save.
