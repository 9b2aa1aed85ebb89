LANE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT := $(patsubst %/,%,$(dir $(LANE_FLOW_DIR)))

LANE_BUILD ?= $(LANE_ROOT)/build/ymir_lane
LANE_RTL ?= $(addprefix $(LANE_ROOT)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_ROOT)/designs/ymir_lane.json))
LANE_SDC := $(LANE_ROOT)/constraints/ymir_lane.func.sdc
LANE_PORTS_SDC := $(LANE_ROOT)/constraints/ymir_lane.ports.sdc
LANE_FLOW_SDC := $(LANE_FLOW_DIR)/lane/ymir_lane.sdc
LANE_CONFIG := $(LANE_FLOW_DIR)/lane/config.mk
LANE_SCRIPTS := $(LANE_FLOW_DIR)/scripts
LANE_SLVT_LIMIT ?= 35
LANE_NETLIST := $(LANE_BUILD)/synth/ymir_lane.v
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_ABSTRACT := $(LANE_BUILD)/abstract
LANE_VIEWS := $(LANE_BUILD)/views

LANE_FLOORPLAN_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan
LANE_PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place
LANE_CTS_STAGES := 4_1_cts 4_cts
LANE_ROUTE_STAGES := 5_2_route 5_3_fillcell 5_route 6_1_fill
LANE_CORNERS := slow fast typical

.PHONY: lane-synth lane-floorplan lane-place lane-timing lane-cts lane-grt lane-route lane-gds lane-abstract \
	lane-image lane-clean FORCE
lane-synth: $(LANE_BUILD)/synth/vt_share.txt
lane-floorplan: $(LANE_BUILD)/2_floorplan.def
lane-place: $(LANE_BUILD)/3_place.def $(LANE_BUILD)/reports/place_timing.txt
lane-cts: lane-place $(LANE_BUILD)/4_cts.def $(LANE_BUILD)/reports/cts_timing.txt
lane-grt: lane-cts $(LANE_BUILD)/5_1_grt.def $(LANE_BUILD)/reports/grt_timing.txt
lane-route: lane-grt $(LANE_BUILD)/6_final.def $(LANE_BUILD)/reports/final_timing.txt
lane-gds: $(LANE_BUILD)/6_final.gds
lane-abstract: $(LANE_ABSTRACT)/ymir_lane.lef $(LANE_VIEWS)/ymir_lane.lef
lane-image: $(LANE_BUILD)/lane.png
FORCE:

# The router's results depend on its thread count, so the lane is always laid out on the same number.
LANE_THREADS := 8
lane-synth lane-floorplan lane-place lane-timing lane-cts lane-grt lane-route lane-gds lane-abstract \
	lane-image: PNR_THREADS := $(LANE_THREADS)
$(LANE_BUILD)/%: PNR_THREADS := $(LANE_THREADS)

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so a stage runs again on new content, never on a new date alone.
define lane_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; $(3); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# a DEF beside each stage's database
lane_defs = $(foreach stage,$(1),LAYOUT_ODB=$(LANE_BUILD)/$(stage).odb LAYOUT_DEF=$(LANE_BUILD)/$(stage).def \
	$(pnr_script) $(LANE_SCRIPTS)/odb_to_def.tcl > $(LANE_BUILD)/logs/$(stage)_def.log &&) true

lane_layout = $(call layout,$(LANE_CONFIG),$(LANE_BUILD),SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) $(1))

# synthesis
$(LANE_BUILD)/synth.stamp: FORCE
	$(call lane_stamp,$(LANE_RTL) $(LANE_SDC) $(LANE_PORTS_SDC) $(TOOLS_DIR)/synth.tcl,ymir_lane,$(synth_version))

$(LANE_NETLIST): $(LANE_BUILD)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,ymir_lane,$(LANE_RTL),$(LANE_SDC),$(@D))

$(LANE_BUILD)/synth/vt_share.txt: $(LANE_NETLIST) FORCE
	python3 $(LANE_ROOT)/scripts/vt_share.py --limit $(LANE_SLVT_LIMIT) $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The core holds the netlist at 52% with every flop counted as its scan twin,
# since the flops are swapped for scan flops after the floorplan.
LANE_UTILIZATION := 52
LANE_CORE_MARGIN := 1.08
LANE_LEFS := $(foreach vt,R L SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LANE_PLATFORM)/lef/fakeregfile_64x64.lef

