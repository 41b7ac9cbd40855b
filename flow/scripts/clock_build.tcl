# Clock tree procedures of the clock stage: gates at their registers, gate sizing, balancing
# by delay buffers, and the SRAM clocks

# ---------------------------------------------------------------- clock gates at their registers

# Bounding box of sinks given as {iterm x y}, as {x_min y_min x_max y_max} in dbu
proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Split sinks into count clusters by halving across the longer side of their box, each half
# sized in proportion to its share of the clusters. A cluster wider than the diameter (half
# perimeter of its box, in dbu) is halved again.
proc split_sinks {sinks count diameter} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {$count <= 1} {
    if {[llength $sinks] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $diameter} {
      return [list $sinks]
    }
    set count 2
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr {$count / 2}]
  set size [expr {int(round([llength $sinks] * double($first) / $count))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$size - 1}]] $first $diameter] \
    [split_sinks [lrange $sorted $size end] [expr {$count - $first}] $diameter]]
}

# Place an instance with its centre at x y, in dbu
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# True if a clock gate drives an SRAM clock pin
proc drives_sram {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Give every clock gate one copy for each leaf cluster of its registers: clusters of at most
# size registers within diameter um, each copy on the same clock, enable and test enable, and
# placed at the centre of its cluster. The first cluster keeps the original gate. Writes one
# line a gate to report and returns the gates, originals and copies.
proc clone_clock_gates {block size diameter report} {
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  set lines {}
  set cloned 0
  set copies 0
  set originals {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![drives_sram $inst]} {
      dict set originals [$inst getName] $inst
    }
  }
  foreach name [lsort [dict keys $originals]] {
    set gate [dict get $originals $name]
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      error "clock gate [$gate getName] drives no register"
    }
    set clusters [split_sinks $sinks [expr {int(ceil([llength $sinks] / double($size)))}] \
      [expr {int($diameter * $dbu)}]]
    set fanouts {}
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c$index"]
        set net [odb::dbNet_create $block "[$output getName]_c$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
      }
      lassign [sink_box $cluster] x0 y0 x1 y1
      place_centred $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      lappend gates $inst
      lappend fanouts [llength $cluster]
      incr index
    }
    if {[llength $clusters] > 1} {
      incr cloned
      incr copies [expr {[llength $clusters] - 1}]
    }
    lappend lines [format "%-52s %5d %5d  %s" [$gate getName] [llength $sinks] [llength $clusters] [join $fanouts " "]]
  }
  set file [open $report w]
  puts $file "# Clock gates at their registers: one copy a leaf cluster of $size registers within $diameter um"
  puts $file [format "%-52s %5s %5s  %s" "# gate" "regs" "gates" "registers on each copy"]
  puts $file [join $lines \n]
  puts $file "# $cloned of [llength $lines] gates cloned, $copies copies added, [llength $gates] gates in all"
  close $file
  puts "clock gates: $cloned of [llength $lines] gates cloned, $copies copies added, [llength $gates] gates in all"
  return $gates
}

# Connect each of sinks (iterms) that has no net to the nearest net driven by a clock buffer
# that has a sink of the same master name pattern (a gate or a register)
proc reconnect_dropped_sinks {block sinks} {
  set dropped {}
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      lappend dropped $iterm
    }
  }
  foreach iterm $dropped {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "ICG*" : "SDFH*"}]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set matches 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match $kind [[[$load getInst] getMaster] getName]]} {
          set matches 1
          break
        }
      }
      if {!$matches} {
        continue
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no clock leaf net for the dropped sink [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "tree builder dropped %s/%s: connected to %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "tree builder dropped [llength $dropped] of [llength $sinks] sinks"
}

# ---------------------------------------------------------------- arrivals

# Clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

# Slow-corner arrival of every register clock pin, keyed by the instance name, in ps
proc register_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

# Input pin of a clock cell: CLK of a gate, A of a buffer
proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Output pin of a clock cell
proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Clock cells (buffers and gates) and registers that a clock cell drives
proc clock_loads {inst} {
  set cells {}
  set registers {}
  set net [[$inst findITerm [clock_output $inst]] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$load getName]
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      lappend cells $load
    }
  }
  return [list $cells $registers]
}

