source [file dirname [info script]]/stage.tcl
open_stage cts_func.odb shift -propagated 1 -clock_wire M5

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
