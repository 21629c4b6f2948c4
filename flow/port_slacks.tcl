# PORT GROUP SLACKS
# Worst setup and hold slack of each port group in the block's own session, one corner a session, for the port
# table of the integration notes. PORT_DB is a routed database, PORT_SPEF its SPEF, PORT_CORNER SS, TT or FF, and
# PORT_NO_DRIVER 1 reads the constraints without their input drivers, as the timing models are written.
# make port_slacks runs it at SS with the drivers and at FF without them.
source [file dirname [info script]]/liberty_corner.tcl
read_corner_liberty $::env(PORT_CORNER)
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
if {$::env(PORT_NO_DRIVER)} { set ::timing_model_view 1 }
read_sdc [file dirname [info script]]/../constraints/func.sdc
suppress_message STA 1010
foreach {group pattern dir} {
  stream_in {state_t* meas_t* post_tready} input
  stream_out {post_t* state_tready meas_tready} output
  ring_in {ring_in_*} input
  ring_out {ring_out_*} output
  core_rst {core_rst_n} input
  ring_rst {ring_rst_n} input
  scan_in {scan_in*} input
  scan_out {scan_out*} output
} {
  foreach kind {max min} {
    set worst 1e9; set at ""
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] ne $dir} continue
      if {$dir eq "input"} { set paths [find_timing_paths -from $port -path_delay $kind] } else { set paths [find_timing_paths -to $port -path_delay $kind] }
      if {[llength $paths]} {
        set s [get_property [lindex $paths 0] slack]
        if {$s < $worst} { set worst $s; set at [get_full_name $port] }
      }
    }
    if {$at eq ""} {
      puts [format "GROUP %s %s %s: no timed path" $::env(PORT_CORNER) $group $kind]
    } else {
      puts [format "GROUP %s %s %s worst %.1f ps at %s" $::env(PORT_CORNER) $group $kind $worst $at]
    }
  }
}
