##############################
Sfax-DPD Design Specification
##############################

.. sectnum::
   :depth: 2

========
Overview
========

Sfax-DPD (``dpd_top``) predistorts the codes of four RF DAC channels. Each
channel DAC interleaves four sub-DACs at 4.9152 GS/s, so a channel carries
four samples per dsp_clk cycle at 1.2288 GHz. A channel is one hardened
partition, ``dpd_channel``, placed four times as ``u_ch0`` to ``u_ch3``.

A partition takes four 16-bit samples per clock. It forms the square and the
cube of the top 8 bits of each sample, weights the products of the sample and
of its preceding sample with the 8-bit coefficients of its phase, and corrects
gain and timing between the sub-DACs with a three-tap filter and an offset. It
drives four 14-bit DAC codes 12 cycles after the samples arrive. Each
partition holds a bank of 64 coefficient sets in a 64x256 SRAM and a capture
memory of 1,024 samples in a 256x128 SRAM.

The top level holds the register port on its own clock, the feedback capture
into two 256x64 SRAMs, a correlator of four multiply-accumulate lanes that
forms the least-squares terms for the firmware solve, a 128x64 results SRAM,
memory BIST for all eleven SRAMs, and the reset, clock and scan structure.
Samples and DAC codes cross the top without a register, so the latency is that
of the partition.

The two levels are listed below with the logic cells of their final netlists
at D = 2, as measured in the sign-off runs named. The plan was 26,000 cells
for the partition and 17,000 of its own for the top.

=========  ===============  ==========================  ======================
Level      Module           Logic cells, measured       SRAMs
=========  ===============  ==========================  ======================
Partition  ``dpd_channel``  22,893 (ch-signoff-04)      64x256, 256x128
Top        ``dpd_top``      14,984 of its own           2 x 256x64, 128x64
                            (top-signoff-03)
=========  ===============  ==========================  ======================

A second speed grade runs dsp_clk at 1.47456 GHz for a DAC of 5.89824 GS/s
(section `Speed grade 2`_), and a multi-band derivative keeps 256
coefficient sets in each partition in a 256x256 SRAM (section
`Multi-band derivative`_). The kit is ASAP7. The memory depth per branch is
D = 2 taps (the sample and its preceding sample), sized in section
`Memory depth`_.

=======
Targets
=======

The design is held to the targets below. They are requirements or plans. The
measured figures are recorded with the runs that produce them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Value
     - Checked by
   * - Throughput
     - 4 samples per clock on every channel, no stall
     - testbench run ``workload``
   * - Latency, sample in to code out
     - 12 dsp_clk cycles, equal on all channels
     - testbench run ``workload``
   * - Correlation time (``corr_cycles``)
     - 4,200 clocks or fewer for a feedback delay up to 2,800 clocks
     - testbench run ``workload``
   * - Functional clock
     - 813.8 ps at SS, 0.63 V, 100 C with OCV, hold also at FF
     - sign-off timing, both levels
   * - Shift clock
     - 10 ns on both clocks
     - sign-off timing, mode ``shift``
   * - Port delays at the top
     - samples in 325 ps, codes out 405 ps, feedback in 440 ps, register
       port 3.6 ns
     - sign-off port budgets
   * - Static IR drop
     - 3% per rail at 1.25 times peak workload power, flat
     - flat IR analysis
   * - SLVT share
     - 35% of cells or less
     - project script
   * - Partition utilization
     - 48% at the start
     - floorplan check
   * - Channels between partitions
     - 12 um or less (10.8 um as built)
     - floorplan check

=================
Clocks and modes
=================

The design has two clocks, asynchronous to each other, and two modes. The
clocks are listed below.

=========  =====================  ========  ===============================
Clock      Functional period      Shift     Domain
=========  =====================  ========  ===============================
dsp_clk    813.8 ps (1.2288 GHz)  10 ns     datapath, memories, correlator
cfg_clk    8.0 ns (125 MHz)       10 ns     register port
=========  =====================  ========  ===============================

Mode ``func`` times both clocks at their functional periods with ``scan_en``
and ``scan_mode`` at 0. Mode ``shift`` sets ``scan_en`` and ``scan_mode`` to 1
and runs both clocks at 10 ns. Setup is closed at SS (0.63 V, 100 C) and hold
at SS and FF. The margins applied in both modes are listed below.

==================================  ==============  =========
Item                                Setup           Hold
==================================  ==============  =========
dsp_clk uncertainty                 24.4 ps (3%)    8 ps
cfg_clk uncertainty                 240 ps (3%)     8 ps
Shift uncertainty, both clocks      300 ps          8 ps
Derate, cells and nets              late 1.05       early 0.95
Derate, SRAM macros                 10%             10%
==================================  ==============  =========

The SRAM derate is twice that of the cells because the macros have a typical
view only. Timing that rests on these views is an estimate.

The clocks meet only in the register port handshake and in the reset copies.
The request crosses to dsp_clk and the acknowledge back to cfg_clk through
two-flop synchronizers (``dpd_sync2``). Address, write data and read data
cross as qualified data, held stable by the protocol while the synchronized
control bit is in flight. Each domain also holds a two-flop copy of the other
domain's reset.

The capture registers in each partition and the correlator lanes at the top are
clock gated when idle. Each gate is a ``dpd_clock_gate`` (integrated gate
``ICGx1_ASAP7_75t_R``) whose test enable is ``scan_en | scan_mode``, so that
the gates are open during shift. SRAM clock pins are never gated.

================
Channel datapath
================

Sample stream and formats
-------------------------

The samples of channel c form one stream. Sample n = 4t + p is phase p on
``smp_data`` in port cycle t. A sample whose ``smp_valid`` is low is replaced
by zero at stage 0, so it adds nothing to the sums of its neighbours, and the
stream runs on through invalid clocks. Phase 0 is the earliest sample of a
clock. The preceding sample of phase p is phase p-1 of the same clock, and that
of phase 0 is phase 3 of the previous clock.

The coefficients are signed 8-bit integers. Each phase has its own set of
eight: as0 and as1 weight the square of the sample and of its preceding sample,
ac0 and ac1 do the same for the cube, h0 to h2 are the filter taps and off is
the offset. Rounding adds half an LSB of the result and shifts right
arithmetically. Saturation clamps to the range of the result.

The arithmetic is exact up to the two rounding steps.

.. code-block:: text

   x(n)  = smp_valid ? lane p of smp_data : 0           signed 16
   x8(n) = x(n)[15:8]                                   signed 8
   s(n)  = x8(n) * x8(n)                                unsigned 15
   c(n)  = s(n) * x8(n)                                 signed 22
   v(n)  = (x(n) <<< 13) + ((as0*s(n) + as1*s(n-1)) <<< 7)
           + ac0*c(n) + ac1*c(n-1)                      signed 32
   y(n)  = sat16((v(n) + 4096) >>> 13)                  [-32768, 32767]
   w(n)  = h0*y(n) + h1*y(n-1) + h2*y(n-2) + (off <<< 8) signed 26
   d(n)  = sat14((w(n) + 128) >>> 8)                    [-8192, 8191]

