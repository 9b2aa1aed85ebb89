# The kit's Liberty makes the clock gates' falling CLK to GCLK arc conditional on ENA or SE. With
# SE held at 1 the timer takes that condition as always true and drops the gates' unconditional
# rising arc, and the gated registers lose their clock. SE is therefore left undetermined at the
# gates. Sign-off reads its own copy of the Liberty, in which that arc has no condition.
set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
