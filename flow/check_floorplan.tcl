set flow_dir [file dirname [info script]]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc floorplan_figure {name} {
  global flow_dir
  set file [open $flow_dir/floorplan.tcl]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
    return ""
  }
  return $value
}

proc microns {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  join $shown ", "
}

set database $::env(CHECK_DB)
if {[catch {read_db $database} message]} {
  check database 0 "cannot read $database ($message)"
  finish
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
check aspect [expr {abs($aspect / 1.5 - 1) <= 0.02}] [format "core %s x %s um, %.3f against 1.5" \
  [microns [$core dx]] [microns [$core dy]] $aspect]

# UTILIZATION
# Every cell counts, taps and SRAMs included, over the whole core.
set target [floorplan_figure utilization]
check utilization_target [expr {$target ne "" && abs($target - 0.54) < 1e-6}] \
  "floorplan stage sizes the core for [expr {$target eq "" ? "an unknown figure" : "$target"}], specification 0.54"
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$target ne ""} {
  check utilization [expr {abs($utilization - 100 * $target) <= 3.0}] \
    [format "%.1f%% placed against %.0f%% +-3 points" $utilization [expr {100 * $target}]]
} else {
  check utilization 0 [format "%.1f%% placed, no target found in the floorplan stage" $utilization]
}

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
check sram_count [expr {[llength $srams] == 8}] "[llength $srams] fakeregfile_128x64"

set off_edge {}
foreach sram $srams {
  if {[[$sram getBBox] yMin] != [$core yMin]} {
    lappend off_edge "[$sram getName] at y [microns [[$sram getBBox] yMin]]"
  }
}
check sram_south_edge [expr {[llength $off_edge] == 0}] \
  [expr {[llength $off_edge] ? [first_names $off_edge] : "all flush with the core at y [microns [$core yMin]]"}]

# Side of an SRAM that holds its signal pins, from the placed pin shapes
proc pin_side {sram} {
  set box [$sram getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set east 0
  set west 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2.0 > $middle} {
      incr east
    } else {
      incr west
    }
  }
  if {$east && !$west} {
    return east
  } elseif {$west && !$east} {
    return west
  }
  return both
}

set pair_errors {}
set channels {}
foreach {left right} $srams {
  if {$right eq ""} break
  set left_orient [$left getOrient]
  set right_orient [$right getOrient]
  set mirrored [expr {[dict get {R0 MY MY R0 MX R180 R180 MX} $left_orient] eq $right_orient}]
  if {!$mirrored || [pin_side $left] ne "east" || [pin_side $right] ne "west"} {
    lappend pair_errors "[$left getName] $left_orient pins [pin_side $left], [$right getName] $right_orient pins [pin_side $right]"
  }
  lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin] [[$left getBBox] yMin] [[$left getBBox] yMax]]
}
check sram_pairs [expr {[llength $pair_errors] == 0 && [llength $channels] == 4}] \
  [expr {[llength $pair_errors] ? [join $pair_errors "; "] : "[llength $channels] mirrored pairs, pins facing each channel"}]

# HALOS AND KEEP-OUTS
set halo [floorplan_figure halo]
if {$halo eq ""} {
  check halo 0 "no halo found in the floorplan stage"
} else {
  set halo_dbu [ord::microns_to_dbu $halo]
  set intruders {}
  foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > [$box yMin]} {
        lappend intruders "row [$row getName] inside the halo of [$sram getName]"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > [$box yMin]} {
        lappend intruders "[$inst getName] inside the halo of [$sram getName]"
      }
    }
  }
  check halo [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? [first_names $intruders] : "no row or cell within $halo um of an SRAM"}]

  set unblocked {}
  foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    set found 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set found 1
      }
    }
    if {!$found} {
      lappend unblocked "[microns $x0]-[microns $x1] um"
    }
  }
  check channel_keep_out [expr {[llength $unblocked] == 0 && [llength $channels] > 0}] \
    [expr {[llength $unblocked] ? "no placement blockage in channel [join $unblocked {, }]" : "placement blockage in each of [llength $channels] channels"}]

  # Cell area over the rows between the halos, blocked middle included
  foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    set x0 [expr {$x0 + $halo_dbu}]
    set x1 [expr {$x1 - $halo_dbu}]
    set area 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      }
    }
    set fill [expr {$x1 > $x0 ? 100.0 * $area / (double($x1 - $x0) * ($y1 - $y0)) : 100.0}]
    check channel_fill [expr {$fill <= 60.0}] [format "channel %s-%s um %.1f%% full, limit 60%%" [microns $x0] [microns $x1] $fill]
  }
}

