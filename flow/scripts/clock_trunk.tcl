# Top clock trunk: from the west pin over the SRAM band to the middle of the die, an H-tree to the
# four partitions, and taps for the band's channels, the gap and the north band

# Leaf wires are estimated on M5. The trunk's run on M6 and M7, whose resistance is lower, so its
# estimate errs late.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $::env(CLOCK_ROOT_CELL)]
set repeat [expr {int($::env(CLOCK_TRUNK_REPEAT) * $dbu)}]
set clock_net [[$block findBTerm clk_core] getNet]

# Macro outlines with a margin; a trunk buffer may not stand on one
set margin [expr {int(1.0 * $dbu)}]
set ::clock_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::clock_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# The nearest point along one axis at which a buffer fits beside the macros
proc clock_free_point {x y axis master} {
  set width [$master getWidth]
  set height [$master getHeight]
  for {set tries 0} {$tries < 20} {incr tries} {
    set hit ""
    foreach box $::clock_blocked {
      lassign $box lx ly ux uy
      if {$x < $ux && $lx < $x + $width && $y < $uy && $ly < $y + $height} {
        set hit $box
        break
      }
    }
    if {$hit eq ""} {
      return [list $x $y]
    }
    lassign $hit lx ly ux uy
    if {$axis eq "x"} {
      set low [expr {$lx - $width}]
      set x [expr {abs($low - $x) <= abs($ux - $x) ? $low : $ux}]
    } else {
      set low [expr {$ly - $height}]
      set y [expr {abs($low - $y) <= abs($uy - $y) ? $low : $uy}]
    }
  }
  utl::error FLW 985 "No free point for a clock buffer near $x $y"
}

# VDD straps on M5, as x and the y range they run over
set ::clock_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend ::clock_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
set ::clock_strap_reach [expr {int(5.4 * $dbu)}]
set ::clock_site [[[lindex [$block getRows] 0] getSite] getWidth]

# A clock buffer stands across the nearest VDD strap that runs past it, where the macros leave
# room. R44's H-tree point over partition 1 stood 4.4 um west of its channel's strap, and its two
# BUFx16f (45 uW) drew their current along the row's rails to it: 12.4 mV there at sign-off,
# 1.78% (so_r44).
proc clock_strap_x {x y master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set best $x
  set away ""
  foreach strap $::clock_straps {
    lassign $strap strap_x low high
    if {$y < $low || $y + $height > $high} {
      continue
    }
    set left [expr {$strap_x - $width / 2}]
    set left [expr {$left - $left % $::clock_site}]
    set distance [expr {abs($left - $x)}]
    if {$distance > $::clock_strap_reach || ($away ne "" && $distance >= $away)} {
      continue
    }
    if {[lindex [clock_free_point $left $y x $master] 0] != $left} {
      continue
    }
    set best $left
    set away $distance
  }
  return $best
}

# Buffer on a new net, driven from a net, placed at a free point
# The buffer takes the net's name with _buf: a netlist may not give a cell and a net one name.
proc trunk_buffer {block master name input x y axis} {
  lassign [clock_free_point $x $y $axis $master] x y
  set x [clock_strap_x $x $y $master]
  set inst [odb::dbInst_create $block $master ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters along a straight stretch, across or along the die, so that none is longer than
# CLOCK_TRUNK_REPEAT; returns the net at the far end
proc trunk_wire {block master name input x0 y0 x1 y1 repeat} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(0, int(ceil(double($length) / $repeat)) - 1)}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / ($stages + 1)}]
    set net [trunk_buffer $block $master ${name}_$stage $net $x $y x]
    lappend ::trunk_points [list $net $x]
  }
  return $net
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

