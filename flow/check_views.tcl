set_thread_count $::env(NUM_CORES)
set view_dir $::env(VIEW_DIR)
set def_file $::env(VIEW_DEF)
set design hollyhock_kf
set corners {ss tt ff}
set work_dir $view_dir/check
file mkdir $work_dir

set passed 0
set failed 0
proc judge {ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# VIEWS
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/$design.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${design}_$corner.lib
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 60 "$design.lef has no macro $design"
}
set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# FINAL DEF PINS
# Only the header and the PINS section are read. Each pin shape is taken to die coordinates in DEF units.
proc place_rect {rect x y orient} {
  lassign $rect x1 y1 x2 y2
  switch $orient {
    N { set points [list $x1 $y1 $x2 $y2] }
    S { set points [list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}]] }
    W { set points [list [expr {-$y1}] $x1 [expr {-$y2}] $x2] }
    E { set points [list $y1 [expr {-$x1}] $y2 [expr {-$x2}]] }
    default { utl::error FLW 61 "pin orientation $orient is not handled" }
  }
  lassign $points a b c d
  list [expr {min($a, $c) + $x}] [expr {min($b, $d) + $y}] [expr {max($a, $c) + $x}] [expr {max($b, $d) + $y}]
}

set def_pins [dict create]
set file [open $def_file r]
set statement ""
set section ""
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$section eq ""} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x1 die_y1 die_x2 die_y2
    if {[regexp {^PINS \d+} $line]} { set section pins }
    continue
  }
  if {$line eq "END PINS"} break
  append statement " $line"
  if {[string index $line end] ne ";"} continue
  set tokens [regexp -all -inline {\S+} $statement]
  set statement ""
  set name [lindex $tokens 1]
  set direction INPUT
  set use SIGNAL
  set pending {}
  set shapes {}
  for {set index 2} {$index < [llength $tokens]} {incr index} {
    switch [lindex $tokens $index] {
      DIRECTION { set direction [lindex $tokens [incr index]] }
      USE { set use [lindex $tokens [incr index]] }
      LAYER {
        set layer [lindex $tokens [incr index]]
        set index [lsearch -exact -start $index $tokens "("]
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] x1 y1 - - x2 y2
        lappend pending [list $layer [list $x1 $y1 $x2 $y2]]
        incr index 7
      }
      PLACED - FIXED - COVER {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x y - orient
        foreach shape $pending {
          lassign $shape layer rect
          lappend shapes [list $layer {*}[place_rect $rect [expr {$x - $die_x1}] [expr {$y - $die_y1}] $orient]]
        }
        set pending {}
        incr index 5
      }
    }
  }
  dict set def_pins $name [list $direction $use [lsort $shapes]]
}
close $file
if {$section eq "" || ![dict size $def_pins]} {
  utl::error FLW 62 "no PINS section read from $def_file"
}
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]

# Edge that a shape touches, in DEF units from the die's lower left corner
proc edge_of {shapes} {
  global die_width die_height
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 == 0} { lappend edges west }
    if {$x2 == $die_width} { lappend edges east }
    if {$y1 == 0} { lappend edges south }
    if {$y2 == $die_height} { lappend edges north }
  }
  join [lsort -unique $edges] +
}

# OUTLINE
proc to_def {value} {
  global def_units lef_units
  expr {round($value * double($def_units) / $lef_units)}
}
judge [expr {[$master getType] eq "BLOCK"}] "macro $design is of class [$master getType]"
judge [expr {[to_def [$master getWidth]] == $die_width && [to_def [$master getHeight]] == $die_height}] \
  [format "size %.3f x %.3f um, DEF die %.3f x %.3f um" [expr {[$master getWidth] / double($lef_units)}] \
    [expr {[$master getHeight] / double($lef_units)}] [expr {$die_width / double($def_units)}] \
    [expr {$die_height / double($def_units)}]]

# PINS AND EDGES
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [to_def [$box xMin]] [to_def [$box yMin]] \
        [to_def [$box xMax]] [to_def [$box yMax]]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set matched 0
