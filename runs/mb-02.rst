.. ---------------------------------------------------------------------------
.. mb-02.rst   Multi-band derivative: SRAM clocks, feedback hold, cases
.. ---------------------------------------------------------------------------

====================================================================
mb-02: multi-band derivative, SRAM clocks and feedback hold
====================================================================

1. Runs
=======

The partition was laid out again from its tree stage with the memory clock
rule of section 2, and the top after it, on the frozen RTL of commit
``0b4df4e``. Both levels were signed off with ``--record`` (no release
bars), and every own check of the derivative was run:

.. code-block:: text

   make GRADE=mb NUM_CORES=8 SIGNOFF_CORES=8 FLAT_THREADS=8 SIGNOFF_ARGS=--record signoff-mb
   SIGNOFF PASS dpd_channel_mb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_mb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS, FLAT IR PASS, every case and own check PASS (rc 0)

The clock arrivals come from ``verify/clock_arrivals.tcl`` and the feedback
readings from ``verify/feedback_hold.tcl``, each with one corner loaded, on
the sign-off runs' netlists and extracted parasitics. Revision B's
partition was rebuilt with ``make GRADE=revb NUM_CORES=8
dpd_channel-hold-eco`` and extracted by ``signoff run --only parasitics``
for the comparison.

2. Hold cells at the SRAM write data
====================================

mb-01 gave the partition 150 hold cells at the SRAM inputs, against 36 in
grade 1's hand-off. The arrivals at the SRAM clock pins and at the
registers that drive their write data show why. Figures are in ps at FF;
SS follows the same pattern.

==============================================  ===========  ======  ======
Arrival at FF                                   Revision B   mb-01   mb-02
==============================================  ===========  ======  ======
All registers, mean                             117.8        111.8   112.7
Bank clock pin                                  97.3         105.1   86.1
Registers into the bank's ``wd_in``, mean       122.6        115.0   117.3
Bank ahead of its registers                     25.3         9.9     31.2
Capture SRAM clock pin                          103.7        98.9    86.2
Registers into its ``wd_in``, mean              119.5        107.1   111.4
Capture SRAM ahead of its registers             15.8         8.2     25.2
==============================================  ===========  ======  ======

Revision B's rule gives each memory a leaf buffer of its own one stage
above the branch whose register leaf stands nearest its pin. On the
derivative's floorplan that branch is three buffers deep for both memories
(``clknet_leaf_3`` at the bank, ``clknet_3_7_0`` at the capture SRAM), so
the bank was clocked only 9.9 ps ahead of its staging registers, and each
of its 256 write data bits that needed 50 ps of hold took a delay cell. The
derivative's flow (``flow/mb/dpd_channel/cts_repair.tcl``) now hangs each
memory's leaf on the earliest tree net below the root buffer with a pin
within 72 um of the memory's clock pin. Both memories then sit two buffers
from the port (``clknet_leaf_0``, 32.7 um, and ``clknet_leaf_2``, 63.3 um),
and the write data need no hold cell.

=====================  ========  ======  ======
Hold cells by class    Hand-off  mb-01   mb-02
=====================  ========  ======  ======
Scan shift, Q to SI    381       356     423
SRAM inputs            36        150     0
Port paths             129       129     132
Reset                  1         1       1
Others                 48        0       14
All                    595       636     570
=====================  ========  ======  ======

The partition now has 570 hold cells, 4.2% fewer than the hand-off. The
scan shift links took 67 more than in mb-01. Those are one delay cell on a
Q-to-SI link whose two flops sit under different leaves, and they follow
each tree's local skew; their cause was not traced further. Setup into the
bank at SS fell from +175.6 to +103.3 ps, and the partition's setup from
+22.6 to +19.7 ps (lane arithmetic, as in mb-01).

The earlier memory clocks shorten the partition's fastest clock path in
its timing views (min_clock_tree_path at SS from 142.9 to 118.3 ps; the
maximum is 186.4 against 183.2 ps). The top's tree builder balances the
partitions against that range, and its tree came out differently: latency
382.9 to 589.7 ps against 466.3 to 673.4 ps, and the registers 136.3 ps
apart by the timer against 120.6 ps. The top's hold ECO then put in 586
cells against mb-01's 408 and the hand-off's 397.

===========================  ========  ======
Top hold cells by class      Hand-off  mb-02
===========================  ========  ======
Scan shift, Q to SI          34        39
SRAM inputs                  37        101
Port paths                   138       141
Buses into the partitions    111       112
Buses out of the partitions  64        37
Reset                        4         9
Others                       9         147
All                          397       586
===========================  ========  ======

The growth is at the top's SRAM write data (61 cells at ``u_sram0`` of the
feedback capture) and on the correlator's internal paths (``Others``, one
cell of 21 to 37 ps on paths whose sign-off slack before the cell was 8 to
15 ps at FF, which the ECO's own timing on the flow's extraction read
under its 6 ps margin). Both follow the top's new tree. Counted over the
subsystem (four partitions and the top), the hold cells are 2,866 against
the hand-off's 2,777 (+3.2%) and mb-01's 2,952.

3. Flat hold on the feedback inputs
===================================

mb-01's flat hold at FF was +3.94 ps on ``fb_data[19]``. The input budget
counts from the register nearest the mean clock arrival, which in flat
timing is one of the partitions' registers (``at_mean_arrival``). Its hold
therefore follows where the top's tree clocks the feedback capture
registers against the partitions' registers. Late arrivals at FF, in ps:

===========================================  ===========  ======  ======
Late arrival at FF, mean                     Grade 1      mb-01   mb-02
                                             (ECO 2)
