# ECO on the routed database: slew, capacitance and hold repair with extracted wires, then an
# incremental route of the nets that changed
#
# Reads 5_3_fillcell.odb, with the SPEF that eco_extract.tcl wrote from it, and writes 5_route.odb,
# which the flow would otherwise copy from it, so the stage can run again from the same input and
# the final stage follows it. ECO_SLEW_MARGIN and ECO_CAP_MARGIN are the repair margins in percent;
# ECO_SETUP=1 repairs setup, and ECO_HOLD_MARGIN (ps), if set, hold (without clk_req's crossings
# where the level has clk_req).

# ECO_CORNERS names the corners loaded (default: the flow's). With both loaded, the repair reads the
# slow corner's slew limit at the fast corner too, and so missed the fast-corner slew misses that
# sign-off, one corner a session, found in the partition (R13).
if {[info exists ::env(ECO_CORNERS)] && $::env(ECO_CORNERS) ne ""} {
  set ::env(CORNERS) $::env(ECO_CORNERS)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC again, against the built tree, as after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The wires are extracted in a session of their own (eco_extract.tcl), since this one writes the
# database and extract_parasitics would drop the wires' patches from it (extraction.tcl)
source $::env(FLOW_SCRIPTS)/extraction.tcl
read_spef_corners $::env(RESULTS_DIR)/5_3_fillcell.spef $::env(CORNERS)

proc eco_summary {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 961 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $slew $cap]
}
eco_summary "before"
report_check_types -max_slew -max_capacitance

# Instances and their places before the repair; a net whose pins moved loses its wires
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# scan_en is held at 0 for the timing repairs, as in the repair at global route (grt_repair.tcl):
# with it free, the setup repair on R34's routed top spent all its passes on the scan enable's tree.
# Its slew is repaired, since sign-off checks it in every mode.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
if {[env_var_equals ECO_SETUP 1]} {
  repair_timing -setup -setup_margin 0 -verbose
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  if {[llength [get_clocks -quiet clk_req]]} {
    source $::env(FLOW_SCRIPTS)/hold_repair.tcl
    repair_hold_without_clk_req $::env(ECO_HOLD_MARGIN)
  } else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
  }
}
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose

# Instances that the repair added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}

# Instances within ECO_NEIGHBOUR_UM of a box, from a grid of 5 um buckets
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {5 * $dbu}]
set grid {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
proc neighbours {box reach} {
  upvar grid grid bucket bucket
  set found {}
  for {set i [expr {([$box xMin] - $reach) / $bucket - 1}]} {$i <= ([$box xMax] + $reach) / $bucket} {incr i} {
    for {set j [expr {([$box yMin] - $reach) / $bucket - 1}]} {$j <= ([$box yMax] + $reach) / $bucket} {incr j} {
      if {![dict exists $grid "$i,$j"]} {
        continue
      }
      foreach other [dict get $grid "$i,$j"] {
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] + $reach && [$obox xMax] > [$box xMin] - $reach &&
            [$obox yMin] < [$box yMax] + $reach && [$obox yMax] > [$box yMin] - $reach} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# The changed instances' nets lose their wires, and so do their neighbours' nets: a new cell beside
# a routed pin can take that pin's access point (DRT-1231), and the router then stops.
proc unroute {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}
set reach [expr {round([expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 1.0}] * $dbu)}]
set around {}
foreach inst $changed {
  foreach other [neighbours [$inst getBBox] $reach] {
    dict set around [$other getName] $other
  }
}
set destroyed [unroute [concat $changed [dict values $around]]]
utl::info FLW 962 "[llength $changed] instances changed by the repair, [dict size $around] with their neighbours; $destroyed routed nets unrouted"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[info exists ::env(dbProcessNode)]} {
  lappend arguments -db_process_node $::env(dbProcessNode)
}
# On DRT-1231 the pin's instance and its neighbours are unrouted as well, and the router runs again
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
if {[llength $changed]} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log]]
    if {$attempt >= 4 || ![llength $pins]} {
      utl::error FLW 965 "ECO route failed: $message"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 966 "ECO route failed at pin $pin, whose instance is not found"
    }
    set count [unroute [concat [list $inst] [neighbours [$inst getBBox] [expr {$reach * 2 * $attempt}]]]]
    utl::warn FLW 967 "ECO route stopped at $pin (attempt $attempt); $count more nets unrouted"
  }
} else {
  utl::info FLW 964 "The repair changed nothing; no routing"
}
if {![design_is_routed]} {
  utl::error FLW 963 "Unrouted nets after the ECO route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Judged again on freshly extracted wires, once the database is written
extract_to_spef $::env(RESULTS_DIR)/5_route.spef
read_spef_corners $::env(RESULTS_DIR)/5_route.spef $::env(CORNERS)
eco_summary "after"
