# ECO 1: route only the nets that the ECO touched, holding every other wire as it is
#
# The router moves neighbouring wires and the clock trunks when it routes a database with other
# nets' wires in place, and with those wires kept it left the same violations in every round
# (runs/eco1_framing.rst). Here each held net is made special for the session, with its wires
# copied as special wires, which the router takes as fixed shapes. The router destroys a special
# net's own wire, so each held net's wire is detached before the route and attached again after
# it, and the stage fails unless every held net gets back the same wire with the same number of
# shapes. The router routes the touched nets alone, on their incremental global route. The
# session reads the ECO's placed database as DEF and its global route as guides, because the
# sign-off command's notes on ECOs give this method from a DEF and say that from an .odb it
# crashes; the .odb way was not tried here.
#
# The stage runs in rounds, each a session of its own from the same placed DEF (ECO_ROUTE_ROUND
# counts from 1). A round that leaves violations lists the held nets that the violations name,
# and those with a wire within the window around one; the next round frees them as well, so
# that their wires are destroyed and routed again from their global route with the touched
# nets. eco/eco1_check.tcl checks each round, and fails the last on any violation.

# Read the technology and cells as the floorplan does, the placed design, and the routing layers
# of corners.tcl
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set reports $::env(BUILD_DIR)/reports/eco1
read_def $::env(BUILD_DIR)/eco1_placed.def

# A DEF carries no global connection rules, and the ECO's new cells are on no supply yet: give
# the session flow/scripts/pdn.tcl's rules, which the finish stage's global_connect then uses for
# the fill, and connect every cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUTE_ROUND)
set rounds $::env(ECO_ROUTE_ROUNDS)
if {$round < 1 || $round > $rounds} {
  error "eco1 route: round $round is outside 1 to $rounds"
}

source $::env(PROJECT_DIR)/eco/eco1_common.tcl

proc is_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# The nets that the ECO stage left without wires
set changed [read_names $reports/changed_nets.txt]
if {![dict size $changed]} {
  error "eco1 route: no changed nets listed"
}

# The held nets that earlier rounds freed, and the previous round's violations: the nets that
# they name, and their boxes widened by the window
set freed {}
set windows {}
if {$round > 1} {
  set last [expr {$round - 1}]
  set freed [read_names $reports/freed_nets_$last.txt]
  set input [open $reports/drc_held_$last.rpt]
  set text [read $input]
  close $input
  set window [expr {round($::env(ECO_ROUTE_WINDOW_UM) * $dbu)}]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend windows [list [expr {round($x0 * $dbu) - $window}] [expr {round($y0 * $dbu) - $window}] \
      [expr {round($x1 * $dbu) + $window}] [expr {round($y1 * $dbu) + $window}]]
  }
  if {![llength $windows]} {
    error "eco1 route: no violation found in round $last's report"
  }
  set named 0
  foreach line [regexp -all -inline -line {srcs:.*$} $text] {
    foreach source [lrange $line 1 end] {
      set name [regsub {^net:} $source {}]
      set net [$block findNet $name]
      if {[is_signal $net] && ![dict exists $changed $name] && ![dict exists $freed $name]} {
        dict set freed $name 1
        incr named
      }
    }
  }
  puts "eco1 route: round $round frees $named held nets that round $last's [llength $windows] violations name"
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}

