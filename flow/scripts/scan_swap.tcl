# Scan flop swap

# Every DFFHQN takes the SDFH of the same drive. Both store the inverse of D and drive it on QN, so
# the logic is unchanged and the register keeps its name. SE joins scan_en. Until the chains are
# stitched by location, each SI is tied to the flop's own QN, which holds the state in shift and
# costs no tie cells.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives nothing, so the scan flops would have no enable"
}

set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

# Flops without a twin
set left {}
foreach register [all_registers -cells] {
  set cell [get_property $register ref_name]
  if {[[$db findMaster $cell] getType] eq "BLOCK"} {
    continue
  }
  if {![string match SDFH* $cell] && ![string match ICG* $cell]} {
    lappend left "[get_full_name $register] ($cell)"
  }
}
if {[llength $left]} {
  utl::error FLW 902 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
utl::info FLW 903 "Scan swap: $swapped flops now SDFH"
