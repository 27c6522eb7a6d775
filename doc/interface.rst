################################
Sfax-DPD Interface Specification
################################

.. sectnum::
   :depth: 2

=====
Ports
=====

Subsystem ports
---------------

``dpd_top`` has the ports listed below. Every input and output is registered
next to its pin, except ``smp_*`` and ``dac_*``, which pass the top as wires
and buffers and are registered in the partitions. The top also taps
``smp_valid`` into pin registers of its own for the capture gap monitor.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 9 61

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``dsp_clk``
     - in
     - 1
     -
     - datapath clock, 813.8 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 8 ns, asynchronous to dsp_clk
   * - ``dsp_rst_n``
     - in
     - 1
     -
     - dsp domain reset, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - cfg domain reset, active low, asynchronous at the pin
   * - ``smp_valid``
     - in
     - 4
     - dsp
     - bit c qualifies the four samples of channel c
   * - ``smp_data``
     - in
     - 256
     - dsp
     - channel c, phase p at [64c + 16p +: 16], two's complement
   * - ``dac_valid``
     - out
     - 4
     - dsp
     - bit c qualifies the four codes of channel c
   * - ``dac_code``
     - out
     - 224
     - dsp
     - channel c, phase p at [56c + 14p +: 14], two's complement or, from
       release 1.5 in grade 1, offset binary (section DAC code format), 0
       for a channel whose ``dac_valid`` is low
   * - ``fb_valid``
     - in
     - 1
     - dsp
     - qualifies ``fb_data`` (monitored only)
   * - ``fb_data``
     - in
     - 64
     - dsp
     - feedback lane l at [16l +: 16], two's complement
   * - ``reg_req``
     - in
     - 1
     - cfg
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - cfg
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     -
     - bit 4c + k is chain k of ``u_ch<c>``, bits 16 to 18 the top dsp_clk
       chains, bit 19 the top cfg_clk chain
   * - ``scan_out``
     - out
     - 20
     -
     - same mapping as ``scan_in``

Partition ports
---------------

``dpd_channel`` has the ports listed below. All except the scan pins are on
dsp_clk, and every input and output, ``rst_n`` included, is registered next to
its pin. ``rb_rdata`` and ``cap_rdata`` come straight from output registers.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 70

   * - Port
     - Dir
     - Bits
     - Description
   * - ``dsp_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from the top's distribution register
   * - ``smp_valid``
     - in
     - 1
     - qualifies the four samples
   * - ``smp_data``
     - in
     - 64
     - phase p at [16p +: 16]
   * - ``dac_valid``
     - out
     - 1
     - qualifies the four codes, ``smp_valid`` delayed by 12 cycles
   * - ``dac_code``
     - out
     - 56
     - phase p at [14p +: 14], 0 while ``dac_valid`` is low
   * - ``rb_req``
     - in
     - 1
     - one-cycle pulse, sent only to the addressed channel
   * - ``rb_we``
     - in
     - 1
     - 1 for a write
   * - ``rb_addr``
     - in
     - 8
     - word index in the channel (byte address bits [9:2])
   * - ``rb_wdata``
     - in
     - 32
     - write data
   * - ``rb_ack``
     - out
     - 1
     - one-cycle pulse when the access is complete
   * - ``rb_rdata``
     - out
     - 32
     - read data, valid with ``rb_ack``, 0 otherwise
   * - ``cf_switch``
     - in
     - 1
     - one-cycle pulse, sent to all four channels in the same cycle
   * - ``cap_start``
     - in
     - 1
     - one-cycle pulse, starts a capture
   * - ``cap_ren``
     - in
     - 1
     - correlator read of the capture SRAM
   * - ``cap_raddr``
     - in
     - 8
     - capture word address
   * - ``cap_rdata``
     - out
     - 128
     - capture word, three cycles after ``cap_ren``
   * - ``cap_busy``
     - out
     - 1
     - capture SRAM in use by a capture or by BIST
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chains 0 to 3

Port timing
-----------

The external delays are listed below. An input delay is the time after the
clock edge at which the input settles, and an output delay is the time that
the receiver needs before the next edge. All minimum delays are 0, and each port is driven by a
BUFx4_ASAP7_75t_L and loaded with 10 fF. The derivation of the partition
figures is in the Design Specification, section Partition port budgets.

