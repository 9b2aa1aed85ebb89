# extracted wires at both corners
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# worst slacks at both corners, and the worst data-net transition
proc report_figures {stage} {
  set worst 0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  set figures [dict create transition $worst over [sta::max_slew_violation_count]]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    utl::info FLW 990 [format "%s, %s corner: worst setup slack %.1f, worst hold slack %.1f" $stage $corner $setup $hold]
    dict set figures setup_$corner $setup
    dict set figures hold_$corner $hold
  }
  utl::info FLW 991 [format "%s: worst data-net transition %.1f at %s, %d pins over their limit" $stage $worst \
    $worst_pin [dict get $figures over]]
  return $figures
}

# data-net pins whose transition is over their limit less a margin in percent
proc slew_violators {margin} {
  set block [ord::get_db_block]
  with_output_to_variable report { report_check_types -max_slew -max_count 1000000 }
  set rows [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)} $report]
  if {![llength $rows]} {
    utl::error FLW 988 "no pin read from the transition report"
  }
  set pins {}
  foreach {line pin limit slew} $rows {
    if {$slew <= $limit * (1 - $margin / 100.0)} continue
    set iterm [$block findITerm $pin]
    set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
    if {[$net getSigType] ne "CLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}
