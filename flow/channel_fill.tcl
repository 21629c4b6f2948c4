# Channel fill: cell area over the row area between the halos of each SRAM pair, blocked middle included
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
set halo [ord::microns_to_dbu 2.0]
foreach {left right} $sram_boxes {
  set x0 [expr {[lindex $left 2] + $halo}]
  set x1 [expr {[lindex $right 0] - $halo}]
  set y0 [lindex $left 1]
  set y1 [lindex $left 3]
  set cell_area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr cell_area [expr {[$box getDX] * [$box getDY]}]
    }
  }
  utl::report [format "Channel %.2f-%.2f um: %.1f%% full" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
    [expr {100.0 * $cell_area / (double($x1 - $x0) * ($y1 - $y0))}]]
}
