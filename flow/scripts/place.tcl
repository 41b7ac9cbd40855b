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
