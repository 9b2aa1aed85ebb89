TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(patsubst %/,%,$(dir $(TOP_FLOW_DIR)))

TOP_BUILD ?= $(TOP_ROOT)/build/ymir_ec
TOP_RTL ?= $(TOP_ROOT)/rtl/ymir_pkg.sv \
	$(filter-out %/ymir_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
TOP_SDC ?= $(TOP_ROOT)/constraints/ymir_ec.func.sdc
TOP_FLOW_SDC := $(TOP_FLOW_DIR)/top/ymir_ec.sdc
TOP_CONFIG := $(TOP_FLOW_DIR)/top/config.mk
TOP_SETTINGS := $(TOP_CONFIG) $(TOP_FLOW_SDC)
top_hooks = $(foreach name,$(1),$(TOP_FLOW_DIR)/scripts/top_$(name).tcl)
TOP_NETLIST ?= $(TOP_BUILD)/synth/ymir_ec.v

# Lane views: the routed lane's abstract once it exists, before that an early one
# written from the placed lane into build/top_lane_early.
TOP_LANE_ABSTRACT := $(TOP_ROOT)/build/ymir_lane/abstract
TOP_LANE_EARLY := $(TOP_ROOT)/build/top_lane_early
TOP_LANE_LIBS ?= $(if $(wildcard $(TOP_LANE_ABSTRACT)/ymir_lane.lef),$(TOP_LANE_ABSTRACT),$(TOP_LANE_EARLY))
TOP_LANE_LEF ?= $(TOP_LANE_LIBS)/ymir_lane.lef
TOP_LANE_LIB ?= $(TOP_LANE_LIBS)/ymir_lane_slow.lib
TOP_LANE_GDS ?= $(TOP_ROOT)/build/ymir_lane/6_final.gds

TOP_FLOORPLAN_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan
TOP_PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
TOP_DETAIL_PLACE_STAGES := 3_4_place_resized 3_place
TOP_CTS_STAGES := 4_1_cts 4_cts
TOP_ROUTE_STAGES := 5_2_route 5_3_fillcell 5_route 6_1_fill
TOP_INPUTS = TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) TOP_LANE_LIBS=$(abspath $(TOP_LANE_LIBS)) \
	TOP_LANE_GDS=$(abspath $(TOP_LANE_GDS))

# database to DEF, one stage after another
top_defs = $(foreach stage,$(1),ODB_FILE=$(TOP_BUILD)/$(stage).odb DEF_FILE=$(TOP_BUILD)/$(stage).def \
	$(pnr_script) $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_BUILD)/logs/$(stage)_def.log &&) true

top_layout = $(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_INPUTS) $(1))

.PHONY: top-synth top-early-lane top-floorplan top-place top-detail-place top-cts top-grt top-route top-gds \
	top-timing top-image top-abstract top-clean
top-synth: $(TOP_BUILD)/synth/ymir_ec.v
top-early-lane: $(TOP_LANE_EARLY)/ymir_lane.lef
top-floorplan: $(TOP_BUILD)/2_floorplan.def
top-place: $(TOP_BUILD)/3_3_place_gp.def $(TOP_BUILD)/reports/place_timing.txt
top-detail-place: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/reports/detail_place_timing.txt
top-cts: $(TOP_BUILD)/4_cts.def $(TOP_BUILD)/reports/cts_timing.txt
top-grt: $(TOP_BUILD)/5_1_grt.def $(TOP_BUILD)/reports/grt_timing.txt
top-route: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/reports/final_timing.txt
top-gds: $(TOP_BUILD)/6_final.gds
top-image: $(TOP_BUILD)/top.png
top-abstract: $(TOP_BUILD)/abstract/ymir_ec.lef

# Early lane views from the placed lane, one session a corner. The port drivers are left
# out of the constraints, since the model would count them into every arc.
TOP_EARLY_SOURCE ?= $(TOP_ROOT)/build/ymir_lane/3_place.odb

