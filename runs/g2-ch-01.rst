.. ---------------------------------------------------------------------------
.. g2-ch-01.rst   Grade 2 partition, first pass at 678.1 ps
.. ---------------------------------------------------------------------------

=================================================
g2-ch-01: grade 2 partition, first pass at 678.1 ps
=================================================

1. What ran
===========

The grade 2 partition was built from the 1.0 sources with the patches of
release 1.1 (``make GRADE=2 NUM_CORES=4 LEVEL=dpd_channel final
channel-views``), with grade 1's flow settings unchanged and the grade 2
constraints (678.1 ps, 20.4 ps setup uncertainty, bus budgets of 373.0 ps).
The whole flow from synthesis to the views took about five minutes on 4
threads. It was then signed off twice, the second time with ``--record``
(``signoff run signoff/dpd_channel_grade2.toml --record``, 8 threads,
8.3 min).

2. Placed timing by class
=========================

Synthesis gave 25,270 cells (22,898 at grade 1) and the placed partition
missed 678.1 ps by 41.1 ps at SS with ideal clocks, scan flops, OCV and
uncertainty in. Only 68 endpoints failed, all by 60 ps or less.

.. code-block:: text

   slow   setup WNS    -41.1 ps  TNS     -588.7 ps   hold WNS      4.1 ps
   Failing setup endpoints (slow), at or below -60/-40/-20/0 ps: 0 1 3 64
     -41.1 ps   19 cells  u_lane0/preceding_square[0] -> u_lane0/square_preceding_high2[17]
     -21.7 ps   22 cells  u_lane1/tap2_low8[4] -> u_lane1/tap2_product9[23]
     -20.9 ps   19 cells  u_coef_bank/filter_coefs[93] -> u_lane3/tap2_high8[19]
     -18.7 ps   18 cells  u_coef_bank/cube_coefs[29] -> u_lane1/cube_preceding_high4[20]
     -16.8 ps   15 cells  u_capture/u_mbist/address[0] -> u_capture/u_mbist/address[7]
   Cells L 37.0%  R 54.3%  SL 8.6%

The classes were the multiplier and sum stages of the lanes (S2, S4, S8,
S9 and the S5 cube sum) and one BIST address counter. The worst path is a
ripple of 12 MAJ gates behind a copy register whose inverter drives eight
loads at 165 ps of slew, which sizing takes care of. No cross-level bus and
no neighbour copy failed. The repair after the clock tree closed it:

.. code-block:: text

   tree         slow  setup WNS   -61.9 TNS   -2355.4   hold WNS   -29.2
   repaired     slow  setup WNS     0.9 TNS       0.0   hold WNS    35.1
   repaired     fast  setup WNS    81.0 TNS       0.0   hold WNS    20.0

No RTL change, region or useful skew was needed. The repair swapped cells
to SLVT where a path needed it, and the final share is 12.4% of cells.

3. Sign-off
===========

Every check on the layout passed: timing in both modes at SS, TT and FF,
clocks, port budgets, electrical limits, DRC, LVS, equivalence, drop,
power. The verdict is OPEN, because the locked testbench's run
``corr_align`` stops on its own schedule check at 0.6781 ns (section 4),
which also stops coverage and mutants and fails that run in gatesim on both
netlists. The rows stand in ``signoff/pending``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           0.60971 % (at most 0.8), 4.27 mV at _34481_ (VSS)
   OPEN  bench        14 of 15 items passed
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF OPEN dpd_channel_grade2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Grade 1 (1.1 ECO)
     - Grade 2
     - Target
   * - Period
     - 813.8 ps
     - 678.1 ps
     - 678.1 ps
   * - Setup slack, SS
     - +16.0 ps
     - +18.0 ps
     - 0 or more
   * - Hold slack, worst corner
     - +11.9 ps
     - +10.0 ps
     - 0 or more
   * - Workload power
     - 23.72 mW
     - 29.54 mW
     -
   * - Static drop
     - 0.513%
     - 0.610%
     - 0.8%
   * - Cell area
     - 3,952.6 um2
     - 4,208.2 um2
     -
   * - Cells at synthesis
     - 22,842
     - 25,268
     - 52,000 planned
   * - SLVT share
     - 6.4%
     - 12.4%
     - 35%

4. The testbench at 678.1 ps
============================

The run ``corr_align`` starts a capture with a feedback delay of 300 and
then schedules a ``smp_valid`` drop for cycle u0 + 256, just outside the
capture window. It does so after reading STATUS and CMD_STAMP over the
register port, which runs on cfg_clk at 8 ns. Those reads take a fixed time,
and so more dsp_clk cycles the faster the clock. The bench's own check then
stops the run:

.. code-block:: text

   ERROR [corr_align] cycle 899 (TIME 832): bench: smp_valid drop for cycle 867 scheduled too late

The same compiled bench, run on the grade 2 RTL with only ``+period_ns``
changed, passes at 0.77 ns and above and fails at 0.76 ns and below (seed
1; 0.8138, 0.80, 0.79, 0.78 and 0.77 pass, 0.76, 0.75, 0.72, 0.70, 0.69 and
0.6781 fail). The other eleven runs pass at 0.6781 ns, the workload among
them (latency 12 cycles, 4 samples per clock, 4,102 correlation clocks).
The reads take the time of the register port's handshake through the
two-flop synchronizers of both clocks (Design Specification, Clocks and
modes), which is part of the function that grade 2 keeps. The testbench is
locked, so the run stays failing and is listed open.

5. Not run
==========

The flat timing and flat drop of grade 2 need the top's whole run and are
recorded with the top (g2-top-01). Hold at TT inside the partition was
judged by sign-off only.
