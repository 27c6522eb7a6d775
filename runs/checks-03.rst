.. ---------------------------------------------------------------------------
.. checks-03.rst   Own checks with traced scan clocks and zero read data
.. ---------------------------------------------------------------------------

==================================================================
Own checks: traced scan clocks, read data 0, partition bad inputs
==================================================================

1. What ran
===========

Three weaknesses that runs/checks-02 left open were corrected in the scan
shift check, the reset X-check and the make rules of the bad inputs (design
review A-1 to A-3). The checks ran on the grade 1 layouts in ``build/``
(the top's ``dpd_top.v`` and the partition's synthesized, final and view
netlists) and again on the ECO 1 netlists. Every bad input was applied by
make. The bad inputs were also run against the three changed files as they
were before, in a copy of the tree (section 5).

The make lines were the following, each target in a call of its own.

::

   make NUM_CORES=8 SIM_DIR=build/sim_parta scan-shift-dpd_channel
   make NUM_CORES=8 SIM_DIR=build/sim_parta scan-shift-dpd_top
   make NUM_CORES=8 SIM_DIR=build/sim_parta xcheck-rtl
   make NUM_CORES=8 SIM_DIR=build/sim_parta xcheck-netlist-dpd_channel
   make NUM_CORES=8 SIM_DIR=build/sim_parta xcheck-netlist-dpd_top
   make NUM_CORES=8 SIM_DIR=build/sim_parta bist-netlist
   make NUM_CORES=8 SIM_DIR=build/sim_parta bist-netlist-fault
   make NUM_CORES=8 SIM_DIR=build/sim_parta NETLIST_EDIT=tests/cases/NAME.sed TARGET
   make NUM_CORES=8 SIM_DIR=build/sim_parta CHANNEL_NETLIST_EDIT=tests/cases/NAME.sed TARGET
   make NUM_CORES=8 SIM_DIR=build/sim_parta_eco1 \
     XCHECK_RTL_FILES='$(wildcard build/eco1/src/rtl/*.sv) $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v tb/reset_xcheck_tb.sv' \
     CHANNEL_NETLIST=build/eco1/views/dpd_channel.v TOP_NETLIST=build/eco1/top/dpd_top.v \
     XCHECK_NETLIST_dpd_channel=build/eco1/views/dpd_channel.v \
     SCAN_NETLIST_dpd_channel=build/eco1/views/dpd_channel.v \
     VT_NETLIST_dpd_channel=build/eco1/views/dpd_channel.v TARGET

The ECO line sets the variables of ``ECO1_CHECK_VARS`` in mk/verify.mk,
with a simulation folder of its own, for ``xcheck-rtl``,
``xcheck-netlist-dpd_channel``, ``xcheck-netlist-dpd_top``,
``scan-shift-dpd_channel`` and ``scan-shift-dpd_top``.

2. Scan shift clocks traced
===========================

``verify/scan_chains.py`` no longer takes a chain-to-clock map.
``SCAN_CLOCKS_dpd_top = 19=cfg_clk`` and the options ``--clock`` and
``--default-clock`` are removed. The clock pin of every flop on a chain is
traced back through buffers, inverters, clock gates (GCLK to CLK) and
module ports, the partition instances included, to an input of the top
that matches the clock pattern. Every flop of a chain must reach the same
input, which becomes the chain's shift clock. A constant, an undriven net,
any other cell or a non-clock input on the way fails the trace, so no
chain falls back to dsp_clk. The clocks keep their order by number of
chains, so dsp_clk still shifts at 10 ns and cfg_clk at 14 ns.

On the top all 20,929 scan flops were traced, 20,842 to dsp_clk and 87 to
cfg_clk, and 2,164 of them through a clock gate. The chain table and the
device instance written for the top's bench are identical to those written
with the declared map.

::

   clock dsp_clk: chains 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18
   clock cfg_clk: chains 19
   dsp_clk: 19 chains, longest 1105 flops, 1461 shifts of 10.0 ns
   cfg_clk: 1 chains, longest 87 flops, 1044 shifts of 14.0 ns
   SCAN SHIFT PASS

