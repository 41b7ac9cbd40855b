# Scan chain order by clock leaf

# Follow a net forward through buffers to the scan input that it feeds, or ""
proc next_scan_input {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return ""
}

# Read each chain's flops in order, from scan_in[i] to the flop that drives scan_out[i]
proc read_chains {block count} {
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set scan_input [next_scan_input $net]] ne ""} {
      set inst [$scan_input getInst]
      if {$inst in $flops} {
        error "scan chain $chain loops at [$inst getName]"
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] < 3} {
      error "scan chain $chain has [llength $flops] flops"
    }
    lappend chains $flops
  }
  return $chains
}

# Order a group of flops by a nearest-neighbour walk from a point
proc walk_from {x y flops} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [$flop getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Reorder the inside of every chain so that flops on one clock leaf follow each other. The
# leaves go in bins of arrival, latest bin first, and by a nearest-neighbour walk inside a bin.
# A shift path inside a leaf then sees almost no skew, and one between bins is launched later
# than it is captured, so shift needs few hold buffers. The ends of each chain stay, so the
# scan ports keep their nets.
proc reorder_scan_chains {block count arrivals bin} {
  set moved 0
  set chain 0
  foreach flops [read_chains $block $count] {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set leaves {}
    foreach flop [lrange $flops 1 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set bins {}
    dict for {leaf members} $leaves {
      set total 0.0
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        set total [expr {$total + [dict get $arrivals [$flop getName]]}]
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count_members [llength $members]
      dict lappend bins [expr {int(floor($total / $count_members / $bin))}] \
        [list $leaf [expr {$sum_x / $count_members}] [expr {$sum_y / $count_members}]]
    }
    lassign [$first getLocation] x y
    set order [list $first]
    foreach key [lsort -integer -decreasing [dict keys $bins]] {
      set pending [dict get $bins $key]
      while {[llength $pending]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $pending {
          set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set walked [walk_from $x $y [dict get $leaves [lindex $pending $best 0]]]
        lappend order {*}$walked
        lassign [[lindex $walked end] getLocation] x y
        set pending [lreplace $pending $best $best]
      }
    }
    lappend order $last

    # Connect each scan input straight to the QN of the flop before it
    for {set index 1} {$index < [llength $order]} {incr index} {
      set flop [lindex $order $index]
      set driver [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne $driver} {
        $scan_input disconnect
        $scan_input connect $driver
        incr moved
      }
    }
    puts "scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves in [dict size $bins] bins"
    incr chain
  }

  # Remove buffers that fed only a scan input before the reorder
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "SIGNAL" || $output eq "NULL"} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "scan reorder: $moved scan inputs reconnected, $removed buffers left without loads removed"
}
