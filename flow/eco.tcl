source [file dirname [info script]]/stage.tcl
open_stage 6_final.odb func -propagated 1
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction of this database is preferred, since the ECO aims at its misses. Without it the final
# stage's SPEF serves.
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/hollyhock_kf"}]
set spef_files {}
foreach corner {slow fast} {
  set found [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]
  if {[llength $found] == 1 && [file mtime [lindex $found 0]] > [file mtime $::env(FLOW_DIR)/6_final.odb]} {
    dict set spef_files $corner [lindex $found 0]
  }
}
if {[dict size $spef_files] != 2} {
  set spef $::env(FLOW_DIR)/6_final.spef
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

# Every edit falls inside the incremental session, so that global routing gives each new net its guides. A
# scan-in buffer inserted ahead of it left its port net without guides, and detailed routing then skipped it.
global_route -start_incremental

# SCAN-IN BUFFERS
# The chains are stitched after the ports are buffered, so a scan-in port can meet its first flop directly. Each
# such port gets a buffer of its own at the pin.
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

# SHIFT HOLD BUFFERS
# The shift session before this one lists the endpoints whose hold slack in shift is under 5 ps. Each gets
# buffers in front of its own pin only, one for each 10 ps missing, which is about one buffer's delay at FF.
# The pins are scan-in pins and the paths from the ring clock into the core clock, which at speed are scan
# paths or bounded crossings, so the buffers cost no functional setup.
set shift_list $::env(FLOW_DIR)/reports/eco_shift_hold.txt
if {![file exists $shift_list]} {
  utl::error FLW 90 "$shift_list is missing: run flow/eco_shift_list.tcl first"
}
set shift_buffers 0
set stream [open $shift_list]
while {[gets $stream line] >= 0} {
  lassign $line pin slack
  set count [expr {int(ceil((5.0 - $slack) / 10.0))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name shift_hold_$shift_buffers -net_name shift_hold_net_$shift_buffers
    incr shift_buffers
  }
}
close $stream
utl::report "Shift hold buffers: $shift_buffers"

# CLOCK LEAVES
# A leaf buffer that the tree builder leaves in an SRAM channel while its registers lie beyond the SRAM routes its
# net round the macro, which placement estimates miss. On layout-17 the leaf of u_splat/candidate_clk stood 25 um
# from its twelve registers, and eleven of their clock pins read up to 63.2 ps at TT against the 60 ps limit. Such
# a wire-bound slew reads slightly higher at SS than at TT (65.0 ps), so each leaf with a clock pin over 60 ps here,
# on routed parasitics at SS, has its buffer moved to the centre of its sinks. A move delays the leaf's clock by a
# few ps, which this session's old parasitics do not show, so leaves within the limit are left alone: moving two
# broadcast_clk leaves at 58.7 and 56.9 ps as well (layout-18) cost up to 8.2 ps of hold at their registers.
set moved_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  dict set moved_leaves [$driver getName] $net
}
dict for {name net} $moved_leaves {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set driver [$block findInst $name]
  $driver setLocation [expr {int($sum_x / $sinks)}] [expr {int($sum_y / $sinks)}]
  $driver setPlacementStatus PLACED
  utl::report "Clock leaf $name moved to the centre of its $sinks sinks"
}

# REPAIR
# repair_design passes over nets held by case analysis, and the scan enable then keeps its slow edges, so the
# test inputs are freed while it runs. Slews are held 5% under their limit, because every net is routed again
# after the ECO: on layout-8 a scan-in pin within its limit before the ECO read 321.6 ps after it. Setup repair keeps
# every buffer, so that the shift hold buffers stay. Hold is repaired to 10 ps, as at the tree, because the new
# routes move it: on layout-12 a write enable of SRAM bank 2, repaired to 5 ps, missed by 0.4 ps once routed.
set before_design {}
foreach inst [$block getInsts] { dict set before_design [$inst getName] 1 }
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
set design_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_design [$inst getName]]} { lappend design_buffers $inst }
}
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 10

# ENDPOINTS BEHIND NETS THAT REPAIR_DESIGN SPLIT
# The parasitics read above are the old route's. A net that repair_design splits with a buffer keeps its whole old
# wire in them, so the loads behind the buffer read later here than they are once routed, and hold looks better than
# it is. On layout-13 the write enable of SRAM bank 2, behind such a buffer, read +25 ps in this session and -0.6 ps
# at sign-off, the same pin that missed on layout-12. The endpoints behind those buffers are judged again on
# placement estimates, which read -4.1 ps for that pin, and each under the margin gets buffers in front of its own
# pin, one for each 10 ps missing, as the shift hold buffers do. The estimates then stand for the rest of the
# session, which times nothing else.
set split_drivers {}
foreach inst $design_buffers {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [dict exists $before_design [[$driver getInst] getName]]} {
        lappend split_drivers [$driver getName]
      }
    }
  }
}
set split_drivers [lsort -unique $split_drivers]
utl::report "Nets split by repair_design: [llength $split_drivers]"
set split_slacks {}
if {[llength $split_drivers] > 0} {
  estimate_parasitics -placement
  foreach driver $split_drivers {
    foreach path [find_timing_paths -through [get_pins $driver] -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 10] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $split_slacks $pin] || $slack < [dict get $split_slacks $pin]} {
        dict set split_slacks $pin $slack
      }
    }
  }
}
set split_buffers 0
dict for {pin slack} $split_slacks {
  if {[llength [get_pins -quiet $pin]] == 0} {
    utl::error FLW 92 "Hold at port $pin behind a split net is under the margin, and gets no buffer here"
  }
  set count [expr {int(ceil((10.0 - $slack) / 10.0))}]
  utl::report [format "Hold at %s on estimates: %.1f ps, %d buffers" $pin $slack $count]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name split_hold_$split_buffers -net_name split_hold_net_$split_buffers
    incr split_buffers
  }
}
utl::report "Endpoints under 10 ps behind split nets: [dict size $split_slacks], hold buffers added: $split_buffers"

# PLACEMENT OF NEW, RESIZED AND MOVED CELLS
# Unchanged cells are locked, so only new and resized cells and the moved clock leaves move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved_leaves $name]} continue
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

# CHANGED CELLS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
utl::report "ECO: [llength [lsort -unique $changed]] cells new, resized or moved"

# ROUTING
# The changed nets are routed globally in the incremental session. Detailed routing then starts afresh from the
# guides of every net, in a session of its own, as the detailed route stage does. Routed incrementally, the first
# two trials of this ECO stopped with DRT-1231 on an SE pin of a net that kept its wires, and a second detailed
# route in the same session ended with 1,495 markers.
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect

# Detailed routing skips a net without guides and only reports it unrouted at its end, so such nets fail here.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
}
if {[llength $unguided] > 0} {
  utl::error FLW 91 "[llength $unguided] nets have no guides: [lrange $unguided 0 9]"
}

write_db $::env(FLOW_DIR)/eco_guides.odb
