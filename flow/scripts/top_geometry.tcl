# Top plan geometry, shared by pin and macro placement

# Partitions sit in a row along the south edge, centred, one channel apart. Origins snap to
# 0.144 um in x and 2.16 um in y, where the M3, M4 and M5 tracks and the rows of both levels
# coincide, so the partition pins land on the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set snap_x 0.144
set snap_y 2.16

set partition [[ord::get_db] findMaster npb_port]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set channel $::env(PARTITION_CHANNEL)
set pitch [expr {ceil(($partition_width + $channel) / $snap_x) * $snap_x}]
set row_width [expr {3 * $pitch + $partition_width}]
set row_x [expr {round(($core_lx + ($core_ux - $core_lx - $row_width) / 2) / $snap_x) * $snap_x}]
set row_y [expr {ceil(($core_ly + $::env(PARTITION_SOUTH_STRIP)) / $snap_y) * $snap_y}]
set partition_x {}
for {set k 0} {$k < 4} {incr k} {
  lappend partition_x [expr {$row_x + $k * $pitch}]
}

# SRAM band directly above the partitions
set cbuf [[ord::get_db] findMaster fakeram7_256x256]
set tag [[ord::get_db] findMaster fakeram_256x64]
set cbuf_width [expr {double([$cbuf getWidth]) / $dbu}]
set tag_width [expr {double([$tag getWidth]) / $dbu}]
set tag_height [expr {double([$tag getHeight]) / $dbu}]
set band_y [expr {ceil(($row_y + $partition_height + $::env(BAND_GAP)) / $snap_y) * $snap_y}]
set pair_width [expr {2 * $cbuf_width + $::env(CBUF_CHANNEL)}]
