.. ---------------------------------------------------------------------------
.. release-1.3.rst   Release 1.3: both speed grades signed off
.. ---------------------------------------------------------------------------

==================================================
release-1.3: make signoff of both speed grades
==================================================

1. What ran
===========

A fresh clone of commit ``10a12b1`` with an empty ``build/``, beside a copy
of the locked files as CI has them (``../shared/lock``), ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

on 8 threads. Grade 1 came first: both levels of 1.0 from synthesis to GDS,
the sign-off command with ``--release`` on the partition and the top, the
own checks, ECO 1 on the routed partition, the sign-off command with
``--release`` on both ECO configurations, and the own checks on the ECO's
netlists. Grade 2 followed: both levels built at 678.1 ps, the top with its
two-pass port-path ECO, the sign-off command with ``--release`` on both
grade 2 configurations, and every own check. The hand-off views of both
grades closed the run. ``lock`` ran at every configuration and passed.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS, FLAT IR PASS      (grade 1, ECO 1, grade 2)
   VT SHARE PASS: SLVT 6.4% / 14.7% (grade 1), 12.4% / 31.0% (grade 2)

The floorplan checks, the reset X-check on the RTL and on every netlist,
the scan shift through every chain, and the BIST with and without faults
passed for grade 1, ECO 1 and grade 2.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Grade 1
     - ECO 1
     - Grade 2
     - Target
   * - Partition setup (SS), hold
     - +16.5 ps, +11.8 ps
     - +16.0 ps, +11.9 ps
     - +18.0 ps, +10.0 ps
     - 0 or more
   * - Top setup (SS), hold
     - +36.3 ps, +12.4 ps
     - +36.3 ps, +12.4 ps
     - +1.9 ps, +2.0 ps
     - 0 or more
   * - Flat setup (SS), hold (FF)
     - +16.0 ps, +7.5 ps
     - +16.5 ps, +7.6 ps
     - +1.87 ps, +0.52 ps
     - 0 or more
   * - Partition, top static drop
     - 0.513%, 0.920%
     - 0.513%, 0.920%
     - 0.610%, 1.108%
     - 0.8%, 1.6%
   * - Flat drop at 1.25 x (worst rail)
     - 1.40%
     - 1.40%
     - 1.63%
     - 3%
   * - Top clock skew, port skew
     - 16.4 ps, 7.9 ps
     - 16.4 ps, 7.9 ps
     - 24.3 ps, 10.3 ps
     - port 5% of the period

Every figure equals that of the runs it repeats (release-1.1 for grade 1
and ECO 1; g2-ch-02 and g2-top-03 for grade 2) to the digits shown, and the
record check compared each configuration with ``runs/signoff.csv``.

3. Hand-off and status
======================

``handoff-views`` wrote grade 1's views into ``build/handoff`` and grade 2's
into ``build/grade2/handoff``, each with its ``MANIFEST``. The run took
127.5 min and ended with status 0: ``make signoff`` passes at every level
of both grades.
