# ECO 1 on release 1.2's final database

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports/eco1
file mkdir $reports
set prefix eco1

# Cones of the changed registers, from the resynthesized netlist
source $::env(ECO_CONES)
puts "eco1: [llength $eco_registers] registers, [llength $eco_cells] cone cells, [llength $eco_inputs] cone inputs"

# Time the start on its own extracted parasitics
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc
report_stage "eco1, start"

# List a net's pins by name
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Record each start cell's master, place and status, and each signal net's pins
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Take out the fillers, and start the incremental global route from the routed database
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# Find registers by their names without the mapping suffix
proc base_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
  return $base
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Create the new registers as scan flops, and free the D pins of the changed ones
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_registers {}
set old_d_nets {}
set net_map {}
foreach entry $eco_registers {
  lassign $entry name master d_net q_net clock
  set base [base_name $name]
  if {[dict exists $registers $base]} {
    set inst [dict get $registers $base]
    set d_pin [$inst findITerm D]
    lappend old_d_nets [$d_pin getNet]
    $d_pin disconnect
    puts "eco1: register $base changes its D cone"
  } else {
    set inst [odb::dbInst_create $block $scan_master $name]
    dict set registers $base $inst
    lappend new_registers [list $inst $clock]
    puts "eco1: register $base is new, clocked from $clock"
  }
  dict set net_map $q_net [output_net $inst QN]
}

# Buffer an input port like every other, or take the buffer that the flow put there
set port_master [$db findMaster $::env(PORT_BUFFER)]
set new_cells {}
proc port_input {name} {
  global block port_master new_cells prefix
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match "*input_buffer*" [$buffer getName]]} {
      return [output_net $buffer Y]
    }
  }
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $port_master "[string map {[ _ ] {}} $name]_input_buffer"]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block "${prefix}_$name"]
    [$buffer findITerm Y] connect $buffered
    lappend new_cells $buffer
    puts "eco1: input $name gets [$buffer getName]"
    return $buffered
  }
  error "input $name drives [llength $loads] cells and no single input buffer"
}

# Map the cones' inputs onto the database's nets
foreach entry $eco_inputs {
  lassign $entry eco_net kind name pin
  if {[dict exists $net_map $eco_net]} {
    continue
  }
  if {$kind eq "port"} {
    dict set net_map $eco_net [port_input $name]
  } elseif {[dict exists $registers $name]} {
    dict set net_map $eco_net [output_net [dict get $registers $name] $pin]
  } else {
    error "cone input $name is no register of the database"
  }
}

# Create the cone cells and their inner nets
proc mapped_net {eco_net} {
  global block net_map
  if {![dict exists $net_map $eco_net]} {
    dict set net_map $eco_net [odb::dbNet_create $block $eco_net]
  }
  return [dict get $net_map $eco_net]
}

foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin eco_net} $pins {
    [$inst findITerm $pin] connect [mapped_net $eco_net]
  }
  lappend new_cells $inst
}
foreach entry $eco_registers {
  lassign $entry name master d_net
  [[dict get $registers [base_name $name]] findITerm D] connect [mapped_net $d_net]
}
foreach entry $new_registers {
  lappend new_cells [lindex $entry 0]
}
puts "eco1: [llength $new_cells] cells created"

# Remove the old cone cells that now drive nothing, back to registers and ports
set removed {}
proc sweep {net} {
  global removed start_cells
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]
      || ![dict exists $start_cells [$driver getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}
foreach net $old_d_nets {
  sweep $net
}
puts "eco1: [llength $removed] old cone cells removed: $removed"

# Place each new cell at the mean of its neighbours, over nets of a few pins, and legalize
# the new cells alone
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places {}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] x y
        } elseif {[dict exists $start_cells [$neighbour getName]]} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {[$box yMin] - 2 * $dbu}]
        incr count
      }
    }
    if {$count} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [centre $inst] x y
  puts [format "eco1: %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Trace a clock net up through buffers and inverters to its gate or port
set roots {}
proc clock_root {net} {
  global roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [[$driver findITerm A] getNet]]
    } else {
      set root [$driver getName]
    }
  }
  dict set roots $net $root
  return $root
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock the port register from the leaf of the reference port registers, and every other new
# register from the nearest leaf of its own clock
set anchor [dict get $registers $::env(ECO_PORT_CLOCK_REGISTER)]
set anchor_leaf [[$anchor findITerm CLK] getNet]
set leaves {}
foreach inst [dict values $registers] {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves $net 1
  }
}
foreach entry $new_registers {
  lassign $entry inst clock
  if {[lsearch -exact $::env(ECO_PORT_REGISTERS) [base_name [$inst getName]]] >= 0} {
    set leaf $anchor_leaf
  } else {
    set leaf ""
    set best 0
    foreach net [dict keys $leaves] {
      set root [clock_root $net]
      if {$root ne $clock && [base_name $root] ne $clock} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set reach [distance $inst [$iterm getInst]]
          if {$leaf eq "" || $reach < $best} {
            set leaf $net
            set best $reach
          }
        }
      }
    }
    if {$leaf eq ""} {
      error "no clock leaf of $clock for [$inst getName]"
    }
  }
  [$inst findITerm CLK] connect $leaf
  puts "eco1: [$inst getName] clocked from [$leaf getName] ([expr {[llength [$leaf getITerms]] - 1}] sinks)"
}

