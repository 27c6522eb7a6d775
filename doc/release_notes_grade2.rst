.. ---------------------------------------------------------------------------
.. release_notes_grade2.rst   Release notes of speed grade 2 at 678.1 ps
.. ---------------------------------------------------------------------------

###################################
Sfax-DPD Release Notes, Grade 2
###################################

.. sectnum::
   :depth: 2

========
Overview
========

Speed grade 2 runs ``dsp_clk`` at 1.47456 GHz (678.1 ps) for a 5.89824 GS/s
DAC. These notes give its figures, the runs and commits they come from, and
the items closed and still open. A run is named as in ``runs/runs.csv``,
and ``runs/NAME`` is its record where there is one. The releases, with
their commits and the runs that signed them off, are listed in the README's
release table.

Grade 2 came with release 1.2 (commit ``b4c8465``), which built both levels
and gave SIGNOFF OPEN at both; its flat timing failed (runs/release-1.2). Both speed grades are signed off at both levels since
release 1.3. Grade 2 (1.47456 GHz) gives SIGNOFF PASS with the release bars
at ``dpd_channel_grade2`` and ``dpd_top_grade2``, and every check of the
project's own passes on its layouts, the flat timing of both levels
included (runs g2-ch-02 and g2-top-03, section `Figures`_). The testbench
now schedules its capture drops from CMD_STAMP, so it applies the same
stimulus at any ``dsp_clk`` period (runs/tb-01), and the top's port-path
ECO levels the partitions' registers with the top's (runs/g2-top-02).
Release 1.3 (commit ``10a12b1``) signs off both grades from a clean
checkout in one run (runs/release-1.3). Releases 1.4 (commit ``2dbb21e``)
and 1.5 (commit ``e3457cb``) sign it off again with the other
configurations and write its hand-off (``make GRADE=2 handoff-views``, in
``build/grade2/handoff``). Grade 2 keeps the function of release 1.1.
Release 1.8 (commit ``b5029f5``, runs/release-1.8) signs off its partition,
its released top and its register port ECO (section `Register port
repair`_) from a clean clone beside the locked limits, with the release
bars and every own check, and writes its hand-off with the ECO's top.

=======
Figures
=======