$(LANE_BUILD)/synth/core.mk: $(LANE_NETLIST) $(LANE_FLOW_DIR)/lane/core_area.py FORCE
	python3 $(LANE_FLOW_DIR)/lane/core_area.py $< $(addprefix --lef ,$(LANE_LEFS)) \
		--utilization $(LANE_UTILIZATION) --margin $(LANE_CORE_MARGIN) --site 0.054 0.27 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; cat $@; fi

# floorplan: macros, taps, grid and scan flops
LANE_FLOORPLAN_INPUTS = $(LANE_NETLIST) $(LANE_BUILD)/synth/core.mk $(LANE_CONFIG) $(LANE_FLOW_SDC) \
	$(LANE_PORTS_SDC) $(LANE_SCRIPTS)/lane_rc.tcl $(LANE_SCRIPTS)/lane_dont_use.tcl $(LANE_SCRIPTS)/lane_macros.tcl \
	$(LANE_SCRIPTS)/lane_pdn.tcl $(LANE_SCRIPTS)/scan_swap.tcl

$(LANE_BUILD)/floorplan.stamp: $(LANE_BUILD)/synth/vt_share.txt $(LANE_BUILD)/synth/core.mk FORCE
	$(call lane_stamp,$(LANE_FLOORPLAN_INPUTS),threads $(PNR_THREADS),$(pnr_version))

$(LANE_BUILD)/2_floorplan.def: $(LANE_BUILD)/floorplan.stamp
	rm -f $(LANE_BUILD)/[12]_*
	$(call lane_layout,do-yosys do-1_synth do-floorplan)
	$(call lane_defs,$(LANE_FLOORPLAN_STAGES))

# placement: pins, scan chains, global and detailed placement
LANE_PLACE_INPUTS = $(LANE_BUILD)/2_floorplan.odb $(LANE_BUILD)/2_floorplan.sdc $(LANE_CONFIG) \
	$(LANE_SCRIPTS)/lane_pins.tcl $(LANE_SCRIPTS)/scan_stitch.tcl $(LANE_SCRIPTS)/scan_check.tcl \
	$(LANE_SCRIPTS)/lane_place_repair.tcl

$(LANE_BUILD)/place.stamp: $(LANE_BUILD)/2_floorplan.def FORCE
	$(call lane_stamp,$(LANE_PLACE_INPUTS),threads $(PNR_THREADS),$(pnr_version))

$(LANE_BUILD)/3_place.def: $(LANE_BUILD)/place.stamp
	rm -f $(LANE_BUILD)/3_*
	$(call lane_layout,do-place)
	$(call lane_defs,$(LANE_PLACE_STAGES))

# clock tree, the macros hung on the register tree, then setup and hold repair behind it
LANE_CTS_INPUTS = $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/3_place.sdc $(LANE_CONFIG) $(LANE_FLOW_SDC) \
	$(LANE_PORTS_SDC) $(LANE_SCRIPTS)/lane_rc.tcl $(LANE_SCRIPTS)/lane_cts_macros.tcl \
	$(LANE_SCRIPTS)/lane_cts_repair.tcl

$(LANE_BUILD)/cts.stamp: $(LANE_BUILD)/3_place.def FORCE
	$(call lane_stamp,$(LANE_CTS_INPUTS),threads $(PNR_THREADS),$(pnr_version))

$(LANE_BUILD)/4_cts.def: $(LANE_BUILD)/cts.stamp
	rm -f $(LANE_BUILD)/4_*
	$(call lane_layout,do-cts)
	$(call lane_defs,$(LANE_CTS_STAGES))

# global route, with repair on its parasitics
$(LANE_BUILD)/grt.stamp: $(LANE_BUILD)/4_cts.def FORCE
	$(call lane_stamp,$(LANE_BUILD)/4_cts.odb $(LANE_BUILD)/4_cts.sdc $(LANE_CONFIG) $(LANE_SCRIPTS)/lane_rc.tcl \
		$(LANE_SCRIPTS)/lane_grt_repair.tcl,\
		threads $(PNR_THREADS),$(pnr_version))

$(LANE_BUILD)/5_1_grt.def: $(LANE_BUILD)/grt.stamp
	rm -f $(LANE_BUILD)/5_1_*
	$(call lane_layout,do-5_1_grt)
	$(call lane_defs,5_1_grt)

# detailed route, antennas, fill cells and the final database with extracted parasitics
$(LANE_BUILD)/route.stamp: $(LANE_BUILD)/5_1_grt.def FORCE
	$(call lane_stamp,$(LANE_BUILD)/5_1_grt.odb $(LANE_BUILD)/5_1_grt.sdc $(LANE_CONFIG) $(LANE_SCRIPTS)/lane_rc.tcl,\
		threads $(PNR_THREADS),$(pnr_version))

