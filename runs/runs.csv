run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,commit
tile-base,rast_tile,detailed placement (trial),0.884,0,0.287 (ideal clock),,,593483,411dc5a
top-base,rast_top,detailed placement (trial; scan limit raised to 2200),-0.063,-0.128,-0.405 (ideal clock),,,8114674,411dc5a
tile-lead,rast_tile,final (sign-off),0.267,0,-0.015,0,0,593483,72ebca2
tile-lead-eco1,rast_tile,eco (stopped in detailed route DRT-1010),0.377 (flow),0,0.044 (flow),0,,593483,0f77f7f
tile-lead-eco2,rast_tile,eco (sign-off routing failed),0.377 (flow),0,0.044 (flow),0,9894 router markers,593483,0f77f7f
tile-lead-eco,rast_tile,final+eco (SIGNOFF PASS),0.385,0,0.032,0,0,593483,b62369f
top-lead-cts1,rast_top,cts (SRAM read path -0.188),-0.19 (placement RC),,-0.02 (placement RC),,,8114674,uncommitted hook
top-lead-cts2,rast_top,cts,-0.03 (placement RC),,-0.09 (placement RC),,,8114674,dfbaa2a
top-lead-grt1,rast_top,global route (stopped),,,,7116,,8114674,dfbaa2a
top-lead-grt2,rast_top,global route (stopped),,,,3057,,8114674,b62369f
top-lead-grt3,rast_top,global route with -allow_congestion (GRT-0116),,,,3157,,8114674,b62369f
top-lead-grt4,rast_top,global route (stopped; 120 um pin channels),,,,714 (round 20),,8623081,uncommitted (before 9021703)
top-lead-grt5,rast_top,global route (stopped; 60 um column sides),,,,826 (round 20),,9215523,7b30584
top-lead-grt6,rast_top,global route (stopped; capture flops placed),,,,1983 (round 20),,9215523,9e169b4
top-lead-grt7,rast_top,global route (capture flops and readout fence),0.001 (flow mode after repair),,,0,,9215523,9e169b4
top-lead-route,rast_top,detailed route (flow repair after global route skipped),,,,0,0 router violations,9215523,e4a1d5f
top-eco1,rast_top,repair stage on a copy (stopped DRT-1010),0.086 (placement estimates),,-0.409 (extracted),,,9215523,a8c0c30
top-lead-signoff,rast_top,final before repair (sign-off run),-3.059,-201.940,-0.703 (slow) / -0.374 (fast),0,see signoff/pending,9215523,e4a1d5f
top-lead-flat,rast_top,flat timing of the routed top,-3.059 (top paths),-201.940,-0.703,,,9215523,a8c0c30
top-clkx-cts1,rast_top,clock tree on the placement of top-lead (tiles off the clock net),-0.190 (placement estimates),,0.050 after 1265 hold buffers,,,9215523,5cc22d7
top-clkx-cts2,rast_top,clock tree on the placement of top-lead (two clock regions),-0.301 (placement estimates),,0.050 after 305 hold buffers,,,9215523,5cc22d7
top-clkx-cts3,rast_top,clock tree on the placement of top-lead (gated roots moved; clock nets buffered at 400 um),0.018 (placement estimates),,0.050 after 360 hold buffers,,,9215523,5cc22d7
top-clk2-grt,rast_top,global route (clocks on every layer),-2.010 (global-route parasitics),-98.46,,0,,9215523,5cc22d7
top-lead-cts2,rast_top,clock tree (rebuilt from synthesis),0.175 (placement estimates),,0.050 after 350 hold buffers,,,9215523,078d675
top-lead-grt8,rast_top,global route with repair (clocks on Metal4 and Metal5),0.13 (global-route parasitics),0,-0.067 (margin 0.05),0,,9215523,078d675
top-lead-route2,rast_top,detailed route,,,,0,0 router violations,9215523,078d675
top-lead-eco,rast_top,repair round 1 (all guides anew),-2.216 (own extraction),-21.180,-0.016,,0 router violations,9215523,078d675
top-lead-signoff2,rast_top,sign-off run after repair round 1,-2.216,-21.180,-0.016 (fast),0,0 markers,9215523,078d675
top-lead-flat2,rast_top,flat timing after repair round 1,-2.216 (top paths),-21.180,-0.016 (fast),,,9215523,078d675
top-lead2-eco,rast_top,repair round 2 on a copy (guides kept),-0.432 (own extraction),-2.552,0.026,,0 router violations,9215523,b4a5ad8
top-lead3-eco,rast_top,repair round 3 on a copy (guides kept),-0.081 (own extraction),-0.157,0.028,,0 router violations,9215523,b4a5ad8
top-lead3-partial,rast_top,sign-off of slack electrical clocks antenna routing after round 3,-0.081,-0.157,met at every corner,,,9215523,b4a5ad8
top-lead4-eco,rast_top,repair round 4 on a copy (guides kept; buf_1 and buf_2 barred in repair_design),-0.043 (own extraction),-0.043,0.035,,0 router violations,9215523,4f9b770
top-lead3-signoff,rast_top,sign-off of round 3's database (stopped after routing failed: patches dropped),-0.081,-0.157,met at every corner,,routing: 16896 Min_Area Metal2,9215523,b4a5ad8
cons-tile-timing,rast_tile,sign-off timing only with scan_en free in shift (shift setup +0.550 slow; scan_en paths +5.806 setup slow / +0.172 hold fast),0.385,0,0.032,,,593483,0bed557
cons-top-timing,rast_top,sign-off timing only with scan_en free in shift (shift setup +0.015 slow on the scan_en pairing into reg_clk flops),-2.216,-21.180,-0.016 (fast),,,9215523,0bed557
tile-tree-trials,rast_tile,clock tree trials on the placement of tile-lead (buffer 4/8/16 and repeater distance 100 to 400 um; buf_8 at 200 um: 64.42% after the tree),0.140 (placement estimate),0,-0.095 before repair (placement estimate),,,593483,cf352fb
tile-tree1-cts,rast_tile,clock tree with sg13g2_buf_8 every 200 um on the placement of tile-lead,0.140 (placement estimate),0,0.050 after 262 hold buffers,,,593483,cf352fb
tile-tree1-grt,rast_tile,global route (65.4% of the core),0.14 (flow),0,met after 63 hold buffers (flow),0,,593483,cf352fb
tile-tree1-eco,rast_tile,final+hold ECO (44 hold buffers) and sign-off timing clocks electrical (PASS; 65.5% of the core),0.272,0,0.044,0,0 router violations,593483,cf352fb
top-cl1-place,rast_top,detailed placement with per-SRAM input registers held at their pins (496),-0.20 (ideal clock),-0.20,,,,9215523,07d29ce
top-cl1-grt,rast_top,global route after repair (setup margin 0.15) and antenna repair with a 20% margin (354 diodes),-0.71 (flow),-23.51,,0,,9215523,cf352fb
top-cl1-route,rast_top,detailed route and own extraction before repair,-0.955 (own extraction),-17.845,-0.049,0,0 router violations,9215523,cf352fb
top-cl1-eco1,rast_top,repair round 1 (hold margin 0.05) on the routed top; stopped in round 2,-2.259 (own extraction),-84.220,-0.027,0,,9215523,cf352fb
tile-tree1-signoff,rast_tile,full sign-off of the tile built with sg13g2_buf_8 every 200 um (28 checks passed; record failed only on figures not yet recorded: cell area 364364 um2; power 15.0 mW; 65.5% of the core),0.272,0,0.044,0,0,593483,cd22cb3
top-cl2-cts,rast_top,clock tree with SRAM input hold at the pins (590 delay cells) and 77 trunk-hung register groups given a leaf buffer; 585 further hold buffers,0.152 (flow repair; margin 0.15),,0.050 (flow repair),,,9215523,7ec9e9a
top-cl2-grt,rast_top,global route after repair (setup repair stopped at -0.636 with its 0.15 margin on the lit-row gather),-0.70 (flow),-18.81,,0,,9215523,7ec9e9a
top-cl2-route,rast_top,detailed route and own extraction before repair (the repair stage then stopped on a repeated cell name: ODB-0440),-1.048 (own extraction),-34.000,-0.103,0,0 router violations,9215523,7ec9e9a
top-cl3-grt,rast_top,global route with the lit bit from the addends: stopped with 237 overflows over the piece SRAMs (GRT-0116),,,,237,,9215523,befc3e4
top-cl3-grt2,rast_top,second placement with a soft blockage west of the piece column: global route stopped with 243 overflows (GRT-0116),,,,243,,9215523,96439fe
tile-r2-signoff,rast_tile,tile rebuilt from synthesis with sg13g2_buf_8 every 200 um and signed off with --record (SIGNOFF PASS; strict antenna deck 0 markers; scan shift pass; 60.3% placed / 65.5% final),0.272,0,0.044,0,0,593483,19c8870
top-cl3-grt3,rast_top,on the rebuilt tile (and the lit-bit change): first global route 32 overflows (allowed for the trial); the route after repair_design stopped (GRT-0116),,,,32,,9215523,19c8870
top-cl4-grt,rast_top,piece SRAMs paired by slot: global route stopped with 1260 overflows (binner placed in the lower piece channel; GRT-0116),,,,1260,,9215523,cc1babb
top-cl5-grt,rast_top,piece channels blocked during global placement: global route 0 overflow; repair on global-route parasitics -1.376 ns against the 0.15 ns margin (rebuffer chains in walker 0),-1.975,-27.169,,0,,9215523,4d1f04d
top-cl6-grt,rast_top,rebuffer chains removed after the tree and after global routing: global route 0 overflow; repair ended -0.148 ns against the 0.15 ns margin; hold met with 0.05 ns margin,,,,0,,9215523,db2c711
top-cl6-route,rast_top,detailed route 0 violations; repair stage's own extraction before repair (setup on merge clock-gate enables; hold at image SRAM A_DIN; 40 slew/capacitance misses),-0.135,-0.382,-0.124,0,0,9215523,db2c711
top-cl6-eco1,rast_top,repair round 1 with delay cells taken as fanout buffers by repair_design (64 slew/capacitance misses); stopped and started again with them barred,-1.648,-20.400,0.022,0,0,9215523,db2c711
top-cl6-eco,rast_top,repair stage restarted with delay cells barred: round 1 setup +0.026 / hold +0.012 / 31 slew+cap misses; round 2 (own extraction) as given,0.122,0,0.036,0,0,9215523,97de896
top-cl7-eco,rast_top,one more round on a copy of top-cl6 with placement estimates for repair_design (taken out again): own extraction,-0.210,-0.633,0.015,0,0,9215523,97de896
top-cl6-signoff,rast_top,signoff run --record on the repair stage's result: SIGNOFF FAIL with 26 checks passed; crossings (shift entries missing; fixed and passed alone as top-cl6-crossings) and slack (pending row without a miss) failed; clocks (shift port skew 0.861 ns) and electrical (6 slew and 21 capacitance pins at slow) open; DRC 0 and LVS clean; IR 0.576%; 172.6 mW,0.122,0,0.036,0,0,9215523,97de896
top-cl8-eco,rast_top,two repair rounds with electrical margins and late clock leaves moved in both rounds on a copy of top-cl6's final database: own extraction after round 1 (spread +0.532 ns and 8 misses); round 2 stopped with signal 11 after its detailed placement,-0.262,,-0.043,0,,9215523,5153862
top-cl8-eco2,rast_top,the same with leaves moved in the first round only (62 leaves; 84 drivers resized and 8 buffered): own extraction after round 2 (after round 1: -0.410 / -0.160 ns; spread +0.637 ns; 5 misses),-0.353,-0.562,0.021,0,0,9215523,c0fb34c
top-cl9-grt,rast_top,global route of top-cl6's tree with clock nets on Metal4 to TopMetal1: clock spread +0.406 ns (mean 3.804 ns) against +0.681 ns (mean 4.378 ns) on Metal4 and Metal5 (both on global-route estimates before repair),-0.753,,-0.185,0,,9215523,c0fb34c
top-cl9-route,rast_top,the same routed through the flow's global-route repair (setup +0.003 ns and hold +0.05 ns on global routes): detailed route stopped by hand at iteration 17 (332 violations at iteration 15; 240 against supply nets on Metal4 and Metal5 at SRAM pins; 50 on TopMetal1),0.003,,0.050,0,332,9215523,c0fb34c
clean-c0fb34c-tile,rast_tile,make signoff from a fresh clone with build/ empty (NUM_CORES=8): SIGNOFF PASS with 28 checks and every recorded figure as in tile-r2-signoff,0.272,0,0.044,0,0,593483,c0fb34c
clean-c0fb34c-route,rast_top,the same run's routed top before the repair stage (own extraction): 65 slew/capacitance/fanout misses (fanout with antenna diodes counted); clock spread +0.549 ns; global route 0 overflow; detailed route 0 violations,-1.257,-57.038,-0.052,0,0,9215523,c0fb34c
clean-c0fb34c-eco,rast_top,repair stage round 1 (104 drivers for the electrical margin; 43 clock leaves moved): -0.520 / -15.625 / -0.019 and spread +0.486 ns; round 2 as given (own extraction; spread +0.485 ns),-0.581,-18.136,0.021,0,0,9215523,c0fb34c
clean-c0fb34c-signoff,rast_top,signoff run --record in make signoff: SIGNOFF FAIL with 27 checks passed; slack failed (setup func slow); clocks failed only on a stale pending row (every clock item passes: shift port skew 0.531 ns at slow against 0.6 ns); electrical open (one capacitance pin at 307.4 fF); DRC 0; LVS clean; IR 0.49%; 172.1 mW; strict antenna deck 20 markers on two gates; wall time of the whole make signoff 3 h 42 min,-0.581,-18.136,0.021,0,0,9215523,c0fb34c
top-cl10-eco,rast_top,one more repair round on a copy of clean-c0fb34c's final database with weak drivers on failing paths buffered (7 gates); the copy's round moved clock leaves again (spread +0.706 ns): own extraction,-0.524,-3.688,-0.128,0,0,9215523,51467a8
clean-cd3afb8-tile,rast_tile,make signoff from a fresh clone (NUM_CORES=8): SIGNOFF PASS with 28 checks; the tile's flow logs equal those of run clean-c0fb34c line for line (scan chains ordered by name gave the same chains),0.272,0,0.044,0,0,593483,cd3afb8
clean-cd3afb8-grt,rast_top,the same run's global route stopped with 1159 overflows (GRT-0116) after 30 congestion iterations: wire buffers of the repair after global placement (data slew 0.6 ns) stood in the 20 um gaps between SRAMs back to back (99 to 121 cells a gap against 61 to 80 before); the run ended there,,,,1159,,,cd3afb8
top-cl11-grt,rast_top,"global route of commit 2178064 (select copies, data slew 0.6 ns in the flow's repairs, gaps between SRAMs blocked; NUM_CORES=8): 0 overflow; the flow's repair on global-route parasitics ended -0.206 ns (clean-c0fb34c: -1.738 ns); clock spread +0.578 ns",-0.206,-0.433,-0.044,0,,9215523,2178064
top-cl11-route,rast_top,the same routed (detailed route 0 violations): repair stage's own extraction before repair; clock spread +0.707 ns,0.002,,-0.129,0,0,9215523,2178064
top-cl11-eco,rast_top,repair stage on the same: round 1 moved 70 clock leaves (-0.193 / -0.111 ns and spread +0.745 ns); round 2 as given (own extraction; spread +0.744 ns; one fanout miss counted with diodes),-0.114,,0.042,0,0,9215523,2178064
top-cts1-grt,rast_top,"top-cl11's placement with the tree's repeaters at 800 um instead of 400 um: spread +0.229 ns after the tree, +0.685 ns at global routing (global-route estimate after the flow's repair)",-0.239,,-0.019,0,,9215523,2178064
top-cl11e-eco,rast_top,one repair round on a copy of top-cl11's routed top with at most one moved leaf a net and 68 diodes at gates over 90% of a plain antenna limit: spread +1.348 ns; its last detailed route ended with 5 shorts to VDD on one net; stopped in round 2,-0.896,,-0.173,0,5,9215523,2178064
clean-2178064-signoff,rast_top,"make signoff from a fresh clone of 2178064 (NUM_CORES=8, started 03:56 UTC): rast_tile SIGNOFF PASS (28 checks); the top's flow and repair stage repeated top-cl11; the top's sign-off read while running: slack open (1 of 14981 endpoints), clocks failed (shift port skew 0.708 ns), electrical failed only on its old pending row; verdict not reached when recorded",-0.114,,0.042,0,,9215523,2178064
top-bd1-cts,rast_top,"top-cl11's placement with one clock tree for each channel between SRAM rows (9 regions; commit cbbad4c): after the tree (placement estimate) latest register +0.365 ns and earliest -0.370 ns from the mean (top-cl11: +0.407 ns)",0.277,,0.050,,,9215523,cbbad4c
top-bd1-grt,rast_top,"the same at global route after the flow's repair: 0 overflow; spread +0.372 / -0.340 ns (top-cl11: +0.578 / -0.388); the first try stopped in the legalisation after the flow's repair (DPL-0036 on one wire buffer over an SRAM), this one ran with the legaliser's range widened",0.154,,0.050,0,,9215523,cbbad4c
top-bd1-route,rast_top,"the same routed: repair stage's own extraction before repair; spread +0.471 ns (top-cl11: +0.707); 11 slew, capacitance or fanout misses counted with diodes; detailed route left 2 to 3 Metal5 shorts to VDD (net26016 below the top strap of image bank 5) through 64 iterations; stopped in the repair stage",0.083,,0.004,0,3,9215523,cbbad4c
top-bd2-grt,rast_top,"top-bd1's tree with Metal5 blocked within 7.2 um below the top strap of each single-port SRAM (commit aff15d7): global route after the flow's repair, 0 overflow; spread +0.388 ns",0.154,,0.051,0,,9215523,aff15d7
top-bd2-eco,rast_top,"repair stage of top-bd2 (no leaf moves): before setup +0.368 / hold +0.004 ns, spread +0.512 ns; round 1 +0.228 / +0.015 ns, +0.511 ns; round 2 as given, spread +0.506 ns; sign-off's slack, clocks and electrical checks on its final database passed but for the two old pending rows (shift port skew 0.482 ns)",0.238,,0.045,0,0,9215523,aff15d7
clean-aff15d7-signoff,rast_top,"make signoff from a fresh clone of aff15d7 (NUM_CORES=8, started 09:53 UTC; checkout fast-forwarded to b15f046 before the top's sign-off): rast_tile SIGNOFF PASS (28 checks; --release: PASS, 29); rast_top SIGNOFF FAIL, 28 passed, antenna failed (1 net, ratio 314.03) and drc stopped by the machine's out-of-memory killer (run again alone on the same layout: PASS); figures equal top-bd2's",0.238,,0.045,0,,9215523,aff15d7
top-bd4-antenna,rast_top,"one more antenna repair and detailed route on a copy of top-bd2's final database: nets over an antenna limit 1 before, 0 after",,,,,,9215523,aff15d7
clean-a98213b-signoff,rast_top,"make signoff from a fresh clone of a98213b (NUM_CORES=8, 15:17 to 19:16 UTC): rast_tile SIGNOFF PASS (28 checks; --release: PASS, 29); rast_top SIGNOFF PASS (30 checks); repair stage's antenna loop 4 repairs in round 2, 0 nets over; own checks pass but the strict antenna deck (10 markers at one gate inside piece SRAM g_buffer[1].g_piece[0])",0.238,,0.045,0,0,9215523,a98213b
handoff-a98213b,rast_top,"make handoff on clean-a98213b's databases and sign-off runs: every view written and read back (HANDOFF CHECK PASSED); loop report setup +1.196 ns slow, hold +0.352 ns fast in each instance",,,,,,9215523,a98213b
top-tie1-grt,rast_top,"tie cells of macro pins put beside their pins after global placement (development copy of the flow, not adopted), from top-bd2's floorplan: longest tie net 46.4 um (484.7 um in clean-aff15d7); global route after the flow's repair, 0 overflow",0.05,,,0,,9215523,a98213b
top-tie1-eco,rast_top,"repair stage of top-tie1 (own extraction): before setup +0.493 / hold -0.064 ns, spread +0.436 ns; round 1 +0.097 / +0.041 ns; round 2 as given, three sg13g2_buf_4 fanout buffers on the binner path serial_count[1] to occ_map_0[421]; strict antenna deck on its GDS: no marker",-0.271,-0.271,0.037,0,0,9215523,a98213b
top-tie2-eco,rast_top,"one more repair round (RAST_ECO_ROUNDS=1) on a copy of top-tie1's final database: before -0.271 / +0.037 ns; after +0.242 / +0.046 ns, 0 slew, capacitance and fanout misses, spread +0.447 ns, 0 nets over an antenna limit; report, GDS, sign-off and strict deck not run",0.242,0,0.046,0,,9215523,a98213b
clean-f1cd8e5-signoff,rast_top,"make signoff from a fresh clone of f1cd8e5 (NUM_CORES=12, 21:10 to 00:53 UTC): tie cells beside their macro pins, three repair rounds (setup after rounds 1 to 3: +0.097, -0.271, +0.210 ns on the stage's extraction); rast_tile SIGNOFF PASS (28 checks); rast_top SIGNOFF PASS (30 checks); own checks pass but the strict antenna deck (8 markers at u_readout/_1252_/A0, 199.80 of 200 in check_antennas on Metal4)",0.210,,0.047,0,0,9215523,f1cd8e5
handoff-f1cd8e5,rast_top,"make handoff NUM_CORES=4 on clean-f1cd8e5's databases and sign-off runs: every view written and read back (HANDOFF CHECK PASSED), 212 ports in func and 213 in shift within their budgets at slow and fast",,,,,,9215523,f1cd8e5
top-strict1-margin,rast_top,"antenna margin step (trial script) on a copy of clean-f1cd8e5's final database: 24 gates over 95% of the plain cumulative antenna limit got a diode, their nets routed again (0 violations); 0 nets over, 0 gates over 95% after; flow report and GDS, then the strict antenna deck: no marker; sign-off not run",,,,0,0,9215523,725381f
top-strict1-signoff,rast_top,"signoff run --only slack,clocks,electrical,antenna,routing (3 threads) on top-strict1's layout: all five pass; setup func slow +0.206 ns, hold fast +0.047 ns, port skew 0.417 ns; DRC, LVS, IR and the rest not run",0.206,,0.047,,,9215523,725381f
clean-ba585ad-signoff,rast_top,"make signoff from a fresh clone of ba585ad (NUM_CORES=12, 03:17 to 08:15 UTC): three repair rounds as in clean-f1cd8e5 (+0.097, -0.271, +0.210 ns), then the antenna margin step (24 gates given a diode, 0 left over 95%); rast_tile SIGNOFF PASS (28 checks); rast_top SIGNOFF PASS (30 checks); every own check passes, the strict antenna deck with no marker",0.206,,0.047,0,0,9215523,ba585ad
handoff-ba585ad,rast_top,"make handoff NUM_CORES=4 on clean-ba585ad's databases and sign-off runs: every view written and read back (HANDOFF CHECK PASSED), 212 ports in func and 213 in shift within their budgets at slow and fast",,,,,,9215523,ba585ad
before-74423ca-cts,rast_top,"make top-cts NUM_CORES=3 in a worktree of 74423ca with clean-c625ee6's tile results copied in (the views as 74423ca writes them): Tile clocks line of the old views (minimum insertion delay 1.229 ns, pin target 2.487 ns), write_timing_model's top arcs (clk min 3.390 ns, max 2.659 ns on placement estimates) and the 744 stand-in diodes counted",,,,,,,74423ca
clean-c625ee6-signoff,rast_top,"make signoff from a fresh clone of c625ee6 (NUM_CORES=12, 17:44 to 21:14 UTC): rast_tile SIGNOFF PASS (27 checks, lock not applicable from that folder), --release SIGNOFF PASS (29); top repair stage +0.640/-0.020 -> +0.710/+0.040 -> +0.687/+0.045 -> +0.685/+0.049 ns, margin step 31 diodes; rast_top sign-off FAIL slack (shift slow scan_en to 25 reg_clk flops -1.129 ns) and stopped by the memory limit during DRC; strict antenna deck 505 markers at 101 gates driven by tile outputs",-1.129,,,0,0,9215523,c625ee6
trial-eco,rast_top,"repair stage of the fixed flow (flow-mode scan_en bound, dabad36's SDC; RAST_ECO_ROUNDS=2, 12 threads) on a copy of clean-c625ee6's final top: -1.286/+0.046 -> +0.011/+0.042 -> +0.019/+0.051 ns on its own extraction; signoff --only slack,clocks,electrical,antenna: all pass, setup slow func +0.674 shift +0.179 ns, hold fast func +0.042 shift +0.012 ns",0.179,,0.012,,0,9215523,dabad36
ci-top-3b7f0da,rast_top,"signoff run --only lock,design,bench,coverage,mutants on the repaired RTL (4 threads, 06:27 to 07:07 UTC): all pass; bench 12 runs (12.5 s), lines 100% (1,123), branches 99.37% (471 of 474), mutants 29 of 30 and 20 of 20 (survivor u_replay.load_bits[24], proven equivalent by make formal)",,,,,,,3b7f0da
run-3b7f0da,rast_top,"make in the checkout of 3b7f0da, empty build/ (tile NUM_CORES=8: views 06:37, rast_tile SIGNOFF PASS 28 checks at 06:46, figures as clean-ba585ad; top NUM_CORES=10 from 06:37: routed 07:44, repair stage -0.012 hold / +0.631 -> +0.177/+0.025 -> +0.162/+0.025 -> +0.166/+0.039 ns to 09:26); antenna margin step stopped at 09:59 with one net over the limit (u_binner/_13881_/B 200.13 on Metal2, a diode beside it joined above)",0.166,0,0.039,0,0,9215523,3b7f0da
run-2262e96,rast_top,"antenna margin step of 2262e96 run again on run-3b7f0da's repair-stage database (10:51 to 12:10 UTC, 10 threads): three repairs (20, 3 and 1 gates; 24 diodes), 0 nets over a limit; report and GDS rebuilt; sign-off 12:10 to 13:35 UTC: SIGNOFF FAIL, clocks (clock-pin slew 223.1 ps at typ, 5 pins, limit 150), 29 passed incl. slack 30 of 30; strict antenna deck 22 markers",,,,,,9215523,2262e96
run-bb53fc5,rast_top,"make top-last-eco of bb53fc5 (10 threads, 16:47 to 17:41 UTC) on run-2262e96's database: clknet_3_1_0_u_merge/_08714_ split by two sg13g2_buf_8, five diodes in three rounds, 0 routing and 0 antenna violations, +0.171/+0.038 -> +0.170/+0.038 ns on its own extraction; sign-off 17:46 to 19:05 UTC: SIGNOFF PASS (30 checks), clock-pin slew 79.5 ps; strict antenna deck no marker; flat timing shift slow top -0.091 ns at 23 endpoints (reference register inside a tile)",0.122,,0.038,0,0,9215523,bb53fc5
handoff-bb53fc5,rast_top,"make handoff NUM_CORES=4 in run-bb53fc5's build after its sign-off (19:13 to 19:22 UTC): HANDOFF CHECK PASSED; 212 ports in func and 213 in shift within their budgets at slow and fast; antenna values of both abstracts read back",,,,,,,bb53fc5
handoff-44b0cd6,rast_top,"make handoff NUM_CORES=3 in run-bb53fc5's build with the partial areas of 44b0cd6: HANDOFF CHECK PASSED (32 steps); partial metal and cut areas on 186 tile and 224 top pins read back within 0.0005 um2; tests/cases/handoff_damaged_views.py passed (10 cases)",,,,,,,44b0cd6
clean-97f50e7-tile,rast_tile,"make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record in a fresh clone of 97f50e7 with build/ empty (first started with --record --release, which sign-off refuses; started again in the same folder at 22:02 UTC): SIGNOFF PASS (28 checks, lock passed, 22:03 to 22:11 UTC); --release SIGNOFF PASS (29 checks, 22:25 to 22:32 UTC); views and final DEF byte-identical to run-3b7f0da's",0.272,0,0.044,0,0,593483,97f50e7
clean-97f50e7-top,rast_top,"the same build's top: placement and detailed routing with the same content hashes as run-3b7f0da; repair stage (22:34 to 23:41 UTC) +0.166/+0.039 ns with the same log lines; margin step (to 00:44) and last ECO (to 01:37) with the same lines as run-2262e96 and run-bb53fc5 (+0.170/+0.038 ns on their own extraction); top sign-off from 01:37 UTC: 23 checks passed and none failed by 02:16 (slack 30 of 30, clocks 16 of 16, lvs, electrical, antenna), stopped before DRC, IR drop, routing, gatesim and mutants ended",0.170,,0.038,0,0,,97f50e7
