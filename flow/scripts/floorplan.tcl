# Floorplan: scan flops first, then the outline from the cell area

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Area of cells and macros, with the scan flops counted at their own size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps: one every TAP_DISTANCE in each row, staggered, plus an end cap at each row end.
# The core also leaves PLACE_AREA_GROWTH percent for the buffers and resizing that placement, the
# clock tree and repair add, so that the routed design comes out near the plan's utilization.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(PLACE_AREA_GROWTH) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {$area * $growth / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$core_area / $width}]
  set rows [expr {ceil($height / $row_height)}]
  set taps [expr {$rows * ($width / (2.0 * $::env(TAP_DISTANCE)) + 2)}]
  set core_area [expr {($area * $growth + $taps * $tap_area) / $utilization}]
}

# Snap to whole rows and sites
set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# The top must also hold the row of partitions
if {[info exists ::env(PARTITION_CHANNEL)]} {
  set partition [[ord::get_db] findMaster npb_port]
  set row_width [expr {(4.0 * [$partition getWidth] / $dbu) + 5 * $::env(PARTITION_CHANNEL)}]
  if {$width < $row_width} {
    utl::warn FLW 904 "Core widened from $width to $row_width um for the partition row"
    set width [expr {ceil($row_width / $site_width) * $site_width}]
    set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
  }
}

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset ::env(CORE_UTILIZATION)
utl::info FLW 905 [format "Outline: %.1f um2 of cells and macros, %d taps, core %.3f x %.3f um" \
  $area [expr {int($taps)}] $width $height]
