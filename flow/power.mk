POWER_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
POWER_ROOT := $(patsubst %/,%,$(dir $(POWER_FLOW_DIR)))

# Release 1.2: a new layout of the lane from the patched copy, in the lane's outline, with
# its pins, pin order and macro places.
POWER_COPY ?= $(POWER_ROOT)/build/power
POWER_LANE_JSON := $(POWER_ROOT)/designs/ymir_lane_power.json
POWER_LANE_RTL ?= $(addprefix $(POWER_ROOT)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_LANE_JSON) 2> /dev/null))
POWER_SYNTH ?= $(POWER_ROOT)/build/power_synth
POWER_NETLIST := $(POWER_SYNTH)/ymir_lane.v
POWER_LANE_BUILD ?= $(POWER_ROOT)/build/ymir_lane_power
POWER_CONFIG := $(POWER_FLOW_DIR)/power/config.mk
POWER_OUTLINE := $(POWER_FLOW_DIR)/power/outline.mk

# the same number of threads as the lane's own stages
POWER_THREADS := 8
$(POWER_LANE_BUILD)/% $(POWER_SYNTH)/%: private PNR_THREADS := $(POWER_THREADS)

power_layout = $(call layout,$(POWER_CONFIG),$(POWER_LANE_BUILD),SYNTH_NETLIST_FILES=$(abspath $(POWER_NETLIST)) $(1))
power_defs = $(foreach stage,$(1),LAYOUT_ODB=$(POWER_LANE_BUILD)/$(stage).odb LAYOUT_DEF=$(POWER_LANE_BUILD)/$(stage).def \
	$(pnr_script) $(LANE_SCRIPTS)/odb_to_def.tcl > $(POWER_LANE_BUILD)/logs/$(stage)_def.log &&) true

.PHONY: power-synth power-floorplan power-place power-cts power-grt power-route power-lane
power-synth: $(POWER_SYNTH)/vt_share.txt
power-floorplan: $(POWER_LANE_BUILD)/2_floorplan.def
power-place: $(POWER_LANE_BUILD)/3_place.def $(POWER_LANE_BUILD)/reports/place_timing.txt
power-cts: power-place $(POWER_LANE_BUILD)/4_cts.def $(POWER_LANE_BUILD)/reports/cts_timing.txt
power-grt: power-cts $(POWER_LANE_BUILD)/5_1_grt.def $(POWER_LANE_BUILD)/reports/grt_timing.txt
power-route: power-grt $(POWER_LANE_BUILD)/6_final.def $(POWER_LANE_BUILD)/reports/final_timing.txt
power-lane: power-route $(POWER_LANE_BUILD)/6_final.gds $(POWER_LANE_BUILD)/abstract/ymir_lane.lef

# synthesis, with the inner stages that guide the equivalence proof
$(POWER_SYNTH)/synth.stamp: $(POWER_COPY)/sources.sha256 FORCE
	$(call lane_stamp,$(POWER_LANE_RTL) $(LANE_SDC) $(LANE_PORTS_SDC) $(TOOLS_DIR)/synth.tcl,ymir_lane,$(synth_version))

$(POWER_NETLIST): $(POWER_SYNTH)/synth.stamp
	rm -rf $(@D)/stages
	$(call synthesize,ymir_lane,$(POWER_LANE_RTL),$(LANE_SDC),$(@D),-stages 1)

$(POWER_SYNTH)/vt_share.txt: $(POWER_NETLIST) FORCE
	python3 $(POWER_ROOT)/scripts/vt_share.py --limit $(LANE_SLVT_LIMIT) $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the flow's configuration reads the outline beside the netlist
$(POWER_SYNTH)/core.mk: $(POWER_OUTLINE)
	@mkdir -p $(@D)
	cp $< $@

# floorplan: macros, taps, grid and scan flops
POWER_FLOORPLAN_INPUTS = $(POWER_NETLIST) $(POWER_SYNTH)/core.mk $(POWER_CONFIG) $(LANE_CONFIG) $(LANE_FLOW_SDC) \
	$(LANE_PORTS_SDC) $(LANE_SCRIPTS)/lane_rc.tcl $(LANE_SCRIPTS)/lane_dont_use.tcl $(LANE_SCRIPTS)/lane_macros.tcl \
	$(LANE_SCRIPTS)/lane_pdn.tcl $(LANE_SCRIPTS)/scan_swap.tcl

$(POWER_LANE_BUILD)/floorplan.stamp: $(POWER_SYNTH)/vt_share.txt $(POWER_SYNTH)/core.mk FORCE
	$(call lane_stamp,$(POWER_FLOORPLAN_INPUTS),threads $(PNR_THREADS),$(pnr_version))

$(POWER_LANE_BUILD)/2_floorplan.def: $(POWER_LANE_BUILD)/floorplan.stamp
	rm -f $(POWER_LANE_BUILD)/[12]_*
	$(call power_layout,do-yosys do-1_synth do-floorplan)
	$(call power_defs,$(LANE_FLOORPLAN_STAGES))

# placement: pins, scan chains, global and detailed placement
POWER_PLACE_INPUTS = $(POWER_LANE_BUILD)/2_floorplan.odb $(POWER_LANE_BUILD)/2_floorplan.sdc $(POWER_CONFIG) \
	$(LANE_CONFIG) $(POWER_FLOW_DIR)/power/power_pins.tcl $(LANE_BUILD)/3_2_place_iop.tcl $(LANE_SCRIPTS)/scan_stitch.tcl $(LANE_SCRIPTS)/scan_check.tcl \
	$(LANE_SCRIPTS)/lane_place_repair.tcl

$(POWER_LANE_BUILD)/place.stamp: $(POWER_LANE_BUILD)/2_floorplan.def $(LANE_BUILD)/3_place.def FORCE
	$(call lane_stamp,$(POWER_PLACE_INPUTS),threads $(PNR_THREADS),$(pnr_version))

$(POWER_LANE_BUILD)/3_place.def: $(POWER_LANE_BUILD)/place.stamp
	rm -f $(POWER_LANE_BUILD)/3_*
	$(call power_layout,do-place)
	$(call power_defs,$(LANE_PLACE_STAGES))

