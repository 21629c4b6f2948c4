# MODE
# The functional round reads the final database and repairs setup and hold. The shift round follows on its
# result and repairs hold only, since shift runs at 10 ns but the clocks meet on every crossing path.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_DIR)/[expr {$mode eq "func" ? "6_final.odb" : "eco.odb"}]
source [file dirname [info script]]/libraries.tcl
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M2-M7
set report_dir $::env(FLOW_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction of this database is preferred, since the ECO aims at its misses. Without it the final
# stage's SPEF serves, and the shift round, which follows a changed database, extracts it afresh.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/hollyhock_kf"}]
set spef_files {}
foreach corner {slow fast} {
  set found [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]
  if {[llength $found] == 1 && [file mtime [lindex $found 0]] > [file mtime $::env(FLOW_DIR)/6_final.odb]} {
    dict set spef_files $corner [lindex $found 0]
  }
}
if {$mode ne "func" || [dict size $spef_files] != 2} {
  set spef $::env(FLOW_DIR)/6_final.spef
  if {$mode ne "func" || ![file exists $spef]} {
    set spef $::env(FLOW_DIR)/eco_input.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
  set spef_files [dict create slow $spef fast $spef]
}
dict for {corner file} $spef_files {
  utl::report "Parasitics at $corner from $file"
  read_spef -corner $corner $file
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# CELLS BEFORE THE ECO
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SCAN-IN BUFFERS
# The chains are stitched after the ports are buffered, so a scan-in port can meet its first flop directly. Each
# such port gets a buffer of its own at the pin.
if {$mode eq "func"} {
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {max([$box xMin], [$core xMin])}]]
    set y [ord::dbu_to_microns [expr {min([$box yMin], [$core yMax] - [ord::microns_to_dbu 2.16])}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name scan_in_buffer_[regsub -all {\D} [$bterm getName] {}]
  }
}

# REPAIR
# Setup is repaired to zero and hold keeps 5 ps, so that the change stays small.
global_route -start_incremental
if {$mode eq "shift"} {
  # With test_mode held high, OpenSTA passes no clock edge through a clock gate, which leaves every gated
  # register untimed in this session. Sign-off times them, so test_mode is freed here.
  unset_case_analysis [get_ports test_mode]
}
if {$mode eq "func"} {
  # repair_design passes over nets held by case analysis, and the scan enable then keeps its slow edges, so
  # the test inputs are freed while it runs.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin 5

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# WIRES OF TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires, so the router connects its pins afresh.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set touched {}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

# TRUNK RULE
# The kit's deck allows no wire at an even multiple of the minimum width, and no via narrower than its M6 or M7
# wire, so a double-width trunk cannot pass. Nets on a widening rule get a spacing-only rule and are routed again.
set spacing_rule [$block findNonDefaultRule clock_spacing]
if {$spacing_rule eq "NULL"} {
  create_ndr -name clock_spacing -spacing {M6:M7 *2}
  set spacing_rule [$block findNonDefaultRule clock_spacing]
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] eq "clock_spacing"} continue
  set widened 0
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} { set widened 1 }
  }
  if {!$widened} continue
  $net setNonDefaultRule $spacing_rule
  dict set touched [$net getName] $net
  utl::report "[$net getName]: rule [$rule getName] replaced by clock_spacing"
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "ECO: [llength [lsort -unique $changed]] cells changed, [dict size $touched] nets to route again"

# ROUTING
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt
utl::report "Detailed route violations: [drt::detailed_route_num_drvs]"
global_connect

write_db $::env(FLOW_DIR)/eco.odb
