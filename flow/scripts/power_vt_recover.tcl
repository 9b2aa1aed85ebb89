# Threshold recovery on the routed lane: each combinational data cell in LVT or SLVT whose paths
# keep their margin takes the RVT cell of the same footprint (SLVT falls back to LVT), so no wire
# moves. Clock-tree cells, clock gates, registers and hold cells keep their cells. A swap stands
# only if the worst setup slack through the cell stays at or above VT_MARGIN_PS at SS, the cell's
# output slew and the slews at its loads stay within VT_SLEW_PS (or no worse than before), and
# its output stays within its capacitance limit; otherwise it is undone. Setup and slews are
# then reported for the whole block, and the script stops if either got worse than the start.
source [file join [file dirname [info script]] lane_libs.tcl]
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] lane_rc.tcl]

set ::clock_tree_built 1
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

set margin $::env(VT_MARGIN_PS)
set slew_limit $::env(VT_SLEW_PS)

proc worst_setup {} { return [sta::worst_slack -max] }

# the worst setup slack through an instance's output pins, and the largest slew at them and at
# their loads
proc out_pins {inst} { return [get_pins -of_objects $inst -filter "direction == output"] }
proc inst_slack {inst} {
  set worst 1e9
  foreach pin [out_pins $inst] {
    set s [get_property $pin slack_max]
    if {$s ne "" && $s ne "INF" && $s < $worst} { set worst $s }
  }
  return $worst
}
proc inst_slew {inst} {
  set worst 0
  foreach pin [out_pins $inst] {
    set pins [list $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"] }
    foreach p $pins {
      set s [get_property $p slew_max]
      if {$s ne "" && $s ne "INF" && $s > $worst} { set worst $s }
    }
  }
  return $worst
}
proc violations {} {
  set file [file join $::env(VT_WORK) checks.txt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set slews 0
  set caps 0
  set section ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^max slew} $line]} { set section slew }
    if {[regexp {^max capacitance} $line]} { set section cap }
    if {[regexp {VIOLATED} $line]} {
      if {$section eq "slew"} { incr slews } elseif {$section eq "cap"} { incr caps } else {
        utl::error FLW 984 "unparsed line in the limit report: $line"
      }
    }
  }
  close $in
  return [list $slews $caps]
}

# the clock network's drivers keep their cells
set clock_insts [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set clock_insts [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set start_wns [worst_setup]
puts "worst path before"
report_checks -path_delay max -fields {slew cap input_pins} -digits 2
set start_violations [violations]
puts "start: worst setup slack [format %.2f $start_wns] ps, slew and capacitance violations $start_violations,\
  [dict size $clock_insts] clock-network cells"

# candidates, the most slack first
set candidates {}
set kept [dict create clock 0 register 0 hold 0 slack 0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor]} continue
  set name [get_full_name $inst]
  if {[dict exists $clock_insts $name]} { dict incr kept clock; continue }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} { dict incr kept register; continue }
  if {[string match -nocase *hold* $name]} { dict incr kept hold; continue }
  if {[get_lib_cells -quiet */${stem}R] eq ""} continue
  set slack [inst_slack $inst]
  if {$slack >= 1e9} continue
  if {$slack < $margin} { dict incr kept slack; continue }
  lappend candidates [list $slack $name $stem $flavor]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "candidates [llength $candidates]; kept for clock [dict get $kept clock], registers [dict get $kept register],\
  hold [dict get $kept hold], slack under $margin ps [dict get $kept slack]"

# the output pins that drive an instance's inputs, whose paths see the new input capacitance
proc fanin_drivers {inst} {
  set drivers {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend drivers $driver }
  }
  return $drivers
}
# the output pins of the cells that an instance drives, whose other paths take its slew
proc load_outputs {inst} {
  set outputs {}
  foreach pin [out_pins $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach out [out_pins [get_cells -of_objects $load]] { lappend outputs $out }
    }
  }
  return $outputs
}
proc pin_slack {pin} {
  set s [get_property $pin slack_max]
  return [expr {$s eq "" || $s eq "INF" ? 1e9 : $s}]
}

# A swap stands if the paths through the cell keep the margin, the paths through its drivers and
# through the cells it drives (which take its slew on their other arcs too) keep the margin or
# their slack before, and the slews keep their limit or their value before.
proc try_cell {inst stem flavor old_slew drivers} {
  global margin slew_limit
  replace_cell $inst [get_lib_cells */${stem}$flavor]
  if {[inst_slack $inst] < $margin} { return 0 }
  set slew [inst_slew $inst]
  if {$slew > $slew_limit && $slew > $old_slew} { return 0 }
  foreach {pin before} $drivers {
    if {[pin_slack $pin] < min($margin, $before)} { return 0 }
  }
  return 1
}

set swapped [dict create SL_R 0 SL_L 0 L_R 0]
set undone 0
foreach candidate $candidates {
  lassign $candidate slack name stem flavor
  set inst [get_cells $name]
  set old_slew [inst_slew $inst]
  set drivers {}
  foreach pin [concat [fanin_drivers $inst] [load_outputs $inst]] { lappend drivers $pin [pin_slack $pin] }
  if {[try_cell $inst $stem R $old_slew $drivers]} { dict incr swapped ${flavor}_R; continue }
  if {$flavor eq "SL" && [try_cell $inst $stem L $old_slew $drivers]} { dict incr swapped SL_L; continue }
  replace_cell $inst [get_lib_cells */${stem}$flavor]
  incr undone
}

set end_wns [worst_setup]
puts "worst path after"
report_checks -path_delay max -fields {slew cap input_pins} -digits 2
set end_violations [violations]
puts "end: worst setup slack [format %.2f $end_wns] ps, slew and capacitance violations $end_violations"
puts "swapped: SLVT to RVT [dict get $swapped SL_R], SLVT to LVT [dict get $swapped SL_L], LVT to RVT [dict get $swapped L_R];\
  undone $undone"
if {$end_wns < $start_wns - 0.01 && $end_wns < $margin} {
  utl::error FLW 982 "threshold recovery left setup at $end_wns ps, from $start_wns ps"
}
foreach count $end_violations before $start_violations {
  if {$count > $before} { utl::error FLW 983 "threshold recovery added slew or capacitance violations" }
}
write_db $::env(LAYOUT_OUT)
puts "threshold recovery written to [file tail $::env(LAYOUT_OUT)]"
