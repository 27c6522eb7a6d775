.. ---------------------------------------------------------------------------
.. revb-04.rst   Revision B: area, power and Vt recovered, both levels signed off
.. ---------------------------------------------------------------------------

==========================================================================
revb-04: revision B signed off at both levels against release 1.1
==========================================================================

1. Runs
=======

Both levels were built with ``make GRADE=revb NUM_CORES=8`` from the files
of commit ``081b965`` (the layouts are those of commit ``82d4dcf``; later
commits change checks, tables and documents only), each through its hold
ECO, and signed off with ``--record`` (no release bars)::

    signoff run signoff/dpd_channel_revb.toml --record   -> SIGNOFF PASS, 28 passed
    signoff run signoff/dpd_top_revb.toml --record       -> SIGNOFF PASS, 29 passed (DRC included)

The own checks ran on the same layouts: both floorplan checks, the reset
X-check on the RTL and on both netlists, the scan shift bench through the
partition's 4 and the top's 20 chains, the netlist BIST with two seeds and
with faults, the Vt share of both levels, the spare-cell check of both
levels and its failing case, flat timing in both modes at SS, TT and FF,
and the flat IR drop (section 5). ``make breakdown`` read both sign-off
runs as in runs/revb-01.

Experiments were judged at global routing or on the hold ECO's extraction,
each in a folder of its own on 4 threads, and the settings that served were
committed (section 4).

2. Figures against release 1.1
==============================

Release 1.1's figures are those of runs/revb-01, from the same analysis.
Area is the standard cells' without SRAMs, taps, fill, decap and spares;
power is sign-off's workload power at TT without the SRAMs.

Partition (one of four):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - revision B
     - Change
     - Target
   * - Hold cells
     - 1,981
     - 595
     - -70%
     - met (990 or fewer)
   * - Standard-cell area, um2
     - 3,952.6
     - 3,732.7
     - -5.6%
     - met (3,755.0)
   * - Workload power without SRAMs, mW
     - 16.853
     - 14.012
     - -16.9%
     - met (16.010)
   * - Setup at SS, func
     - +16.0 ps
     - +20.0 ps
     -
     - met (+10)
   * - Hold at SS / TT / FF
     - +11.9 (FF)
     - +23.1 / +14.8 / +8.1 ps
     -
     - met (+3)
   * - SLVT share
     - 6.4%
     - 4.2%
     -
     - met (6.4%)
   * - Static IR drop, workload power
     - 0.513%
     - 0.489%
     -
     - met (0.8%)
   * - Clock skew, port skew
     -
     - 22.2 ps, 7.5 ps
     -
     - sign-off's clocks check passes

