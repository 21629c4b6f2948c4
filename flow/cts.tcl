source [file dirname [info script]]/stage.tcl
open_stage place.odb func
set block [ord::get_db_block]

# CLOCK WIRE MODEL
# The platform's clock estimate is 51 ohm/um. The tree runs on M5 and above, so M5's 19 ohm/um is used instead.
set_wire_rc -clock -layer M5

# TRUNK RULE
# Double spacing on M6 and M7, at the default width. The kit's deck allows no wire at an even multiple of the
# minimum width and no via narrower than its wire, so a double-width trunk cannot pass DRC.
create_ndr -name clock_trunk -spacing {M6:M7 *2}

# TRUNKS AND TAPS
# Each clock gets a root buffer at its pin and a trunk, repeated every 90 um, to the centre of its registers. From
# there a branch buffer for each quadrant feeds one tap for each 30 um square of that quadrant's clock gates and
# flops. Every clock gate, one buffer for the square's ungated flops, and one buffer for each SRAM hang on the taps,
# so the gates and SRAMs sit at the first level below the trunk.
# Trunk, taps and tree are SLVT. With LVT buffers the latest flops arrived at 384 ps, over the 350 ps cap.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_heads {}
set leaf_nets {}

proc new_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::trunk_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_clock_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc centre_of {loads} {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm weight x y
    set total [expr {$total + $weight}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

proc microns {value} {
  return [ord::dbu_to_microns [expr {int($value)}]]
}

proc build_trunk {port quadrants tap_pitch} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set trunk_rule [$block findNonDefaultRule clock_trunk]

  # First-level loads, each weighted by the flops behind it
  set gates {}
  set flops {}
  set srams {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] found x y
    if {[string match ICG* [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend gates [list $iterm [llength [$gated getITerms]] $x $y]
      lappend ::leaf_nets [$gated getName]
    } elseif {[$master isBlock]} {
      $iterm disconnect
      dict lappend srams $inst $iterm
    } else {
      lappend flops [list $iterm 1 $x $y]
    }
  }
  lassign [centre_of [concat $gates $flops]] centre_x centre_y

  # Root buffer at the pin and repeated trunk
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set root_x [expr {[$pin_box xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - [$::trunk_master getWidth]}]
  set root_y [$pin_box yMin]
  set root [new_buffer clkroot_$port $root_x $root_y]
  [$root findITerm A] connect $port_net
  set trunk_net [new_clock_net clknet_trunk_$port $root]
  $trunk_net setNonDefaultRule $trunk_rule
  set length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
  set repeaters [expr {int($length / [ord::microns_to_dbu 90.0])}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set repeater [new_buffer clkrepeat_${port}_$index [expr {$root_x + $fraction * ($centre_x - $root_x)}] \
      [expr {$root_y + $fraction * ($centre_y - $root_y)}]]
    [$repeater findITerm A] connect $trunk_net
    set trunk_net [new_clock_net clknet_trunk_${port}_$index $repeater]
    $trunk_net setNonDefaultRule $trunk_rule
  }
  set centre [new_buffer clkcentre_$port $centre_x $centre_y]
  [$centre findITerm A] connect $trunk_net
  set centre_net [new_clock_net clknet_centre_$port $centre]
  $centre_net setNonDefaultRule $trunk_rule

  # Quadrants, then squares within each
  set quadrant_loads {}
  foreach load [concat $gates $flops] {
    lassign $load iterm weight x y
    set quadrant [expr {$quadrants == 1 ? 0 : ($x >= $centre_x) + 2 * ($y >= $centre_y)}]
    dict lappend quadrant_loads $quadrant $load
  }
  set taps {}
  set pitch [ord::microns_to_dbu $tap_pitch]
  foreach quadrant [lsort [dict keys $quadrant_loads]] {
    set loads [dict get $quadrant_loads $quadrant]
    set feed_net $centre_net
    if {$quadrants > 1} {
      lassign [centre_of $loads] branch_x branch_y
      set branch [new_buffer clkbranch_${port}_$quadrant $branch_x $branch_y]
      [$branch findITerm A] connect $centre_net
      set feed_net [new_clock_net clknet_branch_${port}_$quadrant $branch]
      $feed_net setNonDefaultRule $trunk_rule
    }
    set squares {}
    foreach load $loads {
      lassign $load iterm weight x y
      dict lappend squares [expr {int($x / $pitch)}],[expr {int($y / $pitch)}] $load
    }
    dict for {square members} $squares {
      lassign [centre_of $members] tap_x tap_y
      set name ${port}_${quadrant}_[string map {, _} $square]
      set tap [new_buffer clktap_$name $tap_x $tap_y]
      [$tap findITerm A] connect $feed_net
      set tap_net [new_clock_net clknet_tap_$name $tap]
      dict set taps $name [list $tap_net $tap_x $tap_y]

      set free {}
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          $iterm connect $tap_net
          lappend ::branch_heads $iterm
        } else {
          lappend free $load
        }
      }
      if {[llength $free] > 0} {
        lassign [centre_of $free] free_x free_y
        set buffer [new_buffer clkfree_$name $free_x $free_y]
        [$buffer findITerm A] connect $tap_net
        set free_net [new_clock_net clknet_free_$name $buffer]
        foreach load $free { [lindex $load 0] connect $free_net }
        lappend ::branch_heads [$buffer findITerm A]
        lappend ::leaf_nets [$free_net getName]
      }
    }
  }

  # SRAM clocks
  # Each SRAM clock pin loads 25 fF, so each SRAM gets a buffer beside its pins, fed by the nearest tap.
  foreach sram [dict keys $srams] {
    set pins [dict get $srams $sram]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best 1e12
    dict for {name tap} $taps {
      lassign $tap tap_net tap_x tap_y
      set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set feed $tap_net
      }
    }
    set box [$sram getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer [new_buffer clksram_[$sram getId] [expr {$pin_x + $side * [ord::microns_to_dbu 2.5]}] $pin_y]
    [$buffer findITerm A] connect $feed
    set sram_net [new_clock_net clknet_sram_[$sram getId] $buffer]
    foreach pin $pins { $pin connect $sram_net }
    lappend ::branch_heads [$buffer findITerm A]
  }
  utl::report [format "%s: %d clock gates, %d ungated flops, %d SRAMs, %d trunk repeaters, %d taps, centre %.1f %.1f um" \
    $port [llength $gates] [llength $flops] [dict size $srams] $repeaters [dict size $taps] \
    [microns $centre_x] [microns $centre_y]]
}

# CLOCK GATES BY CHANNEL
# A gate whose registers lie on both sides of an SRAM was moved by the tree builder to their centroid, which fell
# on the macro, and legalized to one side. Its whole tree then crossed the macro, and the routed detour made it
# 30 ps later than estimated. Such a gate gets a copy for each channel between the SRAMs that holds its registers,
# each placed among its own registers. Registers above the SRAM band stay with the original gate.
set band_top 0
set sram_centres {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend sram_centres [expr {([$box xMin] + [$box xMax]) / 2}]
  set band_top [expr {max($band_top, [$box yMax])}]
}

proc channel_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$y > $::band_top} { return -1 }
  set channel 0
  foreach centre $::sram_centres {
    if {$centre < $x} { incr channel }
  }
  return $channel
}

