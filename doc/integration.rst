.. ---------------------------------------------------------------------------
.. integration.rst   Datasheet for integrating the subsystem into a chip
.. ---------------------------------------------------------------------------

#################################
Sfax-DPD Integration Datasheet
#################################

.. sectnum::
   :depth: 2

========
Outlines
========

The subsystem ``dpd_top`` is a hard macro of 771.12 x 114.48 um in ASAP7. It
holds four copies of the hardened partition ``dpd_channel`` (168.48 x
84.24 um) in a row, a west block of 60.48 um with the register port, the
feedback input and three SRAMs, a south strip of 25.92 um with the
correlator, and north and east margins of 4.32 um. Every partition stands in
R0, unmirrored, so the four copies share one layout, one abstract and one
set of timing views. Lengths in this datasheet are in um from the lower left
corner of the level named, and times are in ps.

The origins of the placed macros are listed below. A partition origin lies
on a multiple of 8.64 um in y and of 0.432 um in x, which puts the
partition's reserved M6 tracks on the top's M6 grid.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_ch0``
     - ``dpd_channel``
     - 60.480, 25.920
     - R0
   * - ``u_ch1``
     - ``dpd_channel``
     - 239.760, 25.920
     - R0
   * - ``u_ch2``
     - ``dpd_channel``
     - 419.040, 25.920
     - R0
   * - ``u_ch3``
     - ``dpd_channel``
     - 598.320, 25.920
     - R0
   * - ``u_fb_capture/u_sram0/u_macro``
     - ``fakeram_256x64``
     - 41.904, 28.080
     - R0
   * - ``u_fb_capture/u_sram1/u_macro``
     - ``fakeram_256x64``
     - 41.904, 71.280
     - R0
   * - ``u_results/u_sram/u_macro``
     - ``fakeram7_128x64``
     - 41.904, 2.160
     - R0
   * - ``u_coef_bank/u_sram/u_macro`` (a)
     - ``fakeram7_64x256``
     - 0.000, 19.440
     - MY
   * - ``u_capture/u_sram/u_macro`` (a)
     - ``fakeram_256x128``
     - 151.760, 0.000
     - R0

(a) Inside each partition, from the partition's origin.

The keep-outs of both levels are listed below. The chip needs none beyond
the subsystem's outline, because its abstract closes M1 to M8 over the whole
die and opens M9 only under the bump pads.

.. list-table::
   :header-rows: 1

   * - Level
     - Keep-out
     - Size
   * - Partition
     - SRAM, pin side
     - 2.16 um, no cells
   * - Partition
     - SRAM, other sides
     - 1.08 um, no cells
   * - Partition
     - Outermost row at the south and north edges, one site at the west and
       east edges
     - no rails or cells
   * - Top
     - Halo around each partition and SRAM
     - 1.08 um in x, 0.54 um in y, no cells
   * - Top
     - Channels between the partitions
     - 10.80 um wide from the partitions' south edge to the die's north
       edge, wires only
   * - Top
     - North margin east of the west block
     - soft, DAC port buffers only

=====
Pins
=====

Subsystem
---------

The subsystem's signal pins stand on three edges. Each ``smp_*`` pin is on
the south edge straight under the partition pin that it feeds, and each
``dac_*`` pin on the north edge straight over the pin that drives it, on
the same layer, so both cross their strip as one straight wire. The scan
pins of the partitions' chains stand under their partition pins as well.
The register port, feedback, clocks, resets, scan controls and the top's
own chains are on the west edge on M4. The buses of the subsystem are listed
below, the ``smp_*`` and ``dac_*`` buses by channel. The full order is in
the pin list ``dpd_top_pins.csv``, which is generated with this table.

.. include:: dpd_top_buses.rst

Partition
---------

The partition's signal pins are all on M5, on the south and north edges, at
least three free M5 tracks apart and never within 0.1 um of an M5 supply
strap. Where a bus crosses a strap, one pitch grows by 0.528 um. The
samples of lane 3 stand at 0.144 um, because the 139 pins of the capture
port next to the capture SRAM took most of that lane's edge. The buses are
listed below by lane. The full order is in ``dpd_channel_pins.csv``.

.. include:: dpd_channel_buses.rst

=======================
Routing over partitions
=======================

Inside a partition, M6 runs east to west at a pitch of 0.064 um from an
offset of 0.016 um, and every third track (y = 0.016 + k x 0.192 um, 439
tracks) is blocked to the partition's own router and left to the top. The
two tracks between reserved ones carry the partition's M6 supply lines at
5.76 um intervals (section `Power grid`_). The abstract closes M1 to M5 over
the whole partition, and M6 in bands 0.048 um clear of each reserved track,
except where a supply pad stands.

