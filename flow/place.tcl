source [file dirname [info script]]/stage.tcl
open_stage pdn.odb func

# NETLIST CLEAN-UP
# One tie cell per module drives every constant pin of it, so each pin gets its own tie cell next to it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
# The pins are fixed at the floorplan, so one pass places the cells against them.
global_placement -timing_driven -routability_driven -density 0.60

# REGISTER COPIES
# Registers whose outputs reach more than 20 sinks are copied next to their loads, on the placed netlist, so
# each copy sits where its sinks are.
source [file dirname [info script]]/clone_registers.tcl

# SCAN CHAINS
# Chains are stitched on the global placement, so scan nets play no part in it. Chains stitched before it
# held the cells to an earlier arrangement and pulled the blocks away from their pins. Lockup latches and
# scan-out buffers start on the flop before them.
source [file dirname [info script]]/scan_stitch.tcl

# SCAN ENABLE TREE
source [file dirname [info script]]/scan_enable_tree.tcl

# SPARE CELLS
# Spares come after the chains and register copies, which therefore never see them, and before legalization.
source [file dirname [info script]]/spare_cells.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# repair_design passes over nets held by case analysis, so the two test inputs are freed while it runs and held
# again after. The scan-enable tree built above already meets its slew, and repair_design leaves it alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# DETAILED PLACEMENT
# Spares are held where legalization put them, so that later legalization and the ECO leave them there.
detailed_placement
foreach spare [get_cells spare_*] {
  [sta::sta_to_db_inst $spare] setPlacementStatus FIRM
}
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
lassign [slvt_count] cells slvt
utl::report [format "Standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# CHANNEL FILL
source [file dirname [info script]]/channel_fill.tcl

# SUPPLY CONNECTIONS
# Repair buffers, split ties, scan buffers and lockup latches came after the grid's global_connect.
connect_supplies 30

write_db $::env(FLOW_DIR)/place.odb