$(LANE_BUILD)/6_final.def: $(LANE_BUILD)/route.stamp
	rm -f $(LANE_BUILD)/5_[23]_* $(LANE_BUILD)/5_route.* $(LANE_BUILD)/6_1_fill.* \
		$(addprefix $(LANE_BUILD)/6_final.,def odb sdc spef v)
	$(call lane_layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call lane_defs,$(LANE_ROUTE_STAGES))

# stream out; the macros have no layout of their own
# The merge writes the time into every structure, so the dates are cleared to keep a
# stream-out of the same database byte for byte the same.
LANE_CLEAR_DATES := $(LANE_ROOT)/scripts/clear_dates.py
lane_stream = $(call layout,$(LANE_CONFIG),$(1),SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) do-gds) \
	&& python3 $(LANE_CLEAR_DATES) $(1)/6_final.gds

$(LANE_BUILD)/gds.stamp: $(LANE_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(LANE_BUILD)/6_final.def $(LANE_CONFIG) $(LANE_CLEAR_DATES),,$(pnr_version))

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/gds.stamp
	rm -f $@ $(LANE_BUILD)/6_1_merged.gds
	$(call lane_stream,$(LANE_BUILD))

# Abstract views for the top: the LEF, and a Liberty view for each corner in a session of
# its own. The views take the flow's constraints without the port drivers, which the model
# would otherwise count into every arc.
LANE_ABSTRACT_INPUTS = $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef $(LANE_FLOW_SDC) $(LANE_PORTS_SDC) \
	$(LANE_SCRIPTS)/lane_abstract.tcl $(LANE_SCRIPTS)/lane_libs.tcl $(LANE_SCRIPTS)/lane_rc.tcl

$(LANE_BUILD)/abstract.stamp: $(LANE_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(LANE_ABSTRACT_INPUTS),$(LANE_CORNERS),$(pnr_version))

