source [file join [file dirname [info script]] lane_libs.tcl]
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] lane_rc.tcl]

proc load_parasitics {parasitics} {
  switch -glob $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef { read_spef $parasitics }
  }
}

set parasitics $::env(LAYOUT_PARASITICS)
set ::clock_tree_built [expr {$::env(LAYOUT_CLOCKS) eq "propagated"}]
load_parasitics $parasitics
read_sdc $::env(LAYOUT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_parasitics $parasitics

# activity of the workload run, read under the lane instance of the bench
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

puts "power of [file tail $::env(LAYOUT_ODB)], $corner corner, parasitics from [file tail $parasitics],\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
report_power -digits 4

# one line an instance
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table

# pins without activity from the run
set unset 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] ne "user"} { incr unset }
}
puts "activity from the run on [expr {$pins - $unset}] of $pins output pins"
puts "end of report"
