set_thread_count $::env(NUM_CORES)
read_db $::env(SYNTH_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The swap comes first, so the outline is sized on the scan flops.
source [file dirname [info script]]/scan_replace.tcl

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend srams [list [$inst getName] $inst]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != 8} {
  utl::error FLW 1 "expected 8 fakeregfile_128x64 instances, found [llength $srams]"
}

# OUTLINE
# The outline was sized at RTL freeze from the scan netlist, 3:2 wide at 54% utilization, with the width on
# a 1.728 um step (whole sites and vertical track pitches) and the height on a 2.16 um step (eight rows, whole
# M4 and M8 pitches). It is now fixed, and a netlist that no longer fits it within three points stops the flow.
set core_width 183.168
set core_height 123.120
set width_grid 1.728
set height_grid 2.16
set utilization 0.54
set filled [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($filled - $utilization) > 0.03} {
  utl::error FLW 2 [format "netlist fills %.1f%% of the frozen core, against %.0f%%" [expr {100 * $filled}] \
    [expr {100 * $utilization}]]
}
set margin_x $width_grid
set margin_y $height_grid
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
utl::report [format "Cell area %.1f um2, SRAM area %.1f um2" $cell_area $macro_area]
utl::report [format "Core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% filled at the floorplan" $core_width $core_height \
  $die_width $die_height [expr {100 * $filled}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# SRAM BAND
# Four pairs along the south core edge. The left SRAM of each pair is mirrored, so both pin edges face the
# channel between them, and the pairs stand back to back. Each position snaps to the M5 track pitch.
set channel 14.0
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set track 0.048
set right_offset [expr {ceil(($sram_width + $channel) / $track) * $track}]
set pair_pitch [expr {ceil(($right_offset + $sram_width) / $track) * $track}]
set band_width [expr {3 * $pair_pitch + $right_offset + $sram_width}]
if {$band_width > $core_width} {
  utl::error FLW 2 [format "SRAM band %.2f um is wider than the core %.2f um" $band_width $core_width]
}
set band_left [expr {round(($margin_x + ($core_width - $band_width) / 2) / $track) * $track}]
set sram_bottom $margin_y
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [expr {$band_left + $pair * $pair_pitch}]
  place_macro -macro_name [[lindex $srams [expr {2 * $pair}]] getName] \
    -location [list $left_x $sram_bottom] -orientation MY
  place_macro -macro_name [[lindex $srams [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$left_x + $right_offset}] $sram_bottom] -orientation R0
}
foreach sram $srams {
  $sram setPlacementStatus FIRM
}
utl::report [format "SRAM band %.2f um wide from x %.2f, channel %.1f um" $band_width $band_left $channel]

# ROWS AND TAPS
# Rows stop short of each SRAM by the halo, and every row segment ends in a tap.
set halo 2.0
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# CHANNEL DENSITY
# The channels hold hold buffers, compare and bypass select. A hard blockage over the middle 40% of each
# channel's rows keeps them at most 60% full and leaves the middle free for wires. The cells stay in two
# strips along the SRAM pins. A partial blockage would not do, because detailed placement treats it as hard.
set channel_top [expr {$sram_bottom + $sram_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left_sram [lindex $srams [expr {2 * $pair}]]
  set right_sram [lindex $srams [expr {2 * $pair + 1}]]
  set row_left [expr {double([[$left_sram getBBox] xMax]) / $dbu + $halo}]
  set row_right [expr {double([[$right_sram getBBox] xMin]) / $dbu - $halo}]
  set keep_out [expr {0.4 * ($row_right - $row_left)}]
  set keep_out_left [expr {($row_left + $row_right - $keep_out) / 2}]
  create_blockage -region [list $keep_out_left $sram_bottom [expr {$keep_out_left + $keep_out}] $channel_top]
}

# PINS
source [file dirname [info script]]/pins.tcl

write_db $::env(FLOW_DIR)/floorplan.odb