# Follow a scan net through buffers to the next scan input
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Stitch each new register in after the nearest chained register on its clock leaf
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set leaf [[$inst findITerm CLK] getNet]
  set before ""
  set best 0
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]
        || [lsearch -exact [lmap e $new_registers {lindex $e 0}] $other] >= 0} {
      continue
    }
    if {[[$other findITerm QN] getNet] eq "NULL" || [next_scan_input [[$other findITerm QN] getNet]] eq ""} {
      continue
    }
    set reach [distance $inst $other]
    if {$before eq "" || $reach < $best} {
      set before $other
      set best $reach
    }
  }
  if {$before eq ""} {
    error "no chained register on the clock leaf of [$inst getName]"
  }
  set after [next_scan_input [[$before findITerm QN] getNet]]
  set scan_net [$after getNet]
  $after disconnect
  [$inst findITerm SI] connect $scan_net
  $after connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  puts "eco1: [$inst getName] stitched between [$before getName] and [[$after getInst] getName]"
}

# Trace the chains from scan_in to scan_out, and list them as the flow does
set chain_report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set scan_input [next_scan_input $net]] ne ""} {
    set flop [$scan_input getInst]
    lappend flops [$flop getName]
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan chain $chain does not end"
    }
  }
  puts $chain_report "chain $chain: [llength $flops] flops, [lindex $flops 0] to [lindex $flops end]"
}
close $chain_report

# Count the changes against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}
puts "eco1: $added cells added, $resized resized, $moved moved, [llength $removed] removed, [dict size $changed] nets to route"

# Time the new paths on placement parasitics before routing
estimate_parasitics -placement
report_stage "eco1, placed"
set endpoints {}
foreach entry $eco_registers {
  set inst [dict get $registers [base_name [lindex $entry 0]]]
  lappend endpoints "[$inst getName]/D"
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -to $endpoints -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/setup_${corner}_placed.rpt
  report_checks -path_delay min -scenes $corner -to $endpoints -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/hold_${corner}_placed.rpt
}

# Route the touched nets again, keeping every other wire
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Hand the placed database to eco/eco1_route.tcl, which routes the touched nets alone with every
# other wire held (the default), or route here in rounds as below
if {$::env(ECO_ROUTE_HELD)} {
  foreach {file names} [list added_cells.txt [lmap inst $new_cells {$inst getName}] removed_cells.txt $removed \
                          changed_nets.txt [lsort [dict keys $changed]]] {
    set output [open $reports/$file w]
    puts $output [join $names "\n"]
    close $output
  }
  write_guides $::env(BUILD_DIR)/eco1_placed.guide
  write_def $::env(BUILD_DIR)/eco1_placed.def
  exit
}

# Route in rounds. The router keeps every other wire as it is, so it can stop on a pin of an
# untouched net that finds no access point beside kept wires (DRT-1231), or leave violations
# against kept wires. The wires of the nets on that pin's cell, or of every net whose global
# route passes within the window around a violation, are then destroyed as well, and the next
# round routes them again. Freeing only the nets that the violations name gave the same 125
# violations again, since the router then finds the same paths between the same kept wires.
set rerouted [dict keys $changed]
proc destroy_wire {net} {
  global rerouted
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
}

# Destroy every signal wire, for a route of the whole block from its global route
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    destroy_wire $net
  }
  puts "eco1: every signal net is routed again"
}

# List the nets whose global route crosses a box, with the boxes sorted into 10 um bins
proc nets_near {boxes} {
  global block dbu
  set bin [expr {10 * $dbu}]
  set bins {}
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        dict lappend bins $x,$y $area
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $bin}]} {!$hit && $x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {!$hit && $y <= [$box yMax] / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} {
            continue
          }
          foreach area [dict get $bins $x,$y] {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set rounds $::env(ECO_ROUTE_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set route_log $reports/detail_route_$round.log
  set route [list detailed_route -output_drc $reports/drc_$round.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
  if {[catch {tee -file $route_log $route} message]} {
    set input [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $input] -> blocked]
    close $input
    if {!$found} {
      write_db $::env(BUILD_DIR)/eco1-failed.odb
      error "eco1: detailed route stopped: $message"
    }
    set inst [$block findInst $blocked]
    if {$inst eq "NULL"} {
      error "eco1: the router names a cell $blocked that is not in the database"
    }
    foreach iterm [$inst getITerms] {
      destroy_wire [$iterm getNet]
    }
    puts "eco1: round $round stopped at a pin of $blocked, whose nets are routed again"
    continue
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco1: round $round left $violations violations"
  if {$violations == 0} {
    break
  }
  set input [open $reports/drc_$round.rpt]
  set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $input]]
  close $input
  set window [expr {$::env(ECO_ROUTE_WINDOW_UM) * $dbu}]
  set boxes {}
  foreach {all x0 y0 x1 y1} $markers {
    lappend boxes [list [expr {round($x0 * $dbu - $window)}] [expr {round($y0 * $dbu - $window)}] \
      [expr {round($x1 * $dbu + $window)}] [expr {round($y1 * $dbu + $window)}]]
  }
  set near [nets_near $boxes]
  if {![llength $near]} {
    error "eco1: no routed net has a global route near the violations"
  }
  foreach net $near {
    destroy_wire $net
  }
  puts "eco1: [llength $near] nets within $::env(ECO_ROUTE_WINDOW_UM) um of [llength $boxes] violations are routed again"
}
if {$round > $rounds || ![design_is_routed]} {
  write_db $::env(BUILD_DIR)/eco1-failed.odb
  error "eco1: detailed route left violations or unrouted nets after $rounds rounds"
}

# List what the stage changed, for the run record
foreach {file names} [list added_cells.txt [lmap inst $new_cells {$inst getName}] removed_cells.txt $removed \
                        rerouted_nets.txt [lsort -unique $rerouted]] {
  set output [open $reports/$file w]
  puts $output [join $names "\n"]
  close $output
}
write_db $::env(BUILD_DIR)/5_4_vt_swap.odb
