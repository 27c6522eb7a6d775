.. ---------------------------------------------------------------------------
.. g2-top-02.rst   Grade 2 top: partitions levelled with the top's registers
.. ---------------------------------------------------------------------------

=====================================================================
g2-top-02: grade 2 flat hold of the feedback inputs, at its cause
=====================================================================

1. Starting point
=================

Release 1.2 left grade 2's flat timing 7.28 ps short of hold at FF on
``fb_data[33]`` (runs/g2-top-01, attempt 6). The flat timing counts every
port budget from the mean clock arrival of all registers. The partitions
hold 17,724 of the 20,901 and sat 16.3 ps (SS) and 11.0 ps (FF) ahead of the
top's 3,177, so the flat mean came some 14 ps (SS) and 9 ps (FF) earlier
than the top's, and the feedback inputs, whose window at the top is a few
ps wide, lost that much hold.

Every attempt below was built in a copy of the grade 2 build from the clock
tree or from the routed top on, on 4 threads. A copy of attempt 6 built the
same way gave the same final DEF, byte for byte, so the differences below
are the attempts' own. Figures marked "router extraction" come from the
flow's own SPEF and are estimates; the others are on OpenROAD's extraction,
as sign-off extracts.

2. Attempt 7 explained
======================

Attempt 7 put one SLVT buffer at each partition clock pin after the tree
was built, and the top's own feedback hold then read -13.2 ps at FF,
although no feedback path passes through a partition. It was built again
(BUFx4_ASAP7_75t_SL; the cell of the first try was not recorded) and read
at the tree stage, after global routing and at the start of the port-path
ECO, against attempt 6 built the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Attempt 6
     - Attempt 7
   * - Tree stage: top mean arrival, SS / FF (estimated wires)
     - 507.8 / 334.7 ps
     - 507.7 / 334.6 ps
   * - Tree stage: partition pins, SS early (u_ch0)
     - 304.5 ps
     - 324.8 ps (+20 ps SS, +13 ps FF)
   * - Tree stage: worst feedback hold, FF
     - +0.9 ps
     - +0.9 ps
   * - Hold buffers after the global-route repair
     - 1,977
     - 2,615
   * - Routed: top mean arrival, SS / FF
     - 525.5 / 352.7 ps
     - 520.1 / 347.9 ps
   * - Routed: reference register
     - ``u_correlator/u_lane3/gain_part[0][17]``
     - ``u_fb_capture/fb_data_pin[57]``
   * - Routed: reference launch (early), FF
     - 332.0 ps
     - 326.7 ps
   * - Routed: worst feedback hold, FF
     - -4.1 ps (``fb_data[40]``), capture clock 368.0 ps, input path 45.9 ps
     - -11.9 ps (``fb_data[45]``), capture clock 365.6 ps, input path 41.3 ps
   * - After the port-path ECO, FF
     - +2.2 ps
     - -10.2 ps

At the tree stage the buffers delayed only the partition pins, and the
feedback hold did not move. The later partition clocks took some 13 ps of
hold at FF from every path into a partition, so the repair after global
routing added 638 hold buffers on the sample, register and capture buses.
Routed and extracted, the top's own tree then came out 5 ps earlier at both
corners on average, while the feedback capture branch at the west edge, ten
buffers deep and apart from the rest, moved by 1 to 2 ps. The port budgets
count from the register nearest the mean, which became a feedback capture
register, and the feedback inputs, whose buffers the same repair had also
set anew (4.6 ps less delay on the worst), lost 7.8 ps of hold against the
mean before the ECO began. The ECO's repair found no room in the rows at the
west edge for more hold cells, and its threshold and drive steps recovered
only 1.7 ps.

3. Attempt 8: the tree balanced on the partitions' mean insertion
=================================================================