# PINS
set width [$die dx]
set height [$die dy]
set corner_limit [ord::microns_to_dbu 10.0]
proc pin_edge {box} {
  global die
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  }
  return inside
}
set rules {
  state_*    {north 0 1}
  meas_*     {north 1 2}
  post_*     {north 2 3}
  ring_*     {east}
  core_clk   {west corner}
  core_rst_n {west corner}
  scan_*     {west}
  test_mode  {west}
}
set misplaced [dict create]
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule ""
  foreach {pattern expected} $rules {
    if {[string match $pattern $name]} {
      set rule $pattern
      break
    }
  }
  if {$rule eq ""} {
    dict lappend misplaced other "$name has no side"
    continue
  }
  dict incr counted $rule
  set box [$bterm getBBox]
  set edge [pin_edge $box]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set ok [expr {$edge eq [lindex $expected 0]}]
  if {$ok && [llength $expected] == 3} {
    set ok [expr {$centre >= [lindex $expected 1] * $width / 3.0 && $centre <= [lindex $expected 2] * $width / 3.0}]
  }
  if {$ok && [lindex $expected 1] eq "corner"} {
    set ok [expr {[$box yMax] - [$die yMin] <= $corner_limit}]
  }
  if {!$ok} {
    dict lappend misplaced $rule "$name on $edge at [microns [$box xMin]], [microns [$box yMin]] um"
  }
}
foreach {pattern expected} $rules {
  set where [lindex $expected 0]
  if {[llength $expected] == 3} {
    append where " [lindex {west middle east} [lindex $expected 1]] third"
  } elseif {[lindex $expected 1] eq "corner"} {
    append where " within 10 um of the south-west corner"
  }
  set count [expr {[dict exists $counted $pattern] ? [dict get $counted $pattern] : 0}]
  if {[dict exists $misplaced $pattern]} {
    check "pins $pattern" 0 "[llength [dict get $misplaced $pattern]] of $count off the $where: [first_names [dict get $misplaced $pattern]]"
  } else {
    check "pins $pattern" [expr {$count > 0}] "$count on the $where"
  }
}
if {[dict exists $misplaced other]} {
  check "pins other" 0 [first_names [dict get $misplaced other]]
}

# Every signal pin against its row of the pin plan, in layer and rectangle
set plan [dict create]
set file [open $flow_dir/pin_plan.tsv]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string match "port\t*" $line] || [string trim $line] eq ""} continue
  lassign [split $line "\t"] name edge layer x y pin_width pin_height
  set rect [lmap value [list [expr {$x - $pin_width / 2}] [expr {$y - $pin_height / 2}] [expr {$x + $pin_width / 2}] \
    [expr {$y + $pin_height / 2}]] {ord::microns_to_dbu $value}]
  dict set plan $name [list $edge $layer {*}$rect]
}
close $file
set differing {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $plan $name]} {
    lappend differing "$name not in the plan"
  } elseif {[llength $boxes] != 1 || [list [pin_edge [$bterm getBBox]] {*}[lindex $boxes 0]] ne [dict get $plan $name]} {
    lappend differing "$name at [join $boxes {, }]"
  }
}
check "pins plan" [expr {[llength $differing] == 0 && $signal_ports == [dict size $plan]}] \
  [expr {[llength $differing] ? "[llength $differing] of $signal_ports differ from pin_plan.tsv: [first_names $differing]" : \
    "$signal_ports signal pins equal pin_plan.tsv ([dict size $plan] rows) in edge, layer and rectangle"}]

# ROUTING LAYERS
# Every set_routing_layers in the flow keeps signals and clocks within M1 to M7. The stage session takes its clock
# range from open_stage's -clock_layers, so that option's default and every value passed to it are read too.
set settings {}
set clock_options {}
foreach script [glob $flow_dir/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      lappend settings [list [file tail $script] $line]
    }
    foreach {option bottom top} [regexp -all -inline {\-clock_layers\s+M(\d)-M(\d)} $line] {
      lappend clock_options [list [file tail $script] $bottom $top]
    }
  }
  close $file
}
set layer_errors {}
foreach setting $settings {
  lassign $setting script line
  foreach kind {signal clock} {
    if {$kind eq "clock" && [string match {*-clock \[dict get $options -clock_layers\]*} $line]} {
      if {[llength $clock_options] == 0} {
        lappend layer_errors "$script: no -clock_layers range in the flow"
      }
    } elseif {![regexp "\\-$kind\\s+M(\\d)-M(\\d)" $line -> bottom top]} {
      lappend layer_errors "$script: no -$kind range"
    } elseif {$bottom < 1 || $top > 7 || $bottom > $top} {
      lappend layer_errors "$script: $kind on M$bottom-M$top"
    }
  }
}
foreach option $clock_options {
  lassign $option script bottom top
  if {$bottom < 1 || $top > 7 || $bottom > $top} {
    lappend layer_errors "$script: -clock_layers M$bottom-M$top"
  }
}
check routing_layers [expr {[llength $settings] > 0 && [llength $layer_errors] == 0}] \
  [expr {[llength $settings] == 0 ? "no set_routing_layers in the flow" : \
    [llength $layer_errors] ? [join $layer_errors "; "] : "[llength $settings] setting(s), signals and clocks within M1 to M7"}]

