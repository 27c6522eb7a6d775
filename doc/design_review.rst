##########################
Sfax-DPD Design Review
##########################

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through it and reported only faults that they
could show with a failing case, and each finding was fixed in the plan.
Findings R2-1 to R2-3 come from a second review of the same kind.
Findings M-1 to M-5 come from the mutants that survived the sign-off
command's mutant check. Each names logic that no port of the subsystem
reaches, and the RTL is left as frozen. Findings H-1 to H-5 come from a read
of the release 1.0 hand-off. Findings E-1 to E-5 come from a review of the
release 1.1 change (saturation flags in the channel STATUS), made in the
same way on the change request and the plan of the change before its RTL
patch, and findings D-1 to D-5 from a review of ECO 2 of release 1.5.
Findings MB-1 to MB-13 come from a review of the multi-band derivative's
plan, first synthesis and first layout, and MB-14 from its hand-off. MB-1
to MB-5 are the faults that the plan's own review found, which the plan
numbers E-1 to E-5.

The findings are listed below. A testbench run is named by its ``+test``
name, and "pending" marks a run that has not been made yet. The bench runs
were made on the RTL with the sign-off command's bench check, where all
twelve pass.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-O1
     - The stage table held 13 registers from pin to pin, so a sample in
       cycle c gave its code in cycle c + 13.
     - high
     - Exactly 12 registers S0 to S11, with the final round and saturate in
       the output register. Latency is counted port cycle to port cycle.
     - ``+test=workload`` (latency_cycles) and ``+test=datapath`` (an
       impulse on each phase of each channel), passed on the RTL in the sign-off bench check
   * - R-O2
     - A delay in whole clocks moves the feedback in steps of four samples.
       A loop delay of 1,001 samples left every cross term one sample early
       or three late.
     - high
     - Delay in samples, Dc clocks plus Do samples, applied by a 4:1
       multiplexer on every lane over the current and previous words.
     - ``+test=corr_align`` with Do = 0 to 3, results against the model,
       passed on the RTL in the sign-off bench check
   * - R-O3
     - The capture held only square and cube, so no term involved the
       linear sample, and a linear loop (fb = x) gave a large cubic update.
     - high
     - The capture word holds the sample and the upper cube, and the square
       is recomputed. Cross terms use e = fb - g x with a programmable g.
     - ``+test=corr_align``, linear loops at two gains give zero cross
       terms, passed on the RTL in the sign-off bench check
   * - R-O4
     - Moving the whole shadow into the working set on one edge gave 20 to
       28 codes per channel a mix of old and new sets, because the groups
       are read several stages apart.
     - medium
     - The switch travels as a marker with its first sample. Each group
       moves when the marker reaches its stage, and the shadow is held until
       the last group has moved.
     - ``+test=datapath`` and ``+test=coefficients``, switches between
       unrelated sets with every code checked against the model, passed on the RTL in the sign-off bench check
   * - R-O5
     - ``corr_cycles`` had no start event. Counted from the request with a
       wait for the feedback, any delay above about 340 clocks missed 4,200.
     - medium
     - Counted from the capture command to the last results write. The Gram
       passes run during the feedback delay, so Dc up to 2,800 meets 4,200.
     - ``+test=workload`` at Dc = 2,800 and Do = 3 (corr_cycles), passed on the RTL in the sign-off bench check;
       the schedule bench at Dc = 2,800 and 4,095 after an earlier capture
       (runs/tb-02)
   * - R-O6
     - The preceding sample of the first captured sample lies outside the
       capture, and a history register paired sample 0 with sample 1,023.
     - medium
     - The preceding values of sample 0 are 0 in every pass, in the
       specification and in the model.
     - ``+test=corr_align`` with every sample large, results against the
       model, passed on the RTL in the sign-off bench check
   * - R-O7
     - Four lane columns cannot keep every neighbour pair adjacent. Lanes 0
       and 3 lie about 100 um apart inside a multiplier stage.
     - medium
     - Every neighbour value from the previous clock gets a copy register in
       the consuming lane, fed by a wire with no logic.
     - partition placement and routing runs ch-route-01 to 03: worst neighbour
       path +17 ps placed, routed setup +26.9 ps at SS (ch-signoff-02)
   * - R-O8
     - One clock of ``fb_valid`` low shifted the rest of the feedback
       capture by one word.
     - medium
     - The feedback is written every clock of the window, and STATUS.CAP_GAP
       records any clock with ``fb_valid`` or ``smp_valid`` low.
     - ``+test=corr_align`` with ``fb_valid`` dropped in mid-capture and on
       the extra word, passed on the RTL in the sign-off bench check
   * - R-O9
     - The results SRAM has one port, so register reads collide with
       correlator writes.
     - medium
     - The correlator write wins and the read waits. Lane results pass
       through holding registers.
     - ``+test=corr_access`` and ``+test=contention``, results read
       throughout a correlation, passed on the RTL in the sign-off bench check
   * - R-O10
     - Data of a clock with ``smp_valid`` low leaked into the sums of its
       neighbours, and ``dac_code`` was undefined while invalid.
     - medium
     - Invalid samples are zero at stage 0, and ``dac_code`` is 0 while
       ``dac_valid`` is low.
     - ``+test=datapath``, bursts and random data while invalid, passed on the RTL in the sign-off bench check
   * - R-O11
     - Top SRAMs flush with the west edge covered 105.6 um of its 118.8 um
       and blocked the feedback and register pins.
     - low
     - The top SRAMs stand in columns on the east side of the west block,
       pins facing west.
     - top floorplan check of pin sides (passes) and top trial global route, no
       overflow at the west edge (top placement run)
   * - R-L1
     - A dsp reset cleared the dsp side of the register handshake, so a cut
       COMMIT ran again on cleared staging, or an acknowledge carried
       cleared read data.
     - medium
     - The dsp-side handshake is not cleared by a dsp reset. A COMMIT of
       staging not fully written is refused, and STATUS.DSP_RESET_SEEN
       records every dsp reset.
     - ``+test=reset_dsp`` (reads cut at every cycle, an access in the first
       cycle after) and ``+test=reset_commit`` (COMMIT cut at every cycle),
       passed on the RTL in the sign-off bench check
   * - R-L2
     - A reset asserted asynchronously fed synchronous resets across the die
       and reached registers in different cycles or inside their setup
       window.
     - medium
     - Both resets are asserted and released synchronously through plain
       flops, and every register takes its reset from a clocked stage.
     - sign-off timing of the reset paths and the crossings check: partition
       ch-signoff-04 and top top-signoff-02, both pass
   * - R-B1
     - Partitions placed at y = 21.6 um had their M6 tracks half a pitch off
       the top's, so no reserved track was usable. The stated widths also
       summed to 831.6 um, not 837.0 um.
     - high
     - Partition origins lie on multiples of 8.64 um in y and 0.432 um in x.
       The die is restated as 771.12 x 114.48 um.
     - top floorplan check of the origins (passes, signoff-clean-01); the
       routed top has no M6 wire over any partition, on or off a reserved
       track, because its buses stay in the south strip (top-route-02)
   * - R-B2
     - The minimum outline was 91.8 um tall, 7.8 um more than the capture
       SRAM needs, which alone pushed utilization down to 39%.
     - medium
     - Minimum outline 168.48 x 84.24 um (312 rows) with the capture SRAM
       flush east, south and north. It holds 48% at 0.148 um2 a cell.
     - first partition synthesis (43.7% of the minimum outline) and the
       partition floorplan check of utilization (47.5% placed), runs ch-
       route-01
   * - R-B3
     - M6 takes only minimum-width lines beside the reserved tracks, so the
       partition supply pins are thin, and a lateral M6 drop fell in neither
       level's share.
     - medium
     - The top's M7 straps lie directly over the partition's M5 straps, with
       a via stack at every crossing.
     - flat IR run flat-01, partitions merged into the top: worst drop 1.40% at
       1.25 x, partition cells 1.21 to 1.40%
   * - R-B4
     - Sign-off adds any extra macro power to the Liberty power of an SRAM
       (about 3.3 mW a clocked macro), which would count every SRAM twice.
     - medium
     - No extra macro power is set. The level checks use the Liberty power
       and the flat analysis uses the required SRAM figures.
     - flat IR run flat-01 with the required SRAM loads; no extra SRAM power in
       the level checks (ch-signoff-04, top-signoff-02)
   * - R2-1
     - A second capture command overwrote the capture SRAM while the
       correlator still re-read the basis (14 passes, until about clock
       3,840), so the later passes paired the second basis with the first
       feedback. On another channel the command waited and ended about 6,400
       clocks after it was given.
     - high
     - A capture command is refused (CMD_REFUSED) from acceptance until its
       last results write, and while the chosen channel's capture SRAM is
       busy with a capture or a BIST.
     - ``+test=corr_access``, ``+test=contention`` and ``+test=bist``,
       commands refused during a correlation and a BIST, passed on the RTL in the sign-off bench check
   * - R2-2
     - A cfg reset alone, after the dsp side had performed an access but
       before ``reg_ack`` reached the master, cleared the handshake. The
       still-high ``reg_req`` then looked new and the access ran twice.
     - medium
     - The request pin register and the dsp-side handshake are cleared only
       when both resets are asserted. A cfg reset alone only delays the
       acknowledge.
     - ``+test=reset_cfg`` (CF_SWITCH and CAP_CMD cut at every cfg cycle)
       and ``+test=reset_both``, passed on the RTL in the sign-off bench check
   * - R2-3
     - The top IR check loaded each partition as a clocked macro at about
       3.3 mW from Liberty, far below its real current. The eight SRAMs of
       the four partitions alone need 24 mW.
     - medium
     - Each ``dpd_channel`` instance is loaded with the partition's own
       workload power through ``macro_mw`` for that master only, because
       its timing view carries no power. The SRAMs get no extra power.
     - top-ir-01: each partition loaded with 24 mW (macro_mw.dpd_channel), top
       drop 0.867% against 1.6%; without it the top read 0.73% with the
       partitions at zero
   * - M-1
     - The dsp reset of S0 can be removed from a lane with no change at any
       port. A sample taken into S0 during the reset gives a code that
       ``dac_valid`` masks, and it reaches a neighbour only through as1,
       ac1, h1 and h2, which the same reset sets to 0 until a CF_SWITCH
       long after the flush.
     - low
     - None. The specification asks for S0 to be cleared so that S1 to S11
       are flushed (Design Specification, section Resets), and no case is
       missing. The flush has no effect at the pins.
     - none possible, partition mutant 9 survives
   * - M-2
     - The partition decodes all eight bits of ``rb_addr``, but the top
       answers the unmapped offsets of a channel window itself and forwards
       only words 0 to 11, so bits [7:4] are never 1 at a partition pin.
     - low
     - None. No case is missing. The full decode would matter only under a
       top that forwards the whole window.
     - ``+test=coefficients`` (unmapped sweep at the top), partition mutant
       13 survives
   * - M-3
     - A LOAD that meets a switch marker waits in the partition, but through
       the register port a LOAD comes at least 39 dsp_clk cycles after a
       CF_SWITCH, whose marker lasts 10. The top also holds the row on
       ``rb_wdata`` for the whole access, so the stored row is never needed.
     - low
     - None. The Interface Specification defines the wait at the partition
       and states that the register port cannot bring it about (section
       Requests that meet), so no case is missing.
     - none possible, partition mutants 93 and 103 survive
   * - M-4
     - The coefficient SRAM's engine (64 words) starts in the same cycle as
       the capture SRAM's (256 words) and ends about 1,900 cycles earlier,
       so the coefficient term of the channel's BIST busy bit never decides
       it.
     - low
     - None. The engines start together by specification (section Memory
       BIST) and a start is ignored while either runs, so no case is
       missing. The term serves no function while the SRAM sizes stand.
     - none possible, top mutant 100 survives
   * - M-5
     - A STATUS write of 1 to bit 0 with ``reg_req`` held through a reset of
       both domains is performed again after the release. It leaves
       DSP_RESET_SEEN set, or clears it when the dsp domain sees its own
       release within about one cfg_clk cycle after that of the cfg reset.
       The cfg domain's copy of the dsp reset, in the clear of the request
       pin register, only moves that boundary.
     - low
     - A case is missing from the specification. It expects the master to
       drop ``reg_req`` during a reset of both domains, which clears the pin
       register whatever the copy, and it does not say whether a held write
       that is taken as new clears the bit. To be stated there. No run can
       pin the outcome, because both occur on the RTL.
     - sweep of release times on the RTL outside the bench runs, top mutant
       14 survives
   * - H-1
     - The top's DEF carried M8 stubs at the die edge, and rails and straps
       below, as pins of VDD and VSS (1,936 shapes), because the flow's grid
       step runs pdngen without ``-dont_add_pins``. A chip could take a
       supply pin that no bump feeds.
     - medium
     - A post-grid hook removes those pins and makes one pin for each bump
       from the M9 straps under its pad (48 pins, 240 pieces).
     - floorplan check ``supply_pins_at_bumps`` (fails on the 1.0 database),
       top grid, lvs and drc; runs/release-1.1
   * - H-2
     - A release was named by a tag, which a copy of the branch does not
       carry.
     - low
     - Each release is named by its commit in the README's release table.
     - README
   * - H-3
     - The scan shift bench drove every chain from one shift clock, so a
       chain that mixed dsp_clk and cfg_clk flops would pass.
     - medium
     - dsp_clk and cfg_clk run at 10 and 14 ns, and each chain shifts on its
       own clock.
     - ``scan-shift-dpd_top``, seen to fail on two netlist edits;
       runs/checks-02
   * - H-4
     - The four-state reset check did not watch ``reg_rdata`` or
       ``rb_rdata``, which the Interface Specification defines as 0 while
       the acknowledge is low.
     - medium
     - Both are watched at the top, and ``rb_rdata`` at the partition.
     - ``xcheck-*``, seen to fail on two netlist edits; runs/checks-02
   * - H-5
     - The netlist BIST ran one seed with read faults only.
     - low
     - Seeds 1 and 2, and two stuck-cell sets (0 and 1 on different SRAM
       types).
     - ``bist-netlist``, ``bist-netlist-fault``; runs/checks-02
   * - E-1
     - The plan said that no saturation is lost. A read at cycle t returns
       0, a sample of cycle t + 4 saturates, and a clear written after the
       read erases it unseen, since the clear keeps only the samples from
       its own window on.
     - medium
     - The Interface Specification now states exactly which samples a bit
       reports after a clear, and that a saturation between the read acted
       on and the clear is cleared unseen, as for every W1C bit.
     - ``+test=contention``: a clear during saturation, and sweeps of reads
       and clears around the boundary, passed on the patched RTL and the ECO
       netlists
   * - E-2
     - The chain lengths in the integration notes are those of 1.0, and the
       new flops' chains were not named.
     - medium
     - The scan table of the integration notes is generated from the
       release 1.1 netlists, and the ECO record lists the chain of each new
       flop.
     - ``scan-shift-*`` on the ECO netlists; runs/eco1-01
   * - E-3
     - Under the identity set, samples of 32,766 and 32,767 round to 8,192
       and are clamped, so D_CLIP is set after every dsp reset by full-scale
       input with no coefficients in use.
     - low
     - Stated in the specification (Identity set) and in the Interface
       Specification.
     - ``+test=datapath``: samples 32,765, 32,766, 32,767 and -32,768 under
       the identity set
   * - E-4
     - "No S7 or S11 path gets longer" cannot hold, because each comparator
       adds an input load to the registers in front of the clamp.
     - low
     - Restated: the comparators sit on the S6 and S10 register outputs in
       parallel with the clamp, and the S7 and S11 paths must keep
       non-negative slack at sign-off.
     - sign-off slack of dpd_channel_eco1 and flat timing; runs/eco1-01
   * - E-5
     - The figures at the register port were not given, so a top-level bench
       could not tell which samples a STATUS read covers.
     - low
     - The Interface Specification bounds the channel access between the
       cycle in which the dsp side samples ``reg_req`` and the acknowledge.
     - stated; the channel-level figures are exact

