# Routed timing on extracted wires

set ::clock_tree_built 1
set stage_input 5_2_route.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set reports $::env(BUILD_DIR)/reports/5_2_route
file mkdir $reports

# Extract with the eco stage's model, and read the SPEF into each corner on its own. The
# database is not written again, so the router's patches need no saving.
set spef $::env(BUILD_DIR)/5_2_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the constraints again, because the port delays count from the mean clock arrival
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc

# Report slack and violators as the eco stage does before its repair
set stage "routed, extracted"
report_stage $stage
puts [format "%s: %d pins over the slew limit, %d over the capacitance limit" $stage \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
