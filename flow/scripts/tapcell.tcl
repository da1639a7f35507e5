# Taps and end caps

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows beside macros
# The stock pattern staggers taps between rows, so a row cut short by a macro or a fixed cell can
# leave cells farther than TAP_DISTANCE from any tap of their own row. Such a stretch gets a tap
# in its middle, on a free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach [expr {int($::env(TAP_DISTANCE) * $dbu)}]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [expr {$x + [$tap_master getWidth] / 2}]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [$box xMin]
  set ux [$box xMax]
  set y [$box yMin]
  set centres {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [lsort -integer [dict get $taps_by_row $y]] {
      if {$x >= $lx && $x <= $ux} {
        lappend centres $x
      }
    }
  }

  # Stretches from the row start, between taps and to the row end
  set stretches {}
  set previous [expr {$lx - $reach}]
  foreach x [concat $centres [expr {$ux + $reach}]] {
    if {$x - $previous > 2 * $reach} {
      lappend stretches [expr {($previous + $x) / 2}]
    }
    set previous $x
  }

  set site_width [[$row getSite] getWidth]
  foreach middle $stretches {
    set x [expr {$lx + (($middle - $lx) / $site_width) * $site_width}]
    set x [expr {min(max($x, $lx), $ux - [$tap_master getWidth])}]
    set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 931 "Short rows: $added taps added"
