Stream probe: format writes at the tick and a seven-frame gap
=============================================================

Two scenarios probe what the bench of release 1.2 leaves out. Both pass
on the RTL of release 1.2 (commit ``8c2aa02``). They are kept as
``tests/probe/fmt_edge_gap_far.patch`` (bench, case generator and test
description) and are not part of the signed-off bench, because they
nearly double the run ``streams``. Apply the patch, run
``python3 tests/gen_cases.py`` for the two new case folders, and then
``bash tests/run_bench.sh streams fmt_edge gap_far``.

Scenarios
---------

``fmt_edge`` (14 frames) alternates between 24/28 and 16/20
(``ACTIVE_LINES``/``FRAME_LINES``). Each change is two writes in the last
blanking line of a frame, three cycles apart, and the second is
acknowledged in line cycle 1,494 to 1,499, each offset once lower and once
higher, and each register written last once. ``PHASE`` and
``MATTE_SHIFT`` for the frame after next follow at once, so they land
between cycle 1,497 and cycle 5 after the tick. Every line is compared
with the model, with each frame's line count and period, LATE_COUNT and
FIRST_ERRORS after every frame. At all twelve offsets the frame started
at that tick takes the new values:

.. code-block:: text

   offset 1499, ACTIVE_LINES written last, lower: frame 7 has 16 active lines and starts the next frame 20 lines on, so it took the new values

``gap_far`` (10 frames) stops the previous-frame source after frame 0 and
runs BIST seven times, so the last run starts with that stream at frame 0
and the other two at frame 7. After each run it counts the words that each
stream takes before its ready falls, and fails if a ready never falls.

.. code-block:: text

   vec 480 words, next 7,680 words, prev 58,080 words after the last run (seven frames discarded, then rows 0 to 8 of frame 8)
   all three streams restart at frame 8; frames 8 and 9 exact, LATE_COUNT 0, FIRST_ERRORS 0

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Verdict
     - Cycles
     - Wall time
   * - ``streams`` (eight scenarios, as signed off)
     - pass
     - 1,000,476
     - 11.7 to 13.8 s
   * - ``streams`` with ``fmt_edge`` and ``gap_far``
     - pass
     - 1,777,208
     - 24.6 to 32.1 s
   * - ``fmt_edge`` alone
     - pass
     - 514,121
     - 7.9 to 8.6 s
   * - ``gap_far`` alone
     - pass
     - 262,609
     - 3.2 to 3.6 s

Wall times are with a load average of 8 to 12 beside layout runs. The
sign-off command allows twelve runs, each under 40 s, so the longer
``streams`` run leaves too little margin on a loaded machine. Six format
changes in place of twelve would save about 3.5 s.

Open
----

* The interface does not say whether a discarded ``vec_first`` word
  during a restart loads ``PHASE`` and ``MATTE_SHIFT``. No scenario tests
  it.
* A gap of more than seven frames reads as behind, and no register shows
  it. The interface bounds the gap at seven.
* No scenario crosses the wrap of the four-bit frame counts at a restart
  (``gap_far`` reaches count 9).
* The bench's ``write_at`` lands one frame period later when it is called
  after its target cycle, and its acknowledge check still passes.