set edge_counts [dict create]
dict for {name def_pin} $def_pins {
  lassign $def_pin def_direction def_use def_shapes
  if {![dict exists $lef_pins $name]} {
    judge 0 "pin $name of the DEF is missing from the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  set def_edge [edge_of $def_shapes]
  set lef_edge [edge_of $lef_shapes]
  set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  if {$def_direction ne $lef_direction || $def_use ne $lef_use} {
    judge 0 "pin $name: LEF $lef_direction $lef_use, DEF $def_direction $def_use"
  } elseif {$def_use ni {POWER GROUND} && $def_edge ne $lef_edge} {
    judge 0 "pin $name: LEF edge '$lef_edge', DEF edge '$def_edge'"
  } elseif {$def_use ni {POWER GROUND} && [llength [split $def_edge +]] != 1} {
    judge 0 "pin $name touches no single edge ('$def_edge')"
  } elseif {$def_shapes ne $lef_shapes} {
    judge 0 "pin $name: LEF shapes [join $lef_shapes ", "], DEF [join $def_shapes ", "]"
  } elseif {$def_use ni {POWER GROUND}} {
    incr matched
    dict incr edge_counts "$def_edge [join $layers /]"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} { judge 0 "pin $name of the LEF is missing from the DEF" }
}
set signal_pins [llength [lsearch -all -not -regexp -index 1 [dict values $def_pins] {^(POWER|GROUND)$}]]
judge [expr {$matched == $signal_pins}] "$matched of $signal_pins signal pins equal the DEF in direction, layer, shape and edge\
  ([join [lmap {key count} $edge_counts {format "%s %d" $key $count}] {, }])"

# PIN PLAN
# The SoC is placed against the pins of release 1.2, so every signal pin of the LEF must equal its row of the
# plan in edge, layer and rectangle.
set plan [dict create]
set file [open [file dirname [info script]]/pin_plan.tsv r]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "port\t*" $line] || [string trim $line] eq ""} continue
  lassign [split $line "\t"] name edge layer x y width height
  set rect [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] \
    [expr {$y + $height / 2}]] {expr {round($value * $def_units)}}]
  dict set plan $name [list $edge $layer {*}$rect]
}
close $file

set planned 0
set lef_signals 0
dict for {name lef_pin} $lef_pins {
  lassign $lef_pin - use shapes
  if {$use in {POWER GROUND}} continue
  incr lef_signals
  if {![dict exists $plan $name]} {
    judge 0 "pin $name of the LEF is not in the pin plan"
    continue
  }
  set built [list [edge_of $shapes] {*}[lindex $shapes 0]]
  set expected [dict get $plan $name]
  if {[llength $shapes] != 1 || $built ne $expected} {
    judge 0 "pin $name: LEF [edge_of $shapes] [join $shapes {, }], plan $expected"
  } else {
    incr planned
  }
}
foreach name [dict keys $plan] {
  if {![dict exists $lef_pins $name]} { judge 0 "pin $name of the pin plan is missing from the LEF" }
}
judge [expr {$planned == $lef_signals && $planned == [dict size $plan]}] \
  "$planned of $lef_signals signal pins equal the pin plan ([dict size $plan] rows) in edge, layer and rectangle"

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name] || ![dict exists $def_pins $name]} {
    judge 0 "supply pin $name is missing from the LEF or the DEF"
    continue
  }
  lassign [dict get $lef_pins $name] - lef_use lef_shapes
  set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
  judge [expr {$lef_use eq $use && $layers eq "M9" && $lef_shapes eq [lindex [dict get $def_pins $name] 2]}] \
    "supply pin $name: $lef_use, [llength $lef_shapes] shapes on [join $layers /], as in the DEF"
}

# OBSTRUCTIONS
# M1 to M7 carry the block's signals and must be closed over the whole die. M9 must stay free for the supply pins.
set covered {}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  judge [expr {$layer in $covered}] "obstruction over the whole die on $layer"
}
judge [expr {"M9" ni $obstructed}] "no obstruction on M9 (obstructed: [join [lsort -unique $obstructed] { }])"

# LIBERTY PINS
foreach corner $corners {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    judge 0 "${design}_$corner.lib has no cell $design"
    continue
  }
  set lib_pins [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_pins [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set lib_pins [$port name] [sta::liberty_port_direction $port]
    }
  }
  $ports finish
  set mismatches {}
  dict for {name lef_pin} $lef_pins {
    lassign $lef_pin direction use
    if {$use ni {SIGNAL CLOCK}} continue
    if {![dict exists $lib_pins $name] || [string tolower $direction] ne [dict get $lib_pins $name]} {
      lappend mismatches $name
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} { lappend mismatches $name }
  }
  set signals 0
  foreach name [dict keys $lib_pins] {
    if {[dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 1] in {SIGNAL CLOCK}} { incr signals }
  }
  judge [expr {![llength $mismatches]}] "${design}_$corner.lib: $signals signal pins, as in the LEF[expr {
    [llength $mismatches] ? " except [join [lrange $mismatches 0 9] { }]" : ""}]"
}

