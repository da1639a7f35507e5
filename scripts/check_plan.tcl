# Holds a level's flow settings and its placed database to the floorplan and scan plan.
# Run through the flow (make port-plan-check, top-plan-check), which passes the level's settings.

set plans {
  npb_port {
    utilization 58
    top_layer M5
    pins {
      lc_* SOUTH
      cfg_* NORTH st_* NORTH cb_even_* NORTH cb_odd_* NORTH tt_* NORTH hr_* NORTH rel_* NORTH
      clk_core NORTH
      scan_in* WEST test_mode WEST rst_lnk_n WEST core_rst WEST div_sync WEST
      lnk_hold WEST scan_en WEST scan_out* WEST
    }
    orientation {}
    under {}
    clock_entry 10
  }
  npb_top {
    utilization 52
    top_layer M7
    pins {
      cmd_* NORTH ret_* NORTH
      lc0_* SOUTH lc1_* SOUTH lc2_* SOUTH lc3_* SOUTH
      scan_in* WEST scan_out* WEST test_mode WEST scan_en WEST rst_lnk_n* WEST rst_core_n WEST
      rst_req_n WEST clk_core WEST div_sync WEST req_phase WEST clk_ring WEST rst_ring_n WEST
      ring_* WEST
    }
    orientation {u_port* R0 *u_cbuf_even* MY *u_cbuf_odd* R0 *u_tag* R0}
    under {lc0_* u_port0 lc1_* u_port1 lc2_* u_port2 lc3_* u_port3}
    clock_entry 0
  }
}
set utilization_tolerance 3.0
set channel_limit 12.0
set keepout 1.0

set level $::env(DESIGN_NAME)
set plan [dict get $plans $level]
set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Settings
set value $::env(CORE_UTILIZATION)
result "setting utilization" [expr {$value == [dict get $plan utilization]}] \
  "CORE_UTILIZATION $value, plan [dict get $plan utilization]"
set value $::env(MAX_ROUTING_LAYER)
result "setting top layer" [expr {$value eq [dict get $plan top_layer]}] \
  "MAX_ROUTING_LAYER $value, plan [dict get $plan top_layer]"

# Pin lists by edge, found in the flow's pin script so that a list added there is checked here too
set file [open $::env(IO_CONSTRAINTS)]
set pin_script [read $file]
close $file
set suffixes {}
foreach {reference suffix} [regexp -all -inline {::env\(PINS_\$\{?\w+\}?(_[A-Z]+)?\)} $pin_script] {
  lappend suffixes $suffix
}
set suffixes [lsort -unique $suffixes]
result "setting pin lists" [expr {"" in $suffixes}] \
  "[file tail $::env(IO_CONSTRAINTS)] reads [join [lmap suffix $suffixes {string cat PINS_EDGE $suffix}] {, }]"

set wrong {}
foreach {pattern edge} [dict get $plan pins] {
  set where {}
  foreach other {NORTH SOUTH WEST EAST} {
    foreach suffix $suffixes {
      if {[info exists ::env(PINS_$other$suffix)] && $pattern in $::env(PINS_$other$suffix)} {
        lappend where $other
      }
    }
  }
  if {$where ne $edge} {
    lappend wrong "$pattern on [expr {$where eq "" ? "no edge" : $where}], plan $edge"
  }
}
result "setting pin edges" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[expr {[llength [dict get $plan pins]] / 2}] groups on their edges"}]

