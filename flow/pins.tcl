# PIN PLACEMENT
# Streams on the north edge, ring on the east edge, clock and reset at the south-west corner, test on the west edge.
# Pins stay on M4 and M5, since M8 and M9 carry only power.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc place_block_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set third [expr {$width / 3}]
  set corner_top [expr {[ord::dbu_to_microns [$core yMin]] + 4.0}]

  set_io_pin_constraint -region top:0-$third -pin_names [port_names {state_*}]
  set_io_pin_constraint -region top:$third-[expr {2 * $third}] -pin_names [port_names {meas_*}]
  set_io_pin_constraint -region top:[expr {2 * $third}]-$width -pin_names [port_names {post_*}]
  set_io_pin_constraint -region right:* -pin_names [port_names {ring_*}]
  set_io_pin_constraint -region left:0-$corner_top -pin_names [port_names {core_clk core_rst_n}]
  set_io_pin_constraint -region left:$corner_top-$height -pin_names [port_names {scan_* test_mode}]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
}
