Sustenance-VDC design review
============================

The plan of Sustenance-VDC was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or sign-off check that covers it. A row
is open until its covering run has been seen to pass.

The testbench runs named below are ``workload``, ``rate``, ``incompressible``,
``repeats``, ``deadline``, ``mixed``, ``resets``, ``resets_min``, ``reqchan``,
``lanes``, ``regs`` and ``limits``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A block whose tokens end at 4,100 bytes is abandoned at accept, three
       cycles after its last history read. By then the next load has written
       words 0 to 5 of copy A, and the raw resend stores 48 bytes of the next
       block under the first block's CRC.
     - blocks a requirement
     - At the last history read the engine bounds the final length. The next
       load starts at once only if the bound is below the raw size, else it
       waits for accept. The distributor reserves an engine only after that
       bound.
     - ``rate``, with blocks whose tokens end at 4,080 to 4,110 bytes, each
       stored byte and CRC checked against the model
     - closed: the covering runs pass at e33cfda
   * - 2
     - A core reset with 100 of 256 beats in and a second request
       outstanding. The ingress forgets the 412 owed beats, and every later
       block is shifted by one request, with a valid CRC over the wrong data.
     - blocks a requirement
     - The port handshake outputs are gated by the asynchronously asserted
       reset. The memory controller's read channel shares ``core_rst_n`` and
       drops uncompleted requests (an integration requirement), and the
       testbench's controller model does the same.
     - ``resets`` and ``resets_min``, a core reset at the first, a middle and
       the last beat with two requests outstanding, then a clean dump
     - closed: the covering runs pass at e33cfda
   * - 3
     - A core reset after the host has configured a dump. Resetting both
       sides of a crossing either clears the host's settings or leaves reads
       that the core no longer holds, so the next power fail dumps no block.
       A register write during the reset is acknowledged and lost, and an fch
       reset in mid-chunk lets an engine finish a chunk into a moved slot.
     - blocks a requirement
     - A reset from another domain clears only a crossing's handshake flops.
       The configuration is sent again once both sides are out of reset, and
       no dump starts without it. ``reg_ack`` is withheld for registers behind
       a domain in reset. An fch reset cancels the lane's grants, and the open
       chunk is closed as lost and counted.
     - ``resets``, ``resets_min`` and ``regs``, with each reset alone in
       mid-traffic, an access in the first cycle after each reset, and the
       resets at minimum length alone and together
     - closed: the covering runs pass at e33cfda
   * - 4
     - At dump end each lane holds an open page that is never confirmed. A
       target that stays busy stalls its lane for good, and a program failure
       is never reported.
     - blocks a requirement
     - A flush record through the slot path pads and confirms the open page,
       at dump end and at the stop point. The status poll has a limit after
       which the target is retired, and failures are reported with their
       page.
     - ``lanes`` (partial pages, a target held busy, a program failure) and
       ``deadline`` (a budget that runs out in mid-dump)
     - closed: the covering runs pass at e33cfda
   * - 5
     - Near 1:1 data abandoned at block end costs about 1,800 engine cycles
       and 8,500 lane bytes a block. A raw switch on time left alone moves a
       dump that would fit with compression to raw, which then does not fit.
     - costs margin
     - Raw is chosen when the output ratio exceeds about 1.03, or when the
       cycles left cover a raw dump but not a compressed one. The block
       occupancy is measured on compressed blocks, and the cost of an
       abandoned block is stated.
     - ``incompressible``, and ``deadline`` one cycle either side of the
       switch and of the stop point
     - closed: the covering runs pass at e33cfda
   * - 6
     - With ``mc_req_ready`` held high and registered at the pin, the
       request logic sees each transfer one edge late and sends every request
       twice, which shifts the data by one block.
     - blocks a requirement
     - The next state of ``mc_req_valid`` takes ``mc_req_ready`` from the pin
       through one gate.
     - ``reqchan``, with ready held high and with ready toggling each cycle
     - closed: the covering runs pass at e33cfda
   * - 7
     - A block dense in one half and zero in the other holds a slot open for
       about 515 cycles while the lane drains its other slot in 232, so 2:1
       data sustains only about 14.5 bytes per cycle. A slot also holds 31
       data words, not 32.
     - blocks a requirement
     - A chunk closes when full, at block end, or after 200 cycles open (below the 232 cycles in which a lane drains a full slot). A
       slot holds a tag and up to 31 words.
     - ``workload``, mixing dense, padded and zero blocks at 2:1 overall, at
       16 bytes per cycle
     - closed at four engines: the workload gives 12,800 bytes per 1000
       cycles, the rate of four engines, with the requests made ahead (rows 20
       to 26); 16,000 would need five or six engines
   * - 8
     - A continuation candidate for a match that fills its 9 to 16 byte
       window cannot be verified before the accept of the group where the
       window ends.
     - costs margin
     - A match ends at its candidate's two-word window, and a longer repeat
       is coded as successive matches.
     - ``repeats``, byte for byte against the model, with the ratio recorded
     - closed: the covering runs pass at e33cfda
   * - 9
     - Four targets keep a lane streaming only if a page programs within
       three transfer times, which nothing stated. With a 200 us program time
       the eight lanes carry 1.7 bytes per cycle.
     - blocks a requirement
     - Page size and targets per lane are registers, the lane streams while
       its other targets' transfers cover the program time, and the
       specification states the program time that it assumes.
     - ``workload`` at the stated program time, and ``lanes`` with a slow
       program that slows the lane without loss
     - closed: the covering runs pass at e33cfda
   * - 10
     - With 35 ps of setup uncertainty on the forwarded clocks, the ±40 ps
       lane window leaves 5 ps, and matched paths of about 95 ps miss it by
       4.5 ps under 5% OCV.
     - blocks a requirement
     - The fch_clk jitter is common to a lane's data and its forwarded clock,
       so the forwarded clocks carry 8 ps each way and the window is ±32 ps.
       A lane's data and clock paths are built from the same cells.
     - sign-off slack on each ``fch_dq`` and ``fch_ctl`` port at SS and FF,
       and the per-lane skew table from extracted parasitics
     - closed: sign-off's slack check and ``make check-lanes`` pass at
       89762e2
   * - 11
     - A forwarded-clock spread of 150 ps puts the lane flops of lanes 0 and
       7 about 75 ps from their mean, past the 62 ps that sign-off allows
       port registers at 1250 ps.
     - costs margin
     - The fch_clk branches to the lanes are equal, with the lane flops
       within 50 ps of one another at both corners. The west port flops lie
       within 34 ps of their mean.
     - sign-off's clock check, and the project's clock spread and skew
       scripts
     - closed: sign-off's clocks check and ``make check-clocks`` pass at
       89762e2
   * - 12
     - Each macro input needs about 50 ps of hold at all corners, which is
       about 16,800 hold buffers on 3,360 inputs, near the capacity of a
       sign-off run on the build machine.
     - costs margin
     - Write masks are tied, the macro clock pins are clocked 30 to 40 ps
       early from the register tree, the kit's hold delay cells are allowed,
       and hold buffers count in the cell budget of about 110,000 placed
       cells.
     - the placed cell count and hold buffer count in each run record, and
       FF hold at sign-off
     - closed: 2,767 hold cells in 96,126 placed cells, FF hold +6.7 ps at
       89762e2
   * - 13
     - The IR budget counted only the 82 mW of macros. With logic and clock
       the block draws about 142 mW (2.7 W/mm²), and bumps 50 um apart that
       each feed one point would drop about 4.6%.
     - costs margin
     - The grid is sized from the workload's power, with bumps 40 um apart on
       each rail and 16 um pads fed as pad-wide source points.
     - sign-off static IR drop with the stated bump array
     - closed: with M5 straps over every macro and the checkerboard bump
       array of the integration notes, the workload draws 282.8 mW and the
       drop is 2.45% on VDD and 2.60% on VSS in the whole sign-off run at
       8e3c638 (it was 3.39% and 5.71% at 89762e2)