The code of an invalid sample is computed by the same formulas with x = 0, so
its y value enters the filter sums of the following samples. Only the output
register forces ``dac_code`` to zero while ``dac_valid`` is low.

Stage plan
----------

The path from the ``smp_data`` pins to the ``dac_code`` pins holds exactly 12
registers, S0 to S11, so that ``dac_valid`` in cycle t+12 equals ``smp_valid``
in cycle t. The logic in front of each register, in each of the four lanes, is
listed below.

=====  ====================================================================
Reg    Logic in front of the register
=====  ====================================================================
S0     input register, valid gating
S1     square s = x8 x x8
S2     cube partial products s x x8[3:0] (unsigned nibble) and s x x8[7:4]
       (signed nibble), partial products of as0 x s(n) and as1 x s(n-1)
S3     cube c combined, square products complete
S4     partial products of ac0 x c(n) and ac1 x c(n-1)
S5     cube products complete
S6     v, sum of the four weighted products and x <<< 13 (x delayed)
S7     y, round and saturate to 16 bits
S8     filter partial products, each tap split into nibbles
S9     filter products complete
S10    w, filter sum plus off <<< 8
S11    d, round and saturate to 14 bits, zero when invalid (``dac_code``), bit 13
       inverted in offset binary (grade 1 from release 1.5 and the
       multi-band derivative)
=====  ====================================================================

Work may move between stages, but the count of 12 registers and the stages at
which the coefficient groups are read are fixed. The square coefficients are
read by the S2 logic, the cube coefficients by the S4 logic, the filter taps by
the S8 logic and the offset by the S10 logic. The switch of section
`Coefficient switch`_ depends on these four points.

Saturation flags
----------------

From release 1.1 each lane reports when a valid sample clips. Beside its S7
register the lane registers ``y_clip``, high when the sample of that stage is
valid and v rounded lies outside the 16-bit range, and beside its S11 register
``d_clip``, high when the sample is valid and w rounded lies outside the
14-bit range. Each flag has its own comparator on the outputs of the register
in front of the clamp (S6 and S10), in parallel with the clamp, so the S7 and
S11 paths gain only the comparator's input load. They must keep non-negative
slack at sign-off, as every path does. The channel's register
block ORs the four lanes' flags into one register for each stage in the next
cycle, and those set the STATUS bits Y_CLIP and D_CLIP one cycle later. A set
wins over a clearing write in the same cycle. The flags carry the valid bit of
their stage (S6 for ``y_clip``, S10 for ``d_clip``), so a clock with
``smp_valid`` low never sets them even where its neighbours make y or d
nonzero. The cycle figures are given in the Interface Specification, section
Saturation flags.

The change adds 12 registers to a partition (eight lane flags, two gathered
flags and the two STATUS bits), changes the logic in front of two read data
registers (``rb_rdata`` bits 5 and 6), and leaves latency, throughput, the codes and every other register as they were.
It is made as an ECO on the signed-off partition of release 1.0, described in
the ECO record of release 1.1.

DAC code format
---------------

From release 1.5, grade 1 can deliver each channel's DAC codes in offset
binary as well as in two's complement, chosen by firmware in the channel
register DAC_FORMAT (Interface Specification, section DAC code format). The
format bit is registered in the channel's register block and reaches the
S11 code register of each lane, which inverts bit 13 of the code as it is
registered. All four phases therefore change format in the same clock, a
fixed number of cycles after the write, and the clamp, the latency of 12
cycles and ``dac_valid`` stay as they were. A code register cleared by the
reset or by a low valid bit stays 0 in both formats. The register engine of
the top forwards offset 0x30 of each channel window to the channel, and the
top's own word at 0x0030 stays unmapped.

The change is made in metal alone on revision B's routed levels, with the
spare cells that revision B placed for that purpose. In the partition it
connects 14 spare cells: the decode of word 12 and its write enable, the
DAC_FORMAT register (a spare flip-flop, reset synchronously through its D
input, on no scan chain), the read multiplexer of ``rb_rdata`` bit 0, and
one exclusive OR in front of the bit 13 input of each phase's code register.
At the top it connects 9 spare cells that widen the channel hit of the
register engine from words 0 to 11 to words 0 to 12 of a channel window.
No cell is added, removed, moved or resized, and the path from each code
register to its DAC pin is unchanged. Grade 2 and release 1.0 with ECO 1
keep the release 1.1 function. The spare cells used and the timing before
and after are given in the ECO record of release 1.5. The multi-band
derivative has the same function, with the register and its gates built
from the RTL as ordinary logic.

Ranges and widths
------------------

Each width is set by the worst case of its inputs, so no intermediate value
wraps. The ranges are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - Value
     - Range
     - Bits
     - Worst case
   * - s
     - 0 to 16,384
     - 15, unsigned
     - x8 = -128 gives 2^14, which needs 15 bits
   * - c
     - -2,097,152 to 2,048,383
     - 22, signed
     - x8 = -128 gives -2^21, the most negative 22-bit value
   * - square term
     - -4,194,304 to 4,161,536
     - 23, signed
     - two products of 128 x 2^14
   * - cube term
     - magnitude up to 2^29
     - 31, signed
     - two products of (-128) x (-2^21) = 2^28
   * - v
     - magnitude at most 5 x 2^28
     - 32, signed
     - 2^28 (x <<< 13) + 2^29 (square term <<< 7) + 2^29 (cube term), which
       exceeds 2^30
   * - y
     - -32,768 to 32,767
     - 16, signed
     - v / 2^13 reaches 163,840, so y saturates
   * - filter product
     - magnitude up to 2^22
     - 24, signed
     - (-128) x (-32,768)
   * - w
     - magnitude up to 12,615,680
     - 26, signed
     - 3 x 2^22 + 128 x 2^8. Three 24-bit products and the offset grow the
       word by 2 bits, one more than the bound needs.
   * - d
     - -8,192 to 8,191
     - 14, signed
     - w / 2^8 reaches 49,280, so d saturates

Neighbour values
----------------

The phase lanes stand as four columns, so lanes 0 and 3 are three columns
apart. Each value that a lane takes from the previous clock passes through a
copy register, placed in the consuming lane and fed by a wire with no
logic. Lane 0 copies s(n-1) and c(n-1) from lane 3, and y(n-1) and y(n-2) from
lanes 3 and 2. Lane 1 copies y(n-2) from lane 3. The values of the same clock
come straight from the neighbouring lane.

Identity set
------------

The shadow and working registers reset to the identity set, with as0, as1,
ac0 and ac1 at 0, h0 = 64, h1 = h2 = 0 and off = 0. It gives v = x <<< 13,
y = x and d = (x + 2) >>> 2 saturated to 14 bits, which maps each 16-bit
sample onto the 14-bit code without correction. Halves round upwards, so
x = -6 gives -1 and x = 32,767 gives 8,191. Samples of 32,766 and 32,767
round to 8,192 and are clamped, so from release 1.1 they set D_CLIP under the
identity set, while 32,765 and -32,768 do not.

==================================
Coefficient bank and switch
==================================

Coefficient row
---------------

