set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 12

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_sources
  set start [$net getName]
  if {[info exists clock_sources($start)]} {
    return $clock_sources($start)
  }
  set source ""
  while {$source eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  set clock_sources($start) $source
  return $source
}

# FLOPS BY CLOCK
# Spare flops stay off the chains.
set core [$block getCoreArea]
set band_height [ord::microns_to_dbu 2.16]
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 20 "no clock port found behind [$inst getName]"
  }
  dict lappend flops_by_clock $clock $inst
}
foreach clock [dict keys $flops_by_clock] {
  utl::report "Scan flops on $clock: [llength [dict get $flops_by_clock $clock]]"
}

# SERPENTINE ORDER
# Each clock's flops are ordered along bands eight rows high, left to right and right to left in turn.
# Every synchroniser stage is then moved up behind the stage before it, because the crossing check
# wants each stage but the last to drive only the next one.
proc serpentine {flops} {
  global core band_height
  set width [$core dx]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set offset [expr {$x - [$core xMin]}]
    if {$band % 2} {
      set offset [expr {$width - $offset}]
    }
    lappend keyed [list [expr {wide($band) * 100000000 + $offset}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  set stages [dict create]
  foreach inst $ordered {
    if {[string match kf_sync* [[$inst getModule] getName]]
        && [regexp {stage\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set stages [[$inst getModule] getName] $index $inst
    }
  }
  set followers {}
  dict for {module chain} $stages {
    set indices [lsort -integer [dict keys $chain]]
    foreach index [lrange $indices 1 end] {
      lappend followers [dict get $chain $index]
    }
  }
  set result {}
  foreach inst $ordered {
    if {$inst in $followers} continue
    lappend result $inst
    if {[string match kf_sync* [[$inst getModule] getName]]} {
      set chain [dict get $stages [[$inst getModule] getName]]
      foreach index [lrange [lsort -integer [dict keys $chain]] 1 end] {
        lappend result [dict get $chain $index]
      }
    }
  }
  return $result
}

# The core clock's order is the spine, and each other clock's flops go in as one segment next to the
# core flop nearest to that segment's first flop.
set order [serpentine [dict get $flops_by_clock core_clk]]
dict for {clock flops} $flops_by_clock {
  if {$clock eq "core_clk"} continue
  set segment [serpentine $flops]
  lassign [[lindex $segment 0] getLocation] x0 y0
  set nearest 0
  set best_distance inf
  set index 0
  foreach inst $order {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set previous [lindex $order [expr {$index - 1}]]
    if {$distance < $best_distance && !($index > 0 && [string match kf_sync* [[$previous getModule] getName]]
                                          && [string match kf_sync* [[$inst getModule] getName]])} {
      set best_distance $distance
      set nearest $index
    }
    incr index
  }

  # The segment must lie inside one chain with a core flop on each side, so that no chain starts or ends
  # on another clock's flop, where scan_in or scan_out would meet that clock's registers.
  set total [expr {[llength $order] + [llength $segment]}]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {$start + $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) - 1}]
    if {$nearest <= $end} break
    set start [expr {$end + 1}]
  }
  set latest [expr {$end - [llength $segment] - 2}]
  if {$latest < $start + 2} {
    utl::error FLW 22 "the $clock segment of [llength $segment] flops is longer than a chain"
  }
  set nearest [expr {min(max($nearest, $start + 2), $latest)}]
  while {[string match kf_sync* [[[lindex $order [expr {$nearest - 1}]] getModule] getName]]} {
    incr nearest -1
  }
  set order [linsert $order $nearest {*}$segment]
}

# CHAIN CUTS
# Chains differ by at most one flop. A cut that would end a chain on a synchroniser's first stage moves
# that stage and the one after it into the chain, and the flop before them goes to the next chain.
proc first_stage {inst} {
  expr {[string match kf_sync* [[$inst getModule] getName]] && [regexp {stage\\?\[0\\?\]} [$inst getName]]}
}

set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set end [expr {$start + $length - 1}]
  if {[first_stage [lindex $order $end]]} {
    set order [lreplace $order [expr {$end - 1}] [expr {$end + 1}] \
      [lindex $order $end] [lindex $order [expr {$end + 1}]] [lindex $order [expr {$end - 1}]]]
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# PORT PAIRS
# Chains take the scan ports in order of height, so each chain starts near its scan-in pin.
proc start_height {chain} {
  lindex [[lindex $chain 0] getLocation] 1
}
set chains [lsort -command {apply {{a b} {expr {[start_height $a] - [start_height $b]}}}} $chains]
set port_heights {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend port_heights [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] yMin]]
}
set port_order [lmap entry [lsort -integer -index 1 $port_heights] {lindex $entry 0}]

# STITCHING
# SI takes the previous flop's QN, so every chain inverts along its length. Where the clock changes, a
# lockup latch on the launching flop's clock, open while that clock is low, holds the bit for half a
# cycle, and shift then works with both clocks in phase.
set tie [$block findInst scan_in_tie]
set tie_net [$block findNet scan_in_tie]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latches 0
set report [open $report_dir/scan_chains.rpt w]
foreach index $port_order flops $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  set previous_net $scan_in
  set previous_clock ""
  set previous_inst ""
  puts $report "chain $index [llength $flops] flops"
  foreach inst $flops {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${latches}_out"]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      puts $report "  [$latch getName] $previous_clock to $clock"
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SI] connect $previous_net
    puts $report "  [$inst getName]"
    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # The RTL ties each scan-out low, so that tie cell goes and a buffer from the last flop takes its place.
  set scan_out [$scan_out_port getNet]
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $scan_out
}
close $report

# The temporary tie now drives nothing.
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 21 "[expr {[llength [$tie_net getITerms]] - 1}] scan-in pins left on the tie"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
utl::report "Scan chains $chain_count, [join [lmap chain $chains {llength $chain}] /] flops, lockup latches $latches"
