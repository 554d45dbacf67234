run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-24-trial-placement,7beb601,3_3_place_gp,-1.56,-167.06,,0,,667514,movable area; C13-C14 tap update short; fixed in 572ab16
2026-12-24-placement-scan,7a4a2c4,3_3_place_gp,-0.06,-0.06,,,,682182,slow corner ideal clocks; scan chains stitched; C11 slack 4.65 ns
2026-12-24-clock-tree,7a4a2c4,4_cts,-0.89,-23.48,-0.28,,,763661,first tree: traceback SRAM clocks on the step gate output; mean insertion 4.46 ns; skew 2.46 ns
2026-12-24-clock-tree,7a4a2c4,4_cts,0.11,0.00,0.07,,,760464,SRAM clocks on leaves; buffer distance 150 um; 941 hold buffers; skew 0.80 ns slow
2026-12-24-detailed-route,7a4a2c4,5_2_route,0.044,0.00,0.101,0,1478,787482,global-route figures; detailed routing stopped after 10 iterations over the traceback banks
2026-12-24-detailed-route,7a4a2c4,6_final,-0.40,-3.67,-0.06,0,0,787509,TopMetal1 tracks 3.28 um and SRAMs kept free of Metal4/5; flow extraction; 0 antenna violations
2026-12-24-signoff,7a4a2c4,signoff,-1.016,-28.57,-0.084,0,0,787509,whole run: SIGNOFF FAIL; drc lvs ir routing antenna pass; slack clocks electrical gatesim missed
2026-12-24-post-route-repair,7a4a2c4+,6_final,-3.364,-34.85,,0,,,scratch run; repair after detailed routing then full reroute; nets round the traceback banks longer; hook removed
2026-12-24-floorplan-strips,b4b9fcd,5_1_grt,0.03,0.00,0.10,0,,,v3: coefficient banks facing the FIFOs; traceback corners and a middle pair; TopMetal1 not derated; detailed routing left 115 violations and was stopped
2026-12-24-floorplan-strips,b4b9fcd,3_3_place_gp,-1.21,-59.00,,,,,v4: face-to-face traceback pairs in the east corners; ACS missed; dropped
2026-12-24-floorplan-strips,b4b9fcd,3_3_place_gp,-1.25,-60.78,,,,,v5: back-to-back pairs with the coefficient banks beside the FIFOs; ACS missed; dropped
2026-12-24-floorplan-strips,b4b9fcd+,signoff,-1.238,-7.48,0.005,0,0,,v7: middle pair 100 um off the east edge; platform wire model; sign-off slack and clocks only
2026-12-24-make-signoff,b4b9fcd,signoff,-0.724,-4.26,-0.072,0,0,788776,make signoff run 1: SIGNOFF FAIL on setup hold slew load and clock slew; own checks pass
2026-12-24-make-signoff,9d47e40,signoff,0.165,0.00,0.053,0,0,792713,make signoff run 2: SIGNOFF FAIL on one SRAM input slew and one clock pin slew; APB decode density 0.363 over its budget
2026-12-24-make-signoff,2a2f04b,signoff,0.224,0.00,0.040,0,0,790458,make signoff run 3: SIGNOFF FAIL on one SRAM input slew (0.604 against 0.595); clock-pin slew 92.6 ps; APB decode density 0.363 over its budget
2026-12-24-make-signoff,3846c1c,signoff,0.049,0.00,0.009,0,0,797783,make signoff run 4: every check passes (the clone's old pending rows aside); recorded run SIGNOFF PASS; own checks pass
2026-12-24-make-signoff,6a121ff,signoff,0.049,0.00,0.009,0,0,797783,make signoff run 5: recorded SIGNOFF PASS from a clean checkout with the lock judged; layout identical to run 4; own checks pass
2026-12-24-eco-routing,1d9045b,eco-trial,0.049,0.00,0.009,0,0,797792,one buffer placed and routed with every other net held; frozen DRC LVS antenna slack pass
2026-12-24-eco-routing,3df5a40,eco-route,,,,,58,,ECO patch of 224 cells placed; detailed router stalled at 58 Metal2 violations at new pins; not routed
2026-12-24-eco-routing,7e668ce,eco-route,,,,,20,,ECO patch with clock wire sites blocked and blocking nets released; router left 20 Metal2 violations; not routed
2026-12-24-make-signoff,2c7437b,signoff,0.049,0.00,0.009,0,0,797783,make signoff run 6 base part: recorded SIGNOFF PASS with the lock judged; figures equal to run 5; own checks pass; release run SIGNOFF PASS (31 checks) at 7d607b2
2026-12-24-eco-routing,f7ac2e0,eco,,,,,72,,make eco in run 6 clone: routed; sign-off stopped during DRC after routing and LVS failed on 68 Metal2 spacing faults and 4 Metal3 shorts at held nets' patches
2026-12-24-eco-routing,d0d1f33,eco-signoff,0.041,0.00,0.010,0,0,801909,make eco and ECO steps in run 6 clone: recorded SIGNOFF PASS 31 checks; 274 cells added 608 nets rerouted; scan shift idle power frozen and fill checks pass
2026-12-24-make-signoff,7d607b2,release,0.041,0.00,0.010,0,0,801909,release runs in the run 6 clone: base SIGNOFF PASS 31 checks and ECO SIGNOFF PASS 32 checks with --release
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cA on the 1.0 placement, hooks of 94bae28: tree 25.870 mW (tree stage estimate); slow insertion 3.731 ns mean 0.569 ns skew; 957 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cB on the 1.0 placement, hooks of 94bae28: tree 17.069 mW (tree stage estimate); slow insertion 3.804 ns mean 0.783 ns skew; 970 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cC on the 1.0 placement, hooks of 94bae28: tree 23.693 mW (tree stage estimate); slow insertion 3.296 ns mean 0.645 ns skew; 985 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cD on the 1.0 placement, hooks of 94bae28: tree 25.195 mW (tree stage estimate); slow insertion 3.728 ns mean 0.598 ns skew; 1006 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cE on the 1.0 placement, hooks of 94bae28: tree 23.582 mW (tree stage estimate); slow insertion 4.018 ns mean 0.652 ns skew; 1012 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cF on the 1.0 placement, hooks of 94bae28: tree 23.007 mW (tree stage estimate); slow insertion 4.830 ns mean 0.923 ns skew; 1219 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cG on the 1.0 placement, hooks of 94bae28: tree 22.139 mW (tree stage estimate); slow insertion 4.032 ns mean 0.878 ns skew; 1063 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cH on the 1.0 placement, hooks of 94bae28: tree 16.699 mW (tree stage estimate); slow insertion 4.259 ns mean 1.023 ns skew; 1080 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial cI on the 1.0 placement, hooks of d91a8c2 without the delay-chain trim: tree 17.714 mW (tree stage estimate); slow insertion 4.078 ns mean 1.331 ns skew; 1087 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial sE on the 1.0 placement, hooks of 94bae28 with the gate split: tree 23.097 mW (tree stage estimate); slow insertion 3.543 ns mean 0.730 ns skew; 1009 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial sF on the 1.0 placement, hooks of 94bae28 with the gate split: tree 22.271 mW (tree stage estimate); slow insertion 3.915 ns mean 0.914 ns skew; 1174 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial sH on the 1.0 placement, hooks of d91a8c2 without the delay-chain trim: tree 17.445 mW (tree stage estimate); slow insertion 3.087 ns mean 1.124 ns skew; 1081 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial tE on the 1.0 placement, hooks of d91a8c2 without the delay-chain trim: tree 23.070 mW (tree stage estimate); slow insertion 2.798 ns mean 0.733 ns skew; 838 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial tH on the 1.0 placement, hooks of d91a8c2 without the delay-chain trim: tree 17.375 mW (tree stage estimate); slow insertion 2.835 ns mean 1.008 ns skew; 898 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial tI on the 1.0 placement, hooks of d91a8c2 without the delay-chain trim: tree 17.825 mW (tree stage estimate); slow insertion 3.031 ns mean 1.086 ns skew; 949 hold cells
2026-12-25-clock-tree-power,94bae28,4_cts,,,,,,,trial tJ on the 1.0 placement, hooks of d91a8c2 without the delay-chain trim: tree 15.481 mW (tree stage estimate); slow insertion 3.252 ns mean 1.021 ns skew; 962 hold cells
2026-12-25-clock-tree-power,d91a8c2,4_cts,,,,,,,trial tK on the 1.0 placement, hooks of d91a8c2: tree 17.117 mW (tree stage estimate); slow insertion 2.711 ns mean 0.759 ns skew; 843 hold cells
2026-12-25-clock-tree-power,d91a8c2,4_cts,,,,,,,trial tL on the 1.0 placement, hooks of d91a8c2: tree 15.428 mW (tree stage estimate); slow insertion 3.171 ns mean 0.799 ns skew; 946 hold cells
2026-12-25-make-signoff,d91a8c2,signoff,0.193,0.00,0.013,0,0,757600,make signoff run 7 base: SIGNOFF FAIL on clocks (6 register clock pins 174.6 ps at typical) and the stale power_mw row; power 91.9 mW (tree 14.8 mW); ECO built and its sign-off failed the same slew
2026-12-25-make-signoff,a53328b,signoff,-0.480,-0.52,,0,,,make signoff run 8 base: setup -0.480 ns at slow on the traceback select after the stitch by gated group moved placement; clock pins 107.2 ps typical; power 92.4 mW; stopped during the ECO
2026-12-25-make-signoff,7e365ff,signoff,-0.290,-0.32,0.021,0,0,761369,make signoff run 10 base: SIGNOFF FAIL on setup (traceback select -0.290 ns at slow) and port skew (0.516 ns); clock pins 141.0 ps typical 200.1 ps slow; power 92.8 mW (tree 15.4 mW)
2026-12-25-make-signoff,dd79397,5_1_grt,,,,,,,trial A on run 10's build: repair at global route with 0.3 ns setup margin; stopped during global routing
2026-12-25-make-signoff,991ee12,signoff,-0.098,-0.15,0.023,0,,,trial B on run 7's build: run 7's tree with clock buffers split at SRAMs; sign-off slack clocks power electrical only: clocks pass (110.3 ps typical); setup -0.098 ns traceback select; one pin 310 fF; power 92.1 mW
2026-12-25-make-signoff,a0aac83,5_2_route,-0.10,-0.15,0.02,,0,,trial C: rebuild of the trial B flow from an empty build folder; its extraction at sign-off's slow capacitance gave trial B's -0.10 ns and 310 fF; routed repair tried on a copy of its routes: one round +0.004 ns once routed again, two rounds +0.07 ns
2026-12-25-make-signoff,7a4c5a0,signoff,0.177,0.00,0.046,0,,754985,rebuild of 7a4c5a0 in the main work folder: routed repair rounds 15/1/0 clock buffers; signoff slack clocks power electrical only: PASS; power 92.0 mW (tree 15.04 mW); own clock slew passes
2026-12-25-make-signoff,7a4c5a0,signoff,0.177,0.00,0.046,0,0,754985,make signoff run 11 base: SIGNOFF PASS (30 checks); power 92.0 mW; port skew 0.386 ns; clock pins 97.6 ps typ 134.0 ps slow; idle 5.02%; ECO routing left 3 violations against held clock leaves; stopped during the ECO
2026-12-25-make-signoff,00dac64,eco,0.136,0.00,0.047,0,0,759007,ECO stage alone at 00dac64 on a copy of run 11's base: patch routing passes 12/14/3/1/1/0 violations with one datapath clock leaf released; sign-off of the ECO passed every check but the record (compared with release 1.0's row)
2026-12-25-make-signoff,00dac64,signoff,0.177,0.00,0.046,0,0,754985,make signoff run 12 (release 1.1) base: SIGNOFF PASS (30 checks); base equal to run 11 to the byte; power 92.0 mW; every own step passed
2026-12-25-make-signoff,00dac64,signoff,0.136,0.00,0.047,0,0,759007,make signoff run 12 (release 1.1) ECO: SIGNOFF PASS (31 checks); 266 cells added and 8 antenna diodes; power 92.3 mW; every own step passed; 2 h 06 min for the whole run
2026-12-25-clock-skew,2524989,4_cts,,,,,,721159,tree rules after release 1.1 on its 3_place.odb: root gates copied per SRAM side; slow clk skew 0.339 ns (0.872 in 1.1) mean 2.811 ns; worst tree-cell input 147 ps placement estimate (469); 778 hold buffers (981); tree 17.80 mW (17.42)
2026-12-25-clock-skew,2524989,5_1_grt,-0.01,-0.01,0.10,0,,749217,global route of the tree above: slow clk skew 0.606 ns (1.057 in 1.1) on the global routes; worst tree-cell input 125 ps (463); 928 hold buffers (1339); setup and hold after the second repair
2026-12-25-spare-cells,d0b8e90,signoff,0.117,0.00,0.023,0,1,761750,base run B2 (spare pool and new clock tree): sign-off 29 passed; drc failed on one NW.b1 marker (fillers beside the converged bank; fixed in e4cc4db); record failed (new figures); power 92.9 mW; clk skew 0.347 ns; every tree pin within 150 ps
2026-12-25-spare-cells,0705720,signoff,0.117,0.00,0.024,0,1,,metal-only ECO on base run B2: sign-off 30 passed ([frozen] base_layers and clock_tree unchanged; equiv passed); drc failed on the base's NW.b1 marker; record failed (no row); 276 spares used; own frozen check passed and failed on both planted faults; C11 slack 1.885 ns
2026-12-25-spare-cells,88847bb,signoff,0.123,0.00,0.069,0,0,761780,base run B3 (B2's placement and tree; fillers keep the SRAM keep-outs; routed repair left net25626 after RSZ-0074): sign-off 30 passed; record failed (new figures); power 92.9 mW; clk skew 0.347 ns; every tree pin within 150 ps
2026-12-25-spare-cells,88847bb,signoff,0.123,0.00,0.069,0,0,,metal-only ECO on base run B3: sign-off 31 passed; record failed (no row yet); cells added removed resized moved 0; 666 nets rerouted; 276 spares used; power 92.9 mW; own frozen check passed and failed on both planted faults; C11 slack 1.885 ns
2026-12-26-make-signoff,16cd032,signoff,0.123,0.00,0.069,0,0,761769,make signoff run 13: base and metal-only ECO both SIGNOFF PASS; failed on the base's idle power (OpenSTA's VCD reader stopped on a real variable whose identifier starts with '#'; fixed in 6f4a2d2)
2026-12-26-make-signoff,6f4a2d2,signoff,0.123,0.00,0.069,0,0,761769,make signoff run 14 (release 1.2) base: SIGNOFF PASS 30 checks; power 92.86 mW; clk skew 0.351 ns; port skew 0.180 ns; every tree pin within 150 ps (135.9 ps at slow); idle 5.99%; every step passed
2026-12-26-make-signoff,6f4a2d2,signoff,0.123,0.00,0.068,0,0,761769,make signoff run 14 (release 1.2) metal-only ECO: SIGNOFF PASS 31 checks; 276 spares used; cells added removed resized moved 0; 666 nets rerouted; power 92.92 mW; C11 slack 1.885 ns; own frozen check passed and failed on both faults
2026-12-26-make-signoff-1.3,aa9de9d,5_route,,,,,,,make signoff run 15: stopped in the routed repair's first round on a hold delay cell (the only size of its kind) that drove an SRAM data pin at 0.64 ns against 0.60; mended in 8c67333 and bb4e097
2026-12-26-make-signoff-1.3,8c67333,5_route,,,,,,,make signoff run 16: stopped by hand in its routing since design repair had left that pin at 0.64 ns in a development round on run 15's database
2026-12-26-make-signoff-1.3,bb4e097,signoff,0.087,0.00,0.061,0,0,757414,make signoff run 17 base: SIGNOFF PASS 30 checks; the ECO's spare assignment stopped with the APB group 4 mux2_1 short once the spares under clock wiring were left out; mended in 8273104 and 4455cb4
2026-12-26-make-signoff-1.3,8273104,1_synth,,,,,,,make signoff run 18: stopped by hand in synthesis for the assigner's fanout fix (4455cb4)
2026-12-26-make-signoff-1.3,4455cb4,signoff,0.087,0.00,0.061,0,0,757414,make signoff run 19 (release 1.3) base: SIGNOFF PASS 30 checks; power 91.96 mW; clk skew 0.418 ns; port skew 0.179 ns; every tree pin within 150 ps (137.8 ps at slow); idle 5.67%; reset crossings passed; base steps all passed; same layout and figures as run 17
2026-12-26-make-signoff-1.3,4455cb4,signoff,0.089,0.00,0.064,0,0,757414,make signoff run 19 (release 1.3) metal-only ECO: SIGNOFF PASS 31 checks; 309 spares used (4 mux2_1 from general groups); cells added removed resized moved 0; 799 nets rerouted; power 92.01 mW; C11 slack 2.512 ns; own frozen check passed and failed on both faults; make signoff every step passed
2026-12-26-make-signoff-1.4,fd0bc1d,signoff,0.087,0.00,0.061,0,0,757414,make signoff run 20 (release 1.4: documents only) base: SIGNOFF PASS 30 checks; final odb def and netlist the same files as run 19's; every sign-off figure equal to run 19's
2026-12-26-make-signoff-1.4,fd0bc1d,signoff,0.089,0.00,0.064,0,0,757414,make signoff run 20 (release 1.4) metal-only ECO: SIGNOFF PASS 31 checks; same files and figures as run 19's; make signoff every step passed; release runs at fd0bc1d passed (base 31; ECO 32)
2026-12-26-make-signoff-1.5,73168a6,signoff,0.087,0.00,0.061,0,0,757414,make signoff run 21 (release 1.5: interface note only) base: SIGNOFF PASS 30 checks; final odb def netlist and sdc the same files as run 20's; every sign-off figure equal to run 20's
2026-12-26-make-signoff-1.5,73168a6,signoff,0.089,0.00,0.064,0,0,757414,make signoff run 21 (release 1.5) metal-only ECO: SIGNOFF PASS 31 checks; same files and figures as run 20's; make signoff every step passed; release runs at 73168a6 passed (base 31; ECO 32)