set gate_copies 0
set gates_moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend groups [channel_of $iterm] $iterm
  }
  set channels [lsort -integer [lsearch -all -inline -not [dict keys $groups] -1]]
  if {[llength $channels] == 0} continue
  set own [channel_of [$gate findITerm GCLK]]
  if {[llength $channels] == 1 && ($own == -1 || $own == [lindex $channels 0])} continue

  # The largest channel keeps the original gate and the registers above the band
  set keep [lindex $channels 0]
  foreach channel $channels {
    if {[llength [dict get $groups $channel]] > [llength [dict get $groups $keep]]} { set keep $channel }
  }
  foreach channel $channels {
    set members [dict get $groups $channel]
    if {$channel == $keep} {
      if {[dict exists $groups -1]} { lappend members {*}[dict get $groups -1] }
      set target $gate
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_channel$channel"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated getName]_channel$channel"]
      $copy_net setSigType [$gated getSigType]
      [$target findITerm GCLK] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    lassign [centre_of [lmap iterm $members {
      lassign [$iterm getAvgXY] found x y
      list $iterm 1 $x $y
    }]] gate_x gate_y
    $target setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $target setPlacementStatus PLACED
    incr gates_moved
  }
}
utl::report "Clock gates placed by channel: $gates_moved, of them $gate_copies copies"

