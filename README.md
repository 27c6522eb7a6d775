# Sfax-DPD

Sfax-DPD is a four-channel digital predistorter subsystem for a direct-RF
transmitter, in ASAP7 at 1.2288 GHz (dsp_clk, 813.8 ps, speed grade 1) and
at 1.47456 GHz (678.1 ps, speed grade 2, for a 5.89824 GS/s DAC). Each channel is a
hardened partition, `dpd_channel`, placed four times in the top level,
`dpd_top`. A partition takes four 16-bit samples per clock, applies a
memory-polynomial predistortion (square and cube of each sample and of its
preceding sample, weighted per phase), corrects sub-DAC gain and timing with
a three-tap filter, and drives four 14-bit DAC codes 12 cycles later. The
top holds the register port on its own 125 MHz clock, the feedback capture,
the four-lane correlator that forms the least-squares terms for the firmware
solve, the results memory, and memory BIST for all eleven SRAMs.

![Routed dpd_top with its four partitions](doc/images/dpd_top_route.png)

The routed subsystem is 771.12 x 114.48 um: the west block with the top
SRAMs, the four partitions in a row with plain channels between them, and
the south strip with the correlator under u_ch1. The multi-band derivative
keeps 256 coefficient sets a channel on a larger partition, in a die of
805.68 x 118.80 um (section Multi-band derivative).

## Status

Both speed grades are signed off at both levels. Grade 2 (1.47456 GHz)
gives SIGNOFF PASS with the release bars at `dpd_channel_grade2` and
`dpd_top_grade2`, and every check of the project's own passes on its
layouts, the flat timing of both levels included (runs g2-ch-02 and
g2-top-03, section Speed grade 2). The testbench now schedules its capture
drops from CMD_STAMP, so it applies the same stimulus at any `dsp_clk`
period (runs/tb-01), and the top's port-path ECO levels the partitions'
registers with the top's (runs/g2-top-02). Grade 1 (1.2288 GHz) is
unchanged. Release 1.3 (commit `10a12b1`) signs off both grades from a
clean checkout in one run (runs/release-1.3).

Release 1.1 is signed off at both levels and in both ECO configurations.
It is release 1.0 with the corrections of its hand-off and ECO 1, which
adds the saturation flags Y_CLIP and D_CLIP to each channel's STATUS as a
functional ECO of the routed 1.0 partition. The grade 1 figures below are
those of release 1.1 (runs/release-1.1), which releases 1.2 and 1.3
repeat.

Grade 1's revision B is a new layout of the release 1.1 function at
813.8 ps that recovers the hold buffers, area and power that grade 1
spends (runs/revb-01 gives the breakdown of 1.1 and the plan, revb-02 to
revb-04 the layouts). Release 1.4 (commit `2dbb21e`, runs/release-1.4)
signs off 1.0, ECO 1, grade 2 and revision B in one run from a clean
checkout, with the release bars and every own check, and revision B meets
every target of section Revision B against release 1.1. From release 1.4
on, revision B is grade 1's hand-off (`make GRADE=revb handoff-views`);
the views of 1.0 with ECO 1 stay signed off for a chip that has taken them
in.

ECO 2 adds the DAC code format select DAC_FORMAT to grade 1 as a metal-only
change of revision B: it connects spare cells of revision B's routed
levels and routes them, with every cell and fill cell in place (section
ECO 2 of grade 1, runs/eco2-01). Both ECO 2 configurations give SIGNOFF
PASS, and from release 1.5 grade 1's hand-off is revision B with ECO 2
(`make eco2-handoff-views`). Grade 2 and 1.0 with ECO 1 keep the function
of release 1.1. Release 1.5 (commit `e3457cb`, runs/release-1.5) signs
off all ten configurations in one run from a clean checkout.

The multi-band derivative (`make GRADE=mb`, into `build/mb`) has had its
first full pass: a 256-row coefficient bank on `fakeram7_256x256`, an 8-bit
row field in COMMIT and LOAD and an ID of its own, on grade 1's hand-off
function (runs/mb-01). Its RTL is frozen at commit `0b4df4e`. `make signoff`
now runs in two queues, and from a clean clone of commit `f28b35a` it gave
SIGNOFF PASS with the release bars at all twelve configurations, the
derivative's two included, and every own check, in 155.5 min
(runs/release-plan-01). The derivative's closure and its release are still
to come (section Multi-band derivative).

