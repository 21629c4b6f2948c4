set root [file normalize [file dirname [info script]]/../..]
source $root/flow/stage.tcl
source $root/eco/a1/wire_layers.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(A0_DB)
source $root/flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(A0_SPEF)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# The fix routes on M2 up to this layer, and every wire above it stays as A0 drew it
set top_layer $::env(A1_TOP_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# LOOKUP
# Instance names carry escaped brackets in the database, so they are compared without the escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 201 "no instance $name"
  }
  return [dict get $::instances $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 202 "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc net_place {net} {
  set inst [driver $net]
  if {$inst eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [center $inst]
}

# Register output: the QN net of the named flop, or with copies=1 of the copy whose paths have the most setup
# slack. A net whose wire reaches above the top layer can't take a new pin, so it is passed over.
proc register_output {name {copies 0}} {
  set candidates [list [instance $name]]
  if {$copies} {
    foreach {other inst} $::instances {
      if {[string first "${name}_copy" $other] == 0 && ![string match *_inverter* $other]} {
        lappend candidates $inst
      }
    }
  }
  set best ""
  foreach inst $candidates {
    set net [pin_net $inst QN]
    if {![fits_below_top $net]} continue
    set slack [setup_slack $inst QN]
    if {$best eq "" || $slack > $best_slack} {
      set best $net
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    utl::error FLW 207 "every output of $name reaches above $::top_layer"
  }
  return $best
}

# The named flop's true output: an inverter that already hangs on its QN net, else a spare one
proc register_true_output {name gate_name toward} {
  set inst [instance $name]
  set low [pin_net $inst QN]
  foreach iterm [$low getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match INV* [[$sink getMaster] getName]]} continue
    set high [pin_net $sink Y]
    if {[fits_below_top $high]} {
      lappend ::records [list $gate_name [$sink getName] [[$sink getMaster] getName] existing]
      return $high
    }
  }
  if {![fits_below_top $low]} {
    utl::error FLW 208 "no output of $name stays below $::top_layer"
  }
  return [gate $gate_name inv [list A $low] $toward]
}

# Sinks behind buffers and inverters, as the register fanout check counts them
proc count_sinks {net} {
  set total 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set output ""
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
    }
    if {$output ne "" && $output ne "NULL"} {
      incr total [count_sinks $output]
    } else {
      incr total
    }
  }
  return [expr {$total + [llength [$net getBTerms]]}]
}

proc fits_below_top {net} {
  foreach name [wire_layers $net] {
    if {[[$::tech findLayer $name] getRoutingLevel] > $::top_level} { return 0 }
  }
  return 1
}

proc setup_slack {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] slack_max]
}

# SPARE CELLS
# Each spare's inputs sit on its cluster's tie-low net. A gate takes the nearest free spare of its kind to the
# middle of what it joins. Inputs that a function leaves out stay tied low, so a MAJ with one input tied serves
# as an AND.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> cluster kind]} {
    if {$kind ne "tie"} {
      dict lappend spares $kind $inst
    }
  }
}
set used {}
set touched_nets {}
set records {}

proc touch {net} {
  lappend ::touched_nets $net
}

proc take_spare {kind place} {
  lassign $place x y
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {$inst in $::used} continue
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 203 "no free spare $kind"
  }
  lappend ::used $best
  return $best
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# gate NAME KIND {PIN NET ...} ?TOWARD? builds NAME from a spare, placed toward the middle of its input drivers
# and of the TOWARD point, and returns its output net.
proc gate {name kind pins {toward ""}} {
  set points {}
  foreach {pin net} $pins {
    lappend points [net_place $net]
  }
  if {$toward ne ""} {
    lappend points $toward
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set place [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set inst [take_spare $kind $place]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco_a1_$name]
  connect $inst [expr {$kind eq "flop" ? "QN" : "Y"}] $output
  lassign [center $inst] sx sy
  set spread 0
  foreach point $points {
    set spread [expr {max($spread, abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1]))}]
  }
  lappend ::records [list $name [$inst getName] [[$inst getMaster] getName] \
    [format %.1f [ord::dbu_to_microns $spread]]]
  return $output
}

