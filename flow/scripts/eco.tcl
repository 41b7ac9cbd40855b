# Routed repair

set ::clock_tree_built 1
set stage_input 5_2_route.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports/5_3_eco
file mkdir $reports

# Extract the routed wires, and read the SPEF into each corner on its own. Extraction reorders
# every wire in place and drops the router's patches, so each wire is copied aside first and
# put back after. The extracted network is removed from the database again.
proc extract_corners {spef} {
  global platform
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend held $net $copy [$net isWireOrdered] [$net isDisconnected]
    }
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach {net copy ordered disconnected} $held {
    $net destroyParasitics
    $copy attach $net
    $net setWireOrdered $ordered
    $net setDisconnected $disconnected
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Print slack and violators, and write each corner's paths and the design rules
proc report_eco {stage suffix} {
  global reports
  report_stage $stage
  puts [format "%s: %d pins over the slew limit, %d over the capacitance limit" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/setup_$corner$suffix.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/hold_$corner$suffix.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules$suffix.rpt
}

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

# Time the routed block on extracted parasitics. The constraints are read again after each
# extraction, because the port delays count from the mean clock arrival, which moves with the
# extracted clock wires.
define_process_corner -ext_model_index 0 X
extract_corners $::env(BUILD_DIR)/5_2_route.spef
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc
report_eco "eco, before repair" _before_repair

# Record each cell's master and place, and each signal net's pins
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# Repair slew, capacitance, setup and hold, with every unchanged net on its extracted
# parasitics. The nets that repair changes are estimated on Steiner trees, which read faster
# than the routed wires, except in setup repair, where they are estimated on the global route,
# which reads slower. A buffer tree built from the global route can miss a load in the
# driver's own routing cell (RSZ-0074), so setup repair sizes, swaps and clones but inserts no
# buffer, and slew repair builds its trees on Steiner trees. Setup repair removes no buffer
# either, because merging two routed nets stops the incremental global route (GRT-0703).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# Give a clock leaf whose registers see slow edges a stronger driver. Sign-off holds register
# clock pins to 60 ps at TT, and these wire-bound edges read about 1.2 times slower at SS, so the
# leaf is upsized from 65 ps at SS. In run full4 one leaf gathered registers 66 um apart (the
# engine source clones among the configuration registers) and reached 64.3 ps at TT.
set leaf_master BUFx12f_ASAP7_75t_L
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 65.0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] getName] eq $leaf_master} {
    puts [format "eco: clock leaf %s reaches %.1f ps at SS on %s already" [$net getName] $worst $leaf_master]
    continue
  }
  puts [format "eco: clock leaf %s reaches %.1f ps at SS, driver %s from %s to %s" [$net getName] $worst \
    [$driver getName] [[$driver getMaster] getName] $leaf_master]
  replace_cell [$driver getName] $leaf_master
}

est::set_parasitics_src placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
# Setup is repaired to a margin of 10 ps, because the whole block is routed again afterwards,
# and new routes move each path's slack by a few picoseconds either way.
est::set_parasitics_src global_routing
repair_timing -setup -setup_margin 10 -skip_buffering -skip_buffer_removal
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Lock the cells that repair left alone, so that legalization moves only new and resized cells
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Collect the nets of new, resized and moved cells, and the nets whose pins changed
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $place} {
    continue
  }
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [lindex $place 0]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed] nets to route"

# Remove the changed nets' wires, and route them globally
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The incremental route may end with overflow where the new cells sit, since the whole block is
# routed again in detail from it below and the detailed route's own check stops the stage on any
# violation. In run full6 the 166 hold buffers at the motion store's inputs and 18 upsized clock
# leaves stopped it here (GRT-0116) while the detailed route had been clean.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt

if {[dict size $changed]} {
  # Route the whole block again from its global route, with every signal wire removed. Routing
  # only the changed nets keeps every other wire, and the router can neither move a kept wire
  # nor reach a pin behind one. In the clean-checkout run at commit 83f3f91 it stopped twice on
  # DRT-1231 at a kept net beside a change, and then three times on the same 103 violations
  # against kept wires in the crowded north-west corner.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $cleared nets routed again from the global route"
  detailed_route -output_drc $reports/drc.rpt -or_seed 1 -verbose 1
  if {[drt::detailed_route_num_drvs]} {
    write_db $::env(BUILD_DIR)/5_3_eco-failed.odb
    error "detailed route left [drt::detailed_route_num_drvs] violations"
  }

  # Stop on unrouted nets, and keep that database for inspection
  puts "eco: detailed route finished without violations"
  if {![design_is_routed]} {
    write_db $::env(BUILD_DIR)/5_3_eco-failed.odb
    error "detailed route left unrouted nets"
  }

  # Time the repaired block on extracted parasitics
  extract_corners $::env(BUILD_DIR)/5_3_eco.spef
  read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc
} else {
  puts "eco: repair changed nothing, so the routed database passes through unchanged"
}

# Report the repaired block, and save it
report_eco "eco" ""
write_db $::env(BUILD_DIR)/5_3_eco.odb
report_design_area
