# The design of a check, with parasitics: sourced by the checks that read one database (CHECK_DB,
# and CHECK_SPEF where given), at CHECK_CORNER in CHECK_MODE (slow and func unless given); sets
# design, sdc, libraries_name and parasitics.

set design $::env(CHECK_DB)
if {![file exists $design]} {
  error "no database $design"
}
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set check_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set libraries_name [string toupper $check_corner]_LIB_FILES
if {![info exists ::env($libraries_name)]} {
  error "no libraries for the $check_corner corner ($libraries_name)"
}
foreach lib $::env($libraries_name) {
  read_liberty $lib
}
read_db $design
set sdc [file rootname [file rootname $::env(SDC_FILE)]].$check_mode.sdc
if {![file exists $sdc]} {
  error "no constraints $sdc"
}
set ::clock_tree_built 1
# Constraints as handed off, scan_en held in func
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# Given SPEF comes first. A routed database is extracted as the flow's final report does, and
# before routing the wires are estimated from placement. A saved global route cannot be read back
# for estimation (read_guides refuses it, GRT-0008), so a globally routed database is refused too.
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "no parasitics $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "from $::env(CHECK_SPEF)"
} elseif {$routed} {
  source $::env(FLOW_SCRIPTS)/extraction.tcl
  set spef $::env(REPORTS_DIR)/[file rootname [file tail $design]].spef
  extract_to_spef $spef
  read_spef_corners $spef {}
  set parasitics "extracted"
} elseif {$guided} {
  error "$design holds a global route without wires; its parasitics can only be read in the global route's own session"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
