source [file join [file dirname [info script]] top_libs.tcl]
puts "corner $corner"
foreach library [get_libs *] {
  puts "liberty [$library filename]"
}

# both levels' netlists, or the top over the lanes' abstracts
set flat [info exists ::env(FLAT_LANE_NETLIST)]
if {$flat && [info exists ::env(TOP_LANE_LIBS)]} {
  error "a flat run takes the lane's netlist, not its abstract"
}
puts "run [expr {$flat ? "flat" : "own"}]"
read_verilog $::env(FLAT_TOP_NETLIST)
puts "netlist $::env(FLAT_TOP_NETLIST)"
if {$flat} {
  read_verilog $::env(FLAT_LANE_NETLIST)
  puts "netlist $::env(FLAT_LANE_NETLIST)"
}
if {![link_design -no_black_boxes ymir_ec]} {
  error "ymir_ec does not link"
}

set lanes [get_cells -filter "ref_name == ymir_lane" *]
if {![llength $lanes]} {
  error "no ymir_lane instance in $::env(FLAT_TOP_NETLIST)"
}
set ::lane_names [lmap lane $lanes { get_full_name $lane }]
puts "lanes [llength $lanes] $::lane_names"

# parasitics, each lane's under its own instance
read_spef $::env(FLAT_TOP_SPEF)
puts "parasitics ymir_ec $::env(FLAT_TOP_SPEF)"
if {$flat} {
  foreach lane $::lane_names {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
    puts "parasitics $lane $::env(FLAT_LANE_SPEF)"
  }
}

# The SDC counts port budgets from the mean clock arrival at the registers. Sign-off sees the
# lanes as abstracts and takes the mean over the top's own registers, so the lanes' flops are
# hidden from all_registers while the SDC is read. With them the mean moved 11 ps later at FF
# and 24 ps later at SS.
set ::clock_tree_built 1
rename all_registers all_registers_with_lanes
proc all_registers {args} {
  lmap object [all_registers_with_lanes {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] in $::lane_names} continue
    set object
  }
}
read_sdc $::env(LAYOUT_SDC)
puts "constraints $::env(LAYOUT_SDC)"
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  puts [format "reference %s %s mean %.1f" $name [get_full_name $reference] [mean_clock_arrival $name]]
}
rename all_registers {}
rename all_registers_with_lanes all_registers

# port loads, which the SDC set after the first read
read_spef $::env(FLAT_TOP_SPEF)

# slack, totals and violating endpoints
foreach {check side} {setup max hold min} {
  puts [format "%s worst %.1f tns %.1f violating %d" $check [sta::worst_slack -$side] \
    [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

# endpoints without a check
with_output_to_variable text { check_setup -unconstrained_endpoints }
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained]} {
  error "check_setup gave an unexpected answer: $text"
}
puts "unconstrained $unconstrained"

# drivers without parasitics whose nets have loads
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "unannotated [llength $unannotated] [lrange $unannotated 0 9]"

# worst slack at every lane pin, and the clock's arrival at the lanes
# Flat, a pin is timed at the leaf pins on the far side of its net: the loads inside the lane
# for an input, the loads in the top for an output. Over the views the pin is itself a leaf.
proc edge_leaves {lane pin} {
  if {![get_property $pin is_hierarchical]} {
    return $pin
  }
  set port [lindex [split [get_full_name $pin] /] end]
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet $lane/$port]
    if {$net eq ""} {
      error "no net inside $lane for $port"
    }
  } else {
    set net [get_nets -of_objects $pin]
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    error "[get_full_name $pin] shares its net with a port of the top"
  }
  set leaves {}
  foreach leaf [get_pins -of_objects $net] {
    if {[get_property $leaf is_hierarchical]} {
      if {$leaf ne $pin} {
        error "[get_full_name $pin] shares its net with [get_full_name $leaf]"
      }
    } elseif {[get_property $leaf direction] eq "input"} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

proc worst_of {values} {
  set worst "none"
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e20} continue
    if {$worst eq "none" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]
}

foreach lane $::lane_names {
  foreach pin [get_pins -of_objects [get_cells $lane]] {
    set name [get_full_name $pin]
    set leaves [edge_leaves $lane $pin]
    if {[llength [get_property $pin clocks]]} {
      set late [tcl::mathfunc::max {*}[lmap leaf $leaves { get_property $leaf arrival_max_rise }]]
      set early [tcl::mathfunc::min {*}[lmap leaf $leaves { get_property $leaf arrival_min_rise }]]
      puts [format "arrival %s %.3f %.3f" $name $late $early]
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    puts "pin $name $direction [worst_of [lmap leaf $leaves { get_property $leaf slack_max }]]\
      [worst_of [lmap leaf $leaves { get_property $leaf slack_min }]]"
  }
}

# worst paths across a lane's edge and inside each lane
proc print_paths {check kind paths {count 5}} {
  set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry slack path
    puts [format "path %s %s %.1f %s %s" $check $kind $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set lane_pins [get_pins -of_objects $lanes]
foreach {check side} {setup max hold min} {
  print_paths $check cross [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -through $lane_pins]
}

# A path from and to one lane's cells counts as inside only if no pin of it lies outside that lane.
if {$flat} {
  foreach lane $::lane_names {
    set cells [get_cells $lane/*]
    foreach {check side} {setup max hold min} {
      set inside {}
      foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
          -from $cells -to $cells] {
        set outside [lmap point [get_property $path points] {
          if {[string match $lane/* [get_full_name [get_property $point pin]]]} continue
          set point
        }]
        if {![llength $outside]} {
          lappend inside $path
        }
      }
      print_paths $check "inside $lane" $inside 1
    }
  }
}

puts "\nworst setup"
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1

puts "\nworst hold"
report_checks -path_delay min -group_path_count 1 -digits 1

puts "\nworst setup across a lane's edge"
report_checks -path_delay max -group_path_count 1 -through $lane_pins -digits 1

puts "\nworst hold across a lane's edge"
report_checks -path_delay min -group_path_count 1 -through $lane_pins -digits 1

if {$unconstrained} {
  puts "\nendpoints without constraints"
  check_setup -verbose -unconstrained_endpoints
}

puts "\nend of report"
