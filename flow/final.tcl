source [file dirname [info script]]/stage.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route.odb"}]
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# FILLER CELLS
# Plain fillers only. Decap cells placed after routing can break the spacing to the wires above them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
filler_placement $fillers
check_placement -verbose

# SUPPLY CONNECTIONS
connect_supplies 50

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog -remove_cells [physical_only_masters] $::env(FLOW_DIR)/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/6_final.spef

# Cell count and area, fill and taps aside
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
utl::report [format "Standard cells %d, area %.1f um2" $cells $cell_area]
