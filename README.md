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
805.68 x 118.80 um. RTL freeze is declared at commit `f8c8895`, and for
the derivative at commit `0b4df4e`; an RTL change after a freeze needs a
reason from a report, a review or a failing test.

## Status

Release 1.8 (commit `b5029f5`) is signed off as the requirements define
it: one `make signoff SIGNOFF_ARGS=--release` from a clean clone, beside
the locked limits, gave SIGNOFF PASS at all thirteen configurations with
the release bars and the lock check in each run, every own check passed,
and the hand-off views of all five parts were written (runs/release-1.8).
Against release 1.6 (commit `9934422`, runs/release-1.6), the last release
so signed off before it, release 1.8 carries:

- the register port repair of release 1.7 in every part: `reg_ack` rises
  only for the request at its pin register, once, after a reset of one
  domain alone (design review A-6, runs/regport-01);
- revision B's top, and with it ECO 2's, laid out again with the repaired
  port and a recovery pass ahead of its hold ECO, which levels the
  partitions' registers with the top's and takes back drive, so that
  grade 1's hand-off meets its flat hold, area and power targets
  (runs/regport-02);
- grade 2's released design as make rebuilds it, with the register port
  repair as an ECO with a configuration of its own;
- goals on the setup and hold slack figures in the configurations of
  revision B, ECO 2 and the derivative, and a flat timing limit by part.

Release 1.7 (commit `04b9a2d`) was signed off in the working build only
(runs/regport-01). The current hand-off of each part, as release 1.8
wrote it:

- **Grade 1: revision B with ECO 2**, grade 1's hand-off since release 1.5
  (`make eco2-handoff-views`). ECO 2 adds the DAC code format select
  DAC_FORMAT as a metal-only change of revision B, on its spare cells.
  Revision B, a new layout of the release 1.1 function that recovers the
  hold buffers, area and power that grade 1 spends, was grade 1's hand-off
  from release 1.4 (commit `2dbb21e`). Its top is laid out again with the
  repaired register port (release 1.7) and takes the recovery pass
  (runs/regport-02); ECO 2's top patch names that layout's nets.
- **Grade 2** (1.47456 GHz): the function of release 1.1, a new
  implementation of both levels with grade 1's outlines, pins, bump map and
  grid, released from 1.3 (commit `10a12b1`). Its hand-off is its partition
  with the top of its register port ECO (`make GRADE=2 handoff-views`), an
  ECO on the routed top of release 1.3 with its own sign-off configuration.
- **Multi-band derivative** (`make GRADE=mb`, into `build/mb`): a 256-row
  coefficient bank on `fakeram7_256x256`, an 8-bit row field in COMMIT and
  LOAD and an ID of its own, on grade 1's hand-off function. Its RTL is
  frozen at commit `0b4df4e`, with the register port repair of release
  1.7 as its one change since; its layouts are those of release 1.7
  (`make GRADE=mb handoff-views`).
- **1.0 with ECO 1**, release 1.1 (commit `00ca397`): release 1.0 with the
  corrections of its hand-off and ECO 1, which adds the saturation flags
  Y_CLIP and D_CLIP to each channel's STATUS as a functional ECO of the
  routed 1.0 partition. Its views stay for a chip that has taken them in;
  release 1.7 lays out its top again with the repaired register port on
  its released pins (`make handoff-views`).

Each part's history, with its tables and its closed and open items, is in
its release notes: Release Notes, Grade 1 (1.0, ECO 1, revision B and
ECO 2), Release Notes, Grade 2, and Release Notes, Multi-band Derivative.

Each release is named by its commit, as below.

