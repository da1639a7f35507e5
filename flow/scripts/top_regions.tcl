# Fences for global placement in the north band, just above the SRAM band: steering in the
# middle, the return engine's control beside it to the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ne "npb_port"} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]

proc fence {name x0 y0 size include exclude} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $size width height
  set x1 [expr {$x0 + int($width * $dbu)}]
  set y1 [expr {$y0 + int($height * $dbu)}]
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set count 0
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![string match $include $cell]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $cell]} {
        set skip 1
      }
    }
    if {!$skip} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 971 "No cell matches $include for the $name fence"
  }
  utl::info FLW 972 [format "%s fence: %d cells in %.1f x %.1f um at %.1f %.1f" $name $count $width $height \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  return $x1
}

# Steering's S2 paths reach the counters of every port and the return engine's releases, so it
# belongs in the middle. Left free, the placer pulled it to the west corner beside the command
# ingress and its pins, and five S2 paths missed by up to 78 ps.
set steer_x0 [expr {([$die xMin] + [$die xMax]) / 2 - int([lindex $::env(STEER_REGION) 0] * $dbu / 2)}]
set fence_y0 [expr {$band_top + int(2.0 * $dbu)}]
set steer_x1 [fence steer $steer_x0 $fence_y0 $::env(STEER_REGION) u_steer.* {}]

# The return engine's control closes a loop every cycle through all four ports' head state, the
# stream table and the beat counters. Left free, each port's counters went to its own slot store
# at the band's edge and the arbiter to an east channel, and that loop crossed the die twice
# (-882 ps, R30). Output queue, output registers and merge selects stay free beside the merge.
if {[info exists ::env(RETURN_REGION)] && $::env(RETURN_REGION) ne ""} {
  fence return [expr {$steer_x1 + int(1.0 * $dbu)}] $fence_y0 $::env(RETURN_REGION) u_return.* \
    {u_return.ret_* u_return.g_skid* u_return.skid_* u_return.u_out_gate* u_return.out_* u_return.pipe2_*}
}