The top may route over a partition on the layers listed below.

=====  ==========  ==================================================
Layer  Direction   Use by the top over a partition
=====  ==========  ==================================================
M6     horizontal  signal wires of minimum width on the reserved
                   tracks, with vias to M7 only
M7     vertical    signal wires between the M7 supply straps, which
                   stand over the partition's M5 straps (5.184 um pitch)
M8     horizontal  supply only
M9     vertical    supply only, bump landing
=====  ==========  ==================================================

The top's present layout barely uses these layers, because the sample and
DAC wires reach the partitions from the south strip and the north margin,
and the register buses come through the channels. Counted in the top's final
DEF, its use is as follows.

.. include:: power_grid_tables.rst
   :start-after: .. reservation
   :end-before: .. bumps

==========
Power grid
==========

Both levels use one supply pair, VDD and VSS, at 0.7 V nominal. The
subsystem is fed by an area array of bumps on M9. The current flows down M9
and M8 to M7 straps, which over every partition lie directly over the
partition's M5 straps of the same net. At each crossing with a partition M6
supply line, a via stack runs from M7 through V6 onto the line and through
two V5 cuts into the M5 strap, so the current does not run along the thin
M6 lines. From M5, single-cut stacks reach the M2 rails, and V1 arrays
along every row join them to the M1 rails.

Supply pins
-----------

The partition's supply pins are its M6 lines, 0.032 um wide, 15 of each net
across the whole width (VDD from y = 2.960 um, VSS from 3.024 um, both at a
pitch of 5.760 um). In the abstract each line is reduced to one pad of
0.120 x 0.032 um over every M5 strap of its net (478 VDD and 481 VSS pads),
and the rest of the line is obstruction, so the top's drop analysis feeds
the partition where the via stacks stand. The subsystem's supply pins are
the M9 straps under each bump's 14 um pad, one pin a bump of five strap
pieces (240 pieces under 48 bumps), in its DEF and in its abstract alike.
The subsystem has no other supply pin.

Straps, rails and vias
----------------------

The tables below are generated from the final DEFs of both levels and from
the top's bump script.

.. include:: power_grid_tables.rst
   :end-before: .. reservation

Bumps
-----

.. include:: power_grid_tables.rst
   :start-after: .. bumps

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the peak workload power, analysed
flat, and it is shared as 1.0% for the partition and 2.0% for the top,
which at the workload's own power is 0.8% and 1.6%. The worst drop of
each analysis is listed below with its load and the run that gave it.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Load
     - VDD
     - VSS
     - Limit
     - Run
   * - Partition alone, fed at its M6 pins
     - workload, 23.67 mW, SRAMs from Liberty
     - 0.503% (3.52 mV)
     - 0.513% (3.59 mV)
     - 0.8%
     - ch-signoff-04, again in eco1-01 (23.72 mW)
   * - Top, partitions as abstracts, fed at the bumps
     - workload, 113.19 mW, each partition 24 mW at its pads, SRAMs from
       Liberty
     - 0.92% (6.44 mV)
     - 0.66% (4.64 mV)
     - 1.6%
     - top-pins-01, again in eco1-01
   * - Flat, partitions merged into the top
     - 1.25 x workload, 128.50 mW, SRAMs at 1.25 x 3 or 1.5 mW
     - 1.37% (9.59 mV)
     - 1.40% (9.80 mV)
     - 3.0%
     - eco1-01

The worst point of the partition and of the flat analysis is a clock buffer
beside the coefficient SRAM (``memory_clock1382``). The partition and top figures take the SRAM
power from the SRAMs' typical-only Liberty, and the top figure also rests on
the partitions' abstracts and their rounded workload power, so all three
are estimates. Package and bump resistance are not included.

======
Clocks
======

The subsystem has two clock inputs on the west edge, ``dsp_clk`` (813.8 ps,
1.2288 GHz) and ``cfg_clk`` (8 ns), asynchronous to each other. Only
``dsp_clk`` enters the partitions, at each partition's ``dsp_clk`` pin on the
south edge (M5, x = 91.836 um). No clock is generated or divided inside.

The partition's clock insertion delay, from its ``dsp_clk`` pin to its
registers' clock pins, is given below from its timing views (the minimum and
maximum clock tree path), at two input transitions.

.. include:: dpd_channel_clock.rst

