# Hand-off report at the slow corner: for the worst register path of each clock pair, where the
# launch and capture clock paths part and the pessimism credited back

# Clock path of a clock pin, from the clock source to the pin
# Each step goes back to the net's driver and then through the driver's input that carries a clock.
proc clock_path {pin} {
  set path [list $pin]
  for {set step 0} {$step < 400} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne ""} {
        lappend path $port
      }
      break
    }
    lappend path $driver
    set clocked {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        lappend clocked $input
      }
    }
    if {[llength $clocked] != 1} {
      break
    }
    set pin [lindex $clocked 0]
    lappend path $pin
  }
  return [lreverse $path]
}

set script_dir [file dirname [file normalize [info script]]]

if {[catch {
  source [file join $script_dir check_design.tcl]
  puts "[file tail $design], slow corner, setup, parasitics $parasitics"

  # Worst register path of each clock pair
  # Port paths have no launch or capture tree, and a scan input or a lockup latch captures only
  # in shift.
  set rows {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      set worst ""
      foreach path [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 5000 \
          -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $start] < 0 || [string first / $end] < 0 || [string match */SI $end]} {
          continue
        }
        if {![regexp {^D[HL]L} [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
          set worst $path
          break
        }
      }
      if {$worst eq ""} {
        continue
      }
      set start_pin [get_property $worst startpoint]
      set end_pin [get_property $worst endpoint]
      set slack [get_property $worst slack]

      # Clock paths and the pin where they part
      set start_clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_clock"] 0]
      set end_clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "is_clock"] 0]
      if {$start_clock_pin eq "" || $end_clock_pin eq ""} {
        error "no clock pin at [get_full_name $start_pin] or [get_full_name $end_pin]"
      }
      set launch_path [lmap pin [clock_path $start_clock_pin] {get_full_name $pin}]
      set capture_path [lmap pin [clock_path $end_clock_pin] {get_full_name $pin}]
      set common "-"
      foreach launch_pin $launch_path capture_pin $capture_path {
        if {$launch_pin ne $capture_pin} {
          break
        }
        set common $launch_pin
      }

      # Credit as the timer gives it
      # report_checks frees the paths found above, so nothing of them is read after it.
      utl::redirectStringBegin
      report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded -digits 1
      set text [utl::redirectStringEnd]
      # A path bounded by set_max_delay -ignore_clock_latency has no clock paths to compare.
      set credit "-"
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        if {![regexp -line {max_delay} $text]} {
          error "no clock reconvergence pessimism line for [get_full_name $start_pin] -> [get_full_name $end_pin]"
        }
        set common "(max delay)"
      }
      lappend rows [list [get_name $launch] [get_name $capture] $slack $credit $common \
        [llength $launch_path] [llength $capture_path] [get_full_name $start_pin] [get_full_name $end_pin]]
    }
  }
  if {![llength $rows]} {
    error "no register path between clocks"
  }
} message]} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

# Table
puts [format "\n%-9s %-9s %10s %9s  %-44s %s" launch capture "slack ps" "CRPR ps" "common pin" "worst path"]
foreach row $rows {
  lassign $row launch capture slack credit common launch_depth capture_depth start end
  puts [format "%-9s %-9s %10.1f %9s  %-44s %s -> %s" $launch $capture $slack \
    [expr {$credit eq "-" ? "-" : [format %.1f $credit]}] $common $start $end]
}
puts "\nHANDOFF DONE: [llength $rows] clock pairs"
