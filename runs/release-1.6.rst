.. ---------------------------------------------------------------------------
.. release-1.6.rst   Release 1.6: all twelve configurations, the derivative's hand-off
.. ---------------------------------------------------------------------------

=============================================================================
release-1.6: make signoff of all twelve configurations and five hand-offs
=============================================================================

1. What ran
===========

A fresh clone of commit ``9934422`` with an empty ``build/`` ran, on 8
threads a queue,

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

Queue A built and signed off grade 1 (1.0 and ECO 1) and then the
multi-band derivative; queue B built and signed off revision B, ECO 2 and
grade 2. The hand-off views of all five parts followed both queues. Every
sign-off run had the release bars and its ``record`` check compared it with
``runs/signoff.csv``. The run started at 12:42:41 and ended at 16:12:59
with status 0, after 210.3 min.

The clone had no copy of the locked limits in the folder above it, so the
sign-off command's ``lock`` check was not applicable in these twelve runs
("not applicable: lock" in each verdict line below). The configurations
include the locked limits, which the project holds in ``signoff/``. After
the run, a copy of the locked files was put beside the same clone, and
``signoff lock`` and ``signoff run signoff/NAME.toml --only lock`` of each
of the twelve configurations were run on it, each into its own folder:

.. code-block:: text

   LOCK PASS: 0 of 7 locked files are missing or changed, 0 pending rows
   PASS lock at dpd_channel, dpd_top, dpd_channel_mb, dpd_top_mb (3 of 3 items)
   PASS lock at the other eight configurations (2 of 2 items)
   (each run SIGNOFF PARTIAL, since --only left the other checks out)

The release was not run again beside the locked files, so no single run of
this release has the lock check and the other checks together; the files
that the lock compares are the same in both.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS dpd_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_mb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_mb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_revb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_revb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_grade2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_grade2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every own check of every configuration passed: the floorplan checks, the
reset X-check on the RTL and every netlist, the scan shift through every
chain, the BIST with and without faults, the Vt share, the flat timing and
flat IR of grade 1, ECO 1, revision B, ECO 2, grade 2 and the derivative,
the spare checks, the idle checks of revision B and of the derivative, and
each bad-input case (floorplan, spare, X-check, equivalence and the
derivative's bench cases), each of which saw its check fail.

Each configuration's recorded figures (17 for a partition, 18 for a top in
``runs/signoff.csv``) were compared with the figures of its
``report.json`` at the record's six significant digits: all 210 are equal,
so no record was renewed. The derivative's figures are those of runs/mb-02:
setup +19.668 ps (partition) and +32.573 ps (top) at SS, hold +7.435 and
+7.274 ps at FF, drop 0.492% and 0.899%, power 23.590 and 111.32 mW. Its flat
timing gave +19.67 ps setup at SS and +21.58, +13.05 and +7.27 ps hold at
SS, TT and FF, its flat drop 1.25% with the banks at 6 mW, and its Vt share
4.4% and 2.1% SLVT.

3. Times by configuration
=========================

Each queue's steps are listed below from ``build/release/queue_a.steps``
and ``queue_b.steps``: each part from its first build step to its last own
check, and inside it each sign-off run, with its start, end and the peak of
its process tree's resident memory.

.. code-block:: text

   queue A (151.6 min, peak 13.1 GiB)
     grade1               12:42:41  14:10:05   87.4 min  12.6 GiB
       dpd_channel        12:44:03  12:53:16    9.2 min  11.5 GiB
       dpd_top            12:54:40  13:15:55   21.3 min  11.9 GiB
       dpd_channel_eco1   13:22:40  13:32:35    9.9 min  12.6 GiB
       dpd_top_eco1       13:38:37  14:02:47   24.2 min  12.5 GiB
     mb                   14:10:05  15:14:17   64.2 min  12.5 GiB
       dpd_channel_mb     14:12:04  14:24:28   12.4 min  11.1 GiB
       dpd_top_mb         14:32:06  15:02:20   30.2 min  12.9 GiB

   queue B (181.5 min, peak 12.7 GiB)
     revb                 12:42:41  13:46:55   64.2 min  12.3 GiB
       dpd_channel_revb   12:44:55  12:53:38    8.7 min   9.8 GiB
       dpd_top_revb       13:15:55  13:38:37   22.7 min  12.3 GiB
     eco2                 13:46:55  14:46:25   59.5 min  12.5 GiB
       dpd_channel_eco2   13:47:42  13:58:05   10.4 min  12.3 GiB
       dpd_top_eco2       14:02:47  14:32:06   29.3 min  12.5 GiB
     grade2               14:46:25  15:44:10   57.8 min  12.6 GiB
       dpd_channel_grade2 14:47:42  15:00:08   12.4 min  10.7 GiB
       dpd_top_grade2     15:04:50  15:34:22   29.5 min  12.9 GiB

   hand-off (28.8 min, peak 1.6 GiB), each part until its MANIFEST
     1.0 with ECO 1       15:44:10  15:49:59    5.8 min
     grade 2              15:49:59  15:55:24    5.4 min
     revision B           15:55:24  16:00:55    5.5 min
     ECO 2                16:00:55  16:07:02    6.1 min
     derivative           16:07:02  16:12:59    6.0 min

   machine: 21.4 GiB at most in use while the queues ran

