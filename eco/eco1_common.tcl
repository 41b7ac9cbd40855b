# ECO 1: procedures shared by the routing stage's scripts

# Read a file of names, one a line, into a dictionary
proc read_names {file} {
  set names {}
  set input [open $file]
  foreach name [split [string trim [read $input]] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $input
  return $names
}

# A wire's shapes as the path iterator gives them: {via x y} for a via, {layer x0 y0 x1 y1} for a
# segment, with the via and layer as database objects. The router's patches are not among them.
proc wire_path_boxes {wire} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes {}
  set paths [odb::new_dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list $via $x $y]
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $boxes
}
