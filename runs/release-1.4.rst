.. ---------------------------------------------------------------------------
.. release-1.4.rst   Release 1.4: grade 1 1.0 and ECO 1, grade 2 and revision B
.. ---------------------------------------------------------------------------

===================================================================
release-1.4: make signoff of grade 1, ECO 1, grade 2 and revision B
===================================================================

1. What ran
===========

A fresh clone of commit ``2dbb21e`` with an empty ``build/``, beside a copy
of the locked files as CI has them, ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

Grade 1 came first (both levels of 1.0 from synthesis to GDS, their
sign-off runs, the own checks, ECO 1 and its sign-off runs and own checks),
then grade 2 (both levels, the top's port-path ECO, both sign-off runs,
every own check), then revision B of grade 1 (both levels through their
hold ECO, both sign-off runs, every own check with the spare-cell checks
and flat timing at SS, TT and FF), and the hand-off views of grade 1,
grade 2 and revision B. Every sign-off run had the release bars, and
``lock`` ran at every configuration and passed.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS, FLAT IR PASS      (grade 1, ECO 1, grade 2, revision B)
   VT SHARE PASS: SLVT 6.4% / 14.7% (grade 1), 4.2% / 2.0% (revision B)
   SPARE CELLS PASS (revision B, both levels), SPARE CASE PASS

The floorplan checks, the reset X-check on the RTL and on every netlist,
the scan shift through every chain, and the BIST with and without faults
passed for grade 1, ECO 1, grade 2 and revision B.

Revision B's sign-off figures equal those of runs/revb-04 to every digit
that sign-off prints (partition setup +20.001 ps, hold +8.105 ps, cell area
3,760.7 um2, power 20.914 mW; top setup +22.063 ps, hold +7.837 ps,
2,923.5 um2, 112.48 mW), and the record check compared each configuration
with ``runs/signoff.csv``. Grade 1, ECO 1 and grade 2 repeat release 1.3.

3. Revision B against release 1.1
=================================

From this run's sign-off figures and runs/revb-04 (``make breakdown`` on
the same layouts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Partition, 1.1 -> B
     - Top's own, 1.1 -> B
   * - Hold cells
     - half of 1.1's or fewer
     - 1,981 -> 595 (-70%)
     - 1,326 -> 397 (-70%)
   * - Standard-cell area, um2
     - 5% below 1.1
     - 3,952.6 -> 3,732.7 (-5.6%)
     - 3,047.1 -> 2,882.7 (-5.4%)
   * - Workload power without SRAMs, mW
     - 5% below 1.1
     - 16.853 -> 14.012 (-16.9%)
     - 6.890 -> 6.125 (-11.1%)
   * - Setup at SS
     - +10 ps
     - +16.0 -> +20.0 ps
     - +36.3 -> +22.1 ps (flat +20.0 ps)
   * - Hold at SS, TT and FF (worst)
     - +3 ps
     - +11.9 -> +8.1 ps
     - +12.4 -> +7.8 ps (flat +7.84 ps)
   * - SLVT share
     - 1.1's or less
     - 6.4% -> 4.2%
     - 14.7% -> 2.0%
   * - Static IR drop
     - within the limits
     - 0.513% -> 0.489%
     - 0.920% -> 0.904% (flat 1.40% -> 1.20% at 1.25 x)

4. Hand-off and status
======================

``handoff-views`` wrote grade 1's views (1.0 with ECO 1) into
``build/handoff``, grade 2's into ``build/grade2/handoff`` and revision B's
into ``build/revb/handoff``, each with its ``MANIFEST``. The run took
205.0 min and ended with status 0: ``make signoff`` passes at every level
of grade 1, ECO 1, grade 2 and revision B.

Revision B becomes grade 1's hand-off with this release: it has the
function of release 1.1 and the same outlines, pins, pin order, bump map,
grid and constraints, with fewer cells and less power, and spare cells for
metal-only changes. The views of 1.0 with ECO 1 stay signed off and are
still written, for a chip that has already taken them in.