===========================================  ===========  ======  ======
Top registers                                367.3        405.9   384.4
Partition registers                          378.4        409.1   396.4
Feedback capture registers                   374.2        419.2   399.5
Capture against partition registers          -4.2         +10.1   +3.1
Worst flat hold of the feedback inputs       +17.00       +3.94   +10.74
===========================================  ===========  ======  ======

The pins and the capture registers stand where grade 1's do, within 3 um
(capture flops at x 24 to 30 um beside the pins at y 48.7 to 54.7 um). The
difference is the tree: the top's trunk runs east to x 374 um and back to
the west block, and the capture leaves hang eleven buffers from the port at
its end, 13.3 ps after the top's mean in mb-01 against 6.9 ps in grade 1.
With the partition of section 2 the top's tree balances the partitions
later, and the capture registers stand 3.1 ps after the partitions' mean:
the worst feedback input holds +10.74 ps at FF (``fb_data[45]``), with no
setting of the top changed.

A trial moved each leaf buffer of the capture registers one stage nearer
the root in the top's tree hook. The capture registers then stood 11.6 ps
ahead of the partitions' registers and ``fb_data`` held +19.98 ps, but
``fb_valid``, whose leaf clocks other registers too, lost the hold cells
that the top's own timing no longer asked for and held +8.12 ps. The worst
feedback input fell from +10.74 to +8.12 ps, so the trial was not kept.
The flat worst hold at FF is now +7.27 ps, on a scan link of the register
engine (``rb_rdata_pin[113]`` to ``rb_rdata_pin[81]``).

4. Sign-off figures
===================

The figures below come from the sign-off runs of this record, against mb-01
and grade 1's hand-off (revision B with ECO 2, runs/revb-04 and
runs/eco2-01).

===================================  ===============  =============  =============
Figure                               Hand-off         mb-01          mb-02
===================================  ===============  =============  =============
Partition setup at SS                +20.0 ps         +22.6 ps       +19.7 ps
Partition hold at FF                 +8.1 ps          +8.4 ps        +7.4 ps
Partition hold cells                 595              636            570 (-4.2%)
Partition standard-cell area         3,732.7 um2      3,726.7 um2    3,729.3 um2
Partition power (sign-off)           20.918 mW        23.577 mW      23.590 mW
Partition static drop                0.489%           0.486%         0.492%
Partition SLVT share                 4.2%             4.7%           4.4%
Top setup at SS                      +16.4 ps         +25.4 ps       +32.6 ps
Top hold at FF                       +7.8 ps          +7.0 ps        +7.3 ps
Top hold cells                       397              408            586 (+47.6%)
Top standard-cell area               2,882.7 um2      2,904.0 um2    2,988.0 um2 (+3.7%)
Top power (sign-off)                 112.48 mW        110.91 mW      111.32 mW
Top static drop                      0.904%           0.851%         0.899%
Top SLVT share                       2.0%             2.0%           2.1%
Flat setup at SS (func)              +16.37 ps        +22.56 ps      +19.67 ps
Flat hold at SS / TT / FF            +22.79 / +14.44  +21.87 /       +21.58 /
                                     / +7.84 ps       +12.86 /       +13.05 /
                                                      +3.94 ps       +7.27 ps
Flat static drop, 1.25 x workload    1.20%            1.22%          1.25% (VDD)
===================================  ===============  =============  =============

The partition's power stays 12.8% above the hand-off's because the bank
counts at 6 mW, the project's assumption for the 256x256. The top's hold
cells are 47.6% above the hand-off's, for the cause given in section 2.

5. Floorplan cases and mutant 112
=================================

The derivative's floorplan cases now find their objects on the DEF that
they edit (``tests/cases/floorplan_def_case_mb.py``): the memory at the
die's south-west corner and the westmost register-bus pin on the south
edge, the widest fill master, the first flop whose scan input a hold cell
drives, and the first signal net with an M6 wire. On this layout each
case fails on its own check alone and the unedited DEF passes:

.. code-block:: text

   FLOORPLAN KEEPOUT CASE PASS: the check failed on floorplan_pin_in_keepout
   FLOORPLAN FILL CASE PASS: the check failed on floorplan_fill_logic
   FLOORPLAN HOLD CHAIN CASE PASS: the check failed on floorplan_hold_chain_cut
   FLOORPLAN ROUTED CASE PASS: the check failed on .../floorplan_routed_track.sed

Top mutant 112 inverts the enable of ``target`` in the register engine, so
``target`` takes the decoded channel in every state but DECODE and holds
it in DECODE. It differs from the design only in the first CHANNEL cycle,
where it still names the previous access's channel. There ``access_done``
is the acknowledge that each channel returned in DECODE, and a channel
acknowledges only two cycles after its own ``rb_req`` or when a COMMIT or
LOAD that it started completes. The engine leaves CHANNEL only on that
acknowledge, and a dsp reset clears the engine and, a cycle later, the
channels and their pending commands. The sequences examined were an access
in the first cycle after the release of a one-cycle and of a longer reset,
a reset in DECODE and in a CHANNEL cycle, a request withdrawn and replaced
by one to another channel before a reset, back-to-back accesses started in
the IDLE cycle after a completion, and a channel access after a top, result
or refused access. A request cannot arrive as DECODE is entered, because an
access starts only in IDLE. In each, all four acknowledges are low in
DECODE, so ``access_done`` is low in the first CHANNEL cycle whatever
``target`` holds. No port shows the mutant, no test was added, and it
stays a listed survivor.

6. Not done
===========

- The scan shift hold cells of the partition (+67 against mb-01) were
  counted, not traced to their leaves.
- The top's extra hold cells were traced to its new tree, not worked; the
  subsystem's total is within 5% of the hand-off.
- Revision B's partition was rebuilt for the arrivals only; its signed-off
  views are unchanged.
