.. ---------------------------------------------------------------------------
.. revb-01.rst   Release 1.1 breakdown and revision B recovery plan
.. ---------------------------------------------------------------------------

==========================================================================
revb-01: where release 1.1's grade 1 spends its cells, and the plan of B
==========================================================================

1. Method
=========

The breakdown reads the sign-off runs of release 1.1's grade 1 layouts,
``dpd_channel_eco1`` and ``dpd_top_eco1``, as release 1.3 rebuilt them from
a clean checkout of 10a12b1 (runs/release-1.3, figures equal to 1.1's). Each
was run as::

    make breakdown BREAKDOWN_LEVEL=dpd_channel BREAKDOWN_RUN=<release 1.3 checkout>/build/signoff/dpd_channel_eco1
    make breakdown BREAKDOWN_LEVEL=dpd_top BREAKDOWN_RUN=<release 1.3 checkout>/build/signoff/dpd_top_eco1 \
                   BREAKDOWN_VIEWS=<release 1.3 checkout>/build/eco1/views

``verify/breakdown.tcl`` classes every cell of the signed-off layout by
name and cell, and follows every chain of hold buffers (a run of ``hold*``
cells behind one driver) to the worst hold path through it. It times those
paths on sign-off's parasitics, in both modes at FF and in the functional
mode at SS, with the SDC that sign-off reads. ``verify/breakdown.py`` adds
sign-off's per-instance workload power (``power/instances.tsv``, TT, the
``workload`` activity) and writes the tables. The slack before repair is the
slack now less the delay of the chain's buffers on the worst path, taken at
each of the three runs and the worst kept. It leaves out the chain's wire
and load, so it is an estimate, a few ps optimistic for long chains.

The path class is taken from the ends of the worst path: Q to SI of
another register (scan shift), an SRAM pin, a port, a partition pin, or a
path that starts at a reset register.

2. Cells, area and power
========================

The partition, one of four. Standard cells are everything but the SRAMs,
taps, decap and fill, as in the targets. Power is sign-off's workload power
at TT.

=======================================  =====  ========  =======  ========
Class                                    Cells  Area um2  Share %  Power mW
=======================================  =====  ========  =======  ========
Registers                                4429   1618.5    40.9     8.894
Clock tree buffers and clock gates       190    34.2      0.9      2.641
Hold buffers                             1981   158.4     4.0      0.260
Other buffers and inverters from repair  1093   92.3      2.3      0.510
Logic                                    18521  2049.0    51.8     4.549
Tie cells                                4      0.2       0.0      0.000
SRAMs                                    2      2960.6             6.867
Taps                                     1314   38.3               0.000
Decap                                    26918  6519.4             0.000
Fill                                     12887  266.9              0.000
Standard cells (targets)                 26218  3952.6    100.0    16.853
=======================================  =====  ========  =======  ========

The top's own cells. The partitions' power is their own level's, and the
SRAMs' is left out of the targets.

=======================================  =====  ========  =======  ========
Class                                    Cells  Area um2  Share %  Power mW
=======================================  =====  ========  =======  ========
Registers                                3261   1197.0    39.3     3.091
Clock tree buffers and clock gates       373    54.8      1.8      1.886
Hold buffers                             1326   103.7     3.4      0.569
Other buffers and inverters from repair  4684   412.2     13.5     0.790
Logic                                    11712  1279.2    42.0     0.555
Tie cells                                4      0.2       0.0      0.000
SRAMs                                    3      1765.6             10.302
Partitions                               4      56771.0
Taps                                     3523   102.7              0.000
Decap                                    77237  21822.6            0.000
Fill                                     14424  302.0              0.000
Standard cells (targets)                 21360  3047.1    100.0    6.890
=======================================  =====  ========  =======  ========

Registers that hold their value in nearly every cycle still take about
1.44 uW each from their clock pin. In the partition the largest such
groups are the coefficient staging (256 registers, 0.378 mW), the coefficient
shadow (256, 0.368 mW), the read data registers of both BIST engines (384,
0.558 mW), the capture read data (128, 0.190 mW) and the working filter
coefficients (96, 0.160 mW): 1.65 mW, 9.8% of the partition. Of the top's
4,684 repair buffers, 1,306 carry the partitions' outputs (720 on
``u_ch3``, the partition farthest from the correlator) and 310 the scan
enable and scan mode trees.

3. Hold buffers by path class
=============================

Each chain is one run of hold buffers behind one driver. "Before" is the
estimated slack of the chain's worst path without its buffers, worst of
the three runs; "under 3 ps" counts the chains that would need a buffer at
a target of +3 ps.

The partition. The flow repaired hold after the tree and again after global
routing, each with ``HOLD_SLACK_MARGIN`` = 20 ps on top of the 8 ps hold
uncertainty that the slack holds.

===================  ======  =======  =========  ==============  =============  ==========  =============
Path class           Chains  Buffers  Slack now  Before, median  Before, worst  Under 3 ps  Their buffers
===================  ======  =======  =========  ==============  =============  ==========  =============
Scan shift, Q to SI  1059    1074     20.2       14.9            -2.0           18          28
SRAM inputs          415     612      18.6       5.3             -18.4          141         310
Port paths           123     277      12.3       -2.6            -41.8          112         265
Reset                1       3        25.4       -10.4           -10.4          1           3
Others               15      15       25.2       18.1            10.7           0           0
All                  1613    1981
===================  ======  =======  =========  ==============  =============  ==========  =============

The top. Both repairs ran with ``HOLD_SLACK_MARGIN`` = 15 ps.