A coefficient set is one 256-bit row of the coefficient SRAM (64x256, or
256x256 in the multi-band derivative) and one 256-bit staging image. At
D = 2 the row is full. Its layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - [32p +: 32], p = 0 to 3
     - phase p polynomial: [7:0] as0, [15:8] as1, [23:16] ac0, [31:24] ac1
   * - [128 + 24p + 8k +: 8]
     - filter tap hk of phase p, k = 0 to 2
   * - [224 + 8p +: 8]
     - offset off of phase p

The polynomial byte of phase p, order o (0 square, 1 cube) and tap m (0 own,
1 preceding) starts at bit ((2p + o) x 2 + m) x 8. Staging word i (i = 0 to 7)
holds row bits [32i +: 32].

Staging, commit and load
------------------------

Firmware writes the eight staging words through the register port. Each write
marks its word as written, and the mask is cleared only by a dsp reset. COMMIT
writes the staging image into one SRAM row. It is refused unless all eight
words have been written since the last dsp reset, because the macro has no
write mask and a partial image would overwrite the rest of the row with stale
bits. LOAD reads one row into the shadow register. Neither command touches the
working registers, so the datapath never stalls for them.

Coefficient switch
------------------

A write to CF_SWITCH sends ``cf_switch`` to all four partitions in the same
cycle. When ``cf_switch`` is high at the partition pins in cycle t, all stages
of all four phases use the new set from sample n = 4(t+1), the sample on
``smp_data`` in cycle t+1, and all earlier samples use the old set. The
coefficients belong to the output sample, so lane 0 weights s(n-1) and c(n-1)
of the old clock with the new as1 and ac1, and the filter applies the new taps
to y(n-1) and y(n-2) as they were computed with the old set.

A single edge cannot give this, because the groups are read at four stages
spread over eight cycles. The switch therefore travels as a marker with the
sample of cycle t+1. Each group moves from the shadow into its working register
at the edge where the marked sample enters the register read by that group's
stage. The square group moves first and the offset group last, nine cycles
after the marked sample entered S0. The shadow is held until the offset group
has moved, and a LOAD that arrives while the marker is in flight waits until
then. The shadow keeps its contents after the switch, so a second switch
without a LOAD leaves the working set unchanged.

===================================
Capture and feedback alignment
===================================

Basis capture
-------------

A capture command selects one channel. The partition writes 256 consecutive
clocks of that channel, 1,024 samples, into its capture SRAM. Word k holds the
four samples of port cycle u0 + k, where u0 is 4 cycles after the cycle in
which the top performs the command. The word layout is given below.

===============  ===========================================================
Bits             Content
===============  ===========================================================
[32p +: 16]      x(n) of phase p, after valid gating
[32p+16 +: 16]   c16(n) = c(n)[21:6], the upper 16 bits of the cube
===============  ===========================================================

The square is not stored, because the correlator recomputes it from
x(n)[15:8]. ``cap_busy`` is high from the cycle after ``cap_start`` is
registered until the last word is written, and while the channel's BIST runs.

Feedback alignment
------------------

The feedback samples form the stream 4u + l for lane l of ``fb_data`` in port
cycle u. The loop delay L in samples, from a sample on ``smp_data`` to its echo
on ``fb_data``, is programmed as Dc = L div 4 clocks (12 bits) and Do = L mod 4
samples (2 bits). The aligned feedback is

.. code-block:: text

   fbal(j) = feedback stream sample 4(u0 + Dc) + Do + j,   j = 0 to 1023

so that fbal(j) is the echo of captured sample j, whatever the remainder of
the delay. A 4:1 multiplexer on each 16-bit lane selects from the current and
the previous feedback word, and word k = j / 4, lane j mod 4 is written to the
feedback SRAM. Capture i, counted from 0 after each dsp reset, uses feedback
SRAM i mod 2 and results half i mod 2.

Gap status
----------

Data are written every clock of both windows, whatever the valid bits. STATUS
bit CAP_GAP is set if ``smp_valid`` of the captured channel is low in any port
cycle u0 to u0 + 255, or ``fb_valid`` is low in any cycle whose word reaches
fbal (u0 + Dc to u0 + Dc + 255, and u0 + Dc + 256 when Do is not 0). A gap
does not shift the alignment. A gap in port cycle u shows in CAP_GAP from
cycle u + 3 at the latest. The bit is cleared when the next capture is
accepted.

==========
Correlator
==========

Basis and error
---------------

For phase p at sample n = 4k + p the correlator forms four basis values from
capture word k:

.. code-block:: text

   phi0 = s(n)     = x8(n)^2, recomputed from x(n)[15:8]     0 to 16,384
   phi1 = c16(n)                                             -32,768 to 32,006
   phi2 = s(n-1)
   phi3 = c16(n-1)
   e(n) = sat17sym(fbal(n) - ((g * x(n) + 8192) >>> 14))     -65,535 to 65,535

The preceding values of sample 0 are taken as 0 in every pass, because they lie
outside the capture. The loop gain g is LOOP_GAIN[15:0], a signed Q2.14 value
taken when the capture command is accepted, so a linear loop with fb = g x
gives zero cross terms and a later write applies to the next capture.

Passes
------

Each lane handles one phase and forms one term per pass over the 256 words.
The 14 passes are listed below.

=========  =============================================================
Pass       Term, summed over k = 0 to 255
=========  =============================================================
0 to 9     Gram phi_i x phi_j for (i, j) = (0,0), (0,1), (0,2), (0,3),
           (1,1), (1,2), (1,3), (2,2), (2,3), (3,3)
10 to 13   cross phi_q x e for q = 0 to 3
=========  =============================================================

The accumulators are 40-bit two's complement. Result word w = 4 x pass + p
(0 to 55) is the accumulator sign-extended to 64 bits, written to results
SRAM address 64h + w of half h. The correlator leaves words 56 to 63 of a half
unwritten. Each lane result passes through a holding register, and the
results SRAM takes one write per clock.

Accumulator width and error clamp
---------------------------------

The largest sums are derived below from the basis ranges.

=================  ==========================  ============================
Term               Largest product             Sum of 256
=================  ==========================  ============================
phi0 x phi0        2^28                        2^36
phi0 x phi1        2^29                        2^37
phi1 x phi1        2^30                        2^38
phi0 x e           2^14 x 65,535               below 2^38
phi1 x e           2^31 - 2^15                 2^39 - 2^23
=================  ==========================  ============================

All fit the 40-bit range of -2^39 to 2^39 - 1. The raw error spans -98,304 to
98,301, so it must be clamped. A plain 17-bit saturation would admit -65,536.
With phi1 = -32,768 (x8 = -128) and e = -65,536 on all 256 words, the cross
sum reaches 2^39, one above the largest positive value, and wraps. The
clamp is therefore symmetric at 65,535, which costs one LSB at the negative
limit and keeps all sums inside 40 bits.

Schedule and correlation time
-----------------------------

