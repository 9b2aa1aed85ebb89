source [file join [file dirname [info script]] top_libs.tcl]
puts "corner $corner"

read_db $::env(LAYOUT_ODB)
puts "database [current_design] $::env(LAYOUT_ODB)"

# The SDC takes its port budgets from the propagated clock arrivals, so the parasitics go in
# ahead of it, and again after it for the port loads.
set ::clock_tree_built 1
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
puts "parasitics $::env(LAYOUT_SPEF)"
puts "constraints $::env(LAYOUT_SDC)"
puts [format "worst hold %.2f" [sta::worst_slack -min]]

set pattern [expr {[info exists ::env(HOLD_CELL_PATTERN)] ? $::env(HOLD_CELL_PATTERN) : {hold\d+}}]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::microns / $::microns}
}

# the top's own cells: standard cells with signal pins, so neither the lanes nor fill and taps
set own 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set own [expr {$own + [area $master]}]
      break
    }
  }
}
puts [format "own area %.2f" $own]

proc describe {pin} {
  if {[$pin is_top_level_port]} {
    return "port:[get_full_name $pin]"
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return "block:[get_full_name $pin]"
  }
  return "cell:[get_full_name $pin]"
}

# the worst hold path through each hold cell, as routed
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^(?:$pattern)\$" [$inst getName]]} {
    lappend cells [$inst getName]
  }
}
if {![llength $cells]} {
  error "no instance matches $pattern"
}
set ends {}
foreach name $cells {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "cell %s %s %.4f none" $name [$master getName] [area $master]]
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  puts [format "cell %s %s %.4f %.2f %s %s %s %s" $name [$master getName] [area $master] \
    [get_property $path slack] [describe $start] $start_clock [describe $end] $end_clock]
  dict set ends [get_full_name $end] $end
}

proc end_slacks {label} {
  dict for {name end} $::ends {
    set slack [get_property $end slack_min]
    if {![string is double -strict $slack]} {
      error "no hold slack at $name"
    }
    dict lappend ::slacks $name [format %.2f $slack]
  }
  puts [format "worst hold %s %.2f" $label [sta::worst_slack -min]]
}
set slacks {}
end_slacks routed

# Each hold cell and the wire between two cells of one chain count as zero delay, which takes the
# cells out without touching the extracted wires of the rest of the path.
set held {}
foreach name $cells {
  dict set held $name 1
}
foreach name $cells {
  set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set_assigned_delay -cell -from $input -to $output 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[dict exists $held [get_name [get_cells -of_objects $load]]]} {
      set_assigned_delay -net -from $output -to $load 0
    }
  }
}
end_slacks "without hold cells"

# Launch and capture of each end's worst path without the cells, in ps. A port launches at the
# early arrival at its reference pin, a register at its clock pin and a lane at its clk pin.
proc early_arrival {pin clock} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):" $text -> early]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return $early
}
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[dict exists $words -reference_pin]} {
    dict set references [get_name $clock] [dict get $words -reference_pin]
  }
}
dict for {name end} $ends {
  set path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
  set start [get_property $path startpoint]
  set clock [get_name [get_property $path startpoint_clock]]
  if {[$start is_top_level_port]} {
    set launch [early_arrival [dict get $references $clock] $clock]
  } else {
    set clock_pin [get_pins -of_objects [$start instance] -filter "is_clock == 1"]
    set launch [early_arrival [lindex $clock_pin 0] $clock]
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "shape %s %.2f %.2f %.2f %.2f %.2f" $name $launch [expr {[$path target_clk_delay] * 1e12}] \
    [expr {[$path crpr] * 1e12}] [expr {[$path margin] * 1e12}] [expr {$arrival - $launch}]]
}

# Hold repair also sized port buffers up to hold cells. They go back to the cell that the
# floorplan put there.
set port_buffer [expr {[info exists ::env(PORT_BUFFER)] ? $::env(PORT_BUFFER) : "BUFx2_ASAP7_75t_R"}]
set port_master [[ord::get_db] findMaster $port_buffer]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^input\d+$} $name] || ![string match HB* [$master getName]]} continue
  puts [format "port_buffer %s %s %.4f %.4f" $name [$master getName] [area $master] [area $port_master]]
  replace_cell [get_cells $name] $port_buffer
}
end_slacks "without hold cells and resized port buffers"

dict for {name values} $slacks {
  puts "end $name [join $values { }]"
}
puts "end of report"
