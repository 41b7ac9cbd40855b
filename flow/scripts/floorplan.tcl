# Floorplan

source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# Link the synthesized netlist
read_verilog $::env(BUILD_DIR)/synth.v
link_design pyramid_scaler
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc

# Sum the area of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the core outline fixed at RTL freeze
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
puts [format "utilization at the floorplan %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Round the die up to the M4 and M5 pitch, so that the pins land on the die's edge
set margin $::env(CORE_MARGIN_UM)
set pitch 0.048
set die_width [expr {$pitch * ceil(($core_width + 2 * $margin) / $pitch - 1e-6)}]
set die_height [expr {$pitch * ceil(($core_height + 2 * $margin) / $pitch - 1e-6)}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Divide the north edge into six stretches, one above each macro pair and the last for the
# statistics, clock, reset and scan pins
set stretch_width [expr {$core_width / 6.0}]
set stretches {}
for {set i 0} {$i < 6} {incr i} {
  lappend stretches [list [expr {$margin + $i * $stretch_width}] [expr {$margin + ($i + 1) * $stretch_width}]]
}

source $::env(PROJECT_DIR)/flow/scripts/macros.tcl
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl

# Insert taps and end caps, cutting the rows around the macros by their halo
set halo $::env(MACRO_HALO_UM)
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Save the floorplan
write_db $::env(BUILD_DIR)/2_1_floorplan.odb