The Gram passes need only the basis capture and start when it is complete. The
cross passes start when both the Gram passes and the feedback capture are
complete. The correlation time ``corr_cycles`` is DONE_STAMP - CMD_STAMP, from
the cycle that performs the command to the last results write. Its parts are
listed below, in clocks after the command.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Step
     - Clocks
     - Note
   * - Basis capture
     - 4 to 259
     - u0 = command + 4, 256 words
   * - Gram passes 0 to 9
     - about 260 to 2,820
     - 10 x 256
   * - Feedback capture
     - 4 + Dc to 260 + Dc
     - 257 words when Do is not 0
   * - Cross passes 10 to 13
     - 1,024 from the later of the two
     - wait for feedback when Dc exceeds about 2,560
   * - Fill
     - 17, measured
     - capture read path, multiply and accumulate, four results writes

The time is therefore about 4 + 256 + 2,560 + wait + 1,024 + fill, where the
wait is max(0, Dc + 1 - 2,560). Without a wait this is 3,844 clocks plus fill.
The feedback delay costs nothing until it exceeds the Gram passes, because they
run while the feedback is still arriving. Without any fill the delay could
reach 4,200 - 4 - 257 - 1,024 = 2,915 clocks. The largest delay this
specification allows is Dc = 2,800, which keeps 115 clocks for the fill. At Dc
= 2,800 and Do = 3 the feedback is complete at clock 3,061 and the cross passes
end at 4,085. FB_DELAY accepts Dc up to 4,095, and a larger delay gives a
correct but later result. The testbench run ``workload`` measures the time at
Dc = 2,800 and Do = 3, where it gave 4,102 clocks, a fill of 17.

Command acceptance
------------------

A capture command is refused, setting STATUS.CMD_REFUSED and changing nothing
else, from the acceptance of one capture until its last results write
(CORR_BUSY), while the top BIST runs, and while the selected channel reports
``cap_busy``. The correlator re-reads the basis for all 14 passes and the
feedback for the last four, so no second capture may write either SRAM before
the last pass ends. The results of capture i stay readable in half i mod 2
while capture i + 1 writes the other half. The results SRAM has one port, and a
correlator write wins over a register read, which waits and then returns the
stored word.

===========
Memory BIST
===========

Each SRAM has a March C- engine (``dpd_mbist``) with the elements up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), on solid all-0 and
all-1 words. The engine registers the read data before comparing, sets its
fail flag on any mismatch and leaves the SRAM all zeros. It makes one access
per clock, 10 per word, so a 256-word SRAM takes about 2,560 dsp_clk cycles
and a 64-word SRAM about 640. The channel BIST lasts as long as its capture
SRAM's engine in every part, because the multi-band derivative's bank has
256 words too. The two engines of a partition start together from the
channel BIST register, and the three top engines from BIST_CTRL. The
BIST is refused while it would disturb a correlation or a capture, and a
partition's LOAD and COMMIT are refused while its BIST runs. The testbench runs
the BIST on the final netlists.

=====================
Register map summary
=====================

The register port has a 16-bit byte address and 32-bit words. Bits [1:0] of
the address are ignored. The regions are listed below, and the fields,
access types and reset values are given in the Interface Specification,
section Register map.

=====================  ===================================================
Address                Region
=====================  ===================================================
0x0000 to 0x002C       top registers (ID, STATUS, capture, feedback delay,
                       loop gain, switch, BIST, TIME and stamps)
0x0000                 ID, 0x4450_4401 in grade 1 and grade 2, 0x4450_4D01
                       in the multi-band derivative
0x1000(c+1) to +0x2C   channel c: STAGING0 to 7, COMMIT, LOAD, STATUS, BIST
0x1000(c+1) + 0x20     channel c: COMMIT, and LOAD at + 0x24, with the row
                       in bits [5:0] in grade 1 and grade 2 and in bits
                       [7:0] in the multi-band derivative, bits above
                       ignored
0x1000(c+1) + 0x30     channel c: DAC_FORMAT (grade 1 from release 1.5 and
                       the multi-band derivative)
0x8000 to 0x83FC       results, two halves of 64 words of 64 bits
all other addresses    read 0, writes ignored
=====================  ===================================================

======
Resets
======

Reset structure
---------------

Each domain has its own active-low reset, asynchronous at the pin and
synchronized inside. ``dsp_rst_n`` passes a two-flop synchronizer of plain
flops, then one register stage that resets the top logic and one distribution
register per channel, which feeds the ``rst_n`` pin register of the partition.
All four channels therefore enter and leave reset in the same cycle.
``cfg_rst_n`` passes a two-flop synchronizer in cfg_clk. Each register takes
its reset from a clocked stage, so assertion and release are both synchronous
and timed. ASAP7 scan flops have no asynchronous reset, so both clocks must run
during reset.

If r is the first port cycle in which ``dsp_rst_n`` is sampled high, the top
logic leaves reset with TIME = 0 in port cycle r + 3, and the first sample the
partitions accept is the one on ``smp_data`` in port cycle r + 4.

Effect of each reset
--------------------

The state that each reset clears is listed below. SRAM contents are kept by
every reset.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - dsp reset alone
     - cfg reset alone
     - both
   * - Datapath valid pipeline and S0
     - cleared
     - kept
     - cleared
   * - Staging and mask, shadow and working (to identity)
     - cleared
     - kept
     - cleared
   * - Capture, correlator, BIST, top registers, STATUS bits
     - cleared
     - kept
     - cleared
   * - STATUS.DSP_RESET_SEEN
     - set
     - kept
     - set
   * - DAC_FORMAT (grade 1 from release 1.5 and the multi-band derivative)
     - cleared
     - kept
     - cleared
   * - ``reg_ack``, ``reg_rdata``
     - kept
     - cleared
     - cleared
   * - Request pin register, acknowledge arm flag, dsp-side handshake
       (request synchronizer, acknowledge flag, read data register)
     - kept
     - kept
     - cleared
   * - cfg-side acknowledge synchronizer, which follows the acknowledge flag
     - not reset
     - not reset
     - not reset

The data registers S1 to S11 have no reset. They are flushed with zeros from S0
within the minimum reset length. The dsp-side handshake survives a dsp reset so
that an access performed before the reset completes once with its own data, and
it survives a cfg reset so that a request still high after the reset is not
taken as a new one. No acknowledge is given while either domain is in reset as
seen in the cfg domain.

The acknowledge that either reset alone leaves in the dsp-side handshake drains
back through the synchronizer after the release, so ``reg_ack`` may rise only
while the acknowledge arm flag is set. The flag is set in a cfg_clk cycle in
which the request pin register is high and the synchronized acknowledge is
low, and cleared when the request pin register is low or when ``reg_ack``
rises. ``reg_ack`` therefore rises once for each request, for an acknowledge
that arrived after the request rose, and, outside the first four cfg_clk cycles
after ``cfg_rst_n`` falls, never for a request that was dropped or withdrawn.
Once high, it stays high while the synchronized acknowledge does.

Because the resets are asserted through synchronizers, ``reg_ack`` can still
rise, or stay high, for up to four cfg_clk cycles after ``cfg_rst_n`` falls,
or after a dsp reset reaches the top logic. The outcome of a reset in each
phase of a transfer is given in the Interface Specification, section Resets.

Minimum lengths
---------------