=========  ================================  =======  ========  ========
Level      Ports                             Clock    Input     Output
=========  ================================  =======  ========  ========
top        ``smp_*``                         dsp_clk  325 ps
top        ``dac_*``                         dsp_clk            405 ps
top        ``fb_*``                          dsp_clk  440 ps
top        ``reg_*``                         cfg_clk  3.6 ns    3.6 ns
partition  ``smp_*``                         dsp_clk  415 ps
partition  ``dac_*``                         dsp_clk            495 ps
partition  ``rb_*``, ``cf_switch``,          dsp_clk  447.6 ps  447.6 ps
           ``cap_*``, ``rst_n``
=========  ================================  =======  ========  ========

The scan ports are budgeted in both modes. In mode ``func``, where they are
quiet, the top gives them 100 ps and the partition 447.6 ps. In mode
``shift``, with both clocks at 10 ns, the top gives them 3.0 ns and the
partition 5.5 ns.

=================
Timing references
=================

Port cycle u is the dsp_clk cycle between rising edges u and u + 1. Inputs
driven in port cycle u are sampled at edge u + 1, and outputs of port cycle u
change after edge u. The timing figures below count port cycles at the top
pins. The ``smp_*`` and ``dac_*`` pins of the top and the partition see the
same cycles.

The datapath has a fixed latency. On each channel ``dac_valid`` in cycle
t + 12 equals ``smp_valid`` in cycle t, and lane p of ``dac_code`` in cycle
t + 12 is d(4t + p) while ``dac_valid`` is high and 0 otherwise, or
d(4t + p) + 8,192 in offset binary (section DAC code format). The value of d
follows the arithmetic of the Design Specification, section Channel datapath.

TIME is a free-running 32-bit count of dsp_clk cycles that wraps at 2^32. If r
is the first port cycle in which ``dsp_rst_n`` is sampled high, then

.. code-block:: text

   TIME(u) = u - r - 3

so TIME is 0 in port cycle r + 3. A register read returns TIME of the cycle in
which the read is performed. The stamp registers relate the commands to the
sample stream as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reference
     - Meaning
   * - CMD_STAMP
     - TIME of the cycle in which the last accepted capture command was
       performed
   * - u0
     - CMD_STAMP + 4. Capture word k holds the four samples on ``smp_data`` in
       the port cycle with TIME = u0 + k, k = 0 to 255.
   * - Aligned feedback
     - fbal(j) is feedback stream sample 4(u0 + Dc) + Do + j, where the stream
       index of lane l in the cycle with TIME = u is 4u + l
   * - DONE_STAMP
     - TIME of the cycle of the last results write of the last completed
       correlation. ``corr_cycles`` = DONE_STAMP - CMD_STAMP (modulo 2^32).
   * - SWITCH_STAMP
     - TIME of the CF_SWITCH write cycle + 2. ``cf_switch`` is high at the
       partition pins in the cycle with TIME = write + 1. The samples on
       ``smp_data`` in the cycle with TIME = SWITCH_STAMP are the first to use
       the new set, on all phases of all channels, and their codes appear
       at TIME = SWITCH_STAMP + 12.

=============
Register port
=============

Protocol
--------

