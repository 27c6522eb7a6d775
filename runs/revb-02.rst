.. ---------------------------------------------------------------------------
.. revb-02.rst   Revision B partition: first layouts and hold ECO
.. ---------------------------------------------------------------------------

==================================================================
revb-02: revision B partition, hold repaired after routing
==================================================================

1. Runs
=======

Two partitions were built with ``make GRADE=revb`` on 8 threads, each to
GDS and through the hold ECO (``make GRADE=revb dpd_channel-hold-eco``):

* t1, in a build folder of its own, without the clock-gate patch and the
  spare cells (``SPARE_CELLS=0``, no ``revb/`` patch yet). It served to
  judge the hold settings and the memories' clock hookup.
* b1, the revision as committed: the clock-gate patch, 24 spare groups and
  the same settings.

Every stage of both runs took under ten minutes. Figures marked "router"
come from the flow's own extraction (``6_final_corners.rpt``) and are
estimates; "ECO" figures are the hold ECO's session on OpenROAD's
extraction of the routed partition, read as sign-off extracts.

2. Memory clock hookup
======================

Three hookups were tried at the tree stage of t1, each with hold repaired
before routing at a margin of 0 ps:

=======================================================  ==================  =============
Memory clock                                             Hold TNS at FF, ps  Hold buffers
=======================================================  ==================  =============
Own leaf buffer on the nearest branch (grade 1)          -819.7 (1.1)        1,772 at 20 ps
Pin joined straight to the branch, no buffer of its own  -1,766.4            692
Own leaf buffer on the net above the nearest branch      -540.1              150
=======================================================  ==================  =============

The memory's pin and wire, joined straight to the branch, slowed every leaf
of that branch. The own leaf one stage nearer the root was kept. Setup at
the tree stage read -42.6 ps at SS against -19.6 ps in 1.1 and was repaired
to +15.6 ps; the memories' own setup was not read apart (review B-10).

3. Hold buffers
===============

================================  =========  =========  =========
Hold buffers                      1.1        t1         b1
================================  =========  =========  =========
After the tree                    1,772      150        313
After global routing              1,981      771        688
Taken out by the ECO                         337        248
Added by the ECO                             283        221
In the final layout               1,981      717        661
================================  =========  =========  =========

The ECO, for b1::

    start      fast  setup WNS   172.4 TNS       0.0   hold WNS    -0.1 TNS      -0.1
    ECO: 248 of 688 hold buffers in 546 chains to come out
    repaired   slow  setup WNS    13.5 TNS       0.0   hold WNS    21.0 TNS      0.0
    repaired   fast  setup WNS   175.6 TNS       0.0   hold WNS     8.5 TNS      0.0
    ECO summary: 248 hold buffers removed, 221 cells added, 18 placed again,
                 562 nets routed, 3396 fill cells replaced, hold buffers 688 -> 661

The router's final report of b1 reads setup +7.1 ps at SS and hold +8.4 ps
at FF; sign-off read +13.6 ps and +8.5 ps (section 4).

The trim takes most of what it can in the first chain that it meets on a
path, and the repair then pads the chains back to its own margin (review
B-6); with the 6 ps margin it added back 221 of the 248. The nets that lost
a buffer are timed without wire until the ECO's result is extracted again
(review B-5).

4. Sign-off of b1
=================

The first sign-off run of b1 failed to read its netlist: each spare
group's tie net had the name of its tie cell, which Yosys refuses
(``Cannot add cell `\spare_g00_tie' because a signal with the same name
was already``). The net is now ``spare_gNN_low``; the rebuilt partition
gave the same figures. The second run (``signoff run
signoff/dpd_channel_revb.toml``) passed 28 checks, the spare cells through
structure, equivalence and the netlist simulations, and failed only
``record``, since ``runs/signoff.csv`` had no row for the configuration::

    SIGNOFF FAIL dpd_channel_revb (not signed off): 28 passed; failed: record
    figures: ... cell_area_um2=3880.5 power_mw=20.892 period_ns=0.8138
             setup_slack_ns=0.013635 hold_slack_ns=0.008521

A run with ``--record`` followed, wrote the row and gave::

    SIGNOFF PASS dpd_channel_revb: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Neither run had the release bars (``--release``), which a release run
applies. Against release 1.1's
partition (runs/release-1.1, runs/revb-01), from sign-off's figures and
``make breakdown`` on b1's sign-off run:

======================================  ==========  ==========  ======  ===========
Figure                                  1.1         b1          Change  Target
======================================  ==========  ==========  ======  ===========
Hold buffers                            1,981       661         -67%    met (990)
Standard-cell area, um2                 3,952.6     3,852.5     -2.5%   missed (3,755.0)
Workload power without SRAMs, mW        16.853      13.991      -17.0%  met (16.010)
Setup at SS, func                       +16.0 ps    +13.6 ps            met (+10)
Hold, worst of SS, TT and FF            +11.9 ps    +8.5 ps             met (+3)
Hold at SS / TT / FF, ps                not read    21.7/14.9/8.5
Static IR drop, workload power          0.513%      0.444%              met (0.8%)
Mutants killed                          93.3%       93.3%
======================================  ==========  ==========  ======  ===========

Standard-cell area and power leave out the 240 spare cells (28.0 um2,
0.035 mW). By class, from the breakdown of b1:

=======================================  =====  ========  ========
Class                                    Cells  Area um2  Power mW
=======================================  =====  ========  ========
Registers                                4429   1617.8    6.938
Clock tree buffers and clock gates       193    36.9      1.910
Hold buffers                             661    53.3      0.105
Other buffers and inverters from repair  1113   95.4      0.494
Logic                                    18752  2049.0    4.543
=======================================  =====  ========  ========

The registers' power fell by 1.96 mW and the clock tree's by 0.73 mW with
the nine clock gates; the hold buffers' area fell by 105 um2. The area
target is missed by 97.5 um2, because the gates keep the enable
multiplexers and no repair buffer was taken out (review B-3).

Hold chains of b1 by path class (same method as runs/revb-01). No hold
buffer is left on an SRAM input, against 612 in 1.1, which the memories'
own leaf a stage nearer the root gave:

===================  ======  =======  =========  ==============  =============
Path class           Chains  Buffers  Slack now  Before, median  Before, worst
===================  ======  =======  =========  ==============  =============
Scan shift, Q to SI  390     408      12.7       7.8             -9.7
Port paths           124     229      9.7        -4.3            -45.7
Reset                1       2        24.5       -5.7            -5.7
Others               22      22       22.0       12.1            8.6
===================  ======  =======  =========  ==============  =============

The spare check on b1's DEF (``make GRADE=revb LEVEL=dpd_channel
spare-check``) passes, and fails on its bad input::

    24 complete spare groups, 240 spare cells, 0.95% of 25,392 standard cells
    worst point (35.80, 42.02) um is 18.60 um from the nearest spare cell
    SPARE CELLS PASS
    (spare-check-case) error: 1,601 points of the core are farther than 30.0 um
    from every spare group ... SPARE CASE PASS

5. Not done here
================

No top of revision B was built, so the flat timing (review B-1: the
partition inputs' +8.5 ps alone may read under +3 ps flat), the top's
figures and the flat IR drop are not known. The clock gates' registers
were not read against the mean arrival apart from sign-off's clock and
port skew checks (port skew 7.5 ps), and the scan shift simulation, the
reset X-check and the netlist BIST of the own checks were not run on b1.