``scan_top_cfg_flop_on_dsp.sed`` connects the clock pin of
``u_reg_port/wdata_pin[3]`` (chain 19) to the dsp_clk port. It now fails
in the trace as a clock mismatch, before any simulation.
``scan_top_dsp_flop_on_cfg.sed`` fails in the same way. Two new cases take
the clock of ``u_reg_port/wdata_pin[7]`` to an undriven net and to the
output of an AND2 cell, and the partition case puts ``u_regs/wdata[6]`` on
``rst_n``.

::

   error: chain 19: clock mismatch, \u_reg_port/wdata_pin[3]$_DFF_P_ is on dsp_clk, 86 other flops of the chain on cfg_clk
   error: chain 17: clock mismatch, \u_top_regs/cmd_stamp[20]$_SDFFE_PP0P_ is on cfg_clk, 1057 other flops of the chain on dsp_clk
   error: chain 19: clock of \u_reg_port/wdata_pin[7]$_DFF_P_ not traced: clock_cut has no driver
   error: chain 19: clock of \u_reg_port/wdata_pin[7]$_DFF_P_ not traced: _04188_ is driven by AND2x2_ASAP7_75t_R _17047_ pin Y, which is no buffer, inverter or clock gate
   error: chain 0: clock of \u_regs/wdata[6]$_DFF_P_ not traced: rst_n comes from input rst_n, which is no clock input (dsp_clk)
   SCAN TRACE FAIL

3. Read data 0 after reset
==========================

The reset X-check makes no access, so ``reg_ack`` and every ``rb_ack``
stay low. By the Interface Specification ``reg_rdata`` and ``rb_rdata`` are
then 0, and both benches now require exactly 0 at every checked edge
instead of a known value. Every other output is still checked for unknown
bits only. An error line gives the value and what was expected.
``xcheck_reg_rdata_high.sed`` loads the register of ``reg_rdata[12]`` with
1 on every edge, and ``xcheck_rb_rdata_high.sed`` that of the partition's
``rb_rdata[3]``. The partition case fails at both levels, because the top's
bench reads the four partitions' ``rb_rdata`` too.

::

   reg_rdata = 00001000 in cfg_clk cycle 4 after release, expected 0
   XCHECK FAIL: 199 wrong samples
   rb_rdata = 00000008 in dsp_clk cycle 4 after release, expected 0
   XCHECK FAIL: 1996 wrong samples
   u_ch3..u_ch0 rb_rdata = 00000008000000080000000800000008 in dsp_clk cycle 8 after release, expected 0
   XCHECK FAIL: 1992 wrong samples

The ECO 1 configuration, with STATUS bits 5 and 6, passes the RTL and both
netlists with four seeds each.

4. Partition bad inputs by make
===============================

``CHANNEL_NETLIST_EDIT=tests/cases/NAME.sed`` applies the script to every
partition netlist that a check reads. These are the synthesized netlist
for ``xcheck-netlist-dpd_channel``, the final netlist for
``scan-shift-dpd_channel`` and the view netlist beside the top for
``xcheck-netlist-dpd_top``, ``scan-shift-dpd_top`` and the BIST runs. Each
copy is made under ``SIM_DIR/edited/NAME/``, and the results go to folders
tagged with the name. A script that leaves any of these netlists unchanged
is an error, as for ``NETLIST_EDIT``.

::

   error: tests/cases/xcheck_reg_ack_unknown.sed leaves build/dpd_channel/synth/dpd_channel.v unchanged

5. Results
==========

The results of every run are listed below. The edit of a bad input was given
by ``NETLIST_EDIT`` for the top's cases and by ``CHANNEL_NETLIST_EDIT`` for
the partition's (``scan_channel_*``, ``xcheck_rb_*``).

