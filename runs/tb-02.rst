.. ---------------------------------------------------------------------------
.. tb-02.rst   Schedule bench for long delays after a capture
.. ---------------------------------------------------------------------------

=================================================================
tb-02: schedule bench for long feedback delays after a capture
=================================================================

1. Fault
========

A copy of the RTL whose feedback capture keeps ``fb_complete`` when a new
capture command is accepted (``tests/cases/rtl_fb_complete_kept.sed``, the
clear in the command branch of ``rtl/dpd_fb_capture.sv`` removed) passed
every step of CI. After the first capture, the correlator then starts the
cross passes as soon as the Gram passes end, without waiting for the new
capture's feedback. This shows at the register port only when the
feedback capture ends after the Gram passes, at Dc above about 2,560. The
locked testbench runs its one such capture (``workload``, Dc = 2,800) as
the first after a reset, where the flag is still clear, and every later
capture at Dc = 511 or less.

On a copy of the repository with the fault, the sign-off command's bench
check passed all twelve runs of the locked testbench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 48 s

2. Test
=======

The testbench is locked, so the test is a second bench of the same top,
``tb/dpd_schedule_tb.sv``, written from the specification and the
interface datasheet. It runs four captures after one reset on random
samples and feedback, and checks the correlation time against the
schedule (Design Specification, section Schedule and correlation time),
all 56 result words against the model, and STATUS, CMD_STAMP and
DONE_STAMP after each correlation. Its figures on the RTL of commit
``83e7f9b``, from its run in the sign-off coverage check of the CI step
``bench`` with the new bench added, are below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Capture
     - Dc, Do, channel
     - corr_cycles
     - Allowed
   * - 0
     - 100, 0, 0
     - 3,866
     - 3,844 to 4,200
   * - 1
     - 2,800, 1, 1
     - 4,102
     - 4,085 to 4,200
   * - 2
     - 4,095, 2, 2
     - 5,397
     - 5,380 to 5,495 (the 4,200 limit plus the delay above 2,800)
   * - 3
     - 2,700, 3, 3
     - 4,002
     - 3,985 to 4,200

The run takes 60,699 dsp_clk cycles and well under a second to simulate.
The bench is an extra bench of all six top configurations, each with its
own part's model. The sign-off command runs it in its coverage and mutant
checks but not in its bench check, and not at a release, where the locked
testbench alone is judged.

3. Results
==========

``make bench-fb-complete-case`` runs the bench on the faulty copy of the
RTL. It fails there on the correlation time of captures 1 to 3 and on
their cross terms (pass 10 at Dc = 2,800 and 2,700, passes 10 to 13 at
4,095), 22 errors in all. Capture 1 reads unknown words from the
feedback SRAM half that no capture has written yet, and capture 2 reads
the feedback of capture 0. The lines that the case looks for are below.

.. code-block:: text

   ERROR cycle 19372: capture 1: corr_cycles 3866 below the schedule's 4085 for Dc 2800 Do 1
   ERROR cycle 33967: capture 2: corr_cycles 3866 below the schedule's 5380 for Dc 4095 Do 2
   ERROR cycle 48601: capture 3: corr_cycles 3866 below the schedule's 3985 for Dc 2700 Do 3
   ERROR cycle 29456: capture 1: 4 of 56 result words wrong
   ERROR cycle 44090: capture 2: 16 of 56 result words wrong
   ERROR cycle 58684: capture 3: 4 of 56 result words wrong
   BENCH CASE PASS: dpd_schedule_tb failed on tests/cases/rtl_fb_complete_kept.sed

On the copy of the repository with the fault, ``signoff run
signoff/dpd_top.toml --only design,bench,coverage`` fails, so CI's step
``bench`` fails too:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 48 s
           error run: run seed=1 of dpd_schedule_tb does not pass: BENCH FAIL, after: ERROR cycle 19372: capture 1: corr_cycles 3866 below the schedule's 4085 for Dc 2800 Do 1

On the RTL the sign-off command's checks with the new bench gave the
figures below (CI steps on commit ``83e7f9b`` with the new bench added,
and ``--only design,bench,coverage`` runs of the other three tops).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Result
   * - ``dpd_top`` (CI ``bench``)
     - lock, design, bench 16 of 16, coverage 787 of 787 lines and 317 of
       317 branches, mutants 29 of 30 and 19 of 20 caught, the survivors
       top 14 and 100, which the Grade 1 release notes list; 240 s at 8
       threads
   * - ``dpd_top_eco1``, ``dpd_top_eco2``, ``dpd_top_mb`` (CI)
     - design, bench and coverage pass, the schedule bench passes with the
       same corr_cycles
   * - ``dpd_top_grade2``, ``dpd_top_grade2_regport``, ``dpd_top_revb``
     - design, bench and coverage pass; the schedule bench passes with the
       same corr_cycles, the two grade 2 tops at 0.6781 ns

4. Not checked
==============

- At Dc = 2,800 and 2,700 the fault leaves only pass 10 wrong, because the
  feedback arrives a few clocks after the early cross passes start. A
  fault that started the cross passes a little later would leave the
  results right there and show only in the correlation time. At Dc =
  4,095 both checks see it.
- The bench runs one seed after one reset, with no gaps, no refused
  command, no results read during a correlation, and the loop gain written
  before each command, so it does not show that a later LOOP_GAIN write is
  kept for the next capture. The locked testbench covers those cases at
  short delays only.
- The mutant draw of ``dpd_top`` has no mutant that only the new bench
  catches (96.7% by the locked testbench alone, as the sign-off command
  notes), and no mutant of the command's draw sits on this line.
- At a release the sign-off command judges the locked testbench alone, so
  the schedule bench binds in CI and in runs without ``--release`` only.
