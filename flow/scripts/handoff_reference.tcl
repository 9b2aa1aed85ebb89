# the kit's cells and the block views at each corner asked for
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set processes $::env(REFERENCE_CORNERS)
define_corners {*}$processes
foreach process $processes {
  set corner [dict get {SS slow FF fast TT typical} $process]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $process $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $process $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $process $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $process $lib_dir/fakeregfile_64x64.lib
  if {[info exists ::env(TOP_LANE_LIBS)]} {
    read_liberty -corner $process $::env(TOP_LANE_LIBS)/ymir_lane_$corner.lib
  }
}

# The LEFs mark the macros, which the SDC helper leaves out of the mean.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(LAYOUT_DESIGN)

# one extraction, read for every corner
foreach process $processes {
  read_spef -corner $process $::env(LAYOUT_SPEF)
}

# The helper measures the tree only once it is told that the tree is built, as sign-off tells it.
# Constraints that the hand-off adds go in first, since the helper reads the clock arrivals.
set ::clock_tree_built 1
if {[info exists ::env(LAYOUT_SDC_FIRST)]} {
  source $::env(LAYOUT_SDC_FIRST)
}
source $::env(LAYOUT_SDC)

# the pin that each at_mean_arrival call chose
if {![array exists ::clock_arrival::chosen]} {
  error "$::env(LAYOUT_SDC) chose no reference pin"
}
set out [open $::env(REFERENCE_OUT) w]
puts $out "design $::env(LAYOUT_DESIGN)"
puts $out "constraints $::env(LAYOUT_SDC)"
puts $out "corners $processes"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  puts $out "reference $clock [get_full_name $pin]"
}
puts $out end
close $out
