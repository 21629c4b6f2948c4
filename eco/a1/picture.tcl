read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)

# SPARES IN USE
# One box for each spare cell that the fix rewired, in DEF units, for the picture to mark
set block [ord::get_db_block]
set table [open $::env(PICTURE_USED)]
set stream [open $::env(PICTURE_SPARES) w]
foreach line [split [string trim [read $table]] "\n"] {
  set inst [$block findInst [lindex [split $line "\t"] 1]]
  set box [$inst getBBox]
  puts $stream "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
close $table
