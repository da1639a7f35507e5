# Merge select registers copied beside their loads

# Each of the return engine's four merge selects drives 512 bit lanes spread along the SRAM
# band, and one register's buffer tree took most of the cycle once routed (R31). After global
# placement the tree that the placer built for each select is taken out, its lanes are split by
# location into groups of at most SELECT_CLONE_LOADS, and each group gets its own copy of the
# register at its centre, with an inverter where the lanes took the inverse of QN. The copies are
# scan cells like the original and are stitched with the rest. Placement repair then buffers each
# copy's own small net.
set block [ord::get_db_block]
set limit $::env(SELECT_CLONE_LOADS)

# Input pins on a net, the register's own scan input aside
proc sinks {net register} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $register && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Lanes behind a net's buffers and inverters, each as {x y pin inverted}
# The buffers and inverters passed go on the list named by cells.
proc lanes {net register inverted cells} {
  upvar $cells tree
  set found {}
  foreach iterm [sinks $net $register] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      lappend tree $inst
      set next [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend found {*}[lanes [[$inst findITerm Y] getNet] $register $next tree]
    } else {
      lassign [$inst getLocation] x y
      lappend found [list $x $y $iterm $inverted]
    }
  }
  return $found
}

# Groups of lanes, halved across the longer side until each fits the limit
proc lane_groups {lanes limit} {
  if {[llength $lanes] <= $limit} {
    return [list $lanes]
  }
  set xs [lmap lane $lanes {lindex $lane 0}]
  set ys [lmap lane $lanes {lindex $lane 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $lanes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [lane_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [lane_groups [lrange $sorted $half end] $limit]]
}

set inverter [[ord::get_db] findMaster $::env(SELECT_CLONE_INVERTER)]
set registers 0
set copies 0
set removed 0
# The registers are listed first, since the block's list of instances takes in the copies
set selects {}
foreach inst [$block getInsts] {
  foreach pattern $::env(SELECT_CLONE_REGISTERS) {
    if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend selects $inst
    }
  }
}
foreach inst $selects {
  set output [[$inst findITerm QN] getNet]
  set tree {}
  set found [lanes $output $inst 0 tree]
  foreach lane $found {
    [lindex $lane 2] disconnect
  }
  foreach cell $tree {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr removed
  }
  incr registers

  set index 0
  foreach inverted {0 1} {
    set side [lsearch -all -inline -index 3 $found $inverted]
    if {![llength $side]} {
      continue
    }
    foreach group [lane_groups $side $limit] {
      set xs [lmap lane $group {lindex $lane 0}]
      set ys [lmap lane $group {lindex $lane 1}]
      set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]

      # The register itself takes the first group
      if {$index == 0} {
        set register $inst
        set net $output
      } else {
        set register [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        foreach pin {CLK D SE} {
          [$register findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy$index"]
        [$register findITerm QN] connect $net
        [$register findITerm SI] connect $net
        incr copies
      }
      $register setLocation $x $y
      $register setPlacementStatus PLACED

      if {$inverted} {
        set cell [odb::dbInst_create $block $inverter "[$inst getName]_lanes$index"]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "[$output getName]_lanes$index"]
        [$cell findITerm Y] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      foreach lane $group {
        [lindex $lane 2] connect $net
      }
      incr index
    }
  }
}
if {$registers == 0} {
  utl::error FLW 981 "No register matches SELECT_CLONE_REGISTERS ($::env(SELECT_CLONE_REGISTERS))"
}
utl::info FLW 982 "Merge selects: $registers registers, $removed tree cells removed, $copies copies of at most $limit lanes each"
