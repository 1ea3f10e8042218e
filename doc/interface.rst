Sustenance-VDC interface
========================

Sustenance-VDC (top module ``vdc``) drains the dirty write cache of a storage
array controller to flash while the supercapacitor holds the board up. A
power-fail event starts a dump. The block reads the dirty region in 4 KB blocks
over the memory read port, compresses each block in one of ``N_ENGINES`` LZ
engines (4 as built, 3 to 6 accepted), and writes the result to eight flash
lanes. This document gives everything that is seen at the ports and registers,
with the exact rules that a testbench and the reference model need.

Words and bytes
---------------

A block is 4096 bytes, numbered 0 to 4095. A word is 8 bytes and byte ``i`` of
word ``w`` is block byte ``8w + i``, held in bits ``8i+7:8i`` of the word
(little-endian). A beat of the read port is 16 bytes: beat ``b`` carries word
``2b`` in bits 63:0 and word ``2b+1`` in bits 127:64. A block is 512 words or
256 beats.

All counts of cycles below are in core_clk cycles unless fch_clk is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.45 GHz (689.6 ps)
   * - ``fch_clk``
     - in
     - 1
     -
     - flash PHY clock, 800 MHz, asynchronous to core_clk
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 100 MHz, asynchronous
   * - ``core_rst_n``, ``fch_rst_n``, ``mgmt_rst_n``
     - in
     - 1 each
     - async
     - active-low reset of each domain
   * - ``mc_req_valid``
     - out
     - 1
     - core_clk
     - read request valid
   * - ``mc_req_ready``
     - in
     - 1
     - core_clk
     - read request accepted
   * - ``mc_req_addr``
     - out
     - 28
     - core_clk
     - block address (byte address divided by 4096)
   * - ``mc_rd_valid``
     - in
     - 1
     - core_clk
     - read data beat valid
   * - ``mc_rd_ready``
     - out
     - 1
     - core_clk
     - read data beat accepted
   * - ``mc_rd_data``
     - in
     - 128
     - core_clk
     - read data beat
   * - ``mc_rd_last``
     - in
     - 1
     - core_clk
     - last beat (255) of a block
   * - ``fch_dq[16l+15:16l]``
     - out
     - 16 per lane
     - fch_fwd[l]
     - lane data
   * - ``fch_ctl[4l+3:4l]``
     - out
     - 4 per lane
     - fch_fwd[l]
     - lane cycle type
   * - ``fch_fwd[l]``
     - out
     - 1 per lane
     -
     - forwarded clock, fch_clk through the lane's clock gate
   * - ``fch_status[8l+7:8l]``
     - in
     - 8 per lane
     - fch_clk
     - status of the target last addressed by a status read
   * - ``reg_req``, ``reg_wr``
     - in
     - 1 each
     - mgmt_clk
     - register request and write flag
   * - ``reg_addr``
     - in
     - 16
     - mgmt_clk
     - register byte address
   * - ``reg_wdata``
     - in
     - 32
     - mgmt_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - mgmt_clk
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - mgmt_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``pwr_fail_n``
     - in
     - 1
     - async
     - power-fail indication, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains; ``scan_out`` reads 0 until the chains are stitched

Lane ``l`` (0 to 7) is the north-most lane for ``l = 0``.

Memory read port
----------------

Both channels are valid/ready streams on core_clk, and a transfer takes place
at a rising edge where valid and ready are both high. A request carries the
address of one block. The controller returns the block's 256 beats in order,
with ``mc_rd_last`` on the last, and returns the blocks of successive requests
in request order. At most two requests are outstanding: a request counts as
outstanding from its transfer until its last beat transfers.

``mc_req_valid`` stays high once raised until the request transfers, with
``mc_req_addr`` stable. The block may drop ``mc_rd_ready`` at any time. While a
request is outstanding it does so only when its two-entry input buffer is
full. An engine takes a beat in every cycle once it is open for its block's
load, so the buffer fills only when the first beats of a block requested ahead
of its engine's free arrive before that engine opens. The buffer then holds
beats 0 and 1 of that block, and ``mc_rd_ready`` stays low until the engine
opens, for at most 57 cycles less the controller's latency when nothing holds
the engine's output, and longer while its output is held. A beat that arrives
with no request outstanding is dropped and sets ``STATE.port_error``, as does
a ``mc_rd_last`` that does not fall on beat 255 or a beat 255 without it. The
block counts beats itself and never relies on ``mc_rd_last`` to frame a block.

Core reset contract. ``mc_req_valid`` and ``mc_rd_ready`` are forced low from
the instant ``core_rst_n`` falls, with no clock needed. The memory controller's
read channel shares ``core_rst_n`` and drops every request that it has not
completed when it is asserted, so no beat is owed to the block after a core
reset. This is an integration requirement. The reset also clears the beats in
the input buffer and every reservation that an engine holds.

Flash lanes
-----------

Each lane drives a 16-bit data bus, a 4-bit cycle type and a forwarded clock
to one flash channel. ``fch_dq`` and ``fch_ctl`` change on the rising edge of
``fch_fwd[l]`` and the channel samples them on its falling edge. The forwarded
clock runs while the lane is configured and out of reset, and is held low
otherwise. ``fch_status`` is sampled on fch_clk.

