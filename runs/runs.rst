Runs
====

One row a run of the physical flow, newest last. Slack is at the slow corner,
in ps; hold, overflow and DRC are blank until the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - 35217f6
     - npb_port, npb_top
     - synthesis
     -
     -
     -
     -
     -
     - 4,126 (depth 4); top 4,143
     - r01_first_synthesis
   * - R02a
     - RTL of 23:50
     - npb_port
     - placement
     - -21.7
     - -21.7
     -
     - 0 (global route)
     -
     - 4,338
     - r02_trial_placement
   * - R02a
     - RTL of 23:50
     - npb_top
     - placement
     - -64.4
     - -815.6
     -
     - 0 (global route, 39 min)
     -
     - 6,470
     - r02_trial_placement
   * - R02b
     - 91cade2
     - npb_port
     - placement
     - +12.8
     - 0
     -
     -
     -
     - 4,657
     - r02_trial_placement
   * - R02b
     - 91cade2
     - npb_top
     - placement
     - -71.4
     - -156.2
     -
     -
     -
     - 6,135
     - r02_trial_placement
   * - R03
     - 44dcca3
     - npb_top
     - placement
     - -78.4
     - -214.6
     -
     -
     -
     - 6,121
     - r03_top_placement
   * - R05
     - e21f4ba
     - npb_port
     - GDS
     - +34.2
     - 0
     - -5.8 (FF, 21)
     - 0
     - 46
     - 5,180
     - r05_partition_back_end
   * - R05
     - e21f4ba
     - npb_top
     - clock tree (stopped)
     - -206.6
     -
     -
     -
     -
     -
     - r05_partition_back_end
   * - R06
     - 2235ba6
     - npb_port
     - sign-off timing and layout groups on R05
     - +6.6
     - 0
     - +3.5
     -
     - 46
     - 5,147
     - r06_partition_signoff_groups
   * - R07
     - e7b237d, RTL of 9890836
     - npb_top
     - placement
     - -62.1
     - -223.2
     -
     -
     -
     - 6,156
     - r07_top_placement_fence
   * - R08
     - e7b237d
     - npb_top
     - placement
     - +1.2
     - 0
     -
     -
     -
     - 6,402
     - r07_top_placement_fence
   * - R09
     - 5354e8f
     - npb_top
     - clock tree trials T1 to T6 on R08
     -
     -
     -
     -
     -
     -
     - r09_top_clock_trials
   * - R10
     - 9890836, RTL of 90931dc
     - npb_port
     - GDS and views
     - +32.7
     - 0
     - -4.6 (flow, 49 endpoints)
     - 0
     - 5 markers
     - 5,194
     - r10_partition_rebuild
   * - R11
     - 5354e8f
     - npb_top
     - detailed route, cut off when the machine stopped; nothing kept
     -
     -
     -
     - 0
     -
     -
     - r09_top_clock_trials
   * - R12
     - 5354e8f
     - npb_port
     - sign-off run on R10: setup +18.7, hold +6.0; routing, drc, lvs, electrical open; gatesim failed
     - +18.7
     - 0
     - +6.0
     -
     - 5 markers
     - 5,194
     - r10_partition_rebuild
   * - R13
     - 45ce64e, RTL of 90931dc
     - npb_port
     - GDS and views, NW keep-out
     - +35.3
     - 0
     - -5.0 (flow, 36 endpoints)
     - 0
     - 0 markers
     - 5,187
     - r13_partition_clean_route
   * - R14
     - 74fc4e3 to b7b1ca7, RTL of 90931dc
     - npb_top
     - GDS and views; repair at global route stopped at -853.8 and skipped
     - -1,248.8 (routed, SPEF)
     - -1,213,501.7
     - -333.8 (flow, 7,292 endpoints)
     - 0 (22 extra iterations)
     - 2 markers
     - 7,382
     - r14_top_back_end
   * - R15
     - 74fc4e3
     - npb_port
     - sign-off run on R13: OPEN, electrical alone
     - +28.8
     - 0
     - +5.8
     -
     - 0
     - 5,154
     - r13_partition_clean_route
   * - R16
     - f77b520
     - npb_port
     - sign-off bench and mutants after new bench checks: 28 of 30, 20 of 20
     -
     -
     -
     -
     -
     -
     - r16_mutant_survivors
   * - R17
     - b7b1ca7
     - npb_top
     - sign-off run on R14
     - -1,248.8
     - 
     - -369.1
     -
     - 2 markers; drc passes
     - 7,382
     - r14_top_back_end
   * - R18
     - c482d66
     - npb_port
     - rebuilt from synthesis, repair margins 15%; routed, views
     - +7.2 (tree stage)
     -
     - +10.0 (tree stage)
     - 0 (global route)
     - 0 (7 iterations)
     - 5,154
     - r18_partition_repair_margins
   * - R18b
     - c482d66
     - npb_port
     - sign-off run on R18: SIGNOFF PASS
     - +25.0
     - 0
     - +5.2
     -
     - 0
     - 5,154
     - r18_partition_repair_margins
   * - R19
     - de07c05
     - npb_port, npb_top
     - sign-off bench and mutants; four survivors proved equivalent (formal/run.sh)
     -
     -
     -
     -
     -
     -
     - r19_mutant_survivors
   * - R20
     - 1117bd0
     - npb_top
     - clock-tree trials T1 to T4 on one placement
     - +6.9 (T4, tree stage)
     -
     - -133.7 (T4, flow)
     -
     -
     -
     - r20_top_clock_structure
   * - R21
     - 1117bd0
     - npb_port
     - R18 rerun from the tree with chains reordered by leaf; routed
     - +10.3 (tree stage)
     -
     - +9.6 (tree stage)
     - 0 (global route)
     - 0 (7 iterations)
     -
     - r21_partition_scan_order
   * - R21b
     - 1117bd0
     - npb_port
     - sign-off run on R21, stopped: electrical fails (net2895 0.3385 ns at FF)
     -
     -
     -
     -
     -
     -
     - r21_partition_scan_order
   * - R22
     - 1117bd0
     - npb_top
     - rebuilt from synthesis on R20's tree; global route converged, its repair stopped
     - +1.6 (tree stage)
     -
     - -156.5 (tree stage)
     - 0 (25 extra iterations)
     -
     - 6,428 (cells and taps, placement)
     - r22_top_rebuild
   * - R23
     - 44ce02e
     - npb_port
     - stage stamps adopted on R18; a fresh clone reruns nothing
     -
     -
     -
     -
     -
     -
     - r23_stage_stamps
   * - R22c
     - 4118a94
     - npb_top
     - R22's tree stage routed without repair at global route; final stage
     -
     -
     -
     - 0 (25 extra iterations)
     - 0 (7 iterations)
     -
     - r22_top_rebuild
   * - R24
     - aec56ae
     - npb_top
     - R22's placement; branch buffers at the H-tree, nets over 100 um split at the tree stage; global route stopped at the 12th extra iteration
     - -81.6 (tree stage)
     - -162.0 (tree stage)
     - -103.4 (tree stage, two-corner session)
     - 8,534 at the 10th iteration
     -
     - 8,075 (tree stage)
     - r24_top_repair_before_route
   * - R25
     - 16adbff
     - npb_port
     - from synthesis with a fanout limit of 64 and scan chains ordered by leaf; views; sign-off so_p25 SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 5,090.4 (sign-off)
     - r25_partition_fanout_scan_order
   * - R26
     - 52b6537
     - npb_top
     - R22's placement; band edge buffers, nets over 160 um split; global route stopped after its second round (rule dropped on a branch net)
     - -41.2 (tree stage)
     - -52.5 (tree stage)
     - -103.1 (tree stage, two-corner session)
     - 144 at the 25th iteration, then restarted
     -
     - 7,794 (tree stage)
     - r24_top_repair_before_route
   * - R27
     - c2e4815
     - npb_top
     - R26's tree stage, trunk rule on the trunk and H-tree only; global route failed after 30 extra iterations (GRT-0116)
     -
     -
     -
     - 56 after 30 iterations
     -
     - 7,794 (tree stage)
     - r24_top_repair_before_route
   * - R28
     - 25f9604
     - npb_top
     - from synthesis on R25's views, chains ordered by leaf, divider gate ICGx3; tree stage; global route stopped in its second round
     - -30.1 (tree stage)
     - -107.1 (tree stage)
     - -105.8 (tree stage, two-corner session)
     - 14 at the 25th iteration, then restarted (GRT-0273)
     -
     - 7,562 (tree stage)
     - r24_top_repair_before_route
   * - R29
     - ed2378b
     - npb_top
     - R28's tree stage routed and finished (tree builder's rule off its root nets, M6 and M7 reserve 10%); no repair at global route, no ECO
     - -1,447.6 (extracted)
     - -2,071,725.8
     - -156.5 (FF, extracted)
     - 0 at the 22nd iteration
     - 0 after 8 iterations
     - 7,562
     - r29_top_global_route
   * - R30
     - 81726ef
     - npb_top
     - R29 with the trunk's rule at 0.16 um on M6 and M7; routed and finished, sign-off so_r30
     - -881.7 (sign-off and flow extracted; -877.5 on global-route wires)
     - -698,859.0
     - -170.4 (FF, extracted)
     - 0 at the 24th iteration
     - 0
     - 7,562
     - r29_top_global_route
   * - R31
     - df402ec
     - npb_top
     - from synthesis (netlist identical to R28's) with the return engine's control fenced beside steering and a fanout limit of 24 at placement repair; routed and finished, sign-off so_r31
     - -956.7 (sign-off, SS; -810.5 on global-route wires)
     - -237,900 (sign-off, 1,158 endpoints)
     - -92.5 (FF, sign-off)
     - 0 at the 18th iteration
     - 0 after 4 iterations
     - 7,608
     - r31_top_return_fence
   * - R32
     - c42a93c
     - npb_port, npb_top
     - release 1.0: `make signoff` in a clean checkout with an empty build, both levels from synthesis; sign-off so_r32 (partition SIGNOFF PASS, top SIGNOFF OPEN); every figure equal to R25's and R31's
     - partition +13.0, top -956.7 (sign-off, SS; -810.5 on global-route wires)
     - top -237,900 (sign-off, 1,158 endpoints)
     - partition +6.1, top -92.5 (FF, sign-off)
     - 0 at the 18th iteration
     - 0
     - partition 5,090, top 7,166 (sign-off)
     - README, Release 1.0
   * - R33
     - d98338d
     - npb_top
     - R31 with a copy of each merge select register for every 32 lanes (select_clone.tcl); global route only, 3 threads
     - -383.1 (func SS on global-route wires; -388.4 in the stage report)
     - -352,976.4 (stage report, scan_en free)
     - -42.4 (SS, global-route wires)
     - 0 at the 20th iteration
     -
     -
     - r33_top_merge_select_copies
   * - R34
     - d98338d
     - npb_top
     - R33 with setup repair on global-route wires, scan_en held at 0 (grt_repair.tcl); routed with 8 threads and finished, sign-off so_r34 in part
     - -124.2 (sign-off, SS; -10.9 on global-route wires)
     - -5,751 (sign-off, 168 endpoints)
     - -39.2 (FF, sign-off)
     - 0 at the 20th iteration
     - 0 after 6 iterations
     -
     - r34_top_global_route_repair
   * - R35
     - d98338d
     - npb_top
     - R34 with hold repair on global-route wires too; global route with 3 threads; detailed route with 8 threads finished from the kept global route at 7a026eb (20 iterations, 1 h 7 min), sign-off so_r35
     - -124.1 (sign-off, SS; -10.5 on global-route wires)
     - -5,730 (sign-off, 176 endpoints)
     - -13.2 (FF, sign-off; -287.4 at SS in shift)
     - 0 at the 20th iteration
     - 2 M2 spacing markers after 20 iterations
     - 7,804 (routed)
     - r34_top_global_route_repair, r36_top_shift_hold_route_repair
   * - R34e
     - 7a026eb
     - npb_top
     - ECO stage (eco.tcl, scan_en free) on R34's routed top with 3 threads; stopped in the second detailed route iteration
     - -284.2 (flow's reading, on the scan enable's tree)
     -
     - -86.7 (flow's reading, fast)
     -
     - 24,373 at 10% of the first iteration
     -
     - r36_top_shift_hold_route_repair
   * - R36a
     - 7a026eb
     - npb_top
     - from synthesis by make at 12 threads: shift hold repair after the tree stage, repair_design and capacitance raised 9% at global route; stopped by GRT-0116 at the end of the global route
     - -115.0 (func SS on global-route wires, after repair)
     - -655 (global-route wires)
     - -132.0 (fast, global-route wires; a clk_req scan hop that sign-off does not see)
     - 1 after the repairs' incremental route
     -
     -
     - r36_top_shift_hold_route_repair
   * - R36
     - 7a026eb
     - npb_top
     - R36a again with congestion allowed at the end of the incremental route; stopped in the first detailed route iteration
     - -312.2 (func SS on global-route wires, port 0's SRAM read nets twice as long as in R35)
     -
     - -37.3 (func FF); shift -6.0 (SS) and -50.8 (FF), one endpoint, global-route wires
     - congestion left at the end of the incremental route (GRT-0115)
     -
     -
     - r36_top_shift_hold_route_repair
   * - R37
     - 93cb19b
     - npb_port, npb_top
     - both levels from synthesis by make on a new machine (partition at 8 threads, top at 12); SRAM read repeaters and lockup latch moves at the top's tree stage, no hold repair at global route; the partition as in R32 (sign-off SIGNOFF PASS); the top stopped at the end of its global route's repair by GRT-0228, without a database
     - -91.3 (func SS, after the repair at global route; -435.4 before it; -21.3 at the tree stage, estimate)
     - -606.0 (after the repair at global route)
     - +10.0 (shift, FF, tree stage estimate, after 1,532 buffers)
     - 0 at the end of the global route
     -
     -
     - r37_top_sram_read_lockup
   * - R37b
     - 374cdfa
     - npb_top
     - R37 from the tree stage with buffer removal off in the repair at global route; global route closed with congestion left to the detailed router (GRT-0115); detailed route 52 min at 12 threads, finished with views; sign-off so_r37b (ir failed at VDD 2.0224%, slack and electrical open, slew on 171 pins at SS)
     - -228.2 (func SS on global-route wires, u_port3 configuration counters into the ring node; SRAM reads of port 0's odd bank -148.2); sign-off so_r37b -203.4 on 63 endpoints (func SS, the same counters)
     - -1,763.6 (global-route wires); so_r37b -2,514
     - -100.7 (func SS, global-route wires); routed -110.6 at FF on 274 endpoints (flow's final report), partition 1's outputs into its slot store; so_r37b func -110.6 at FF (255), shift -245.3 at SS (253)
     - congestion left at the end of the incremental route (GRT-0115)
     - 2 (one M2 spacing at port 2's tag SRAM pin edge, one M4 spacing at port 1's even bank edge)
     - 8,317.1 (66,886 cells)
     - r37_top_sram_read_lockup
   * - R38
     - 4a48de6
     - npb_port, npb_top
     - both levels from synthesis by make on a new machine with the shift constraints of 8fea348 (partition at 8 threads, sign-off so_p38 SIGNOFF PASS); the top's shift hold repair sees the gated registers (1,672 endpoints, 3,320 buffers); hold repair and a second setup round at global route; routed and finished (flow's final report: hold -95.8 at FF on 234 endpoints, 237 slew violations); sign-off in part (slack, electrical, clocks: so_r38, slew on 237 pins at SS, port registers up to 63.9 ps from the mean on 16 of 556); the IR grid fix (f88cfb5) is not in it
     - sign-off so_r38 -112.9 on 61 endpoints (func SS, port 0's SRAM reads); global route -149.7 after the repair session's second round (-276.4 after the first round's reroute, -510.6 before repair)
     - so_r38 -1,239
     - so_r38 func -37.8 (SS), -79.5 at FF on 442; shift -108.4 (SS) on 76, -122.9 at FF on 503; global route -83.5 at FF on 120 (the hold repair kept 4 buffers)
     - 0 at the end of the global route
     - 0 (detailed route 51 min at 12 threads)
     - 8,747.2 (72,649 cells)
     - r38_top_shift_repair_grid
   * - R39
     - 89623b3
     - npb_top
     - the top from synthesis by make on R38's partition views (12 threads), first run on the IR grid fix of f88cfb5; clock sinks below the band in 33 patches of at most 40 um with a tap each; hold repair at global route kept 3 buffers in 1 h 25 min; routed and finished (flow's final report: hold -76.7 at FF on 241, 344 slew violations, clk_core 464.0-622.4 at SS); sign-off in part (slack, electrical, clocks, ir: so_r39, IR VDD 1.5253% at the H-tree point over partition 1, clock-pin slew 102.4 ps at TT on 14 pins, port registers within tolerance)
     - sign-off so_r39 -175.6 on 40 endpoints (func SS, port 0's SRAM reads); global route -238.7 after the second round (-338.0 after the first round's reroute, -631.0 before repair)
     - so_r39 -1,329
     - so_r39 func -33.0 (SS) on 109, -62.5 at FF on 236; shift the same (partition 2's outputs into its slot store); global route -110.7
     - 0 at the end of the global route
     - 0 (detailed route at 12 threads)
     - 8,983.5 (75,886 cells)
     - r39_top_gap_patches_branch_balance
   * - R40
     - e739fa7, b7baff1
     - npb_top
     - R39's placement in a copied build folder, from the tree stage: hubs at the H-tree points and branch balance on global-route wires (36 delay buffers added, 14 taken out); the first try stopped after the balance on EST-0104, the rerun (b7baff1) finished its global route stage (clk_core 535.7-668.4 at SS on the route's wires) and was stopped in detailed routing at landing, not continued (R41 reran its global route)
     - -310.1 after the second setup round (-53.4 after the first on its own wires, -472.3 after the balance, -525.1 before it)
     -
     - -89.1 at FF on 57 endpoints (stage report, scan_en free; R39 -99.5 on 152)
     - 0 at the end of the global route
     -
     -
     - r39_top_gap_patches_branch_balance
   * - R41
     - 9f393c3
     - npb_top
     - R40's tree stage in a copied build folder, from its global route, with clk_req's checks left out of the hold repair there (1,434 endpoints, ended at +9.7 ps on its own reading in about 35 min); stopped in detailed routing to give the cores to R42
     - -339.0 at the end of the global route stage (-53.4 after the first setup round, -561.9 after the reroute)
     -
     - -103.6 at FF on 143 endpoints (stage report, scan_en free, clk_req's crossings in)
     - 0 at the end of the global route
     -
     -
     - r41_top_hold_scope_channel_patches
   * - R42
     - 033b2d1
     - npb_top
     - R41's fix, and from the tree stage the band's channels in 45 patches with a tap each (97 taps), branch buffers BUFx16f repeated every 37.5 um; routed and finished (flow's final report: hold -109.8 at FF on 23, clk_core 436.0-562.6 at SS, 306 slew violations); sign-off so_r42 (own clock check: clk_core registers 465.8-580.3 ps, SRAM clock pins up to 599.9 ps; IR VDD 1.8283%, VSS 1.998%)
     - sign-off so_r42 -106.4 on 23 endpoints (func SS, port 0's SRAM reads); global route -256.9 after the second round (0.0 after the first, -337.4 after the reroute)
     - so_r42 -655
     - so_r42 func -7.8 (SS) on 2, -25.9 at FF on 11 (scan hops and a lockup latch); shift the same
     - 0 at the end of the global route
     - 0 (detailed route at 12 threads)
     - 8,998.3 (75,683 cells)
     - r41_top_hold_scope_channel_patches
   * - R43
     - 033b2d1 and a change to cts_repair.tcl, not kept
     - npb_top
     - R42 with clk_req's checks left out of the tree stage's hold repair too: 8,460 hold buffers there (R42 2,638); global route then read setup -786.7 before repair (R42 -358.7) and -712.6 after the balance (R42 -317.1); stopped in its global route
     - -712.6 after the balance
     -
     -
     -
     -
     -
     - r41_top_hold_scope_channel_patches
   * - R42e
     - 2163768 on R42's routed database
     - npb_top
     - ECO stage (eco.tcl, setup repair on, hold repair without clk_req's crossings) on a copy of R42's build at 8 threads: 57 slew buffers, 36 cells resized for setup, 188 hold buffers; its detailed route rerouted the whole top in 20 iterations (1 h 25 min); sign-off so_r42e in part (stopped for memory)
     - so_r42e -111.9 on 10 endpoints (func SS, the same detoured net as R42)
     -
     - so_r42e -2.0 at FF on 1, func and shift
     -
     - 3 markers after 20 iterations (M3 against VDD at the band's east edge; sign-off lvs reads the short)
     -
     - r44_top_ir_slew_divider
   * - R44
     - 2163768
     - npb_top
     - from R42's tree stage inputs: branch buffers BUFx8 along their branches, slew repair with scan_en free and once more after the reroutes, hold repair without clk_req's crossings only; routed at 12 threads (48 min) and finished; sign-off so_r44 (25 checks pass; open slack, electrical, ir, clocks, record); own clock check: clk_core registers 474.3-583.1 ps, SRAM clock pins 530.8-577.2 ps
     - sign-off so_r44 -42.1 on 28 endpoints (func SS, port 0's SRAM reads; TT and FF met); global route -32.5 at the stage end (-456.6 before the last slew repair)
     - so_r44 -387
     - so_r44 func -13.8 (SS) on 2, -24.0 at FF on 482 (425 of them partitions 0 and 1's link inputs); shift the same
     - 0 at the end of the global route
     - 0 (detailed route, 7 iterations)
     - 9,029.0 (75,650 cells; sign-off 8,587.1)
     - r44_top_ir_slew_divider
   * - R45
     - 1c76ac5
     - npb_top
     - R44 with the divider's gate legalized among its registers and fixed before the tree builder runs; tree stage clk_req 455.0-547.8 ps at SS (estimate), shift hold repair 3,928 buffers; global route partitions' mean 609.9 ps, its hold repair stayed on u_cmd_ingress.hold_command[66]/SI (-7.0 ps) for more than 50 min and ended at +1.8 ps; stage report clk_core 498.4-674.4 ps, clk_req 474.3-600.5 ps; stopped in detailed routing at the end of its session, its build folder lost with the machine
     - -34.3 at the end of the global route stage (-369.8 after the balance)
     -
     - -129.1 at FF on 326 (stage report, scan_en free, clk_req's crossings in)
     - congested after each repair round's incremental route (GRT-0115), left to the detailed router
     -
     -
     - r44_top_ir_slew_divider
   * - R46
     - 9da9bef (global route at ffd62b4)
     - npb_top
     - R45 with every clock trunk, hub, branch and tap buffer across the nearest VDD strap, and at global route the hold repair after the last slew repair; stopped in its global route at the end of its session, its build folder lost with the machine; R47 is the first routed run of these changes
     -
     -
     -
     -
     -
     -
     - r44_top_ir_slew_divider
   * - R47
     - e32375a, then b9b3fb6 and ed3d7ba
     - npb_port
     - both levels from synthesis on the reset mends, 8 threads; first at e32375a (views for the top), then again at b9b3fb6 with the ECO stage (hold margin 3 ps, 49 buffers); sign-off so_p47a without the ECO (hold -1.6 ps at FF), so_p47b with it (27 checks pass, record on synth_cells and excepted_endpoints), record renewed in so_p47c; so_p47d at d7905df SIGNOFF PASS, 28 checks
     - so_p47b +6.8 (func SS)
     - 0
     - so_p47b +3.8 at FF (so_p47a -1.6)
     - 0 (global route)
     - 0 after the ECO's route
     - 5,203.3 (35,539 cells; sign-off 5,169.9)
     - r47_reset_mends_rebuild
   * - R47
     - e32375a
     - npb_top
     - from synthesis on the partition views of e32375a, 12 threads; tree stage clk_core 415.7-515.6 ps, clk_req 448.4-550.1 ps (estimate); global route about an hour, overflow cleared in 23 extra iterations; branch balance mean 598.1 ps; setup repair stuck at -188.3 ps on u_return.ret_data[168], -219.8 ps after the reroute; stopped in its hold repair (1,205 endpoints), because the partition of b9b3fb6 does not keep the outline of the views it was built on
     - -219.8 in the global route stage
     -
     -
     - 0 after 23 extra iterations
     -
     -
     - r47_reset_mends_rebuild
   * - R48
     - 58f402e
     - npb_top
     - the top from its floorplan on the views of R47's partition (b9b3fb6 with its ECO stage), 12 threads, placement kept from the previous session; tree stage clk_core 435.1-517.5 ps (estimate); global route 39 min, branch balance mean 478.2 ps, stage ends at setup -23.7 ps; detailed route 48 min to 0 violations; finished with views; sign-off so_r48 (25 checks pass; setup -49.6 ps at SS, hold -31.4 ps at SS in func and -25.8 ps in shift, slew on 53 pins at SS, clock-pin slew 126.7 ps at TT, record; IR drop and hold at FF met); flat clock check: every clk_core sink within 590 ps, window 127.3 ps; flat timing func slow setup -69.1 ps
     - so_r48 -49.6 (func SS)
     - so_r48 -283.3 (15 endpoints)
     - so_r48 -31.4 at SS
     - 0 after 21 extra iterations
     - 0
     - 8,919.3 (75,506 cells; sign-off 8,475.6)
     - r48_top_rebuild
