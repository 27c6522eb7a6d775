.. ---------------------------------------------------------------------------
.. release-1.8.rst   Release 1.8: all thirteen configurations from a clean clone
.. ---------------------------------------------------------------------------

=============================================================================
release-1.8: make signoff of all thirteen configurations and five hand-offs
=============================================================================

1. What ran
===========

A fresh clone of commit ``b5029f5`` with an empty ``build/``, in a folder
beside the locked limits, ran on 8 threads a queue:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

Queue A built and signed off grade 1 (1.0 and ECO 1) and then the
multi-band derivative; queue B built and signed off revision B, ECO 2 and
grade 2 with its register port ECO. The hand-off views of all five parts
followed both queues. Every sign-off run had the release bars, the lock
check and the ``record`` check against ``runs/signoff.csv``. The run
started at 10:23:35 and ended at 14:02:30 with status 0, after 218.9 min.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_mb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_mb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_top_grade2_regport: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed inside each of the thirteen runs (``PASS lock``,
3 of 3 items at the four configurations whose limits are locked files of
their own, 2 of 2 at the other nine). Every own check of every part
passed: the floorplan checks, the reset X-check on the RTL and every
netlist, the scan shift through every chain, the BIST with and without
faults, the Vt share, the flat timing and flat IR of every part, the spare
and idle checks, ECO 2's equivalence and its case, grade 2's register port
ECO checks (``make GRADE=2 port-eco-checks``), and the bad-input cases of
the floorplan, spare, scan and derivative's bench checks, each of which saw
its check fail.

Each sign-off run's ``report.json`` equals, at every figure, that of the
last run of the same configuration in the working build (runs/regport-01
for 1.0 and ECO 1, runs/regport-02 for the others). The flat timing
reports of every part are the same files but for their first line, and the
flat IR figures the same. ``make breakdown`` on this run's sign-off runs
of revision B gives the same tables as runs/regport-02 (top) and
runs/revb-04 (partition); on ECO 2's it gives the same cells and area
(top 601 hold cells, 2,849.6 um2, 6.405 mW; partition 595, 3,732.7 um2,
14.013 mW), and on the derivative's, partition 570 hold cells, 3,729.3
um2 and 14.091 mW (as mb-02) and top 473, 2,888.6 um2 and 6.313 mW. Each
was run after the release on its clone, as

.. code-block:: text

   make breakdown BREAKDOWN_LEVEL=dpd_top BREAKDOWN_RUN=build/revb/signoff/dpd_top \
                  BREAKDOWN_VIEWS=build/revb/dpd_channel/views BREAKDOWN_WORK=build/breakdown/rel18_revb_top
   make breakdown BREAKDOWN_LEVEL=dpd_channel BREAKDOWN_RUN=build/revb/signoff/dpd_channel \
                  BREAKDOWN_WORK=build/breakdown/rel18_revb_channel

and the same for ``build/signoff/dpd_{top,channel}_eco2`` (ECO 2's
partition views) and ``build/mb/signoff/dpd_{top,channel}`` (the
derivative's partition views, ``BREAKDOWN_SDC=constraints/dpd_channel.mb``
for its partition).

Against ``runs/signoff.csv``, 208 of the 228 recorded figures are equal at
the record's six significant digits. The other 20 are of the tops of 1.0,
ECO 1 and the derivative, whose rows still hold release 1.6's layouts'
figures (the derivative's cell area is release 1.7's); the tops were laid
out again in release 1.7 (runs/regport-01). The record check passed on
each. The rows were not renewed.

Figures by part, from this run (ECO 1's and ECO 2's in brackets where
they differ; the flat hold is at FF):

==================================  ==========================  ==========================  =====================  =================
Part                                Setup at SS: part / top /   Hold, worst corner: part /  IR: part / top /       SLVT: part / top
                                    flat, ps                    top / flat, ps              flat                   
==================================  ==========================  ==========================  =====================  =================
1.0 (ECO 1)                         +16.5 (+16.0) / +40.5 /     +11.8 (+11.9) / +7.6        0.513% / 0.920% /      6.4% / 13.9%
                                    +16.46 (+16.03)             (+7.4) / +8.68              1.40%
Revision B (ECO 2)                  +20.0 (+20.0) / +21.9       +8.1 (+8.1) / +6.0 (+5.8)   0.489% / 0.902% /      4.2% / 4.2%
                                    (+22.1) / +20.00            / +6.66 (+6.76)             1.20%
Grade 2, released top               +18.0 / +1.9 / +1.87        +10.0 / +2.0 / +0.52        0.610% / 1.108% /      12.4% / 31.0%
                                                                                            1.63%
