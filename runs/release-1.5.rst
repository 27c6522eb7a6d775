.. ---------------------------------------------------------------------------
.. release-1.5.rst   Release 1.5: every configuration with ECO 2 of grade 1
.. ---------------------------------------------------------------------------

===========================================================================
release-1.5: make signoff of grade 1, ECO 1, grade 2, revision B and ECO 2
===========================================================================

1. What ran
===========

A fresh clone of commit ``e3457cb`` with an empty ``build/``, beside a copy
of the locked files as CI has them, ran

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--release

Grade 1 came first (both levels of 1.0 from synthesis to GDS, their
sign-off runs, the own checks, ECO 1 and its sign-off runs and own checks),
then grade 2, then revision B (both levels through their hold ECO, sign-off,
every own check with the spare, floorplan-case and idle checks), then ECO 2
on revision B's routed levels (the spare-cell ECO of both levels and the
partition's views, the synthesized references, both sign-off runs, every
own check on the ECO's netlists and layouts with the equivalence proofs), and
the hand-off views of grade 1, grade 2, revision B and ECO 2. Every
sign-off run had the release bars, and ``lock`` ran at every configuration
and passed.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpd_channel_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpd_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT TIMING PASS, FLAT IR PASS      (grade 1, ECO 1, grade 2, revision B, ECO 2)
   VT SHARE PASS: SLVT 6.4% / 14.7% (grade 1), 4.2% / 2.0% (revision B and ECO 2)
   SPARE CELLS PASS (revision B; ECO 2 with the spares used), SPARE CASE PASS
   FLOORPLAN CASE PASS, FLOORPLAN ROUTED CASE PASS, IDLE CHECK PASS (revision B)
   XCHECK CASE PASS, EQUIV CASE PASS, equivalence proofs EQUIVALENT at both levels (ECO 2)

The floorplan checks, the reset X-check on the RTL and on every netlist
(with the read of DAC_FORMAT after reset), the scan shift through every
chain and the BIST with and without faults passed for every configuration.
ECO 2's flat timing in func and shift at SS, TT and FF gave +16.37 ps setup
(func SS, ``request_addr[5]`` to ``capture_half``) and +22.79, +14.44 and
+7.84 ps hold, and its flat IR drop 1.20% (VSS) at 1.25 x workload. Every
sign-off figure of revision B and ECO 2 equals those of runs/revb-04 and
runs/eco2-01 to every printed digit, and the record check compared each
configuration with ``runs/signoff.csv``.

3. ECO 2 against its targets
============================

Every target of ECO 2 is met (README, section ECO 2 of grade 1): SIGNOFF
PASS at both ECO 2 configurations with the release bars and every own check;
0 cells added, removed, moved or resized at both levels, with ``[frozen]``
passing on ports, pins, pin order, outline, placement, base layers, clock
tree and the unchanged masks (M6 to M9 in the partition, M8 and M9 at the
top); setup at SS +20.0 ps (partition), +16.4 ps (top) and +16.37 ps (flat);
hold +8.1, +7.8 and +7.84 ps at FF; static drop 0.489%, 0.904% and 1.20%;
34 and 21 nets routed again, against 200 and 150. Revision B signs off as
released.

4. Hand-off and status
======================

``handoff-views`` wrote grade 1's views of 1.0 with ECO 1 into
``build/handoff``, grade 2's into ``build/grade2/handoff``, revision B's
into ``build/revb/handoff`` and ECO 2's into ``build/eco2/handoff``, each
with its ``MANIFEST``. The run took 250.3 min and ended with status 0.

From this release, grade 1's hand-off is revision B with ECO 2. A chip that
has taken revision B's base layers takes ECO 2 by V1 to M5 of the partition
and V1 to M7 of the top. The views of revision B and of 1.0 with ECO 1 stay
signed off.