Own-check corrections of release 1.2
====================================

Findings A-1 to A-3 are the weaknesses of the project's own checks that
runs/checks-02 left open, and A-4 a stale record. Each check was corrected
and seen to fail on a bad input of ``tests/cases/``. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A-1
     - The scan shift bench took each chain's clock from a declared map
       (chain 19 on cfg_clk). A cfg_clk flop of chain 19 moved onto dsp_clk
       still shifted every bit right, and showed only as a chain one flop
       short of the netlist's count.
     - medium
     - Each chain flop's clock pin is traced through buffers, inverters,
       clock gates and the partition ports to a clock input of the top. A
       chain whose flops reach two clocks fails as a clock mismatch, and a
       clock pin that reaches no clock input fails the trace.
     - ``scan-shift-*``, seen to fail on five netlist edits; runs/checks-03
   * - A-2
     - The reset X-check proved ``reg_rdata`` and ``rb_rdata`` known after
       reset, not 0. A read data register loaded with 1 on every edge
       passed.
     - medium
     - Both must be 0 at every checked edge, because the bench makes no
       access and the acknowledges stay low.
     - ``xcheck-*`` on the RTL and both levels' netlists of 1.1 and ECO 1,
       seen to fail on two netlist edits; runs/checks-03
   * - A-3
     - The netlist edits of ``tests/cases/`` reached the top netlist only,
       so a partition bad input was applied by hand and make could not run
       it again.
     - low
     - ``CHANNEL_NETLIST_EDIT`` edits every partition netlist that a check
       reads, for the partition's checks and the top's alike. An edit that
       changes nothing is an error.
     - ``xcheck-netlist-*`` and ``scan-shift-*``, three partition edits
       through make; runs/checks-03
   * - A-4
     - The top's rows of the sign-off record held the figures of the 1.0
       layout after top-pins-01 had moved them (setup 43.1 ps recorded,
       36.3 ps measured), which the record's 2% of the period let pass.
     - low
     - The top was signed off again with ``--record`` on a rebuilt grade 1.
     - whole top run, SIGNOFF PASS; runs/top-record-01