The partition's sign-off measured the mean register arrival at 158.5 ps at
SS, 116.9 ps at TT and 93.1 ps at FF, with 11.8 ps of skew (eco1-01).
The top's tree builder reads the same minimum and maximum clock tree paths
from the partition's timing views and starts each partition's branch earlier
by that much, so that the partition's registers and the top's own are clocked
together. In the built subsystem the top's registers are clocked at a mean
of 592 ps at SS and the partitions' at 579 ps, with 101 ps between the
earliest and the latest clock pin of all levels, SRAM clock pins included,
as the flat timing reads them with the early and late derates (eco1-01).
The sign-off command reads 16.4 ps of clock skew at the top, and its port
registers lie within 7.9 ps of their mean arrival at SS, against a window
of 40.7 ps. ``cfg_clk`` reaches the register port at a mean of 140.5 ps at
SS.

The port budgets of section `Port budgets`_ count from the mean register
arrival, which lies 592.1 ps after the edge at the ``dsp_clk`` pin at SS,
446.5 ps at TT and 362.3 ps at FF (top-pins-01, release 1.1). The chip's own timing of
these ports must therefore add the subsystem's insertion delay, which the
subsystem's timing views carry as their clock tree paths.

============
Port budgets
============

Every budget counts from the clock edge at the mean arrival of the level's
registers, which the constraints name as a reference register. An input
budget is the time after that edge at which the input settles, and an
output budget the time the receiver needs before the next edge. All minimum
delays are 0. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded
with 10 fF at both levels. The budgets are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Mode
     - Input
     - Output
   * - top
     - ``smp_*``
     - dsp_clk
     - both
     - 325 ps
     -
   * - top
     - ``dac_*``
     - dsp_clk
     - both
     -
     - 405 ps
   * - top
     - ``fb_*``
     - dsp_clk
     - both
     - 440 ps
     -
   * - top
     - ``reg_*``
     - cfg_clk
     - both
     - 3.6 ns
     - 3.6 ns
   * - top
     - ``scan_*`` of chains 0 to 18, ``scan_en``, ``scan_mode``
     - dsp_clk
     - func / shift
     - 100 ps / 3.0 ns
     - 100 ps / 3.0 ns
   * - top
     - ``scan_in[19]``, ``scan_out[19]``
     - cfg_clk
     - func / shift
     - 100 ps / 3.0 ns
     - 100 ps / 3.0 ns
   * - partition
     - ``smp_*``
     - dsp_clk
     - both
     - 415 ps
     -
   * - partition
     - ``dac_*``
     - dsp_clk
     - both
     -
     - 495 ps
   * - partition
     - ``rb_*``, ``cf_switch``, ``cap_*``, ``rst_n``
     - dsp_clk
     - both
     - 447.6 ps
     - 447.6 ps
   * - partition
     - ``scan_*``
     - dsp_clk
     - func / shift
     - 447.6 ps / 5.5 ns
     - 447.6 ps / 5.5 ns

The partition budgets are the top's plus 90 ps for the top's buffers and
wire on ``smp_*`` and ``dac_*``, and 55% of the period on the buses between
the top and the partition. The reset pins ``dsp_rst_n`` and ``cfg_rst_n``
have no budget. Their wire is bounded to one ``dsp_clk`` period without
clock latency, and their hold check is dropped, because each enters a
two-flop synchronizer.

======
Resets
======

Each clock domain has its own active-low reset, asynchronous at the pin and
synchronized inside, so both assertion and release are timed. The ASAP7 scan
flops have no asynchronous reset, so both clocks must run during a reset.
The minimum lengths are listed below. Their derivation is in the Design
Specification, section Resets.

================  =====================================================
Reset             Minimum
================  =====================================================
``dsp_rst_n``     40 ``dsp_clk`` cycles low (32.6 ns)
``cfg_rst_n``     4 ``cfg_clk`` cycles low (32 ns)
both              each at its minimum, overlapping for 6 ``cfg_clk``
                  cycles (48 ns)
================  =====================================================

What each reset clears is listed below. Every reset keeps the SRAM contents.

.. list-table::
   :header-rows: 1

   * - State
     - ``dsp_rst_n`` alone
     - ``cfg_rst_n`` alone
     - both
   * - Datapath, coefficients (to the identity set), capture, correlator,
       BIST, top registers
     - cleared
     - kept
     - cleared
   * - STATUS.DSP_RESET_SEEN
     - set
     - kept
     - set
   * - ``reg_ack``, ``reg_rdata``
     - kept
     - cleared
     - cleared
   * - Register port request and handshake (request pin register,
       acknowledge arm flag, dsp-side handshake)
     - kept
     - kept
     - cleared

