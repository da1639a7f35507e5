# Insertion delay and skew by clock domain, and skew between crossing registers

# Latencies are the registers' clock pins at each corner, the mean of early and late, in ps from
# the clk_core pin. A crossing pair is the launch and capture register of a path between two
# clocks; the report gives the widest difference of each clock pair at each corner.
proc clock_report {file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set out [open $file w]
  puts $out [format "%-12s %-8s %7s %8s %8s %8s %8s" clock corner sinks "min" mean "max" skew]
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner times} $by_corner {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-12s %-8s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }

  # Crossing pairs
  set clocks [dict keys $latencies]
  set sink {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict set sink $clock [get_full_name [get_cells -of_objects $pin]] $corners
    }
  }
  puts $out ""
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 20]
      set widest {}
      set pairs 0
      foreach path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        if {[string first / $from] < 0 || [string first / $to] < 0} {
          continue
        }
        set from [file dirname $from]
        set to [file dirname $to]
        if {![dict exists $sink $launch $from] || ![dict exists $sink $capture $to]} {
          continue
        }
        incr pairs
        dict for {corner time} [dict get $sink $launch $from] {
          set skew [expr {abs($time - [dict get $sink $capture $to $corner]) * 1e12}]
          if {![dict exists $widest $corner] || $skew > [lindex [dict get $widest $corner] 0]} {
            dict set widest $corner [list $skew $from $to]
          }
        }
      }
      dict for {corner entry} $widest {
        lassign $entry skew from to
        puts $out [format "crossing %s -> %s %s: %d pairs, widest %.1f ps (%s -> %s)" $launch $capture $corner $pairs $skew $from $to]
      }
    }
  }
  close $out
  puts [exec cat $file]
}
