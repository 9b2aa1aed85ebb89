source [file join [file dirname [info script]] eco_libs.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(LAYOUT_ODB)
source $::env(ECO_RC)

# wires on both sides of the constraints, for the port budgets and the port loads
set ::clock_tree_built 1
read_parasitics $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_parasitics $::env(LAYOUT_SPEF)

set figures [report_figures [file rootname [file tail $::env(LAYOUT_SDC)]]]
set failed {}
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $figures $key] < 0} {
    lappend failed "$key [format %.1f [dict get $figures $key]]"
  }
}
if {[dict get $figures over]} {
  lappend failed "[dict get $figures over] pins over their transition limit"
}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set close [llength [slew_violators $::env(ECO_SLEW_MARGIN)]]
  if {$close} {
    lappend failed "$close data pins within $::env(ECO_SLEW_MARGIN)% of their transition limit"
  }
}
if {[llength $failed]} {
  utl::error FLW 997 "the revision fails: [join $failed {, }]"
}