Specification review
--------------------

A second review worked cases through the rules of the interface
specification. Each fix below is stated in *Sustenance-VDC interface*.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - A 2:1 block whose first half does not compress has more output than
       input at mid-block, so the abandon rule sends it raw.
     - blocks a requirement
     - The engine abandons only when the output so far plus the smallest
       coding of the rest exceeds the raw size.
     - ``rate`` and ``mixed``
     - closed: the covering runs pass at e33cfda
   * - 15
     - A short region that does not compress switches the rest of the dump
       to raw for good.
     - blocks a requirement
     - The ratio is measured over the last eight compression results, one
       block in 16 is compressed as a sample while raw, and the time rule
       compares the cycles left with the remaining blocks at the compressed
       and the raw rate.
     - ``mixed`` and ``deadline``
     - closed: the covering runs pass at e33cfda
   * - 16
     - At dump end the last programs are neither checked nor allowed for in
       the stop reserve, so a failure there goes unreported or past the
       budget.
     - blocks a requirement
     - The flush polls each target with an unchecked program before it
       reports done, and ``RESERVE`` covers the program time and the final
       status reads.
     - ``lanes``
     - closed: the covering runs pass at e33cfda
   * - 17
     - After an fch reset a lane programs pages that were already written.
     - blocks a requirement
     - Each lane's round page index and target survive every reset and
       advance at program setup, so an abandoned page is skipped. No slot is
       granted until the lane has its configuration again.
     - ``resets``
     - closed: the covering runs pass at e33cfda
   * - 18
     - A mgmt reset during a dump overwrites the running configuration with
       reset values.
     - blocks a requirement
     - After a mgmt reset the register file sends nothing until a new
       commit, and the core and lanes take no configuration during a dump.
     - ``resets``
     - closed: the covering runs pass at e33cfda
   * - 19
     - The flush record can overtake data still in the engines.
     - blocks a requirement
     - The flush is sent only after every engine is idle.
     - ``lanes`` and ``workload``
     - closed: the covering runs pass at e33cfda

