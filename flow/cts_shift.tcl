set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/cts_func.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/shift.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# SHIFT MODE
# With test_mode held high, OpenSTA passes no clock edge through a clock gate and leaves the gated registers
# untimed. Sign-off times them, so test_mode is freed here as in every shift session of the flow.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes slow -format end
report_checks -path_delay min -scenes fast -format end

# HOLD REPAIR IN SHIFT
# The functional session before this one repaired setup and hold at speed. Shift adds the scan-in paths and the
# paths between the two clocks, which meet in phase here. Setup at 10 ns has thousands of picoseconds to spare.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes slow -format end
report_checks -path_delay min -scenes fast -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_shift_hold_slow_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_shift_hold_fast_paths.rpt

# CHANNEL FILL
source [file dirname [info script]]/channel_fill.tcl

write_db $::env(FLOW_DIR)/cts.odb

# INSERTION AND SKEW
# The database is written first, so a tree that misses its figures can still be inspected.
# A miss is reported here and left to make clock_report and sign-off, so that the later stages still run. The
# latencies are those of the shift session, which match the functional ones once test_mode is free.
if {[catch {source [file dirname [info script]]/clock_report.tcl} message]} {
  utl::warn FLW 61 "$message"
}
