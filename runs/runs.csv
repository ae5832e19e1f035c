run,date,commit,stage,lags,cells_total,cells_logic,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-lags16,2026-12-23,652dc56,synthesis,16,27561,26576,-1.241,-92.5,,,,2115663,lag_count.rst
synth-lags24,2026-12-23,652dc56,synthesis,24,31539,30531,-1.241,-111.6,,,,2172773,lag_count.rst
first-run,2026-12-23,652dc56,eco,16,27561,26576,-0.065,-0.07,0.103,7216,0,2314532,lane_placement.rst
lanes-fenced,2026-12-24,71c8f43,global route,24,31539,30531,-0.641,-2.45,-0.399,158455,,2317885,lane_placement.rst
scan-order,2026-12-24,71c8f43,global route,24,31539,30531,-0.027,-0.10,-0.105,15834,,2317885,lane_placement.rst
density-0.6,2026-12-24,71c8f43,global route,24,31539,30531,0.073,0.00,-0.180,15644,,2318248,global_route.rst
reserves-0.3,2026-12-24,71c8f43,global route,24,31539,30531,-0.906,-24.13,-0.001,6094,,2318248,global_route.rst
topmetal-open,2026-12-24,71c8f43,detailed route,24,31539,30531,-0.604,-0.60,-0.265,2901,64,2318926,global_route.rst
routed-reserves,2026-12-24,71c8f43,eco,24,31539,30531,-2.252,-159.16,-0.231,6749,0,2318926,global_route.rst
lane-blockage,2026-12-24,71c8f43,global route,24,31539,30531,0.272,0.00,-0.538,18577,,2317368,global_route.rst
port-logic,2026-12-24,71c8f43,global route,24,31539,30531,-0.531,-2.60,-0.078,3567,,2317729,global_route.rst
channels-260-200,2026-12-24,0c85dec,global route,24,31510,30481,0.272,0.00,0.006,43,,,floorplan_channels.rst
signoff-1,2026-12-24,0c85dec,sign-off,24,31496,30481,-0.555,-2.49,0.065,43,0,825990,signoff_first.rst
signoff-2,2026-12-24,4b4ab3e,sign-off,24,31496,30481,0.118,0.00,-0.104,,0,831120,signoff_second.rst
signoff-4,2026-12-24,0b994f7,sign-off,24,31496,30481,0.042,0.00,0.048,43,0,823406,signoff_final.rst
signoff-5,2026-12-24,a6281db,sign-off (stopped in DRC),24,31496,30467,met,0.00,met,12,,818923,signoff_final.rst
signoff-6,2026-12-24,b4be0b4,sign-off,24,31496,30467,0.047,0.00,0.059,12,0,818922,signoff_final.rst
signoff-7,2026-12-24,b4be0b4,sign-off,24,31496,30467,0.047,0.00,0.059,12,0,818922,signoff_final.rst
signoff-8,2026-12-24,3fab3f7,sign-off (clean build),24,31496,30467,0.152,0.00,0.059,3,0,815186,eco_rounds.rst
eco4,2026-12-24,cbc7a64,eco and sign-off slack and electrical on the routed layout of signoff-8,24,31496,30467,0.229,0.00,0.056,3,0,,eco_rounds.rst
em1,2026-12-24,cbc7a64 with the grid of 50e8816,eco (flow's figures) and power ir em-check,24,31496,30467,-0.303,-4.18,0.056,13,0,,em_rails.rst
em2,2026-12-24,50e8816,eco and sign-off slack and electrical,24,31496,30467,0.089,0.00,0.061,13,0,,eco_rounds.rst
signoff-9,2026-12-24,cbc7a64,sign-off (clean build; stopped in DRC: superseded by the next commit and its tools had a wrong standard input),24,31496,30467,,,,3,,,eco_rounds.rst
signoff-10,2026-12-24,50e8816,sign-off (clean build; make signoff),24,31496,30467,0.089,0.00,0.061,13,0,821787,release_1_0.rst
layer-rc-route,2026-12-24,cde16c6,eco (route and eco from the clock tree database of signoff-10; flow's figures),24,31496,30467,0.009,0.00,0.001,4,0,,route_estimate.rst
layer-rc-flow,2026-12-24,cde16c6,eco (whole flow from the netlist of signoff-10; flow's figures),24,31496,30467,-0.689,-3.61,0.062,54,0,,route_estimate.rst
reset1,2026-12-24,e5c136e,eco (whole flow; reset tree and extraction as sign-off's; flow's figures),24,31496,30467,0.100,0.00,0.056,16,0,,reset_tree.rst
cts800,2026-12-24,e5c136e,clock tree stage (trees at 400 and 800 um from the placed database of reset1; flow's figures of tree a),24,31496,30467,0.953,0.00,0.020,,,,clock_tree.rst
reset2,2026-12-24,44317c1,eco and views (whole flow with the tree at 800 um; flow's figures),24,31496,30467,0.115,0.00,0.059,,0,,reset_tree.rst
tree-rc,2026-12-24,cde16c6,eco (whole flow with the fitted wire values; flow's figures),24,31496,30467,0.871,0.00,0.052,,0,,route_estimate.rst
flow5,2026-12-24,2bf6dd8,eco and sign-off slack electrical clocks (flow's final 0.665),24,31496,30467,0.907,0.00,0.058,37,0,,route_estimate.rst
clean-a,2026-12-24,c5cadc8,sign-off (clean build; stopped: the netlist reader refused a reset tree net named like its buffer),24,31496,30467,,,,,,,release_1_1.rst
clean-b,2026-12-24,4fe576c,sign-off (clean build; FAIL placement routing drc on the trunk covers; own EM check failed at 106.5% on a VSS rail),24,31496,30467,0.907,0.00,0.058,37,1,,release_1_1.rst
clean-c,2026-12-24,ab5d0dc,sign-off (clean build; stopped after electrical failed on a far tie net's slew),24,31496,30467,,,,36,,,release_1_1.rst
clean-d,2026-12-24,73618cc,sign-off (clean build; SIGNOFF PASS; own clock report and trunk checks failed),24,31496,30467,0.805,0.00,0.065,36,0,815458,release_1_1.rst
signoff-11,2026-12-24,a8c3ebd,sign-off (clean build; make signoff; reset report and self-test scripts mended in 9af04ed and rerun on the same build),24,31496,30467,0.955,0.00,0.053,36,0,816580,release_1_1.rst
est-1.000,2026-12-25,64108a4,route stage from the clean build's clock tree database; estimate against extraction,24,,,0.744,0.00,-0.072,64,0,,route_estimate.rst
est-route,2026-12-25,0baaa59,route stage with the route stage's layer scale 0.842; estimate against extraction,24,,,0.545,0.00,-0.253,42,0,,route_estimate.rst
spare-base,2026-12-25,64108a4,eco (flow at four threads; no sign-off; 577 route violations left),24,31393,30278,0.916,0.00,0.044,64,577,,spare_cells.rst
spare-1,2026-12-25,64108a4,eco (flow at four threads; the spare stage of e5b1c7e without its macro clearance; two slew misses),24,31393,30278,0.837,0.00,0.060,,0,,spare_cells.rst
spare-2,2026-12-25,e5b1c7e,eco (flow at four threads; no sign-off),24,31393,30278,0.391,0.00,0.053,14,0,,spare_cells.rst
xtalk-0,2026-12-25,64108a4,eco (make reset-tree and em-check at 4 threads; own EM check failed at 103.4% on a VDD rail),24,31393,30278,0.916,0.00,0.044,64,0,,reset_crosstalk.rst
xtalk-1,2026-12-25,5a6692d,eco (make reset-tree and em-check at 4 threads; own EM check failed at 100.4% on a VDD rail),24,31393,30278,0.847,0.00,0.050,25,0,,reset_crosstalk.rst
lib-1,2026-12-25,64108a4,eco (flow at eight threads on the platform's cell views; 577 violations left by the ECO's reroute),24,31393,30278,0.916,0.00,0.044,64,577,,cell_library.rst
lib-2,2026-12-25,5e5f9c5,eco (the ECO routes a round's nets in violation again),24,31393,30278,0.916,0.00,0.044,64,0,,cell_library.rst
grid-1,2026-12-25,93a1c8a,eco (first version of the tap joins with four clock buffer sites; 1166 cut violations at bridge ends; power ir and em-check only),24,31393,30278,,,,,1166,,tap_joins.rst
grid-2,2026-12-25,93a1c8a,eco (tap joins; eight clock buffer sites; power ir and em-check only),24,31393,30278,0.826,0.00,0.058,7,0,,tap_joins.rst
grid-3,2026-12-25,93a1c8a,eco (tap joins with twelve clock buffer sites; power ir and em-check only),24,31393,30278,0.873,0.00,,,0,,tap_joins.rst
int-1,2026-12-25,ea642e8,eco (joins and the route stage's scale; two tie slew misses through six ECO rounds),24,31393,30278,0.368,0.00,0.056,6,0,,cell_library.rst
int-2,2026-12-25,a396193,eco (record buffers' ties in their region; sign-off slack and electrical only),24,31393,30278,0.723,0.00,0.032,2,0,,cell_library.rst
int-3,2026-12-25,7373eb7,eco (with the spare cells),24,31393,30278,0.766,0.00,0.046,5,0,,tap_joins.rst
keep-1,2026-12-25,7373eb7,eco (10 um keepouts at every macro corner; not kept),24,31393,30278,0.822,0.00,0.024,5,0,,tap_joins.rst
int-4,2026-12-25,60b6220,sign-off (clean build of the merged flow; electrical failed: rst_n meets a synchronizer flop; stopped before drc),24,31393,30278,0.688,0.00,0.052,5,0,,cell_library.rst
offset-1,2026-12-25,7ae65af,eco (straps moved 7.66 um so the row B gap's corners fall between straps; not kept),24,31393,30278,0.351,0.00,0.027,2,0,,tap_joins.rst
int-5,2026-12-25,fb2e6f7,eco (each reset port's buffer kept; sign-off slack and electrical only),24,31393,30278,0.701,0.00,0.065,,0,,cell_library.rst
int-6,2026-12-25,3227816,sign-off (clean build; SIGNOFF PASS; 15 um between the join bars; own EM check failed on a rail stack's TopVia1 beside a tap at 105.4%),24,31393,30278,0.722,0.00,0.041,1,0,820902,tap_joins.rst
signoff-12,2026-12-25,8894a14,sign-off (clean build; make signoff; SIGNOFF PASS and every own check passed; release run SIGNOFF PASS),24,31393,30278,0.736,0.00,0.048,7,0,834635,release_1_2.rst
trial-13,2026-12-25,5435476,sign-off (port registers in their bands and decap cells; without --record; every check passed but record: setup 0.557 against the recorded 0.736; views read-back failed on ring_shift hold at slow by 0.030),24,31393,30278,0.557,0.00,0.043,3,0,830170,port_registers.rst
signoff-13,2026-12-25,404d51b,sign-off (clean build; make signoff; SIGNOFF PASS; every own check passed but one views read-back item; release run),24,31393,30278,0.638,0.00,0.046,2,0,831129,release_1_3.rst
signoff-14,2026-12-25,8f0442e,sign-off (clean build; scan-link repair cells of port registers kept in their band; make signoff; SIGNOFF PASS; every own check passed but one views read-back item; release run),24,31393,30278,0.597,0.00,0.055,5,0,830843,release_1_3.rst
trial-15,2026-12-25,765134c,flow (transition limits 0.64/0.40 ns; timed placement leaves the netlist alone; D-pin slew window; placed 0.356; six ECO rounds end with 24 pins over the limits),24,31441,30302,-0.253,-0.32,0.052,8,0,,transition_limits.rst
trial-16,2026-12-25,765134c,flow (clock limit 0.50 ns; port chains out of other regions; reset leaves and scan enable sizes kept; placed 0.226; scan_in[0] to the ADC register's scan input; 7 pins over),24,31441,30302,-0.272,-0.27,0.061,4,0,,transition_limits.rst
trial-17,2026-12-25,765134c,flow (port chains only into their own group's band; scan enable sizes by level; placed 0.333; ECO strings 34 buffers on a history macro's read data),24,31441,30302,-2.747,-2.75,0.051,6,0,,transition_limits.rst
trial-18,2026-12-25,c433a40,flow (scan enable nets above the leaves take repeaters; placed 0.339; no pin over a limit after two ECO rounds; views read-back with joint inputs on failed ring_shift by 0.039 then passed 2725 of 2725 with them off),24,31441,30302,0.761,0.00,0.034,11,0,,views_readback.rst
signoff-15,2026-12-25,a559c6b,sign-off (clean build; make signoff; SIGNOFF PASS; views read-back 2725 of 2725; the project's scan chain target failed on inverter pairs in the scan enable tree while the shift run passed),24,31441,30302,0.764,0.00,0.034,11,0,869437,release_1_4.rst
signoff-16,2026-12-25,db24270,sign-off (clean build; make signoff; SIGNOFF PASS and every own check passed; same layout as signoff-15; release run),24,31441,30302,0.764,0.00,0.034,11,0,869437,release_1_4.rst
trial-19,2026-12-25,969fc7c,spare-cell change (release 1.5's clipped flag on release 1.4's database; 36 spares in 8 groups; 106 nets routed again; DRC 0; antenna 0; frozen crossings slack electrical routing pass with --only),24,31432,30301,0.764,0.00,0.034,0,0,869437,spare_change_1_5.rst
signoff-17,2026-12-25,8605267,sign-off rehearsal of release 1.5 (clean build; base DEF sum equal to release 1.4's; SIGNOFF PASS; every own check passed but the mask comparison; stopped after 3 minutes),24,31432,30301,0.764,0.00,0.034,11,0,869437,release_1_5.rst
signoff-18,2026-12-25,08090d3,sign-off of release 1.5 (clean build; make signoff; base DEF sum equal to release 1.4's; SIGNOFF PASS; every own check passed; frozen: 0 cells added removed resized or moved; 107 nets rerouted),24,31432,30301,0.764,0.00,0.034,11,0,869437,release_1_5.rst
signoff-19,2026-12-25,08090d3,sign-off of release 1.4 from this tree (make signoff-1.4 on run signoff-18's build; signoff/brioude_cal_1_4.toml; SIGNOFF PASS 29 checks; every own check with RELEASE=1.4 passed; figures equal to signoff-16),24,31441,30302,0.764,0.00,0.034,11,0,869437,release_1_5.rst
trial-20,2026-12-26,78e0fc6,grade place (140 MHz constraints; release 1.5's floorplan; ideal clocks; 0.8 ns of macro latency applied after placement gives -0.147),24,31896,30816,-0.371,-159.97,,,,,release_1_6.rst
trial-21,2026-12-26,adf6a06,grade flow (row B gap 464 um; macros on a tree tapped from the register tree; global route after repair 98 gcells over the reserves by 142 tracks along lane 2's east edge; ECO rounds swing -0.13 to -2.25 ns),24,31896,30816,-0.668,-6.57,0.029,142,0,,release_1_6.rst
trial-22,2026-12-26,7a285f0,grade global route (row B and the estimator on the gcell grid; 10 um halos; 3 edges over after repair; 20 um halos give none),24,31896,30816,0.151,0.00,,3,,,release_1_6.rst
trial-23,2026-12-26,accd17c,grade flow (20 um halos; ring_clk region south-west; register trees trimmed; macro tree drawn from the clk pin's net; sign-off timing and frozen pass with --only; clock report with sign-off parasitics passes),24,31896,30816,0.357,0.00,0.050,1,0,,release_1_6.rst
signoff-20,2026-12-26,458547c,sign-off of the 140 MHz grade (clean build; make signoff; SIGNOFF OPEN 26 passed with bench coverage mutants and gatesim open on resets_core's testbench timing; own check-targets failed its bands with lane 2's SNL table 147.9 um from the core's west edge; clock report passed),24,31802,30803,0.228,0.00,0.049,1,0,865516,release_1_6.rst
signoff-21,2026-12-26,7f1dd82,sign-off of the 140 MHz grade (clean build; make signoff exit 2; SIGNOFF OPEN 26 passed with bench coverage mutants and gatesim open on resets_core's testbench timing; own clock report failed lane 3's SNL table at 0.957 ns against 1.12 +- 0.15; every other own check passed; route stage's incremental route 30 edges over by 32 tracks and none after its full route),24,31802,30803,0.214,0.00,0.039,0,0,858609,release_1_6.rst
signoff-22,2026-12-26,e54eb95,sign-off of the 140 MHz grade (clean build; make signoff exit 0; SIGNOFF OPEN 26 passed with bench coverage mutants and gatesim open on resets_core's testbench timing; every own check passed; clock report passed with every macro 1.031 to 1.205 ns after the ECO stage took lane 3's SNL table and the second history buffer one stage up the macro tree; placed and routed DEF equal to signoff-21's),24,31802,30803,0.248,0.00,0.038,0,0,858656,release_1_6.rst
signoff-23,2026-12-26,7f1dd82,sign-off of release 1.5 from this tree (make signoff-1.5 on run signoff-21's build; SIGNOFF PASS 30 checks; every own check passed; selftest 30 of 30; exit 0),24,31432,30301,0.764,0.00,0.034,11,0,869437,release_1_5.rst
trial-24,2026-12-26,4db1d3a,grade flow with ring_clk's trunk rule and 10 um quarter-line bars (power analysis rails 140.0% VDD and 147.1% VSS),24,31802,30803,0.242,0.00,0.050,,0,,rails_and_trunks.rst
trial-25,2026-12-26,91f3452,grade flow with 30 um quarter-line bars (rails 99.8% VDD and 91.6% VSS),24,31802,30803,0.261,0.00,0.051,1,0,,rails_and_trunks.rst
trial-26,2026-12-26,91f3452,grade tree and route stages with the macro tree's root and insertion buffers padded (setup missed after the ECO; not kept),24,31802,30803,-0.260,-0.26,0.051,,0,,rails_and_trunks.rst
signoff-24,2026-12-26,91f3452,sign-off of the 140 MHz grade (clean build; make signoff exit 2; SIGNOFF PASS 30 checks; own clock report failed ring_clk's mean insertion 1.025 ns against 0.966 at the slow corner; every other own check passed),24,31802,30803,0.262,0.00,0.051,1,0,854292,rails_and_trunks.rst
signoff-25,2026-12-26,91f3452,sign-off of release 1.5 with ring_clk's trunk (make signoff-1.5 on signoff-24's build; SIGNOFF PASS 30 checks; 108 nets routed again; own mask comparison failed on the DEF's SPECIALNETS as a whole; every other own check passed),24,31432,30301,0.764,0.00,0.034,11,0,869437,rails_and_trunks.rst
trial-27,2026-12-26,cb0c7ca,grade ECO stage with insertion rounds on signoff-24's routed layout (ring_clk within 0.025 ns; rails 94.8% VDD),24,31802,30803,0.288,0.00,0.061,,0,,rails_and_trunks.rst
signoff-26,2026-12-26,cb0c7ca,sign-off of the 140 MHz grade (clean build; make signoff exit 0; SIGNOFF PASS 30 checks; every own check passed; self-test 32 of 32; rails 94.8% VDD and 91.6% VSS),24,31802,30803,0.289,0.00,0.061,1,0,854276,rails_and_trunks.rst