Testbench runs at grade 2's period
==================================

Grade 2 runs the testbench at a dsp_clk period of 0.6781 ns, where two of
its runs failed. A-5 is a fault of the testbench, which scheduled stimulus
from register reads that take longer in dsp_clk cycles than the schedule
allowed. A-6 is a fault of the register port. Both are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A-5
     - ``corr_align`` learned u0 only after two cfg_clk reads (STATUS, then
       CMD_STAMP), which take more than 256 dsp_clk cycles below 0.77 ns.
       At 0.6781 ns its ``smp_valid`` drop for u0 + 256 was scheduled in
       cycle 899 for cycle 867, and the bench stopped on its own schedule
       check before judging the design.
     - medium
     - The drops of a capture are planned before its command, CMD_STAMP is
       read first, the drops are scheduled and printed against u0 and dc,
       and STATUS is read and checked after. Every check of the run stays.
     - the twelve runs and the ECO 1 bench at 0.60, 0.6781, 0.8138 and
       1.0 ns; ``make bench-schedule-case`` (CI); runs/tb-01
   * - A-6
     - ``reset_dsp`` held an acknowledge through a dsp reset and dropped
       ``reg_req`` one cycle after the release, and ``reg_ack`` rose again
       with no request outstanding. After a reset of either domain alone,
       ``reg_ack`` followed the dsp-side acknowledge, which the reset keeps,
       whatever the request at the pin register was. It rose for a request
       dropped or withdrawn near the release, and a second time for a
       transfer acknowledged before the reset, and a read that followed
       could take that acknowledge with the wrong data.
     - high
     - The register port of every part has an acknowledge arm flag on
       cfg_clk, set while the request pin register is high and the
       synchronized acknowledge low, and cleared when the request falls,
       when ``reg_ack`` rises and by a reset of both domains. ``reg_ack``
       rises only while it is set. The tops of 1.0, revision B and the
       derivative are laid out again on their released pins, ECO 2's
       patch follows revision B's new top, and grade 2's top takes the
       flag as a functional ECO.
     - ``reset_dsp`` and ``reset_cfg``: a held acknowledge at each reset's
       minimum length with ``reg_req`` dropped in each cycle from the last
       one of the reset to six after the release, a request withdrawn as
       ``cfg_rst_n`` rises, each followed by a read; runs/regport-01