A dsp reset reaches all four partitions in the same cycle. The first sample
accepted after it is that of port cycle r + 4, where r is the first cycle in
which ``dsp_rst_n`` is sampled high, and ``dac_valid`` is low up to cycle
r + 15. A cfg reset alone only delays an acknowledge, and an access in
flight completes once.

====
Scan
====

The subsystem is full scan with 20 chains. Chain 4c + k runs through
partition ``u_ch<c>`` from its ``scan_in[k]`` to its ``scan_out[k]``, chains
16 to 18 through the top's own ``dsp_clk`` registers and chain 19 through
its ``cfg_clk`` registers, so no chain mixes clocks. Shift needs
``scan_en`` and ``scan_mode`` at 1, which opens every clock gate, and both
clocks at 10 ns. The SRAMs are on no chain. The chains are listed below, as
traced on the final netlists. Where the data at ``scan_out`` is inverted,
the tester expects the complement of the pattern shifted in.

.. include:: dpd_top_scan.rst

===========
Memory BIST
===========

Each of the eleven SRAMs has a March C- engine. The two engines of a
partition start together from the channel's BIST register, and the three
top engines from BIST_CTRL. An engine makes ten accesses a word, so a
256-word SRAM takes about 2,560 ``dsp_clk`` cycles and a 64-word SRAM about
640. A passing BIST leaves its SRAMs all zeros. The start and result
registers are listed below. The fields are given in the Interface
Specification, section Register map.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Content
   * - BIST_CTRL
     - 0x0018
     - W
     - [0] = 1 starts the three top engines
   * - BIST_STATUS
     - 0x001C
     - R
     - [0] busy, [1] done, [2] feedback SRAM 0 fail, [3] feedback SRAM 1
       fail, [4] results SRAM fail
   * - STATUS
     - 0x0004
     - R
     - [6] BIST_BUSY, the top engines run
   * - Channel BIST
     - 0x1000(c+1) + 0x2C
     - W, R
     - write [0] = 1 starts both engines of channel c. Read [0] busy,
       [1] done, [2] coefficient SRAM fail, [3] capture SRAM fail
   * - Channel STATUS
     - 0x1000(c+1) + 0x28
     - R
     - [4] BIST_BUSY, [3] CAP_BUSY

A BIST start is refused with CMD_REFUSED while a correlation runs, the top's
start also while the top BIST runs, and a channel's start in the channel
while its capture runs. A channel start is ignored while that channel's BIST
runs. A start clears done and the fail bits, and done is set when the last
engine ends.

===============
Hand-off views
===============

The hand-off is that of release 1.1: the partition after ECO 1 and the
top's own layout, unchanged from 1.0, with the ECO partition merged into its
GDS. ``make handoff`` builds both levels of 1.0, the partition first, applies
the ECO, and writes the views below into ``build/handoff``, one folder a
level. ``make handoff-views`` writes them from the views as they stand
without starting a layout stage. A ``MANIFEST`` lists every file with
its SHA-256 digest and the digests of the DEF, GDS and SPEF of both levels
that the files came from, which the sign-off reports also name.

Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The
kit's extraction rules hold one model, so each level has one SPEF
(``nominal``), which every timing corner reads. The views are listed below
with the make target that writes them, the layout they come from and the
sign-off run that judged that layout. Views marked as estimates rest on the
SRAMs' typical-only timing, which stands in at SS and FF.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - Corner
     - Made from, judged by
     - Estimate
   * - Subsystem GDS, the four partitions merged
     - ``dpd_top/dpd_top.gds``
     - ``make LEVEL=dpd_top final views``, copied by ``handoff-views``
     -
     - top layout of top-pins-01 with the ECO partition, release-1.1
     - no
   * - Partition GDS
     - ``dpd_channel/dpd_channel.gds``
     - ``make LEVEL=dpd_channel channel-gds``
     -
     - ECO partition layout (eco1-01), release-1.1
     - no
   * - Top netlist, without and with supply pins
     - ``dpd_top/dpd_top.v``, ``dpd_top.pg.v``
     - ``handoff-views``
     -
     - final DEF of the top (top-pins-01), release-1.1
     - no
   * - Partition netlist, without and with supply pins
     - ``dpd_channel/dpd_channel.v``, ``dpd_channel.pg.v``
     - ``handoff-views``
     -
     - final DEF of the ECO partition, release-1.1
     - no
   * - Partition LEF, supply pads and M6 reservation
     - ``dpd_channel/dpd_channel.lef``
     - ``make LEVEL=dpd_channel channel-lef``
     -
     - read by release-1.1 at the top
     - no
   * - Top LEF, M9 bump landing as supply pins
     - ``dpd_top/dpd_top.lef``
     - ``handoff-views``
     -
     - final DEF of the top (top-pins-01), no sign-off run reads it
     - no
   * - Partition Liberty
     - ``dpd_channel/dpd_channel_{slow,typical,fast}.lib``
     - ``make LEVEL=dpd_channel channel-libs``
     - SS, TT, FF
     - final ECO database and the flow's SPEF, read by release-1.1 at the top
     - yes
   * - Top Liberty
     - ``dpd_top/dpd_top_{slow,typical,fast}.lib``
     - ``handoff-views``
     - SS, TT, FF
     - final DEF of the top and its hand-off SPEF, no sign-off run reads it
     - yes
   * - Partition SPEF
     - ``dpd_channel/dpd_channel_nominal.spef``
     - ``handoff-views``
     - nominal RC
     - final DEF of the ECO partition, the same parasitics as release-1.1
     - no
   * - Top SPEF, partitions as macros
     - ``dpd_top/dpd_top_nominal.spef``
     - ``handoff-views``
     - nominal RC
     - final DEF of the top, the same parasitics as release-1.1
     - no
   * - SDC, modes func and shift
     - ``<level>/<level>.{func,shift}.sdc``
     - ``handoff-views``
     - all
     - ``constraints/`` applied to the final netlist and SPEF
     - no