Request-ahead review
--------------------

A third review worked cases through the change that has the distributor
request a block ahead of its engine's free, from the interface specification
and the proposed change alone. Each fix below is in the RTL and stated in
*Sustenance-VDC interface*, sections "Raw fallback" and "Distributor and
timing seen at the ports".

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 20
     - A block kept at ``T = 4088`` whose bound is 4088 after the early group
       and 4089 after group 1020. The proposal took the bound to fall from
       group to group, but the open run and ``R`` each round up on their own,
       so it can rise by one. The engine, already asked ahead, would wait for
       the last accept while the next block's beats came in on the early
       prediction.
     - blocks a requirement
     - The abandon bound of every later group is at most the early bound, so
       a block that passes the early bound is never abandoned. It frees two
       cycles after its last history read with no test after group 1020, and
       ``block_cycles`` counts the blocks that pass the early bound.
     - ``rate`` with such a block followed by another on its engine 1280
       cycles later, every stream against the model; the reference model's
       check over random blocks that no such block is abandoned and that the
       bound rises by at most one
     - closed: the covering runs pass at four, five and six engines
   * - 21
     - An engine goes idle after a raw block while a lower-numbered engine is
       soon free. Picking the lower one puts its block at the head of the
       port to wait, and the idle engine's block comes only after all 256
       beats of it, about 39 cycles later than needed.
     - costs margin
     - The distributor picks the lowest-numbered enabled engine that is free
       and holds no reservation, and a soon free one only when none is free.
     - the distributor's unit bench, which holds the rule in every
       presentation; at the top level, no request made ahead while an engine
       is certainly idle
     - closed: the unit bench meets the case twice and passes; no top-level
       run meets it
   * - 22
     - A block presented ahead at the stop point waits up to 59 cycles for
       its engine and 256 for the block ahead of it before its own 1800
       cycles, which the stated reserve did not cover, and two engines may
       each hold a reservation.
     - blocks a requirement
     - The specification states that the block in flight longest may take
       2115 cycles from its presentation, besides the controller's wait for
       ``mc_req_ready``, and that at most ``N_ENGINES + 2`` blocks are in
       flight at a stop.
     - the stop point of ``deadline``, with every block in flight recovered;
       since release 1.2 its hold-up part, which ends the hold-up when ``C``
       reaches 0
     - closed in release 1.2: the stated reserve left out the drain of the
       blocks in flight, short by 274, 758 and 1192 cycles at four, five and
       six engines when the lanes hold the output; the stop reserve rule now
       counts it (rows 32 to 40), and the hold-up part stops with two blocks
       reserved on two engines at four, five and six engines and recovers
       every block by the hold-up end, where ``RESERVE`` by the old rule
       loses pages at every count. The first stop point of ``deadline``
       still misses two reservations at five engines
   * - 23
     - One engine, two blocks, and ``mc_req_ready`` low from before the
       second request until after the engine has closed the first block's
       last chunk. An engine with a held reservation counted as idle would
       let the flush out ahead of the second block.
     - blocks a requirement
     - An engine holding a reservation is never idle, and it starts the load
       when it frees, before the request transfers. The flush waits for every
       presented request and every reservation.
     - ``reqchan`` with ready held low for 400 cycles after each
       presentation, then the same with a gap of 300 cycles before beat 0
     - closed: the covering runs pass at four, five and six engines
   * - 24
     - Beats 0 and 1 of a block requested ahead transfer about 39 cycles
       before their engine writes them, so the rule that a beat is written
       ``2 + floor(e / 2)`` cycles after its transfer fails for them, and
       ``block_cycles`` from the first beat would read 1,217 to 1,253.
     - documentation only
     - A block's start at the pins is its last beat less 255, and
       ``block_cycles`` is measured between the starts of two blocks on one
       engine. The specification bounds the time that ``mc_rd_ready`` stays
       low.
     - ``rate``, with a controller that returns beats from the cycle after
       the request, so that beats wait in the buffer
     - closed: the covering runs pass at four, five and six engines
   * - 25
     - A commit that waits for the end of a dump meets a stop while an
       engine holds a reservation, which it could bind to a disabled engine.
     - documentation only
     - A configuration waits until the dump is done, which a stopped dump is
       only once its blocks in flight, reserved ones included, are out. A
       held reservation is cleared only by its load or a core reset.
     - ``regs``, with a commit during a dump taking effect after it
     - closed: the covering runs pass at four, five and six engines; ``regs``
       commits during a dump whose stop point comes while an engine holds a
       reservation, and the reserved block comes from that engine
   * - 26
     - ``BLOCKS_STARTED`` counts blocks that have not started, so it can
       exceed ``BLOCKS_DONE`` by ``N_ENGINES + 2``.
     - documentation only
     - The register counts requests presented, including those made ahead,
       with the bound stated, and equals ``BLOCKS_DONE`` at the end of a dump.
     - ``mixed`` and ``incompressible``, with the bound held in every status
       read during the dump
     - closed: the covering runs pass at four, five and six engines

