.. ---------------------------------------------------------------------------
.. release_notes_mb.rst   Release notes of the multi-band derivative (GRADE=mb)
.. ---------------------------------------------------------------------------

##############################################
Sfax-DPD Release Notes, Multi-band Derivative
##############################################

.. sectnum::
   :depth: 2

========
Overview
========

The multi-band derivative (``make GRADE=mb``, into ``build/mb``) keeps 256
coefficient sets a channel on a larger partition, in a die of
805.68 x 118.80 um. These notes give its figures, the runs and commits they
come from, and the items closed and still open. A run is named as in
``runs/runs.csv``, and ``runs/NAME`` is its record.

The derivative is signed off and handed off from release 1.6 (commit
``9934422``, runs/release-1.6). Its figures come from runs/mb-02, on
the layouts built by the flow of commit ``445c1b9`` from the RTL frozen at
commit ``0b4df4e``. Its first full pass is runs/mb-01.

Design
------

The multi-band derivative is grade 1's hand-off of release 1.5 (revision B
with ECO 2's DAC_FORMAT as ordinary logic) with 256 coefficient sets a
channel: its bank is one ``fakeram7_256x256``, COMMIT and LOAD take the row
in bits [7:0] with bits [31:8] ignored, and ID reads 0x4450_4D01 (Interface
Specification, section Multi-band derivative). Its sources are revision B's
and ECO 2's patched sources with the patches of ``mb/`` applied to a copy,
its flow settings start from revision B's (``flow/mb/``), and its
configurations are ``signoff/dpd_channel_mb.toml`` and
``signoff/dpd_top_mb.toml`` with the locked limits of the derivative. The
partition's outline follows from its first synthesis: 7,423 um2 of cells
and SRAM footprints at 48% asks for 325.7 rows of a 2:1 outline, and the
next row count divisible by four gives 328 rows, 177.12 x 88.56 um (Design
Specification, section Multi-band derivative). The bank stands flush west
with its pins facing the lanes, the capture SRAM flush east, and every
south pin east of the bank's keep-out.

RTL freeze
----------

RTL freeze of the derivative is declared at commit ``0b4df4e``, with the
partition outline of 177.12 x 88.56 um (328 rows) and the die of
805.68 x 118.80 um. Both outlines are goals of the derivative's locked
limits (``die_area_um2`` at most 15,686 and 95,715 um2). A later RTL change
of the derivative needs a reason from a report, a review or a failing test.

=======
Figures
=======

The figures below come from release 1.8 (commit ``b5029f5``,
runs/release-1.8): its sign-off runs with the release bars, its own checks
and ``make breakdown`` on its sign-off runs of the derivative and of grade
1's hand-off (revision B with ECO 2). The partition's figures equal those
of runs/mb-02; the top is that of release 1.7 (section `Register port
repair`_), whose figures equal runs/regport-01's.

Targets
-------

The derivative's targets and figures against grade 1's hand-off are listed
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Hand-off (ECO 2)
     - Derivative
     - Run
   * - Sign-off
     - SIGNOFF PASS with the release bars, every own check
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS with the release bars and the lock check at both levels, every own check
     - release-1.8
   * - Setup at SS, partition / top / flat
     - +10 ps or more
     - +20.0 / +22.1 / +20.00 ps
     - +19.7 / +25.7 / +19.67 ps
     - release-1.8
   * - Hold at SS, TT and FF, partition / top / flat
     - +3 ps or more
     - +8.1 / +5.8 / +6.76 ps (FF)
     - +7.4 / +6.8 / +6.96 ps (FF; flat +21.58 SS, +14.07 TT)
     - release-1.8
   * - Static IR drop, partition / top / flat
     - 0.8% / 1.6% / 3%
     - 0.489% / 0.902% / 1.20%
     - 0.492% / 0.897% / 1.25% (bank at 6 mW)
     - release-1.8
   * - SLVT share, partition / top
     - 35% or less
     - 4.2% / 4.2%
     - 4.4% / 2.0%
     - release-1.8
   * - Hold cells, partition / top
     - reported, cause above 5%
     - 595 / 601
     - 570 (-4.2%) / 473 (-21.3%)
     - release-1.8
   * - Standard-cell area, partition / top's own
     - reported, cause above 5%
     - 3,732.7 / 2,849.6 um2
     - 3,729.3 (-0.1%) / 2,888.6 um2 (+1.4%)
     - release-1.8
   * - Workload power, partition / top (sign-off)
     - reported, cause above 5%
     - 20.918 / 112.76 mW
     - 23.590 (+12.8%) / 111.03 mW (-1.5%)
     - release-1.8
   * - Latency, throughput, correlation time
     - 12, 4 samples, 4,200 clocks
     - 12, 4, 4,102
     - 12, 4, 4,102
     - release-1.8
   * - Outline, partition / die
     - at RTL freeze
     - 168.48 x 84.24 / 771.12 x 114.48 um
     - 177.12 x 88.56 / 805.68 x 118.80 um
     - release-1.8

