set folder $::env(HANDOFF_LEVEL)
set design $::env(LAYOUT_DESIGN)
suppress_msg 1212
source [file join [file dirname [info script]] top_libs.tcl]

read_verilog $folder/6_final.v
link_design $design
read_spef $folder/6_final.spef

# constraints from the folder alone, with sign-off's analysis settings
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set_cmd_units -time ns
set out [open $::env(CHECK_OUT) w]
puts $out "design\t$design"
puts $out "corner\t$process"
puts $out "constraints\t$::env(LAYOUT_SDC)"
foreach library [get_libs *] {
  puts $out "liberty\t[get_property $library filename]"
}
foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

# the worst path into every endpoint, as sign-off lists them
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $out [format "slack\t%s\t%s\t%.6f\t%s\t%s" $side [$end check_role] [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
}
puts $out end
close $out
