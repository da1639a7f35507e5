# Top clock trunk: west pin to the centre, then taps for the partitions, the SRAM band and the north band

# Clock wires are estimated on M5, where the router puts them, not at the platform's average
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(CLOCK_ROOT_CELL)]
set repeat [expr {int($::env(CLOCK_TRUNK_REPEAT) * $dbu)}]
set clock_net [[$block findBTerm clk_core] getNet]

# Buffer on a new net, driven from a net, placed at a point
# The buffer takes the net's name with _buf: a netlist may not give a cell and a net one name.
proc trunk_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters along the straight line between two points, so that no stretch of trunk is longer
# than CLOCK_TRUNK_REPEAT; returns the net at the far end
proc trunk_wire {block master name input x0 y0 x1 y1 repeat} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(0, int(ceil(double($length) / $repeat)) - 1)}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / ($stages + 1)}]
    set net [trunk_buffer $block $master ${name}_$stage $net $x $y]
  }
  return $net
}

# Sinks of clk_core by region
# SRAM clock pins come off the trunk here and go back on their registers' leaf nets once the
# tree is built, so the tree builder does not put them on a macro tree of their own.
set band_top 0
set ::clock_srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "npb_port"} {
    lappend partitions $inst
  } else {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $clock_net} {
        $iterm disconnect
        lappend ::clock_srams $iterm
      }
    }
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]

# Larger clock gates get a tap of their own, so that their trees start earlier by about as much
# as they are deeper, and so does the divider's gate, whose input is where clk_req parts from
# clk_core
set band {}
set north {}
set gates {}
set divider {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq $buffer && [string match clk_trunk* [$inst getName]]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[string match $::env(SCAN_DOMAIN_GATES) [$inst getName]]} {
    lappend divider $iterm
  } elseif {[string match ICG* $cell]
      && [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1 > $::env(CLOCK_GATE_DIRECT)} {
    lappend gates $iterm
  } elseif {$cell eq "npb_port"} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[lindex [$inst getLocation] 1] >= $band_top} {
    lappend north $iterm
  } else {
    lappend band $iterm
  }
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Trunk from the pin to the middle of the die
# It runs straight east at the height of the pin, which lies between the partitions' clock pins
# and the SRAM band, so the partition branches don't climb to the die's centre and back.
set pin [[$block findBTerm clk_core] getBBox]
set pin_x [$pin xMax]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y $pin_y
set root [trunk_buffer $block $buffer clk_trunk_root $clock_net [expr {$pin_x + 2 * $dbu}] $pin_y]
set reach [trunk_wire $block $buffer clk_trunk_west $root $pin_x $pin_y $centre_x $centre_y $repeat]
set centre [trunk_buffer $block $buffer clk_trunk_centre $reach $centre_x $centre_y]

# Taps: one at each partition clock pin, one at the middle of each band's sinks
foreach inst $partitions {
  set iterm [dict get $partition_pins [$inst getName]]
  set box [$iterm getBBox]
  set x [expr {[$box xMin] - 3 * $dbu}]
  set y [$box yMin]
  set reach [trunk_wire $block $buffer clk_trunk_[$inst getName] $centre $centre_x $centre_y $x $y $repeat]
  set tap [trunk_buffer $block $buffer clk_tap_[$inst getName] $reach $x $y]
  $iterm disconnect
  $iterm connect $tap
}
foreach {name sinks} [list band $band north $north gates $gates divider $divider] {
  lassign [centroid $sinks] x y
  set reach [trunk_wire $block $buffer clk_trunk_$name $centre $centre_x $centre_y $x $y $repeat]
  set tap [trunk_buffer $block $buffer clk_tap_$name $reach $x $y]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
}
global_connect

# Trees on the band and gate taps and behind every larger gate or mux that clocks registers
# A gate with at most CLOCK_GATE_DIRECT registers drives them itself, one size up, since a tree of
# its own would put those registers two buffers later than the ungated ones. Nets behind the
# other gates are renamed so that their names pass to the tree builder without escapes.
set tree_nets [list clk_tap_band clk_tap_north clk_tap_gates]
set seen [dict create clk_tap_band 1 clk_tap_north 1 clk_tap_gates 1]
set gated 0
set direct 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICGx1_* [$master getName]] && ![string match $::env(SCAN_DOMAIN_GATES) [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] - 1 <= $::env(CLOCK_GATE_DIRECT)} {
      $inst swapMaster [$db findMaster [string map {ICGx1_ ICGx2_} [$master getName]]]
      dict set seen [$net getName] 1
      incr direct
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential] && ![string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clk_t* [[$driver getInst] getName]]} {
    continue
  }
  $net rename clk_gated_$gated
  incr gated
  dict set seen [$net getName] 1
  lappend tree_nets [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets]]
utl::info FLW 984 "Clock trunk: [llength $partitions] partition taps, [llength $band] band, [llength $north] north and [llength $gates] gate sinks, [llength $::clock_srams] SRAM clock pins held; trees on [llength $tree_nets] nets, $direct gates drive their registers directly"
