# Clock trunk routing rule
# On the minimum width, each routed trunk stage took 80 to 123 ps at SS (R29). The kit's width
# table allows M6 and M7 wires of 0.032 um and next 0.16 um, so the trunk takes 0.16 um there, at
# a fifth of the resistance, with the wide-wire spacing of 0.072 um.
create_ndr -name clock_trunk \
  -spacing {M2 0.054 M3 0.054 M4 0.072 M5 0.072 M6 0.072 M7 0.072} \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.16 M7 0.16}

# Only the trunk and the H-tree take it. The branches drop through the band's channels, where the
# rule cost the tracks that global route lacked: it gave up the rule on one branch net after 30
# extra iterations and started again, twice in a row (R26).
set trunk_nets [get_nets -quiet {clk_core clk_trunk_root clk_trunk_entry_* clk_trunk_split clk_trunk_hwest*
  clk_trunk_heast* clk_trunk_port* clk_trunk_end* clk_trunk_drop*}]
if {[llength $trunk_nets] < 10} {
  utl::error FLW 970 "Only [llength $trunk_nets] clock trunk nets found"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
utl::info FLW 971 "Clock trunk rule on [llength $trunk_nets] nets"

# The tree builder's own rule on its root nets goes. Those nets start in the band's channels and
# the gap, and global route gave the rule up on one of them after 30 extra iterations and started
# again (R26 on a branch net, R28 on clknet_0_clk_tap_gap0_direct).
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
utl::info FLW 972 "Tree builder's rule taken off $dropped clock nets"

# Over the SRAMs only M6 runs east and west. R27's route ended with 31 of its 52 overflowed edges
# there, each one track over a capacity of 6, most on the row 4 um inside the band's south edge.
# No cell or partition pin sits on M6 or M7 at this level, so those layers keep a smaller
# reserve for the detailed router than the lower ones.
set_global_routing_layer_adjustment M6-M7 $::env(UPPER_LAYER_ADJUSTMENT)