The SPEF files are extracted in OpenROAD, as in the sign-off runs, and they
match the sign-off parasitics net by net. The router's own extraction, from
which the flow's SPEF and the partition's Liberty come, gives 7% (top) to
11% (partition) more wire capacitance. The SDC files are the constraints of
``constraints/`` as the standalone timer applies them to the final netlist
and SPEF, with the reference register of each budget written out, so they
need none of the procedures that chose it. Read with the hand-off netlists
and SPEF, they give the sign-off slacks again within 0.3 ps. The time unit
is the ps of the cell libraries. The top's timing views leave out the path
exceptions given with ``-to``, the one-period bounds between the two clocks,
so they can be tighter than the top's own timing. The top's SPEF and
Liberty treat each partition as a macro, so a flat analysis reads the
partition's netlist and SPEF under each ``u_ch<c>``.

Figures that rest on abstracts or on the SRAMs' typical-only views are
listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - Top setup and hold slack (+36.3 ps, +12.4 ps), port-register skew
     - the partition's timing views and abstract, and the SRAMs'
       typical-only views with a 10% derate
   * - Partition setup and hold slack (+16.0 ps, +11.9 ps)
     - the SRAMs' typical-only views with a 10% derate
   * - Flat setup and hold slack (+16.0 ps, +7.6 ps, eco1-01)
     - the SRAMs' typical-only views
   * - Static drop of the partition and the top
     - SRAM power from typical-only Liberty, and for the top the
       partitions' abstracts and rounded workload power
   * - Liberty of both levels at SS and FF
     - the SRAMs' typical-only views
   * - Clock insertion delays of section `Clocks`_
     - the timing views of the level named

==============
Speed grade 2
==============

Speed grade 2 runs ``dsp_clk`` at 678.1 ps (1.47456 GHz) for a DAC that
interleaves four sub-DACs at 5.89824 GS/s. It has the function of release
1.1, the outlines, pins, pin order and bump map of grade 1, and the same
supply grid, so the sections above hold for it except where this section
gives other figures. Its views come from ``make GRADE=2 handoff-views`` into
``build/grade2/handoff``, with the same file names as grade 1. The figures
below are from the grade 2 sign-off runs g2-ch-02 and g2-top-03 and the
own checks on the same layouts.

Clock
-----

The partition's clock insertion delay, from its timing views, and its
registers' mean clock arrival, from its clock table, are listed below.

.. include:: dpd_channel_clock_grade2.rst