Revision B recovery plan
========================

The recovery plan of grade 1's revision B (runs/revb-01, section 5) was read
against the requirements and the budgets by a reviewer who had no part in
it. Each fault shown is listed below with the run that is to cover it.
Rows whose run is named "open" are not yet covered.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B-1
     - The hold ECO repairs to +6 ps on the partition alone. Release 1.1
       read +11.95 ps of partition hold alone and +7.59 ps flat, on a
       partition input (``scan_in[7]`` to ``u_ch1`` shadow SI), so an input
       repaired to +6 ps would read about +1.6 ps flat.
     - high
     - Partition input paths get a margin of the flat loss plus the target
       (about 11 ps), and revision B is accepted on the flat timing.
     - flat timing of revision B at SS, TT and FF in both modes; runs/revb-04
   * - B-2
     - The plan's top figures rest on a revision B top flow and ECO that
       the plan did not yet hold.
     - high
     - flow/revb/dpd_top and the top's hold ECO, with margins that allow
       for the partitions' lead over the top's mean arrival.
     - revision B top sign-off; runs/revb-03, runs/revb-04
   * - B-3
     - The ECO does no downsizing and the clock-gate patch keeps the enable
       multiplexers, so the area reaches some 3,837 um2 at the partition
       (target 3,755.0) and 2,975 um2 at the top (target 2,894.7). The
       unreachable hold branches also cost coverage and leave mutants.
     - high
     - Area recovery on extracted wires in the ECO; the gated groups lose
       their inner enables where scan capture allows it.
     - gated registers without hold multiplexers, hold cells in the ECO
       and no kept placement buffers at the top: -5.6% and -5.4%;
       downsizing in the ECO tried and not kept; runs/revb-04
   * - B-4
     - The expected hold buffer counts were taken at a +3 ps target, while
       the ECO trims to 9 ps and repairs to 6 ps; the table's own column
       sums to 606, not 500, for the partition.
     - medium
     - The expectation follows the run's own margins.
     - revision B partition run (661 hold buffers), runs/revb-02
   * - B-5
     - Nets that lose a hold buffer have no extracted wire during the ECO,
       so setup is checked against an optimistic load.
     - medium
     - Estimate the edited nets after the trim, and read setup at SS again
       on the new extraction.
     - sign-off of the ECO's result; runs/revb-02
   * - B-6
     - Two chains in series on one path each take the whole room of that
       path when trimmed.
     - medium
     - Time again after each trim, or share the room per path.
     - the ECO now takes out every hold buffer and repairs afresh;
       runs/revb-04
   * - B-7
     - The clock gates move some 1,290 registers behind gate cells,
       ``cap_rdata`` (port registers, 5% or 30 ps of the mean) and the
       shadow (1.1's flat worst hold path) among them, and scan hops now
       cross gate boundaries.
     - medium
     - Read these groups' arrival against the mean at SS, TT and FF, and
       the hops across gates, once the tree stands.
     - 724 of the partition's 4,429 scan hops and 14 of the top's 3,261
       cross a gate, with shift hold of +23.1, +17.0 and +11.2 ps
       (partition) and +56.4, +33.9 and +19.2 ps (top) at SS, TT and FF;
       gated groups within 13.1 ps of the mean, ``cap_rdata`` within 1.7 ps
       and the shadow within 5.0 ps; runs/revb-05
   * - B-8
     - Flat TT hold is a target and the flat run reads SS and FF only.
     - medium
     - Add TT to revision B's flat timing.
     - flat timing of revision B at SS, TT and FF; runs/revb-04
   * - B-9
     - Spare cells have tied inputs and unread outputs, and the spare flops
       have no register in the synthesized netlist; sign-off's structure
       and equivalence checks may reject them.
     - medium
     - Run sign-off on the first revision B netlist with spares.
     - revision B partition sign-off; runs/revb-02
   * - B-10
     - The memory's own leaf loads a net one level nearer the root, which
       moves every branch below it, and the setup into the memory after
       the move is not given.
     - low
     - Report the skew at the tree and setup at the memory pins at SS
       before and after the hookup.
     - read after the hookup only, as no database before it exists;
       SRAM clocks 20.4 and 33.6 ps ahead of the mean, setup at the SRAM
       pins +155.4 ps at SS (estimate, typical-only SRAM views), tree skew
       22.2 ps; runs/revb-05

ECO 2 of release 1.5 (DAC code format)
=======================================

ECO 2 was read against the requirements by a reviewer who had no part in it. The review covered
the change's sections of both specifications, the RTL and bench patches,
the gate patches and spare tables of both levels and the sign-off runs of
the ECO layouts. Cases were worked through the patches, the ECO layouts
were timed against revision B's, flat timing was read in mode ``func`` at
SS and FF, and the ECO netlists were simulated briefly. The cycle
statements hold as the RTL patch implements them (OFFSET changes at the
end of rb_req + 1, codes change format at rb_req + 3, the cycle after
``rb_ack``, and the first such code is that of the sample of rb_req - 9).
The reset and first-access behaviour, the forwarding of offset 0x30 with
the top's own 0x0030 unmapped, the BIST refusal of word 11, the
partition's ``dac_*`` output budget (bit 13 keeps +122 ps at SS) and the
four-state reads of DAC_FORMAT after reset also hold.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D-1
     - The top patch takes the word decode straight from the
       ``request_addr`` register outputs. Both A inputs of the AOI21 in g01
       sit on bit 5, and the net of bit 3 or bit 2 (``_04958_``, driven at
       x = 235 um) is pulled 123 um west to g02, so it grows from 12.7 to
       145.7 um. Top register writes that share these nets lose 14 to
       90 ps at SS. ``request_addr[5]`` to ``capture_half`` drops from
       +30.8 to +16.4 ps and to ``cap_start[1]`` from +34.9 to +20.4 ps.
       ``request_addr[4]`` to ``cf_switch[2]`` drops from +41.9 to +22.5 ps,
       and the path through ``_04958_`` to ``loop_gain[4]`` from +178.4 to
       +88.2 ps. The top's worst setup falls from +22.1 to +16.4 ps. Flat
       setup at SS falls from +20.0 ps (runs/revb-04) to +16.4 ps, now set
       by the ``capture_half`` path. The window decode that the patch keeps alone in the
       last AO22 still has +106 ps into ``rb_req``.
     - medium
     - Take the decode inputs from buffered copies of the address bits
       (such as the BUFx3 on inverted bit 5 at x = 97 um) rather than from
       the register pins, with one pin load on each net, and form
       [3:2] == 0 in g04 or g05 next to its driver. The ECO record gives
       these four paths before and after the change.
     - not taken for release 1.5: every path keeps +16.4 ps or more,
       above the target of +10 ps; sign-off of ``dpd_top_eco2`` and flat
       timing of ECO 2, runs/eco2-01
   * - D-2
     - The DAC_FORMAT flop is on no chain, but its D input is formed from
       the reset, request, write, index and ``wdata[0]`` pin registers,
       which are on chains. In a simulation of the ECO 2 partition netlist,
       OFFSET written to 1 was cleared in the third shift cycle. Over
       40,000 shift cycles of random data it was set 10 times and cleared
       11 times. The Integration Datasheet, section Grade 1, ECO 2, states
       that a scan shift leaves it unchanged. The Design Specification,
       section Scan, still calls the design full scan with 4,429 chain
       flops.
     - medium
     - The spares hold no scan flop, so the flop stays off the chains. The
       Scan section and the integration notes state that shift and capture
       change OFFSET and that a dsp reset or a DAC_FORMAT write must follow
       any scan test. The test notes list it as a non-scan cell whose value
       is seen at five scan flops (``rb_rdata[0]`` and bit 13 of each
       lane's code), so its logic needs two capture cycles.
     - the Design Specification, section Scan, and the Integration
       Datasheet, section Grade 1, ECO 2, state it; the reset X-check reads
       OFFSET as 0 after a dsp reset from any state; runs/eco2-01
   * - D-3
     - Each XOR went to the free spare nearest the mean of its driver, its
       load and the shared NOR in g13. Lane 2's XOR therefore took
       ``spare_g13_xor2`` at (73.7, 52.4) um, 35 um by path from its code
       register at (91.7, 69.4) um. Its two nets run 22.5 and 35.1 um,
       where revision B's net ran 12.3 um. ``spare_g21_xor2``, 6 um from
       that register, went to lane 3, whose register lies 7 um from the
       unused ``spare_g22_xor2``. The spare table gives this choice as
       19.0 um, and the top's table gives no distance at all.
     - low
     - None needed for timing, since bit 13 of lane 2 keeps +323 ps at SS.
       If the partition change is run again, the patch names g21 for lane
       2 and g22 for lane 3. The spare tables also give the routed length
       of each new net.
     - kept as built; runs/eco2-01 lists each spare with its distance
   * - D-4
     - Four places still describe the design without DAC_FORMAT. The
       Design Specification, section Register map summary, ends each
       channel window at +0x2C and has all other addresses read 0. The
       Interface Specification, section Timing references, gives lane p of
       ``dac_code`` as d(4t + p), which is d + 8,192 in offset binary. Its
       section Requests that meet has the DAC codes unaffected by any
       register access, yet a DAC_FORMAT write changes them at rb_req + 3.
       The Design Specification, section Effect of each reset, has no row
       for DAC_FORMAT.
     - low
     - Each place names DAC_FORMAT. The summary gives +0x30 for grade 1
       from release 1.5. The timing reference and the S11 row of the stage
       plan give the code in either format. The row of requests that meet
       excepts a DAC_FORMAT write, and the reset table gets its row
       (cleared by a dsp reset, kept by a cfg reset).
     - the four places now name DAC_FORMAT; ``+test=dac_format`` checks
       the behaviour
   * - D-5
     - The top's four-state check reads 0 at 0x1030 to 0x4030 whether the
       top forwards offset 0x30 or not. The ECO 2 top runs so far check the
       bench on the RTL, the frozen layout, slack and electrical rules, and
       none of them reads the top netlist's function. A top patch that left
       out its three load moves would pass them all, and DAC_FORMAT could
       not be reached from the register port.
     - low
     - The sign-off of ``dpd_top_eco2`` runs equivalence against the
       patched RTL and ``+test=dac_format`` on the final netlists before
       the release. A simulation of the ECO 2 top netlist with the ECO
       partitions, made for this review, wrote and read DAC_FORMAT on all
       four channels and read 0 at 0x0030, 0x2034 and 0x5030. Writes to
       0x2070 and 0x2430 left OFFSET as it was. During a correlation, a
       channel BIST start was refused at the top and a DAC_FORMAT write was
       performed.
     - sign-off of ``dpd_top_eco2`` (equivalence, gate-level runs of
       ``+test=dac_format`` on the final netlists) and the equivalence proof of
       the top's ECO netlist; runs/eco2-01

Multi-band derivative
=====================

The plan of the multi-band derivative was read against the requirements by a
reviewer who had no part in it. The review covered the plan, the derivative's
RTL patch, flow settings, pin and memory scripts, constraints and sign-off
configurations, the LEF and Liberty views of the 256x256 bank, the first
synthesis and the first partition layout (run mb-01), and the testbenches and
own checks that the derivative takes over from grade 1. Cases were worked
through the outline and the pins against the macros' keep-outs, the bank's
read and write paths, the row field, ID and aliasing on grade 1 and on the
derivative, the BIST and reset rules, the SRAM loads of the drop analyses and
the time plan of the release run.

The following was checked and holds. The width of 177.12 um is 410 steps of
0.432 um and the height of 88.56 um is 328 rows, and the partition origins at
x = 248.40, 436.32 and 624.24 um are 575, 1,010 and 1,445 steps. The lanes run
between the keep-outs from x = 35.41 to 158.24 um, four columns of 30.71 um
against 28.55 um in grade 1, and 3.21 um of rows remain above both SRAMs.
Global placement found 10,930.7 um2 of free area for 3,646.4 um2 of cells. The
first layout places the 292 south pins between x = 35.96 and 155.68 um and the
57 north pins between 36.40 and 156.73 um, clear of both keep-outs. All 523
signal pins of the bank lie on M4 tracks with its lower edge at y = 0. The
bank has the 64x256's clock-to-data of 218 ps and its setup and hold of
50 ps, its clock has a leaf buffer of its own 27.8 um from the next leaf, and
in the flow's timing of the first routed layout, before the hold ECO, the
worst setup at SS is +19.4 ps on a lane path and the worst hold at FF
+1.5 ps, so no path to or from the bank is worse. The patch carries the 8-bit
row through COMMIT, LOAD, the request address and the BIST address. The
channel BIST keeps its 2,560 accesses, so COMMIT, LOAD and capture commands
are refused in the same windows as in grade 1. Liberty's clock energy of
2 x 1.345 pJ a cycle at 1.2288 GHz and its 0.129 mW of leakage give 3.43 mW,
and the added 2.6 mW bring the level checks to 6.03 mW, at or above the
6 mW assumed. The flat load grows by 4 x 3 mW x 1.25 = 15 mW, and even if
the drop of flat-01 (1.40% at 129 mW) grew with the whole load, it would
read about 1.56% at 144 mW (estimate). The time plan's figures follow from
the release records: grade 1 took 83 min, grade 2 44.5 min, revision B
77.5 min and ECO 2 45.3 min, so queue A takes about 205 min, or 219 min if
16 threads on 15 cores slow it by 16/15, within 270 min. The first layout
has four chains of 1,109 flops, 6.4% SLVT cells and 22 spare groups of
220 cells (0.94%).

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 31 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MB-1
     - Grade 1's pin order puts ``scan_*`` and every ``rb_*`` pin (83 pins)
       at x = 1.26 to 31.98 um of the south edge. The full-height bank and
       its keep-out cover x = 0 to 35.41 um over 84 of the 88.56 um, so
       these ports could not be registered beside their pins.
     - medium
     - Every south pin moves east of the bank's keep-out. The shadow
       register stands beside ``rd_out`` (the bank's lower 37 um) and the
       staging register beside ``wd_in`` (its middle).
     - the first layout places the 83 pins at x = 35.96 to 48.83 um; the
       floorplan check's ``pin_keepouts`` passes on it and fails when the
       westmost bus pin is moved into the bank's keep-out (``make GRADE=mb
       LEVEL=dpd_channel check-floorplan-def-cases``, mb-02); the
       partition's port budgets pass at sign-off (mb-01, mb-02) and in CI's
       early run
   * - MB-2
     - Liberty gives the 256x256 the 64x256's power, about 3.4 mW at
       1.2288 GHz, while the flat analysis takes 6 mW. The partition's 0.8%
       check, and the top's, which loads each partition from the
       partition's run, would run 2.6 mW a partition under that load, next
       to the SRAM clock buffer where grade 1's worst flat drop lay. Scaled
       from the required figures, a 256x256 draws 3 mW by depth and 6 mW by
       width.
     - medium
     - The flat analysis takes 6 mW, the higher reading, as the project's
       stated assumption. The partition's configuration adds 2.6 mW of
       ``macro_mw`` to the bank, so both level checks run at 6 mW or more.
     - partition sign-off at 23.577 mW with the bank at 6.03 mW, drop
       0.486%; top 0.851% with each partition at its run's 23.58 mW; flat
       1.22% with the loads it printed (4 x 6.0 mW); mb-01
   * - MB-3
     - Partitions of 176 um with 10.8 um channels put ``u_ch1`` to
       ``u_ch3`` at x = 247.28, 434.08 and 620.88 um, none a multiple of
       0.432 um, and 88 um is 325.9 rows.
     - low
     - A 2:1 outline of whole rows with its width on the 0.432 um grid needs
       a row count divisible by four: 328 rows, 177.12 x 88.56 um, a die of
       805.68 x 118.80 um and origins at x = 60.48, 248.40, 436.32 and
       624.24 um.
     - top floorplan check on the derivative's top: origins on both grids,
       channels of 10.800 um; mb-01
   * - MB-4
     - Release 1.5 took 250.3 min with one configuration after another, and
       a pair of levels built with revision B's methods adds about 78 min,
       some 328 min against 270 min. Two queues at 8 threads run 16 threads
       on 15 cores, and a top sign-off peaks near 20 GB and a partition's
       near 13 GB on a machine of 48 GB.
     - medium
     - Two queues side by side at 8 threads: grade 1, ECO 1, grade 2 and the
       derivative (about 205 min), and revision B, ECO 2 and the hand-off
       views (about 125 min). The top sign-offs of the two queues never
       overlap.
     - ``make signoff`` in two queues with one lock on the top runs, grade
       2 moved to the second queue to balance them; from a clean clone it
       took 155.5 min, queues of 121.0 and 139.5 min with peaks of 12.8 and
       14.0 GiB, and gave SIGNOFF PASS at all twelve configurations
       (runs/release-plan-01)
   * - MB-5
     - The derivative kept grade 1's ID. On grade 1 a COMMIT of row 100
       keeps bits [5:0] and overwrites row 36, and a LOAD of row 100 loads
       row 36, so a firmware image shared between the parts could not tell
       which one it runs on.
     - medium
     - The derivative has an ID of its own (0x4450_4D01), and the register
       table gives the row field of COMMIT and LOAD for each part.
     - test ``part_id`` in the ``coefficients`` run, passing at both levels;
       it fails on grade 1's ID and with row bit 6 dropped (``make
       bench-cases-mb``); mb-01
   * - MB-6
     - The derivative has no testbench patch, so its bench is grade 1's. It
       expects ID 0x4450_4401, so ``coefficients``, ``reset_dsp`` and
       ``reset_cfg`` fail on 0x4450_4D01. ``bist_fault`` looks for a
       coefficient fault under the 64x256's name, while the derivative's run
       gives ``+fakeram7_256x256_fault=255:255:0``, so it expects 0xA in the
       channel BIST register and reads 0xE. The bench models 64 rows a
       channel, so no run commits or loads rows 64 to 255, and the run that
       is to cover MB-5 does not exist. The derivative's runs also leave out
       ``reset_both``, as ECO 2's do.
     - high
     - A bench patch beside the RTL patch, applied to the same copy: ID by
       part, 256 rows a channel in the bench's model and the bank's name in
       ``bist_fault``. New tests commit, load and switch rows 0, 63, 64,
       127, 128, 255 and random rows with distinct images r + 64k
       (``bank_rows``), ignore bits [31:8] (``row_upper``), take ID and rows
       36 and 100 as in MB-5 (``part_id``), and run the March over 256 rows
       with zeros read back from rows 64, 255 and a random row above 64
       (``bank_bist``).
     - tests ``bank_rows``, ``row_upper``, ``part_id`` and ``bank_bist``,
       run inside ``coefficients`` and ``bist`` because the design check
       allows twelve runs, which also keeps ``reset_both`` out; bench 15
       and 16 items pass at sign-off and each test fails on its bad input
       (``make bench-cases-mb``); mb-01
   * - MB-7
     - The floorplan check is grade 1's. It requires the bank's centre
       within 1.08 um of mid-height, and the derivative's bank, flush south
       as planned, has its centre at y = 42.00 um against 44.28 um, so
       ``coefficient_memory`` fails by 1.20 um. Its pin rule accepts any
       ``rb_*`` or ``scan_*`` pin on the south edge west of the middle plus
       3 um (x = 99.83 um), so a pin at x = 1.26 um, under the bank, would
       pass and MB-1 would go unchecked.
     - medium
     - The check takes the bank's place from the flow settings (flush west
       and south in the derivative, mid-height in grade 1) and fails any
       pin inside a macro or its keep-out. A failing case in
       ``tests/cases/`` moves ``rb_req`` to x = 1.26 um.
     - floorplan check on the first layout and on its final DEF, and its
       failing case, which fails on ``pin_keepouts`` alone (rb_req moved to
       x = 20 um); mb-01
   * - MB-8
     - The netlist BIST checks are grade 1's too. ``bist-netlist`` expects
       ID 0x4450_4401 after reset. ``bist-netlist-fault`` faults the
       coefficient SRAM only through the 64x256's plusargs (read fault
       13:25:0, stuck cell 40:201:1), which no instance of the derivative's
       netlist reads, so the bench expects the coefficient fail bit and the
       design reports a pass. Both checks fail, and the bank's BIST is not
       shown on the final netlist.
     - medium
     - ID and the bank's name by part, and fault sets that name
       ``fakeram7_256x256``, one of them in a row above 63.
     - ``bist-netlist`` and ``bist-netlist-fault`` pass on the derivative's
       final netlists with faults in bank rows 200 and 130; mb-01
   * - MB-9
     - The derivative's top configuration sets no ``macro_mw`` for
       ``dpd_channel``, so the top's drop check gives each partition no
       current, the fault of R2-3 again. Run top-ir-01 read 0.734% that way
       and 0.867% with 24 mW a partition. The derivative's partition draws
       at least 23.5 mW (ECO 2's 20.918 mW and the bank's 2.6 mW), so grade
       1's 24 mW would leave 0.5 mW, and only if its logic draws no more
       than ECO 2's.
     - medium
     - Each ``dpd_channel`` is loaded with the derivative partition's own
       workload power from its sign-off run, the bank's 2.6 mW of
       ``macro_mw`` included, which the sign-off command takes for a
       hardened block when no ``macro_mw`` is given.
     - the sign-off command loads each hardened block with its own run's
       power: ``dpd_top_mb`` counts each ``dpd_channel`` at 23.58 mW, with
       the bank's 2.6 mW, and drops 0.851%; mb-01
   * - MB-10
     - Queue B reaches the hand-off views after about 123 min (revision B
       77.5 min, ECO 2 45.3 min), while queue A builds the derivative from
       about 127.5 min to about 205 min. The hand-off rules never start a
       layout and stop on a missing view, so the derivative's views cannot
       be written in queue B. The derivative also has no hand-off rule of
       its own. With ``GRADE=mb`` make falls to grade 1's rule, which takes
       ECO 1 views under the derivative's build directory that no step
       builds.
     - medium
     - The derivative gets a hand-off rule for the views of its hold ECO,
       and the views of all five parts are written once both queues have
       ended. At 4.7 min a part (release 1.0) they add at most 23.5 min to
       queue A, about 229 min in all, or 242 min with the slowdown of
       16/15, within 270 min.
     - ``make GRADE=mb handoff-views`` writes the derivative's views after
       its hold ECO, and ``make signoff`` writes all five hand-offs after
       both queues (runs/release-1.6)
   * - MB-11
     - The derivative's outline table counts the memories at 4,196 um2 and
       the standard cells at 3,158 um2, and gives the capture SRAM
       1,444 um2. Synthesis counts the SRAMs at their Liberty areas (2,751.9
       and 1,375.9 um2), so its 7,353.7 um2 hold 3,225.9 um2 of standard
       cells. On the footprints that grade 1's column uses (2,793.0 and
       1,404.5 um2), cells and memories take 7,423.4 um2, as the floorplan
       also reports, which is 47.3% of the outline, not 46.9%.
     - low
     - The table gives the standard cells and both SRAMs on footprints, as
       for grade 1. The outline stands, because 7,423.4 um2 at 48% need
       15,465 um2, a 2:1 height of 87.94 um or 325.7 rows, and the next
       count divisible by four is still 328.
     - Design Specification corrected; the floorplan check reads 50.4% on
       the placed partition (cells 3,711 um2, memories 4,197 um2); mb-01
   * - MB-12
     - Both channel BIST engines are now alike (256 words, gated read
       register) and start in the same cycle, so their busy and done flags
       are equal in every cycle. In BIST[0], the OR of both busy flags, and
       BIST[1], the AND of both done flags, a mutant that drops either
       engine's term changes nothing at any port. M-4 found this only for
       the coefficient engine's busy term.
     - low
     - None. The engines start together by specification, and neither term
       can decide the bits while both SRAMs have 256 words. The survivors
       are listed with M-4.
     - the bench's second mutant draw proved the coefficient engine's busy
       term equivalent; the sign-off draws of mb-01 hold no survivor of
       this kind
   * - MB-13
     - In the derivative DAC_FORMAT is synthesized and every flop is swapped
       for a scan flop, so it lies on a chain. The first layout has four
       chains of 1,109 flops (4,436), seven more than grade 1's 4,429, for
       the wider row and address registers and DAC_FORMAT. The Design
       Specification, section Scan, gives grade 1's chains alone and its
       DAC_FORMAT on no chain.
     - low
     - The Scan section gives the derivative's chains and the chain that
       holds DAC_FORMAT. A dsp reset or a DAC_FORMAT write must still follow
       any scan test, now because shift loads the register.
     - Design Specification, section Multi-band derivative, Scan;
       ``scan-shift-dpd_channel`` passes through four chains of 1,109
       flops; mb-01
   * - MB-14
     - The hand-off rule writes the top's LEF, Liberty and SDC with the
       flow's settings of every corner, whose partition views default to
       ``build/dpd_channel/views``, the 1.0 partition's. Only grade 2 named
       its own, so the tops of 1.0 with ECO 1, revision B and ECO 2 were
       written in releases 1.1 to 1.5 against the 1.0 partition's Liberty
       and LEF (the work logs of the ECO 2 hand-off read
       ``build/dpd_channel/views/dpd_channel_fast.lib``).
     - medium
     - Every hand-off now names the partition views that it hands off.
       Release 1.6 wrote the tops' timing views and SDC of all five parts
       that way, and the rule names them since for the top's netlists and
       parasitics too.
     - the logs of the top's timing views in release 1.6 read each part's
       own partition views; its netlist and parasitics steps still loaded
       the base layout's, whose LEF is the same file for 1.0, ECO 1,
       revision B and ECO 2 (runs/release-1.6, section 4); written again
       with the mended rule, the netlists, SDC and Liberty are equal and
       the logs read the ECOs' views (runs/release-1.6, section 6)
