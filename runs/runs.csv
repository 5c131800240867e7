run,commit,stage reached,pd_taps,clk_dac wns ns,clk_dac tns ns,hold wns ns,overflow,drc,cells,std cell area um2,note
synth-1,1809db7,synthesis,2,,,,,,44271,,cells without buffers; 92830 with ABC buffers
synth-1,1809db7,synthesis,3,,,,,,54196,,cells without buffers; 113154 with ABC buffers
synth-1,1809db7,synthesis,4,,,,,,63558,,cells without buffers; 132420 with ABC buffers
place-1,1809db7,global route estimate,3,-0.320,-6.054,,0,,67615,917903,RTL of 1809db7 with flow scripts committed later in flow/; placed with scan; 56% utilization; WNS at the slow corner with 5% derate and ideal clocks
place-2,160a2f8,global route estimate,2,-0.038,-0.084,,628,,53108,746096,flow of 186c1e6 with the RTL of 160a2f8; 55% utilization; overflow of 1 in 628 gcells of zero capacity over the interpolator SRAMs; WNS at the slow corner with 5% derate and ideal clocks
place-3,2ce628b,global route estimate,2,0.020,0.000,,0,,51755,741763,pd operand selects registered; 55% utilization; die 1289.76 x 2056.32 um; WNS at the slow corner with 5% derate and ideal clocks
route-1,5ddb887,GDS and views,2,-0.673,,-0.329,0,0,54261,805369,RTL of 2ce628b; route 0 violations 0 antenna nets; clk_dac skew 1.055 ns after extraction (0.350 ns at the tree stage); hold also -0.195 ns at the fast corner; KLayout DRC and sign-off not run on this GDS
eco-1,0c4c365,ECO not completed,2,,,,,,,,flow/eco.tcl on route-1's database: OpenROAD signal 11 after the constraints are read; with extract_parasitics and with read_spef alike
route-2,b853dd8,GDS and views,2,-1.162,-49.79,-0.261,0,0,54261,805369,sign-off's extraction; clock nets named apart from their buffers; sign-off passes placement size structure crossings antenna grid macros corners parasitics routing constrained exceptions sdc; clk_dac skew 1.118 ns after extraction
eco-2,eee2e91 (path-reading fix only),ECO stopped by hand,2,-0.201,,0.032,,2,,,flow/eco.tcl with the path-reading fix on route-2's routed database and the views SPEF: repair_design 36 buffers; setup -0.673 to -0.201 ns before routing; 80 hold buffers; detailed route reached 2 violations in 5 iterations and held them for 50 more; stopped after 70 minutes
route-3a,eee2e91,global route failed,2,-0.061,,,180,,,,SRAM pin registers held at their pins through placement: placed clk_dac slack -0.061 ns; the tree stage met every clock target with taps round macros; global route ended with 180 overflows (Metal2 83 and Metal4 79 over and beside u_taps1 and 15 at the west mouth of the capture channel) after taking the tree's wiring rules off three nets one at a time
route-3b,eee2e91 (interpolator SRAMs left out of pinning),global route stopped,2,0.038,,,573,,,,placed clk_dac slack +0.038 ns; tree stage 2.41 to 2.57 ns on every branch; global route still had 573 vertical overflows over u_taps1 after 100 iterations (1389 after 5); pinning dropped
route-3,9133bc8,GDS and views,2,-1.494,-7.617,-0.024,0,0,54495,807120,flow of commits eee2e91 to 9133bc8 on the RTL of 2ce628b; placement as place-3; clock taps round macros and repair on global routes; global route 0 overflow in 89 s; route 0 violations 0 antenna nets with 385 diodes; sign-off extraction: clk_dac 2.229 to 2.796 ns with skew 0.567 ns slow and 0.321 ns fast; hold misses on 1 to 3 endpoints; ECO not routed clean (5 violations) and left out of the chain
calib-2,903a0ad (scripts of 032b091),analysis,2,,,,,,,,"route-3's final database against sign-off's extraction: vias at 2 ohm in the flow's database against the tech LEF's 20; corner capacitance 1.12 / 0.88; global-route estimate -0.121 ns against -1.494 ns on the worst endpoint after the model change, one net 2.6 times its estimate"
route-4a,experiment on route-3's netlist,global route failed,2,-0.091,,0.024,208,,,,"strip south of u_taps1 blocked for global placement, spine west of the macros: tree stage setup -0.091 ns; global route 208 overflows over u_taps1 on 8 nets"
route-4b,experiment on route-3's netlist,placement,2,,,,,,,,"334 interpolator registers moved into the channel, only they held: pair_q pulled south into the strip, chain still across the SRAM"
route-4c,experiment on route-3's netlist,placement,2,,,,34737,,,,"all 550 interpolator registers held, 334 moved into the channel: placement estimate 34,737 overflows"
route-4d,experiment on route-3's netlist,repair on global routes stopped,2,-2.368,-221.7,-0.35,0,,,,"all 550 held, 334 moved west of u_taps1: chain off the failing list, but u_pd.tap paths at -0.89 ns at the tree stage and -2.368 ns in repair"
eco-3,a2f70cc,ECO on route-3's routed database,2,-0.178,,met,,0,,,"resized cells freed and every net rerouted: 0 violations (route-3's ECO: 5); with slew buffers -1.494 to -0.562 ns, second pass -0.421 to -0.178 ns, hold met"
route-4,903a0ad,sign-off,2,-0.404,-1.562,0.023,0,0,55689,823992,"make signoff from an empty build, 4716 s; RTL of 8cd7f8f; ECO one pass in the chain; SIGNOFF OPEN on slack (9 endpoints, u_pd.tap[0]), clocks (clk_adc port skew 0.525 ns, clock-pin slew 345 ps) and electrical (10 capacitance pins, 146 unbuffered ports); drc, lvs, equiv, gatesim, power 21.82 mW, ir 0.33% pass"
route-5,cb6f398,sign-off,2,-0.341,-1.317,0.042,0,0,,,"fresh checkout with route-4's stages reused up to extraction; ECO and second pass (its setup repair stopped on RSZ-0074); SIGNOFF OPEN on slack (9 endpoints), clocks and electrical; first try from 32b7699 stopped at the hand-off on buffer names starting with a digit; 3595 s"
route-6,665ff1e,sign-off,2,0.007,0,0.021,0,0,,825456,"make signoff in a fresh checkout, stages from synthesis on rerun but synthesis; pockets blocked, ports buffered, clock cells settled; setup and hold met at sign-off; SIGNOFF FAIL on the stale slack pending row, open clocks (clk_adc port skew 0.551 ns, clock-pin slew 189 ps) and electrical (1 capacitance pin, one clock root driving 16); 6776 s"
route-7,294517f,sign-off,2,-0.251,,0.001,0,0,,,"cts.tcl of 3dd92f6 (clk_adc bands, search over every row segment), ECO with clock step; interpolator flops 2.44 to 3.20 ns already routed; SIGNOFF OPEN on slack, clocks, electrical; clk_adc port registers pass; 4012 s"
route-9,56cc28d,sign-off,2,0.010,,-0.154,0,0,,,"route-6 placement reused; clk_adc bands, windows 0.09 ns lower; ECO clock step took the interpolator branch from 2.731 to 3.503 ns; SIGNOFF OPEN on slack (hold), clocks, electrical; clk_adc targets met"
route-10,75f2d4f,global route,2,-0.306,,0.012,0,,,,"tree cells held at the builder's places, ECO leaves clock nets; routed clk_dac 2.245 to 2.847 ns, clk_adc skew 0.638 ns; stopped in the ECO; figures from the routing stage's repair on the global routes"
route-11,7fab6d2,routed,2,-0.355,,-0.005,0,0,,,"tree buffers moved to their loads; routed clk_dac 2.202 to 2.595 ns, clk_adc skew 0.458 ns, 2 clock pins over 0.17 ns; stopped in the second ECO pass; figures from the routing stage's repair on the global routes"
route-12,a4a3f6b,sign-off,2,-0.029,,,0,0,,,"route-11's tree and routes, ECO with grouped capacitance buffers and a third pass; SIGNOFF OPEN on slack (u_adc_port.wr_ptr[2] to its synchronizers), clocks (2 pins at 166 ps), electrical (1 pin at 345.8 fF); clock report clk_dac from 2.197 ns; 3636 s"
route-13,b1aa329,sign-off,2,-0.033,-0.066,0.044,0,0,91332,823727,"twins for spread leaves; clocks and electrical pass sign-off (FAIL on their stale pending rows); setup -0.033 ns on 2 endpoints; clock report clk_dac from 2.191 ns; power 22.33 mW; 5260 s"
route-14,f3db8bb,sign-off,2,-0.001,-0.001,0.034,0,0,91332,823990,"route-13's tree and routes; ECO moves the MSB synchronizers' first stages to the MSB and pads early leaves; clocks, electrical, clock report and every project check pass; SIGNOFF FAIL on slack alone: -0.001 ns at u_taps1 A_DOUT[10] (SRAM clock 2.542 ns, level with its flops); power 22.37 mW; 4046 s"
route-15,52d52d9,sign-off,2,0.022,0,0.041,0,0,91332,823467,"route-13's tree and routes; ECO removes the pad nearest u_taps1's clock pin (pad_87, 0.139 ns); SIGNOFF PASS: setup +0.022 ns at u_taps1 A_DOUT[25], hold +0.041 ns fast; clock report and every project check pass; power 22.36 mW; 4745 s"
route-16,1fd0ad4,sign-off,2,0.022,0,0.041,0,0,91332,823467,"empty build folder, every stage run; SIGNOFF PASS with the figures of route-15 (runs/signoff.csv unchanged); 7149 s"
release-1.1,76a5270,sign-off,2,0.022,0,0.041,0,0,91332,823467,"release 1.1: make signoff RUN=release-1.1 RELEASE=1.1 from an empty build folder at 8 threads, SIGNOFF PASS with the record compared (18 of 18), --release SIGNOFF PASS (503 s); figures of route-15; 6897 s"
route-17,05f9936,ECO,2,-0.129,,-0.017,0,,,,"low-power tree (own trees of eight loads a buffer, sized; trunk delay; no dummy loads); stopped in the third ECO pass on a return outside a procedure with nothing to change; first pass padded 66 leaves and removed pad_2 ahead of u_taps1; 4041 s"
route-18,0bb0aef,sign-off,2,0.050,0,0.040,0,0,91332,,"route-17 build from the ECO on; SIGNOFF FAIL on electrical only (u_taps1 rdata[8] 305.3 fF, bus bits not found by the ECO); clock report missed clk_adc skew 0.514 ns and clk_dac 2.190 ns; clock_power_mw 6.12 (release 1.1: 11.06), power 17.33 mW; 3494 s"
route-19,2d83093,sign-off,2,0.050,0,0.039,0,0,91332,,"tree of route-18 with windows 0.05 ns later, clk_bb and clk_adc dummy loads back, ECO finds escaped names; SIGNOFF PASS (29 passed); clock report missed: capture SRAM pins 2.195 and 2.196 ns under 2.2 ns; hold +0.039 ns under release 1.1 +0.041; clock_power_mw 5.99 (release 1.1 11.06), power 17.24 mW; figures not recorded; 6398 s"
route-20,b6d7e09,sign-off,2,0.044,0,0.056,0,0,91332,786967,"tree of route-19 with the SRAM window 2.24 to 2.41 ns, ECO hold margins 0.06 and 0.045 ns; SIGNOFF PASS (29 passed), figures recorded; every project check passed (clock report: clk_dac 2.259 to 2.676 ns, SRAM pins from 2.310 ns); clock_power_mw 5.98 (release 1.1 11.06), power 17.23 mW; setup +0.044, hold +0.056 ns; 7081 s"
release-1.2,401af09,sign-off,2,0.044,0,0.056,0,0,91332,786967,"release 1.2: make signoff RUN=release-1.2 RELEASE=1.2 from an empty build folder at 8 threads; SIGNOFF PASS (30 passed, record compared 18 of 18), project checks 10 of 10, --release SIGNOFF PASS (534 s); figures and clock report line for line those of route-20; clock_power_mw 5.98, power 17.23 mW; 6670 s"
pd3-synth-1,d4bdf29,synthesis,3,,,,,,111722,,"inbound_tx_pd3: 53,776 cells without buffers (planned about 54,000), 8 SRAMs, 5,547 flops, 93.4% of clk_dac flops gated; function at PD_TAPS 3 passes (design, bench, coverage, mutants, latency 10 cycles, four-state, capture phase)"
pd3-place-1,d4bdf29,placement,3,-0.027,-0.044,,0,,65804,914938,"inbound_tx_pd3: die 1388.16 x 2211.30 um (3.07 mm2) from 53% starting utilization, utilization binding; worst endpoints in the tap multipliers' first stage; shift WNS 18.130 ns; floorplan check passes with three gain macros"
keep-1,d4bdf29,sign-off,2,0.044,0,0.056,0,0,91332,786967,"inbound_tx beside the derivative's configuration, from an empty build folder at 8 threads; netlist equal to release 1.2's without source locations; SIGNOFF PASS (30 passed, record compared 18 of 18), project checks 10 of 10; figures those of release 1.2; 7195 s"
pd3-route-1,d4bdf29,sign-off,3,0.004,0,0.059,0,0,111714,968971,"inbound_tx_pd3 first full pass from the tree stage at 8 threads: SIGNOFF FAIL then OPEN (slack: recovery -0.186 ns at u_adc_port.u_msb_fall.stage1; clocks: 213.8 ps slew at u_msb.stage1; record); clock report 4 targets missed (framer SRAM 2.171 ns, clk_adc skew 0.670 ns); power 18.30 mW, clock 6.34 mW; project checks 9 of 11; 7815 s"
place-4,2fd5c12,global route estimate,2,-0.052,-0.074,,0,,91511,,"carry-save tap multipliers: taps first stage +0.982/+0.984 ns, second +1.166/+1.183 ns placed; die 1284.48 x 2048.76 um; fences, anchors and an ADC FIFO anchor tried in a working copy of flow/place.tcl and dropped (stalled placer or 2,021 to 3,106 global-route overflow)"
place-4,2fd5c12,global route estimate,3,0.399,0.000,,,,113250,,"inbound_tx_pd3 with carry-save tap multipliers: taps first stage +1.043/+0.967/+1.245 ns, second +1.508/+1.600/+1.753 ns placed; die 1382.40 x 2203.74 um (3,046,450 um2); overflow not read before the file was overwritten"
tx-route-1,f56f21d,sign-off,2,0.085,0,0.062,0,0,91504,768658,"carry-save tap multipliers, fresh checkout at 8 threads (finish onwards again on f56f21d after one router marker on the filled database); SIGNOFF PASS (29 passed, 16 figures recorded); project checks 9 of 10, clock report misses clk_adc skew 0.681 ns and insertion to 1.337 ns (FIFO spread over u_fb); power 17.63 mW, clock 6.30 mW; die 2,631,591 um2"
pd3-route-2,f972ddb,sign-off,3,0.137,0,0.048,0,0,113242,919298,"inbound_tx_pd3 with carry-save tap multipliers, fresh checkout at 8 threads on 6e745c7, finish onwards again on f972ddb (a buffer the first ECO pass left on no net); SIGNOFF PASS (29 passed, 16 figures recorded); project checks 10 of 11, clock report misses clk_adc skew 0.617 ns and insertion to 1.167 ns; recovery +0.371 ns, clock slew 98.7 ps; power 18.27 mW, clock 6.52 mW; die 3,046,450 um2"
place-5,ef1b782,global route estimate,2,0.198,0.000,,0,,91504,726644,"capture channel sized for the ports' logic over the capture macros' width (210.6 um) and u_adc_port's FIFO held in it through global placement: FIFO median 253 um from the ADC pins (779 in tx-route-1); 26.57% of routing capacity; trials A to C (wider channel alone, unheld start, gain-channel blockage) in runs/place-5.rst"
place-5,ef1b782,global route estimate,3,-0.019,-0.024,,0,,113242,877457,"inbound_tx_pd3, same change (channel 218.8 um): FIFO median 251 um from the ADC pins (789 in pd3-route-2); 26.67% of routing capacity; the wider channel alone left half of the FIFO's bit columns in the gain channel"
release-2.0,8c6be0e,sign-off,2,0.085,0,0.062,0,0,91504,768658,"release 2.0 of inbound_tx: fresh checkout, empty build, 8 threads; SIGNOFF PASS (30 passed, record compared 18 of 18), --release SIGNOFF PASS; figures equal tx-route-1's; project checks 9 of 10 (clock report: clk_adc skew 0.681 ns); READBACK PASS; 7311 s"
release-2.0-pd3,8c6be0e,sign-off,3,0.137,0,0.048,0,0,113242,919298,"release 2.0 of inbound_tx_pd3: fresh checkout, empty build, 8 threads; SIGNOFF PASS (30 passed, record compared 18 of 18), --release SIGNOFF PASS; figures equal pd3-route-2's; project checks 10 of 11 (clock report: clk_adc skew 0.617 ns); READBACK PASS; 10067 s"
tx-route-2,010d6a4,sign-off,2,-1.701,,0.058,0,0,91504,770472,"wider capture channel with the ADC FIFO held in it (flow of ef1b782), fresh checkout, 8 threads: SIGNOFF FAIL (slack: 9 endpoints, u_interp.pair_i[3] from window_neg_i[7] through buf_1/buf_2 fanout buffers south of u_taps1; electrical: fanout17421 at 316.6 fF); clock report: clk_adc skew 0.195 ns met, clk_dac ceiling missed (feedback flops 2.730 ns); figures not recorded; change taken back in 7acbb9b"
pd3-route-3,ef1b782,sign-off,3,-0.130,,0.062,0,0,113242,924098,"inbound_tx_pd3 with the same change, fresh checkout, 8 threads: SIGNOFF FAIL (slack: one endpoint, u_interp.pair_i[3][15] from u_taps1.rdata[48] through an inv_1 at 1.292 ns round u_taps1); clock report PASS, clk_adc skew 0.180 ns; recovery +0.694 ns; figures not recorded; change taken back in 7acbb9b"
place-6,e0063eb,global route estimate,2,0.035,0.000,,0,,,,"pinless gaps at the macros' keep-outs: interpolator channel 273.6 um, gain channel 353.3 um; interpolator registers south of u_taps1 24 (294 in trial D), cells south of it on cones between registers north of it 0 (203); pair_i +1.406 ns; ADC FIFO median 254 um from its pins; 25.37% of routing capacity; 4 threads (tx-route-3 at 8 threads placed the same figures)"
place-6,e0063eb,global route estimate,3,0.222,0.000,,0,,,,"inbound_tx_pd3, same change: interpolator channel 341.6 um, gain channel 432.7 um (373.7 um cut in release 2.0); registers south of u_taps1 7 (294), cells on such cones 12 (293); pair_i +1.806 ns; FIFO median 253 um; 27.50%; 4 threads (pd3-route-4 at 8 threads placed the same figures)"
eco-4,d182fd4,ECO last pass (scratch),2,0.017,,0.053,,0,,,"last pass of the new flow/eco.tcl on tx-route-2's second-pass database, 4 threads: weak drivers place14991, fanout17421, fanout17638 and _088098_ named and strengthened; -2.701 ns at the start, +0.035 ns on its estimate, +0.017 ns routed on its own extraction; not taken to sign-off"
tx-route-3,2c31f1c,sign-off,2,0.015,0,0.065,0,0,91504,765733,"pinless gaps closed (place-6), judged ECO passes with the weak-driver step on the routed extraction, tree-stage MSB move; fresh checkout, 8 threads, ECO stage rerun at 9de2997, ed2c6d5, b64c3d0 and 2c31f1c (earlier stages reused, same inputs): SIGNOFF PASS (29 passed, figures recorded); project checks 13 of 13, clock report met (clk_adc skew 0.184 / 0.097 ns); worst setup is recovery +0.015 ns, clk_dac data paths +0.130 ns; 17.47 / 6.41 mW; MSB offset margin 2.40 sixteenths"
pd3-route-4,2c31f1c,sign-off,3,0.014,,0.045,0,0,113242,,"inbound_tx_pd3 beside tx-route-3, same restarts: SIGNOFF FAIL on electrical alone (9 slew pins, u_ref.rdata[16] SCE 2.675 ns; 10 capacitance pins, place19128 at 368 fF) left by the first ECO pass, whose database signed off since passes 2 and 3 read -0.300 and -0.184 ns routed and were handed back; slack passes; clock report misses the clk_dac ceiling (capture flops 2.821 ns, the moved read register); clk_adc skew 0.202 ns met; figures not recorded; 18.08 / 6.25 mW"
place-7,aad266a,global route estimate,3,0.305,0.000,,0,,,,"inbound_tx_pd3, interpolator channel's spare at most 150 um, the rest raising the capture channel 64.1 um (interpolator channel 277.4 um): u_adapt registers north-east of u_taps1 118 (198), u_pd's 0 (48); interpolator registers south of u_taps1 15; pair_i +1.469 ns; FIFO median 253 um; 26.28%; 8 threads; a trial at 100 um (228.2 um channel) missed clk_dac setup at placement (-0.053 ns) with 82 interpolator registers south of u_taps1"
pd3-route-5,aad266a,sign-off,3,0.089,,0.061,0,0,113242,922782,"inbound_tx_pd3, capture channel raised 64.1 um (place-7), 8 threads, stages to placement from place-7's trial: SIGNOFF FAIL on electrical alone, one pin (u_capture.u_fb A_DIN[16], 0.884 ns slew against 0.595 ns, driven by hold20649 over a routed detour that no ECO pass saw); routed before the ECO +0.301 ns (pd3-route-4: -0.396 ns); ECO passes +0.298, +0.304, +0.286 ns routed, all handed on; clock report met (clk_adc skew 0.182 ns); 18.06 / 6.32 mW; MSB 2.32 sixteenths; figures not recorded"
release-2.1 (89d99f6),89d99f6,sign-off,2,0.015,0,0.065,0,0,91504,765733,"first build of release 2.1, inbound_tx alone: fresh checkout, empty build, 8 threads; SIGNOFF PASS (30 passed, record compared 18 of 18), project checks 13 of 13, 7632 s; the machine was shut down during its --release run and the build folder was lost; not part of the release"
release-2.1,547b22d,sign-off,2,0.015,0,0.065,0,0,91504,765733,"release 2.1 of inbound_tx: fresh checkout of 09e5c29, empty build, 8 threads; ECO and later stages again at b9f10fa, hand-off and sign-off again at 547b22d, earlier stages reused by content; SIGNOFF PASS (30 passed, record compared 18 of 18 with tx-route-3's figures), --release SIGNOFF PASS (30 passed); project checks 13 of 13, clock report met (clk_adc skew 0.184 / 0.097 ns); figures equal tx-route-3's; 17.47 / 6.41 mW; READBACK PASS"
release-2.1-pd3,547b22d,sign-off,3,0.088,0,0.054,0,0,113242,922882,"release 2.1 of inbound_tx_pd3: fresh checkout of 09e5c29, empty build, 8 threads; finish stopped on a net left without a wire by the ECO's last pass (FLW-0062); ECO and later stages again at b9f10fa with --record (SIGNOFF PASS, 29 passed, project checks 14 of 14), hand-off and sign-off again at 547b22d: SIGNOFF PASS (30 passed, record compared 18 of 18), --release SIGNOFF PASS (30 passed); clock report met (clk_adc skew 0.183 / 0.094 ns); setup +0.088 ns (MSB path), clk_dac data paths +0.293 ns; 18.06 / 6.32 mW; MSB 2.25 sixteenths; READBACK PASS"
eco-iq-swap-1,e2fdcd6,ECO hand-off,2,,,,0,0,,,"ECO iq_swap on release-2.1's database, 6 threads: 38 cells added, 79 nets with changed pins, routed clean in 206 s; hand-off read-back failed (28 drivers partly unannotated: nets named as their cells); runs/eco-iq-swap.rst"
eco-iq-swap-1-pd3,e2fdcd6,ECO clock report,3,,,,0,0,,,"ECO iq_swap on release-2.1-pd3's database, 6 threads: 39 cells added, 81 nets, routed clean in 254 s; clock report missed clk_dac (burst_swap on u_cg_capture's trunk at 1.506 ns)"
eco-iq-swap-2,4ff5f5d,sign-off,2,-0.011,,0.065,0,0,,,"recovery -0.011 ns (burst_swap on u_rst_dac.stage2's leaf); equiv and rtl failed on burst_swap's reset (a tie cell's net); bench run registers failed (RTL-only patch); cells_added 39, nets_rerouted 126"
eco-iq-swap-2-pd3,4ab67de,ECO,3,,,,0,0,,,"CTRL bit 4 and burst_swap each on a new clk_dac leaf; stopped for the reset-source fault found at inbound_tx"
eco-iq-swap-3,e15a61e,sign-off,2,-0.0004,,,0,0,,,"recovery -0.0004 ns: the new leaf's wire added 13.8 fF to tap_ungated_east_clk; equiv, rtl and frozen passed; bench run registers failed (RTL-only patch)"
eco-iq-swap-3-pd3,e15a61e,sign-off,3,,,,0,0,,,"every check but bench, coverage, mutants, gatesim (run registers, RTL-only patch) and record passed; project checks 15 of 16"
eco-iq-swap-4,4114246,sign-off,2,0.0136,,,0,0,,,"leaf buffer beside its parent's driver: recovery +0.0136 ns; slack, equiv and frozen passed; stopped for the record run"
eco-iq-swap-record,a99a4b3,sign-off,2,0.0136,0,0.065,0,0,92514,766511,"ECO iq_swap on release-2.1's database, 8 threads, --record: SIGNOFF PASS (30 passed), project checks 15 of 15, READBACK PASS; recovery +0.0136 ns (release 2.1 +0.0148), data setup +0.083 ns; 17.50 / 6.42 mW; cells_added 40, nets_rerouted 137; mutants 27 of 30; runs/eco-iq-swap-record.rst"
eco-iq-swap-record-pd3,a99a4b3,sign-off,3,0.0846,0,0.054,0,0,113165,923646,"ECO iq_swap on release-2.1-pd3's database, 8 threads, --record: SIGNOFF PASS (30 passed), project checks 16 of 16, READBACK PASS; setup +0.085 ns (MSB path), recovery +0.836 ns; 18.09 / 6.34 mW; cells_added 41, nets_rerouted 130; mutants 28 of 30"
release-2.2,2ffed6f,sign-off,2,0.0136,0,0.065,0,0,92514,766511,"release 2.2 from an empty folder, 8 threads: release 2.1 SIGNOFF PASS (record 18 of 18, project checks 13 of 13), then ECO iq_swap SIGNOFF PASS (31 passed, record 18 of 18, project checks 15 of 15), READBACK PASS, --release SIGNOFF PASS (31 passed); recovery +0.0136 ns; 17.50 / 6.42 mW; cells_added 40, nets_rerouted 137; runs/release-2.2.rst"
release-2.2-pd3,2ffed6f,sign-off,3,0.0846,0,0.054,0,0,113165,923646,"release 2.2 from an empty folder, 8 threads: release 2.1 SIGNOFF PASS (record 18 of 18, project checks 14 of 14), then ECO iq_swap SIGNOFF PASS (31 passed, record 18 of 18, project checks 16 of 16), READBACK PASS, --release SIGNOFF PASS (31 passed); setup +0.085 ns (MSB path), recovery +0.836 ns; 18.09 / 6.34 mW; cells_added 41, nets_rerouted 130; runs/release-2.2.rst"
relayout-1,8c8efe3,eco3 (stopped),2,0.674,0,0.049,0,0,,,"from RTL with the five mends and IQ_SWAP, 8 threads; stopped when flow/route.tcl changed; its route report and ECO passes equal relayout-2's; runs/relayout-2.rst"
relayout-1-pd3,8c8efe3,route,3,,,,81,,,,"global route stopped on 81 overflow: three two-pin nets from repair buffers across u_ref and u_taps1; runs/relayout-2.rst"
relayout-2-pd3,c4692aa,route,3,,,,54,,,,"three buffers moved beside their drivers; two more nets of the same kind left over capacity; a first start at b6d1b90 read the per-cell maximum as overflow and was stopped"
relayout-3-pd3,8d21825,route,3,,,,27,,,,"13 buffers moved, judged from the driver's centre; place17497 left behind"
relayout-4-pd3,9145468,eco,3,-1.046,,,0,0,,,"14 buffers moved, global route 0 overflow, detailed route 0 violations; setup -1.046 ns after repair on the global routes (u_pd.mag_half); first ECO pass stopped on GRT-0232 in its incremental global route"
relayout-2,c4692aa,sign-off,2,0.0804,0,0.0674,0,0,92645,770247,"make signoff --record: SIGNOFF FAIL (27 passed): slew on the test_mode net (13 pins, worst 2.675 ns against 2.507), and the new reset clear unlisted (since listed); project checks 12 of 12; routed clk_dac setup +0.674 ns; 17.48 / 6.37 mW; runs/relayout-2.rst"
relayout-3,ff3a42a,route (stopped),2,,,,0,,,,"from RTL with the test_mode repair and the magnitude anchor, 7 threads; stopped in its detailed route when flow/route.tcl changed; its route report equals the rerun's at 5eeba4b; runs/relayout-3.rst"
relayout-5-pd3,ff3a42a,route,3,,,,108,,,,"global route 216 overflow on eight nets that a macro cuts off on both L-shaped ways; no buffer moved, 108 after the second route, FLW-0051; runs/relayout-3.rst"
relayout-3,5eeba4b,sign-off,2,0.0789,0,0.0590,0,0,92645,770184,"make signoff --record: SIGNOFF FAIL (27 passed): LVS short net12971 with _035969_, u_capture.u_ref A_DOUT[13] 65.32 fF against 64; project checks 11 of 13 (clock report: clk_dac insertion to 2.726 ns); routed clk_dac setup +0.137 ns; test_mode slew met; 17.41 / 6.25 mW; runs/relayout-3.rst"
relayout-5-pd3,5eeba4b,sign-off,3,0.0896,0,0.0603,0,0,113053,921454,"make signoff_pd3 --record: SIGNOFF PASS (29 passed), project checks 14 of 14; global route 216 overflow, three rounds of buffers round u_taps1's west end (8, 3, 2) to 0; setup -0.031 ns after repair on the global routes; ECO passes -1.201 to -0.013, +0.169, +0.089 ns routed; 18.20 / 6.42 mW; runs/relayout-3.rst"
relayout-4,69efb91,sign-off,2,0.00096,0,0.0616,0,0,92503,768516,"make signoff --record: SIGNOFF FAIL (27 passed) only on two signoff/pending rows with nothing failing under them; signoff run --record at f3ff5e1 with them removed: SIGNOFF PASS (29 passed), then --release SIGNOFF PASS (30 passed); project checks 12 of 12; ECO passes +0.073, +0.057, +0.001 ns routed; six SRAM outputs buffered, pad_17 removed; clk_dac 2.261 to 2.608 ns; 17.36 / 6.25 mW; runs/relayout-4.rst"
relayout-6-pd3,69efb91,eco (stopped),3,-0.784,,-0.006,0,0,,,"route 216 overflow, buffer moves and two rounds to 0; global routes -2.821 ns, -0.319 ns after repair, -0.784 ns extracted on the magnitude path; first ECO pass -1.588 ns routed, input handed on; stopped in the second pass; runs/relayout-4.rst"
cone-trial-pd3,69efb91 with flow/place.tcl changed,route,3,-2.037,,,0,,,,"trial, not committed: the magnitude registers' fan-in cone held FIRM west of u_taps1 with them; 12 of 319 cone cells east of its west end against 355 of 355; global route 432 overflow, 0 after moves and one round; global routes -1.799 ns before repair against -2.821 ns, -0.930 ns after it against -0.319 ns, -2.037 ns on the routes' extraction against -0.784 ns; runs/relayout-4.rst"
relayout-7,bdb70aa (RTL of 590a858),sign-off,2,0.068419,0,0.059698,0,0,91856,763570,"make signoff --record: SIGNOFF PASS (29 passed), project checks 12 of 12; --release SIGNOFF PASS (30 passed, record 18 of 18); global routes -1.948 ns, -0.548 ns after repair, -0.254 ns extracted on the magnitude path; ECO passes +0.052, +0.122, +0.074 ns routed; clk_dac 2.243 to 2.575 ns; 17.30 / 6.19 mW; runs/relayout-7.rst"
relayout-7-pd3,590a858,eco (stopped),3,-0.667,,-0.023,0,0,,,"flow without the magnitude margin; global routes -2.001 ns, -0.824 ns after repair, -0.667 ns extracted (u_interp.x_i[0] to u_pd.mag_half[11]); first ECO pass -0.035 ns estimated, -0.754 ns routed, input handed on; stopped; runs/relayout-7.rst"
relayout-8-pd3,bdb70aa (flow of 0961711),sign-off,3,-0.695987,-23.85,0.044333,0,0,111859,913850,"relayout-7-pd3's tree, route stage with 1 ns setup margin on the magnitude registers: -0.756 ns after repair on the global routes, -0.714 ns extracted; ECO passes -0.779, -0.779 (inputs handed on), -0.696 ns routed; make signoff_pd3 --record: SIGNOFF FAIL (27 passed; clocks failed, 7 pins at 202 ps typical; slack open); clock report: clk_dac 2.242 to 2.969 ns, skew 0.727 ns; runs/relayout-7.rst"
eco-late-capture-trial-pd3,relayout-7-pd3's route database with flow/eco.tcl changed,eco,3,-0.707,,0.029,,0,,,"trial, not committed: first ECO pass with pads ahead of three magnitude leaves and 15 rebuffer cells on failing paths removed; estimate -0.001 ns, routed -0.707 ns, input handed on; runs/relayout-7.rst"
cone-drivers-trial-pd3,relayout-7-pd3's floorplan with flow/place.tcl changed,global route repair (stopped),3,-0.946,,0.206,0,,,,"trial, not committed: the magnitude registers' fan-in cone (264 cells) held FIRM west of them through global placement, and a buf_8 beside each of the 64 x_i, x_q and adapt_ref_conj flops; route stage's first global route 27 overflow, 0 after one round; global routes -2.724 ns before repair, -0.946 ns after it, against -2.001 and -0.824 ns; runs/relayout-7.rst"
relayout-9,eaa07b0 (RTL of 590a858; route stage at ee3f63e),sign-off,2,0.074296,0,0.060463,0,0,91856,769375,"diodes beside every SRAM input and every gate input an SRAM output drives (flow/diodes.tcl): 788 + 46 at the route stage, 51 in the ECO passes, 1,131 diodes in all; global routes -1.536 ns, -0.375 ns after repair; first route stage stopped with one antenna net after two rounds (6d61730), second took a third round; ECO -0.734 -> +0.372, +0.345, +0.359 ns; make signoff --record: SIGNOFF PASS (29 passed), project checks 13 of 13, antenna_strict no gate; runs/relayout-9.rst"
relayout-9-pd3,eaa07b0 (route and ECO stages at 6d61730),sign-off,3,0.018392,0,0.059252,0,0,111859,921077,"diodes at the SRAMs' edges 853 + 81 at the route stage, 1,355 diodes in all; global routes -2.747 ns, -0.235 ns after repair with the magnitude margin; ECO -0.546 -> -0.049, -0.027, +0.018 ns; first sign-off failed only on pending rows with nothing under them, project checks 14 of 14, antenna_strict no gate; runs/relayout-9.rst"