# clock tree, the macros hung on the register tree, then setup and hold repair behind it
POWER_CTS_INPUTS = $(POWER_LANE_BUILD)/3_place.odb $(POWER_LANE_BUILD)/3_place.sdc $(POWER_CONFIG) $(LANE_CONFIG) \
	$(LANE_FLOW_SDC) $(LANE_PORTS_SDC) $(LANE_SCRIPTS)/lane_rc.tcl $(LANE_SCRIPTS)/lane_cts_macros.tcl \
	$(LANE_SCRIPTS)/lane_cts_repair.tcl

$(POWER_LANE_BUILD)/cts.stamp: $(POWER_LANE_BUILD)/3_place.def FORCE
	$(call lane_stamp,$(POWER_CTS_INPUTS),threads $(PNR_THREADS),$(pnr_version))

$(POWER_LANE_BUILD)/4_cts.def: $(POWER_LANE_BUILD)/cts.stamp
	rm -f $(POWER_LANE_BUILD)/4_*
	$(call power_layout,do-cts)
	$(call power_defs,$(LANE_CTS_STAGES))

# global route, with repair on its parasitics
$(POWER_LANE_BUILD)/grt.stamp: $(POWER_LANE_BUILD)/4_cts.def FORCE
	$(call lane_stamp,$(POWER_LANE_BUILD)/4_cts.odb $(POWER_LANE_BUILD)/4_cts.sdc $(POWER_CONFIG) $(LANE_CONFIG) \
		$(LANE_SCRIPTS)/lane_rc.tcl $(LANE_SCRIPTS)/lane_grt_repair.tcl $(POWER_FLOW_DIR)/power/power_grt_repair.tcl,\
		threads $(PNR_THREADS),$(pnr_version))

$(POWER_LANE_BUILD)/5_1_grt.def: $(POWER_LANE_BUILD)/grt.stamp
	rm -f $(POWER_LANE_BUILD)/5_1_*
	$(call power_layout,do-5_1_grt)
	$(call power_defs,5_1_grt)

# Threshold recovery on the routed lane, ahead of fill and the final database: OpenROAD's
# extraction of the routed layout as sign-off reads it, then each combinational data cell in LVT
# or SLVT whose paths keep the margin at SS, under the flow's constraints, takes the RVT cell of
# its footprint (an SLVT cell may stop at LVT). The clock tree, the clock gates, the registers and
# the hold cells keep theirs, data nets keep the 90 ps of their repair, and no wire moves.
POWER_VT_SCRIPT := $(LANE_SCRIPTS)/power_vt_recover.tcl
POWER_VT_MARGIN_PS := 30
POWER_VT_SLEW_PS := 90
POWER_VT := $(POWER_LANE_BUILD)/vt

# $(call power_vt,BUILD) recovers BUILD/5_route.odb in place, the routed database kept in BUILD/vt
define power_vt
	rm -rf $(1)/vt && mkdir -p $(1)/vt
	cp $(1)/5_route.odb $(1)/vt/5_route_routed.odb
	LAYOUT_ODB=$(1)/vt/5_route_routed.odb LAYOUT_DEF=$(1)/vt/5_route_routed.def \
		$(pnr_script) $(LANE_SCRIPTS)/odb_to_def.tcl > $(1)/logs/5_4_vt_def.log
	$(call eco_extract,$(1)/vt/5_route_routed.def,$(1)/vt/routed.spef,$(LANE_LEFS),$(1)/logs/5_4_vt_extract.log)
	PLATFORM_DIR=$(LANE_PLATFORM) LAYOUT_CORNER=slow LAYOUT_ODB=$(abspath $(1))/vt/5_route_routed.odb \
		LAYOUT_SPEF=$(abspath $(1))/vt/routed.spef LAYOUT_SDC=$(abspath $(LANE_FLOW_SDC)) \
		LANE_CONSTRAINTS=$(abspath $(LANE_ROOT))/constraints VT_MARGIN_PS=$(POWER_VT_MARGIN_PS) \
		VT_SLEW_PS=$(POWER_VT_SLEW_PS) VT_WORK=$(abspath $(1))/vt LAYOUT_OUT=$(abspath $(1))/5_route.odb \
		$(pnr_script) $(POWER_VT_SCRIPT) > $(1)/logs/5_4_vt.log 2>&1 \
		|| { tail -20 $(1)/logs/5_4_vt.log; echo "threshold recovery failed, log in $(1)/logs/5_4_vt.log"; exit 1; }
	grep -E '^(start|candidates|end|swapped):' $(1)/logs/5_4_vt.log
endef

# detailed route, antennas, fill cells, threshold recovery and the final database
$(POWER_LANE_BUILD)/route.stamp: $(POWER_LANE_BUILD)/5_1_grt.def FORCE
	$(call lane_stamp,$(POWER_LANE_BUILD)/5_1_grt.odb $(POWER_LANE_BUILD)/5_1_grt.sdc $(POWER_CONFIG) $(LANE_CONFIG) \
		$(LANE_SCRIPTS)/lane_rc.tcl $(POWER_VT_SCRIPT) $(LANE_FLOW_SDC) $(LANE_PORTS_SDC) $(LANE_EXTRACT_INPUTS),\
		threads $(PNR_THREADS) margin $(POWER_VT_MARGIN_PS) slew $(POWER_VT_SLEW_PS),$(pnr_version))

$(POWER_LANE_BUILD)/6_final.def: $(POWER_LANE_BUILD)/route.stamp
	rm -f $(POWER_LANE_BUILD)/5_[23]_* $(POWER_LANE_BUILD)/5_route.* $(POWER_LANE_BUILD)/6_1_fill.* \
		$(addprefix $(POWER_LANE_BUILD)/6_final.,def odb sdc spef v)
	$(call power_layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call power_vt,$(POWER_LANE_BUILD))
	$(call power_layout,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call power_defs,$(LANE_ROUTE_STAGES))

