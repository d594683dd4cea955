Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding is a
case that fails on the plan as it stood. The DR rows come from the first
review. The R2 rows come from a second review of the plan after the DR
fixes. The covering runs are the bench runs (``+test=NAME``), the model
tests in ``tests/model``, the floorplan check, ``signoff run --early`` in
CI and ``make signoff`` outside CI. A row marked "open" names a cover that
is not yet in place.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - At gather depth 2, the foreground of bank ``pe`` has a displacement
       of +0.5 pixel in block 0 and +7.5 in block 1. Pixel 7 needs words 1
       and 2, pixel 8 needs words 3 and 4, and only one read slot lies
       between them, so word 4 arrives two slots late.
     - major
     - The read scheduler looks one block ahead and fetches into a spare
       entry, which covers depths 3 and 4. At depth 2 the miss remains. The
       stand-in rule of the interface specification defines the result,
       the model follows it and each lane counts the events.
     - bench run ``jumps`` (pixels and ``STANDIN_COUNTN`` equal to the
       model), model tests
   * - DR-2
     - With ``k`` = 3 and a seed step from 0 to 255, the integer matte
       runs 0, 31, 59 and stops at 248, because (255 - 248) >> 3 = 0. A
       falling step reaches 0.
     - major
     - The matte state carries fraction bits and is rounded at the output
       (8 bits since R2-3).
     - bench run ``matte``, model tests
   * - DR-3
     - On line 0 with a source row of -0.5, the taps fall in row -1 (odd
       bank) and row 0 (even bank). Clamping the odd bank's address gives
       row 1, so the pixel mixes rows 0 and 1. The last row and the left
       edge of lane 0 fail the same way.
     - major
     - The source position is clamped before the tap split, taps outside
       the picture get weight 0, and window words outside the picture are
       written as zero.
     - bench run ``edges`` and the four-state reset simulation
       (``scripts/reset_sim.sh``, in CI).
   * - DR-4
     - A 1,024-word march runs on all 20 SRAMs. At address 256 a vector
       SRAM reads its word 0, which the element has already written, so a
       good macro fails.
     - major
     - The vector SRAMs take part at addresses 0 to 255 only.
     - bench runs ``bist`` (all 20 fail bits clear) and ``bist_fault``
       (a planted stuck bit flags only its macro)
   * - DR-5
     - A source one frame ahead sends the next frame's row 0 in the write
       phase after line 1,071. It lands in slot 0 of the even bank, where
       row 1,072 sits, so lines 1,072 to 1,079 read the wrong frame.
     - major
     - The readies stay 0 from the frame's last row until its last active
       line has been read. The next frame is primed from its first word,
       and an early first word is counted with a defined outcome.
     - bench run ``ahead``
   * - DR-6
     - BIST starts during a read phase. ``A_BIST_EN`` reaches a lane while
       its ``A_MEN`` is 1, and after BIST the schedule reads in the next
       cycle. Rows accepted during BIST are lost and march data leaves as
       valid pixels.
     - major
     - A BIST start is a halt. The readies drop, line starts stop,
       ``A_MEN`` is forced low in all lanes, two idle cycles are kept at
       each ``A_BIST_EN`` edge, and the window is void until the streams
       restart at a first word.
     - bench run ``bist_midline``, assertion in the SRAM wrappers
   * - DR-7
     - With ``k`` = 3, seed 0 up to pixel 471 and 255 after it, lane 0
       reaches 164 at pixel 479, but lane 1 starts cold from its own first
       seed. The matte steps at x = 480.
     - major
     - The top runs the same recursion over each block row ahead of use
       and sends lanes 1 to 3 their carry-in with the line start.
     - bench run ``matte`` (matte edge just left of each seam, model run
       over the whole row)
   * - DR-8
     - ``rst_n`` is low for N cycles while the search-window bus streams.
       The reset clears the bus stages and N + 3 estimator words are lost,
       and the bus has no ready to hold them back.
     - major
     - The bus registers have no reset, and ``swb_out`` follows ``swb_in``
       three edges later whatever the reset does.
     - bench run ``reset`` (each bus word checked)
   * - DR-9
     - The chain passes from the last top flop (top tree) to the lane's
       first scan flop (lane tree) without a latch. The hold margin at the
       fast corner is 0 to 0.15 ns across the two separate trees.
     - major
     - A lockup latch on the top's clock ends each top segment. The
       segment's last flop (``scan_tail``) is declared in the RTL and
       drives the latch, so that the latch's input is the same in the RTL
       and the netlist. ``scan_en`` is left free in the flow's SDC so that
       shift paths get hold repair.
     - ``scripts/scan_shift_sim.py top``, which shifts through all 16
       chains of the routed top with the routed lane, and shift-mode hold
       at the fast corner in the top's sign-off run.
   * - DR-10
     - 9.876 - 7.72 - 0.30 - 0.50 - 0.33 = 1.03 ns are left on the SRAM
       read path, not the 1.2 ns planned. The SRAM inputs need 1.1 to 1.4
       ns of hold at the slow corner against a 0.30 ns clock-to-output,
       which was not planned.
     - major
     - The SRAM clock runs ahead of the capture registers by at least
       0.85 ns at the slow corner (about 0.42 ns at the fast corner).
     - lane sign-off hold at both corners (run lane-r15, +0.078 ns at
       fast) and ``scripts/macro_margin.sh`` on sign-off's parasitics
       (lane-r15 0.530 ns, top-r13 1.858 ns)
   * - DR-11
     - A lane of 1,600 x 1,130 um less four SRAMs and their 10 um halos
       leaves 0.707 mm2, so 52% allows 0.368 mm2 of cells against an
       estimate of 0.35 to 0.40 mm2.
     - moderate
     - The band height is derived from the synthesized cell area and the
       halos.
     - ``scripts/check_floorplan.py`` in CI (lane utilization at the
       floorplan)
   * - DR-12
     - In ``shift`` the 369 functional outputs switch with no output
       delay, and in ``func`` the path from the last chain flop to
       ``scan_out`` has none. The setup check then fails in all modes.
     - major
     - The functional budgets hold in all modes, and the scan data pins
       get 25% of the period in all modes.
     - ``signoff run --early`` on both levels in CI, ``make signoff``
   * - R2-1
     - BIST halts traffic while the vector source is one frame ahead of the
       reference sources. Each stream takes its next first word, so the
       vectors of frame N + 2 are rendered on the reference frames N + 1.
     - major
     - Each stream counts its frames in two bits, and all three restart at
       the first frame that none of them has begun.
     - bench run ``bist_midline``
   * - R2-2
     - With sources that do not stall, a line starts as soon as the previous
       write phase ends. Nothing holds a line to 1,500 cycles, so the pixel
       streams drift against the panel's line rate.
     - major
     - The line timer (1,500 cycles) and the frame timer
       (``FRAME_LINES``) in ``mci_ref_dist`` start each line.
     - bench run ``workload``, which requires ``line_cycles`` to be 1,500
   * - R2-3
     - With 7 fraction bits and ``k`` = 7, a seed step from 0 to 255 stops
       127/128 of a code below the seed and rounds to 254.
     - moderate
     - The state has 8 fraction bits, one more than the largest ``k``, so
       a rising step settles less than half a code below its seed.
     - bench run ``matte``, model tests
   * - R2-4
     - ``PHASE`` or ``MATTE_SHIFT`` is written during a frame. The carry-in
       pass and the lanes can take the new value on different lines, so
       the stripes join with a seam for part of the frame.
     - major
     - Both values are latched when the frame's ``vec_first`` word is
       accepted and travel with each line start of that frame.
     - bench run ``regs``

