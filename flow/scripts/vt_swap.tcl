# Threshold-voltage swap on the routed database
#
# The ingress stage's registers take their data about 350 ps after the input delay, while the
# other pipeline stages end near the worst stage, so the stage-balance report finds the ingress
# stage too early (run full4: 147.9 ps below the worst against 120 ps). The logic cells in the
# fan-in of those registers take their RVT twin here. A twin has the same footprint and pins,
# so no cell moves and no wire changes; only the threshold-voltage layer and the delays do.
# Cells on any path that would end below the margin keep their own threshold voltage.

set ::clock_tree_built 1
set stage_input 5_3_eco.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports/5_4_vt_swap
file mkdir $reports

set margin $::env(VT_SWAP_MARGIN_PS)
set twin_vt $::env(VT_SWAP_VT)
set twin_tag [string map {VT ""} $twin_vt]
if {$twin_vt ni $::env(ASAP7_USE_VT)} {
  error "the twin's threshold voltage $twin_vt is not among ASAP7_USE_VT ($::env(ASAP7_USE_VT))"
}

# Add the twins' cells to the database
read_lef -library $platform/lef/asap7sc7p5t_28_${twin_tag}_1x_220121a.lef

# Time the routed wires of the eco stage at both corners, and read the constraints again,
# because the port delays count from the mean clock arrival
read_spef -corner slow $::env(BUILD_DIR)/5_3_eco.spef
read_spef -corner fast $::env(BUILD_DIR)/5_3_eco.spef
read_sdc $::env(PROJECT_DIR)/flow/constraints/flow.sdc

# Worst slow-corner arrival at the data pins of the registers that a pattern names
proc worst_arrival {pattern} {
  set worst ""
  foreach pin [get_pins -quiet -hierarchical $pattern] {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} {
        set worst $arrival
      }
    }
  }
  if {$worst eq ""} {
    error "no arrival at $pattern"
  }
  return $worst
}

proc report_swap {stage} {
  global reports
  report_stage $stage
  puts [format "%s: ingress stage worst arrival %.1f ps, all registers %.1f ps" $stage \
    [worst_arrival $::env(VT_SWAP_PINS)] [worst_arrival */D]]
  puts [format "%s: %d pins over the slew limit, %d over the capacitance limit" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_swap "before the swap"
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]

# Pin shapes and obstructions of a master on the routing and cut layers, to show that its twin
# fits the same wires. The twins differ only on the threshold-voltage layers.
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Logic cells in the fan-in of the selected registers, without registers, clock gates and the
# clock tree's buffers
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
set candidates {}
foreach cell [get_fanin -to [get_pins -hierarchical $::env(VT_SWAP_PINS)] -flat -only_cells] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $clock_cells $name] || [regexp {^(DFF|SDF|ICG|TAP|FILL)} $master]} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
    continue
  }
  set skip 0
  foreach pattern $::env(VT_SWAP_SKIP) {
    if {[string match $pattern $base]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set twin ${base}_ASAP7_75t_$twin_tag
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  set db_twin [[ord::get_db] findMaster $twin]
  if {$db_twin eq "NULL"} {
    error "$twin has Liberty but no LEF"
  }
  if {[master_shapes [[ord::get_db] findMaster $master]] ne [master_shapes $db_twin]} {
    error "$twin does not have the pin shapes and obstructions of $master"
  }
  dict set candidates $name $master
}
if {![dict size $candidates]} {
  error "no logic cell with a $twin_vt twin in the fan-in of $::env(VT_SWAP_PINS)"
}

foreach {name master} $candidates {
  replace_cell $name [regsub {_(L|SL)$} $master _$twin_tag]
}
puts "swapped [dict size $candidates] cells to $twin_vt"
set counts {}
foreach master [dict values $candidates] {
  dict incr counts $master
}
puts "candidates by master: $counts"

# Put back the original cell of every swapped cell on a slow-corner path below the margin,
# until no such path holds one
set swapped $candidates
for {set round 1} {$round <= 50} {incr round} {
  set back {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
      -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]] {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        dict set back $name [dict get $swapped $name]
      }
    }
  }
  if {![dict size $back]} {
    break
  }
  foreach {name master} $back {
    replace_cell $name $master
    dict unset swapped $name
  }
  puts "round $round: [dict size $back] cells back on paths below $margin ps"
}
if {$round > 50} {
  error "paths below the margin still hold swapped cells after 50 rounds"
}
puts "kept [dict size $swapped] of [dict size $candidates] cells as $twin_vt"

report_swap "after the swap"
if {[sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
  report_check_types -max_slew -max_capacitance -violators
  error "the swap added slew or capacitance violations"
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/hold_$corner.rpt
}

# List the swapped cells
set channel [open $reports/swapped.tsv w]
puts $channel "name\tmaster"
foreach name [lsort [dict keys $swapped]] {
  puts $channel "$name\t[[[$block findInst $name] getMaster] getName]"
}
close $channel

check_placement -verbose
write_db $::env(BUILD_DIR)/5_4_vt_swap.odb
