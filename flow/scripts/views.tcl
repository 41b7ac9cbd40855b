# Hand-off views

# Silence the kit's known Liberty warnings
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set views $::env(BUILD_DIR)/views
set step $::env(VIEW_STEP)
file mkdir $views

# Read one corner's Liberty of every Vt in use, and the SRAMs' only view
proc read_corner_liberty {corner} {
  global lib_dir
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      # The kit names its RVT FF file of the SIMPLE group twice, once through a link
      set paths {}
      foreach path [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] {
        if {[file type $path] ne "link"} {
          lappend paths $path
        }
      }
      if {[llength $paths] != 1} {
        error "expected one $group $vt $corner Liberty, found $paths"
      }
      read_liberty -corner $corner [lindex $paths 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$name.lib
  }
}

# Put header lines ahead of a written view
proc write_header {path args} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file [join $args \n]
  puts -nonewline $file $text
  close $file
}

# Read the largest first table value of each arc in a timing view, by pin and timing type
proc read_view_arcs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set arcs {}
  foreach pin_group [lrange [split [string map {"pin(\"" \x01} $text] \x01] 1 end] {
    set pin [lindex [split $pin_group \"] 0]
    foreach timing_group [lrange [split [string map {"timing()" \x01} $pin_group] \x01] 1 end] {
      if {![regexp {timing_type : (\w+);} $timing_group -> type]} {
        error "$path: arc of $pin without a timing type"
      }
      set values {}
      foreach {-> value} [regexp -all -inline \
          {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*(?:index_1\([^)]*\);\s*)?values\("\s*([-0-9.eE+]+)} \
          $timing_group] {
        lappend values $value
      }
      if {![llength $values]} {
        error "$path: $type arc of $pin has no values"
      }
      dict set arcs $pin $type [tcl::mathfunc::max {*}$values]
    }
  }
  return $arcs
}

if {$step in {abstract shift ss tt ff}} {
  # Load the final database at the step's corners, with the routed parasitics. The SPEF is read
  # ahead of the constraints, as in sign-off, because the port delays take their reference
  # register from the timed tree, and without parasitics they take another one.
  if {$step in {abstract shift}} {
    set corners {SS TT FF}
  } else {
    set corners [string toupper $step]
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_liberty $corner
  }
  read_db $::env(BUILD_DIR)/6_final.odb
  foreach corner $corners {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
  }

  # Leave the port drivers out of a timing view. write_timing_model would count the clock
  # port's BUFx2 into every arc (about 64 ps at SS in run full2), where the integrator's own
  # driver belongs.
  if {$step in {ss tt ff}} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {
      puts "timing view: driving cell left out"
    }
  }

  # Read the mode's constraints on the built tree
  set mode [expr {$step eq "shift" ? "shift" : "func"}]
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/flow/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Name the generator and the run on the first line of each committed view
  set origin "written by make views (flow/scripts/views.tcl) from run $::env(VIEW_RUN)"
  if {$step eq "abstract"} {
    # Write the constraints as signed off, and the abstract with its M9 supply pins
    write_sdc -no_timestamp $views/pyramid_scaler_func.sdc
    write_abstract_lef -bloat_occupied_layers $views/pyramid_scaler.lef
    write_header $views/pyramid_scaler.lef "# pyramid_scaler abstract, $origin"
  } elseif {$step eq "shift"} {
    write_sdc -no_timestamp $views/pyramid_scaler_shift.sdc
  } else {
    # Write the corner's timing view
    set lib $views/pyramid_scaler_$step.lib
    write_timing_model -library_name pyramid_scaler_$step -cell_name pyramid_scaler $lib
    write_header $lib "/* pyramid_scaler timing view at [string toupper $step], $origin */" \
      "/* The SRAMs are timed on the kit's abstract fakeregfile models, so these figures are estimates */"
  }
} elseif {$step eq "check"} {
  # Read the abstract back with the kit's technology
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/pyramid_scaler.lef
  set master [[ord::get_db] findMaster pyramid_scaler]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "pyramid_scaler.lef holds no block pyramid_scaler"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {![dict size $layers]} {
      error "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[dict keys $layers] ne "M9"} {
        error "supply pin [$mterm getName] is on [dict keys $layers], not M9 alone"
      }
      dict set supplies [$mterm getName] [$mterm getSigType]
    }
    lappend lef_pins [$mterm getName]
  }
  if {![dict exists $supplies VDD] || [dict get $supplies VDD] ne "POWER" ||
      ![dict exists $supplies VSS] || [dict get $supplies VSS] ne "GROUND"} {
    error "the abstract needs VDD as power and VSS as ground, found $supplies"
  }
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $blocked $layer]} {
      error "the abstract has no obstruction on $layer"
    }
  }
  puts [format "abstract: %.3f x %.3f um, %d signal pins, VDD and VSS on M9" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [expr {[llength $lef_pins] - 2}]]

  # Read each timing view, and match its ports to the abstract's pins. The views carry VDD and
  # VSS as plain pins without arcs, because write_timing_model writes no pg_pin groups.
  foreach corner {ss tt ff} {
    read_liberty $views/pyramid_scaler_$corner.lib
    set cell [[sta::find_liberty pyramid_scaler_$corner] find_liberty_cell pyramid_scaler]
    if {$cell eq "NULL"} {
      error "pyramid_scaler_$corner.lib holds no cell pyramid_scaler"
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend lib_pins [[$members next] name]
        }
        $members finish
      } else {
        lappend lib_pins [$port name]
      }
    }
    $ports finish
    if {[lsort $lib_pins] ne [lsort $lef_pins]} {
      error "pyramid_scaler_$corner.lib and pyramid_scaler.lef differ in their pins"
    }
    set arcs($corner) [read_view_arcs $views/pyramid_scaler_$corner.lib]
  }

  # Hold every clock-to-output arc and the insertion delay to SS > TT > FF
  set outputs {}
  dict for {pin types} $arcs(ss) {
    if {[dict exists $types rising_edge]} {
      lappend outputs $pin
    }
  }
  if {![llength $outputs]} {
    error "the SS view has no clock-to-output arc"
  }
  foreach pin [concat $outputs core_clk] {
    set type [expr {$pin eq "core_clk" ? "max_clock_tree_path" : "rising_edge"}]
    set delays {}
    foreach corner {ss tt ff} {
      if {![dict exists $arcs($corner) $pin $type]} {
        error "the [string toupper $corner] view has no $type arc at $pin"
      }
      lappend delays [dict get $arcs($corner) $pin $type]
    }
    lassign $delays slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
      error "$pin $type is not slowest at SS and fastest at FF: $delays ps"
    }
  }

  # Check the netlist and the parasitics
  set file [open $views/pyramid_scaler.v]
  set netlist [read $file]
  close $file
  if {![regexp {(?n)^module pyramid_scaler\s*\(} $netlist]} {
    error "pyramid_scaler.v has no module pyramid_scaler"
  }
  set file [open $views/pyramid_scaler.spef]
  set header [read $file 4096]
  close $file
  if {![regexp {\*DESIGN "pyramid_scaler"} $header]} {
    error "pyramid_scaler.spef is not the parasitics of pyramid_scaler"
  }

  # Report the figures at each corner, the larger of rise and fall on the smallest load
  set slowest [lindex [lsort -real -decreasing -index 1 [lmap pin $outputs {
    list $pin [dict get $arcs(ss) $pin rising_edge]}]] 0 0]
  set fastest [lindex [lsort -real -index 1 [lmap pin $outputs {
    list $pin [dict get $arcs(ff) $pin rising_edge]}]] 0 0]
  set setup_pins {}
  dict for {pin types} $arcs(ss) {
    if {[dict exists $types setup_rising]} {
      lappend setup_pins [list $pin [dict get $types setup_rising]]
    }
  }
  set setup_pin [lindex [lsort -real -decreasing -index 1 $setup_pins] 0 0]
  file mkdir $::env(BUILD_DIR)/reports/views
  set report [open $::env(BUILD_DIR)/reports/views/figures.rpt w]
  puts $report [format "%-6s %22s %22s %22s %22s %22s" corner "clock insertion min" "clock insertion max" \
    "clk-to-q $slowest" "clk-to-q $fastest" "setup $setup_pin"]
  foreach corner {ss tt ff} {
    puts $report [format "%-6s %22.1f %22.1f %22.1f %22.1f %22.1f" [string toupper $corner] \
      [dict get $arcs($corner) core_clk min_clock_tree_path] [dict get $arcs($corner) core_clk max_clock_tree_path] \
      [dict get $arcs($corner) $slowest rising_edge] [dict get $arcs($corner) $fastest rising_edge] \
      [dict get $arcs($corner) $setup_pin setup_rising]]
  }
  close $report
  puts "views: [llength $outputs] clock-to-output arcs slowest at SS and fastest at FF"
} elseif {$step eq "netlist"} {
  # Read the netlist, parasitics and constraints back on their own at SS
  define_corners SS
  read_corner_liberty SS
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach name {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$name.lef
  }
  read_verilog $views/pyramid_scaler.v
  link_design pyramid_scaler
  read_spef $views/pyramid_scaler.spef
  read_sdc $views/pyramid_scaler_func.sdc

  # Report the slack that the handed-off files give
  file mkdir $::env(BUILD_DIR)/reports/views
  set report [open $::env(BUILD_DIR)/reports/views/netlist.rpt w]
  puts $report [format "netlist at SS: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $report
} else {
  error "unknown view step $step"
}
