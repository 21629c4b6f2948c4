# DESIGN SETUP
# Sourced at the end of the tree stage, or run alone on a database named by CLOCK_DB.
if {[ord::get_db_block] eq "NULL"} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(CLOCK_DB)
  source [file dirname [info script]]/libraries.tcl
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/../constraints/func.sdc
  # A routed database is judged on its extracted parasitics, which the final stage writes beside it.
  set spef [file rootname $::env(CLOCK_DB)].spef
  if {[file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]

# TREE WALK
# Walks each clock from its port through buffers, inverters and clock gates, and collects every other pin as a sink
# with the number of stages above it.
proc clock_sinks {port_name} {
  set block [ord::get_db_block]
  set sinks {}
  set stage_cells {}
  set nets [list [list [[$block findBTerm $port_name] getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        lappend stage_cells $master
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
      }
    }
  }
  return [list $sinks $stage_cells]
}

# LATENCY PER SINK
# Late arrivals are the slow corner's and early arrivals the fast corner's, both with the SDC's derates.
# An SRAM clock pin that the walk did not reach counts as unclocked and fails the check.
set all_pass 1
set srams [get_cells -hier -filter "ref_name == fakeregfile_128x64"]
foreach {clock port} {core_clk core_clk ring_clk ring_clk} {
  lassign [clock_sinks $port] sinks stage_cells
  set reached {}
  foreach sink $sinks {
    dict set reached [string map {\\ {}} [lindex $sink 0]] [lindex $sink 1]
  }
  set missing {}
  if {$clock eq "core_clk"} {
    foreach sram $srams {
      foreach pin {rclk wclk} {
        if {![dict exists $reached [get_full_name $sram]/$pin]} { lappend missing [get_full_name $sram]/$pin }
      }
    }
  }

  set buffers 0
  set gates 0
  foreach master $stage_cells {
    if {[string match ICG* $master]} { incr gates } else { incr buffers }
  }
  set depths [lsort -integer [dict values $reached]]
  utl::report [format "%s: %d sinks, %d buffers, %d clock gates, %d to %d stages from the port" \
    $clock [dict size $reached] $buffers $gates [lindex $depths 0] [lindex $depths end]]

  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set count 0
    set total 0.0
    set least 1e9
    set most -1e9
    foreach name [dict keys $reached] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend missing $name
        continue
      }
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing $name
        continue
      }
      incr count
      set total [expr {$total + $arrival}]
      if {$arrival < $least} { set least $arrival; set first $name }
      if {$arrival > $most} { set most $arrival; set last $name }
    }
    set skew [expr {$most - $least}]
    set verdict [expr {$most <= $insertion_limit && $skew <= $skew_limit && [llength $missing] == 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set all_pass 0 }
    utl::report [format "%s %s: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d sinks, limits %.0f and %.0f ps: %s" \
      $clock $corner $least [expr {$total / $count}] $most $skew $count $insertion_limit $skew_limit $verdict]
    utl::report "  earliest $first, latest $last"
  }
  foreach name [lsort -unique $missing] {
    utl::report "$clock: no clock arrival at $name"
  }
}
utl::report "Clock check: [expr {$all_pass ? {PASS} : {FAIL}}]"
if {!$all_pass} {
  utl::error FLW 60 "Clock insertion or skew misses its limit"
}
