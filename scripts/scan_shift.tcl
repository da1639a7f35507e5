# Chain description to the shift testbench's include: tclsh scripts/scan_shift.tcl CHAINS OUT [PARTITION_CHAINS]

proc fail {message} {
  puts stderr "SCAN FAIL: $message"
  exit 1
}

# Description format
# A chain is "chain N: scan_in[N], scan_out[N], LENGTH, true|inverted", followed by its cells from
# scan_in: "POSITION INSTANCE CELL POLARITY" (position - for a lockup latch), or at the top
# "POSITION INSTANCE chain M CELL POLARITY" for a partition's chain M. POLARITY tells whether the
# cell's output carries the bit shifted in at scan_in or its complement.
proc read_chains {file} {
  if {![file readable $file]} {
    fail "no chain description $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set chains {}
  set chain ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^chain (\d+): broken, (.*)$} $line -> chain problem]} {
      fail "$file: chain $chain is broken ($problem)"
    }
    if {[regexp {^chain (\d+): scan_in\[(\d+)\], scan_out\[(\d+)\], (\d+), (true|inverted)$} $line -> chain port out_port length polarity]} {
      if {$port != $out_port} {
        fail "$file:$number: chain $chain runs from scan_in\[$port\] to scan_out\[$out_port\]"
      }
      dict set chains $chain [dict create port $port length $length inverted [expr {$polarity eq "inverted"}] cells {}]
      continue
    }
    if {$chain eq ""} {
      fail "$file:$number: a cell before any chain line"
    }
    if {[regexp {^(\d+) (\S+) chain (\d+) (\S+) (true|inverted)$} $line -> position instance inner cell polarity]} {
      dict with chains $chain {
        lappend cells [list block $position $instance $inner $cell [expr {$polarity eq "inverted"}]]
      }
    } elseif {[regexp {^(\d+|-) (\S+) (\S+) (true|inverted)$} $line -> position instance cell polarity]} {
      dict with chains $chain {
        lappend cells [list cell $position $instance {} $cell [expr {$polarity eq "inverted"}]]
      }
    } else {
      fail "$file:$number: unparsed line: $line"
    }
  }
  if {![dict size $chains]} {
    fail "$file describes no chain"
  }
  return $chains
}

# Flops and latches of one chain as {position instance pin polarity}, blocks expanded
proc chain_cells {file chain description partition} {
  set flops {}
  set next 0
  foreach entry [dict get $description cells] {
    lassign $entry kind position instance inner cell polarity
    if {$kind eq "block"} {
      if {![dict exists $partition $inner]} {
        fail "$file: chain $chain passes $instance chain $inner, which the partition's description lacks"
      }
      set block [dict get $partition $inner]
      if {$position != $next} {
        fail "$file: chain $chain has $instance at position $position, expected $next"
      }
      set entry_polarity [expr {$polarity ^ [dict get $block inverted]}]
      foreach inner_cell [chain_cells $file "$instance/$inner" $block {}] {
        lassign $inner_cell inner_position inner_instance pin inner_polarity
        lappend flops [list [expr {$next + $inner_position}] "$instance $inner_instance" $pin \
          [expr {$entry_polarity ^ $inner_polarity}]]
      }
      incr next [dict get $block length]
      continue
    }
    if {$position eq "-"} {
      if {![string match DLL* $cell]} {
        fail "$file: chain $chain lists $instance ($cell) without a shift position"
      }
      continue
    }
    if {![string match SDF* $cell]} {
      fail "$file: chain $chain lists $instance as a scan flop, but it is $cell"
    }
    if {$position != $next} {
      fail "$file: chain $chain has $instance at position $position, expected $next"
    }
    lappend flops [list $position $instance QN $polarity]
    incr next
  }
  if {$next != [dict get $description length]} {
    fail "$file: chain $chain lists $next shift positions, its header [dict get $description length]"
  }
  return $flops
}

# Netlist name: the database's escapes are dropped, and the name is written as an escaped
# identifier, which also holds the dots and dollars of flattened names.
proc verilog_name {path} {
  set parts {}
  foreach part $path {
    lappend parts "\\[string map {\\ {}} $part] "
  }
  return [join $parts .]
}

lassign $argv chains_file out_file partition_file
if {$chains_file eq "" || $out_file eq ""} {
  fail "usage: tclsh scripts/scan_shift.tcl CHAINS.txt OUT.svh \[PARTITION_CHAINS.txt\]"
}
set chains [read_chains $chains_file]
set partition {}
if {$partition_file ne ""} {
  set partition [read_chains $partition_file]
}

set describe {}
set probes {}
set index 0
foreach chain [lsort -integer [dict keys $chains]] {
  set description [dict get $chains $chain]
  lappend describe "    add_chain([dict get $description port], [dict get $description length], [dict get $description inverted]);"
  foreach flop [chain_cells $chains_file $chain $description $partition] {
    lassign $flop position instance pin polarity
    lappend describe "    cell_polarity\[$index\]\[$position\] = $polarity;"
    set label [string map {\\ {} \" {}} [join $instance /]]
    lappend probes "    probe($index, $position, $polarity, dut.[verilog_name $instance].$pin, \"$label\");"
  }
  incr index
}

set handle [open $out_file w]
puts $handle "// Chains of [file tail $chains_file]"
puts $handle "task automatic describe_chains();"
puts $handle [join $describe \n]
puts $handle "endtask\n"
puts $handle "task automatic probe_cells();"
puts $handle [join $probes \n]
puts $handle "endtask"
close $handle
puts "[dict size $chains] chains, [llength $probes] cells"
