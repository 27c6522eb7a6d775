.. ---------------------------------------------------------------------------
.. top-route-02.rst   Top congestion, clock tree and hold closed at cause
.. ---------------------------------------------------------------------------

======================================================
top-route-02: top pass K, congestion and hold at cause
======================================================

1. What ran
===========

Pass J (top-route-01) had signed off with its port-skew ECO
(top-signoff-04), but its global route ended 175 tracks over the
router's reserve on 77 gcells at the mouth of the channel between u_ch1
and u_ch2, with one edge short of tracks, and it carried 3,388 hold
buffers and 101.1 ps of clock skew. Pass J's databases were kept and read
with short scripts of the router's session (cells by area, nets by
layer through a box of the DEF) and of OpenROAD on sign-off's database of
top-signoff-04 (clock arrival of every register at FF, and each scan
shift path with its hold buffers and the clock gate of both ends). Every
pass of this record ran ``make LEVEL=dpd_top route`` on 8 threads, about
one minute from the floorplan, and was judged at global route. The last
one, K, was taken to GDS and timed by sign-off
(``--only lock,slack,clocks,electrical``, build/signoff/top_K_timing).

2. The bundle in the channel
============================

In pass J, 483 nets crossed the channel between u_ch1 and u_ch2 from
y = 30 to 105 um: 4.1 mm of wire on M3, 3.2 mm on M5, 1.9 mm on M7. They
were not passing through. The channel itself held 421 cells: 212
``rebuffer`` and 93 ``load_slew`` repair buffers, 45 clock leaf buffers,
25 hold buffers, and 9 of u_reg_engine's register-bus flops for u_ch2,
whose pins lie at the partition's south-west corner next to the mouth.
The north margin held 606 cells, among them BIST, results and
register-engine logic over u_ch0 and u_ch1. The bundle was these cells'
wires running down the channel to the south strip.

Global placement had put only 20 buffers there. The cells arrived in
detailed placement: every buffer that the repair after global placement
inserted inside the correlator's region (inclusive, 339 to 488 um, right
under that channel) and that did not belong to its group was moved out
of the region by the legalizer, up to 185 um, and the nearest free rows
for those under the middle were the channel's, whose soft blockage
admits buffers. With hard channel blockages alone (pass K1) the same
buffers went 150 um sideways, and setup after the tree fell to -781 ps on
the scan enable tree; with the region at density 0.30 (K2) to -800 ps.
Without the region (K3) legalization moved cells 0.2 um on average, 43 um
at most, and placement met timing at +28 ps.

The fixes, each in flow/dpd_top:

* The channels get hard placement blockages from the partitions' south
  edge to the die's north edge, and their rows are cut, so that no tap or
  edge cell is fixed under a blockage.
* The north margin over the partitions gets a soft blockage, which keeps
  global placement out and lets the DAC port buffers in.
* The correlator has no region. Global placement puts its 1,876
  registers between 260 and 443 um (5th to 95th percentile), centred at
  349 um under u_ch1, between the four capture buses.

The overflow then moved to the west block's SRAM column, which blocks M1
to M4 over its full height, so that every wire between the west block and
the strip crossed it on M6 at the strip's height. The feedback SRAMs now
hang from the core's north edge and the results SRAM stands on its south
edge, which opens a 4.3 um passage on every layer at y = 23.8 um. The
remaining overflow lay over the correlator on M2 and M4, one track over
the reserve per edge. With 25% of every layer held back the global route
ends 70 tracks over on 69 edges (K7), and more congestion rounds change
nothing, because the router stops once every edge has free tracks
(GRT-9010). M4 to M7 carry no cell pins, so they keep 15% of their tracks
and M2 and M3 keep 25% (flow/dpd_top/fastroute.tcl).

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Global route over the reserve
     - Edges short of tracks
   * - J
     - as signed off in top-signoff-04
     - 175 tracks on 77 gcells, at the u_ch1/u_ch2 mouth
     - 1
   * - K3
     - plain channels, no correlator region
     - 62 on 60 edges, the SRAM column and the strip
     - 0
   * - K5
     - SRAM column split, passage at the strip
     - 81 on 79 edges, over the correlator
     - 0
   * - K6
     - placement density 0.35 (from 0.45)
     - 133, taken back
     - 0
   * - K9
     - placement density 0.55, taken back
     - 56
     - 0
   * - K
     - reserve 15% on M4 to M7
     - 42 on 41 edges, scattered
     - 0