# stream out, the dates cleared as the lane's are
$(POWER_LANE_BUILD)/gds.stamp: $(POWER_LANE_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(POWER_LANE_BUILD)/6_final.def $(POWER_CONFIG) $(LANE_CONFIG) $(LANE_CLEAR_DATES),,$(pnr_version))

$(POWER_LANE_BUILD)/6_final.gds: $(POWER_LANE_BUILD)/gds.stamp
	rm -f $@ $(POWER_LANE_BUILD)/6_1_merged.gds
	$(call layout,$(POWER_CONFIG),$(POWER_LANE_BUILD),SYNTH_NETLIST_FILES=$(abspath $(POWER_NETLIST)) do-gds) \
		&& python3 $(LANE_CLEAR_DATES) $(POWER_LANE_BUILD)/6_final.gds

# OpenROAD's extraction, which sign-off reads, and the views for the top from it, one corner
# a session, without the port drivers
$(eval $(call lane_views,$(POWER_LANE_BUILD),$(LANE_FLOW_SDC),$(LANE_FLOW_SDC)))

$(POWER_LANE_BUILD)/abstract/ymir_lane.lef: $(POWER_LANE_BUILD)/views/ymir_lane.lef
	rm -rf $(@D) && cp -r $(<D) $(@D)

# timing of a stage in both modes, at one corner or more
# $(call power_timing,NAME,STAGE,PARASITICS,CLOCKS,CORNERS)
define power_timing
$(POWER_LANE_BUILD)/$(1)_timing.stamp: $(POWER_LANE_BUILD)/$(2).def FORCE
	$$(call lane_stamp,$(POWER_LANE_BUILD)/$(2).odb $$(LANE_TIMING_INPUTS),$(3) $(4) $(5) $$(LANE_MODES),$$(pnr_version))

$(POWER_LANE_BUILD)/reports/$(1)_timing.txt: $(POWER_LANE_BUILD)/$(1)_timing.stamp
	@mkdir -p $$(@D)
	rm -f $$(@D)/$(1)_timing_*
	$$(foreach corner,$(5),$$(foreach mode,$$(LANE_MODES),PLATFORM_DIR=$$(LANE_PLATFORM) \
		LAYOUT_ODB=$(POWER_LANE_BUILD)/$(2).odb LAYOUT_PARASITICS=$(3) LAYOUT_CLOCKS=$(strip $(4)) LAYOUT_CORNER=$$(corner) \
		LAYOUT_SDC=$$(LANE_ROOT)/constraints/ymir_lane.$$(mode).sdc $$(pnr_script) $$(LANE_SCRIPTS)/lane_timing.tcl \
		> $$(@D)/$(1)_timing_$$(mode)_$$(corner).txt &&)) true
	@grep -E '^(mode|tns|wns|worst slack)' $$(@D)/$(1)_timing_*.txt > $$@
	@cat $$@
endef

$(eval $(call power_timing,place,3_place,placement,ideal,slow))
$(eval $(call power_timing,cts,4_cts,placement,propagated,slow fast))
$(eval $(call power_timing,grt,5_1_grt,global_routing,propagated,slow fast))
$(eval $(call power_timing,final,6_final,$(POWER_LANE_BUILD)/6_final.spef,propagated,slow fast typical))

# Power of a lane database on the workload run, before sign-off: the bench runs with lane 0
# as the database's netlist, and the timer reads the run's activity at TT.
POWER_ESTIMATE := $(POWER_ROOT)/build/power_estimate
POWER_CELL_FILES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
POWER_BENCH_JOBS := 4

# The kit's models are RVT only, so the LVT and SLVT cells get renamed copies. Its scan flop
# and clock gate models do not run correctly in the simulator, so they are left out for the
# project's own.
$(POWER_ESTIMATE)/cells/asap7_%.v: $(POWER_CELL_FILES)
	@mkdir -p $(@D)
	$(if $(POWER_CELL_FILES),,$(error no ASAP7 cell models under $(FLOW_HOME)))
	sed 's/^\(module [A-Za-z0-9]*_ASAP7_75t_\)R\b/\1$*/' $(POWER_CELL_FILES) \
		| awk '/^module (SDFH|ICG)/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' > $@

POWER_CELL_MODELS := $(foreach vt,R L SL,$(POWER_ESTIMATE)/cells/asap7_$(vt).v) $(POWER_FLOW_DIR)/power/sequential_cells.sv

