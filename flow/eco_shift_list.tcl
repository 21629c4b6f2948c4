set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/6_final.odb
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/shift.sdc
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# With test_mode held high, OpenSTA passes no clock edge through a clock gate, so it is freed as sign-off times
# the gated registers.
unset_case_analysis [get_ports test_mode]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/6_final.spef
}
report_worst_slack -min
report_tns -min

# ENDPOINTS UNDER THE MARGIN
# The functional ECO session that follows cannot time shift, so it takes this list of pins and their worst slack
# over both corners, in ps.
set margin 5.0
set list_file $report_dir/eco_shift_hold.txt
set stream [open $list_file w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  puts $stream [format "%s %.2f" $pin [get_property $path slack]]
  incr count
}
close $stream
utl::report "Shift hold endpoints under $margin ps: $count, listed in $list_file"
