read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_SIM_DIR)

# NETLIST
# Databases stitched before the lockup nets got their own names have a net and a latch of one name,
# which Verilog forbids in one scope. Such nets are renamed here, in memory only.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::report "Net [$net getName] renamed [$net getName]_net for the netlist"
    $net rename "[$net getName]_net"
  }
}
write_verilog $out_dir/netlist.v

# Taps, fillers and decaps carry no signal pin, so they get empty modules.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $physical_only} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
set models [open $out_dir/physical_cells.v w]
foreach name [lsort -unique $physical_only] {
  puts $models "module $name;"
  puts $models "endmodule"
}
close $models

# CHAIN TRACE
# Each chain is walked back from its scan-out port through buffers, inverters and lockup latches
# to the scan-in port it reaches. A net without a driver or a cell of another kind ends the walk
# with source -1. Spare flops are not counted, so a spare met on a chain makes the cover fail.
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    } else {
      incr flop_count
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

set table [open $out_dir/chains.txt w]
puts $table "flops $flop_count"
set visited [dict create]
set repeats 0
for {set index 0} {$index < 12} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set inversions 0
  set latches 0
  set source -1
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      regexp {^scan_in\[(\d+)\]$} $port -> source
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        if {[dict exists $visited [$inst getName]]} {
          incr repeats
          break
        }
        dict set visited [$inst getName] $index
        incr length
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      DLL* {
        incr latches
        set net [[$inst findITerm D] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default break
    }
  }
  puts $table "chain $index $length $inversions $latches $source"
  utl::report "Chain $index: $length flops, $inversions inversions, $latches lockup latches, from scan_in $source"
}
puts $table "traced [dict size $visited]"
close $table
utl::report "Scan flops $flop_count, on chains [dict size $visited], met twice $repeats, spare flops left out $spare_count"
