# Insertion delay and skew per clock, and at the crossing registers, at the slow corner

set core_limit [expr {[info exists ::env(CLOCK_CORE_LIMIT_PS)] ? $::env(CLOCK_CORE_LIMIT_PS) : 590.0}]
set divided_limit [expr {[info exists ::env(CLOCK_DIVIDED_LIMIT_PS)] ? $::env(CLOCK_DIVIDED_LIMIT_PS) : 710.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 100.0}]
set divided_clocks {clk_lnk* clk_req*}
set synchronous_clocks {clk_core clk_lnk* clk_req*}
set failures {}

set script_dir [file dirname [file normalize [info script]]]

if {[catch {
  # Design
  # The top's database holds each partition as an abstract, which would leave the partitions'
  # registers out. The top is therefore timed flat, from its own netlist and the partition's, each
  # with its parasitics, as the flat timing check reads them.
  set partitions {}
  if {[info exists ::env(FLAT_TOP_NETLIST)]} {
    suppress_msg 1212
    foreach lib $::env(FLAT_LIBS) {
      if {![string match *npb_port* [file tail $lib]]} {
        read_liberty $lib
      }
    }
    foreach file [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)] {
      if {![file exists $file]} {
        error "no netlist $file"
      }
      read_verilog $file
    }
    link_design -no_black_boxes npb_top
    set design_name npb_top
    foreach cell [get_cells -filter "ref_name == npb_port" *] {
      lappend partitions [get_full_name $cell]
    }
    if {![llength $partitions]} {
      error "no npb_port instance in $::env(FLAT_TOP_NETLIST)"
    }

    # Parasitics, the partition's under each instance
    # none leaves a level's wires out, which only a trial before extraction may do
    set top_spef $::env(FLAT_TOP_SPEF)
    set partition_spef $::env(FLAT_PARTITION_SPEF)
    set trial [expr {"none" in [list $top_spef $partition_spef]}]
    set annotated {}
    if {$top_spef ne "none"} {
      if {![file exists $top_spef]} {
        error "no parasitics $top_spef"
      }
      read_spef $top_spef
      lappend annotated $design_name
    }
    if {$partition_spef ne "none"} {
      if {![file exists $partition_spef]} {
        error "no parasitics $partition_spef"
      }
      foreach partition $partitions {
        read_spef -path $partition $partition_spef
        lappend annotated $partition
      }
    }
    # A net across a partition's boundary takes its parasitics from both levels, so with one level
    # left out the annotation is only counted, not judged
    if {[llength $annotated]} {
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        error "no parasitic annotation report"
      }
      # The tree builder's dummy loads (clkload*) drive no net, so only a driver with a load counts
      set unannotated 0
      foreach line [split $annotation "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name] || [set pin [get_pins -quiet $name]] eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          incr unannotated
        }
      }
      if {$unannotated && $trial} {
        puts "note: $unannotated drivers without parasitics, with a level's parasitics left out"
      } elseif {$unannotated} {
        error "$unannotated drivers have no parasitics, so the names of a SPEF do not match the netlist"
      }
    }
    set parasitics "$top_spef at the top, $partition_spef in the partitions"

    # Constraints of the top, and each partition's clk_lnk as its own constraints declare it
    # The SDC is read with ideal clocks, so that its port delays skip the search for the register at
    # the mean arrival, which takes minutes flat and has no part in a clock's latency
    unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
    set ::clock_tree_built 0
    read_sdc [file join $script_dir .. constraints npb_top.func.sdc]
    foreach partition $partitions {
      set gate [get_cells -quiet -filter "ref_name =~ ICG*" $partition/*div2*]
      if {[llength $gate] != 1} {
        error "expected one divide-by-2 clock gate in $partition, found [llength $gate]"
      }
      create_generated_clock -name clk_lnk_$partition -source [get_ports clk_core] -edges {1 2 5} \
        [get_pins -of_objects $gate -filter "direction == output"]
    }
    set_propagated_clock [all_clocks]
    set design "$::env(FLAT_TOP_NETLIST) with $::env(FLAT_PARTITION_NETLIST) at [join $partitions {, }]"
  } else {
    source [file join $script_dir check_design.tcl]
    set design_name [[ord::get_db_block] getName]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" && ![string match fakeram* [$master getName]]} {
        error "[$inst getName] is an abstract of [$master getName] that hides its registers; check the top flat (make check-clocks LEVEL=npb_top)"
      }
    }
    set design [file tail $design]
  }
  puts "$design, slow corner, parasitics $parasitics"

  # Insertion delay of every sink
  # Latency counts from the clock pin, so the arrival at the port is taken off; the SDC's driving
  # cell on the pin still adds its few ps, which errs late. Both divided clocks are generated from
  # clk_core.
  set sources {}
  foreach clock [all_clocks] {
    set source [lindex [get_property $clock sources] 0]
    if {$source ne "" && [get_property $clock is_generated] == 0} {
      dict set sources [get_name $clock] [get_property $source arrival_max_rise]
    }
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set lib_cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $lib_cell]} {
      continue
    }
    set kind register
    if {[regexp {^D[HL]L} $lib_cell]} {
      set kind latch
    } elseif {[string match fakeram* $lib_cell]} {
      set kind sram
    }
    set full_name [get_full_name $pin]
    set level [lindex [split $full_name /] 0]
    if {$level ni $partitions} {
      set level $design_name
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      set master_clock [expr {[get_property $clock is_generated] ? "clk_core" : $name}]
      set offset [expr {[dict exists $sources $master_clock] ? [dict get $sources $master_clock] : 0.0}]
      set latency [expr {[get_property $pin arrival_max_rise] - $offset}]
      dict lappend sinks $name [list $latency $full_name $kind $level]
    }
  }
  if {![dict exists $sinks clk_core]} {
    error "no clk_core sink found"
  }
  foreach partition $partitions {
    foreach name [list clk_core clk_lnk_$partition] {
      if {![dict exists $sinks $name] || ![llength [lsearch -all -exact -index 3 [dict get $sinks $name] $partition]]} {
        error "no $name sink in $partition"
      }
    }
  }

  # Per domain, by level and kind, then the domain's window
  # Every clk_lnk of the partitions is one domain. Latches are the scan chains' lockup latches,
  # which only act in shift at 10 ns, so they are held to the insertion limit but left out of the
  # window and its skew.
  set domains {}
  dict for {name entries} $sinks {
    regsub {^clk_lnk_.*} $name clk_lnk domain
    dict lappend domains $domain {*}$entries
  }
  puts [format "\n%-10s %-9s %-8s %7s %9s %9s %9s %9s  %s" clock level kind sinks "min ps" "max ps" "skew ps" "limit ps" "latest sink"]
  dict for {domain entries} $domains {
    set limit ""
    foreach pattern $divided_clocks {
      if {[string match $pattern $domain]} {
        set limit $divided_limit
      }
    }
    if {$domain eq "clk_core"} {
      set limit $core_limit
    }
    foreach level [lsort -unique [lsearch -all -inline -index 3 -subindices $entries *]] {
      foreach kind {register sram latch} {
        set group [lsearch -all -inline -exact -index 3 $entries $level]
        set group [lsort -real -index 0 [lsearch -all -inline -exact -index 2 $group $kind]]
        if {![llength $group]} {
          continue
        }
        set earliest [lindex $group 0 0]
        set latest [lindex $group end 0]
        puts [format "%-10s %-9s %-8s %7d %9.1f %9.1f %9.1f %9s  %s" $domain $level $kind [llength $group] $earliest \
          $latest [expr {$latest - $earliest}] [expr {$limit eq "" ? "-" : $limit}] [lindex $group end 1]]
        if {$limit ne "" && $latest > $limit} {
          lappend failures [format "%s %s %s insertion delay %.1f ps over %.1f ps at %s" $domain $level $kind $latest \
            $limit [lindex $group end 1]]
        }
      }
    }
    set balanced [lsort -real -index 0 [concat [lsearch -all -inline -exact -index 2 $entries register] \
      [lsearch -all -inline -exact -index 2 $entries sram]]]
    if {[llength $balanced]} {
      set skew [expr {[lindex $balanced end 0] - [lindex $balanced 0 0]}]
      puts [format "%-10s %-9s %-8s %7d %9.1f %9.1f %9.1f %9.1f  %s" $domain all window [llength $balanced] \
        [lindex $balanced 0 0] [lindex $balanced end 0] $skew $skew_limit [lindex $balanced end 1]]
      if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.1f ps (%s to %s)" $domain $skew $skew_limit \
          [lindex $balanced 0 1] [lindex $balanced end 1]]
      }
    }
  }

  # Partition clock pins
  # The arrival at the first cell behind each partition's clk_core pin, and how far the partition's
  # clk_core registers lie behind it, to tell the top's share from the partition's
  if {[llength $partitions]} {
    puts [format "\n%-10s %10s %14s %14s" partition "pin ps" "behind min ps" "behind max ps"]
  }
  foreach partition $partitions {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk_core] -filter "direction == input"] {
      lappend entry [expr {[get_property $pin arrival_max_rise] - [dict get $sources clk_core]}]
    }
    if {![llength $entry]} {
      error "no cell behind the clk_core pin of $partition"
    }
    set arrival [tcl::mathfunc::min {*}$entry]
    set registers [lsearch -all -inline -exact -index 2 [dict get $sinks clk_core] register]
    set registers [lsort -real -index 0 [lsearch -all -inline -exact -index 3 $registers $partition]]
    puts [format "%-10s %10.1f %14.1f %14.1f" $partition $arrival [expr {[lindex $registers 0 0] - $arrival}] \
      [expr {[lindex $registers end 0] - $arrival}]]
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
  puts [format "\n%-16s %-16s %7s %10s %10s  %s" launch capture paths "worst ps" "limit ps" "worst pair"]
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
        puts [format "%-16s %-16s %7d %10.1f %10.1f  %s" $launch $capture $count $worst $skew_limit $worst_pair]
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
if {[info exists trial] && $trial} {
  puts "\nCLOCKS PASS with parasitics left out, a trial only"
} else {
  puts "\nCLOCKS PASS"
}
