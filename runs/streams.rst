Streams, vector buffer, BIST restart and format change: bench runs
==================================================================

Release 1.1 broke the interface specification in seven cases, all legal
inputs: a reference stream took two words of the next frame after its last
row (ST-1 in the design review), lines and frame starts waited for the
3,600-cycle carry-in pass (ST-2, two cases), a late block row's writes
took the bank from the distributor's reads (ST-3), the two-bit frame
counts read a vector stream three frames ahead as one behind (ST-4), and
``ACTIVE_LINES`` or ``FRAME_LINES`` written while the streams ran shifted
the vector rows or a late stream (ECO1-1 to ECO1-8). Eight bench runs show
them. Each compares every pixel of its frames with the model, apart from
the late lines that the interface names, and checks ``LATE_COUNT`` and
``FIRST_ERRORS``. Since the sign-off command allows twelve bench runs, the
eight are scenarios of one run, ``streams``, each from its own reset and
with its own case; alone or in ``streams`` they give the same lines.

Cause and fix
-------------

* ST-1: in an active line the row limit was the line's need row, beyond
  the frame's last row near the frame's end, so the look-ahead for words
  in flight let two words of the next frame in. The line timer now plans
  the limit clamped to ``ACTIVE_LINES - 1``, as a register beside the need
  row, so the ready path is no deeper than before.
* ST-2: the carry-in pass read each block row back from its SRAM once the
  row was complete. It now runs on each block word as it is accepted, one
  matte step a cycle, and the vector port takes one word in eight cycles
  to match, so the carry-ins are ready when the row completes. A block
  row is in place as soon as it is complete.
* ST-3: ``vec_ready`` is 0 from line cycle 1,497 of the line before to
  line cycle 959 while a late block row that the stream is still in is
  read, so no write meets a read.
  The row's ``PHASE`` and ``MATTE_SHIFT`` tags are now written with its
  first word, so a late row's blocks in place use their own frame's
  settings.
* ST-4 and ECO1-5 to ECO1-7: of a frame that the timer has not started,
  the vector stream takes only block row 0, and frame counts are four bits.
* ECO1-1 to ECO1-3 and ECO1-8: a frame copy of both registers, loaded when
  a frame starts and while the timer waits, which every consumer reads.

The bench's vector-port checks follow the new rules (one word in eight
cycles, block row 0 only of a frame not started, the late-read window),
and its reference window check allows the two-cycle dips at a row limit
and after a frame's last word that the interface states.

Results
-------

The bench on the release 1.2 RTL and on release 1.1's RTL (commit
``4548506``), with the same bench. On release 1.1 every run but
``bist_fault`` first fails the new pacing check
(``[12] ERROR vec_ready 1 again 1 cycles after the last time, at most
once in 8 cycles expected``). The first error of its own case, on
release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Scenario
     - 1.2
     - Release 1.1
   * - ``ref_tail``
     - pass
     - ``[27965] ERROR ref_prev row 0 of frame 1 taken before line 23 was
       started``, then a CRC error at frame 0 line 16 lane 0 (8 of 480
       pixels wrong)
   * - ``carry_late``
     - pass
     - ``[47352] ERROR frame 1 line 8 lane 1: CRC 0xa4410dae, model
       0xc609ffbf`` (pixel 480 is 0x807f, model 0x7580), ``LATE_COUNT`` 5,
       expected 0
   * - ``carry_start``
     - pass
     - ``[9693] ERROR line 0 started 3611 cycles after the word that
       completed its block row 0, at most 16 expected``, and frame 1
       started 60,000 cycles after frame 0 instead of 30,000
   * - ``vec_late_row``
     - pass
     - frame 2 line 9 lane 0 pixel 256 is 0x5077, model 0x7e44 (73 of 480
       wrong in lane 0, 64 of 320 in lane 1)
   * - ``fmt_lower``
     - pass
     - ``[118571] ERROR frame 2 line 0 started on timer line 19``
   * - ``fmt_wait``
     - pass
     - ``FIRST_ERRORS`` 0x00010000 after frame 0, then frame 1 line 0 lane
       0 wrong
   * - ``fmt_late``
     - pass
     - ``ref_next_ready`` wrong in 480 cycles of active timer line 7: the
       live value extended frame 1
   * - ``bist_apart``
     - pass
     - ``ref_prev_ready`` fell at frame 2 row 9, expected at row 9 of
       frame 5, then frame 5 line 0 lane 0 wrong

With the ECO 1 patch on release 1.1, ``fmt_lower`` gives ``FIRST_ERRORS
0x00010000 after frame 2`` and frame 3 wrong, and ``fmt_late`` ends
frame 1 against 24 rows; the other runs fail as on release 1.1.

On release 1.2 ``carry_start`` measures line 0 ten cycles after the word
that completes block row 0, the figure that the interface gives. On
release 1.1 the scenarios report 6, 13, 4 and 6 errors, and the four
format and BIST scenarios stop at the limit of 20. The 12 runs take 27 to
35 s together (sign-off measured 26.6 s for the top and 34.6 s for the
lane on a loaded machine), against the command's 40 s.

Not covered
-----------

* No run writes the format registers in line cycles 1,494 to 1,499 of a
  frame's last line, where the interface fixes the copy at cycle 1,499.
* ``bist_apart`` reaches a gap of three frames between streams; the
  four-bit counts allow seven, which no run reaches.
