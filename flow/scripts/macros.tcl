# Macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL_UM)
set macro_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Pairs from west to east, the left one mirrored so that both pin edges face the channel
set macro_pairs {
  {octave1 *u_octave1?*u_store_even?* *u_octave1?*u_store_odd?*}
  {motion  *u_motion?*u_store_even?*  *u_motion?*u_store_odd?*}
  {middle  *u_octave2?*u_store?*      *u_octave3?*u_store?*}
  {trim0   *u_trim0?*u_store_even?*   *u_trim0?*u_store_odd?*}
  {trim1   *u_trim1?*u_store_even?*   *u_trim1?*u_store_odd?*}
}

# Collect the SRAMs by master
set macros {}
foreach inst [$block getInsts] {
  if {[string match $::env(MACRO_MASTERS) [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
puts "found [llength $macros] macros"

proc find_macro {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Center each pair over its stretch, with the left macro on the 0.432 um placement grid
set x_grid 0.432
set placed {}
foreach pair $macro_pairs stretch [lrange $stretches 0 4] {
  lassign $pair unit left_pattern right_pattern
  set left [find_macro $macros $left_pattern]
  set right [find_macro $macros $right_pattern]
  set left_width [expr {[[$left getMaster] getWidth] / double($dbu)}]
  set right_width [expr {[[$right getMaster] getWidth] / double($dbu)}]
  set center [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2.0}]
  set left_x [expr {$x_grid * round(($center - ($left_width + $channel + $right_width) / 2.0) / $x_grid)}]
  set right_x [expr {$left_x + $left_width + $channel}]
  foreach inst [list $left $right] x [list $left_x $right_x] orient {MY R0} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "%-8s %-40s %s at %.3f %.3f" $unit [$inst getName] $orient $x $macro_y]
  }
}
if {[llength $placed] != [llength $macros]} {
  error "placed [llength $placed] of [llength $macros] macros"
}

# Check that the pins of every macro land on the M4 tracks
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
foreach inst $placed {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - $m4_offset) % $m4_pitch != 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}
