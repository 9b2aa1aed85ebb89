set level $::env(LAYOUT_LEVEL)
source [file join [file dirname [info script]] ${level}_libs.tcl]
puts "level $level"
puts "corner $corner"
foreach library [get_libs *] {
  puts "liberty [$library filename]"
}

read_db $::env(LAYOUT_ODB)
puts "database [current_design] $::env(LAYOUT_ODB)"
source [file join [file dirname [info script]] ${level}_rc.tcl]

# The SDC takes its port budgets from the propagated clock arrivals, so the parasitics go in
# ahead of it, and again after it for the port loads.
set ::clock_tree_built 1
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
puts "parasitics $::env(LAYOUT_SPEF)"
puts "constraints $::env(LAYOUT_SDC)"

# clock gates of the netlist
set gates {}
foreach lib_cell [get_lib_cells */*] {
  if {![get_property $lib_cell is_clock_gate]} continue
  foreach cell [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
    dict set gates [get_full_name $cell] 0
  }
}

# Each clock is traced from its sources through buffers, inverters, clock gates and any cell
# whose output still carries the clock. Clock gates are traced by their liberty function, not
# by the timer, which passes no clock through a gate whose enable is held.
set network {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  puts "clock $clock_name period [get_property $clock period] sources [lmap source $sources { get_full_name $source }]"

  set pending [lmap source $sources { list [get_nets -of_objects $source] source }]
  set visited {}
  set sinks {}
  set others {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} continue
    dict set visited $net_name 1

    # worst transition at any pin of the net
    set worst -1
    set worst_pin ""
    foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
      dict set network [get_full_name $pin] $net_name
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
        error "no transition at [get_full_name $pin] on clock net $net_name: $slew"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    puts [format "net %s %s %s %.1f %s %d" $clock_name $driver $net_name $worst $worst_pin [llength $loads]]

    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set through ""
      if {[get_property $lib_cell is_buffer]} {
        set through buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set through inverter
      } elseif {[get_property $lib_cell is_clock_gate]} {
        set through gate
        dict set gates [get_full_name $cell] 1
      } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict lappend sinks [list block [get_property $cell ref_name]] $pin
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend sinks [list register flop] $pin
      } elseif {1 in [lmap output $outputs { sta::is_clock $output }]} {
        set through logic
      } else {
        lappend others [get_full_name $pin]
      }
      if {$through eq ""} continue
      foreach output $outputs {
        # an open output gives the net NULL
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend pending [list $next $through]
        }
      }
    }
  }

  # arrival of the rising edge at each sink, early and late
  set reached {}
  dict for {key pins} $sinks {
    set first {}
    set last {}
    set earliest {}
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      dict set reached $pin_name 1
      with_output_to_variable text { report_arrival -digits 3 $pin }
      if {![regexp "\\($clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock_name at $pin_name: $text"
      }
      if {$first eq "" || $late < [lindex $first 0]} { set first [list $late $pin_name] }
      if {$last eq "" || $late > [lindex $last 0]} { set last [list $late $pin_name] }
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
    }
    puts [format "sinks %s %s %s %d %.1f %.1f %.1f %s %s" $clock_name {*}$key [llength $pins] \
      $earliest [lindex $first 0] [lindex $last 0] [lindex $first 1] [lindex $last 1]]
  }
  puts "others $clock_name [llength $others] [join [lrange $others 0 9]]"

  # every register clock pin of the clock must be a sink of the trace
  set registers [all_registers -clock $clock -clock_pins]
  set missed [lmap pin $registers {
    if {[dict exists $reached [get_full_name $pin]]} continue
    get_full_name $pin
  }]
  puts "registers $clock_name [llength $registers] missed [llength $missed] [join [lrange $missed 0 9]]"
}

set missed [lmap {name seen} $gates { if {$seen} continue; set name }]
puts "gates [dict size $gates] missed [llength $missed] [join [lrange $missed 0 9]]"

# pins that the timer counts on a clock network but the trace did not reach
set outside [lmap pin [get_pins *] {
  if {![sta::is_clock $pin] || [dict exists $network [get_full_name $pin]]} continue
  get_full_name $pin
}]
puts "outside [llength $outside] [join [lrange $outside 0 9]]"

# clock nets whose driver has no parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  set pin_name [get_full_name $object]
  if {[dict exists $network $pin_name]} {
    lappend unannotated [dict get $network $pin_name]
  }
}
puts "unannotated [llength $unannotated] [join [lrange $unannotated 0 9]]"

puts "end of report"
