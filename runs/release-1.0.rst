.. ---------------------------------------------------------------------------
.. release-1.0.rst   Release 1.0: whole sign-off with the release bars
.. ---------------------------------------------------------------------------

=====================================================
release-1.0: make signoff with the release bars
=====================================================

1. What ran
===========

A fresh clone of commit ``0a0018f`` with an empty ``build/`` ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release FLAT_THREADS=8

on 8 threads: both levels from synthesis to GDS, the sign-off command with
``--release`` on the partition and then on the top, and every check of the
project's own. It took 37.9 min (2,274 s) and ended with status 0. The
layout is that of signoff-clean-01 (commit ``ea74ec1``); the commits
between the two changed only documents, records, the hand-off scripts and
the name of the whole runs' argument variable. This time ``record``
compared the run's figures with those that signoff-clean-01 wrote to
runs/signoff.csv, and every one lay within 2%. The clone had no
neighbouring lock folder, so ``lock`` was not applicable, as in every clean
clone.

2. Results
==========

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpd_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check_floorplan: PASS
   TOP FLOORPLAN CHECK PASS
   XCHECK PASS                       (RTL, partition and top netlists, seeds 1 to 4)
   SCAN SHIFT PASS                   (partition, then the top's 20 chains)
   BIST PASS
   BIST FAULTS REPORTED              (both fault sets)
   VT SHARE PASS: SLVT 6.4% of cells, limit 35%
   VT SHARE PASS: SLVT 18.6% of cells, limit 35%
   FLAT TIMING PASS
   FLAT IR PASS

Every figure equals that of signoff-clean-01: partition setup +16.5 ps
(SS) and hold +11.8 ps (FF), drop 0.513%; top setup +43.1 ps and hold
+6.3 ps, drop 0.920%, cell area 3,077.6 um2; flat timing +16.46 ps setup
(func, SS) and +6.32 ps hold (FF); flat drop 1.37% (VDD) and 1.40% (VSS)
at 1.25 times the workload.

3. Hand-off
===========

``make handoff NUM_CORES=8`` then ran in the same clone in 4.7 min (283 s)
and wrote the 20 hand-off views of both levels into ``build/handoff``, with
their MANIFEST: each level's GDS (the top's with the four partitions
merged), netlist with and without supply pins, LEF, Liberty at SS, TT and
FF, nominal SPEF, and SDC of the func and shift modes.

4. Open
=======

The top's global route ends 42 tracks over the router's reserve on 41
scattered edges, none short of tracks (top-route-02). Six mutants survive
as listed in the README.
