# SLVT share of one level's standard cells, from a database or a netlist

set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]

if {[catch {
  set design $::env(CHECK_DB)
  if {![file exists $design]} {
    error "no design $design"
  }

  # Design
  # A netlist is read with the level's LEFs from the flow settings, and CHECK_TOP names its top.
  if {[string match *.odb $design]} {
    read_db $design
  } else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(CHECK_TOP)
  }
  set block [ord::get_db_block]

  # Cells by threshold voltage
  # Macros and cells without a signal pin (taps, fill, decaps) are not counted.
  set counts {L 0 R 0 SL 0}
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      lappend other [$master getName]
    }
  }
  if {[llength $other]} {
    error "cells of no known threshold voltage: [lrange [lsort -unique $other] 0 9]"
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$total == 0} {
    error "no standard cells in $design"
  }

  # Table
  puts [format "%-6s %8s %8s" vt cells share]
  foreach vt {L R SL} {
    set count [dict get $counts $vt]
    puts [format "%-6s %8d %7.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "%-6s %8d" all $total]
} message]} {
  puts "SLVT FAIL: $message"
  exit 1
}

if {$share > $limit_pct} {
  puts [format "SLVT FAIL: %.1f%% of %d cells in [$block getName], limit %.1f%%" $share $total $limit_pct]
  exit 1
}
puts [format "SLVT PASS: %.1f%% of %d cells in [$block getName], limit %.1f%%" $share $total $limit_pct]