| Release | Commit | Change | Signed off by |
|---|---|---|---|
| 1.0 | `0a0018f` | first release | runs/release-1.0 (`make signoff SIGNOFF_ARGS=--release`, clean checkout, 37.9 min) |
| 1.1 | `00ca397` | supply pins of the top only on M9 under the bumps (runs/top-pins-01); scan shift on two clocks, read data in the reset X-check, stuck-at faults and two seeds in the netlist BIST (runs/checks-02); ECO 1, saturation flags in the channel STATUS (runs/eco1-01) | runs/release-1.1 (`make signoff SIGNOFF_ARGS=--release`, clean checkout, 81.7 min) |
| 1.2 | `b4c8465` | speed grade 2 at 678.1 ps, both levels, OPEN; own checks with traced scan clocks, read data held at 0, partition bad inputs by make (runs/checks-03); top record renewed (runs/top-record-01) | runs/release-1.2 (`make signoff SIGNOFF_ARGS=--release`, clean checkout, 127 min): grade 1 SIGNOFF PASS at all four configurations and every own check; grade 2 SIGNOFF OPEN at both levels, flat timing fails |
| 1.3 | `10a12b1` | testbench schedules at any clock ratio (runs/tb-01, review A-5, A-6); grade 2 top: partition clock pins levelled and feedback capture leaves sized by the port-path ECO, flat timing met (runs/g2-top-02); partition clock table with the registers' mean arrival | runs/release-1.3 (`make signoff SIGNOFF_ARGS=--release`, clean checkout beside the locked files, 127.5 min): SIGNOFF PASS at all six configurations of both grades and every own check; hand-off of both grades written |
| 1.4 | `2dbb21e` | grade 1 revision B: clock gates and gated registers without hold multiplexers, hold repaired after routing with hold delay cells, LVT swaps, spare cells, make signoff of revision B (runs/revb-04) | runs/release-1.4 (`make signoff SIGNOFF_ARGS=--release`, clean checkout beside the locked files, 205.0 min): SIGNOFF PASS at all eight configurations and every own check; hand-off of grade 1, grade 2 and revision B written |
| 1.5 | `e3457cb` | grade 1 ECO 2: DAC_FORMAT, offset binary DAC codes, as a metal-only change of revision B on its spare cells (runs/eco2-01, review D-1 to D-5); revision B readings (runs/revb-05); own checks for metal changes; revision B idle check | runs/release-1.5 (`make signoff SIGNOFF_ARGS=--release`, clean checkout beside the locked files, 250.3 min): SIGNOFF PASS at all ten configurations and every own check; hand-off of grade 1 (ECO 2), grade 2, revision B and 1.0 with ECO 1 written |
| 1.6 | `9934422` | multi-band derivative: each memory's clock leaf on the earliest tree net near its pin, SRAM write data without hold cells (runs/mb-02); its locked outlines, hand-off and datasheet section (review MB-10); every top's views against its own partition views (review MB-14); release queues timed by part and sign-off run | runs/release-1.6 (`make signoff SIGNOFF_ARGS=--release` in two queues, clean clone, 210.3 min): SIGNOFF PASS at all twelve configurations and every own check, every recorded figure equal; the lock check not applicable in the runs, since no locked files stood beside the clone, and passed apart at all twelve; hand-off of all five parts written |
| 1.7 | `04b9a2d` | register port: `reg_ack` only for the request at the pin register, once, after a reset of one domain alone (review A-6); tops of 1.0, revision B and the derivative laid out again on their released pins, ECO 2's patch on revision B's new top, grade 2's top with the repair as a functional ECO (runs/regport-01) | runs/regport-01 (sign-off runs with the release bars and own checks in the working build on the files of commit `9816c35`, four queues, not a clean clone): SIGNOFF PASS at all twelve configurations with the lock check in each run, and every own check; the tops' cell area record renewed; hand-off of all five parts written |
| 1.8 | `b5029f5` | grade 1's hand-off: revision B's top with a recovery pass ahead of its hold ECO, which meets the flat hold, area and power targets again, and ECO 2's patch on it (runs/regport-02); goals on setup and hold slack in the configurations of revision B, ECO 2 and the derivative, and the flat timing limit by part; grade 2's released design rebuilt by make, with the register port repair as an ECO with its own configuration | runs/release-1.8 (`make signoff SIGNOFF_ARGS=--release` in two queues, clean clone beside the locked limits, 218.9 min): SIGNOFF PASS at all thirteen configurations with the lock check in each run, and every own check; hand-off of all five parts written |