The partition's clock table gives the registers' mean arrival behind the
clock pin at each corner (157.8 ps at SS and 95.0 ps at FF, on OpenROAD's
extraction; 160.4 and 96.3 ps on the router's). With
``TOP_PARTITION_BALANCE=mean`` the top's tree stage builds a first tree,
sets on each partition pin the latency that puts its registers' mean at the
top's mean arrival (+8.7 to +19.7 ps at SS), and builds the tree again with
that latency as skew (``flow/grade2/dpd_top/cts_partitions.tcl``). The
partitions' registers then sat 533.2 to 541.1 ps against the top's 537.9 ps
at the tree stage. The top's tree, however, came out some 20 ps longer at
SS (mean 515.0 to 537.9 ps at the tree stage) and 17 ps longer at FF, and
the partitions kept their lead at FF, where the top's long wires scale less
than the partitions' cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat clock table (router extraction, estimate)
     - Attempt 6
     - Attempt 8
   * - Top registers, SS: mean, spread
     - 508.7 ps, 87.1 ps
     - 514.6 ps, 87.7 ps
   * - Partition registers, SS: mean, spread
     - 492.8 ps, 102.0 ps
     - 512.1 ps, 96.5 ps
   * - Top registers, FF: mean, spread
     - 337.9 ps, 58.2 ps
     - 354.9 ps, 62.7 ps
   * - Partition registers, FF: mean, spread
     - 327.4 ps, 77.3 ps
     - 344.3 ps, 65.4 ps
   * - Partitions' lead, SS / FF
     - 16.0 / 10.5 ps
     - 2.4 / 10.6 ps
   * - Flat worst hold, FF
     - -6.8 ps
     - -17.1 ps (``fb_valid``)
   * - Top alone after the ECO, feedback setup / hold
     - +1.6 / +2.2 ps
     - +1.6 / -9.6 ps

The longer tree narrowed the feedback inputs' window at the top alone, and
the ECO's repair again found no room for hold cells at the west edge. The
option stays in the flow, off.

4. Attempt 9: larger tree drivers and clock wires from M5 up
============================================================

Attempt 6's flow with BUFx24 and BUFx16f SLVT drivers added to the tree's
cells and clock wires from M5 to M7 (attempt 8 off) shortened the top's
tree at the tree stage (latency 291.8 to 480.0 ps against 337.0 to
531.3 ps). After routing and the port-path ECO the feedback inputs missed
hold by 11.7 ps at FF at the top alone, with the ECO again out of room at
the west edge. It was not taken further.

5. Closing clock with the ECO of release 1.2
============================================

``make GRADE=2 closing-clock CLOSING_PERIOD=P`` runs the port-path ECO on
attempt 6's routed top at another period (setup uncertainty 3% of it,
one-period crossing bounds at it), extracts the result as sign-off does,
and reads the flat timing at SS and FF. The flat hold did not move with the
period, because the ECO's only means on these paths, a slower threshold or
a smaller drive of a buffer already there, were spent at every period, and
no hold cell fitted at the west edge:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Period
     - Top alone, feedback setup / hold
     - Flat setup, SS
     - Flat hold, FF
   * - 693.0 ps
     - +1.5 / +2.2 ps
     - +14.5 ps
     - -7.13 ps (``fb_data[33]``)
   * - 705.0 ps
     - +2.6 / +2.2 ps
     - +16.6 ps
     - -7.09 ps
   * - 720.0 ps
     - +15.2 / +2.2 ps
     - +29.2 ps
     - -7.19 ps

The flat hold depends on where the partitions sit against the top, not on
the period.

6. Attempt 10: partition clock pins levelled on the routed top
==============================================================

The port-path ECO now mends the partition clock pins first, in a pass of
its own on the routed top, where nothing else moves
(``flow/grade2/dpd_top/eco_ports.tcl``, step ``partitions``). For each
partition it reads the lead of the registers' mean on the top's mean at SS
and FF (pin arrival plus the mean insertion of the clock table), puts a
buffer at the pin, measures each of nine cells there (BUFx2 to BUFx4 in
SLVT, LVT and RVT), and keeps, over all four partitions, the set whose
leads summed over both corners come nearest the target, each partition's
inputs keeping 2 ps of hold. The pass is placed, routed and extracted, and
the port pass runs on the result as before.

