# Placement

set step $::env(PLACE_STEP)
if {$step eq "global"} {
  set stage_input 2_3_scan_swap.odb
} elseif {$step eq "detail"} {
  set stage_input 3_2_scan_stitch.odb
} else {
  error "PLACE_STEP is global or detail, not $step"
}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split loads, each a list of pin and center, into spatial groups of at most the limit by
# halving the set along its longer side
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

# Split loads into groups of at most the span across, cutting at the widest gap along the
# longer side
proc split_gaps {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($spread_x, $spread_y) <= $span} {
    return [list $loads]
  }
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$gap > $widest} {
      set cut $index
      set widest $gap
    }
  }
  return [concat [split_gaps [lrange $sorted 0 $cut-1] $span] [split_gaps [lrange $sorted $cut end] $span]]
}

if {$step eq "global"} {
  # Take out the buffer chains that ABC strings on wide nets, so that repair can build trees
  # from the placement instead
  remove_buffers

  # Place the cells, with timing weights on the worst nets
  global_placement -density $::env(PLACE_DENSITY) -timing_driven -skip_io

  # Give every group of a wide control register's loads but the first its own clone. Leave
  # one load of each copy to the next flop's SI, which scan stitching adds later
  set limit [expr {$::env(REGISTER_FANOUT) - 1}]
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set watched 0
    foreach word $::env(REGISTER_FANOUT_NAMES) {
      if {[string first $word $name] >= 0} {
        set watched 1
      }
    }
    set output [[$inst findITerm QN] getNet]
    if {!$watched || $output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set groups [split_loads $loads $limit]
    if {[llength $groups] == 1} {
      continue
    }
    puts "cloning $name: [llength $loads] loads in [llength $groups] groups"
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "${name}_clone$index"]
      foreach pin {D CLK SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      [$clone findITerm QN] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "added $clones register clones"

  # Give every far group of a logic gate's loads its own copy of the gate, at the group. A gate
  # anywhere inside its loads' box costs global placement the same wirelength, so a gate whose
  # loads sit in two places can land with the smaller one. Run full6's first_beat gate in octave 1
  # sat at the line stores, 70 um from the lane 1 filter it feeds, and its worst setup path
  # crossed the die three times.
  set reach [expr {round($::env(GATE_CLONE_REACH_UM) * $dbu)}]
  set span [expr {round($::env(GATE_CLONE_SPAN_UM) * $dbu)}]
  set gate_clones {}
  set cloned_gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG|TIE)} $master_name]} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1} {
      continue
    }
    set output_pin [[[lindex $outputs 0] getMTerm] getName]
    set output [[lindex $outputs 0] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    set clock 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK rclk wclk}} {
        set clock 1
      }
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$clock || [llength $loads] < $::env(GATE_CLONE_LOADS)} {
      continue
    }

    # Find the groups of at least GATE_CLONE_LOADS loads beyond the reach
    lassign [$inst getLocation] x0 y0
    set far {}
    set near 0
    foreach group [split_gaps $loads $span] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {[llength $group] >= $::env(GATE_CLONE_LOADS) && abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend far [list $group $x $y]
      } else {
        incr near [llength $group]
      }
    }
    if {![llength $far]} {
      continue
    }

    # Move the gate to its first far group if no load is left near it
    set name [$inst getName]
    set copies [list [list $inst $output]]
    if {!$near} {
      lassign [lindex $far 0] group x y
      $inst setLocation $x $y
      set far [lrange $far 1 end]
    }
    set index 0
    foreach entry $far {
      lassign $entry group x y
      incr index
      set clone [odb::dbInst_create $block $master "${name}_clone$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      [$clone findITerm $output_pin] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend copies [list $clone $net]
    }
    dict set gate_clones $name $copies
    incr cloned_gates
  }

  # Feed each copy from the nearest copy of each of its drivers
  dict for {name copies} $gate_clones {
    foreach copy [lrange $copies 1 end] {
      set clone [lindex $copy 0]
      lassign [$clone getLocation] x0 y0
      foreach iterm [$clone getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $gate_clones [[$driver getInst] getName]]} {
          continue
        }
        set best ""
        set best_distance -1
        foreach source [dict get $gate_clones [[$driver getInst] getName]] {
          lassign [[lindex $source 0] getLocation] x y
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [lindex $source 1]
            set best_distance $distance
          }
        }
        if {$best ne [$iterm getNet]} {
          $iterm disconnect
          $iterm connect $best
        }
      }
    }
  }
  puts "added [expr {[llength [concat {*}[dict values $gate_clones]]] - $cloned_gates}] gate copies for $cloned_gates gates"
  global_connect
  write_db $::env(BUILD_DIR)/3_1_global_place.odb
} else {
  # Buffer every data and control input at its pin, so that no port drives logic directly.
  # scan_en is left to the fanout tree below, which starts with buffers. The buffers are not
  # marked dont-touch, because hold repair must be free to add delay ahead of them, and
  # global_connect skips dont-touch cells.
  set port_buffer [lindex $::env(PORT_BUFFER) 0]
  set buffered 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in {core_clk scan_en}} {
      continue
    }
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu) - 1.0}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $port_buffer \
      -location [list $x $y] -buffer_name [string trimright [regsub -all {[][]} $name _] _]_input_buffer
    incr buffered
  }
  puts "buffered $buffered input ports"
  global_connect

  # Drive every net of more than FANOUT_TREE_LOADS loads through a tree of buffers, one for each
  # spatial group of loads, level by level until the driver's own fanout is within the limit.
  # Left to repair_design, such a net is strung into one long chain of buffers along its route
  # (up to 15 in series and 490 ps in run full2).
  set tree_limit $::env(FANOUT_TREE_LOADS)
  set tree_master [[ord::get_db] findMaster $::env(FANOUT_BUFFER)]
  set trees 0
  set tree_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" ? ![llength [$net getBTerms]] : [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # Leave clocks, gated ones included, to the tree builder
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK rclk wclk}} {
        set clock 1
        break
      }
    }
    if {$clock || [$net getName] eq "core_clk"} {
      continue
    }
    set level 0
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [[$iterm getInst] getBBox]
          lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $loads] + [llength [$net getBTerms]] <= $tree_limit} {
        break
      }
      incr level
      set index 0
      foreach group [split_loads $loads $tree_limit] {
        incr index
        set name "[string map {. _ [ _ ] _ \\ {}} [$net getName]]_tree${level}_$index"
        set buffer [odb::dbInst_create $block $tree_master ${name}_buffer]
        set branch [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $group]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        incr tree_buffers
      }
    }
    if {$level} {
      incr trees
    }
  }
  puts "built fanout trees on $trees nets with $tree_buffers buffers"
  global_connect

  # Repair slew and capacitance on the placement estimate
  estimate_parasitics -placement
  repair_design
  global_connect
  write_db $::env(BUILD_DIR)/3_3_repair_design.odb

  # Size and buffer the failing paths, since repair_design builds its fanout trees from the
  # smallest buffer
  repair_timing -setup -skip_last_gasp
  global_connect

  # Legalize
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  write_db $::env(BUILD_DIR)/3_4_detail_place.odb

  # List the nets that still reach their loads over chained buffers
  source $::env(PROJECT_DIR)/flow/scripts/buffer_chains.tcl
  estimate_parasitics -placement
  set chain_report $::env(BUILD_DIR)/reports/buffer_chains.rpt
  file delete $chain_report
  report_buffer_chains "placement" 3 $chain_report
}