# Earliest and latest register arrival below a clock cell, in ps, cached in ::clock_span
proc clock_span {inst arrivals} {
  set name [$inst getName]
  if {[dict exists $::clock_span $name]} {
    return [dict get $::clock_span $name]
  }
  lassign [clock_loads $inst] cells registers
  set low 1e9
  set high -1e9
  foreach register $registers {
    set arrival [dict get $arrivals $register]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  foreach cell $cells {
    lassign [clock_span $cell $arrivals] cell_low cell_high
    set low [expr {min($low, $cell_low)}]
    set high [expr {max($high, $cell_high)}]
  }
  dict set ::clock_span $name [list $low $high]
  return [list $low $high]
}

# Count of registers below a clock cell, cached in ::clock_count
proc registers_below {inst} {
  set name [$inst getName]
  if {[dict exists $::clock_count $name]} {
    return [dict get $::clock_count $name]
  }
  lassign [clock_loads $inst] cells registers
  set count [llength $registers]
  foreach cell $cells {
    incr count [registers_below $cell]
  }
  dict set ::clock_count $name $count
  return $count
}

# ---------------------------------------------------------------- gate sizing

# Give each gate the smallest master of masters (weakest first) whose output slew at the slow
# corner is at most slew_ps. Returns the count of gates on each master.
proc size_clock_gates {gates masters slew_ps} {
  set db [ord::get_db]
  set counts {}
  foreach gate $gates {
    set name [$gate getName]
    set chosen ""
    foreach master $masters {
      $gate swapMaster [$db findMaster $master]
      set slew [get_property [get_pins $name/GCLK] slew_max]
      if {$slew <= $slew_ps} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "%s: %.1f ps of slew on the strongest gate" $name $slew]
      set chosen [lindex $masters end]
    }
    dict incr counts $chosen
  }
  return $counts
}

# ---------------------------------------------------------------- balancing

# Delay each subtree whose earliest register arrives more than window ps before the latest
# register of the clock, by delay buffers ahead of the subtree's top cell, as long as the
# subtree's own latest register stays no later than the clock's latest. Top-down from root,
# each buffer measured as it goes in, so that a shared delay sits as high as it can.
proc balance_clock_tree {root window buffer_cell dbu} {
  set ::clock_span {}
  set arrivals [register_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $window}]
  set ::balance_buffers 0
  set ::balance_step 25.0
  set pending [list [list $root 0.0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] inst offset
    set pending [lrange $pending 1 end]
    lassign [clock_span $inst $arrivals] low high
    if {$low > 1e8} {
      continue
    }
    set low [expr {$low + $offset}]
    set high [expr {$high + $offset}]
    set name [$inst getName]
    set pin $name/[clock_input $inst]
    set added 0
    while {$inst ne $root && $floor - $low > $::balance_step / 2 && $latest - $high >= $::balance_step} {
      set before [slow_arrival $pin]
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
        -location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] \
        -buffer_name [string map {. _ \\ "" [ _ ] _} $name]_delay
      set step [expr {[slow_arrival $pin] - $before}]
      if {$step < 1.0} {
        error "a delay buffer ahead of $name added [format %.1f $step] ps"
      }
      set ::balance_step $step
      set low [expr {$low + $step}]
      set high [expr {$high + $step}]
      set offset [expr {$offset + $step}]
      incr added
      incr ::balance_buffers
    }
    if {$added} {
      puts [format "%s: %d delay buffers, %.1f ps, registers now %.1f to %.1f ps" $name $added \
        [expr {$added * $::balance_step}] $low $high]
    }
    foreach cell [lindex [clock_loads $inst] 0] {
      lappend pending [list $cell $offset]
    }
  }
  puts [format "balance: latest register %.1f ps, floor %.1f ps, %d delay buffers" $latest $floor $::balance_buffers]
}

# ---------------------------------------------------------------- SRAM clocks

