export DESIGN_NAME = ymir_ec
export DESIGN_NICKNAME = ymir_ec
export PLATFORM = asap7

TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_SCRIPTS := $(abspath $(TOP_FLOW)/../scripts)

# inputs, given by the make fragment
$(foreach name,TOP_NETLIST TOP_SDC TOP_LANE_LEF TOP_LANE_LIBS TOP_LANE_GDS,$(if $($(name)),,$(error $(name) is not set)))

# libraries, both corners for repair, and the lane's view of each
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LANE_LIBS)/ymir_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LANE_LIBS)/ymir_lane_fast.lib
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_LIBS)/ymir_lane_slow.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_rc.tcl

# The platform assigns its own list after this file is read, and that list bars the scan flops,
# which the resizer must be free to size. Clock inverters are barred from data repair, since the
# scan chain check follows only buffers and inverters.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
	DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* CKINVDC*_ASAP7*
export DONT_USE_CELLS

# constraints: synthesis takes the functional mode, the layout a flow copy with the test pins free
export TOP_CONSTRAINTS = $(abspath $(TOP_FLOW)/../../constraints)
export TOP_FLOW_SDC = $(TOP_FLOW)/ymir_ec.sdc
export SDC_FILE = $(TOP_FLOW_SDC)

# floorplan: strips, channels and the margin on the two outer edges without a strip
export TOP_WEST_STRIP = 8
export TOP_SOUTH_STRIP = 12
export TOP_NOTCH_STRIP = 8
export TOP_CHANNEL = 10
export TOP_EDGE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_die.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_lanes.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The lanes are placed by hand. A macro placer's halo of 10 um would block every
# channel and strip when the placer expects crowded wires.
export MACRO_PLACE_HALO = 0 0

# power grid and bumps
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_bumps.tcl
export TOP_MESH_PITCH = 12
export TOP_BUMP_PITCH = 48
export TOP_BUMP_PAD = 16

# routing layers, lanes close M1 to M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# global placement
# The placer's timing repair left new buffers over the notch, so placement is
# routability driven only, and repair waits for the resizer. Ports are buffered
# with the regions in the floorplan.
export PLACE_DENSITY = 0.4
export GPL_TIMING_DRIVEN = 0
export DONT_BUFFER_PORTS = 1

# scan: chains are stitched by place after global placement, which is then checked for the notch
export TOP_SCAN_FIRST_STAGES = *.first_stage*
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_check.tcl

# clock tree, then setup and hold repair behind it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_strips_open.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_repair.tcl

# global route, with the repair in the hook, then the strips checked
# Hold is repaired to 10 ps on the global routes: 5 ps for the later change's step in
# uncertainty and 5 ps for the step to extracted wires. What routing takes beyond that is
# left to the change itself, which repairs only the ends that need it.
export SKIP_INCREMENTAL_REPAIR = 1
export HOLD_SLACK_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_repair.tcl

# finish
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
