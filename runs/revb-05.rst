.. ---------------------------------------------------------------------------
.. revb-05.rst   Revision B readings: top skew, gated scan hops, SRAM pins
.. ---------------------------------------------------------------------------

==========================================================================
revb-05: revision B clock skew, scan hops across gates and SRAM setup
==========================================================================

1. Method
=========

Nothing in the design was changed. The signed-off layouts of revb-04 were
read again in OpenROAD 26Q2, one level, mode and corner per session, on 4
threads and two sessions at a time. Each session reads what sign-off's
timing step reads for that corner, as its run folder
(``build/revb/signoff/<level>/timing/<mode>/<corner>/sta.tcl``) lists it:

* the kit's NLDM Liberty of the corner, with the sequential libraries as
  sign-off's run folder holds them (``liberty/``), the partition's slow,
  typical or fast view at the top, and the four SRAM views,
* the level's view DEF (``build/revb/<level>/views/<level>.def``, the same
  file that sign-off hashed) on the kit's LEF and the partition's LEF,
* sign-off's own extraction (``parasitics/<corner>.spef``), read before and
  again after the SDC, as sign-off does,
* ``constraints/<level>.<mode>.sdc`` from the project root after
  ``set clock_tree_built 1``, with every clock propagated, on-chip
  variation, and recovery, removal and gating checks on.

The scripts are in ``verify/revb_readings/``. All twelve sessions ran as::

    verify/revb_readings/run_all.sh

which runs, for each of the two levels, func and shift at SS, TT and FF,
sessions such as::

    LEVEL=dpd_top MODE=func CORNER=FF TASKS="hold_paths memory_pins" \
      OUT_PREFIX=build/revb/readings/dpd_top_func_FF \
      openroad -no_splash -no_init -threads 4 -exit run_level.tcl

The scripts are listed in the table below.

====================  ========================================================
Script                Reads or writes
====================  ========================================================
``load_level.tcl``    Libraries, DEF, parasitics and SDC of one session
``clock_tree.tcl``    Early and late arrival at every clock pin and at every
                      tree cell and gate above it (``*_sinks.tsv``)
``scan_hops.tcl``     Worst hold and setup path to every SI pin (shift only)
``hold_paths.tcl``    Worst hold path through each hold cell (top only)
``memory_pins.tcl``   Setup and hold into and out of every SRAM pin
``sinks.py``          Sign-off's skew figure from the sinks, and the
                      comparison with sign-off's own sinks
``top_skew.py``       Sections 2.1 and 2.2
``hold_skew.py``      Section 2.3
``hops.py``           Section 3.1
``groups.py``         Section 3.2
``memory.py``         Section 4
``cts_db_read.tcl``   The attempt to read the tree stage database (section 4)
====================  ========================================================

Sign-off's skew figure was taken apart from its run folder. Each ``sink``
row of ``timing/<mode>/<corner>/sta.tsv`` is a register clock pin with the
mean of its early and late arrival of the rising edge, the SDC's 5% derates
included. SRAM and partition clock pins are not sinks. ``clock_skew_ns``
(0.044273 ns) is the latest less the earliest ``dsp_clk`` sink at FF, the
worst of the three corners. ``sinks.py`` computes the same mean from this
reading's arrivals, and it matches every sign-off sink of both levels, in
both modes and at all three corners, within 0.001 ps::

    dpd_top func FF: dsp_clk: 3209 sinks, mean 353.32 ps, skew 44.27 ps, vs sign-off
      3209 compared, worst difference 0.0005 ps, 0 of sign-off's sinks not found
    dpd_channel func SS: dsp_clk: 4453 sinks, mean 185.76 ps, skew 22.20 ps, vs sign-off
      4453 compared, worst difference 0.0005 ps, 0 of sign-off's sinks not found

Release 1.1's top is read from its own sign-off run (``dpd_top_eco1``, as
release 1.3 rebuilt it), by the same ``sink`` rows.

2. Top clock skew
=================

2.1 The sinks that set the figure
---------------------------------

The figure and its two ends at each corner are given below (offsets from
the mean arrival of the 3,209 ``dsp_clk`` registers).

======  ========  ======  =============================================  ==============================  ===================
Corner  Mean, ps  Skew    Earliest sink                                  Latest sink                     Without spare flops
======  ========  ======  =============================================  ==============================  ===================
SS      575.5     42.2    ``u_reg_engine/request_wdata[20]`` CLK, -10.1  ``spare_g32_flop/CLK``, +32.0   30.2
TT      434.8     43.2    ``u_results/port_wdata[16]`` CLK, -9.8         ``spare_g32_flop/CLK``, +33.4   29.9
FF      353.3     44.3    ``u_results/port_wdata[16]`` CLK, -11.5        ``spare_g32_flop/CLK``, +32.8   31.1
======  ========  ======  =============================================  ==============================  ===================

