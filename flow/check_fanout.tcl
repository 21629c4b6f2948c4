read_db $::env(FANOUT_DB)
set block [ord::get_db_block]
set limit 24

# Sinks are counted through buffers and inverters, so a buffered net counts as its register's own load.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc count_sinks {net} {
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr total [count_sinks [$output getNet]]
        }
      }
    } else {
      incr total
    }
  }
  incr total [llength [$net getBTerms]]
  return $total
}

# REGISTER OUTPUTS
set registers 0
set over 0
set worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set sinks [count_sinks $net]
    if {$sinks > $worst} { set worst $sinks }
    if {$sinks > $limit} {
      incr over
      puts [format "FAIL %-70s %4d sinks" "[$inst getName]/[[$iterm getMTerm] getName]" $sinks]
    }
  }
}

puts [format "Registers %d, largest fanout %d, over %d: %d" $registers $worst $limit $over]

# REGISTER COPIES
# The placed netlist's copies are named after their register with _copy<pass>_<index>.
set copies 0
array set copies_by_unit {}
array set copied_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^(.*)_copy[0-9]+_[0-9]+$} [$inst getName] -> original]} continue
  incr copies
  set copied_registers($original) 1
  set unit [string map {\\ ""} [lindex [split $original "./"] 0]]
  if {![info exists copies_by_unit($unit)]} { set copies_by_unit($unit) 0 }
  incr copies_by_unit($unit)
}
puts [format "Register copies %d of %d registers" $copies [array size copied_registers]]
foreach unit [lsort [array names copies_by_unit]] {
  puts [format "  %-24s %5d copies" $unit $copies_by_unit($unit)]
}
if {$over > 0} {
  puts "FAIL register fanout"
  exit 1
}
puts "PASS register fanout"