Both clocks must run during a reset. The minimum lengths are listed below and
derived after the table.

================  ======================================================
Reset             Minimum
================  ======================================================
``dsp_rst_n``     40 dsp_clk cycles low (32.6 ns)
``cfg_rst_n``     4 cfg_clk cycles low (32 ns)
both              each at its minimum, overlapping for 6 cfg_clk cycles
                  (48 ns)
================  ======================================================

Within the dsp domain, one edge can be lost to metastability at the pin, two
edges pass the synchronizer, and the distribution register and the partition
pin register add one each. The channel logic must then stay in reset for 12
edges while S0 feeds zeros through S1 to S11. That makes 17 dsp_clk cycles. The
length is set instead by the other domain's view. The cfg domain sees the dsp
reset through a two-flop copy, and 40 dsp_clk cycles last 32.6 ns, which
contains at least four cfg_clk rising edges at any phase. After one edge lost
to metastability, the copy is asserted for at least three cfg_clk cycles.

The cfg reset needs one edge that may be lost, two through the synchronizer and
one to clear ``reg_ack`` and ``reg_rdata``, so 4 cfg_clk cycles. Its 32 ns
span at least 39 dsp_clk edges, ample for the dsp copy. A cfg reset alone
clears neither the acknowledge synchronizer nor the arm flag, so its length
does not depend on them.

A reset of both domains clears the handshake state only where a domain sees
both resets at once. The slowest view, a reset that crosses to the other
domain, lags its pin by up to three cycles of the source clock and three of the
other (26.4 ns). The fastest, a domain's view of its own reset, lags by two
cycles of their clock, 1.6 ns in the dsp domain and 16 ns in the cfg domain. An
overlap of 48 ns at the pins therefore leaves at least 23 ns of common view in
the dsp domain (28 dsp_clk edges) and 37 ns in the cfg domain (four cfg_clk
edges).

====
Scan
====

The design is full scan. Each partition has four chains, ``scan_in[k]`` to
``scan_out[k]``, of 1,104 or 1,105 flops each at D = 2 (4,417 in all), as
traced on the final netlist of release 1.0. The twelve flag registers of
release 1.1 join the chains beside their nearest register, which gives
chains of 1,109, 1,110, 1,105 and 1,105 flops (4,429 in all); the
integration notes list them by top chain. From release 1.5 the DAC_FORMAT
register of grade 1 is a spare flop on no chain. Its input comes from
registers on the chains, so scan shift and capture can change it, and a dsp
reset or a DAC_FORMAT write must follow any scan test. The top has three chains
on dsp_clk and one on cfg_clk, so no chain mixes the two clocks. The 20 top
scan pins map to the chains as listed below.

===================  ======================================================
Pins                 Chain
===================  ======================================================
bits 4c+k, 0 to 15   chain k of partition ``u_ch<c>``
bits 16 to 18        top chains on dsp_clk
bit 19               top chain on cfg_clk
===================  ======================================================

In the RTL the partition's ``scan_out`` is tied to 0 and the top's
``scan_out[19:16]`` likewise. The flow replaces the flops with scan flops and
stitches the chains by location after the first global placement. During shift
the clock gates are held open by ``scan_en | scan_mode``. SRAMs are not on the
chains. A scan shift simulation passes a pattern through each chain.

=========
Floorplan
=========

This section gives grade 1's floorplan, which grade 2 shares. The multi-band
derivative's is given in section `Multi-band derivative`_.

Partition
---------

The partition is a 2:1 rectangle. Its size is the larger of the minimum outline
and the outline that 48% utilization gives at the first synthesis, and it is
fixed at RTL freeze. The capture SRAM (16.72 x 84.00 um) sets the minimum. It
is only flipped, never turned, so its pins stay on M4 tracks, and it needs
ceil(84.00 / 0.27) = 312 rows, 84.24 um. The minimum outline is thus
168.48 x 84.24 um. With the two SRAMs (2,960.58 um2) and 26,000 cells at
0.148 um2, it holds 48.0% of its 14,192.76 um2, so the first synthesis shows
whether the minimum binds. It filled 43.7%, so the minimum binds (55.5% after
routing, ch-signoff-04). The objects are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Object
     - Place
   * - Coefficient SRAM (33.25 x 46.80 um)
     - west edge, flush, mirrored so that its pins face east, mid-height
   * - Capture SRAM (16.72 x 84.00 um)
     - flush east, south and north, pins facing west
   * - Lanes 0 to 3
     - columns between the SRAMs, west to east, running south to north
   * - ``smp_*`` pins
     - south edge, under their lanes
   * - ``dac_*`` pins
     - north edge, over their lanes
   * - ``cap_*`` pins
     - south edge, east part
   * - ``rb_*``, ``cf_switch``, ``scan_*``, ``rst_n``, ``dsp_clk``
     - south edge, west and middle

The partition routes on M1 to M6. One M6 track in three is blocked inside the
partition and shown free in its abstract, for top buses that cross it.

Top
---

The four partitions stand in a row from west to east with 10.8 um channels. A
west block of 60.48 um runs the full height. It holds the register port, the
feedback input, the BIST sequencer, the reset synchronizers and scan control
near the west edge, and the two 256x64 SRAMs and the 128x64 SRAM in a column on
its east side with their pins facing west, so that no SRAM blocks the west
pins. The SRAMs block M1 to M4, so the 256x64 SRAMs hang from the core's north
edge and the 128x64 SRAM stands on its south edge, which leaves a 4.3 um
passage on every layer at the height of the south strip. A south strip of
25.92 um under the partitions holds the correlator and its capture
multiplexer between the four capture buses, under u_ch1, and carries the
sample wires north to the partitions. The correlator has no placement region:
global placement puts it there. The channels between the partitions carry
wires only and hold no rows. A north margin of 4.32 um holds the DAC port
buffers, and an east margin of 4.32 um closes the outline. With minimum partitions the die measures

.. code-block:: text

   width  = 60.48 + 4 x 168.48 + 3 x 10.8 + 4.32 = 771.12 um
   height = 25.92 + 84.24 + 4.32                  = 114.48 um

Each partition origin lies on a multiple of 8.64 um in y and 0.432 um in x.
8.64 um is the least common multiple of the 0.27 um row and of three 0.064 um
M6 pitches, and it also holds whole M1 to M5 pitches, so the reserved M6 tracks
of all four partitions fall on the top's M6 grid. 0.432 um is the least common
multiple of the 0.054 um site and the 0.036 and 0.048 um track pitches of M1
to M6 in x. The
origins are listed below.

===========  ============  ============
Instance     x (um)        y (um)
===========  ============  ============
``u_ch0``    60.48         25.92
``u_ch1``    239.76        25.92
``u_ch2``    419.04        25.92
``u_ch3``    598.32        25.92
===========  ============  ============

The top pins are placed with samples on the south edge, DAC codes on the north
edge, and feedback, register port, clocks, resets and scan on the west edge.
The scan pins of the partitions' chains (bits 0 to 15) stand on the south
edge under their partition pins instead, because from the west edge they
missed their port budget on the wire (top-route-01).
The top routes signals on M1 to M7. M8 and M9 carry power only.

