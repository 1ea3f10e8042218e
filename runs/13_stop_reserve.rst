Stop reserve
============

Release 1.1 left design review row 22 open. The interface stated that
``RESERVE`` must cover the block in flight longest, 2115 cycles from its
presentation "when no output is held", the staging slots (about 470 cycles),
the flush with a full page of padding, the program time of the last pages and
their status reads. At a stop up to ``N_ENGINES + 2`` blocks are in flight,
and two of them can be reserved ahead only while the lanes hold the engines'
output, which the stated terms did not count. This record works the case,
gives the fix and the runs that cover it, and holds the other figures of
release 1.2. The RTL and the layout are release 1.1's.

The case
--------

A first estimate from the specification alone took a dump gone raw, with six
raw blocks of 514 words in 17 chunks each (531 words) still to leave at four
engines. Over eight lanes at 4 fch_clk cycles a word that is 1593 fch_clk
cycles, 2888 core_clk cycles before page overheads, against 2115.

The RTL corrects the case in one point. A block marked raw never makes its
engine soon free, since only the early bound of a compressed block does, so
while a dump is raw no block is reserved ahead except behind a compressed
sample, and samples are 16 blocks apart. A raw dump therefore stops with
``N_ENGINES`` blocks in flight, 2124 words at four engines. Two reservations
with the lanes as the bottleneck arise in a dump that is still compressed but
barely shrinks: the reference model's block 12 of ``rate`` is kept at
``T = 4088`` (513 words) and passes its early bound, so four engines make
about 12.8 bytes of output a cycle against the lanes' 8.83, the engines wait
on the lanes, and soon free engines are reserved ahead. The output window
``S`` then stays at 32,832, below the ratio limit of 33,751. The heaviest
blocks to reserve are abandoned ones: block 5 of ``rate`` is abandoned at
group 1023 with 4070 token bytes, so it sends an abandoned stream of 509
words and a raw stream of 514.

The case was run on the RTL in the testbench's deadline run (hold-up part,
*Top-level testbench*, section *Hold-up end*): 128-word pages, four targets
a lane, a program time of 1548 fch_clk cycles (three page transfers) and a
poll interval of 64. The stop point lies where two blocks wait on two
engines, and both are block 5. The time counted is from the stop point to the
last status sample of the flush.

.. list-table:: The stop with the lanes holding output, against the rule of release 1.1
   :header-rows: 1

   * - Engines
     - Blocks in flight
     - Words sent after the stop point
     - Stop point to last status sample
     - ``RESERVE`` by the rule of release 1.1
     - Shortfall
   * - 4
     - 6
     - 3179
     - 6630
     - 6356
     - 274
   * - 5
     - 7
     - 3419
     - 7114
     - 6356
     - 758
   * - 6
     - 9 (8 and one last word in a fifo)
     - 3859
     - 7548
     - 6356
     - 1192

With ``RESERVE`` at 6356 the hold-up part fails at every count: pages whose
program ends after ``C`` reaches 0 are lost, and with them every lane's flush
record and the last blocks. In earlier forms of the part, whose bench was not
committed, the two reserved blocks were kept ones; the old rule was then met
by 52 to 1348 cycles, because the flush page's padding was shorter than the
full page that the rule counts. The rule's slack lies in that term, not in a
count of the blocks in flight, and the worst case for any data is larger:
``N_ENGINES + 2`` abandoned blocks of up to 1067 words each.
