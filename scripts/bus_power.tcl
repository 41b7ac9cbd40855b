# Data net switching power

# Check the inputs before the database is read
set stage $::env(BUS_POWER_STAGE)
set activity_file $::env(BUS_ACTIVITY)
set parasitics $::env(BUS_PARASITICS)
set power_share $::env(BUS_POWER_SHARE)
set net_share $::env(BUS_NET_SHARE)
if {![file readable $activity_file]} {
  error "activity file $activity_file is missing"
}
set listed_file ""
if {[info exists ::env(BUS_NETS)] && $::env(BUS_NETS) ne ""} {
  set listed_file $::env(BUS_NETS)
  if {![file readable $listed_file]} {
    error "net list $listed_file is missing"
  }
}

# Read the toggle rate of every pin and port, in transitions a second. The file is a table of
# Tcl assignments, one a line, that ends with the loop that applies them.
puts "bus power: reading $activity_file"
set file [open $activity_file]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string match "foreach *" $line]} {
    break
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]
      || ![string is double -strict $toggles] || ![string is double -strict $duty]} {
    close $file
    error "$activity_file line $line_number cannot be parsed: [string range $line 0 100]"
  }
  set density([subst -nocommands -novariables $name]) $toggles
}
close $file
if {![array size density]} {
  error "$activity_file holds no activity"
}
puts "bus power: [array size density] pins and ports with activity"

# The activity is read first, so that its checks run without a built stage
if {$parasitics ne "global_route" && ![file readable $parasitics]} {
  error "SPEF $parasitics is missing"
}

# Load the stage, and its wires into both corners
set stage_input $stage.odb
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set block [ord::get_db_block]
if {$parasitics eq "global_route"} {
  if {![grt::have_routes]} {
    error "$stage_input holds no global route"
  }
  puts "bus power: estimating parasitics from the global route"
  estimate_parasitics -global_routing
} else {
  puts "bus power: reading $parasitics into both corners"
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
}

# Take each corner's supply from its Liberty, SS for slow and FF for fast as corners.tcl reads them
set scenes {slow fast}
foreach {scene pattern} {slow *_SS_* fast *_FF_*} {
  set library [lindex [get_libs $pattern] 0]
  if {$library eq ""} {
    error "no $pattern Liberty is read for the $scene corner"
  }
  set supply($scene) [[$library default_operating_conditions] voltage]
}

# Sort the masters into registers, macros and repeaters
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set cell [sta::find_liberty_cell $name]
  if {[$master isBlock]} {
    set kind($name) macro
  } elseif {[$master isSequential]} {
    set kind($name) register
  } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    set kind($name) repeater
  } else {
    set kind($name) logic
  }
}
proc kind_of {inst} {
  return $::kind([[$inst getMaster] getName])
}
proc pin_key {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
}

# Give a net the toggle rate of its driver. A buffer or inverter passes on the rate of its input,
# so that repeaters added after the workload's netlist, whose names may belong to other cells
# there, take the rate of the signal they carry. A net whose driver has no entry takes the rate
# that most of its loads have.
proc net_density {net} {
  global density net_rate
  set name [$net getName]
  if {[info exists net_rate($name)]} {
    return $net_rate($name)
  }
  set net_rate($name) ""
  set rate ""
  foreach bterm [$net getBTerms] {
    set key [string map {\\ {}} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT" && [info exists density($key)]} {
      set rate $density($key)
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$rate ne ""} {
      break
    }
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {[kind_of $inst] eq "repeater"} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set rate [net_density [$input getNet]]
          }
        }
      } elseif {[info exists density([pin_key $iterm])]} {
        set rate $density([pin_key $iterm])
      }
    } elseif {[$iterm isInputSignal] && [kind_of $inst] ne "repeater"
              && [info exists density([pin_key $iterm])]} {
      dict incr loads $density([pin_key $iterm])
    }
  }
  if {$rate eq "" && [dict size $loads]} {
    set rate [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]
  }
  set net_rate($name) $rate
  return $rate
}

# Find the clock nets
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

