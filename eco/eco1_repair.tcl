# ECO 1: repair the last held-wire round with every net regular
#
# The router of a held-wire round takes no account of corner spacing and some end-of-line rules
# between the nets that it routes and the held special wires, nor of a held wire over a new
# cell, so its result can break them where the sign-off deck sees them (runs/eco1_framing.rst).
# Here the last round's database is routed again with every net regular and every net's global
# route as its guide. The router starts from the wires in place and changes only what its
# violations need. When it stops because a pin has no access point beside the wires in place
# (DRT-1231), the wires of the nets on that pin's cell are destroyed, and it starts again. The
# nets that the rounds routed and every net whose wire the repair changed are listed as rerouted.
# The router's count of violations left is written to the log; sign-off's routing, drc and lvs
# checks judge the result.

read_db $::env(BUILD_DIR)/eco1_routed.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports/eco1
set round $::env(ECO_ROUTE_ROUNDS)
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

source $::env(PROJECT_DIR)/eco/eco1_common.tcl

# A net's wire as its sorted shapes, vias and layers by name
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  foreach box [wire_path_boxes $wire] {
    lappend shapes [list [[lindex $box 0] getName] {*}[lrange $box 1 end]]
  }
  return [lsort $shapes]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [wire_shapes $net]
  }
}

read_guides $::env(BUILD_DIR)/eco1_placed.guide
set tries $::env(ECO_REPAIR_TRIES)
set freed {}
for {set try 1} {$try <= $tries} {incr try} {
  set route_log $reports/detail_route_repair_$try.log
  set route [list detailed_route -output_drc $reports/drc_repair.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter $::env(ECO_REPAIR_ITERATIONS)]
  if {![catch {tee -file $route_log $route} message]} {
    break
  }
  set input [open $route_log]
  set found [regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $input] -> blocked]
  close $input
  if {!$found} {
    error "eco1 repair: detailed route stopped: $message"
  }
  set inst [$block findInst $blocked]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $blocked]]
  }
  if {$inst eq "NULL"} {
    error "eco1 repair: the router names a cell $blocked that is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  puts "eco1 repair: try $try stopped at a pin of $blocked, whose nets are routed again"
}
if {$try > $tries} {
  error "eco1 repair: the router stopped in each of $tries tries"
}
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "eco1 repair: the design is not routed"
}

# The rerouted nets: those of the rounds, and those whose wire the repair changed
set rerouted {}
set input [open $reports/routed_nets_$round.txt]
foreach name [split [string trim [read $input]] \n] {
  dict set rerouted $name 1
}
close $input
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && [wire_shapes $net] ne [dict get $before $name]} {
    incr changed
    dict set rerouted $name 1
  }
}
set output [open $reports/rerouted_nets.txt w]
puts $output [join [lsort [dict keys $rerouted]] "\n"]
close $output
puts "eco1 repair: [llength $freed] nets freed at blocked pins, $changed wires changed, $violations router\
  violations left; [dict size $rerouted] nets rerouted in all"
write_db $::env(BUILD_DIR)/5_4_vt_swap.odb
