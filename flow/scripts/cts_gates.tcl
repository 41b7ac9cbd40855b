# Clock tree

set stage_input 3_4_detail_place.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
source $::env(PROJECT_DIR)/flow/scripts/clock_build.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

# Take the SRAM clock gates off the clock, so that the tree builder makes no macro tree for them.
# Each SRAM's read and write gates are hung on the register tree again once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_gates {}
  foreach pin {rclk wclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "the $pin pin of [$inst getName] is not driven by a clock gate"
    }
    lappend pin_gates [$driver getInst]
  }
  set clock_name [[[[lindex $pin_gates 0] findITerm CLK] getNet] getName]
  lappend srams [list $inst $clock_name $pin_gates]
  foreach gate $pin_gates {
    [$gate findITerm CLK] disconnect
  }
}
puts "disconnected the clock gates of [llength $srams] SRAMs"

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

# Clock gates at their registers. Every gate whose registers span more than one leaf cluster
# gets a copy for each cluster, placed at the cluster, so that below each gate the tree is one
# net and the tree over the gates does the balancing.
set gates [clone_clock_gates $block $::env(CLOCK_GATE_COPY_SINKS) $::env(CLOCK_GATE_COPY_DIAMETER_UM) \
  $reports/clock_gates.rpt]
global_connect

# Build the tree from the root to the gates and to the free registers. Only the root's net is
# named, so the gates' nets get no tree of their own.
set clock_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_sinks $iterm
  }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CLOCK_SINK_CLUSTER) \
  -sink_clustering_max_diameter $::env(CLOCK_SINK_DIAMETER_UM) \
  -macro_clustering_size $::env(CLOCK_GATE_CLUSTER) \
  -macro_clustering_max_diameter $::env(CLOCK_GATE_DIAMETER_UM) \
  -apply_ndr none -clk_nets clock_root

# Hang a sink that the tree builder left unconnected on the nearest leaf net with sinks of its
# kind. In trial gate_a the builder dropped one clock gate of 263 (its report counted 262 sinks).
reconnect_dropped_sinks $block $clock_sinks

# Give each leaf of the tree over the gates a strong driver. Such a leaf drives up to 16 gates
# over up to 120 um, and in run full6 the gates' clock pins read 125 to 183 ps at SS once routed,
# until the eco stage upsized 17 of the 18 leaves.
set gate_leaves 0
foreach inst [$block getInsts] {
  if {$::env(CLOCK_GATE_LEAF_BUFFER) eq "" || ![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set feeds_gate 0
  foreach cell [lindex [clock_loads $inst] 0] {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set feeds_gate 1
    }
  }
  if {$feeds_gate} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_BUFFER)]
    incr gate_leaves
  }
}
puts "leaves of the tree over the gates on $::env(CLOCK_GATE_LEAF_BUFFER): $gate_leaves"

# Time the built tree. Port delays follow it once the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc
set_propagated_clock [all_clocks]
report_stage "cts, tree built"

# Size each gate for its registers on the built tree's slews
set counts [size_clock_gates $gates $::env(CLOCK_GATE_MASTERS) $::env(CLOCK_GATE_SLEW_PS)]
puts "clock gates sized: $counts"
estimate_parasitics -placement
report_stage "cts, gates sized"

# Delay the subtrees that arrive early, from the root down
balance_clock_tree $root $::env(CLOCK_BALANCE_WINDOW_PS) $::env(CLOCK_DELAY_BUFFER) $dbu
estimate_parasitics -placement
report_stage "cts, balanced"

# Hang each SRAM on the free clock, its offset ahead of its registers, then balance again for
# the loads that the SRAM drivers added
hang_srams $block $root $srams $::env(SRAM_CLOCK_OFFSETS) $::env(SRAM_CLOCK_REACH_UM) $::env(SRAM_TAP_MAX_SHARE) \
  [[ord::get_db] findMaster $::env(CLOCK_SRAM_TAP)] \
  $::env(CLOCK_GATE_MASTERS) $::env(CLOCK_GATE_SLEW_PS) \
  $::env(CLOCK_DELAY_BUFFER) $reports/sram_clocks.rpt
global_connect
estimate_parasitics -placement
balance_clock_tree $root $::env(CLOCK_BALANCE_WINDOW_PS) $::env(CLOCK_DELAY_BUFFER) $dbu
estimate_parasitics -placement
report_stage "cts, SRAMs hung"
set sram_report $reports/sram_slack.rpt
file delete $sram_report
set sram_names [lmap entry $srams {[lindex $entry 0] getName}]
report_sram_clocks "clock tree, before repair" $sram_names $sram_report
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
repair_timing -setup {*}$::env(CLOCK_SETUP_REPAIR_ARGS)
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
puts "hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_hold_classes "clock tree, after repair" $::env(HOLD_MARGIN_PS) $hold_report
report_sram_clocks "clock tree, after repair" $sram_names $sram_report

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "cts"
write_db $::env(BUILD_DIR)/4_1_cts.odb