==============================================  ===================================  =====
Check and input                                 Last line                            Time
==============================================  ===================================  =====
``scan-shift-dpd_channel``                      SCAN SHIFT PASS                      2.0 s
``scan-shift-dpd_top``                          SCAN SHIFT PASS                      4.9 s
``xcheck-rtl``, four seeds                      XCHECK PASS                          0.5 s
``xcheck-netlist-dpd_channel``, four seeds      XCHECK PASS                          0.9 s
``xcheck-netlist-dpd_top``, four seeds          XCHECK PASS                          5.1 s
``bist-netlist``, two seeds                     BIST PASS                            2.7 s
``bist-netlist-fault``, four sets, two seeds    BIST FAULTS REPORTED                 9.3 s
ECO 1, ``xcheck-rtl``                           XCHECK PASS                          0.5 s
ECO 1, ``xcheck-netlist-dpd_channel``           XCHECK PASS                          1.7 s
ECO 1, ``xcheck-netlist-dpd_top``               XCHECK PASS                          3.9 s
ECO 1, ``scan-shift-dpd_channel``               SCAN SHIFT PASS                      1.6 s
ECO 1, ``scan-shift-dpd_top``                   SCAN SHIFT PASS                      3.0 s
top scan, ``scan_top_cfg_flop_on_dsp``          SCAN TRACE FAIL                      2.6 s
top scan, ``scan_top_dsp_flop_on_cfg``          SCAN TRACE FAIL                      2.5 s
top scan, ``scan_top_clock_undriven``           SCAN TRACE FAIL                      2.8 s
top scan, ``scan_top_clock_from_logic``         SCAN TRACE FAIL                      3.0 s
top scan, ``scan_top_cut``                      SCAN TRACE FAIL                      2.6 s
top scan, ``scan_top_se_low``                   SCAN SHIFT FAIL                      3.8 s
partition scan, ``scan_channel_flop_on_reset``  SCAN TRACE FAIL                      2.1 s
top scan, ``scan_channel_flop_on_reset``        SCAN TRACE FAIL                      2.9 s
top X-check, ``xcheck_reg_rdata_high``          XCHECK FAIL                          1.7 s
top X-check, ``xcheck_reg_rdata_unknown``       XCHECK FAIL                          1.7 s
top X-check, ``xcheck_reg_ack_unknown``         XCHECK FAIL                          1.8 s
partition X-check, ``xcheck_rb_rdata_high``     XCHECK FAIL                          0.5 s
top X-check, ``xcheck_rb_rdata_high``           XCHECK FAIL                          1.1 s
partition X-check, ``xcheck_rb_rdata_unknown``  XCHECK FAIL                          0.3 s
``bist-netlist``, ``bist_fb0_read_bit_high``    BIST FAIL                            1.3 s
partition X-check, ``xcheck_reg_ack_unknown``   error, leaves the netlist unchanged  0.2 s
==============================================  ===================================  =====

The bad inputs before and after the change are compared below. Before the
change ``CHANNEL_NETLIST_EDIT`` was ignored, so the partition cases were
also run by hand on an edited copy given through
``XCHECK_NETLIST_dpd_channel`` or ``SCAN_NETLIST_dpd_channel``.

==============================================  ========================================  ===============================
Bad input and check                             Before                                    After
==============================================  ========================================  ===============================
``scan_top_cfg_flop_on_dsp``, top scan          SCAN SHIFT FAIL, chain 19 one flop short  SCAN TRACE FAIL, clock mismatch
``scan_top_dsp_flop_on_cfg``, top scan          SCAN SHIFT FAIL, chain 17 not seen        SCAN TRACE FAIL, clock mismatch
``scan_top_clock_undriven``, top scan           SCAN SHIFT FAIL, chain 19 not seen        SCAN TRACE FAIL, no driver
``scan_top_clock_from_logic``, top scan         SCAN SHIFT FAIL, chain 19 not seen        SCAN TRACE FAIL, AND2 cell
``scan_channel_flop_on_reset``, partition scan  SCAN SHIFT PASS, edit not applied         SCAN TRACE FAIL
``scan_channel_flop_on_reset``, by hand         SCAN SHIFT FAIL, chain 0 not seen         not run
``xcheck_reg_rdata_high``, top X-check          XCHECK PASS                               XCHECK FAIL
``xcheck_rb_rdata_high``, partition X-check     XCHECK PASS, edit not applied             XCHECK FAIL
``xcheck_rb_rdata_high``, by hand               XCHECK PASS                               not run
==============================================  ========================================  ===============================

6. Not covered
==============

No bad input was made for the RTL X-check, whose bench is the one that
fails on both netlists. Clock polarity is only reported: a flop on the
inverted clock is noted but passes the trace, and the shift simulation
sees it only by the chain's length. The kit's clock inverters
(``CKINVDC``) are not accepted on a clock path. None is used today, and
one would fail the trace. The datasheet's scan table
(``verify/scan_table.py``, called from mk/handoff.mk) still takes chain 19's
clock from a declaration. The grade 2 netlists were not yet built, so
nothing ran on them. The BIST fault models still change one cell and
couple none.
