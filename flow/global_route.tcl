source [file dirname [info script]]/stage.tcl

# ROUTING LAYERS
# Signals use M2 to M7. M1 carries only cell pins, and M8 and M9 only the supply mesh. The clock layer range binds
# every clock net, so the clock trees below the taps are marked as signals while the block is routed, and only the
# trunks and their branches are held to M6 and M7.
open_stage cts.odb func -propagated 1 -clock_layers M6-M7
proc route_block {args} {
  set lowered {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![regexp {^clknet_(trunk|centre|branch)} [$net getName]]} {
      $net setSigType SIGNAL
      lappend lowered $net
    }
  }
  global_route -congestion_iterations 100 -verbose {*}$args
  foreach net $lowered { $net setSigType CLOCK }
}

# Capacity held back per layer
# M2 keeps half of its tracks for pin access beside the rails. With these values the congestion report showed
# M2 at 50% and M3 at 32% of the remaining capacity, M4 to M7 under 25%, and no overflow, so no layer needs more.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# GLOBAL ROUTE
route_block -congestion_report_file $report_dir/grt_congestion.rpt

# ANTENNAS
# The technology LEF of this kit carries no antenna rules, so this is expected to find nothing.
repair_antennas -iterations 3
check_antennas -report_file $report_dir/grt_antennas.rpt

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Setup repair round
# Runs only when global-route parasitics show a setup miss, and the block is then routed again, which takes under a
# minute. Hold is left to the ECO stage on extracted parasitics. Here hold repair ran over ten minutes without
# finishing a pass, with incremental routing and without it.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::report [format "Before repair: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0.0} {
  repair_timing -setup -setup_margin 5
  detailed_placement
  route_block -congestion_report_file $report_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# REPORTS
check_placement -verbose
report_stage_timing grt fast

write_db $::env(FLOW_DIR)/grt.odb
