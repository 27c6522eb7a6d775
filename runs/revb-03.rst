.. ---------------------------------------------------------------------------
.. revb-03.rst   Revision B top: first layout, hold ECO and flat timing
.. ---------------------------------------------------------------------------

==================================================================
revb-03: revision B top on the b1 partition
==================================================================

1. Run
======

The top of revision B was built on 12 threads with
``make GRADE=revb LEVEL=dpd_top final dpd_top-hold-eco top-views`` on the
partition of runs/revb-02 (b1), from commit ``92a09df``. The partition was
built again on the way, since its stages' settings hold the thread count;
its hold ECO result, and so its views, came out identical (the abstract's
content stamp did not change). Sign-off ran as ``signoff run
signoff/dpd_top_revb.toml`` (without the release bars), the flat timing as
``make GRADE=revb flat-timing``.

2. Hold buffers
===============

The global-route repair at a margin of 0 ps still put in 1,085 hold
buffers, against 729 in 1.1 at 15 ps, on estimated clock wires into the
partitions. The ECO on OpenROAD's extraction took out 1,045 of the 1,497
and put 200 back::

    start      fast  setup WNS    10.6 TNS       0.0   hold WNS     0.9
    ECO: 1045 of 1497 hold buffers in 624 chains to come out
    trimmed    slow  setup WNS    56.7 TNS       0.0   hold WNS    18.5
    repaired   fast  setup WNS   207.9 TNS       0.0   hold WNS     6.1
    ECO summary: 1045 hold buffers removed, 200 cells added, 22 placed again,
                 725 nets routed, 2330 fill cells replaced, hold buffers 1497 -> 652

Removing the surplus buffers also gave setup at SS 46 ps back (10.6 to
56.7 ps on the ECO's extraction).

3. Figures against release 1.1
==============================

From ``make breakdown`` on the sign-off run and from the flat timing:

======================================  ==========  ==========  ======  ==================
Figure (top's own)                      1.1         revision B  Change  Target
======================================  ==========  ==========  ======  ==================
Hold buffers                            1,326       652         -51%    met (663)
Standard-cell area, um2                 3,047.1     2,946.5     -3.3%   missed (2,894.7)
Workload power without SRAMs, mW        6.890       6.928       +0.6%   missed (6.546)
Flat setup at SS, func                  +16.0 ps    +13.63 ps           met (+10)
Flat hold at FF, func                   +7.6 ps     +3.39 ps            met (+3)
Spare cells                                         35 groups, 350 cells, 1.78%, worst 26.5 um
======================================  ==========  ==========  ======  ==================

By class:

=======================================  =====  ========  ========
Class                                    Cells  Area um2  Power mW
=======================================  =====  ========  ========
Registers                                3261   1197.1    3.092
Clock tree buffers and clock gates       365    49.9      2.073
Hold buffers                             652    53.2      0.271
Other buffers and inverters from repair  4262   365.8     0.940
Logic                                    11759  1280.3    0.551
=======================================  =====  ========  ========

The hold buffers' power fell by 0.30 mW, but the clock tree's rose by
0.19 mW and the repair buffers' by 0.15 mW, so the top's power did not
fall. The top's registers carry no clock gate of revision B. The flat hold
is set by ``smp_data[31]`` into ``u_ch0``'s lane input register at
+3.39 ps, the partition-input path that review B-1 named; the partition's
inputs kept +8.5 ps alone.

Hold chains by path class (as in runs/revb-01): port paths keep 348
buffers, the ports' own need; 63 remain on the DAC code paths and 96 on the
buses into the partitions.

4. Sign-off and what was not done
=================================

Flat timing passed in both modes at SS and FF::

    FLAT TIMING PASS (mode func corner SS)    worst setup 13.63 ps
    FLAT TIMING PASS (mode func corner FF)    worst hold   3.39 ps  smp_data[31] -> u_ch0/u_lane1/x0[15]
    FLAT TIMING PASS (mode shift corner SS)
    FLAT TIMING PASS (mode shift corner FF)

The top's sign-off run passed 28 checks, DRC among them, and failed two::

    FAIL  levels  fail dpd_channel: no run of its own has judged this GDS
    ERROR record  runs/signoff.csv has no row for dpd_top_revb
    SIGNOFF FAIL dpd_top_revb (not signed off): 28 passed; failed: levels, record

The partition's GDS was written again when the partition was rebuilt on
12 threads after its own sign-off run, so that run no longer covers it;
the partition's sign-off must run again on it, and the top then once with
``--record``.
Mutant 109, ``u_coef_bank.marker[8]`` stuck at 1 (the offset coefficients'
gate enable), is a new survivor of the clock-gate patch (review B-3).

The own checks (scan shift, reset X-check, netlist BIST, Vt share, flat
IR, floorplan checks) were not run on revision B, and TT flat hold was not
read (review B-8).
