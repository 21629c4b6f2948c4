# Routing layers of a net's wire, vias counted by their upper layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      dict set layers [$layer getRoutingLevel] [$layer getName]
    }
  }
  return [lmap level [lsort -integer [dict keys $layers]] {dict get $layers $level}]
}
