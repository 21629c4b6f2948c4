set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/pdn.odb
source [file dirname [info script]]/libraries.tcl
read_sdc [file dirname [info script]]/../constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# NETLIST CLEAN-UP
# One tie cell per module drives every constant pin of it, so each pin gets its own tie cell next to it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
# A first pass without the pins spreads the cells, the pins are then placed again next to their logic,
# and the full pass places everything against them.
source [file dirname [info script]]/pins.tcl
global_placement -skip_io -density 0.60
place_block_pins
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -verbose
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  -format full_clock_expanded > $report_dir/place_setup_paths.rpt

# Cell count and SLVT share, taps aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
utl::report [format "Standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Channel fill: cell area over the row area between the halos of each SRAM pair, blocked middle included
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
set halo [ord::microns_to_dbu 2.0]
foreach {left right} $sram_boxes {
  set x0 [expr {[lindex $left 2] + $halo}]
  set x1 [expr {[lindex $right 0] - $halo}]
  set y0 [lindex $left 1]
  set y1 [lindex $left 3]
  set cell_area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr cell_area [expr {[$box getDX] * [$box getDY]}]
    }
  }
  utl::report [format "Channel %.2f-%.2f um: %.1f%% full" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
    [expr {100.0 * $cell_area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

write_db $::env(FLOW_DIR)/place.odb
