set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# the change's cells highlighted, the registers they feed in a second colour
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match search_* $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match {u_allocator.walking$*} $name] || [string match {u_correlator.average_shift*} $name]} {
    gui::highlight_inst $name 1
  }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# The image of the whole view fails in the GUI, so the area is given as the die.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
  [expr {[$die yMax] / $dbu}]] -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