Clock-gating review
-------------------

A fourth review worked cases through the change that gates each macro clock
pin by the macro's own enable, for release 1.1, from the specification, the
plan and the proposed change alone. Its figures were estimates from the
release 1.0 paths and the kit's Liberty. The fixes below are in the plan's
clock structure and power budget and in the tree stage.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 27
     - The history RAM's ``ce`` at SS, where the gate's enable shares the net
       that hold repair buffered for the macro's own ``ce_in`` (a HB1xp67 at
       701.8 ps with a 96.9 ps slew in release 1.0). The gate's clock input
       rises about 71 ps ahead of the macro pin, and its enable setup at that
       slew is about 84 ps, which leaves about 7 ps before any wire and
       nothing beyond 0.5 fF more. Taken ahead of the hold buffer the same
       path keeps about 84 ps.
     - costs margin
     - The gate's enable needs no hold delay, so hold repair must not place
       it behind a buffer made for the macro pin. The gate is a stronger
       ICGx3, placed at the pin, and the enable slack of every gate is
       reported at SS with the driver of its net.
     - setup at SS in both modes on the 48 gate enables, the worst ten in the
       run record
     - closed: on the release 1.1 layout the enable of every gate is driven
       ahead of any hold buffer, and the worst, a history RAM's ``ce``, has
       +73.3 ps at SS; sign-off's timing passes
   * - 28
     - Every macro clock comes about 41 ps later at SS through the gate and
       its pin buffer. Hanging a branch one level up wins back about 27 ps,
       so a history RAM is about 14 ps later than in release 1.0, and a macro
       left at its old tap point is about 20 ps late at FF, where hold on the
       history ``ce_in``, the table ``ren_in`` and the staging ``wen_in``
       falls to about -2 to -4 ps before repair.
     - costs margin
     - The tree stage takes each branch as near its tap as the clock-path
       slew allows: the nearest branch above a late macro climbs first, and
       where its feeder stands too far it moves beside its driver if the
       estimated slew at its loads stays within 35 ps. Leads short of
       30 ps are reported, and hold repair pays for them in hold cells,
       which count in the cell budget.
     - the tree stage's lead of every macro, the hold cell count, FF hold at
       sign-off and setup on the macro read paths at SS
     - closed with a shortfall: the tables and staging reads are 30 to 40 ps
       early, the history RAMs 24 to 29 ps and the staging writes 10 to
       16 ps; the final layout has 2122 hold cells (2074 in release 1.0) and
       sign-off's setup and hold pass at every corner
   * - 29
     - An ICGx1 driving its pin buffer (2.34 fF and a short wire) gives 42.5
       to 46.6 ps of slew at SS and reaches the 50 ps clock-path limit at
       about 3.1 fF.
     - costs margin
     - The tree stage swaps each macro gate for ICGx3 (2.06 fF clock input,
       about 21 ps of output slew at 2.9 fF), places it beside its pin
       buffer, and lets it drive only that buffer.
     - the clock-path slew check of every clock network pin at SS, TT and FF
       in both modes, gate pins included
     - closed: the worst gate pin is 31.3 ps at SS, and every clock network
       pin is within 50 ps (worst 43.4 ps)
   * - 30
     - The four-state reset run checks only the block's control outputs. An
       enable that stayed unknown after reset would latch an unknown value
       in every low phase and leave its macro clock unknown while the
       outputs stay known behind their valid flops.
     - documentation only
     - Every macro enable is built from registers that take their domain's
       synchronous reset, so it is 0 from the first edge of reset. The
       four-state run checks every macro clock pin after its own domain's
       reset, and is seen to fail on a netlist with one gate's enable cut.
     - ``make xcheck`` and ``make xcheck-gate-bad`` on the final netlist
     - closed: all 48 macro clock pins are known after their resets, and the
       copy with the enable of lane 5's read gate cut fails on that pin
   * - 31
     - The change quoted the kit's gates at a 10 ps clock slew and misread
       two transitions (ICGx4 is 88 ps at 23 fF and ICGx8DC 46 ps), while
       the tree's leaves run at 37 to 49 ps, where an ICGx1 takes 41 to
       43 ps.
     - documentation only
     - The plan quotes the gate at the tree's slews. Even ICGx8DC reaches
       49 ps at a macro pin's 25 fF and needs 107 to 135 ps of enable setup,
       so each gate still drives a pin buffer.
     - *Sustenance-VDC plan*, section "Clock structure"
     - closed: the plan gives the figures