## Targets and measured results

The requirements' targets (Design Specification, sections Targets, Speed
grade 2 and Multi-band derivative) are held below against each part's
figures in release 1.8, from its run of commit `b5029f5` (runs/release-1.8):
the sign-off runs, the own checks, and `make breakdown` on revision B's
sign-off runs of that release. Each of these figures equals that of the
run where it first came (for revision B and ECO 2, revb-04, eco2-01 and
regport-02; grade 2, g2-ch-02 and regport-02; the derivative, mb-02 and
regport-01; 1.0 with ECO 1, release-1.1 and regport-01), as the release
notes give. A run is named as in `runs/runs.csv`.

| Target | Requirement | Grade 1: revision B with ECO 2 | Grade 2 | Multi-band derivative | 1.0 with ECO 1 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, every own check | SIGNOFF PASS with the release bars at both levels of ECO 2 (30 and 31 checks) and of revision B (29 and 30), every own check passes (release-1.8) | SIGNOFF PASS with the release bars at the partition, the released top and the register port ECO (29, 30 and 31 checks), every own check passes (release-1.8) | SIGNOFF PASS with the release bars at both levels (29 and 30 checks), every own check passes (release-1.8) | SIGNOFF PASS with the release bars at both levels and in both ECO configurations (29 to 31 checks), every own check passes (release-1.8) |
| Latency, throughput, correlation time | 12 cycles, equal on all channels; 4 samples per clock; 4,200 clocks or fewer | 12, 4, 4,102 (release-1.8) | 12, 4, 4,102 (workload at 0.6781 ns) (release-1.8) | 12, 4, 4,102 (release-1.8) | 12 on every channel, 4, 4,102 at the largest delay (2,800 clocks) (bench `workload`, `datapath`) |
| Setup at SS 0.63 V 100 C, 5% OCV, partition / top / flat | slack 0 or more at 813.8 ps (grade 2: 678.1 ps); +10 ps or more for grade 1's hand-off and the derivative | +20.0 / +22.1 / +20.00 ps (release-1.8) | +18.0 / +2.0 / +0.44 ps with the ECO; released top +1.9 / +1.87 ps (release-1.8) | +19.7 / +25.7 / +19.67 ps (release-1.8) | +16.0 (1.0: +16.5) / +40.5 / +16.0 ps (release-1.8) |
| Hold at SS, TT and FF, partition / top / flat | slack 0 or more; +3 ps or more for grade 1's hand-off and the derivative | +8.1 / +5.8 / +6.76 ps (FF) (release-1.8) | +10.0 / +1.7 / +0.25 ps (FF) with the ECO; released top +2.0 / +0.52 ps (release-1.8) | +7.4 / +6.8 / +6.96 ps (FF) (release-1.8) | +11.9 / +7.4 / +8.7 ps (FF) (release-1.8) |
| Static IR drop at workload power, partition / top | 0.8% / 1.6% | 0.489% / 0.902% (release-1.8) | 0.610% (29.54 mW) / 1.108% (140.72 mW, partitions at 30 mW) (release-1.8) | 0.492% / 0.897% (bank at 6 mW) (release-1.8) | 0.513% (23.72 mW) / 0.920% (113.2 mW) (release-1.8) |
| Flat static IR drop at 1.25 x workload | 3% per rail | 1.20% (VSS), 1.18% (VDD) (release-1.8) | 1.63% (VSS), 1.59% (VDD) (release-1.8) | 1.25% (bank at 6 mW) (release-1.8) | 1.40% (VSS), 1.37% (VDD) (release-1.8) |
| SLVT share, partition / top | 35% of cells or less | 4.2% / 4.2% (release-1.8) | 12.4% / 31.0% (release-1.8) | 4.4% / 2.0% (release-1.8) | 6.4% / 13.9% (release-1.8) |
| Hold cells, standard-cell area and workload power without SRAMs of the top, against release 1.1 | revision B: at most half of 1.1's hold cells, area and power 5% below 1.1's | 601 (1.1: 1,326), 2,849.6 um2 (-6.5%), 6.405 mW (-7.0%); partition 595, -5.6%, -16.9% (release-1.8) | not a target | not a target | not a target |
| Outline, partition / die | fixed at RTL freeze | 168.48 x 84.24 / 771.12 x 114.48 um (release-1.8) | those of grade 1 (release-1.8) | 177.12 x 88.56 / 805.68 x 118.80 um, in the locked limits (release-1.8) | 168.48 x 84.24 / 771.12 x 114.48 um, unchanged by the ECO (release-1.8) |

