read_db $::env(PLAIN_ODB)
set block [ord::get_db_block]

# REGISTER COPIES
# Each copy takes the register's CLK and D nets and the first half of its sinks, as the clone script does.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(scale|offset_register)\\\[\d+\\\]\$_DFF} $name]} continue
  set old_net [[$inst findITerm QN] getNet]
  set sinks {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue

  set copy [odb::dbInst_create $block [$inst getMaster] "${name}_copy1_1"]
  foreach pin {CLK D} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set new_net [odb::dbNet_create $block "[$old_net getName]_copy1_1"]
  [$copy findITerm QN] connect $new_net
  set half [expr {[llength $sinks] / 2}]
  foreach iterm [lrange $sinks 0 [expr {$half - 1}]] {
    $iterm disconnect
    $iterm connect $new_net
  }
  incr count
}
puts "copies: $count"

# EXACTNESS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_copy1_1 $name]} continue
  set original [$block findInst [string range $name 0 end-8]]
  set same 1
  foreach pin {CLK D} {
    if {[[$inst findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
      set same 0
    }
  }
  set copy_sinks [expr {[llength [[[$inst findITerm QN] getNet] getITerms]] - 1}]
  set original_sinks [expr {[llength [[[$original findITerm QN] getNet] getITerms]] - 1}]
  puts [format "%-34s master %s same CLK and D %d  D %s  sinks %d + %d" $name \
    [[$inst getMaster] getName] $same [[[$inst findITerm D] getNet] getName] $original_sinks $copy_sinks]
}

write_db $::env(COPIES_ODB)
