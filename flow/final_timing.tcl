set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/6_final.odb
source [file dirname [info script]]/libraries.tcl
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc

# With test_mode held high, OpenSTA passes no clock edge through a clock gate and leaves the gated registers
# untimed, so the shift report frees it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Extracted parasitics at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}

# SLACK BY CORNER
foreach corner {slow fast} {
  foreach {check path_delay} {setup max hold min} {
    utl::report "$mode $corner $check"
    report_checks -path_delay $path_delay -scenes $corner -format slack_only
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay $path_delay -scenes $corner -group_path_count 5 -sort_by_slack \
      -format full_clock_expanded > $::env(FLOW_DIR)/reports/final_${mode}_${corner}_$check.rpt
  }
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
}
report_tns -max
report_tns -min
