run,date,rtl_commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
port_place_1,2026-12-24,d14ef6d,rxb_port,placement,-0.1,-0.1,-4.5,,,3205.2,19826,place_1.rst
top_place_1,2026-12-24,d14ef6d,rxb_top,placement,-381.9,-848068.7,-14.1,,,9898.4,83472,place_1.rst
port_place_2,2026-12-24,daa7bdf,rxb_port,placement,-0.1,-0.1,-4.5,,,3205.2,19826,place_1.rst
top_place_2,2026-12-24,daa7bdf,rxb_top,placement,-797.7,-311726.9,-15.8,,,7739.9,69808,place_1.rst
top_place_3,2026-12-24,uncommitted,rxb_top,placement,-138.0,-56927,-16.6,,,,71565,place_2.rst
top_place_4,2026-12-24,67a0117,rxb_top,placement,-132.4,-57704,-14.8,,,,72189,place_2.rst
top_place_4_sched,2026-12-24,67a0117,rxb_top,placement (retimed with the SRAM offset),-213.4,,,,,,72189,place_2.rst
port_place_3,2026-12-24,de115ca,rxb_port,placement (8 threads),-3.5,-3.5,-4.4,,,3202.9,19766,place_3.rst
top_place_5,2026-12-24,de115ca,rxb_top,placement with the SRAM offset,-22.6,-592.3,14.4,,,8184.1,71788,place_3.rst
port_place_4,2026-12-24,25e213b,rxb_port,placement with scan flops and chains (8 threads),0.3,0.0,1.0,,,3656.3,19892,place_4.rst
top_place_6,2026-12-24,efdcfb7,rxb_top,placement with scan and the SRAM offset,-28.8,-44.0,15.3,,,9070.7,73252,place_4.rst
top_place_7,2026-12-24,5ffee0b,rxb_top,placement with scan and the SRAM offset (test_mode buffered),-28.8,-44.0,15.3,,,9071.5,73256,place_4.rst
port_place_5,2026-12-24,5ffee0b,rxb_port,placement with scan flops and chains (8 threads),0.3,0.0,1.0,,,3656.3,19892,place_4.rst
port_cts_1,2026-12-24,efdcfb7,rxb_port,clock tree with the placement-order chains (stopped in hold repair at the buffer limit),,,,,,,,route_1.rst
port_cts_2,2026-12-24,efdcfb7,rxb_port,clock tree with chains reordered by leaf and repair,3.6,0.0,1.3,,,3824.8,21418,route_1.rst
port_grt_1,2026-12-24,efdcfb7,rxb_port,global route after repair,-6.3,-28.1,2.1,0,,3825.6,21429,route_1.rst
port_route_1,2026-12-24,efdcfb7,rxb_port,detailed route (extracted),-24.9,-215.3,1.1,0,0,3798.4,20495,route_1.rst
port_final_3,2026-12-24,efdcfb7,rxb_port,Vt-swap ECO fill GDS and views (extracted; SIGNOFF PASS),1.9,0.0,1.1,0,0,3798.4,20495,route_1.rst
top_place_8,2026-12-24,efdcfb7,rxb_top,placement on the partition's final views,-16.1,-50.6,15.2,,,8742.7,61166,cts_top_1.rst
top_cts_1,2026-12-24,efdcfb7,rxb_top,clock trees with scheduled branches and repair (estimate),-27.4,-4782.4,-1.9,,,9413.4,68651,cts_top_1.rst
top_grt_1,2026-12-24,efdcfb7,rxb_top,global route stopped in its overflow iterations,,,,not converged,,,,cts_top_1.rst
top_signoff_1,2026-12-24,efdcfb7,rxb_top,whole sign-off run without a routed top (SIGNOFF FAIL; gate simulation 0 of 12),,,,,,,,gatesim_1.rst
top_gatesim_2,2026-12-24,120cc38,rxb_top,gate simulation of the synthesized top (12 of 12),,,,,,,,gatesim_1.rst
top_place_9,2026-12-24,120cc38,rxb_top,placement on the frozen RTL,-34.5,-1176.8,15.3,,,8821.4,61440,cts_top_1.rst
top_cts_2,2026-12-24,120cc38,rxb_top,clock trees with scheduled branches and repair (estimate),-44.1,-12339.0,-1.7,,,,,cts_top_1.rst
top_cts_3,2026-12-24,120cc38,rxb_top,tree with a branch a register file and leaves sized after legalisation (dropped),,,,,,,,cts_top_1.rst
top_cts_4,2026-12-24,120cc38,rxb_top,clock trees with scheduled branches and repair on the committed flow (estimate),-44.1,-12339.0,-1.7,,,9481.6,68805,cts_top_1.rst
top_grt_diag_1,2026-12-24,120cc38,rxb_top,global route diagnosis on the top_cts_4 tree (3 overflow iterations),,,,212506,,,,grt_top_1.rst
top_place_10,2026-12-24,120cc38,rxb_top,placement with pins under the partitions and no rows in the gaps and banks turned (intermediate floorplan),-17.5,-222.1,15.1,,,8646.8,59640,grt_top_1.rst
top_grt_diag_2,2026-12-24,120cc38,rxb_top,global route diagnosis on top_place_10 (3 overflow iterations),,,,77792,,,,grt_top_1.rst
top_cts_5,2026-12-24,120cc38,rxb_top,tree on top_place_10 with the MAC nets kept from hold repair (dropped; rx hold -111.4 ps),-32.6,-6291.0,-111.4,,,,,grt_top_1.rst
top_place_11,2026-12-24,120cc38,rxb_top,placement with the south strip and spread host pins and density 0.5 (committed floorplan),-31.6,-123.1,15.3,,,8774.2,61115,grt_top_1.rst
top_grt_diag_3,2026-12-24,120cc38,rxb_top,global route diagnosis on top_place_11 (3 overflow iterations),,,,38975,,,,grt_top_1.rst
top_place_11r,2026-12-24,120cc38,rxb_top,placement as top_place_11 with routability-driven global placement (uncommitted; dropped),-37.9,-479.9,15.1,,,8770.8,61105,grt_top_1.rst
top_grt_diag_4,2026-12-24,120cc38,rxb_top,global route diagnosis on top_place_11r (3 overflow iterations),,,,37507,,,,grt_top_1.rst
top_place_12,2026-12-24,120cc38,rxb_top,placement with the top grown 1.1 times at 2:1 and the bank tiles spread (committed floorplan),-20.6,-78.2,15.2,,,8776.3,61259,grt_top_1.rst
top_grt_diag_5,2026-12-24,120cc38,rxb_top,global route diagnosis on top_place_12 (3 overflow iterations),,,,3991,,,,grt_top_1.rst
top_cts_6,2026-12-24,120cc38,rxb_top,clock trees and repair on top_place_12 (estimate; u_port0 branch 57.5 ps early),-45.2,-1339.6,-2.0,,,9654.9,71550,grt_top_1.rst
top_grt_7,2026-12-24,120cc38,rxb_top,global route with repair on top_cts_6 by make at 8 threads (stopped after an hour with 18 of 100 overflow iterations begun),,,,,,,,grt_top_2.rst
top_place_13,2026-12-24,120cc38,rxb_top,placement with the hand-placed pins inside the die,-33.9,-172.6,14.8,,,8769.6,61134,grt_top_2.rst
top_grt_diag_6,2026-12-24,120cc38,rxb_top,global route diagnosis on top_place_13 with M4 and M5 reserve 0.2 and M6 and M7 0.1 (3 overflow iterations),,,,250,,,,grt_top_2.rst
top_grt_diag_7,2026-12-24,120cc38,rxb_top,global route diagnosis as top_grt_diag_6 with 40 overflow iterations (zero after 13),,,,0,,,,grt_top_2.rst
top_place_14,2026-12-24,120cc38,rxb_top,placement grown 1.2 times (uncommitted; dropped),-16.1,-16.1,15.4,,,8906.0,61703,grt_top_2.rst
top_grt_diag_8,2026-12-24,120cc38,rxb_top,global route diagnosis on top_place_14 with 0.25 reserve (3 overflow iterations),,,,800,,,,grt_top_2.rst
top_cts_7,2026-12-24,120cc38,rxb_top,tree and repair on top_place_13 (estimate; 102 registers after 560 ps),-54.7,-31676.5,-6.8,,,9666.5,71654,grt_top_2.rst
top_tree_9,2026-12-24,120cc38,rxb_top,tree on top_place_13 with -balance_levels (same tree; dropped),,,,,,,,grt_top_2.rst
top_tree_10,2026-12-24,120cc38,rxb_top,tree on top_place_13 with -distance_between_buffers 50 (latest register 752 ps; dropped),,,,,,,,grt_top_2.rst
top_grt_8,2026-12-24,120cc38,rxb_top,global route on top_cts_7 with the new reserve at 8 threads (zero overflow after 16 iterations; before repair; stopped in repair),-441.8,-411266.2,-231.5,0,,,,grt_top_2.rst
top_cts_8,2026-12-24,120cc38,rxb_top,tree with late leaves moved (within 80 um) and repair on top_place_13 (estimate),-45.5,-10168.6,-14.5,,,9660.9,71556,grt_top_2.rst
top_grt_diag_9,2026-12-24,120cc38,rxb_top,global route diagnosis on top_cts_8 with 40 overflow iterations (zero overflow; banks 250 to 302 ps after plan),,,,0,,,,grt_top_2.rst
top_tree_12,2026-12-24,120cc38,rxb_top,tree with late leaves moved within 150 um on top_place_13 (stopped before repair),,,,,,,,grt_top_2.rst
top_place_15,2026-12-24,120cc38,rxb_top,placement with the clock pin at the partitions' north edge (one clock trunk),-29.0,-276.9,15.5,,,8777.8,61160,grt_top_2.rst
top_tree_13,2026-12-24,120cc38,rxb_top,tree on top_place_15 with one clock trunk (34 late leaves; 2 h 15 min),,,,,,,,grt_top_2.rst
top_cts_9,2026-12-24,120cc38,rxb_top,tree and repair on top_place_15 with one clock trunk (estimate; schedule within 6.6 ps),-67.7,-25643.3,-2.2,,,9658.2,71567,grt_top_2.rst
top_grt_diag_10,2026-12-24,120cc38,rxb_top,global route diagnosis on top_cts_9 (zero overflow after 14 iterations; scheduled groups up to 114 ps off plan),,,,0,,,,grt_top_2.rst
top_grt_diag_11,2026-12-24,120cc38,rxb_top,global route diagnosis on top_cts_9 with the clock nets held to M5 to M7 at 8 threads (zero overflow after 26 iterations in 36 min; groups up to 214 ps off plan; found finished after the record was written),,,,0,,,,grt_top_3.rst
top_tree_14,2026-12-24,120cc38,rxb_top,tree on top_place_15 with the scheduled trunk in the strip under the partitions (uncommitted; far groups 337 ps after plan and mean register arrival 698.8 ps; stopped and dropped),,,,,,,,grt_top_3.rst
top_cts_10,2026-12-24,120cc38,rxb_top,tree with batched leaf moves and repair on top_place_15 at 8 threads (estimate; tree stage 17.5 min),-30.0,-2273.4,-29.8,,,9666.5,71641,grt_top_3.rst
top_grt_9,2026-12-24,120cc38,rxb_top,global route with branch tuning on top_cts_10 at 8 threads (zero overflow; groups within 31.2 ps but banks 6 and 7 84 ps late; stopped by EST-0104 before repair),,,,0,,,,grt_top_3.rst
top_grt_10,2026-12-25,120cc38,rxb_top,global route with branch tuning at 16 ps a buffer on top_cts_10 (banks 4 to 7 and partitions 2 and 3 240 to 319 ps late; repair stopped after an hour),-603.0,-1000045.7,-229.9,0,,9653.0,71591,grt_top_3.rst
top_tree_16,2026-12-25,120cc38,rxb_top,tree with the scheduled leaves on register-tree buffers (uncommitted; groups 17 to 254 ps after plan; dropped),,,,,,,,grt_top_3.rst
top_tree_17,2026-12-25,120cc38,rxb_top,tree with a trunk buffer every 50 um (far groups 206.9 ps after plan and mean register arrival 589.0 ps),,,,,,,,grt_top_3.rst
top_cts_11,2026-12-25,120cc38,rxb_top,repair on top_tree_17 (estimate; latest register clock 692.8 ps),-36.8,-5655.7,-29.8,,,9681.9,71651,grt_top_3.rst
top_grt_11,2026-12-25,120cc38,rxb_top,global route with branch tuning and no repair on top_cts_10 (same route as top_grt_10),-603.0,-1000045.7,-229.9,0,,9653.0,71591,grt_top_3.rst
top_grt_12,2026-12-25,120cc38,rxb_top,global route with branch tuning and no repair on top_cts_11 (11 of 14 groups within 8.3 ps; banks 5 to 7 48 to 118 ps late; mean 625.3 ps),-579.4,-302102.8,-37.9,0,,9673.4,71620,grt_top_3.rst
top_route_1,2026-12-25,120cc38,rxb_top,detailed route of top_grt_12 by make at 12 threads (1 h 29 min; 0 violations and 0 antenna violations),,,,0,0,9673.4,71620,grt_top_3.rst
top_eco_1,2026-12-25,120cc38,rxb_top,Vt-swap ECO of top_route_1 against its extracted parasitics (3191 swaps; no wire touched),-542.7,-157807.6,-41.2,,0,9673.4,71620,grt_top_3.rst
top_final_1,2026-12-25,120cc38,rxb_top,fill and extraction of top_eco_1 with netlist and SPEF and GDS by make (first routed top; SLVT 11.6%),-542.7,-157807.7,-41.2,0,0,9673.4,71620,grt_top_3.rst
top_signoff_2,2026-12-25,120cc38,rxb_top,signoff run signoff/rxb_top.toml whole on top_final_1 (SIGNOFF FAIL; open slack electrical clocks ir size levels record; every other check passes; 27 min),-542.7,-157807.7,-41.2,0,0,9673.4,71620,grt_top_3.rst
port_signoff_4,2026-12-25,120cc38,rxb_port,signoff run signoff/rxb_port.toml whole on port_final_3 again (SIGNOFF PASS; its report had become older than a file the top compares),1.9,0.0,1.1,0,0,3798.4,,route_1.rst
top_signoff_3,2026-12-25,120cc38,rxb_top,signoff run signoff/rxb_top.toml whole with --record on top_final_1 (open slack electrical clocks ir size; levels and record failed only on stale pending rows; 26 min),-542.7,-157807.7,-41.2,0,0,9673.4,71620,grt_top_3.rst
top_place_16,2026-12-25,33dc088,rxb_top,global placement with the write and read buses as chains of taps on the earlier floorplan at 8 threads (read chains uncommitted; staging registers of ports 0 and 3 still drawn to the middle),,,,,,,,grt_top_4.rst
top_place_17,2026-12-25,33dc088,rxb_top,placement with incremental guides and host pins over their home banks at 6 threads (read chains uncommitted; estimate),-56.4,-19388.2,15.3,,,9150.6,65179,grt_top_4.rst
top_grt_diag_12,2026-12-25,33dc088,rxb_top,global route diagnosis on top_place_17 at 6 threads (zero overflow after extra iterations; staging band M2 up to 115%),,,,0,,,,grt_top_4.rst
top_place_18,2026-12-25,33dc088,rxb_top,placement with read trees and no guides at 4 threads (estimate),-68.1,-1044.0,15.4,,,8993.4,64679,grt_top_4.rst
top_grt_diag_13,2026-12-25,33dc088,rxb_top,global route diagnosis on top_place_18 at 5 threads (zero overflow without extra iterations in 2 min 20 s; staging band 66% at most),,,,0,,,,grt_top_4.rst
top_place_19,2026-12-25,33dc088,rxb_top,placement with guides over the partitions' width at 5 threads (estimate),-33.9,-399.4,15.3,,,8913.8,65075,grt_top_4.rst
top_grt_diag_14,2026-12-25,33dc088,rxb_top,global route diagnosis on top_place_19 at 5 threads (zero overflow in 2 min 33 s; staging band 69% at most; 26 of 91 rows full on M4 at x 160),,,,0,,,,grt_top_4.rst
top_place_20,2026-12-25,33dc088,rxb_top,placement with guides over the partitions' width and the band's height at 5 threads (estimate),-51.9,-2451.5,15.3,,,8930.0,65361,grt_top_4.rst
top_grt_diag_15,2026-12-25,33dc088,rxb_top,global route diagnosis on top_place_20 at 5 threads (zero overflow in 2 min 29 s; staging band 71% at most; 13 of 91 rows full on M4 at x 160),,,,0,,,,grt_top_4.rst
top_tree_18,2026-12-25,33dc088,rxb_top,tree on top_place_19 with the 50 um trunk at 8 threads (far groups 188.9 ps after plan; 12 delay buffers; mean register arrival 599.6 ps; 18.6 min),,,,,,,,grt_top_4.rst
top_cts_12,2026-12-25,33dc088,rxb_top,repair on top_tree_18 at 8 threads (estimate; 9404 hold buffers),-121.1,-199402.9,0.7,,,9803.6,75435,grt_top_4.rst
top_grt_13,2026-12-25,33dc088,rxb_top,global route with branch tuning and repair on top_cts_12 at 8 threads (zero overflow; mean register arrival 663.0 ps; 14.7 min),-106.2,-208108.7,2.0,0,,9823.6,75516,grt_top_4.rst
top_tree_19,2026-12-25,33dc088,rxb_top,tree on top_place_20 with the 100 um trunk at 6 threads (far groups 100.5 ps after plan; 7 delay buffers; mean 522.8 ps; every group within 8.4 ps; 12.8 min),,,,,,,,grt_top_4.rst
top_cts_13,2026-12-25,33dc088,rxb_top,repair on top_tree_19 at 6 threads (estimate; 9542 hold buffers),-47.0,-34076.9,0.5,,,9811.7,75765,grt_top_4.rst
top_grt_14,2026-12-25,33dc088,rxb_top,global route with branch tuning and repair on top_cts_13 at 6 threads (zero overflow in 1 min 11 s; every group within 8.1 ps of plan; mean 560.9 ps; before repair -116.9 ps on 3239; 13.5 min),-25.8,-10221.3,2.0,0,,9823.2,75845,grt_top_4.rst
top_route_diag_2,2026-12-25,33dc088,rxb_top,detailed route of top_grt_14 by make at 12 threads (killed by the out-of-memory handler four minutes in; no figures),,,,,,,,grt_top_4.rst
top_route_2,2026-12-25,33dc088,rxb_top,detailed route of top_grt_14 at 12 threads (41 min; 0 violations after five passes; 0 antenna violations),,,,0,0,9823.2,75845,grt_top_4.rst
top_eco_2,2026-12-25,33dc088,rxb_top,Vt-swap ECO of top_route_2 against its extracted parasitics at 12 threads (776 swaps; no wire touched),-81.3,-767.7,-11.3,,0,9823.2,75845,grt_top_4.rst
top_final_2,2026-12-25,33dc088,rxb_top,fill and extraction of top_eco_2 with netlist and SPEF and GDS and views (second routed top; SLVT 11.3%; insertion 417.2 to 565.4 ps; skew 95.4 ps; schedule 16.4 to 32.6 ps short),-81.3,-767.7,-11.3,0,0,9823.2,75845,grt_top_4.rst
port_signoff_5,2026-12-25,120cc38,rxb_port,signoff run signoff/rxb_port.toml whole on port_final_3 with the shift-mode constraints of 5f903ad (fails only record: exceptions 11 against 10 recorded),1.9,0.0,1.1,0,0,3798.4,,grt_top_4.rst
port_signoff_6,2026-12-25,120cc38,rxb_port,signoff run signoff/rxb_port.toml whole with --record on port_final_3 (SIGNOFF PASS),1.9,0.0,1.1,0,0,3798.4,,grt_top_4.rst
top_signoff_4,2026-12-25,33dc088,rxb_top,signoff run signoff/rxb_top.toml whole with --record on top_final_2 (SIGNOFF FAIL; equiv gatesim rtl and power fail on the scan reorder fault; slack electrical clocks ir open; DRC LVS routing crossings mutants pass; 47 min),-81.3,-767.7,-11.3,0,0,9823.2,75845,grt_top_4.rst
top_place_21,2026-12-25,33dc088,rxb_top,floorplan and placement with the flow of 6d1834d (power grid of 19a073a) at 8 threads (same placement as top_place_20),-51.9,-2451.5,15.3,,,8930.0,65361,grt_top_4.rst
top_tree_20,2026-12-25,33dc088,rxb_top,tree on top_place_21 at 8 threads (far groups 100.5 ps after plan; 7 delay buffers; mean 522.8 ps; 14 min),,,,,,,,grt_top_4.rst
top_cts_14,2026-12-25,33dc088,rxb_top,repair on top_tree_20 at 8 threads (estimate; 9542 hold buffers),-47.0,-34068.0,0.5,,,9811.5,75763,grt_top_4.rst
top_grt_15,2026-12-25,33dc088,rxb_top,global route with branch tuning and repair on top_cts_14 at 8 threads (zero overflow; tuning settled in three rounds; every group within 7.1 ps; mean 561.1 ps; 15.8 min),-33.4,-11140.6,1.9,0,,9826.1,75867,grt_top_4.rst
top_route_3,2026-12-25,33dc088,rxb_top,detailed route of top_grt_15 at 12 threads (67 min; 0 violations; 0 antenna violations),,,,0,0,9826.1,75867,grt_top_4.rst
top_final_3,2026-12-25,33dc088,rxb_top,Vt-swap ECO (934 swaps) and fill and extraction with netlist and SPEF and GDS and views at 12 threads (insertion 408.7 to 572.1 ps; skew 100.2 ps; schedule 19.3 to 55.3 ps short; SLVT 11.4%),-48.3,-1571.1,-14.9,0,0,9826.1,75867,grt_top_4.rst
top_signoff_5,2026-12-25,33dc088,rxb_top,signoff run signoff/rxb_top.toml --only equiv rtl gatesim power ir slack clocks electrical lvs routing on top_final_3 (all pass but slack clocks electrical; IR 0.85% and 1.02%; power 229.3 mW; 20 min),-48.3,,-14.9,0,,9826.1,75867,grt_top_4.rst
top_eco_3,2026-12-25,33dc088,rxb_top,routed ECO round 1 on top_route_3 at 12 threads: the clock on extracted wires (order and link split; 31 chain delay buffers out; one early and one late register leaf; one slow clock pin) and an incremental route of the 32 changed nets (one DRT-1231 restart; 100 violations left; used only to measure: banks 101.1 to 109.7 ps lead; order 164.5 and link 175.2 ps; mean 517.9 ps; 30 min),-82.8,-37716.4,-9.4,,100,9820.4,75846,eco_top_1.rst
top_eco_4,2026-12-25,33dc088,rxb_top,routed ECO round 2 on top_eco_3 at 12 threads: order and link +3 delay buffers; banks 6 and 7 -1; repair (1396 resized; 8 cloned; 25 hold buffers; -18.3 ps estimated); every net routed again (0 violations; 0 antenna; 58 min; 33.3 GB),-86.7,-9140.7,1.4,0,0,9829.9,75887,eco_top_1.rst
top_final_4,2026-12-25,33dc088,rxb_top,Vt-swap ECO of top_eco_4 (244 swaps) with fill and extraction and netlist and SPEF and GDS (skew 66.2 ps; insertion 389.1 to 550.3 ps; 13 of 14 groups within 15 ps; link 17.3 ps off),-35.1,-2087.4,1.4,0,0,9829.9,75887,eco_top_1.rst
top_partial_6,2026-12-25,33dc088,rxb_top,signoff run signoff/rxb_top.toml --only slack clocks electrical on top_final_4 (clocks pass: clock slew and port-register skew; slack 41 of 42 items: func setup at SS -35.1 ps on 159; hold +1.4 ps; slew over on 63 pins; 33 min beside a route),-35.1,-2066.0,1.4,,,9829.9,75887,eco_top_1.rst
top_eco_5,2026-12-25,33dc088,rxb_top,routed ECO round 3 on top_eco_4 at 12 threads: link +1 delay buffer; banks 4 and 5 and u_port0 and u_port2 -1; repair with 25 ps setup and 20% slew margin (41 nets buffered; 1541 resized; 46 cloned; 3 hold buffers; -32.7 ps estimated); every net routed again (0 violations; 0 antenna; 58 min; 33.2 GB),-127.4,-17649.5,2.0,0,0,,,eco_top_1.rst
top_final_5,2026-12-25,33dc088,rxb_top,Vt-swap ECO of top_eco_5 (243 swaps) with fill and extraction and netlist and SPEF and GDS and views (every group within 8.7 ps of plan; skew 65.6 ps; insertion 398.5 to 550.2 ps; SLVT 13.4%; hold buffers 7.13%),-35.7,-3515.5,2.0,0,0,9850.5,75965,eco_top_1.rst
top_partial_7,2026-12-25,33dc088,rxb_top,signoff run signoff/rxb_top.toml --only slack clocks electrical on top_final_5 at -j 6 (clocks pass; slack 41 of 42 items: func setup at SS -35.2 ps on 259; hold +2.0 ps; slew over on 39 pins),-35.2,-3397.0,2.0,,,9850.5,75965,eco_top_1.rst
top_signoff_6,2026-12-25,33dc088,rxb_top,signoff run signoff/rxb_top.toml whole with --record on top_final_5 at -j 8 (SIGNOFF OPEN: 27 checks pass with DRC and LVS and equiv and gatesim and IR 1.02% and clocks and mutants; slack and electrical open; 48 min),-35.2,-3397.0,2.0,0,0,9850.5,75965,eco_top_1.rst
top_probe_1,2026-12-25,33dc088,rxb_top,analysis of top_final_5 with its SPEF at 2 threads (host flops on 130 leaves at 496.8 to 550.0 ps against a mean of 516.4; worst leaf 16 ps after the mean; bank read into host_data +76.1 ps; 11 flops behind partition outputs under 22 ps of hold slack by the view),-35.2,,,,,,,setup_top_1.rst
top_synth_dev_1,2026-12-25,3e54cf9,rxb_top,synthesis with the kept host data selects at 2 threads (one NOR2 and the kept AO22 on host_ready),,,,,,7343.9,57168,setup_top_1.rst
scan_stitch_1,2026-12-25,33dc088,rxb_top,global placement of the synthesized top of 33dc088 with the entry flops at 2 threads (four entry flops 4 to 6 um from their pins; 12 chains; every scan flop on a chain),,,,,,,,setup_top_1.rst
port_repro_1,2026-12-25,120cc38,rxb_port,make port-final port-abstract in a clean clone of f9edc55 at 12 threads (32 min 22 s; 6_final.def identical to port_final_3's but for its header),,,,,,,,setup_top_1.rst
rel1_grt_probe,2026-12-25,3e54cf9,rxb_top,fresh global route of the release run's 5_1_grt at 3 threads (register mean 561.4 ps where the stage's tuning read 585.7; failing classes: write picks into banks 1194 at -100.9; partition cell_ptr into staging 1572 at -64.7; host_ready 394 at -59.5; lane_select 361 at -84.7),-100.9,,,0,,,,release_1.rst
rel1_route_probe,2026-12-25,3e54cf9,rxb_top,the release run's detailed route (49 min at 12 threads; 0 DRC; 0 antenna) extracted before any ECO (mean 521.7 ps; groups 27 to 62 ps late; cell_ptr into staging 2863 at -114.9; lane_select 696 at -99.7; write picks 617 at -59.0; host_ready 274 at -67.2; scan_in[4] into scan_entry_4 -43.0 through repeaters 220 um east),-129.8,-139836.2,-27.3,,0,,,release_1.rst
scan_stitch_2,2026-12-25,33dc088,rxb_top,global placement of the synthesized top of 33dc088 with the entry stitch that removes the port's repeaters at 2 threads (0 1 3 and 4 repeaters removed on chains 0 2 4 and 6),,,,,,,,release_1.rst
rel1_leaf_probe,2026-12-25,3e54cf9,rxb_top,the late-leaf rule after 3e54cf9 measured on the release run's route extraction at 2 threads without edits (12 of 13 late leaves to level-3 to level-5 tree buffers predicted 0.2 to 18.1 ps from the mean; one left),,,,,,,,release_1.rst
rel1_eco_1,2026-12-25,3e54cf9,rxb_top,release run 1 ECO round 1 at 12 threads (12 groups retimed; 13 late leaves moved to earlier tree buffers including the root; incremental route; measure only),-251.2,-139089.2,-112.4,,,,,release_1.rst
rel1_eco_2,2026-12-25,3e54cf9,rxb_top,release run 1 ECO round 2 at 12 threads (5 leaves 135 to 157 ps early and 32 late from round 1's moves; 37 flops behind partition outputs held to 26 ps; full reroute 0 DRC; banks 6 and 7 17 to 18 ps late; run stopped in round 3),-127.6,-85333.2,-8.8,0,0,10007.0,77054,release_1.rst
rel2_grt,2026-12-25,3e54cf9,rxb_top,release run 2 (clean clone of d7cbf3d at 12 threads) to global route with repair (branch tuning in four rounds with incremental routes; groups 6.4 to 34.6 ps off plan as read after them; detailed route stopped at the session's end),-95.8,-101296.8,2.0,0,,9950.6,76584,release_2.rst
rel2_cts_probe,2026-12-26,3e54cf9,rxb_top,failing endpoints by class on release run 2's tree database with placement estimates at 3 threads (u_port3 cell_ptr into staging 982 at -51.5 through the start-bank adder at x = 202 um; write picks 1735 at -49.1; host_ready 337; lane_select 261),-51.5,,,,,,,release_2.rst
rel2_route_probe,2026-12-26,3e54cf9,rxb_top,clock estimate of release run 2's tree database in three states of one session at 4 threads (first global route mean 554.5 ps; second global route in the session with missing routes; one delay buffer and an incremental route mean 572.6 ps and untouched groups -12.8 to +32.9 ps),,,,,,,,release_2.rst
rel2_tune_probe,2026-12-26,3e54cf9,rxb_top,the tuning stage and a fresh global-route stage on release run 2's tree database at 4 threads (groups 0.2 to 13.2 ps off plan; -108.9 ps before repair; first try stopped by EST-0104 after the leaf swaps),-55.0,-47952.2,1.8,0,,9953.5,76573,release_2.rst
guide_trial_1,2026-12-26,3e54cf9,rxb_top,global placement of release run 2's synthesized top with cells whose loads are all in one group held stacked at their loads at 8 threads (9182 cells; adder not taken in; second pass stuck at overflow 0.148; stopped),,,,,,,,release_2.rst
guide_trial_2,2026-12-26,3e54cf9,rxb_top,placement with the entry fields guided as well at 8 threads (retire select 197 ps over; stopped after placement),-198.0,-95244.0,1.2,,,,,release_2.rst
guide_trial_3,2026-12-26,3e54cf9,rxb_top,placement and tree with the serving-cell guides (eight group registers a load outside; 9220 cells held; legalized once) at 8 threads (placement -17.4 ps on 49; tree and repair -47.3 ps TNS -58.6 ns on 2779; u_port3 cell_ptr class gone; u_port2 279 at -39.5),-47.3,-58572.3,-1.9,,,9155.1,67036,release_2.rst
rel3_port,2026-12-26,3e54cf9,rxb_port,release run 3 (clean clone of a286062 at 12 threads) partition to its views (35 min; 6_final.def equal to port_final_3's but for its header),,,,,,,,release_2.rst
rel3_grt,2026-12-26,3e54cf9,rxb_top,release run 3 top to global route with repair (placement -17.4 ps; tree -47.3 ps; tuning stage mean 563.4 ps and 13 groups moved; fresh route mean 573.9 ps with banks link and order within 7.9 ps and partitions 0 1 3 20.8 to 25.3 ps late; figures read after the repair's incremental route),-118.1,-53140.7,-11.8,0,,,,release_2.rst
rel3_grt_probe,2026-12-26,3e54cf9,rxb_top,fresh global route of release run 3's 5_1_grt in a session of its own at 3 threads (mean 573.5 ps; write picks into banks 1478 at -171.2 through a 41.3 fF bus wire between the taps of ports 2 and 1; host_ready 422 at -54.5; cell_ptr 254 at -56.0; lane_select 200 at -50.4),-171.2,,,0,,,,release_2.rst
rel3_route,2026-12-26,3e54cf9,rxb_top,release run 3 detailed route at 12 threads (71 min; 0 DRC; 0 antenna) extracted before any ECO (groups 23.8 to 62.2 ps late against the register mean; partitions cell_ptr into staging worst; scan_in[5] hold into u_port2 -22.8 ps on rx_clk2),-142.2,-160365.7,-24.5,,0,10076.1,77776,release_2.rst
rel3_eco_1,2026-12-26,3e54cf9,rxb_top,release run 3 ECO round 1 at 12 threads (12 groups retimed; order and link split; incremental route; measure only; banks 6 and 7 23.6 and 24.2 ps late with empty chains; register mean 524.5 ps),-108.5,-86366.7,-3.3,,,,,release_2.rst
rel3_bias_grt,2026-12-26,3e54cf9,rxb_top,fresh global route of release run 3's 5_1_grt in a session of its own at 2 threads; clock arrival and slew at every pin of core_clk's network (register mean 573.5 ps),,,,0,,,,clock_estimate_1.rst
rel3_bias_ext,2026-12-26,3e54cf9,rxb_top,release run 3's 5_2_route with its extracted SPEF at 1 thread; the same pins (register mean 524.3 ps; group leads 28.0 to 67.0 ps shorter than on the global route; median 50 ps),,,,,,,,clock_estimate_1.rst
rel3_bias_place,2026-12-26,3e54cf9,rxb_top,release run 3's 5_1_tune on placement estimates at 1 thread (bank 6 lead 143.4 ps against 86.2 ps extracted) and a trial trunk of its own for link and order (banks 0 and 1 +16 to +19 ps of lead; banks 2 to 7 about -8 ps; dropped),,,,,,,,clock_estimate_1.rst
rel3_eco_2,2026-12-26,3e54cf9,rxb_top,release run 3 ECO round 2 at 12 threads (repair and full reroute; order and link +2 and +3 delay buffers; banks 6 and 7 22.0 and 22.7 ps late with empty chains; worst write_pick into banks 0 to 7 (423 at -136.1 with the write_pick flops up to 65 ps after the mean) then host_ready (218 at -98.6 with the host data flops 36 ps before the mean)),-136.1,-20357.4,1.9,,,10096.3,77847,release_2.rst
rel3_eco_3,2026-12-26,3e54cf9,rxb_top,release run 3 ECO round 3 at 12 threads: the edit added 915 cells; global_route -end_incremental ran 114 min on one thread without an end and the run was stopped at 08:50 UTC (no final database),,,,,,,,release_2.rst
rel3_reroute_trial,2026-12-26,3e54cf9,rxb_top,run 3's round-3 edit again in a session of its own at 2 threads (915 cells; 5 min) then a fresh global route of it (flow/eco_reroute.tcl; 7 min; 0 overflow); detailed route not run (stopped for memory),,,,0,,,,release_2.rst
rel3_ndr_trial,2026-12-26,3e54cf9,rxb_top,trial on run 3's 5_2_route at 10 threads: root and trunk nets under a rule of twice the width and spacing on M4 to M7 rerouted in detail; 1233 violations held from iteration 10 to 27; ended by the out-of-memory handler at 30 GB before extraction; no timing figure,,,,,1233,,,clock_estimate_1.rst
rel4_port,2026-12-26,3e54cf9,rxb_port,release run 4 (clean clone of d1bd410 at 12 threads) partition to its views (6_final.def equal to run 3's and port_final_3's but for its header),,,,,,,,release_4.rst
rel4_grt,2026-12-26,3e54cf9,rxb_top,release run 4 top to global route: tree equal to run 3's; tuning aimed at plan + 50 ps (mean 572.3 ps; 13 groups lose 1 to 6 delay buffers); fresh route no overflow and -182.6 ps before repair (hold -47.1 on 500); the incremental route after the repair ended with GRT-0116 congestion and the stage failed,-182.6,-154714.3,-47.1,,,,,release_4.rst
rel4_grt_2,2026-12-26,3e54cf9,rxb_top,release run 4 resumed at c144de5: the global-route stage's repair (25 min) routed afresh in a session of its own (8 min; no overflow) at 12 threads (u_port2 leads 188.4 ps; hold misses are partition outputs into top flops),-202.7,-156092.7,-46.3,0,,10100.6,78223,release_4.rst
rel4_route,2026-12-26,3e54cf9,rxb_top,release run 4 detailed route at 12 threads (65 min; 0 violations; peak 30.5 GB) extracted before any ECO,-199.4,-117933.9,-17.4,,0,,,release_4.rst
rel3_leaf_probe,2026-12-26,3e54cf9,rxb_top,the failing-path leaf rule measured on release run 3's 5_2_2_repair with its SPEF at 3 threads (33 leaves on failing paths: 22 early get a delay buffer; 5 late move; then 2 late leaves behind wire45085 move once the driver's own arrival is read),,,,,,,,release_4.rst
trunk_tree_1,2026-12-26,3e54cf9,rxb_top,tree of release run 4's placement at 3 threads with a tap buffer at every trunk node but the last (link the far group; 8 delay buffers ahead of the register tree; mean 536.4 ps; banks 6 and 7 keep 5 and 4 delay buffers),,,,,,,,clock_trunk_1.rst
trunk_tree_2,2026-12-26,3e54cf9,rxb_top,tree as trunk_tree_1 without a tap buffer at the first node and with link and order split one buffer a macro (far groups 80.6 ps after plan; 5 delay buffers; mean 489.4 ps; banks 6 and 7 keep 1 and 0),,,,,,,,clock_trunk_1.rst
trunk_tree_3,2026-12-26,3e54cf9,rxb_top,tree as trunk_tree_2 with the register tree delayed 25 ps more (7 delay buffers; mean 520.7 ps; banks 6 and 7 keep 3 and 2; after clock repair -46.7 ps and hold +1.3 ps),-46.7,-61299.1,1.3,,,,,clock_trunk_1.rst
trunk_grt_3,2026-12-26,3e54cf9,rxb_top,trunk_tree_3 through the tuning and the global-route stage with its repair routed afresh at 3 threads (every group but u_port0 within 13.2 ps of plan + 50 on both fresh routes; no overflow),-171.6,-149376.1,-33.8,0,,,,clock_trunk_1.rst
trunk2_grt,2026-12-26,3e54cf9,rxb_top,trunk_tree_3's flow with repair_design -max_wire_length 100 at placement at 3 threads (1728 buffers on 1461 nets; placement -37.9 ps against -17.4); global route before repair with the write-bus wire unchanged and u_port0 166 ps beyond its plan; dropped,-251.9,-218721.9,-86.8,0,,,,grt_resistance_1.rst
grt_resaware_1,2026-12-26,3e54cf9,rxb_top,trunk_grt_3's tuned database routed with -critical_nets_percentage 10 -resistance_aware at 3 threads (no overflow; mean register arrival 522.5 ps against 572.2; before repair),-57.2,-31517.3,-3.8,0,,,,grt_resistance_1.rst
grt_resaware_2,2026-12-26,3e54cf9,rxb_top,grt_resaware_1 repaired (13 hold buffers; 993 resized) and routed afresh with the same assignment at 3 threads (no overflow; leads within 3 ps of the route before repair),-28.3,-11074.0,0.9,0,,10044.1,77469,grt_resistance_1.rst
rel4_eco_1,2026-12-26,3e54cf9,rxb_top,release run 4 ECO round 1 at 12 threads (clock only; groups 14.2 to 68.5 ps early but banks 6 and 7 on plan; order and link split; 31 early and 10 late leaves; 88 nets routed again in 25 min; 0 violations; after it banks and partitions within 8.0 ps),-170.3,-127093.4,-23.7,,0,,,release_4.rst
rel4_eco_2,2026-12-26,3e54cf9,rxb_top,release run 4 ECO round 2 at 12 threads (192 cells; every net routed again from a plain global route; 71 min detailed route; 0 violations; the rerouted clock left banks 4 to 7 18.9 to 27.3 ps short and link 40.9 ps early),-168.3,-92578.1,-33.9,0,0,10154.6,78474,release_4.rst
keepclk_grt,2026-12-26,3e54cf9,rxb_top,global route of run 4's 5_2_2_repair with its 905 clock nets' wires kept and every other wire removed at 3 threads with the resistance-aware assignment (no error; 1445884 um; 18 min),,,,0,,,,release_4.rst
rel5_port,2026-12-26,3e54cf9,rxb_port,release run 5 (clean clone of 0031c21 moved to 21fcdce before the top placed; 12 threads at low priority) partition to its views (6_final.def equal to port_final_3's but for its header),,,,,,,,release_5.rst
rel5_cts,2026-12-26,3e54cf9,rxb_top,release run 5 top to the tree and its repair (placement -17.4 ps; tree equal to trunk_tree_3; banks 6 and 7 keep 3 and 2 delay buffers),-46.7,-61299.1,1.3,,,,,release_5.rst
rel5_grt,2026-12-26,3e54cf9,rxb_top,release run 5 tuning and global-route stage with resistance-aware routing (tuning mean 521.4 ps; 1 to 4 delay buffers out of every group; before repair -64.1 ps with every group within 6.4 ps of plan + 50; after repair routed afresh with no overflow); stopped at the start of detailed route,-88.7,-36454.8,-3.2,0,,,,release_5.rst
rel4_eco_3,2026-12-26,3e54cf9,rxb_top,release run 4 ECO round 3 restarted at 21fcdce at 12 threads (1175 cells; clock wires kept; 84514 nets routed from a resistance-aware global route; 81 min detailed route; 0 violations; register mean 502.5 ps and every group 20.5 to 52.2 ps short),-128.3,-18799.2,-43.2,0,0,10301.2,79649,release_4.rst
rel4_vt,2026-12-26,3e54cf9,rxb_top,release run 4 Vt-swap stage on round 3 (495 swaps; no wire touched); stopped at 17:28 in the final stage,-83.8,-888.9,-43.2,,0,,,release_4.rst
leaf_move_1,2026-12-26,3e54cf9,rxb_top,"probe at 4 threads of the clock ECO leaf-move prediction on release run 4 round 3 (19 moves: old prediction within 12 ps; outcome -106 to +67 ps; new load model follows the outcome in sign for 13, correlation 0.78 against 0.28, RMS error 24.7 against 40.8 ps)",,,,,,,,leaf_move_1.rst
clock_parasitics_probe,2026-12-26,3e54cf9,rxb_top,probes at 4 threads on release run 4 round-2 database: an edited clock net reads with no wire in the round that edits it (clkbuf_leaf_292 moved: input 542.8 -> 441.8 ps); no per-net estimate could be given; the last repair round now edits no clock,,,,,,,,leaf_move_1.rst
rel5_route,2026-12-26,3e54cf9,rxb_top,release run 5 detailed route at 12 threads (70 min; 0 violations; 0 antenna; one 124-load net at 1010 ps slew),-283.5,-161755.8,-6.6,,0,,,release_5.rst
rel5_eco_1,2026-12-26,3e54cf9,rxb_top,release run 5 ECO round 1 at 89519d1 (clock only; 10 groups retimed; 18 early and 4 late leaves; 450 violations left by design; every group within 13.0 ps of plan; register mean 509.6 ps),-299.6,-154454.1,-7.6,,450,,,release_5.rst
rel5_eco_2,2026-12-26,3e54cf9,rxb_top,release run 5 ECO round 2 at 12 threads (5 groups retimed; 4 leaves moved; 45 buffers; 2028 resized; 82452 nets routed from a fresh global route; 66 min detailed route; 0 violations; every group within 11.6 ps of plan; register mean 507.3 ps),-83.4,-15673.7,-2.0,0,0,,,release_5.rst
rel5_eco_3,2026-12-26,3e54cf9,rxb_top,release run 5 ECO round 3 at f1dd7c9 (clock measured and not edited; 782 slew and 3 hold buffers; 1655 resized; 83260 nets routed from a fresh global route; 69 min detailed route; 0 violations; banks 4 and 5 17.8 and 15.7 ps from plan; register mean 504.7 ps),-214.2,-21277.8,1.2,0,0,,,release_5.rst
rel5_final,2026-12-26,3e54cf9,rxb_top,release run 5 Vt-swap and final stages (629 swaps; no electrical violation; SLVT 14.7%; utilisation 54.0%),-121.0,-364.7,1.2,,0,10182.3,78417,release_5.rst
rel5_signoff,2026-12-26,3e54cf9,rxb_top,release run 5 sign-off run signoff run signoff/rxb_top.toml at -j 12 (SIGNOFF FAIL: 24 passed; equiv and rtl fail on the four partition scan_in[0] inputs driven by the stitch's entry flops; electrical passes under a stale pending row; record off by more than 2%; slack open; 26 min),-121.0,-365.8,0.7,,,10182.0,,release_5.rst
rel6_place,2026-12-27,d0f59a2,rxb_top,release run 6 placement at db9ed20 in a clean clone at 12 threads (enable cells within 1 um of their clock gates; entry flops by their pins),-13.5,-63.5,1.6,,,9171.2,67354,release_6.rst
rel6_grt,2026-12-27,d0f59a2,rxb_top,release run 6 global-route stage after the repair was routed afresh (clock spacing rule on 224 nets; no overflow; groups 36.5 to 59.3 ps ahead of plan),-49.4,-14882.6,-11.4,0,,10060.2,77816,release_6.rst
rel6_route,2026-12-27,d0f59a2,rxb_top,release run 6 detailed route (124 min at 12 threads; peak 31.5 GB) as read at ECO round 1's start on extracted wires (groups 37.4 to 61.7 ps short of plan),-174.9,-102779.7,-19.8,,0,10060.2,77816,release_6.rst
rel6_eco1,2026-12-27,d0f59a2,rxb_top,release run 6 ECO round 1 (2 or 3 delay buffers a group; incremental route left 137 violations for round 2; every group within 7 ps of plan but link 15.9 ps),-169.3,-118720.7,-18.6,,137,10071.9,77861,release_6.rst
rel6_eco2,2026-12-27,d0f59a2,rxb_top,release run 6 ECO round 2 after its full reroute (141 min; every group within 6.6 ps of plan; written under a wrong name and renamed),-101.1,-22614.2,-2.0,,0,10084.1,77920,release_6.rst
rel6_eco3_edit,2026-12-27,d0f59a2,rxb_top,release run 6 ECO round 3 edit on 317087a (repair in its own view with placement estimates for new nets; reroute stopped with the session),7.0,0.0,2.3,,,,,release_6.rst
lossless_1,2026-12-27,6ad39be,rxb_top,"bench runs lossless_a to lossless_d at eight banks: 8df1c46 RTL loses frames in all four (rx FIFO overflow; lost 64-byte frame after 9,600-byte frames); 6ad39be RTL passes seeds 1 to 8 of each, lossless_b 1 to 12, lossless_d 1 to 36",,,,,,,,lossless_1.rst
rel7_port,2026-12-27,f1492e3,rxb_port,"release run 7 partition final stage at 12 threads (route 51 min, 0 violations); sign-off -j 3: SIGNOFF FAIL on slack alone, hold at FF -3.5 ps from scan_in[0] and two rx FIFO scan links",6.9,0.0,-1.9,,0,3803.5,20567,release_7.rst
rel7_place_sum,2026-12-27,f1492e3,rxb_top,"release run 7 top placement with the four-term digit sum start bank (57376 cells at synthesis; worst paths through the sum on the chain follow, order-queue reads and staging load); stopped",-69.9,-19652.7,1.5,,,9445.7,69657,release_7.rst
rel7_port2,2026-12-28,5f0d41c,rxb_port,"release run 7 partition final stage on 5f0d41c (hold repaired again after the global-route stage's incremental route; route 54 min at 12 threads, 0 violations; routed-database hold repair found nothing)",16.7,0.0,8.4,,0,3816.2,20741,release_7.rst
rel7_probe_place,2026-12-28,5f0d41c,rxb_top,"release run 7 top placement probe at 3 threads on the f1492e3 partition views (XOR start bank; 57272 cells at synthesis; worst into u_host_read.fields from write_entry and retire_slot, ideal clocks); stopped at the tree",-22.6,-264.1,1.3,,,9207.4,67871,release_7.rst
port_final_7,2026-12-28,c46e718,rxb_port,"release run 7 partition after the routed-database slew repair (1 buffer on net669; route of 2 nets clean); sign-off port_signoff_7: SIGNOFF PASS, 27 passed",16.5,0.0,7.8,,0,3816.5,20742,release_7.rst
rel7_place,2026-12-28,5f0d41c,rxb_top,"release run 7 top placement at 12 threads on the 5f0d41c partition (worst lane_select[2] into u_host_out.skid_data through an INVx1 at 128.6 ps slew)",-75.3,-1244.7,1.6,,,9195.8,67684,release_7.rst
rel7_cts,2026-12-28,5f0d41c,rxb_top,"release run 7 top tree repair stage (worst entry_data[2884] to scan_out[10] through the old tail's 14 buffers, then lane_select[63] at -65.3); flat at this stage: hold at SS +7.2 ps, hold at FF -11.1 ps on 29 (estimate); stopped in global route",-166.8,-92806.3,1.6,,,10068.7,77878,release_7.rst
rel7_place2,2026-12-28,fad408c,rxb_top,"release run 7 top placement on fad408c with the c46e718 partition (worst lane_select[48] into u_host_out.skid_data and host_data)",-32.8,-547.1,1.4,,,9225.0,67922,release_7.rst
rel7_cts2,2026-12-28,fad408c,rxb_top,"release run 7 top tree repair stage on fad408c (4 buffers of chain 10's old scan-out branch removed; worst write_pick[30] into bank 3's macros)",-68.8,-73943.6,1.0,,,10100.8,78158,release_7.rst
rel7_grt_before,2026-12-28,fad408c,rxb_top,"release run 7 top global route before repair on fad408c (worst write_pick[49] into bank 6's macros; groups 40.6 to 58.5 ps ahead of plan on the fresh route)",-124.7,-76013.4,-4.4,0,,,,release_7.rst
rel7_grt,2026-12-28,fad408c,rxb_top,"release run 7 top global route after repair, routed afresh (worst write_pick[49] into bank 6's macros); detailed route not run",-55.1,-26037.0,0.5,0,,10101.0,78154,release_7.rst
rel7_route,2026-12-28,fad408c,rxb_top,"release run 7 top detailed route on fad408c (5 h 29 min at 10 threads, peak 30.6 GB; 51466 violations after iteration 0, 0 after iteration 25; 0 antenna violations); no timing read on it before the session ended; later stages not run",,,,,0,,,release_7.rst
rel8_place,2026-12-28,c2bc36b,rxb_top,"release run 8 top placement on views with transition tables (worst host_ready into the host registers, then u_link.follow_reg[9] into the host read)",-39.7,-271.6,1.6,,,9226.6,68060,release_8.rst
rel8_cts,2026-12-28,c2bc36b,rxb_top,"release run 8 top tree repair stage (worst write_pick[33] into bank 4's macros)",-87.4,-152202.5,0.6,,,10086.6,78083,release_8.rst
rel8_grt_before,2026-12-28,c2bc36b,rxb_top,"release run 8 top global route before repair",-105.6,-131951.7,-4.2,,,,,release_8.rst
rel8_grt,2026-12-28,c2bc36b,rxb_top,"release run 8 top global route after repair, routed afresh (worst write_pick[22] into bank 2's macros; groups 34.7 to 54.9 ps ahead of plan; hold -0.8 ps on 1); detailed route not started",-52.6,-43184.7,-0.8,0,,10087.2,78116,release_8.rst
rel7_eco1,2026-12-28,ef785ec,rxb_top,"release run 7 top's route read through the views with tables before the first ECO round (worst write_pick[49] into bank 6's macros; groups 41.2 to 58.5 ps ahead of plan); the round's route of its 90 changed nets stopped twice on DRT-1231 and was stopped in iteration 1 (735 violations) after 2 h 45 min",-166.2,-140377.4,-1.3,,,10101.0,78154,release_7.rst
rel7_final,2026-12-28,ef785ec,rxb_top,"release run 7 top after the Vt swaps on its route (3426 cells swapped, ECO rounds not run) and the final stage; sign-off SIGNOFF FAIL: 25 passed, slack open, clocks (port skew 45.9 ps), electrical (175 slew pins) and record failed; hold at SS -9.3 ps on 2 scan links",-31.9,-3188.5,-1.3,,0,10101.0,78154,release_7.rst
lossless_2,2026-12-29,750e9b9,rxb_top,"bench runs lossless_e to lossless_g at 8, 9 and 10 banks: 2aa56ef RTL loses frames in lossless_g at 8 banks (50 of 100 seeds) and 10 banks (13 of 16), lossless_e and lossless_f at 9 banks (13 and 16 of 16); 750e9b9 RTL passes all 162 runs of scripts/lossless.sh and seeds 17 to 100 of lossless_g at 8 banks",,,,,,,,lossless_2.rst
rel9_place,2026-12-29,750e9b9,rxb_top,"release run 9 top placement (ideal clocks), new start bank; worst the chain follow into rd_start[0] (release run 8: -39.7 ps on 38)",-75.7,-15299.3,1.4,,,9380.4,69474,release_9.rst
rel9_cts,2026-12-29,750e9b9,rxb_top,"release run 9 top after the clock tree (propagated); worst a scan output behind host_data[254], then write picks into bank macros (release run 8: -87.4 ps on 4832)",-96.0,-131714.2,1.1,,,,,release_9.rst
rel9_grt_bias50,2026-12-29,750e9b9,rxb_top,"release run 9 top global route before repair, tuning aimed at plan plus 50 ps (groups 41.5 to 61.8 ps ahead of plan; repair ended at -41.4 ps in its own estimate); stopped before detailed route and restarted from the tuning on f042c40",-110.6,-92784.6,-9.0,0,,10229.1,79463,release_9.rst
rel9_grt_before,2026-12-29,750e9b9,rxb_top,"release run 9 top global route before repair, flow of f042c40 (tuning aimed at plan; groups within -8.8 to +9.8 ps of plan; worst the event counters)",-110.9,-45867.9,-3.1,0,,10240.1,79506,release_9.rst
rel9_grt,2026-12-29,750e9b9,rxb_top,"release run 9 top global route after repair (30% slew margin, 9 flops held to the partition hold uncertainty), routed afresh on the flow of f042c40; worst write_pick[40] into bank 5's macros, then the chain follow into rd_banks[6]; groups within -7.1 to +8.1 ps of plan; 4 pins over the slew limit",-33.5,-14336.4,0.0,0,,10271.8,79676,release_9.rst
rel10_port,2026-12-30,750e9b9,rxb_port,"release run 10 partition, clean build at 12 threads (route 25 min, 0 violations); sign-off -j 3: SIGNOFF PASS, 28 passed, figures equal to port_signoff_7",16.5,0.0,7.8,,0,3816.5,20742,release_10.rst
rel10_place,2026-12-30,750e9b9,rxb_top,"release run 10 top placement (ideal clocks), as release run 9; worst the chain follow into rd_start[0]",-75.7,-15299.3,1.4,,,9380.4,69474,release_10.rst
rel10_cts,2026-12-30,750e9b9,rxb_top,"release run 10 top after the clock tree (propagated)",-96.0,-131711.5,1.1,,,10242.5,79512,release_10.rst
rel10_grt_before,2026-12-30,750e9b9,rxb_top,"release run 10 top global route before repair (leaf sizing then put every group within -10.9 to +6.2 ps of plan)",-109.7,-51092.3,-2.5,0,,10241.1,79509,release_10.rst
rel10_grt,2026-12-30,750e9b9,rxb_top,"release run 10 top global route after repair, routed afresh; groups -32.0 to +13.8 ps from plan on this route; worst order-queue reads into rd_banks[0]; hold misses at the order and link macros' inputs",-38.2,-20479.5,-17.8,0,,10273.1,79672,release_10.rst
rel10_route,2026-12-30,750e9b9,rxb_top,"release run 10 top detailed route (1 h 59 min at 12 threads, 0 violations, 0 antenna); extracted, groups -26.7 to +12.4 ps from plan; before the Vt swaps",-95.2,-134924.0,-11.3,0,0,10273.1,79672,release_10.rst
rel10_final,2026-12-30,750e9b9,rxb_top,"release run 10 final top after the Vt trim of 41 branch delay buffers (every group within 3 ps of plan) and 3,695 Vt swaps; worst u_port3 cell outputs into entry_data; sign-off: slack and electrical open, every other check passes",-32.0,-8069.1,-11.3,0,0,10273.1,79672,release_10.rst
