.. ---------------------------------------------------------------------------
.. top-signoff-04.rst   Whole top sign-off that passes on the ECO layout
.. ---------------------------------------------------------------------------

=================================================
top-signoff-04: whole top sign-off, SIGNOFF PASS
=================================================

1. What ran
===========

``signoff run signoff/dpd_top.toml -j 8 --out build/signoff/dpd_top_full``
on the ECO views of top-eco-01 (layout pass J with the port-skew ECO), at
commit 02c840c, which holds the locked limits with the outline goals of
both levels. The partition's views are those of ch-signoff-05. The run took
19 min, of which DRC took 4 min and the mutants 7 min.

2. Results
==========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 70 s
   PASS  clocks       16 of 16 items passed, 206 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check judged the figures that top-signoff-03 wrote to
runs/signoff.csv, and every one came out within 2%. The goal on the die
area (88,278 um2) holds at 88,277.8 um2.

================================  ===========================
Figure                            Value
================================  ===========================
Setup and hold slack, worst       +5.6 ps and +5.0 ps
Workload power, with partitions   113.41 mW
Static IR drop                    0.867%, limit 1.6%
DRC and router violations         0 and 0
Mutants, all and control          28 of 30, 19 of 20
Cell area, top                    3,275.5 um2
================================  ===========================

3. What stays open
==================

The layout behind this run is pass J, whose global route left 175
overflowed tracks at the mouth of the channel between u_ch1 and u_ch2,
and whose 3,388 hold buffers are mostly on scan shift paths. Both are
worked in the next layout pass. The run was made on a database built
incrementally, not from a clean checkout.
