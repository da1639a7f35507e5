# Pin regions by edge and group

# Each edge lists its groups in order (west to east, south to north). A group gets a stretch of
# the edge in proportion to its pins, except at the top, where each lcK_ group lies under u_portK.
# The regions stay in the database, and the pins are placed within them once global placement
# has put their cells somewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set corner 2.0

set spans {}
if {[[ord::get_db] findMaster npb_port] ne "NULL"} {
  source $::env(FLOW_SCRIPTS)/top_geometry.tcl
  for {set k 0} {$k < 4} {incr k} {
    set x [lindex $partition_x $k]
    dict set spans lc${k}_* [list [expr {$x + 1.0}] [expr {$x + $partition_width - 1.0}]]
  }
}

array set placed {}
foreach {edge side length} [list NORTH top $die_w SOUTH bottom $die_w WEST left $die_h EAST right $die_h] {
  set groups {}
  set total 0
  foreach pattern $::env(PINS_$edge) {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND} && ![info exists placed($name)]} {
        lappend names $name
        set placed($name) $side
      }
    }
    if {![llength $names]} {
      utl::error FLW 911 "No pin matches $pattern on the $side edge"
    }
    lappend groups $pattern [lsort -dictionary $names]
    incr total [llength $names]
  }

  set start $corner
  set usable [expr {$length - 2 * $corner}]
  foreach {pattern names} $groups {
    set stop [expr {$start + $usable * [llength $names] / $total}]
    if {[dict exists $spans $pattern]} {
      lassign [dict get $spans $pattern] start stop
    }
    set_io_pin_constraint -pin_names $names -region $side:[format %.3f $start]-[format %.3f $stop]
    set start $stop
  }
}

# Every signal pin has its edge
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![info exists placed([$bterm getName])]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 912 "Pins without an edge: [lrange $missing 0 9]"
}