Top (its own cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - revision B
     - Change
     - Target
   * - Hold cells
     - 1,326
     - 397
     - -70%
     - met (663 or fewer)
   * - Standard-cell area, um2
     - 3,047.1
     - 2,882.7
     - -5.4%
     - met (2,894.7)
   * - Workload power without SRAMs, mW
     - 6.890
     - 6.125
     - -11.1%
     - met (6.546)
   * - Setup at SS, func
     - +36.3 ps
     - +22.1 ps
     -
     - met (+10)
   * - Hold at SS / TT / FF
     - +12.4 (FF)
     - +22.8 / +14.4 / +7.8 ps
     -
     - met (+3)
   * - SLVT share
     - 14.7%
     - 2.0%
     -
     - met (14.7%)
   * - Static IR drop, workload power
     - 0.920%
     - 0.904%
     -
     - met (1.6%)
   * - Clock skew, port skew
     - 16.4 ps, 7.9 ps
     - 44.3 ps, 8.7 ps
     -
     - (port skew limit 40.7 ps)

Gain of each class, from the breakdown of both runs (cells, um2, mW):

=======================================  =======================  =======================
Class                                    Partition, 1.1 -> B      Top, 1.1 -> B
=======================================  =======================  =======================
Registers                                1618.5 -> 1617.2 um2,    1197.0 -> 1205.9 um2,
                                         8.894 -> 6.944 mW        3.091 -> 2.732 mW
Clock tree buffers and clock gates       34.2 -> 38.5 um2,        54.8 -> 59.7 um2,
                                         2.641 -> 1.970 mW        1.886 -> 1.957 mW
Hold cells                               1,981 -> 595,            1,326 -> 397,
                                         158.4 -> 36.4 um2,       103.7 -> 27.3 um2,
                                         0.260 -> 0.050 mW        0.569 -> 0.054 mW
Other buffers and inverters from repair  92.3 -> 99.0 um2,        412.2 -> 317.0 um2,
                                         0.510 -> 0.548 mW        0.790 -> 0.782 mW
Logic                                    2049.0 -> 1941.4 um2,    1279.2 -> 1272.6 um2,
                                         4.549 -> 4.500 mW        0.555 -> 0.599 mW
=======================================  =======================  =======================

3. Hold cells by path class
===========================

Same method as runs/revb-01 (worst of func FF, shift FF and func SS; the
slack before is the slack now less the chain's delay). A hold cell is now
mostly one of the kit's HB delay cells, which the ECO puts in.

Partition:

===================  ======  =====  =========  ==============  =============
Path class           Chains  Cells  Slack now  Before, median  Before, worst
===================  ======  =====  =========  ==============  =============
Scan shift, Q to SI  345     381    11.8       6.9             -11.0
SRAM inputs          36      36     29.5       -0.3            -5.9
Port paths           119     129    14.5       1.0             -43.5
Reset                1       1      19.4       -12.1           -12.1
Others               45      48     23.0       14.0            5.8
===================  ======  =====  =========  ==============  =============

Top:

===========================  ======  =====  =========  ==============  =============
Path class                   Chains  Cells  Slack now  Before, median  Before, worst
===========================  ======  =====  =========  ==============  =============
Scan shift, Q to SI          26      34     12.7       6.3             -14.4
SRAM inputs                  37      37     27.8       7.1             -2.2
Port paths                   71      138    10.2       -36.8           -43.7
Buses into the partitions    106     111    8.6        0.7             -12.7
Buses out of the partitions  32      64     47.2       24.2            21.2
Reset                        3       4      33.7       16.5            11.4
Others                       9       9      24.4       18.1            10.4
===========================  ======  =====  =========  ==============  =============

The 64 cells on the buses out of the partitions sit on paths that meet
hold by 21 ps without them on sign-off's extraction; the ECO's own timing,
with the partitions' timing views, asked for them. They are a known surplus
of about 4 um2.

4. What each change moved
=========================

In the order tried. Figures marked ECO are the hold ECO's session on
OpenROAD's extraction; sign-off read within 0.1 ps of them.

1. ``revb/gated_loads_rtl.patch`` (partition): the gated registers load
   whenever their gate passes, so the hold multiplexers go; each staging
   word gets a gate of its own (eight gates in place of one). Logic fell
   from 2,049 to 1,757 um2 at global routing and the partition's standard
   cells from 3,852.5 to 3,750.5 um2 (ECO). The partition's tree latency
   rose by about 20 ps.
2. ``revb/top_gates_rtl.patch`` (top): the three BIST engines' read
   registers and the read registers of the feedback capture and the results
   get gates (320 flops). The breakdown gave the reason: an idle clocked
   register draws about 1.4 uW, nearly all clock pin power. A first version
   also gated both write data registers; that clocked the feedback memories'
   write data apart from the memories and put about 230 hold cells on their
   inputs (880 hold cells in all), and was taken back. The top's own power
   fell from 6.928 mW (revb-03) to 6.125 mW.
3. The hold ECO takes out every hold buffer and repairs hold afresh on the
   extracted wires with the kit's HB delay cells (``ECO_HOLD_CELLS``), which
   the platform's bar on weak cells otherwise leaves out. On the same
   routed top: 936 hold cells with the trim to 9 ps and buffers, 744 with
   the trim to 3 ps and HB cells, 463 with everything out and HB cells. This
   answers review B-6 (chains in series no longer share a trim) and moves
   the scan shift, port and bus classes alike.
4. The top keeps none of timing-driven placement's buffers
   (``GPL_KEEP_OVERFLOW = 0``): release 1.1's top kept 308 um2 of them,
   placed while cells still crowded. With that and setup repair to 10 ps
   (``SETUP_SLACK_MARGIN``, grade 1: 25 ps), the top's area at global
   routing without hold cells fell from 2,917 to 2,853 um2; either alone
   gave 2,884 or more.
5. SLVT cells with 40 ps of setup slack or more take the LVT cell of the
   same footprint in the ECO, those on the worst path going back while
   setup misses the ECO's margin: the partition's SLVT share fell from 8.5%
   to 4.2% and the top's from 14.6% to 2.0%, for 0 ps of partition setup
   and 23 ps of the top's (ECO).

Tried and not kept, each on the same layouts:

- ``set_opt_config -spend_slack 1`` at placement: more buffers and hold
  cells at both levels (top 3,119 um2 at global routing against 3,076).
- ``repair_timing -recover_power`` in the ECO: it changed no cell on either
  routed level.
- Smaller drive strengths in the ECO for cells with 50 or 80 ps of setup
  slack: setup at SS fell to -23 ps (partition) and -114 ps (top) on paths
  with no changed cell, timed on estimated wires for the changed nets; not
  kept.
- The top's SRAMs clocked a stage nearer the root, as the partition's: the
  hold cells on their write data stayed (151 and 79); the cause was the
  write data gates of item 2.
- ``GPL_KEEP_OVERFLOW = 0`` at the partition: 3,886 um2 at global routing
  against 3,855; the tree stage had to repair -297 ps.

5. Own checks and flat timing
=============================

All passed on the layouts of section 1::

    TOP FLOORPLAN CHECK PASS; partition floorplan check: every item PASS
      (scan_flops: 4429 scan flops, 0 without scan, 216 unread spare cells left out)
    XCHECK PASS (RTL and both netlists, four seeds each)
    SCAN SHIFT PASS (partition 4 chains on the ECO's netlist, top 20 chains)
    BIST PASS (two seeds), BIST FAULTS REPORTED (four fault sets, two seeds)
    VT SHARE PASS: SLVT 4.2% (partition), 2.0% (top)
    SPARE CELLS PASS (partition 24 groups, 0.99%, worst 18.2 um;
      top 35 groups, 1.78%, worst 26.5 um); SPARE CASE PASS
    FLAT TIMING PASS in func and shift at SS, TT and FF
    FLAT IR PASS

Flat timing (``make GRADE=revb flat-timing``, SS, TT and FF for the first
time, review B-8):

=====  ============  ============================  ========================================================
Mode   Corner        Setup                         Hold, worst path
=====  ============  ============================  ========================================================
func   SS            +20.00 ps                     +22.79 ps
func   TT            +147.7 ps                     +14.43 ps
func   FF            +196.4 ps                     +7.84 ps, u_reg_port withdrawn to request_met_reset SI
shift  SS / TT / FF  +529.1 / +622.5 / +673.0 ps   as func
=====  ============  ============================  ========================================================

The worst hold across a partition's inputs at FF is +20.13 ps
(``smp_data[16]`` into ``u_ch0``), where revb-03 read +3.39 ps: review B-1
is answered. Inside a partition the worst hold reads +8.11 ps flat against
+8.1 ps alone.

The flat static drop at 1.25 times the workload, with the SRAMs at their
specified loads (113.58 mW), is 1.18% on VDD and 1.20% on VSS against 3%
(release 1.1: 1.37% and 1.40%).

6. Review findings
==================

B-1 (flat hold of the partition inputs), B-3 (area), B-6 (chains in series)
and B-8 (TT flat hold) are answered by the runs above; the design review
table gives each row's state.

7. Not done here
================

Release 1.4 was not run in this record: the whole ``make signoff`` with
the release bars, from a clean checkout, signs off 1.0, ECO 1, grade 2 and
revision B together. ``make GRADE=revb handoff-views`` wrote revision B's
hand-off views from the local build of these layouts. The floorplan check's new exclusion of unread spare
cells was not seen to fail on a spare cell whose output is read.

Mutants (the sign-off command's draw on revision B's RTL, numbers of these
runs): the partition's survivors are 9, 16, 93 and 103, the counterparts of
1.1's 9, 13/14, 93 and 103 (revb-03's 109 is caught). The top's are 14
(1.1's 14), 98 (1.1's 100), and two new ones: 17, a partition SRAM's chip
enable stuck at 1, and 20, ``scan_en`` stuck at 1 in the top's test enable,
which only opens the new gates and changes no function the bench can see.
Both are listed as weaknesses of the bench in the README; the locked bench
was not changed.

.. image:: ../doc/images/dpd_top_revb_route.png