The review found no fault in the other cases that it worked:

* The test enable of every macro gate is tied low. No scan flop stands
  behind a gate, the macros are in no chain, and the plan has no capture
  mode, so no test is lost. With ``test_mode`` or ``scan_en`` on the test
  enable, both held at 1 in shift, the timer would pass no edge through the
  gates and the macro pins would go untimed in shift.
* No cycle is added. The gate passes the same edge at which the macro
  samples its enable, and its latch is open in the low phase before it, so a
  history write, a table read within the six cycles to accept and a staging
  read keep their latency.
* Lane skew, fch_clk insertion and the forwarded clocks' spread hold, because
  the staging read gate lies on neither a lane's launch path nor its
  forwarded-clock path.
* An fch reset during a staging read passes at most the one edge at which the
  lane's registers take the reset, which release 1.0's free clock passed too,
  and a read changes no state.
* The enables of the tables and staging buffers keep 86 to 478 ps of setup
  at the gate, and every enable meets hold at FF with at least 78 ps.
* About 158 mW of the 173.2 mW of macro clock power goes, which leaves about
  125 mW against the 141 mW goal. The gates add about 0.1 mW.

Stop reserve review
-------------------

A fifth review worked cases through the proposed stop reserve rule for
release 1.2, from the specification, the plan and the proposed rule alone.
It confirmed the rule of release 1.1's shortfall, the page and flush terms,
the 24-bit width of ``RESERVE`` (at most 1,277,981 cycles at the register
limits) and the cost of the change, and found the faults below. Each fix is
in the rule as *Sustenance-VDC interface*, section *Deadline monitor*, now
gives it.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 32
     - One retired target at 2048-word pages, eleven targets and a program
       time of 80000 fch_clk cycles: ten targets rotate in 73,764 cycles, so
       the lane waits before reusing a target, and the last page reads READY
       at least 112 cycles after ``C`` reaches 0.
     - blocks a requirement
     - A wait ``w`` on every page and on the flush page, from ``T_s``, the
       fewest targets in service that the host allows for.
     - the second stopped dump of the hold-up part, with two targets a lane
       (the same term with ``w`` = 1109)
     - closed: the dump passes at four, five and six engines with margins of
       28,439 to 37,343 cycles; no run retires a target before a stop
   * - 33
     - Fewer targets than streaming needs, which includes the reset value of
       4 targets at 2048-word pages for any program time above 30.7 us,
       short by at least 89,545 cycles at 100 us.
     - blocks a requirement
     - The same wait term with ``T_s`` = ``TARGETS``, and the streaming
       condition beside the rule and the ``TARGETS`` register.
     - the second stopped dump of the hold-up part
     - closed: as row 32
   * - 34
     - ``POLL`` at its reset value (limit 16) with a program time of 1548
       fch_clk cycles retires the flush page's target after its sixteenth
       busy read, by 1184 cycles, and reports the page failed while it
       programs.
     - blocks a requirement
     - ``POLL.limit`` must be at least
       ``1 + ceil((t_prog - 4) / (POLL.interval + 5))``, stated with the
       rule and the ``POLL`` register (24 at the testbench's settings, 79 at
       100 us and an interval of 1024).
     - the hold-up part, which requires every lane's retired targets and
       failures to read 0
     - closed: the part passes with a limit of 64, and with a limit of 16 it
       fails on retired targets and failed pages
   * - 35
     - A commit with ARM set, written during a dump, takes effect when the
       stopped dump is done, now thousands of cycles before the hold-up ends,
       and starts a second dump that writes page ``PAGE_BASE`` on target 0
       again.
     - blocks a requirement
     - Such a commit must clear ARM or move ``PAGE_BASE`` past the dump's
       pages, stated with the rule and in the integration notes.
     - the ``regs`` run, which commits during a dump and at a stop point
       with ARM set and ``PAGE_BASE`` moved 1000 pages on, while the channel
       models fail any page written twice; no run commits the unsafe way
     - closed as a rule for the host; the block is unchanged
   * - 36
     - An engine can wait for a slot while a lane is idle, when both of that
       lane's slots are granted to chunks that are still open, so the sum of
       engine time and lane busy time misses up to ``2115 N_ENGINES / 16``
       cycles.
     - costs margin
     - The term ``ceil(2115 N_ENGINES / 16)``, 529, 661 and 794 cycles at
       four, five and six engines.
     - no directed run: the pins do not show a wait for a slot
     - closed in the rule; not measured
   * - 37
     - The 2115 cycles leave out the controller's wait for ``mc_req_ready``
       and a first-beat latency beyond 59 cycles on the reserved requests.
     - documentation only
     - A named term ``M`` from the controller's figures during hold-up.
     - the hold-up part, whose controller takes every request at once and
       returns the first beat after 8 cycles (``M`` = 0)
     - closed in the rule; ``M`` above 0 is not run
   * - 38
     - The word bound counted 17 full chunks for a stream of 512 words and no
       tag for the packer fifo's words.
     - documentation only
     - ``W = 1067 (N_ENGINES + 2) + 13 N_ENGINES`` with the derivation stated.
     - the hold-up part's count of the words sent after the stop point
       against ``W`` and the staging slots
     - closed: at most 3859 words against 9126 at six engines, and a bound
       cut to 300 words a block fails the part
   * - 39
     - The worked figures were computed with 1.25 / 0.6896 while the formula
       gave 1.8127, so six of eight were one to five cycles low.
     - documentation only
     - The formula gives the ratio as 1.25 / 0.6896, and the figures follow
       it.
     - the testbench computes ``RESERVE`` from the same formula and prints
       it, equal to the worked figures at 128-word pages
     - closed
   * - 40
     - A core or fch reset in the drain abandons open pages and staging
       slots, and ``BLOCKS_DONE`` still counts blocks whose chunks were lost.
     - documentation only
     - The guarantee assumes no reset after the stop point, and
       ``BLOCKS_DONE`` does not imply recovery while ``CHUNKS_LOST`` is not 0.
     - the ``resets`` and ``lanes`` runs (resets in mid-traffic, lost chunks
       counted); no run resets in the drain after a stop
     - closed as documented
   * - 41
     - Found by a testbench probe, not by the review. A configuration
       committed during a dump can be taken by a lane before its own flush of
       the running dump, at least while the lane has no record of that dump
       yet: it writes the rest of the running dump from the new ``PAGE_BASE``, and
       with a new ``PAGE_WORDS`` or ``TARGETS`` it would write those pages in
       the new geometry, which recovery of the running dump does not expect.
     - blocks a requirement
     - Release 1.3: the register file sends a commit's lane part only once
       the core has taken its core part, and a dump starts only while every
       lane holds the lane part of the core's configuration, so the host may
       commit at any time (the functional change of ``eco/``, reviewed in
       rows 42 to 48).
     - the ``cfg_commit`` part of the release 1.3 testbench, which passes on
       the patched RTL and fails on the release RTL at four, five and six
       engines (``make bench-engines``), and sign-off's fault ``release_rtl``
     - closed in release 1.3