=========================
Power grid and IR drop
=========================

An area array of bumps at 50 um pitch lands on M9, alternating VDD and VSS in a
checkerboard centred on the die. The top grid has M9 vertical straps under each
bump column, M8 horizontal straps and M7 vertical straps that also cross the
partitions. The partition grid has M1 and M2 rails, M5 vertical straps and
minimum-width M6 lines beside the reserved tracks, which are its supply pins. A
wider M6 strap would cover a reserved track. The top's M7 straps therefore lie
directly over the partition's M5 straps, at the same pitch and offset, with a
via stack at each crossing, so the current flows down the stacks and not along
the thin M6 pins. As built, the partition's M5 straps are 0.120 um wide at a
pitch of 5.184 um (ch-grid-01), and the grid of both levels is tabulated in
the Integration Datasheet, section Power grid.

The limit is 3% static drop per rail at 1.25 times the peak workload power,
analysed flat. The drops of the two levels add, so the limit is shared between
them, and because the drop is linear in current each share at 1.25 times peak
is divided by 1.25 for an analysis at the workload's own power. The split is
given below.

============================================  ==============  ========
Level                                         At 1.25 x peak  At 1.0 x
============================================  ==============  ========
Top, bumps to partition pins and top cells    2.0%            1.6%
Partition, supply pins to cells               1.0%            0.8%
Flat, project script                          3.0%            2.4%
============================================  ==============  ========

The peak workload is the testbench run ``workload``: all four channels at full
scale with noise-like multicarrier input at the highest crest factor, a
coefficient switch and the correlator running. The flat analysis loads each
64x256 and 256x128 SRAM with 3 mW and each 256x64 and 128x64 SRAM with 1.5 mW,
24 mW in the four partitions and 4.5 mW at the top. The level checks take SRAM
power from Liberty, about 3.3 mW per clocked macro whatever its size, which is
at or above the required figure because the SRAM clocks run in the workload.
No extra macro power is added, since it would count each SRAM twice, except
for the multi-band derivative's bank (section `SRAM loads for IR drop`_). At
the top, each ``dpd_channel`` instance is loaded with its partition's own
workload power, not with the Liberty figure of a clocked macro, which would
be far below the current of its two SRAMs and its logic. The top's drop run top-ir-01
loaded each partition with 24 mW (its 23.67 mW in ch-signoff-04, rounded up)
and read 0.867% on VDD, against 0.734% with the partitions at zero.

=======================
Partition port budgets
=======================

The partition budgets are derived from the top budgets. The samples and DAC
codes cross the top through buffers and wire only, so the partition sees the
top budget plus 90 ps for that crossing. The top interface buses run between a
top register and a partition pin register, and the top side carries the long
wires (up to about 600 um from the west block to ``u_ch3``), so it takes 55% of
the period and leaves 366.2 ps to the short pin-to-register path inside the
partition. The budgets are listed below. All ports have a BUFx4_ASAP7_75t_L
driver and a 10 fF load at both levels, and all minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 36 16 20 28

   * - Ports
     - Top budget
     - Partition budget
     - Derivation
   * - ``smp_*`` input
     - 325 ps
     - 415 ps
     - 325 + 90 top buffer and wire
   * - ``dac_*`` output
     - 405 ps
     - 495 ps
     - 405 + 90 top buffer and wire
   * - ``rb_*``, ``cf_switch``, ``cap_*``, ``rst_n``, input and output
     - internal
     - 447.6 ps
     - 55% of 813.8 ps to the top

============
Memory depth
============

The memory depth per branch D sets the row width, the number of correlation
terms and so the correlation time. With 2D basis functions per phase the
correlator needs 2D(2D+1)/2 Gram terms and 2D cross terms, one pass of 256
clocks each. The row holds 4 phases x 2 orders x D taps of 8 bits, plus 96
filter bits and 32 offset bits. The three depths the architects accept compare
as follows.

=====  ===============  ===========  ====================  =============
D      Basis functions  Terms        Pass clocks           Row bits
=====  ===============  ===========  ====================  =============
1      2                3 + 2 = 5    1,280                 192
2      4                10 + 4 = 14  3,584                 256
3      6                21 + 6 = 27  6,912                 320
=====  ===============  ===========  ====================  =============

D = 3 needs 320 bits, which no longer fit the 256-bit row of the 64x256 SRAM,
and 6,912 pass clocks alone exceed the 4,200-clock limit. D is therefore 2,
which fills the row. At D = 2 the final netlists hold 22,893 logic cells in
the partition and 14,984 of the top's own, within the plan of 26,000 and
17,000, so D stays 2.

==============
Speed grade 2
==============

Grade 2 serves an RF DAC that interleaves four sub-DACs at 5.89824 GS/s. With
four samples per clock, dsp_clk runs at 1.47456 GHz, a period of 678.17 ps,
which the limits round down to 678.1 ps. Grade 2 has the function of release
1.1 (the 1.0 design with the saturation flags) and is a drop-in for grade 1:
the partition and die outlines, the pins and their order and the bump map are
those of grade 1. It is a new implementation at the faster clock, built from
the same sources with the patches of release 1.1 applied. Grade 1 stays as
released.

Limits
------

The limits of grade 2 are those of grade 1 with the two values below changed.
Everything else stands, the cfg_clk and shift clocks, hold uncertainty,
corners, derates, the drop limits, routing layers, outlines and the testbench
goals included.

===============================  ============  ============================
Item                             Grade 1       Grade 2
===============================  ============  ============================
dsp_clk period, ``func``         813.8 ps      678.1 ps
dsp_clk setup uncertainty        24.4 ps (3%)  20.4 ps (3%)
===============================  ============  ============================

The top's port budgets are absolute and do not change: samples in 325 ps, DAC
codes out 405 ps, feedback in 440 ps and the register port 3.6 ns. The
upconverter, the DAC and the observation receiver keep their own timing
whatever dsp_clk runs at.

Budgets and exceptions
----------------------

The partition budgets are derived again for 678.1 ps. A constant that was a
share of the period follows the new period, and one that stands for wire or
for another device stays. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Item
     - Grade 1
     - Grade 2
     - Reason
   * - Partition ``smp_*`` input
     - 415 ps
     - 415 ps
     - top budget 325 ps plus 90 ps for the top's buffers and wire, neither
       of which scales with the clock
   * - Partition ``dac_*`` output
     - 495 ps
     - 495 ps
     - top budget 405 ps plus the same 90 ps
   * - Partition ``rb_*``, ``cf_switch``, ``cap_*``, ``rst_n``
     - 447.6 ps
     - 373.0 ps
     - 55% of the period to the top, which carries the long wires
   * - Partition ``scan_*``, mode ``func``
     - 447.6 ps
     - 373.0 ps
     - same share as the other top interface pins
   * - Top reset pins, maximum delay
     - 813.8 ps
     - 678.1 ps
     - one dsp_clk period to the synchronizers
   * - Top crossings cfg_clk to dsp_clk and back, maximum delay
     - 813.8 ps
     - 678.1 ps
     - one dsp_clk period, so that the held data settle before the
       synchronized control selects them
   * - Top ``scan_*``, mode ``func``
     - 100 ps
     - 100 ps
     - quiet pins, most of the period left to the wire

