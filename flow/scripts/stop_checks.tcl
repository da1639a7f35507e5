# Checks that stop the flow: unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supplies

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints, read as sign-off reads them
# Every warning while reading means a name that matched nothing or a command that did not apply.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts $messages
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {[llength $warnings]} {
  lappend failures "constraints: [llength $warnings] warnings while reading [file tail $::env(SDC_FILE)]"
}
puts "constraints: [llength [all_clocks]] clocks, [llength $warnings] warnings"

# Unconstrained endpoints and unclocked registers
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set endpoints {}
foreach line [split $messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  }
}
if {[llength $endpoints]} {
  lappend failures "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 9]"
}
utl::redirectStringBegin
check_setup -verbose -no_clock -generated_clocks
set messages [string trim [utl::redirectStringEnd]]
if {$messages ne ""} {
  puts $messages
  lappend failures "check_setup: [lindex [split $messages \n] 0]"
}
puts "check_setup: [llength $endpoints] unconstrained endpoints, [expr {$messages eq "" ? "every register clocked" : $messages}]"

# Macros: placed, inside the core, on the manufacturing grid, not overlapping
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
}
puts "macros: [llength $macros] checked"

# Supplies: every supply pin on a supply net, every supply net with a grid and block pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 5} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {$open} {
  lappend failures "$open supply pins on no supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {![llength [$net getSWires]]} {
      lappend failures "supply net [$net getName] has no grid"
    }
    if {![llength [$net getBTerms]]} {
      lappend failures "supply net [$net getName] has no block pin"
    }
  }
}
puts "supplies: $open supply pins unconnected"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 941 "[llength $failures] stop checks failed on $::env(CHECK_ODB)"
}
puts "Stop checks passed on $::env(CHECK_ODB)"