The six top runs took the top sign-off
lock in turn and ran back to back from 12:54:40 to 15:34:22, with 2.5 min
free between the derivative's top and grade 2's. They waited 0 (dpd_top),
19.7 (dpd_top_revb), 6.0 (dpd_top_eco1), 4.7 (dpd_top_eco2), 3.5
(dpd_top_mb) and 0 min (dpd_top_grade2), 33.9 min in all.

The release took 210.3 min against 155.5 min for commit ``f28b35a``
(runs/release-plan-01), within the 270 min allowed. Of the 54.8 min more,
12.8 min are the hand-off (28.8 against 16.0 min, now with the
derivative's and with every top's timing views written against its own
partition), and queue B ran 42.0 min longer: it waited 24.4 min for the top
lock, and its two later top runs took 29.3 and 29.5 min against 21.3 min
for grade 1's top that ran while queue B built. The earlier run did not
time the parts, so the rest of the difference is not split.

4. Hand-off
===========

``handoff-views`` wrote the views of 1.0 with ECO 1 into
``build/handoff``, grade 2's into ``build/grade2/handoff``, revision B's
into ``build/revb/handoff``, ECO 2's (grade 1's hand-off) into
``build/eco2/handoff`` and the derivative's into ``build/mb/handoff``, each
with its ``MANIFEST``: GDS, LEF, Liberty at SS, TT and FF, netlists with
and without supply pins, SPEF, SDC of both modes and both levels' pin
orders.

Review MB-14: the logs of the top's timing views (``views_slow``,
``views_typical`` and ``views_fast``) read each part's own partition
views: ``build/eco1/views`` for 1.0 with ECO 1,
``build/revb/dpd_channel/views`` for revision B,
``build/eco2/dpd_channel/views`` for ECO 2 and
``build/grade2/dpd_channel/views`` for grade 2. The steps that write the
top's netlists and parasitics still load the base layout's partition views
(1.0's for 1.0 with ECO 1, revision B's for ECO 2); those steps time
nothing, and the partition LEF of 1.0, ECO 1, revision B and ECO 2 is the
same file (SHA-256 ``b5c80cc2...``), so their outputs are the same.

5. Status
=========

From this release the multi-band derivative is signed off with the release
bars at both levels and every own check, and handed off (``make GRADE=mb
handoff-views``), on the layouts of runs/mb-02. Grade 1's hand-off stays
revision B with ECO 2, grade 2's that of release 1.3's implementation, and
1.0 with ECO 1 stays signed off; each hand-off's top views are now written
against its own partition views.

6. After the release
====================

After the release, the hand-off rule passes each hand-off's partition views
to the steps that write the top's netlists and parasitics too (commit after
this record). On the release's clone, with that rule, the top's netlists
and SPEF of 1.0 with ECO 1 and of ECO 2 were deleted and ``make
handoff-views eco2-handoff-views`` wrote them again, and with them the
top's SDC and timing views that follow the SPEF. The logs of both steps now
read ``build/eco1/views`` and ``build/eco2/dpd_channel/views``. Against the
release's MANIFESTs every digest is equal but the SPEF's, whose ``*DATE``
line carries the time of its run; the SDC and Liberty written from the new
SPEF are equal to the release's.

7. Not done
===========

- The lock check did not run inside the release's sign-off runs (section
  1); it ran apart on the same clone and files.
- The release's hand-offs of 1.0 with ECO 1 and of ECO 2 wrote the top's
  netlists and parasitics with the base layout's partition views (section
  4); the rule is mended since, with the same files written (section 6).