# Placed design
if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  utl::error FLW 954 "No floorplan or placement of $level in $::env(RESULTS_DIR)"
}
set database [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
if {![file isfile $database]} {
  utl::error FLW 954 "No database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $database"

# Utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
# Before the clock tree the core still holds the PLACE_AREA_GROWTH reserve for the tree and
# repair, so a floorplan or placed database is held to the plan's figure less that reserve.
set expected [dict get $plan utilization]
if {[regexp {^[23]_} [file tail $::env(CHECK_ODB)]]} {
  set expected [expr {$expected / (1.0 + $::env(PLACE_AREA_GROWTH) / 100.0)}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result "utilization" [expr {abs($utilization - $expected) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.1f x %.1f um core, expected %.1f%% (plan %s%%) within %.0f points" $utilization \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $expected [dict get $plan utilization] \
    $utilization_tolerance]

# Pins: edge by group, layer, and the top's link pins under their partition
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $plan top_layer]] getRoutingLevel]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern planned} [dict get $plan pins] {
    if {[string match $pattern $name]} {
      set edge $planned
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend wrong "$name not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set found {}
  if {[$box yMax] >= [$die yMax]} { lappend found NORTH }
  if {[$box yMin] <= [$die yMin]} { lappend found SOUTH }
  if {[$box xMin] <= [$die xMin]} { lappend found WEST }
  if {[$box xMax] >= [$die xMax]} { lappend found EAST }
  if {$edge eq "" || $edge ni $found} {
    lappend wrong "$name on [expr {$found eq "" ? "no edge" : $found}], plan [expr {$edge eq "" ? "none" : $edge}]"
  }
  if {[$layer getRoutingLevel] > $top_level} {
    lappend wrong "$name on [$layer getName]"
  }
  foreach {pattern partition} [dict get $plan under] {
    if {[string match $pattern $name]} {
      set owner [[$block findInst $partition] getBBox]
      if {[$box xMin] < [$owner xMin] || [$box xMax] > [$owner xMax]} {
        lappend wrong "$name not under $partition"
      }
    }
  }
  incr counted
}
result "pins" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong: [join [lrange $wrong 0 5] {; }]" : "$counted pins on their edges, at or below [dict get $plan top_layer]"}]

# Macros: orientation, keep-outs, channels
if {[llength $macros]} {
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    foreach {pattern orient} [dict get $plan orientation] {
      if {[string match $pattern $name]} {
        if {[$inst getOrient] ne $orient} {
          lappend wrong "$name [$inst getOrient], plan $orient"
        }
        break
      }
    }
  }
  result "macro orientation" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros as planned"}]

  set margin [expr {int($keepout * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMin] < [$mbox xMax] + $margin && [$mbox xMin] - $margin < [$box xMax] &&
          [$box yMin] < [$mbox yMax] + $margin && [$mbox yMin] - $margin < [$box yMax]} {
        incr intruders
        break
      }
    }
  }
  result "keep-outs" [expr {$intruders == 0}] "$intruders cells within $keepout um of a macro"

  # Nearest neighbour to the east and to the north of each macro
  set widest 0.0
  set wide {}
  foreach inst $macros {
    set box [$inst getBBox]
    set east ""
    set north ""
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
        set gap [expr {([$obox xMin] - [$box xMax]) / double($dbu)}]
        if {$east eq "" || $gap < $east} { set east $gap }
      }
      if {[$obox yMin] >= [$box yMax] && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]} {
        set gap [expr {([$obox yMin] - [$box yMax]) / double($dbu)}]
        if {$north eq "" || $gap < $north} { set north $gap }
      }
    }
    foreach gap [list $east $north] {
      if {$gap ne ""} {
        set widest [expr {max($widest, $gap)}]
        if {$gap > $channel_limit} {
          lappend wide "[$inst getName] [format %.2f $gap] um"
        }
      }
    }
  }
  result "channels" [expr {![llength $wide]}] \
    [expr {[llength $wide] ? [join $wide "; "] : [format "widest gap between macros %.2f um, limit %.0f" $widest $channel_limit]}]
} else {
  puts "No macros at this level"
}

# Scan: every flop is a scan flop whose SE is driven from scan_en through buffers only
set plain 0
set scan 0
set loose 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $cell]} {
    incr plain
  } elseif {[string match SDFH* $cell]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      incr loose
    }
  }
}
result "scan flops" [expr {$plain == 0 && $scan > 0 && $loose == 0}] \
  "$scan scan flops, $plain plain flops, $loose scan enables not from scan_en"

# Clock entry: the divide-by-2 gate near the clk_core pin
if {[dict get $plan clock_entry] > 0} {
  set pin [[$block findBTerm clk_core] getBBox]
  set distance ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *div2* [$inst getName]]} {
      set box [$inst getBBox]
      set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) +
                           abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax])) / 2.0 / $dbu}]
    }
  }
  result "clock entry" [expr {$distance ne "" && $distance <= [dict get $plan clock_entry]}] \
    [expr {$distance eq "" ? "no divide-by-2 gate" : [format "divide-by-2 gate %.2f um from clk_core, limit %s" $distance [dict get $plan clock_entry]]}]
}

if {$failures} {
  utl::error FLW 951 "$failures plan checks failed for $level"
}
puts "All plan checks passed for $level"