===========================  ======  =======  =========  ==============  =============  ==========  =============
Path class                   Chains  Buffers  Slack now  Before, median  Before, worst  Under 3 ps  Their buffers
===========================  ======  =======  =========  ==============  =============  ==========  =============
Scan shift, Q to SI          219     222      18.2       10.7            0.8            2           3
SRAM inputs                  60      63       21.7       17.3            -1.9           2           3
Port paths                   100     392      13.3       -44.1           -66.7          79          360
DAC code feedthrough         236     445      74.5       58.0            41.8           0           0
Buses into the partitions    44      45       19.3       12.3            -3.2           2           3
Buses out of the partitions  39      79       60.9       33.3            23.8           0           0
Reset                        5       5        17.4       10.4            4.2            0           0
Others                       49      75       17.2       34.1            5.0            0           0
All                          752     1326
===========================  ======  =======  =========  ==============  =============  ==========  =============

The SRAM inputs of the partition take in the paths from the staging and
capture registers through the BIST multiplexers into the write data pins
(226 chains). The port paths are ``smp_data`` into the lanes' input
registers, ``rb_*`` into the register block and ``cap_raddr``; at the top
``fb_data``, ``reg_*`` and ``smp_valid`` into their pin registers. Their
``-min`` input delay of 0 from the mean clock arrival is the project's
budget, so that delay is real.

4. Causes
=========

* Scan shift, and most of everything else. 1,046 of the partition's 1,074
  scan shift buffers, and every DAC code feedthrough and partition output
  buffer of the top, sit on paths that meet +3 ps at sign-off without them.
  The repairs worked on estimated wires and clock arrivals with a margin of
  20 ps (15 at the top), and a Q to SI hop has little delay of its own, so
  most hops fell inside the margin although sign-off reads them met. At the top, the global-route repair
  timed the partitions' clock pins on estimated clock wires and gave the
  DAC code paths 445 buffers that the extracted layout does not need
  (grade 2's port-path ECO found the same, runs/g2-top-01).
* SRAM inputs. The memories want 50 ps of hold on every input, and grade 1
  clocks each memory one leaf deep, as the registers around it are, so every
  write data, address and enable path needs some 50 ps of delay, which the
  margin then doubled.
* Port paths. A real need from the port budgets, overpaid by the margin.

5. Recovery plan
================

Revision B is a new layout of the release 1.1 function at 813.8 ps, built
beside the others by ``make GRADE=revb`` into build/revb, with grade 1's
constraints and limits. Each class is mended at its cause:

1. Hold is repaired before routing only where the estimate misses it
   (``HOLD_SLACK_MARGIN`` = 0 at both levels). Setup keeps grade 1's
   margins.
2. After routing, a scripted ECO (``flow/revb/hold_eco.tcl``) extracts the
   routed level as sign-off does, takes out every hold buffer that the
   worst path through its chain can spare at SS and FF while a trim margin
   stays, repairs the remaining hold to a small margin at both corners,
   places the new cells with all others locked and routes only the touched
   nets. The margins are set so that sign-off reads +3 ps or more at SS, TT
   and FF, and flat timing too, where hold inside a partition reads a few
   ps worse than alone. This is what removes the scan shift, feedthrough and
   partition bus buffers.
3. SRAM inputs: each memory's own leaf buffer hangs one stage nearer the
   root than its registers' leaves, so its inputs get part of the 50 ps
   from the clock tree and not from buffers. The write data and address
   paths have setup to spare, and the read paths gain the same time.
4. Scan chains stay stitched by placement: 18 of 1,059 scan shift chains
   need a buffer at +3 ps, so ordering the chains by clock branch would
   move some 28 buffers and is left out.
5. Power: a clock gate on each register group that holds its value in most
   cycles (the coefficient staging, shadow and working coefficients, the
   BIST read data and the capture read data), as an RTL patch applied to a
   copy (``revb/``), with the locked testbench run on it and the netlist
   proven equal to the patched RTL. These groups take 1.65 mW of the
   partition's 16.85 mW, and the hold buffers 0.26 mW, so the hold work
   alone cannot reach the 5% power target.
6. Area: the hold buffers are 4.0% of the partition's and 3.4% of the
   top's standard-cell area. The rest of the 5% comes from downsizing and
   removing repair buffers that setup does not need, in the same ECO on
   extracted wires, and from the enable multiplexers that the clock gates
   make redundant.
7. Spare cells, about 1% of each level's cells, in groups over each core,
   are added after the scan stitch and before the tree, so the spare flop
   is clocked by the tree.

Targets and what each class is expected to give, against release 1.1:

==========================  ============  ==============================  =================
Figure                      Release 1.1   Expected from the breakdown     Target
==========================  ============  ==============================  =================
Partition hold buffers      1,981         about 500 (chains under 3 ps)   990 or fewer
Top hold buffers            1,326         about 400                       663 or fewer
Partition cell area         3,952.6 um2   -3% hold, -2% gates and sizing  3,755.0 or less
Top cell area               3,047.1 um2   -2.5% hold, -2.5% sizing        2,894.7 or less
Partition power             16.853 mW     -1.2 mW gates, -0.2 mW hold     16.010 or less
Top power                   6.890 mW      -0.4 mW hold, sizing            6.546 or less
==========================  ============  ==============================  =================

6. Not done here
================

The slack before repair leaves out the chains' own wire, so it is a little
optimistic. TT hold was not read in the breakdown; the targets hold it at
TT too. The top's repair buffers were counted by their driver only, not
timed.