# Moves the pin from its net to a new one and returns the old net
proc cut {inst pin net} {
  set old [pin_net $inst $pin]
  connect $inst $pin $net
  return $old
}

# GATE OFF
# gate_pass[6] takes gate_pass[5] | (gate_local == 0). The zero test is a tree of NAND2, NOR2 and AND2 over the
# registers' inverted outputs, and an AO22 ORs it in ahead of the D pin. Each gate_local bit is read from the copy
# whose paths have the most setup slack, since the new branch slows them all. A first-level NAND2 is the spare
# nearest the two registers that it reads, and the later levels lean toward gate_pass[6].
set pass_flop [instance {u_update/gate_pass[6]$_DFF_P_}]
set pass_place [center $pass_flop]
set zero_terms {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend zero_terms [register_output "u_update/gate_local\[$bit\]\$_DFF_P_" 1]
}

# Pairs of nearest terms, so that each first-level gate sits between its two registers
proc pair_up {nets} {
  set pairs {}
  while {[llength $nets] > 1} {
    set first [lindex $nets 0]
    lassign [net_place $first] fx fy
    set best -1
    for {set index 1} {$index < [llength $nets]} {incr index} {
      lassign [net_place [lindex $nets $index]] ox oy
      set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend pairs [list $first [lindex $nets $best]]
    set nets [lreplace [lreplace $nets $best $best] 0 0]
  }
  return $pairs
}

set level {}
set index 0
foreach pair [pair_up $zero_terms] {
  lappend level [gate zero_nand_$index nand2 [list A [lindex $pair 0] B [lindex $pair 1]]]
  incr index
}
set quads {}
set index 0
foreach pair [pair_up $level] {
  lappend quads [gate zero_nor_$index nor2 [list A [lindex $pair 0] B [lindex $pair 1]] $pass_place]
  incr index
}
set halves {}
set index 0
foreach pair [pair_up $quads] {
  lappend halves [gate zero_and_$index maj [list A [lindex $pair 0] B [lindex $pair 1]] $pass_place]
  incr index
}
set pass_net [pin_net $pass_flop D]
set pass_or [gate gate_pass_6 ao22 [list A1 $pass_net A2 $pass_net B1 [lindex $halves 0] B2 [lindex $halves 1]] $pass_place]
cut $pass_flop D $pass_or

# REVISION
# A header for this node that reads 0x02 is accepted as a read, sets done in the forwarded header, and loads a
# spare flop that stands for select[38]. In the data phase that flop ORs REVISION (bit 0) into the read value.
proc address_bit {bit} {
  return [register_output "u_ring_node/in_data_q\[$bit\]\$_DFF_P_"]
}
set phase_low [register_output {u_ring_node/phase$_SDFFE_PP0P_}]
set accepted_low [register_output {u_ring_node/read_accepted$_SDFFE_PP0P_}]
set accepted_flop [instance {u_ring_node/read_accepted$_SDFFE_PP0P_}]
set done_flop [instance {u_ring_node/out_data[14]$_DFF_P_}]
set bit0_flop [instance {u_ring_node/out_data[0]$_DFF_P_}]
set select_flop [instance {u_ring_node/select[0]$_DFF_P_}]
set header_strobe [$block findNet u_ring_node/header_strobe]

# ring_reset comes from an inverter on the reset register, whose input is the low-active reset
set reset_inverter [driver [$block findNet ring_reset]]
if {![string match INV* [[$reset_inverter getMaster] getName]]} {
  utl::error FLW 204 "ring_reset is not driven by an inverter"
}
set reset_low [pin_net $reset_inverter A]

# Address 0x02
set select_place [center $select_flop]
set address_one [register_true_output {u_ring_node/in_data_q[1]$_DFF_P_} address_one $select_place]
set address_76 [gate address_nand_76 nand2 [list A [address_bit 7] B [address_bit 6]] $select_place]
set address_54 [gate address_nand_54 nand2 [list A [address_bit 5] B [address_bit 4]] $select_place]
set address_32 [gate address_nand_32 nand2 [list A [address_bit 3] B [address_bit 2]] $select_place]
set address_10 [gate address_nand_10 nand2 [list A [address_bit 0] B $address_one] $select_place]
set address_high [gate address_nor_high nor2 [list A $address_76 B $address_54] $select_place]
set address_low [gate address_nor_low nor2 [list A $address_32 B $address_10] $select_place]
set revision_address [gate revision_address maj [list A $address_high B $address_low] $select_place]

# Node 0x15, read, done clear
set accept_place [center $accepted_flop]
set node_high [gate node_nand_high nand2 [list A [address_bit 15] B [address_bit 14]] $accept_place]
set node_odd [gate node_nand_odd nand2 [list A [address_bit 13] B [address_bit 11]] $accept_place]
set node_even [gate node_nor_even nor2 [list A [address_bit 12] B [address_bit 10]] $accept_place]
set node_nine [register_true_output {u_ring_node/in_data_q[9]$_DFF_P_} node_nine $accept_place]
set node_low [gate node_nor_low nor2 [list A [address_bit 8] B $node_nine] $accept_place]
set node_zeros [gate node_nor_zeros nor2 [list A $node_high B $node_odd] $accept_place]
set read_left [gate read_nand_left nand2 [list A $revision_address B $node_zeros] $accept_place]
set read_right [gate read_nand_right nand2 [list A $node_low B $node_even] $accept_place]
set revision_read [gate revision_read nor2 [list A $read_left B $read_right] $accept_place]

# read_accepted and done
set strobe_live [gate strobe_live maj [list A $header_strobe B $reset_low] $accept_place]
set accepted_net [pin_net $accepted_flop D]
cut $accepted_flop D [gate read_accepted ao22 [list A1 $accepted_net A2 $accepted_net B1 $strobe_live B2 $revision_read] \
  [center $accepted_flop]]
set done_net [pin_net $done_flop D]
cut $done_flop D [gate forward_done ao22 [list A1 $done_net A2 $done_net B1 $phase_low B2 $revision_read] \
  [center $done_flop]]

# REVISION SELECT REGISTER
# The spare flop takes the select registers' clock net. It joins the chain that passes the nearest link between
# two ring-clock flops of a 948-flop chain, and an inverting stage after it keeps the chain's polarity downstream.
set select_clock [pin_net $select_flop CLK]
set revision_flop [take_spare flop $select_place]
$revision_flop setDoNotTouch 0
connect $revision_flop CLK $select_clock
connect $revision_flop D $revision_address
set revision_low [odb::dbNet_create $block eco_a1_revision_select_low]
connect $revision_flop QN $revision_low
lappend records [list revision_select [$revision_flop getName] [[$revision_flop getMaster] getName] \
  [format %.1f [ord::dbu_to_microns [expr {abs([lindex [center $revision_flop] 0] - [lindex $select_place 0]) + \
  abs([lindex [center $revision_flop] 1] - [lindex $select_place 1])}]]]]

# Read value bit 0
set bit0_net [pin_net $bit0_flop D]
set data_phase [gate data_phase nor2 [list A $phase_low B $accepted_low] [center $bit0_flop]]
set revision_select [gate revision_select inv [list A $revision_low] [center $bit0_flop]]
cut $bit0_flop D [gate read_bit0 ao22 [list A1 $bit0_net A2 $bit0_net B1 $data_phase B2 $revision_select] \
  [center $bit0_flop]]

# SCAN CHAIN
# Chains are walked back from each scan-out port, as the scan checks do. A link is a flop's SI pin and the
# flop before it on the chain.
proc clock_root {net} {
  while {1} {
    if {[input_port $net]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [driver $net]
    if {$inst eq ""} { return "" }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $inst A]
    } else {
      return ""
    }
  }
}