# Half-perimeter of the box around a set of pins' cells
proc clock_span {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Partitions and SRAMs
# SRAM clock pins come off the clock here and go back on their registers' leaf nets once the
# tree is built, so the tree builder does not put them on a macro tree of their own.
set die [$block getDieArea]
set band_bottom [$die yMax]
set band_top 0
set ::clock_srams {}
set partitions {}
set sram_spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "npb_port"} {
    lappend partitions $inst
    continue
  }
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
  lappend sram_spans [list [$box xMin] [$box xMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend ::clock_srams $iterm
    }
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
if {[llength $partitions] != 4} {
  utl::error FLW 983 "Expected four partitions, found [llength $partitions]"
}
set pin_x {}
set pin_y {}
foreach inst $partitions {
  set box [[$inst findITerm clk_core] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend pin_y [$box yMax]
}

# Channels of the band: the stretches of x that no SRAM column covers
set channels {}
set free_x [$die xMin]
foreach span [lsort -integer -index 0 $sram_spans] {
  lassign $span low high
  if {$low > $free_x} {
    lappend channels [list $free_x $low]
  }
  set free_x [expr {max($free_x, $high)}]
}
if {$free_x < [$die xMax]} {
  lappend channels [list $free_x [$die xMax]]
}

# Larger or wider clock gates are copied, so that each gate drives at most CLOCK_GATE_DIRECT
# registers within CLOCK_GATE_SPAN
# Each copy takes the registers of one patch, found by halving the gate's registers by location,
# and stands in their middle with the original's enable and test enable; the original moves to
# the middle of the first patch. Every gate then drives its registers directly and is an
# ordinary sink of its region's tree. The span keeps a gate's wires within one region: a copy
# whose registers lay on both sides of an SRAM read 548 ps of clock slew once routed (R14).
set span_limit [expr {int($::env(CLOCK_GATE_SPAN) * $dbu)}]
proc clock_patches {iterms limit span_limit} {
  if {[llength $iterms] <= 1 || [llength $iterms] <= $limit && [clock_span $iterms] <= $span_limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_patches [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [clock_patches [lrange $sorted $half end] $limit $span_limit]]
}

set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [string match $::env(SCAN_DOMAIN_GATES) [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm GCLK]]
  set patches [clock_patches $loads $::env(CLOCK_GATE_DIRECT) $span_limit]
  if {[llength $patches] < 2} {
    continue
  }
  lassign [centroid [lindex $patches 0]] x y
  $inst setLocation $x $y
  foreach patch [lrange $patches 1 end] {
    set copy [odb::dbInst_create $block $master [$inst getName]_copy$copies]
    set net [odb::dbNet_create $block clk_copy_$copies]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $patch {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $patch] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}

# Sinks by branch
# The divider's gate gets a tap of its own, since its input is where clk_req parts from clk_core.
# Registers in the band are grouped by the channel they stand in, so that no tree behind a tap
# crosses an SRAM, and then in patches, as those below the band are (below).
# Each region's ungated registers get a tap apart from its gates: a gated register comes one gate
# delay (about 45 ps at the slow corner) after its leaf, so the ungated ones are balanced as a
# branch of their own against the gated ones.
set divider {}
set partition_pins {}
set regions {}
set below {}
set channel_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  lassign [$inst getLocation] x y
  if {[string match ICG* $cell] && [string match $::env(SCAN_DOMAIN_GATES) [$inst getName]]} {
    # The divider's ICGx1 took 80 to 90 ps at FF and 172 ps at SS into the clk_req tree (R22c, R26)
    $inst swapMaster [$db findMaster $::env(CLOCK_GATE_CELL)]
    # The gate stands among its registers, and its tap with it. The tree builder moves a tree's
    # root gate, and R42's ended at (64, 159) with its registers and tap around (140, 205), so that
    # clk_req's tree ran back over the band to them: 103 ps of clock-pin slew at TT on the command
    # queue's registers and the lockup latch scan_lockup_3_6. It is fixed below, once legalized.
    set gated [[$inst findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    if {[llength $loads]} {
      $inst setLocation {*}[centroid $loads]
    }
    set divider_gate $inst
    lappend divider $iterm
    continue
  } elseif {$cell eq "npb_port"} {
    dict set partition_pins [$inst getName] $iterm
    continue
  } elseif {$y >= $band_top} {
    set region north
  } elseif {$y < $band_bottom} {
    lappend below $iterm
    continue
  } else {
    set nearest 0
    set distance ""
    for {set c 0} {$c < [llength $channels]} {incr c} {
      lassign [lindex $channels $c] low high
      set away [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
      if {$distance eq "" || $away < $distance} {
        set nearest $c
        set distance $away
      }
    }
    dict lappend channel_sinks $nearest $iterm
    continue
  }
  lappend regions $region $iterm
}

# Sinks below the band (the gap above the partitions, the channels between them and the die's
# margins) go in patches of at most CLOCK_GAP_SPAN um half-perimeter, each behind a tap of its own.
# With one tree for each partition's stretch of the gap, the trees' upper nets ran along the gap,
# where global route took them up over the band: 40 um nets read 44 fF against 7.5 fF estimated,
# and one leaf of four gates 117 um apart read 96 fF, so that u_slot2.even_wdata came at 751.6 ps
# and the ring node's gates at 607 ps, against 502 ps at most on the estimate (R38).
set gap_span [expr {int($::env(CLOCK_GAP_SPAN) * $dbu)}]
set patch 0
foreach sinks [clock_patches $below [llength $below] $gap_span] {
  if {![llength $sinks]} {
    continue
  }
  foreach iterm $sinks {
    lappend regions gap$patch $iterm
  }
  incr patch
}

# The band's channels are patched the same way, each patch numbered on from the last channel's.
# A channel is 11 um wide and 84 um tall, and the tree builder split one tree's region across its
# width first: in R39 one buffer of channel 6's tree drove 13 gates over 62 um of the channel, and
# the farthest read 298 ps of slew and clocked u_slot2.even_wdata up to 672.7 ps, 110 ps after
# the nearest (routed, sign-off's SS extraction).
set channel_patches 0
foreach channel [lsort -integer [dict keys $channel_sinks]] {
  set sinks [dict get $channel_sinks $channel]
  foreach part [clock_patches $sinks [llength $sinks] $gap_span] {
    foreach iterm $part {
      lappend regions channel$channel_patches $iterm
    }
    incr channel_patches
  }
}
set groups {}
set ungated {}
foreach {region iterm} $regions {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    dict lappend ungated $region $iterm
  } else {
    dict lappend groups $region $iterm
  }
}
# A handful of ungated registers stays with its region's gates rather than take a tap
dict for {region sinks} $ungated {
  if {[llength $sinks] >= $::env(CLOCK_DIRECT_MIN) || ![dict exists $groups $region]} {
    dict set groups ${region}_direct $sinks
  } else {
    dict lappend groups $region {*}$sinks
  }
}
set north [expr {[dict exists $groups north] ? [dict get $groups north] : {}}]
set north_direct [expr {[dict exists $groups north_direct] ? [dict get $groups north_direct] : {}}]
set groups [dict remove $groups north north_direct]

# Trunk from the pin to the middle of the die
# The pin is on the west edge at the middle height of the SRAM band, and the trunk runs east over
# the SRAMs on the upper layers, its buffers in the channels. In R14 a trunk in the gap above the
# partitions shared it with every partition pin's escape and came out two to three times slower
# routed than estimated.
set trunk_y [expr {($band_bottom + $band_top) / 2 - [$buffer getHeight] / 2}]
set pin [[$block findBTerm clk_core] getBBox]
set start_x [$pin xMax]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set ::trunk_points {}
set root [trunk_buffer $block $buffer clk_trunk_root $clock_net [expr {$start_x + 2 * $dbu}] $trunk_y x]
lappend ::trunk_points [list $root $start_x]
set reach [trunk_wire $block $buffer clk_trunk_entry $root $start_x $trunk_y $centre_x $trunk_y $repeat]
set split [trunk_buffer $block $buffer clk_trunk_split $reach $centre_x $trunk_y x]
lappend ::trunk_points [list $split $centre_x]
set main_trunk $::trunk_points

# H-tree to the partitions
# Its four ends stand over the partitions' clock pins at equal wire length from the middle, and
# drop from there to a tap in the gap beside each pin. The band's taps leave the H-tree at the
# point nearest to them, so that every branch is as deep as a partition's.
set htree [list [list $split $centre_x]]
foreach side {west east} first {0 2} {
  set middle_x [expr {([lindex $pin_x $first] + [lindex $pin_x [expr {$first + 1}]]) / 2}]
  set reach [trunk_wire $block $buffer clk_trunk_h$side $split $centre_x $trunk_y $middle_x $trunk_y $repeat]
  set half [trunk_buffer $block $buffer clk_trunk_h${side}_split $reach $middle_x $trunk_y x]
  lappend htree [list $half $middle_x]
  foreach k [list $first [expr {$first + 1}]] {
    set inst [lindex $partitions $k]
    set x [lindex $pin_x $k]
    set tap_y [expr {[lindex $pin_y $k] + 2 * $margin}]
    set reach [trunk_wire $block $buffer clk_trunk_port$k $half $middle_x $trunk_y $x $trunk_y $repeat]
    set end [trunk_buffer $block $buffer clk_trunk_end$k $reach $x $trunk_y x]
    lappend htree [list $end $x]
    set reach [trunk_wire $block $buffer clk_trunk_drop$k $end $x $trunk_y $x $tap_y $repeat]
    set tap [trunk_buffer $block $buffer clk_tap_u_port$k $reach $x $tap_y x]
    set iterm [dict get $partition_pins [$inst getName]]
    $iterm disconnect
    $iterm connect $tap
  }
}

# Band and gap taps, each from the H-tree point nearest its registers
# A tap drives only the root of its tree, so a smaller cell than the trunk's keeps the H-tree's
# load down. Each branch leaves the H-tree through a buffer of its own at the point: in R22c the
# taps and their delay buffers hung on the H-tree's nets up to 75 um from it, and once routed each
# H-tree stage took 50 to 75 ps against 15 to 20 on the estimate.
# The branches of one point hang on a hub buffer there, so that the H-tree net carries one load for
# them: with the patches below the band, 13 branch buffers on clk_trunk_hwest_split put partitions
# 0 and 1's clock pins 80 to 100 ps behind those of 2 and 3 on global-route wires (R39).
set tap_master [$db findMaster $::env(CLOCK_TAP_CELL)]
# A branch is repeated at half the trunk's distance, since it drops through a channel on the lower
# layers without the trunk's rule: routed, R39's branch buffers read 130 to 153 ps of slew at the
# end of 64 to 74 um (gap patches 13, 17 and 26, 622 to 635 ps against 560 to 590 for the rest).
set branch_repeat [expr {$repeat / 2}]
# Each branch buffer stands on its own branch, up to a quarter of that distance from the point.
# R42's 97 branch buffers, BUFx16f all at their points, left 19 clock buffers within 6 um of the
# H-tree point over partition 1 and put the static drop there at 1.83% on VDD (2.00% on VSS at the
# east point). A region's gated and ungated branches share a centroid, so the ungated one stands
# at half the distance.
set branch_offset [expr {$branch_repeat / 4}]
set hubs {}
dict for {name sinks} $groups {
  lassign [centroid $sinks] x y
  set point 0
  for {set k 1} {$k < [llength $htree]} {incr k} {
    if {abs([lindex $htree $k 1] - $x) < abs([lindex $htree $point 1] - $x)} {
      set point $k
    }
  }
  lassign [lindex $htree $point] net start_x
  if {![dict exists $hubs $point]} {
    dict set hubs $point [trunk_buffer $block $buffer clk_hub_$point $net $start_x $trunk_y x]
  }
  set length [expr {abs($x - $start_x) + abs($y - $trunk_y)}]
  set offset [expr {min($length / 2, $branch_offset)}]
  if {[string match *_direct $name]} {
    set offset [expr {$offset / 2}]
  }
  set fraction [expr {$length > 0 ? double($offset) / $length : 0.0}]
  set branch_x [expr {$start_x + round(($x - $start_x) * $fraction)}]
  set branch_y [expr {$trunk_y + round(($y - $trunk_y) * $fraction)}]
  set branch [trunk_buffer $block $tap_master clk_branch_$name [dict get $hubs $point] $branch_x $branch_y x]
  set reach [trunk_wire $block $buffer clk_trunk_$name $branch $branch_x $branch_y $x $y $branch_repeat]
  set tap [trunk_buffer $block $tap_master clk_tap_$name $reach $x $y x]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
}

# North band and the divider, each from the trunk point nearest its sinks
foreach {name sinks} [list north $north north_direct $north_direct divider $divider] {
  if {![llength $sinks]} {
    continue
  }
  lassign [centroid $sinks] x y
  set start [lindex $main_trunk 0]
  foreach point $main_trunk {
    if {abs([lindex $point 1] - $x) < abs([lindex $start 1] - $x)} {
      set start $point
    }
  }
  lassign $start net start_x
  set branch [trunk_buffer $block $tap_master clk_branch_$name $net $start_x $trunk_y x]
  set reach [trunk_wire $block $buffer clk_trunk_$name $branch $start_x $trunk_y $start_x $y $repeat]
  set reach [trunk_wire $block $buffer clk_trunk_${name}_across $reach $start_x $y $x $y $repeat]
  set tap [trunk_buffer $block $buffer clk_tap_$name $reach $x $y x]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
}
global_connect
detailed_placement
$divider_gate setPlacementStatus FIRM

# Trees on the band and north taps and behind the divider and the ring's clock mux
# Every other gate now drives at most CLOCK_GATE_DIRECT registers itself, as CLOCK_GATE_CELL. An
# ICGx2 in RVT took 175 ps from its input to its registers at the slow corner, against 40 ps for
# a leaf buffer (R09). Nets behind the
# other gates are renamed so that their names pass to the tree builder without escapes.
set tree_nets {}
set seen [dict create]
set ::clock_balance_taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(.*)_buf$} [$inst getName] -> name]} {
    lappend ::clock_balance_taps [$inst getName]
    if {$name ni {u_port0 u_port1 u_port2 u_port3 divider}} {
      lappend tree_nets clk_tap_$name
      dict set seen clk_tap_$name 1
    }
  }
}
set gated 0
set direct 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICGx1_* [$master getName]] && ![string match $::env(SCAN_DOMAIN_GATES) [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] - 1 <= $::env(CLOCK_GATE_DIRECT)} {
      $inst swapMaster [$db findMaster $::env(CLOCK_GATE_CELL)]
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
utl::info FLW 984 "Clock trunk: 4 partition taps, $patch patches below the band and $channel_patches in the channels, [dict size $groups] band and gap taps ([join [lmap {name sinks} $groups {llength $sinks}] /] sinks), [llength $north] and [llength $north_direct] north sinks, $copies gate copies, [llength $::clock_srams] SRAM clock pins held; trees on [llength $tree_nets] nets, $direct gates drive their registers directly"