# Registers that launch into or capture from an SRAM, as instance names
proc sram_registers {inst_name} {
  set cell [get_cells $inst_name]
  set pins [concat \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat]]
  set registers {}
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && $db_pin ne ""} {
      set inst [$db_pin getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return [dict keys $registers]
}

# Worst slack in ps of paths from or to a pin list at a corner, or "-" without a path
proc worst_path_slack {direction pins delay scene} {
  set ends [find_timing_paths -$direction $pins -path_delay $delay -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    return "-"
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

# One line a SRAM and corner: clock arrival against the mean of its registers, read-path setup
# slack (from the clock pin), write-side setup slack and input hold slack (to the input pins),
# read-path hold slack, and the setup slack of the read and write gates' enables
proc report_sram_clocks {title srams file_name} {
  set file [open $file_name a]
  puts $file "# $title"
  puts $file [format "%-44s %-6s %8s %8s %8s %8s %8s %8s %8s %8s %8s" "# sram" corner clock_ps regs_ps offset_ps \
    read_ps write_ps in_hold read_hold read_ena write_ena]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set by_name {}
  dict for {pin corners} $latencies {
    dict set by_name [[[sta::sta_to_db_pin $pin] getInst] getName] $corners
  }
  foreach name $srams {
    set registers [sram_registers $name]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    foreach scene {slow fast} {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/rclk] vertices] 0] rise]
      set clock [expr {[dict get $arrival core_clk $scene] * 1e12}]
      set values [lmap register $registers {expr {[dict get $by_name $register $scene] * 1e12}}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set enables {}
      foreach pin {rclk wclk} {
        set gate [[[[sta::sta_to_db_pin [get_pins $name/$pin]] getNet] getFirstOutput] getInst]
        lappend enables [worst_path_slack to [get_pins [$gate getName]/ENA] max $scene]
      }
      puts $file [format "%-44s %-6s %8.1f %8.1f %8.1f %8s %8s %8s %8s %8s %8s" $name $scene $clock $mean \
        [expr {$mean - $clock}] [worst_path_slack from [get_pins $name/rclk] max $scene] \
        [worst_path_slack to $inputs max $scene] [worst_path_slack to $inputs min $scene] \
        [worst_path_slack from [get_pins $name/rclk] min $scene] {*}$enables]
    }
  }
  close $file
}

# Nets of the free clock: the root's net and every net that a clock buffer above the gates drives
proc free_clock_nets {root} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [[$inst findITerm Y] getNet]

    # Skip the tree builder's dummy loads, which drive nothing
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach cell [lindex [clock_loads $inst] 0] {
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend frontier $cell
      }
    }
  }
  return $nets
}

# Join the tap of SRAM name to a candidate net {net arrival point distance}, at the net's pin
# nearest to the SRAM, size a gate tap, and return the arrival at the SRAM's pins and the delay from
# the tap's input to them, in ps
proc hook_tap {tap input candidate clock_name pin_gates gate_masters gate_slew name} {
  lassign $candidate net arrival point distance
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  place_centred $tap {*}$point
  estimate_parasitics -placement
  set sized $pin_gates
  if {$clock_name ne "core_clk"} {
    lappend sized $tap
  }
  size_clock_gates $sized $gate_masters $gate_slew
  estimate_parasitics -placement
  set clock [slow_arrival $name/rclk]
  set delay [expr {$clock - [slow_arrival [$tap getName]/[clock_input $tap]]}]
  if {$delay < 20.0} {
    error [format "the clock of %s reads %.1f ps after its tap, too little to be timed" $name $delay]
  }
  return [list $clock $delay]
}

