# Scan chain description, traced back from each scan_out port through the database

# Each chain is listed from scan_in to scan_out. A cell's "output" column says whether its output
# (QN of a flop, Q of a lockup latch) carries the bit shifted in at scan_in or its complement
# once the bit has reached that cell. SDFH flops invert from SI to QN, latches and buffers don't.
# A lockup latch takes no shift cycle. A hardened block's chain is named by its instance and
# chain; its cells are in the block's own description, and its inversion is read from there.
proc scan_trace {block file} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }

  set out [open $file w]
  puts $out "# chain N: scan_in, scan_out, shift length in cycles, inversion from scan_in to scan_out"
  puts $out "# then one line a cell from scan_in: shift position (- for a latch), instance, cell, output polarity"
  foreach chain [lsort -integer $chains] {
    set cells {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set inverted 0
    set length 0
    set start ""
    set problem ""
    while {$problem eq "" && $start eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set start [$bterm getName]
        }
      }
      if {$start ne ""} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set problem "net [$net getName] has no driver"
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$driver getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "QN"} {
        set cells [linsert $cells 0 [list [$inst getName] $cell $inverted 1]]
        set inverted [expr {!$inverted}]
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $cell] && $pin eq "Q"} {
        set cells [linsert $cells 0 [list [$inst getName] $cell $inverted 0]]
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[regexp {^INV} $cell]} {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
        lassign [scan_block_chain [$master getName] $inner] inner_length inner_inverted
        if {$inner_length eq ""} {
          set problem "no description of [$master getName] chain $inner"
          break
        }
        set cells [linsert $cells 0 [list "[$inst getName] chain $inner" $cell $inverted $inner_length]]
        incr length $inner_length
        set inverted [expr {$inverted ^ $inner_inverted}]
        set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      } elseif {[regexp {^TIE(HI|LO)} $cell]} {
        set problem "tied to $cell"
      } else {
        set problem "driven by [$inst getName] ($cell/$pin)"
      }
      if {$net eq "NULL"} {
        set problem "[$inst getName] has an unconnected scan input"
      }
    }
    if {$problem ne ""} {
      puts $out "chain $chain: broken, $problem"
      utl::warn FLW 956 "Scan chain $chain is broken: $problem"
      continue
    }

    # Polarities are counted from scan_out back, so they are turned round here
    puts $out "chain $chain: $start, scan_out\[$chain\], $length, [expr {$inverted ? "inverted" : "true"}]"
    set position 0
    foreach entry $cells {
      lassign $entry name cell after cycles
      set polarity [expr {$inverted ^ $after ? "inverted" : "true"}]
      puts $out [format "%6s %s %s %s" [expr {$cycles ? $position : "-"}] $name $cell $polarity]
      incr position $cycles
    }
  }
  close $out
  utl::info FLW 955 "Scan chains of [llength $chains] ports written to [file tail $file]"
}

# Length and inversion of a hardened block's chain, from its own description
proc scan_block_chain {master chain} {
  set file $::env(PARTITION_DIR)/../scan_chains.txt
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line "^chain $chain: \[^,\]*, \[^,\]*, (\\d+), (true|inverted)$" $text -> length polarity]} {
    return [list $length [expr {$polarity eq "inverted"}]]
  }
  return {}
}