Figures that rest on the SRAMs' typical-only views (timing paths through the
SRAMs, SRAM power) are estimates. The other figures of each part (hold
cells, area, power, clock skew, masks, the ECOs' changes) are in its
release notes.

## Closed and open

### Closed

- Releases 1.0 and 1.1: RTL, model and bench pass on the RTL and on the
  final netlists of both levels; release 1.0's hand-off is corrected
  (review H-1 to H-5); ECO 1 sits in the routed 1.0 partition with every
  other cell in place; the top's channel congestion, clock tree and hold
  were worked at their causes (Release Notes, Grade 1, sections 2.3 and
  3.1).
- The project's own checks, strengthened for release 1.2 and taught to
  judge a metal change for release 1.5 (Release Notes, Grade 1, sections
  4.1 and 6.2).
- Grade 2 closed at 678.1 ps: the bench runs at any clock period and the
  feedback inputs' flat hold was worked at its cause (Release Notes,
  Grade 2, section 3).
- Revision B meets every target against release 1.1; its readings and its
  idle survivors are closed (Release Notes, Grade 1, sections 5.1 and 5.2).
- ECO 2, made in metal alone and signed off with every own check (Release
  Notes, Grade 1, section 6.2).
- The register port raises `reg_ack` only for the request at its pin
  register, once, after a reset of either domain alone, in every part;
  the testbench's `reset_dsp` and `reset_cfg` fail on the port before the
  repair (review A-6, runs/regport-01). The tops of 1.0 and the
  derivative keep their released pins when laid out again.
- Grade 1's hand-off meets its targets again after the register port
  repair: a recovery pass on revision B's routed top levels the
  partitions' registers with the top's and takes back drive, which gives
  flat hold of +6.66 ps at FF (ECO 2: +6.76 ps), a standard-cell area 6.5%
  and a workload power 7.0% under release 1.1's (runs/regport-02; Release Notes, Grade 1,
  section Register port repair).
- Grade 2 keeps its released design as make rebuilds it, and its register
  port ECO has a configuration of its own with a [frozen] table and its
  targets, with its RTL and bench changes as patches in `eco/` (runs/regport-02;
  Release Notes, Grade 2, section Register port repair).
- The configurations of revision B, ECO 2 and the derivative hold goals on
  the setup and hold slack figures, and the flat timing check holds each
  part to its own limit; it fails on release 1.7's revision B and ECO 2
  (runs/regport-02, section 1).
- Release 1.8: `make signoff SIGNOFF_ARGS=--release` from a clean clone
  beside the locked limits gives SIGNOFF PASS at all thirteen
  configurations with the release bars and the lock check in each run,
  every own check passes, and the hand-off views of all five parts are
  written (runs/release-1.8).
- The schedule bench runs captures with long feedback delays after an
  earlier capture, which the locked testbench lacks, and checks their
  correlation time against the schedule and their results against the
  model. It fails on a feedback capture that keeps its completion flag
  over a new capture command (`make bench-fb-complete-case`, runs/tb-02).
  The sign-off command runs it in its coverage and mutant checks of every
  top configuration, but not at a release.
- The derivative's first pass, the floorplan check's reading of it, CI with
  its bench, and `make signoff` in two queues; its SRAM write data without
  hold cells, its feedback inputs' flat hold, its hand-off, the release
  queues timed by part and by sign-off run, its floorplan cases found by
  query, and release 1.6 (Release Notes, Multi-band Derivative, section 4).

### Open

Each item below is given in full where it points.