The partition's internal path from a DAC code register to its pin thus has
678.1 - 20.4 - 495 = 162.7 ps, against 294.4 ps in grade 1, and the top's
path from a partition pin to the DAC port keeps its 90 ps.

Power
-----

The workload runs at 678.1 ps, so the power of each level rises with the
clock. The top loads each ``dpd_channel`` instance with the grade 2
partition's own workload power, rounded up, and the flat analysis takes
1.25 times the grade 2 workload with the SRAM loads of grade 1. The drop
limits of both levels and the flat 3% per rail stand.

=====================
Multi-band derivative
=====================

The multi-band derivative keeps 256 coefficient sets in each channel instead
of 64 (four bands, sixteen power steps and four temperature points), for a
radio unit that hops between bands. It is a new tapeout of all layers at
grade 1's 813.8 ps (1.2288 GHz). Its function is that of grade 1's hand-off
of release 1.5 (the release 1.1 function with revision B's clock gating and
ECO 2's DAC_FORMAT) with one change. Each partition's coefficient bank is
one ``fakeram7_256x256``, COMMIT and LOAD take the row in bits [7:0] and
ignore bits [31:8], and ID has a value of its own (section
`Register map summary`_). Everything else is unchanged: the ports and their
budgets, the rest of the register map, latency, throughput, both capture
paths, the correlator, the top's three SRAMs, BIST of all eleven SRAMs, scan,
clocks, modes, the drop shares, the layers, the bump pitch and the Vt rule.
The behaviour at the ports is given in the Interface Specification, section
Multi-band derivative.

Revision B's implementation methods carry over: clock gates without hold
multiplexers, hold repaired after routing with delay cells, LVT swaps, and
groups of spare cells within 30 um of every point of each core. The
DAC_FORMAT register and its gates are built from the RTL as ordinary logic,
not connected from spare cells.

Build and sign-off
------------------

Make builds the derivative with ``GRADE=mb`` into ``build/mb``. Its sources
are grade 1's with the patches of revision B, of ECO 2 and of the derivative
applied to a copy, and the levels keep their modules ``dpd_channel`` and
``dpd_top``. The released configurations and their files do not change. The
derivative's sign-off configurations and their locked limits are listed
below.

=========  ================================  ========================================
Level      Configuration                     Limits
=========  ================================  ========================================
Partition  ``signoff/dpd_channel_mb.toml``   ``signoff/dpd_channel_mb.limits.toml``
Top        ``signoff/dpd_top_mb.toml``       ``signoff/dpd_top_mb.limits.toml``
=========  ================================  ========================================

The limits are grade 1's without the outline, which joins them at the
derivative's RTL freeze.

Coefficient bank
----------------

The derivative's bank is compared with grade 1's bank and with the capture
SRAM below. All three have their pins on M4 along the west edge and the same
read timing.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Macro
     - Words x bits
     - Size (um)
     - Liberty area (um2)
     - Used in
   * - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.80
     - 1,517
     - grade 1 and grade 2 bank
   * - ``fakeram7_256x256``
     - 256 x 256
     - 33.25 x 84.00
     - 2,752
     - derivative bank
   * - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.00
     - 1,444
     - capture, every part

The 256x256's pins lie in three groups along its west edge. The read data
(``rd_out``) occupy y = 0.05 to 36.77 um of the macro, the write data
(``wd_in``) y = 39.74 to 76.46 um, and the address, the controls and the
clock the top 5 um.

Partition outline
-----------------

The outline is the 2:1 rectangle that 48% utilization gives at the
derivative's first synthesis, and never smaller than the two full-height
SRAMs need. It is made of whole 0.27 um rows, and its width lies on the
0.432 um grid so that every partition origin at the top stays on the track
grid (section `Top`_). A width of 2 x 0.27 n um is a multiple of 0.432 um
only when the row count n is divisible by four. The first synthesis (run
mb-01) is compared with grade 1's below.

===============================  ===================  ======================
Item                             Grade 1              Multi-band derivative
===============================  ===================  ======================
Cells at first synthesis         22,482               22,100
Standard cells                   3,234 um2            3,226 um2
Memories (footprints)            2,961 um2            4,197 um2
Cells and memories               6,195 um2            7,423 um2
Rows                             312                  328
Outline                          168.48 x 84.24 um    177.12 x 88.56 um
Utilization at first synthesis   43.7%                47.3%
Bound by                         capture SRAM height  48% utilization
===============================  ===================  ======================

The memories count by their footprints, as sign-off counts them: the
256x256 bank (33.25 x 84.0 um, 2,793 um2) and the capture SRAM
(16.72 x 84.0 um, 1,404 um2). The outline follows from them and the
standard cells.

.. code-block:: text

   area at 48%   = 7,423 / 0.48            = 15,465 um2
   2:1 height    = sqrt(15,465 / 2)        = 87.94 um = 325.7 rows
   rows          = 328, the next count divisible by four
   height        = 328 x 0.27              = 88.56 um
   width         = 2 x 88.56               = 177.12 um = 410 x 0.432 um
   utilization   = 7,423 / (177.12 x 88.56) = 47.3%

Both SRAMs are 84.0 um tall, so they fit within the 88.56 um height.

Memory placement
----------------

The two SRAMs stand the full height on either side of the four lanes, each
with its pins facing the lanes, as listed below. The data flow sets their
places. Coefficient rows leave the bank for the shadow register and move
from there to the working registers in the lanes, the staging register
writes the bank, and the lanes write the capture SRAM, whose read data go
south to the ``cap_*`` pins.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Object
     - Place
     - Orientation
   * - Coefficient bank (33.25 x 84.00 um)
     - origin at (0, 0), flush with the west and south edges
     - MY, pins facing east
   * - Capture SRAM (16.72 x 84.00 um)
     - flush with the east and south edges, origin x = 160.40 um
     - R0, pins facing west
   * - Lanes 0 to 3
     - columns between the SRAMs' pin-side keep-outs, x = 35.41 to
       158.24 um, west to east
     -
   * - Shadow register
     - beside ``rd_out``, the bank's lower 37 um
     - placed by the placer
   * - Staging register
     - beside ``wd_in``, the middle of the bank
     - placed by the placer

The pin-side keep-out is 2.16 um and the other sides' 1.08 um, as in grade
1. The working registers stay in their lanes, where the stages that read
them stand.

Partition pins
--------------

Grade 1 placed ``scan_*`` and every ``rb_*`` pin (83 pins) at x = 1.26 to
31.98 um of the south edge. The derivative's bank and its keep-out cover the
south edge up to x = 35.41 um (33.25 um of macro and 2.16 um of keep-out)
over 84 of the 88.56 um height, so a pin there could not be registered beside
it. No pin therefore lies west of x = 35.41 um. The groups are listed below
from west to east along each edge.

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 34

   * - Edge
     - Group
     - Pins
     - Place
   * - south
     - ``scan_in``, ``scan_out`` and every ``rb_*`` pin
     - 83
     - from 0.5 um east of the bank's keep-out (x = 35.91 um)
   * - south
     - ``smp_data`` of lanes 0 and 1
     - 32
     - under their lanes, lane 0 east of the group above
   * - south
     - ``smp_valid``, ``dsp_clk``, ``rst_n``, ``cf_switch``, ``scan_en``,
       ``scan_mode``
     - 6
     - middle of the lane region, within 1.5 um of x = 96.83 um
   * - south
     - ``smp_data`` of lanes 2 and 3
     - 32
     - under their lanes
   * - south
     - ``cap_*``
     - 139
     - beside the capture SRAM's keep-out
   * - north
     - ``dac_code`` of each lane, ``dac_valid`` at the middle
     - 57
     - over the lanes, as in grade 1

The middle group keeps the clock pin at the middle of the lanes as grade 1
does, because the clock tree's root then sits at the centre of its sinks.
Every pin is on M5, at least three free M5 tracks from the next pin and clear
of the M5 straps.

Partition power grid
--------------------

The grid is grade 1's (section `Power grid and IR drop`_). Its shapes are
listed below.

=========  ==================================================================
Layer      Shapes
=========  ==================================================================
M1, M2     rails on every row
M5         vertical straps of 0.120 um in VDD and VSS pairs, pitch 5.184 um,
           offset 2.700 um
M6         minimum-width horizontal supply lines at a pitch of 5.760 um,
           which are the partition's supply pins
=========  ==================================================================

The SRAMs block M1 to M4 only. The M5 straps therefore keep their pitch and
offset over the whole width, run over both SRAMs, and take vias onto the
SRAMs' M4 supply pins wherever they cross them. The rows beside each SRAM
keep their rails up to its supply halo, which equals the narrow keep-out of
1.08 um. Every third M6 track (y = 0.016 + k x 0.192 um) is
blocked in the partition over the SRAMs as over the lanes, shown free in the
abstract and left to the top, and the M6 supply lines stand beside the
reserved tracks as in grade 1.

Top floorplan
-------------

The top keeps grade 1's plan around the larger partitions: a west block of
60.48 um, the four partitions in a row with channels of 10.8 um (the limit is
12 um), a south strip of 25.92 um with the correlator under ``u_ch1``, a
north margin of 4.32 um and an east margin of 4.32 um. The die measures

.. code-block:: text

   width  = 60.48 + 4 x 177.12 + 3 x 10.8 + 4.32 = 805.68 um
   height = 25.92 + 88.56 + 4.32                  = 118.80 um

The partition width of 177.12 um is 410 steps of 0.432 um and a channel is
25, so every origin lies on the 0.432 um grid in x, and y = 25.92 um is
three steps of 8.64 um. The origins are listed below.

===========  ============  ============
Instance     x (um)        y (um)
===========  ============  ============
``u_ch0``    60.48         25.92
``u_ch1``    248.40        25.92
``u_ch2``    436.32        25.92
``u_ch3``    624.24        25.92
===========  ============  ============

The layers are grade 1's. The partition routes on M1 to M6 with one M6
track in three left to the top, the top routes signals on M1 to M7, and M8
and M9 carry power only.

Bumps and top grid
------------------

The bump array is laid out again on the new die by grade 1's rule: a 50 um
pitch, centred on the die, VDD and VSS alternating in a checkerboard, every
bump whose 14 um pad lies wholly inside the die, landing on M9. On the
805.68 x 118.80 um die this gives 16 columns by 3 rows, as on grade 1's die,
at new positions. The top grid is grade 1's, with M9 vertical straps under
each bump column, M8 horizontal straps and M7 vertical straps. Over each
partition the M7 straps lie directly over the partition's M5 straps of the
same net, at their pitch and offset from the partition's origin, with a via
stack at each crossing with a partition M6 supply line.

SRAM loads for IR drop
----------------------

The requirements give no power figure for a 256x256. Their figures double
with the word width at equal depth (256x64 at 1.5 mW, 256x128 at 3 mW) and
do not change with depth at equal width (128x64 and 256x64 at 1.5 mW). By
width the 256x256 draws as two 256x128, 6 mW, and by depth as the 64x256,
3 mW. The flat analysis takes the higher reading, 6 mW, as the project's
assumption, and the other SRAMs keep their figures. The loads are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 46

   * - SRAM
     - Count
     - Flat analysis
     - Level checks
   * - 256x256, coefficient bank
     - 4
     - 6 mW each
     - Liberty, about 3.4 mW at 1.2288 GHz, plus 2.6 mW of ``macro_mw``
   * - 256x128, capture
     - 4
     - 3 mW each
     - Liberty
   * - 256x64, feedback capture
     - 2
     - 1.5 mW each
     - Liberty
   * - 128x64, results
     - 1
     - 1.5 mW
     - Liberty

The flat analysis thus takes 36 mW of SRAM load in the four partitions and
4.5 mW at the top. Liberty gives the 256x256 the 64x256's power, so without
an addition the partition's check would run 2.6 mW under the assumed load,
and so would the top's, which loads each partition from the partition's run.
The partition's sign-off configuration therefore adds ``macro_mw`` of 2.6 mW
to each ``fakeram7_256x256``. It is the one exception to the rule of section
`Power grid and IR drop`_, and it holds for this macro alone. The top loads
each ``dpd_channel`` instance with the workload power of the derivative
partition's own sign-off run. Each analysis, flat and at each level, reports
the SRAM load that it used. The drop limits are grade 1's.

Scan
----

The derivative's DAC_FORMAT register is synthesized with the rest of the
channel, so it is a scan flop on a chain like every other register. The
8-bit row field adds two bits to the load row, the request address and the
bank BIST's address counter. The partition's four chains hold 1,109 flops
each (4,436 in all, against grade 1's 4,429), as traced on its first layout. Scan
shift and capture change DAC_FORMAT as they change every register, so a dsp
reset or a DAC_FORMAT write must follow any scan test, as in grade 1.

Derivative targets
------------------

The derivative is held to grade 1's targets with the margins of grade 1's
hand-off, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - Value
     - Checked by
   * - Sign-off
     - SIGNOFF PASS with the release bars at both levels, and every own
       check passing
     - sign-off command, project scripts
   * - Setup slack
     - +10 ps or more at SS, at each level and flat
     - sign-off timing, flat timing
   * - Hold slack
     - +3 ps or more at SS, TT and FF, at each level and flat
     - sign-off timing, flat timing
   * - Static IR drop
     - 0.8% in the partition and 1.6% at the top at the workload's power,
       3% flat at 1.25 times it
     - sign-off, flat IR analysis
   * - SLVT share
     - 35% of cells or less
     - project script
   * - Latency
     - 12 dsp_clk cycles, equal on all channels
     - testbench run ``workload``
   * - Throughput
     - 4 samples per clock on every channel, no stall
     - testbench run ``workload``
   * - Correlation time
     - 4,200 clocks or fewer
     - testbench run ``workload``

Hold cells, standard-cell area and workload power are reported against
grade 1's hand-off (ECO 2), with the cause of each difference over 5%.