# WRAPPER
# A top level that only instantiates the macro, written from the LEF's signal pins
set buses [dict create]
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  lassign [dict get $lef_pins $name] direction use
  if {$use ni {SIGNAL CLOCK}} continue
  if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  dict lappend buses $base $bit
  dict set directions $base [string tolower $direction]
}
set wrapper [open $work_dir/${design}_wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  if {[lindex $bits 0] eq ""} {
    puts $wrapper "  [dict get $directions $base] $base;"
  } else {
    puts $wrapper "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  }
}
puts $wrapper "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/${design}_wrapper.v
link_design ${design}_wrapper

# PORT BUDGETS AT SS
# The model's arcs count from the macro's clock pins and include its own tree. The SoC's tree balances the
# neighbours' registers with the block's somewhere within the clock tree paths that the Liberty gives, so inputs are
# timed from a neighbour clocked at the late end and outputs into one clocked at the early end. The clocks at the
# pins are propagated, because OpenSTA takes the tree out of the arcs for an ideal clock.
proc tree_paths {corner clock} {
  global view_dir design
  set file [open $view_dir/${design}_$corner.lib r]
  set text [read $file]
  close $file
  set pattern [format {pin\("%s"\).*?min_clock_tree_path.*?values\("([-0-9.]+)"\).*?max_clock_tree_path.*?values\("([-0-9.]+)"\)} $clock]
  if {![regexp $pattern $text -> early late]} {
    utl::error FLW 63 "${design}_$corner.lib gives no clock tree path for $clock"
  }
  list $early $late
}

create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [get_clocks {core_clk ring_clk}]
foreach {clock period} {core_clk 889 ring_clk 10000} {
  lassign [tree_paths ss $clock] early late
  create_clock -name ${clock}_launch -period $period
  create_clock -name ${clock}_capture -period $period
  set_clock_latency $late [get_clocks ${clock}_launch]
  set_clock_latency $early [get_clocks ${clock}_capture]
  utl::report [format "Neighbours of %s launch %.1f ps and capture %.1f ps after the pin" $clock $late $early]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_groups -asynchronous -group {core_clk core_clk_launch core_clk_capture} \
  -group {ring_clk ring_clk_launch ring_clk_capture}
set_load 5 [all_outputs]

set budgets {
  {stream inputs}  input  core_clk_launch  400  {state_tdata* state_tvalid state_tlast state_tuser* meas_tdata* meas_tvalid meas_tlast meas_tuser* post_tready}
  {stream outputs} output core_clk_capture 445  {state_tready meas_tready post_tdata* post_tvalid post_tlast post_tuser*}
  {ring inputs}    input  ring_clk_launch  4000 {ring_in_valid ring_in_data*}
  {ring outputs}   output ring_clk_capture 4000 {ring_out_valid ring_out_data*}
}
foreach {label direction clock delay patterns} $budgets {
  if {$direction eq "input"} {
    set_input_delay $delay -clock $clock [get_ports $patterns]
  } else {
    set_output_delay $delay -clock $clock [get_ports $patterns]
  }
}

set report [open $work_dir/port_budgets.rpt w]
foreach {label direction clock delay patterns} $budgets {
  set worst ""
  set misses {}
  set count 0
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -scenes ss]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -scenes ss]
    }
    incr count
    if {![llength $paths]} {
      lappend misses "$name (no arc)"
      puts $report [format "%-20s %6d %10s" $name $delay "no arc"]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "%-20s %6d %10.2f" $name $delay $slack]
    if {$slack < 0} { lappend misses [format "%s (%.1f ps)" $name $slack] }
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
  }
  set text [format "%s, %d ps at SS: %d ports" $label $delay $count]
  if {$worst ne ""} { append text [format ", worst slack %+.1f ps at %s" [lindex $worst 1] [lindex $worst 0]] }
  if {[llength $misses]} { append text ", missed at [join [lrange $misses 0 9] {, }]" }
  judge [expr {$count && ![llength $misses]}] $text
}
close $report

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