Grade 2, register port ECO          +18.0 / +2.0 / +0.44        +10.0 / +1.7 / +0.25        0.610% / 1.108% /      12.4% / 31.0%
                                                                                            1.63%
Derivative                          +19.7 / +25.7 / +19.67      +7.4 / +6.8 / +6.96         0.492% / 0.897% /      4.4% / 2.0%
                                                                                            1.25%
==================================  ==========================  ==========================  =====================  =================

Revision B's top, from ``make breakdown`` on this run's top sign-off run,
against its targets, which count against release 1.1: 601 hold cells (663
or fewer), standard-cell area 2,849.6 um2 (-6.5%, 2,894.7 or less),
workload power without SRAMs 6.405 mW (-7.0%, 6.546 or less). Its
partition: 595 hold cells, 3,732.7 um2 (-5.6%), 14.012 mW (-16.9%).

3. Times by configuration
=========================

Each queue's steps are listed below from ``build/release/queue_a.steps``
and ``queue_b.steps``: each part from its first build step to its last own
check, and inside it each sign-off run, with its start, end and the peak of
its process tree's resident memory.

.. code-block:: text

   queue A (137.7 min, peak 13.2 GiB)
     grade1                   10:23:36  11:49:05   85.5 min  13.2 GiB
       dpd_channel            10:24:35  10:33:19    8.7 min  11.8 GiB
       dpd_top                10:34:59  10:56:25   21.4 min  13.4 GiB
       dpd_channel_eco1       11:02:52  11:12:40    9.8 min  11.6 GiB
       dpd_top_eco1           11:19:36  11:42:28   22.9 min  12.6 GiB
     mb                       11:49:05  12:41:18   52.2 min  13.0 GiB
       dpd_channel_mb         11:51:01  12:01:04   10.1 min  11.3 GiB
       dpd_top_mb             12:07:22  12:31:22   24.0 min  13.1 GiB

   queue B (196.6 min, peak 13.4 GiB)
     revb                     10:23:36  11:28:15   64.7 min  12.6 GiB
       dpd_channel_revb       10:25:14  10:34:02    8.8 min  10.1 GiB
       dpd_top_revb           10:56:25  11:19:36   23.2 min  12.8 GiB
     eco2                     11:28:15  12:18:47   50.5 min  13.1 GiB
       dpd_channel_eco2       11:29:05  11:38:28    9.4 min  12.3 GiB
       dpd_top_eco2           11:42:28  12:07:22   24.9 min  13.1 GiB
     grade2                   12:18:47  13:40:09   81.4 min  13.4 GiB
       dpd_channel_grade2     12:20:05  12:30:08   10.1 min  10.8 GiB
       dpd_top_grade2         12:33:33  12:58:53   25.3 min  12.2 GiB
       dpd_top_grade2_regport 13:07:10  13:33:24   26.2 min  12.5 GiB

   hand-off (22.3 min, peak 1.6 GiB), each part until its MANIFEST
     1.0 with ECO 1           13:40:09  13:44:45
     grade 2                  13:44:45  13:49:21
     revision B               13:49:21  13:53:55
     ECO 2                    13:53:55  13:58:25
     derivative               13:58:25  14:02:30

   machine: 22.7 GiB at most in use while the queues ran

The seven top runs took the top sign-off lock in turn. They waited 0
(dpd_top), 18.5 (dpd_top_revb), 6.9 (dpd_top_eco1), 4.0 (dpd_top_eco2),
3.4 (dpd_top_mb), 0 (dpd_top_grade2) and 0 min (dpd_top_grade2_regport),
32.9 min in all, from the ``flock`` lines of the queue logs.

The release took 218.9 min against 210.3 min for release 1.6, within the
270 min allowed. Queue B now holds grade 2's register port ECO (its
layout, a top sign-off run of 26.2 min and its own checks) and ran 15.1
min longer than in release 1.6; the hand-off took 6.5 min less.

4. Hand-off
===========

``handoff-views`` wrote the views of 1.0 with ECO 1 into
``build/handoff``, grade 2's into ``build/grade2/handoff``, revision B's
into ``build/revb/handoff``, ECO 2's (grade 1's hand-off) into
``build/eco2/handoff`` and the derivative's into ``build/mb/handoff``, each
with its ``MANIFEST``: GDS, LEF, Liberty at SS, TT and FF, netlists with
and without supply pins, SPEF, SDC of both modes and both levels' pin
orders. Grade 2's ``MANIFEST`` names the register port ECO's top
(``build/grade2/dpd_top_port/views``) as the source of its top views.

5. Not done
===========

- The record rows of the tops of 1.0, ECO 1 and the derivative were not
  renewed (section 2).
- The hand-off views were not compared with those of release 1.6 or 1.7.
