# Flat timing of npb_top with its four partitions, one mode and corner a session (OpenSTA)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_port0 u_port1 u_port2 u_port3}

if {[catch {
  # Libraries, without the partition's timing views
  set top_netlist $::env(FLAT_TOP)/layout/final.v
  set partition_netlist $::env(FLAT_PARTITION)/layout/final.v
  foreach file [list $top_netlist $partition_netlist] {
    if {![file exists $file]} {
      error "no netlist $file"
    }
  }
  foreach lib $::env(FLAT_LIBS) {
    if {![string match *npb_port* [file tail $lib]]} {
      read_liberty $lib
    }
  }

  # Netlists
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes npb_top

  # Parasitics, the partitions' under their instances
  # FLAT_SPEF=none leaves the wires out, which only a trial run before extraction may do.
  if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) eq "none"} {
    puts "note: no parasitics read"
  } else {
    # Sign-off names its extraction by corner: SS for the slow one, FF for the fast one
    set spef_name [dict get {slow SS fast FF typical TT} $corner]
    foreach file [list $::env(FLAT_TOP)/parasitics/$spef_name.spef $::env(FLAT_PARTITION)/parasitics/$spef_name.spef] {
      if {![file exists $file]} {
        error "no parasitics $file"
      }
    }
    read_spef $::env(FLAT_TOP)/parasitics/$spef_name.spef
    foreach instance $partitions {
      read_spef -path $instance $::env(FLAT_PARTITION)/parasitics/$spef_name.spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
      error "no parasitic annotation report"
    }
    # A driver with no net (the tree builder's dummy clock loads, clkload*) has no wire to annotate;
    # any other unannotated driver means the names of a SPEF do not match the netlist
    set unannotated 0
    set loose 0
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        incr loose
      } else {
        incr unannotated
      }
    }
    puts "parasitics: $listed drivers unannotated, $loose of them driving no input pin"
    if {$unannotated + $loose != $listed} {
      error "the annotation report lists $listed drivers, of which [expr {$unannotated + $loose}] were read"
    }
    if {$unannotated > 0} {
      error "$unannotated drivers have no parasitics, so the names of a SPEF do not match the netlist"
    }
  }

  # Constraints of the top, as handed off
  unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc constraints/npb_top.$mode.sdc

  # Partition clocks in functional mode
  # The top's constraints see each partition as a timing view, so its clk_lnk is declared here as
  # the partition's own constraints declare it. The link pins keep the top's timing against
  # clk_core, two cycles with the clk_lnk phase as the enable. Into a clk_lnk register the top's
  # multicycle would count in clk_lnk periods, so it is counted in clk_core periods from the
  # launch instead, which gives the same 2222 ps.
  if {$mode eq "func"} {
    foreach instance $partitions {
      set gates {}
      foreach cell [get_cells $instance/*] {
        if {[string match ICG* [get_property $cell ref_name]] && [string match *div2* [get_full_name $cell]]} {
          lappend gates $cell
        }
      }
      if {[llength $gates] != 1} {
        error "expected one divide-by-2 clock gate in $instance, found [llength $gates]"
      }
      set clock clk_lnk[string index $instance end]
      create_generated_clock -name $clock -source [get_ports clk_core] -edges {1 2 5} \
        [get_pins -of_objects [lindex $gates 0] -filter "direction == output"]
      set_clock_uncertainty -setup 50 [get_clocks $clock]
      set_clock_uncertainty -hold 8 [get_clocks $clock]
      set inputs [get_ports -filter "direction == input" lc[string index $instance end]_*]
      set_multicycle_path 2 -setup -start -from $inputs -to [get_clocks $clock]
      set_multicycle_path 1 -hold -start -from $inputs -to [get_clocks $clock]
    }
  }
  set_propagated_clock [all_clocks]

  # Insertion delay and skew across both levels, at the slow corner in functional mode
  # Latency counts from the clock's edge at the clk_core port. Every clk_lnk of a partition is judged with the others.
  set clock_failures {}
  if {$mode eq "func" && $corner eq "slow"} {
    # sta gives a port no arrival property; the clock's edge at the port is time 0, so the
    # latencies below include the delay that the clk_core input's driving cell adds (about 6 ps)
    set source 0.0
    set latencies {}
    foreach pin [all_registers -clock_pins] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        regsub {\d+$} [get_name $clock] {} name
        if {$name eq "clk_ring"} {
          continue
        }
        dict lappend latencies $name [list [expr {[get_property $pin arrival_max_rise] - $source}] [get_full_name $pin]]
      }
    }
    puts "\n==== insertion delay, clk_core pin to sink"
    puts [format "%-10s %7s %9s %9s %9s" clock sinks "min ps" "max ps" "skew ps"]
    dict for {name entries} $latencies {
      set sorted [lsort -real -index 0 $entries]
      set earliest [lindex $sorted 0 0]
      set latest [lindex $sorted end 0]
      puts [format "%-10s %7d %9.1f %9.1f %9.1f  %s" $name [llength $sorted] $earliest $latest \
        [expr {$latest - $earliest}] [lindex $sorted end 1]]
      set limit [expr {$name eq "clk_core" ? 590.0 : 710.0}]
      if {$latest > $limit} {
        lappend clock_failures [format "%s insertion %.1f ps over %.1f ps" $name $latest $limit]
      }
      if {$latest - $earliest > 100.0} {
        lappend clock_failures [format "%s skew %.1f ps over 100 ps" $name [expr {$latest - $earliest}]]
      }
    }
    if {![dict exists $latencies clk_core]} {
      error "no clk_core sink found"
    }
  }

  # Slack
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  puts "\n==== worst setup path, $mode, $corner"
  report_checks -path_delay max -format full_clock_expanded -digits 1
  puts "\n==== worst hold path, $mode, $corner"
  report_checks -path_delay min -format full_clock_expanded -digits 1
  puts "\n==== unconstrained endpoints"
  check_setup -unconstrained_endpoints
} message]} {
  puts "FLAT FAIL $mode $corner: $message"
  exit 1
}

set line [format "%-6s %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach failure $clock_failures {
  puts "miss: $failure"
}
if {$setup_wns < 0 || $hold_wns < 0 || [llength $clock_failures]} {
  puts "FLAT FAIL $line"
  exit 1
}
puts "FLAT PASS $line"
