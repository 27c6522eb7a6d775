.. ---------------------------------------------------------------------------
.. release-plan-01.rst   Plan of make signoff in two queues
.. ---------------------------------------------------------------------------

==========================================================
release-plan-01: make signoff in two queues side by side
==========================================================

1. Aim
======

Release 1.5 ran its ten configurations one after another in 250.3 min
(runs/release-1.5). The multi-band derivative adds two more full levels
(``make signoff-mb``), and the whole release must still end within 4.5 h
(270 min) of a clean clone. ``make signoff`` therefore runs two queues side
by side on the 15 cores and 48 GB of the release machine, each at 8 threads
as before, which gives 16 threads on 15 cores for this run alone.

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

2. Queues
=========

Queue A runs grade 1 (both 1.0 levels, their sign-off runs and own checks,
then ECO 1 with both of its sign-off runs and ``eco1-checks``), then the
derivative (``make signoff-mb``). Queue B runs revision B (``make
signoff-revb``), then ECO 2 (``make signoff-eco2``) and grade 2 (``make
signoff-grade2``). Grade 2 first stood in queue A, which by the estimates
below gave 191 and 114 min; in queue B it gives 156 and 149 min.
The hand-off views of grade 1 and grade 2 need layouts of both queues, so all
four hand-offs are written after both queues have ended.

A failure in grade 1 stops queue A, and the release then ends without
hand-off once queue B has ended, as before. A failure in any other configuration is noted and its
queue runs on, the hand-off views are still written, and ``make signoff``
exits non-zero.

Only totals have been measured, so the minutes of each configuration below
are estimates. They come from the differences between the release records,
all on 8 threads from clean clones. Grade 1 with ECO 1 took 83 min in
release 1.2 (runs/release-1.2, section 5), and the hand-off of one grade
4.7 min (runs/release-1.0, section 3). Grade 2 is release 1.3 less grade 1
and two hand-offs. Revision B and ECO 2 are what releases 1.4 and 1.5 added,
less one hand-off each. The own checks grew from release to release, which these
differences do not separate. The derivative has not yet been timed. It runs
the same steps as revision B on a larger coefficient bank, so revision B's
time stands in for it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Step
     - Configurations
     - Estimate (min)
   * - Queue A
     - grade 1 with ECO 1, derivative
     - 83 + 73 = 156
   * - Queue B
     - revision B, ECO 2, grade 2
     - 73 + 41 + 35 = 149
   * - Hand-off
     - grade 1, grade 2, revision B, ECO 2, after both queues
     - 4 x 4.7 = 19
   * - Release
     - longer queue, then the hand-off
     - 175

The derivative's own parts were timed on their first pass (runs/mb-01): the
partition's layout with its hold ECO and views took 1.6 min, the top's
2.7 min, the partition's sign-off run 11.7 min and the top's 23.1 min, all
at 8 threads (or 6 for the partition run) with other work beside them. That
is about 40 min before the own checks, so revision B's 73 min stands as an
upper estimate.

3. Memory and the top sign-off lock
===================================

A top sign-off run peaks near 20 GB and a partition run near 13 GB. Two top
runs together would leave too little of the 48 GB for the rest of both
queues, so every top run of the release (``dpd_top``, ``dpd_top_eco1``,
``dpd_top_grade2``, ``dpd_top_mb``, ``dpd_top_revb`` and ``dpd_top_eco2``)
waits for ``build/signoff/top.lock`` under ``flock``. The partition runs take
no lock, so at most one top and one partition run at once, about 33 GB. The
lock only orders the runs, and the sign-off command and its checks are
unchanged. It is a lock of make's own and has nothing to do with the
sign-off command's ``lock`` check.

A top run takes about 25 min (``dpd_top_eco1`` took 24.8 min on 8 threads,
runs/eco1-01, section 5, and ``dpd_top_mb`` 23.1 min, runs/mb-01). Each
queue waits only while a top run of the other holds the lock, which adds at
most about 75 min to the longer queue (three top runs of queue B) and would
put the release near 250 min before any slowing from the shared cores.

4. Figures of each queue
========================

