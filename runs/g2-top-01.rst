.. ---------------------------------------------------------------------------
.. g2-top-01.rst   Grade 2 top: port paths mended after routing
.. ---------------------------------------------------------------------------

==================================================
g2-top-01: grade 2 top, port paths after routing
==================================================

1. First pass
=============

The grade 2 top was built on the grade 2 partition's views with grade 1's
flow settings (``make GRADE=2 NUM_CORES=4 LEVEL=dpd_top final views``, about
six minutes on 4 threads). All of the top's own logic met 678.1 ps. Two
port classes did not, as sign-off timed them
(``signoff run signoff/dpd_top_grade2.toml --only timing``):

.. code-block:: text

   fail output_setup/func/SS: -0.015556 ns, u_ch0/dac_code[40] to dac_code[40]; 53 of 281 endpoints miss
   fail hold/func/SS: -0.02125 ns, fb_data[37] to u_fb_capture/fb_data_pin[37]; 65 of 7234 endpoints miss
   fail hold/func/TT: -0.01431 ns ...  fail hold/func/FF: -0.009919 ns (and the same in shift)

The flow's own final report, on the router's extraction and with the
reference register that the clock tree stage chose, read -54.2 ps of setup
and -6.2 ps of hold at SS on the same classes.

2. Cause
========

*DAC codes.* A DAC code leaves its partition at the partition's own clock
plus its clock-to-output. The top starts each partition's branch early by
the partition's insertion delay, which balances the registers at SS. At FF
the top's long clock wires shrink less than the partition's cells, so the
partition's registers lead the top's mean arrival and a code reaches the
partition pin about 21 ps before the hold requirement of the port. The path
therefore needs some 21 ps at FF, about 45 ps at SS, and has 143 ps at SS
before setup fails. The repair after global routing gave each code four or
five BUFx2 hold buffers (about 55 ps at FF and 140 ps at SS). At that stage
the global route's estimate put the reference register's clock 701 ps after
the edge at SS, against 567 ps once extracted, and so saw a hold miss that
the extracted layout does not have.

.. code-block:: text

   stage             u_ch0/dsp_clk   reference register   dac_code[40] hold, FF
   clock tree        217.0 ps (FF)   356.2 ps (FF)        +20.8 ps, no hold buffer yet
   global route      246.6 ps (FF)   456.0 ps (FF)        +6.2 ps with five buffers
   final, extracted  200.8 ps (FF)   355.2 ps (FF)        +58.2 ps with five buffers

*Feedback inputs.* The ``fb_data_pin`` registers hang ten buffers deep on
the tree, 48 ps after the mean arrival that sign-off takes as the reference
(``u_correlator/u_lane1/operand_b_b[9]``, 499.1 ps at SS). The estimates of
both repairs did not see the miss.

3. Fix
======

The routed top is now mended by a scripted ECO before its final stage
(``flow/grade2/dpd_top/eco_ports.tcl``, ``make GRADE=2 top-eco``). The
routed top is written as DEF and extracted by OpenROAD as sign-off extracts
it. On that SPEF, with the constraints read again so that the mean arrival
and its reference register are found on the extracted clock as sign-off
finds them, the script:

1. takes out, on each DAC code path short of 10 ps of setup, the hold
   buffers nearest the partition for as long as 10 ps of hold remains at
   FF (193 buffers on 98 paths);
2. repairs hold with a margin of 10 ps and a setup margin of 10 ps, which
   added 73 buffers at the feedback inputs and resized 291 cells;
3. places only the new cells with every other one locked, routes the 263
   nets whose pins changed again from the saved global routes (detailed
   route: 1,220 violations in the first pass, 0 after the sixth), and
   places fill again.

The flow's final stage then extracts the result and streams the GDS.

.. code-block:: text

   ECO session     slow  setup WNS   -67.5  hold WNS   -21.2   (start)
                   slow  setup WNS     3.3  hold WNS     5.4   (after repair)
   ECO summary: 193 hold buffers removed, 73 cells added, 291 resized, 263 nets routed, 663 fill cells replaced

The hold slack that the ECO session read at the start, -21.2 ps, is the
one that sign-off read (-21.25 ps), so the session and sign-off agree.

4. Attempts on the feedback inputs
=================================

