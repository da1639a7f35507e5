# Setup and hold repair on the global route's own parasitics, functional paths only

# The flow's constraints leave scan_en free, and its BUFx2 tree alone fails several thousand
# endpoints at the full clock rate that no mode times. It is held at 0 here, as sign-off's
# functional mode holds it, so that the repair works only on paths that sign-off times. The
# repairs at the tree stage read placement estimates, which missed the merge's long wires by
# about 350 ps (R33) and the partition outputs' hold into the slot stores (R34).
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
if {[env_var_equals GRT_REPAIR_SETUP 1]} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -verbose
}
if {[env_var_equals GRT_REPAIR_HOLD 1]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]
