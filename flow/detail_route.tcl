set_thread_count $::env(NUM_CORES)
# The ECO names its own input and output, and routes its database as this stage does.
set route_source [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "grt.odb"}]
set route_target [expr {[info exists ::env(ROUTE_TARGET)] ? $::env(ROUTE_TARGET) : "route.odb"}]
read_db $::env(FLOW_DIR)/$route_source
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir

# DETAILED ROUTE
# The guides come from the global route stored in the source database. grt::have_routes reads 0 on some databases
# that hold every guide, so the guides are counted instead. A net left unrouted fails below.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} { incr guided }
}
if {$guided == 0} {
  utl::error FLW 40 "$route_source holds no global route"
}
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route \
  -output_drc $report_dir/[file rootname $route_target]_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
check_antennas -report_file $report_dir/[file rootname $route_target]_antennas.rpt

# RESULT
# The database is written first, so a route with open nets can still be inspected.
utl::report "Detailed route violations: [drt::detailed_route_num_drvs]"
report_design_area
write_db $::env(FLOW_DIR)/$route_target
if {![design_is_routed -verbose]} {
  utl::error FLW 41 "Nets are left unrouted"
}