The top's tree is built of SLVT buffers in grade 2. Its tree stage starts
each partition's branch early by the view's longest clock path, which would
leave the partitions' registers 11 to 16 ps ahead of the top's own. The
port-path ECO therefore puts a buffer at three of the four partition clock
pins (``u_ch0`` BUFx4_ASAP7_75t_R, ``u_ch1`` BUFx3_ASAP7_75t_SL, ``u_ch2``
BUFx2_ASAP7_75t_SL, ``u_ch3`` none), chosen on the partitions' mean arrival,
so that the partitions' registers sit at a mean of 526.2 ps at SS and
351.1 ps at FF against the top's 525.3 ps and 352.7 ps. A subsystem that
places the partition itself should likewise balance its clock pin on the
mean arrival above, not on the longest path of the view. The top has 24.3 ps
of clock skew and 10.3 ps of port-register skew against a window of 33.9 ps
(5% of the period). The leaf buffers of the feedback capture registers are
BUFx8_ASAP7_75t_SL, one size above the tree's, which clocks those registers
a little earlier and widens the feedback inputs' window.

Port timing
-----------

The top's port budgets are those of grade 1, since the upconverter, the DAC
and the observation receiver keep their timing. The partition's budgets on
the buses to the top follow the period. Both are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input
     - Output
   * - top
     - ``smp_*``, ``dac_*``, ``fb_*``, ``reg_*``, ``scan_*``
     - as grade 1
     - as grade 1
   * - partition
     - ``smp_*``, ``dac_*``
     - 415 ps
     - 495 ps
   * - partition
     - ``rb_*``, ``cf_switch``, ``cap_*``, ``rst_n``, ``scan_*`` (func)
     - 373.0 ps
     - 373.0 ps

The reset pins and the crossings between the two clocks are bounded to one
``dsp_clk`` period, 678.1 ps.

Power and IR drop
-----------------

The workload runs at 678.1 ps. Each analysis is listed below with its load.
The partition and top figures rest on the SRAMs' typical-only Liberty, and
the top's also on the partitions' abstracts and their rounded power, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Load
     - VDD
     - VSS
     - Limit
   * - Partition alone, fed at its M6 pins
     - workload, 29.54 mW
     - 0.595%
     - 0.610%
     - 0.8%
   * - Top, partitions as abstracts, fed at the bumps
     - workload, 140.71 mW, each partition 30 mW at its pads
     - 1.108%
     - 0.899%
     - 1.6%
   * - Flat, partitions merged into the top
     - 1.25 x workload, 152.90 mW, SRAMs at 1.25 x 3 or 1.5 mW
     - 1.59%
     - 1.63%
     - 3.0%

Margins of grade 2
------------------

Grade 2 is signed off at both levels. The feedback inputs (``fb_*``) meet
their 440 ps budget at 678.1 ps with the least margin of any port: +1.9 ps
of setup at SS and +2.0 ps of hold at FF at the top alone, and +1.87 ps and
+0.52 ps in the flat timing of both levels. Their window stays open only
while the partitions' registers sit within about a picosecond of the top's
mean arrival, which the partition clock buffers above set. A change of the
partition's clock tree needs the top's port-path ECO run again.

=========================
Grade 1, revision B
=========================

Revision B is a new implementation of grade 1 at 813.8 ps: the function of
release 1.1 with clock gates on idle register groups, its hold repaired
after routing, and spare cells for metal-only changes. Its outlines, pins,
pin order, bump map, supply grid, port budgets and resets are those of
grade 1, so the sections above hold for it except where this section gives
other figures. Its views come from ``make GRADE=revb handoff-views`` into
``build/revb/handoff``, with the same file names and grade 1's constraints. From release
1.4 on, revision B is grade 1's hand-off; the views of 1.0 with ECO 1 stay
signed off for a chip that has already taken them in.

Clock
-----

The partition's clock insertion delay, from its timing views, and its
registers' mean clock arrival, from its clock table, are listed below. The
top's tree is balanced to the mean arrival, as in grade 1.

.. include:: dpd_channel_clock_revb.rst

Revision B adds sixteen clock gates to each partition (the eight
coefficient staging words, the shadow row, the four working coefficient
groups, the read registers of both BIST engines and the capture read
register) and five to the top (the three BIST read registers and the read
registers of the feedback capture and the results), beside grade 1's own.
They pass the clock only while their registers load. Each has its test
enable on ``scan_en`` or ``scan_mode``, so every chain shifts through them.

Spare cells
-----------

Each level holds groups of ten spare cells for metal-only changes: NAND2x1,
NOR2x1, INVx1, BUFx2, AO22x1 (a two-input multiplexer with the group's
inverter on its select), XOR2x1, AOI21x1, OAI21x1, a DFFHQNx1 flop on ``dsp_clk``
and the TIELOx1 that ties the group's inputs low (net ``spare_gNN_low``).
Cells are named ``spare_gNN_<kind>``; no output is read. Every point of
each core lies within 30 um of a complete group. The groups' positions, as
the mean centre of each group's cells from the level's origin, are listed
below.

