run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
size-1,femc_bank,synth,n/a,n/a,n/a,n/a,n/a,13567,68726,first synthesis at WAIT_ENTRIES 128 (estimate 67000)
size-2,femc_bank,synth,n/a,n/a,n/a,n/a,n/a,13226,67028,WAIT_ENTRIES 119 chosen (nearest 67000)
port-1,femc_port,place,-24.6,-847.0,-8.9,n/a,n/a,10684,47756,provisional outline; rst_n tree and SEC-DED check late
port-2,femc_port,place,-16.4,-23.4,-7.7,n/a,n/a,10604,46946,reset budget 200 ps; synthesis derate 5%
bank-1,femc_bank,place,-15.3,-74.9,-7.0,n/a,n/a,15510,73768,first placement; wait-table picker late
port-3,femc_port,place,68.3,0.0,-10.7,n/a,n/a,10111,43097,frozen outline; port RTL revised
top-1,femc,place,-267.6,-6061.8,-7.3,n/a,n/a,122634,9774,repair buffers on port-to-partition joins
top-2,femc,place,25.5,0.0,-7.3,n/a,n/a,122535,8512,straight joins kept from repair
bank-2,femc_bank,place,-6.8,-14.5,-7.0,n/a,n/a,15536,73966,same netlist; register-file early check derate removed
port-4,femc_port,place,67.4,0.0,-10.9,n/a,n/a,10085,43218,port RTL revised again (41037 cells)
top-3,femc,place,20.5,0.0,-10.1,n/a,n/a,122533,8565,placed on the new partition views
bank-3,femc_bank,place,3.5,0.0,-7.8,n/a,n/a,15488,73371,bank RTL revised (67145 cells at WAIT_ENTRIES 119)
top-4,femc,place,85.4,0.0,-10.1,n/a,n/a,122511,8261,placed on the bank-3 and port-4 views
bank-4,femc_bank,place,-69.0,-4153.9,-6.9,n/a,n/a,15508,72969,ECO cluster region and 68 spares; store-data buffer still at 84% of the width
bank-5,femc_bank,place,-7.3,-14.7,-7.0,n/a,n/a,15579,73158,store-data buffer moved to 40% of the width beside the decision logic
top-5,femc,place,78.8,0.0,-10.1,n/a,n/a,122511,8286,placed on the bank-5 views
bank-6,femc_bank,place,-335.3,-181648.0,n/a,n/a,n/a,n/a,n/a,FETCH_ADD returns beside the entry mux (76764 cells after synthesis); F3 id through lock-list lookup and walk claim
bank-7,femc_bank,place,37.7,0.0,-8.6,n/a,n/a,17253,82284,lock list and claimed tail registered; S2 lock compare restructured; slice at 65.3% of its outline
size-3,femc_bank,synth,n/a,n/a,n/a,n/a,n/a,14756,75874,outline regenerated: die 393.12 um; slice 338.256 x 86.4 um; port unit 41.904 x 388.8 um
bank-8,femc_bank,place,17.2,0.0,-6.7,n/a,n/a,17261,82791,placed on the size-3 outline (75867 standard cells after synthesis)
port-5,femc_port,place,72.6,0.0,-10.8,n/a,n/a,10090,43459,placed on the size-3 outline (41172 cells after synthesis)
top-6,femc,place,73.3,0.0,-7.5,n/a,n/a,134686,8268,placed on the bank-8 and port-5 views; die 393.12 um
bank-route-3,femc_bank,final,11.4,0.0,8.8,0,0,18538,n/a,routed at RTL freeze; whole sign-off fails only on a stale pending mutant row
port-route-3,femc_port,final,8.6,0.0,5.3,0,0,11586,n/a,routed at RTL freeze; whole sign-off fails on unread reserved flit bits (now listed) and a missing record
top-route-3,femc,final,-3.0,-4.5,10.2,0,0,135175,n/a,port unit supply bridged to the top grid; reset pins constrained; flat SS setup -17.2 hold -2.0
bank-route-4,femc_bank,final,10.7,0.0,8.2,0,0,n/a,n/a,port buffers locked at the pins; 30 ps hold margin on DRAM and scan pins; SS-only setup ECO stage
port-route-4,femc_port,final,-6.7,n/a,5.1,0,0,12068,n/a,port buffers locked at the pins (view pin loads from 47 fF to under 1.2 fF); -6.7 ps on the SPEF read back, +7.6 ps on the ECO session's extraction
top-route-4,femc,final,-14.0,-254.1,1.1,0,0,n/a,n/a,on bank-route-4 and port-route-4; straight joins kept from routing repair; sign-off slew items pass; DRAM return inputs miss setup
bank-route-5,femc_bank,final,9.0,0.0,8.2,0,0,18463,n/a,DRAM budget 440 to 460 ps for the top's DRAM return inputs
top-route-5,femc,final,-5.6,-63.3,8.0,0,0,134981,n/a,on bank-route-5 and port-route-4; scan joins to inner slices repaired; sign-off setup -9.2 ps on DRAM return inputs; flat SS setup -8.0 hold met
bank-route-6,femc_bank,final,5.3,0.0,6.7,0,0,18583,n/a,DRAM input budget 490 ps (outputs 460 ps)
top-route-6,femc,final,-14.2,-14.2,-5.8,0,0,135025,n/a,on bank-route-6 and port-route-4; sign-off setup +1.0 ps on DRAM return inputs and hold -1.2 ps on network inputs into the port unit (--only slack)
bank-route-7,femc_bank,final,11.0,0.0,7.9,0,0,18710,n/a,port registers moved to their pins and locked (513)
port-route-5,femc_port,final,14.8,0.0,5.1,0,0,11936,n/a,port registers moved to their pins and locked (2105); network inputs keep 40 ps of hold
top-route-7,femc,final,9.7,0.0,9.1,0,0,135038,n/a,on bank-route-7 and port-route-5; sign-off setup +25.3 ps hold +9.0 ps (--only slack); routed check fails: hold buffers 10.3 to 11.5 um from 5 slice DRAM output pins
bank-route-8,femc_bank,final,11.8,0.0,7.2,0,0,18705,n/a,wires from pins to port buffers kept from repair
port-route-6,femc_port,final,12.5,0.0,5.2,0,0,11980,n/a,wires from pins to port buffers kept from repair
top-route-8,femc,final,32.2,0.0,5.0,0,0,134971,n/a,on bank-route-8 and port-route-6; sign-off setup +19.3 ps hold +6.8 ps (--only slack); flat timing met at SS and FF
bank-9,femc_bank,place,-29.0,-368.4,-25.7,n/a,n/a,18768,91646,80-entry tracker and 16 operand flop rows (81820 cells after synthesis); S2 lock id late; global route later without overflow
bank-10,femc_bank,place,-57.4,-1809.1,-25.9,n/a,n/a,18888,92869,tracker's own S2 key copy and S4 lock after the id encoder; repair stopped early (-260 ps before repair)
bank-11,femc_bank,place,27.6,0.0,-25.4,n/a,n/a,18739,91991,each wait-table group of 32 loads its own S2 key copy; wait table placed over the register files; global route overflow
bank-12,femc_bank,place,31.2,0.0,-25.8,n/a,n/a,18909,n/a,key copies in the entry mux module; global route overflow (2871 nets across the east tag ways for 1881 tracks)
bank-13,femc_bank,place,10.0,0.0,-25.2,n/a,n/a,18869,n/a,bank-12 with cell density capped at 50% between the register files; global route overflow (2329 nets for 1829 tracks)
bank-14,femc_bank,place,-58.1,-1175.9,-25.3,n/a,n/a,18840,n/a,bank-11 with a placement guide for the queues; guide not followed
bank-15,femc_bank,place,9.4,0.0,-25.9,n/a,n/a,n/a,n/a,no key copies; S4 lock after the id encoder (81700 cells after synthesis); 959 nets across the east tag ways
top-route-9,femc,final,14.1,0.0,10.2,0,0,135084,n/a,on bank-route-8 and port-route-6; partition clock pins trimmed after the tree; clock balance worst 12.5 ps SS and 15.4 ps FF; sign-off not run
bank-route-9,femc_bank,final,7.0,0.0,8.4,0,0,20054,101826,bank-15 routed (global route -47.7 ps, recovered by repair on extracted wires); sign-off slack +2.6 ps setup and +8.3 ps hold (--only slack)
port-route-7,femc_port,final,12.5,0.0,5.2,0,0,11980,64336,port-route-6 rebuilt after the clock trim joined the tree stage's inputs; same figures
top-route-10,femc,final,13.0,0.0,8.5,0,0,135006,12558,on bank-route-9 and port-route-7 with the partition clock trim; sign-off slack +4.2 ps setup and +9.1 ps hold (--only slack); flat timing met at SS and FF
bank-replay-1,femc_bank,eco,6.1,0.0,8.4,n/a,0,20053,101822,first replay-priority RTL patch as an ECO on bank-route-9: 22 spare gates and 3 spare flops; 14 cells counted against 300; 0 router markers; equivalent to the patched RTL through its synthesis
bank-replay-2,femc_bank,eco,4.8,0.0,8.4,n/a,0,20056,101838,revised replay-priority RTL patch as an ECO on bank-route-9: 27 spare gates and 3 spare flops (SLVT in place); 16 cells added (11 by repair); 31 cells counted against 300 (sign-off: 22 added or moved); 0 router markers; equivalent to the patched RTL through its synthesis; frozen table passes
release-bank,femc_bank,final,7.0,0.0,8.4,0,0,20054,101826,make signoff on a clean checkout of 0a1ac24: same layout as bank-route-9; whole sign-off SIGNOFF PASS (setup +2.6 ps SS; hold +8.3 ps FF)
release-port,femc_port,final,12.5,0.0,5.2,0,0,11980,64336,make signoff on a clean checkout of 0a1ac24: same layout as port-route-7; whole sign-off SIGNOFF PASS (setup +24.6 ps SS; hold +2.4 ps FF)
release-top,femc,final,13.0,0.0,8.5,0,0,135006,12558,make signoff on a clean checkout of 0a1ac24: same layout as top-route-10; whole run failed gatesim on an assertion and was killed out of memory; rerun on 4aa0e8e: SIGNOFF FAIL on levels only (partition runs predate the assertion change); 3 tool rows open; setup +4.2 ps hold +9.1 ps
final-bank,femc_bank,final,7.0,0.0,8.4,0,0,20054,101826,make signoff-base on a clean checkout of d615dfc: same layout as bank-route-9; whole sign-off SIGNOFF PASS (setup +2.6 ps SS; hold +8.3 ps FF; mutants 27 of 30 and 18 of 20)
final-port,femc_port,final,12.5,0.0,5.2,0,0,11980,64336,make signoff-base on a clean checkout of d615dfc: same layout as port-route-7; whole sign-off SIGNOFF PASS (setup +24.6 ps SS; hold +2.4 ps FF)
final-top,femc,final,13.0,0.0,8.5,0,0,135006,12558,make signoff-base on a clean checkout of d615dfc: same layout as top-route-10; first whole run killed out of memory; second run in the same checkout SIGNOFF OPEN with the 3 tool rows only (setup +4.2 ps SS; hold +9.1 ps FF; mutants 27 of 30 and 16 of 20)
release-bank-replay,femc_bank,eco,4.8,0.0,8.4,n/a,0,20056,101838,make signoff-replay on a clean checkout of 2950507 in the build of the base call: same layout as bank-replay-2; whole sign-off SIGNOFF PASS (setup +2.8 ps SS; hold +8.3 ps FF; mutants 27 of 30 and 18 of 20; raw wake-to-replay 6; 22 cells added or moved)
release-top-replay,femc,final,13.0,0.0,8.5,0,0,135006,12558,make signoff-replay on a clean checkout of 2950507: the base top's layout on the revised slice; SIGNOFF FAIL on mutants (25 of 30 against 26) with the 3 tool rows open (setup +4.2 ps SS; hold +9.1 ps FF)
bank-route-10,femc_bank,final,6.5,0.0,8.6,0,0,20010,101815,mended RTL (seven-cycle write-slot wait; queues store on every return) with long late nets spaced and hold buffers taken out of late paths; sign-off slack +12.3 ps setup and +7.8 ps hold (--only slack)
port-route-8,femc_port,final,18.1,0.0,5.1,0,0,12643,68367,two read ports per response buffer and reset-cleared crossbar selections; routed utilization 77.6%; sign-off slack +35.1 ps setup and +3.8 ps hold (--only slack)
top-route-11,femc,final,15.9,0.0,9.5,0,0,134938,11459,on bank-route-10 and port-route-8 with the bridge payload held through resets; clock balance check fails (u_bank1 against u_port 35.8 ps at SS)
top-route-12,femc,final,17.6,0.0,10.0,0,0,134961,12016,on bank-route-10 and port-route-8 with the clock trim on the clock check's measure at SS and FF; clock balance check passes (worst slice to port unit 17.4 ps at FF); flat timing met (+11.8 ps SS setup; +5.0 ps FF hold)
bank-route-11,femc_bank,final,8.9,0.0,8.9,0,0,21749,114706,mended RTL for FETCH_ADD mixes (response queue of 16 answers yielding while more than 4 slots are free; data-return and FETCH_ADD queues of 12 with credits back at the slot; sum credit taken at the write) and the eco stage's hold check at FF alone on a SPEF with repair at SS and FF; routed utilization 76.8%; outline sizing 66.4% listed
top-route-13,femc,final,12.1,0.0,12.1,0,0,135006,12643,on bank-route-11 and port-route-8 (DEF rebuilt byte-identical) with ECC counters that add every event; clock balance passes (worst slice to port unit 21.5 ps at FF); flat timing met (+8.9 ps SS setup; +5.1 ps FF hold)
bank-replay-3,femc_bank,eco,5.6,0.0,8.4,n/a,0,21753,114750,replay-priority patch as an ECO on bank-route-11: tracker_free_q on a fourth spare flop; loss detect on the count's top bit; input hold as one AOI211; every copy of the write-slot hold's first net masked; 59 cells counted (49 added; 5 removed; 4 resized; 4 renamed) against 300; 0 router markers; netlist equal to the patched synthesis
top-replay-3,femc,final,12.1,0.0,12.1,0,0,135006,12643,the base top's routed database (top-route-13) on bank-replay-3 and port-route-8; DEF equal to the base top's; clock balance passes (worst slice to port unit 21.4 ps at FF)
port-route-9a,femc_port,route,-6.7,n/a,n/a,0,8764,13437,n/a,response buffers of 24 entries with early credit return and ECC events at the check in the 41.904 um outline; 82% after global route repair with half the die above what detailed routing can fill; detailed routing left 8764 violations and extraction failed
port-route-9b,femc_port,final,13.0,0.0,2.5,0,0,13262,73807,the same RTL with the ECC event ports' bank field in the outline widened to 44.064 um (channel east of it 6.48 um); routed at 77%; the structure check refused the bank field's four constant bits
port-route-9,femc_port,final,3.8,0.0,4.9,0,0,13767,76967,bank field gone; routed utilization 80.4% (listed miss); whole sign-off SIGNOFF PASS (setup +13.4 ps SS; hold +2.9 ps FF; mutants 30 of 30 and 19 of 20; coverage 100% and 100%)
top-route-14a,femc,final,8.0,0.0,10.4,0,0,135904,13341,on bank-route-11 and port-route-9b; clock check fails (u_bank0 against a first-stage event retime flop 90 um south of the strip 31.9 ps at SS); a placement guide of the retime flops to the strip made setup -26.7 ps and was dropped
top-route-14,femc,final,8.0,0.0,11.0,0,0,135864,12798,on bank-route-11 and port-route-9; network request pins -6.9 ps at SS until the eco stage put one BUFx12f (SLVT) before the port unit's clock pin (+18.7 ps at SS); clock balance passes (worst slice to port unit 25.9 ps at FF); flat setup -6.0 ps at SS on u_bank3's DRAM write data (listed miss)
top-replay-4,femc,final,8.0,0.0,11.0,0,0,135864,12798,the base top's routed database (top-route-14) on bank-replay-3 and port-route-9; DEF equal to the base top's; clock balance passes (worst slice to port unit 25.8 ps at FF)
