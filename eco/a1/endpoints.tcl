set_thread_count $::env(NUM_CORES)
read_db $::env(ENDPOINT_DB)
source [file dirname [info script]]/../../flow/libraries.tcl
set mode $::env(ENDPOINT_MODE)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ENDPOINT_SPEF)
}

# Worst setup and hold slack at each pin that the metal fix rewired, at both corners. A pin that the
# database lacks, or that has no timed path, reads as such.
set list [open $::env(ENDPOINT_LIST)]
set pins [split [string trim [read $list]] "\n"]
close $list
foreach pin $pins {
  set found [get_pins -quiet $pin]
  foreach corner {slow fast} {
    set slacks {}
    foreach delay {max min} {
      if {$found eq ""} {
        lappend slacks absent
        continue
      }
      set ends [find_timing_paths -to $found -path_delay $delay -scenes $corner]
      if {[llength $ends] == 0} {
        lappend slacks untimed
      } else {
        lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
      }
    }
    puts [format "ENDPOINT %-5s %-4s %-60s setup %8s hold %8s" $mode $corner $pin {*}$slacks]
  }
}
