POWER_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Release 1.2 is laid out with the settings of the lane, in the lane's outline, which the
# netlist's folder holds as core.mk.
export SYNTH_NETLIST_FILES ?= $(abspath $(POWER_FLOW)/../../build/power_synth/ymir_lane.v)
include $(POWER_FLOW)/../lane/config.mk

# pins where the released lane has them
export PRE_IO_PLACEMENT_TCL = $(POWER_FLOW)/power_pins.tcl
export LANE_PIN_PLACEMENT = $(abspath $(POWER_FLOW)/../../build/ymir_lane/3_2_place_iop.tcl)


# global route: the lane's slew repair, then every input behind its input buffer alone
export POST_GLOBAL_ROUTE_TCL = $(POWER_FLOW)/power_grt_repair.tcl
export LANE_GRT_REPAIR_TCL = $(FLOW_SCRIPTS)/lane_grt_repair.tcl
