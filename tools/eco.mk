# Options of the router's own for the ECO's repairs, which OpenROAD's repair_timing lacks.
# Hold repair pads only the ends under the margin, not those that meet it narrowly, and
# setup repair moves no cell.
ECO_HOLD_OPTIONS := -hold_missed_only
ECO_SETUP_OPTIONS := -skip_cell_moves