# The router's patches on each net, which the wire path iterator below does not give: read them
# from the DEF's NETS section, where each is a line of its own, a point and its offsets
set patches {}
set input [open $::env(BUILD_DIR)/eco1_placed.def]
set in_nets 0
set patch_count 0
while {[gets $input line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^    - (\S+)} $line -> def_name]} {
    set patched_net [$block findNet $def_name]
    if {$patched_net eq "NULL"} {
      error "eco1 route: net $def_name of the DEF is not in the database"
    }
  } elseif {[regexp {RECT} $line]} {
    if {![regexp {^\s+(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
          $line -> layer x y dx0 dy0 dx1 dy1]} {
      error "eco1 route: unparsed patch line of the DEF: $line"
    }
    dict lappend patches $patched_net [list [$tech findLayer $layer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
      [expr {$x + $dx1}] [expr {$y + $dy1}]]
    incr patch_count
  }
}
close $input
if {!$in_nets} {
  error "eco1 route: no NETS section in the placed DEF"
}
puts "eco1 route: $patch_count patches on [dict size $patches] nets in the placed DEF"

# Copy each held net's wire into special wires, shape by shape and patch by patch, and mark the
# net special; a net with a shape in a window is freed instead
set held {}
set shapes 0
set near 0
foreach net [$block getNets] {
  if {![is_signal $net]} {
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
  set free [dict exists $freed $name]
  set boxes [wire_path_boxes $wire]
  foreach box $boxes {
    if {!$free && [llength $box] == 5 && [llength $windows] && [overlaps {*}[lrange $box 1 end] $windows]} {
      set free 1
      dict set freed $name 1
      incr near
    }
  }
  set path_count [llength $boxes]
  if {[dict exists $patches $net]} {
    foreach patch [dict get $patches $net] {
      lappend boxes $patch
      if {!$free && [llength $windows] && [overlaps {*}[lrange $patch 1 end] $windows]} {
        set free 1
        dict set freed $name 1
        incr near
      }
    }
  }
  if {$free} {
    odb::dbWire_destroy $wire
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  incr shapes [llength $boxes]
  # The router destroys a special net's own wire, so the wire is kept aside, detached
  dict set held $net [list $wire $path_count]
  $wire detach
  $net setSpecial
}
if {$round > 1} {
  puts "eco1 route: round $round frees $near held nets with a wire within $::env(ECO_ROUTE_WINDOW_UM) um of a violation"
}
set routed [dict merge $changed $freed]
puts "eco1 route: round $round, [dict size $held] nets held with $shapes shapes, [dict size $changed] changed\
  and [dict size $freed] freed nets to route"

# Read the global route of the nets to route alone. The router takes guides of the held nets,
# special or not, as nets to route, and stops on them (DRT-0218).
set input [open $::env(BUILD_DIR)/eco1_placed.guide]
set output [open $::env(BUILD_DIR)/eco1_changed.guide w]
set guided 0
set keep 0
foreach line [split [read $input] \n] {
  if {[llength $line] == 1 && $line ni {( )}} {
    set keep [dict exists $routed $line]
    incr guided $keep
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
if {$guided != [dict size $routed]} {
  error "eco1 route: [dict size $routed] nets to route, but the global route guides $guided of them"
}
read_guides $::env(BUILD_DIR)/eco1_changed.guide

# Route them
set route_log $reports/detail_route_held_$round.log
tee -file $route_log [list detailed_route -output_drc $reports/drc_held_$round.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
set violations [drt::detailed_route_num_drvs]
puts "eco1 route: round $round left $violations violations"

# Give the held nets their own wires back, and check that each is the wire that it had
set restored 0
dict for {net kept} $held {
  lassign $kept wire count
  odb::dbNet_destroySWires $net
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "eco1 route: the router gave held net [$net getName] a wire"
  }
  $wire attach $net
  if {[$net getWire] ne $wire || [llength [wire_path_boxes $wire]] != $count} {
    error "eco1 route: held net [$net getName] did not get its own wire back"
  }
  incr restored
}
puts "eco1 route: $restored held nets have their own wires back"

# Hand the round's result to eco/eco1_check.tcl, which checks it with every net regular: the
# router takes no account of a held wire against a held wire or a cell, so a new cell under a
# held wire, for one, shows only there. The round's freed nets and the count of its own
# violations go with it.
set output [open $reports/freed_nets_$round.txt w]
puts $output [join [lsort [dict keys $freed]] "\n"]
close $output
set output [open $reports/route_violations_$round.txt w]
puts $output $violations
close $output
set output [open $reports/routed_nets_$round.txt w]
puts $output [join [lsort [dict keys $routed]] "\n"]
close $output
puts "eco1 route: round $round routed [dict size $routed] nets and left $violations violations"
write_db $::env(BUILD_DIR)/eco1_routed.odb
