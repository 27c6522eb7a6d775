.. ---------------------------------------------------------------------------
.. signoff-clean-01.rst   Whole sign-off of both levels from a clean checkout
.. ---------------------------------------------------------------------------

=====================================================
signoff-clean-01: make signoff from a clean checkout
=====================================================

1. What ran
===========

A fresh clone of commit ``ea74ec1`` (top pass K) with an empty ``build/``
ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record FLAT_THREADS=8

It synthesized both levels, laid out the partition and then the top to GDS
on 8 threads, ran the sign-off command on each level in turn with
``--record`` (the top's layout had changed since its figures were last
recorded), and then the project's own checks. The whole run took 31.6 min
(1,896 s) and ended with status 0. The clone had no neighbouring lock
folder, so the ``lock`` item was not applicable in both runs; the locked
limits of ``signoff/`` are the ones that every other run compares.

2. Sign-off command
===================

.. code-block:: text

   SIGNOFF PASS dpd_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 54 s
   PASS  clocks       16 of 16 items passed, 190 s
   PASS  ir           2 of 2 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's figures equal those already recorded (ch-signoff-05); the
top's figures replace pass J's in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpd_channel
     - dpd_top
   * - Setup slack, worst (SS)
     - +16.5 ps
     - +43.1 ps
   * - Hold slack, worst (FF)
     - +11.8 ps
     - +6.3 ps
   * - Clock skew, port skew
     - 11.9 ps, 4.1 ps
     - 20.6 ps, 9.4 ps
   * - Workload power
     - 23.67 mW
     - 113.36 mW with the partitions
   * - Static IR drop (limit)
     - 0.513% (0.8%)
     - 0.920% (1.6%)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - Cell area
     - 3,941.1 um2
     - 3,077.6 um2
   * - Wire
     - 118.5 mm
     - 343.8 mm
   * - Mutants caught, all and control
     - 93% and 90% (28 of 30, 18 of 20)
     - 97% and 95% (29 of 30, 19 of 20)
   * - Bench runs on the netlists (gatesim)
     - 24 of 24
     - 24 of 24

3. Own checks
=============

All ran in the same make call after both sign-off runs, and all passed.

.. code-block:: text

   check_floorplan: PASS
   TOP FLOORPLAN CHECK PASS
   XCHECK PASS                       (RTL, partition netlist and top netlist, seeds 1 to 4 each)
   SCAN SHIFT PASS                   (partition: 4 chains; top: 20 chains on the routed netlists)
   BIST PASS                         (all eleven SRAMs on the final netlists)
   BIST FAULTS REPORTED              (two fault sets, every SRAM type)
   VT SHARE PASS: SLVT 6.4% of cells, limit 35%    (partition)
   VT SHARE PASS: SLVT 18.6% of cells, limit 35%   (top)
   FLAT TIMING PASS
   FLAT IR PASS

The flat timing read both levels' netlists and extracted parasitics,
126,025 instances with the four partitions.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +16.46 ps (inside u_ch3)
     - +24.06 ps
   * - func, FF
     - +206.21 ps
     - +6.32 ps (``reg_wdata[30]`` to its port register)
   * - shift, SS
     - +480.10 ps
     - +24.06 ps
   * - shift, FF
     - +657.18 ps
     - +6.32 ps

The flat drop at 1.25 times the workload, with 3 mW for each 64x256 and
256x128 SRAM and 1.5 mW for each 256x64 and 128x64 SRAM (128.48 mW in
all), was 1.37% on VDD and 1.40% on VSS, against the limit of 3%. The
worst cells are the partitions' SRAM clock leaf buffers. The top alone
drops 0.920% and a partition alone 0.513% at 1.0 times the workload.

4. Not run or open
==================

The ``--release`` bars were not applied in this run. The top's global
route ended 42 tracks over the router's reserve on 41 scattered edges,
with no edge short of tracks (top-route-02).
