source $::env(LANE_GRT_REPAIR_TCL)

# Timing repair can tie logic straight to an input port beside the port's input buffer. Such
# loads are moved behind the buffer, so that every input meets its buffer alone.
set block [ord::get_db_block]
global_route -start_incremental
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^input\d+$} [$inst getName]] && [$iterm isInputSignal]} {
      lappend buffers $inst
    } else {
      lappend others $iterm
    }
  }
  if {[llength $buffers] != 1 || ![llength $others]} continue
  set buffered [[[lindex $buffers 0] findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered
  }
  utl::info FLW 974 "[$port getName]: [llength $others] loads moved behind [[lindex $buffers 0] getName]"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
