set block [ord::get_db_block]
set db [ord::get_db]

# A register output may reach at most 24 sinks through buffers and inverters. Registers above 20 are split
# into copies of at most 16 sinks each, which leaves room for the scan-in pin and for gates that timing repair
# clones later.
set clone_threshold 20
set group_limit 16
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Leaf sinks of a net as {object polarity}, with polarity 1 behind an odd number of inverters. A port buffer
# is a leaf, so that every port keeps its own buffer.
proc leaf_sinks {net polarity} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend leaves {*}[leaf_sinks $output [expr {$polarity ^ $inverting}]]
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend leaves [list $bterm $polarity]
  }
  return $leaves
}

proc leaf_location {leaf} {
  set object [lindex $leaf 0]
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

# Groups of sinks by recursive halving along the wider side of their bounding box
proc split_groups {leaves limit} {
  if {[llength $leaves] <= $limit} {
    return [list $leaves]
  }
  set keyed {}
  set x_values {}
  set y_values {}
  foreach leaf $leaves {
    lassign [leaf_location $leaf] x y
    lappend keyed [list $x $y $leaf]
    lappend x_values $x
    lappend y_values $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc centre_of {leaves} {
  set x_sum 0
  set y_sum 0
  foreach leaf $leaves {
    lassign [leaf_location $leaf] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $leaves]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

proc attach {leaf net} {
  set object [lindex $leaf 0]
  $object disconnect
  $object connect $net
}

# Repeaters left without sinks once the leaves have moved
proc remove_empty_repeaters {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    set output [repeater_output $inst]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} continue
    remove_empty_repeaters $output
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# A register whose D is tied holds that value from its first edge. A copy of it has the same next state as
# every other tied register on its clock, so the equivalence check could pair it with the wrong one (layout-7:
# 18 registers differing behind the copy of u_update.u_recip.seed_fraction_low[2]). Such registers are not copied.
proc constant_input {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 0 }
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# REGISTER COPIES
# Synchroniser stages are never copied, since each stage but the last must feed only the next one. Spare flops
# are never copied either.
set total_copies 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match *u_sync* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {[constant_input $inst]} continue
    set output_pin [$inst findITerm QN]
    if {$output_pin eq "NULL" || [$output_pin getNet] eq "NULL"} continue
    set output_net [$output_pin getNet]
    set leaves [leaf_sinks $output_net 0]
    if {[llength $leaves] <= $clone_threshold} continue

    foreach leaf $leaves {
      [lindex $leaf 0] disconnect
    }
    remove_empty_repeaters $output_net

    set index 0
    foreach group [split_groups $leaves $group_limit] {
      lassign [centre_of $group] x y
      if {$index == 0} {
        set driver $inst
        set driver_net $output_net
      } else {
        set driver [odb::dbInst_create $block $master "[$inst getName]_copy${pass}_$index" 0 [$inst getModule]]
        set driver_net [odb::dbNet_create $block "[$output_net getName]_copy${pass}_$index"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$driver findITerm QN] connect $driver_net
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        $driver setPlacementStatus PLACED
        incr copies
      }

      set inverted {}
      foreach leaf $group {
        if {[lindex $leaf 1]} {
          lappend inverted $leaf
        } else {
          [lindex $leaf 0] connect $driver_net
        }
      }
      if {[llength $inverted] > 0} {
        set inverter [odb::dbInst_create $block $inverter_master "[$driver getName]_inverter$pass" 0 [$inst getModule]]
        set inverter_net [odb::dbNet_create $block "[$driver_net getName]_inverted$pass"]
        [$inverter findITerm A] connect $driver_net
        [$inverter findITerm Y] connect $inverter_net
        foreach leaf $inverted {
          [lindex $leaf 0] connect $inverter_net
        }
        lassign [centre_of $inverted] x y
        $inverter setLocation [expr {int($x)}] [expr {int($y)}]
        $inverter setPlacementStatus PLACED
      }
      incr index
    }
  }
  utl::report "Register copies, pass $pass: $copies"
  incr total_copies $copies
  if {$copies == 0} break
}
utl::report "Register copies in all: $total_copies"
