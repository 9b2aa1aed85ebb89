# both repair corners in one session, each with its own views of the macros and lanes
define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner {slow fast} {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  if {[info exists ::env(ECO_LANE_VIEWS)]} {
    read_liberty -corner $corner $::env(ECO_LANE_VIEWS)/ymir_lane_$corner.lib
  }
}