Review of the input streams
---------------------------

These findings came from reviews of the streams, the vector buffer and the
format change after release 1.1, each by reading the RTL against the
interface specification and then by a bench run that shows the failure on
release 1.1. Each run compares every pixel of the frames that it covers
with the model, apart from the late lines that the interface names.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - ECO1-1
     - ``ACTIVE_LINES`` is written from 1,080 to 720 in line 800. Line 801
       is decided inactive, so block row 100 is never freed. The streams
       end at their current row and prime the next frame, which starts
       with block row 100 of the old frame at line 0 and keeps a 32-line
       lag in every later frame. No counter shows it. ``FRAME_LINES``
       written to 750 while ``ACTIVE_LINES`` is 1,080 cuts the frame at
       the tick in the same way.
     - critical
     - ``mci_ref_dist`` keeps a frame copy of both registers, loaded when
       a frame starts and in every cycle in which the timer waits for a
       first frame. The line decision, the tick, the link's ``LAST`` and
       the three streams' frame ends and row limits read the copy.
     - bench run ``streams`` (scenario ``fmt_lower``)
   * - ECO1-2
     - ``ACTIVE_LINES`` is written from 720 to 1,080 in line 800 of a
       1,125-line frame. ``rendering`` is still 1, so lines 801 to 1,079
       start, render into blanking from rows never written, and free 35
       block rows of the next frame. ``LATE_COUNT`` stays 0.
     - critical
     - The frame copy of ECO1-1.
     - bench run ``streams`` (scenario ``fmt_lower``, higher value in blanking)
   * - ECO1-3
     - A lower value is visible in cycle 1,496 of line 790. Line 791 was
       decided active with the old value, but ``LAST`` takes the new one,
       so line 791 is clamped to row 719, whose window slot holds row 799.
     - moderate
     - ``LAST`` comes from the frame copy.
     - bench run ``streams`` (scenario ``fmt_lower``, writes at line cycles 1,493 to 1,495)
   * - ECO1-5
     - ``ACTIVE_LINES`` is 24 and is written to 16 in frame 4. The vector
       source delivers block rows of frame 5 during the blanking of frame
       4. With only the frame copy, the vector stream compares them
       against 24, takes frame 6's first words as row 2 of frame 5, and is
       shifted against the timer from then on.
     - major
     - Of a frame that the timer has not started, the vector stream takes
       only block row 0, which is never a frame's last. Every frame end is
       therefore decided on the copy of its own frame.
     - bench run ``streams`` (scenario ``fmt_lower``)
   * - ECO1-6
     - ``ACTIVE_LINES`` is 16 and the vector stream has ended frame N+1
       before its tick. A write of 24 then gives the timer 3 block rows for
       N+1, the third of which is N+2's row 0. The same holds for the first
       frame after a reset or BIST.
     - critical
     - The block row 0 limit of ECO1-5.
     - bench run ``streams`` (scenarios ``fmt_lower`` and ``fmt_wait``)
   * - ECO1-7
     - ``ACTIVE_LINES`` is 1,080 and the vector stream has taken block
       rows 0 to 2 of frame N+1 in the blanking of frame N. A write of 16
       at line 1,100 ends N+1 after 4 block rows, while the timer reads 2.
     - critical
     - The block row 0 limit of ECO1-5.
     - bench run ``streams`` (scenario ``fmt_lower``)
   * - ECO1-8
     - The copy loads at a tick that starts no frame because a source is
       late. A stream still in its frame then ends it with the new value,
       and the streams stay shifted until BIST.
     - major
     - The copy loads only when a frame starts and while the timer waits.
     - bench run ``streams`` (scenario ``fmt_late``)
   * - ST-1
     - ``ACTIVE_LINES`` 24. The previous-frame source completes row 23 in
       line 15. In an active line the row limit is the line's need row,
       beyond the frame's last row, so the look-ahead for words in flight
       lets two words of the next frame in, over row 16's window slot.
     - major
     - The active-line row limit is at most ``ACTIVE_LINES - 1``.
     - bench run ``streams`` (scenario ``ref_tail``)
   * - ST-2
     - The carry-in pass starts when a block row is complete and takes
       about 3,600 cycles. A line whose block row completes shortly before
       it starts is counted late and gets stale carry-ins, and a frame
       whose block row 0 completes less than about 3,600 cycles before its
       tick starts a frame period later.
     - major
     - The carry-in pass runs on each block word as it is accepted, one
       matte step a cycle, and the vector port takes at most one word in
       eight cycles, so the carry-ins are ready when the block row is
       complete. A block row is in place as soon as it is complete.
     - bench run ``streams`` (scenarios ``carry_late`` and ``carry_start``)
   * - ST-3
     - A late block row's word is written into the bank that the
       distributor reads in the same cycle. The write takes the bank, the
       read is lost, and blocks already in place render with a wrong
       vector.
     - major
     - ``vec_ready`` is 0 while the distributor reads the bank of a late
       block row that the stream is still in, so no read and no write is
       lost.
     - bench run ``streams`` (scenario ``vec_late_row``)
   * - ST-4
     - The vector stream runs three frames ahead of the reference streams
       through its buffers, and a BIST run starts. The two-bit frame
       counts read a gap of three as one behind, the streams restart at
       different frames, and every later frame renders the vectors of
       another frame.
     - major
     - Frame counts are four bits, and the vector stream is at most one
       frame ahead of the timer (ECO1-5), so streams drift apart only in
       BIST runs while a source sends nothing, by one frame per run. A gap
       of up to seven frames is read correctly.
     - bench run ``streams`` (scenario ``bist_apart``)

