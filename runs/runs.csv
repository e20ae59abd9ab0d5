run,date,rtl_commit,stage_reached,lanes,wns_ps,tns_ns,hold_wns_ps,overflow,drc,cells,area_um2,note
synth-lanes8,2026-12-22,06d9a13,synthesis,8,,,,,,62537,18190,first synthesis at 8 lanes (cells and macros)
synth-lanes4,2026-12-22,06d9a13,synthesis,4,,,,,,49988,16574,first synthesis at 4 lanes; 4 lanes chosen
place-1-gp,2026-12-22,a83bbba,global placement,4,-2659,-3327,-3.7,,,,,ideal clocks; before repair_design; 150 x 250 um die
place-1-resized,2026-12-22,a83bbba,repair_design,4,-1523,-1157,-6.7,,,,,detailed placement crashed on rows deleted by the grid script
place-2-dp,2026-12-23,0c73945,detailed placement,4,-409,-105,-10.0,,,52423,17104,four-stage add and pipelined matcher; no setup repair yet; overall 51.0% region 58.5% always-on 36.4%
place-3-dp,2026-12-23,6e91aac,detailed placement,4,-306,-19.1,-11.4,,,51188,17135,head data prefetched; 294 failing endpoints; no setup repair yet; overall 51.1% region 58.7% always-on 36.4%
place-4-dp,2026-12-23,b10a4d1 + patch,detailed placement,4,-314,-110.4,-9.9,,,47604,16826,rejected: row-count lookup split in 8 groups and a 3-entry result ring; worse TNS; patch not applied
place-5-lvt,2026-12-23,3578cda,detailed placement,4,-119.7,-2.316,-7.5,,,,,LVT first in synthesis (flops clock buffers and logic LVT); 38 failing endpoints; no setup repair
place-6-dp,2026-12-23,3578cda + patch,detailed placement,4,-81.5,-0.353,-9.2,,,,,empty-record tag decoded from the bitmap (landed as f5584d6); 11 failing endpoints
place-7-dp,2026-12-23,f5584d6,detailed placement,4,-99.9,-6.036,-5.1,,,51232,17132,tag pick by prefix OR; formatter pop now worst; 183 failing endpoints; overall 49.7% region 57.8%
place-8-ungated,2026-12-23,f5584d6,detailed placement,4,-138.4,-11.14,-3.0,,,68592,18653,no inferred clock gates (enables as multiplexers); xbar_rx_valid to kw_ret_front worst; 191 failing endpoints; overall 53.8% region 63.3%
place-9-dp,2026-12-23,3ace128,detailed placement,4,-97.8,-3.503,-4.1,,,68671,,return fields captured every cycle; 106 failing endpoints; no setup repair; overall 53.5% region 61.9%
place-9-repaired,2026-12-23,3ace128,placement timing repair,4,-6.5,-0.026,14.0,,,,,make place-repair on place-9-dp: 21 resizes and 208 hold buffers; 7 failing endpoints
cts-trial,2026-12-23,3578cda,clock tree,4,-3.0,,-191,,,,,on place-5-lvt with 158 inferred clock gates; tree 966 ps insertion and 461 ps skew (slow; placement estimate); 7971 hold buffers; led to no inferred gates
full-1-ungated,2026-12-23,f5584d6,detailed routing (cut off),4,2.0,,7.0,0,,,,first full run; cut off in detailed routing when the machine stopped; slack after post-route-estimate repair at global route; tree 521 ps insertion 208 ps skew (slow; placement estimate); region gate and two tree buffers wrongly placed in the region
cts-e1,2026-12-23,3ace128,clock tree (no repair),4,,,,,,,,tree as the flow builds it (BUFx12 LVT; region gate ICGx4 LVT outside the region; each SRAM clock on its own leaf buffer); insertion 286.6 ps skew 60.4 ps slow and 168.3 / 32.0 ps fast (placement estimate)
cts-e2,2026-12-23,3ace128,clock tree (no repair),4,,,,,,,,as cts-e1 with SLVT tree buffers (BUFx12 BUFx16f; root BUFx24) and an SLVT region gate; insertion 242.1 ps skew 49.4 ps slow and 158.1 / 31.3 ps fast (placement estimate)
cts-e3,2026-12-23,3ace128,clock tree (no repair),4,,,,,,,,as cts-e2 with -balance_levels; the same tree and figures as cts-e2
cts-e4,2026-12-23,3ace128,clock tree (no repair),4,,,,,,,,as cts-e1 with BUFx16f beside BUFx12 a BUFx24 root and clusters of 30 within 40 um; insertion 280.2 ps skew 59.9 ps slow and 169.4 / 35.2 ps fast (placement estimate)
full-2,2026-12-23,3ace128,GDS and whole sign-off run,4,-23.5,-0.307,-31.9,0,5,80773,11029,first complete pass (slack from sign-off: setup func SS; hold func_cmb_off SS); DRC count is the deck's 5 markers beside the router's 1 violation and 3 pin shorts to the grid; tree 486.1 ps insertion 188.0 ps skew (slow; extracted); area is sign-off's cell area without macros
cts-g1,2026-12-23,3ace128,clock tree and global route,4,,,,,,,,tree as full-2 on its placement; global-route parasitics: mean arrival 418 ps always-on and 501 ps region; latest 551 ps
cts-g2,2026-12-23,3ace128,clock tree and global route,4,,,,,,,,SLVT tree buffers and gate; mean 365 / 429 ps; latest 476 ps
cts-g3,2026-12-23,3ace128,clock tree and global route,4,,,,,,,,as cts-g2 with the platform clock wire resistance; mean 374 / 435 ps; latest 486 ps
cts-g4,2026-12-23,3ace128,clock tree and global route,4,,,,,,,,as cts-g2 with the region gate fixed on the region's south edge; mean 388 / 394 ps; latest 443 ps; chosen
cts-g5,2026-12-23,3ace128,clock tree and global route,4,,,,,,,,as cts-g1 with the gate fixed on the south edge; mean 471 / 463 ps; latest 574 ps
cts-g6,2026-12-23,33b3421,clock tree and global route,4,,,,,,,,tree as full-3 (cts-g4 settings) on full-3's placement; mean 422 / 394 ps; latest 468 ps
cts-g7,2026-12-23,33b3421,clock tree and global route,4,,,,,,,,as cts-g6 with clusters of 30 within 40 um; mean 424 / 399 ps; latest 503 ps
cts-g8,2026-12-23,33b3421,clock tree and global route,4,,,,,,,,as cts-g6 with -balance_levels and -sink_clustering_levels 2; mean 389 / 393 ps; latest 439 ps; for the next run
full-3,2026-12-23,33b3421,GDS and whole sign-off run,4,19.9,0.0,-7.1,0,0,81413,11071,flow 04038c6; setup met in every mode; hold misses at 7 scan-input endpoints (fast corner); DRC deck clean but 10 router shorts at the region clock gate fixed on dispatch SRAM 1; tree 425.8 ps insertion 140.7 ps skew (slow; extracted); 6338 hold buffers; power 80.27 mW
full-4,2026-12-23,33b3421,GDS and whole sign-off run,4,6.9,0.0,-1.1,0,0,68258,11097,flow 3c82cb6 (RTL judged against a77e1cc's equivalent packing); region gate legalized and scan port nets renamed: equiv rtl structure placement macros grid ir routing lvs clocks pass; hold -1.1 ps at scan_in[12] (fast); 60 slew pins (slow; scan enables and wire17856); tree 414.2 ps insertion 142.9 ps skew (slow; extracted); power 80.07 mW; 1 h 32 min to GDS
synth-cg2,2026-12-23,a77e1cc,synthesis,4,,,,,,50310,17043,clock gates inferred for groups of 2 or more: 467 gates over 74.3% of 11648 flops
synth-cg8,2026-12-23,a77e1cc,synthesis,4,,,,,,51740,17141,clock gates for groups of 8 or more: 148 gates over 65.7% of flops; chosen
place-cg8,2026-12-23,a77e1cc,placement,4,-160.9,-4.9,9.4,,,,,synth-cg8 placed (before repair); 150 x 250 um die at 49.7% (region 58.0%)
cts-x1,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,place-cg8 with gates left to the tree builder: insertion 632 ps; registers 449 to 632 ps; 10 delay buffers at the always-on root
cts-x2,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,gates split into groups of at most 32 at their middles: insertion 552 ps
cts-x3,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,gates split into groups of at most 16 and fixed: insertion 589 ps
cts-x5,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,gates off the tree and hung on the nearest leaf's parent net afterwards: 179 gates on one net; insertion 720 ps
cts-x9,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,tree over all registers; gate copies at each leaf and pad buffers for free registers; root buffer at the pin; region tree buffers left outside the region by idle leaves: insertion 481 ps
cts-x11,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,as cts-x9 with idle tree buffers removed: always-on and region means 327 / 327 ps; insertion 408 ps
cts-x12,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,as cts-x11 with small groups joining a copy only within 15 um: insertion 383 ps (dispatch SRAM 1); registers 292 to 376 ps; 1078 gate copies; for the next run
cts-x13,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,as cts-x12 with clusters of at most 30 um: insertion 412 ps
full-5,2026-12-23,a77e1cc,GDS and whole sign-off run,4,-27.0,-0.3,-1.2,0,0,51330,9868,flow a2a7846; clock gates at the leaves (1073 copies of 148 gates); scan_en tree and chains by clock leaf; slew met; pad buffers and their nets named alike stopped equiv rtl structure crossings gatesim power ir and 311 nets lost parasitics; setup -27 ps from the region reset register (trunk balanced on placement estimates; always-on side 18 ps late when extracted); tree 356.9 ps insertion 140.3 ps skew (slow; extracted); 68 min to GDS
full-6,2026-12-23,a77e1cc,detailed route (stopped),4,,,,,,51330,,flow e9c2795 (SRAM clock buffers BUFx16f); stopped in detailed routing once full-5's faults were known
full-7,2026-12-23,a77e1cc,GDS and whole sign-off run,4,32.2,0.0,0.4,0,0,51330,9776,flow 479fd6d from full-5's placement; every sign-off check passes (slack and electrical failed only on their stale pending rows); tree 345.2 ps insertion 125.6 ps skew (slow; extracted; own check); sign-off clock skew 79.9 ps port skew 27.6 ps; power 74.22 mW (clock 13.17 mW); IR 2.00%; 11998 hold buffers; 62 min to GDS
eco-h,2026-12-23,33b3421,incremental ECO on full-3,4,19.4,0.0,5.3,0,45,,,make eco from full-3 with sign-off's SPEF: 145 new cells; 1678 nets rerouted; hold -7.1 to +5.3 ps; slew worse (43 pins; 554 ps at a rebuffered scan enable); route 48 min at 27.3 GB; 45 router markers left (10 old shorts; 35 clock-net spacing)
full-8,2026-12-23,a77e1cc,GDS and whole sign-off run,4,32.2,0.0,0.4,0,0,51330,9776,make signoff NUM_CORES=8 from a clean clone of 4f7fa76 (108 min in all); SIGNOFF PASS with 28 checks (lock not applicable outside the project tree); figures equal to full-7's; own checks: clock_tree utilization fail as on full-7 and fourstate fails with that commit's script
cts-b1,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,full-7's tree stage with every last-stage cell sized toward one target on global-route parasitics: spread of late arrivals 99.0 to 92.2 ps (slow)
cts-b3,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,as cts-b1 with delay buffers measured one at a time before routing: 1910 buffers; after routing the latest register 117 ps past the target (spread 142.8 ps)
cts-b5,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,delay buffers in rounds by expected delay with routing between rounds: spread 99.0 to 56.5 ps; a BUFx2 legalized 15 um from its gate copy added 50 ps
cts-b6,2026-12-23,a77e1cc,clock tree and global route,4,,,,,,,,as cts-b5 with buffers removed past the target: spread 38.3 to 45.3 ps over five rounds; latest 382 ps against a target of 363 ps
cts-bal2,2026-12-23,a77e1cc,global route,4,25.1,0.0,7.2,0,,,,balance in the tree stage (KW_CLOCK_BALANCE=1) and the flow's global-route stage; slack on placement estimates after the tree stage's repair; 10154 hold buffers; global route slow: insertion 397.3 ps spread 50.1 ps skew 101.6 ps; fast: 283.3 / 49.0 / 81.1 ps; insertion too high
full-9,2026-12-23,a77e1cc,GDS and whole sign-off run,4,32.2,0.0,0.4,0,0,51330,9776,release run: make signoff NUM_CORES=8 from a fresh clone of 0c079d6 (111 min in all); SIGNOFF PASS with 28 checks and with --release from the project tree 29 (lock included); every stage's database equal to full-8's; own checks fail clock_tree (125.6 ps skew slow) and utilization (50.4%) only
cts-b7,2026-12-23,a77e1cc,clock tree and global route (stopped),4,,,,,,,,full-7's tree stage with repair_clock_nets -max_wire_length 50 and an ICGx8DC region gate before the balance: latest register 547.5 ps before balancing; stopped
full-10,2026-12-24,a77e1cc,GDS and whole sign-off run,4,32.2,0.0,0.4,0,0,51330,9776,make signoff NUM_CORES=8 from a clean clone of 1bb989b; SIGNOFF PASS with 28 checks (lock not applicable in a clone); every figure equal to full-9's; own checks: clock_tree 345.2 ps / 125.6 ps slow; the four-state script of c1c8f89 passes on its netlist (three self-tests); SRAM power row retried on it and refused
cts-s1,2026-12-24,a77e1cc,clock tree and global route without repair,4,,,,,,,,full-10's placement with -num_static_layers 4: same tree as the release; global route slow 376.4 / 112.9 / 149.8 ps (insertion / spread / skew); fast 274.9 / 97.8 / 121.4 ps
cts-s2,2026-12-24,a77e1cc,clock tree and global route without repair,4,,,,,,,,as cts-s1 with -num_static_layers 5: same tree and figures
cts-s3,2026-12-24,a77e1cc,clock tree (stopped),4,,,,,,,,-sink_clustering_levels 1: the tool still clusters twice (more than 400 first-level clusters); same tree; stopped
cts-s4,2026-12-24,a77e1cc,clock tree and global route without repair,4,,,,,,,,-sink_clustering_levels 0: H-tree six levels deep to 462 lower clusters; slow 371.8 / 91.1 / 131.3 ps; fast 268.8 / 78.0 / 104.1 ps
cts-s5,2026-12-24,a77e1cc,clock tree and global route without repair,4,,,,,,,,as cts-s4 with an ICGx8DC region gate: slow 361.5 / 81.0 / 121.5 ps; fast 268.7 / 78.0 / 104.4 ps
full-11,2026-12-24,a77e1cc,GDS and whole sign-off run,4,21.5,0.0,-7.8,0,0,51330,,make signoff NUM_CORES=8 KW_CLOCK_CLUSTER_LEVELS=0 KW_REGION_GATE_CELL=ICGx8DC_ASAP7_75t_SL on 4541420 from the tree stage (placement checksum equal to full-10's); stopped in detailed route and resumed there on f2c94b9 (flow differs in comments only); 6663 tree-stage and 216 global-route hold buffers; detailed route 1 h 43 min at 27.4 GB; SIGNOFF FAIL on slack alone: hold -7.8 ps at xbar_tx_credit (func_cmb_off fast) and -3.5 ps (func and scan_shift fast) -0.7 ps (func_cmb_off typical at scan_in[14]); own checks: clock tree 341.5 / 116.4 ps slow and 249.4 / 96.1 ps fast (insertion / skew; extracted) against 345.2 / 125.6 and 247.8 / 99.3 for full-10; sign-off clock skew 71.0 ps; power 74.36 mW (clock 13.37 mW); IR 1.989%; clock supply clamps scan shift four-state SLVT share pass
cts-w1,2026-12-24,a77e1cc,global route,4,,,,0,,,,clk on the west edge at the region centre (root buffer and region gate in the west column) with full-11 tree settings; floorplan to global route with repair at 4 threads on full-11 synthesis; slow 386.9 / 111.3 / 151.1 ps and fast 305.9 / 117.8 / 144.0 ps (full-11: 360.5 / 79.8 / 120.3 and 267.8 / 77.1 / 103.5); region root 30.7 ps earlier but the always-on tree 60 ps of wire from its root and no delay buffer to balance; 12591 tree-stage hold buffers; not kept (record 2026-12-24-clock-pin-west)
eco-11,2026-12-24,a77e1cc,ECO repair and route with whole sign-off run,4,23.0,0.0,4.7,,6,51330,,make eco FLOW_VARIANT=eco ECO_FROM=base NUM_CORES=4 on full-11 (commit 713b44e) with its sign-off parasitics: flow view of hold -3.7 to +10.0 ps; 66 cells added; 129 changed and 580 crossing nets rerouted (709); route 1 h 29 min at 26.0 GB; router left 34 violations (27 clock-net to rail spacing; 6 V5 cut spacing on net23923); signoff -D variant=eco: SIGNOFF FAIL on routing alone (6 V5 cut spacing on net23923); hold +4.7 ps func_cmb_off fast; +8.0 ps func and scan_shift fast; setup +23.0 ps; IR 1.984%; 74.36 mW; own checks not run
eco-11b,2026-12-24,a77e1cc,ECO repair and route with whole sign-off run,4,23.0,0.0,4.6,,6,51330,,as eco-11 at 8 threads with commit 2c972d3 (clock nets keep their wires): 561 crossing nets and 2114 clock nets kept; 690 nets routed in 55 min; router left the same 33 markers (27 clock-net to rail spacing on untouched clock wires; 6 V5 cut spacing on net23923); signoff -D variant=eco2: SIGNOFF FAIL on routing alone (the same 6 markers); hold +4.6 ps; setup +23.0 ps; IR 1.984%; 74.36 mW; own checks not run
rt1,2026-12-24,a77e1cc,ECO route with routing check,4,,,,,0,,,make eco FLOW_VARIANT=rt1 ECO_STEP=route ECO_ROUTE_END_ITER=12 NUM_CORES=8 on the repaired database of eco-11b with the tree's non-default rules off for the route (commit 2ea43f8 route script); passes left 1804 / 62 / 31 / 6 / 6 markers and the fifth none; 53 min at 26.3 GB; signoff --only routing -D variant=rt1 PASS; not signed off as a whole (record 2026-12-24-eco-hold)
eco-11c,2026-12-24,a77e1cc,ECO repair and route with whole sign-off run,4,23.0,0.0,7.9,,0,51330,,make eco FLOW_VARIANT=mp1 (commit 2ea43f8) on full-11 with its sign-off parasitics: one repair pass a mode (flow 66 cells; func_cmb_off read 5.9 ps and added 64; scan_shift and func none); 1003 nets routed in 46 min at 8 threads and 26.8 GB with no marker left; signoff -D variant=mp1: SIGNOFF PASS (28 passed; lock N/A in the clone); hold +7.9 ps every mode fast (head_q[41] to dispatch SRAM 3 wd_in); setup +23.0 ps; IR 1.984%; 74.37 mW (record 2026-12-24-eco-hold)
full-12,2026-12-24,a77e1cc,make signoff with ECO: whole sign-off and own checks,4,23.0,0.0,7.9,0,0,51330,9736.2,make signoff NUM_CORES=8 in a fresh clone of 2ea43f8 (flow base; sign-off extraction; ECO eco with one repair pass a mode; whole sign-off of eco; own checks); base repeated full-11 to the wire; ECO repeated eco-11c (130 cells; 1003 nets routed clean in 54 min at 27.1 GB); SIGNOFF PASS (28 passed; lock N/A in the clone); hold +7.9 ps; setup +23.0 ps; 74.37 mW; own checks pass but clock_tree (116.5 / 96.2 ps skew with derate; 78.5 / 71.9 ps without) and utilization (50.4%); 5 h 15 min with other work beside it (record 2026-12-24-eco-hold)
release-1.1,2026-12-24,a77e1cc,whole sign-off run with --release and hand-off,4,23.0,0.0,7.9,0,0,51330,9736.2,signoff run --release -D variant=full12 -j 6 from the project tree on the ECO database of full-12 (commit 2ea43f8): SIGNOFF PASS 29 passed (lock included) in 46 min; make handoff on it 320 of 320 items; sram_power retried a sixth time with macro_mw.fakeregfile_64x64 = -1.70 and refused (record 2026-12-24-release-1.1)
fpbase,2026-12-24,a77e1cc,floorplan,4,,,,,,51330,,make floorplan with the outline rule of de4889f at its default step (one bump pitch) on full-12's netlist: 150 x 250 um and the same 2_floorplan.odb hash as full-12 (27cc15e5) (record 2026-12-24-outline)
util235,2026-12-24,a77e1cc,clock tree (stopped),4,,,,,,51330,,KW_OUTLINE_STEP=5 NUM_CORES=4: die 150 x 235 um; core 53.6% and region 63.1% at the floorplan; the tree stage stopped twice: first FLW-0964 (scan enable repeater in the region halo; fixed in de4889f) then DPL-0017 on the result queue SRAM after the scan enable tree; not diagnosed (record 2026-12-24-outline)
util240,2026-12-24,a77e1cc,GDS with sign-off checks placement grid electrical parasitics slack routing,4,33.4,0.0,2.0,0,0,51330,9756.6,KW_OUTLINE_STEP=10 from synthesis at 4 threads (detailed route and finish at 8 beside a CI run): die 150 x 240 um; core 52.5% and region 61.4% at the floorplan (57.6% and 66.8% final); 3625 tree-stage hold buffers against 6663 on full-12; global route 19.6% usage and no overflow; detailed route 1 h 47 min at 27.4 GB and no violation; 482618 um of wire; signoff --only parasitics slack electrical routing placement grid all PASS without the ECO stage (hold +2.0 ps at src_in_data[4] fast; setup +33.4 ps); own clock tree 341.4 / 117.6 ps slow and 249.3 / 95.4 ps fast (spread 79.7 / 71.7 ps); no ECO and no whole sign-off run (record 2026-12-24-outline)
t0,2026-12-25,a77e1cc,global route (trial),4,,,,0,,51330,,tree stage and global route without timing repair from util240's placement at 3 threads (commit b14a5d3): the flow's tree as reference; on global-route parasitics 371.8 / 92.7 / 133.1 ps slow and 273.8 / 82.1 / 108.2 ps fast (insertion / spread / skew) (record 2026-12-25-clock-buffers)
t1,2026-12-25,a77e1cc,global route (trial),4,,,,0,,51330,,as t0 with KW_CLOCK_BUFFER_PLACE=1: 55 tree buffer moves; 331.3 / 75.2 / 111.8 ps slow and 239.1 / 67.8 / 90.7 ps fast on global-route parasitics (record 2026-12-25-clock-buffers)
t2,2026-12-25,a77e1cc,global route (trial),4,,,,0,,51330,,as t1 with KW_CLOCK_BALANCE=1 at 4 threads: 350.4 / 48.3 / 94.0 ps slow and 249.8 / 42.3 / 70.8 ps fast on global-route parasitics; about 78.5 ps and 58 ps of skew once extracted by util240's offset (an estimate); not routed (record 2026-12-25-clock-buffers)
full-13,2026-12-25,a77e1cc,detailed route (killed),4,,,,0,,51330,,make signoff KW_OUTLINE_STEP=10 NUM_CORES=8 from a clean clone of b14a5d3: placement checksum and tree-stage hold buffers (3625) equal to util240's; detailed route killed by the out-of-memory handler after 1 h 19 min when two probes beside it took 34 GB; not restarted (record 2026-12-25-clock-buffers)
eco240,2026-12-25,a77e1cc,whole sign-off run and own checks,4,33.6,0.0,5.7,0,0,51330,9758.3,make eco FLOW_VARIANT=eco240 ECO_FROM=util240 ECO_SIGNOFF=build/signoff/util240 NUM_CORES=8 at 1f8b502: flow pass added 19 hold buffers (hold +2.0 to +10.1 ps) and the other passes none; route stopped on DRT-1231 at one pin then ECO_STEP=route routed 212 nets with 0 violations in 43 min; make signoff-final: 28 checks passed and record failed (die and core areas recorded for 150 x 250 um); IR 1.912% and 74.74 mW (estimates); figures renewed with --record --only placement (record 2026-12-24-outline)
util240-whole,2026-12-25,a77e1cc,whole sign-off run,4,33.4,0.0,2.0,0,0,51330,9756.6,signoff run signoff/kwango_moe.toml -D variant=util240 -j 4 from the project tree at 1f8b502 on util240's routed database without the ECO stage: SIGNOFF PASS 29 checks (record passed against the renewed area figures); IR 1.912% and 74.75 mW (estimates); own checks by hand on the same database pass except the clock tree (record 2026-12-24-outline)
full-14,2026-12-25,9ddbe41,whole sign-off run and own checks,4,22.4,0.0,6.0,0,0,51345,9765.4,make signoff NUM_CORES=8 from a clean clone of 9ddbe41 (mended RTL; 150 x 250 um; utilization 50.4%): tree stage 11332 hold buffers and global route 199; flow route 0 violations; ECO passes added 201 and 21 cells; ECO route stopped on DRT-1231 at one scan-enable pin and make eco ECO_STEP=route finished it (1325 nets; 0 violations; 53 min); whole sign-off from the clone: 27 passed and record failed on three recorded figures (exceptions 28 against 27; excepted endpoints 590 against 588; wire 465370 against 475220 um); IR 1.823% and 74.38 mW (estimates); clock tree 341.2/116.5 ps slow and 255.1/100.2 ps fast (record 2026-12-25-mends)
full-14-base,2026-12-25,9ddbe41,whole sign-off run (stopped),4,,,-3.7,0,,51345,,signoff run -D variant=base -j 4 on full-14's route before the ECO stage from the project tree: slack failed on hold at the fast corner (scan_in[14] to u_parser.g_slice[0].head_q[7]; up to -3.7 ps in func_cmb_off; 8 endpoints) and the run was stopped; the ECO stage repairs these (record 2026-12-25-mends)
full-14-whole,2026-12-25,9ddbe41,whole sign-off run,4,22.4,0.0,6.0,0,0,51345,9765.4,signoff run signoff/kwango_moe.toml -D variant=eco -j 8 from the project tree at 289a7a7 on full-14's ECO database after the record figures were renewed: SIGNOFF PASS 29 checks (record 2026-12-25-mends)
full-15,2026-12-25,19a3955,whole sign-off run and own checks,4,30.6,0.0,1.8,0,0,51501,9746.3,make signoff NUM_CORES=8 from a clean clone of 19a3955 (returned credit spent at once only while not over XBAR_CREDITS; 150 x 250 um): tree stage 10895 hold buffers and global route 207; flow route 0 violations; ECO passes added 71 and 45 cells; ECO route 1062 nets 0 violations on the first try in 53 min; whole sign-off from the clone SIGNOFF PASS 28 checks (lock out of reach; record 22 of 22); IR 1.982% and 74.32 mW (estimates); clock tree 339.6/116.8 ps slow and 245.8/93.1 ps fast (record 2026-12-25-credits)
full-15-whole,2026-12-25,19a3955,whole sign-off run,4,30.6,0.0,1.8,0,0,51501,9746.3,signoff run signoff/kwango_moe.toml -D variant=eco -j 8 from the project tree at a8548aa on full-15's ECO database: SIGNOFF PASS 29 checks (record 22 of 22) (record 2026-12-25-credits)