Release 1.1 read 14.8, 14.7 and 16.4 ps. Sign-off's 44.3 ps is the FF
reading. The late end is a spare flop at every corner, and ``spare_g16``
(+26.1 ps at FF) comes next. Without the spare flops the figure is still
about 30 ps, set by the register bus registers ``u_reg_engine/rb_wdata``
and ``rb_addr`` and the capture address and enable registers of the
correlator (``cap_raddr``, ``cap_ren``), some 18 to 20 ps late.

The spare flops are new in revision B. Their D pins are tied low and their
outputs are unread, but their clock pins are register sinks, so the tree
reaches all 35 of them. Five lie east of x = 700 um, in the narrow strips
around ``u_ch3`` where no other top register stands, and several others
lie alone along the north and south edges. They get leaves of their own at
the far ends of the east branch. The path to ``spare_g32_flop`` at FF (arrival and
stage delay in ps, place in um) shows it::

    Arrival  Stage  Cell      Place           Instance
       32.3  +32.3  BUFx12    ( 50.4,  24.4)  clkbuf_0_dsp_clk
       75.2  +42.9  BUFx12    (182.5,  19.3)  clkbuf_1_0_0_dsp_clk
      110.2  +34.9  BUFx12    (294.5,  19.0)  clkbuf_2_0_0_dsp_clk
      138.5  +28.3  BUFx12    (364.5,  23.9)  clkbuf_3_0_0_dsp_clk
      184.0  +45.5  BUFx12    (484.5,  23.9)  clkbuf_4_1_0_dsp_clk
      217.3  +33.3  BUFx12    (572.7,  25.2)  clkbuf_5_1__f_dsp_clk
      262.7  +45.4  BUFx4     (696.0,  25.2)  clkbuf_6_4_0_dsp_clk
      280.0  +17.3  BUFx4     (699.3,  25.2)  clkbuf_7_5_0_dsp_clk
      302.0  +22.0  BUFx4     (724.4,  25.2)  clkbuf_8_6_0_dsp_clk
      328.1  +26.2  BUFx4     (768.2,  62.0)  clkbuf_9_15_0_dsp_clk
      343.9  +15.8  BUFx8     (768.3,  62.5)  clkbuf_10_9__f_dsp_clk
      385.8  +41.9  BUFx4     (740.3, 111.1)  clkbuf_leaf_134_dsp_clk
      386.1   +0.3  DFFHQNx1  (734.4, 113.5)  spare_g32_flop/CLK

``clkbuf_leaf_134`` drives this flop alone, as ``clkbuf_leaf_135`` drives
``spare_g16_flop``.

The early end hangs on the branch that turns west at ``clkbuf_4_0_0``, one
stage shorter. ``u_results/port_wdata[16]`` is reached at 341.9 ps at FF
through ``clkbuf_leaf_66``, which drives 11 registers of ``port_wdata`` and
``result_data``. Of the 403 buffers and gates of the two clock trees, 38
clock spare flops and nothing else, 21 of them leaves.

2.2 Groups against release 1.1
------------------------------

The groups that moved most are compared below at FF, as the offset of the
group's mean and its range from the mean of all registers.

===============================  ====  ======================  ======================
Group                            Regs  Revision B, ps          Release 1.1, ps
===============================  ====  ======================  ======================
Spare flops                      35    +6.5 (-8.2 to +32.8)    none
``u_reg_engine/rb_wdata``        128   +1.6 (-8.8 to +19.7)    +1.9 (-3.8 to +7.6)
``u_reg_engine/rb_addr``         32    +1.5 (-8.7 to +19.4)    +2.8 (-2.3 to +7.6)
``u_correlator/cap_raddr``       32    +8.7 (-5.0 to +18.5)    +3.5 (-2.6 to +7.1)
``u_reg_engine/request_wdata``   32    -4.8 (-10.3 to -1.6)    0.0 (-3.3 to +4.5)
``u_correlator/result_data``     40    -9.9 (-11.3 to -2.1)    +4.5 (+3.2 to +6.7)
``u_results/port_wdata``         40    -10.2 (-11.5 to -2.0)   +4.0 (+3.3 to +4.6)
===============================  ====  ======================  ======================

