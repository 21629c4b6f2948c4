set_thread_count $::env(NUM_CORES)
read_db $::env(ENDPOINT_DB)
source [file dirname [info script]]/../../flow/libraries.tcl
set mode $::env(ENDPOINT_MODE)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../../constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ENDPOINT_SPEF)
}
set block [ord::get_db_block]

# Endpoints are named as the database names them, with escaped brackets, so that the other database finds
# the same pin. A port goes by its own name.
proc endpoint_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [[sta::sta_to_db_pin $pin] getName]
}

proc find_endpoint {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}

proc read_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# TOUCHED ENDPOINTS
# On A1's database, every endpoint in the fanout of each listed net's drivers. The fanout stops at pins that the
# mode holds constant, so each mode has its own list.
if {[info exists ::env(ENDPOINT_NETS)]} {
  set endpoints {}
  foreach name [read_lines $::env(ENDPOINT_NETS)] {
    if {[regexp {\s} $name]} {
      puts "ENDPOINT NET unparsed $name"
      continue
    }
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      puts "ENDPOINT NET absent $name"
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach bterm [[$block findNet $name] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [get_ports [$bterm getName]]
      }
    }
    if {[llength $drivers] == 0} {
      puts "ENDPOINT NET undriven $name"
      continue
    }
    set fanout [get_fanout -from $drivers -flat -endpoints_only]
    puts "ENDPOINT NET found $name [llength $fanout]"
    lappend endpoints {*}$fanout
  }

  # A register clock pin in the fanout, as on a rewired clock leaf, stands for its register: the data, scan
  # data and scan enable pins and every endpoint that the register launches to.
  set data_endpoints {}
  foreach pin [lsort -unique $endpoints] {
    if {![get_property $pin is_register_clock]} {
      lappend data_endpoints $pin
      continue
    }
    set register [get_cells -of_objects $pin]
    foreach input [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $input is_register_clock]} {
        lappend data_endpoints $input
      }
    }
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    lappend data_endpoints {*}[get_fanout -from $outputs -flat -endpoints_only]
    puts "ENDPOINT CLOCK [endpoint_name $pin]"
  }

  # Every name must find its own pin again, or the other database could not be asked about it
  set names {}
  foreach pin [lsort -unique $data_endpoints] {
    set name [endpoint_name $pin]
    if {[get_full_name [find_endpoint $name]] ne [get_full_name $pin]} {
      utl::error FLW 210 "endpoint $name does not find its pin again"
    }
    lappend names $name
  }
  set names [lsort -unique $names]
  set list [open $::env(ENDPOINT_PINS) w]
  puts $list [join $names "\n"]
  close $list
} else {
  set names [lsort -unique [read_lines $::env(ENDPOINT_PINS)]]
}
puts "ENDPOINT COUNT $mode [llength $names]"

# WORST SLACK OF THE DESIGN
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay -scene $corner]
    puts "ENDPOINT WORST $mode $corner $check [expr {abs($worst) < 1e20 ? [format %.3f $worst] : "none"}]"
  }
}

# SLACK AT EACH ENDPOINT
# One search per corner and check over every endpoint, the worst path of each endpoint in each path group
set pins {}
set found [dict create]
set present [dict create]
foreach name $names {
  set pin [find_endpoint $name]
  if {[llength $pin] == 1} {
    lappend pins $pin
    dict set found [get_full_name $pin] $name
    dict set present $name 1
  }
}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set slacks [dict create]
    if {[llength $pins] > 0} {
      foreach end [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
          -group_path_count [llength $pins] -endpoint_path_count 1] {
        set name [dict get $found [get_full_name [get_property $end endpoint]]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
          dict set slacks $name $slack
        }
      }
    }
    foreach name $names {
      if {[dict exists $slacks $name]} {
        set value [format %.3f [dict get $slacks $name]]
      } elseif {[dict exists $present $name]} {
        set value untimed
      } else {
        set value absent
      }
      puts "ENDPOINT SLACK $mode $corner $check $value $name"
    }
  }
}
puts "ENDPOINT DONE $mode"
