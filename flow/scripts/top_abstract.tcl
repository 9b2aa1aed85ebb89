source [file join [file dirname [info script]] top_libs.tcl]
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] top_rc.tcl]

# Parasitics go in before the constraints, whose port budgets count from the tree,
# and again after them for the port loads.
set ::clock_tree_built 1
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# the model carries the top's own tree, and the chip adds its source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ymir_ec_$corner -cell_name ymir_ec $::env(LAYOUT_LIB)
utl::info FLW 982 "[file tail $::env(LAYOUT_LIB)] written at the $corner corner"

if {[info exists ::env(LAYOUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
}
