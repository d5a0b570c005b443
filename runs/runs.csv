level,run,record,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow (tracks),DRC count,cell area (um2),note
cmb_bank,depth 6 placement,Partition placement at a queue depth of six,placement,+49.5,0,,,,3299,queue depth 6; 13655 cells with the 4 SRAMs and 6164 flops after synthesis; slacks before sign-off are the flow's own estimates
cmb_bank,first clock tree,Clock tree and hold repair of the partition,clock tree,+20.3,0,+6.9,,,3665,hold repair stopped at its cap of 3491 buffers
cmb_bank,delay cells freed in synthesis too,Clock tree and hold repair of the partition,global route,+30.1,0,,4,,3731,synthesis used 14 delay cells; 3581 plus 1500 hold buffers
cmb_bank,chains in location order,Clock tree and hold repair of the partition,detailed route,+25.2,0,,1,0,3718,5081 hold buffers in all
cmb_bank,chains in leaf order,Sign-off of the routed partition,sign-off,+62.4,0,+8.7,2,0,3542,2040 hold buffers; routed netlist not equal to the RTL (scan_out path moved)
cmb_bank,scan_out paths kept,Sign-off of the routed partition,sign-off,+50.4,0,+9.4,6,0,3564,2323 hold buffers; SRAM clocks tapped two levels below the port
cmb_top,before,Top spine cut and congestion,global route,+27.8,0,,159,,,"stand-in partition, 40 um spine, regions none"
cmb_top,hier,Top spine cut and congestion,global route,-131.6,-651.0,,8508,,4327,"stand-in partition, 40 um spine, regions none"
cmb_top,regions at row channels,Top spine cut and congestion,global route,-138.2,-3522.2,,26829,,4513,"stand-in partition, 40 um spine, regions 29 um"
cmb_top,regions at inner ends,Top spine cut and congestion,global route,-339.4,-10941.6,,30466,,4430,"stand-in partition, 40 um spine, regions 29 um"
cmb_top,inner ends density 0.30,Top spine cut and congestion,global route,-276.5,-13344.1,,36468,,4520,"stand-in partition, 40 um spine, regions 48 um"
cmb_top,trial 56,Top spine cut and congestion,global route,+13.2,0,,62,,4447,"stand-in partition, 56 um spine, regions 21 um"
cmb_top,scan 56,Top spine cut and congestion,global route,-35.4,-144.1,,709,,5108,"stand-in partition, 56 um spine, regions 24 um"
cmb_top,views 40,Top spine cut and congestion,global route,-219.1,-26341.4,,51387,,5374,"views partition, 40 um spine, regions 24 um"
cmb_top,views 56,Top spine cut and congestion,global route,-22.6,-361.0,,256,,5433,"views partition, 56 um spine, regions 24 um"
cmb_top,tree without gate copies,"Top clock tree, routing and repair",clock tree,-77.3,-893.5,+10.0,,,,"views partition, 56 um spine, regions 24 um"
cmb_top,tree with gate copies,"Top clock tree, routing and repair",clock tree,-6.8,-6.8,+10.1,,,,"views partition, 56 um spine, regions 24 um"
cmb_top,repaired global route,"Top clock tree, routing and repair",global route,-47.9,-265.6,+10.7,124,,,"views partition, 56 um spine, regions 24 um"
cmb_top,routed and repaired,"Top clock tree, routing and repair",detailed route,-21.2,-32.2,+10.0,0,0,6975,"views partition, 56 um spine, regions 24 um"
cmb_top,final tree,"Top clock tree, routing and repair",clock tree,+13.5,0,+10.3,,,,"views partition, 56 um spine, regions 24 um"
cmb_top,final global route,"Top clock tree, routing and repair",global route,+0.3,0,+10.6,348,,,"views partition, 56 um spine, regions 24 um"
cmb_top,final routed,"Top clock tree, routing and repair",detailed route,+16.2,0,+10.1,0,0,6941,"views partition, 56 um spine, regions 24 um"
cmb_top,rebuilt with the closed register port,Sign-off and flat timing of the top,detailed route,+21.5,0,+10.3,,,,flow's figures after the last repair; scan_out nets renamed after stitching
cmb_top,sign-off,Sign-off and flat timing of the top,sign-off,+20.9,0,+7.3,,drc failed (4 rules in the grid),6955,"ir 5.66% VDD with one feed point a bump, 3.44% VDD and 3.90% VSS with 16 um pads"
both,flat timing,Sign-off and flat timing of the top,sign-off,-0.8,-0.8,-6.8,,,,"2,159 of 5,904 partition pins over their budget at the slow corner"
cmb_bank,sign-off with 550 ps payload budgets,"Top grid, bumps and partition budgets",sign-off,+34.7,0,+9.2,,0,3553,"SIGNOFF PASS; payload and injection inputs at 550 ps, others 400 ps, shift 5 ns"
cmb_bank,sign-off with registered weights and clear,"Top grid, bumps and partition budgets",sign-off,+36.0,0,+9.4,,0,3654,"SIGNOFF PASS, recorded; settings at 550 ps, other inputs 450 ps"
cmb_top,run A: budget views and new grid,"Top grid, bumps and partition budgets",detailed route,-33.3,-75.4,+11.5,,1,7043,"one short between host 1 pins; fetch_rsp_ready to the output buffer's entry gates"
cmb_top,run B: output buffer enables,"Top grid, bumps and partition budgets",detailed route,-23.2,-1103.7,+25.0,,0,7364,"-37.7 ps by the partition's own views, fetch port count and head registers"
cmb_top,run C: next state ahead of rsp_ready,"Top grid, bumps and partition budgets",global route,-130.2,-12170.8,+22.0,,,,"stopped; budget paths to far partitions with hold floors in the budget view"
cmb_top,run D: registered settings and 450/550 ps budgets,"Top grid, bumps and partition budgets",detailed route,+22.3,0,+25.1,,0,7787,"static drop 3.33% on VDD with the 50 um lattice of bumps"
cmb_top,run E: push-qualified enables in the half stages,"Top grid, bumps and partition budgets",detailed route,+21.8,0,+25.1,,0,7892,flow's figures after the last repair
cmb_top,sign-off of run E,"Top grid, bumps and partition budgets",sign-off,+14.9,0,+22.2,,0,7546,"SIGNOFF PASS, recorded; static drop 1.35% VDD and 1.18% VSS; 185 mW"
both,flat timing of run E,"Top grid, bumps and partition budgets",sign-off,-73.2,-228.5,-8.7,,,,"every partition pin within its budget; misses on the top's port paths against the flat mean reference"
cmb_top,run F: partitions balanced by their mean arrival,"Top grid, bumps and partition budgets",detailed route,+21.7,0,+25.1,,0,7832,"flat with the flow's parasitics: setup +3.5 ps, hold +10.3 ps"
cmb_top,sign-off of run F,"Top grid, bumps and partition budgets",sign-off,+23.6,0,+22.3,,0,7486,"SIGNOFF PASS, recorded; static drop 1.35% VDD and 1.18% VSS; 185 mW"
both,flat timing of run F,"Top grid, bumps and partition budgets",sign-off,-0.5,-0.6,+10.3,,,,"every partition pin within its budget in both modes; two fetch port endpoints miss setup"
cmb_top,run G: 40 ps setup margin after routing,"Top grid, bumps and partition budgets",detailed route,+41.9,0,+25.1,,0,7886,repeated from run F's global route
cmb_top,sign-off of run G,"Top grid, bumps and partition budgets",sign-off,+27.2,0,+24.0,,0,7540,"SIGNOFF PASS, recorded; static drop 1.35% VDD and 1.18% VSS; 185 mW"
both,flat timing of run G,"Top grid, bumps and partition budgets",sign-off,+11.2,0,+10.3,,,,"every partition pin within its budget in both modes; shift setup +653.7 ps"
cmb_bank,2:1 partition,"Outline at 2:1, spare cells and the ECO stage",ECO,+42.2,0,+10.3,1,0,,"100.28 x 118.53 um, 56.0% of the placeable area; 37 spare clusters; the ECO changed nothing"
cmb_bank,sign-off of the 2:1 partition,"Outline at 2:1, spare cells and the ECO stage",sign-off,+45.7,0,+8.4,,0,3646,"SIGNOFF PASS, 29 checks; drop 0.37%; 22.3 mW"
cmb_top,run H: 2:1 outline,"Outline at 2:1, spare cells and the ECO stage",ECO,-46.5,-503.0,+13.5,1131,0,,"host 1 stage gate clones, fetch output buffer and window registers; tree stage -77.2 ps"
cmb_top,run I: area setting as a make variable,"Outline at 2:1, spare cells and the ECO stage",ECO,-64.2,-758.9,,,,,"stopped; the setting was not read and every figure equalled run H's"
cmb_top,run J: repair spends area on slack,"Outline at 2:1, spare cells and the ECO stage",ECO,+27.0,0,+25.1,650,0,,"tree stage +24.1 ps, global route +2.4 ps; ECO added 1780 cells, resized 172, rerouted 7265 nets"
cmb_top,sign-off of run J,"Outline at 2:1, spare cells and the ECO stage",sign-off,+9.4,0,+24.1,,0,7757,"every check passed but the record; drop 1.51%; 185.7 mW"
both,flat timing of run J,"Outline at 2:1, spare cells and the ECO stage",sign-off,-5.3,-11.5,+10.1,,,,"three top input paths miss setup against the flat mean reference; every partition pin within its budget"
cmb_top,run K: ECO keeps every round that gains,"Outline at 2:1, spare cells and the ECO stage",ECO,+27.2,0,+25.1,,0,,0.2 ps better than run J's ECO
cmb_top,run L: partition mean measured with the clock driver,"Outline at 2:1, spare cells and the ECO stage",detailed route,-36.9,-493.0,-11.5,,,,"stopped; the tree kept the top's registers later and setup fell to -40 ps after the tree"
cmb_top,run M: core inputs 40 ps tighter in layout,"Outline at 2:1, spare cells and the ECO stage",ECO,-7.8,-18.6,+25.0,,0,,"figures with the 40 ps input margin; tree stage +14.3 ps; ECO added 499 cells, resized 87, rerouted 4779 nets; sign-off slack passed"
both,flat timing of run M,"Outline at 2:1, spare cells and the ECO stage",sign-off,+0.5,0,+10.1,,,,"every partition pin within its budget in both modes; shift setup +713.9 ps"
cmb_bank,run N: clean make signoff,"Outline at 2:1, spare cells and the ECO stage",sign-off,+45.7,0,+8.4,1,0,3646,"SIGNOFF PASS, recorded, commit d358e89; the ECO changed nothing; release run SIGNOFF PASS"
cmb_top,run N: clean make signoff,"Outline at 2:1, spare cells and the ECO stage",sign-off,+29.9,0,+20.1,650,0,7687,"SIGNOFF PASS, recorded, commit d358e89; drop 1.29% VDD and 1.51% VSS; 185.6 mW; ECO added 499 cells, resized 87, rerouted 4779 nets"
both,flat timing of run N,"Outline at 2:1, spare cells and the ECO stage",sign-off,+0.5,0,+10.1,,,,"every partition pin within its budget in both modes; shift setup +713.9 ps; every own check passed"
cmb_bank,run O: release 1.0,Release 1.0,sign-off,+45.7,0,+8.4,1,0,3646,"SIGNOFF PASS and release run SIGNOFF PASS, commit 1a08124; layout equal to run N's"
cmb_top,run O: release 1.0,Release 1.0,sign-off,+29.9,0,+20.1,650,0,7687,"SIGNOFF PASS and release run SIGNOFF PASS, commit 1a08124; layout equal to run N's; hand-off on sign-off's parasitics, func setup +24.7 ps"
both,flat timing of run O,Release 1.0,sign-off,+0.5,0,+10.1,,,,"every partition pin within its budget in both modes; shift setup +713.9 ps; every own check passed"
cmb_bank,Q,Release 1.1,ECO route,,,,,0,,"3 spares rewired, 8 nets rerouted, 35.8 um added; not signed off"
cmb_top,P,Release 1.1,sign-off,+29.9,0,+20.1,,0,7686.7,"release 1.0 rebuilt on a new machine from e3b245f; SIGNOFF PASS at both levels"
cmb_top,R,Release 1.1,ECO route,-541.7,,,,0,,"top change on 81 spare gates, worst path through the new logic in the extracted ECO session; NOR of the 1.0 start terms; 70-gate and 124-gate variants -43.2 ps (no wires) and -2146.7 ps"
cmb_bank,S,Release 1.1,sign-off,+48.0,0,+8.4,,0,3646.5,"ECO configuration SIGNOFF PASS, 30 checks; 3 spares rewired, no cell added, moved or resized"
cmb_top,S,Release 1.1,sign-off,+29.1,0,+20.3,,0,7698.4,"ECO configuration SIGNOFF PASS, 30 checks; 124 new cells, none removed, moved or resized; own checks and hand-off passed on 1.1; working build, not the release run"
both,T,Release 1.1,sign-off,+29.1,0,+20.3,,0,7698.4,"release run from a clean clone of 85cfa4a: SIGNOFF PASS at both ECO configurations and with --release (30 and 31 checks); partition +48.0 ps, +8.4 ps; every own check and the hand-off passed; layout equal to run S"
both,U,Release 1.1 timing,hand-off check,+29.1,0,+20.3,,,,"no level rebuilt; the hand-off constraints timed in sign-off's timer read the top's func setup at +29.14 ps where the layout tool's timer read -4.80 ps; the flat +11.4 ps against +0.5 ps is a change of reference register (10.7 ps more reconvergence credit)"
cmb_bank_1200mhz,G1,1.2 GHz grade,sign-off,+35.8,0,+12.0,,0,3714.5,"833 ps, SLVT in synthesis (869 of 13779 cells), RVT clock tree; every check passed but the record, which had no row"
cmb_top_1200mhz,G1,1.2 GHz grade,sign-off timing,-123.9,,,,,,"the tree stage read release 1.0's constraints, so repair after the tree ran at 1000 ps; flow said +31.1 ps"
cmb_top_1200mhz,G2,1.2 GHz grade,ECO route,-111.2,-17334,+1.6,,,,"grade constraints after the tree; fetch ready path, fetch port register, window offsets and fetch_rsp_rdata miss"
cmb_bank_1200mhz,G3,1.2 GHz grade,sign-off,+37.8,0,+12.4,,0,3653.9,"SLVT clock tree (mean insertion 292 to 213 ps); SIGNOFF PASS, recorded; IR 0.508%; 2175 of 19465 cells SLVT"
cmb_top_1200mhz,G3,1.2 GHz grade,ECO route,-79.0,-7277,-5.6,,,,"SLVT clock trees; flat timing on the flow's extraction -43.3 ps"
cmb_top_1200mhz,G4,1.2 GHz grade,ECO route,-82.6,-6029,-4.3,,,,"top synthesized at 773 ps; flat -56.5 ps, worse than G3; setting taken out"
cmb_top_1200mhz,G5,1.2 GHz grade,ECO route,-9.9,-159,+9.6,,,,"high effort in the top's layout, input margin 10 ps; flat -1.4 ps; sign-off timing -1.7 ps on three ends; top SLVT 27.1%"
cmb_top_1200mhz,G6,1.2 GHz grade,sign-off timing,-3.3,-13,,,,,"narrow-miss option in the ECO; flow -9.7 ps, flat -0.9 ps; taken out"
cmb_top_1200mhz,G7,1.2 GHz grade,sign-off timing,met,0,met,,,,"one SLVT buffer of skew on the fetch head's clock; flow +11.3 ps, flat +13.9 ps; top SLVT 30.9%, over 28%"
cmb_top_1200mhz,G8,1.2 GHz grade,ECO route,+11.2,0,+14.2,,,,"SLVT recovery after the ECO (floor 150 ps): top 27.6% SLVT"
cmb_bank_1200mhz,G9,1.2 GHz grade,sign-off,+36.6,0,+12.0,,0,3628.4,"outputs at 560 ps outside; SIGNOFF PASS, recorded; IR 0.44%; mean insertion 209.9 ps"
cmb_top_1200mhz,G9,1.2 GHz grade,ECO route,-22.7,-1029,+10.7,,,,"on the G9 partition; fetch output buffer pointers and count miss; top 25.0% SLVT"
cmb_top_1200mhz,G10,1.2 GHz grade,sign-off timing,met,0,met,,,,"skew on all 149 registers of fetch_rsp_ready; flow -1.9 ps with the 10 ps input margin; flat -7.6 ps on fetch_rsp_rdata[116]; top 25.1% SLVT"
both,G10,1.2 GHz grade,sign-off,+3.0,0,+7.7,,0,8072.5,"SIGNOFF PASS cmb_bank_1200mhz (G9 partition) and cmb_top_1200mhz, recorded; own checks pass but flat timing: func setup -12.7 ps (fetch_rsp_rdata[116]), shift hold budgets 4 pins, worst -6.7 ps; IR 0.44% and 1.81%; 223.1 mW"
cmb_top_1200mhz,G12,1.2 GHz grade,ECO route,+8.8,0,+3.5,,,,"SLVT twins for the 494 registers on fetch port paths; partition scan inputs held to their shift budget at the fast corner; top 25.0% SLVT; flat func setup +0.3 ps, every partition pin within its budget in both modes"
cmb_top_1200mhz,G11,1.2 GHz grade,ECO route,-55.7,-5751,+7.8,,,,"every fetch_* net routed on M6 and M7 only, in a build folder of its own; +6.2 ps after the tree, but the extraction found 676 shorts and opens and the finish stage failed; setting taken out"
both,G12,1.2 GHz grade,sign-off,+15.1,0,+1.7,,0,7843.2,"SIGNOFF PASS cmb_top_1200mhz (G9 partition, recorded); all seven own checks pass: flat func setup +0.3 ps, every partition pin within its budget in both modes; top 25.0% SLVT, whole design 16.1%; IR 0.44% and 1.81%; 222.8 mW"
both,G13,Release 2.0,sign-off,+15.1,0,+1.7,,0,7843.2,"release run from a clean clone of 96b5819: SIGNOFF PASS cmb_bank_1200mhz (+36.6 ps, +12.0 ps) and cmb_top_1200mhz, and with --release on both; all seven own checks pass; final DEFs equal G9's and G12's; hand-off constraints checked 8 of 8"
cmb_top_1200mhz,G14,1.2 GHz grade,ECO route,+8.4,0,+11.1,,,,"host ports at 400 ps; SLVT twins for the 1535 registers on host and fetch port paths; the registers of host0_rsp_ready and host1_rsp_ready clocked one buffer later; top 25.0% SLVT"
both,G14,1.2 GHz grade,sign-off,+10.6,0,+9.0,,0,7453.4,"every check of cmb_top_1200mhz passes but the record (cell area); flat func setup -4.3 ps on fetch_req_wdata[0] into the fetch port register; host ports met at 400 ps in flat timing (+9.6 ps in, +20.4 ps out)"
cmb_top_1200mhz,G15,1.2 GHz grade,ECO route,-3.5,-36.2,+10.0,,,,"input margin 25 ps, which the flow's figures include; top 25.3% SLVT"
both,G15,1.2 GHz grade,sign-off,+12.3,0,+18.0,,0,7725.8,"SIGNOFF PASS cmb_top_1200mhz (G9 partition, recorded); all seven own checks pass: flat func setup +5.8 ps, hold +12.0 ps, host ports +37.9 ps in and +56.9 ps out at 400 ps; IR 0.44% and 1.81%; 223.1 mW"
both,G16,Release 2.0,sign-off,+12.3,0,+18.0,,0,7725.8,"release run from a clean clone of e9bf8a4: SIGNOFF PASS cmb_bank_1200mhz (+36.6 ps, +12.0 ps) and cmb_top_1200mhz with the host ports at 400 ps, and with --release on both; all seven own checks pass; final DEFs equal G9's and G15's; hand-off constraints checked 8 of 8"
both,V,1.2 GHz grade,flat check,+5.8,0,+12.0,,,,"no level rebuilt; the flat check with the worst slack of each group of the top's ports, on the final layouts of releases 1.0 and 1.1 (working build, equal to run T) and 2.0 (run G16's build); func setup at the host ports +37.9 ps in and +56.9 ps out at 400 ps, fetch +5.8 ps in and +15.5 ps out; releases 1.0 and 1.1 +0.5 and +11.4 ps, as before"
both,W,Mutant survivors,sign-off,+12.3,0,+18.0,,0,,"no layout stage run; the sign-off command on all six configurations with the new checks, on the final layouts of runs T and G16: SIGNOFF PASS each; partition mutants 30 of 30 and 20 of 20 with its own bench, top 29 of 30 and 20 of 20 (survivor 10 left to the own clock gate check); all eight own checks pass on each release; slacks of 1.0 and 1.1 as runs O and T (top +29.9 and +29.1 ps setup)"
cmb_top_1200mhz,G17,Release 2.1,ECO route,-24.6,-1770.7,+7.8,,,,"repaired sources (short resets, window lookup kept with waiting requests); partition equal to G9; timed again with the grade's constraints on the flow's extraction: fetch_rsp_rdata -39.5 ps, host0_req_ready -15.0 ps from the third reset stage's tree"
cmb_top_1200mhz,G18,Release 2.1,sign-off,+8.1,0,+10.1,,0,7874.8,"copy of the third reset stage for the early output; the ECO reads the grade's constraints again; every check of cmb_top_1200mhz but levels (the partition's GDS rewritten after its sign-off); flat func setup -12.5 ps, fetch_rsp_ready into the fetch head; flat hold at the slow corner +34.1 ps"
cmb_top_1200mhz,G19,Release 2.1,sign-off timing,+29.6,0,+12.9,,,,"output buffer's next state selected by rsp_ready alone; flow +23.1 ps with the 25 ps input margin; flat all eight runs met: func setup +20.5 ps slow and +113.3 ps fast, hold +12.0 ps fast and +34.1 ps slow"
both,G20,Release 2.1,sign-off,+29.6,0,+12.9,,0,8312.2,"release run from a clean clone of 40dcae9: SIGNOFF PASS cmb_bank_1200mhz (+36.6 ps, +12.0 ps) and cmb_top_1200mhz, recorded, and with --release on both; all eight own checks pass, flat timing met in all eight runs (func setup +20.5 ps at SS); final DEFs equal G9's and G19's; hand-off 48 views, constraints checked 8 of 8"
both,X,Release 2.1,flat check,+0.5,0,+10.1,,,,"releases 1.0 and 1.1 rebuilt and signed off again with their recorded figures (SIGNOFF PASS at all four configurations); flat hold at SS +25.2 and +25.5 ps and setup at FF +198.2 and +192.2 ps; func setup at SS +0.5 and +11.4 ps as before"