- The record rows of the tops of 1.0, ECO 1 and the derivative in
  `runs/signoff.csv` hold the figures of release 1.6's layouts (the
  derivative's cell area those of release 1.7's); release 1.7 laid those
  tops out again, the record check passes them, and they were not renewed
  (runs/release-1.8, section 2).
- The register port test's weaknesses: a repeated write shows only after a
  dsp reset, an early acknowledge is judged at the first two edges only,
  and the reset start is not swept (runs/regport-01, section 2).
- Multi-band derivative: the top's hold cells (473) and the partition's
  scan shift hold cells counted, not traced; the survivors of its sign-off
  draws, mutant 112 among them (Release Notes, Multi-band Derivative,
  section Open items).
- Grade 1 revision B: 58 of the top's hold cells sit on paths out of the
  partitions that meet hold by 29.3 ps or more without them (breakdown of
  runs/regport-02); the top's clock skew of 44.2 ps is set by spare flops
  (Release Notes, Grade 1, section 5.3).
- ECO 2: spare reach beyond 30 um; the scan trace does not tell a read
  spare from an unread one; the word decode's 5.7 ps of setup (review
  D-1); DAC_FORMAT after a scan test (review D-2); the final-DEF floorplan
  cases it lacks (Release Notes, Grade 1, section 6.3).
- Grade 2's feedback inputs keep the least margin of any port: the released
  top gives +1.9 ps setup and +2.0 ps hold alone and +1.87 and +0.52 ps in
  the flat timing, and the register port ECO's top +2.0 and +1.7 ps alone
  and +0.44 and +0.25 ps flat. The flat fall comes from the port budget's
  reference register, which the ECO's clock tree loads move (1.71 ps later
  at SS), and from the capture register's clock (0.24 ps later at FF); a
  new layout of the top misses their hold by 10 ps (Release Notes, Grade
  2, sections Register port repair and Open items).
- The top's global route ends 42 tracks over the router's reserve, and the
  top does not use the reserved M6 tracks over the partitions (Release
  Notes, Grade 1, section 2.4).
- ECO 1: the exact boundary of a clear against a saturation rests on the
  bench's calibration of the top's forwarding delay, so a change of the
  top's register engine would show as a calibration mismatch (Release
  Notes, Grade 1, section 3.2).
- The schedule bench binds in CI and in sign-off runs without the release
  bars only, runs one seed after one reset, and below Dc = 4,095 would see
  a slightly later start of the cross passes in the correlation time alone
  (runs/tb-02, section 4).
- The bench's surviving mutants (review M-1 to M-5, and the draws of
  revision B and ECO 2) and the own checks' BIST fault models, which change
  one cell and couple none (Release Notes, Grade 1, section 7.1).

## Repository

| Folder | Content |
|---|---|
| `eco/` | patches of release 1.1 (RTL, bench and model), applied to a copy by make (also for grade 2); of ECO 2 (release 1.5), applied to a copy of revision B's sources; and of grade 2's register port ECO (`reg_port_ack_*`), applied to a copy of grade 2's sources |
| `grade2/` | the patch that keeps grade 2's register port and bench of release 1.6, so that make rebuilds grade 2's released design |
| `doc/` | specification, interface datasheet, integration datasheet with its generated pin, grid, clock and scan tables, design review table, release notes of grade 1, grade 2 and the multi-band derivative, and the commands by part |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model used by the bench |
| `tb/` | top-level testbench (locked), schedule bench, reset X-check and scan shift benches |
| `sim/` | simulation models of the SRAM macros and of the clock gate |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts of each level; `flow/grade2/` holds grade 2's settings, pins and the top's port-path ECO; `flow/revb/` grade 1 revision B's settings, spare cells, hold ECO and the top's recovery pass ahead of it; `flow/eco2/` the spare-cell ECO script and each level's gate list, with the top's list of release 1.6 (commit `9934422`) kept outside the build; `flow/mb/` the multi-band derivative's settings, memory placement and pins |
| `mb/` | patches of the multi-band derivative (RTL, bench and model, netlist BIST bench), applied by make to a copy of revision B's and ECO 2's patched sources |
| `revb/` | RTL patches of grade 1 revision B (clock gates in the partition, gated registers without hold multiplexers, clock gates at the top), applied to a copy by make, and the idle monitors' bench patch of the idle check |
| `verify/` | the project's own checks: Vt share, scan chains, flat timing, flat IR, spare cells; generators of the datasheet tables; the breakdown of a level by cell and hold path class; readings of clock arrivals at the partition's SRAMs and of the feedback inputs' flat hold (runs/mb-02); `revb_readings/`, the scripts of runs/revb-05 |
| `signoff/` | sign-off configurations, locked limits, bump feed points, open items |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table (`runs.csv`), recorded sign-off figures and run records |
| `tests/cases/` | inputs that the project's own checks fail on |
| `tools/` | tool-specific make include, synthesis script, tool versions |

