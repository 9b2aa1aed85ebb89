source [file join [file dirname [info script]] top_libs.tcl]
puts "corner $corner"
foreach library [get_libs *] {
  puts "liberty [$library filename]"
}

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

# times in ns, as sign-off reports them
set_cmd_units -time ns -capacitance fF
puts [format "worst setup %.6f hold %.6f" [sta::worst_slack -max] [sta::worst_slack -min]]

# error distribution: notch-strip ports to their registers, and the registers to each lane's err pins
set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == ymir_lane" *] { get_full_name $lane }]]
puts "lanes [llength $lanes] $lanes"
foreach lane $lanes {
  if {![regexp {^u_lane(\d+)$} $lane -> index]} {
    error "lane instance $lane is not named u_laneN"
  }
  set ports [get_ports [concat "err_valid\[$index\]" [lmap bit {0 1 2 3 4 5 6 7} { format "err_data\[%d\]" [expr {8 * $index + $bit}] }]]]
  set registers [get_cells "g_lane\[$index\].u_err.*"]
  set pins [get_pins "$lane/err_*"]
  if {![llength $registers] || [llength $pins] != 9} {
    error "lane $index: [llength $registers] error registers and [llength $pins] err pins"
  }
  foreach {check side} {setup max hold min} {
    puts "path $index port $check"
    report_checks -path_delay $side -from $ports -to $registers -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4
    puts "path $index lane $check"
    report_checks -path_delay $side -from $registers -to $pins -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4
  }
}

puts "end of report"