The flat mean moves with the partitions' lead, which the feedback inputs'
setup gains at SS and their hold loses at FF, so the sum of the two leads
is what the choice aims at. The ECO session read that sum some 4 ps smaller
than the flat timing does (2.4 ps at FF and 0.8 ps at SS in the first
level run, from the two timers' clock-wire delays), so the target is
-3.0 ps in the session's terms, which puts the flat sum near 0.

.. code-block:: text

   ECO: u_ch0/dsp_clk behind BUFx4_ASAP7_75t_R, registers led the top's mean by 28.2 ps (SS) and 22.1 ps (FF), 33.4 and 17.6 ps later now, 25.9 ps of hold into it
   ECO: u_ch1/dsp_clk behind BUFx3_ASAP7_75t_SL, registers led the top's mean by 10.7 ps (SS) and 7.1 ps (FF), 15.8 and 9.5 ps later now, 21.6 ps of hold into it
   ECO: u_ch2/dsp_clk behind BUFx2_ASAP7_75t_SL, registers led the top's mean by 16.2 ps (SS) and 8.3 ps (FF), 18.6 and 10.9 ps later now, 14.6 ps of hold into it
   ECO: u_ch3/dsp_clk left as it is, registers led the top's mean by 5.0 ps (SS) and -3.4 ps (FF), 0.0 and 0.0 ps later now, 10.7 ps of hold into it
   ECO: partitions' mean lead summed over SS and FF -2.9 ps (target -3.0 ps)
   inputs     slow  setup WNS     1.6 TNS       0.0   hold WNS    16.3 TNS      0.0
   inputs     fast  setup WNS    95.6 TNS       0.0   hold WNS     1.4 TNS      0.0

Flat timing of the result, func mode, on OpenROAD's extraction of the top
and the partition's sign-off parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat clock table
     - Attempt 6 (release 1.2)
     - Attempt 10
   * - Top registers, SS: mean, spread
     - 525.3 ps, 87.1 ps
     - 525.3 ps, 87.0 ps
   * - Partition registers, SS: mean, spread
     - 509.0 ps, 104.5 ps
     - 526.2 ps, 95.5 ps
   * - Top registers, FF: mean, spread
     - 352.7 ps, 63.6 ps
     - 352.7 ps, 63.6 ps
   * - Partition registers, FF: mean, spread
     - 341.7 ps, 79.7 ps
     - 351.1 ps, 63.0 ps
   * - Partitions' lead, SS / FF
     - 16.3 / 11.0 ps
     - -0.9 / 1.5 ps
   * - Flat worst setup, SS
     - +15.6 ps
     - +0.38 ps (``fb_data[9]``)
   * - Flat worst hold, FF
     - -7.28 ps
     - +0.03 ps (``fb_data[33]``)

The flat timing of both levels met at 678.1 ps here, by a fraction of a
picosecond on the feedback inputs at both corners. Sign-off then failed
the electrical check on one pin (``u_ch2/scan_in[2]``, 402 ps of slew at SS
against 310 ps): the port pass had put a weak hold cell ahead of it. The
port pass now repairs slew and load after its hold repair, and places again
every cell that a repair made wider, routing all of its nets again. With
that, the flat hold on sign-off's own parasitics read -0.45 ps at FF and
the flat setup +0.14 ps at SS: the inputs' window was too narrow for any
place of the partitions.

7. Feedback capture leaves
==========================

The feedback capture registers hang at the end of the tree's longest
branch. Clocked a little earlier they gain hold at FF more than they lose
setup at SS, because their input paths' delay grows some 2.8 times from FF
to SS and the clock's only 1.5 times. The port pass tries six SLVT sizes
on the 16 leaf buffers that clock them and keeps the one that gives the
widest window at the worst input (setup at SS plus 2.8 times hold at FF),
with setup over its margin, before it tunes the inputs' buffers.

.. code-block:: text

   ECO: feedback capture leaves BUFx4_ASAP7_75t_SL: window 15.3 ps, least setup 10.6 ps
   ECO: feedback capture leaves BUFx6f_ASAP7_75t_SL: window 20.4 ps, least setup 0.8 ps
   ECO: feedback capture leaves BUFx8_ASAP7_75t_SL: window 16.6 ps, least setup 5.1 ps
   ECO: feedback capture leaves BUFx10_ASAP7_75t_SL: window 16.2 ps, least setup 3.3 ps
   ECO: feedback capture leaves BUFx12_ASAP7_75t_SL: window 14.0 ps, least setup 5.2 ps
   ECO: feedback capture leaves BUFx12f_ASAP7_75t_SL: window 11.8 ps, least setup 3.3 ps
   ECO: feedback capture leaves BUFx16f_ASAP7_75t_SL: window 7.9 ps, least setup 5.5 ps
   inputs     slow  setup WNS     1.5 TNS       0.0   hold WNS    24.4 TNS      0.0
   inputs     fast  setup WNS    95.9 TNS       0.0   hold WNS     1.9 TNS      0.0

BUFx8 was kept (BUFx6f left too little setup). A target of -4.5 ps for the
partitions' lead, tried in a copy (g2a11), moved one partition 2.9 ps later
at SS and gave -0.50 ps of flat setup at SS, so the target stays -3.0 ps.

8. Sign-off
===========

The grade 2 partition was signed off with the release bars (g2-ch-02,
``signoff run signoff/dpd_channel_grade2.toml --release``, SIGNOFF PASS, its
figures those of g2-ch-01). The top was signed off in a whole run with
``--record`` (g2-top-03, SIGNOFF PASS), and every own check of grade 2 ran
on the same layouts (``make GRADE=2 -k`` with the list of ``make
signoff``) and passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Attempt 6 (release 1.2)
     - g2-top-03
     - Target
   * - Top setup slack, SS
     - +0.9 ps
     - +1.9 ps
     - 0 or more
   * - Top hold slack, worst corner
     - +2.0 ps (FF)
     - +2.0 ps (FF)
     - 0 or more
   * - Flat setup, SS (func and shift)
     - +15.6 ps
     - +1.87 ps (``fb_data[56]``)
     - 0 or more
   * - Flat hold, FF (func and shift)
     - -7.28 ps
     - +0.52 ps (``fb_data[33]``)
     - 0 or more
   * - Partitions' lead on the top's mean, SS / FF (flat)
     - 16.3 / 11.0 ps
     - -1.0 / 1.5 ps
     - 0
   * - Static drop, top (VDD, VSS)
     - 1.108%, 0.899%
     - 1.108%, 0.899% (140.71 mW)
     - 1.6%
   * - Flat drop at 1.25 x (VSS, VDD)
     - 1.63%, 1.59%
     - 1.63%, 1.59% (152.90 mW)
     - 3%
   * - SLVT share, top
     - 30.5%
     - 31.0%
     - 35%
   * - Clock skew, port-register skew
     - 22.5 ps, 8.5 ps
     - 24.3 ps, 10.3 ps
     - port skew 33.9 ps
   * - Cell area, top
     - 3,255.5 um2
     - 3,250.4 um2
     - -

The paths across the partition boundary move with the partitions' clocks.
The flat timing's worst path into and out of each partition is listed
below for release 1.2, attempt 8 (router extraction, estimate) and
g2-top-03. Into a partition the worst setup is a sample input (``smp_*``,
the feedthrough to the lane registers) and the worst hold a sample valid or
scan input. Out of it the worst setup is a DAC code, a capture word to the
correlator (``cap_rdata``) or register read data (``rb_rdata``), and the
worst hold a DAC code or register read data.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst path, u_ch0 / u_ch1 / u_ch2 / u_ch3 (ps)
     - Release 1.2
     - Attempt 8
     - g2-top-03
   * - Into, setup at SS
     - 40.8 / 53.0 / 46.0 / 28.3
     - 45.0 / 32.1 / 48.2 / 54.4
     - 44.1 / 33.3 / 17.2 / 14.3
   * - Into, hold at FF
     - 18.0 / 13.0 / 12.4 / 13.4
     - 19.4 / 10.5 / 10.0 / 9.9
     - 16.3 / 12.5 / 12.2 / 21.3
   * - Out of, setup at SS
     - 45.8 / 55.3 / 43.6 / 60.9
     - 7.6 (cap_rdata) / 71.2 / 66.9 / 6.1 (rb_rdata)
     - 54.6 (cap_rdata) / 59.4 / 52.4 / 76.8
   * - Out of, hold at FF
     - 61.3 / 64.0 / 69.9 / 77.9
     - 45.4 (rb_rdata) / 62.7 / 70.6 / 69.3
     - 57.0 / 64.2 / 76.0 / 69.5

9. Not run, and weaknesses
==========================

Attempt 9 was one try of larger drivers and upper clock layers; a trunk of
its own from the west clock pin was not built. The partitions' lead target
rests on the measured difference between the ECO session's timer and the
flat timing (about 4 ps over both corners), not on a model of it. The
feedback inputs keep under 2 ps in the flat timing, so a change of either
level's clock tree needs the port-path ECO and the flat timing run again.
