run,stage reached,worst setup slack (ns),total negative setup slack (ns),worst hold slack (ns),global route overflow after repair,detailed route violations,standard-cell area without macros (um2)
stream-grid-1,floorplan (three SRAMs only),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
stream-place-1,detailed placement,-0.147,-0.520,-0.499,stage not reached,stage not reached,240405
stream-ci-1,scan stitch (CI),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
stream-cts-1,clock tree (SRAM clocks in the balanced tree),-0.230,-1.630,-0.480,stage not reached,stage not reached,not recorded
stream-route-1,detailed route (timed without the extracted wires),1.388,0.000,-0.123,0,0,249865
stream-signoff-1,sign-off (first routed layout),0.802,0.000,0.071,0,0,249865
stream-signoff-2,sign-off (port buffers and diode names),0.904,0.000,0.069,0,0,249380
stream-signoff-3,sign-off (hold margin 0.14 ns),0.920,0.000,0.101,0,0,250099
stream-signoff-4,sign-off (full slip at 240; SIGNOFF PASS),0.724,0.000,0.085,0,0,249948
top-cts-1,clock tree and repair (kept structure),0.299,0.000,0.051,stage not reached,stage not reached,not recorded
top-route-1,GDS (first route),0.437,0.000,0.052,39 tracks on 38 edges,0,not recorded
top-route-2,GDS (reset trunk; flat timing met),0.453,0.000,0.081,61 tracks on 60 edges,0,527213
top-route-3,GDS (port buffers and repair margins),0.476,0.000,0.093,106 tracks on 98 edges,0,536425
top-route-4,GDS (registered alignment delay; corner wires and slew limit),0.979,0.000,0.115,60 tracks on 54 gcells,0,557628
top-signoff-1,sign-off (SIGNOFF PASS),0.772,0.000,0.120,60 tracks on 54 gcells,0,557643
stream-grid-2,GDS (Metal5 straps over the core; sign-off stream-signoff-5),0.881,0.000,0.086,none,0,249162
top-route-5,GDS (strip 56 rows; no global route overflow),0.914,0.000,0.109,none,0,not recorded
clean-build-1,sign-off of both levels from a clean checkout (asrc_stream),0.881,0.000,0.086,none,0,249162
clean-build-1,sign-off of both levels from a clean checkout (asrc_top),0.931,0.000,0.122,none,0,539035
clean-build-2,sign-off of both levels from a clean checkout of release 1.0.1 (asrc_stream),0.881,0.000,0.086,none,0,249162
clean-build-2,sign-off of both levels from a clean checkout of release 1.0.1 (asrc_top),0.931,0.000,0.122,none,0,539035
eco-1,ECO on the routed 1.0 top to GDS and its sign-off in the working build,0.295,0.000,0.078,none in session (16 tracks over on read-back),0,610860
clean-build-3,sign-off of the partition from a clean checkout of release 1.1 (asrc_stream),0.881,0.000,0.086,none,0,249162
clean-build-3,sign-off of the ECO top from a clean checkout of release 1.1 (asrc_top_eco),0.295,0.000,0.078,none in session,0,610860
power-base-1,sign-off of the rolled-in release 1.1 RTL without power changes (asrc_stream),0.574,0.000,0.088,none,0,249284
power-base-1,sign-off of the rolled-in release 1.1 RTL without power changes (asrc_top),0.831,0.000,0.115,none,0,594905
power-stream-1,partition power steps to GDS with power measured by sign-off alone,0.315,0.000,not measured (see record),none,not measured (see record),not measured (see record)
power-top-1,top power step to GDS with power measured by sign-off alone,0.793,0.000,0.119,none after hard blockages over the channels,0,607262
clean-build-4,sign-off of the partition from a clean checkout of release 1.2 (asrc_stream),0.281,0.000,0.086,none,0,213798
clean-build-4,sign-off of the top from a clean checkout of release 1.2 (asrc_top),0.676,0.000,0.109,none,0,607262
outline-1,GDS of partition outline A (876.96 x 835.38 um core; floorplan check failed),0.448,0.000,0.096,none,0,not recorded
outline-1,GDS of partition outline B (907.2 x 808.92 um core; kept),0.563,0.000,0.091,none,0,214139
outline-1,GDS of top run T1 (band windows 412.32 um),0.790,0.000,0.114,none,0,not recorded
outline-1,GDS of top run T2 (band windows 350.88 um),0.998,0.000,0.112,none,0,not recorded
outline-1,GDS of top run T3 (band windows 422.88 um; kept),0.965,0.000,0.115,none,0,605892
clean-build-5,sign-off of both levels from a clean checkout of release 1.3 (asrc_stream),0.506,0.000,0.085,none,0,214139
clean-build-5,sign-off of both levels from a clean checkout of release 1.3 (asrc_top),0.920,0.000,0.091,none,0,605892
eco-2,GDS of the release 1.4 ECO on the routed release 1.3 top (working build),0.965,0.000,0.115,none,0,605892
clean-build-6,sign-off of release 1.3 and its ECO from a clean checkout of release 1.4 (asrc_top_eco),0.920,0.000,0.091,none,0,605892
fast-trial-1,detailed placement at grade F (asrc_stream),-0.983,-30.374,-0.513,stage not reached,stage not reached,205033
fast-trial-1,detailed placement at grade F on release 1.4's partition views (asrc_top),0.385,0.000,0.199,stage not reached,stage not reached,not recorded
bench-clocks-1,bench runs at grade F clocks and scaled by 1/1.1 (18 runs pass; 4 fail at converters of exactly 137.5 MHz),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
clean-build-7,sign-off of both levels from a clean checkout of release 1.5 (asrc_stream),0.506,0.000,0.085,none,0,214139
clean-build-7,sign-off of both levels from a clean checkout of release 1.5 (asrc_top),0.919,0.000,0.074,none,0,605645
model-bench-1,reference model against the bench on the bench stimulus (relock cases cycle-exact; 4 of 144 single faults never relock),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
fault-model-3,reference model 144 single faults with the averaged level's guard bits (bench stimulus 14711 worst; model stimulus 16789),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
fast-trial-2,sign-off's timing checks at grade F on the routed partition with grade F's skew schedule (asrc_stream),0.337,0.000,0.094,none,0,216939
fast-trial-2,detailed placement at grade F on grade F's partition views (asrc_top),0.532,0.000,0.199,stage not reached,stage not reached,not recorded
ppm-sweep-1,bench and fault runs over drawn converter and symbol offsets at both grades on release 1.5's RTL (245 of 1568 cases fail),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
fault-model-4,reference model exact through slips on the bench's words; 144 single faults (bench stimulus 14244 worst; model stimulus 16789) and two-converter sets,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
acquisition-1,causes of the sweep's failures traced in single cases and candidate rules swept (245 to 40 to 10 failing),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
fault-model-5,reference model on release 1.6's rules; 144 single faults (bench stimulus 12828 worst; model stimulus 14688) and two-converter sets within the bound,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
ppm-sweep-2,bench and fault runs over drawn converter and symbol offsets at both grades on release 1.6's rules (1862 of 1862 cases pass),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
fast-trial-2,detailed placement at grade F on grade F's partition views with release 1.6's top RTL (asrc_top),0.398,0.000,0.199,stage not reached,stage not reached,not recorded
clean-build-8,sign-off of both levels from a clean checkout of release 1.6 (asrc_top),1.059,0.000,0.104,none,0,625839
release-1.6-rebuild,sign-off and hand-off of release 1.6 rebuilt from commit e4bbc65 (asrc_top),1.059,0.000,0.104,none,0,625839
bench-checks-1,bench checks for the release bars: own bench 27 of 30 and 17 of 20 at the top (was 25 and 14),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
clean-build-9,sign-off of both levels from a clean checkout of release 1.7 in the ordinary run and at the release bars (asrc_top),1.059,0.000,0.104,none,0,625839
reset-crossing-1,reset-crossing check on the top's and partition's netlists: 12 groups from the cfg reset on release 1.7's netlist and none after the fix,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
fault-start-1,unsteered count restarted at a fault: a stream enabled again near home back in use after 4743 cycles; fault model worst 13883; offset sweep 1862 passed,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
clean-build-10,sign-off of both levels from a clean checkout of release 1.8 in the ordinary run and at the release bars (asrc_top),0.787,0.000,0.109,none,0,630874
access-time-1,register access time of the port and the sequencer alone: acknowledge on the fifth core_clk edge; 13 cfg_clk cycles or 14 (263 of 800 at the standard grade and none at grade F),not timed,not timed,not timed,stage not reached,stage not reached,not recorded
reset-crossing-2,reset-crossing check extended to values caught at a reset's assertion: 1391 late crossing paths in 79 groups on release 1.8's netlists and none after the mends,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
access-word-1,handshake run with a cfg reset behind a request: 27 of 160 trials write the lines driven after the reset on release 1.8's RTL and none after the fix,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
access-time-2,register access time after the reply register: acknowledge on the sixth core_clk edge; 14 cfg_clk cycles at the standard grade (13 in 12 and 15 in up to 2 of 800) and 13 at grade F,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
clean-build-11,sign-off of both levels from a clean checkout of release 1.9 in the ordinary run and at the release bars (asrc_top),0.933,0.000,0.092,none,0,629519
ppm-sweep-4,full offset sweep on release 1.9: 1 case of 1862 failed on the bench's analysis of a short span at bd74b3e; all 1862 passed after the bench fix,not timed,not timed,not timed,stage not reached,stage not reached,not recorded