The review found no fault in the other cases that it worked:

* A stop at the first request leaves no block in flight, and the drain is the
  flush alone, at most 4004 cycles against a ``RESERVE`` of 13,904 or more.
* A stop while a reservation is held: the reserved block is counted in ``W``
  and in the 2115 cycles, and a configuration is taken only when the dump is
  done, so it never meets the reservation.
* Raw mode by the ratio rule: samples are 16 blocks apart and at most eight
  blocks are in flight, so at most one sample and one reservation are, and an
  abandoned sample is the largest block that ``W`` already counts.
* A stream can be abandoned no earlier than group 953, holding at most 507
  words, and the 200-cycle time-out closes at most six chunks of it.
* The time rule: ``A = C - RESERVE`` falls by the same amount for both of its
  tests, and the stop test comes first, so ``A`` is never negative.
* ``BLOCKS_STARTED`` exceeds ``BLOCKS_DONE`` by ``N_ENGINES + 2`` at the stop
  point of the hold-up part and equals it when the dump is done.

Configuration commit review
---------------------------

A sixth review worked cases through the change of release 1.3, which sends a
commit's lane part only after the core has taken its core part and lets a dump
start only while the lanes hold the lane part of the core's configuration. It
was given the interface, the plan and the RTL patch. It worked a commit one
cycle before a dump starts and at its start, a commit at each lane before its
first record, two commits in one dump, a commit while a stop waits, a dump
that ends with the commit's toggle still in the synchronizer, each reset while
a commit is held, and the host's reads of ``COMMIT``.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 42
     - A core reset during a dump, taken to leave the lanes with their record
       of the aborted dump, so that they would refuse every later lane part and
       no dump would start again.
     - none
     - No change: a lane clears its record of a dump at a core reset, as it
       abandons its open page and staging slots, and takes the held lane part
       once the core has taken it.
     - the ``cfg_commit`` part: a core reset in mid-dump with a commit held,
       after which ``COMMIT`` reads 7 and the next dump runs from the held
       commit
     - closed
   * - 43
     - A mgmt reset during a dump, then an fch reset in the same dump: the mgmt
       reset had forgotten that the lanes held a bundle, so none was sent
       after the fch reset, no slot was granted and the dump never ended.
     - blocks a requirement
     - The register file keeps the lanes' last bundle, whether its pointers
       were loaded, and a pending resend through a mgmt reset. Only a reset
       of all three domains clears them.
     - the ``cfg_commit`` part: both resets in one dump, which must end with
       every block recovered and no pointer load (a copy of the RTL without
       the fix hangs)
     - closed
   * - 44
     - ``COMMIT`` read 5 for a few mgmt_clk cycles after a core reset, bit 2
       without bit 1.
     - degrades
     - Bit 2 reads the lanes' state only with bit 1.
     - the ``cfg_commit`` part: ``COMMIT`` read back to back across four core
       resets
     - closed
   * - 45
     - A START written while the core is in reset is acknowledged at the
       release and can reach the core before the resent configuration, which
       then ignores it.
     - documentation only
     - The interface states that a START at any time other than with a
       configuration from which no dump has started is ignored; the host
       writes START after ``COMMIT`` reads 7 again. This predates release
       1.3.
     - the ``cfg_commit`` part: a commit and a START in the first cycle after
       each reset, which starts exactly one dump
     - closed as documented
   * - 46
     - The mgmt reset row promised a dump from any configuration held before
       the reset, but a commit whose parts had not reached both the core and
       every lane starts none until the host commits again.
     - documentation only
     - The row states both cases.
     - the ``cfg_commit`` part: a commit in the first cycle after a mgmt reset
     - closed
   * - 47
     - A START that waits for the lanes carries over to a later commit, a
       core reset discards it, and after an fch reset a dump can start for up
       to 13 ns while the lanes are already in reset; the interface said none
       of this, and the plan's crossings lacked the new level.
     - documentation only
     - The interface states the three cases, which need no change (the lanes
       get the running dump's bundle again), and the plan lists the
       crossing.
     - the ``cfg_commit`` part: a START right after each commit, and an fch
       reset in a dump with a commit waiting
     - closed
   * - 48
     - Found by reading the lane, not by the review. After a core reset in
       mid-dump, the lanes read back their last programs only on the targets
       of the configuration that they then hold, so with a held commit of
       fewer ``TARGETS`` a failure of a program on a higher target is not
       reported, and with as many the failure took its page from round
       pointers that the held commit's pointer load had replaced.
     - degrades
     - After a core reset each lane that has an unchecked program confirmed
       since its last fch reset reads back every target below ``TARGETS``
       that has an unchecked program at once, while its round pointers still
       give the pages, and takes no configuration or slot before (the
       functional change after release 1.3).
     - the ``cfg_commit`` part: a core reset with a commit of 2 and of 7
       targets held, in a dump whose every program fails; release 1.3's RTL
       fails both
     - closed

The review found no fault in the other cases that it worked:

* A commit one core cycle before a dump starts, at its start, and 3 cycles
  before: the core decides alone, and the dump runs wholly in either the old
  or the new configuration.
* A commit at each lane before its first record, two commits in one dump, and
  a commit while a stop waits: no lane part reaches the lanes before the dump
  is done, and only the latest commit is written by the next dump.
* A dump that ends while the commit's toggle is still in the synchronizer, and
  START right after COMMIT: the START waits, and no START is lost.
* The lanes hold the lane part of a commit 5 to 6 mgmt_clk cycles after it,
  inside the 16 that the interface gives (the testbench measures at most 9).

Reset faults of release 1.3
---------------------------

Four faults of release 1.3 broke rules of the interface on legal input, and
row 48 above was one of them. They are mended in the functional change that
follows release 1.3, on the release 1.1 layout. Rows 53 and 54 were found by
probes while the interface was brought up to date, and row 55 by reasoning
about the mend. Row 56 was found by the four-state reset check on the mended
RTL.

.. list-table::
   :header-rows: 1
   :widths: 3 30 9 30 18 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 49
     - A mgmt reset after a commit that the core and every lane held, then an
       fch reset: the mgmt reset had cleared what the register file sent, so
       ``lanes_current`` never rose again after the resend, and neither START
       nor a power fail started a dump.
     - blocks a requirement
     - The register file keeps, through a mgmt reset, that the core and every
       lane held the latest commit, cleared by a COMMIT or a core reset, and
       makes the lanes current again once the resend has reached every lane.
     - the ``cfg_commit`` part: both resets after a commit, then START, and
       then ARM with a power fail; release 1.3's RTL makes no request
     - closed
   * - 50
     - ``CHUNKS_LOST`` counted only the chunks open on the lanes at an fch
       reset (2 to 4 where 19 to 28 were lost), not the closed chunks in the
       discarded slots nor the records of the abandoned pages.
     - degrades
     - Each lane counts the records of its open page through the reset and
       sends one toggle for each to the crossbar, every 8 fch_clk cycles,
       before it takes a slot again; the crossbar counts the closed chunks in
       the slots from its write side held at the reset.
     - the ``resets`` run: three dumps with an fch reset after 8, 5 and 12
       requests, against the records and chunks seen at the pins
     - closed
   * - 51
     - Another domain's reset, asynchronously cleared in its synchronizer,
       was logic in a running domain: a core_clk edge could clear a lane's
       ``open`` flag and miss the engine's lost report, which hung the dump;
       the lanes and the register file had the same pattern.
     - blocks a requirement
     - Each domain takes another domain's reset on its own clock in a flag
       before any use. A lane's configuration toggle counts only once a
       second synchronizer of it has seen it low after the lane's reset,
       since the register file now clears it up to two mgmt_clk cycles
       later.
     - the ``resets`` run's fch resets, each of which must end its dump with
       a flush within 20 us; with the planted race of
       ``tests/faults/reset_race.patch`` on release 1.3's RTL it fails
     - closed
   * - 52
     - With the flags of row 51, an access acknowledged at the first two
       mgmt_clk edges after a core or fch reset begins is handled as if the
       reset had not begun, where release 1.3 withheld it at the first.
     - documentation only
     - The interface states it under *Registers*.
     - the ``cfg_commit`` part's COMMIT reads around a core reset, which
       allow the state from before the reset at those two edges only
     - closed as documented
   * - 53
     - A dump in which no lane takes a data record (no blocks, ``ENGINES``
       0, or a stop before the first request), after a completed dump, with
       an fch reset at the start of its flush: the core can take a lane's
       stale flush done as this dump's and end the dump during the reset, so
       no lane writes its flush page. The fch reset's core_clk flag clears
       the crossbar's copy of ``lane_ready`` at once, while the lane's flush
       done, cleared by the lane in reset, comes through a plain synchronizer
       up to two core_clk cycles later, and a lane without ``lane_ready``
       counted as one whose targets are all retired.
     - degrades
     - A lane without ``lane_ready`` counts as finished only while the fch
       reset's flag is high and has not fallen during the flush; after an fch
       reset in the flush, a lane's flush counts only once its flush done has
       been seen low. The other levels that cross from the lanes and are read
       beside the lanes' reset flag were read in the RTL: the crossbar's
       copies of ``lane_ready`` are cleared by the flag itself, its read
       pointers and lost-record toggles are kept through the reset and taken
       only two core_clk cycles after the flag falls, and the register file's
       acknowledgements and status snapshots are taken in mgmt_clk, whose
       first edge after the flag comes long after the lanes have cleared them;
       none needed a change.
     - the ``resets`` run: 30 dumps with no data record, each with an fch
       reset as its START reaches the core; release 1.4's RTL fails it at
       three to six engines (``make bench-engines``)
     - closed
   * - 54
     - A status read that starts before the first mgmt_clk edge of a core or
       fch reset is acknowledged with the snapshot from before the reset.
     - documentation only
     - Row 52's statement in the interface covers it.
     - a probe outside the testbench, on release 1.3's RTL
     - closed as documented
   * - 55
     - The lane sees a core reset up to three fch_clk edges after the
       crossbar has cleared its write pointer, so it can start one record
       from a stale slot and put at most one data cycle on the pins of the
       page that the same reset abandons.
     - documentation only
     - None: the page is never confirmed, and a three-stage pointer
       synchronizer that would close it moved the timing that the
       ``deadline`` run's stop points depend on.
     - reasoning only; no run shows it
     - open
   * - 56
     - A core reset of the minimum length (8 core_clk cycles, under one
       mgmt_clk cycle) ends before the register file has cleared the
       configuration and start toggles, ``lanes_current`` and the status
       acknowledge that it sends the core, so the core leaves reset reading
       them as they were: unknown at power-on, stale after a reset in use.
       Release 1.3 cleared them at the first mgmt_clk edge of the reset,
       which can also come after such a reset ends; the flags of row 51 made
       it the second, after every such reset. The four-state reset check
       then found ``mc_req_valid``, ``COMMIT`` bit 0 and the 48 macro clock
       pins unknown after reset.
     - blocks a requirement
     - Each of those signals passes an AND with the core reset's mgmt_clk
       synchronizer and its flag on its way to the core, so the core reads it
       low from the start of its reset until the register file has cleared
       it.
     - ``make xcheck-functional`` (the four-state reset check on the changed
       layout's netlist), which passes; without the gate it failed on the
       changed layout and on the patched RTL's synthesized netlist, and passed
       there only with the core reset held 64 core_clk cycles
     - closed