# ENABLE NETS
# The copies share their enable and test nets, which now reach into several channels. On layout-6 the read
# gate's enable net slewed at 735 ps with nine copies, so the nets are repaired here. repair_design passes over
# nets held by case analysis, so the test inputs are freed while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement

build_trunk core_clk 4 30.0
build_trunk ring_clk 1 1000.0
global_connect

# TREES BELOW THE TAPS
# Only the listed nets get a tree, so every gated net is named. Dummy loads are off because their cell (CKINVDCx5p33)
# has no physical view here and the builder stops on it (CTS-0118).
# Leaves hold at most 24 sinks within 35 um. At 30 sinks and 80 um, a leaf of register copies spread over the band
# had 101 ps of slew at TT against the 60 ps limit. At 50 um, layout-12's predictor leaves were split 27 times
# below, 15 of the copies landed on one net above them, and its sinks arrived 33 ps after layout-11's latest.
clock_tree_synthesis \
  -clk_nets [join $leaf_nets] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 35 \
  -apply_ndr none \
  -dont_use_dummy_load
global_connect

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc

# BRANCH BALANCING
# The builder does not balance the trees of separately listed nets against each other. A branch whose latest sink
# arrives after late_goal is first moved up from its tap to the tap's feed, which saves one buffer. Then a delay
# buffer goes ahead of each branch whose earliest sink is more than skew_goal before the latest sink of its clock,
# one a round.
proc sink_pins {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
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

proc arrival {iterm property} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] $property]
}

