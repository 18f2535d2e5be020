run,design,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,std-cell area (um2),cells,note
scratch-1,stand-in,place (stopped),,,,,,,,RSZ-0169 on the platform SRAM Liberty
scratch-2,stand-in,detailed placement,-59.98,-4680.0,,gpl 1.16,,624580,59123,routability-driven
scratch-3,stand-in,detailed placement,-39.02,-2951.6,-0.396,gpl 1.36,,742491,74534,routability- and timing-driven
scratch-4,stand-in,detailed placement,-58.85,-4620.2,-0.387,gpl 1.23,,626429,59417,scan stitched; north arm 873.18
base-1,RTL (96630 cells; area ABC script),detailed placement,-13.03,-20030.7,-0.553,gpl 1.17,,1650937,118442,north arm 1746.36; 4 threads
base-2,RTL (66726 cells),detailed placement,-12.64,-19017.6,-0.439,gpl 1.22,,1544666,89312,Yosys ABC script; north arm 1636.74; 4 threads
base-3,RTL (63876 cells),detailed placement,-9.95,-17170.8,-0.544,gpl 1.25,,1507701,85860,ABC buffers kept; 4 threads
base-4,RTL,detailed placement,-6.84,-19262.7,-0.394,gpl 1.22,,1501157,85110,ABC buffers removed; routability-driven; 8 threads; flow 12.2 min
base-5,RTL,detailed placement,-7.24,-19184.7,-0.407,,,1500364,85030,routability mode off; place 5.0 min
base-6,RTL snapshot (61084 cells),detailed placement,-8.19,-19346.7,-0.487,,,1447372,81761,final: routability off; repair in its own session; synchronizer chain fix; 8 threads; flow 7.0 min
base-7,live RTL (61103 cells),detailed placement,-6.72,-19913.0,-0.467,,,1449394,81795,committed scripts on the live RTL; 8 threads; flow 8.3 min
place-8,RTL of 1837341 with kept copies (61580 cells),detailed placement,-1.46,-2542.7,-0.385,,,1527670,85850,timing-driven placement; buf_1 left out of repair; timing repair in the place stage (15 min); 4 threads
place-9,RTL of 31b1751 (61709 cells),detailed placement,-2.05,-1564.1,-0.359,,,1533921,86102,early term read; term loop -0.77; legalization after repair lost 0.7 ns on a rebuffer chain; 4 threads; flow 34 min
place-10,RTL with the boundary unit's change in progress (63725 cells),detailed placement,-1.41,-344.7,-0.395,,,1552711,86763,copied operand controls; boundary Booth digits and carry-save stage; 8 threads; flow 43 min (timing repair 31)
place-11,RTL of 85feae2 (63737 cells),detailed placement,-0.64,-513.5,-0.452,,,1547516,86635,boundary unit's change complete; chained rebuffers removed after timing repair (252); term loop -0.44; placed utilization 56.3%; 8 threads; flow 32.5 min
backend-1,placement of base-7 (81761 cells),global route (detailed route stopped),-9.38,-26578.3,-0.089,117,20949,1641528,88826,router violations after 3 passes; tree with SRAM offset 0.87 to 0.95 ns; no setup repair after the tree; adjustments 0.3/0.2/0.1/0.1 and 30 iterations; hold -0.036 ns fast at global route; cts 9 min; global route 11 min; detailed route stopped after 95 min
place-12,RTL of 85feae2 mapped with flow/abc_delay.script (64401 cells),detailed placement,0.036,0.0,-0.443,65 (15 iterations),,1540190,85372,mouth blockages 100 um; density 0.60; term loop +0.49; 4 threads; flow 13 min
place-13,as place-12 with placement density 0.50,detailed placement,-0.029,-0.03,-0.395,4272 (15 iterations),,1552112,86248,cells spread further and global route overflowed across the block; not kept
tree-11,placement of place-11,clock tree and a trial global route,-2.68,-2172.9,0.096,1295 (15 iterations),,,,setup repair after the tree strung 30 rebuffers in series on the term loop (-1.06 ns before them); hold +0.112 slow and +0.096 fast; SRAM lead 0.79 to 1.11 ns slow and 0.23 to 0.47 fast; 8 threads; tree stage 23 min
full-1,RTL of 24da64e (placement of place-12),GDS and whole sign-off,-2.715,-315.8,-0.185,108,2,1741029,92770,sign-off figures at the slow corner (hold fast -0.111); global route 0.55/0.4/0.15/0.15 and 30 iterations; 0 routing and 0 antenna violations after 4 passes and 2 antenna rounds (detailed route 87 min on 8 threads); 15955 buffers and delay cells; LVS clean; IR 0.164% VSS; 117.5 mW; no ECO
full-1a,tree of full-1,detailed route (stopped),,,,858,410,,,global route 0.65/0.5/0.15/0.15 and 30 iterations; 25548 5722 4761 590 504 446 410 violations in 7 passes on 6 threads; not kept
eco-1,route of full-1,ECO (stopped),-0.157,,0.051,,,,,flow extraction after repair_design (21 buffers) and repair_timing (101 resized and 109 hold buffers); incremental detailed route stopped with DRT-1010 at macro and port pins; sizing alone stopped the same way; rerouting every net on a macro pin or port left 880484 violations after one pass
place-14,synthesized netlist of full-1,global route (trial),-0.321,-1.27,-0.390,0,,1552769,86398,140 um channels; soft blockage at the lane corner over A2; 1155 SRAM pin buffers; ideal clocks; global route of the placement without tree or repair (6.5 min); 6 threads
eco-2,route of full-1 read from DEF,ECO trial (capped),,,,,6,,,ten buffers resized and rerouted; DRT-1010 gone; 215 21 10 6 violations after passes 0 to 3; 17.8 min on 4 threads
full-2a,RTL of 24da64e (placement of place-14),global route (stopped),-0.144,-0.5,,0,,,,tree without the macro-crossing fix: setup -0.445 ns and hold +0.181/+0.100 ns at the tree (slow/fast); global route overflow 0 in 3.6 min; repair on global routes found 1 slew and 4 capacitance violations (4 buffers) and took setup from -0.887 to -0.144 ns; the stage then crashed in remove_buffers (signal 11 in the router's removeNet)
full-2,RTL of 24da64e (back end of 08df046),sign-off,-0.194,,0.004,0,0,1754700,,sign-off at slow corner with extracted parasitics: 48 term-loop endpoints fail; flow extraction at finish +0.067/+0.097 slow and -0.002 fast; tree -0.445; global route -0.906 to -0.164 after repair (overflow 0); detailed route 25837 to 0 in 74 min; 13 antenna nets to 0; port skew 0.603 ns; 5 capture_a pins over 300 fF; power 116.9 mW; die 5061479 um2
synth-3,RTL of 24da64e (synthesis of f957734),synthesis (trial),,,,,,,,flops named after their nets: the RTL check on the synthesized netlist leaves 120 RTL and 9 netlist registers unpaired and proves every output and macro input; 462 next states differ
full-3,RTL of 24da64e (synthesis and back end of f957734),global route (stopped),-0.089,-0.13,0.100,,,1555750,86348,synthesis names flops after their nets (68040 cells with 3636 buffers); placement WNS +0.104 ideal clocks; tree -0.089 slow with the term loop at -0.002 and port registers up to 0.68 ns late (capture_a chain ends); SRAM leads 0.83 to 0.98 ns; first global route overflow 0 after extra iterations (8.8 min); the incremental route after setup repair (205 buffers; -0.811 to -0.139 ns) ended with congestion (GRT-0116) and stopped the stage; 8 threads
route-1,tree of full-3,global route (trial),-0.139,-1.58,0.100,0,,,,same stage at 6 threads: overflow 0 after the first route and after each repair; term loop -0.005 ns on global-route parasitics (control_copy[4] launch)
tree-1,placement of full-3,tree (trial),-0.089,-0.13,0.100,,,,,term launch buffers: the 30 operand-control copies on 6 buffers of their own 0.42 to 0.51 ns ahead of the register mean; term loop +0.165 ns at the tree (was -0.002); one leaf of late port registers moved to an earlier tap and port registers -0.120 to +0.224 ns from the mean (slow); 4 emptied clock buffers removed; 6 threads
route-2,tree of tree-1,global route (trial),-0.169,-1.81,0.096,0,,,,overflow 0 after the first route and after each repair; 6 threads; 14.5 min
full-4,RTL of 24da64e (synthesis of f957734; back end of e602a6e),sign-off,-0.132,-0.478,0.009,0,0,1757640,93849,placement and tree as full-3 and tree-1; global route on 6 threads: overflow 0 after the first route and each repair (-0.144 ns; term loop +0.033); detailed route 27193 to 0 in 76 min; 27 antenna nets to 0 in two rounds; sign-off: setup 8 endpoints (boundary unit and SRAM read address); term loop +0.011; port skew 0.230 ns; 1 pin over 300 fF (319.8); DRC/LVS/antenna/IR clean; power 118.6 mW; sign-off FAIL only on the stale port-skew pending row
eco-1,route of full-4,ECO (stopped),,,,,889726,,,ECO from the DEF: no route guides so every net was routed again; stopped after the first pass
eco-2,route of full-4,ECO (failed),,,,,,,,ECO from the database with extraction in the same session: DRT-1010 on 54 nets at SRAM and port pins
eco-3,route of full-4,ECO (trial),0.152,0,0.050,,0,,,extraction in its own session with the platform rules at nominal: nothing to repair on setup; 22 cells; routed clean in 4 passes
eco-4,route of full-4,ECO and sign-off (trial),-0.027,-0.029,0.050,,0,1757965,93866,sign-off's extraction per corner: before -0.132/+0.009 fast; repair to +0.059 with 10 resizes and 1 buffer for 2 capacitance misses and 16 hold buffers; routed clean in 4 passes (21 min); -0.027 after the route; sign-off: 2 setup endpoints; 1 pin at 318.6 fF; 1 antenna net from the reroute; DRC and LVS clean; figures recorded in runs/signoff.csv
ant-1,ECO of eco-4,antenna repair (trial),,,,,0,,,the ECO stage's new antenna rounds on eco-4's database: 1 net over the ratio; one round of diodes and rerouting left 0 routing and 0 antenna violations; 4 threads
eco-5,route of full-4,ECO round (trial),-0.076,-0.169,0.050,,0,,,ECO in rounds of commit 041ba83 on 4 threads; round 1: capture_a[18] resized to sg13g2_sdfrbpq_2 (0 capacitance misses); repair claimed +0.102 with 16 resizes and 16 hold buffers but read -0.076 once routed since changed nets had no estimate (EST-0027); 1 antenna net from the reroute and 0 after one round; stopped in round 2
eco-6,route of full-4,ECO round (trial),-0.001,-0.001,0.038,,0,,,ECO round of commit 3db55c8 on 4 threads: estimates on global routes with the extraction read over them; design repair buffered both capacitance misses; setup repair stopped at 0.000 with 12 buffers and 12 resizes; 8 hold buffers; routed clean; 1 antenna net from the reroute and 0 after one round; 71 min; stopped after round 1
loop-1,RTL of 24da64e with the term loop restructured (carry-select saturation and operand controls per 4 lanes),global route (trial),-0.282,-1.80,0.035,0,,,67948,synthesis to global route on 4 threads with the back end of 4b321f9; place +0.104; term loop +0.55 at placement and +0.291 at the tree but +0.092 at global route (full-4 +0.033); internal unit proved equal to the frozen one; bench and trace compare pass; not merged
loop-2,loop-1 with the overflow and sign cases formed ahead of the saturation copies,global route (trial),-0.256,-1.30,0.099,0,,,68107,place -0.076; term loop +0.318 at the tree and +0.006 at global route with the worst now on the boundary unit's diagonal loop (internal unit +0.07); proved equal to loop-1; not merged
full-5,RTL of 24da64e (synthesis of 1906f79; back end to the tree of 4b321f9; global route of 041ba83; ECO of 4bb8cba),sign-off,-0.163,-2.405,0.012,0,0,1756775,,place -0.029 (ideal) with 76282 cells; tree -0.266 and term loop +0.038; first global route stalled in the antenna reroute after 407 hold buffers left congestion and was restarted; global route -0.221 and term loop +0.047 in 17 min; detailed route 25816 to 0 in 78 min; ECO round 1 -0.553 to -0.163 with 0 capacitance misses; round 2 stopped with RSZ-0074; sign-off: 29 term-register endpoints; clock-pin slew 158.11 ps on 4 pins; antenna and capacitance and RTL check pass; DRC and LVS clean; 118.0 mW
tree-1,place of full-5 with the tree of b382b1c,tree (trial),-0.262,-6.033,0.098,,,,,held values join the loop's launch side at a 0.6 ns lead and the term clock gates move for a 0.25 ns capture lag; term loop -0.001 (full-5 +0.038): held +0.75 and control copies +0.10 but last values +0.05 behind a 0.83 ns hold delay cell that the hold repair put inside the carry path; 1351 hold buffers on 1442 endpoints (full-5 730); 28 long-leaf repeaters; 8 threads
tree-2,tree-1 at a 0.45 ns lead and a 0.1 ns lag,tree (trial),-0.262,-7.090,0.100,,,,,term loop -0.234: control copies -0.23 with a lead of 0.31 ns reached and the term flop at 0.08 ns before the mean; the long-leaf repeaters placed after the settling moved both sides off their targets; 1256 hold buffers
tree-3,tree-2 with the tree's hold repair not allowed to break setup,tree (trial),-0.262,-7.090,0.100,,,,,every figure equal to tree-2: dropping -allow_setup_violations changed nothing here
tree-4,place of full-6 with the long-leaf repeaters ahead of the loop's settling,tree (trial),-0.557,-117.263,0.096,,,,,term loop +0.396 (full-6 +0.259) with leads of 0.70 to 0.81 ns and lags of 0.16 to 0.25 ns; 12 long-leaf repeaters; 1257 hold buffers; the worst paths stay in the tracker's correlator as in full-6
tree-5,tree-4 with a buf_16 every 250 um of trunk,tree (trial),-0.138,-2.994,,,,,,register mean 2.873 ns (tree-4 3.249); term loop +0.607; 888 hold buffers; 10 long-leaf repeaters; but the snapshot buffer's SRAMs ended 1.31 ns ahead of the mean (plan 0.9) and the port offset at -0.450 ns; the lead was first put down to a repeater placed after the SRAM taps; trial tree-7 showed the cause: the taps' target came from a mean read on stale parasitics (see tree-7); 8 threads
full-6,RTL of 24da64e (synthesis to detailed route of b382b1c; ECO of 8828419),detailed route,-0.227,-3.386,0.047,0,0,,76285,place -0.077 (ideal); tree -0.557 with the correlator's root-level paths after 1203 hold buffers and term loop +0.259 and register mean 3.266 ns and 27 long-leaf repeaters; global route 14 min with term loop +0.027 (held +0.35; control copies +0.03); timing figures are global route's; detailed route 28498 to 0 in 41.6 min; ECO round 1 stopped (GRT-0304 on in_subband[3] then signal 11); ECO again with placement estimates unfinished when the machine was replaced; no sign-off
tree-7,place of full-7 with the tree of 1556ecc and the SRAM tap rounds printed,SRAM taps (trial),,,,,,,,stopped after the SRAM taps; the target was 1.559 ns from a register mean of 2.459 ns read after detailed placement without a fresh estimate while every tap round then read the mean at 2.70 to 2.78 ns; the factor store settled at 1.83 to 1.96 ns with no later tap in its domain and the snapshot SRAMs at 1.41 to 1.69 ns on the target; 4 threads
tree-8,place of full-7 with the tree of 1556ecc and the SRAM and term targets read from a fresh estimate,tree (trial),-0.271,-15.756,0.100,,,,,register mean 2.784 ns; SRAM leads 0.82 to 1.02 ns (full-7's tree 0.90 to 1.37 ns); term loop +0.674; port offset -0.361 ns; 10 long-leaf repeaters; the worst paths in the boundary unit's recursion as in full-7's tree (-0.195 ns on 8 threads); 4 threads
grt-8,tree-8 taken through global routing,global route (trial),-0.269,-3.971,0.049,0,,,,term loop +0.219 (full-7 +0.239 on 8 threads); design and setup and hold repairs with no overflow; 19 min on 4 threads; its detailed routing was stopped after 25 min to free the cores for CI
full-7,RTL of 24da64e (every stage at 30ac094),sign-off,0.150,0.000,0.016,0,0,1729650,76285,place -0.077 as full-6; tree -0.195 with register mean 2.883 ns and term loop +0.698 and 898 hold buffers and 10 long-leaf repeaters but snapshot SRAM leads 1.28 to 1.37 ns (S20); global route 15 min -0.203 with term loop +0.239; detailed route 74 min to 0 with two antenna rounds; ECO extracted -0.708 at half_b_0 A_ADDR[6] then round 1 -0.120 and round 2 +0.150; sign-off: slack and slew pass; fanout 4 clock buffers at 32; DRC and LVS clean; IR 0.261%; 115.1 mW
ant-B,full-8's failed route,antenna (trial),,,,,0,,,one of the five repair diodes on net40147 moved beside input_stage.pin_gate.gate with every other cell held and the net routed again from scratch: 0 antenna and 0 routing violations (4 threads); a plain reroute of the net was stopped unfinished
full-8,RTL of 24da64e (synthesis and placement those of full-7; tree to sign-off at aa81108),sign-off,-0.113,-0.171,0.049,0,0,1722950,76285,"tree 24 min -0.175 with register mean 2.784 ns and SRAM leads 0.87 to 1.09 ns and 14 split buffers and no clock net over 8 loads and 498 hold buffers and term loop +0.691; global route 8 min -0.232 with term loop +0.225; detailed route stopped after 104 min with 1 antenna net after five rounds (S22) and the gate-diode step of dbfe73d run by hand on it routed clean; ECO extracted -0.600 then round 1 -0.113 and round 2 stopped with RSZ-0074 (fixed in 9e5651b; by hand +0.155 by estimate, no sign-off); sign-off of round 1: setup -0.113 at half_b_0 A_ADDR[6] only; fanout met; DRC and LVS clean; IR 0.263%; 114.9 mW; term loop +0.474"
full-9,RTL of 24da64e (full-8's synthesis to global route; routing at c5506b0),detailed route (stopped),,,,0,,,,"detailed route 127 min with five antenna rounds as full-8 (1 net left), then the gate-diode step stopped with can't read block (fixed in 6b2c4c9); no database kept"
gate-1,full-8's failed route,antenna (trial),,,,,0,,,"the routing stage's gate-diode step with the fix of 6b2c4c9 in the stage's own context: 1 diode, 0 antenna and 0 routing violations, 30 min on 4 threads"
full-10,RTL of 24da64e (full-8's synthesis and placement; tree to sign-off at 2389d1b),sign-off,0.028,0.000,0.053,0,0,1729566,,tree 47 min -0.226 with SRAM leads 0.86 to 0.93 ns and term loop +0.391 and 634 hold buffers; global route 16 min -0.351 with term loop +0.054; detailed route 66 min to 0 with one antenna round; ECO extracted -0.415 then round 1 -0.016 and round 2 +0.028; SIGNOFF PASS 29 checks; term loop +0.453; IR 0.258%; 114.9 mW
full-11,RTL of 24da64e on the quarter-notch outline (every stage from an empty build folder at 1946775),global route (stopped),-0.096,-0.352,0.098,2290,,1556058,76285,"synthesis 64,497 cells without buffers; floorplan 51.97% of the L core, notch 25.00%; placement WNS +0.115 (ideal clocks), arms 52.9% east and 58.6% north; tree 16 min, register mean 2.923 ns, SRAM leads 0.83 to 1.03 ns, WNS -0.096; global route stopped on 2,290 overflow, all of it over and around half B: the snapshot write bus into the B channel and the boundary unit's registers placed inside the channel"
mouth-1,RTL of 24da64e on the quarter-notch outline (full-11's commit with 200 um mouth blockages and routability-driven global placement; every stage from an empty build folder),global route (trial),-0.180,-2.135,0.050,0,,,,"placement WNS +0.011 (ideal clocks), 127 flops left in the B channel; tree register mean 2.843 ns, WNS -0.110; global route 6 min, overflow 0 after the first route and every repair, term loop -0.122; its detailed routing was stopped after 4 min, since full-12 ended global routing better on every figure"
full-12,RTL of 24da64e on the quarter-notch outline (every stage from an empty build folder at db0fb24: closed channels soft-blocked over their whole length),sign-off,0.156,0.000,0.051,0,0,1724765,76285,"make signoff in 2 h 0 min; placement WNS -0.350 (ideal clocks), 15 flops in the B channel; tree 17 min, register mean 2.834 ns, SRAM leads 0.85 to 1.02 ns, WNS -0.444, 660 hold buffers; global route 5 min, overflow 0, -0.126/-0.298, hold +0.050 fast, term loop +0.108; detailed route 43 min (26,636 to 0 in 24.7 min, two antenna rounds); ECO extracted -0.094 then round 1 +0.156 (20 cells, 49 nets); SIGNOFF PASS 29 checks; term loop +0.170; hold +0.051 fast; IR 0.099% VDD; 114.7 mW; utilization 60.85% (east arm 54.3%, north arm 64.1%)"
late-1,the late change on full-12's final database (flow/late_change.tcl at a749906's parent branch; ECO RTL rebased since),late stage to GDS (trial),0.092,,0.050,,0,,,"151 cells added, 0 moved, 1 removed, 240 nets routed again with 0 DRC and 0 antenna violations (19 min, 4 threads); extracted after the stage -0.102 ns, ECO round 1 +0.075 and round 2 +0.092 by estimate, hold +0.050 fast; 0.17% of the base's 93,200 instances changed; new flop on clknet_leaf_33_clk_regs after core.sequencer.cfg_active[0] in chain 3 (1,470 flops); scan shift passes on all 9 chains; late netlist proved equal to the ECO synthesis by a script since removed in favour of sign-off's own check; no sign-off run"
tracks-1,full-12's commit with one track pattern per routing layer (every stage from an empty build folder; commit 3773561 on a branch merged since),detailed route (trial),-0.126,-0.298,0.050,0,,,,"global route figures equal to full-12's; detailed routing gave full-12's violation count at every iteration (26,636, 6,687, 5,699, 133, 2, 2, 0, then 316, 21, 7, 0 in the first antenna round), so the second pattern never reached the router; stopped in the antenna rounds to free its cores"
full-13,trimmed RTL (every stage from an empty build folder at 15aa2f4),ECO (stopped),-0.376,,0.050,0,0,1552689,76351,"floorplan 51.93% of the L core; placement WNS -0.180 (ideal clocks), arms 50.9% and 59.5%; tree register mean 2.767 ns, WNS -0.269, term loop +0.064; global route 5 min, overflow 0, -0.214/-0.669, hold +0.050 fast, term loop +0.024; detailed route 32.9 min (27,122 to 0 in 19.9 min, antennas 19, 2, 0); ECO extracted -0.376 ns at core.boundary.recursion.unit_b_code[0][15], 24 endpoints; round 1 stopped in setup repair with GRT-0703 (no routing segment at a pin), so no ECO database and no sign-off"
f13-eco,full-13's routed database with the ECO stage's round 1 setup repair keeping every buffer (flow/eco.tcl at af3d857),ECO to GDS (trial),0.164,,0.051,0,0,,,"round 1 extracted -0.376 to +0.092 ns (6 design-repair buffers, 13 setup buffers, 9 resizes, 8 swaps, 14 hold buffers; 42 cells, 92 nets routed again), round 2 +0.164 ns slow, hold +0.051 ns fast, no DRC or antenna violation, 26 min; the GRT-0703 of full-13 came from the buffer-removal move merging routed nets"
full-14,trimmed RTL (every stage from an empty build folder at af3d857),sign-off (SIGNOFF FAIL),0.164,,0.051,0,0,,,"equal to full-13 through detailed routing (term loop +0.16 at placement, +0.064 at the tree, +0.024 at global route); ECO 2 rounds +0.164 ns; scan shift passed on 9 chains; base sign-off 27 passed, 2 failed: parasitics (net _008100_, an xnor2 with 5 loads and a 94 um wire in the database, had no D_NET in sign-off's SPEF) and clocks (port skew 0.522 ns at snapshot_buffer.capture_b[129]/CLK against 0.5 ns, a port register 0.412 ns after the mean at the end of the tree stage); 114.27 mW; the ECO revision's late stage stopped at its real adder anchor"
late-2,the late change on f13-eco's final database (flow/late_change.tcl of af3d857 with the real adder's anchor relaxed),late stage (stopped),,,,,,,,"the real adder's sum[0] of the trimmed netlist has readers only, which the anchor now takes; the stage then stopped at the boundary unit: diagonal_sum[0] comes from an a21oi and update path 0's bit-0 carry is formed from the compressor's inputs, on no one net"
late-3,late-2 with the boundary unit's rounded sum formed beside the loop (a 405-cell module of both update paths) and muxed onto the diagonal sum,late stage to ECO (stopped),-9.698,,,,0,,,"503 cells added, 0 moved, 610 nets routed again with 0 DRC; setup -9.698 ns extracted through the module's long NAND chain of unit cells over wires up to 0.4 mm; ECO round 1 stopped with RSZ-0074 on one of its nets; approach given up for the copy of the ECO synthesis's cone"
late-4,the late change on f15's tree database with no routing (flow/late_change.tcl: the ECO synthesis's diagonal sum cone copied in place of the base's),late stage (trial; placement estimate),-0.777,,,,,,,"699 cone cells copied (25 synthesis buffers left out), 285 base cells removed, 818 cells added in all with 54 fanout and 46 repair buffers, 0 moved; placement optimizer on the new cells with every base cell held took the cone from -5.50 to -2.40 ns before sizing, -0.88 ns after, worst path held_value[6] into storage[1].term_diagonal[24] (the base's own cone read -0.001 ns there at the same stage)"
f15,trimmed RTL (every stage from an empty build folder at 2e75b60; the flow of full-14),sign-off (SIGNOFF FAIL),0.164,,0.051,0,0,1727978,64482,"equal to full-14 at every stage; sign-off 27 passed, failed parasitics (_067498_/A of net _008100_ unannotated: OpenRCX left the branch to it out of the net's network, present already in the routed database's extraction) and clocks (port skew 0.5216 ns at snapshot_buffer.capture_b[129]; the tree stage found no late port leaf before its second SRAM step and ended at +0.412 ns); 114.27 mW"
eco-f15,f15's routed database with the ECO rounds routing an island net again as it stood (flow/eco.tcl before 1304e1e),ECO round 1 (trial),0.092,,0.051,0,0,,,"the net _008100_ came back with the same branch (after_parasitic_islands 1); stopped in round 2"
eco-f15b,f15's routed database with the committed island step (1304e1e: the left-out load trades inputs with its gate's other input),ECO round 1 (trial),0.092,,0.051,0,0,,,"_067498_/A swapped with B, 42 cells new, resized or moved, 94 nets routed again in 24.7 min; after_parasitic_islands 0, no routing or antenna violation"
f16,trimmed RTL (every stage from an empty build folder at 16e7c11: port leaves settled again after the second SRAM step),sign-off (SIGNOFF PASS),0.102,0.000,0.052,0,0,1727704,64482,"make signoff base half in 3 h 2 min beside other runs; floorplan 51.93%; placement -0.180 (ideal clocks); tree 29 min, mean 2.767 ns, port registers -0.254/+0.190 ns, term loop +0.064; global route overflow 0, -0.214/-0.992, hold +0.050 fast, term loop +0.011; detailed route 67 min, 14,728 to 0; ECO round 1 -0.439 to +0.048 (one capacitance miss), round 2 +0.102; sign-off 29 passed, term loop +0.151 ns, diagonal loop +0.178 ns, port skew 0.286 ns, 114.24 mW, 93,700 placed; its ECO-revision half stopped in synthesis"
late-5,the late change on f15's final database (flow/late_change.tcl of d6b7f4c),late stage (lost),,,,,,,,"sizing -1.116 ns by the placement's estimate; the stage's script was edited while it ran and the session stopped after routing with STA-0341, so no result"
late-6,the late change on f16's final database (flow/late_change.tcl of 1304e1e),late stage (trial; ECO rounds after it),-1.409,,0.053,0,0,,,"810 cells added (699 cone cells, 54 fanout and 38 repair buffers and the internal units' edits), 0 moved, 285 removed; 1,033 nets routed again with no violation after one antenna round (34 min, 8 threads); extracted -1.409 ns from shift_copy[0].select_register.q[1] through three chained fanout buffers of the stage into storage[1].term_diagonal[24]; round_enable path -0.339 ns; ECO round 1 (43 cells new, resized or moved, 83 nets routed again, no violation, no island) reached -1.311 ns, TNS -104.7 to -91.6 ns; round 2 stopped to free the cores"
late-7,the late change on f16's final database (flow/late_change.tcl of 676e62f: the rounding as a flip term XORed onto the base's 26 diagonal sum nets),late stage (trial; ECO round 1 stopped),-1.639,,0.053,0,0,,,"529 cells added (415 correction cells, 26 XORs, 63 fanout buffers, 6 repair buffers and the internal units' edits), 0 moved, 1 removed; 636 nets routed again with no violation (18 min); -0.013 ns by the placement's estimate before the last legalization, -1.639 ns extracted through a unit nand4 of the correction at fanout 8 (0.122 pF, 1.84 ns) and the unit XOR of bit 13 (1.0 ns); ECO round 1 stopped with RSZ-0074 on a correction net; sign-off's equivalence check (--only equiv on its database) found 1 of 11,883 registers different, held_value[22]"
late-8,late-7 with sizing on twice the wire RC in two passes (commit 9ed39e7),late stage (stopped),,,,,,,,"the first sizing pass stopped with RSZ-3006 on round_enable_pending, whose other loads are base scan inputs"
late-9,late-8 with the XOR ahead of each sum bit's inverters and buffers (commit 42b0604; LATE_ROUTE=0),late stage (stopped),,,,,,,,"twice the wire RC made 5,488 base endpoints fail by the estimate (-3.718 ns); the repair stopped with ODB-0372 on a pin swap at an XOR's held input"
late-10,the late change on f16's final database (commit 687540b: sizing to a 0.3 ns margin in two passes; buffer after each XOR; sizing and buffering on nets whose every load is new),late stage (trial; ECO round 1),-0.837,-25.744,0.053,0,0,,,"564 cells added, 0 moved, 1 removed; -0.040 ns by the placement's estimate; 671 nets routed again with no violation; extracted -0.837 ns through bit 21's unit XOR driving 0.06 pF to its buffer (0.84 ns) and a shift-select load handed to a new fanout buffer (0.54 ns); ECO round 1 (sizing and pin swaps) -0.389 ns; round 2 stopped as superseded"
late-11,late-10 with each sum bit's buffer beside its XOR and the most-slack load handed on (commit a820bac),late stage (trial),-0.649,,0.053,0,0,,,"564 cells added, 0 moved, 1 removed; -0.039 ns by the estimate, new cells up to 228 um from their targets; 671 nets routed again, one antenna round, no violation (38 min); extracted -0.649 ns from held_value[11] to storage[1].term_diagonal[24]: the XOR and its buffer take 0.42 ns and the held values' copies, loaded with the correction's inputs, about 0.5 ns more than in f16"
late-12,late-11 with a new buffer beside the tapped driver for every group of new loads (commit f38086e; LATE_ROUTE=0),late stage (trial; placement estimate),-2.751,,,,,,,"the feed tapped its own buffers in a chain, one left at the origin (new cells up to 2,285 um from their targets)"
late-13,late-12 with no tap on the stage's own buffers (commit 31981d5; LATE_ROUTE=0),late stage (trial; placement estimate),-1.866,,,,,,,"the new buffers landed up to 389 um from their drivers in the full loop area; -1.866 ns by the estimate; both commits reverted"
late-14,late-11 with new loads on the copy whose base loads have the most slack (commit b715818),late stage (trial),-0.592,,0.053,0,0,,,"564 cells added, 0 moved, 1 removed; -0.033 ns by the estimate; one antenna round, no violation; extracted -0.592 ns from held_value[11] to storage[1].term_diagonal[24]: the held value's own net, whose base loads are buffers, took six correction loads (fanout 2 to 8, 0.04 to 0.10 pF, +0.24 ns against f16)"
late-15,late-14 with every group of new loads behind a new buffer of its own on the nearest copy with room (commit ccea316),late stage (trial),-0.683,,0.053,0,0,,,"596 cells added (92 fanout buffers), 0 moved, 1 removed; +0.102 ns by the placement's estimate; one antenna round, no violation; extracted -0.683 ns, now through the correction itself: held_value[25] through two fanout buffers to an or4 (0.68 ns) and a nor3 at 0.07 pF (1.24 ns, 1.41 ns slew) of the flip term's prefix, then the XOR and its buffer, into storage[1].term_diagonal[23]; the base's diagonal sum no longer the worst"
f17,trimmed RTL and the late change (make signoff from an empty build folder; checkout 676e62f moved to 687540b before the ECO stage and to a820bac before the late stage),sign-off (base SIGNOFF PASS; ECO revision SIGNOFF FAIL on slack),-0.049,-0.095,0.053,0,0,1734460,67906,"base half: final DEF identical to f16's, SIGNOFF PASS abf (29 passed), term loop +0.151, diagonal loop +0.178; ECO half: late stage 564 cells added, 0 moved, 1 removed, 671 nets routed again, one antenna round, no violation, -0.649 ns extracted; ECO rounds (sizing and pin swaps) -0.105 and -0.049 ns; fill and GDS; floorplan check and scan shift of every chain passed; SIGNOFF FAIL abf_eco: 29 passed, failed slack (setup -0.049 ns, shift_copy[0].select_register.q[0] to storage[1].term_diagonal[22], 4 of 24,552 endpoints, 0.095 ns in all); equiv, frozen and goals passed (cells_added 564, cells_moved 16, 580 of 937); term loop +0.206 ns; hold +0.053 ns fast; 114.54 mW; std-cell area and cells are the ECO revision's"
eco-f17c,one more ECO round of sizing and pin swaps by hand on f17's ECO database (flow/eco.tcl of a820bac with ECO_SIZING_ONLY=1 on a copy),ECO round (trial),-0.174,,0.053,0,0,,,"5 cells resized or moved and 10 nets routed again; -0.049 ns before, -0.174 ns after its routing; not kept"
f18,RTL with the configuration crossing's mends (make signoff from an empty build folder at 23c21c5; checkout moved to 4c8daec during detailed routing; the ECO half started beside the base sign-off),sign-off (base SIGNOFF PASS; ECO half after its ECO rounds and not signed off),0.068,0.000,0.035,0,0,1721488,64441,"placement +0.142 (ideal clocks), 76,311 cells with 10,265 buffers; tree 30 min, mean 2.859 ns, -0.002, hold +0.100 fast, term loop +0.329; global route overflow 0, -0.093/-0.660, hold +0.050 fast, term loop -0.000; detailed route 0 violations after 2 antenna rounds (98 min), -0.119; ECO round 1 +0.060, round 2 +0.068; floorplan check 9 of 9, scan shift 9 chains; SIGNOFF PASS abf: 29 passed; term loop +0.206, diagonal loop +0.507; port skew 0.416 ns; 114.64 mW; late stage of 4c8daec stopped (move_pin on an empty list: forget_enable ran out of loads to hand); with 21fa4d7: 561 cells added, 0 moved, 1 removed, 668 nets routed again, no violation, +0.138 on the estimate, -0.272 extracted (rounding correction: o21ai_1 at 0.08 pF 1.04 ns, nand3b_1 at 0.11 pF 1.41 ns); ECO round 1 (sizing and pin swaps) -0.034, round 2 no change (the kit has one drive of o21ai and nand3b); base views check 18 of 18"
f19,f18 with the boundary unit's term clock gates at the term capture lag and its shift selects on the term launch side (flow/cts.tcl change not on main; stages to placement from f18's build folder),ECO round 2 (trial),-0.405,,0.053,0,0,,,"tree 44 min, -0.019, term loop +0.301, diagonal loop +0.94 by the estimate (f18: +0.550, from the selects); global route overflow 0, -0.088, term loop +0.022, diagonal loop +0.43 (f18: +0.17); detailed route 0 violations, -0.209; ECO round 1 claimed +0.164 on its estimate and read -0.267 extracted, round 2 -0.405; stopped; not adopted, since f18's sign-off gives the diagonal loop +0.507"
f18-e2,late change on f18's final database again with the global-route pass of bce564a (make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 in f18's checkout moved to bce564a; no base stage ran),sign-off (ECO revision; every check passed; verdict FAIL on the stale pending row abf_eco:slack alone),0.101,0.000,0.035,0,0,1728070,67920,"late stage 561 cells added, 0 moved, 1 removed, 668 nets routed again, 0 violations, displacement 212.3 um; +0.138 on the placement's estimate, +0.906 on the global route's (its repair changed nothing), -0.116 extracted (held_value[11] to core.boundary.saturation through bit 24's XOR and buffer); no stage net over 1.75 times its half perimeter (first late stage: 9 over twice); term loop +0.097, diagonal loop +0.072; ECO round 1 (8 sized, 4 pin swaps, 28 nets) +0.124, round 2 (1 sized, 3 nets) +0.101; floorplan check 9 of 9, scan shift 9 chains (chain 3 1,468 flops), reset X-check passed; sign-off: setup +0.101 slow, hold +0.035 fast, term loop +0.165, diagonal loop +0.260, 114.91 mW, cells_added 561, cells_moved 5 (566 of 934, 1% of f18's 93,426), LVS and DRC clean; views-eco check 18 of 18; std-cell area and cells are the ECO revision's"
release-1.0,signoff run --release on f18 (base) and f18-e2 (ECO revision) at 6c8f716 (base run started at e77ca7f),release sign-off of both configurations,0.068,0.000,0.035,0,0,,,"SIGNOFF PASS abf: 30 passed (record 20 of 20); SIGNOFF PASS abf_eco: 31 passed (record 21 of 21); ECO setup +0.101 slow, hold +0.035 fast, IR 0.090%, 114.91 mW; setup and hold in this row are the base's"
release-1.1,signoff run --release on f18 (base) and f18-e2 (ECO revision) at b1cd784 and again at da5ceb9 with the bench case ring_handshake/update_window (6 jobs each),release sign-off of both configurations,0.068,0.000,0.035,0,0,,,"SIGNOFF PASS abf: 30 passed (record 20 of 20); SIGNOFF PASS abf_eco: 31 passed (record 21 of 21); gate simulation 24 of 24 on each; mutants 28 of 30 and 20 of 20 with the same two survivors; setup and hold in this row are the base's"
drc-full-f18,f18's GDS with the kit's extra DRC rules and density deck (signoff/abf_drc_full.toml --only drc at b1cd784),DRC with extra rules and density,,,,,14,,,"862 rules, 110 min; extra rules clean; only the 14 density items fail (no fill in the block): Activ 26.82%, GatPoly 17.66%, Metal1 21.56%, Metal2 11.05%, Metal3 13.37%, Metal4 11.25%, Metal5 6.45%, TopMetal1 6.26%, TopMetal2 0%; runs/release_1_1.rst"
drc-full-e2,e2's GDS with the kit's extra DRC rules and density deck (signoff/abf_drc_full.toml --only drc -D flow=build/flow_eco at b1cd784),DRC with extra rules and density,,,,,14,,,"862 rules, 106 min; extra rules clean; only the 14 density items fail, as on f18 (within 0.04 points per layer); runs/release_1_1.rst"
release-1.2,signoff run --release on f18 (base) and f18-e2 (ECO revision) at 569f448 with the bench case config_midblock/race_late and the race window checks (3 jobs each beside a layout run),release sign-off of both configurations,0.068,0.000,0.035,0,0,,,"SIGNOFF PASS abf: 30 passed (record 20 of 20); SIGNOFF PASS abf_eco: 31 passed (record 21 of 21); 87 min; gate simulation 24 of 24 on each; mutants with the same two survivors; coverage 99.88% lines; races at P = 1: race 15 (change 1416/1417), race_late 14 (6225/6226); setup and hold in this row are the base's"
f18-r,make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 from an empty build folder at 43266d7 (checkout moved to 107f55d during the ECO rounds; base half only),sign-off (base SIGNOFF PASS; ECO half stopped in the late stage),0.068,0.000,0.035,0,0,1721488,64441,"synthesis to GDS 4.2 h (02:11 to 06:23; detailed route 105 min), base sign-off 45 min; SIGNOFF PASS abf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record; runs/signoff.csv written equal to the committed one; every stage report (synthesis to ECO round 2) equal to f18's; final netlist equal; GDS equal but for header dates; gatesim 24 of 24; mutants same two survivors"