# Work out each net's switching power, 0.5 C V^2 times its toggle rate, at both corners
puts "bus power: computing switching power"
set data_nets {}
set clock_count 0
set unresolved {}
set unannotated {}
foreach scene $scenes {
  set clock_power($scene) 0.0
  set data_power($scene) 0.0
}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set rate [net_density $net]
  set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  if {$rate eq ""} {
    if {$loads > 0} {
      lappend unresolved $name
    }
    continue
  }
  if {$parasitics ne "global_route" && $loads > 0} {
    foreach pin [sta::net_driver_pins $sta_net] {
      if {![sta::parasitics_annotated $pin [sta::find_scene slow]]} {
        lappend unannotated $name
      }
    }
  }
  set record [list $name $rate]
  foreach scene $scenes {
    set capacitance [$sta_net capacitance [sta::find_scene $scene] max]
    set power [expr {0.5 * $capacitance * $supply($scene) ** 2 * $rate}]
    lappend record $capacitance $power
  }
  if {$type eq "CLOCK" || [dict exists $clock_nets $name]} {
    incr clock_count
    set clock_power(slow) [expr {$clock_power(slow) + [lindex $record 3]}]
    set clock_power(fast) [expr {$clock_power(fast) + [lindex $record 5]}]
  } else {
    set data_power(slow) [expr {$data_power(slow) + [lindex $record 3]}]
    set data_power(fast) [expr {$data_power(fast) + [lindex $record 5]}]
    lappend data_nets $record
  }
}

# Stop on nets that carry a signal but have no activity or no extracted wires
if {[llength $unresolved]} {
  error "[llength $unresolved] nets have no activity in $activity_file, such as [lrange $unresolved 0 4]"
}
if {[llength $unannotated]} {
  error "[llength $unannotated] nets have no parasitics in $parasitics, such as [lrange $unannotated 0 4]"
}
if {![llength $data_nets]} {
  error "$stage_input has no data net"
}

# Rank the data nets at the slow corner, and take them from the top until they carry the power
# share or reach the net share
set ranked [lsort -real -decreasing -index 3 $data_nets]
set limit [expr {int(floor($net_share * [llength $ranked]))}]
set target [expr {$power_share * $data_power(slow)}]
set cumulative 0.0
set selected 0
foreach record $ranked {
  if {$cumulative >= $target || $selected >= $limit} {
    break
  }
  set cumulative [expr {$cumulative + [lindex $record 3]}]
  incr selected
}
set selected_share [expr {$cumulative / $data_power(slow)}]
if {$cumulative >= $target} {
  set stopped "the power share"
} else {
  set stopped "the net share"
}

# Collect the north-edge bus ports
set bus_ports {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(BUS_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      lappend bus_ports $bterm
      break
    }
  }
}
if {![llength $bus_ports]} {
  error "no port matches $::env(BUS_PORTS)"
}