# Hang each SRAM's read and write clock gates, placed beside its clock pins, on a tap cell on a
# net of the free clock: a clock buffer for an SRAM on the free clock, a copy of its gate for one
# on a gated clock. The tap sits at the net's pin nearest to the SRAM, within reach um, so that
# the tree sees one small input. Nets above more than max_share of the registers are left out,
# but for the root's own net, which is taken at any distance. The net is the latest one that
# still brings the SRAM's pins to the mean of its registers less its offset (offsets:
# instance:ps, first match), the pin gates' delay included; delay buffers ahead of the tap make
# up the rest. srams is a list of {instance clock_net_name {read_gate write_gate}}.
proc hang_srams {block root srams offsets reach max_share tap_master gate_masters gate_slew delay_cell report} {
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [register_arrivals]
  set ::clock_count {}
  set total [registers_below $root]
  set root_net [[$root findITerm Y] getNet]
  set candidates {}
  foreach net [free_clock_nets $root] {
    # A tap on a net that a large share of the registers hangs from would slow all of them
    # against the rest; the root's own net slows every register alike
    set output [$net getFirstOutput]
    if {$net ne $root_net && [registers_below [$output getInst]] > $max_share * $total} {
      continue
    }
    set output [$net getFirstOutput]
    set arrival [slow_arrival [[$output getInst] getName]/[[$output getMTerm] getName]]
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    lappend candidates [list $net $arrival $points]
  }
  set lines {}
  foreach entry $srams {
    lassign $entry inst clock_name pin_gates
    set name [$inst getName]
    set registers [sram_registers $name]
    if {![llength $registers]} {
      error "no register launches into or captures from $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {dict get $arrivals $register}]] / [llength $registers]}]
    set offset ""
    foreach entry $offsets {
      lassign [split $entry :] pattern value
      if {[string match $pattern $name]} {
        set offset $value
        break
      }
    }
    if {$offset eq ""} {
      error "no SRAM clock offset matches $name"
    }
    set target [expr {$mean - $offset}]

    # The SRAM's read and write gates beside their clock pins
    set driver_name [string map {. _} $name]_clock
    set side -1
    foreach gate $pin_gates pin {rclk wclk} {
      set pin_box [[$inst findITerm $pin] getBBox]
      set master [$gate getMaster]
      set side [expr {[$inst getOrient] eq "MY" ? 0 : -[$master getWidth]}]
      $gate setLocation [expr {[$pin_box xCenter] + $side}] [expr {[$pin_box yCenter] - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
    }
    set pin_box [[$inst findITerm rclk] getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]

    # The tap: a buffer, or a copy of the SRAM's clock gate
    if {$clock_name eq "core_clk"} {
      set tap [odb::dbInst_create $block $tap_master ${driver_name}_tap]
      set in_pin A
      set out_pin Y
    } else {
      set gate [[[$block findNet $clock_name] getFirstOutput] getInst]
      set tap [odb::dbInst_create $block [$gate getMaster] ${driver_name}_gate]
      foreach pin {ENA SE} {
        [$tap findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set in_pin CLK
      set out_pin GCLK
    }
    set tapped [odb::dbNet_create $block ${driver_name}_tapped]
    $tapped setSigType CLOCK
    [$tap findITerm $out_pin] connect $tapped
    foreach gate $pin_gates {
      [$gate findITerm CLK] connect $tapped
    }
    set input [$tap findITerm $in_pin]

    # Nets within reach, each with its nearest pin and its distance
    set near {}
    foreach candidate $candidates {
      lassign $candidate cand_net arrival points
      set best ""
      set distance 0
      foreach point $points {
        set d [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}]
        if {$best eq "" || $d < $distance} {
          set best $point
          set distance $d
        }
      }
      if {$best ne "" && ($distance <= $reach * $dbu || $cand_net eq $root_net)} {
        lappend near [list $cand_net $arrival $best $distance]
      }
    }
    if {![llength $near]} {
      error "no net of the free clock within $reach um of $name"
    }

    # Hook the tap to the latest net to measure the delay from the tap to the pins, predict the
    # other nets with 0.25 ps for each um of tap wire more, and try them in order of prediction
    # from the latest that reaches the target, until one is measured within 10 ps of it
    set near [lsort -real -decreasing -index 1 $near]
    lassign [hook_tap $tap $input [lindex $near 0] $clock_name $pin_gates $gate_masters $gate_slew $name] clock delay
    set base_distance [lindex $near 0 3]
    set predicted {}
    foreach candidate $near {
      lassign $candidate cand_net arrival point distance
      lappend predicted [list $candidate [expr {$arrival + $delay + 0.25 * ($distance - $base_distance) / $dbu}]]
    }
    set predicted [lsort -real -decreasing -index 1 $predicted]
    set chosen [lindex $near 0]
    set tries 0
    foreach entry $predicted {
      lassign $entry candidate estimate
      if {$estimate > $target + 5.0 && $entry ne [lindex $predicted end]} {
        continue
      }
      lassign [hook_tap $tap $input $candidate $clock_name $pin_gates $gate_masters $gate_slew $name] clock delay
      set chosen $candidate
      if {$clock <= $target + 10.0 || [incr tries] >= 3} {
        break
      }
    }
    set added 0
    set step 25.0
    while {$target - [slow_arrival $name/rclk] > $step / 2} {
      set before [slow_arrival $name/rclk]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$tap getName]/$in_pin] \
        -location [lmap value [lindex $chosen 2] {expr {$value / double($dbu)}}] \
        -buffer_name ${driver_name}_delay
      set step [expr {[slow_arrival $name/rclk] - $before}]
      if {$step < 1.0} {
        error "a delay buffer ahead of the clock of $name added [format %.1f $step] ps"
      }
      incr added
    }
    set clock [slow_arrival $name/rclk]
    set gate_names [lmap gate $pin_gates {string map {_ASAP7_75t_L ""} [[$gate getMaster] getName]}]
    lappend lines [format "%-44s %-24s %-16s %8.1f %8.1f %8.1f %8.1f %6.1f %3d  %s" $name [[$tap getMaster] getName] \
      [join $gate_names /] $mean $target $clock $delay [expr {[lindex $chosen 3] / double($dbu)}] $added \
      [[lindex $chosen 0] getName]]
  }
  set file [open $report w]
  puts $file "# SRAM clocks at the slow corner: target is the mean of the SRAM's registers less its offset ($offsets)"
  puts $file [format "%-44s %-24s %-16s %8s %8s %8s %8s %6s %3s  %s" "# sram" tap read/write regs_ps target_ps clock_ps \
    tap_to_pin reach dly net]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
