set root [file normalize [file dirname [info script]]/../..]
source $root/flow/stage.tcl
source $root/eco/a1/wire_layers.tcl
set_thread_count $::env(NUM_CORES)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports

# SPLICE
# The patched database keeps A0's module hierarchy, which a database read from DEF would lose. Each rerouted net
# takes its wire from the held-layer route's DEF entry, encoded as the DEF reader would: a path per ROUTED or NEW
# statement, its points, tech vias and patches.
read_db $flow_dir/a1_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set entries [open $flow_dir/a1_routed_nets.txt]
set text [read $entries]
close $entries

set spliced 0
foreach entry [split [string map {" ;\n" "\u0001"} $text] "\u0001"] {
  if {[string trim $entry] eq ""} continue
  if {![regexp {^\s*- (\S+)} $entry -> name]} {
    utl::error FLW 213 "unparsed entry: [string range $entry 0 80]"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 214 "$name is not in the patched database"
  }
  set old [$net getWire]
  if {$old ne "NULL"} { odb::dbWire_destroy $old }
  set start [string first "+ ROUTED" $entry]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} [string range $entry [expr {$start + 8}] end]]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set token NEW
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$index == 0 || $token eq "NEW"} {
      if {$token eq "NEW"} { incr index }
      set layer [$tech findLayer [lindex $tokens $index]]
      if {$layer eq "NULL" || [lindex $tokens $index+1] ne "("} {
        utl::error FLW 215 "$name: unsupported path at [lrange $tokens $index $index+3]"
      }
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$token eq "("} {
      set close [lsearch -start $index $tokens )]
      set point [lrange $tokens $index+1 $close-1]
      set x [expr {[lindex $point 0] eq "*" ? $x : [lindex $point 0]}]
      set y [expr {[lindex $point 1] eq "*" ? $y : [lindex $point 1]}]
      if {[llength $point] == 3} {
        $encoder addPoint $x $y [lindex $point 2]
      } else {
        $encoder addPoint $x $y
      }
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens $index+2 $index+5]
      incr index 7
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} {
        utl::error FLW 216 "$name: unknown via or keyword $token"
      }
      $encoder addTechVia $via
      incr index
    }
  }
  $encoder end
  incr spliced
}
utl::report "Nets spliced: $spliced"

# LAYERS AFTER
set list [open $report_dir/a1_nets.txt]
set changed [split [string trim [read $list]] "\n"]
close $list
set list [open $report_dir/a1_released.txt]
lappend changed {*}[split [string trim [read $list]] "\n"]
close $list
set table [open $report_dir/a1_rerouted.txt w]
puts $table [join $changed "\n"]
close $table
set table [open $report_dir/a1_net_layers.txt a]
foreach name $changed {
  set net [$block findNet $name]
  puts $table "$name\tA1\t[join [wire_layers $net] ,]"
}
close $table

check_antennas -report_file $report_dir/a1_antennas.rpt
if {![design_is_routed -verbose]} {
  utl::error FLW 212 "Nets are left unrouted"
}

# DATABASE, DEF AND NETLIST
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $flow_dir/6_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
