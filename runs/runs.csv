run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
cts_insertion,2026-12-25,3f476b2+,cts,-1.69,-1884.5,-1.167,,,1138730,clk_core arrival 1.90 to 2.59 ns; SRAM lead 0.69 to 0.77 ns; hold miss is a clk_reg to clk_core scan hop
groute_octave_row,2026-12-25,3f476b2+,groute,,,,18491,,1138730,vertical overflow over the lower octave SRAM row; detailed route not started
place_adders,2026-12-25,3f476b2+,global_place,-4.87,,,,,,ripple carry chains in u_tie; Kogge-Stone map moved to the fine pass
place_abc_script,2026-12-25,3f476b2+,detail_place,-1.36,-1178.6,-0.27,,,970506,ABC &nf script; u_correlator accumulation 30 stages deep
place_abc_script,2026-12-25,3f476b2+,detail_place,-0.09,-0.22,,,,954510,ABC map script after dc2 and dch; kept
place_scan_ties,2026-12-25,3f476b2+,global_place,-1.64,,,,,,chain 3 held two clk_reg flops; tie cells 5981 to 1853
place_octave_channel,2026-12-25,3f476b2+,detail_place,-0.054,-0.10,-0.258,,,987097,140 um channel without a fence
place_octave_channel,2026-12-25,3f476b2+,detail_place,-0.190,-1.5,-0.270,,,1009040,235 um fenced channel; 261 nets cross the lower octave row
cts_fenced,2026-12-25,657b03d+,cts,-0.02,-0.04,0.07,,,1095133,12 clients; clk_core arrival 2.08 to 2.76 ns on placement parasitics; SRAM lead 0.72 to 0.79 ns
groute_fenced,2026-12-25,4a64f54,groute,,,,not converged,,,adjustments 0.65/0.50/0.15/0.15; six rounds of 30 iterations stopped after 28 min
groute_adjust,2026-12-25,4a64f54+,groute,,,,0,,,adjustments 0.45/0.35/0.10/0.10; 74 s; 54190 nets; 5.67 m of wire
route_repair,2026-12-25,eb660d9,groute,-2.54,,-0.69,0,,,repair_design buffers over an SRAM row not legalized (DPL-0036); detailed route not started
route_fenced,2026-12-25,5d7d9f3+,groute,-2.23,-86.2,-0.47,0,,1144783,buffers pulled into the core and diodes deferred; 316 setup endpoints left at global route; detailed route at 7 markers and still iterating when recorded
cts_readpath,2026-12-25,63d8ce8,cts,-0.08,-0.30,0.09,,,2320167,one-hot read selection and term stage; clk_core arrival 1.99 to 2.62 ns; SRAM lead 0.71 to 0.81 ns; area is design area with macros
groute_readpath,2026-12-25,63d8ce8,groute,-0.72,-21.39,-0.06,0,,2336837,88 failing endpoints: correlator 72; tie_value 10; ingress 4; schedule 2; -0.90 before repair; no slew or load miss
cts_pipelined,2026-12-25,5f7252e,cts,-0.01,-0.01,0.10,,,2322910,correlator and TIE stages; leaf splits by cloned buffers; clk_core arrival 1.97 to 2.51 ns; area is design area with macros
groute_pipelined,2026-12-25,5f7252e,groute,-0.25,-1.33,-0.09,0,,2346771,17 failing endpoints: term read_value and tie base_less_origin lead; hold misses from gated term counters to selected_count at fast; -2.27 before repair; detailed route started
route_pipelined,2026-12-25,5f7252e,route,,,,0,0,2348323,detailed route converged to 0 markers in about 30 min; 3 diode rounds (285 diodes) left 72 nets over the cumulative antenna ratio; 4.41 m of wire; 60 min in all
eco_first,2026-12-25,5f7252e,eco,-1.256,,0.046,,,,own extraction of route_pipelined before repair: 193 slew 13 capacitance 18 fanout violations; stopped at legalization (cells FIRM after routing); fixed in 96c3990
rc_fit_first,2026-12-25,96c3990,finish,,,,,,,layer capacitance fitted to OpenRCX of the routed block: Metal2 0.169 to 0.114; Metal3 0.183 to 0.148; Metal4 0.166 to 0.140; Metal5 0.086 to 0.163 fF/um; 16792 nets over 50 um
signoff_first,2026-12-25,96c3990,signoff,0.052,,0.093,0,0,1145242,whole signoff run on the make signoff GDS: 22 passed; failed rtl structure routing antenna lvs parasitics electrical record; power 84.5 mW; IR 0.047%; area is cell area
signoff_second,2026-12-25,fcc93c4,groute,-0.16,-0.28,-0.10,0,,2326281,fitted layer RC; -0.93 before repair; make signoff from an empty build
signoff_second,2026-12-25,fcc93c4,route,,,,0,0,2326972,86 antenna nets after detailed route and 0 after one diode round inside an incremental global route
signoff_second,2026-12-25,fcc93c4,finish,-0.69,-3.87,0.04,,0,2328310,flow extraction; ECO without diode round left 8 antenna nets; stopped after the own clock checks
signoff_third,2026-12-25,ba1a330,groute,-0.22,-0.34,0.08,0,,2343540,synthesis keeps every RTL register (46500 cells); 25% slew and load margin; -2.27 before repair; make signoff from an empty build
signoff_third,2026-12-25,ba1a330,route,,,,0,0,2344068,65 antenna nets after detailed route then 3 then 0 over two diode rounds
signoff_third,2026-12-25,ba1a330,eco,-1.372,,0.061,,0,,own extraction before repair: 18 slew 0 capacitance 8 fanout; sizing-only repair estimated -0.758; 84 nets rerouted; 0 antenna nets
signoff_third,2026-12-25,ba1a330,finish,-0.99,-1.81,0.06,,0,2344530,flow extraction; clk_core insertion 1.251 to 2.488 ns
signoff_third,2026-12-25,ba1a330,signoff,-0.818,-1.199,0.069,0,0,1140425,whole signoff run: 23 passed; failed slack electrical and five stale pending rows; rtl proves all registers; power 85.5 mW; IR 0.055%; area is cell area
signoff_fourth,2026-12-25,13fb743,finish,-1.05,-2.23,0.06,,0,,ECO with buffering and pin swaps on the routed database of signoff_third; estimated -0.596 before reroute; rebuffering failed (RSZ-0075); stopped before its own checks
signoff_fifth,2026-12-25,042f511,finish,-0.80,-1.55,0.06,,0,,ECO on the routed database of signoff_third: sizing then a buf_8 after 3 weak gates of failing paths; 113 nets rerouted; 0 router markers; 0 antenna nets
signoff_fifth,2026-12-25,042f511,signoff,-0.618,-0.886,0.069,0,0,1140517,whole signoff run with --record under the pending list of c0d68e5: SIGNOFF OPEN; 27 passed; open slack electrical; power 85.5 mW; IR 0.055%; area is cell area
closure_trial,2026-12-25,a9a0612,detail_place,0.64,0.00,,,,,scratch clone; split term-counter add; stage margins 2.03/1.70/0.94 ns; refitted layer RC; worst slack at placement +0.64 ns against +0.02 ns in signoff_third
closure_trial,2026-12-25,a9a0612,cts,0.00,0.00,0.10,,,2342618,tree repair stuck over 20 minutes in buffer removal until skipped; capture SRAM 0 lead 0.857 ns
closure_trial,2026-12-25,a9a0612+,groute,,,,,,,stopped: 23 long-wire buffers of the design repair without a legal site (DPL-0036); with the repair on the placement estimate ahead of the incremental route the legalization crashed (signal 11)
release_1_0,2026-12-25,4679a86,detail_place,0.64,0.00,,,,,make signoff RECORD=1 from an empty build; synthesis 46544 cells; stages to detailed placement as in closure_trial
release_1_0,2026-12-25,a606af0,groute,,,,,,,stopped in hold repair: a cell adopted by an opened fence left unlegalized had no pin access (DRT-0073)
release_1_0,2026-12-25,8646ea9,groute,,,,,,,stopped in hold repair: incremental global route dropped the clock spacing rule on some nets and failed in the maze router (GRT-0183)
release_1_0,2026-12-25,316d787,cts,0.00,0.00,0.10,,,2342618,first attempt: clock nets on the default rule again; 13 of 14 SRAM clock pins 0.717 to 0.772 ns lead; capture SRAM 0 0.857 ns
release_1_0,2026-12-25,316d787,groute,-0.09,-0.10,-0.16,0,,2376694,first attempt: setup -1.96 ns before repair; hold repair left -0.13 ns on scan data pins of term counters
release_1_0,2026-12-25,316d787,route,,,,0,0,2377407,first attempt: 0 router markers and 0 antenna nets after two diode rounds
release_1_0,2026-12-25,316d787,eco,0.064,,0.081,,,,first attempt: stopped in the ECO's diode rounds (DRT-0073 on a diode adopted by the fence and not legalized); own extraction before repair -0.398 ns setup and 178 slew pins; estimate after repair +0.064 ns (kit cells); no final layout and no sign-off
release_1_0,2026-12-26,b19575c,cts,,,,,,2342451,SRAM clock leads 0.704 to 0.793 ns at all 14 pins with the trim stage
release_1_0,2026-12-26,b19575c,groute,-0.90,-1.20,0.00,0,,2377818,worst endpoint u_reg_file.access_rdata[16] on the register read mux
release_1_0,2026-12-26,b19575c,route,,,,0,0,2378433,0 router markers and 0 antenna nets
release_1_0,2026-12-26,63f0c73,eco,-0.053,,0.067,,0,,three rounds on own extraction (kit cells): round 1 -0.617 ns and 185 slew pins; after the rounds no slew capacitance or fanout miss
release_1_0,2026-12-26,63f0c73,signoff,0.193,,0.079,0,0,1177707,SIGNOFF FAIL: two stale pending rows (setup and slew met); clocks: port skew 0.561 ns at u_octave.op_clear[5] and clock slew 362 ps at typical on u_tie.relative_base[41]; own clock checks failed (insertion 2.900 ns; 12 SRAM leads 0.806 to 1.188 ns; clock slew 0.685 ns)
eco_trial,2026-12-26,e782206,eco,0.064,,0.081,,0,,one ECO round on the first attempt routed database of release_1_0; estimate after repair
eco_trial,2026-12-26,e782206,signoff,0.231,,-0.011,0,0,1175700,SIGNOFF FAIL: 17 slew pins (1.549 ns worst) and 1 capacitance pin; hold -0.011 ns at fast; port skew 0.555 ns; clock slew 372 ps at typical
closure_eco_clock,2026-12-26,aefa1e9,eco,-0.097,,0.053,,0,,three rounds on release_1_0 routed database: 2 leaf buffers and 25 clock buffers sized; 7 SRAM lead stages overshot four octave leads to 0.661 to 0.693 ns; own extraction with kit cells
closure_eco_clock,2026-12-26,943b3e9,signoff,0.149,,0.066,0,0,1178805,SIGNOFF PASS: 29 groups; port skew 0.278 ns; clock slew 112 ps at typical; own clock checks failed (insertion 2.732 ns; four SRAM leads under 0.70 ns; clock slew 0.676 ns at one leaf input)
cts_row_crossing,2026-12-26,1ece698+,groute,-1.97,,0.01,0,,,trial: clock buffers put on their loads side of the south octave SRAM row (56 moved 35 cloned); clock nets with a load over 0.3 ns slew at global route 28 to 1; root net took a 1.5 mm crossing and the tree came out 0.2 ns later; not in the flow
cts_row_crossing,2026-12-26,1ece698,groute,-2.64,,-1.71,0,,,release_1_0 clock tree at global route with clock nets on Metal4 and Metal5: 18 clock nets with a load over 0.3 ns slew against 28 on Metal2 to Metal5; worst clock wire delay 1.656 ns; setup and hold before repair against -1.59 and -0.73 ns on Metal2 to Metal5; not kept
release_1_0_b,2026-12-26,1ece698,groute,-0.90,-1.20,0.00,0,,,release 1.0 run from an empty build; same as release_1_0 up to the routed database
release_1_0_b,2026-12-26,1ece698,eco,-0.094,,0.052,,0,,three rounds; 89 then 7 drivers buffered; 25 clock buffers sized; SRAM lead stages left octave SRAMs 4 and 5 at 0.663 and 0.665 ns; own extraction with kit cells
release_1_0_b,2026-12-26,1ece698,signoff,0.152,,0.066,0,0,1178780,SIGNOFF PASS: 29 groups; release 1.0; port skew 0.280 ns; clock slew 127 ps at typical; own clock checks failed (insertion 2.734 ns; SRAM leads 0.663 and 0.665 ns; clock slew 0.681 ns at one leaf input)
release_1_0_b,2026-12-26,bf81907,signoff,0.152,,0.066,0,0,1178780,signoff run --release on the layout of release_1_0_b with its records: SIGNOFF PASS 30 groups (record included); DRC 689 s
planned_tree,2026-12-26,99c0964,cts,0.00,0.00,0.10,,,2334978,two trees and one crossing clock net; latest register 2.428 ns; SRAM leads 0.743 to 0.926 ns; 1109 hold cells; 12 gates wrongly hung behind the host gate
planned_tree,2026-12-26,f3d3842,groute,0.00,0.00,0.09,0,,2347345,7 hold cells; crossing net 295 um; clock latest 2.596 ns and leads 0.797 to 1.047 ns (targets reported only)
planned_tree,2026-12-26,f3d3842,route,,,,0,0,2347873,0 router markers and 0 antenna nets after two antenna rounds
planned_tree,2026-12-26,5c38f83,eco,0.313,,0.042,,,,extraction before round 3; 3 clock nets over fanout 8 that no round repairs; octave SRAM leads 0.653 0.677 0.698 ns before round 3; third round still routing when recorded; own extraction with kit cells
gate_trunk,2026-12-26,bc9ddff+,cts,0.00,0.00,0.10,,,2336503,release 1.1 placement; late channel gates on a gate trunk; latest register 2.375 ns (2.631 ns without the trunk); slew 0.303 ns; SRAM leads 0.743 to 0.793 ns; 1256 hold cells
gate_trunk,2026-12-26,bc9ddff+,groute,0.00,0.00,0.10,0,,2349888,311 hold cells; crossing net 309.6 um for a 286.7 um span; clock latest 2.637 ns and octave SRAM leads 0.864 to 0.936 ns on global-route parasitics (targets reported only); not routed
release_1_1,2026-12-26,53fe72f,cts,0.00,0.00,0.10,,,2336732,make signoff RECORD=1 from an empty build; gate trunk; latest register 2.372 ns; slew 0.363 ns at octave_gate_feed_0/A; SRAM leads 0.743 to 0.909 ns; 1214 hold cells
release_1_1,2026-12-26,53fe72f,groute,0.00,0.00,0.10,0,,2350195,worst setup +0.096 ns with 365 endpoints short of the 0.94 ns margin; 306 hold cells; crossing 309.6 um for a 286.7 um span; clock latest 2.601 ns and leads 0.797 to 1.022 ns (CLOCK_TARGETS=report)
release_1_1,2026-12-26,53fe72f,route,,,,0,0,,0 router markers after 18 iterations and three antenna rounds; 2 h 1 min
release_1_1,2026-12-26,53fe72f,eco,0.334,,0.033,,,,one round; 69 drivers buffered; 4 clock buffers sized; last extraction clean by the ECO's counts but SRAM leads left unset (7 of 14 pins outside 0.70 to 0.80 ns); a second ECO on the same routed database gave the same DEF; own extraction with kit cells
release_1_1,2026-12-27,53fe72f,signoff,0.334,,0.033,0,0,1149400,SIGNOFF FAIL (27 passed) on electrical: u_octave.u_octave_sram_1.u_macro/A_DOUT[29] 64.58 fF at slow (64 allowed); LVS and DRC passed; power 86.0 mW; own checks: clock slew 0.377 ns and latest register 2.209 ns passed; SRAM leads failed
eco_lead_trial,2026-12-27,b2aa77d,eco,0.337,,0.054,,,,ECO of b2aa77d on release_1_1's routed database: three rounds (280; 30; 12 nets rerouted) and 3 h 22 min; last extraction clean at two decimals; SRAM leads 6 of 14 outside 0.70 to 0.80 ns (octave SRAMs 0 and 3 short; octave SRAM 5 0.823 ns)
eco_lead_trial,2026-12-27,b2aa77d,signoff,0.337,,0.054,0,0,1149900,SIGNOFF FAIL (28 passed) on record alone: figures differ from release_1_0_b's recorded ones (setup +0.337 against +0.152 ns); electrical; slack; DRC and LVS passed; power 85.97 mW; own clock slew 0.375 ns and cell lists passed by hand; insertion failed on 6 SRAM leads (latest register 2.222 ns)
release_1_1_b,2026-12-27,b2aa77d,groute,0.00,0.00,0.10,0,,2350195,make signoff RECORD=1 from an empty build; every report from synthesis to global route equal to release_1_1's
release_1_1_b,2026-12-27,b2aa77d,route,,,,0,0,,route report equal to release_1_1's; 2 h 15 min beside the trial ECO; make stopped during the stage and started again at 47fee50 after it
clock_estimate,2026-12-27,53fe72f,clock-estimate,,,,,,,release_1_1 final layout timed on the placement estimate against the own extraction: latest register 2.371 against 2.209 ns; octave SRAM 0 and 3 leads 0.095 and 0.134 ns long on the estimate; long clock nets read twice their extracted wire delay and octave channel nets 1.4 to 1.8 times their capacitance; flow unchanged
branch_spacing,2026-12-27,b4f289a,trial,,,,,0,,release_1_1's routed database with octave SRAM 0 and 3 feed and repeat nets on the trunk's double-spacing rule and routed again: 0 markers; their capacitance 144 to 175 fF down to 89 to 112 fF; leads 0.659 to 0.706 and 0.621 to 0.664 ns
branch_size,2026-12-27,b4f289a,trial,,,,,0,,on branch_spacing's database octave SRAM 3's clock buffer sg13g2_buf_4 to sg13g2_buf_16: lead 0.664 to 0.661 ns; one antenna net
release_1_1_b,2026-12-27,47fee50,eco,0.336,,0.056,,,,ECO again from its start on the same routed database after a session's end stopped the first in round 3; report equal line for line as far as the first came; three rounds (278; 34; 2 nets rerouted) and 4 h 0 min; last extraction clean; SRAM leads 6 of 14 outside (octave SRAMs 0 and 3 at 0.669 and 0.639; octave SRAM 5 at 0.817 ns)
release_1_1_b,2026-12-27,47fee50,signoff,0.336,,0.056,0,0,1149789,SIGNOFF PASS (28 groups) on the kit's cell Liberty; power 85.97 mW; DRC 5347 s; own checks all passed but insertion (6 SRAM leads); clock slew 0.386 ns; latest register 2.209 ns; make signoff: 14 passed 1 failed
release_1_1_b,2026-12-27,0598bbf,release,0.336,,0.056,0,0,1149789,signoff run --release -j 4 in a fresh clone beside the lock with a copy of the run's build folder: SIGNOFF PASS (30 groups; lock and record included) in 2008 s; DRC noted the kit's extra rules not run (over 10000 cells) and density not checked
spacing_eco,2026-12-27,cd77073,eco,0.328,,0.033,,,,ECO with the branch spacing step on release_1_1_b's routed database (copy of its build): three rounds (276; 33; 8 nets rerouted) and 4 h 21 min beside other runs; last extraction clean; octave SRAMs 0 and 3 lengthened by 0.010 and 0.037 ns against release_1_1_b's ECO (0.679 and 0.676 ns); 6 of 14 SRAM pins still outside
spacing_eco,2026-12-27,cd77073,own-checks,,,,,,,make signoff without RECORD: clock slew 0.368 ns passed; insertion failed (latest register 2.209 ns; octave SRAMs 0 3 and 5 at 0.679 0.676 0.822 ns); cell lists passed
lead_aims,2026-12-27,72f01aa,cts,,,,,,,tree stage on release_1_1_b's placement with lead aims fitted by macro kind: all 8 macros settled in 5 rounds; latest register 2.380 ns; slew 0.365 ns; leads 0.708 to 0.863 ns on the estimate (12 of 14 within the fitted windows); 33 min
lead_aims,2026-12-27,72f01aa,groute,-0.03,-0.03,0.09,0,,,fitted clock targets all met (0 misses); latest register 2.589 ns; slew 0.376 ns; octave leads 0.918 to 0.981 ns; one endpoint u_reg_file.access_rdata[12] at -0.034 ns
lead_aims,2026-12-27,72f01aa,route,0.326,,0.128,0,0,2349622,0 router markers and 0 antenna nets; own extraction before any ECO: insertion check passed with all 14 SRAM leads in 0.703 to 0.789 ns and latest register 2.200 ns; setup +0.326 and hold +0.128 ns at slow (func); ECO and sign-off not run
trial_a12,2026-12-28,fa1828c,cts,0.00,0.00,0.10,,,2321176,refitted stage margins (0.60 0.50 0.00 ns); tree stage 10 min 40 s against 42 min; setup repair found 178 endpoints under the margin (1080 in release_1_1_b); latest register 2.359 ns; slew 0.365 ns; leads 0.708 to 0.861 ns on the estimate
trial_a12,2026-12-28,352eb1e,groute,-0.02,-0.11,0.07,0,,2332501,global route with antenna diodes (89); 0 clock target misses; latest register 2.568 ns; 52913 cells against 53582 in release_1_1_b; later stages not run
route_nofill,2026-12-28,82eaba2,route,,,,0,0,2349779,lead_aims' global route with the new diodes and no fill before routing; first router call 1 h 38 min and slower convergence (88 markers after iteration 9 against 36); 26 antenna nets after it (67 in lead_aims) then 2 rounds; beside other jobs
eco_calls,2026-12-28,36d5db7,eco,0.408,,0.045,,0,,ECO with one router call a round and antennas once after the rounds on route_nofill's routed database: one round (250 nets) and two antenna rounds in 1 h 44 min beside a second ECO; clean; SRAM leads 8 of 14 outside (octave SRAMs 0 2 5 at 0.816 to 0.819 ns and 3 at 0.803 ns)
eco_calls,2026-12-28,66c6a4a,eco-repeat,,,,,,,make eco-repeat with ECO_FIRST on route_nofill's routed database: selftest failed the moved component and the two ECO DEFs were equal (186725 components)
trial_a12,2026-12-28,d4e2bf0,groute,-0.02,-0.11,0.07,0,,2332501,global route stage of d4e2bf0 (diode repair outside an incremental global route) on trial_a12's tree database alone on the machine: 807 s; 83 diodes (60 antenna nets on global routes to 4 then DPL-0036 and legalization); 0 clock target misses
release_1_2,2026-12-28,1ed9f45,groute,,,,0,,,make signoff RECORD=1 from an empty build; global route stopped on octave SRAM leads 1.13 to 1.19 ns (targets 0.83 to 1.05); the tree stage had left octave SRAMs 3 4 5 at 0.97 to 1.08 ns
release_1_2,2026-12-28,3f0b48e,groute,-0.05,-0.09,0.10,0,,,make signoff RECORD=1 started again in the same clone and build after the tree stage's repeater option; stages before the tree rebuilt nothing; tree 6 min 28 s with every lead settled; global route 7 min 42 s; 0 clock target misses
release_1_2,2026-12-28,3f0b48e,route,,,,0,0,,detailed route 61 min and two antenna rounds (29 and 1 nets); stage 77 min
release_1_2,2026-12-28,3f0b48e,eco,0.184,,0.026,,,,routed extraction -0.063 ns with 99 slew and 3 capacitance misses; one round (185 nets rerouted) and one antenna repair (14 nets); 75 min; last extraction clean; SRAM leads 5 of 14 outside
release_1_2,2026-12-28,3f0b48e,signoff,0.184,,0.026,0,0,1139313,SIGNOFF FAIL: goals (die 4157513 um2 against 4139320); 27 groups passed; power 85.29 mW; make signoff: 12 passed 3 failed (clock-checks on SRAM leads; margins; signoff)
release_1_2_b,2026-12-29,180077e,place,0.61,,,,,,frozen outline (54.28%); placement repair against the 2.18 ns margin left 1170 endpoints under it
release_1_2_b,2026-12-29,180077e,groute,0.415,,0.10,0,,,no overflow; clock targets 0 misses; tree stage 2 misses on octave SRAM 5 lead (0.792 against 0.80 to 0.86 ns) reported only
release_1_2_b,2026-12-29,180077e,route,0.621,,0.037,,0,,routed extraction before the ECO; detailed route 93 min; antenna rounds of 35 and 1 nets; stage 109 min
release_1_2_b,2026-12-29,180077e,eco,0.624,,0.056,,,,two rounds and one antenna repair (10 nets); 36 min; last extraction clean; SRAM lead 1 of 14 outside (capture SRAM 1 at 0.700 ns)
release_1_2_b,2026-12-29,180077e,signoff,0.624,,0.056,0,0,1157330,SIGNOFF FAIL only on the stale pending die-area row (die 4139314 um2 passed); power 86.91 mW; make signoff: 13 passed 2 failed (clock-checks on one SRAM lead; signoff); signoff --release on 6afd031: SIGNOFF PASS 30 groups
release_1_3,2026-12-29,be031bb,eco,0.625,,0.021,,,,on release_1_2_b's routed database; two rounds and one antenna repair (10 nets); 48 min; capture SRAM 1 branch given the root rule (0.701 ns against 0.744 expected); last extraction clean
release_1_3,2026-12-29,be031bb,signoff,0.625,,0.021,0,0,1157242,SIGNOFF PASS 28 groups; power 86.90 mW; make signoff: 15 passed 0 failed; every SRAM lead 0.701 to 0.785 ns; signoff --release on 6f65d13: SIGNOFF PASS 30 groups
release_1_4,2026-12-30,cc2be25,signoff,0.468,,0.051,0,0,1173590,antenna diodes beside every SRAM input and SRAM-driven gate (2760 before groute); SIGNOFF PASS 28 groups; power 86.91 mW; strict antenna 0 markers; make signoff: 16 passed 1 failed (insertion: 6 SRAM pins 0.695 to 0.813 ns); release check not run
release_1_5,2026-12-31,ad747cb,eco,0.685,,0.058,0,0,1173354,first ECO on the routed database; octave SRAM 0 left at 0.814 ns (no resize on short nets delays it); SIGNOFF PASS 29 groups on its GDS; its report overwritten by a later make that took the ECO as out of date
release_1_5,2026-12-31,03431bc,signoff,0.685,,0.058,0,0,1173478,from an empty build folder (stages to route at ad747cb); ECO resized two repeaters on long nets; SIGNOFF PASS 28 groups; power 86.82 mW; strict antenna 0 markers; make signoff: 17 passed 0 failed; SRAM leads 0.717 to 0.795 ns; eco-repeat equal DEFs; signoff --release on 6ac032e: SIGNOFF PASS 30 groups
