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
them with the release bars.

Grade 2's targets and figures are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Grade 2
     - Measured
     - Run
   * - Setup at SS 0.63 V 100 C with 5% OCV, func and shift
     - slack 0 or more at 678.1 ps, 20.4 ps uncertainty
     - partition +18.0 ps, top +2.0 ps, flat +0.44 ps
     - g2-ch-02, regport-01, flat timing
   * - Hold at SS, TT and FF, both modes
     - slack 0 or more
     - partition +10.0 ps, top +1.7 ps, flat +0.25 ps (FF)
     - g2-ch-02, regport-01, flat timing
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
review A-6, runs/regport-01). Grade 2's top keeps its layout of release
1.3 and takes the repair as a functional ECO, because a new layout of the
top left all 65 feedback inputs short of hold at FF (setup +3.0 ps, hold
-10.25 ps at the top alone after the port-path ECO). The top is laid out
from the grade's RTL with ``flow/grade2/dpd_top/reg_port_layout.patch``,
which takes the acknowledge arm flag out again, so its netlist and layout
before the ECO are those of release 1.6. The cones of the flag and of
``reg_ack`` and ``reg_rdata`` are then copied from the grade's RTL as
synthesized (``make GRADE=2 port-eco``): 41 cells added, 38 dead gates
removed, no other cell moved or resized. The sign-off configuration freezes
the top's placement and clock tree against its layout before the ECO.

The partition is unchanged. The top's figures of the ECO are listed below
(runs/regport-01).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Top setup at SS / hold at FF
     - +1.90 / +1.95 ps
     - +1.97 / +1.74 ps
   * - Flat setup at SS / hold at FF (feedback inputs)
     - +1.87 / +0.52 ps (g2-top-03)
     - +0.44 / +0.25 ps
   * - Top power, IR drop
     - 140.71 mW, 1.108%
     - 140.72 mW, 1.108%
   * - Flat IR drop at 1.25 x workload
     - 1.63% (VSS), 1.59% (VDD)
     - 1.63% (VSS), 1.59% (VDD)

The flat figures of release 1.6 are those of g2-top-03, which later
releases repeated without printing them, so the flat margins' fall to
+0.44 and +0.25 ps was not traced to a change. The ECO's cells lie in the
cfg_clk domain, and no feedback path passes through them.

============
Closed items
============

The item below is closed.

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

- Grade 2's feedback inputs keep the least margin of any port: +2.0 ps
  setup and +1.7 ps hold at the top alone, +0.44 ps and +0.25 ps in the
  flat timing (release 1.7, runs/regport-01), against +1.87 and +0.52 ps
  in g2-top-03, a fall not traced to its cause. A new layout of the top
  misses their hold by 10 ps, so the top keeps the layout of release 1.3. The port-path ECO's target for the partitions' lead rests
  on a measured difference of about 4 ps between its session's timer and
  the flat timing, and a trunk of its own from the west clock pin, which
  would widen the inputs' window, was not built (runs/g2-top-02).
