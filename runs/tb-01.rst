.. ---------------------------------------------------------------------------
.. tb-01.rst   Testbench schedules at any dsp_clk period
.. ---------------------------------------------------------------------------

==============================================
tb-01: testbench schedules at any clock ratio
==============================================

1. Fault
========

At grade 2's period of 0.6781 ns the testbench run ``corr_align`` stopped
on its own schedule check before it judged the design (runs/g2-ch-01,
section 4):

.. code-block:: text

   ERROR [corr_align] cycle 899 (TIME 832): bench: smp_valid drop for cycle 867 scheduled too late

The run learned u0 only after two register reads on cfg_clk (STATUS, then
CMD_STAMP), and only then scheduled the ``smp_valid`` drop for u0 + 256 and
the feedback drops. The two reads take more than 256 dsp_clk cycles below a
period of about 0.77 ns. A search of the other runs for stimulus scheduled
after register reads found one more dependence on the ratio of the two
clocks. ``reset_dsp`` held an acknowledge through a dsp reset of 160 cycles
and dropped ``reg_req`` after 12 cfg_clk edges, which at 0.60 ns fell one
cycle after the reset, so the design rightly took it as a new request:

.. code-block:: text

   ERROR [reset_dsp] cycle 42495 (TIME 35): reg_ack rose with no request pending (acknowledge given twice or unrequested)

``corr_access`` schedules its drop at ack + 100 straight after the command,
before any read, with 47 cycles to spare at 0.60 ns and 68 at 1.0 ns, and
was left as it was. The waits of ``workload``, ``reset_cfg``, ``contention``
and ``bist`` leave over 1,500 cycles at every period tried.

2. Fix
======

The drops of a capture are planned before its command, CMD_STAMP is read
first, and the drops are scheduled and printed against u0 and dc before
STATUS is read and checked. The held-acknowledge reset of ``reset_dsp`` is
130 ns long at every period (160 cycles at 0.8138 ns, as before). Every
check of both runs stays, the schedule check too. The ECO 1 bench patch
kept its content; only its hunk positions moved (design review A-5, A-6).

3. Results
==========

The twelve runs ran on the RTL and on the ECO 1 copy (both ``eco/``
patches applied) at four periods, seed 1, with the simulator's own command
line, each run in about a second. Before the fix, ``corr_align`` failed at
0.60 and 0.6781 ns and ``reset_dsp`` at 0.60 ns on both. After it, all 96
runs pass.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Runs
     - 0.60 ns
     - 0.6781 ns
     - 0.8138 ns
     - 1.0 ns
   * - RTL, before
     - 10 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - RTL, after
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ECO 1, before
     - 10 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - ECO 1, after
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12

``corr_align`` prints each drop against u0 and dc. At both grades' periods
the drops land on the intended cycles:

.. code-block:: text

   0.6781 ns
   INFO  [corr_align] cycle 793: smp_valid drop channel 0 at cycle 867 = u0 + 256 (u0 611, dc 300)
   INFO  [corr_align] cycle 793: feedback drop at cycle 910 = u0 + dc - 1 (u0 611, dc 300)
   INFO  [corr_align] cycle 793: feedback drop at cycle 1167 = u0 + dc + 256 (u0 611, dc 300)
   INFO  [corr_align] cycle 17359: feedback drop at cycle 17690 = u0 + dc + 256 (u0 17177, dc 257)
   INFO  [corr_align] cycle 33926: feedback drop at cycle 34354 = u0 + dc + 100 (u0 33743, dc 511)
   0.8138 ns
   INFO  [corr_align] cycle 660: smp_valid drop channel 0 at cycle 766 = u0 + 256 (u0 510, dc 300)
   INFO  [corr_align] cycle 660: feedback drop at cycle 809 = u0 + dc - 1 (u0 510, dc 300)
   INFO  [corr_align] cycle 660: feedback drop at cycle 1066 = u0 + dc + 256 (u0 510, dc 300)
   INFO  [corr_align] cycle 15078: feedback drop at cycle 15440 = u0 + dc + 256 (u0 14927, dc 257)
   INFO  [corr_align] cycle 29496: feedback drop at cycle 29956 = u0 + dc + 100 (u0 29345, dc 511)

The schedule check was seen to fail on a bad input.
``tests/cases/bench_drop_after_status.sed`` moves the scheduling after the
STATUS read again, and ``make bench-schedule-case`` (a CI step) passes only
when ``corr_align`` then fails at 0.6781 ns with the bench's own error:

.. code-block:: text

   ERROR [corr_align] cycle 899 (TIME 832): bench: smp_valid drop for cycle 867 scheduled too late

The same target reports a failure when the edit is run at 0.8138 ns, where
the late scheduling still fits the window, and when the edit changes
nothing.

4. Coverage and mutants
=======================

The sign-off command ran the bench, coverage and mutants of both grades
with the mended testbench (``signoff run ... --only
design,bench,coverage,mutants``). Every group passed, apart from the
grade 2 runs' report that the testbench rows of ``signoff/pending`` had
nothing left to hold, and those rows were then removed. The survivors are
those of the README's list, by the same draw.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Configuration
     - Mutants killed
     - Survivors
   * - dpd_channel, grade 1
     - 93.3% (control 90.0%)
     - 9, 13, 93, 103
   * - dpd_channel, grade 2
     - 93.3% (control 90.0%)
     - 9, 14, 93, 103 (13 of grade 1, renumbered on the patched source)
   * - dpd_top, grade 1
     - 96.7% (control 95.0%)
     - 14, 100
   * - dpd_top, grade 2
     - 96.7% (control 95.0%)
     - 14, 100

5. Not checked
==============

Only seed 1 ran at each period. Below about 0.48 ns the CMD_STAMP read
alone would outlast the window again, and below about 0.32 ns the drop of
``corr_access``. Where the LOAD and switch of ``contention`` and the
restart of ``bist`` land in their windows is printed or inferred, not
checked. The bench's guard that ``reg_req`` falls inside a reset allows
three cycles after the reset pin rises, and did not catch the fault of
``reset_dsp`` at 0.60 ns.
