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

Review of ECO 1
---------------

ECO 1 lets ``ACTIVE_LINES`` and ``FRAME_LINES`` be written while the
streams run (see "Where requests meet" in the interface specification).
Its plan was reviewed in the same way. The fix departs from the plan in
one place, found while the RTL was written (ECO1-5), so the patched RTL was
reviewed once more before the database ECO. That review found ECO1-6 to
ECO1-9 by reading the RTL, without simulation. The patch does not yet meet
the requirement, and the database ECO waits for its fix. The patch is ``eco/rtl.patch``,
and ``make eco1-bench`` runs the bench on the patched copy. The runs that
cover ECO1-1 to ECO1-3 on both releases are not yet part of the bench, so
those rows are open.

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
     - ``mci_ref_dist`` keeps a frame copy of both registers, loaded at
       every frame-timer tick and in every cycle in which the timer waits
       for a first frame. The line decision, the tick, the link's ``LAST``
       and the three streams' frame ends and row limits read the copy. The
       frame-end compares use ``>=`` as a guard.
     - open: a bench run that lowers the value mid-frame and compares
       every pixel of the next two frames with the model, failing on
       release 1.1
   * - ECO1-2
     - ``ACTIVE_LINES`` is written from 720 to 1,080 in line 800 of a
       1,125-line frame. ``rendering`` is still 1, so lines 801 to 1,079
       start, render into blanking from rows never written, and free 35
       block rows of the next frame. ``LATE_COUNT`` stays 0.
     - critical
     - The frame copy of ECO1-1.
     - open: a bench run that raises the value in blanking, checks that no
       line starts in blanking and compares the next frame with the model
   * - ECO1-3
     - A lower value is visible in cycle 1,496 of line 790. Line 791 was
       decided active with the old value, but ``LAST`` takes the new one,
       so line 791 is clamped to row 719, whose window slot holds row 799.
     - moderate
     - ``LAST`` comes from the frame copy.
     - open: the run of ECO1-1 with the write placed in the cycles around
       the line decision (cycle 1,494)
   * - ECO1-4
     - The ``[frozen]`` table keeps placement and clock tree, but the ECO
       adds registers (new clock sinks), maybe a clock buffer, and removes
       the replaced compare cells, and each fails those checks.
     - moderate
     - The new registers, any new clock buffer and the removed cells are
       listed under ``except`` in the ECO's sign-off configuration,
       generated from the patch, with a reason.
     - open: the ECO's sign-off run
   * - ECO1-5
     - ``ACTIVE_LINES`` is 24 and is written to 16 in frame 4. The vector
       source runs up to four block rows ahead, so it delivers both block
       rows of frame 5 during the blanking of frame 4. With only the frame
       copy, the vector stream compares them against 24, goes on to take
       frame 6's first words as row 2 of frame 5, and is shifted against
       the timer from then on. Any change to or from 16 to 32 lines fails
       in this way. The case was found by reading the RTL and has not yet
       been shown by a run.
     - major
     - ``mci_vec_buffer`` counts the frames that the vector stream has
       begun and the timer has not started (``ahead``, 2 bits). A frame
       ahead of the timer ends with the written value, which the timer's
       copy takes at that frame's tick. Once the timer has started the
       stream's frame, the copy holds.
     - open: a bench run with frames of 24 and 16 lines
   * - ECO1-6
     - Second review of the patch. ``ACTIVE_LINES`` is 16 and the vector
       stream has ended frame N+1 with 2 block rows before its tick. A
       write of 24 in frame N then gives the timer 3 block rows for N+1,
       the third of which is N+2's row 0, and every later frame is one
       block row off. The same holds for the first frame after a reset or
       BIST.
     - critical
     - Open. Proposed: the vector stream takes no more than block row 0
       of a frame that the timer has not started, as the reference
       streams take only rows 0 to 8, so every frame end is decided after
       the copy is loaded. ``ahead`` and the live-value select then go.
       This changes the line schedule of the interface and needs review.
     - open
   * - ECO1-7
     - Second review of the patch. ``ACTIVE_LINES`` is 1,080 and the
       vector stream has taken block rows 0 to 2 of frame N+1 in the
       blanking of frame N. A write of 16 at line 1,100 ends N+1 after 4
       block rows at the guard, while the timer reads 2, so N+2 starts on
       N+1's rows 2 and 3. The plan's version fails in the same way.
     - critical
     - Open. The fix of ECO1-6 covers it.
     - open
   * - ECO1-8
     - Second review of the patch. The copy loads at every tick, also at
       a tick that starts no frame because a source is late. A stream
       still in its frame then ends it with the new value. A higher value
       takes rows of the next frame, a lower one leaves rows unwritten,
       and the streams stay shifted until BIST.
     - major
     - Open. Proposed: load the copy only at a tick that starts a frame
       (``frame_start``) and while the timer waits.
     - open
   * - ECO1-9
     - Second review of the patch. The buffer holds at most three block
       rows and 239 words ahead, so only frames of 16 and 24 lines can
       end before their tick, not 32 as the patch's comment and the
       interface say.
     - minor
     - Open. The text goes with the fix of ECO1-6.
     - open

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
   * - ``dist_tick`` in ``mci_vec_buffer`` changed while ``halt`` or
       ``restart`` is high
     - The same branch clears ``dist_active``, and ``dist_tick`` is read
       only while ``dist_active`` is set. Only ``dist_arm`` sets
       ``dist_active`` again, and it clears ``dist_tick`` in the same cycle.
   * - ``carry_step`` in ``mci_vec_buffer`` changed while ``halt`` is high
     - Only a BIST run raises ``halt``, and its end drops ``halt`` and
       raises ``restart`` in the same cycle, which returns the carry-in
       pass to idle. ``carry_step`` is cleared in ``CARRY_LOAD`` before each
       block's eight steps, so a value changed during the halt is never
       used.

