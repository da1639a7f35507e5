# Hold repair with clk_req's crossings left out
# With both corners loaded, clk_req's latency up to its gate comes from the fast corner on the early
# side and from the slow one on the late side, so its crossings read hold misses that neither corner
# has, and the repair spends every pass on them: R40's on u_cmd_ingress.hold_command[24] at -135 ps,
# R39's (1 h 25 min, 3 buffers kept) on scan_in[1] into u_cmd_ingress.in_data[69] at -111 ps.
# Sign-off, one corner a session, reads those two on R39 at +176 and +107 ps at SS and +63 and +70
# ps at FF, and times every such check. Paths within clk_req stay in the repair: R42's worst hold
# at sign-off was one (u_cmd_ingress.in_data[76] into scan_lockup_3_6, -25.9 ps at FF).
proc repair_hold_without_clk_req {margin} {
  set divided [get_clocks -quiet clk_req]
  if {[llength $divided] != 1} {
    utl::error FLW 930 "No clk_req to leave out of the hold repair"
  }
  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk_req"} {
      lappend others $clock
    }
  }
  set_false_path -hold -from $divided -to $others
  set_false_path -hold -from $others -to $divided
  repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
  unset_path_exceptions -hold -from $divided -to $others
  unset_path_exceptions -hold -from $others -to $divided
}