Grade 2 is the function of release 1.1 at 678.1 ps (1.47456 GHz), a new
implementation of both levels with grade 1's outlines, pins, pin order, bump
map and supply grid (``make GRADE=2 ...``, into ``build/grade2``). Its limits
are grade 1's with the ``dsp_clk`` period and setup uncertainty changed
(``signoff/*_grade2.limits.toml``, Design Specification, section Speed grade
2). The figures below come from the sign-off runs g2-ch-02 (partition, with
the release bars) and g2-top-03 (top, whole run with ``--record``) and the
own checks on the same layouts, built from the files of commit ``926c49b``;
release 1.3 (commit ``10a12b1``, runs/release-1.3) repeated every one of
them with the release bars. The top's timing figures are those of the
register port ECO (runs/regport-02). Release 1.8 (runs/release-1.8)
repeated every figure of the table at every digit.

Grade 2's targets and figures are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Grade 2
     - Measured
     - Run
   * - Setup at SS 0.63 V 100 C with 5% OCV, func and shift
     - slack 0 or more at 678.1 ps, 20.4 ps uncertainty
     - partition +18.0 ps, top +2.0 ps, flat +0.44 ps (register port ECO)
     - g2-ch-02, regport-02, release-1.8
   * - Hold at SS, TT and FF, both modes
     - slack 0 or more
     - partition +10.0 ps, top +1.7 ps, flat +0.25 ps (FF) (register port ECO)
     - g2-ch-02, regport-02, release-1.8
   * - Static IR drop at workload power
     - partition 0.8%, top 1.6%
     - 0.610% (29.54 mW), 1.108% (140.71 mW, partitions at 30 mW)
     - g2-ch-02, g2-top-03
   * - Flat static IR drop at 1.25 x workload, SRAMs 3 / 1.5 mW
     - 3% per rail
     - 1.63% (VSS), 1.59% (VDD), 152.90 mW
     - flat IR
   * - SLVT share
     - 35% of cells or less
     - 12.4% (partition), 31.0% (top)
     - Vt share check
   * - Top clock and port-register skew
     - port skew 33.9 ps (5% of the period)
     - 24.3 ps clock, 10.3 ps port
     - g2-top-03
   * - Latency, throughput, correlation time
     - 12 cycles on all channels, 4 samples per clock, 4,200 clocks
     - 12, 4, 4,102 (workload at 0.6781 ns)
     - g2-ch-02
   * - Outline, pins, pin order
     - those of grade 1
     - same outlines, same partition and top pin tables, same grid (grid
       note column)
     - g2-top-03
   * - Sign-off
     - SIGNOFF PASS of both configurations and every own check
     - SIGNOFF PASS at both levels; floorplan checks, scan shift, reset
       X-check, BIST, Vt share, flat timing and flat IR pass
     - g2-ch-02, g2-top-03

The partition closed at 678.1 ps with grade 1's settings: 68 endpoints in
the lane multiplier and sum stages missed by 41 ps at placement, and the
repair after the clock tree closed them. The top needed a port-path ECO on
its routed database (``flow/grade2/dpd_top/eco_ports.tcl``), run in two
passes. The first puts a buffer at three of the four partition clock pins,
which levels the partitions' registers with the top's (their mean lead fell
from 16.3 to -0.9 ps at SS and from 11.0 to 1.5 ps at FF). The second
times the top on sign-off's extraction, trims the DAC codes' hold buffers,
repairs hold, slew and load, sizes the feedback capture registers' leaf
buffers and tunes the feedback inputs. The feedback inputs keep the least
margin of any port, about 2 ps at the top alone and under 2 ps in the flat
timing (runs/g2-top-01, runs/g2-top-02).

======================
Register port repair
======================

From release 1.7 the register port raises ``reg_ack`` only for the request
at its pin register, once, after a reset of either domain alone (design
review A-6, runs/regport-01). Grade 2 takes the repair as an ECO on its
routed top (runs/regport-02):

- Grade 2's own sources keep the register port and the bench of release
  1.6: ``grade2/reg_port_release13.patch`` takes the acknowledge arm flag
  and its bench tests out of the common sources, so that ``make GRADE=2``
  rebuilds the grade's released databases as they were. Its configurations
  ``signoff/dpd_channel_grade2.toml`` and ``signoff/dpd_top_grade2.toml``
  sign off that design, and the top's final layout equals release 1.7's
  layout before the ECO but for the writer's header line.
- The ECO's RTL and bench changes are ``eco/reg_port_ack_rtl.patch`` and
  ``eco/reg_port_ack_bench.patch``, which make applies to a copy of the
  grade's sources (``build/grade2/dpd_top_port/src``). That RTL is
  synthesized apart, and the fan-in cones of the new flag and of the
  changed ``reg_ack`` and ``reg_rdata`` registers are copied from its
  netlist into the routed top after the port-path ECO (``make GRADE=2
  port-eco``): 41 cells added, 38 dead gates removed, no other cell moved
  or resized.
- The ECO has a configuration of its own,
  ``signoff/dpd_top_grade2_regport.toml``, with grade 2's limits, a
  [frozen] table against the released top and the ECO's targets: at most
  50 cells added and 40 removed, none moved or resized, at most 150 nets
  routed again. Its own checks are ``make GRADE=2 port-eco-checks``.
- Grade 2's hand-off is the ECO's top with the grade's partition (``make
  GRADE=2 handoff-views``).

The partition is unchanged. The top's figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, and grade 2 now
     - Register port ECO, release 1.7
     - Register port ECO, release 1.8
   * - Top setup at SS / hold at FF
     - +1.90 / +1.95 ps
     - +1.97 / +1.74 ps
     - +1.97 / +1.74 ps
   * - Flat setup at SS / hold at FF (feedback inputs)
     - +1.87 / +0.52 ps
     - +0.44 / +0.25 ps
     - +0.44 / +0.25 ps
   * - Top power, cell area in sign-off
     - 140.71 mW, 3,250.4 um2
     - 140.72 mW
     - 140.72 mW, 3,251.0 um2
   * - Cells added, removed, moved or resized; nets routed again
     -
     - 41, 38, 0, 0; 139
     - 41, 38, 0, 0; 139 (targets: 50, 40, 0, 0; 150)

The released top's figures come from ``signoff/dpd_top_grade2.toml`` and
``make GRADE=2 flat-timing`` on it, the ECO's from
``signoff/dpd_top_grade2_regport.toml`` and ``make GRADE=2
port-eco-checks``, in release 1.8 (runs/release-1.8; equal to
runs/regport-02). The ECO's cells lie in the cfg_clk
domain, and no feedback path passes through them. The flat reports of both
tops (``build/grade2/flat`` and ``build/grade2/flat_port_eco``, func mode)
give the cause of the fall on the feedback inputs:

- Setup at SS, ``fb_data[56]``, 1.43 ps less. The port budget counts from
  the register whose clock arrival lies nearest the mean at every corner
  (the sign-off command's ``at_mean_arrival``). In the ECO's extraction
  the root and branch nets of the dsp_clk tree carry 0.05 to 0.13 fF more,
  every mean of the clock table moves 0.1 to 0.3 ps later, and the
  register chosen changes from ``u_reg_port/u_request_sync/q`` (arrival
  557.32 ps at SS) to ``u_ch2/u_lane1/cube[6]`` (559.03 ps). The input's
  budget thus starts 1.71 ps later; the capture register's clock, 0.27 ps
  later too, gives 0.27 ps back.
- Hold at FF, ``fb_data[33]``, 0.27 ps less: the capture register's clock
  arrives 0.24 ps later (branch ``clkbuf_5_0__f_dsp_clk`` with 0.13 fF
  more), and the data 0.02 ps earlier.

Neither is a change of the feedback paths themselves.

============
Closed items
============

The items below are closed.

- Release 1.8: the partition, the released top and the register port ECO
  give SIGNOFF PASS with the release bars and the lock check in one
  ``make signoff`` from a clean clone, every own check passes, and the
  hand-off is the ECO's top (runs/release-1.8).
- Grade 2 (release 1.3): the testbench's capture drops are scheduled from
  CMD_STAMP before the STATUS read, so the twelve runs pass at 0.60, 0.6781, 0.8138
  and 1.0 ns on the RTL and the ECO 1 copy (runs/tb-01, review A-5);
  the schedule check fails on a bad input in CI. The flat hold of the
  feedback inputs was worked at its cause: the partitions' registers are
  levelled with the top's by buffers at their clock pins, placed by the
  port-path ECO on the routed top after attempts at the tree stage lost
  the inputs' window (runs/g2-top-02).

==========
Open items
==========

The item below is open.

- Grade 2's feedback inputs keep the least margin of any port: on the
  released top +1.9 ps setup and +2.0 ps hold alone, +1.87 and +0.52 ps in
  the flat timing; on the register port ECO's top +2.0 and +1.7 ps alone
  and +0.44 and +0.25 ps in the flat timing (runs/regport-02). The ECO's own
  cells touch no feedback path; its lower flat margins come from the budget's
  reference register and the clock tree's load (section `Register port
  repair`_). A new layout of the top misses their hold by 10 ps, so the top
  keeps the layout of release 1.3. The port-path ECO's target for the
  partitions' lead rests on a measured difference of about 4 ps between
  its session's timer and the flat timing, and a trunk of its own from the
  west clock pin, which would widen the inputs' window, was not built
  (runs/g2-top-02).
