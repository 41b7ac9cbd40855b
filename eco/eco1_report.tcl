# ECO 1 paths through the change

set ::clock_tree_built 1
set stage_input 6_final.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set reports $::env(BUILD_DIR)/reports/eco1
file mkdir $reports

# Time the final layout on its own extraction; the port delays count from the mean clock
# arrival, so the constraints are read again after the SPEF
read_spef -corner slow $::env(BUILD_DIR)/6_final.spef
read_spef -corner fast $::env(BUILD_DIR)/6_final.spef
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc
report_stage "eco1, final"

# Report the paths through the ECO's cells and into its registers
set through [get_pins {eco1_*/Y ref_tlast_input_buffer/Y}]
set into [get_pins {*framing*/D *framing*/SI *rb_word_q?1?*/D}]
set worst {}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through $through -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_${corner}_through.rpt
  report_checks -path_delay min -scenes $corner -through $through -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $reports/hold_${corner}_through.rpt
  report_checks -path_delay min -scenes $corner -to $into -group_path_count 20 \
    -fields {slew cap fanout} -digits 1 > $reports/hold_${corner}_into.rpt
  dict set worst $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# Stop on any path that misses setup or hold
foreach corner {slow fast} {
  lassign [dict get $worst $corner] setup hold
  puts [format "eco1: %s worst setup %.1f ps, worst hold %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "eco1: the final layout misses timing at the $corner corner"
  }
}