The overflow is not zero. Three further passes moved it between 42 and
133 tracks over the reserve, scattered one track an edge, with no edge
short of tracks and the channels empty. It stays an open item of the
README. The pictures show the nets through every overflowed gcell in the
window of the die's middle, before (J) and after (K).

.. image:: images/top-route-02_congestion_J.png

.. image:: images/top-route-02_congestion_K.png

3. Reserved M6 tracks
=====================

A scan of the routed DEF of both passes found no top net on M6 over any
partition, so none lies off a reserved track. Over the partitions the
top used only M7 (J: 8 nets and 674 um over u_ch0, 12 nets and 1,011 um
over u_ch2; K: one net of 84 um over u_ch0). The router has no reason to
go there. Every partition pin stands on the south edge, and the south
strip under the partitions gives every top net a shorter way, on M2, M4
and M6 at 18 to 25% use. A reserved track can be reached only through a
via stack in a channel or beside the die's edge, and the channels are now
plain. The capture and feedback buses therefore stay in the strip, where
they start and end; the reservation is kept for the chip's own buses.

4. Clock tree and hold
======================

The partition's timing view gives its insertion delay as min and max
clock tree paths: 84 to 108 ps and 98 to 122 ps at FF, 143 to 189 ps and
165 to 211 ps at SS. Clock arrival at FF on sign-off's extracted
databases follows.

.. list-table::
   :header-rows: 1

   * - Registers
     - J (ps)
     - K (ps)
   * - Partition clock pins
     - 257 to 300
     - 275 to 284
   * - Partition registers (pins plus 84 to 100)
     - 341 to 400
     - 359 to 384
   * - Correlator registers
     - 350 to 440
     - 375 to 392
   * - Other top registers (median)
     - 373 to 384
     - 383 to 389
   * - Clock gates
     - 241 to 291
     - 293 to 321

The tree was balanced against the partitions' insertion delay in both
passes. The skew lay in the top itself: in J the correlator's registers
behind its nine clock gates spread over 90 ps. The hold buffers were
counted by the path that each serves.

.. list-table::
   :header-rows: 1

   * - Path
     - J
     - K
   * - Correlator scan shift paths
     - 1,643
     - 177
   * - ``dac_code`` partition pins to ports
     - 16
     - 524
   * - ``fb_data`` ports to the feedback registers
     - 346
     - 339
   * - ``smp_data`` ports to partition pins
     - 650
     - 89
   * - ``rb_rdata`` partition pins to the register engine
     - 42
     - 77
   * - Others
     - 691
     - 263
   * - All
     - 3,388
     - 1,469

In J, 702 of the correlator's shift paths joined flops behind different
clock gates, up to 75 ps apart, and held 1,466 hold buffers; paths within
one leaf held almost none. The chains are now stitched by clock gate
first, then in a serpentine by place (flow/dpd_top/scan_stitch.tcl): 9
shift paths cross gates, with no hold buffer. Without the region the
tree builder also kept each gate's branch with its registers, and its
own skew fell from 77.5 to 15.4 ps (CTS-0912). The sample and DAC paths
pass the top without a register and have a budget of 0 ps minimum delay
at each end, counted from the top registers' mean arrival, so one
partition clock position trades hold at the inputs against hold at the
outputs; with the partitions' registers 0 to 25 ps before the mean in K,
the DAC outputs take the buffers that the sample inputs took in J. The
hold margin of the repairs stays at 15 ps (top-route-01).

5. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing of the routed top)
     - J with ECO (top-signoff-04)
     - K (top_K_timing)
   * - Setup, worst at SS
     - +5.6 ps
     - +43.1 ps
   * - Hold, worst at FF
     - +5.0 ps
     - +6.3 ps
   * - Clock skew (sign-off's figure)
     - 101.1 ps
     - 20.6 ps
   * - Port skew
     - 32.8 ps (44.4 before the ECO)
     - 9.4 ps
   * - Clock slew
     - \-
     - 27.9 ps
   * - Hold buffers
     - 3,388
     - 1,469

With the port skew at 9.4 ps the port-skew ECO has nothing to mend, and
``make signoff`` goes from the routed top to sign-off without it. The
cell area of K is taken from its whole sign-off run. The floorplan check
(``make LEVEL=dpd_top check-top-floorplan``) now tests that the channels
hold no cell and that the correlator lies in the south strip; on pass J's
placed database it fails on 2,304 cells in the channels.
