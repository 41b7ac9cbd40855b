# Clock arrival report

# Load a saved stage with both corners, on the final SPEF where one exists for it
set ::clock_tree_built 1
set stage_input $::env(REPORT_INPUT)
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set stage [file rootname $stage_input]
set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
  puts "reading $spef"
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} elseif {[grt::have_routes]} {
  puts "estimating parasitics from the global route"
  estimate_parasitics -global_routing
} else {
  puts "estimating parasitics from the placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Read every register's arrival, as the port budgets in the SDC count it
puts "reading register clock arrivals"
set clock core_clk
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies $clock]} {
  error "no register clock pin of $clock has an arrival"
}
set sinks [dict get $latencies $clock]
set period [get_property [get_clocks $clock] period]
set window [expr {max(0.05 * $period, 30.0)}]
puts "[dict size $sinks] register clock pins, period $period ps, port window $window ps"

# Find the registers that ports reach or that drive ports
puts "finding port registers"
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set port_pins {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [sta::get_full_name [[$path_end target_clk_path] pin]]
  dict set port_pins $pin 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_pins [sta::get_full_name $pin] 1
}
set port_sinks {}
dict for {pin corners} $sinks {
  if {[dict exists $port_pins [sta::get_full_name $pin]]} {
    lappend port_sinks $pin
  }
}
if {![llength $port_sinks]} {
  error "no port register found"
}
puts "[llength $port_sinks] port registers"

# Summarize each corner, and hold the slow corner to the tree's targets
set insertion_target $::env(CLOCK_INSERTION_MAX_PS)
set skew_target $::env(CLOCK_SKEW_MAX_PS)
set misses {}
foreach corner [dict keys [dict get $sinks [lindex [dict keys $sinks] 0]]] {
  set values {}
  dict for {pin corners} $sinks {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%s: insertion delay mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps" \
    $corner $mean $low $high [expr {$high - $low}]]
  if {$corner eq "slow"} {
    if {$mean > $insertion_target} {
      lappend misses [format "insertion delay %.1f ps over %s ps" $mean $insertion_target]
    }
    if {$high - $low > $skew_target} {
      lappend misses [format "skew %.1f ps over %s ps" [expr {$high - $low}] $skew_target]
    }
  }

  set worst 0
  set worst_pin ""
  set over 0
  set port_values {}
  foreach pin $port_sinks {
    set latency [expr {[dict get $sinks $pin $corner] * 1e12}]
    lappend port_values $latency
    set off [expr {abs($latency - $mean)}]
    if {$off > $window} {
      incr over
    }
    if {$off >= $worst} {
      set worst $off
      set worst_pin [sta::get_full_name $pin]
    }
  }
  puts [format "%s: port registers from %.1f to %.1f ps, worst %.1f ps from the mean at %s, %d of %d outside %.1f ps" \
    $corner [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $worst $worst_pin \
    $over [llength $port_sinks] $window]
  if {$over} {
    lappend misses "$over port registers outside the window at $corner"
  }

  # Show where the SRAM clock pins arrive against the registers
  foreach pin [get_pins -hierarchical */rclk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival $clock $corner]} {
      error "[sta::get_full_name $pin] has no arrival at $corner"
    }
    puts [format "%s: %s at %.1f ps, %+.1f ps from the mean" $corner [sta::get_full_name $pin] \
      [expr {[dict get $arrival $clock $corner] * 1e12}] [expr {[dict get $arrival $clock $corner] * 1e12 - $mean}]]
  }
}

# Give the verdict against the targets
if {[llength $misses]} {
  foreach miss $misses {
    puts "clock report: $miss"
  }
  error "clock report: [llength $misses] targets missed"
}
puts "clock report: slow insertion within $insertion_target ps, skew within $skew_target ps, port registers within the window"
