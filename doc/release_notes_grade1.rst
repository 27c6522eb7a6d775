.. ---------------------------------------------------------------------------
.. release_notes_grade1.rst   Release notes of speed grade 1: 1.0, ECO 1, revision B, ECO 2
.. ---------------------------------------------------------------------------

###################################
Sfax-DPD Release Notes, Grade 1
###################################

.. sectnum::
   :depth: 2

========
Overview
========

Speed grade 1 runs ``dsp_clk`` at 1.2288 GHz (813.8 ps). These notes give
grade 1's parts release by release: the figures of each, the runs and
commits they come from, and the items closed and still open. A run is named
as in ``runs/runs.csv``, and ``runs/NAME`` is its record. The releases, with
their commits and the runs that signed them off, are listed in the README's
release table.

The parts of grade 1 and the runs and commits of their figures are listed
below.

.. list-table::
   :header-rows: 1

   * - Part
     - Configurations
     - Release
     - Figures
     - Hand-off views
   * - 1.0 and 1.0 with ECO 1
     - ``dpd_channel``, ``dpd_top``, ``dpd_channel_eco1``, ``dpd_top_eco1``
     - 1.0 (commit ``0a0018f``), 1.1 (commit ``00ca397``)
     - runs/release-1.1, which releases 1.2 and 1.3 repeat
     - ``make handoff-views``, in ``build/handoff/``
   * - Revision B
     - ``dpd_channel_revb``, ``dpd_top_revb``
     - 1.4 (commit ``2dbb21e``)
     - runs/revb-04, on the files of commit ``82d4dcf``
     - ``make GRADE=revb handoff-views``, in ``build/revb/handoff``
   * - Revision B with ECO 2
     - ``dpd_channel_eco2``, ``dpd_top_eco2``
     - 1.5 (commit ``e3457cb``)
     - runs/eco2-01, on the layouts of commit ``e3457cb``
     - ``make eco2-handoff-views``, in ``build/eco2/handoff``

Release 1.1 is signed off at both levels and in both ECO configurations.
It is release 1.0 with the corrections of its hand-off and ECO 1, which
adds the saturation flags Y_CLIP and D_CLIP to each channel's STATUS as a
functional ECO of the routed 1.0 partition. The grade 1 figures of section
`Releases 1.0 and 1.1`_ are those of release 1.1 (runs/release-1.1), which
releases 1.2 and 1.3 repeat.

Grade 1's revision B is a new layout of the release 1.1 function at
813.8 ps that recovers the hold buffers, area and power that grade 1
spends (runs/revb-01 gives the breakdown of 1.1 and the plan, revb-02 to
revb-04 the layouts). Release 1.4 (commit ``2dbb21e``, runs/release-1.4)
signs off 1.0, ECO 1, grade 2 and revision B in one run from a clean
checkout, with the release bars and every own check, and revision B meets
every target of section `Revision B`_ against release 1.1. From release 1.4
on, revision B is grade 1's hand-off (``make GRADE=revb handoff-views``);
the views of 1.0 with ECO 1 stay signed off for a chip that has taken them
in.

ECO 2 adds the DAC code format select DAC_FORMAT to grade 1 as a metal-only
change of revision B: it connects spare cells of revision B's routed
levels and routes them, with every cell and fill cell in place (section
`ECO 2`_, runs/eco2-01). Both ECO 2 configurations give SIGNOFF PASS, and
from release 1.5 grade 1's hand-off is revision B with ECO 2
(``make eco2-handoff-views``). Grade 2 and 1.0 with ECO 1 keep the function
of release 1.1. Release 1.5 (commit ``e3457cb``, runs/release-1.5) signs
off all ten configurations in one run from a clean checkout.

Release 1.7 (commit ``04b9a2d``, runs/regport-01) mends the register port
of every part and signs off all of grade 1's configurations again with the
release bars; the tops of 1.0 and revision B are laid out again on their
released pins (section `Register port repair`_). Revision B's new top then
missed its flat hold, area and power targets, and a recovery pass on it
meets them again (runs/regport-02). Release 1.8 (commit ``b5029f5``,
runs/release-1.8) signs off all of grade 1's configurations, with the
recovery pass, from a clean clone beside the locked limits, with the
release bars and every own check, and writes the hand-off views of 1.0
with ECO 1, revision B and ECO 2.

======================
Releases 1.0 and 1.1
======================

