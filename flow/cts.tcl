set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/place.odb
source [file dirname [info script]]/libraries.tcl
read_sdc [file dirname [info script]]/../constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# CLOCK WIRE MODEL
# The platform's clock estimate is 51 ohm/um. The tree runs on M5 and above, so M5's 19 ohm/um is used instead.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on the clock gates' tree, far from the flops' arrival.
# They are detached here and joined to the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

# CLOCK TREE
# The builder finds and balances every gated net itself. Dummy loads are off because their cell (CKINVDCx5p33) has
# no physical view here and the builder stops on it (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 80 \
  -dont_use_dummy_load

# ROOT BUFFER
# The port's BUFx4 driver would drive the wire to the middle of the core itself, so a strong buffer is put at the pin.
set port_net [[$block findBTerm core_clk] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkroot_core_clk]
set root_net [odb::dbNet_create $block clknet_root_core_clk]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$root setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
$root setPlacementStatus PLACED
global_connect

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc

# SRAM CLOCKS
# Each SRAM clock pin loads 25 fF, forty flops' worth, so each SRAM gets its own buffer beside its pins. The buffer
# hangs on the ungated register tree one level above the leaves, next to the leaf buffer nearest to the SRAM, so it
# arrives with the flops.
set leaf_buffers {}
set nets [list $root_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set feeds_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set feeds_flops 1
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if {$feeds_flops && [string match BUF* [[$driver getMaster] getName]]} { lappend leaf_buffers $driver }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_index 0
foreach {read_pin write_pin} $sram_pins {
  set sram [$read_pin getInst]
  lassign [$read_pin getAvgXY] found pin_x pin_y
  set best_distance 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  set feed_net [[$best_leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  $read_pin connect $sram_net
  $write_pin connect $sram_net
  set sram_box [$sram getBBox]
  set side [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * [ord::microns_to_dbu 2.5]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "%s clock from %s, leaf buffer %.1f um away" [$sram getName] [$feed_net getName] \
    [ord::dbu_to_microns $best_distance]]
  incr sram_index
}
global_connect

# LATE BRANCHES
# The builder's latency balancing puts more delay buffers on a few gated branches than their gates need, so those
# flops arrive last. While the spread or the latest arrival exceeds its target, the delay buffer nearest the latest
# sink is taken out, provided that none of the sinks below it then arrives before the earliest sink.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc late_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}

set skew_target 80.0
set insertion_target 350.0
set trimmed 0
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set earliest 1e9
  set latest -1e9
  foreach iterm [tree_sinks $root_net] {
    set arrival [late_arrival $iterm]
    if {$arrival < $earliest} { set earliest $arrival }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_sink $iterm
    }
  }
  if {$latest - $earliest <= $skew_target && $latest <= $insertion_target} break

  set removed 0
  set driver [[[$latest_sink getNet] getFirstOutput] getInst]
  while {[regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {[string match delaybuf* [$driver getName]]} {
      set output [$driver findITerm Y]
      set delay [expr {[late_arrival $output] - [late_arrival $input]}]
      set below 1e9
      foreach iterm [tree_sinks [$output getNet]] {
        set below [expr {min($below, [late_arrival $iterm])}]
      }
      if {$below - $delay >= $earliest} {
        set out_net [$output getNet]
        foreach iterm [$out_net getITerms] {
          if {[$iterm getInst] eq $driver} continue
          $iterm disconnect
          $iterm connect [$input getNet]
        }
        utl::report [format "Removed %s (%.1f ps) above %s" [$driver getName] $delay [[$latest_sink getInst] getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $out_net
        incr trimmed
        set removed 1
        break
      }
    }
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream eq "NULL"} break
    set driver [$upstream getInst]
  }
  if {!$removed} break
}
utl::report "Delay buffers removed: $trimmed"

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes slow -format end
report_checks -path_delay min -scenes fast -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_hold_slow_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_hold_fast_paths.rpt

# CHANNEL FILL
source [file dirname [info script]]/channel_fill.tcl

# INSERTION AND SKEW
source [file dirname [info script]]/clock_report.tcl

write_db $::env(FLOW_DIR)/cts.odb
