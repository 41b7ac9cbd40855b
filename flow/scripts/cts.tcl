# Clock tree

set stage_input 3_4_detail_place.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock, so that the tree builder makes no macro tree for them.
# Each SRAM is hung on the register tree again once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend srams [list $inst [[[$inst findITerm rclk] getNet] getName]]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
puts "disconnected the clock pins of [llength $srams] SRAMs"

# Place the root buffer at the die centre and move every load of core_clk onto its output
set die [$block getDieArea]
set feed [$block findNet core_clk]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
foreach iterm [$feed getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
$root_net setSigType CLOCK
$root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
$root setPlacementStatus PLACED

# Drive the feed to the root from a buffer under the pin. The port's own driver then sees one
# small input, and the long wire gets a strong driver, where it took 68 ps and a 134 ps slew
# at the root in run full2. The feed has no wide-wire rule: between two cell pins, a rule of
# double width and spacing made the global router count 200 tracks for it in each cell along
# its route.
set feed_master [[ord::get_db] findMaster $::env(CLOCK_FEED_BUFFER)]
set feed_buffer [odb::dbInst_create $block $feed_master clock_feed_buffer]
set feed_net [odb::dbNet_create $block clock_feed]
[$feed_buffer findITerm A] connect $feed
[$feed_buffer findITerm Y] connect $feed_net
[$root findITerm A] connect $feed_net
$feed setSigType CLOCK
$feed_net setSigType CLOCK
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
$feed_buffer setLocation [expr {[$pin_box xCenter] - [$feed_master getWidth] / 2}] \
  [expr {[$core yMax] - [$feed_master getHeight]}]
$feed_buffer setPlacementStatus PLACED
global_connect

# Build the tree below the root, clock gates included
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CLOCK_SINK_CLUSTER) \
  -sink_clustering_max_diameter $::env(CLOCK_SINK_DIAMETER_UM) \
  -macro_clustering_size $::env(CLOCK_GATE_CLUSTER) \
  -macro_clustering_max_diameter $::env(CLOCK_GATE_DIAMETER_UM) \
  -apply_ndr none

# Collect the nets below a clock net, through buffers, that reach register clock pins
proc leaf_nets {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree of its own clock. Its two clock pins load a leaf with
# 50 fF, so each SRAM gets a buffer of its own beside the pins, driven from the net above the
# nearest leaf, which then arrives with the registers.
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
foreach entry $srams {
  lassign $entry inst name
  set start [expr {$name eq "core_clk" ? $root_net : [$block findNet $name]}]
  set pin_box [[$inst findITerm rclk] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  set best_distance 0
  foreach net [leaf_nets $start] {
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getLocation]
    set distance [expr {abs([lindex $driver 0] - $pin_x) + abs([lindex $driver 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net below $name for [$inst getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer_name [string map {. _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${buffer_name}_buffer]
  set net [odb::dbNet_create $block $buffer_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  set side [expr {[$inst getOrient] eq "MY" ? 0 : -[$buffer_master getWidth]}]
  $buffer setLocation [expr {$pin_x + $side}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s below %s, leaf driver %.1f um away" [$inst getName] $buffer_name \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Time the built tree. Port delays follow it once the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
report_stage "cts, before repair"

# Find the clock gate above a register clock pin, or "" for an ungated register
proc clock_gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Read the clock arrival at a pin at the slow corner
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $arrival core_clk slow] * 1e12}]
}

# Delay each large gated branch that the tree builder left early against the mean of all
# registers, by buffers ahead of its gate, so that the port registers on it stay inside the
# port skew window. Each buffer is measured as it goes in.
set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set total 0
set branches {}
dict for {pin corners} $sinks {
  set latency [expr {[dict get $corners slow] * 1e12}]
  set total [expr {$total + $latency}]
  dict lappend branches [clock_gate_of $pin] $latency
}
set mean [expr {$total / [dict size $sinks]}]
dict for {gate latencies} $branches {
  if {$gate eq "" || [llength $latencies] < $::env(CLOCK_BALANCE_SINKS)} {
    continue
  }
  set early [expr {$mean - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "%s: %d registers, %.1f ps ahead of the mean" $gate [llength $latencies] $early]
  set location [[$block findInst $gate] getLocation]
  set count 0
  set step 0
  while {$early > $step / 2} {
    set before [slow_arrival $gate/CLK]
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins $gate/CLK] \
      -location [lmap value $location {expr {$value / double($dbu)}}] \
      -buffer_name [string map {. _} $gate]_delay
    set step [expr {[slow_arrival $gate/CLK] - $before}]
    if {$step < 1.0} {
      error "a delay buffer ahead of $gate added [format %.1f $step] ps"
    }
    set early [expr {$early - $step}]
    incr count
    puts [format "%s: delay buffer %d adds %.1f ps, %.1f ps left" $gate $count $step $early]
  }
}
estimate_parasitics -placement
report_stage "cts, balanced"
set hold_report $::env(BUILD_DIR)/reports/hold_classes.rpt
file delete $hold_report
source $::env(PROJECT_DIR)/flow/scripts/hold_classes.tcl
report_hold_classes "clock tree, before the scan reorder" $::env(HOLD_MARGIN_PS) $hold_report

# Reorder the scan chains by clock leaf, on the fast-corner arrivals
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners fast]
}
source $::env(PROJECT_DIR)/flow/scripts/scan_reorder.tcl
reorder_scan_chains $block $::env(SCAN_CHAINS) $arrivals [expr {$::env(SCAN_ORDER_BIN_PS) * 1e-12}]
estimate_parasitics -placement
repair_design
report_stage "cts, scan reordered"
report_hold_classes "clock tree, before repair" $::env(HOLD_MARGIN_PS) $hold_report

# Repair setup at the slow corner and hold at both
repair_timing -setup -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
puts "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_hold_classes "clock tree, after repair" $::env(HOLD_MARGIN_PS) $hold_report

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "cts"
write_db $::env(BUILD_DIR)/4_1_cts.odb
