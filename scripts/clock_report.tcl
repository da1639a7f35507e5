# Insertion delay and skew per clock, and at the crossing registers, at the slow corner

set core_limit [expr {[info exists ::env(CLOCK_CORE_LIMIT_PS)] ? $::env(CLOCK_CORE_LIMIT_PS) : 590.0}]
set divided_limit [expr {[info exists ::env(CLOCK_DIVIDED_LIMIT_PS)] ? $::env(CLOCK_DIVIDED_LIMIT_PS) : 710.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 100.0}]
set divided_clocks {clk_lnk* clk_req*}
set synchronous_clocks {clk_core clk_lnk* clk_req*}
set failures {}

set script_dir [file dirname [file normalize [info script]]]

if {[catch {
  source [file join $script_dir check_design.tcl]
  puts "[file tail $design], slow corner, parasitics $parasitics"

  # Insertion delay of every sink
  # Latency counts from the clock pin, so the arrival at the port (its driving cell) is taken off.
  # Both divided clocks are generated from clk_core.
  set sources {}
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {$source ne "" && [get_property $clock is_generated] == 0} {
      dict set sources [get_name $clock] [get_property $source arrival_max_rise]
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_property $cell ref_name]
    set master [[ord::get_db] findMaster $lib_cell]
    if {[string match ICG* $lib_cell]} {
      continue
    }
    set kind register
    if {[regexp {^D[HL]L} $lib_cell]} {
      set kind latch
    }
    if {$master ne "NULL" && [$master getType] eq "BLOCK"} {
      set kind [expr {[string match fakeram* $lib_cell] ? "sram" : "block"}]
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      set master_clock [expr {[get_property $clock is_generated] ? "clk_core" : $name}]
      set offset [expr {[dict exists $sources $master_clock] ? [dict get $sources $master_clock] : 0.0}]
      set latency [expr {[get_property $pin arrival_max_rise] - $offset}]
      dict lappend sinks $name [list $latency [get_full_name $pin] $kind]
    }
  }
  if {![dict size $sinks]} {
    error "no clocked sink found"
  }

  # Per clock
  # Block clock pins are listed apart: the partition's own tree lies behind them, so they are
  # not balanced with the registers here. Latches are the scan chains' lockup latches, which
  # only act in shift at 10 ns, so they are held to the insertion limit but left out of the skew.
  puts [format "\n%-10s %-8s %7s %9s %9s %9s %9s  %s" clock kind sinks "min ps" "max ps" "skew ps" "limit ps" "latest sink"]
  dict for {name entries} $sinks {
    set limit ""
    foreach pattern $divided_clocks {
      if {[string match $pattern $name]} {
        set limit $divided_limit
      }
    }
    if {$name eq "clk_core"} {
      set limit $core_limit
    }
    foreach kind {register sram latch block} {
      set group [lsort -real -index 0 [lsearch -all -inline -index 2 $entries $kind]]
      if {![llength $group]} {
        continue
      }
      set earliest [lindex $group 0 0]
      set latest [lindex $group end 0]
      set skew [expr {$latest - $earliest}]
      puts [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9s  %s" $name $kind [llength $group] $earliest $latest \
        $skew [expr {$limit eq "" ? "-" : $limit}] [lindex $group end 1]]
      if {$limit ne "" && $latest > $limit} {
        lappend failures [format "%s %s insertion delay %.1f ps over %.1f ps at %s" $name $kind $latest $limit [lindex $group end 1]]
      }
    }
    set balanced [lsort -real -index 0 [concat [lsearch -all -inline -index 2 $entries register] \
      [lsearch -all -inline -index 2 $entries sram]]]
    if {[llength $balanced]} {
      set skew [expr {[lindex $balanced end 0] - [lindex $balanced 0 0]}]
      if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.1f ps (%s to %s)" $name $skew $skew_limit \
          [lindex $balanced 0 1] [lindex $balanced end 1]]
      }
    }
  }

  # Crossing registers
  # Every register path between clk_core and a divided clock, up to 20 a capture register, with
  # the difference of capture and launch latency at that pair. Port paths are not crossings.
  set latency_of {}
  dict for {name entries} $sinks {
    foreach entry $entries {
      dict set latency_of $name [lindex $entry 1] [lindex $entry 0]
    }
  }
  puts [format "\n%-10s %-10s %7s %10s %10s  %s" launch capture paths "worst ps" "limit ps" "worst pair"]
  set pairs 0
  foreach launch_clock [get_clocks -quiet $synchronous_clocks] {
    foreach capture_clock [get_clocks -quiet $synchronous_clocks] {
      set launch [get_name $launch_clock]
      set capture [get_name $capture_clock]
      if {$launch eq $capture || ($launch ne "clk_core" && $capture ne "clk_core")} {
        continue
      }
      set worst 0.0
      set worst_pair "-"
      set count 0
      foreach path [find_timing_paths -from $launch_clock -to $capture_clock -path_delay min_max \
          -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $end]] < 0} {
          continue
        }
        set start_cell [get_cells -of_objects $start]
        set end_cell [get_cells -of_objects $end]
        set start_clock_pin [get_full_name [lindex [get_pins -of_objects $start_cell -filter "is_clock"] 0]]
        set end_clock_pin [get_full_name [lindex [get_pins -of_objects $end_cell -filter "is_clock"] 0]]
        if {![dict exists $latency_of $launch $start_clock_pin] || ![dict exists $latency_of $capture $end_clock_pin]} {
          continue
        }
        set difference [expr {[dict get $latency_of $capture $end_clock_pin] - [dict get $latency_of $launch $start_clock_pin]}]
        incr count
        if {abs($difference) > abs($worst) || $worst_pair eq "-"} {
          set worst $difference
          set worst_pair "$start_clock_pin -> $end_clock_pin"
        }
      }
      incr pairs $count
      if {$count} {
        puts [format "%-10s %-10s %7d %10.1f %10.1f  %s" $launch $capture $count $worst $skew_limit $worst_pair]
        if {abs($worst) > $skew_limit} {
          lappend failures [format "%s to %s skew %.1f ps over %.1f ps at %s" $launch $capture $worst $skew_limit $worst_pair]
        }
      }
    }
  }
  if {!$pairs} {
    puts "no register pair between clk_core and a divided clock"
  }
} message]} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

if {[llength $failures]} {
  puts ""
  foreach failure $failures {
    puts "miss: $failure"
  }
  puts "CLOCKS FAIL: [llength $failures] targets missed"
  exit 1
}
puts "\nCLOCKS PASS"