The clock gates that revision B added at the top do not set the figure.
At FF the mean of each group lies between -4.0 and +3.6 ps (the three BIST
read registers, the feedback capture's and the results' read registers).
At SS the feedback capture's read registers are the latest of them, at
+9.4 ps (+11.5 ps at most). The SRAM clock pins, which are not sinks, lie
between -3.2 and +6.7 ps of the mean at SS and FF.

The cause is the shape of the tree. From a root on the west side it runs
east to ``clkbuf_3_0_0`` near the middle of the die, and every branch
starts from there. The spare flops at the east end sit on single-sink
leaves after long BUFx4 wires. The register bus and capture address
registers near x = 450 to 510 um hang on a branch that first runs to
x = 614 um (``clkbuf_7_3_0``) and then 100 um back west to ``clkbuf_8_3_0``
(36.3 ps at FF).

2.3 Hold cells and the skew
---------------------------

Each of the 397 hold cells was followed to its worst hold path in func at
SS, func at FF and shift at FF, and the worst of the three was kept. The
path's own skew is the capture register's arrival less the launch
register's (for an input port, less the mean arrival, against which the
port's delay counts). The slack without the hold cells is the slack less
their cell delay on the path, as in revb-01, so it is an estimate that
leaves out their wire. The classes are listed below.

=============================  =====  ===========================  ===============  ==================
Path (launch to capture)       Cells  Capture less launch, ps      On a sink 10 ps  Met at zero skew
                                                                   or more off the  (estimate)
                                                                   mean
