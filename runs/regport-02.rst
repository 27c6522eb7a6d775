.. ---------------------------------------------------------------------------
.. regport-02.rst   Margins of grade 1's hand-off after the register port
..                  repair, grade 2's register port ECO, checks by part
.. ---------------------------------------------------------------------------

======================================================================
regport-02: grade 1's hand-off margins and grade 2's register port ECO
======================================================================

Release 1.7 (runs/regport-01) left revision B's and ECO 2's flat hold at FF
at +0.40 and +0.18 ps against the +3 ps target, revision B's top over its
area and power targets, and grade 2's register port ECO without a
configuration of its own. This run mends the layouts, holds each part to
its margins in the checks, and gives grade 2's ECO its own configuration.
The layouts and sign-off runs are in the working build, on the files of
commit ``e3fab66`` (its scripts, settings and configurations; the runs of
grade 2 were made before that commit on the same files); no ``make
signoff`` from a clean checkout was run (section 7).

1. Checks by part
=================

The configurations of revision B, ECO 2 and the derivative, at both
levels, now hold a goal on the setup and hold slack figures of sign-off
timing (``setup_slack_ns`` at least 0.010, ``hold_slack_ns`` at least
0.003). The project's flat timing check fails where a worst slack lies
under the part's limit (``FLAT_SETUP_LIMIT``, ``FLAT_HOLD_LIMIT``): +10 and
+3 ps for revision B, ECO 2 and the derivative, 0 for 1.0, ECO 1 and
grade 2. It no longer fails only on a negative slack.

On release 1.7's revision B (sign-off runs of regport-01, ``make
GRADE=revb flat-timing``) the check fails as it should:

.. code-block:: text

   FAIL: worst hold slack 0.40 ps is under the part's limit of +3.00 ps
   FLAT TIMING FAIL (mode func corner FF): 1 failure(s)
   FAIL: worst hold slack 0.40 ps is under the part's limit of +3.00 ps
   FLAT TIMING FAIL (mode shift corner FF): 1 failure(s)
   FLAT TIMING FAIL (2 runs)

The four SS and TT runs pass (setup +20.00 ps, hold +12.49 ps at TT).
On release 1.7's ECO 2 the first run of the check (func SS and TT passed,
setup +20.00 ps, hold +21.80 ps at SS) lost its other four runs: the ECO 2
partition's sign-off run of this record emptied the outputs that they
read, and they failed on the missing partition netlist. ECO 2's top of
release 1.7 was then rebuilt at commit ``458c9d6`` in a worktree of its
own, from copies of revision B's unchanged build (revision B's hold ECO
gave release 1.7's 521 hold cells again, and ECO 2's patch its 9 spares,
1 load and 20 nets), extracted by ``signoff run --only parasitics``, and
judged by the new check with ECO 2's limits and the partition's sign-off
outputs of this record, which are those of release 1.7's partition:

.. code-block:: text

   FAIL: worst hold slack 0.18 ps is under the part's limit of +3.00 ps
   FLAT TIMING FAIL (mode func corner FF): 1 failure(s)
   FAIL: worst hold slack 0.18 ps is under the part's limit of +3.00 ps
   FLAT TIMING FAIL (mode shift corner FF): 1 failure(s)
   FLAT TIMING FAIL (2 runs)

The worst path is ``fb_data[20]`` into ``u_fb_capture/fb_data_pin[20]``,
as in regport-01.

2. Revision B's top
===================

2.1 What release 1.7 gave, and why
----------------------------------

The breakdown of release 1.7's top sign-off run (``make breakdown``, the
classes of the targets, runs/revb-01) against revision B's targets, which
count against release 1.1 (runs/revb-04):

