set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/lefs.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
read_def $flow_dir/a1_patched.def
set block [ord::get_db_block]

# Nets of the fix, and neighbours that an earlier round freed
set changed {}
set released {}
foreach file {a1_nets.txt a1_released.txt} {
  if {![file exists $report_dir/$file]} continue
  set list [open $report_dir/$file]
  foreach name [split [string trim [read $list]] "\n"] {
    dict set changed $name 1
    if {$file eq "a1_released.txt"} { lappend released $name }
  }
  close $list
}
foreach name $released {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# HELD NETS
# The router only moves what it may route, so every net that the fix leaves alone becomes a special net whose
# A0 shapes stand as special wires. This holds all of A0's wiring, on every layer.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "Held nets: $held with $shapes shapes"

# Upper layer of a special box, its via's upper layer for a via
proc box_layer {box} {
  if {![$box isVia]} { return [$box getTechLayer] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getTopLayer]
}

# ROUTE
# A held net in a violation that the router can't clear is freed for the next round, which starts afresh, but
# only when none of its wiring lies above the top layer. A round that frees nets writes no routed DEF.
set top_layer $::env(A1_TOP_LAYER)
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set round $::env(A1_ROUTE_ROUND)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -congestion_report_file $report_dir/a1_congestion_$round.rpt
detailed_route \
  -output_drc $report_dir/a1_route_drc_$round.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
utl::report "Round $round violations: $violations"

if {$violations > 0} {
  set report [open $report_dir/a1_route_drc_$round.rpt]
  set free {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend free $net
    }
  }
  close $report
  if {[llength $free] == 0 || $round >= 3} {
    utl::error FLW 211 "the fix's route leaves $violations violations in round $round"
  }
  set table [open $report_dir/a1_net_layers.txt a]
  foreach net [lsort -unique $free] {
    set layers {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        set layer [box_layer $box]
        if {[$layer getRoutingLevel] > $top_level} {
          utl::error FLW 210 "[$net getName] blocks the fix and has A0 wiring on [$layer getName]"
        }
        dict set layers [$layer getRoutingLevel] [$layer getName]
      }
    }
    puts $table "[$net getName]\tA0\t[join [lmap level [lsort -integer [dict keys $layers]] {dict get $layers $level}] ,]"
    lappend released [$net getName]
    utl::report "Freed [$net getName]"
  }
  close $table
  set table [open $report_dir/a1_released.txt w]
  puts $table [join $released "\n"]
  close $table
  exit 0
}

# The routed nets only, for the splice into the patched DEF
write_def $flow_dir/a1_routed.def