Each release is named by its commit, as below. The figures of this README come from the runs it names, on the files of the commits given there (ECO 2: `e3457cb`; multi-band derivative: `0b4df4e`, and its release bars from the run of `f28b35a`).

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | `0a0018f` | first release | runs/release-1.0 (`make signoff SIGNOFF_ARGS=--release`, clean checkout, 37.9 min) |
| 1.1 | `00ca397` | supply pins of the top only on M9 under the bumps (runs/top-pins-01); scan shift on two clocks, read data in the reset X-check, stuck-at faults and two seeds in the netlist BIST (runs/checks-02); ECO 1, saturation flags in the channel STATUS (runs/eco1-01) | runs/release-1.1 (`make signoff SIGNOFF_ARGS=--release`, clean checkout, 81.7 min) |
| 1.2 | `b4c8465` | speed grade 2 at 678.1 ps, both levels, OPEN; own checks with traced scan clocks, read data held at 0, partition bad inputs by make (runs/checks-03); top record renewed (runs/top-record-01) | runs/release-1.2 (`make signoff SIGNOFF_ARGS=--release`, clean checkout, 127 min): grade 1 SIGNOFF PASS at all four configurations and every own check; grade 2 SIGNOFF OPEN at both levels, flat timing fails |
| 1.3 | `10a12b1` | testbench schedules at any clock ratio (runs/tb-01, review A-5, A-6); grade 2 top: partition clock pins levelled and feedback capture leaves sized by the port-path ECO, flat timing met (runs/g2-top-02); partition clock table with the registers' mean arrival | runs/release-1.3 (`make signoff SIGNOFF_ARGS=--release`, clean checkout beside the locked files, 127.5 min): SIGNOFF PASS at all six configurations of both grades and every own check; hand-off of both grades written |
| 1.4 | `2dbb21e` | grade 1 revision B: clock gates and gated registers without hold multiplexers, hold repaired after routing with hold delay cells, LVT swaps, spare cells, make signoff of revision B (runs/revb-04) | runs/release-1.4 (`make signoff SIGNOFF_ARGS=--release`, clean checkout beside the locked files, 205.0 min): SIGNOFF PASS at all eight configurations and every own check; hand-off of grade 1, grade 2 and revision B written |
| 1.5 | `e3457cb` | grade 1 ECO 2: DAC_FORMAT, offset binary DAC codes, as a metal-only change of revision B on its spare cells (runs/eco2-01, review D-1 to D-5); revision B readings (runs/revb-05); own checks for metal changes; revision B idle check | runs/release-1.5 (`make signoff SIGNOFF_ARGS=--release`, clean checkout beside the locked files, 250.3 min): SIGNOFF PASS at all ten configurations and every own check; hand-off of grade 1 (ECO 2), grade 2, revision B and 1.0 with ECO 1 written |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 samples per clock per channel | 4 | bench `workload` |
| Latency | 12 cycles or fewer, equal on all channels | 12 on every channel | bench `workload`, `datapath` |
| Correlation time | 4,200 clocks or fewer | 4,102 at the largest delay (2,800 clocks) | bench `workload` |
| Partition setup, SS 0.63 V 100 C, 5% OCV | slack 0 or more | +16.0 ps (1.0: +16.5 ps) | release-1.1 |
| Partition hold, SS, TT and FF | slack 0 or more | +11.9 ps (FF) | release-1.1 |
| Partition static IR drop, workload power | 0.8% | 0.513% (23.72 mW) | release-1.1 |
| Top setup and hold, both modes | slack 0 or more | +36.3 ps setup (SS), +12.4 ps hold (FF) | release-1.1 |
| Top clock and port-register skew | port skew 40.7 ps (5% of the period) | 16.4 ps clock, 7.9 ps port | release-1.1 |
| Top static IR drop, workload power with partitions | 1.6% | 0.920% (113.2 mW) | release-1.1 |
| DRC and router violations, both levels | none | 0 and 0 | release-1.1 |
| Flat timing across the hierarchy, both modes | slack 0 or more | +16.0 ps setup (func, SS), +7.6 ps hold (FF) | release-1.1 |
| Flat IR drop at 1.25 x workload, required SRAM loads | 3% per rail | 1.40% (VSS), 1.37% (VDD) | release-1.1 |
| SLVT share | 35% of cells or less | 6.4% (partition), 14.7% (top) | release-1.1 |
| Outline | fixed at RTL freeze | 168.48 x 84.24 um and 771.12 x 114.48 um, unchanged by the ECO | release-1.1 |
| Size | partition 26,000, top 17,000 of its own (estimates) | 22,837 logic cells a partition, 14,984 of the top's own, 106,332 in all | release-1.1 |
| ECO 1, partition | cells moved 0, added 150 or fewer, nets routed again 300 or fewer | 0 moved, 107 added, 8 removed, 0 resized, 242 nets | release-1.1 |
| ECO 1, top | its netlist, cells and wires those of 1.0 | unchanged (frozen, 17 items) | release-1.1 |

Figures that rest on the SRAMs' typical-only views (timing paths through the
SRAMs, SRAM power) are estimates.

### Speed grade 2

Grade 2 is the function of release 1.1 at 678.1 ps (1.47456 GHz), a new
implementation of both levels with grade 1's outlines, pins, pin order, bump
map and supply grid (`make GRADE=2 ...`, into `build/grade2`). Its limits are
grade 1's with the `dsp_clk` period and setup uncertainty changed
(`signoff/*_grade2.limits.toml`, Design Specification, section Speed grade 2).
The figures below come from the sign-off runs g2-ch-02 (partition, with the
release bars) and g2-top-03 (top, whole run with `--record`) and the own
checks on the same layouts, built from the files of commit `926c49b`;
release 1.3 (commit `10a12b1`, runs/release-1.3) repeated every one of them
with the release bars.