=========================================  ===========  ===========  ====================
Figure (top's own cells)                   Release 1.1  Release 1.7  Target
=========================================  ===========  ===========  ====================
Hold cells                                 1,326        521          663 or fewer (met)
Standard-cell area, um2                    3,047.1      2,980.6      2,894.7 or less
                                                                     (missed)
Workload power without SRAMs, mW           6.890        6.736        6.546 or less
                                                                     (missed)
Flat hold at FF                            +7.6 ps      +0.40 ps     +3 ps (missed)
=========================================  ===========  ===========  ====================

Against revision B's first layout (revb-04), the registers grew by
54.7 um2 and 0.24 mW, the repair buffers by 20.9 um2, the clock tree by
8.0 um2 and the hold cells by 7.1 um2. The new layout's repair after the
tree started from -77.2 ps of setup (release 1.6's layout: -31.4 ps) and
sized 669 registers to x4 (release 1.6: 98) and 708 more to x2 or x3.

The flat hold: the port budgets count from the registers' mean clock
arrival. Sign-off at the top counts the top's own registers and gives the
feedback inputs +6.3 ps. The flat timing counts every register, and on
this layout the partitions' registers led the top's by 6.1 ps at FF
(mean 405.29 against 411.41 ps; 13.8 ps at SS, 9.1 ps at TT), so the
reference register came 5 ps earlier and ``fb_data[20]`` kept +0.40 ps.
Release 1.6's layout had the two levels level, and +7.8 ps both ways.

2.2 The recovery pass
---------------------

``flow/revb/dpd_top/recover_eco.tcl`` runs on the routed top ahead of its
hold ECO (``make GRADE=revb top-recover``), on OpenROAD's extraction with
the port budgets counted as sign-off counts them:

- Levelling: a buffer at a partition's clock pin, the one of nine cells
  (BUFx2 to BUFx4 in SLVT, LVT and RVT) that brings the partition's lead
  at FF nearest -3 ps, as long as the paths into it keep 2 ps of hold.
  The ECO's timer reads the lead 3 ps under the flat timing (3.1 against
  6.1 ps, mean of the four partitions, on release 1.7's layout).

  =========  ===============  ==================  =============================
  Pin        Lead before, FF  Cell                Lead after, FF
  =========  ===============  ==================  =============================
  u_ch0      +7.3 ps          BUFx3_ASAP7_75t_L   -3.2 ps (18.9 ps later at SS)
  u_ch1      -5.0 ps          none                -5.0 ps
  u_ch2      +3.6 ps          BUFx3_ASAP7_75t_SL  -5.2 ps (14.5 ps later at SS)
  u_ch3      +6.4 ps          BUFx3_ASAP7_75t_SL  -3.2 ps (16.0 ps later at SS)
  =========  ===============  ==================  =============================

- Drive: in passes over 150, 100, 60 and 40 ps of setup slack at the
  output, registers at x2 to x4 take the x1 cell of their threshold, then
  repair buffers one drive step down; a cell goes back where a slew or
  load limit breaks at its net or the net after it, or where it sits on a
  path under the hold ECO's 15 ps of setup. The drivers of the nine nets
  that ECO 2's top patch loads keep their cells (``RECOVER_KEEP_NETS``).
- The pass routes the touched nets again and is extracted on its own; the
  hold ECO then starts from it as before.

Three passes were run, each from the same routed top:

=====================================  ==========  ==========  ===========  ==========
Pass                                   Registers   Repair      Hold cells   Signed off
                                       to x1       buffers     after the
                                                   smaller     hold ECO
=====================================  ==========  ==========  ===========  ==========
1: levelling, registers                1,372       0           619          no
2: levelling, registers, buffers       1,370       1,914       589          yes, see below
3: as 2, ECO 2's nets kept             1,364       1,914       601          yes (kept)
=====================================  ==========  ==========  ===========  ==========

Pass 1 was not signed off: by the sizes of its cells its area stayed over
the target (about 2,916 um2, an estimate from its netlist's cell counts),
so the repair buffers were added. Pass 2 gave top and flat figures that
met every target (standard-cell area 2,848.6 um2, power 6.399 mW, flat
hold at FF +8.11 ps, top setup +23.9 ps and hold +8.2 ps; its top sign-off
run passed every check but ``record``), but ECO 2's top on it failed
sign-off's electrical check: six pins over the 0.32 ns slew limit at SS,
worst ``spare_g01_aoi21/B`` at 0.386 ns, on the net of
``u_reg_engine/request_addr[4]``, a register that pass 2 had taken to x1
and that ECO 2 then loads with a spare gate and its wire. Pass 3 keeps
the drivers of the nets that ECO 2's patch loads.

2.3 Figures
-----------

Sign-off of both levels (partition SIGNOFF PASS with the release bars, 29
checks with the new goals; top SIGNOFF PASS with ``--record``, 29
checks), ``make breakdown`` on the top's run, ``make GRADE=revb
flat-timing`` and ``flat-ir``, all on pass 3:

===========================================================  ==========================  ==========================  ============================
Figure                                                       Release 1.7                 Now                         Target
===========================================================  ==========================  ==========================  ============================
Top hold cells                                               521                         601                         663 or fewer (met)
Top standard-cell area, um2                                  2,980.6                     2,849.6                     2,894.7 or less (met, -6.5%)
Top workload power without SRAMs, mW                         6.736                       6.405                       6.546 or less (met, -7.0%)
Top power without SRAMs and partitions, spares included, mW  6.787                       6.456
Top setup at SS / hold at FF                                 +18.6 / +6.3 ps             +21.9 / +6.0 ps             +10 / +3 ps (met)
Top hold at SS / TT                                          +21.8 / +12.5 ps            +21.9 / +12.7 ps
Top sign-off power                                           113.09 mW                   112.76 mW
Top sign-off cell area                                       3,021.4 um2                 2,890.4 um2
Top IR drop                                                  0.902%                      0.902%
Top clock skew / port skew                                                               44.2 / 10.2 ps
Flat setup at SS                                             +20.00 ps                   +20.00 ps                   +10 ps (met)
Flat hold at SS / TT / FF                                    +21.80 / +12.49 / +0.40 ps  +21.90 / +12.66 / +6.66 ps  +3 ps (met)
Flat IR at 1.25 x workload, VSS / VDD                        1.20%                       1.20% / 1.18%               3% (met)
Partition setup / hold (unchanged)                           +20.0 / +8.1 ps             +20.0 / +8.1 ps             +10 / +3 ps (met)
===========================================================  ==========================  ==========================  ============================

The flat timing's worst hold path at FF is the feedback input
``fb_data[56]`` (+6.66 ps); the partitions' registers and the top's have
means of 409.96 and 408.97 ps at FF (release 1.7: 405.29 and 411.41 ps).
The paths out of the partitions keep 58 hold cells that meet hold by 29.3
ps or more without them, as revb-04 found. The top's own checks on pass 3
pass (make GRADE=revb: top floorplan, reset X-check of the netlist, scan
shift, netlist BIST with and without faults, Vt share 4.2% SLVT, spare
cells with their failing cases, idle check).

Revision B's routed top after pass 3 and its hold ECO (``make GRADE=revb
LEVEL=dpd_top CHECK_STAGE=final CHECK_ODB=<hold ECO's 6_final.odb>
picture``):

.. image:: ../doc/images/dpd_top_revb_regport02_route.png

The record of ``dpd_top_revb`` in ``runs/signoff.csv`` was renewed by the
whole run with ``--record``, against the comparison with the targets
above: cell area 3,021.4 to 2,890.4 um2, power 112.48 to 112.76 mW, setup
+22.1 to +21.9 ps, hold +7.8 to +6.0 ps.

3. ECO 2 on revision B's new top
================================

``flow/eco2/dpd_top_patch.tcl`` names the same nets on pass 3's top, and
the spare ECO connects 9 spares, moves 1 load and routes 20 nets again, as
in release 1.7 (``make eco2-views``). The partition is unchanged.

ECO 2's top (``signoff/dpd_top_eco2.toml``, ``--record``): SIGNOFF PASS,
30 checks; setup +22.1 ps at SS, hold +5.8 ps at FF (+21.9 and +12.7 ps at
SS and TT); 0 cells added, removed, moved or resized and 23 nets routed
again in [frozen]; cell area 2,890.4 um2, power 112.76 mW, IR drop 0.902%.
ECO 2's partition: SIGNOFF PASS with the release bars, 30 checks with the
new goals (setup +20.0 ps, hold +8.1 ps). The record of ``dpd_top_eco2``
was renewed by that run: cell area 3,021.4 to 2,890.4 um2, power 112.48 to
112.76 mW, setup +16.4 to +22.1 ps, hold +7.8 to +5.8 ps.

ECO 2's own checks (``make eco2-checks eco2-spare-checks``) pass on the
new layouts: reset X-check of the patched RTL and of both netlists with
its failing case, scan shift of both levels, netlist BIST with and without
faults, Vt share 4.2% SLVT at both levels, flat timing at the limits of
+10 and +3 ps (setup +20.00 ps at SS, hold +21.90 / +12.66 / +6.76 ps at
SS / TT / FF, worst at FF ``fb_data[56]``), flat IR 1.20% (VSS) and 1.18%
(VDD) at 1.25 x workload, the equivalence of both levels with its failing
case, and the spare checks with the used spares listed (reach not judged
after a metal change, as in eco2-01).

4. Grade 2's register port ECO
==============================

Release 1.7 signed off grade 2's register port ECO in grade 2's own
configuration and laid the top out from a patch that took the repair out
again. Now (commit of this record, ``mk/grade2.mk``):

- ``grade2/reg_port_release13.patch``, one of grade 2's own patches, takes
  the acknowledge arm flag and its bench tests out of the common sources,
  so that ``build/grade2/src`` holds the register port and bench of
  release 1.6 and make rebuilds grade 2's released databases. The top's
  final DEF equals release 1.7's layout before the ECO but for the
  writer's header line, and the ECO's final DEF equals release 1.7's
  byte for byte.
- ``eco/reg_port_ack_rtl.patch`` and ``eco/reg_port_ack_bench.patch`` are
  the repair and its tests, applied to a copy under
  ``build/grade2/dpd_top_port/src``; the cones go in as before.
- ``signoff/dpd_top_grade2.toml`` signs off the released top, without
  [frozen]; ``signoff/dpd_top_grade2_regport.toml`` signs off the ECO with
  grade 2's limits, [frozen] against the released top, and the ECO's
  targets.

The first run of the released top failed ``levels``: the partition's
report of release 1.7 read ``build/grade2/src/rtl/dpd_reg_port.sv``,
which the new patch changes, so the partition was signed off again.

====================================  ==========================  ==========================
Figure                                Grade 2 (released)          Register port ECO
====================================  ==========================  ==========================
Sign-off                              partition SIGNOFF PASS      SIGNOFF PASS (30,
                                      (29), top SIGNOFF PASS      ``--record``, new row)
                                      (30), release bars
Top setup at SS / hold at FF          +1.90 / +1.95 ps            +1.97 / +1.74 ps
Top power, cell area                  140.71 mW, 3,250.4 um2      140.72 mW, 3,251.0 um2
Record check                          passes (release 1.6's row)  row written
Cells added / removed / moved /       -                           41 / 38 / 0 / 0 / 139
resized / nets routed again                                       (targets 50 / 40 / 0 / 0 /
                                                                  150)
Flat setup at SS / hold at FF         +1.87 / +0.52 ps            +0.44 / +0.25 ps
(feedback inputs)
Flat IR at 1.25 x (VSS / VDD)         not run                     1.63% / 1.59%
Own checks                            flat timing run             all of port-eco-checks pass:
                                                                  reset X-check of RTL and
                                                                  netlist, scan shift, netlist
                                                                  BIST with and without faults,
                                                                  Vt share 31.0% SLVT, flat
                                                                  timing, flat IR
====================================  ==========================  ==========================

The released top gives the flat margins of g2-top-03 again, and the ECO's
top those of release 1.7. The ECO's cells sit in the cfg_clk domain and on
no feedback path; why the flat margins fall with the ECO was not traced.

5. The derivative
=================

Its layouts are release 1.7's. With the new goals in both configurations:
partition SIGNOFF PASS (29, release bars), top SIGNOFF PASS (30, release
bars; setup +25.7 ps, hold +6.8 ps), and ``make GRADE=mb flat-timing`` with
its limits passes (hold +6.96 ps at FF).

6. Scripts kept outside the build
=================================

``flow/eco2/dpd_top_patch_release16.tcl``, ECO 2's top patch on release
1.6's revision B, stays in the tree outside the build and CI; it runs at
commit ``9934422``. ``flow/grade2/dpd_top/reg_port_layout.patch`` is gone:
its content is in ``grade2/reg_port_release13.patch``, which the build
uses.

7. Not run, and open
====================

- ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of this
  commit was not run. The runs above were made in the working build, some
  side by side; 1.0, ECO 1 and grade 1's partitions were not signed off
  again.
- Revision B's and ECO 2's top runs were made with ``--record``, which
  cannot go with ``--release``; the release bars were applied to revision
  B's top in pass 2's run (every check but ``record`` passed).
