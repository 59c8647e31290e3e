run,commit,units,stage reached,clk_eq setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow,DRC count,standard-cell area after scan (um2),core (um),utilization at floorplan
place-1,39b5ca1,8,placed and repaired,-1.243,-16.71,-0.222,not routed,not routed,1258842,2415.84 x 1508.22,52.05%
place-2,9071cce,8,placed and repaired,-1.572,-510.27,-0.219,not routed,not routed,1342139,2468.16 x 1542.24,52.01%
place-3,25b0f7d,4,placed and repaired,-1.220,-49.26,-0.221,not routed,not routed,1301676,2442.72 x 1527.12,51.99%
place-4,2819112,4,placed and repaired,0.060,0.00,-0.219,not routed,not routed,1306490,2446.08 x 1527.12,52.05%
route-1,5b0683f,4,GDS; layout and timing sign-off,-0.993,-43.0,-0.082,0,0,1301676,2442.72 x 1527.12,51.99%
route-2,2819112,4,GDS; whole sign-off,-0.096,-0.24,0.038,0,0,1306490,2446.08 x 1527.12,52.05%
route-3,c1fc63f,4,GDS; whole sign-off,0.014,0.00,0.051,0,0,1306490,2446.08 x 1527.12,52.05%
route-4,b84c08e,4,GDS; equiv and rtl only,-0.462,-0.46,0.050,0,0,not recorded (database lost),2450.88 x 1530.90,52.04%
route-5,08b0aaf,4,GDS; whole sign-off,0.114,0.00,0.050,0,0,1314749,2450.88 x 1530.90,52.04%
route-6,9ce84c8,4,GDS; sign-off without DRC and rtl,0.114,0.00,0.038,0,not run,1314749,2450.88 x 1530.90,52.04%
rounds-1,ef34cbd,4,GDS from route-6's detailed route; flow report only,0.114 (flow),0.00,0.050 (flow),0,not run,1314749,2450.88 x 1530.90,52.04%
route-7,ef34cbd,4,GDS; whole sign-off OPEN (mutants),0.114,0.00,0.050,0,0,1314749,2450.88 x 1530.90,52.04%
mutants-1,ef34cbd,4,mutant check only at patience 16,not run,not run,not run,not run,not run,not run,not run,not run
eco-1,742fbed,4,ECO GDS on route-6; flow report and own layout check,0.178 (flow),0.00,0.049 (flow),not reported,not run,1314749,2450.88 x 1530.90,52.04%
eco-2,not committed,4,ECO detailed route stopped in its second pass,not reached,not reached,not reached,not reported,not run,1314749,2450.88 x 1530.90,52.04%
eco-3,78f8488,4,ECO GDS on route-7; whole sign-off OPEN (mutants),0.172,0.00,0.049,not reported,0,1314749,2450.88 x 1530.90,52.04%
mutants-2,a5406c6,4,mutant check only with signoff 1.6d,not run,not run,not run,not run,not run,not run,not run,not run
route-8,a5406c6,4,GDS in the release run; whole sign-off OPEN (mutants),0.114,0.00,0.050,0,0,1314749,2450.88 x 1530.90,52.04%
eco-4,a5406c6,4,ECO GDS on route-8 in the release run; whole sign-off OPEN (mutants),0.172,0.00,0.049,not reported,0,1314749,2450.88 x 1530.90,52.04%
eco-5,ad973eb,4,ECO diagnosis on route-9 (release 1.0's route form; flow only),not reported,not reported,not reported,not reported,0,1314749,2450.88 x 1530.90,52.04%
eco-6,uncommitted,4,ECO main route with every unchanged net held; stopped after pass 9 at 148 violations,not run,not run,not run,not reported,148,1314749,2450.88 x 1530.90,52.04%
eco-7,uncommitted,4,ECO main route with clock nets held and keepouts; converged then DRT-0300 in the router's writer,not run,not run,not run,not reported,0,1314749,2450.88 x 1530.90,52.04%
route-9,284da2a,4,GDS in a release run stopped during sign-off (ECO sign-off did not start),0.114 (flow),0.00,0.050 (flow),0,not run,1314749,2450.88 x 1530.90,52.04%
eco-8,284da2a,4,ECO GDS on route-9 with clock nets held; 0 of 2456 clock nets changed; not signed off,0.156 (flow),0.00,0.038 (flow),not reported,0,1314749,2450.88 x 1530.90,52.04%
eco-9,ad973eb,4,ECO database on route-9 with clock nets held in a scratch session; 0 of 2456 clock nets changed; not signed off,0.159 (flow),0.00,0.038 (flow),not reported,0,1314749,2450.88 x 1530.90,52.04%
route-10,f4640ac,4,GDS in the release run of 1.1; whole sign-off OPEN (mutants),0.114,0.00,0.050,0,0,1314749,2450.88 x 1530.90,52.04%
eco-10,f4640ac,4,ECO GDS on route-10 in the release run of 1.1; 0 of 2456 clock nets changed; whole sign-off OPEN (mutants),0.156,0.00,0.038,not reported,0,1314749,2450.88 x 1530.90,52.04%
mutants-3,372ceba,4,mutant check only tried again with signoff 1.6d; 25 of 30 as before,not run,not run,not run,not run,not run,not run,not run,not run
views-1,3fb9a11,4,hand-off views of route-10 and eco-10 written again with antenna areas in the abstract; layouts not rerun,not run,not run,not run,not run,not run,not run,not run,not run
place-5,e553434,4,placed and trees repaired on release 1.1's netlist: ties shared and no dummy loads (95243 cells after the tree repair),0.049,0.00,0.050,not routed,not routed,1314749,2450.88 x 1530.90,52.04%
eco-11,23e2d7e,4,ECO with the new hold stage on release 1.1's routed base; 0 of 2456 clock nets changed; sign-off not run,0.156,0.00,0.051,not reported,0,1314749,2450.88 x 1530.90,52.04%
place-6,4b63c76,4,trees repaired; global route stopped (tool crash in the rebuffer-chain removal after a repair to -0.343 ns),0.055,0.00,0.049,0 (before repair),not routed,1089402,2305.44 x 1440.18,52.02%
route-12,621ad3d,4,GDS of the base; sign-off run not the release run: FAIL on one clock pin slew (150.11 ps at typ) and the record check; mutants open; 73774 placed cells,0.080,0.00,0.050,0,0,1089204,2304.96 x 1440.18,52.02%
eco-12,621ad3d,4,ECO with its hold stage on route-12; 0 of 2323 clock nets changed; sign-off not run; func-mode port hold 0.024 ns,0.232,0.00,0.050,not reported,not run,1089204,2304.96 x 1440.18,52.02%
route-13,a379fd8,4,GDS of the base in the clean-checkout make signoff; SIGNOFF OPEN (mutants only); own checks passed; 73869 placed cells,0.027,0.00,0.052,0,0,1088214,2304.48 x 1440.18,52.00%
eco-13,a379fd8,4,ECO in the same make signoff; 2 of 2367 clock nets left without wires by the antenna round; SIGNOFF FAIL (routing lvs parasitics),0.107,0.00,0.051,not reported,0,1088214,2304.48 x 1440.18,52.00%
eco-14,e9cf2cc,4,ECO built again on route-13's base with the clock nets held in the antenna round; 0 of 2367 clock nets changed; SIGNOFF OPEN (mutants only); own checks passed,0.107,0.00,0.051,not reported,0,1088214,2304.48 x 1440.18,52.00%
route-14,c78c3f1,4,release 2.0: base of the clean-checkout make signoff (exit 0); SIGNOFF OPEN (mutants only); layout identical to route-13,0.027,0.00,0.052,0,0,1088214,2304.48 x 1440.18,52.00%
eco-15,c78c3f1,4,release 2.0: ECO in the same run; SIGNOFF OPEN (mutants only); 0 of 2367 clock nets changed; own checks passed,0.107,0.00,0.051,not reported,0,1088214,2304.48 x 1440.18,52.00%