## Building and testing

The build needs the machine's EDA tools (`tools/README.rst` gives which
tool runs each step and their versions), OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 kit of that installation, and the `signoff`
command, which is the project's sign-off and is needed for the test
command. Only SIGNOFF PASS from the `signoff` command is signed off; any
other result, such as grade 2's SIGNOFF OPEN of release 1.2, is not.

The test command is `make ci`, which `.ci/run` calls. The main commands are
below; the others are listed by part in Commands, sections 2 to 6.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants with the schedule bench, the patched benches of release 1.1 and of grade 1's hand-off (ECO 2) with coverage, the testbench's schedule case and the schedule bench's fault case, partition flow through placement, equivalence, early sign-off of both levels, floorplan check; grade 2's partition flow through placement, its equivalence and its early sign-off; the multi-band derivative's top bench with coverage, its partition flow through placement and its early sign-off. Sixteen steps, 11.7 min on a clean clone of commit `115ffcb` with an empty HOME |
| `make LEVEL=dpd_channel final channel-views` | partition to GDS and its views |
| `make LEVEL=dpd_top final views` | top to GDS |
| `make signoff` | the release in two queues side by side, with no two top sign-off runs at once. Queue A builds every level of 1.0 from a clean checkout, runs the sign-off command on each and the project's own checks, then ECO 1 and the same on both ECO configurations, then the multi-band derivative (`make signoff-mb`). Queue B runs revision B (`make signoff-revb`), ECO 2 (`make signoff-eco2`) and grade 2 (`make signoff-grade2`). The hand-off views of all five parts (1.0 with ECO 1, grade 2, revision B, ECO 2 and the derivative) follow both queues. Each queue's log, wall time and peak memory go to `build/release/`, and the start, end and peak memory of each of its parts and sign-off runs to `build/release/QUEUE.steps`. It exits non-zero if any configuration or own check fails |
| `make signoff-revb` | revision B alone: both levels through their hold ECO, the sign-off command on each, and the own checks with the spare and idle checks |
| `make signoff-eco2` | ECO 2 alone, after revision B's layouts: both levels' spare-cell ECO and views, the sign-off command on each, and the own checks on the ECO's netlists and layouts (`make eco2-checks`) |
| `make signoff-grade2` | grade 2 alone: both levels, the sign-off command on each and the own checks, then its register port ECO on the routed top, the sign-off command on the ECO's configuration and the top's own checks on the ECO (`make GRADE=2 port-eco-checks`) |
| `make signoff-mb` | the multi-band derivative alone: both levels through their hold ECO into `build/mb`, the sign-off command on each, and its own checks with the spare, floorplan-case, idle and bench-case checks |
| `make eco2-handoff-views` | grade 1's hand-off from release 1.5 in `build/eco2/handoff` |
| `make GRADE=2 handoff-views` | grade 2's hand-off views in `build/grade2/handoff`: its partition and the top of its register port ECO |
| `make GRADE=mb handoff-views` | the derivative's hand-off views in `build/mb/handoff` |
| `make handoff-views` | GDS, LEF, Liberty, netlists with and without supply pins, SPEF and SDC of both levels in `build/handoff/`, from the views as they stand |

`build/` holds every generated file and is never committed.
