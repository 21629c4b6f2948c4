set block [ord::get_db_block]
set chain_count 12

proc pin_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_min_rise]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CHAINS AS STITCHED
# Each chain is followed back from its scan-out port. Lockup latches split it into clock segments, which
# alternate between core_clk and another clock. Buffers on the way are passed over, and the net that fed the
# first SI pin (the port or its buffer) stays the head of the chain.
set chains {}
set wire_before 0
set leaf_changes_before 0
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set segments {{}}
  set latches {}
  set path_buffers {}
  set net $scan_out_net
  set last_name "scan_out\[$index\]"
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 80 "chain $index has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set last_name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $last_name]} {
      utl::error FLW 86 "chain $index passes through spare flop $last_name"
    }
    if {[string match SDFH* $master]} {
      lset segments 0 [linsert [lindex $segments 0] 0 $inst]
      set head_net [[$inst findITerm SI] getNet]
      set net $head_net
    } elseif {[string match DLL* $master]} {
      set segments [linsert $segments 0 {}]
      set latches [linsert $latches 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend path_buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 81 "chain $index passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 80 "chain $index is open before $last_name"
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
  }
  if {$port ne "scan_in\[$index\]"} {
    utl::error FLW 82 "chain $index starts at $port"
  }
  set previous ""
  foreach segment $segments {
    foreach inst $segment {
      if {$previous ne ""} {
        set wire_before [expr {$wire_before + [distance [$previous getLocation] [$inst getLocation]]}]
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr leaf_changes_before
        }
      }
      set previous $inst
    }
  }
  set scan_out_buffer [[$scan_out_net getFirstOutput] getInst]
  if {![string match BUF* [[$scan_out_buffer getMaster] getName]]} {
    utl::error FLW 85 "scan_out\[$index\] is driven by [$scan_out_buffer getName] instead of a buffer"
  }
  lappend chains [dict create index $index segments $segments latches $latches head $head_net \
    scan_out_buffer $scan_out_buffer buffers $path_buffers]
}

# CLOCK LEAVES
# A flop's leaf is the net on its CLK pin. Each leaf keeps the arrivals along its clock path, driver by driver,
# so that two leaves can be compared at the point where their paths part. Arrivals are the early ones at FF,
# the corner where scan-in hold is worst.
set leaf_paths [dict create]
proc leaf_path {net} {
  global leaf_paths
  set name [$net getName]
  if {[dict exists $leaf_paths $name]} {
    return [dict get $leaf_paths $name]
  }
  set path [dict create]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    dict set path [$inst getName] [pin_arrival $driver]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  dict set leaf_paths $name $path
  return $path
}

proc shared_arrival {leaf_a leaf_b} {
  global shared_arrivals
  set key $leaf_a,$leaf_b
  if {![info exists shared_arrivals($key)]} {
    set path_b [dict get $::leaf_paths $leaf_b]
    set shared_arrivals($key) 0.0
    dict for {driver arrival} [dict get $::leaf_paths $leaf_a] {
      if {[dict exists $path_b $driver]} {
        set shared_arrivals($key) $arrival
        break
      }
    }
  }
  return $shared_arrivals($key)
}

# HOLD RISK OF A STEP
# Consecutive flops on one leaf are hold-safe. Between two leaves the hold slack grows with the time by which the
# launch clock arrives after the capture clock, and OCV takes a share of the clock path that the two leaves do
# not share. On the location-stitched chains at FF, scan-in slack between leaves came to about 18 ps plus that
# difference, less 10% of the unshared path. A step is charged for whatever this leaves below 12 ps.
proc hold_risk {launch capture} {
  global unit_leaf unit_arrival
  set leaf_launch $unit_leaf($launch)
  set leaf_capture $unit_leaf($capture)
  if {$leaf_launch eq $leaf_capture} {
    return 0.0
  }
  set shared [shared_arrival $leaf_launch $leaf_capture]
  set launch_arrival [lindex $unit_arrival($launch) end]
  set capture_arrival [lindex $unit_arrival($capture) 0]
  set unshared [expr {$launch_arrival + $capture_arrival - 2 * $shared}]
  set slack [expr {18.0 + $launch_arrival - $capture_arrival - 0.1 * $unshared}]
  return [expr {max(0.0, 12.0 - $slack)}]
}

