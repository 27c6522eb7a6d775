run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
ch-cts-01/A,dpd_channel,cts,,,-26.3,,,,memory clocks left to the tree builder; 345 hold buffers (hold repair alone)
ch-cts-01/B,dpd_channel,cts,,,-27.1,,,,memory clocks on the nearest leaf net; capture memory clocked 76 ps late; 465 hold buffers
ch-cts-01/C,dpd_channel,cts,,,-26.7,,,,memory clocks on own leaf buffers; 384 hold buffers; taken
ch-route-01,dpd_channel,place,9.7,0.0,-3.4,0,,6737,placement before this run; estimate
ch-route-01,dpd_channel,cts,17.3,0.0,10.0,,,6862,tree 164.6-173.9 ps; 239 setup and 693 hold buffers
ch-route-01,dpd_channel,grt,10.2,0.0,10.0,0,,6886,356 more hold buffers
ch-route-01,dpd_channel,final,12.9,0.0,9.6,0,0,6886,extracted; SPEF read per corner
ch-route-01,dpd_channel,signoff,17.0,0.0,10.1,,,,slack electrical clocks pass; IR drop 1.395% over 0.8%; bracketed scan names broke power
ch-grid-01/offA,dpd_channel,final,19.4,0.0,7.6,0,0,,first strap at 3.18 um; flow drop 3.14%
ch-grid-01/pitchB,dpd_channel,final,12.2,0.0,9.1,0,0,,strap pitch 5.4 um; flow drop 1.63%
ch-grid-01/pitchD,dpd_channel,final,13.7,0.0,5.0,0,0,,strap pitch 5.184 um; flow drop 1.49%
ch-grid-01/pitchE,dpd_channel,final,18.1,0.0,9.6,0,0,,strap pitch 5.184 um and hold margin 15 ps; flow drop 1.50%; taken
ch-route-02,dpd_channel,place,-45.1,-371.7,-3.6,0,,6749,new pins and straps; estimate
ch-route-02,dpd_channel,cts,15.6,0.0,15.0,,,6877,tree 175.9-184.2 ps; 161 setup and 901 hold buffers
ch-route-02,dpd_channel,grt,9.7,0.0,15.0,0,,6894,239 more hold buffers
ch-route-02,dpd_channel,final,18.1,0.0,9.6,0,0,6894,extracted; flow drop 1.50%; check-route passes
ch-signoff-01,dpd_channel,signoff,21.2,0.0,7.6,0,0,6856,20 pass; parasitics fails on a stale pending row; power ir gatesim bench open
ch-route-03/m15,dpd_channel,final,21.6,0.0,4.2,0,0,,new netlist after commit ba0c8c3; hold margin 15 ps; 950+277 hold buffers
ch-route-03,dpd_channel,place,12.3,0.0,-8.7,0,,6749,new netlist; estimate
ch-route-03,dpd_channel,cts,18.3,0.0,20.0,,,6907,hold margin 20 ps; tree 168.3-174.4 ps; 288 setup and 1553 hold buffers
ch-route-03,dpd_channel,grt,19.1,0.0,20.0,0,,6927,217 more hold buffers
ch-route-03,dpd_channel,final,21.3,0.0,9.4,0,0,6927,extracted; flow drop 1.53%; check-route passes
ch-signoff-02,dpd_channel,signoff,26.9,0.0,10.3,0,0,6889,20 pass; parasitics fails on a stale pending row; power ir gatesim bench open
ch-views-01,dpd_channel,views,,,,,,,abstract M6 supply lines as 957 pads over the M5 straps and 987 obstructed pieces; three corners rewritten one a session
top-route-01/A,dpd_top,cts,-4.1,-4.1,2.9,517,,,scan and tree; global route repair put 11336 buffers over the channels (GRT-0232)
top-route-01/B,dpd_top,cts,-74.9,-2764.0,1.6,254,,,soft blockages in the channels; trial route only
top-route-01/C,dpd_top,cts,15.6,0.0,19.8,130,,,chain pins 0-15 under their partitions; global route again 11336 buffers
top-route-01/D,dpd_top,grt,,,,426,,,noise cures over the channels off; correlator region density 0.45
top-route-01/E,dpd_top,final,-0.2,-0.2,13.0,81,0,,correlator region inclusive; signoff setup +6.0 hold +10.3; clock slew 80 ps at TT; cfg_rst_n unbuffered
top-route-01/F,dpd_top,final,-30.3,-129.0,15.9,4,0,,leaves of 16 sinks at most and port buffers kept; hold buffers on correlator control paths
top-route-01,dpd_top,place,21.2,0.0,5.8,3,,3022,pass G; 3261 flops swapped and chains 16-19 stitched; estimate
top-route-01,dpd_top,cts,-45.6,-801.8,1.3,111,,3200,setup margin 25 ps and hold margin 15 ps; 1523 hold buffers; SRAM clocks on own leaves
top-route-01,dpd_top,grt,35.0,0.0,6.0,299,,3391,2424 more hold buffers; 248 edges over the derated capacity and none short of tracks
top-route-01,dpd_top,final,12.2,0.0,13.9,,0,3391,extracted and SPEF read per corner; 24755 cells; drop at the bumps 18.9 mV
top-timing-01,dpd_top,signoff,31.4,0.0,13.4,,,,slack electrical clocks on pass G: every item passes but the stale pending rows
ch-signoff-03,dpd_channel,signoff,26.9,0.0,10.3,0,0,6889,26 pass; mutants control 13 of 20; IR 0.485%; power 23.68 mW
top-signoff-01,dpd_top,signoff,31.4,0.0,13.4,0,0,3391,whole run on pass G; every item passes but the stale pending rows; levels and record open; IR 0.73%
top-route-01/H,dpd_top,final,0.2,0.0,12.3,151,0,3374,new channel views after channel RTL change; cfg_rst_n unbuffered again
top-route-01/I,dpd_top,final,-12.5,-560.6,13.2,,0,,bare inputs buffered before setup repair (which took them out); signoff slack passes; u_ch2/rb_wdata[6] slew 343 ps over 319
top-route-01/J,dpd_top,place,38.0,0.0,6.2,3,,2896,input buffers after setup repair; estimate
top-route-01/J,dpd_top,cts,-45.0,-1290.9,7.9,123,,3090,1524 hold buffers
top-route-01/J,dpd_top,grt,35.4,0.0,-5.6,175,,3275,slew and load margin 10%; 1864 more hold buffers; one edge short of tracks
top-route-01/J,dpd_top,final,4.0,0.0,11.3,,0,3275,extracted and SPEF per corner; 23652 cells; drop at the bumps 19.6 mV
top-timing-02,dpd_top,signoff,5.6,0.0,12.0,,,,slack and electrical on pass J pass but for the stale pending rows; clocks fails port_skew 44.4 ps over 40.7 at u_fb_capture/smp_valid_pin[3]
ch-signoff-04,dpd_channel,signoff,16.5,0.0,11.8,0,0,6902,SIGNOFF PASS; IR 0.513%; power 23.67 mW; mutants 27/30 and 15/20
top-ir-01,dpd_top,signoff,,,,,,,power and ir only; partitions at 24 mW each; IR 0.867% VDD (0.734% with no partition power)
top-signoff-02,dpd_top,signoff,5.6,0.0,12.0,0,0,3275,whole run on pass J; port_skew 44.4 ps over 40.7 at smp_valid_pin[3]; all else passes but stale pending rows; levels and record open; IR 0.74%
top-levels-01,dpd_top,signoff,,,,,,,levels alone on pass J after ch-signoff-04 passed: its item passes; only the stale pending row fails
flat-01,flat,signoff,13.2,,12.0,,,,flat timing both modes SS FF pass; flat IR 1.40% at 1.25 x workload with required SRAM loads
top-eco-01,dpd_top,eco,5.6,0.0,5.0,,0,,smp_valid_pin[3] on its own BUFx2 leaf off clknet_9_7__f; port_skew SS 44.4 to 32.8 ps; clocks fails only on its stale pending row; scan hold into rb_wdata[119] 5.0 ps at FF
ch-signoff-05,dpd_channel,signoff,16.5,0.0,11.8,0,0,6902,SIGNOFF PASS again on the recopied GDS (same DEF); 28 checks incl. record
top-signoff-03,dpd_top,signoff,5.6,0.0,5.0,0,0,3276,whole run on the ECO views; 29 pass; record failed on its own pending row only; IR 0.867%
top-signoff-04,dpd_top,signoff,5.6,0.0,5.0,,0,3276,SIGNOFF PASS on the ECO views of pass J (30 checks incl. record and die-area goal)
top-route-02/K3,dpd_top,grt,,,,62,,,no correlator region and plain channels; placement +28 ps; overflow over the 25% reserve none short of tracks
top-route-02/K5,dpd_top,grt,,,,81,,,SRAM column split with a passage at the strip
top-route-02/K,dpd_top,grt,33.8,0.0,15.0,42,,,reserve 15% on M4-M7; 1469 hold buffers (3388 in J); none short of tracks
top-route-02/K,dpd_top,final,43.1,0.0,6.3,,0,,sign-off timing groups: clock skew 20.6 ps port skew 9.4 ps; no ECO needed
signoff-clean-01,both,signoff,43.1,0.0,6.3,,0,3078,make signoff from a clean checkout of ea74ec1 (8 threads 31.6 min): SIGNOFF PASS both levels and all own checks; top figures recorded
release-1.0,both,signoff,43.1,0.0,6.3,,0,3078,make signoff --release from a clean checkout of 0a0018f (8 threads 37.9 min): SIGNOFF PASS both levels; record compared within 2%; all own checks pass
top-pins-01,dpd_top,signoff,36.3,0.0,12.4,42,0,3047,make signoff from a clean checkout of ad8f4e4 (8 threads 40.5 min): supply pins only on M9 under the bumps; SIGNOFF PASS both levels and all own checks
eco1-01/partition,dpd_channel_eco1,signoff,16.0,0.0,11.9,,0,3953,ECO 1 on the routed 1.0 partition: 107 cells added 8 removed 0 moved 242 nets routed again; SIGNOFF PASS with [frozen]; figures recorded
eco1-01/top,dpd_top_eco1,signoff,36.3,0.0,12.4,,0,3047,top with the ECO partition: frozen netlist placement and M1-M9 wiring; SIGNOFF PASS; figures recorded; mutant 2 survived in the new logic
release-1.1,all,signoff,16.0,0.0,11.9,42,0,3953,make signoff --release from a clean checkout of 00ca397 (8 threads 81.7 min): SIGNOFF PASS dpd_channel dpd_top dpd_channel_eco1 dpd_top_eco1; record within 2%; all own checks pass on 1.0 and on the ECO
checks-03,both,checks,,,,,,,own checks: scan chain clocks traced from the netlist; reg_rdata and rb_rdata held at 0 after reset; partition bad inputs through make; every bad input fails for its reason
top-record-01,dpd_top,signoff,36.3,0.0,12.4,,0,3047,grade 1 rebuilt from an empty build; top signed off again with --record (SIGNOFF PASS); top rows of signoff.csv renewed
g2-ch-01/place,dpd_channel_grade2,place,-41.1,-588.7,4.1,,,,grade 2 partition at 678.1 ps with grade 1 settings; 68 endpoints in lane multiplier and sum stages
g2-ch-01,dpd_channel_grade2,signoff,18.0,0.0,10.0,,0,4208,grade 2 partition: every layout check passes; OPEN on the locked bench run corr_align (scheduled too late below 0.77 ns); drop 0.610% at 29.54 mW
g2-top-01/first,dpd_top_grade2,signoff,-15.6,-398.5,-21.3,,,,grade 2 top first pass: DAC outputs over-buffered for hold by the global-route repair; feedback inputs short of hold
g2-top-01/attempt4,dpd_top_grade2,signoff,0.8,0.0,6.6,,,,ECO on sign-off's extraction: DAC hold buffers trimmed; feedback inputs tuned by threshold and drive; flat +8.7/+4.0 ps; west pins not in grade 1 order
g2-top-01/attempt6,dpd_top_grade2,signoff,0.9,0.0,2.0,,0,,pins as grade 1; SLVT tree buffers; SLVT recovered to 30.5%; flat hold -7.3 ps at FF on fb inputs (open); OPEN on bench corr_align
release-1.2,all,signoff,0.9,0.0,2.0,42,0,3255,make signoff --release from a clean checkout of b4c8465 (8 threads 127 min): grade 1 SIGNOFF PASS at all four configurations and every own check; grade 2 SIGNOFF OPEN both levels (bench corr_align) and flat hold -7.28 ps; hand-off of both grades written
tb-01,dpd_top,bench,,,,,,,testbench mended (corr_align drops from CMD_STAMP; reset_dsp held reset in ns): 96 of 96 runs pass at 0.60/0.6781/0.8138/1.0 ns on the RTL and ECO 1; survivors unchanged
g2-top-02/attempt7,dpd_top_grade2,eco,,,-10.2,,,,attempt 7 rebuilt: partition pin buffers at the tree stage; +638 hold buffers at global route; routed top mean 5 ps earlier; feedback hold -11.9 ps at ECO start (FF)
g2-top-02/attempt8,dpd_top_grade2,eco,1.6,0.0,-9.6,,,,tree balanced on the partitions' mean insertion: lead 2.4 ps SS but 10.6 ps FF; tree 17 to 20 ps longer; flat hold -17.1 ps FF (router extraction)
g2-top-02/attempt9,dpd_top_grade2,eco,1.5,0.0,-11.7,,,,BUFx24/BUFx16f tree drivers and clock wires from M5: feedback inputs short of hold at the top alone
g2-top-02/closing,dpd_top_grade2,eco,,,,,,,port-path ECO at 693/705/720 ps on attempt 6: flat hold -7.13/-7.09/-7.19 ps FF; the ECO cannot pad the feedback inputs
g2-top-02/attempt10,dpd_top_grade2,eco,1.6,0.0,1.4,,,,partition clock pins levelled in an ECO pass (BUFx4_R/BUFx3_SL/BUFx2_SL/none): lead -0.9 ps SS 1.5 ps FF; flat +0.38 ps setup SS +0.03 ps hold FF
g2-ch-02,dpd_channel_grade2,signoff,18.0,0.0,10.0,,0,4208,grade 2 partition with the mended testbench and the release bars: SIGNOFF PASS
g2-top-03,dpd_top_grade2,signoff,1.9,0.0,2.0,,0,3250,grade 2 top after the two-pass port-path ECO (partition clock pins; BUFx8 feedback leaves): SIGNOFF PASS (--record); flat +1.87 ps setup SS +0.52 ps hold FF; own checks pass
release-1.3,all,signoff,1.9,0.0,2.0,42,0,3250,make signoff --release from a clean checkout of 10a12b1 beside the locked files (8 threads 127.5 min): SIGNOFF PASS at all six configurations of both grades and every own check; hand-off of both grades written
revb-01/ch,dpd_channel_eco1,breakdown,,,,,,3953,release 1.1 partition by class: 1981 hold buffers (158.4 um2 0.260 mW) of 26218 cells; 1046 of 1074 scan shift buffers on paths meeting +3 ps without them; standard cells 16.853 mW
revb-01/top,dpd_top_eco1,breakdown,,,,,,3047,release 1.1 top by class: 1326 hold buffers (103.7 um2 0.569 mW); 445 DAC code feedthrough buffers on paths meeting +41.8 ps without them; 4684 repair buffers (412.2 um2); standard cells 6.890 mW
revb-02/t1,dpd_channel_revb,eco,,,,,,,revision B partition without clock gates and spares: memory leaf a stage nearer the root (hold TNS at the tree -540 ps FF against -820 in 1.1); 771 hold buffers after global route and 717 after the hold ECO (router extraction estimate)
revb-02/b1,dpd_channel_revb,signoff,13.6,0.0,8.5,,0,3853,"revision B partition with nine clock gates a channel and 24 spare groups: 661 hold buffers (1.1: 1981); standard cells 13.991 mW (-17.0%) and 3852.5 um2 (-2.5%, target -5% missed); IR 0.444%; all checks pass but record before the --record run"
revb-03,dpd_top_revb,signoff,13.6,0.0,3.4,,,2947,revision B top on the b1 partition: 1497 hold buffers after global route and 652 after the hold ECO (1.1: 1326); area 2946.5 um2 (-3.3%) and power 6.928 mW (+0.6%) miss their -5% targets; flat timing passes both modes (setup +13.63 SS hold +3.39 FF); sign-off 28 passed; levels and record failed (partition GDS rewritten after its run; no row)
revb-04/ch,dpd_channel_revb,signoff,20.0,0.0,8.1,,0,3733,revision B partition with gated loads (16 gates a channel) and the ECO's hold cells and LVT swaps: SIGNOFF PASS (--record); 595 hold cells (1.1: 1981); standard cells 3732.7 um2 (-5.6%) and 14.012 mW (-16.9%); SLVT 4.2%; IR 0.489%
revb-04/top,dpd_top_revb,signoff,22.1,0.0,7.8,,0,2883,revision B top with five new gates and no kept placement buffers: SIGNOFF PASS (--record) DRC included; 397 hold cells (1.1: 1326); own cells 2882.7 um2 (-5.4%) and 6.125 mW (-11.1%); SLVT 2.0%; IR 0.904%
release-1.4,all,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--release from a clean clone of 2dbb21e (205.0 min): SIGNOFF PASS at dpd_channel dpd_top dpd_channel_eco1 dpd_top_eco1 dpd_channel_grade2 dpd_top_grade2 dpd_channel_revb dpd_top_revb and every own check; hand-off of grade 1 grade 2 and revision B
revb-05,dpd_top_revb,reading,,,,,,,readings of revision B's layouts: top clock skew 44.3 ps set by spare flops on single-sink leaves (30-31 ps without them); no hold cell on a spare flop path; 724 partition and 14 top scan hops across gates (shift hold +11.2 and +19.2 ps at FF); SRAM pin setup +155.4 ps at SS (estimate)
eco2-01/ch,dpd_channel_eco2,signoff,20.0,0.0,8.1,,0,3761,"ECO 2 on revision B's routed partition: 14 spares connected, 34 nets routed again, 0 cells added/removed/moved/resized, M6 to M9 unchanged; SIGNOFF PASS (--record); power 20.918 mW; IR 0.489%"
eco2-01/top,dpd_top_eco2,signoff,16.4,0.0,7.8,,0,2924,"ECO 2 on revision B's routed top: 9 spares connected, 21 nets routed again, M8 and M9 unchanged; SIGNOFF PASS (--record) DRC included; flat setup +16.37 ps, hold +7.84 ps, flat IR 1.20%"
release-1.5,all,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--release from a clean clone of e3457cb (250.3 min): SIGNOFF PASS at all ten configurations (grade 1 1.0 and ECO 1 grade 2 revision B and ECO 2) and every own check; hand-off of grade 1 (ECO 2) grade 2 revision B and 1.0 with ECO 1
mb-01/ch-place,dpd_channel_mb,place,-46.0,-738.6,-6.3,0,,,multi-band partition 177.12 x 88.56 um (328 rows) from its first synthesis (22100 cells 47.3%); placed before the tree: 43 lane endpoints short at SS (u_lane2 cube to cube_own_high4); trial global route no overflow tightest 72% beside the bank's write data
mb-01/top-place,dpd_top_mb,place,31.0,0.0,8.0,39,,,multi-band top 805.68 x 118.80 um; placed; trial global route 39 tracks over reserve on 39 edges none short (tightest under u_ch1's pins)
mb-01/ch,dpd_channel_mb,signoff,22.6,0.0,8.4,,0,3727,multi-band partition after its hold ECO: SIGNOFF PASS (--record; no release bars); 636 hold cells (hand-off 595: 115 more at the bank's write data); power 23.577 mW with the bank at 6.03 mW; IR 0.486%; SLVT 4.7%
mb-01/top,dpd_top_mb,signoff,25.4,0.0,7.0,,0,2904,multi-band top after its hold ECO: SIGNOFF PASS (--record; no release bars) DRC included; 408 hold cells (hand-off 397); IR 0.851%; flat setup +22.56 ps hold +21.87/+12.86/+3.94 ps SS/TT/FF; flat IR 1.22% with 6 mW banks
release-plan-01,all,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--release in two queues from a clean clone of f28b35a (155.5 min: queues 121.0 and 139.5 min peaks 12.8 and 14.0 GiB; hand-off 16.0 min): SIGNOFF PASS at all twelve configurations (grade 1 ECO 1 derivative; revision B ECO 2 grade 2) and every own check
mb-02/ch,dpd_channel_mb,signoff,19.7,0.0,7.4,,0,3729,multi-band partition with each memory's leaf on the earliest tree net within 72 um (two buffers from the port): bank 31.2 ps and capture SRAM 25.2 ps ahead of their write data registers at FF (mb-01 9.9 and 8.2); SIGNOFF PASS (--record); 570 hold cells (hand-off 595; 0 at the SRAM inputs); IR 0.492%; SLVT 4.4%
mb-02/top,dpd_top_mb,signoff,32.6,0.0,7.3,,0,2988,multi-band top on the mb-02 partition: SIGNOFF PASS (--record) DRC included; 586 hold cells (hand-off 397; new tree against the partition's shorter min clock path); IR 0.899%; flat setup +19.67 ps hold +21.58/+13.05/+7.27 ps SS/TT/FF; feedback inputs +10.74 ps at FF (mb-01 +3.94); flat IR 1.25%
mb-02/fb-trial,dpd_top_mb,eco,27.1,0.0,7.8,,,,trial (hold ECO timing of the flow): feedback capture leaves one stage nearer the root; fb_data +19.98 ps but fb_valid +8.12 ps flat at FF (worst feedback input +10.74 without it); not kept
release-1.6,all,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--release in two queues from a clean clone of 9934422 (210.3 min: queues 151.6 and 181.5 min peaks 13.1 and 12.7 GiB; hand-off 28.8 min): SIGNOFF PASS at all twelve configurations and every own check with every recorded figure equal; lock not applicable in the runs (no locked files beside the clone) and passed apart at all twelve; hand-off of all five parts
fpcase-01,dpd_channel_mb,checks,,,,,,,keep-out case on any memory touching the register bus pins edge: mb-02 DEF rb_req under the bank and pin_keepouts alone fails; revision B DEF finds the capture SRAM; no memory on the edge stops with an error
regport-01/tb,dpd_top,bench,,,,,,,register port repair (review A-6): reset_dsp and reset_cfg drop reg_req from the last reset cycle to six after the release at each reset's minimum length and read at once; RTL before the fix 13 and 16 errors at 0.8138 and 0.6781 ns seeds 1 and 2; mended RTL passes; bench coverage mutants pass (survivors 14 100)
regport-01/g2-layout,dpd_top_grade2,eco,3.0,,-10.3,,,,new layout of grade 2's top with the repair (sign-off --only slack): all 65 feedback inputs short of hold at FF after the port-path ECO; not kept
regport-01/g2-eco,dpd_top_grade2,signoff,2.0,0.0,1.7,,0,3251,release 1.3 layout with the repair as functional ECO (41 cells added 38 removed none moved; INVx4 on the 32-load net after a first run failed electrical on 0.4655 ns slew): SIGNOFF PASS --release; flat +0.44 ps SS +0.25 ps FF
regport-01/top,dpd_top,signoff,40.5,0.0,7.6,,0,3049,1.0 top laid out again on the pins of doc/dpd_top_pins.csv: SIGNOFF PASS --release; ECO 1 top +40.5/+7.4 PASS; flat +16.46/+8.68 ps
regport-01/revb,dpd_top_revb,signoff,18.6,0.0,6.3,,0,3021,revision B top laid out again: first run FAIL record (cell area +3.3% from 521 hold cells against 463); cell area record renewed; SIGNOFF PASS --release; flat hold +0.40 ps FF
regport-01/eco2,dpd_top_eco2,signoff,18.3,0.0,6.3,,0,3021,ECO 2 patch on revision B's new top with nets found again by function (9 spares 1 load 20 nets; EQUIVALENT): SIGNOFF PASS --release; flat +20.00 ps SS but hold +0.18 ps FF on fb_data[20] under the +3 ps hand-off target
regport-01/mb,dpd_top_mb,signoff,25.7,0.0,6.8,,0,2932,derivative top laid out again on the pins of doc/dpd_top_pins_mb.csv (473 hold cells): cell area record renewed; SIGNOFF PASS --release; flat +19.67/+6.96 ps; flat IR 1.25%
regport-02/revb-flat17,dpd_top_revb,flat,20.0,0.0,0.4,,,,release 1.7 revision B under the new flat limit (+10/+3 ps): func FF and shift FF FAIL at hold +0.40 ps; SS and TT pass
regport-02/eco2-flat17,dpd_top_eco2,flat,20.0,0.0,0.18,,,,release 1.7 ECO 2 rebuilt at 458c9d6 in a worktree (521 hold cells; 9 spares 1 load 20 nets) under the new flat limit: func FF and shift FF FAIL at hold +0.18 ps (fb_data[20])
regport-02/revb-pass1,dpd_top_revb,eco,,,,,,,recovery pass 1: three partition clock buffers and 1372 registers to x1; 619 hold cells; not signed off (area over target by its cell sizes)
regport-02/revb-pass2,dpd_top_revb,signoff,23.9,0.0,8.2,,0,2889,recovery pass 2 with 1914 repair buffers smaller: top every check but record passes (--release); breakdown 2848.6 um2 6.399 mW 589 hold cells; flat +20.00/+8.11 ps; ECO 2 on it fails electrical (slew 0.386 ns at spare_g01_aoi21/B)
regport-02/revb,dpd_top_revb,signoff,21.9,0.0,6.0,,0,2890,recovery pass 3 keeping ECO 2's nine nets: SIGNOFF PASS --record; breakdown 2849.6 um2 6.405 mW 601 hold cells; flat +20.00/+6.66 ps (fb_data[56]); flat IR 1.20%; own checks pass
regport-02/eco2,dpd_top_eco2,signoff,22.1,0.0,5.8,,0,2890,ECO 2 spare patch on pass 3's top (9 spares 1 load 20 nets; frozen 0/0/0/0 23 nets): SIGNOFF PASS --record; partition SIGNOFF PASS --release
regport-02/g2,dpd_top_grade2,signoff,1.9,0.0,2.0,,0,3250,grade 2 released top rebuilt from grade2/reg_port_release13.patch: SIGNOFF PASS --release (after the partition's run again); flat +1.87/+0.52 ps
regport-02/g2-eco,dpd_top_grade2_regport,signoff,2.0,0.0,1.7,,0,3251,register port ECO in its own configuration (41 added 38 removed 0 moved 0 resized 139 nets): SIGNOFF PASS --record; flat +0.44/+0.25 ps; own checks pass
regport-02/mb,dpd_top_mb,signoff,25.7,0.0,6.8,,0,2932,derivative's configurations with the new goals: partition and top SIGNOFF PASS --release; flat +19.67/+6.96 ps at the new limits
release-1.8,all,signoff,,,,,0,,make signoff SIGNOFF_ARGS=--release in two queues from a clean clone of b5029f5 beside the locked limits (218.9 min: queues 137.7 and 196.6 min peaks 13.2 and 13.4 GiB; hand-off 22.3 min): SIGNOFF PASS at all thirteen configurations with the lock check in each run and every own check; every report.json equal to the working build's last run; 208 of 228 recorded figures equal (the tops of 1.0 ECO 1 and the derivative keep release 1.6 rows; record check passes); hand-off of all five parts
release-1.8/revb-breakdown,dpd_top_revb,signoff,21.9,0.0,6.0,,0,2890,make breakdown on the release's top sign-off run: 601 hold cells 2849.6 um2 (-6.5%) 6.405 mW (-7.0%) as regport-02; partition 595 3732.7 um2 14.012 mW as revb-04
release-1.8/mb-breakdown,dpd_top_mb,signoff,25.7,0.0,6.8,,0,2932,make breakdown on the release's derivative runs: top 473 hold cells 2888.6 um2 6.313 mW; partition 570 3729.3 um2 14.091 mW (as mb-02); against the hand-off's ECO 2 runs 601 2849.6 6.405 and 595 3732.7 14.013
tb-02,dpd_top,bench,,,,,,,"schedule bench (tb/dpd_schedule_tb.sv) as an extra bench of every top: captures at Dc 100, 2800, 4095, 2700 after one reset; corr_cycles 3866, 4102, 5397, 4002 within the schedule; fails on a feedback capture that keeps fb_complete (22 errors; make bench-fb-complete-case); dpd_top mutants 29/30 and 19/20"
