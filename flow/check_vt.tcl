source [file dirname [info script]]/stage.tcl
read_db $::env(VT_DB)
set limit 35.0

# Standard cells by threshold flavour, with fill, taps and decaps aside
lassign [slvt_count] cells slvt
if {$cells == 0} {
  puts "FAIL SLVT share: no standard cells in $::env(VT_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share: %d of %d cells, %.1f%% against %.0f%%" $verdict $slvt $cells $share $limit]
if {$verdict eq "FAIL"} { exit 1 }
