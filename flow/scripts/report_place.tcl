# Placement report at the slow corner: setup by clock group, worst paths, cells and area

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]

# Setup by clock group
# A group is the pair of launch and capture clocks; a bounded path or an input or output counts
# under its clock with the port side shown as "port".
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
  set key "$launch -> $capture"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0.0 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {$slack < 0} {
    lassign [dict get $groups $key] worst total count start end
    dict set groups $key [list $worst [expr {$total + $slack}] [expr {$count + 1}] $start $end]
  }
}
puts $report [format "%-24s %10s %12s %8s  %s" "clock group" "WNS (ps)" "TNS (ps)" "failing" "worst path"]
dict for {key values} $groups {
  lassign $values worst total count start end
  puts $report [format "%-24s %10.1f %12.1f %8d  %s -> %s" $key $worst $total $count $start $end]
}
set design_worst 0.0
set design_total 0.0
dict for {key values} $groups {
  set design_worst [expr {min($design_worst, [lindex $values 0])}]
  set design_total [expr {$design_total + [lindex $values 1]}]
}
puts $report [format "\ndesign WNS %.1f ps, TNS %.1f ps" $design_worst $design_total]

# Worst path of each clock group
dict for {key values} $groups {
  lassign $values worst total count start end
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  puts $report "\n==== $key"
  utl::redirectStringBegin
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout slew} -digits 1
  puts $report [utl::redirectStringEnd]
}

# Cells, area and threshold voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set macros 0.0
set taps 0
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macros [expr {$macros + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set area [expr {$area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "\ncells $cells, taps $taps, cell and tap area [format %.1f $area] um2, macros [format %.1f $macros] um2"
puts $report "core [format %.1f $core_area] um2, utilization [format %.1f [expr {100 * ($area + $macros) / $core_area}]]%"
dict for {vt count} $by_vt {
  puts $report "  ${vt}VT [format %5.1f [expr {100.0 * $count / max($cells, 1)}]]% ($count)"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/place_timing.rpt]