$(TOP_LANE_EARLY)/ymir_lane.lef: $(wildcard $(TOP_EARLY_SOURCE)) $(call top_hooks,early_lane) \
		$(TOP_ROOT)/constraints/ymir_lane.ports.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $(TOP_ROOT)/constraints/ymir_lane.ports.sdc > $(@D)/ymir_lane.ports.sdc
	$(foreach corner,slow fast typical,PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CORNER=$(corner) \
		LAYOUT_ODB=$(abspath $(TOP_EARLY_SOURCE)) LANE_CONSTRAINTS=$(abspath $(@D)) LAYOUT_LIB=$(@D)/ymir_lane_$(corner).lib \
		$(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(TOP_FLOW_DIR)/scripts/top_early_lane.tcl > $(@D)/$(corner).log &&) true
	mv $@.new $@

# synthesis, with the lane as a black box
# The lane's views are read once they exist. Before that the early checks take the
# lane's RTL ports, so the top is synthesized without them.
TOP_LANE_VIEWS = $(wildcard $(TOP_LANE_LIB) $(TOP_LANE_LEF))

# The reset synchronizers clear asynchronously, and DFFASRHQNx1 is the only such flop.
$(TOP_BUILD)/synth/ymir_ec.v: $(TOP_RTL) $(TOP_SDC) $(TOP_ROOT)/constraints/ymir_ec.ports.sdc \
		$(TOOLS_DIR)/synth.tcl $(TOP_LANE_VIEWS)
	@mkdir -p $(@D)
	$(call synthesize,ymir_ec,$(TOP_RTL),$(TOP_SDC),$(@D),-blackbox ymir_lane -allow 'DFFASRHQNx1_ASAP7*' \
		$(if $(wildcard $(TOP_LANE_LIB)),-block_lib $(TOP_LANE_LIB)) \
		$(if $(wildcard $(TOP_LANE_LEF)),-block_lef $(TOP_LANE_LEF))) || { tail -20 $(@D)/synth.log; exit 1; }

# floorplan: die, pins, scan flops, lanes, strips, port buffers, taps and grid
# The netlist enters the flow as its synthesis result. The constraints are sourced
# from where they stand, so that their own relative sources resolve.
$(TOP_BUILD)/2_floorplan.def: $(TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_CONFIG) \
		$(call top_hooks,common die pins scan_swap lanes regions pdn bumps notch rc)
	@mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_BUILD)/[123456]_* $(TOP_BUILD)/*.png
	cp $(TOP_NETLIST) $(TOP_BUILD)/1_2_yosys.v
	echo "source $(abspath $(TOP_FLOW_SDC))" > $(TOP_BUILD)/1_2_yosys.sdc
	$(call top_layout,do-1_synth do-floorplan)
	$(call top_defs,$(TOP_FLOORPLAN_STAGES))

# global placement and scan stitching
$(TOP_BUILD)/3_3_place_gp.def: $(TOP_BUILD)/2_floorplan.def $(TOP_SETTINGS) $(call top_hooks,global_place scan_stitch notch)
	rm -f $(TOP_BUILD)/[3456]_* $(TOP_BUILD)/*.png
	$(call top_layout,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call top_defs,$(TOP_PLACE_STAGES))

# repair and detailed placement, with the chains checked
$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_3_place_gp.def $(TOP_SETTINGS) $(call top_hooks,scan_check)
	rm -f $(TOP_BUILD)/3_[45]_* $(TOP_BUILD)/3_place.* $(TOP_BUILD)/[456]_* $(TOP_BUILD)/*.png
	$(call top_layout,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call top_defs,$(TOP_DETAIL_PLACE_STAGES))

# clock tree, then setup and hold repair
$(TOP_BUILD)/4_cts.def: $(TOP_BUILD)/3_place.def $(TOP_SETTINGS) $(call top_hooks,strips_open cts_repair)
	rm -f $(TOP_BUILD)/[456]_* $(TOP_BUILD)/*.png
	$(call top_layout,do-cts)
	$(call top_defs,$(TOP_CTS_STAGES))

# global route, with repair on its parasitics
$(TOP_BUILD)/5_1_grt.def: $(TOP_BUILD)/4_cts.def $(TOP_SETTINGS) $(call top_hooks,common grt_repair strips_check)
	rm -f $(TOP_BUILD)/5_* $(TOP_BUILD)/6_* $(TOP_BUILD)/*.png
	$(call top_layout,do-5_1_grt)
	$(call top_defs,5_1_grt)

# detailed route, fill cells and the final database with parasitics
$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/5_1_grt.def $(TOP_SETTINGS)
	rm -f $(TOP_BUILD)/5_[23]_* $(TOP_BUILD)/5_route.* $(TOP_BUILD)/6_* $(TOP_BUILD)/*.png
	$(call top_layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call top_defs,$(TOP_ROUTE_STAGES))

# OpenROAD's extraction of the routed top with the lanes as their LEF, as sign-off extracts it
$(TOP_BUILD)/extracted.spef: $(TOP_BUILD)/6_final.def $(TOP_LANE_LEF) $(TOP_FLOW_DIR)/scripts/eco_extract.tcl
	$(call eco_extract,$<,$(TOP_BUILD)/extracted.new.spef,$(LANE_LEFS) $(TOP_LANE_LEF),$(TOP_BUILD)/logs/extract.log)
	mv $(TOP_BUILD)/extracted.new.spef $@

# stream out, with the lane's own layout merged in; the memories have none
# The merge writes the time into every structure, and the dates are cleared as the lane's are.
# $(call top_stream,RESULTS,INPUTS)
TOP_CLEAR_DATES := $(TOP_ROOT)/scripts/clear_dates.py
top_stream = $(call layout,$(TOP_CONFIG),$(1),$(2) do-gds) && python3 $(TOP_CLEAR_DATES) $(1)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_LANE_GDS) $(TOP_CLEAR_DATES)
	rm -f $@
	$(call top_stream,$(TOP_BUILD),$(TOP_INPUTS))

# timing of a stage in both modes, each corner in a session of its own
TOP_MODES := func shift
TOP_TIMING_INPUTS = $(call top_hooks,timing libs rc) $(TOP_ROOT)/constraints/ymir_ec.ports.sdc \
	$(foreach mode,$(TOP_MODES),$(TOP_ROOT)/constraints/ymir_ec.$(mode).sdc)

# $(call top_timing,NAME,STAGE,PARASITICS,CLOCKS,CORNERS)
define top_timing
$(TOP_BUILD)/reports/$(1)_timing.txt: $(TOP_BUILD)/$(2).def $$(TOP_TIMING_INPUTS)
	@mkdir -p $$(@D)
	$$(foreach corner,$(5),$$(foreach mode,$$(TOP_MODES),PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		LAYOUT_ODB=$(TOP_BUILD)/$(2).odb LAYOUT_PARASITICS=$(3) LAYOUT_CLOCKS=$(4) LAYOUT_CORNER=$$(corner) \
		TOP_LANE_LIBS=$$(abspath $$(TOP_LANE_LIBS)) LAYOUT_SDC=$$(abspath $$(TOP_ROOT)/constraints/ymir_ec.$$(mode).sdc) \
		$$(pnr_script) $$(TOP_FLOW_DIR)/scripts/top_timing.tcl > $$(@D)/$(1)_timing_$$(mode)_$$(corner).txt &&)) true
	@grep -E '^(mode|tns|wns|worst slack)' $$(@D)/$(1)_timing_*.txt > $$@
	@cat $$@
endef

$(eval $(call top_timing,place,3_3_place_gp,placement,ideal,slow))
$(eval $(call top_timing,detail_place,3_place,placement,ideal,slow))
$(eval $(call top_timing,cts,4_cts,placement,propagated,slow fast))
$(eval $(call top_timing,grt,5_1_grt,global_routing,propagated,slow fast))
$(eval $(call top_timing,final,6_final,$(abspath $(TOP_BUILD))/6_final.spef,propagated,slow fast typical))
top-timing: $(TOP_BUILD)/reports/place_timing.txt

# picture of the routed top
$(TOP_BUILD)/top.png: $(TOP_BUILD)/6_final.def $(TOP_FLOW_DIR)/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_DEF=$(abspath $<) \
		TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) LAYOUT_IMAGE=$(abspath $@) LAYOUT_IMAGE_WIDTH=800 \
		openroad -no_init -no_splash -exit -gui $(TOP_FLOW_DIR)/scripts/top_image.tcl > $(TOP_BUILD)/logs/image.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)

# Views of the routed top for the chip: its LEF and one Liberty a corner, each corner in a
# session of its own, from the functional constraints without the ports' driving cell, on
# OpenROAD's extraction and the lanes' sign-off views.
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_CORNERS := slow fast typical

$(TOP_ABSTRACT)/ymir_ec.lef: $(TOP_BUILD)/extracted.spef $(TOP_FLOW_DIR)/scripts/top_abstract.tcl \
		$(TOP_ROOT)/constraints/ymir_ec.func.sdc $(TOP_ROOT)/constraints/ymir_ec.ports.sdc
	rm -rf $(TOP_ABSTRACT)
	mkdir -p $(TOP_ABSTRACT)
	cp $(TOP_ROOT)/constraints/ymir_ec.func.sdc $(TOP_ABSTRACT)/
	sed '/set_driving_cell/d' $(TOP_ROOT)/constraints/ymir_ec.ports.sdc > $(TOP_ABSTRACT)/ymir_ec.ports.sdc
	$(foreach corner,$(TOP_CORNERS),PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CORNER=$(corner) \
		TOP_LANE_LIBS=$(abspath $(LANE_VIEWS)) LAYOUT_ODB=$(TOP_BUILD)/6_final.odb \
		LAYOUT_SPEF=$(TOP_BUILD)/extracted.spef LAYOUT_SDC=$(abspath $(TOP_ABSTRACT))/ymir_ec.func.sdc \
		LAYOUT_LIB=$(TOP_ABSTRACT)/ymir_ec_$(corner).lib $(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(TOP_FLOW_DIR)/scripts/top_abstract.tcl > $(TOP_BUILD)/logs/abstract_$(corner).log &&) true
	mv $@.new $@