Targets and figures
-------------------

The targets and release 1.1's figures, with the run of each, are listed
below.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - 4 samples per clock per channel
     - 4
     - bench ``workload``
   * - Latency
     - 12 cycles or fewer, equal on all channels
     - 12 on every channel
     - bench ``workload``, ``datapath``
   * - Correlation time
     - 4,200 clocks or fewer
     - 4,102 at the largest delay (2,800 clocks)
     - bench ``workload``
   * - Partition setup, SS 0.63 V 100 C, 5% OCV
     - slack 0 or more
     - +16.0 ps (1.0: +16.5 ps)
     - release-1.1
   * - Partition hold, SS, TT and FF
     - slack 0 or more
     - +11.9 ps (FF)
     - release-1.1
   * - Partition static IR drop, workload power
     - 0.8%
     - 0.513% (23.72 mW)
     - release-1.1
   * - Top setup and hold, both modes
     - slack 0 or more
     - +36.3 ps setup (SS), +12.4 ps hold (FF)
     - release-1.1
   * - Top clock and port-register skew
     - port skew 40.7 ps (5% of the period)
     - 16.4 ps clock, 7.9 ps port
     - release-1.1
   * - Top static IR drop, workload power with partitions
     - 1.6%
     - 0.920% (113.2 mW)
     - release-1.1
   * - DRC and router violations, both levels
     - none
     - 0 and 0
     - release-1.1
   * - Flat timing across the hierarchy, both modes
     - slack 0 or more
     - +16.0 ps setup (func, SS), +7.6 ps hold (FF)
     - release-1.1
   * - Flat IR drop at 1.25 x workload, required SRAM loads
     - 3% per rail
     - 1.40% (VSS), 1.37% (VDD)
     - release-1.1
   * - SLVT share
     - 35% of cells or less
     - 6.4% (partition), 14.7% (top)
     - release-1.1
   * - Outline
     - fixed at RTL freeze
     - 168.48 x 84.24 um and 771.12 x 114.48 um, unchanged by the ECO
     - release-1.1
   * - Size
     - partition 26,000, top 17,000 of its own (estimates)
     - 22,837 logic cells a partition, 14,984 of the top's own, 106,332 in
       all
     - release-1.1
   * - ECO 1, partition
     - cells moved 0, added 150 or fewer, nets routed again 300 or fewer
     - 0 moved, 107 added, 8 removed, 0 resized, 242 nets
     - release-1.1
   * - ECO 1, top
     - its netlist, cells and wires those of 1.0
     - unchanged (frozen, 17 items)
     - release-1.1

Figures that rest on the SRAMs' typical-only views (timing paths through the
SRAMs, SRAM power) are estimates.

RTL freeze
----------

RTL freeze is declared at commit ``f8c8895``. The partition outline is
168.48 x 84.24 um (312 rows), the minimum that the 84.0 um capture SRAM
allows: cells and SRAMs filled 43.7% of it at the first synthesis, below the
48% start, so the minimum binds (55.5% after routing). The die is
771.12 x 114.48 um. An RTL change after the freeze needs a reason from a
report, a review or a failing test.

Closed items of releases 1.0 and 1.1
------------------------------------

The items below are closed.

- RTL, reference model and testbench: the twelve bench runs pass on the
  RTL and on the final netlists of both levels, for 1.0 and for the
  patched sources of 1.1 (gate-level 24 of 24 at each level), and coverage
  passes.
- Release 1.1's hand-off corrections (design review H-1 to H-5): the top's
  supply pins are only the M9 straps under its 48 bumps, in its DEF and
  abstract alike; each release is named by its commit; the own checks are
  stronger as listed below.
- The project's own checks in the same run, on 1.0 and on 1.1: floorplan
  and scan checks of both levels, the four-state reset check on the RTL and
  on both levels' netlists (control outputs, ``reg_rdata`` and
  ``rb_rdata``), the scan shift simulation through the partition's 4 chains
  and the top's 20 chains on the routed netlists (chains 0 to 18 on dsp_clk
  at 10 ns, chain 19 on cfg_clk at 14 ns), memory BIST of all eleven SRAMs
  on the final netlists with two seeds and with read and stuck-at faults,
  the SLVT share, flat timing in both modes at SS and FF, and the flat IR
  drop.
- The top's channel congestion, clock tree and hold, worked at their
  causes in top pass K (runs/top-route-02).

