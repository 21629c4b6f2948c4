set ::stage_script_dir [file dirname [info script]]

# STAGE SESSION
# The libraries and the platform's RC script are sourced at global level, as a stage script would, so their
# variables stay visible to it. The report folder is left in report_dir.
proc open_stage {database mode args} {
  set options [dict merge {-propagated 0 -clock_wire "" -clock_layers M2-M7} $args]
  if {[dict size $options] != 3} {
    error "open_stage takes -propagated, -clock_wire and -clock_layers, not $args"
  }
  set_thread_count $::env(NUM_CORES)
  read_db $::env(FLOW_DIR)/$database
  uplevel #0 [list source $::stage_script_dir/libraries.tcl]
  if {[dict get $options -propagated]} {
    set ::clock_tree_built 1
  }
  read_sdc $::stage_script_dir/../constraints/$mode.sdc
  uplevel #0 [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  if {[dict get $options -clock_wire] ne ""} {
    set_wire_rc -clock -layer [dict get $options -clock_wire]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal M2-M7 -clock [dict get $options -clock_layers]
  set ::report_dir $::env(FLOW_DIR)/reports
  file mkdir $::report_dir
}

# TIMING REPORTS
# Both corners' worst slack and path ends, then the worst paths in full into the stage's report files, with
# hold paths at each scene named.
proc report_stage_timing {stage hold_scenes} {
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_checks -path_delay max -scenes slow -format end
  report_checks -path_delay min -scenes slow -format end
  report_checks -path_delay min -scenes fast -format end
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $::report_dir/${stage}_setup_paths.rpt
  foreach scene $hold_scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      > $::report_dir/${stage}_hold_${scene}_paths.rpt
  }
}

# SUPPLY CONNECTIONS
proc connect_supplies {message_id} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW $message_id "$unconnected supply pins are unconnected"
  }
}

# Standard cells and SLVT cells among them, with fill, taps and decaps aside
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Fillers and taps have no signal pins and stay out of the netlists
proc physical_only_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      if {$signal_pins == 0} { lappend masters [$master getName] }
    }
  }
  return $masters
}
