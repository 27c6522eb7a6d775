.. ---------------------------------------------------------------------------
.. eco2-01.rst   ECO 2: DAC code format in metal on revision B
.. ---------------------------------------------------------------------------

==========================================================
eco2-01: DAC code format as a metal-only change
==========================================================

1. Change
=========

Release 1.5 adds the channel register DAC_FORMAT to grade 1 (Interface
Specification, section DAC code format; Design Specification, section DAC
code format). With OFFSET set, bit 13 of each of the channel's four codes is
inverted as the lane registers it, so the codes of every cycle from the one
after the write's ``rb_ack`` are in offset binary. The top's register engine
forwards word 12 of each channel window. The change was specified before the
RTL patch and read by a reviewer (design review, D rows).

Revision B's sources and layouts are unchanged. ``eco/dac_format_rtl.patch``
and ``eco/dac_format_bench.patch`` are applied by ``make eco2-source`` to a
copy of revision B's patched sources in ``build/eco2/src``. The layouts are
revision B's final databases of both levels, after their hold ECO, with
spare cells connected by ``flow/eco2/spare_eco.tcl``: no cell is added,
removed, moved or resized, and the fill stays.

2. ECO flow
===========

``make eco2-views`` runs these steps on each level, 8 threads, in under a
minute for both levels with the partition's views:

1. The level's gate list (``flow/eco2/dpd_channel_patch.tcl``,
   ``flow/eco2/dpd_top_patch.tcl``) names each new gate by its spare kind,
   its input nets and its output, and the existing pins that move to the
   new nets. The nets were found by their function: the register outputs of
   ``index``, ``request``, ``write`` and ``request_addr`` were simulated
   over every value, and the gates of revision B whose output is the needed
   function were taken (for example ``_05523_``, index[7:4] = 0 and
   index[3], and ``_05928_``, request_addr[15:12] from 1 to 4).
2. Each gate takes the free spare of its kind nearest the mean of the cells
   it connects to, or, at the top, the spare the list names (section 4).
   Spare cells, their tie nets and moved loads are dont_touch, so each
   connection clears the flag and sets it again.
3. The pins are connected, every net whose pins changed loses its wires,
   and the incremental global route (limited to M5 in the partition and M6
   at the top) and the detailed route run. The level's final stage then
   extracts it and streams its GDS.

