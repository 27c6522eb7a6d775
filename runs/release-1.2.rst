.. ---------------------------------------------------------------------------
.. release-1.2.rst   Release 1.2: both speed grades from a clean checkout
.. ---------------------------------------------------------------------------

=====================================================
release-1.2: make signoff of both speed grades
=====================================================

1. What ran
===========

A fresh clone of commit ``b4c8465`` with an empty ``build/`` ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

on 8 threads. Grade 1 came first as in release 1.1: both levels of 1.0
from synthesis to GDS, the sign-off command with ``--release`` on the
partition and the top, the own checks, ECO 1 on the routed partition, the
sign-off command with ``--release`` on both ECO configurations, and the own
checks on the patched RTL and the ECO's netlists. Grade 2 followed
(``signoff-grade2``): both levels built again at 678.1 ps, the top with its
port-path ECO, the sign-off command on both grade 2 configurations, and
every own check on grade 2's netlists and sign-off outputs. Grade 2's runs
take the arguments without ``--release``, because the release bars admit no
open row and grade 2 has open rows (section 3). The hand-off views of both
grades closed the run. The clone had no neighbouring lock folder, so
``lock`` was not applicable.

2. Grade 1
==========

Grade 1 is signed off again, with every figure equal to release 1.1's.

.. code-block:: text

   SIGNOFF PASS dpd_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   FLAT IR PASS
   SIGNOFF PASS dpd_channel_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   FLAT TIMING PASS
   FLAT IR PASS

The floorplan and scan checks, the reset X-check (now holding the read data
at 0), the scan shift with traced chain clocks, the BIST with and without
faults and the SLVT share passed on 1.0 and on ECO 1. Partition setup
+16.5 ps (1.0) and +16.0 ps (ECO 1), hold +11.8 and +11.9 ps; top setup
+36.3 ps, hold +12.4 ps; flat +16.0 ps setup and +7.5 ps hold; flat drop
1.40% (VSS).

3. Grade 2
==========

Grade 2 is not signed off. Both configurations end OPEN, every check of the
layout passing, on the rows of ``signoff/pending`` for the locked
testbench's run ``corr_align`` (runs/g2-ch-01, section 4), and the flat
timing misses hold at FF on the feedback inputs (runs/g2-top-01).

.. code-block:: text

   SIGNOFF OPEN dpd_channel_grade2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN dpd_top_grade2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels
   check_floorplan: PASS
   TOP FLOORPLAN CHECK PASS
   XCHECK PASS                       (RTL, partition and top netlists)
   SCAN SHIFT PASS                   (partition, top)
   BIST PASS, BIST FAULTS REPORTED
   VT SHARE PASS: SLVT 12.4% of cells (partition), 30.5% (top)
   FLAT TIMING PASS (mode func corner SS), FAIL (mode func corner FF)
     worst hold     -7.28 ps  fb_data[33] -> u_fb_capture/fb_data_pin[33]
   FLAT IR PASS: VSS worst 1.63%, VDD worst 1.59%

The figures are those of the local runs g2-ch-01 and g2-top-01 to the last
digit: partition setup +18.0 ps, hold +10.0 ps, drop 0.610% at 29.54 mW;
top setup +0.9 ps, hold +2.0 ps, drop 1.108% at 140.72 mW, clock skew
22.5 ps, port skew 8.5 ps; flat setup +15.6 ps (SS).

4. Hand-off
===========

``handoff-views`` wrote the 20 views of grade 1 (release 1.1's layouts) into
``build/handoff`` and ``make GRADE=2 handoff-views`` the 20 views of grade 2
into ``build/grade2/handoff``, each with its ``MANIFEST`` of digests.

5. Status
=========

The run took 127 min (grade 1 in 83 min). Grade 2's failing own check
(flat timing) made ``make signoff`` end with status 2 after the hand-off
views were written, as the signoff target does while grade 2 has a
failing own check. The record compared every configuration's figures with
``runs/signoff.csv`` within 2%.