set upper_errors {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        lappend upper_errors "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$power} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          lappend upper_errors "special wire of [$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        set layer [[$path cget -layer] getName]
        if {$layer in {M8 M9}} {
          lappend upper_errors "[$net getName] routed on $layer"
          break
        }
      }
    }
  }
}
check upper_layers [expr {[llength $upper_errors] == 0}] \
  [expr {[llength $upper_errors] ? [first_names $upper_errors] : "M8 and M9 carry only power ($routed routed signal nets read)"}]

# SCAN CHAINS
# Each chain is followed from its scan-in port through SI pins, buffers and lockup latches to a scan-out port.
# Each load comes back with a flag telling whether a lockup latch lies on the way to it.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net latched
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $latched]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set latch [expr {[string match DLL* $master] && $pin eq "D"}]
      if {$pin eq "SI"} {
        lappend found [list $iterm $latched]
      } elseif {$latch || [regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$latched || $latch}]]
          }
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
}

proc first_stage {inst} {
  expr {[string match kf_sync* [[$inst getModule] getName]] && [regexp {stage\\?\[0\\?\]} [$inst getName]]}
}

set chains {}
set chain_errors {}
set on_chain [dict create]
set sync_errors {}
set lockup_errors {}
set clock_changes 0
set followed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set previous ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set what [expr {[llength $loads] ? "forks to [llength $loads] scan pins" : "reaches no SI pin or scan-out"}]
      set where [expr {$previous eq "" ? [$bterm getName] : [$previous getName]}]
      lappend chain_errors "chain $index $what after $where"
      break
    }
    lassign [lindex $loads 0] load latch_passed
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_errors "chain $index meets [$inst getName] twice"
      break
    }
    dict set on_chain [$inst getName] $index
    if {$previous ne "" && [first_stage $previous]} {
      if {[$inst getModule] eq [$previous getModule]} {
        incr followed
      } else {
        lappend sync_errors "[$previous getName] is followed by [$inst getName]"
      }
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $clock ne $previous_clock} {
      incr clock_changes
      if {!$latch_passed} {
        lappend lockup_errors "[$previous getName] ($previous_clock) to [$inst getName] ($clock)"
      }
    }
    set previous_clock $clock
    set previous $inst
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_errors "chain $index stops at [$inst getName] with QN open"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend chain_errors "chain $index ends on $end"
  }
  if {$previous ne "" && [first_stage $previous]} {
    lappend sync_errors "chain $index ends on [$previous getName]"
  }
  lappend chains [list $index $length]
}
check scan_chain_count [expr {[llength $chains] == 12 && [llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [join $chain_errors "; "] : "[llength $chains] chains from scan_in to scan_out"}]

set lengths [lmap chain [lsort -integer -index 0 $chains] {lindex $chain 1}]
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
} else {
  set spread inf
}
check scan_balance [expr {[llength $lengths] == 12 && $spread <= 1 && 0 ni $lengths}] "chain lengths [join $lengths /]"

# Spare flops are left off the chains and must not be on one.
set flops 0
set spare_flops 0
set first_stages 0
set missing {}
set spares_on_chain {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $on_chain [$inst getName]]} {
      lappend spares_on_chain [$inst getName]
    }
    continue
  }
  incr flops
  incr first_stages [first_stage $inst]
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing "[$inst getName] ([[$inst getMaster] getName])"
  }
}
check scan_coverage [expr {$flops > 0 && [llength $missing] == 0}] \
  [expr {[llength $missing] ? "[llength $missing] of $flops flops off the chains: [first_names $missing]" : "$flops flops, every one on a chain"}]
check scan_spares [expr {[llength $spares_on_chain] == 0}] \
  [expr {[llength $spares_on_chain] ? "spare flops on a chain: [first_names $spares_on_chain]" : "$spare_flops spare flops, none on a chain"}]

if {[llength $sync_errors] == 0 && $followed != $first_stages} {
  lappend sync_errors "$followed of $first_stages first stages followed by their own next stage"
}
check scan_lockup [expr {[llength $chains] > 0 && [llength $lockup_errors] == 0}] \
  [expr {[llength $lockup_errors] ? "no lockup latch from [first_names $lockup_errors]" : "$clock_changes clock changes, each through a lockup latch"}]

check scan_synchronisers [expr {$first_stages > 0 && [llength $sync_errors] == 0}] \
  [expr {[llength $sync_errors] ? [join $sync_errors "; "] : "no chain ends on a first stage, and each of $first_stages first stages feeds its own next stage"}]

finish
