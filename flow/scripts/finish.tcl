# Fill, final views and sign-off timing

set ::clock_tree_built 1
set stage_input 5_4_vt_swap.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports/6_final
file mkdir $reports

# Fill the empty sites, with fillers of every threshold voltage in the database
filler_placement [concat $::env(FILL_MASTERS) $::env(VT_SWAP_FILL_MASTERS)]
check_placement -verbose
global_connect

# Write the database and the views before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

# Leave fillers and taps, which have no signal pins, out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(BUILD_DIR)/6_final.v

# Extract, and read the parasitics into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef -corner slow $::env(BUILD_DIR)/6_final.spef
read_spef -corner fast $::env(BUILD_DIR)/6_final.spef

# Read the constraints again, because the port delays count from the mean clock arrival, which
# moves with the extracted clock wires
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc

# Report setup and hold at each corner
report_stage "final"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
report_design_area
