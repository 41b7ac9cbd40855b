# Buffer chains that repair built
#
# report_buffer_chains STAGE DEPTH FILE lists every net whose driver is a logic cell or a port
# and whose loads are reached over DEPTH or more buffers in series: its loads in total, the
# longest series of buffers, and the slow-corner delay from the driver's output to the end of
# that series.

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && ![string match *clk* [$inst getName]]}]
}

proc slow_arrival_at {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL"} {
    return 0.0
  }
  return [expr {[$path arrival] * 1e12}]
}

# Walk the buffers below a net, depth first, returning loads, depth and the deepest buffer
proc buffer_tree {net} {
  set loads 0
  set depth 0
  set deepest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [buffer_tree $output] below below_depth below_deepest
      incr loads $below
      if {$below_depth + 1 > $depth} {
        set depth [expr {$below_depth + 1}]
        set deepest [expr {$below_deepest eq "" ? [$inst getName] : $below_deepest}]
      }
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  return [list $loads $depth $deepest]
}

proc report_buffer_chains {stage min_depth file} {
  set out [open $file a]
  puts $out "# $stage: nets reached over $min_depth or more buffers in series"
  puts $out [format "%-6s %-6s %-9s %s" loads depth delay_ps net]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      continue
    }
    lassign [buffer_tree $net] loads depth deepest
    if {$depth < $min_depth} {
      continue
    }
    set delay 0.0
    if {$driver ne "NULL"} {
      set start [slow_arrival_at [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set delay [expr {[slow_arrival_at $deepest/Y] - $start}]
    }
    puts $out [format "%-6d %-6d %-9.1f %s" $loads $depth $delay [$net getName]]
    incr count
  }
  puts $out "# $count nets"
  close $out
  puts "$stage: $count nets reached over $min_depth or more buffers in series"
}