$(LANE_ABSTRACT)/ymir_lane.lef: $(LANE_BUILD)/abstract.stamp
	rm -rf $(LANE_ABSTRACT)
	mkdir -p $(LANE_ABSTRACT)
	sed '/set_driving_cell/d' $(LANE_PORTS_SDC) > $(LANE_ABSTRACT)/ymir_lane.ports.sdc
	$(foreach corner,$(LANE_CORNERS),PLATFORM_DIR=$(LANE_PLATFORM) LAYOUT_CORNER=$(corner) \
		LAYOUT_ODB=$(LANE_BUILD)/6_final.odb LAYOUT_SPEF=$(LANE_BUILD)/6_final.spef \
		LAYOUT_SDC=$(LANE_FLOW_SDC) LANE_CONSTRAINTS=$(abspath $(LANE_ABSTRACT)) \
		LAYOUT_LIB=$(LANE_ABSTRACT)/ymir_lane_$(corner).lib $(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(LANE_SCRIPTS)/lane_abstract.tcl > $(LANE_BUILD)/logs/abstract_$(corner).log &&) true
	mv $@.new $@

# The views that sign-off and the chip read are timed on OpenROAD's extraction of the routed
# DEF, as sign-off extracts it. The router's own extraction put the lane's port slacks up to
# 12.8 ps at SS from sign-off's. The top of release 1.0 was laid out over the abstract above
# and stays as released.
LANE_VIEW_SCRIPTS = $(LANE_SCRIPTS)/lane_abstract.tcl $(LANE_SCRIPTS)/lane_libs.tcl $(LANE_SCRIPTS)/lane_rc.tcl
LANE_EXTRACT_INPUTS = $(LANE_LEFS) $(ECO_TECH_LEF) $(ECO_SCRIPTS)/eco_extract.tcl $(LANE_PLATFORM)/setRC.tcl \
	$(LANE_PLATFORM)/rcx_patterns.rules

# $(call lane_views,BUILD,SDC,CONSTRAINTS) gives one revision its extraction and views
define lane_views
$(1)/extract.stamp: $(1)/6_final.def FORCE
	$$(call lane_stamp,$(1)/6_final.def $$(LANE_EXTRACT_INPUTS),,openroad -version)

# A new extraction equal to the old file leaves it, and the views are not written again.
# The file written keeps the suffix by which its date is cleared.
$(1)/extracted.spef: $(1)/extract.stamp
	@mkdir -p $(1)/logs
	$$(call eco_extract,$(1)/6_final.def,$(1)/extracted.new.spef,$$(LANE_LEFS),$(1)/logs/extract.log)
	if [ -f $$@ ] && cmp -s $(1)/extracted.new.spef $$@; then rm $(1)/extracted.new.spef; touch $$@; \
		else mv $(1)/extracted.new.spef $$@; fi

$(1)/views.stamp: $(1)/extracted.spef FORCE
	$$(call lane_stamp,$(1)/6_final.odb $(1)/extracted.spef $(3) $$(LANE_PORTS_SDC) $$(LANE_VIEW_SCRIPTS),\
		$$(LANE_CORNERS),$$(pnr_version))

$(1)/views/ymir_lane.lef: $(1)/views.stamp
	rm -rf $(1)/views
	mkdir -p $(1)/views
	sed '/set_driving_cell/d' $$(LANE_PORTS_SDC) > $(1)/views/ymir_lane.ports.sdc
	$$(foreach corner,$$(LANE_CORNERS),PLATFORM_DIR=$$(LANE_PLATFORM) LAYOUT_CORNER=$$(corner) \
		LAYOUT_ODB=$(1)/6_final.odb LAYOUT_SPEF=$(1)/extracted.spef \
		LAYOUT_SDC=$(2) LANE_CONSTRAINTS=$$(abspath $(1)/views) \
		LAYOUT_LIB=$(1)/views/ymir_lane_$$(corner).lib $$(if $$(filter slow,$$(corner)),LAYOUT_LEF=$$@.new) \
		$$(pnr_script) $$(LANE_SCRIPTS)/lane_abstract.tcl > $(1)/logs/views_$$(corner).log &&) true
	mv $$@.new $$@
endef

$(eval $(call lane_views,$(LANE_BUILD),$(LANE_FLOW_SDC),$(LANE_FLOW_SDC)))

# timing of a stage in both modes, at one corner or more
LANE_MODES := func shift
LANE_TIMING_INPUTS = $(LANE_SCRIPTS)/lane_timing.tcl $(LANE_SCRIPTS)/lane_libs.tcl $(LANE_SCRIPTS)/lane_rc.tcl \
	$(LANE_PORTS_SDC) $(foreach mode,$(LANE_MODES),$(LANE_ROOT)/constraints/ymir_lane.$(mode).sdc)

# $(call lane_timing,NAME,STAGE,PARASITICS,CLOCKS,CORNERS)
define lane_timing
$(LANE_BUILD)/$(1)_timing.stamp: $(LANE_BUILD)/$(2).def FORCE
	$$(call lane_stamp,$(LANE_BUILD)/$(2).odb $$(LANE_TIMING_INPUTS),$(3) $(4) $(5) $$(LANE_MODES),$$(pnr_version))

$(LANE_BUILD)/reports/$(1)_timing.txt: $(LANE_BUILD)/$(1)_timing.stamp
	@mkdir -p $$(@D)
	rm -f $$(@D)/$(1)_timing_*
	$$(foreach corner,$(5),$$(foreach mode,$$(LANE_MODES),PLATFORM_DIR=$$(LANE_PLATFORM) \
		LAYOUT_ODB=$(LANE_BUILD)/$(2).odb LAYOUT_PARASITICS=$(3) LAYOUT_CLOCKS=$(4) LAYOUT_CORNER=$$(corner) \
		LAYOUT_SDC=$$(LANE_ROOT)/constraints/ymir_lane.$$(mode).sdc $$(pnr_script) $$(LANE_SCRIPTS)/lane_timing.tcl \
		> $$(@D)/$(1)_timing_$$(mode)_$$(corner).txt &&)) true
	@grep -E '^(mode|tns|wns|worst slack)' $$(@D)/$(1)_timing_*.txt > $$@
	@cat $$@
endef

$(eval $(call lane_timing,place,3_place,placement,ideal,slow))
$(eval $(call lane_timing,cts,4_cts,placement,propagated,slow fast))
$(eval $(call lane_timing,grt,5_1_grt,global_routing,propagated,slow fast))
$(eval $(call lane_timing,final,6_final,$(LANE_BUILD)/6_final.spef,propagated,slow fast typical))
lane-timing: $(LANE_BUILD)/reports/place_timing.txt

# picture of the routed lane
$(LANE_BUILD)/lane.png: $(LANE_BUILD)/6_final.def $(LANE_SCRIPTS)/lane_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LANE_PLATFORM) LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) \
		LAYOUT_IMAGE_WIDTH=480 \
		openroad -no_init -no_splash -exit $(LANE_SCRIPTS)/lane_image.tcl > $(LANE_BUILD)/logs/image.log 2>&1

lane-clean:
	rm -rf $(LANE_BUILD)
