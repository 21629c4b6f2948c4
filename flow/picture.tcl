read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)

# SPARE CLUSTERS
# One box a cluster, in DEF units, for the picture to mark
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stream [open $::env(PICTURE_SPARES) w]
dict for {cluster box} $clusters {
  puts $stream "$cluster $box"
}
close $stream