=============================  =====  ===========================  ===============  ==================
Input port to partition pin    111    (partition's own view)       0                0
Input port to register         135    -5.6 to +0.3 (against mean)  0                0
Input port to scan input       1      +3.9 (against mean)          0                0
Partition pin to register      64     (partition's own view)       0                0
Register to SRAM input         37     +0.7 to +8.4                 0                1
Register to register           13     -4.4 to +14.3                0                0
Register to scan input (hop)   34     -11.9 to +14.9               19               9
Scan enable (untimed)          2      no timed path                -                -
=============================  =====  ===========================  ===============  ==================

No hold cell sits on a path to or from a spare flop, since they have none,
and none on a path that starts or ends at one of the 40 earliest sinks.
Two sit on hops that start at ``rb_wdata[106]`` and ``rb_wdata[127]``, the
latest sinks after the spare flops, where the late launch eases hold. Ten
cells on six paths would meet hold with no skew along their path. Six of
them are on hops into the late register bus registers (for example
``rb_wdata[104]`` to ``rb_wdata[102]`` SI, launch +8.5 ps and capture
+19.3 ps from the mean, -6.0 ps without its two cells), three on hops into
``u_correlator/term_b_pipe[0][1]`` and ``u_reg_engine/request_wdata[23]``,
and one on the write data of ``u_fb_capture/u_sram1``. The skew figure
itself costs no hold cells, and the skew along single paths accounts for
about ten of the 397 (estimate).

3. Scan hops across clock gates (review B-7)
============================================

3.1 Hops
--------

A hop is the path from the register that drives an SI pin to that pin. Its
launch and capture gates are the nearest gate cell above each register's
clock pin, or none. The worst hold and setup of each hop were read in shift
mode (``constraints/*.shift.sdc``) at SS, TT and FF, and the hold cells are
those on its worst hold path at FF. The partition's hops are given below.

======================  =====  ============================  ===========================  =================
Hop                     Hops   Hold, SS / TT / FF, ps        Setup, SS / TT / FF, ns      Hops with hold
                                                                                          cells (cells)
======================  =====  ============================  ===========================  =================
Ungated to ungated      2,792  +23.1 / +14.8 / +8.1          9.490 / 9.560 / 9.597        111 (118)
Within one gate         909    +26.7 / +15.3 / +9.2          9.521 / 9.585 / 9.612        0
Ungated to gated        219    +23.1 / +17.0 / +11.2         9.484 / 9.556 / 9.595        86 (100)
Gated to ungated        218    +34.6 / +21.1 / +11.3         9.465 / 9.546 / 9.592        98 (110)
Gate to another gate    287    +29.4 / +20.2 / +11.6         9.482 / 9.548 / 9.586        54 (60)
From ``scan_in``        4      +32.9 / +20.5 / +12.7         4.014 / 4.077 / 4.106        3 (7)
======================  =====  ============================  ===========================  =================

724 of the partition's 4,429 hops cross a gate boundary: 145 among the
eight word gates of the coefficient staging, 165 in the capture block
(most between the capture gate and ungated registers, and between
``cap_rdata``'s read gate and the BIST read gate), 326 between the other
coefficient bank gates and ungated registers, and 88 among those gates.
Their worst hold is +23.1, +17.0 and +11.2 ps. At SS the worst of them
(``u_lane3/x1[9]`` to ``u_coef_bank/cube_coefs[49]`` SI, into the cube
gate) ties the partition's worst hold. At TT and FF the partition's worst
is on an ungated hop (+14.8 and +8.1 ps). The capture less launch
arrival on them lies between -11.9 and +12.4 ps at FF, with a median of
0.0 ps. They carry 270 of the 395 hold cells on scan hops in this reading,
on 238 hops. The worst crossing hop at FF::

    +11.2 ps (SS +44.9, TT +24.6), capture less launch -1.9 ps, 0 hold cells:
      u_lane3/x4[2] -> u_capture/capture_data[112] SI (ungated to the capture gate)

The top's hops are given below. Its chains seldom leave a gate group.

==========================  =====  ============================  ===========================  =================
Hop                         Hops   Hold, SS / TT / FF, ps        Setup, SS / TT / FF, ns      Hops with hold
                                                                                              cells (cells)
==========================  =====  ============================  ===========================  =================
Ungated to ungated          1,286  +22.8 / +14.4 / +7.8          9.374 / 9.486 / 9.548        25 (32)
Within one gate             1,957  +24.6 / +15.4 / +8.7          9.487 / 9.551 / 9.581        1 (1)
Ungated to gated            1      +427.3 / +310.0 / +238.0      9.053 / 9.247 / 9.352        0
Gated to ungated            1      +236.4 / +149.7 / +99.6       9.321 / 9.456 / 9.533        0
Gate to another gate        12     +56.4 / +33.9 / +19.2         9.248 / 9.387 / 9.467        1 (2)
From a port or partition    4      +50.2 / +30.7 / +17.8         6.355 / 6.460 / 6.518        1 (1)
==========================  =====  ============================  ===========================  =================

The top's 14 crossing hops read +56.4, +33.9 and +19.2 ps at worst. The
worst at FF runs from ``u_bist_seq/u_results_bist/read_data[31]`` to
``u_results/read_data[37]`` SI.

3.2 Gated groups against the mean
---------------------------------

The partition's gated groups are listed below, as the offset of each
group's mean arrival from the mean of all 4,453 registers (185.8, 137.3 and
109.9 ps at SS, TT and FF). 1,416 registers stand behind the 17 gates. The
port skew bar is 40.7 ps.

====================================================  ====  ========================  =================
Group                                                 Regs  Mean, SS / TT / FF, ps    Range at FF, ps
====================================================  ====  ========================  =================
``cap_rdata`` (``u_capture/u_read_gate``)             128   +0.7 / -0.9 / -1.7        -2.6 to -0.9
Shadow (``u_coef_bank/u_shadow_gate``)                256   -3.9 / -4.6 / -5.0        -6.1 to -3.7
``u_capture/u_capture_gate``                          128   +5.3 / +2.9 / +1.6        +0.3 to +2.7
``u_capture/u_mbist`` read gate                       128   +1.6 / -0.5 / -1.5        -2.5 to -0.8
``u_coef_bank`` word gates 0 to 7 (33 each)           264   +6.9 to +9.1 / +4.9 to    +2.5 to +5.6
                                                            +6.2 / +3.8 to +4.9
``u_coef_bank/u_cube_gate``                           64    -3.7 / -5.5 / -6.2        -7.4 to -5.3
``u_coef_bank/u_filter_gate``                         96    +6.3 / +4.1 / +2.9        +1.7 to +4.1
``u_coef_bank/u_mbist`` read gate                     256   +10.6 / +7.4 / +5.6       +4.7 to +7.0
``u_coef_bank/u_offset_gate``                         32    +13.1 / +8.7 / +6.2       +5.5 to +6.8
``u_coef_bank/u_square_gate``                         64    +6.6 / +3.5 / +1.7        +0.7 to +2.3
Ungated                                               3037  -2.0 / -1.0 / -0.4        -5.5 to +5.8
====================================================  ====  ========================  =================

The mean of every gated group lies within 13.1 ps of the mean of all
registers, ``cap_rdata`` within 1.7 ps and the shadow within 5.0 ps. The
offset gate's registers set the late end of the partition's 22.2 ps figure
at SS (``offset_coefs[17]``, +13.8 ps).

4. SRAM pins and the tree (review B-10)
=======================================

No database from before the memory leaf hookup exists in build/revb. The
tree stage's script joins each SRAM's own leaf right after the tree is
built, repairs timing, and only then writes the stage's database, so its
result (``4_1_cts.odb``) already holds the hookup. The stage databases are
also in the router's own format, which OpenROAD 26Q2 refuses
(``cts_db_read.tcl``)::

    Error: cts_db_read.tcl, 5 incompatible database schema revision 0.139 > 0.129

The tree stage's log gives the tree builder's own estimate before the
hookup, on placement wires (latency 198.4 to 214.2 ps, skew 15.8 ps), which
cannot be set against sign-off's reading. The figures below are therefore
the state after the hookup only, on the final partition. Paths through an
SRAM pin rest on the typical-only SRAM views with 10% derates, so they are
estimates.

The SRAM clocks arrive early against the registers, as the table below
shows (registers 5 or 6 stages deep).

==========================================  ===================  ======  ==============  ==============
SRAM clock pin                              Own leaf, on the     Stages  SS, ps          FF, ps
                                            net of
==========================================  ===================  ======  ==============  ==============
``u_capture/u_sram`` (fakeram_256x128)      ``clkbuf_3_8_0``     4       165.4 (-20.4)   97.5 (-12.4)
``u_coef_bank/u_sram`` (fakeram7_64x256)    ``clkbuf_3_3__f``    4       152.1 (-33.6)   91.3 (-18.5)
==========================================  ===================  ======  ==============  ==============

Setup at the SRAM pins at SS, func, the worst of each pin group, is given
below.

========================  ==============  ================
Pins                      ``u_capture``   ``u_coef_bank``
========================  ==============  ================
``addr_in``               +243.9 ps       +223.3 ps
``ce_in``                 +234.1 ps       +264.5 ps
``we_in``                 +293.1 ps       +259.8 ps
``wd_in``                 +155.4 ps       +167.4 ps
``rd_out`` to registers   +514.6 ps       +468.7 ps
========================  ==============  ================

The worst, +155.4 ps, runs from ``u_capture/u_mbist/element[0]`` to
``wd_in[100]`` through one hold cell that takes 84.7 ps at SS. The worst
setup of the partition is +20.0 ps, so the SRAM pins are far from it. Hold
into the SRAM pins at FF reads +14.0 ps at worst (``u_capture/u_sram``
``wd_in[117]``) and +20.5 ps (``u_coef_bank/u_sram`` ``wd_in[200]``).

The tree's skew is sign-off's 22.2 ps at SS (16.1 at TT and 14.3 at FF).
With the SRAM clock pins counted it would read 47.4 ps at SS. The branches
below the two nets that the SRAM leaves load run late. The 401 registers
below ``clkbuf_3_8_0`` are +10.3 ps from the mean at SS (+4.4 ps at FF),
and the 772 below ``clkbuf_3_3__f`` are +1.6 ps on average and +13.8 ps at
most, where the late end of the partition's figure stands. How much of
this the SRAM leaves add cannot be read without the state before them.

For comparison, the top's three SRAMs keep grade 1's hookup (own leaf on
the nearest branch). Their clocks lie within -3.2 and +6.7 ps of the top's
mean, and their worst setup at SS is +140.8 ps (``u_fb_capture/u_sram1``
``we_in``).

5. Proposed review answers
==========================

Proposed text for the last column ("Covered by") of the design review's
revision B table:

B-7
    724 of the partition's 4,429 scan hops and 14 of the top's 3,261 cross
    a gate, with shift hold of +23.1, +17.0 and +11.2 ps (partition) and
    +56.4, +33.9 and +19.2 ps (top) at SS, TT and FF; gated groups within
    13.1 ps of the mean, ``cap_rdata`` within 1.7 ps and the shadow within
    5.0 ps; runs/revb-05

B-10
    read after the hookup only, as no database before it exists; SRAM
    clocks 20.4 and 33.6 ps ahead of the mean and setup at the SRAM pins
    +155.4 ps at SS (estimate), tree skew 22.2 ps; runs/revb-05

6. Not checked
==============

* The share of the SRAM leaves in the branches' lateness (section 4), for
  want of a database before the hookup.
* Hops inside the partitions as seen from the top, and hops into or out of
  partition pins, beyond the four counted in section 3.1.
* The hold-cell estimate of section 2.3 leaves out the cells' wire and the
  ECO's repair margin, and takes the path's skew from the mean of early and
  late arrivals.
* TT was not read for the hold cells of the top, nor SS and TT in shift
  mode.
* Release 1.1's tree was compared by register group only, from its sign-off
  sinks. Its tree cells were not traced.