``verify/release_queue.py`` runs each queue and the hand-off. It sends the
output to ``build/release/NAME.log`` and, every 5 s, sums the resident memory
of all processes of the queue. At the end it writes the exit status, the
wall time, the peak of that sum and the machine's peak memory in use to
``build/release/NAME.txt``, for ``queue_a``, ``queue_b`` and ``handoff``.
Each wait for the lock is a ``flock: getting lock took`` line in the queue's
log, written after the run's own lines.

The mechanism was tried, with grade 2 still in queue A, in a copy of the
working tree, with a stand-in for
the sign-off command that holds 600 MB for 12 s at a top and 400 MB for 8 s
at a partition, and with each configuration of both queues replaced by one
partition and one top run of it. The stand-ins of grade 2 and revision B ran
in sub-builds with build folders of their own, as the real ones do, and took
the same lock. The five top runs followed one another, and each partition
run went beside the other queue's top run:

.. code-block:: text

   queue_a.log
   04:45:49 start fake_grade1_top.toml (600 MB, 12 s)
   04:46:02 end   fake_grade1_top.toml status 0

   queue_b.log
   04:45:49 end   fake_revb_channel.toml status 0
   04:46:02 start fake_revb_top.toml (600 MB, 12 s)
   04:46:14 end   fake_revb_top.toml status 0
   flock: getting lock took 12.727370 seconds

   queue_a.txt
   queue    queue_a
   status   0
   wall     73 s (1.2 min)
   peak     0.6 GiB at 0.7 min, resident sum of the queue's processes sampled every 5 s

A failing grade 1 top ended queue A with status 3 and the release without
hand-off, once queue B had ended. A failing revision B partition let both
queues run on and the hand-off be written, and ``make signoff`` exited 2.
Ctrl-C (SIGINT to make's process group) stopped both queues, and their
figures were written with status 130.

The dry runs show the six top runs under ``flock`` and the four partition
runs without it. On an empty build ``make -n signoff`` stops at grade 1's own
checks, which read layout files that only a real run writes, so the rest of
queue A was shown by dry runs of ``signoff-grade1``, ``signoff-grade2`` and
``signoff-mb`` on their own.

5. Measured release run
=======================

A fresh clone of commit ``f28b35a`` with an empty ``build/``, beside a copy
of the locked files as CI has them, ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

with grade 2 in queue B as above. It ended with status 0 after 155.5 min.

.. code-block:: text

   queue_a: status 0, 121.0 min, peak 12.8 GiB
   queue_b: status 0, 139.5 min, peak 14.0 GiB
   handoff: status 0, 16.0 min, peak 1.6 GiB
   machine  20.8 GiB, peak in use on the machine while the queues ran

   SIGNOFF PASS dpd_channel, dpd_top, dpd_channel_eco1, dpd_top_eco1,
                dpd_channel_mb, dpd_top_mb                        (queue A)
   SIGNOFF PASS dpd_channel_revb, dpd_top_revb, dpd_channel_eco2,
                dpd_top_eco2, dpd_channel_grade2, dpd_top_grade2  (queue B)

Every one of the twelve configurations gave SIGNOFF PASS with the release
bars, its ``record`` check compared it with ``runs/signoff.csv`` and passed,
and every own check of every configuration passed, the derivative's idle,
bench-case and floorplan-case checks included. The derivative's figures
equal those of runs/mb-01 to every printed digit (setup +22.565 and
+25.361 ps, hold +8.354 and +7.021 ps, drop 0.486% and 0.851%, flat hold
+3.94 ps at FF, flat drop 1.22%). The hand-off views of grade 1, grade 2,
revision B and ECO 2 were written.

The six top runs waited for the lock 0, 6.5, 3.1, 17.8, 3.9 and 0 min,
31.4 min in all. Both queues stayed far below the
estimates of section 2 (156 and 149 min), since the layout stages took
minutes on this machine, and the queues' sum of resident memory never
passed 14 GiB, with 20.8 GiB in use on the whole machine at its peak.

6. Not measured
===============

The run did not time each configuration inside its queue, only each queue,
so the split of section 2 stays an estimate. Whether the sign-off
command's ``--record`` can renew ``runs/signoff.csv`` from both queues at
once is unknown; the release runs without it.