| Target | Grade 2 | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C with 5% OCV, func and shift | slack 0 or more at 678.1 ps, 20.4 ps uncertainty | partition +18.0 ps, top +1.9 ps, flat +1.87 ps | g2-ch-02, g2-top-03, flat timing |
| Hold at SS, TT and FF, both modes | slack 0 or more | partition +10.0 ps, top +2.0 ps, flat +0.52 ps (FF) | g2-ch-02, g2-top-03, flat timing |
| Static IR drop at workload power | partition 0.8%, top 1.6% | 0.610% (29.54 mW), 1.108% (140.71 mW, partitions at 30 mW) | g2-ch-02, g2-top-03 |
| Flat static IR drop at 1.25 x workload, SRAMs 3 / 1.5 mW | 3% per rail | 1.63% (VSS), 1.59% (VDD), 152.90 mW | flat IR |
| SLVT share | 35% of cells or less | 12.4% (partition), 31.0% (top) | Vt share check |
| Top clock and port-register skew | port skew 33.9 ps (5% of the period) | 24.3 ps clock, 10.3 ps port | g2-top-03 |
| Latency, throughput, correlation time | 12 cycles on all channels, 4 samples per clock, 4,200 clocks | 12, 4, 4,102 (workload at 0.6781 ns) | g2-ch-02 |
| Outline, pins, pin order | those of grade 1 | same outlines, same partition and top pin tables, same grid (grid note column) | g2-top-03 |
| Sign-off | SIGNOFF PASS of both configurations and every own check | SIGNOFF PASS at both levels; floorplan checks, scan shift, reset X-check, BIST, Vt share, flat timing and flat IR pass | g2-ch-02, g2-top-03 |

The partition closed at 678.1 ps with grade 1's settings: 68 endpoints in
the lane multiplier and sum stages missed by 41 ps at placement, and the
repair after the clock tree closed them. The top needed a port-path ECO on
its routed database (`flow/grade2/dpd_top/eco_ports.tcl`), run in two
passes. The first puts a buffer at three of the four partition clock pins,
which levels the partitions' registers with the top's (their mean lead fell
from 16.3 to -0.9 ps at SS and from 11.0 to 1.5 ps at FF). The second
times the top on sign-off's extraction, trims the DAC codes' hold buffers,
repairs hold, slew and load, sizes the feedback capture registers' leaf
buffers and tunes the feedback inputs. The feedback inputs keep the least
margin of any port, about 2 ps at the top alone and under 2 ps in the flat
timing (runs/g2-top-01, runs/g2-top-02).

### Revision B of grade 1