set late_goal 330.0
set skew_goal 50.0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# A branch is delayed only if its own latest sink stays ahead of the clock's latest one.
set delay_estimate 40.0
set delay_count 0
set promoted 0
set head_ports {}
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set spans {}
  foreach port {core_clk ring_clk} { dict set latest $port -1e9 }
  foreach head $branch_heads {
    if {![dict exists $head_ports $head]} {
      set driver_name [[[[$head getNet] getFirstOutput] getInst] getName]
      dict set head_ports $head [expr {[string match *ring_clk* $driver_name] ? "ring_clk" : "core_clk"}]
    }
    set port [dict get $head_ports $head]
    set inst [$head getInst]
    set out [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set early 1e9
    set late -1e9
    foreach sink [sink_pins [$out getNet]] {
      set early [expr {min($early, [arrival $sink arrival_max_rise])}]
      set late [expr {max($late, [arrival $sink arrival_max_rise])}]
    }
    dict set spans $head [list $port $early $late]
    dict set latest $port [expr {max([dict get $latest $port], $late)}]
  }

  # Late branches up one level
  # Three at a time, latest first, because every branch moved up loads the net above.
  set moved 0
  foreach {head late} [lsort -stride 2 -index 1 -real -decreasing [concat {*}[dict values [dict map {head span} $spans {
      list $head [lindex $span 2]
    }]]]] {
    if {$moved == 3 || $late <= $late_goal} break
    set driver [[[$head getNet] getFirstOutput] getInst]
    if {![regexp {^clk(tap|branch)_} [$driver getName]]} continue
    set old_net [$head getNet]
    $head disconnect
    $head connect [[$driver findITerm A] getNet]
    if {[llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
    incr moved
  }
  incr promoted $moved
  if {$moved > 0} {
    utl::report [format "Balancing round %d: latest core_clk %.1f ps, ring_clk %.1f ps, %d branches moved up" \
      $round [dict get $latest core_clk] [dict get $latest ring_clk] $moved]
    continue
  }

  # Early branches delayed
  set inserted 0
  dict for {head span} $spans {
    lassign $span port early late
    if {[dict get $latest $port] - $early <= $skew_goal} continue
    if {$late + $delay_estimate > [dict get $latest $port]} continue
    set feed [$head getNet]
    lassign [$head getAvgXY] found x y
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
    set delay_net [odb::dbNet_create $block clknet_delay_$delay_count]
    $delay_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $delay_net
    $head disconnect
    $head connect $delay_net
    incr delay_count
    incr inserted
  }
  utl::report [format "Balancing round %d: latest core_clk %.1f ps, ring_clk %.1f ps, %d delay buffers added" \
    $round [dict get $latest core_clk] [dict get $latest ring_clk] $inserted]
  if {$inserted == 0} break
}
utl::report "Branches moved up: $promoted, delay buffers: $delay_count"

# RING CLOCK MATCHED TO THE CORE CLOCK
# In shift both clocks come from one tester source in phase, and the ring's small tree arrived about 120 ps ahead
# of the core clock, so shift hold failed on the paths from the shadow bank into the active bank. Delay buffers go
# behind the ring root until the middle of the ring's arrivals reaches the middle of the core clock's.
proc arrival_range {port} {
  set early 1e9
  set late -1e9
  foreach head $::branch_heads {
    if {[dict get $::head_ports $head] ne $port} continue
    set inst [$head getInst]
    set out [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    foreach sink [sink_pins [$out getNet]] {
      set time [arrival $sink arrival_max_rise]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
    }
  }
  return [list $early $late]
}

set ring_root [$block findInst clkroot_ring_clk]
set ring_delays 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  lassign [arrival_range core_clk] core_early core_late
  lassign [arrival_range ring_clk] ring_early ring_late
  set gap [expr {($core_early + $core_late - $ring_early - $ring_late) / 2}]
  utl::report [format "Ring match round %d: core_clk %.1f to %.1f ps, ring_clk %.1f to %.1f ps, gap %.1f ps" \
    $round $core_early $core_late $ring_early $ring_late $gap]
  if {$gap < 10.0} break
  set root_net [[$ring_root findITerm Y] getNet]
  set buffer [odb::dbInst_create $block $delay_master clkringdelay_$ring_delays]
  lassign [[$ring_root findITerm Y] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set root_out [odb::dbNet_create $block clknet_ringdelay_$ring_delays]
  $root_out setSigType CLOCK
  [$ring_root findITerm Y] disconnect
  [$ring_root findITerm Y] connect $root_out
  [$buffer findITerm A] connect $root_out
  [$buffer findITerm Y] connect $root_net
  incr ring_delays
}
utl::report "Ring delay buffers: $ring_delays"

# LEAF SLEW
# A leaf whose sinks lie far apart, such as the copies of one register spread along the SRAM band, keeps a slow
# edge. Such a leaf is split in two across its longer side. The leaf buffer moves to the centre of one half, and
# the other half gets a copy of it fed from the same net, so that no stage is added. The limit is 45 ps at SS on placement estimates, since the
# specification's 60 ps at TT is about 75 ps at SS and routed leaves come out slower than estimated.
# Each round is judged on legal places. The tree builder leaves buffers at their sinks' centroid, which can fall on
# an SRAM, and on layout-12 legalization then took two leaf buffers of band-wide copies away from their sinks after
# the last round (71.3 ps at SS, estimated).
set leaf_slew_limit 45.0
set leaf_splits 0
for {set round 0} {$round < 6} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set slow_leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $leaf_slew_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    dict set slow_leaves [$net getName] $net
  }
  if {[dict size $slow_leaves] == 0} break
  foreach net [dict values $slow_leaves] {
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set near [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    lassign [centre_of [lmap sink $near {list [lindex $sink 0] 1 [lindex $sink 1] [lindex $sink 2]}]] near_x near_y
    $driver setLocation [expr {int($near_x)}] [expr {int($near_y)}]
    lassign [centre_of [lmap sink $far {list [lindex $sink 0] 1 [lindex $sink 1] [lindex $sink 2]}]] far_x far_y
    set copy [odb::dbInst_create $block [$driver getMaster] clkleaf_$leaf_splits]
    $copy setLocation [expr {int($far_x)}] [expr {int($far_y)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [new_clock_net clknet_leaf_$leaf_splits $copy]
    foreach sink $far {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    incr leaf_splits
  }
  utl::report "Leaf slew round $round: [dict size $slow_leaves] leaves over $leaf_slew_limit ps split"
}
utl::report "Leaf buffers added: $leaf_splits"
global_connect

# TREE LEGALIZATION
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

# SCAN CHAINS BY CLOCK LEAF
source [file dirname [info script]]/scan_restitch.tcl

# TIMING REPAIR
# Hold is repaired at both corners with 10 ps to spare. Setup keeps 10 ps only. Global-route parasitics read about
# 43 ps worse on this block, and the repair at global route takes that up on the better estimate.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
estimate_parasitics -placement
report_stage_timing cts {slow fast}

write_db $::env(FLOW_DIR)/cts_func.odb