Open items of releases 1.0 and 1.1
----------------------------------

The items below are open.

- The top's global route ends 42 tracks over the router's reserve on 41
  scattered edges (15% of M4 to M7 and 25% of M2 and M3 held back), with
  no edge short of tracks and nothing in the channels; detailed routing is
  clean. Three passes moved it between 42 and 133 tracks
  (runs/top-route-02). The rebuild of top-pins-01 gives the same figure.
- The top does not use the reserved M6 tracks over the partitions: every
  partition pin is on the south edge, and the south strip gives every top
  net a shorter way (runs/top-route-02).

=====
ECO 1
=====

ECO 1 is part of release 1.1. Its figures are the rows ECO 1, partition
and ECO 1, top of section `Targets and figures`_.

Closed items of ECO 1
---------------------

The item below is closed.

- ECO 1, the saturation flags: specified and reviewed before the RTL patch
  (review E-1 to E-5), patched into a copy of the 1.0 sources, synthesized,
  and copied into the routed 1.0 partition as 107 cells with every other
  cell in place (runs/eco1-01). Both ECO configurations carry a
  ``[frozen]`` table and pass; the top's own netlist, placement and wiring
  are those of 1.0.

Open items of ECO 1
-------------------

The item below is open.

- ECO 1: the exact boundary of a clear against a saturation is tested at
  the channel's bus after the bench calibrates the top's forwarding delay
  from TIME reads; a change of the top's register engine would show as a
  calibration mismatch, not as a flag fault.

======================
Releases 1.2 and 1.3
======================

Grade 1 is unchanged in releases 1.2 (commit ``b4c8465``) and 1.3 (commit
``10a12b1``), whose runs repeat release 1.1's grade 1 figures. They bring
the items below and speed grade 2, which has release notes of its own
(Release Notes, Grade 2).

Closed items of releases 1.2 and 1.3
------------------------------------

The items below are closed.

- The project's own checks were strengthened for release 1.2
  (runs/checks-03, design review A-1 to A-3): the scan shift bench traces
  each chain's clock from the flops' clock pins through the tree, clock
  gates and partition ports, and fails a chain that mixes clocks; the reset
  X-check holds ``reg_rdata`` and ``rb_rdata`` at 0, not only known; the
  netlist edits of ``tests/cases/`` reach the partition netlists through
  make (``CHANNEL_NETLIST_EDIT``). Each was seen to fail on its bad inputs.
- The top's figures in ``runs/signoff.csv`` were renewed with ``--record``
  after top-pins-01 moved them (whole run, SIGNOFF PASS, setup +36.3 ps,
  hold +12.4 ps, runs/top-record-01).

==========
Revision B
==========

Figures of revision B
---------------------

Revision B is the function of release 1.1 at grade 1's 813.8 ps, built
again with grade 1's limits, outlines, pins, bump map and grid (``make
GRADE=revb ...``, into ``build/revb``; configurations
``signoff/dpd_channel_revb.toml`` and ``signoff/dpd_top_revb.toml``). It adds
clock gates on idle register groups (``revb/``: sixteen a partition, five at
the top), repairs hold after routing on extracted wires with the kit's hold
delay cells, moves cells with setup slack to LVT, and holds spare-cell
groups at both levels (Integration Datasheet, section Grade 1, revision B).
The figures below come from the sign-off runs of runs/revb-04 (both with
``--record``), ``make breakdown`` on them, and the own checks on the same
layouts, built from the files of commit ``82d4dcf``; release 1.4 (commit
``2dbb21e``) repeated every sign-off figure with the release bars. Release
1.1's figures are those of runs/revb-01.