.. list-table:: Cycle types on ``fch_ctl``
   :header-rows: 1

   * - Code
     - Name
     - ``fch_dq``
   * - 0000
     - IDLE
     - 0
   * - 0001
     - CMD
     - bits 7:0 opcode, bits 11:8 target, bits 15:12 zero
   * - 0010
     - ADDR
     - 16 bits of the page index, low half first
   * - 0100
     - DATA
     - 16 bits of a page word, bits 15:0 of the word first

Other codes are never driven. The opcodes are 0x80 (program setup), 0x10
(program confirm) and 0x70 (status read).

Program sequence. A page is written to target ``t`` as one CMD 0x80 with
target ``t``, two ADDR cycles with the 32-bit page index, exactly
``4 * PAGE_WORDS`` DATA cycles (four per 64-bit word, low half first), and one
CMD 0x10 with target ``t``. IDLE cycles may stand anywhere between these
cycles, including within the data. The target programs the page on the
confirm and is busy for its program time.

Status read. CMD 0x70 with target ``t`` selects that target's status. The
channel drives ``fch_status[8l+7:8l]`` from the second fch_clk cycle after the
command until the next command, and the lane samples it in the fourth cycle
after the command (the command in cycle ``n``, the sample at the rising edge
that ends cycle ``n+4``). Bit 0 is READY (the target is not programming) and
bit 1 is FAIL (the target's last program failed). The other bits are not used.

Page order. A lane writes its targets in turn, one page each, starting at
target 0: round ``k`` writes page ``PAGE_BASE + k`` modulo 2^32 on targets 0,
1, ..., ``TARGETS-1`` that are not retired. The page index and the target are
advanced when the program setup is sent, so a page that is abandoned before
its confirm (by a reset) is skipped and never written again.

Status before reuse. Before a program setup on a target that has a program
that has not yet been checked, the lane reads its status. If READY, the FAIL
bit is taken as the result of that earlier program, and the page is written.
If not READY, the lane waits ``POLL.interval`` fch_clk cycles (counted from the
sample) and reads the status again, with the next status command at most 8
cycles after that wait. After ``POLL.limit`` reads without READY
the target is retired: it is skipped in every later round, its bit is set in
``LANE_STATUS.retired``, and its unchecked page is reported as failed. A
reported failure increments ``LANE_STATUS.failures`` and loads
``LANE_FAIL_PAGE`` with the target and page index.

After an fch reset every target counts as unchecked, because a program
confirmed before the reset may still run, so each is read as above before its
next program. Only a program confirmed since the reset is reported, since the
lane no longer knows the page of an earlier one. A FAIL bit read for an
earlier program is not reported, and a target that stays busy is retired
without a report. A failure whose check an fch reset cut off is therefore
found only by recovery, which sees the page's chunks missing or broken.

A core reset leaves the lane's targets as they are. As soon as the lane sees
the reset, if it has an unchecked program confirmed since its last fch reset,
it reads the status of every target below ``TARGETS`` that has an unchecked
program, in target order and as at a dump's end, and reports each failure
with the page of its program. It takes a configuration or a slot only
after these reads, so a later pointer load cannot change the pages reported.
This read-back is not a flush, and the lane reports no flush done for it.
It counts its reads toward POLL.limit afresh, and a status read in progress
when the lane sees the reset may be read again in it, its result counting once.

The lane streams without a gap while ``(TARGETS - 1)`` page transfers cover
the program time. A page of ``PAGE_WORDS`` words takes ``4 * PAGE_WORDS + 4``
fch_clk cycles at least. The design assumes a program time of at most 100 us,
so with 16 KB pages (2048 words, 10.2 us a page) 11 targets keep a lane
streaming. With fewer targets a lane waits on status reads and slows, but
loses nothing. The testbench's channel model uses a program time of three page
transfers with 4 targets.

Page content. A page holds whole chunk records. A record is a tag word
followed by the tag's count of data words. The lane starts a new page when the
next record does not fit in the words that are left, and fills the rest of the
page with zero words. A zero word is never a tag, and once a zero word starts
the padding, every later word of the page is zero. Records therefore never
cross a page, and a page can be read without its neighbours.

.. list-table:: Chunk tag
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - block number (the block's index within the dump)
   * - 39:32
     - chunk sequence within the stream, from 0
   * - 44:40
     - data word count, 0 to 31
   * - 47:45
     - zero
   * - 48
     - FIRST, the first chunk of a stream
   * - 49
     - LAST, the stream ends in this chunk (its trailer is the last word)
   * - 50
     - ABANDON, the compressed stream of this block is abandoned
   * - 51
     - RAW, the chunk belongs to a raw stream
   * - 52
     - FLUSH, the dump's end mark (count 0, block number 0, sequence 0)
   * - 55:53
     - zero
   * - 59:56
     - engine number, 15 for a flush
   * - 63:60
     - 0xA, the tag mark

Dump end. After every engine has closed its last chunk, with no request
presented or outstanding and no reservation held, each lane receives one flush
record through its staging buffer, writes it (opening a page if none is
open), pads and confirms its page, and then reads the status of every target
that has an unchecked program until each is READY or retired. Only then does
the lane report that its flush is done, and the dump is done when every lane
has. A lane reset before the dump is done clears that lane's flush. The lane
gets the flush record again and repeats the steps above. The flush never
overtakes a data chunk, because it is sent only after the engines are idle.

Block streams
-------------

Each block leaves its engine as a stream of words. The stream is cut into
chunks of at most 31 data words, and each chunk goes to whichever lane grants
it a staging slot. The chunks of one stream may thus lie on several lanes, and
their sequence numbers give the order. A chunk closes when it holds 31 data words, when
its stream ends or is abandoned, or 200 cycles after its grant. The time-out
keeps a slowly filling chunk from holding a slot while the lane drains its
other slot, which takes 232 cycles when full.

A compressed stream is a header word, the token bytes packed from byte 0 of the
next word with the last word padded with zero bytes, and a trailer word. A raw
stream is a header word, the 512 words of the block, and a trailer word.

.. list-table:: Header and trailer words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - 7:0
     - 0x01 compressed, 0x02 raw
   * - header
     - 31:8
     - zero
   * - header
     - 63:32
     - block number
   * - trailer
     - 15:0
     - token byte count ``T`` (4096 for a raw stream)
   * - trailer
     - 31:16
     - zero
   * - trailer
     - 63:32
     - CRC-32 of the 4096 block bytes

The CRC-32 is the common one of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final inversion), over bytes 0 to 4095 in order.

Tokens
~~~~~~

.. list-table::
   :header-rows: 1

   * - First byte
     - Token
   * - 0x00 to 0x0F
     - literal run of ``n = byte + 1`` bytes (1 to 16), which follow
   * - 0x10 to 0xDF
     - match of two bytes: the first byte's high nibble ``c`` (1 to 13) gives
       the length ``c + 3`` (4 to 16), its low nibble is distance bits 11:8,
       and the second byte is distance bits 7:0
   * - 0xE0 to 0xFF
     - never produced

A match with distance ``D`` (1 to 4095) and length ``L`` copies bytes one at a
time from ``D`` bytes back, so a match may overlap its own output.

Compression rules
~~~~~~~~~~~~~~~~~

The engine's token stream is fixed by the rules below. The reference model
reproduces every lookup, insert and candidate that they drop, and the stream
does not depend on stalls or on timing.

Keys. Position ``p`` (0 to 4092) has the key
``K(p) = b[p] | b[p+1] << 8 | b[p+2] << 16 | b[p+3] << 24``. Positions 4093 to
4095 have no key and are never looked up or inserted.

Hash. With ``rotl8(x, n)`` the left rotation of a byte,
``h(K) = b0 ^ rotl8(b1, 3) ^ rotl8(b2, 5) ^ rotl8(b3, 7)``, where ``b0`` to
``b3`` are the bytes of ``K`` from the lowest. The bank is ``h[7]`` and the
row is ``h[6:0]``.

Signature. ``sig(K) = (K ^ (K >> 13)) & 0x7FFFF`` (19 bits).

Table. Two banks of 128 rows. A row holds two entries: way 0 (bits 31:0, the
newer) and way 1 (bits 63:32). An entry is valid in bit 31, position in bits
30:19 and signature in bits 18:0. Every row of both banks is cleared while a
block loads.

Groups. Group ``g`` (0 to 1023) is positions ``4g`` to ``4g+3``. Groups are
taken in order. In group ``g``, for each bank ``B`` the lowest position of the
group that has a key and whose bank is ``B`` is the bank's lookup position
``P_B``. A bank with no such position does nothing for the group. The other
positions of the group are neither looked up nor inserted.

Lookup. Group ``g`` sees every insert of groups 0 to ``g-1`` and none of its
own. The candidate of bank ``B`` is way 0 of row ``row(P_B)`` if that entry is
valid with the signature ``sig(K(P_B))``, else way 1 if valid with that
signature, else there is none.

Insert. After the lookup, the row becomes way 1 = old way 0, way 0 =
``{1, P_B, sig(K(P_B))}``, whatever the match and the accept decide.

Candidate drop. The candidate of bank 1 is dropped in every group with
``g mod 4 = 0``, because its history copy serves the cursor refill in that
group's verify cycle.

Verify. A candidate at position ``Q`` for lookup position ``P`` has the window
``W = min(16 - (Q mod 8), 4096 - P)`` bytes. Its length ``L`` is the number of
leading ``i`` in ``0 .. W-1`` with ``b[Q+i] = b[P+i]``, stopping at the first
difference. The candidate is kept if ``L >= 4``, with distance ``P - Q``. A
longer repeat is coded as successive matches.

Accept. A cursor ``c`` starts at 0. For each group in order, a kept candidate
is eligible if ``P >= c``. If none is eligible the group does nothing. Else
the eligible candidate with the larger ``L`` is taken, the one from bank 0 on
a tie. The literal bytes ``c`` to ``P-1`` are then emitted, then the match
``(L, P-Q)``, and ``c`` becomes ``P + L``. After group 1023 the bytes ``c`` to
4095 are emitted as literals.

Literal runs. The literal bytes between two matches (or before the first, or
after the last) form a run, which is coded as tokens of 16 bytes from its
start, and a last token with the remainder. Each full 16-byte literal token is
sent at the accept of the group that completes it, and a shorter one at the
accept that ends its run.

Raw fallback
~~~~~~~~~~~~

A compressed stream is kept if ``T <= 4088``, so that it is shorter than the
raw stream of 514 words. Tokens stream out as they are made, so the engine
abandons the compressed stream as soon as it can no longer be kept. After the
accept of group ``g``, let ``x = max(c, 4g + 4)``, let ``E`` be the token bytes
that the positions below ``x`` take if the stream ended there (with the open
literal run of ``r`` bytes counted as ``r + ceil(r / 16)``), and let
``R = 4096 - x``. The stream is abandoned at the first group where
``E + 2 * ceil(R / 16) > 4088``. At group 1023 this bound equals ``T``.

An abandoned stream holds the header and the whole words of the token bytes
sent at the accepts before the abandoning group. A partial last word is not
sent, and the stream has no trailer. It is closed by a chunk with ABANDON set
(count 0 if the words sent fill the chunks before it) and never has LAST. The
engine then sends the block as a raw stream from its history. The words of the
abandoned stream stay on the lanes, and recovery ignores every chunk of a
compressed stream whose block has an ABANDON chunk.

End-of-block bound. At the history read of group 1023 the engine knows the
result of group 1020. With ``E`` and ``R`` as above for that group, the bound
``U = E + R + ceil(R / 16)`` is the longest that the final stream can become.
If ``U <= 4088`` the block cannot be abandoned, and the engine can take the
next block's load from the next cycle. Otherwise it waits for the accept of
group 1023 and frees 1284 cycles after its first history write when nothing
holds its pipeline. This is what gives a compressed block an occupancy of exactly 1280
cycles: 256 load cycles and 1024 group cycles.

Early bound. The engine takes the same bound ``U`` after group 959, where
``4g + 4 = 3840``. ``U`` is not monotonic, because the open literal run and
``R`` each round up to 16 on their own, and it can rise by one from one group
to any later group but never by more. The abandon bound
``E + 2 * ceil(R / 16)`` of every later group is at most ``U`` of an earlier
group, however, so a block whose ``U`` after group 959 is at most 4088 is never
abandoned. Such a block frees its engine two cycles after the history read of
group 1023 without the test after group 1020, whose ``U`` can be 4089 for it.
A block whose ``U`` after group 959 is above 4088 frees as stated above.

Raw blocks. A block that the distributor marks raw skips compression. It is
loaded in 256 cycles and sent as a raw stream at one word a cycle, and takes
its engine for about 770 cycles. An abandoned block takes its engine for about
1800 cycles.

Distributor and timing seen at the ports
----------------------------------------

A dump sends blocks ``0`` to ``DUMP_BLOCKS - 1``, block ``k`` at block address
``DUMP_BASE + k`` modulo 2^28, in order. Each request is presented only with an
engine reserved for it. An engine is free when it is idle, or when its current
compressed block has passed the end-of-block bound or the early bound. It is
soon free while its current block has passed the early bound and its free has
not yet come. The reserved engine is the lowest-numbered engine that is
enabled in ``ENGINES``, free and holds no reservation, or, when there is none,
the lowest-numbered enabled engine that is soon free and holds none, since the
block of a soon free engine waits at the port and holds back the blocks behind
it. The request for a block is presented in the cycle after its engine became
free or soon free, unless two requests are already outstanding or an earlier
request is still waiting for ``mc_req_ready``. The engine number of a block
therefore depends on timing, and the chunk tags name it.

An engine reserved while soon free holds the reservation, with the block
number and the raw flag, and starts the block's load once its current block
has made its last history read. Every other rule of a request stands: the
deadline monitor takes ``C``, ``N`` and ``S`` for the request as stated below,
and a block marked raw or a block that will be abandoned may be reserved
ahead. A held reservation is cleared only by its load or by a core reset.

A beat that transfers at the pins in cycle ``t`` and does not wait in the input
buffer is written into engine ``e``'s history in cycle ``t + 2 + floor(e / 2)``
(the input bus has a register at each engine column). A block's start at the
pins is the cycle of its last beat less 255, which is the cycle of its first
beat unless that beat waited, and its first history write comes in cycle
``start + 2 + floor(e / 2)`` whenever the controller sends beats 2 to 255
without a gap.

.. list-table:: Engine timing of a compressed block, from its first history write
   :header-rows: 1

   * - Cycle
     - Event
   * - 1219
     - result of the early bound after group 959
   * - 1220
     - soon free, when the bound passed
   * - 1221
     - request for the engine's next block presented, at the earliest
   * - 1278
     - history read of group 1023, the last
   * - 1280
     - free, and the next block's first history write at the earliest

The cycles hold when nothing holds the engine's pipeline, and come later
otherwise. An engine starts its next block no sooner than 1280 cycles after
the first history write of a compressed block. It opens for the next block's
beats early enough for a first write at exactly 1280 cycles when those beats
are waiting, unless its output fifo is nearly full in the last cycles of the
block, in which case the first write comes up to ``1 + floor(e / 2)`` cycles
later.

The testbench measures the figure ``block_cycles`` as the start-to-start period
of one engine: the cycles between the starts at the pins of two successive
blocks on one engine, read from the chunk tags, in a run whose controller
sends every block without a gap, over the kept blocks whose bound after group
959 is at most 4088. A kept block whose bound after group 959 is above 4088
holds its engine until it frees, and the request for its next block follows
the free. It is reported beside the figure (1284 cycles in the rate run, and
1288 for a block whose bound after group 1020 is also above 4088).

Deadline monitor
----------------

The monitor decides for each block whether it is sent raw, and when the dump
stops starting blocks.

``C``, the cycles left, equals ``BUDGET`` in the cycle in which the dump's
first request is presented and falls by one in every later cycle, stopping at
0. A dump of no blocks, or with ``ENGINES`` 0, leaves ``C`` as it was. ``N`` is
the number of blocks not yet presented. ``S`` is the sum of the output bytes
of the last eight compression results: a kept block counts ``T`` rounded up
to a multiple of 8, plus 16; an abandoned block counts the
8 times the words of its abandoned stream (header included) plus 4112. ``S`` starts each dump at 16384 (2:1
assumed) and takes each result in the third cycle after its engine reports it,
results of one cycle in engine order. An engine reports a kept block when its
trailer is packed, and an abandoned block when the trailer of its raw resend
is packed.

For each request, the values are taken as follows: ``C`` in the cycle in which
the request is presented, and ``N`` and ``S`` three cycles before it. Then:

- Stop. If ``C <= RESERVE`` the request is not presented, and no later one is.
  ``STATE.stopped`` is set and the dump goes on to its end once the blocks in
  flight are out.
- Ratio. Compression does not pay when ``S > 33751`` (1.03 output bytes for
  each input byte). While it does not pay, every block whose number is not a
  multiple of 16 is sent raw, and each multiple of 16 is compressed as a
  sample, so that ``S`` keeps measuring. The time rule below still applies to
  a sample.
- Time. With ``A = C - RESERVE``, ``need_c = max(256 N, (N S) >> 6) + 1280``
  and ``need_r = 528 N + 770``, a block is sent raw when ``need_c > A`` and
  ``need_r <= A``: the compressed dump would miss the budget and the raw dump
  would not.

Stop reserve
~~~~~~~~~~~~

After the stop point the dump ends once the blocks in flight have left their
engines and crossed the lanes, every lane has written and confirmed its flush
page, and every target's last program has been read as done. ``RESERVE`` must
cover all of it, so that every block presented is on flash, programmed and
checked before ``C`` reaches 0. Its value is the host's. In core_clk cycles,

.. code-block:: text

   RESERVE >= 2115 + M + 470 + ceil(2115 N_ENGINES / 16) + ceil(L * 1.25 / 0.6896)

   L = 4 D + 141 P + (P + 1) w + (4 PAGE_WORDS + 17) + t_prog + POLL.interval
       + 13 TARGETS + 16                            (fch_clk cycles of one lane)
   W = 1067 (N_ENGINES + 2) + 13 N_ENGINES          (words still to cross the lanes)
   D = ceil(W / 8)                                  (words for each of the eight lanes)
   P = ceil(D / (PAGE_WORDS - 31)) + 1              (pages that they open)
   w = t_prog - (T_s - 1)(4 PAGE_WORDS + 4) + POLL.interval + 13
       where t_prog > (T_s - 1)(4 PAGE_WORDS + 4), else 0

with ``t_prog`` the program time of a page in fch_clk cycles and ``T_s`` the
fewest targets in service that the host allows for on a lane (``TARGETS``
when none may retire). The terms are these:

.. list-table::
   :header-rows: 1

   * - Term
     - Covers
   * - 2115
     - the engine time of the block presented last, from its presentation: up
       to 59 cycles for its engine to free, 256 for the load of the block
       ahead of it and 1800 of an abandoned block
   * - ``M``
     - the memory controller's wait for ``mc_req_ready`` on the reserved
       requests, plus its first-beat latency beyond 59 cycles (0 for a
       controller that takes every request at once and returns the first beat
       within 59 cycles)
   * - 470
     - the two staging slots of a lane, 64 words at 4 fch_clk cycles a word
   * - ``2115 N_ENGINES / 16``
     - the time in which an engine waits for a slot while a lane is idle,
       because both of that lane's slots are granted to chunks that are still
       open
   * - ``W``
     - at most ``N_ENGINES + 2`` blocks in flight, each sending at most 1067
       words with their tags: an abandoned stream of at most 512 words in at
       most 24 chunks (16 full, up to 7 closed by the 200-cycle time-out and
       the ABANDON chunk) and a raw stream of 514 words in 17; and a packer
       fifo on each engine with up to 12 words of an earlier block and a tag
   * - ``4 D``
     - 4 fch_clk cycles a word, the chunks spread over the eight lanes by the
       slot grants
   * - ``141 P``
     - on each page up to 31 words of padding (a record that does not fit
       starts the next page), 4 command and address cycles and a status read
       before reuse (13 cycles)
   * - ``(P + 1) w``
     - on each page, and on the flush page, the wait for a target whose last
       program has not ended when the lane comes back to it
   * - ``4 PAGE_WORDS + 17``
     - the flush record with a full page of padding, its commands and a
       status read
   * - ``t_prog + POLL.interval + 13 TARGETS``
     - the program of the flush page and the final status reads, one of them
       after a busy sample
   * - 16
     - the crossings of the flush to the lanes and of the flush done back

The engine terms and the lane terms add because an engine waits on its output
only while no slot is free, that is while every lane is busy or holds a slot
granted to an open chunk. The rule holds for any data. It assumes that all
eight lanes are in service (with a lane whose targets are all retired, ``D``
is ``ceil(W / 7)``), that ``POLL.limit`` is at least
``1 + ceil((t_prog - 4) / (POLL.interval + 5))`` so that the flush page's
target is not retired while it programs, and that no core or fch reset comes
after the stop point. A reset in the drain abandons open pages and staging
slots: ``CHUNKS_LOST`` then counts what was lost, and ``BLOCKS_DONE`` no
longer implies that a block can be recovered.

A dump that ends before ``C`` reaches 0 leaves hold-up time in which a
configuration committed during the dump takes effect. Such a commit must
clear ARM or move ``PAGE_BASE`` past the dump's pages, since a dump started
from it writes from ``PAGE_BASE`` on target 0 again.

.. list-table:: Worked figures for ``RESERVE`` (core_clk cycles, ``M`` = 0)
   :header-rows: 1

   * - Settings
     - 3 engines
     - 4 engines
     - 5 engines
     - 6 engines
   * - 128-word pages, 4 targets, ``t_prog`` 1548, ``POLL`` 64 reads at
       an interval of 64
     - 13904
     - 15526
     - 16892
     - 18515
   * - the same with 2 targets (``w`` = 1109)
     - 31949
     - 37591
     - 40968
     - 46611
   * - 2048-word pages, 11 targets, ``t_prog`` 80000 (100 us),
       ``POLL.interval`` 1024 with ``POLL.limit`` at least 79
     - 170402
     - 171513
     - 172624
     - 173736
   * - the same with one retirement allowed (``T_s`` = 10, ``w`` = 7273)
     - 209952
     - 211063
     - 212174
     - 213286
   * - 2048-word pages with the reset value of 4 targets, ``t_prog`` 80000
     - 477203
     - 478314
     - 479425
     - 480537

At 2048-word pages, a lane streams without waiting while
``t_prog <= (T_s - 1)(4 PAGE_WORDS + 4)``, that is up to 24588 fch_clk cycles
(30.7 us) with four targets and 81960 (102 us) with eleven.

Registers
---------

The register port is a four-phase interlock on mgmt_clk. The host raises
``reg_req`` with ``reg_addr``, ``reg_wr`` and ``reg_wdata`` stable. The block
performs the access and raises ``reg_ack``, with ``reg_rdata`` valid from then
until ``reg_ack`` falls. The host drops ``reg_req``, and the block then drops
``reg_ack``. The host raises ``reg_req`` again only after ``reg_ack`` is low.
``reg_ack`` follows ``reg_req`` by at most 4 mgmt_clk cycles, and falls at
most 4 cycles after ``reg_req`` falls, except where it is withheld as stated
below. An access withheld while the core or the lanes are in reset is
acknowledged at most 8 mgmt_clk cycles after that reset ends. An access
acknowledged at one of the first two mgmt_clk edges after a core or fch reset
begins is handled as if that reset had not begun, and the withholding starts
from the next edge. ``reg_ack`` is forced low
from the instant ``mgmt_rst_n`` falls, and for an access that starts in the
first cycles after the mgmt reset ends, the 4 cycles count from the second
edge after the release, when the reset synchronizer lets go.

Addresses are byte addresses of 32-bit registers. A read of an unmapped
address returns 0, and a write to it or to a read-only register is
acknowledged and has no effect. Configuration registers hold the host's values
in mgmt_clk. They take effect only when ``COMMIT`` is written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x56444301
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ARM: a power fail starts a dump. Bit 8 START: writing 1 starts a
       dump as a power fail would (reads 0). Part of the configuration.
   * - 0x008
     - COMMIT
     - WO, RO bits
     - 0
     - writing sends the configuration to the core and then the lanes. Reads
       bit 0 held (a configuration was committed since the mgmt reset), bit 1
       the core has taken the latest commit, bit 2 every lane has taken it. A
       commit that waits for a running dump to end reads 0 in bits 1 and 2,
       and bit 2 reads 0 until the core has taken it.
   * - 0x010
     - DUMP_BASE
     - RW
     - 0
     - bits 27:0, block address of block 0
   * - 0x014
     - DUMP_BLOCKS
     - RW
     - 0
     - bits 23:0, blocks in the dump
   * - 0x018
     - BUDGET
     - RW
     - 0
     - hold-up budget in core_clk cycles
   * - 0x01C
     - RESERVE
     - RW
     - 0
     - bits 23:0, stop reserve in core_clk cycles, at least the figure of
       the stop reserve rule under Deadline monitor (15526 at four engines
       with 128-word pages, 4 targets, a program time of 1548 fch_clk
       cycles and a poll interval of 64)
   * - 0x020
     - PAGE_WORDS
     - RW
     - 2048
     - bits 15:0, 64-bit words in a page, 32 or more
   * - 0x024
     - TARGETS
     - RW
     - 4
     - bits 3:0, targets on each lane, 1 to 15 (0 counts as 1). The lane
       streams while ``(TARGETS - 1)`` page transfers cover the program time,
       and the stop reserve counts the wait otherwise
   * - 0x028
     - PAGE_BASE
     - RW
     - 0
     - page index of round 0 on every target
   * - 0x02C
     - POLL
     - RW
     - 0x00100040
     - bits 15:0 interval in fch_clk cycles, bits 31:16 limit of status
       reads, at least ``1 + ceil((t_prog - 4) / (interval + 5))`` so that a
       target is not retired while it programs
   * - 0x030
     - ENGINES
     - RW
     - all engines
     - bit ``e`` enables engine ``e``. Bits at and above ``N_ENGINES`` read 0
       and cannot be set, so the reset value is 0x0F with four engines. With
       0, a dump presents no request and goes on to its flush.
   * - 0x040
     - STATE
     - RO
     - 0
     - bits 2:0 dump state (0 idle, 1 dumping, 2 flushing, 3 done). Bit 4 raw
       mode, the ratio rule in force, 1 only while dumping. Bit 5 stopped. Bit
       6 port_error, cleared at a dump's start and by a core reset. Bit 12 core
       in reset, bit 13 lanes in reset. Bit 14 power fail, the filtered
       power-fail input is low.
   * - 0x044
     - BLOCKS_STARTED
     - RO
     - 0
     - requests presented in the dump, including those made ahead of their
       engine's free. During a dump it exceeds BLOCKS_DONE by at most
       ``N_ENGINES + 2``, and the two are equal when the dump is done.
   * - 0x048
     - BLOCKS_DONE
     - RO
     - 0
     - blocks whose stream ended (raw or compressed, not abandoned)
   * - 0x04C
     - BLOCKS_RAW
     - RO
     - 0
     - blocks sent raw, marked or abandoned
   * - 0x050
     - BLOCKS_ABANDONED
     - RO
     - 0
     - compressed streams abandoned
   * - 0x054
     - CHUNKS_LOST
     - RO
     - 0
     - chunks lost to lane resets: those open on the lanes, the closed ones in
       the staging slots that the crossbar discards, and the records on the
       pages that the lanes abandon. BLOCKS_STARTED to CHUNKS_LOST count within
       the current or last dump. A dump's start and a core reset clear them.
   * - 0x058
     - CYCLES_LEFT
     - RO
     - 0
     - ``C``
   * - 0x060 + 4l
     - LANE_STATUS[l]
     - RO
     - 0
     - bits 14:0 retired targets, bits 23:16 failures (saturating), bit 24
       flush done
   * - 0x080 + 4l
     - LANE_FAIL_PAGE[l]
     - RO
     - 0
     - bits 31:28 target, bits 27:0 page index of the last failure

Status registers (0x040 to 0x09C) read a snapshot that the core and each lane
send to mgmt_clk and renew continuously, at most 2 us old.

Configuration
~~~~~~~~~~~~~

A COMMIT write copies CTRL, DUMP_BASE, DUMP_BLOCKS, BUDGET, RESERVE and
ENGINES (the core part) and PAGE_WORDS, TARGETS, PAGE_BASE and POLL (the lane
part) into the held configuration. The core part is sent to the core as held
data with a toggle. The core takes it only while no dump runs, so one that
arrives during a dump waits until the dump is done (``STATE`` reads 3). A
stopped dump is done once its blocks in flight, reserved ones included, are
out and the lanes have flushed, so a configuration never meets a held
reservation.

The lane part is sent to every lane, as held data with a toggle, only after
the core has acknowledged the core part of the same commit. The first such
transfer of a commit also tells the lanes to load their page index from
PAGE_BASE and start at target 0. A dump starts only while every lane holds the
lane part of the configuration that the core holds, or has just been reset and
gets that part again. Each dump is therefore
written wholly in the lane part of the commit that it started from, and a
lane sees no later commit until the core's dump is done, which is after every
lane has flushed it.

The host may commit at any time, also during a dump and while a stop waits. A
commit replaces the held configuration, and the dump after the running one
is written in the latest commit. An earlier commit whose core part was already
on its way to the core is taken by the core first, but no dump starts from
it, since its lane part never reaches the lanes. ``COMMIT`` reads bit 1 once
the core has taken the latest commit and bit 2 once every lane has taken it,
so bit 2 never reads 1 before bit 1. A dump can start once it reads 7.

A dump starts when the core has a configuration with ARM set and the filtered
power-fail input is low, or when a START arrives, provided the core has
received a configuration since its own reset, has not started a dump since
it received one, and the lanes hold its lane part. A dump is thus run once for
each configuration. A START that arrives while the core has such a
configuration but the lanes do not hold its lane part yet waits for them, and
a START at any other time is ignored. The lanes hold the lane part of a commit
within 16 mgmt_clk cycles of the COMMIT write's acknowledge when no dump runs,
no lane is reading back after a core reset, and no reset comes. The
power-fail input is synchronized and filtered: it counts as low after 8
consecutive low samples on core_clk, and high again after 8 high ones.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer. The table gives the minimum length of each and its
effect on the other domains. Each minimum covers the domain's own reset
synchronizer and pipelines. The other domains catch a reset of any length at
once in their own reset synchronizers, so it is seen everywhere. Each takes it
on its own clock before any use, and acts on it from the second or third edge
after the reset begins (the first or second in mgmt_clk), in the same cycle in
every register.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Own domain
     - Other domains
   * - ``core_rst_n``
     - 8 core_clk cycles
     - Read port handshakes low at once. Dump aborted, engines with their
       held reservations, input buffer, crossbar, distributor and monitor
       cleared, configuration lost.
     - Lanes abandon the pages that they were loading without a confirm and
       discard their staging slots, then a lane with an unchecked program
       confirmed since its last fch reset reads back its unchecked programs
       (section *Flash lanes*). The register file withholds ``reg_ack`` for
       START, COMMIT and the core status registers until the core is out of
       reset, then sends the held configuration again if it has one. The
       lanes keep theirs, and get the held lane part once the core has taken
       it if it is a later commit.
   * - ``fch_rst_n``
     - 8 fch_clk cycles
     - Lanes cleared, open pages abandoned, except each lane's round page
       index and target, which no reset clears. Configuration lost.
     - The crossbar cancels the lane's grants and discards its slots. An
       engine with an open chunk on the lane closes it as lost. Each lost
       chunk counts in CHUNKS_LOST: the open chunks, the closed chunks in the
       slots, and the records of the page that the lane was loading, which
       the lane sends to the core after the reset, one every 8 fch_clk cycles.
       No slot is granted on the lane until it has sent them and has its
       configuration again, which the register file sends once the lane is
       out of reset. That is the lane part that the lanes last
       received, so during a dump it is the running dump's, and with no
       pointer load unless that part's pointers were never loaded by every
       lane. A later commit follows once the core has taken it. ``reg_ack`` is
       withheld for COMMIT and the lane status registers while the lanes are
       in reset.
   * - ``mgmt_rst_n``
     - 8 mgmt_clk cycles
     - ``reg_ack`` low at once. Registers take their reset values, and the
       held configuration is forgotten.
     - A running dump goes on with the configuration that it started with.
       Nothing is sent to the core or the lanes until the host commits a new
       configuration. A configuration that the core and the lanes both held
       before the reset, with no COMMIT written since, can still start a dump.
       After a COMMIT whose parts had not reached both the core and every lane,
       no dump starts until the host commits again. After a later lane reset
       the register file still sends the lanes the lane part that they last
       had, and once every lane has it again the held configuration can start
       a dump.

A core reset during a dump leaves the dump to start again from block 0 when
the configuration is sent again and the power-fail input is still low. The
lanes go on after the pages that they have written, so the earlier copies of
the blocks stay readable and recovery takes any complete copy. ``C`` starts
again from ``BUDGET``, so the host must allow for the time already spent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A configuration register is written during a dump
     - Stored in mgmt_clk. It takes effect at the next COMMIT, and a COMMIT
       during a dump takes effect when the dump ends, in the core first and
       then in the lanes.
   * - A COMMIT while the core holds a configuration from which no dump has
       started, and a power fail or START comes at the same time
     - The core decides alone. Either it takes the new configuration and the
       dump starts from it once the lanes hold its lane part, or the dump
       starts from the old one and runs wholly in it, and the new one takes
       effect when that dump is done.
   * - A START written while the core is in reset
     - Acknowledged once the core is out of reset. It is ignored if it reaches
       the core before the configuration that the register file sends again,
       so the host writes START after ``COMMIT`` reads 7 again.
   * - A START before the lanes hold the lane part of the core's
       configuration
     - Waits, and starts the dump from the configuration that the core holds
       once the lanes hold its lane part, which is a later one if the host
       commits again meanwhile. A core reset discards it.
   * - A register read of the status during a dump
     - Returns the last snapshot, at most 2 us old.
   * - START or a power fail while a dump runs
     - Ignored.
   * - A power fail during a register access
     - Both proceed. The access completes as normal.
   * - A power fail while the core is in reset, or before it has a configuration
     - No dump starts until the core has its configuration. The dump then
       starts if the input is still low.
   * - Two engines ask for a slot in the same cycle
     - Each lane grants one free slot to one engine at a time, in round robin
       over the engines. Which lane serves which engine is free.
   * - A flush meets an open chunk
     - Cannot happen: the flush is sent after every engine has closed its
       last chunk.
   * - A stop point while engines compress
     - The blocks in flight finish and their chunks are written before the
       flush. A block already reserved ahead of its engine's free is in flight.
   * - A free engine and a soon free engine when a request is presented
     - The free one takes the request, the lowest-numbered of the free ones.
   * - A request made ahead meets ``mc_req_ready`` held low
     - The request stays presented. Its engine frees, starts the load and
       waits for the beats, and the flush waits for the block.
   * - A core reset between a request made ahead and its engine's free
     - The handshakes fall at once, the controller drops the request, and the
       buffered beats and the reservation are cleared. The dump starts again
       from block 0.
   * - All targets of a lane retired
     - The lane grants no more slots and reports its flush as done at once.
       Its records are lost and recovery finds the blocks that they held by
       their missing chunks.

Recovery
--------

Recovery reads every programmed page, takes the records of each, and groups
the chunks by block number and stream kind (RAW or not). A stream is complete
when its chunks run from sequence 0 (FIRST) to a chunk with LAST without a
gap. A block is recovered from its complete compressed stream when no chunk of
that stream has ABANDON, else from its complete raw stream, and is checked
against the CRC-32 in its trailer.