# Mark the nets from each input to its port registers, and from the port registers of each
# output to its pin, through whatever logic lies between
proc add_bus_net {net group} {
  global bus_group clock_nets
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [dict exists $clock_nets [$net getName]] || [info exists bus_group([$net getName])]} {
    return 0
  }
  set bus_group([$net getName]) $group
  return 1
}
set port_registers {}
foreach bterm $bus_ports {
  set group [lindex [split [$bterm getName] _] 0]
  set queue [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![add_bus_net $net $group]} {
      continue
    }
    # From an input, follow each load's outputs forward; from an output, each driver's inputs back
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set role [kind_of $inst]
      set facing [expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$facing || $role eq "macro"} {
        continue
      }
      if {$role eq "register"} {
        dict set port_registers [$inst getName] [list $inst $group]
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}

# Add the nets from the port registers into the units, through buffers and inverters
foreach {name entry} $port_registers {
  lassign $entry inst group
  set queue {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      lappend queue [$output getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    add_bus_net $net $group
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [kind_of [$iterm getInst]] eq "repeater"} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"
              && ![info exists bus_group([[$output getNet] getName])]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

# Sum the buses by group
set groups {}
foreach bterm $bus_ports {
  set group [lindex [split [$bterm getName] _] 0]
  if {$group ni $groups} {
    lappend groups $group
  }
}
foreach group [concat $groups total] {
  foreach field {nets power_slow power_fast selected selected_power} {
    set bus($group,$field) 0
  }
}
set rank 0
foreach record $ranked {
  lassign $record name rate cap_slow power_slow cap_fast power_fast
  incr rank
  if {![info exists bus_group($name)]} {
    continue
  }
  foreach group [list $bus_group($name) total] {
    incr bus($group,nets)
    set bus($group,power_slow) [expr {$bus($group,power_slow) + $power_slow}]
    set bus($group,power_fast) [expr {$bus($group,power_fast) + $power_fast}]
    if {$rank <= $selected} {
      incr bus($group,selected)
      set bus($group,selected_power) [expr {$bus($group,selected_power) + $power_slow}]
    }
  }
}

# Sum the listed nets
if {$listed_file ne ""} {
  set listed_names {}
  set file [open $listed_file]
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      dict set listed_names [string trim $line] 1
    }
  }
  close $file
  set listed_found 0
  set listed_slow 0.0
  set listed_fast 0.0
  foreach record $ranked {
    if {[dict exists $listed_names [lindex $record 0]]} {
      incr listed_found
      set listed_slow [expr {$listed_slow + [lindex $record 3]}]
      set listed_fast [expr {$listed_fast + [lindex $record 5]}]
    }
  }
}

# Write the ranking, the selected bus nets and the report
set reports $::env(BUILD_DIR)/reports/bus_power
file mkdir $reports
set file [open $reports/${stage}_nets.tsv w]
puts $file "rank\tnet\tbus\tselected\ttoggles_per_s\tcap_slow_ff\tpower_slow_uw\tpower_fast_uw"
set rank 0
foreach record $ranked {
  lassign $record name rate cap_slow power_slow cap_fast power_fast
  incr rank
  set group [expr {[info exists bus_group($name)] ? $bus_group($name) : "-"}]
  puts $file [format "%d\t%s\t%s\t%s\t%.4g\t%.3f\t%.4f\t%.4f" $rank $name $group \
    [expr {$rank <= $selected ? "yes" : "no"}] $rate [expr {$cap_slow * 1e15}] \
    [expr {$power_slow * 1e6}] [expr {$power_fast * 1e6}]]
}
close $file

set file [open $reports/${stage}_bus_selected.txt w]
puts $file "# selected north-edge bus nets of $stage, written by scripts/bus_power.tcl"
foreach record [lrange $ranked 0 [expr {$selected - 1}]] {
  if {[info exists bus_group([lindex $record 0])]} {
    puts $file [lindex $record 0]
  }
}
close $file

proc mw {watts} {
  return [format "%.3f" [expr {$watts * 1e3}]]
}
proc percent {part whole} {
  if {$whole == 0} {
    return "-"
  }
  return [format "%.1f%%" [expr {100.0 * $part / $whole}]]
}
set lines {}
lappend lines "Data net switching power of $stage"
lappend lines ""
lappend lines "Activity:   $activity_file ([array size density] pins and ports)"
lappend lines "Parasitics: $parasitics"
lappend lines [format "Supply:     slow %.2f V, fast %.2f V" $supply(slow) $supply(fast)]
lappend lines ""
lappend lines "Nets                    slow (mW)  fast (mW)"
lappend lines [format "%-5d data nets       %10s %10s" [llength $ranked] [mw $data_power(slow)] [mw $data_power(fast)]]
lappend lines [format "%-5d clock nets      %10s %10s" $clock_count [mw $clock_power(slow)] [mw $clock_power(fast)]]
lappend lines [format "      all nets        %10s %10s" [mw [expr {$data_power(slow) + $clock_power(slow)}]] \
  [mw [expr {$data_power(fast) + $clock_power(fast)}]]]
lappend lines ""
lappend lines [format "Selection: %d nets (%s of the data nets, cap %s) carry %s mW, %s of the data net power, stopped by %s" \
  $selected [percent $selected [llength $ranked]] [percent $limit [llength $ranked]] [mw $cumulative] \
  [percent $cumulative $data_power(slow)] $stopped]
lappend lines ""
lappend lines "North-edge buses: ports $::env(BUS_PORTS), [dict size $port_registers] port registers"
lappend lines ""
lappend lines "Group   Nets  Selected  Slow (mW)  Fast (mW)  Share of data  Share of selection"
foreach group [concat $groups total] {
  lappend lines [format "%-6s %5d %9d %10s %10s %14s %19s" $group $bus($group,nets) $bus($group,selected) \
    [mw $bus($group,power_slow)] [mw $bus($group,power_fast)] [percent $bus($group,power_slow) $data_power(slow)] \
    [percent $bus($group,selected_power) $cumulative]]
}
if {$listed_file ne ""} {
  lappend lines ""
  lappend lines [format "Listed nets: %d of %d found, %s mW slow, %s mW fast, %s of the data net power" \
    $listed_found [dict size $listed_names] [mw $listed_slow] [mw $listed_fast] [percent $listed_slow $data_power(slow)]]
  lappend lines "List: $listed_file"
}
lappend lines ""
lappend lines "Highest 20 data nets at the slow corner"
lappend lines ""
lappend lines "Rank  Power (uW)  Cap (fF)  Toggles (1/ns)  Bus   Net"
set rank 0
foreach record [lrange $ranked 0 19] {
  lassign $record name rate cap_slow power_slow
  incr rank
  lappend lines [format "%4d %11.3f %9.2f %15.3f  %-5s %s" $rank [expr {$power_slow * 1e6}] [expr {$cap_slow * 1e15}] \
    [expr {$rate * 1e-9}] [expr {[info exists bus_group($name)] ? $bus_group($name) : "-"}] $name]
}
set file [open $reports/$stage.rpt w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 [expr {[lsearch $lines "Highest*"] - 2}]] \n]
puts "bus power: wrote $reports/$stage.rpt"
