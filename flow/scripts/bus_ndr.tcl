# The bus spacing rule on a copy of the clock-tree database

set ::clock_tree_built 1
set stage_input 4_1_cts.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports/bus_rule
file mkdir $reports

# Give the listed nets twice the minimum spacing on the bus layers, and write down those found.
# Widths stay at the minimum on every layer, and the nets keep the signal layers of corners.tcl.
set spacing {}
foreach layer $::env(BUS_NDR_LAYERS) {
  lappend spacing $layer *2
}
create_ndr -name bus_double_spacing -spacing $spacing -width *1
set assigned 0
set missing 0
set list [open $reports/bus_rule_nets.txt w]
puts $list "# nets given the bus rule in $stage_input, from $::env(BUS_NETS)"
set file [open $::env(BUS_NETS)]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    incr missing
    continue
  }
  assign_ndr -ndr bus_double_spacing -net $name
  puts $list $name
  incr assigned
}
close $file
close $list
puts "bus rule: double spacing on $::env(BUS_NDR_LAYERS) for $assigned nets, $missing listed nets not in $stage_input"
if {!$assigned} {
  error "no net of $::env(BUS_NETS) is in $stage_input"
}

# Write the clock-tree database back with the rule, for flow/scripts/global_route.tcl to route
write_db $::env(BUILD_DIR)/4_1_cts.odb