Findings on release 1.2
-----------------------

These were reported against release 1.2 (commit ``0e79839``). The first
is a layout fault that sign-off does not show, because its DRC runs
without the kit's recommended rules. The other two are one-line RTL
faults that passed every bench run, so each row names the check that now
reports it. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R12-1
     - The top's TopMetal2 supply pairs are two 8 um straps 2 um apart
       across the die. The kit's recommended rule TM2.bR asks for 5 um
       beside a line wider than 5 um over a parallel run of more than
       50 um, and marks all 13 pairs.
     - major
     - The straps of a pair are 5 um apart (``flow/top/pdn.tcl``).
     - ``make top-recommended-drc`` (``scripts/recommended_drc.sh``) on
       the final GDS, and its tests in ``tests/checks``
   * - R12-2
     - In ``mci_regs``, the mask of a cleared ``STANDIN_COUNTN`` ends in
       the cycle after the write (condition ``mask_count != 15``
       inverted). A read at once after the clear returns the lane's old
       count, because the cleared count is still on the return link.
     - minor
     - none needed, the RTL is right. The bench now reads each count at
       once after its clear.
     - bench run ``regs``, and ``tests/faults/run_faults.sh``
       (``regs_mask_count``)
   * - R12-3
     - In ``mci_bist_seq``, ``wait_count`` counts down instead of up. The
       halt still lasts 16 cycles, but the clear pulse of the fail bits
       never comes, the fail bits are taken 8 cycles into the collect
       phase instead of 24, and the run ends 30 cycles later. A BIST run after a
       failing one reports the old fail bits again.
     - major
     - none needed, the RTL is right. ``bist_fault`` now runs BIST a
       second time with the planted fault gone and expects every fail
       bit clear.
     - bench run ``bist_fault``, and ``tests/faults/run_faults.sh``
       (``bist_wait_count``)