Revision B's targets and figures against release 1.1 are listed below,
for its first layout (runs/revb-04) and for release 1.8, whose top is laid
out again with the register port repair and takes the recovery pass
(section `Register port repair`_; runs/release-1.8, with ``make
breakdown`` on its sign-off runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Revision B, revb-04
     - Revision B, release 1.8
   * - Sign-off
     - SIGNOFF PASS with the release bars, every own check
     -
     - SIGNOFF PASS at both levels with the release bars; every own check
       passes (release-1.4)
     - SIGNOFF PASS at both levels with the release bars and the lock
       check; every own check passes
   * - Hold cells, partition / top
     - at most half of 1.1's
     - 1,981 / 1,326
     - 595 (-70%) / 397 (-70%)
     - 595 (-70%) / 601 (-55%)
   * - Standard-cell area, partition / top's own, um2
     - 5% below 1.1
     - 3,952.6 / 3,047.1
     - 3,732.7 (-5.6%) / 2,882.7 (-5.4%)
     - 3,732.7 (-5.6%) / 2,849.6 (-6.5%)
   * - Workload power without SRAMs, partition / top's own, mW
     - 5% below 1.1
     - 16.853 / 6.890
     - 14.012 (-16.9%) / 6.125 (-11.1%)
     - 14.012 (-16.9%) / 6.405 (-7.0%)
   * - Setup at SS, partition / top / flat
     - +10 ps or more
     - +16.0 / +36.3 / +16.0 ps
     - +20.0 / +22.1 / +20.0 ps
     - +20.0 / +21.9 / +20.0 ps
   * - Hold at SS, TT and FF, partition / top / flat
     - +3 ps or more
     - +11.9 / +12.4 / +7.6 ps (FF)
     - +8.1 / +7.8 / +7.8 ps (FF; flat +22.8 SS, +14.4 TT)
     - +8.1 / +6.0 / +6.66 ps (FF; flat +21.9 SS, +12.7 TT)
   * - SLVT share, partition / top
     - no higher than 1.1's
     - 6.4% / 14.7%
     - 4.2% / 2.0%
     - 4.2% / 4.2%
   * - Static IR drop, partition / top / flat
     - within the limits
     - 0.513% / 0.920% / 1.40%
     - 0.489% / 0.904% / 1.20% (VSS, 1.25 x workload)
     - 0.489% / 0.902% / 1.20% (VSS, 1.25 x workload)
   * - Spare cells, partition / top
     - every core point within 30 um, about 1% of cells
     -
     - 24 groups, 0.99%, 18.2 um / 35 groups, 1.78%, 26.5 um
     - 24 groups, 0.99%, 18.2 um / 35 groups, 1.78%, 26.5 um

The gain of each class, from the breakdown (partition, then top): the
hold cells' area fell from 158.4 to 36.4 and from 103.7 to 27.3 um2; the
registers' power from 8.894 to 6.944 and from 3.091 to 2.732 mW, and the
partition's clock tree's from 2.641 to 1.970 mW, with the gates; the
partition's logic from 2,049.0 to 1,941.4 um2, since the gated registers
lost their hold multiplexers; the top's repair buffers from 412.2 to
317.0 um2, since placement keeps none of its own timing-driven buffers.
The top's clock tree grew from 54.8 to 59.7 um2 and 1.886 to 1.957 mW.

Closed items of revision B
--------------------------

The items below are closed.

- Revision B readings (runs/revb-05): the top's clock skew of 44.3 ps is
  set by spare flops on single-sink leaves at the east end of the tree
  (30 to 31 ps without them, from the register bus branch that runs east
  and back) and costs no hold cells; scan hops across clock gates and the
  gated groups' arrival (review B-7); setup at the partition's SRAM pins
  after the leaf hookup (review B-10, read after the hookup only).
- Revision B's survivors 17 and 20 of the sign-off draw (an SRAM chip
  enable held at 1, ``scan_en`` held at 1 in the top's test enable) are
  caught by ``make revb-idle-check``, which binds idle monitors to every
  clock gate and SRAM of a patched copy of the sources; the sign-off bench
  may not look inside the design, so the draw still lists them.

Open items of revision B
------------------------

The item below is open.

- Grade 1 revision B: OpenROAD's power recovery on the routed levels was
  tried and not kept (runs/revb-04, section 4); the top's drive is taken
  back by its recovery pass instead (runs/regport-02). 58 of the top's hold
  cells sit on paths out of the partitions that meet hold by 29.3 ps or more
  without them (breakdown of runs/regport-02); the spare flops at the east
  end of the top set its clock skew (44.2 ps in regport-02, 44.3 ps in
  runs/revb-05), which a tree that skips them would lower to about 31 ps.

=====
ECO 2
=====

Figures of ECO 2
----------------

ECO 2 is the function of revision B with the channel register DAC_FORMAT
at offset 0x30 (Interface Specification, section DAC code format), made on
revision B's routed databases of both levels by ``flow/eco2/spare_eco.tcl``
(``make eco2-views``, into ``build/eco2``; configurations
``signoff/dpd_channel_eco2.toml`` and ``signoff/dpd_top_eco2.toml``). The RTL
and bench changes are patches in ``eco/`` applied to a copy of revision B's
sources. The partition connects 14 spare cells (the format decode and
write enable, the register on a spare flop, the read-back and an exclusive
OR in front of each phase's code register) and the top 9 (the channel hit
of the register engine up to word 12). The figures below come from the
sign-off runs with ``--record`` and the own checks on the layouts of commit
``e3457cb`` (runs/eco2-01); revision B's are those of runs/revb-04.

ECO 2's targets and figures against revision B are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Revision B
     - ECO 2
     - Run
   * - Sign-off
     - SIGNOFF PASS with the release bars, every own check
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels with the release bars (30 and 31
       checks); every own check passes, the equivalence checker proves both
       netlists
     - release-1.5
   * - Base layers
     - every cell and fill cell of revision B in place
     -
     - 0 added, removed, moved or resized at both levels; ``[frozen]``
       passes
     - eco2-01
   * - Masks changed
     - listed
     -
     - partition V1, M2, V2, M3, V3, M4, V4 and M5 by GDS comparison, M6 to
       M9 unchanged in ``[frozen]``, 34 nets routed again; top V1 to M7, M8
       and M9 unchanged in ``[frozen]``, 21 nets routed again; M1's geometry
       unchanged at both levels
     - eco2-01
   * - Setup at SS, partition / top / flat
     - +10 ps or more
     - +20.0 / +22.1 / +20.0 ps
     - +20.0 / +16.4 / +16.4 ps
     - eco2-01
   * - Hold at SS, TT and FF, partition / top / flat
     - +3 ps or more
     - +8.1 / +7.8 / +7.8 ps (FF)
     - +8.1 / +7.8 / +7.8 ps (FF; flat +22.8 SS, +14.4 TT)
     - eco2-01
   * - Static IR drop, partition / top / flat
     - within the limits
     - 0.489% / 0.904% / 1.20%
     - 0.489% / 0.904% / 1.20%
     - eco2-01
   * - Revision B
     - SIGNOFF PASS as released, layout figures unchanged
     -
     - SIGNOFF PASS with the release bars, figures equal to revb-04's
     - release-1.5

The change routes no wire above M5 in the partition and above M6 at the
top. Every new connection lands a VIA12 on an M1 pin of a spare cell, which
``[frozen]`` counts on M1, so M1 is not listed there; its GDS geometry is
unchanged, because the via's enclosure lies inside the pin. The top's old
channel-hit net loses one M7 via as it is routed again, and the top's worst
setup falls to +16.4 ps on a path that the word decode's pin loads slow
(review D-1). After the change, the partition's points from x 35.8
to 85.8 um and y 39.5 to 83.5 um, and the top's from x 50.2 to 130.8 um and
y 0.5 to 27.5 um, lie more than 30 um from a complete spare group
(Integration Datasheet, section Grade 1, ECO 2).

.. figure:: images/dpd_channel_eco2_nets.png
   :alt: dpd_channel after ECO 2, with the nets it routed again and the spares it used

   dpd_channel after ECO 2, with the nets it routed again and the spares it
   used.

Closed items of ECO 2
---------------------

The items below are closed.

- ECO 2 (release 1.5): specified before the RTL patch and read by a
  reviewer (design review D rows), made in metal alone on revision B's
  routed levels, and signed off at both levels with every own check
  (runs/eco2-01). The own checks learned to judge a metal change: the
  floorplan check reads a final DEF and takes a list of flops without scan
  with their reasons, the scan trace names them, the spare check takes the
  spares a change used, and the reset check reads DAC_FORMAT after reset.
  Each was seen to fail on its bad input in ``tests/cases/``.
- The floorplan check's exclusion of unread spare cells fails on a spare
  whose output is read (``make GRADE=revb LEVEL=dpd_channel
  check-floorplan-spare-case``); it had missed a spare that drove only a
  port, which is now counted.
- The hand-offs of releases 1.1 to 1.5 wrote the tops of 1.0 with ECO 1,
  revision B and ECO 2 against the 1.0 partition's Liberty and LEF. Every
  hand-off now names its own partition views, and release 1.6 writes them
  again (design review MB-14, runs/release-1.6).

Open items of ECO 2
-------------------

The item below is open.

- ECO 2: the spare groups it used leave parts of both cores more than
  30 um from a complete group (section `Figures of ECO 2`_); the scan trace
  names the listed flop without scan but does not tell a read spare from
  an unread one, which the floorplan check does; the top's word decode
  loads the address register outputs and costs 5.7 ps of the top's setup
  (review D-1, not reworked); scan shift and capture can change
  DAC_FORMAT, so a dsp reset or a write must follow a scan test (review
  D-2). The floorplan check's reading of a final DEF has failing cases for
  a read spare, a bad list and a wire on a reserved track, but none for
  fill left out of utilization or for chains traced through hold cells.

=====================
Register port repair
=====================

From release 1.7 the register port raises ``reg_ack`` only for the request
at its pin register, once, after a reset of either domain alone (design
review A-6, runs/regport-01). The port is in the top alone, so the
partitions of 1.0, ECO 1, revision B and ECO 2 are unchanged and their
sign-off figures equal the record. The tops of 1.0 and revision B are laid
out again, each with its pins from the released pin table of release 1.1
(``doc/dpd_top_pins.csv``). ECO 1's top is the new 1.0 top with ECO 1's
partition merged in, and ECO 2's top is the same spare-cell change on
revision B's new top, with the patch's nets named again
(``flow/eco2/dpd_top_patch.tcl``).

Revision B's new top first missed its flat hold, area and power targets:
its partitions' registers led the top's by 6 ps at FF, which the flat
timing's port budgets count from, and the repairs before routing had sized
669 registers to x4. A recovery pass on the routed top, ahead of its hold
ECO (``flow/revb/dpd_top/recover_eco.tcl``), puts a buffer at three of the
four partition clock pins, which levels the partitions with the top, and
takes 1,364 registers back to x1 and 1,914 repair buffers one or more drive
steps down where setup keeps 15 ps, except the drivers of the nets that
ECO 2 loads (runs/regport-02).

Figures of the repair
---------------------

The tops' figures before and after the repair are listed below. Release
1.7's come from runs/regport-01; release 1.8's from its sign-off runs,
own checks and ``make breakdown`` on its revision B top (runs/release-1.8),
which equal those of runs/regport-02 at every figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 and ECO 1, release 1.6
     - 1.0 and ECO 1, release 1.7
     - Revision B and ECO 2, release 1.6
     - Revision B and ECO 2, release 1.7
     - Revision B and ECO 2, release 1.8
   * - Top setup at SS
     - +36.3 ps
     - +40.5 ps
     - +22.1 / +16.4 ps
     - +18.6 / +18.3 ps
     - +21.9 / +22.1 ps
   * - Top hold at FF
     - +12.4 ps
     - +7.6 / +7.4 ps
     - +7.8 / +7.8 ps
     - +6.3 / +6.3 ps
     - +6.0 / +5.8 ps
   * - Flat setup at SS / hold at FF
     - +16.0 / +7.6 ps
     - +16.0 / +8.7 ps
     - +16.4 / +7.8 ps (ECO 2)
     - +20.0 / +0.18 ps (ECO 2)
     - +20.0 / +6.66 ps; +20.0 / +6.76 ps (ECO 2)
   * - Top power, static IR drop
     - 113.19 mW, 0.920%
     - 113.17 mW, 0.920%
     - 112.48 mW, 0.904%
     - 113.09 mW, 0.902%
     - 112.76 mW, 0.902%
   * - Top standard-cell area of the target classes, hold cells
     - 3,047.1 um2, 1,326
     - 3,048.6 um2 (sign-off's cell area; no spare cells)
     - 2,882.7 um2, 397 (revb-04)
     - 2,980.6 um2, 521
     - 2,849.6 um2, 601
   * - Top workload power without SRAMs
     - 6.890 mW
     - not read
     - 6.125 mW (revb-04)
     - 6.736 mW
     - 6.405 mW
   * - Top SLVT share
     - 14.7%
     - 13.9%
     - 2.0%
     - 2.3%
     - 4.2%

Revision B's targets against release 1.1 are met again: hold cells 601
(663 or fewer), standard-cell area 2,849.6 um2 (-6.5%, 2,894.7 or less),
workload power without SRAMs 6.405 mW (-7.0%, 6.546 or less), setup +10
ps and hold +3 ps at each level and flat. The flat hold at FF is +6.66 ps
for revision B and +6.76 ps for ECO 2, both on the feedback input
``fb_data[56]``; the partitions' and the top's registers have mean
arrivals of 409.96 and 408.97 ps at FF.

====================
Bench and own checks
====================

The bench and the project's own checks serve every part of grade 1. Their
open items are below; the derivative's draws are in Release Notes,
Multi-band Derivative.

Schedule bench
--------------

The locked testbench runs its one capture at the largest delay (Dc =
2,800) as the first capture after a reset, and every later capture at a
delay of 511 clocks or less. It therefore passed a feedback capture that
keeps its completion flag from the capture before. The cross passes of a
later capture then start as soon as the Gram passes end, read feedback
words before the capture writes them, and end before the schedule allows.

The schedule bench (``tb/dpd_schedule_tb.sv``) runs four captures after one
reset, at Dc = 100, 2,800, 4,095 (the largest that FB_DELAY takes) and
2,700, with Do = 0 to 3, on random samples and feedback. Each capture is
checked as follows:

- corr_cycles at least the schedule's 3,844 + max(0, Dc + 1 - 2,560)
  clocks, and at most 4,200 clocks (above Dc = 2,800, 4,200 + Dc - 2,800);
- all 56 result words against the model;
- STATUS after the correlation, and CMD_STAMP and DONE_STAMP against the
  register transfers around them.

The bench is an extra bench of every top configuration. The sign-off
command runs it in its coverage and mutant checks, but not in its bench
check, and it does not count at a release, where the locked testbench
alone is judged. CI runs it in the bench steps of 1.0, ECO 1, ECO 2 and
the derivative. ``make bench-fb-complete-case`` (CI) runs it on a copy of
the RTL whose feedback capture keeps the flag, and it fails there on the
correlation time and on wrong cross terms (runs/tb-02).

Open items of the bench and own checks
--------------------------------------

The items below are open.

- Weaknesses of the bench: mutants survive that change logic no port of the
  subsystem reaches, each a finding of the design review (M-1 to M-5). They
  are listed by the numbers of the sign-off command's draw.

  - Partition 9, the dsp reset of S0 in a lane. A sample taken in during
    the reset gives a code that ``dac_valid`` masks, and it reaches a
    neighbour only through as1, ac1, h1 and h2, which the same reset sets
    to 0.
  - Partition 13 (1.0) and 14 (1.1), the decode of ``rb_addr`` bits [7:4],
    once in the STAGING select and once in the STATUS select. The top
    forwards only the twelve mapped words of a channel window.
  - Partition 93 and 103, a LOAD that waits for a switch marker. Through
    the register port a LOAD comes at least 39 cycles after a CF_SWITCH,
    whose marker lasts 10, and the top holds the row on ``rb_wdata`` for the
    whole access.
  - Top 14, the cfg domain's copy of the dsp reset where it clears the
    request pin register (review M-5).
  - Top 100, the coefficient engine's busy flag in the channel's BIST busy
    bit, which is never busy alone.

  Revision B's RTL gives a draw of its own (runs/revb-04): the partition's
  survivors 9, 16, 93 and 103 are the four above, and the top's 14 and 98
  are top 14 and 100; two are new at the top. Mutant 17 holds a
  partition capture SRAM's chip enable at 1, and mutant 20 holds
  ``scan_en`` at 1 in the top's test enable, which only keeps the new clock
  gates open and changes nothing at the ports; ``make revb-idle-check``
  catches both outside the sign-off bench. ECO 2's partition draw leaves 4
  (the S0 reset), 15 (``rb_addr`` bit 4 in the STATUS select), 93 and 103,
  the same kinds as above; its top draw is in runs/eco2-01.
  The flag logic of release 1.1 has no survivor: top mutant 2, a stuck
  comparator of one lane, survived the first ECO bench and is caught since
  each lane of each channel is saturated alone (runs/eco1-01).
- Weaknesses of the schedule bench: it binds in CI and in sign-off runs
  without the release bars only, and runs one seed after one reset. Below
  Dc = 4,095 a start of the cross passes a few clocks later than that of
  the fault case would leave the results right and show in the correlation
  time alone (runs/tb-02, section 4).
- Weaknesses of the own checks: the BIST fault models change one cell and
  couple none. The chain clocks of the scan shift bench are traced from the
  netlist, the reset X-check holds ``reg_rdata`` and ``rb_rdata`` at 0, and
  the partition's bad inputs run through make since runs/checks-03.
