# PIN PLAN
# Every signal pin is fixed where release 1.2 put it, since the SoC is placed against that LEF. The table is
# generated from that LEF by pin_plan.py and is not edited by hand.
set plan_file [file dirname [info script]]/pin_plan.tsv
set plan [dict create]
set file [open $plan_file r]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "port\t*" $line] || [string trim $line] eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    utl::error FLW 70 "pin_plan.tsv: '$line' has [llength $fields] fields, 7 expected"
  }
  dict set plan [lindex $fields 0] [lrange $fields 1 end]
}
close $file

# PORTS AGAINST THE PLAN
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set unplanned [lmap name $ports {if {[dict exists $plan $name]} continue; set name}]
set absent [lmap name [dict keys $plan] {if {$name in $ports} continue; set name}]
if {[llength $unplanned] || [llength $absent]} {
  utl::error FLW 71 "pin plan and netlist differ: [llength $unplanned] ports not in the plan\
    ([join [lrange $unplanned 0 9] { }]), [llength $absent] planned ports not in the netlist ([join [lrange $absent 0 9] { }])"
}

# FIXED PINS
dict for {name entry} $plan {
  lassign $entry edge layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Each built rectangle is read back, because place_pin may snap a pin to a track or the die edge.
set die [$block getDieArea]
set moved {}
dict for {name entry} $plan {
  lassign $entry edge layer x y width height
  set expected [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] \
    [expr {$y + $height / 2}]] {ord::microns_to_dbu $value}]
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign [lindex $boxes 0] built_layer x1 y1 x2 y2
  set built_edge [expr {$y2 == [$die yMax] ? "north" : $y1 == [$die yMin] ? "south" : \
    $x2 == [$die xMax] ? "east" : $x1 == [$die xMin] ? "west" : "inside"}]
  if {[llength $boxes] != 1 || $built_layer ne $layer || [list $x1 $y1 $x2 $y2] ne $expected || $built_edge ne $edge} {
    lappend moved "$name (built $built_edge [join $boxes {, }], planned $edge $layer $expected)"
  }
}
if {[llength $moved]} {
  utl::error FLW 72 "[llength $moved] pins differ from the plan: [join [lrange $moved 0 4] {; }]"
}
utl::report "[dict size $plan] signal pins fixed from pin_plan.tsv"
