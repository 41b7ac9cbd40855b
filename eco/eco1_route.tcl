# ECO 1: route only the nets that the ECO touched, holding every other wire as it is
#
# The router moves neighbouring wires and the clock trunks when it routes a database with other
# nets' wires in place, and with those wires kept it left the same violations in every round
# (runs/eco1_framing.rst). Here each untouched net is made special for the session, with its
# wires copied as special wires, which the router takes as fixed shapes. It then routes the
# touched nets alone, on their incremental global route. The held nets get their own wires
# back, unchanged, and lose the copies. The session reads the ECO's placed database as DEF and
# its global route as guides, because the sign-off command's notes on ECOs give this method
# from a DEF and say that from an .odb it crashes; the .odb way was not tried here.

# Read the technology and cells as the floorplan does, the placed design, its global route, and
# the routing layers of corners.tcl
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set reports $::env(BUILD_DIR)/reports/eco1
read_def $::env(BUILD_DIR)/eco1_placed.def
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set block [ord::get_db_block]

# The nets that the ECO stage left without wires
set input [open $reports/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $input]] \n] {
  dict set changed $name 1
}
close $input
if {![dict size $changed]} {
  error "eco1 route: no changed nets listed"
}

# Read the global route of the changed nets alone. The router takes guides of the held nets,
# special or not, as nets to route, and stops on them (DRT-0218).
set input [open $::env(BUILD_DIR)/eco1_placed.guide]
set output [open $::env(BUILD_DIR)/eco1_changed.guide w]
set guided 0
set keep 0
foreach line [split [read $input] \n] {
  if {[llength $line] == 1 && $line ni {( )}} {
    set keep [dict exists $changed $line]
    incr guided $keep
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
puts "eco1 route: guides of $guided changed nets"
read_guides $::env(BUILD_DIR)/eco1_changed.guide

# Copy each held net's wire into special wires, shape by shape, and mark the net special
set held {}
set shapes 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed $name]} {
    if {$wire ne "NULL"} {
      error "eco1 route: changed net $name still has a wire"
    }
    continue
  }
  if {$wire eq "NULL"} {
    # A net of one pin, or one without any load, has nothing to hold or route
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco1 route: untouched net $name has no wire"
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::delete_dbWirePathItr $paths
  $net setSpecial
  lappend held $net
}
puts "eco1 route: [llength $held] nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets
set route_log $reports/detail_route_held.log
tee -file $route_log [list detailed_route -output_drc $reports/drc_held.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
set violations [drt::detailed_route_num_drvs]
puts "eco1 route: $violations violations"

# Give the held nets their own wires back
foreach net $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}

# Every changed net must now be routed, and no held net may have changed
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {$violations || [llength $unrouted] || ![design_is_routed]} {
  write_db $::env(BUILD_DIR)/eco1-failed.odb
  error "eco1 route: $violations violations, [llength $unrouted] changed nets unrouted: [lrange $unrouted 0 9]"
}

set output [open $reports/rerouted_nets.txt w]
puts $output [join [lsort [dict keys $changed]] "\n"]
close $output
write_db $::env(BUILD_DIR)/5_4_vt_swap.odb