# UNITS
# A synchroniser's stages stay together in stage order, because the crossing check wants each stage but the
# last to drive only the next one. Every other flop is a unit of its own.
proc make_units {flops} {
  global unit_leaf unit_arrival unit_entry unit_exit
  set stages [dict create]
  foreach inst $flops {
    set module [[$inst getModule] getName]
    if {[string match kf_sync* $module] && [regexp {stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} {
      dict set stages $module $stage $inst
    }
  }
  dict for {module module_stages} $stages {
    if {[dict exists $module_stages 0] && ![dict exists $module_stages 1]} {
      utl::error FLW 83 "[[dict get $module_stages 0] getName] is on a chain without the synchroniser stage after it"
    }
  }
  set units {}
  set grouped {}
  foreach inst $flops {
    if {$inst in $grouped} continue
    set module [[$inst getModule] getName]
    if {[dict exists $stages $module]} {
      set members [lmap stage [lsort -integer [dict keys [dict get $stages $module]]] {
        dict get $stages $module $stage
      }]
    } else {
      set members [list $inst]
    }
    lappend grouped {*}$members
    set unit [lindex $members 0]
    set clock_pin [$unit findITerm CLK]
    leaf_path [$clock_pin getNet]
    set unit_leaf($unit) [[$clock_pin getNet] getName]
    set unit_arrival($unit) [lmap member $members {pin_arrival [$member findITerm CLK]}]
    set unit_entry($unit) [$unit getLocation]
    set unit_exit($unit) [[lindex $members end] getLocation]
    lappend units [list $unit $members]
  }
  return $units
}

# ORDER WITHIN A SEGMENT
# Units are grouped by leaf. From the exit of the last unit placed, the next leaf is the nearest one, where each
# picosecond of hold risk on the step into it counts as 2 um. A leaf is then walked nearest unit first, the walk is
# shortened by 2-opt, and the walks are finally moved about as a whole where that gains.
set risk_weight [ord::microns_to_dbu 2.0]

# Walk through a leaf shortened by 2-opt, from a fixed start and with a free end. Leaves that hold a
# synchroniser keep their nearest-first walk, since its stages cannot be walked backwards.
proc shorten {start units} {
  global unit_entry
  foreach unit $units {
    if {[llength [lindex $unit 1]] > 1} {
      return $units
    }
  }
  set points [list $start]
  foreach unit $units {
    lappend points $unit_entry([lindex $unit 0])
  }
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set old [distance $a $b]
        set new [distance $a $c]
        if {$j + 1 < $count} {
          set d [lindex $points [expr {$j + 1}]]
          set old [expr {$old + [distance $c $d]}]
          set new [expr {$new + [distance $b $d]}]
        }
        if {$new < $old} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          set units [lreplace $units $i [expr {$j - 1}] {*}[lreverse [lrange $units $i [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return $units
}

# Cost of the step from one leaf's walk to the next, or to the fixed end point
proc link_cost {from to} {
  global unit_entry unit_exit risk_weight
  set exit $unit_exit([lindex $from end 0])
  if {[lindex $to 0] eq "point"} {
    return [expr {[lindex $to 1] eq "" ? 0 : [distance $exit [lindex $to 1]]}]
  }
  return [expr {[distance $exit $unit_entry([lindex $to 0 0])] + $risk_weight * [hold_risk [lindex $from end 0] [lindex $to 0 0]]}]
}

# Nearest-first leaves leave a few stragglers for the end of the walk, which then cross the core. Each leaf's walk
# is moved, whole, to the place in the sequence where it costs least, until no move gains. The first walk stays in
# front, so each chain keeps the first flop that the stitch put beside its scan-in pin. A core segment ends at its
# scan-out port, since the scan-out buffer stands at the last flop and its wire to the port counts too.
proc relocate {blocks end} {
  set head [lindex $blocks 0]
  set blocks [lrange $blocks 1 end]
  set tail [list point $end]
  set improved 1
  while {$improved} {
    set improved 0
    for {set index 0} {$index < [llength $blocks]} {incr index} {
      set block [lindex $blocks $index]
      set before [expr {$index > 0 ? [lindex $blocks [expr {$index - 1}]] : $head}]
      set after [expr {$index < [llength $blocks] - 1 ? [lindex $blocks [expr {$index + 1}]] : $tail}]
      set gain [expr {[link_cost $before $block] + [link_cost $block $after] - [link_cost $before $after]}]
      set rest [lreplace $blocks $index $index]
      set best_change 0
      set best_slot -1
      for {set slot 0} {$slot <= [llength $rest]} {incr slot} {
        set before [expr {$slot > 0 ? [lindex $rest [expr {$slot - 1}]] : $head}]
        set after [expr {$slot < [llength $rest] ? [lindex $rest $slot] : $tail}]
        set change [expr {[link_cost $before $block] + [link_cost $block $after] - [link_cost $before $after] - $gain}]
        if {$change < $best_change} {
          set best_change $change
          set best_slot $slot
        }
      }
      if {$best_slot >= 0} {
        set blocks [linsert $rest $best_slot $block]
        set improved 1
      }
    }
  }
  return [linsert $blocks 0 $head]
}

proc order_units {units start end} {
  global unit_leaf unit_entry unit_exit risk_weight
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves $unit_leaf([lindex $unit 0]) $unit
  }
  set blocks {}
  set point $start
  set last ""
  while {[dict size $leaves] > 0} {
    set best_cost inf
    dict for {leaf members} $leaves {
      set nearest inf
      foreach unit $members {
        set gap [distance $point $unit_entry([lindex $unit 0])]
        if {$gap < $nearest} {
          set nearest $gap
          set first [lindex $unit 0]
        }
      }
      set cost $nearest
      if {$last ne ""} {
        set cost [expr {$cost + $risk_weight * [hold_risk $last $first]}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_leaf $leaf
      }
    }
    set members [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    set walk {}
    set walk_start $point
    while {[llength $members] > 0} {
      set nearest inf
      set position 0
      foreach unit $members {
        set gap [distance $point $unit_entry([lindex $unit 0])]
        if {$gap < $nearest} {
          set nearest $gap
          set chosen $position
        }
        incr position
      }
      set unit [lindex $members $chosen]
      set members [lreplace $members $chosen $chosen]
      lappend walk $unit
      set point $unit_exit([lindex $unit 0])
    }
    set walk [shorten $walk_start $walk]
    lappend blocks $walk
    set last [lindex $walk end 0]
    set point $unit_exit($last)
  }
  set ordered {}
  foreach walk [relocate $blocks $end] {
    lappend ordered {*}$walk
  }
  return $ordered
}

# REORDER
# The core flops of a chain are ordered as one segment. Each other clock's segment is ordered on its own and goes
# back between the two core units where it adds least wire, at least two units from either end.
set new_chains {}
foreach chain $chains {
  set segments [dict get $chain segments]
  set core_flops {}
  set inner {}
  set position 0
  foreach segment $segments {
    if {$position % 2 == 0} {
      lappend core_flops {*}$segment
    } else {
      lappend inner $segment
    }
    incr position
  }
  set start [[lindex $segments 0 0] getLocation]
  set port_box [[lindex [[$block findBTerm "scan_out\[[dict get $chain index]\]"] getBPins] 0] getBBox]
  set end [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set core_order [order_units [make_units $core_flops] $start $end]

  set inner_orders {}
  set latches [dict get $chain latches]
  set used_slots {}
  foreach segment $inner latch_in [lmap {first second} $latches {set first}] \
      latch_out [lmap {first second} $latches {set second}] {
    set segment_order [order_units [make_units $segment] [[lindex $segment 0] getLocation] ""]
    set first_point $unit_entry([lindex $segment_order 0 0])
    set last_point $unit_exit([lindex $segment_order end 0])
    set best_cost inf
    for {set slot 2} {$slot <= [llength $core_order] - 2} {incr slot} {
      if {$slot in $used_slots} continue
      set before $unit_exit([lindex $core_order [expr {$slot - 1}] 0])
      set after $unit_entry([lindex $core_order $slot 0])
      set cost [expr {[distance $before $first_point] + [distance $last_point $after] - [distance $before $after]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_slot $slot
      }
    }
    lappend used_slots $best_slot
    lappend inner_orders [list $best_slot $segment_order $latch_in $latch_out]
  }

  # Segments go back from the last slot to the first, so that earlier slots keep their positions.
  set elements [lmap unit $core_order {list unit $unit}]
  foreach entry [lsort -integer -decreasing -index 0 $inner_orders] {
    lassign $entry slot segment_order latch_in latch_out
    set inserted [list [list latch $latch_in]]
    foreach unit $segment_order {
      lappend inserted [list unit $unit]
    }
    lappend inserted [list latch $latch_out]
    set elements [linsert $elements $slot {*}$inserted]
  }
  dict set chain elements $elements
  lappend new_chains $chain
}

# STITCHING
# SI pins are joined to the new flop before them. A lockup latch moves to the flop that now feeds it and takes
# that flop's leaf, and the scan-out buffer moves to the new last flop.
set wire_after 0
set leaf_changes_after 0
set risky_steps 0
set lengths {}
set report [open $report_dir/scan_restitch.rpt w]
foreach chain $new_chains {
  set index [dict get $chain index]
  set previous_net [dict get $chain head]
  set previous ""
  set previous_unit ""
  set length 0
  puts $report "chain $index"
  foreach element [dict get $chain elements] {
    lassign $element kind item
    if {$kind eq "latch"} {
      [$item findITerm CLK] disconnect
      [$item findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$item findITerm D] disconnect
      [$item findITerm D] connect $previous_net
      $item setLocation {*}[$previous getLocation]
      set previous_net [[$item findITerm Q] getNet]
      set previous_unit ""
      puts $report "  [$item getName]"
      continue
    }
    lassign $item unit members
    if {$previous_unit ne "" && [hold_risk $previous_unit $unit] > 0} {
      incr risky_steps
    }
    foreach inst $members {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous_net
      if {$previous ne ""} {
        set wire_after [expr {$wire_after + [distance [$previous getLocation] [$inst getLocation]]}]
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr leaf_changes_after
        }
      }
      set previous_net [[$inst findITerm QN] getNet]
      set previous $inst
      incr length
      puts $report "  [$inst getName]"
    }
    set previous_unit $unit
  }
  set scan_out_buffer [dict get $chain scan_out_buffer]
  [$scan_out_buffer findITerm A] disconnect
  [$scan_out_buffer findITerm A] connect $previous_net
  $scan_out_buffer setLocation {*}[$previous getLocation]
  lappend lengths $length
}
close $report

# Buffers that stood on the old scan path and now drive nothing
foreach chain $chains {
  foreach buffer [dict get $chain buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      utl::report "Removed [$buffer getName], which fed only scan-in pins"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
}

utl::report "Scan chains restitched by clock leaf: [join $lengths /] flops"
utl::report [format "Leaf changes along the chains %d before, %d after; steps between leaves with hold risk %d" \
  $leaf_changes_before $leaf_changes_after $risky_steps]
utl::report [format "Scan wire from flop to flop %.0f um before, %.0f um after" \
  [ord::dbu_to_microns $wire_before] [ord::dbu_to_microns $wire_after]]
estimate_parasitics -placement
