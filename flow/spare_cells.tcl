set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# CLUSTER CONTENTS
# Gates for a datapath fix (sum and compare bits, carries, selects), gates for a control fix (enables, valid and
# ready terms, counter and state decodes), a buffer for a long new wire and two scan flops for a new register.
set spare_kinds {
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L
  inv_1   INVx2_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  xor2    XOR2x2_ASAP7_75t_L
  xnor2   XNOR2x2_ASAP7_75t_L
  maj     MAJx2_ASAP7_75t_L
  buf     BUFx4_ASAP7_75t_L
  flop_0  SDFHx1_ASAP7_75t_L
  flop_1  SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# GRID
# Every other column stands on the middle of an SRAM channel, so the column pitch is half the SRAM pair pitch.
# Rows are whole placement rows at about the same pitch, starting half a pitch above the core edge.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
set channel_centres {}
foreach {left right} $sram_boxes {
  lappend channel_centres [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
}
set pitch_x [expr {([lindex $channel_centres 1] - [lindex $channel_centres 0]) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set pitch_y [expr {round(double($pitch_x) / $row_height) * $row_height}]

set first_x [expr {[lindex $channel_centres 0] - (([lindex $channel_centres 0] - [$core xMin]) / $pitch_x) * $pitch_x}]
set columns {}
for {set x $first_x} {$x < [$core xMax]} {incr x $pitch_x} {
  lappend columns $x
}
set rows {}
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  lappend rows $y
}

# A cluster fits in four rows two flops wide. Points whose cluster would reach an SRAM or its 2 um halo are left
# out, so that only the channel points remain in the SRAM band.
set cluster_width [expr {2 * [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]}]
set cluster_height [expr {4 * $row_height}]
set halo [ord::microns_to_dbu 2.0]

# CLUSTERS
# Every input of a cluster is held low by the cluster's own tie, the flops' clock, scan-enable and scan-in pins
# included. Each pipeline stage has its own clock gate, so a fix that takes a spare flop must move its clock pin to
# that stage's gated net in any case, and until then the flop costs no clock power and no tree sink.
set clusters 0
set spare_area 0
for {set row 0} {$row < [llength $rows]} {incr row} {
  set y [lindex $rows $row]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    set left [expr {(($x - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
    set bottom [expr {(($y - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    set blocked 0
    foreach box $sram_boxes {
      lassign $box x0 y0 x1 y1
      if {$left < $x1 + $halo && $left + $cluster_width > $x0 - $halo
          && $bottom < $y1 + $halo && $bottom + $cluster_height > $y0 - $halo} {
        set blocked 1
      }
    }
    if {$blocked} continue

    set prefix spare_${column}_$row
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $left $bottom
    $tie setPlacementStatus PLACED
    set cursor [expr {$left + [$tie_master getWidth]}]
    set level $bottom
    incr spare_area [expr {[$tie_master getWidth] * $row_height}]

    foreach {kind master_name} $spare_kinds {
      set master [$db findMaster $master_name]
      if {$cursor + [$master getWidth] > $left + $cluster_width} {
        set cursor $left
        incr level $row_height
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $cursor $level
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      incr spare_area [expr {[$master getWidth] * $row_height}]
    }
    incr clusters
  }
}

# HOLDS
# Gates, ties and tie nets are dont_touch, so repair and buffer removal leave them. The flops are left free,
# because a dont_touch flop stops the tree builder (ODB-0370). global_connect skips dont_touch cells (ODB-0383),
# so the supplies are connected first.
global_connect
set_dont_touch [get_cells spare_* -filter "ref_name !~ SDFH*"]
set_dont_touch [get_nets spare_*_low]

# SHARE OF THE CELL AREA
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::report [format "Spare grid %d columns by %d rows, pitch %.2f x %.2f um, %d clusters of %d cells and a tie" \
  [llength $columns] [llength $rows] [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] $clusters \
  [expr {[llength $spare_kinds] / 2}]]
utl::report [format "Spare cells %d, %.1f um2, %.2f%% of the other %.1f um2 of standard cells" \
  [expr {$clusters * ([llength $spare_kinds] / 2 + 1)}] [expr {$spare_area / $dbu_area}] \
  [expr {100.0 * $spare_area / ($cell_area - $spare_area)}] [expr {($cell_area - $spare_area) / $dbu_area}]]
