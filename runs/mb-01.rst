.. ---------------------------------------------------------------------------
.. mb-01.rst   Multi-band derivative: first full pass of both levels
.. ---------------------------------------------------------------------------

====================================================================
mb-01: multi-band derivative, first synthesis to sign-off
====================================================================

1. Runs
=======

Both levels were built from the files of commit ``0b4df4e`` (later commits
change checks, benches and documents only, and the layouts rebuilt on them
are equal to these but for the GDS header's date) with

.. code-block:: text

   make GRADE=mb NUM_CORES=8 LEVEL=dpd_channel channel-views     1.4 min
   make GRADE=mb NUM_CORES=8 LEVEL=dpd_top top-views             2.7 min
   signoff run -j 6 signoff/dpd_channel_mb.toml --record         11.5 min
   signoff run -j 8 signoff/dpd_top_mb.toml --record             23.1 min

The times are from synthesis to views after the partition's placement, on
a machine shared with other runs. Each level went through revision B's
flow unchanged in its settings: clock gates without hold multiplexers,
spare groups after the scan stitch, hold repaired after routing with the
kit's hold delay cells on sign-off's extraction, and LVT swaps at 40 ps of
setup slack. The sign-off runs had no release bars.

.. code-block:: text

   SIGNOFF PASS dpd_channel_mb: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dpd_top_mb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2. First synthesis and outline
==============================

The partition's first synthesis gave 22,100 cells against grade 1's 22,482.
The outline follows from it by the rule of the Design Specification, section
Multi-band derivative.

========================  ==================  ======================
Item                      Grade 1             Derivative
========================  ==================  ======================
Cells                     22,482              22,100
Standard cells            3,234 um2           3,226 um2
Memories (footprints)     2,961 um2           4,197 um2
Area at 48%               12,906 um2          15,465 um2 (325.7 rows)
Outline                   168.48 x 84.24 um   177.12 x 88.56 um
Rows                      312 (SRAM bound)    328
Utilization at synthesis  43.7%               47.3%
========================  ==================  ======================

The top's own cells at synthesis were 14,641 (revision B 14,788). The die is
805.68 x 118.80 um, with the partitions at x 60.48, 248.40, 436.32 and
624.24 um and y 25.92 um, channels of 10.80 um and 48 bumps (16 x 3).

3. Placement, tree and routing
==============================

Placed, before the tree, the partition's timing at SS was 46.0 ps short
(5.7% of the period) on 43 endpoints, all in the lanes' arithmetic:

.. code-block:: text

   -46.0 ps   16 cells  u_lane2/cube[12] -> u_lane2/cube_own_high4[24]
   -37.2 ps   24 cells  u_lane1/tap0_low8[0] -> u_lane1/tap01_sum9[23]
   -32.9 ps   20 cells  u_lane3/tap2_product9[3] -> u_lane3/code_wide[16]

These are the lanes of grade 1, whose logic the derivative does not change,
and no path touches the bank. Repair after the tree closed them (+22.6 ps
at sign-off), so no change was made at their cause. A trial global route of
the placed partition overflowed on no edge, its tightest area 72% at
(37.6, 58.1) um, beside the bank's write data. The placed top met timing
(+31.0 ps setup at SS, +8.0 ps hold at FF), and its trial global route
ended 39 tracks over the router's reserve on 39 edges with none short,
tightest at (389.9, 23.9) um under the pins of ``u_ch1``, which is grade 1's
pattern (runs/top-route-02).

The hold ECO took 718 hold buffers out of the routed partition and put in
636 delay cells (setup +22.5 ps, hold +8.3 ps at FF by its own timing), and
took 1,630 out of the top and put in 408 (+25.4 ps, +7.0 ps). It moved 989
and 3,617 SLVT cells to LVT.

4. Figures against grade 1's hand-off
=====================================

Grade 1's hand-off is revision B with ECO 2, whose cells, area and power
are revision B's (runs/revb-04, runs/eco2-01). Hold cells, area and power
come from ``make breakdown`` on the sign-off runs, as in revb-04.

==========================================  ===============  ===============  ==========
Figure                                      Hand-off         Derivative       Change
==========================================  ===============  ===============  ==========
Partition setup at SS                       +20.0 ps         +22.6 ps
Partition hold at FF                        +8.1 ps          +8.4 ps
Partition hold cells                        595              636              +6.9%
Partition standard-cell area                3,732.7 um2      3,726.7 um2      -0.2%
Partition power without SRAMs               14.012 mW        14.078 mW        +0.5%
Partition workload power (sign-off)         20.918 mW        23.577 mW        +12.7%
Partition static drop (VSS)                 0.489%           0.486%
Partition SLVT share                        4.2%             4.7%
Top setup at SS                             +16.4 ps         +25.4 ps
Top hold at FF                              +7.8 ps          +7.0 ps
Top hold cells                              397              408              +2.8%
Top standard-cell area (own cells)          2,882.7 um2      2,904.0 um2      +0.7%
Top power without SRAMs and partitions      6.125 mW         6.239 mW         +1.9%
Top workload power (sign-off)               112.48 mW        110.91 mW        -1.4%
Top static drop (VSS)                       0.904%           0.851%
Top SLVT share                              2.0%             2.0%
Flat setup at SS (func)                     +16.37 ps        +22.56 ps
Flat hold at SS / TT / FF                   +22.79 / +14.44  +21.87 / +12.86
                                            / +7.84 ps       / +3.94 ps
Flat static drop, 1.25 x workload           1.20%            1.22% (VSS)
==========================================  ===============  ===============  ==========

Two differences pass 5%. The partition's workload power is 2.66 mW higher
because the bank counts at 6.03 mW (Liberty's 3.43 mW and the 2.6 mW of
``macro_mw``), the project's assumption for the 256x256; without the SRAMs
it is within 0.5%. The hold cells grew by 41, all at the SRAM inputs:

====================  ===========  ==========
Hold cells by class   Hand-off     Derivative
====================  ===========  ==========
Scan shift, Q to SI   381          356
SRAM inputs           36           150
Port paths            129          129
Reset                 1            1
Others                48           0
====================  ===========  ==========

The bank's clock pin is in its top 5 um, at the north-west corner of the
lanes, and its leaf buffer is joined to the branch whose leaf stands
nearest (``flow/revb/dpd_channel/cts_repair.tcl``), which is not the
earliest there. Of the 150 cells, 115 sit on the staging register's paths
into the bank's write data (``wd_in``) and 35 on the capture SRAM's write
data, each one delay cell on a path of about 28 ps. That reading is from
the hold chains and the floorplan; the bank's clock arrival against
revision B's was not measured, because revision B's layouts are not on this
machine. The next run clocks
the bank from the earliest branch within reach of its pin and compares the
arrival.

The top's own figures are within 2%. Its setup rose from +16.4 to +25.4 ps
because ECO 2's word decode (review D-1) is synthesized here as ordinary
logic.

The flat hold at FF, +3.94 ps on ``fb_data[19]`` into the feedback capture,
is the thinnest figure and meets the +3 ps target by 0.94 ps. It is grade
1's known thin input (runs/g2-top-02), which the derivative's top does not
change.

The flat drop analysis loaded each SRAM as the Design Specification,
section SRAM loads for IR drop, states and printed the loads it used:

.. code-block:: text

   Power at 1.25 x, SRAMs at the specified figures: 129.04 mW (top: workload, partitions: workload)
     SRAM load fakeram_256x64    2 x 1.5 mW before scaling
     SRAM load fakeram7_128x64   1 x 1.5 mW before scaling
     SRAM load fakeram_256x128   4 x 3.0 mW before scaling
     SRAM load fakeram7_256x256  4 x 6.0 mW before scaling
   Percentage drop  : 1.20 %   (VDD)
   Percentage drop  : 1.22 %   (VSS)
   FLAT IR PASS

5. Own checks
=============

Every own check of the derivative passed on these layouts:

.. code-block:: text

   check_floorplan: PASS            (placed; and on the final DEF)
   TOP FLOORPLAN CHECK PASS         (die 805.680 x 118.800 um, origins on grid, 10.800 um channels)
   XCHECK PASS                      (RTL, both netlists, 4 seeds each)
   SCAN SHIFT PASS                  (partition 4 chains of 1,109; top)
   BIST PASS, BIST FAULTS REPORTED  (2 seeds; bank faults in rows 200 and 130)
   VT SHARE PASS                    (SLVT 4.7% and 2.0%)
   FLAT TIMING PASS                 (func and shift, SS, TT and FF)
   FLAT IR PASS                     (1.22%)
   SPARE CELLS PASS                 (22 groups, 0.91%, 26.68 um; 37 groups, 1.89%, 26.82 um)
   IDLE CHECK PASS                  (12 runs, both bad inputs caught)

The failing cases failed as intended: the spare case, the floorplan spare
and nonscan case, the routed reserved-track case on the derivative's net
``net100``, and the three new cases on its final DEF (a pin inside the
bank's keep-out, logic counted as fill, a chain cut behind a hold cell).
The bench's bad inputs (``make bench-cases-mb``) each fail their test, and
the four new tests fail on ECO 2's RTL.

6. Bench, coverage and mutants
==============================

The bench passed all twelve runs at both levels (16 and 15 items with the
latency, throughput and correlation figures: 12 cycles, 4 samples, 4,102
clocks). Coverage was 100% of lines and branches at both levels. The
mutants caught 28 of 30 and 18 of 20 (partition) and 27 of 30 and 19 of 20
(top). The survivors are of kinds the README lists:

- Partition 3, the S0 reset of a lane (M-1); 15, ``rb_addr`` bit 4 in the
  STATUS select (M-2); 93 and 103, a LOAD waiting for a switch marker
  (M-3).
- Top 14, the cfg domain's copy of the dsp reset (M-5); 18, a capture
  SRAM's enable held at 1, and 20, ``scan_en`` held at 1 in the top's test
  enable, which only waste power and which ``make idle-check-mb`` catches;
  112, the register engine's DECODE condition inverted for its target
  registers, which reload every cycle outside DECODE and are right before
  any acknowledge or read uses them, so no port shows it.

7. What failed on the way
=========================

- The first partition sign-off ran grade 1's bench on the derivative and
  failed bench, gatesim, coverage and mutants (ID 0x4450_4D01 read where
  0x4450_4401 was expected, and the bank's fault name). The bench patch
  mended it, and the first top run failed only on ``levels`` because of it.
- The floorplan check failed ``coefficient_memory`` on grade 1's mid-height
  rule before it learnt the derivative's bank.
- The idle check first bound 7 of 11 SRAM monitors, since revision B's
  patch binds the 64-row bank; it now binds the 256-row one.
- An equivalence run started with 4 threads changed the layout stamps and
  synthesized the partition again; the run was stopped, and the rebuild at
  8 threads gave the same netlist, DEF, LEF, Liberty and parasitics.
- A flat drop run read the partition's sign-off folder while a new run was
  emptying it and failed; it passed when run again after both sign-off runs.

8. Next run
===========

- Clock the bank from the earliest branch near its pin, to take back the
  114 extra hold cells at its inputs, and measure its arrival.
- Read the feedback inputs' flat hold at FF (+3.94 ps) against the
  partitions' new insertion.

9. Not checked
==============

The outlines joined both configurations as goals at the RTL freeze, after
these runs; ``--only placement,goals`` passed them on the same layouts
(``die_area_um2`` 15,686 and 95,715 um2). The sign-off runs had no release
bars, and ``make signoff-mb`` had not run as one command from a clean
clone; the release run of runs/release-plan-01 later did both with the
same figures, and rebuilt revision B and ECO 2 with theirs. The hand-off
figures above are read from runs/revb-04 and runs/eco2-01. Timing paths through the SRAMs and the SRAMs' power rest on
their typical-only views and are estimates.