The spares used are listed below (``build/eco2/<level>/spares_used.csv``,
written by the script; the datasheet's spare tables mark them).

.. list-table:: Partition
   :header-rows: 1

   * - Spare
     - Place, um
     - Function
     - From the mean of its pins, um
   * - spare_g07_nand2
     - 52.3, 31.3
     - format_select_n (word 12 select, inverted)
     - 8.4
   * - spare_g07_inv
     - 52.7, 31.9
     - format_select
     - 12.6
   * - spare_g12_nand2
     - 51.5, 51.8
     - format_write_n
     - 15.3
   * - spare_g12_inv
     - 51.5, 52.1
     - format_write
     - 11.9
   * - spare_g07_mux
     - 53.7, 31.1
     - format_next_n (hold or write data, inverted)
     - 12.4
   * - spare_g07_nor2
     - 52.6, 31.3
     - format_next (with the channel reset)
     - 9.3
   * - spare_g07_flop
     - 53.2, 32.1
     - DAC_FORMAT register (QN is OFFSET inverted)
     - 4.5
   * - spare_g08_nand2
     - 72.5, 31.6
     - format_read_n
     - 24.3
   * - spare_g07_oai21
     - 50.6, 32.1
     - read data bit 0
     - 4.8
   * - spare_g13_nor2
     - 73.3, 51.8
     - offset_code (OFFSET while the code is valid)
     - 3.1
   * - spare_g19_xor2, g20, g13, g21
     - 52.2, 73.7; 74.3, 73.2; 73.7, 52.4; 94.1, 73.4
     - bit 13 of the next code of lanes 0 to 3
     - 14.7, 10.5, 19.0, 11.9

.. list-table:: Top
   :header-rows: 1

   * - Spare
     - Place, um
     - Function
   * - spare_g01_oai21, nand2, nor2
     - 66.8 to 67.4, 14.3 to 14.6
     - request_addr[9:6] = 0 (the OAI21 with both A inputs on one net is a NAND2)
   * - spare_g01_aoi21
     - 66.8, 14.6
     - request_addr[5:4] = 3 (the AOI21 as a NOR2)
   * - spare_g02_nand2, nor2
     - 112.4, 14.3 to 14.6
     - request_addr[11:10] = 0 and [3:2] = 0
   * - spare_g02_oai21, inv
     - 111.8 to 112.4, 14.3 to 14.6
     - word 12
   * - spare_g02_mux
     - 113.5, 14.3
     - channel hit: the old hit, or a channel window and word 12

One inverter of revision B, ``_25929_``, drove the D input of
``rb_rdata[0]``; the new read gate takes the inverter's input instead, so
the inverter now drives nothing. It stays in place, since the change removes no cell.

3. Nets and masks
=================

The partition routes 34 nets again: the 14 new ones, the tie nets of the 7
spare groups it used, and 13 nets that gained or lost a pin. The top routes
21: 9 new, 2 tie nets and 10 nets that gained or lost a pin. The masks that
change follow from the sign-off runs' ``[frozen]`` checks, which compare
each layer's wires and vias with revision B's final DEF.

=========  ==============================  ===============================
Level      Changed in ``[frozen]``         Unchanged in ``[frozen]``
=========  ==============================  ===============================
Partition  M1 to M5 and their vias         M6, M7, M8, M9
Top        M1 to M7 and their vias         M8, M9
=========  ==============================  ===============================

Every new connection lands a VIA12 on the M1 pin of a spare cell, and
``[frozen]`` counts a via with both of its layers, so M1 cannot be listed
unchanged at either level (33 changes in the partition, 22 at the top, all
VIA12 at spare pins). The GDS comparison (``make eco2-gds-compare``,
``verify/gds_layers.py``: the XOR of each layer of revision B's and ECO 2's
GDS) shows that the via's M1 enclosure lies inside the pin, so M1 keeps its
geometry. The partition's masks that change are V1, M2, V2, M3, V3, M4, V4
and M5, as below (layers with no difference left out).

.. code-block:: text

        layer  name          shapes before      after   differing area, um2
       19/0    M1                  525,854    525,867                0.0000
       20/0    M2                  301,529    301,622                1.1624  changed
       21/0    V1                1,283,911  1,283,924                0.0424  changed
       25/0    V2                  113,941    113,993                0.0674  changed
       30/0    M3                  206,789    206,958                2.0941  changed
       35/0    V3                   39,354     39,413                0.0428  changed
       40/0    M4                   69,585     69,774                8.1739  changed
       45/0    V4                   26,780     26,840                0.0438  changed
       50/0    M5                   31,141     31,232                5.6697  changed
       55/0    V5                    4,343      4,343                0.0000
       60/0    M6                    5,760      5,760                0.0000
   8 of 34 layers differ

The top's GDS holds the four ECO partitions, so its comparison adds theirs
to its own. Its own change reaches V5 to M7 (the VIA67 of ``_05929_`` and
the M6 of the new nets), and M1, V7 and above keep their geometry.

.. code-block:: text

        layer  name          shapes before      after   differing area, um2
       20/0    M2                2,579,491  2,580,297                7.0272  changed
       21/0    V1                8,705,373  8,705,495                0.1928  changed
       25/0    V2                1,222,022  1,222,560                0.3185  changed
       30/0    M3                1,810,980  1,812,351               10.1358  changed
       35/0    V3                  474,082    474,628                0.2017  changed
       40/0    M4                  734,054    735,420               36.8923  changed
       45/0    V4                  348,182    348,690                0.1947  changed
       50/0    M5                  374,015    374,703               23.4311  changed
       55/0    V5                   67,068     67,096                0.0200  changed
       60/0    M6                   92,052     92,084                8.4919  changed
       65/0    V6                   38,750     38,748                0.0020  changed
       70/0    M7                   19,991     19,988                0.0099  changed
   12 of 45 layers differ

At the top, the old channel-hit net ``_05929_``, whose loads moved to the
new gate, is routed again below M7 and loses its one VIA67. In a first run
the detailed router was also held below M5; it then moved the M6 vias of
775 other nets of the partition (``[frozen]`` M6: 775 changes), so only the
global route is held to the layer limit.

4. What failed on the way
=========================

``OFFSET after the code register``. The first netlist put each exclusive OR
between the code register and the pin buffer, as the first RTL patch did.
The path from the format register to ``dac_code[55]`` then missed the
partition's output budget by 111.5 ps at SS (4 endpoints, 374 ps in all):
the register's QN drove 74 um of wire to the NOR2, which drove four XOR2 over
60 um, each ahead of its pin buffer.

``OFFSET's next value into the code register``. Moving the exclusive OR in
front of the code register, fed with the register's next value so that the
format still changed in the ``rb_ack`` cycle, put ten spare gates behind the
word decode on one path: setup -52.5 ps at SS, from ``index[0]`` to
``u_lane2/code[13]``.

``OFFSET into the code register``. The kept version feeds the registered
OFFSET, qualified with the code's valid bit and the reset, into the code
registers, so the codes change format one cycle after ``rb_ack``
(Interface Specification, section DAC code format): setup +20.0 ps, as
revision B.

``Top, nearest spare``. The nearest free NAND2 to the window decode was in
group g17, 77 um from its inputs, because groups g00 to g02 had given theirs
to the word decode: setup -72.5 ps at SS into ``rb_req[2]``. The gates were
then put in groups g01 and g02 by hand, with AOI21 and OAI21 cells standing
in for a NOR2 and a NAND2, and the window decode enters the last gate alone:
setup +16.4 ps.

5. Timing, power and drop
=========================

From the sign-off runs of this change (``--record``) and runs/revb-04.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - ECO 2
   * - Partition setup at SS / hold at SS, TT, FF
     - +20.0 / +23.1, +14.8, +8.1 ps
     - +20.0 / +23.1, +14.8, +8.1 ps
   * - Partition power, workload / IR drop
     - 20.914 mW / 0.489%
     - 20.918 mW / 0.489%
   * - Top setup at SS / hold at FF
     - +22.1 / +7.8 ps
     - +16.4 / +7.8 ps
   * - Top power / IR drop
     - 112.48 mW / 0.904%
     - 112.48 mW / 0.904%
   * - Flat setup at SS / hold at FF (SS, TT, FF, both modes)
     - +20.0 / +7.84 ps
     - +16.37 / +7.84 ps
   * - Flat IR drop at 1.25 x workload
     - 1.20%
     - 1.20% (VSS)

The partition's figures are revision B's to the printed digit: the code
registers take OFFSET through one XOR each, whose path keeps +323 ps at SS,
and the format register reaches them with +434 ps (review D-3). At the top,
the word decode's spares load the ``request_addr`` register outputs and pull
the net of bits 3 or 2 (``_04958_``) 123 um west, so the top's worst setup
falls from +22.1 to +16.4 ps, from ``request_addr[5]`` to ``capture_half``,
a path that the change does not use (review D-1). Taking the decode from
buffered copies of the address bits would win this back; it was not done,
since every path keeps more than the +10 ps target.

6. Checks
=========

.. code-block:: text

   SIGNOFF PASS dpd_channel_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks on the ECO's netlists and layouts (``make eco2-checks``):

.. code-block:: text

   XCHECK PASS (RTL, partition and top netlists, 4 seeds each; read of word 0x0c: rb_rdata 00000000)
   XCHECK CASE PASS: the check failed on tests/cases/xcheck_dac_format_unknown.sed
   SCAN SHIFT PASS (partition 4 chains, top 20 chains)
   listed without scan: spare_g07_flop (DAC_FORMAT register of ECO 2, reset synchronously, on no scan chain)
   BIST PASS, BIST FAULTS REPORTED (both seeds, both fault sets)
   VT SHARE PASS: SLVT 4.2% (partition), 2.0% (top)
   PASS scan_flops 4429 scan flops, 0 flip-flops without scan, ..., 1 listed without scan: spare_g07_flop
   check_floorplan: PASS
   TOP FLOORPLAN CHECK PASS
   SPARE CELLS PASS (partition: 17 complete groups, 14 cells used; top: 31 complete groups, 9 used)
   FLAT TIMING PASS (func and shift at SS, TT, FF): setup +16.37 ps (func SS,
     request_addr[5] to capture_half), hold +22.79 / +14.44 / +7.84 ps; partition inputs +13.13 ps
   FLAT IR PASS: VDD 1.18%, VSS 1.20% at 1.25 x workload
   EQUIV CASE PASS (equivalence checker: both ECO netlists EQUIVALENT to the patched RTL, the case NOT-EQUIVALENT)

After the change, 2,314 of the partition's 42,975 sampled points (x 35.8 to
85.8 um, y 39.5 to 83.5 um) and 7,096 of the top's 100,792 (x 50.2 to
130.8 um, y 0.5 to 27.5 um) lie more than 30 um from a complete spare group.
The spare check reports this and does not judge it after a metal change.

The partition's mutant draw on the ECO's RTL leaves 4 (the S0 reset of a
lane), 15 (``index[4]`` in the STATUS select), 93 and 103, the kinds of
revision B's survivors; the new logic has none. The top's draw leaves 14, 17, 20 and 98, revision B's four; 17 and 20 are caught by ``make revb-idle-check``.

7. Not checked
==============

* The exact first code of each format is checked through the top's
  register port after the bench calibrates the forwarding delay from TIME
  reads, not at the partition pins.
* The spare check's reach after the change is reported, not judged.
* The scan trace names the listed flop but does not tell a read spare from
  an unread one; the floorplan check does.

.. image:: ../doc/images/dpd_channel_eco2_nets.png