Partition:

.. include:: dpd_channel_spares_revb.rst

Top, outside the partitions:

.. include:: dpd_top_spares_revb.rst

=========================
Grade 1, ECO 2
=========================

From release 1.5, grade 1's hand-off is revision B with ECO 2, a metal-only
change that adds the channel register DAC_FORMAT (Interface Specification,
section DAC code format). With OFFSET set, a channel's four DAC codes are in
offset binary. The codes' timing at the pins, ``dac_valid``, the ports, the
pin order, the outlines, the bump map, the supply grid and the partition's
abstract are those of revision B, and the abstract is the same file. Its
views come from ``make eco2-handoff-views`` into ``build/eco2/handoff``,
with the same file names and grade 1's constraints. Grade 2 and release 1.0
with ECO 1 keep the function of release 1.1.

The change joins spare cells of revision B on M1 to M5 in the partition and
on M1 to M7 at the top, so a chip that has taken revision B's base layers
takes ECO 2 by those masks alone. The DAC_FORMAT register is a spare flop
that is on no scan chain. Its input comes from registers on the chains, so
scan shift and capture can change it, and a dsp reset or a DAC_FORMAT write
must follow any scan test. The channel's reset clears it. The spare cells used are marked in the
tables below, with the function that each serves, and the groups they
belong to no longer count as complete. After the change, points in the
partition from x 35.8 to 85.8 um and y 39.5 to 83.5 um, and at the top from
x 50.2 to 130.8 um and y 0.5 to 27.5 um, lie more than 30 um from a complete
group, though the unused cells of the spent groups stay free.

Partition:

.. include:: dpd_channel_spares_eco2.rst

Top, outside the partitions:

.. include:: dpd_top_spares_eco2.rst

=========================
Multi-band derivative
=========================

The multi-band derivative keeps 256 coefficient sets in each channel, in
one ``fakeram7_256x256`` a partition, for a radio unit that hops between
bands. Its function is that of grade 1's hand-off of release 1.5 with a
deeper bank, an 8-bit row field in COMMIT and LOAD and an ID of its own
(Interface Specification, section Multi-band derivative). It is a new layout
of all layers at 813.8 ps. Its ports, port budgets, resets, clocks, modes,
memory BIST, layers and drop limits are grade 1's, so the sections above
hold for it except where this section gives other figures. Its outlines,
pins, grid, bumps, clock tree, scan chains and spare cells are its own.

The tables of this section are generated from the derivative's final views,
its sign-off runs and its flat drop analysis by ``make GRADE=mb
integration-tables``, which takes the run and the commit of the layouts
(``MB_RUN``, ``MB_COMMIT``) and writes both into every table's header. The
static drop table also shows them.

Outlines and macros
-------------------

The subsystem measures 805.68 x 118.80 um and the partition 177.12 x
88.56 um. The top keeps grade 1's plan around the larger partitions, with a
west block of 60.48 um, a south strip of 25.92 um, north and east margins of
4.32 um and channels of 10.80 um between the partitions. Every partition
stands in R0, and its origin lies on the grids of section `Outlines`_. The
origins of the placed macros are listed below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_ch0``
     - ``dpd_channel``
     - 60.480, 25.920
     - R0
   * - ``u_ch1``
     - ``dpd_channel``
     - 248.400, 25.920
     - R0
   * - ``u_ch2``
     - ``dpd_channel``
     - 436.320, 25.920
     - R0
   * - ``u_ch3``
     - ``dpd_channel``
     - 624.240, 25.920
     - R0
   * - ``u_fb_capture/u_sram0/u_macro``
     - ``fakeram_256x64``
     - 41.904, 32.400
     - R0
   * - ``u_fb_capture/u_sram1/u_macro``
     - ``fakeram_256x64``
     - 41.904, 75.600
     - R0
   * - ``u_results/u_sram/u_macro``
     - ``fakeram7_128x64``
     - 41.904, 2.160
     - R0
   * - ``u_coef_bank/u_sram/u_macro`` (a)
     - ``fakeram7_256x256``
     - 0.000, 0.000
     - MY
   * - ``u_capture/u_sram/u_macro`` (a)
     - ``fakeram_256x128``
     - 160.400, 0.000
     - R0

(a) Inside each partition, from the partition's origin.

The keep-outs are grade 1's. The bank and its pin-side keep-out cover the
partition's south edge up to x = 35.41 um, so no partition pin lies west of
it.

