# ECO 1: check a round of eco/eco1_route.tcl with every net regular
#
# The router of a held-wire round sees the held wires as special wires, and takes no account of
# some rules between them and the nets that it routes, nor of a held wire over a new cell. Its
# own check (check_drc) runs here on the round's database, where every net is regular again. A
# marker counts when it names a net that the round routed or a cell that the ECO added; the
# others stand in release 1.2's wiring already (the router's check reports such markers that the
# sign-off deck does not). A round without router violations and counted markers
# writes the ECO's routed database; after the last round, eco/eco1_repair.tcl takes the rest.

read_db $::env(BUILD_DIR)/eco1_routed.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports/eco1
set round $::env(ECO_ROUTE_ROUND)
set rounds $::env(ECO_ROUTE_ROUNDS)

source $::env(PROJECT_DIR)/eco/eco1_common.tcl
set routed [read_names $reports/routed_nets_$round.txt]
set added [read_names $reports/added_cells.txt]
set input [open $reports/route_violations_$round.txt]
set violations [string trim [read $input]]
close $input
if {![string is integer -strict $violations]} {
  error "eco1 check: no count of the router's violations for round $round"
}

set check $reports/drc_check_$round.rpt
drt::check_drc -output_file $check
set input [open $check]
set text [read $input]
close $input

# Each marker is a type line, a sources line and a box line
set counted {}
set handed {}
set markers 0
set lines [split [string trim $text] \n]
if {[llength $lines] % 3} {
  error "eco1 check: $check has [llength $lines] lines, not three for each marker"
}
foreach {kind sources box} $lines {
  if {![regexp {^violation type: } $kind] || ![regexp {^\s*srcs: } $sources] || ![regexp {^\s*bbox = } $box]} {
    error "eco1 check: unparsed marker in $check: $kind / $sources / $box"
  }
  incr markers
  set count 0
  set cell 0
  foreach source [lrange [string trim $sources] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $routed $name]} {
      set count 1
    } elseif {[regexp {^inst:(.+)$} $source -> name] && [dict exists $added $name]} {
      set count 1
      set cell 1
    }
  }
  if {$count} {
    lappend counted $kind $sources $box
    if {$cell || [regexp {Short} $kind]} {
      lappend handed $kind $sources $box
    }
  }
}
set found [expr {[llength $counted] / 3}]
puts "eco1 check: round $round, $markers markers of the router's check, $found on routed nets or added cells"

# Shorts and markers at new cells join the round's report, so that the next round frees the held
# nets that they name; the repair route after the last round mends the rest, and changes fewer
# held nets than a new round that freed them all (runs/eco1_framing.rst)
set output [open $reports/drc_held_$round.rpt a]
foreach line $handed {
  puts $output $line
}
close $output

if {$violations || $found} {
  if {$round < $rounds} {
    puts "eco1 check: round $round ends with $violations router violations and $found markers, for round [expr {$round + 1}]"
  } else {
    puts "eco1 check: round $round ends with $violations router violations and $found markers, for the repair"
  }
  exit
}

# Every routed net must have its wire
if {![design_is_routed]} {
  error "eco1 check: the design is not routed"
}
file copy -force $reports/routed_nets_$round.txt $reports/rerouted_nets.txt
puts "eco1 check: [dict size $routed] nets routed again in $round rounds"
write_db $::env(BUILD_DIR)/5_4_vt_swap.odb