Two differences pass 5%. The partition's power is higher because the bank
counts at 6 mW, the project's assumption for the 256x256 (Liberty's
3.43 mW and 2.6 mW added by ``macro_mw``); without the SRAMs it is within
1% of the hand-off's (14.091 against 14.013 mW). The top has fewer hold
cells than the hand-off's top, whose recovery pass and hold ECO of release
1.8 differ from the derivative's; they were counted, not traced. Over the
subsystem, four partitions and the top, the hold cells are 2,753 against
the hand-off's 2,981 (-7.6%). In mb-02, with both tops of release 1.6, the
derivative's top had 586 hold cells against 397 (+47.6%), from its new
tree (section `Memory clocks and hold cells`_).

Memory clocks and hold cells
----------------------------

In mb-01 the partition had 150 hold cells at the SRAM inputs against 36 in
the hand-off. Revision B's rule put each memory's own clock leaf one stage
above the branch whose register leaf stood nearest, three buffers from the
port on the derivative's floorplan, so the bank was clocked 9.9 ps ahead of
its write data registers at FF against 25.3 ps in revision B. The
derivative's flow hangs each memory's leaf on the earliest tree net below
the root buffer with a pin within 72 um of the memory's clock pin, two
buffers from the port for both memories. The arrivals and the hold cells
by class before and after are given in runs/mb-02, section 2.

==================================  ==========  ======  ======
Figure (FF)                         Revision B  mb-01   mb-02
==================================  ==========  ======  ======
Bank ahead of its write data        25.3 ps     9.9 ps  31.2 ps
Capture SRAM ahead of its data      15.8 ps     8.2 ps  25.2 ps
Hold cells at the SRAM inputs       36          150     0
Partition hold cells                595         636     570
==================================  ==========  ======  ======

The earlier memory clocks shorten the fastest clock path of the
partition's timing views at SS from 142.9 to 118.3 ps, and the top's tree
builder, which balances the partitions against that range, built another
tree. The top's hold ECO then put in 586 cells, 101 of them at the top
SRAMs' write data and 147 on correlator paths.

Feedback inputs
---------------

The feedback inputs' budget counts from the register nearest the mean
clock arrival, which in flat timing is a partition register, so their flat
hold follows where the top's tree clocks the capture registers against the
partitions' registers. In mb-01 the capture registers stood 10.1 ps after
the partitions' mean at FF (grade 1's hand-off 4.2 ps before), and
``fb_data[19]`` held +3.94 ps. The pins and capture registers stand where
grade 1's do. On the top laid out again over the mb-02 partition they stand
3.1 ps after, and the worst feedback input holds +10.74 ps at FF. A trial
that clocked the capture leaves one stage earlier gave ``fb_data`` +19.98
ps but left ``fb_valid`` at +8.12 ps and was not kept (runs/mb-02, section
3).

.. figure:: images/dpd_channel_mb_route.png
   :alt: Routed multi-band partition: the bank west, the capture SRAM east, the lanes between

   Routed multi-band partition (mb-02): the bank west, the capture SRAM
   east, the lanes between.

========
Hand-off
========

``make GRADE=mb handoff-views`` writes the derivative's hand-off into
``build/mb/handoff`` from the views after each level's hold ECO: GDS, LEF,
the partition's abstract and both levels' pin orders, Liberty at SS, TT
and FF, netlists with and without supply pins, SPEF, and SDC of both
modes, listed with their digests in its MANIFEST. ``make signoff`` writes
it after both queues with the other four hand-offs. The integration
datasheet's section Multi-band derivative gives its outlines, pins, grid
and drop, clock insertion, scan chains and spare cells, with tables
generated from mb-02 by ``make GRADE=mb integration-tables``.

====================
Register port repair
====================

Release 1.7 mends the register port of every part: ``reg_ack`` rises only
for the request at its pin register, once, after a reset of either domain
alone (design review A-6, runs/regport-01). The port is in the top alone,
so the derivative's partition is that of mb-02 and its sign-off figures
equal the record. Its top is laid out again with the repaired port, with
every signal pin where release 1.6 handed it off (``doc/dpd_top_pins_mb.csv``),
since the pin placer had moved ten pins of the west edge in a first new
layout. The top's figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (mb-02)
     - Release 1.7 (regport-01)
   * - Top setup at SS / hold at FF
     - +32.6 / +7.3 ps
     - +25.7 / +6.8 ps
   * - Flat setup at SS / hold at SS, TT and FF
     - +19.67 / +21.58, +13.05, +7.27 ps
     - +19.67 / +21.58, +14.07, +6.96 ps
   * - Top power, static IR drop, flat IR drop
     - 111.32 mW, 0.899%, 1.25%
     - 111.03 mW, 0.897%, 1.25%
   * - Top hold cells, standard-cell area
     - 586, 2,988.0 um2 (own cells)
     - 473, 2,931.7 um2 (sign-off)
   * - Top SLVT share
     - 2.1%
     - 2.0%