set links {}
for {set chain 0} {$chain < 12} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set sinks {}
  set sink ""
  while {$net ne "NULL" && ![input_port $net]} {
    set inst [driver $net]
    if {$inst eq ""} break
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      lappend sinks $sink
      set sink $inst
      set net [pin_net $inst SI]
    } elseif {[string match DLL* $master]} {
      set sink ""
      set net [pin_net $inst D]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [pin_net $inst A]
    } else {
      break
    }
  }
  if {[llength $flops] != 948} continue
  foreach flop $flops next $sinks {
    if {$next eq ""} continue
    if {[clock_root [pin_net $flop CLK]] ne "ring_clk" || [clock_root [pin_net $next CLK]] ne "ring_clk"} continue
    lappend links [list $chain $flop $next]
  }
}
if {[llength $links] == 0} {
  utl::error FLW 205 "no link between two ring-clock flops on a 948-flop chain"
}
lassign [center $revision_flop] rx ry
set best ""
foreach link $links {
  lassign $link chain before after
  lassign [center $before] bx by
  lassign [center $after] ax ay
  set distance [expr {abs($bx - $rx) + abs($by - $ry) + abs($ax - $rx) + abs($ay - $ry)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $link
    set best_distance $distance
  }
}
lassign $best chain before after
set chain_net [cut $after SI [odb::dbNet_create $block eco_a1_scan_restore]]
connect $revision_flop SI $chain_net
connect $revision_flop SE [pin_net $after SE]

# The new link is short, so it goes through a spare buffer and, in place of an inverter, a spare XNOR2 whose
# other input stays on its tie. Both add hold margin.
set scan_delay [gate scan_delay buf [list A $revision_low] [center $after]]
set restore [take_spare xnor2 [center $after]]
$restore setDoNotTouch 0
connect $restore A $scan_delay
connect $restore Y [pin_net $after SI]
lappend records [list scan_restore [$restore getName] [[$restore getMaster] getName] \
  [format %.1f [ord::dbu_to_microns [expr {abs([lindex [center $restore] 0] - [lindex [center $after] 0]) + \
  abs([lindex [center $restore] 1] - [lindex [center $after] 1])}]]]]
utl::report "Revision flop [$revision_flop getName] on chain $chain between [$before getName] and [$after getName]"

# REPORT
# Rewired register pins, for the before and after timing of the record
set endpoints [open $report_dir/a1_endpoints.txt w]
foreach inst [list $pass_flop $accepted_flop $done_flop $bit0_flop] {
  puts $endpoints "[$inst getName]/D"
}
puts $endpoints "[$revision_flop getName]/D"
puts $endpoints "[$revision_flop getName]/SI"
puts $endpoints "[$after getName]/SI"
close $endpoints

set table [open $report_dir/a1_spares.txt w]
foreach record $records {
  puts $table [join $record "\t"]
  utl::report "Spare [join $record { }]"
}
close $table
utl::report "Spare cells used: [llength $used]"

# CHANGED NETS
# Every net whose pins changed loses its wire and is routed again below the top layer. Its A0 layers are listed,
# and a net with A0 wiring above the top layer stops the stage, since its upper wiring must stay.
set changed {}
set table [open $report_dir/a1_net_layers.txt w]
foreach net [lsort -unique $touched_nets] {
  set layers [wire_layers $net]
  puts $table "[$net getName]\tA0\t[expr {[llength $layers] ? [join $layers ,] : "new"}]"
  if {![fits_below_top $net]} {
    utl::error FLW 209 "[$net getName] has A0 wiring on [join $layers ,] above $top_layer"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend changed [$net getName]
}
close $table
utl::report "Nets changed: [llength $changed]"
set table [open $report_dir/a1_nets.txt w]
puts $table [join $changed "\n"]
close $table

# A0's database with the new connections, for the held-layer route
write_def $flow_dir/a1_patched.def
write_db $flow_dir/a1_patched.odb
