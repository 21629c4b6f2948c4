set_thread_count $::env(NUM_CORES)
read_db $::env(LOADS_DB)
source [file dirname [info script]]/../../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LOADS_SPEF)
}
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Sinks behind buffers and inverters, as the register fanout check counts them
proc count_sinks {net} {
  set total 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output ""
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
    }
    if {$output ne "" && $output ne "NULL"} {
      incr total [count_sinks $output]
    } else {
      incr total
    }
  }
  return [expr {$total + [llength [$net getBTerms]]}]
}

# REGISTERS THAT GAIN A LOAD
# Each register whose output reaches a spare input of the fix, directly or through buffers and inverters, found
# on A1's database and written to LOADS_REGISTERS. A run that finds the file reads the names from it, so A0's
# database is counted for the same registers.
set spare_flop ""
set table [open $::env(LOADS_USED)]
foreach line [split [string trim [read $table]] "\n"] {
  set name [lindex [split $line "\t"] 1]
  if {[string match *flop* $name]} {
    set spare_flop $name
  }
  lappend spares [$block findInst $name]
}
close $table
if {[file exists $::env(LOADS_REGISTERS)]} {
  set names [open $::env(LOADS_REGISTERS)]
  set registers [split [string trim [read $names]] "\n"]
  close $names
} else {
  set registers {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set source [driver [$iterm getNet]]
      while {$source ne "" && [regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
        set source [driver [[$source findITerm A] getNet]]
      }
      if {$source ne "" && [[$source getMaster] isSequential] && ![string match ICG* [[$source getMaster] getName]] \
          && ![string match spare_* [$source getName]]} {
        lappend registers [$source getName]
      }
    }
  }
  set registers [lsort -unique $registers]
  set names [open $::env(LOADS_REGISTERS) w]
  puts $names [join $registers "\n"]
  close $names
}
foreach name $registers {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      puts [format "LOADS %-60s %3d sinks" $name [count_sinks [$iterm getNet]]]
    }
  }
}

# NEW CLOCK SINK
# Clock arrival at the spare flop and at select[0] beside it, at both corners, as the capture edge of a path to
# its D pin (one ring_clk period plus the insertion delay)
foreach pin [list $spare_flop/D {u_ring_node/select\[0\]$_DFF_P_/D}] {
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_checks -to [get_pins $pin] -path_delay max -scenes $corner -format full_clock_expanded
    set report [sta::redirect_string_end]
    # The capture clock's arrival is the time on the flop's own clock pin line, which comes last.
    set latency untimed
    set clock_pin [string map {/D /CLK} $pin]
    set plain [string map {\\ {}} $clock_pin]
    foreach line [split $report "\n"] {
      if {[string first "$plain " $line] >= 0} {
        set latency [lindex [regexp -all -inline {[-0-9.]+} $line] 1]
      }
    }
    puts [format "CLOCK %-40s %-4s arrival %s ps" $clock_pin $corner $latency]
  }
}