Revision B is the function of release 1.1 at grade 1's 813.8 ps, built
again with grade 1's limits, outlines, pins, bump map and grid (`make
GRADE=revb ...`, into `build/revb`; configurations
`signoff/dpd_channel_revb.toml` and `signoff/dpd_top_revb.toml`). It adds
clock gates on idle register groups (`revb/`: sixteen a partition, five at
the top), repairs hold after routing on extracted wires with the kit's hold
delay cells, moves cells with setup slack to LVT, and holds spare-cell
groups at both levels (integration datasheet, section Grade 1, revision B).
The figures below come from the sign-off runs of runs/revb-04 (both with
`--record`), `make breakdown` on them, and the own checks on the same
layouts, built from the files of commit `82d4dcf`; release 1.4 (commit
`2dbb21e`) repeated every sign-off figure with the release bars. Release 1.1's
figures are those of runs/revb-01.

| Figure | Target | Release 1.1 | Revision B | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars, every own check | | SIGNOFF PASS at both levels with the release bars; every own check passes | release-1.4 |
| Hold cells, partition / top | at most half of 1.1's | 1,981 / 1,326 | 595 (-70%) / 397 (-70%) | revb-04 |
| Standard-cell area, partition / top's own, um2 | 5% below 1.1 | 3,952.6 / 3,047.1 | 3,732.7 (-5.6%) / 2,882.7 (-5.4%) | revb-04 |
| Workload power without SRAMs, partition / top's own, mW | 5% below 1.1 | 16.853 / 6.890 | 14.012 (-16.9%) / 6.125 (-11.1%) | revb-04 |
| Setup at SS, partition / top / flat | +10 ps or more | +16.0 / +36.3 / +16.0 ps | +20.0 / +22.1 / +20.0 ps | revb-04 |
| Hold at SS, TT and FF, partition / top / flat | +3 ps or more | +11.9 / +12.4 / +7.6 ps (FF) | +8.1 / +7.8 / +7.8 ps (FF; flat +22.8 SS, +14.4 TT) | revb-04 |
| SLVT share, partition / top | no higher than 1.1's | 6.4% / 14.7% | 4.2% / 2.0% | revb-04 |
| Static IR drop, partition / top / flat | within the limits | 0.513% / 0.920% / 1.40% | 0.489% / 0.904% / 1.20% (VSS, 1.25 x workload) | revb-04 |
| Spare cells, partition / top | every core point within 30 um, about 1% of cells | | 24 groups, 0.99%, 18.2 um / 35 groups, 1.78%, 26.5 um | revb-04 |

The gain of each class, from the breakdown (partition, then top): the
hold cells' area fell from 158.4 to 36.4 and from 103.7 to 27.3 um2; the
registers' power from 8.894 to 6.944 and from 3.091 to 2.732 mW, and the
partition's clock tree's from 2.641 to 1.970 mW, with the gates; the
partition's logic from 2,049.0 to 1,941.4 um2, since the gated registers
lost their hold multiplexers; the top's repair buffers from 412.2 to
317.0 um2, since placement keeps none of its own timing-driven buffers.
The top's clock tree grew from 54.8 to 59.7 um2 and 1.886 to 1.957 mW.

### ECO 2 of grade 1

ECO 2 is the function of revision B with the channel register DAC_FORMAT
at offset 0x30 (Interface Specification, section DAC code format), made on
revision B's routed databases of both levels by `flow/eco2/spare_eco.tcl`
(`make eco2-views`, into `build/eco2`; configurations
`signoff/dpd_channel_eco2.toml` and `signoff/dpd_top_eco2.toml`). The RTL
and bench changes are patches in `eco/` applied to a copy of revision B's
sources. The partition connects 14 spare cells (the format decode and
write enable, the register on a spare flop, the read-back and an exclusive
OR in front of each phase's code register) and the top 9 (the channel hit
of the register engine up to word 12). The figures below come from the
sign-off runs with `--record` and the own checks on the layouts of commit
`e3457cb` (runs/eco2-01); revision B's are those of runs/revb-04.

| Figure | Target | Revision B | ECO 2 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars, every own check | SIGNOFF PASS | SIGNOFF PASS at both levels with the release bars (30 and 31 checks); every own check passes, the equivalence checker proves both netlists | release-1.5 |
| Base layers | every cell and fill cell of revision B in place | | 0 added, removed, moved or resized at both levels; `[frozen]` passes | eco2-01 |
| Masks changed | listed | | partition V1, M2, V2, M3, V3, M4, V4 and M5 by GDS comparison, M6 to M9 unchanged in `[frozen]`, 34 nets routed again; top V1 to M7, M8 and M9 unchanged in `[frozen]`, 21 nets routed again; M1's geometry unchanged at both levels | eco2-01 |
| Setup at SS, partition / top / flat | +10 ps or more | +20.0 / +22.1 / +20.0 ps | +20.0 / +16.4 / +16.4 ps | eco2-01 |
| Hold at SS, TT and FF, partition / top / flat | +3 ps or more | +8.1 / +7.8 / +7.8 ps (FF) | +8.1 / +7.8 / +7.8 ps (FF; flat +22.8 SS, +14.4 TT) | eco2-01 |
| Static IR drop, partition / top / flat | within the limits | 0.489% / 0.904% / 1.20% | 0.489% / 0.904% / 1.20% | eco2-01 |
| Revision B | SIGNOFF PASS as released, layout figures unchanged | | SIGNOFF PASS with the release bars, figures equal to revb-04's | release-1.5 |

The change routes no wire above M5 in the partition and above M6 at the
top. Every new connection lands a VIA12 on an M1 pin of a spare cell, which
`[frozen]` counts on M1, so M1 is not listed there; its GDS geometry is
unchanged, because the via's enclosure lies inside the pin. The top's old
channel-hit net loses one M7 via as it is routed again, and the top's worst
setup falls to +16.4 ps on a path that the word decode's pin loads slow
(review D-1). After the change, the partition's points from x 35.8
to 85.8 um and y 39.5 to 83.5 um, and the top's from x 50.2 to 130.8 um and
y 0.5 to 27.5 um, lie more than 30 um from a complete spare group
(integration datasheet, section Grade 1, ECO 2).

![dpd_channel after ECO 2, with the nets it routed again and the spares it used](doc/images/dpd_channel_eco2_nets.png)

### Multi-band derivative

The multi-band derivative is grade 1's hand-off of release 1.5 (revision B
with ECO 2's DAC_FORMAT as ordinary logic) with 256 coefficient sets a
channel: its bank is one `fakeram7_256x256`, COMMIT and LOAD take the row
in bits [7:0] with bits [31:8] ignored, and ID reads 0x4450_4D01 (Interface
Specification, section Multi-band derivative). Its sources are revision B's
and ECO 2's patched sources with the patches of `mb/` applied to a copy, its
flow settings start from revision B's (`flow/mb/`), and its configurations
are `signoff/dpd_channel_mb.toml` and `signoff/dpd_top_mb.toml` with the
locked limits of the derivative. The partition's outline follows from its
first synthesis: 7,423 um2 of cells and SRAM footprints at 48% asks for
325.7 rows of a 2:1 outline, and the next row count divisible by four gives
328 rows, 177.12 x 88.56 um (Design Specification, section Multi-band
derivative). The bank stands flush west with its pins facing the lanes, the
capture SRAM flush east, and every south pin east of the bank's keep-out.

RTL freeze of the derivative is declared at commit `0b4df4e`, with the
partition outline of 177.12 x 88.56 um (328 rows) and the die of
805.68 x 118.80 um. Both outlines stand as goals in the derivative's
configurations. A later RTL change of the derivative needs a reason from a
report, a review or a failing test.

The figures below come from the sign-off runs with `--record` and the own
checks of runs/mb-01, on the layouts of commit `0b4df4e`, and are held
against grade 1's hand-off (revision B with ECO 2, runs/revb-04 and
runs/eco2-01).

| Figure | Target | Hand-off (ECO 2) | Derivative | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars, every own check | SIGNOFF PASS with the release bars | SIGNOFF PASS at both levels with the release bars (29 and 30 checks) and every own check, figures equal to mb-01's | release-plan-01 |
| Setup at SS, partition / top / flat | +10 ps or more | +20.0 / +16.4 / +16.37 ps | +22.6 / +25.4 / +22.56 ps | mb-01 |
| Hold at SS, TT and FF, partition / top / flat | +3 ps or more | +8.1 / +7.8 / +7.84 ps (FF) | +8.4 / +7.0 / +3.94 ps (FF; flat +21.87 SS, +12.86 TT) | mb-01 |
| Static IR drop, partition / top / flat | 0.8% / 1.6% / 3% | 0.489% / 0.904% / 1.20% | 0.486% / 0.851% / 1.22% (bank at 6 mW) | mb-01 |
| SLVT share, partition / top | 35% or less | 4.2% / 2.0% | 4.7% / 2.0% | mb-01 |
| Hold cells, partition / top | reported | 595 / 397 | 636 (+6.9%) / 408 (+2.8%) | mb-01 |
| Standard-cell area, partition / top's own | reported | 3,732.7 / 2,882.7 um2 | 3,726.7 (-0.2%) / 2,904.0 um2 (+0.7%) | mb-01 |
| Workload power, partition / top's own without SRAMs | reported | 20.918 / 6.125 mW | 23.577 (+12.7%) / 6.239 mW (+1.9%) | mb-01 |
| Latency, throughput, correlation time | 12, 4 samples, 4,200 clocks | 12, 4, 4,102 | 12, 4, 4,102 | mb-01 |
| Outline, partition / die | at RTL freeze | 168.48 x 84.24 / 771.12 x 114.48 um | 177.12 x 88.56 / 805.68 x 118.80 um | mb-01 |

The partition's power is higher because the bank counts at 6 mW, the
project's assumption for the 256x256 (Liberty's 3.43 mW and 2.6 mW added by
`macro_mw`); without the SRAMs it is 0.5% above the hand-off's. The 41 extra
hold cells sit at the SRAMs' write data (115 at the bank's, 35 at the
capture SRAM's, against 36 for both in the hand-off), which runs/mb-01
traces to the bank's clock leaf and which the next run takes up. The flat
hold at FF, +3.94 ps on the feedback input `fb_data[19]`, is grade 1's thin
input and meets the target by 0.94 ps.

![Routed multi-band partition: the bank west, the capture SRAM east, the lanes between](doc/images/dpd_channel_mb_route.png)

### Closed

- RTL, reference model and testbench: the twelve bench runs pass on the
  RTL and on the final netlists of both levels, for 1.0 and for the
  patched sources of 1.1 (gate-level 24 of 24 at each level), and coverage
  passes.
- Release 1.1's hand-off corrections (design review H-1 to H-5): the top's
  supply pins are only the M9 straps under its 48 bumps, in its DEF and
  abstract alike; each release is named by its commit; the own checks are
  stronger as listed below.
- ECO 1, the saturation flags: specified and reviewed before the RTL patch
  (review E-1 to E-5), patched into a copy of the 1.0 sources, synthesized,
  and copied into the routed 1.0 partition as 107 cells with every other
  cell in place (runs/eco1-01). Both ECO configurations carry a `[frozen]`
  table and pass; the top's own netlist, placement and wiring are those of
  1.0.
- The project's own checks in the same run, on 1.0 and on 1.1: floorplan
  and scan checks of both levels, the four-state reset check on the RTL and
  on both levels' netlists (control outputs, `reg_rdata` and `rb_rdata`),
  the scan shift simulation through the partition's 4 chains and the top's
  20 chains on the routed netlists (chains 0 to 18 on dsp_clk at 10 ns,
  chain 19 on cfg_clk at 14 ns), memory BIST of all eleven SRAMs on the
  final netlists with two seeds and with read and stuck-at faults, the SLVT
  share, flat timing in both modes at SS and FF, and the flat IR drop.
- The top's channel congestion, clock tree and hold, worked at their
  causes in top pass K (runs/top-route-02).
- The project's own checks were strengthened for release 1.2
  (runs/checks-03, design review A-1 to A-3): the scan shift bench traces
  each chain's clock from the flops' clock pins through the tree, clock
  gates and partition ports, and fails a chain that mixes clocks; the reset
  X-check holds `reg_rdata` and `rb_rdata` at 0, not only known; the netlist
  edits of `tests/cases/` reach the partition netlists through make
  (`CHANNEL_NETLIST_EDIT`). Each was seen to fail on its bad inputs.
- Grade 2 (release 1.3): the testbench's capture drops are scheduled from
  CMD_STAMP before the STATUS read, and `reset_dsp` holds its reset for a
  time, not a cycle count, so the twelve runs pass at 0.60, 0.6781, 0.8138
  and 1.0 ns on the RTL and the ECO 1 copy (runs/tb-01, review A-5, A-6);
  the schedule check fails on a bad input in CI. The flat hold of the
  feedback inputs was worked at its cause: the partitions' registers are
  levelled with the top's by buffers at their clock pins, placed by the
  port-path ECO on the routed top after attempts at the tree stage lost
  the inputs' window (runs/g2-top-02).
- The top's figures in `runs/signoff.csv` were renewed with `--record`
  after top-pins-01 moved them (whole run, SIGNOFF PASS, setup +36.3 ps,
  hold +12.4 ps, runs/top-record-01).
- ECO 2 (release 1.5): specified before the RTL patch and read by a
  reviewer (design review D rows), made in metal alone on revision B's
  routed levels, and signed off at both levels with every own check
  (runs/eco2-01). The own checks learned to judge a metal change: the
  floorplan check reads a final DEF and takes a list of flops without scan
  with their reasons, the scan trace names them, the spare check takes the
  spares a change used, and the reset check reads DAC_FORMAT after reset.
  Each was seen to fail on its bad input in `tests/cases/`.
- Revision B readings (runs/revb-05): the top's clock skew of 44.3 ps is
  set by spare flops on single-sink leaves at the east end of the tree
  (30 to 31 ps without them, from the register bus branch that runs east
  and back) and costs no hold cells; scan hops across clock gates and the
  gated groups' arrival (review B-7); setup at the partition's SRAM pins
  after the leaf hookup (review B-10, read after the hookup only).
- The floorplan check's exclusion of unread spare cells fails on a spare
  whose output is read (`make GRADE=revb LEVEL=dpd_channel
  check-floorplan-spare-case`); it had missed a spare that drove only a
  port, which is now counted.
- Revision B's survivors 17 and 20 of the sign-off draw (an SRAM chip
  enable held at 1, `scan_en` held at 1 in the top's test enable) are
  caught by `make revb-idle-check`, which binds idle monitors to every
  clock gate and SRAM of a patched copy of the sources; the sign-off bench
  may not look inside the design, so the draw still lists them.

- Multi-band derivative, first pass (runs/mb-01): specified in both
  specifications and reviewed before the layout (design review MB-1 to
  MB-13), with its own RTL, bench and model patches, both levels laid out
  with revision B's methods and signed off without the release bars, and
  every own check passing. The bench's four new tests (rows across all
  eight address bits, bits [31:8] ignored, ID with rows 36 and 100, the
  March over 256 rows) each fail on a bad input (`make bench-cases-mb`) and
  on ECO 2's RTL. The netlist BIST faults the bank in rows 200 and 130.
  Revision B's idle monitors catch the derivative's idle survivors (`make
  idle-check-mb`).
- The floorplan check reads the derivative (row count from the flow
  settings, memories by master) and fails a pin inside a memory's keep-out;
  its reading of a final DEF now has failing cases for logic counted as
  fill and for a chain cut behind a hold cell (`make GRADE=mb
  LEVEL=dpd_channel check-floorplan-def-cases`).
- CI runs the bench and coverage of grade 1's hand-off (ECO 2 on revision
  B), the derivative's top bench and coverage, and its partition through
  placement with its early sign-off.
- `make signoff` runs in two queues with one lock on the top sign-off runs.
  From a clean clone of commit `f28b35a` it took 155.5 min (queues of 121.0
  and 139.5 min, peaks of 12.8 and 14.0 GiB, hand-off 16.0 min) and gave
  SIGNOFF PASS with the release bars at all twelve configurations and every
  own check (runs/release-plan-01).

### Open

- Multi-band derivative: it has no hand-off rule yet (review MB-10), and
  the release run timed each queue, not each configuration in it
  (runs/release-plan-01). Its partition has 41 more hold cells than the
  hand-off, at the SRAMs' write data, read but not yet worked at the bank's
  clock leaf (runs/mb-01). Its flat hold at FF is +3.94 ps, on grade 1's
  thin feedback input. The sign-off draws leave partition mutants 3, 15, 93
  and 103 (the kinds of M-1 to M-3) and top mutants 14 (M-5), 18 and 20
  (caught by `make idle-check-mb`) and 112 (the register engine's DECODE
  condition for its target registers, which reload every cycle outside
  DECODE, so no port shows it). The floorplan cases on its final DEF name
  nets and cells of the current layout (`net100`, `hold2593`, `_03964_`)
  and must follow a new layout.

- Grade 1 revision B: smaller drive strengths in the hold ECO and
  OpenROAD's power recovery on the routed levels were tried and not kept
  (runs/revb-04, section 4); 64 of the top's hold cells sit on paths out of
  the partitions that meet hold without them; the spare flops at the east
  end of the top set its clock skew of 44.3 ps (runs/revb-05), which a tree
  that skips them would lower to about 31 ps.
- ECO 2: the spare groups it used leave parts of both cores more than
  30 um from a complete group (section ECO 2 of grade 1); the scan trace
  names the listed flop without scan but does not tell a read spare from
  an unread one, which the floorplan check does; the top's word decode
  loads the address register outputs and costs 5.7 ps of the top's setup
  (review D-1, not reworked); scan shift and capture can change
  DAC_FORMAT, so a dsp reset or a write must follow a scan test (review
  D-2). The floorplan check's reading of a final DEF has failing cases for
  a read spare, a bad list and a wire on a reserved track, but none for
  fill left out of utilization or for chains traced through hold cells.
- Grade 2's feedback inputs keep the least margin of any port: +1.9 ps
  setup and +2.0 ps hold at the top alone, +1.87 ps and +0.52 ps in the
  flat timing. The port-path ECO's target for the partitions' lead rests
  on a measured difference of about 4 ps between its session's timer and
  the flat timing, and a trunk of its own from the west clock pin, which
  would widen the inputs' window, was not built (runs/g2-top-02).
- The top's global route ends 42 tracks over the router's reserve on 41
  scattered edges (15% of M4 to M7 and 25% of M2 and M3 held back), with
  no edge short of tracks and nothing in the channels; detailed routing is
  clean. Three passes moved it between 42 and 133 tracks
  (runs/top-route-02). The rebuild of top-pins-01 gives the same figure.
- The top does not use the reserved M6 tracks over the partitions: every
  partition pin is on the south edge, and the south strip gives every top
  net a shorter way (runs/top-route-02).
- Weaknesses of the bench: mutants survive that change logic no port of the
  subsystem reaches, each a finding of the design review (M-1 to M-5). They
  are listed by the numbers of the sign-off command's draw.
  - Partition 9, the dsp reset of S0 in a lane. A sample taken in during
    the reset gives a code that `dac_valid` masks, and it reaches a
    neighbour only through as1, ac1, h1 and h2, which the same reset sets
    to 0.
  - Partition 13 (1.0) and 14 (1.1), the decode of `rb_addr` bits [7:4],
    once in the STAGING select and once in the STATUS select. The top
    forwards only the twelve mapped words of a channel window.
  - Partition 93 and 103, a LOAD that waits for a switch marker. Through
    the register port a LOAD comes at least 39 cycles after a CF_SWITCH,
    whose marker lasts 10, and the top holds the row on `rb_wdata` for the
    whole access.
  - Top 14, the cfg domain's copy of the dsp reset where it clears the
    request pin register (review M-5).
  - Top 100, the coefficient engine's busy flag in the channel's BIST busy
    bit, which is never busy alone.
  Revision B's RTL gives a draw of its own (runs/revb-04): the partition's
  survivors 9, 16, 93 and 103 are the four above, and the top's 14 and 98
  are top 14 and 100; two are new at the top. Mutant 17 holds a
  partition capture SRAM's chip enable at 1, and mutant 20 holds
  `scan_en` at 1 in the top's test enable, which only keeps the new clock
  gates open and changes nothing at the ports; `make revb-idle-check`
  catches both outside the sign-off bench. ECO 2's partition draw leaves 4
  (the S0 reset), 15 (`rb_addr` bit 4 in the STATUS select), 93 and 103,
  the same kinds as above; its top draw is in runs/eco2-01.
  The flag logic of release 1.1 has no survivor: top mutant 2, a stuck
  comparator of one lane, survived the first ECO bench and is caught since
  each lane of each channel is saturated alone (runs/eco1-01).
- Weaknesses of the own checks: the BIST fault models change one cell and
  couple none. The chain clocks of the scan shift bench are traced from the
  netlist, the reset X-check holds `reg_rdata` and `rb_rdata` at 0, and the
  partition's bad inputs run through make since runs/checks-03.
- ECO 1: the exact boundary of a clear against a saturation is tested at
  the channel's bus after the bench calibrates the top's forwarding delay
  from TIME reads; a change of the top's register engine would show as a
  calibration mismatch, not as a flag fault.

RTL freeze is declared at commit `f8c8895`. The partition outline is
168.48 x 84.24 um (312 rows), the minimum that the 84.0 um capture SRAM
allows: cells and SRAMs filled 43.7% of it at the first synthesis, below the
48% start, so the minimum binds (55.5% after routing). The die is
771.12 x 114.48 um. An RTL change after the freeze needs a reason from a
report, a review or a failing test.

## Repository

| Folder | Content |
|---|---|
| `eco/` | patches of release 1.1 (RTL, bench and model), applied to a copy by make (also for grade 2), and of ECO 2 (release 1.5), applied to a copy of revision B's sources |
| `doc/` | specification, interface datasheet, integration datasheet with its generated pin, grid, clock and scan tables, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model used by the bench |
| `tb/` | top-level testbench, reset X-check and scan shift benches |
| `sim/` | simulation models of the SRAM macros and of the clock gate |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts of each level; `flow/grade2/` holds grade 2's settings, pins and the top's port-path ECO; `flow/revb/` grade 1 revision B's settings, spare cells and hold ECO; `flow/eco2/` the spare-cell ECO script and each level's gate list; `flow/mb/` the multi-band derivative's settings, memory placement and pins |
| `mb/` | patches of the multi-band derivative (RTL, bench and model, netlist BIST bench), applied by make to a copy of revision B's and ECO 2's patched sources |
| `revb/` | RTL patches of grade 1 revision B (clock gates in the partition, gated registers without hold multiplexers, clock gates at the top), applied to a copy by make, and the idle monitors' bench patch of the idle check |
| `verify/` | the project's own checks: Vt share, scan chains, flat timing, flat IR, spare cells; generators of the datasheet tables; the breakdown of a level by cell and hold path class; `revb_readings/`, the scripts of runs/revb-05 |
| `signoff/` | sign-off configurations, locked limits, bump feed points, open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table (`runs.csv`), recorded sign-off figures and run records |
| `tests/cases/` | inputs that the project's own checks fail on |
| `tools/` | tool-specific make include, synthesis script, tool versions |

## Building

The build needs the machine's EDA tools (`tools/README.rst` gives which
tool runs each step and their versions), OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 kit of that installation, and the `signoff`
command, which is the project's sign-off and is needed for the test
command.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the patched benches of release 1.1 and of grade 1's hand-off (ECO 2) with coverage, partition flow through placement, equivalence, early sign-off of both levels, floorplan check; grade 2's partition flow through placement, its equivalence and its early sign-off; the multi-band derivative's top bench with coverage, its partition flow through placement and its early sign-off. Fifteen steps, 13.5 min on a clean clone of commit `996d025` |
| `make LEVEL=dpd_channel final channel-views` | partition to GDS and its views |
| `make LEVEL=dpd_top final views` | top to GDS |
| `make signoff` | the release in two queues side by side, with no two top sign-off runs at once. Queue A builds every level of 1.0 from a clean checkout, runs the sign-off command on each and the project's own checks, then ECO 1 and the same on both ECO configurations, then the multi-band derivative (`make signoff-mb`). Queue B runs revision B (`make signoff-revb`), ECO 2 (`make signoff-eco2`) and grade 2 (`make signoff-grade2`). The hand-off views of grade 1, grade 2, revision B and ECO 2 follow both queues. Each queue's log, wall time and peak memory go to `build/release/`. It exits non-zero if any configuration or own check fails |
| `make signoff-mb` | the multi-band derivative alone: both levels through their hold ECO into `build/mb`, the sign-off command on each, and its own checks with the spare, floorplan-case, idle and bench-case checks |
| `make GRADE=mb LEVEL=dpd_channel final dpd_channel-hold-eco channel-views` | the derivative's partition to GDS, its hold ECO and its views (the top: `LEVEL=dpd_top final dpd_top-hold-eco views`) |
| `make bench-mb`, `make bench-cases-mb`, `make idle-check-mb` | the derivative's top bench and coverage; its bench tests on their bad inputs; the idle monitors on its sources |
| `make signoff-revb` | revision B alone: both levels through their hold ECO, the sign-off command on each, and the own checks with the spare and idle checks |
| `make signoff-eco2` | ECO 2 alone, after revision B's layouts: both levels' spare-cell ECO and views, the sign-off command on each, and the own checks on the ECO's netlists and layouts (`make eco2-checks`) |
| `make eco2-views` | ECO 2 on revision B's routed levels, into `build/eco2`; `make eco2-spare-tables` and `make eco2-picture` write its datasheet tables and pictures |
| `make eco2-handoff-views` | grade 1's hand-off from release 1.5 in `build/eco2/handoff` |
| `make revb-idle-check` | the idle monitors of revision B's clock gates and SRAMs, with both bad inputs |
| `make LEVEL=dpd_channel check-floorplan-routed CHECK_DEF=FILE [FLOORPLAN_NONSCAN=LIST]` | the partition's floorplan and scan check on a final DEF (`check-floorplan-routed-case` and `check-floorplan-spare-case` run its failing cases) |
| `make GRADE=2 LEVEL=dpd_channel final channel-views` | grade 2 partition to GDS and its views, in `build/grade2` |
| `make GRADE=2 LEVEL=dpd_top final views` | grade 2 top to GDS, with its port-path ECO (`top-eco`) |
| `make signoff-grade2` | grade 2 alone: both levels, the sign-off command on each and the own checks |
| `make GRADE=2 closing-clock CLOSING_PERIOD=693.0` | the grade 2 top's port-path ECO and the flat timing at another `dsp_clk` period, in `build/grade2/closing` |
| `make GRADE=revb LEVEL=dpd_channel final dpd_channel-hold-eco channel-views` | grade 1 revision B partition to GDS, its hold ECO and its views, in `build/revb` (the top: `LEVEL=dpd_top final dpd_top-hold-eco views`) |
| `make breakdown BREAKDOWN_LEVEL=dpd_channel BREAKDOWN_RUN=build/signoff/dpd_channel_eco1` | cells, area and power of a signed-off level by class, and its hold buffer chains by path class |
| `make LEVEL=dpd_channel spare-check SPARE_DEF=FILE` | the spare cell check on a DEF (`spare-check-case` runs its failing case) |
| `make handoff-write-case` | the hand-off writer sent to a missing folder, which must fail |
| `make bench-case BENCH_EDIT=tests/cases/NAME.sed` | one testbench run on a copy of the bench edited by a bad input, which must fail |
| `make GRADE=2 handoff-views` | grade 2's hand-off views in `build/grade2/handoff` |
| `make eco1-source` | the 1.0 sources copied to `build/eco1/src` with the patches of `eco/` applied |
| `make eco1-views` | ECO 1 on the routed 1.0 partition: synthesis of the patched RTL, cone copy, incremental route, final stage and views |
| `make eco1-top` | the top's 1.0 layout written again with the ECO partition merged into its GDS |
| `make eco1-checks` | the project's own checks on the patched RTL and the ECO's netlists and sign-off outputs |
| `make handoff` | both levels and ECO 1 built, then `make handoff-views` (release 1.1) |
| `make handoff-views` | GDS, LEF, Liberty, netlists with and without supply pins, SPEF and SDC of both levels in `build/handoff/`, from the views as they stand |
| `make integration-tables` | the generated tables of the integration datasheet in `doc/` (`pin-order`, `grid-note`, `clock-insertion`, `scan-table`) |

`build/` holds every generated file and is never committed.