Pin order
---------

The pins of both levels are placed afresh on the derivative's outlines by
the rules of section `Pins`_, so their positions are not grade 1's. The
subsystem's buses are listed below, the ``smp_*`` and ``dac_*`` buses by
channel.

.. include:: dpd_top_buses_mb.rst

The partition's buses are listed below by lane. Its scan and register pins
start at x = 35.964 um, east of the bank's keep-out, and its ``dsp_clk`` pin
stands at x = 96.444 um on the south edge. The full order of each level is
in its pin list, which is generated with these tables and is part of the
hand-off.

.. include:: dpd_channel_buses_mb.rst

Routing over the partitions follows section `Routing over partitions`_,
with the reserved M6 tracks counted from each partition's origin. Counted in
the top's final DEF, the top's use of the layers over the partitions is as
follows.

.. include:: power_grid_tables_mb.rst
   :start-after: .. reservation
   :end-before: .. bumps

Grid, bumps and static drop
---------------------------

The grid follows section `Power grid`_. The partition's M5 straps keep
their pitch over both SRAMs, and the top's M7 straps over each partition
lie over the partition's M5 straps of the same net. The tables below are
generated from the final DEFs of both levels and from the top's bump
script.

.. include:: power_grid_tables_mb.rst
   :end-before: .. reservation

The bump array is laid out again on the derivative's die by grade 1's
rule.

.. include:: power_grid_tables_mb.rst
   :start-after: .. bumps
   :end-before: .. static drop

The drop limits are those of section `Static IR drop`_. The requirements
give no power figure for the 256x256, so the bank counts at 6 mW, the
project's assumption (Design Specification, section SRAM loads for IR
drop). Its Liberty gives it about 3.4 mW, and the partition's sign-off run
adds the rest. The top loads each partition with the partition's own run,
and the flat analysis takes each SRAM at its specified figure. The figures
rest on the SRAMs' typical-only Liberty and on the bank's assumed power, so
they are estimates. Package and bump resistance are not included.

.. include:: power_grid_tables_mb.rst
   :start-after: .. static drop

Clock insertion
---------------

``dsp_clk`` enters each partition at its ``dsp_clk`` pin. The partition's
clock insertion delay, from its timing views, and its registers' mean clock
arrival, from its clock table, are listed below. The top's tree builder
reads the minimum and maximum clock tree paths from these views and starts
each partition's branch earlier by that much, as in grade 1.

.. include:: dpd_channel_clock_mb.rst

Scan chains
-----------

The derivative has grade 1's twenty chains on the same pins. The
DAC_FORMAT register is synthesized with the rest of the channel and stands
on a chain, so scan shift and capture change it, and a dsp reset or a
DAC_FORMAT write must follow any scan test. The chains are listed below, as
traced on the final netlists.

.. include:: dpd_top_scan_mb.rst

Spare groups
------------

Each level holds revision B's groups of ten spare cells, named and tied as
section `Spare cells`_ gives. The groups' positions, as the mean centre of
each group's cells from the level's origin, are listed below.

Partition:

.. include:: dpd_channel_spares_mb.rst

Top, outside the partitions:

.. include:: dpd_top_spares_mb.rst

Hand-off of the derivative
--------------------------

``make GRADE=mb handoff-views`` writes the derivative's views into
``build/mb/handoff`` from the views of both levels after their hold ECO, the
files that the derivative's sign-off runs judge, without starting a layout
stage. ``make GRADE=mb handoff`` builds both levels and their hold ECO
first, and ``make signoff`` writes the derivative's views after both
queues, with those of the other parts. The files and their ``MANIFEST``
are those of section `Hand-off views`_, with the differences listed below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Derivative
   * - Partition SDC, modes func and shift
     - ``dpd_channel/dpd_channel.{func,shift}.sdc``
     - from the derivative's own partition constraints, which its
       partition sign-off reads
   * - Top SDC, modes func and shift
     - ``dpd_top/dpd_top.{func,shift}.sdc``
     - from grade 1's top constraints, as for revision B
   * - Top LEF and Liberty
     - ``dpd_top/dpd_top.lef``, ``dpd_top_{slow,typical,fast}.lib``
     - written with the derivative's partition views
   * - Pin order of each level
     - ``dpd_channel/dpd_channel_pins.csv``, ``dpd_top/dpd_top_pins.csv``
     - added, since the pins are not grade 1's

The pin lists of the hand-off are read from the same DEFs as the tables of
this section.
