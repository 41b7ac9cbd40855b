# Hold endpoints by class
#
# report_hold_classes STAGE MARGIN_PS FILE counts, at each corner, the endpoints whose hold slack
# is under the margin, sorted into classes by the worst path's ends, and gives the worst slack of
# each class:
#   scan_shift      a register's scan input (SI), fed along a chain
#   input_port      a register or SRAM pin fed from an input port
#   sram_input      an SRAM input pin fed from a register
#   register        a register's data or enable pin fed from a register or an SRAM
#   output_port     an output port
# An endpoint that fits no class stops the report, so that no count is silently short.

proc hold_class {path} {
  # The path's pins run backwards, to the clock port for a register's launch and to the input
  # port itself for a port's
  set end_pin [$path pin]
  set end [get_full_name $end_pin]
  set start [get_full_name [lindex [[$path path] pins] end]]
  set start_port [expr {[llength [get_ports -quiet $start]] > 0 && $start ne "core_clk"}]
  if {[llength [get_ports -quiet $end]]} {
    return output_port
  }
  set end_inst [lindex [split [string map {\\/ |} $end] /] 0]
  set master [get_property [get_cells [string map {| \\/} $end_inst]] ref_name]
  set end_name [get_property $end_pin lib_pin_name]
  if {$start_port} {
    return input_port
  }
  if {[string match fakeregfile* $master]} {
    return sram_input
  }
  if {$end_name eq "SI"} {
    return scan_shift
  }
  if {[string match SDFH* $master] || [string match DFF* $master] || [string match ICG* $master]} {
    return register
  }
  error "hold_classes: no class for the endpoint $end ($master/$end_name) from $start"
}

proc report_hold_classes {stage margin_ps file} {
  set out [open $file a]
  puts $out "# $stage: hold endpoints under $margin_ps ps of slack, by class"
  puts $out [format "%-8s %-12s %8s %12s" corner class endpoints worst_ps]
  foreach corner {slow fast} {
    set counts {}
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin_ps * 1e-12}]]
    foreach path $paths {
      set class [hold_class $path]
      set slack [expr {[$path slack] * 1e12}]
      dict incr counts $class
      if {![dict exists $counts worst_$class] || $slack < [dict get $counts worst_$class]} {
        dict set counts worst_$class $slack
      }
    }
    foreach class {scan_shift input_port sram_input register output_port} {
      if {[dict exists $counts $class]} {
        puts $out [format "%-8s %-12s %8d %12.1f" $corner $class [dict get $counts $class] \
          [dict get $counts worst_$class]]
      } else {
        puts $out [format "%-8s %-12s %8d %12s" $corner $class 0 -]
      }
    }
  }
  close $out
}
