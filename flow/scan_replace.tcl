set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN-IN TIE
# The scan-in pins wait on one RVT tie until the chains are stitched after global placement. An RVT
# cell keeps the tie out of repair_tie_fanout, which splits only the LVT ties into one cell per pin.
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_in_tie]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm L] connect $tie_net

# FLOP SWAP
# Each DFFHQNx<n> becomes SDFHx<n> under the same name, module and connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 10 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
utl::report "Scan flops $swapped"
