run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-w8,2026-12-23,52ccf47,synthesis,-0.060,,,,,10801,67571,KEYS_PER_CYCLE=8; synthesis estimate with layout wires
synth-w4,2026-12-23,52ccf47,synthesis,-0.048,,,,,10371,64082,KEYS_PER_CYCLE=4 chosen (nearer 50000)
place-w4,2026-12-23,52ccf47,placement,0.0446,0.0,,,,12100,70745,scan swapped and stitched; ideal clocks at SS; utilization 46.0 at floorplan
place-2,2026-12-23,52ccf47+,placement,0.0284,0.0,,,,12112,71786,two timing corners in the flow settings; RTL of the working tree at 05:05
cts-1,2026-12-23,52ccf47+,clock tree,0.0022,0.0,-0.200,,,,,macro clock pins hung on the nearest register leaf after the tree; macros 370 ps late; hold repair stopped at its buffer cap
route-1,2026-12-23,52ccf47+,detailed route,0.0384,0.0,0.0100,59,3,,,tree builder balances the macros itself; three M4 spacing markers at stacked macros
route-2,2026-12-23,52ccf47+,final,0.0335,0.0,0.0079,34,2,13960,88464,query RAMs two tracks apart; two markers left where the KV banks abut
signoff-1,2026-12-23,52ccf47+,sign-off,0.0531,0.0,0.0076,34,2,13760,88464,route-2 signed off whole: FAIL on rtl crossings routing ir; IR 27.6 mV at the query RAMs; clock skew 44 ps; port skew 18 ps
route-3,2026-12-23,52ccf47+,final,0.0222,0.0,0.0065,,2,,,M7 and M8 straps at 10.8 um and M5 at 1.08 um over the query RAMs; flow drop 19.2 mV VDD and 19.6 mV VSS
route-4,2026-12-23,52ccf47+,final,0.0272,0.0,0.0058,66,2,,,M5 straps at 2.7 um; flow drop 12.3 mV VDD and 19.8 mV VSS at a query RAM
route-5,2026-12-23,f4dd7c6+,final,0.0188,0.0,0.0069,42,2,13845,87472,M6 straps at 2.7 um over the query RAMs; flow drop 11.3 mV VDD and 15.4 mV VSS
final-1,2026-12-23,84035d6+,final,0.0188,0.0,0.0069,42,2,13845,87472,route-5 rebuilt from the committed RTL in a clean build folder; same netlist and figures
signoff-2,2026-12-23,84035d6+,sign-off,0.0355,0.0,0.0036,42,2,13645,87472,final-1 signed off whole: FAIL on routing alone (2 markers at the stacked KV banks); IR 12.0 mV (1.90%); clock skew 45 ps; port skew 20 ps
route-gap,2026-12-23,84035d6+,detailed route,,,,,0,,,trial with the KV banks of each column 96 nm apart: no router marker; 48 nm left the two macro obstructions too close
signoff-t1,2026-12-23,52ccf47+,sign-off (slack electrical clocks),,,,,,,,route-2: slack 36 of 36 and electrical 13 of 13 passed; stopped during clocks to start the whole run
final-2,2026-12-23,d726e18,final,0.0082,0.0,0.0018,,0,,88107,KV banks of a column 96 nm apart; make signoff BUILD_DIR=build/flow-final2 from a clean build folder
signoff-3,2026-12-23,d726e18,sign-off,0.0191,0.0,0.0026,,0,13720,88107,final-2 signed off whole: every check passes; routing fails only on its stale pending row; IR 12.0 mV (1.90%); own checks pass
signoff-4,2026-12-23,2480f7c,sign-off,0.0191,0.0,0.0026,,0,13720,88107,layout of final-2 signed off whole: SIGNOFF PASS; figures equal to signoff-3
signoff-5,2026-12-23,5057fdc,sign-off,0.0191,0.0,0.0026,,0,13720,88107,make signoff from a clean clone: SIGNOFF PASS; own checks pass; final DEF byte-identical to final-2
handoff-1,2026-12-23,975ed8a,hand-off,,,,,,,,views of signoff-5 read on the timing model and the netlist; model within 0.8 ps of the block; one SDC a corner with the port delays counted from the clock ports
c1,2026-12-23,8a0744c+,final,0.0269,0.0,0.0044,,,,,unit gates at the clk pin; chosen tree cells and clusters; scan chains by branch and clock net; 6346 hold buffers; sign-off slack check +37.5 ps and +6.0 ps; 39 sorter nets above 1.3
c2,2026-12-23,8a0744c+,global route,0.0124,0.0,0.0100,18,,,,c1 with the sorter in a region between the KV columns: global route overflowed (4530 nets across 3157 tracks)
c3,2026-12-23,8a0744c+,final,0.0292,0.0,0.0048,,,,,c1 with the sorter in a region east of the east KV column: 684 sorter nets above 1.3 (worst 12.0)
c4,2026-12-23,8a0744c+,final,0.0137,0.0,0.0023,,,,,c1 with a site of padding in detailed placement: 20 sorter nets above 1.3; sign-off slack check hold -0.3 ps at FF
c5,2026-12-23,8a0744c+,final,0.0277,0.0,-0.0001,,,,,c4 with a hold margin of 6 ps: routed hold -0.1 ps in the flow; 6124 hold buffers
c6,2026-12-23,8a0744c+,final,,,,,,,,c4 with a hold margin of 12 ps: sign-off slack check setup +13.5 ps and hold -2.6 ps
signoff-6,2026-12-23,2517e4f,sign-off,0.0197,0.0,-0.0003,,0,,81342,c4's layout signed off whole from a commit that still held the padding (replaced by 190202c and bbf1e8d): FAIL on slack (hold -0.3 ps at a KV bank's write data); own wirelength 20 nets; power ratio 5.7%
signoff-7,2026-12-23,bbf1e8d,sign-off,0.0375,0.0,0.0060,,0,13502,81169,make signoff from a clean clone: SIGNOFF PASS; own wirelength fails on 39 nets (pending); DEF byte-identical to c1; 6346 hold buffers
release-1,2026-12-23,bbf1e8d,sign-off --release,0.0375,0.0,0.0060,,0,13502,81169,signoff-7's layout under the release bars: SIGNOFF PASS (29 passed); the own wirelength item stays pending
release-2,2026-12-23,acaff7c,sign-off,0.0375,0.0,0.0060,,0,13502,81169,make signoff and make handoff from a clean clone of the release-1.0 commit: SIGNOFF PASS (29 passed with record); own wirelength fails on 39 nets (pending); DEF byte-identical to signoff-7; views equal apart from dates
row-2,2026-12-23,4b94c40 + working tree,global route,,,,862,,,,KV banks in one north row with the sketch RAM between the pairs: read multiplexers settle under the sketch RAM; not routed (closure-2)
row-3,2026-12-23,4b94c40 + working tree,global route,,,,115,,,,KV banks in one north row as two pairs; 1024 read nets cross bank 1 or 2 on M6; not routed (closure-2)
spine-1,2026-12-23,4b94c40 + working tree,final,0.0110,0.0,0.0027,6,0,,,KV spine 28 um from the west edge; sorter and estimator fenced; flow's own figures; sorter nets above 1.3: 34 (worst 3.67)
spine-2,2026-12-23,4b94c40 + working tree,global route,-0.0185,-0.0224,0.0081,1286,,,,spine-1 with QK and PV fenced: QK fence too full; not routed
signoff-8,2026-12-23,f7aa70b,sign-off,0.0425,0.0,0.0044,6,0,13794,84254,make signoff from a clean clone: FAIL on electrical (4 ECO hold-buffer pins at 385 ps slew) clocks (port skew 56.1 ps) and record; IR 11.6 mV; sorter nets above 1.3: 14 (worst 1.63); power ratio 5.2%
so-t2,2026-12-23,a4eaade + working tree,sign-off --only clocks slack electrical,,,,,,,,leaf buffers of result port registers sized up: port skew 47.2 ps (limit 46.9); slack and electrical pass
signoff-9,2026-12-23,4aaac55,sign-off,0.0143,0.0,0.0045,,0,13501,83491,make signoff from a clean clone: FAIL on clocks only (port skew 83.6 ps at SS: u_pv.side[53] behind a drive-1 gate); clock network 13.95 mW at TT; own wirelength 8 nets
signoff-10,2026-12-23,a151c50,sign-off,0.0136,0.0,0.0025,,0,13514,83511,make signoff from a clean clone with --record: SIGNOFF PASS (28 passed); own wirelength fails on 6 nets (worst 2.09; pending); hand-off hold at FF +2.6 ps without drive; IR 11.6 mV; 6984 hold buffers
release-3,2026-12-24,a151c50,sign-off --release,0.0136,0.0,0.0025,,0,13514,83511,signoff-10's layout under the release bars: SIGNOFF PASS (29 passed; record 25 of 25); the own wirelength item stays pending
eco1-1,2026-12-24,66d5aa9,functional ECO,0.0130,0.0,0.0033,,0,13519,83559,revision 2 on release 1.1's routed layout (ECO stage figures at SS and FF): 76 cells added; 28 removed; 15 swapped to SLVT; 0 moved; 213 nets routed again; 0 routing violations; trials at -389 and -103 ps recorded in runs/eco1-1.rst
signoff-11,2026-12-24,66d5aa9,sign-off,0.0136,0.0,0.0025,,0,13514,83511,make signoff from a clean clone with --record: release 1.1 rebuilt; SIGNOFF PASS (27 passed; lock N/A outside the project); figures equal to signoff-10; own wirelength 6 nets (pending)
signoff-11 rev2,2026-12-24,66d5aa9,sign-off,0.0136,0.0,0.0025,,0,13519,83559,same run; signoff/ulva_tka_eco1.toml: SIGNOFF FAIL on goals only (nets_rerouted 219 against 213; pending); frozen and equiv and rtl and slack passed; own checks 5 of 6 (wirelength 6 nets); eco1-equivalence proved
release-4,2026-12-24,66d5aa9,sign-off --release,0.0136,0.0,0.0025,,0,13514,83511,signoff-11's release 1.1 layout under the release bars: SIGNOFF PASS (28 passed; record 25 of 25)
release-5,2026-12-24,66d5aa9,sign-off --release,,,,,,,,revision 2 under the release bars: not ended when the release commit was made; frozen and equiv and rtl and lvs and slack and crossings and bench and coverage passed; goals must fail on the pending rerouted-net item
eco1-2,2026-12-24,2db3a36,functional ECO,0.0157,0.0,0.0026,,0,13519,83559,working tree: held-net route; sign-off of that layout passed all but the pending row itself (nets_rerouted 213 of at most 213); runs/eco1-2.rst
signoff-12,2026-12-24,b01dabd,sign-off,0.0136,0.0,0.0025,,0,13514,83511,make signoff from a clean clone with --record: release 1.1 SIGNOFF PASS (27 passed) with figures of signoff-10; own wirelength 6 nets (pending)
signoff-12 rev2,2026-12-24,b01dabd,sign-off,0.0141,0.0,0.0026,,0,13519,83559,same run; signoff/ulva_tka_eco1.toml: SIGNOFF PASS (28 passed); goals met (0 moved; 76 added; 213 rerouted); own checks 5 of 6 (wirelength 6 nets); eco1-equivalence proved
release-6,2026-12-24,b01dabd,sign-off --release,0.0141,0.0,0.0026,,0,13519,83559,revision 2 under the release bars: SIGNOFF PASS (29 passed; record 29 of 29)
release-7,2026-12-24,b01dabd,sign-off --release,0.0136,0.0,0.0025,,0,13514,83511,release 1.1 under the release bars: SIGNOFF PASS (28 passed; record 25 of 25)
tree-1 A,2026-12-24,e433d1b + working tree,sign-off --only slack clocks electrical,0.0366,0.0,0.0079,2,,,,revision 2 from rtl/ with the fences taken away before the tree: sign-off skew 52.0 ps (release 1.1: 116); port skew 33.8 ps; 5892 hold buffers; 4 sorter nets above 1.3; runs/tree-1.rst
tree-1 B,2026-12-24,working tree,clock tree,,,,,,,,A with the ties removed: the tree builder clocked the KV banks 26 to 56 ps before the gather branch's mean (sinks 320.8 to 416.8 ps); runs/tree-1.rst
tree-1 C,2026-12-24,working tree (flow of 21722db),final (flow),0.0272,0.0,0.0093,20,0,,78827,B with buffers ahead of early macro clock pins and no result port clocking: sinks 362.9 to 408.5 ps at the tree stage; sorter-net stage moved 4 of 4 nets; own loadless; hold buffers 5916; wirelength 0 nets; runs/tree-1.rst
signoff-13 stopped,2026-12-24,21722db,sign-off,,,,,,,,make signoff from a clean clone: the sign-off's netlist reader refused the final netlist (delay buffers and their nets shared names macro_clock_delay_0 to 5); stopped; fixed in 5dbbdf5
signoff-13,2026-12-24,5dbbdf5,sign-off,0.0334,0.0,0.0091,20,0,13126,78820,make signoff from a clean clone with --record: SIGNOFF FAIL on goals only (clock_skew_ns 57.4 ps against 51; now pending); 26 passed; every own check passed (sorter wirelength 0 nets; loadless 0; hold buffers 5916; clock power 12.8 mW); equivalence-final EQUIVALENT; wire 744980 um; runs/signoff-13.rst
release-8,2026-12-24,5dbbdf5,sign-off --release,0.0334,0.0,0.0091,20,0,13126,78820,signoff-13's layout under the release bars: SIGNOFF FAIL on goals only (clock_skew_ns 57.4 ps against 51); 27 passed; record 29 of 29
skew-1 E,2026-12-24,working tree,clock stage (flow),0.0272,,,,,,,routed clock stage on release 1.3's route: any buffer on a late path resized and its nets routed again; predicted 343.7-386.4 ps; routed 343.7-402.6 ps (long trunk nets routed anew); runs/skew-1.rst
skew-1 D,2026-12-24,working tree,clock tree (estimate),,,,,,,,balance at the tree stage (18 buffers): sinks 365.6-406.0 ps at SS on the estimate; routed 337.9-388.7 ps (flow extraction; release 1.3 338.7-398.2); routed stage of E then widened it and stopped (FLW-1025); runs/skew-1.rst
skew-1 F,2026-12-24,working tree,sign-off --only clocks slack,0.0329,0.0,0.0044,,,,,D with the routed stage on nets up to 40 um in two rounds: 338.1-387.5 ps on the flow extraction; sign-off clock skew 49.1 ps; port skew 20.9 ps; runs/skew-1.rst
skew-1 H,2026-12-24,working tree,clock stage (flow),0.0294,,,,,,,F with sizes tried both ways and 50 um nets: 338.1-386.6 ps; runs/skew-1.rst
skew-1 I,2026-12-24,c3e3d62,final (flow),0.0294,0.0,0.0037,,,,,H with delay buffers after leaves that stay early (5): 344.0-386.6 ps on the flow extraction; hold ECO added 670 cells; runs/skew-1.rst
signoff-14 stopped,2026-12-24,d17f0b6,clock stage,,,,,,,,make signoff from a clean clone: the clock stage's second round reused a delay buffer's net name and stopped; fixed in 70f5c9b
signoff-14,2026-12-25,70f5c9b,sign-off,0.0387,0.0,0.0073,29,0,13169,79258,make signoff from a clean clone with --record: SIGNOFF PASS (27 passed); every own check passed (sorter wirelength 0 nets; loadless 0; hold buffers 6460; clock power 12.8 mW); equivalence-final EQUIVALENT; clock skew 41.5 ps; wire 745686 um; runs/signoff-14.rst
release-9,2026-12-25,c850aa2,sign-off --release,0.0387,0.0,0.0073,29,0,13169,79258,signoff-14's layout under the release bars: SIGNOFF PASS (28 passed); record 29 of 29
drc-seeds-14,2026-12-25,70f5c9b,sign-off --only drc --seed 1-4,,,,,0,,,signoff-14's GDS: four more DRC draws each passed with 0 judged markers; with the default draw 331 of 594 windows covered (scripts/drc_windows.py)
ci-14,2026-12-25,c850aa2,make test,,,,,,,,.ci/run in a clean clone with an empty home: 4 passed, 0 failed
trial-fence,2026-12-25,12f8cc0,placement,0.0418,0.0,,,,,,placement-only trial: the estimator's second fence box cut to (224.3 118) to (230.5 167); setup at placement +41.8 ps against +16.0; legalized HPWL 703882 um against 699650 (+0.6%); box kept; runs/trial-fence.rst
signoff-15,2026-12-25,e9ec35e,sign-off,0.0245,0.0,0.0094,17,0,13306,80788,make signoff from a clean clone with --record: SIGNOFF PASS (27 passed); every own check passed (spares 48 groups of 16 cells and furthest logic cell 28.87 um; hold buffers 6972; clock power 13.3 mW; sorter wirelength 0 nets; loadless 0); equivalence-final EQUIVALENT; clock skew 42.1 ps; wire 749060 um; runs/signoff-15.rst
release-10,2026-12-25,cf45bd9,sign-off --release,0.0245,0.0,0.0094,17,0,13306,80788,signoff-15's layout under the release bars: SIGNOFF PASS (28 passed); record 29 of 29
ci-15,2026-12-25,4c88415,make test,,,,,,,,.ci/run in a clean clone with an empty home: 4 passed and 0 failed
clock-probe-15,2026-12-25,e9ec35e,clock-probe,,,,,,,,make clock-probe on release 1.4's and on signoff-15's routed layout: the clock stage stopped with FLW-0997 on the one damaged held net both times
drc-seeds-15,2026-12-25,e9ec35e,sign-off --only drc --seed (12 seeds),,,,,0,,,signoff-15's GDS: twelve more DRC draws (seeds 26 22 1 38 32 40 43 3 33 28 36 15) each passed with 0 judged markers; with the default draw 439 of 594 windows covered (scripts/drc_windows.py); runs/signoff-15.rst
eco2-1,2026-12-25,fa91336,metal-only ECO,0.0203,0.0,0.0031,,0,13306,80788,working tree on a copy of signoff-15's build: revision 3 on 15 spare cells (14 gates and the flop spare_g01_dff_0); 7 pins moved; 33 nets routed again; 0 cells moved or added; 0 other nets changed; 0 routing violations; setup and hold (flow timing) as before; runs/eco2-1.rst
signoff-16,2026-12-25,957bb92,sign-off,0.0245,0.0,0.0094,,0,13306,80788,make signoff from a clean clone with --record: release 1.5's configuration SIGNOFF PASS (27 passed) with signoff-15's figures; every own check passed; equivalence-final proved; runs/signoff-16.rst
signoff-16 rev3,2026-12-25,957bb92,sign-off,0.0245,0.0,0.0094,,0,13306,80788,same run; signoff/ulva_tka_eco2.toml: SIGNOFF PASS (28 passed); frozen 9 of 9; goals met (0 cells added or removed or resized or moved; 33 of at most 33 nets rerouted); every own check passed; masks V1-V6 and M2-M7 changed; eco2-equivalence ended with no answer (exit 2; pending); wire 749329 um
eq-16,2026-12-25,062f8cf,equivalence,,,,,,,,revision 3's final netlist against the patched RTL by hand in signoff-16's clone with other hints (release 1.5's stages; both sets; none): each ended with no answer (exit 2); make eco2-equivalence-synth (patched RTL against its synthesis; at 8b5da53 in the same clone) and make eco2-equivalence-netlists (that synthesis against the final netlist; in a clean clone of 062f8cf that rebuilt both layouts with the same final DEF) both proved; runs/signoff-16.rst
gate-16,2026-12-25,8b5da53,eco2-gate-runs,,,,,,,,signoff-16's clone: freeze_ctrl freeze_write_event freeze_groups freeze_random on revision 3's final netlist passed; on release 1.5's (ECO2_GATE_NETLIST) all four failed as they must; runs/signoff-16.rst
drc-seeds-16,2026-12-25,957bb92,sign-off --only drc --seed (9 seeds),,,,,0,,,signoff-16's revision 3 GDS: nine more DRC draws (seeds 27 24 14 16 19 42 32 30 55) each passed with 0 judged markers; with the default draw all 25 windows that the 33 changed nets cross were covered and 397 of 594 in all (scripts/drc_windows.py); runs/signoff-16.rst
release-11,2026-12-25,5d70fb7,sign-off --release,0.0245,0.0,0.0094,,0,13306,80788,signoff-16's release 1.5 layout under the release bars: SIGNOFF PASS (28 passed); record 29 of 29
release-12,2026-12-25,5d70fb7,sign-off --release,0.0245,0.0,0.0094,,0,13306,80788,signoff-16's revision 3 layout (signoff/ulva_tka_eco2.toml) under the release bars: SIGNOFF PASS (29 passed); frozen 9 of 9; goals 15 of 15; record 29 of 29
ci-16,2026-12-25,5d70fb7,make test,,,,,,,,.ci/run in a clean clone with an empty home and THREADS=4: 6 passed and 0 failed
ci-16b,2026-12-25,279b79f,make test,,,,,,,,.ci/run in a clean clone with an empty home (THREADS 8): 6 passed and 0 failed
ports-1,2026-12-26,b132109,simulation (RTL),,,,,,,,"revision 3 at the ports, KEYS_PER_CYCLE 4 and 8: first result beat 418 and 291 cycles after a group's last beat on an idle engine; APB access 5 pclk cycles, 6 set straight behind another, one more with a core reset; runs/ports-1.rst"
ci-17,2026-12-26,8e0dea1,make test,,,,,,,,.ci/run in a clean clone with an empty home (THREADS 8): 6 passed and 0 failed
ports-2,2026-12-26,1b209f6,simulation (RTL),,,,,,,,"revision 3 at the ports: STATUS 0xA3 with two ranked groups waiting for KV rows (KEYS_PER_CYCLE 4 and 8); APB access 6 pclk cycles with its setup phase at the first edge after presetn rises, 3 to 7 with a core reset; runs/ports-2.rst"
ci-18,2026-12-26,7a19eb2,make test,,,,,,,,.ci/run in a clean clone with an empty home (THREADS 8): 6 passed and 0 failed