# $(call power_estimate,NAME,ODB,PARASITICS,CLOCKS,COPY) writes POWER_ESTIMATE/NAME/report.txt
define power_estimate
$(POWER_ESTIMATE)/$(1)/report.txt: $(2) $(POWER_CELL_MODELS) $(POWER_FLOW_DIR)/power/activity_trace.sv \
		$(POWER_FLOW_DIR)/scripts/power_estimate.tcl $(5)/sources.sha256
	rm -rf $$(@D) && mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $$(abspath $(2)) $$(abspath $$(@D))/lane.v > $$(@D)/netlist.tcl
	$$(pnr_script) $$(@D)/netlist.tcl > $$(@D)/netlist.log 2>&1 || { cat $$(@D)/netlist.log; exit 1; }
	sed -i -E 's/^module ymir_lane \(/module ymir_lane_netlist (/; /^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$$$/d' $$(@D)/lane.v
	sed 's/^  ymir_lane u_lane0 (/  ymir_lane_netlist u_lane0 (/' $(5)/rtl/ymir_ec.sv > $$(@D)/ymir_ec.sv
	grep -q 'ymir_lane_netlist u_lane0' $$(@D)/ymir_ec.sv || { echo "lane 0 not found in the top"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -j $(POWER_BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		--trace-saif --trace-underscore --top-module ymir_ec_tb -Mdir $$(@D)/obj -o ../bench \
		$(POWER_CELL_MODELS) $(5)/rtl/sim/fakeregfile_64x64.sv $$(@D)/lane.v \
		$$(filter-out %/ymir_ec.sv %/ICGx1_ASAP7_75t_R.sv,$$(wildcard $(5)/rtl/*.sv)) $$(@D)/ymir_ec.sv \
		$(SEARCH_COPY)/tb/ymir_ec_tb.sv $(POWER_FLOW_DIR)/power/activity_trace.sv > $$(@D)/build.log 2>&1 \
		|| { tail -30 $$(@D)/build.log; exit 1; }
	$$(@D)/bench +test=workload +period_ns=1.111 +saif=$$(@D)/lane.saif > $$(@D)/run.log 2>&1 \
		&& grep -q '^BENCH PASS' $$(@D)/run.log || { tail -20 $$(@D)/run.log; echo "the workload run failed"; exit 1; }
	PLATFORM_DIR=$$(LANE_PLATFORM) LAYOUT_CORNER=typical LAYOUT_ODB=$$(abspath $(2)) LAYOUT_PARASITICS=$(3) \
		LAYOUT_CLOCKS=$(strip $(4)) LAYOUT_SDC=$$(abspath $$(LANE_ROOT))/constraints/ymir_lane.func.sdc \
		LANE_CONSTRAINTS=$$(abspath $$(LANE_ROOT))/constraints POWER_SAIF=$$(abspath $$(@D))/lane.saif \
		POWER_SCOPE=ymir_ec_tb/dut/u_lane0 POWER_TABLE=$$(abspath $$(@D))/instances.tsv \
		$$(pnr_script) $(POWER_FLOW_DIR)/scripts/power_estimate.tcl > $$@.new 2>&1 \
		|| { tail -20 $$@.new; exit 1; }
	grep -q '^end of report' $$@.new || { tail -20 $$@.new; echo "the power session did not finish"; exit 1; }
	mv $$@.new $$@
	grep -E '^(power of|Sequential|Combinational|Clock|Macro|Total|Annotated)' $$@
endef

.PHONY: power-estimates
power-estimates: $(foreach stage,cts grt,$(POWER_ESTIMATE)/power_$(stage)/report.txt)

$(eval $(call power_estimate,power_cts,$(POWER_LANE_BUILD)/4_cts.odb,placement,propagated,$(POWER_COPY)))
$(eval $(call power_estimate,power_grt,$(POWER_LANE_BUILD)/5_1_grt.odb,global_routing,propagated,$(POWER_COPY)))
$(eval $(call power_estimate,power_final,$(POWER_LANE_BUILD)/6_final.odb,$(abspath $(POWER_LANE_BUILD))/extracted.spef,\
	propagated,$(POWER_COPY)))

# Sign-off's lane power by kind, cell class, unit and register group, release 1.1 against 1.2
# where its run exists, written to the record
POWER_BREAKDOWN_SCRIPT := $(POWER_ROOT)/scripts/power_breakdown.py
POWER_BREAKDOWN_RECORD ?= $(POWER_ROOT)/runs/power_breakdown.rst
POWER_BREAKDOWN_RUNS ?= 1.1=$(POWER_ROOT)/build/signoff/ymir_lane_search 1.2=$(POWER_ROOT)/build/signoff/ymir_lane_power
POWER_BREAKDOWN_FAULT := $(POWER_ROOT)/build/targets/power_breakdown_fault

.PHONY: power-breakdown power-breakdown-fault
power-breakdown: $(POWER_BREAKDOWN_SCRIPT)
	python3 $(POWER_BREAKDOWN_SCRIPT) $(addprefix --run ,$(POWER_BREAKDOWN_RUNS)) --out $(POWER_BREAKDOWN_RECORD)

# A run whose per-instance table has one line it cannot read, or one instance 0.1 mW off
# sign-off's kinds, must fail.
power-breakdown-fault: $(POWER_BREAKDOWN_SCRIPT)
	rm -rf $(POWER_BREAKDOWN_FAULT) && mkdir -p $(POWER_BREAKDOWN_FAULT)
	run=$(lastword $(subst =, ,$(firstword $(POWER_BREAKDOWN_RUNS)))); \
	for fault in unparsed off; do \
		mkdir -p $(POWER_BREAKDOWN_FAULT)/$$fault/power && cp -r $$run/report.json $$run/activity $(POWER_BREAKDOWN_FAULT)/$$fault/; done; \
	awk -F '\t' 'NR == 2 { print $$1 "\t" $$2 "\tnone\t0\t0\t0"; next } 1' $$run/power/instances.tsv \
		> $(POWER_BREAKDOWN_FAULT)/unparsed/power/instances.tsv; \
	awk -F '\t' -v OFS='\t' '$$2 ~ /^SDF/ && !done { $$3 += 1e-4; $$6 += 1e-4; done = 1 } 1' $$run/power/instances.tsv \
		> $(POWER_BREAKDOWN_FAULT)/off/power/instances.tsv
	python3 $(POWER_BREAKDOWN_SCRIPT) --run fault=$(POWER_BREAKDOWN_FAULT)/unparsed \
		--out $(POWER_BREAKDOWN_FAULT)/unparsed.rst > $(POWER_BREAKDOWN_FAULT)/unparsed.log 2>&1; \
		status=$$?; cat $(POWER_BREAKDOWN_FAULT)/unparsed.log; [ $$status -eq 2 ] \
		|| { echo "the breakdown passed a table with a line it cannot read (exit $$status)"; exit 1; }
	python3 $(POWER_BREAKDOWN_SCRIPT) --run fault=$(POWER_BREAKDOWN_FAULT)/off \
		--out $(POWER_BREAKDOWN_FAULT)/off.rst > $(POWER_BREAKDOWN_FAULT)/off.log 2>&1; \
		status=$$?; cat $(POWER_BREAKDOWN_FAULT)/off.log; [ $$status -eq 1 ] \
		|| { echo "the breakdown passed a table 0.1 mW off sign-off's figures (exit $$status)"; exit 1; }

# The extended-temperature revision of release 1.2: the ECO scripts of release 1.0 on a copy of
# the routed 1.2 base, with their rules.
POWER_LANE_ECO_BUILD ?= $(POWER_ROOT)/build/ymir_lane_eco_power
$(POWER_LANE_ECO_BUILD)/%: private PNR_THREADS := $(ECO_THREADS)
POWER_LANE_ECO_INPUTS = $(addprefix $(POWER_LANE_BUILD)/6_final.,odb def v) $(LANE_ECO_SDC) $(LANE_FLOW_SDC) \
	$(LANE_PORTS_SDC) $(POWER_CONFIG) $(LANE_CONFIG) $(LANE_SCRIPTS)/lane_rc.tcl $(ECO_COMMON_SCRIPTS)

.PHONY: power-lane-eco
power-lane-eco: $(foreach file,reports/eco_budget.txt reports/eco_timing.txt 6_final.gds abstract/ymir_lane.lef,\
	$(POWER_LANE_ECO_BUILD)/$(file))

$(POWER_LANE_ECO_BUILD)/eco.stamp: $(POWER_LANE_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(POWER_LANE_ECO_INPUTS),$(ECO_STAMP_SETTINGS),$(pnr_version))

$(POWER_LANE_ECO_BUILD)/6_final.def: $(POWER_LANE_ECO_BUILD)/eco.stamp
	$(call eco_repair,$(POWER_LANE_BUILD),$(POWER_LANE_ECO_BUILD),$(LANE_ECO_SDC),$(LANE_SCRIPTS)/lane_rc.tcl,\
		$(call power_layout,),$(LANE_LEFS),LANE_CONSTRAINTS=$(abspath $(ECO_ROOT)/constraints))

$(POWER_LANE_ECO_BUILD)/gds.stamp: $(POWER_LANE_ECO_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(POWER_LANE_ECO_BUILD)/6_final.def $(POWER_CONFIG) $(LANE_CONFIG) $(ECO_CLEAR_DATES),,$(pnr_version))

$(POWER_LANE_ECO_BUILD)/6_final.gds: $(POWER_LANE_ECO_BUILD)/gds.stamp
	rm -f $@ $(POWER_LANE_ECO_BUILD)/6_1_merged.gds
	$(call layout,$(POWER_CONFIG),$(POWER_LANE_ECO_BUILD),SYNTH_NETLIST_FILES=$(abspath $(POWER_NETLIST)) do-gds) \
		&& python3 $(LANE_CLEAR_DATES) $(POWER_LANE_ECO_BUILD)/6_final.gds

# views as the 1.0 revision's are written, from the revision's constraints
$(POWER_LANE_ECO_BUILD)/abstract.stamp: $(POWER_LANE_ECO_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(POWER_LANE_ECO_BUILD)/6_final.odb $(POWER_LANE_ECO_BUILD)/6_final.spef $(LANE_ECO_SDC) \
		$(LANE_FLOW_SDC) $(LANE_PORTS_SDC) $(LANE_VIEW_SCRIPTS),$(LANE_CORNERS),$(pnr_version))

$(POWER_LANE_ECO_BUILD)/abstract/ymir_lane.lef: $(POWER_LANE_ECO_BUILD)/abstract.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(LANE_PORTS_SDC) > $(@D)/ymir_lane.ports.sdc
	$(foreach corner,$(LANE_CORNERS),PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_CORNER=$(corner) \
		LAYOUT_ODB=$(POWER_LANE_ECO_BUILD)/6_final.odb LAYOUT_SPEF=$(POWER_LANE_ECO_BUILD)/6_final.spef \
		LAYOUT_SDC=$(LANE_ECO_SDC) LANE_CONSTRAINTS=$(abspath $(@D)) \
		LAYOUT_LIB=$(@D)/ymir_lane_$(corner).lib $(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(LANE_SCRIPTS)/lane_abstract.tcl > $(POWER_LANE_ECO_BUILD)/logs/abstract_$(corner).log &&) true
	mv $@.new $@

$(POWER_LANE_ECO_BUILD)/reports/eco_timing.txt: $(POWER_LANE_ECO_BUILD)/6_final.def $(LANE_SCRIPTS)/lane_timing.tcl \
		$(ECO_SCRIPTS)/eco_check.tcl $(foreach mode,$(ECO_MODES),$(ECO_CONSTRAINTS)/ymir_lane.$(mode).sdc)
	$(call eco_timing,$(POWER_LANE_ECO_BUILD),$(LANE_SCRIPTS)/lane_timing.tcl,ymir_lane,$(LANE_SCRIPTS)/lane_rc.tcl)

$(POWER_LANE_ECO_BUILD)/reports/eco_budget.txt: $(POWER_LANE_ECO_BUILD)/6_final.def $(ECO_ROOT)/scripts/eco_budget.py
	$(call eco_budget,$(POWER_LANE_ECO_BUILD),$(LANE_LEFS))

# The tops keep the layouts of release 1.0 and take the 1.2 lanes' views and GDS, as the 1.1
# tops do.
POWER_TOP_BUILD ?= $(POWER_ROOT)/build/ymir_ec_power
POWER_TOP_ECO_BUILD ?= $(POWER_ROOT)/build/ymir_ec_eco_power

.PHONY: power-top power-top-eco
power-top: $(POWER_TOP_BUILD)/6_final.gds $(POWER_TOP_BUILD)/abstract/ymir_ec.lef $(POWER_TOP_BUILD)/reports/eco_timing.txt
power-top-eco: $(POWER_TOP_ECO_BUILD)/6_final.gds $(POWER_TOP_ECO_BUILD)/abstract/ymir_ec.lef \
	$(POWER_TOP_ECO_BUILD)/reports/eco_timing.txt $(POWER_TOP_ECO_BUILD)/reports/eco_budget.txt

$(eval $(call search_top,$(TOP_BUILD),$(POWER_TOP_BUILD),$(POWER_LANE_BUILD),$(abspath $(POWER_ROOT)/constraints),\
	$(TOP_BUILD)/extracted.spef))

# The extended-temperature top over the 1.2 lane's views drives four lane pins over the 100 ps that
# the revision holds data nets to, so the 1.0 ECO scripts repair a copy of the routed 1.0 revision
# with those views, and its whole change counts from the routed 1.0 base top.
POWER_TOP_ECO_VIEWS := $(POWER_LANE_ECO_BUILD)/abstract/ymir_lane.lef \
	$(foreach corner,$(LANE_CORNERS),$(POWER_LANE_ECO_BUILD)/abstract/ymir_lane_$(corner).lib)
POWER_TOP_ECO_LAYOUT_INPUTS = TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_LANE_LEF=$(abspath $(POWER_LANE_ECO_BUILD))/abstract/ymir_lane.lef \
	TOP_LANE_LIBS=$(abspath $(POWER_LANE_ECO_BUILD))/abstract TOP_LANE_GDS=$(abspath $(POWER_LANE_ECO_BUILD))/6_final.gds
power_top_eco_layout = $(call layout,$(TOP_CONFIG),$(POWER_TOP_ECO_BUILD),$(POWER_TOP_ECO_LAYOUT_INPUTS) $(1))
POWER_TOP_ECO_LEFS = $(LANE_LEFS) $(POWER_LANE_ECO_BUILD)/abstract/ymir_lane.lef
POWER_TOP_ECO_ENV = TOP_CONSTRAINTS=$(abspath $(TOP_ROOT)/constraints) \
	ECO_LANE_VIEWS=$(abspath $(POWER_LANE_ECO_BUILD))/abstract
$(POWER_TOP_ECO_BUILD)/%: private PNR_THREADS := $(ECO_THREADS)

$(POWER_TOP_ECO_BUILD)/eco.stamp: $(TOP_ECO_BUILD)/6_final.def $(POWER_TOP_ECO_VIEWS) FORCE
	cmp $(TOP_LANE_LEF) $(POWER_LANE_ECO_BUILD)/abstract/ymir_lane.lef \
		|| { echo "the revised lane's LEF differs from the one in the top"; exit 1; }
	$(call lane_stamp,$(addprefix $(TOP_ECO_BUILD)/6_final.,odb def v) $(POWER_TOP_ECO_VIEWS) $(TOP_ECO_SDC) \
		$(TOP_FLOW_SDC) $(TOP_ROOT)/constraints/ymir_ec.ports.sdc $(TOP_CONFIG) $(TOP_FLOW_DIR)/scripts/top_rc.tcl \
		$(ECO_COMMON_SCRIPTS),$(ECO_STAMP_SETTINGS),$(pnr_version))

$(POWER_TOP_ECO_BUILD)/6_final.def: $(POWER_TOP_ECO_BUILD)/eco.stamp
	$(call eco_repair,$(TOP_ECO_BUILD),$(POWER_TOP_ECO_BUILD),$(TOP_ECO_SDC),$(TOP_FLOW_DIR)/scripts/top_rc.tcl,\
		$(call power_top_eco_layout,),$(POWER_TOP_ECO_LEFS),$(POWER_TOP_ECO_ENV))

$(POWER_TOP_ECO_BUILD)/gds.stamp: $(POWER_TOP_ECO_BUILD)/6_final.def $(POWER_LANE_ECO_BUILD)/6_final.gds FORCE
	$(call lane_stamp,$(POWER_TOP_ECO_BUILD)/6_final.def $(POWER_LANE_ECO_BUILD)/6_final.gds $(TOP_CONFIG) \
		$(ECO_CLEAR_DATES),,$(pnr_version))

$(POWER_TOP_ECO_BUILD)/6_final.gds: $(POWER_TOP_ECO_BUILD)/gds.stamp
	rm -f $@ $(POWER_TOP_ECO_BUILD)/6_1_merged.gds
	$(call top_stream,$(POWER_TOP_ECO_BUILD),$(POWER_TOP_ECO_LAYOUT_INPUTS))

$(POWER_TOP_ECO_BUILD)/abstract/ymir_ec.lef: $(POWER_TOP_ECO_BUILD)/6_final.def $(POWER_TOP_ECO_VIEWS) \
		$(call top_hooks,abstract libs rc) $(ECO_CONSTRAINTS)/ymir_ec.func.sdc $(TOP_ROOT)/constraints/ymir_ec.func.sdc \
		$(TOP_ROOT)/constraints/ymir_ec.ports.sdc
	rm -rf $(@D)
	mkdir -p $(@D)/eco
	cp $(ECO_CONSTRAINTS)/ymir_ec.func.sdc $(@D)/eco/
	cp $(TOP_ROOT)/constraints/ymir_ec.func.sdc $(@D)/
	sed '/set_driving_cell/d' $(TOP_ROOT)/constraints/ymir_ec.ports.sdc > $(@D)/ymir_ec.ports.sdc
	$(foreach corner,$(TOP_CORNERS),PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_CORNER=$(corner) \
		TOP_LANE_LIBS=$(abspath $(POWER_LANE_ECO_BUILD))/abstract LAYOUT_ODB=$(POWER_TOP_ECO_BUILD)/6_final.odb \
		LAYOUT_SPEF=$(POWER_TOP_ECO_BUILD)/6_final.spef LAYOUT_SDC=$(abspath $(@D))/eco/ymir_ec.func.sdc \
		LAYOUT_LIB=$(@D)/ymir_ec_$(corner).lib $(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(TOP_FLOW_DIR)/scripts/top_abstract.tcl > $(POWER_TOP_ECO_BUILD)/logs/abstract_$(corner).log &&) true
	mv $@.new $@

$(POWER_TOP_ECO_BUILD)/reports/eco_timing.txt: $(POWER_TOP_ECO_BUILD)/6_final.def $(call top_hooks,timing libs rc) \
		$(ECO_SCRIPTS)/eco_check.tcl $(foreach mode,$(ECO_MODES),$(ECO_CONSTRAINTS)/ymir_ec.$(mode).sdc)
	$(call eco_timing,$(POWER_TOP_ECO_BUILD),$(TOP_FLOW_DIR)/scripts/top_timing.tcl,ymir_ec,$(TOP_FLOW_DIR)/scripts/top_rc.tcl,\
		TOP_LANE_LIBS=$(abspath $(POWER_LANE_ECO_BUILD))/abstract $(POWER_TOP_ECO_ENV))

# the whole change from the routed 1.0 base top, the top's own cells and the whole design
$(POWER_TOP_ECO_BUILD)/reports/eco_budget.txt: $(POWER_TOP_ECO_BUILD)/6_final.def $(POWER_LANE_ECO_BUILD)/6_final.def \
		$(ECO_ROOT)/scripts/eco_budget.py
	python3 $(ECO_ROOT)/scripts/eco_budget.py $(TOP_BUILD)/6_final.def $(POWER_TOP_ECO_BUILD)/6_final.def \
		$(addprefix --lef ,$(POWER_TOP_ECO_LEFS)) --block ymir_lane=$(POWER_LANE_ECO_BUILD)/6_final.def > $@.new \
		|| { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# views of each mode for the hand-off, and the lane pins over the functional ones
$(call mode_views,$(POWER_LANE_BUILD),$(POWER_LANE_BUILD)/extracted.spef,$(VIEWS_CONSTRAINTS))
$(call mode_views,$(POWER_LANE_ECO_BUILD),$(POWER_LANE_ECO_BUILD)/6_final.spef,$(VIEWS_CONSTRAINTS)/eco)

.PHONY: power-mode-views
power-mode-views: $(foreach lane,$(POWER_LANE_BUILD) $(POWER_LANE_ECO_BUILD),\
	$(foreach mode,$(VIEWS_MODES),$(lane)/views_$(mode)/ymir_lane.lef))

mode_revision_power = $(POWER_LANE_BUILD) $(POWER_LANE_BUILD)/extracted.spef $(POWER_LANE_BUILD)/abstract \
	$(POWER_TOP_BUILD) $(POWER_TOP_BUILD)/6_final.spef $(VIEWS_CONSTRAINTS)
mode_revision_eco_power = $(POWER_LANE_ECO_BUILD) $(POWER_LANE_ECO_BUILD)/6_final.spef $(POWER_LANE_ECO_BUILD)/abstract \
	$(POWER_TOP_ECO_BUILD) $(POWER_TOP_ECO_BUILD)/6_final.spef $(VIEWS_CONSTRAINTS)/eco
$(call mode_pins,mode-pin-views-power,$(POWER_ROOT)/runs/lane_pin_views_power.rst,base=power eco=eco_power)
$(eval $(call power_estimate,power_eco_final,$(POWER_LANE_ECO_BUILD)/6_final.odb,$(abspath $(POWER_LANE_ECO_BUILD))/6_final.spef,\
	propagated,$(POWER_COPY)))

# The top's tree is balanced to the released lane's, so the new lane's clock reaches its
# registers within 10 ps of the released lane's, earliest and latest, at SS and FF. Each
# revision is compared with its own 1.1 revision.
POWER_INSERTION := $(POWER_ROOT)/build/targets/clock_insertion_power
POWER_INSERTION_LIMIT := 10
POWER_INSERTION_CORNERS := slow fast

# $(call power_clock_report,NAME,LANE FOLDER,SPEF,SDC)
define power_clock_report
$(foreach corner,$(POWER_INSERTION_CORNERS),
$(POWER_INSERTION)/$(1)_$(corner).txt: $(2)/6_final.def $(3) $(4) $(CLOCK_SCRIPTS)
	@mkdir -p $$(@D)
	PLATFORM_DIR=$$(LANE_PLATFORM) LAYOUT_LEVEL=lane LAYOUT_CORNER=$(corner) LAYOUT_ODB=$$(abspath $(2))/6_final.odb \
		LAYOUT_SDC=$$(abspath $(4)) LAYOUT_SPEF=$$(abspath $(3)) $$(pnr_script) $$(CLOCK_SCRIPT) > $$@.new 2>&1 \
		|| { tail -20 $$@.new; echo "clock session failed, log in $$@.new"; exit 1; }; mv $$@.new $$@
)
endef

$(eval $(call power_clock_report,released,$(SEARCH_LANE_BUILD),$(SEARCH_LANE_BUILD)/6_final.spef,$(LANE_SDC)))
$(eval $(call power_clock_report,power,$(POWER_LANE_BUILD),$(POWER_LANE_BUILD)/extracted.spef,$(LANE_SDC)))
$(eval $(call power_clock_report,released_eco,$(SEARCH_LANE_ECO_BUILD),$(SEARCH_LANE_ECO_BUILD)/6_final.spef,\
	$(ECO_CONSTRAINTS)/ymir_lane.func.sdc))
$(eval $(call power_clock_report,power_eco,$(POWER_LANE_ECO_BUILD),$(POWER_LANE_ECO_BUILD)/6_final.spef,\
	$(ECO_CONSTRAINTS)/ymir_lane.func.sdc))

power_insertion = python3 $(CLOCK_CHECK) insertion --limit $(POWER_INSERTION_LIMIT) \
	$(foreach corner,$(POWER_INSERTION_CORNERS),--released $(POWER_INSERTION)/$(1)_$(corner).txt \
	--new $(POWER_INSERTION)/$(2)_$(corner).txt)

.PHONY: power-clock-insertion power-clock-insertion-fault
power-clock-insertion: $(foreach name,released power released_eco power_eco,\
		$(foreach corner,$(POWER_INSERTION_CORNERS),$(POWER_INSERTION)/$(name)_$(corner).txt)) $(CLOCK_CHECK)
	$(call power_insertion,released,power); base=$$?; $(call power_insertion,released_eco,power_eco) && exit $$base

# The released lane's SS report must pass against itself, and fail against a copy whose latest
# register arrival is 11 ps later and against one with a line that it cannot read.
power-clock-insertion-fault: $(POWER_INSERTION)/released_slow.txt $(CLOCK_CHECK)
	rm -rf $(POWER_INSERTION)/fault && mkdir -p $(POWER_INSERTION)/fault
	python3 $(CLOCK_CHECK) insertion --limit $(POWER_INSERTION_LIMIT) --released $(POWER_INSERTION)/released_slow.txt \
		--new $(POWER_INSERTION)/released_slow.txt > $(POWER_INSERTION)/fault/same.log 2>&1 \
		|| { cat $(POWER_INSERTION)/fault/same.log; echo "the comparison failed a report against itself"; exit 1; }
	awk '$$1 == "sinks" && $$3 == "register" { $$8 += 11 } 1' $(POWER_INSERTION)/released_slow.txt \
		> $(POWER_INSERTION)/fault/late_slow.txt
	sed '0,/^sinks clk register/s//sinks clk register unreadable/' $(POWER_INSERTION)/released_slow.txt \
		> $(POWER_INSERTION)/fault/unparsed_slow.txt
	for fault in late unparsed; do \
		! python3 $(CLOCK_CHECK) insertion --limit $(POWER_INSERTION_LIMIT) --released $(POWER_INSERTION)/released_slow.txt \
			--new $(POWER_INSERTION)/fault/$${fault}_slow.txt > $(POWER_INSERTION)/fault/$$fault.log 2>&1 \
			|| { cat $(POWER_INSERTION)/fault/$$fault.log; echo "the comparison passed the $$fault report"; exit 1; }; \
		grep '^FAIL' $(POWER_INSERTION)/fault/$$fault.log; done

$(POWER_INSERTION)/%.txt: private PNR_THREADS := 4

# The 1.2 base top's DEF must equal the 1.0 top's byte for byte, as the 1.1 tops' do.
.PHONY: power-top-same
power-top-same: $(POWER_TOP_BUILD)/6_final.def
	cmp $(TOP_BUILD)/6_final.def $(POWER_TOP_BUILD)/6_final.def
	@echo "the 1.2 base top has the layout of the 1.0 top"

# the clock nets of both 1.2 revisions at 80 ps, lane and top, by the project's clock check
.PHONY: clock-slew-power clock-slew-eco-power
clock-slew-power:
	$(MAKE) --no-print-directory clock-slew CLOCK_BUILD=$(POWER_ROOT)/build/targets/clock_slew_power \
		CLOCK_LANE_DIR=$(POWER_LANE_BUILD) CLOCK_TOP_DIR=$(POWER_TOP_BUILD) CLOCK_LANE_ABSTRACT=$(POWER_LANE_BUILD)/abstract \
		CLOCK_LANE_SPEF=$(POWER_LANE_BUILD)/extracted.spef CLOCK_TOP_SPEF=$(POWER_TOP_BUILD)/6_final.spef

clock-slew-eco-power:
	$(MAKE) --no-print-directory clock-slew CLOCK_BUILD=$(POWER_ROOT)/build/targets/clock_slew_eco_power \
		CLOCK_LANE_DIR=$(POWER_LANE_ECO_BUILD) CLOCK_TOP_DIR=$(POWER_TOP_ECO_BUILD) \
		CLOCK_LANE_ABSTRACT=$(POWER_LANE_ECO_BUILD)/abstract \
		CLOCK_LANE_SPEF=$(POWER_LANE_ECO_BUILD)/6_final.spef CLOCK_TOP_SPEF=$(POWER_TOP_ECO_BUILD)/6_final.spef \
		CLOCK_LANE_SDC=$(ECO_CONSTRAINTS)/ymir_lane.func.sdc CLOCK_TOP_SDC=$(ECO_CONSTRAINTS)/ymir_ec.func.sdc

# the own checks of the other releases on both 1.2 revisions
.PHONY: check-floorplan-power vt-share-power scan-shift-power xcheck-power
check-floorplan-power:
	$(foreach lane,$(POWER_LANE_BUILD) $(POWER_LANE_ECO_BUILD),\
		python3 $(POWER_ROOT)/scripts/check_floorplan.py lane $(lane)/6_final.def $(LANE_CONFIG) \
			--floorplan $(LANE_BUILD)/2_1_floorplan.def &&) true

vt-share-power:
	$(MAKE) --no-print-directory vt-share VT_BUILD=$(POWER_ROOT)/build/targets/vt_share_power \
		VT_LANE_NETLIST=$(POWER_LANE_BUILD)/6_final.v VT_TOP_NETLIST=$(POWER_TOP_BUILD)/6_final.v
	$(MAKE) --no-print-directory vt-share VT_BUILD=$(POWER_ROOT)/build/targets/vt_share_eco_power \
		VT_LANE_NETLIST=$(POWER_LANE_ECO_BUILD)/6_final.v VT_TOP_NETLIST=$(POWER_TOP_ECO_BUILD)/6_final.v

scan-shift-power:
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(POWER_ROOT)/build/scan_shift_power/power \
		SCAN_LANE_NETLIST=$(POWER_LANE_BUILD)/6_final.v SCAN_TOP_NETLIST=$(POWER_TOP_BUILD)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(POWER_ROOT)/build/scan_shift_power/eco_power \
		SCAN_LANE_NETLIST=$(POWER_LANE_ECO_BUILD)/6_final.v SCAN_TOP_NETLIST=$(POWER_TOP_ECO_BUILD)/6_final.v

xcheck-power: $(POWER_COPY)/sources.sha256
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(POWER_ROOT)/build/xcheck_power \
		XCHECK_RTL="$(addprefix $(POWER_COPY)/,$(RTL))" XCHECK_MODELS="$(addprefix $(POWER_COPY)/,$(SIM_MODELS))"

# picture of the routed 1.2 lane
.PHONY: power-image
power-image: $(POWER_LANE_BUILD)/lane.png

$(POWER_LANE_BUILD)/lane.png: $(POWER_LANE_BUILD)/6_final.def $(LANE_SCRIPTS)/lane_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LANE_PLATFORM) LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) \
		LAYOUT_IMAGE_WIDTH=480 \
		openroad -no_init -no_splash -exit $(LANE_SCRIPTS)/lane_image.tcl > $(POWER_LANE_BUILD)/logs/image.log 2>&1

# the change of both 1.2 extended-temperature levels against the ECO's budget: the lane from the
# 1.2 base, the top from the routed 1.0 base top
.PHONY: eco-budget-power
eco-budget-power: $(POWER_LANE_ECO_BUILD)/reports/eco_budget.txt $(POWER_TOP_ECO_BUILD)/reports/eco_budget.txt
	cat $^