The register port is a four-phase request and acknowledge on cfg_clk. One
transfer runs as follows.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It may raise ``reg_req`` only while ``reg_ack`` is low.
2. The master holds ``reg_req`` and all three buses until ``reg_ack`` is high.
3. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` carries the data while ``reg_ack`` is high. A write returns 0.
4. The master drops ``reg_req``.
5. The block drops ``reg_ack``. ``reg_rdata`` is 0 while ``reg_ack`` is low.

Every request is performed exactly once. The block performs one transfer at a
time, in the order the master issues them, so two accesses do not overlap at
any register or memory behind the port.

Timing
------

The port is sampled and driven on rising edges of cfg_clk. The master's
outputs may change up to 3.6 ns after an edge, and ``reg_ack`` and
``reg_rdata`` change no later than 4.4 ns after the edge that launches them.
The request crosses to dsp_clk and the acknowledge returns through two-flop
synchronizers, so the acknowledge latency is not fixed and a master must not
depend on it. The dsp side performs two accesses at least four cfg_clk cycles
(32 ns, 39 dsp_clk cycles) apart, because each request can rise only after the
acknowledge of the previous one has crossed to cfg_clk and back. A channel
access adds the partition's ``rb_*`` round trip. A results read waits while the
correlator writes, and during a top BIST until the results SRAM's engine ends,
up to about 1,280 dsp_clk cycles (1.04 us) after the start. cfg_clk may stop
while ``reg_req`` and ``reg_ack`` are low and no reset is in progress.

============
Register map
============

Addresses are byte addresses of 32-bit words. Bits of a field marked R ignore
writes, bits outside the fields read 0 and ignore writes, and write-only
registers read 0. Unmapped addresses (0x0030 to 0x0FFF, offsets 0x030 to 0xFFF
of each channel window, 0x5000 to 0x7FFF and 0x8400 to 0xFFFF) read 0 and
ignore writes. From release 1.5, grade 1 maps offset 0x030 of each channel
window (DAC_FORMAT), and offsets 0x034 to 0xFFF stay unmapped, as does the
top's 0x0030. The reset values below apply after a dsp reset. A cfg reset
changes no register.

Top registers
-------------

The top registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 13 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - by part
     - identification, 0x4450_4401 in grade 1 and grade 2 (every release)
       and 0x4450_4D01 in the multi-band derivative
   * - 0x0004
     - STATUS
     - R, W1C
     - 0x0000_0001
     - status bits, listed below
   * - 0x0008
     - CAP_CMD
     - W, R
     - 0
     - write: [1:0] channel, starts a capture or is refused. Read: [1:0]
       channel of the last accepted capture.
   * - 0x000C
     - FB_DELAY
     - RW
     - 0
     - [11:0] Dc in clocks, [13:12] Do in samples, taken by a capture when
       its command is accepted
   * - 0x0010
     - LOOP_GAIN
     - RW
     - 0x0000_4000
     - [15:0] g, signed Q2.14 (reset value 1.0), taken by a capture
       when its command is accepted
   * - 0x0014
     - CF_SWITCH
     - W
     - 0
     - any write sends ``cf_switch`` to all four channels
   * - 0x0018
     - BIST_CTRL
     - W
     - 0
     - [0] = 1 starts the three top BIST engines together
   * - 0x001C
     - BIST_STATUS
     - R
     - 0
     - top BIST bits, listed below
   * - 0x0020
     - TIME
     - R
     - 0
     - dsp_clk cycle count
   * - 0x0024
     - CMD_STAMP
     - R
     - 0
     - TIME of the last accepted capture command
   * - 0x0028
     - DONE_STAMP
     - R
     - 0
     - TIME of the last results write of the last completed correlation
   * - 0x002C
     - SWITCH_STAMP
     - R
     - 0
     - TIME of the first cycle of samples on the new set after the last
       CF_SWITCH write

The STATUS and BIST_STATUS bits are listed below. A write of 1 clears a W1C
bit. If the event that sets a bit occurs in the cycle of the clearing write,
the bit stays set.

.. list-table::
   :header-rows: 1
   :widths: 16 7 20 9 9 39

   * - Register
     - Bit
     - Name
     - Access
     - Reset
     - Meaning
   * - STATUS
     - 0
     - DSP_RESET_SEEN
     - R, W1C
     - 1
     - set by every dsp reset, cleared by no reset
   * - STATUS
     - 1
     - CORR_BUSY
     - R
     - 0
     - a capture is accepted and its last results write is still to come
   * - STATUS
     - 2
     - CMD_REFUSED
     - R, W1C
     - 0
     - a capture command, a BIST start or a channel BIST start was refused
       at the top
   * - STATUS
     - 3
     - RESULT_HALF
     - R
     - 0
     - results half of the latest complete correlation
   * - STATUS
     - 4
     - RESULT_VALID
     - R
     - 0
     - a correlation has completed since the dsp reset
   * - STATUS
     - 5
     - CAP_GAP
     - R
     - 0
     - a valid bit was low in the windows of the last accepted capture
   * - STATUS
     - 6
     - BIST_BUSY
     - R
     - 0
     - the top BIST runs
   * - BIST_STATUS
     - 0
     - busy
     - R
     - 0
     - the top BIST runs
   * - BIST_STATUS
     - 1
     - done
     - R
     - 0
     - the top BIST has ended since its last start
   * - BIST_STATUS
     - 2
     - fb SRAM 0 fail
     - R
     - 0
     - mismatch in feedback SRAM 0
   * - BIST_STATUS
     - 3
     - fb SRAM 1 fail
     - R
     - 0
     - mismatch in feedback SRAM 1
   * - BIST_STATUS
     - 4
     - results SRAM fail
     - R
     - 0
     - mismatch in the results SRAM

Channel registers
-----------------

Channel c (0 to 3) occupies the window from 0x1000(c+1), and ``rb_addr`` is
bits [9:2] of the address. Its registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 11 16 9 9 55

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 to 0x1C
     - STAGING0 to 7
     - RW
     - 0
     - word i holds coefficient row bits [32i +: 32]. Each write marks word i
       as written.
   * - 0x20
     - COMMIT
     - W
     - 0
     - writes the staging image to the SRAM row in the row field, [5:0]
       in grade 1 and grade 2 and [7:0] in the multi-band derivative. The
       bits above the field are ignored.
   * - 0x24
     - LOAD
     - W
     - 0
     - reads the SRAM row in the row field, as for COMMIT, into the
       shadow register
   * - 0x28
     - STATUS
     - R, W1C
     - 0
     - [0] STAGING_FULL (R), [1] COMMIT_REFUSED (W1C), [2] CMD_REFUSED (W1C),
       [3] CAP_BUSY (R, the partition's ``cap_busy``: high during a capture
       and while the channel BIST runs), [4] BIST_BUSY (R), [5] Y_CLIP (W1C, from release
       1.1), [6] D_CLIP (W1C, from release 1.1)
   * - 0x2C
     - BIST
     - W, R
     - 0
     - write: [0] = 1 starts March C- on both channel SRAMs. Read: [0] busy,
       [1] done, [2] coefficient SRAM fail, [3] capture SRAM fail.
   * - 0x30
     - DAC_FORMAT
     - RW
     - 0
     - [0] OFFSET: 0 gives the DAC codes in two's complement, 1 in offset
       binary (grade 1 from release 1.5; unmapped in earlier releases and in
       grade 2)

STAGING_FULL is high when all eight staging words have been written since the
last dsp reset.

Saturation flags
----------------

From release 1.1 the channel STATUS register reports clipping in the lanes.
Y_CLIP is set when a valid sample of any phase saturates at S7 (y rounded and
saturated to 16 bits), and D_CLIP when a valid sample of any phase saturates at
S11 (d rounded and saturated to 14 bits). A sample saturates when the value
before the clamp lies outside the result's range, so a result that equals a
range limit exactly does not set the flag. Samples of clocks with
``smp_valid`` low never set a flag, whatever their neighbours give them. Both
bits are W1C, are cleared by a dsp reset, and keep their value through a cfg
reset.

Each lane registers its saturation with the stage that saturates, the
channel gathers the four lanes in the next cycle, and the STATUS bit is set at
the end of that cycle. The table below gives the cycles at the channel's
ports for a sample on ``smp_data`` in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Event
     - Y_CLIP (S7)
     - D_CLIP (S11)
   * - Stage register holds the sample
     - c + 8
     - c + 12
   * - STATUS bit is 1 from cycle
     - c + 10
     - c + 14
   * - Earliest ``rb_req`` of a read that returns 1
     - c + 9
     - c + 13

A write of 1 to a bit with ``rb_req`` in cycle t clears it at the end of cycle
t + 1, unless a saturation reaches the bit in that cycle (a sample of cycle
t - 8 for Y_CLIP, t - 12 for D_CLIP), in which case the bit stays set. A sample
of a later cycle sets the bit again after the clear. After the clear the bit
therefore reports exactly the saturations of samples from cycle t - 8 (Y_CLIP)
or t - 12 (D_CLIP) on. As with every W1C bit, a saturation that comes after
the read that firmware acts on and before its clear is cleared unseen, so
firmware that must count every event reads again after the clear.

Through the register port the channel access takes place between the cycle in
which the dsp side samples ``reg_req`` and the cycle in which it raises the
acknowledge (section Register port), so a read reports the samples up to a
cycle inside that window and a clear keeps those from a cycle inside it.

DAC code format
---------------

From release 1.5, grade 1 can give each channel's DAC codes in offset binary,
as some RF DACs take them. DAC_FORMAT.OFFSET selects the format of all four
phases of its channel. In offset binary, bit 13 of each code is inverted, so
the code of value v is v + 8,192 and the most negative code is 0x0000. Codes
of cycles in which ``dac_valid`` is low stay 0 in both formats. The 12-cycle
latency, ``dac_valid`` and the code values are otherwise those of two's
complement.

A write to DAC_FORMAT with ``rb_req`` high at the partition pins in cycle t
changes OFFSET at the end of cycle t + 1, so a read in the next access
returns the new value. The code registers take OFFSET with each code, so the
codes of cycle t + 3, the cycle after the one in which ``rb_ack``
acknowledges the write, and of every later cycle are in the new format on all
four phases, and no clock carries codes of both formats. The first code in
the new format is that of the sample on ``smp_data`` in cycle t - 9. A write that gives OFFSET its present value changes nothing. A
read returns OFFSET in bit 0 and 0 in bits 31:1, and writes to bits 31:1 are
ignored.

The register is held in a flip-flop of the spare cells that revision B placed
for metal-only changes. It is on no scan chain, and it is cleared by the
channel's synchronous reset, like the STATUS bits, so a dsp reset clears it
and a cfg reset leaves it unchanged. Through the register port the change
falls three dsp_clk cycles after the top drives ``rb_req``, inside the window
between the cycle in which the dsp side samples ``reg_req`` and the cycle in
which it raises the acknowledge. The layout of the staging words is listed below, with the
identity set that the shadow and working registers take at reset. Under the
identity set, samples of 32,766 and 32,767 are clamped at S11 and set D_CLIP
(release 1.1).

=====  ========  ========  ========  ========  ==============
Word   [7:0]     [15:8]    [23:16]   [31:24]   Identity set
=====  ========  ========  ========  ========  ==============
0      as0 p0    as1 p0    ac0 p0    ac1 p0    0x0000_0000
1      as0 p1    as1 p1    ac0 p1    ac1 p1    0x0000_0000
2      as0 p2    as1 p2    ac0 p2    ac1 p2    0x0000_0000
3      as0 p3    as1 p3    ac0 p3    ac1 p3    0x0000_0000
4      h0 p0     h1 p0     h2 p0     h0 p1     0x4000_0040
5      h1 p1     h2 p1     h0 p2     h1 p2     0x0040_0000
6      h2 p2     h0 p3     h1 p3     h2 p3     0x0000_4000
7      off p0    off p1    off p2    off p3    0x0000_0000
=====  ========  ========  ========  ========  ==============

Results
-------

The results are read only, at 0x8000 + 0x200h + 8w for half h (0 or 1) and
word w (0 to 63). The low 32 bits are at +0 and the high 32 bits at +4, and
each register read is one SRAM read. Word w = 4 x pass + p holds the term of
pass 0 to 13 for phase p, the 40-bit accumulator sign-extended to 64 bits.
The correlator leaves words 56 to 63 unwritten. The SRAM keeps its contents
through all resets, and after power-up a word is undefined until a
correlation or a BIST writes it.

========
Commands
========

Capture
-------

A write to CAP_CMD selects channel [1:0] and is accepted unless CORR_BUSY or
BIST_BUSY is set or the selected channel reports ``cap_busy``. A refused
command sets STATUS.CMD_REFUSED and changes nothing else. An accepted command
sets CORR_BUSY, clears CAP_GAP, records CMD_STAMP and the channel, and
captures 256 words from u0. Capture i, counted from 0 after each dsp reset,
uses feedback SRAM i mod 2 and writes results half i mod 2. At its last results
write, DONE_STAMP is recorded, RESULT_HALF becomes i mod 2, RESULT_VALID is set
and CORR_BUSY is cleared.

Coefficients
------------

A COMMIT is refused with COMMIT_REFUSED unless STAGING_FULL is set, and with
CMD_REFUSED while the channel BIST runs. When both apply, only CMD_REFUSED is
set. An accepted COMMIT writes the staging image to the row and leaves the
staging words and their mask unchanged. A LOAD is refused with CMD_REFUSED
while the channel BIST runs. Otherwise it waits while a switch marker is in
flight and then reads the row into the shadow. A write to CF_SWITCH moves the
shadow into the working set of all four channels from SWITCH_STAMP on, and the
shadow keeps its contents.

The coefficient bank of a channel holds 64 rows in grade 1 and grade 2 and
256 rows in the multi-band derivative, and the row field of COMMIT and LOAD
is as wide as the bank needs. The bits above the field are ignored, not
checked, so in grade 1 and grade 2 row r + 64k is row r. A COMMIT of row 100
there writes row 36, and a LOAD of row 100 loads row 36. The derivative takes
rows 64 to 255 exactly as rows 0 to 63, under every rule of this document.
A firmware image that serves more than one part must read ID before it uses
a row above 63.

BIST
----

A write of 1 to BIST_CTRL[0] starts the three top engines unless CORR_BUSY or
BIST_BUSY is set, in which case it sets STATUS.CMD_REFUSED. A write of 1 to a
channel's BIST[0] is refused at the top with STATUS.CMD_REFUSED while CORR_BUSY
is set, and is then not sent to the channel. In the channel it is refused with
the channel's CMD_REFUSED while a capture runs, and it is ignored while the
channel BIST already runs. A write of 0 to either register does nothing. A
start clears done and the fail bits, and done is set when the last engine
ends. A passing BIST leaves its SRAMs all zeros.

Each engine makes one access a cycle, ten to a word, so the channel BIST
lasts as long as the engine of its longer SRAM. The capture SRAM has 256
words, and so has the coefficient bank in the multi-band derivative (64 in
grade 1 and grade 2), so in every part the channel BIST makes 2,560 accesses.
Its busy bit (BIST[0]) stays high for 2,560 dsp_clk cycles and at most 16
more, for the start register, the engines' status registers and their read
check. The testbench run ``bist`` measures it on each part.

===================
Requests that meet
===================

The register port performs one transfer at a time, and the datapath does not
stall for a command. The outcome is defined wherever two requests can meet on
one register or memory, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Results read while the correlator writes the results SRAM
     - The correlator write wins. The read waits and returns the stored word,
       and no result is lost. Half RESULT_HALF is stable, because the running
       correlation writes the other half. A word of the half being written
       is that of the earlier or of the running capture, and its low and high
       halves are two SRAM reads that may straddle a write.
   * - Capture command during a capture or correlation, on any channel
     - Refused, CMD_REFUSED set, nothing else changes, until the last
       results write of the running capture.
   * - Capture command while the selected channel's BIST runs
     - Refused, CMD_REFUSED set.
   * - Capture command while the top BIST runs
     - Refused, CMD_REFUSED set.
   * - LOAD, COMMIT, STAGING write or CF_SWITCH during a capture
     - Independent. The capture stores samples and cubes, which no
       coefficient affects, and the switch takes effect at SWITCH_STAMP as
       usual.
   * - LOAD while a switch marker is in flight
     - The LOAD waits (``rb_ack`` delayed) until the offset group has moved,
       about 12 dsp_clk cycles after the CF_SWITCH write, then loads the
       shadow. Through the register port the next access comes at least 39
       dsp_clk cycles later, so the wait does not occur there.
   * - CF_SWITCH while a switch marker is in flight
     - Cannot occur through the register port, for the same reason.
   * - COMMIT before all eight staging words are written since the dsp
       reset
     - Refused, COMMIT_REFUSED set, the SRAM row unchanged.
   * - STAGING writes, COMMIT, LOAD and CF_SWITCH in sequence
     - Performed in the master's order. COMMIT takes the staging image as it
       stands, and CF_SWITCH takes the shadow as it stands.
   * - COMMIT or LOAD while the channel BIST runs
     - Refused, channel CMD_REFUSED set.
   * - COMMITs of two row numbers with equal bits [5:0] in grade 1 or
       grade 2 (rows 36 and 100, for example)
     - Both write the same row, so the later image stays, and a LOAD of
       either number loads it. In the multi-band derivative rows 36 and 100
       are two rows, and only numbers with equal bits [7:0] share one.
   * - COMMIT or LOAD of a row from 64 to 255 during a capture (multi-band
       derivative)
     - Independent, as for any row.
   * - COMMIT or LOAD of a row from 64 to 255 while the channel BIST runs
       (multi-band derivative)
     - Refused, channel CMD_REFUSED set, as for any row.
   * - LOAD of a row from 64 to 255 while a switch marker is in flight
       (multi-band derivative)
     - The LOAD waits as for any row, then loads that row into the shadow.
   * - COMMIT or LOAD of a row from 64 to 255 that waits for or is cut by a
       dsp reset (multi-band derivative)
     - As for any row, phase by phase as in section Reset during a
       transfer. The reset clears the staging, its mask and the shadow and
       keeps all 256 rows of the SRAM, so a COMMIT performed after the
       release is refused with COMMIT_REFUSED, a cut COMMIT leaves its row
       with its old contents or the committed image, and a LOAD performed
       after the release loads that row.
   * - COMMIT or LOAD of a row from 64 to 255 that meets a cfg reset alone
       (multi-band derivative)
     - As for any row. The staging, the shadow and the SRAM are unaffected,
       and the access is performed once and acknowledged once after the
       release.
   * - COMMIT or LOAD of a row from 64 to 255 that meets both resets
       (multi-band derivative)
     - As for any row. The staging, its mask and the shadow are cleared as
       for a dsp reset alone, no acknowledge is given, and a request still
       high after the release is taken as new.
   * - Channel BIST start during a correlation
     - Refused at the top, top CMD_REFUSED set, not sent to the channel.
   * - Channel BIST start while that channel BIST runs
     - Ignored. The running test continues.
   * - Top BIST start during a correlation or a top BIST
     - Refused, top CMD_REFUSED set.
   * - Results read while the top BIST runs
     - The read waits until the results SRAM's own engine ends (about 1,280
       cycles, before the feedback engines) and returns the word then
       stored.
   * - Top BIST and a channel BIST, or BISTs of two channels
     - Independent, in any order.
   * - Samples and DAC codes during a BIST, capture or register access
     - Unaffected, except by a DAC_FORMAT write (section DAC code format).
       The working set changes only at a switch.
   * - DAC_FORMAT write during a capture, a correlation or a BIST of the
       channel or the top
     - Performed and acknowledged at once. The capture takes samples before
       the lanes, and the BIST engines test the SRAMs alone, so neither sees
       the format.
   * - DAC_FORMAT write near a CF_SWITCH
     - Independent. The switch changes the coefficients of the samples from
       SWITCH_STAMP on, and the format changes the codes from the cycle
       after the write's ``rb_ack`` on, each on all four phases. A code can
       take the new coefficients and the new format in the same cycle.
   * - DAC_FORMAT write on one channel
     - The other channels keep their own format.
   * - W1C write in the cycle that sets the same bit
     - The bit stays set.
   * - Write of 1 to Y_CLIP or D_CLIP while samples saturate
     - A saturation that reaches the bit in the cycle of the clear leaves it
       set, and one that reaches it later sets it again (section Saturation
       flags).
   * - Y_CLIP or D_CLIP on one channel and a saturation on another
     - Independent. Each channel's flags follow its own lanes alone.

======
Resets
======

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset. Let a be
the first port cycle in which ``dsp_rst_n`` is sampled low and r the first in
which it is sampled high again. The reset reaches the top logic in port cycle
a + 3 and the channel logic in a + 4, and the same path releases the top logic
in r + 3 (TIME = 0) and the channel logic in r + 4. The ports behave as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour
   * - ``smp_*``
     - Samples from port cycle a - 7 to r + 3 give no code, because those
       still in the pipeline are cleared with it. The first sample accepted
       is the one of port cycle r + 4.
   * - ``dac_*``
     - The last code is given in cycle a + 4, for the sample of cycle a - 8.
       ``dac_valid`` is low from cycle a + 5 to r + 15, and ``dac_code`` is 0
       whenever ``dac_valid`` is low.
   * - ``fb_*``
     - Ignored.
   * - ``reg_*``
     - A request waits. ``reg_ack`` is low while either domain is in reset as
       seen in the cfg domain.

A cfg reset clears ``reg_ack`` and ``reg_rdata`` and holds off new accesses.
Samples, codes and the dsp registers are unaffected.

A dsp reset clears DAC_FORMAT in the cycle in which it reaches the channel
logic (port cycle a + 4), together with the codes, so every code after the
reset is in two's complement until firmware writes OFFSET again. A
DAC_FORMAT write that waits for or is cut by a dsp reset is performed after
the release, as any register access is (section Reset during a transfer), and
an access in the first cycle after the channel leaves reset is performed
normally. A cfg reset leaves DAC_FORMAT unchanged.

Reset during a transfer
-----------------------

A dsp reset also ends any capture, correlation or BIST in progress. CORR_BUSY
and RESULT_VALID are cleared, the capture count restarts at 0, and an SRAM
keeps what was written before the reset (a partly written results half, or the
patterns of an interrupted BIST). The outcome of a reset in each phase of a
register transfer is listed below, for a master that holds ``reg_req`` until
it sees ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Phase when the reset takes effect
     - dsp reset alone
     - cfg reset alone
     - both resets
   * - ``reg_req`` high, access not yet started
     - Waits. Performed once after the release, on reset values.
       Acknowledged once.
     - Waits. Performed once after the release. Acknowledged once.
     - Forgotten. If ``reg_req`` is still high after the release, it is
       taken as a new request and performed once.
   * - Access started, not complete (a channel access, a waiting results
       read or LOAD)
     - Cut, and performed again from the start after the release. A cut
       COMMIT is then refused (COMMIT_REFUSED) because the staging was
       cleared, and its row holds either its old contents or the committed
       image.
     - Completes. Acknowledged once after the release with its own data.
     - Cut and forgotten, with the row of a cut COMMIT as for a dsp reset
       alone. A request still high after the release is new.
   * - Access performed, ``reg_ack`` not yet high
     - Not repeated. Acknowledged once after the release with the data read
       before the reset.
     - Not repeated. Acknowledged once after the release with its own data.
     - Not acknowledged. A request still high after the release is taken as
       new and performed again.
   * - ``reg_ack`` high
     - The transfer is complete for the master. ``reg_ack`` is low during
       the reset, and the handshake returns to idle after it. ``reg_ack``
       does not rise again for that transfer, even while ``reg_req`` is
       still high.
     - As for a dsp reset alone.
     - As for a dsp reset alone.

The master is expected to drop ``reg_req`` while both domains are in reset. A
master that withdraws ``reg_req`` during a cfg reset alone gets no acknowledge.
``reg_req`` may be withdrawn up to the cfg_clk cycle in which ``cfg_rst_n``
rises. An access already performed then stays performed once, and one not yet
started is not performed. A waiting access (a results read) that is withdrawn
during a cfg reset alone completes without an acknowledge, and the next access
waits for it. An access whose ``reg_req`` rises in the first cfg_clk cycle
after either reset ends is performed once and acknowledged normally.

Because each reset is seen through a synchronizer, ``reg_ack`` can still rise,
or stay high, for up to four cfg_clk cycles after ``cfg_rst_n`` falls, or after
a dsp reset reaches the top logic. An acknowledge seen in the first four
cfg_clk cycles after ``cfg_rst_n`` falls completes the transfer, even where
the master has withdrawn ``reg_req`` in them.

A W1C write to STATUS that waits for or is cut by a dsp reset is performed
after the release, but it leaves DSP_RESET_SEEN set, because that reset has
just set it. Its other W1C bits are cleared as usual.

======================
Partition handshakes
======================

The top drives the partition interface as listed below. Each partition input
is sampled by its pin register, so the partition sees each event one cycle
after the top drives it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Interface
     - Rule
   * - ``rb_*``
     - ``rb_we``, ``rb_addr`` and ``rb_wdata`` are valid in the cycle of the
       ``rb_req`` pulse. One access is outstanding at a time. ``rb_ack`` pulses
       once per ``rb_req``, with ``rb_rdata`` valid in that cycle and 0 in all
       other cycles. A write returns 0. A refused command is acknowledged like
       any other.
   * - ``cf_switch``
     - One-cycle pulse in the cycle with TIME = CF_SWITCH write + 1, to all
       four channels.
   * - ``cap_start``
     - One-cycle pulse, sent only while ``cap_busy`` is low. It is high at
       the partition pins in the cycle with TIME = CMD_STAMP + 1, so word 0 is
       taken three cycles later. ``cap_busy`` is high from the cycle after
       ``cap_start`` is registered until the last word is written, and while
       the channel BIST runs.
   * - ``cap_ren``, ``cap_raddr``
     - ``cap_rdata`` shows word A three cycles after ``cap_ren`` and
       ``cap_raddr`` = A at the pins (pin register, SRAM, output register).
       A read while ``cap_busy`` is high returns undefined data, and the top
       does not make one.
   * - ``rst_n``
     - Synchronous, the same cycle on all four channels.

=====================
Multi-band derivative
=====================

The multi-band derivative keeps 256 coefficient sets in each channel instead
of 64, for a radio unit that hops between bands. Its ports, port timing,
register map, commands, handshakes and resets are those of grade 1 from
release 1.5, DAC_FORMAT included, and every rule that this document gives for
grade 1 from release 1.5 holds for the derivative too. It differs in the ID
value (section Top registers), in the row field of COMMIT and LOAD (section
Channel registers) and in the number of rows that they reach (section
Coefficients). Rows 64 to 255 meet other requests exactly as rows 0 to 63 do
(section Requests that meet), and the channel BIST is as long as in grade 1
(section BIST).

In the derivative the DAC_FORMAT register is ordinary logic, synthesized with
the rest of the channel, not a spare flip-flop connected in metal. The
paragraph of section DAC code format on the spare flip-flop therefore
describes grade 1 alone. The register's function, its reset and its cycle
figures are the same in both parts.
