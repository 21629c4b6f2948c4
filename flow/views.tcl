set_thread_count $::env(NUM_CORES)
set view_dir $::env(VIEW_DIR)
set view_kind $::env(VIEW_KIND)
if {$view_kind ni {layout timing}} { utl::error FLW 41 "VIEW_KIND must be layout or timing, not $view_kind" }
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# LIBERTY OF ONE CORNER
# A session loads one corner only. With several loaded, the fast view would get the slow clock-to-output.
# The SRAM has only a typical view, so that view stands in at every corner.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS tt TT ff FF} $corner]
foreach vt $::env(VT_FLAVOURS) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]

# DATABASE STATE
# The tree counts as built once no clock port drives a register, a clock gate or an SRAM directly.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
foreach port {core_clk ring_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { set ::clock_tree_built 0 }
  }
}
utl::report "View source $::env(VIEW_DB): routed $routed, clock tree $::clock_tree_built"
if {!$routed} {
  utl::warn FLW 40 "$::env(VIEW_DB) is not routed, so no SPEF is written and the timing views rest on placement estimates"
}

# ABSTRACT AND NETLIST
# Taps, fillers and decaps carry no logic, so they are left out of the integration netlist.
if {$view_kind eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/$design.v
}

# PARASITICS
# They are read ahead of the constraints, whose port delays count from the registers' mean clock arrival.
if {$routed && $view_kind eq "layout"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $view_dir/$design.spef
}
if {$routed} {
  read_spef $view_dir/$design.spef
}

# CONSTRAINTS
if {$view_kind eq "timing"} { set ::timing_model_view 1 }
read_sdc [file dirname [info script]]/../constraints/func.sdc
if {!$routed} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS VIEW
if {$view_kind eq "layout"} {
  write_sdc -no_timestamp $view_dir/$design.sdc
}

# TIMING VIEW
if {$view_kind eq "timing"} {
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