Equivalent mutants
------------------

The mutants below change no output under any stimulus that the top can
send. When one is reported as a survivor, you can take it as equivalent
for the reason given here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - ``rec_valid`` in ``mci_addr_gen`` is not cleared by the halt
     - The halt clears ``p5_valid`` in its first cycle, so ``rec_valid``
       is empty after six cycles. In every cycle of the halt,
       ``token_valid`` and ``gather_valid`` are cleared, so a stale record
       reaches neither a gather nor the stand-in count. The top holds the
       halt for the whole BIST run (about 10,300 cycles), and only a reset
       ends it early, which clears ``rec_valid`` too. A halt of five cycles
       or fewer on ``fwd_in`` could let a pixel through, but the top never
       sends one.
   * - ``fetch_ring`` in ``mci_addr_gen`` is never reset
     - ``fetch_ring`` reaches the gathers only as ``fill_index``, which they
       use only with ``fill_en``. That needs a fetch, and a fetch needs
       ``running``, which only a line start sets. The same line start
       clears ``fetch_ring``, so a value kept through a reset is never
       used. This holds for any input, and the check may prove it within
       its time limit.
   * - A bit of ``lane_id_q`` in ``mci_lane`` stuck at the value that the
       top ties to that lane (for example bit 1 of ``u_lane2``)
     - The register loads the strap on every clock edge and has no reset.
       The clock runs during reset, so the register holds the strap before
       reset is released, and a bit stuck at the strap's own value never
       differs from it afterwards.
   * - Bit 256 of ``fwd_out`` in ``mci_lane_link`` stuck at 1 (bit 1 of
       lane 0's start matte in the line settings)
     - Lane 0's start matte is ``{first_seed, 8'h00}``, and
       ``first_seed`` is written in the cycle that block 0 of the same
       buffer is written, so it equals block 0's seed ``S`` in any buffer
       that a line reads. The mutant starts the state at ``256 S + 2``.
       The first step toward ``256 S`` adds ``-2 >>> shift`` (-2 or -1)
       and the second adds -1 where needed, so the state is ``256 S`` from
       the second pixel on at every ``MATTE_SHIFT``. Neither ``+2`` nor
       ``+1`` crosses the rounding to 8 bits, so every alpha is the same.
       The lanes after lane 0 do not read the bit. The two differ only
       where no word of the block row has been written since reset or
       BIST, and the interface leaves such a late line's pixels open.
   * - ``dist_tick`` in ``mci_vec_buffer`` changed while ``halt`` or
       ``restart`` is high
     - The same branch clears ``dist_active``, and ``dist_tick`` is read
       only while ``dist_active`` is set. Only ``dist_arm`` sets
       ``dist_active`` again, and it clears ``dist_tick`` in the same cycle.
   * - ``frame_word`` inverted as the condition of the frame-position
       branch of ``mci_vec_buffer``, in the logic of ``target`` only
     - ``target`` matters only for the next first word, which is taken
       only while ``taking`` is 0, and ``frame_count`` holds while a frame
       is taken. The port takes one word in eight cycles, so before a
       frame's last word is accepted the stream spends at least seven
       cycles without a word at block 239 of the last block row, where the
       mutant loads the same ``frame_count + 1`` that the last word loads.
   * - ``running && (cycle == CYCLE_PLAN)`` in ``mci_ref_dist`` stuck at 1,
       in the logic of ``next_line`` only
     - ``next_line`` is read only in line cycle 1,499. It follows from
       ``line`` and the frame copy of ``FRAME_LINES``, and while the timer
       runs neither changes between the plan at cycle 1,494 and cycle
       1,499: ``line`` changes only at cycle 1,499, and the copy only when
       a frame starts, in that same cycle. The value planned every cycle
       is therefore the value planned at cycle 1,494.
