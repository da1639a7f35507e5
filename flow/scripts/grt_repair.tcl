# Slew, load, setup and hold repair on the global route's own parasitics, functional paths only

# The flow's constraints leave scan_en free, and its BUFx2 tree alone fails several thousand
# endpoints at the full clock rate that no mode times. It is held at 0 here, as sign-off's
# functional mode holds it, so that the repair works only on paths that sign-off times. The
# repairs at the tree stage read placement estimates, which missed the merge's long wires by
# about 350 ps (R33) and the partition outputs' hold into the slot stores (R34).
set_case_analysis 0 [get_ports scan_en]

# Extraction of R34's routed top read 8 to 9% more capacitance than this estimate on nets above
# 10 fF, and 3 to 5% less resistance, so the repairs here work on the platform's layer
# capacitances raised by 9%
set cap_scale 1.09
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled {}
foreach line [split [read $platform_rc] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $cap_scale}]
    lappend scaled $layer
  }
}
close $platform_rc
if {[lsort $scaled] ne {M2 M3 M4 M5 M6 M7}} {
  utl::error FLW 968 "Layer capacitance raised on [lsort $scaled] only; setRC.tcl must set M2 to M7"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Branch balance on the route's wires
# The tree stage balances its branches on placement estimates. On R39's and R40's routes the
# H-tree came out 50 to 90 ps slower than estimated, most on the west half, and its branches'
# means spread over 138 ps. Each branch is brought within CLOCK_BALANCE_TOLERANCE of the
# partitions' mean here, by a delay buffer ahead of an early tap or one of a late tap's delay
# buffers taken out, and the changed nets are routed again before the repairs.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
proc clock_delay_remove {tap} {
  set iterm [$tap findITerm A]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set delay [$driver getInst]
  if {![regexp {^clk_(grt_)?delay_\d+_buf$} [$delay getName]]} {
    return 0
  }
  set input [[$delay findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(.*)_buf$} [$inst getName] -> name] && $name ne "divider"} {
    lappend taps [$inst getName]
  }
}
set added 0
set removed 0
for {set round 0} {$round < 8} {incr round} {
  set means [clock_branch_means $taps slow]
  set partitions {}
  dict for {branch mean} $means {
    if {[string match clk_tap_u_port* $branch]} {
      lappend partitions $mean
    }
  }
  if {[llength $partitions] != 4} {
    utl::error FLW 932 "Branch balance found sinks behind [llength $partitions] of the four partition taps"
  }
  set target [expr {[tcl::mathop::+ {*}$partitions] / 4.0}]
  set changed 0
  global_route -start_incremental
  dict for {branch mean} $means {
    if {[string match clk_tap_u_port* $branch]} {
      continue
    }
    set tap [$block findInst $branch]
    if {$mean > $target + $tolerance && [clock_delay_remove $tap]} {
      incr removed
      incr changed
    } elseif {$mean < $target - $tolerance} {
      clock_delay_tap $tap $delay_master clk_grt_delay_$added
      incr added
      incr changed
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  utl::info FLW 933 [format "Branch balance round %d: partitions' mean %.1f ps, %d branches changed" \
    $round $target $changed]
  if {!$changed} {
    break
  }
}
utl::info FLW 934 "Branch balance on the route's wires: $added delay buffers added, $removed taken out"
# The estimate on global-route wires leaves the nets that those edits changed marked invalid, and
# repair_design then stops on EST-0104 (R40). An estimate on placement clears the marks.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# Slew and load on the routed lengths: the repair at the tree stage left 1,190 pins above the slew
# limit once routed (so_r34), on long nets that its placement estimate had kept short.
# scan_en is free for it, since sign-off checks slew on its tree in every mode: held at 0, its
# nets were left alone and 223 of R42's 306 slew misses were scan enable pins (so_r42).
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  set_case_analysis 0 [get_ports scan_en]
}
repair_electrical
# R37's incremental route stopped at its end on an edge usage of 65535 (GRT-0228), after this
# repair had removed 33 buffers. Buffers now stay, since a net joined by a removal is the likeliest
# cause; that is not proven.
if {[env_var_equals GRT_REPAIR_SETUP 1]} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning \
    -skip_buffer_removal -verbose
}
detailed_placement

# The repairs' 1,500 buffers left one band gcell one track over (R36a), and an incremental route
# that ends congested stops the flow without a database. The overflow is reported here and left
# to the detailed router.
proc end_repair_route {round} {
  set report $::env(REPORTS_DIR)/congestion_post_grt_repair_$round.rpt
  if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
    utl::warn FLW 981 "Incremental route failed ($message), so every net is routed again"
    global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report
  }
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
end_repair_route 1

# The repaired nets come out of the incremental route longer than the repair judged them: R37b's
# setup went from -92.5 ps after its repair to -229.2 ps once they were rerouted. A second round
# repairs setup on the rerouted wires, where the first left it short by more than the margin.
set worst_setup [sta::worst_slack_cmd max]
if {[env_var_equals GRT_REPAIR_SETUP 1] && $worst_setup < -[sta::time_ui_sta $::env(SETUP_SLACK_MARGIN)]} {
  utl::info FLW 982 [format "Setup after the rerouted repair: %.1f ps, so it is repaired again" \
    [sta::time_sta_ui $worst_setup]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning \
    -skip_buffer_removal -verbose
  detailed_placement
  end_repair_route 2
}

# Slew again on the rerouted wires. The repair judges the nets that it splits on their Steiner
# length, and the incremental route takes some of them around the band: in R42, wire32542's output
# net, 135 um between its two pins, was routed at 446 um and read 0.996 ns of slew at SS (so_r42).
global_route -start_incremental
repair_electrical

# Hold last, on the rerouted wires. In R44 it ran in the first round, and the reroutes and the slew
# repair after it left 482 hold misses at FF at sign-off, 425 of them partitions 0 and 1's link
# inputs at about -8.6 ps (so_r44).
if {[env_var_equals GRT_REPAIR_HOLD 1]} {
  source $::env(FLOW_SCRIPTS)/hold_repair.tcl
  repair_hold_without_clk_req $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
end_repair_route 3
unset_case_analysis [get_ports scan_en]
