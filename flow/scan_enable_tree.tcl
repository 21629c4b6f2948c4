set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE LOADS
# Every pin behind the scan_en port is collected, through any buffers already on it, and those buffers go.
set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      utl::error FLW 70 "scan_en passes through inverter [$inst getName]"
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# LEGAL POINTS
# A buffer goes at the centre of its loads unless that point is off the core, on an SRAM or its 2 um halo, or in
# a channel blockage. It then takes the place of the load nearest to the centre, and detailed placement moves it
# to the next free site.
set core [$block getCoreArea]
set keep_outs {}
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc legal_point {x y} {
  global core keep_outs
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Nearest legal point straight up, down, left or right, in 1 um steps, within 100 um
proc nearest_legal {x y} {
  set step [ord::microns_to_dbu 1.0]
  for {set distance 0} {$distance <= 100 * $step} {incr distance $step} {
    foreach {dx dy} {0 1 0 -1 -1 0 1 0} {
      set point_x [expr {$x + $dx * $distance}]
      set point_y [expr {$y + $dy * $distance}]
      if {[legal_point $point_x $point_y]} {
        return [list $point_x $point_y]
      }
    }
  }
  return [list $x $y]
}

proc buffer_point {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    lassign $item x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {int($sum_x / [llength $group])}]
  set y [expr {int($sum_y / [llength $group])}]
  if {[legal_point $x $y]} {
    return [list $x $y]
  }
  set best inf
  foreach item $group {
    lassign $item item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $item_x $item_y]
    }
  }
  return $point
}

# CLUSTERS
# Loads are split along the wider side of their bounding box into as many groups as the fanout cap requires,
# so every group holds close to the cap.
proc partition {items limit} {
  set count [llength $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $items]
  }
  set x_values [lmap item $items {lindex $item 0}]
  set y_values [lmap item $items {lindex $item 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $items]
  set split [expr {$count * ($groups / 2) / $groups}]
  return [concat [partition [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [partition [lrange $sorted $split end] $limit]]
}

proc new_buffer {name master x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  return $buffer
}

# One level of the tree: a buffer for each cluster of the level below, returned as loads for the level above
proc build_level {items limit master prefix} {
  set level {}
  set index 0
  foreach group [partition $items $limit] {
    lassign [buffer_point $group] x y
    set buffer [new_buffer ${prefix}_$index $master $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend level [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $level
}

# LEVELS
# Leaves drive at most 20 SE pins, clusters 12 leaves and branches 8 clusters. On this block that gives about 570
# leaves, 48 clusters and 6 branches, each branch covering about 60 um square.
set items {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend items [list $x $y $iterm]
}
set leaves [build_level $items 20 [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_leaf]
set clusters [build_level $leaves 12 [$db findMaster BUFx6f_ASAP7_75t_L] scan_enable_cluster]
set branches [build_level $clusters 8 [$db findMaster BUFx8_ASAP7_75t_L] scan_enable_branch]

# ROOT AND TRUNKS
# The root sits at the port. Each branch is reached by its own trunk with a repeater every 60 um. With the root
# driving all six branches directly, the far branch read 557 ps of slew at SS on placement parasitics.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
if {[$pin_box xMin] < [$core xMin]} {
  set root_x [expr {[$core xMin] + [$trunk_master getWidth]}]
} else {
  set root_x [expr {[$core xMax] - [$trunk_master getWidth]}]
}
set root_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$trunk_master getHeight])}]
set root [new_buffer scan_enable_root $trunk_master $root_x $root_y]
[$root findITerm A] connect $port_net
set root_net [[$root findITerm Y] getNet]

set repeat_length [ord::microns_to_dbu 60.0]
set repeaters 0
set index 0
foreach branch $branches {
  lassign $branch x y pin
  set feed $root_net
  set steps [expr {int((abs($x - $root_x) + abs($y - $root_y)) / $repeat_length)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set repeater_x [expr {int($root_x + $fraction * ($x - $root_x))}]
    set repeater_y [expr {int($root_y + $fraction * ($y - $root_y))}]
    lassign [nearest_legal $repeater_x $repeater_y] repeater_x repeater_y
    set repeater [new_buffer scan_enable_trunk_${index}_$step $trunk_master $repeater_x $repeater_y]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm Y] getNet]
    incr repeaters
  }
  $pin connect $feed
  incr index
}
utl::report [format "Scan enable tree: %d SE pins, %d leaves, %d clusters, %d branches, %d trunk repeaters, %d old buffers removed" \
  [llength $loads] [llength $leaves] [llength $clusters] [llength $branches] $repeaters [llength $old_buffers]]

# SLEW ON THE TREE
# The tree must meet its own target at SS on placement parasitics, with room left below the Liberty limit of
# 320 ps for routing, so that repair_design after it finds nothing to do. Case analysis hides the net's slews,
# so scan_en is freed while they are read.
set slew_target 180.0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin ""
set tree_pins $loads
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    lappend tree_pins [$inst findITerm A]
  }
}
foreach iterm $tree_pins {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
set_case_analysis 0 [get_ports scan_en]
utl::report [format "Scan enable tree: worst slew %.1f ps at %s, target %.1f ps" $worst_slew $worst_pin $slew_target]
if {$worst_slew > $slew_target} {
  utl::error FLW 72 [format "scan enable tree slew %.1f ps at %s exceeds %.1f ps" $worst_slew $worst_pin $slew_target]
}