The feedback inputs turned out to be the class that limits the grade 2 top.
Their budget is absolute (440 ps), so of the 678.1 ps only some 180 ps stay
for the input path, uncertainty and the capture register's setup and hold.
Sign-off counts the budget from a reference register at the mean arrival,
and the derates act on the whole of both clock paths (the reference's and
the capture register's, each some 530 ps at SS), with no common path to
give back. That left a window of about 45 ps for the input path's delay.
Each attempt below was judged by sign-off (``--only timing``) and by the flat
timing of both levels (``make GRADE=2 flat-timing``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 25 25

   * - #
     - Change
     - Top alone, worst
     - Flat, worst hold
   * - 1
     - ECO as in section 3, hold margin 10 ps (pins of the west edge placed
       by the pin placer)
     - +3.5 ps setup, +3.9 ps hold
     - -0.55 ps (SS)
   * - 2
     - hold margin 20 ps over the whole top
     - the repair moved cells to make room, setup -5.5 ps in the session
     - not run
   * - 3
     - one more BUFx2 ahead of each feedback register under 20 ps of hold
     - -18.1 ps setup (the buffer adds 30 ps)
     - not run
   * - 4
     - input path buffers moved to slower thresholds or smaller drives, one
       step at a time, up to the flat shift, with 1.5 ps of setup kept
     - +0.8 ps setup, +6.6 ps hold
     - +4.0 ps (FF), pass
   * - 5
     - every pin placed where grade 1 has it (the west edge differed in 7
       pins), with the tuning of 4; the new placement gave a deeper tree
       (mean arrival 614 ps at SS)
     - -8.8 ps setup, -12.0 ps hold (ten inputs with no window)
     - not run
   * - 6
     - as 5, with SLVT buffers in the top's tree, which shortened the mean
       arrival to 525 ps, and SLVT cells with slack to spare moved back to
       LVT (SLVT share 40.1% to 30.5%)
     - +0.9 ps setup, +2.0 ps hold
     - -7.3 ps (FF)
   * - 7
     - as 6, with one SLVT buffer at each partition's clock pin, to put the
       partitions' registers level with the top's
     - the session read -13.2 ps of hold at FF on the feedback inputs
     - not run, taken back

Attempt 4 met every figure, but with the west edge's pins in another order
than grade 1's, which a drop-in must not have. Attempt 6 is the one kept.
Its top meets setup and hold alone; the flat timing misses hold by 7.3 ps at
FF on ``fb_data[33]`` in both modes. The flat timing takes its mean arrival
over all registers, of which the partitions hold 17,724 and the top 3,177,
and the partitions' registers sit 16 ps (SS) and 11 ps (FF) ahead of the
top's: the tree builder starts each partition's branch early by the maximum
clock tree path of its timing view (178 ps at SS), while the partition's
registers sit at a mean of 161 ps. The input budgets thus start earlier in
the flat analysis than at the top alone, and the feedback inputs, with
under 2 ps of setup left, cannot take the difference.

Padding the feedback paths by the 7.3 ps at FF would cost some 15 ps of
setup at SS, so by that arithmetic, which was not run, the flat timing of
the top would close at a period of about 693 ps (1.44 GHz). The item stands
in ``signoff/pending`` under ``flat-timing-grade2``.

5. Sign-off
===========

The whole run of attempt 6 (``signoff run signoff/dpd_top_grade2.toml
--record``) is recorded in ``runs/signoff.csv``. Like the partition's, its
verdict is OPEN on the locked testbench's run ``corr_align`` (runs/g2-ch-01,
section 4), and on the levels check, which the partition's open run leaves
open.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First pass (top_timing_01)
     - Attempt 6
     - Target
   * - Setup slack, SS
     - -15.6 ps
     - +0.9 ps
     - 0 or more
   * - Hold slack, worst corner
     - -21.3 ps (SS)
     - +2.0 ps (FF)
     - 0 or more
   * - Flat setup, flat hold
     - not run
     - +15.6 ps (SS), -7.3 ps (FF)
     - 0 or more
   * - Static drop, top
     - -
     - 1.108% (VDD)
     - 1.6%
   * - Flat drop at 1.25 x
     - -
     - 1.63% (VSS), 1.59% (VDD)
     - 3%
   * - SLVT share
     - -
     - 30.5%
     - 35%
   * - Port-register skew
     - -
     - 8.5 ps
     - 33.9 ps

6. Not run
==========

No attempt changed the RTL: no path inside the top's own logic failed, and
the feedback inputs end on their first register. A tree built around the
partitions' mean insertion rather than their maximum clock tree path, which
would remove the flat shift at its cause, was not tried beyond attempt 7.