Both levels give SIGNOFF PASS with the release bars and every own check
passes, the floorplan, idle and bench cases included. The top's hold cells
fell from 586 to 473 with its new tree, against 521 in grade 1's hand-off
of release 1.7; they were counted, not traced. The record's cell area of
the top was renewed.

Both configurations now hold goals on the setup and hold slack figures,
+10 and +3 ps, and the flat timing check holds the derivative to the same
limits. On release 1.7's layouts both levels give SIGNOFF PASS with the
release bars and the new goals, and the flat timing passes them (hold
+6.96 ps at FF), in the working build (runs/regport-02) and in release 1.8
(commit ``b5029f5``, runs/release-1.8), from a clean clone beside the
locked limits, with every own check and the hand-off.

============
Closed items
============

The items below are closed.

- Release 1.8: both levels give SIGNOFF PASS with the release bars, the
  new goals and the lock check in one ``make signoff`` from a clean clone,
  every own check passes, and the hand-off is written (runs/release-1.8).
- Release 1.6: the derivative is signed off with the release bars at both
  levels and every own check, and handed off (runs/release-1.6). No
  locked files stood beside the release's clone, so the sign-off
  command's lock check was not applicable in its runs; it ran apart on the
  same clone and files and passed at both levels.
- The SRAM write data need no hold cells, with each memory's clock leaf on
  the earliest tree net near its pin, and the partition's hold cells are
  within 5% of the hand-off's (runs/mb-02, section 2).
- The feedback inputs' flat hold at FF is +10.74 ps, read against grade
  1's arrivals (runs/mb-02, section 3).
- The derivative has a hand-off rule, and every hand-off writes its top
  views against its own partition views (review MB-10, MB-14).
- The release queues record each part's and each sign-off run's start, end
  and peak memory (``build/release/QUEUE.steps``, runs/release-1.6).
- The floorplan cases on the final DEF find their objects by query and fail
  on their own check alone on the mb-02 layout (runs/mb-02, section 5).
- The keep-out case takes any memory on the edge of the register bus pins,
  not only one at the south-west corner; on the mb-02 DEF the check fails
  on ``pin_keepouts`` alone, on revision B's DEF the case finds the capture
  SRAM, and with no memory on that edge it stops with an error
  (runs/fpcase-01).
- Top mutant 112: the cycles in which a port could show it were examined,
  and none does (runs/mb-02, section 5).
- Multi-band derivative, first pass (runs/mb-01): specified in both
  specifications and reviewed before the layout (design review MB-1 to
  MB-13), with its own RTL, bench and model patches, both levels laid out
  with revision B's methods, and every own check passing. The bench's four
  new tests (rows across all eight address bits, bits [31:8] ignored, ID
  with rows 36 and 100, the March over 256 rows) each fail on a bad input
  (``make bench-cases-mb``) and on ECO 2's RTL. The netlist BIST faults the
  bank in rows 200 and 130. Revision B's idle monitors catch the
  derivative's idle survivors (``make idle-check-mb``).
- The floorplan check reads the derivative (row count from the flow
  settings, memories by master) and fails a pin inside a memory's keep-out,
  logic counted as fill and a chain cut behind a hold cell (``make GRADE=mb
  LEVEL=dpd_channel check-floorplan-def-cases``).
- CI runs the bench and coverage of grade 1's hand-off (ECO 2 on revision
  B), the derivative's top bench and coverage, and its partition through
  placement with its early sign-off.

==========
Open items
==========

The items below are open.

- The top's hold cells (473 in release 1.7, 586 in mb-02) follow each new
  tree and were counted, not traced; they are now 9% below those of grade
  1's hand-off (521).
- The partition's scan shift hold cells rose by 67 against mb-01; they were
  counted, not traced to their leaves (runs/mb-02, section 2).
- The sign-off draws leave partition mutants 3, 15, 93 and 103 (the kinds
  of M-1 to M-3) and top mutants 14 (M-5), 18 and 20 (caught by ``make
  idle-check-mb``) and 112. Mutant 112 differs from the design only in
  the first CHANNEL cycle after DECODE, where all four acknowledges are low
  whatever ``target`` holds. The cycles examined were an access in the
  first cycle after the release of a one-cycle and of a longer reset, a
  reset in DECODE and in a CHANNEL cycle, a request withdrawn and replaced
  by one to another channel before a reset, back-to-back accesses started
  in the IDLE cycle after a completion, and a channel access after a top,
  result or refused access; none shows it at a port (runs/mb-02,
  section 5).
