# Cell and pin dump for the layout picture

# Open the database
set database $::env(LAYOUT_DB)
set dump $::env(LAYOUT_CELLS)
if {![file exists $database]} {
  puts "layout_cells: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Write the design, database unit and die
set out [open $dump w]
set die [$block getDieArea]
puts $out "design [$block getName]"
puts $out "units [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write every cell except the fillers, with the ids of its signal nets
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getId]
    }
  }
  if {$nets eq {}} {
    set nets -
  }
  set box [$inst getBBox]
  puts $out "cell [$inst getName] [$master getName] $type [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $nets ,]"
  incr cells
}

# Write the signal pins
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr pins
    }
  }
}
close $out
puts "layout_cells: $cells cells and $pins pin shapes written to $dump"
