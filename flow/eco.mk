ECO_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# the tools' own options for the repairs
ifndef ECO_HOLD_OPTIONS
$(error ECO_HOLD_OPTIONS is not set: include tools/eco.mk ahead of flow/eco.mk)
endif
ECO_ROOT := $(patsubst %/,%,$(dir $(ECO_FLOW_DIR)))

ECO_SCRIPTS := $(ECO_FLOW_DIR)/scripts
ECO_CONSTRAINTS := $(ECO_ROOT)/constraints/eco
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_TECH_LEF := $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_WORK := $(ECO_ROOT)/build/eco_work
LANE_ECO_BUILD ?= $(ECO_ROOT)/build/ymir_lane_eco
LANE_ECO_ABSTRACT := $(LANE_ECO_BUILD)/abstract
TOP_ECO_BUILD ?= $(ECO_ROOT)/build/ymir_ec_eco
ECO_MODES := func shift
ECO_CORNERS := slow fast typical

# Hold is repaired at both corners to 5 ps, the base layout's own margin, and only at
# ends under it. Ends that already meet 5 ps are left alone, to keep the change small.
ECO_HOLD_MARGIN := 5

# Transition is repaired to 5% under the limit, since the router's timer read transitions
# up to 3% lower than sign-off's on the same parasitics. Nets that the router moves aside for a
# repaired one can come out over it, so the repair runs again on its own result, up to
# three rounds, until no data net is within the margin.
ECO_SLEW_MARGIN := 5
ECO_ROUNDS := 1 2 3

# The router's results depend on its thread count, so the ECO always runs on 8, as the
# lane's own stages do. The top's base stages built on the way keep their own count.
ECO_THREADS := 8
$(LANE_ECO_BUILD)/% $(TOP_ECO_BUILD)/%: private PNR_THREADS := $(ECO_THREADS)

.PHONY: lane-eco top-eco eco eco-budget-fault eco-check-fault signoff-lane-eco signoff-top-eco
lane-eco: $(LANE_ECO_BUILD)/reports/eco_budget.txt $(LANE_ECO_BUILD)/reports/eco_timing.txt \
	$(LANE_ECO_BUILD)/6_final.gds $(LANE_ECO_ABSTRACT)/ymir_lane.lef
top-eco: $(TOP_ECO_BUILD)/reports/eco_budget.txt $(TOP_ECO_BUILD)/reports/eco_timing.txt \
	$(TOP_ECO_BUILD)/6_final.gds $(TOP_ECO_BUILD)/abstract/ymir_ec.lef
eco: lane-eco top-eco

# a setting as the layout flow's configuration and platform give it
eco_setting = $$($(1) print-$(2) | sed -n 's/^$(2): //p')

# The router's own extraction read the long wires of the top up to 40 ps of transition
# faster than sign-off, whose extraction is OpenROAD's. Both sides of the ECO are therefore
# extracted by OpenROAD.
# $(call eco_extract,DEF,SPEF,LEFS,LOG)
# The extraction writes the time into the SPEF's *DATE, which is cleared, so that an
# extraction of the same layout gives the same file.
ECO_CLEAR_DATES := $(ECO_ROOT)/scripts/clear_dates.py
eco_extract_session = PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_DEF=$(1) LAYOUT_SPEF=$(2) LAYOUT_LEFS="$(ECO_TECH_LEF) $(3)" \
	openroad -no_init -no_splash -threads $(ECO_THREADS) -exit $(ECO_SCRIPTS)/eco_extract.tcl > $(4) 2>&1
eco_extract = $(call eco_extract_session,$(1),$(2),$(3),$(4)) && python3 $(ECO_CLEAR_DATES) $(2) >> $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }

# $(call eco_repair,BASE,RESULTS,SDC,RC,LAYOUT,LEFS,MORE) repairs a copy of the routed base
define eco_repair
	rm -rf $(2)/base $(2)/round* $(2)/6_* $(2)/reports/eco_* $(2)/logs/eco_* $(2)/logs/check_* $(2)/logs/extract_*
	mkdir -p $(2)/base $(2)/logs $(2)/reports $(2)/objects
	cp $(addprefix $(1)/6_final.,odb def v) $(2)/base/
	$(call eco_extract,$(2)/base/6_final.def,$(2)/base/extracted.spef,$(6),$(2)/logs/extract_base.log)
	dont_use="$(call eco_setting,$(5),DONT_USE_CELLS)"; start=$(abspath $(2))/base; \
	for round in $(ECO_ROUNDS); do \
		mkdir -p $(2)/round$$round/reports; \
		PLATFORM_DIR=$(ECO_PLATFORM) ECO_BASE=$$start ECO_RESULTS=$(abspath $(2))/round$$round \
			ECO_SDC=$(abspath $(3)) ECO_RC=$(abspath $(4)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
			ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
			ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" DONT_USE_CELLS="$$dont_use" $(7) \
			$(pnr_script) $(ECO_SCRIPTS)/eco_repair.tcl > $(2)/logs/eco_round$$round.log 2>&1 \
			|| { tail -20 $(2)/logs/eco_round$$round.log; exit 1; }; \
		grep '^\[INFO FLW-099' $(2)/logs/eco_round$$round.log; \
		$(call eco_extract,$(2)/round$$round/6_final.def,$(2)/round$$round/extracted.spef,$(6),\
			$(2)/logs/extract_round$$round.log); \
		start=$(abspath $(2))/round$$round; \
		PLATFORM_DIR=$(ECO_PLATFORM) ECO_RC=$(abspath $(4)) LAYOUT_ODB=$$start/6_final.odb \
			LAYOUT_SPEF=$$start/extracted.spef LAYOUT_SDC=$(abspath $(3)) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) $(7) \
			$(pnr_script) $(ECO_SCRIPTS)/eco_check.tcl > $(2)/logs/check_round$$round.log 2>&1 && break; \
		grep 'FLW-0997' $(2)/logs/check_round$$round.log; \
	done; \
	cp $$start/6_final.odb $$start/6_final.def $$start/6_final.v $(2)/ && cp $$start/extracted.spef $(2)/6_final.spef
endef

# $(call eco_timing,RESULTS,SCRIPT,LEVEL,RC,MORE) reports both modes of the revision at every
# corner, and fails on any miss at the repair corners
define eco_timing
	rm -f $(1)/reports/eco_timing_* $(1)/reports/eco_check_*
	$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),PLATFORM_DIR=$(ECO_PLATFORM) \
		LAYOUT_ODB=$(1)/6_final.odb LAYOUT_PARASITICS=$(abspath $(1))/6_final.spef LAYOUT_CLOCKS=propagated \
		LAYOUT_CORNER=$(corner) LAYOUT_SDC=$(abspath $(ECO_CONSTRAINTS))/$(3).$(mode).sdc $(5) $(pnr_script) $(2) \
		> $(1)/reports/eco_timing_$(mode)_$(corner).txt &&)) true
	$(foreach mode,$(ECO_MODES),PLATFORM_DIR=$(ECO_PLATFORM) ECO_RC=$(abspath $(4)) \
		LAYOUT_ODB=$(1)/6_final.odb LAYOUT_SPEF=$(1)/6_final.spef LAYOUT_SDC=$(ECO_CONSTRAINTS)/$(3).$(mode).sdc $(5) \
		$(pnr_script) $(ECO_SCRIPTS)/eco_check.tcl > $(1)/reports/eco_check_$(mode).txt 2>&1 \
		|| { grep -E 'FLW-099|Error' $(1)/reports/eco_check_$(mode).txt; exit 1; };) true
	@{ grep -E '^(mode|tns|wns|worst slack)' $(1)/reports/eco_timing_*.txt; \
		grep -H 'FLW-099' $(1)/reports/eco_check_*.txt; } > $@
	@cat $@
endef

# $(call eco_budget,RESULTS,LEFS[,BLOCKS]) counts the change against the base copy
define eco_budget
	python3 $(ECO_ROOT)/scripts/eco_budget.py $(1)/base/6_final.def $(1)/6_final.def $(addprefix --lef ,$(2)) \
		$(addprefix --block ,$(3)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
endef

ECO_STAMP_SETTINGS = threads $(PNR_THREADS) hold $(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS) slew $(ECO_SLEW_MARGIN) \
	setup $(ECO_SETUP_OPTIONS) rounds $(ECO_ROUNDS)
ECO_COMMON_SCRIPTS = $(addprefix $(ECO_SCRIPTS)/,eco_repair.tcl eco_libs.tcl eco_common.tcl eco_extract.tcl eco_check.tcl)

# lane: repair, stream out, views for the top, timing and budget
LANE_ECO_SDC := $(ECO_CONSTRAINTS)/ymir_lane.layout.sdc
LANE_ECO_INPUTS = $(addprefix $(LANE_BUILD)/6_final.,odb def v) $(LANE_ECO_SDC) $(LANE_FLOW_SDC) $(LANE_PORTS_SDC) \
	$(LANE_CONFIG) $(LANE_SCRIPTS)/lane_rc.tcl $(ECO_COMMON_SCRIPTS)

$(LANE_ECO_BUILD)/eco.stamp: $(LANE_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(LANE_ECO_INPUTS),$(ECO_STAMP_SETTINGS),$(pnr_version))

$(LANE_ECO_BUILD)/6_final.def: $(LANE_ECO_BUILD)/eco.stamp
	$(call eco_repair,$(LANE_BUILD),$(LANE_ECO_BUILD),$(LANE_ECO_SDC),$(LANE_SCRIPTS)/lane_rc.tcl,\
		$(call lane_layout,),$(LANE_LEFS),LANE_CONSTRAINTS=$(abspath $(ECO_ROOT)/constraints))

$(LANE_ECO_BUILD)/gds.stamp: $(LANE_ECO_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(LANE_ECO_BUILD)/6_final.def $(LANE_CONFIG) $(ECO_CLEAR_DATES),,$(pnr_version))

$(LANE_ECO_BUILD)/6_final.gds: $(LANE_ECO_BUILD)/gds.stamp
	rm -f $@ $(LANE_ECO_BUILD)/6_1_merged.gds
	$(call lane_stream,$(LANE_ECO_BUILD))

# The views are written as the base's are, one corner a session, from the revision's
# constraints without the port drivers.
LANE_ECO_ABSTRACT_INPUTS = $(LANE_ECO_BUILD)/6_final.odb $(LANE_ECO_BUILD)/6_final.spef $(LANE_ECO_SDC) $(LANE_FLOW_SDC) \
	$(LANE_PORTS_SDC) $(LANE_SCRIPTS)/lane_abstract.tcl $(LANE_SCRIPTS)/lane_libs.tcl $(LANE_SCRIPTS)/lane_rc.tcl

$(LANE_ECO_BUILD)/abstract.stamp: $(LANE_ECO_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(LANE_ECO_ABSTRACT_INPUTS),$(LANE_CORNERS),$(pnr_version))

$(LANE_ECO_ABSTRACT)/ymir_lane.lef: $(LANE_ECO_BUILD)/abstract.stamp
	rm -rf $(LANE_ECO_ABSTRACT)
	mkdir -p $(LANE_ECO_ABSTRACT)
	sed '/set_driving_cell/d' $(LANE_PORTS_SDC) > $(LANE_ECO_ABSTRACT)/ymir_lane.ports.sdc
	$(foreach corner,$(LANE_CORNERS),PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_CORNER=$(corner) \
		LAYOUT_ODB=$(LANE_ECO_BUILD)/6_final.odb LAYOUT_SPEF=$(LANE_ECO_BUILD)/6_final.spef \
		LAYOUT_SDC=$(LANE_ECO_SDC) LANE_CONSTRAINTS=$(abspath $(LANE_ECO_ABSTRACT)) \
		LAYOUT_LIB=$(LANE_ECO_ABSTRACT)/ymir_lane_$(corner).lib $(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(LANE_SCRIPTS)/lane_abstract.tcl > $(LANE_ECO_BUILD)/logs/abstract_$(corner).log &&) true
	mv $@.new $@

$(LANE_ECO_BUILD)/reports/eco_timing.txt: $(LANE_ECO_BUILD)/6_final.def $(LANE_SCRIPTS)/lane_timing.tcl \
		$(ECO_SCRIPTS)/eco_check.tcl $(foreach mode,$(ECO_MODES),$(ECO_CONSTRAINTS)/ymir_lane.$(mode).sdc)
	$(call eco_timing,$(LANE_ECO_BUILD),$(LANE_SCRIPTS)/lane_timing.tcl,ymir_lane,$(LANE_SCRIPTS)/lane_rc.tcl)

$(LANE_ECO_BUILD)/reports/eco_budget.txt: $(LANE_ECO_BUILD)/6_final.def $(ECO_ROOT)/scripts/eco_budget.py
	$(call eco_budget,$(LANE_ECO_BUILD),$(LANE_LEFS))

# top: the revised lane's views and layout in place of the base's
TOP_ECO_SDC := $(ECO_CONSTRAINTS)/ymir_ec.layout.sdc
TOP_ECO_LANE_VIEWS := $(LANE_ECO_ABSTRACT)/ymir_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO_ABSTRACT)/ymir_lane_$(corner).lib)
TOP_ECO_LAYOUT_INPUTS = TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_LANE_LEF=$(abspath $(LANE_ECO_ABSTRACT))/ymir_lane.lef TOP_LANE_LIBS=$(abspath $(LANE_ECO_ABSTRACT)) \
	TOP_LANE_GDS=$(abspath $(LANE_ECO_BUILD))/6_final.gds
top_eco_layout = $(call layout,$(TOP_CONFIG),$(TOP_ECO_BUILD),$(TOP_ECO_LAYOUT_INPUTS) $(1))
TOP_ECO_INPUTS = $(addprefix $(TOP_BUILD)/6_final.,odb def v) $(TOP_ECO_LANE_VIEWS) $(TOP_ECO_SDC) $(TOP_FLOW_SDC) \
	$(TOP_ROOT)/constraints/ymir_ec.ports.sdc $(TOP_CONFIG) $(TOP_FLOW_DIR)/scripts/top_rc.tcl $(ECO_COMMON_SCRIPTS)
TOP_ECO_LEFS = $(LANE_LEFS) $(LANE_ECO_ABSTRACT)/ymir_lane.lef
TOP_ECO_VIEWS = TOP_CONSTRAINTS=$(abspath $(TOP_ROOT)/constraints) ECO_LANE_VIEWS=$(abspath $(LANE_ECO_ABSTRACT))

# The top's database holds the lane as its base LEF gave it. The revision keeps the
# lane's outline and pins, so its LEF must read the same.
$(TOP_ECO_BUILD)/eco.stamp: $(TOP_BUILD)/6_final.def $(TOP_ECO_LANE_VIEWS) FORCE
	cmp $(TOP_LANE_LEF) $(LANE_ECO_ABSTRACT)/ymir_lane.lef || { echo "the revised lane's LEF differs from the one in the top"; exit 1; }
	$(call lane_stamp,$(TOP_ECO_INPUTS),$(ECO_STAMP_SETTINGS),$(pnr_version))

$(TOP_ECO_BUILD)/6_final.def: $(TOP_ECO_BUILD)/eco.stamp
	$(call eco_repair,$(TOP_BUILD),$(TOP_ECO_BUILD),$(TOP_ECO_SDC),$(TOP_FLOW_DIR)/scripts/top_rc.tcl,\
		$(call top_eco_layout,),$(TOP_ECO_LEFS),$(TOP_ECO_VIEWS))

$(TOP_ECO_BUILD)/gds.stamp: $(TOP_ECO_BUILD)/6_final.def $(LANE_ECO_BUILD)/6_final.gds FORCE
	$(call lane_stamp,$(TOP_ECO_BUILD)/6_final.def $(LANE_ECO_BUILD)/6_final.gds $(TOP_CONFIG) $(ECO_CLEAR_DATES),,\
		$(pnr_version))

$(TOP_ECO_BUILD)/6_final.gds: $(TOP_ECO_BUILD)/gds.stamp
	rm -f $@ $(TOP_ECO_BUILD)/6_1_merged.gds
	$(call top_stream,$(TOP_ECO_BUILD),$(TOP_ECO_LAYOUT_INPUTS))

# Views of the revised top for the chip, as the base top's are written, from a copy of the
# revision's functional constraints whose port constraints have no driving cell.
TOP_ECO_ABSTRACT := $(TOP_ECO_BUILD)/abstract
TOP_ECO_ABSTRACT_INPUTS = $(TOP_ECO_BUILD)/6_final.odb $(TOP_ECO_BUILD)/6_final.spef $(TOP_ECO_LANE_VIEWS) \
	$(ECO_CONSTRAINTS)/ymir_ec.func.sdc $(TOP_ROOT)/constraints/ymir_ec.func.sdc $(TOP_ROOT)/constraints/ymir_ec.ports.sdc \
	$(call top_hooks,abstract libs rc)

$(TOP_ECO_BUILD)/abstract.stamp: $(TOP_ECO_BUILD)/6_final.def FORCE
	$(call lane_stamp,$(TOP_ECO_ABSTRACT_INPUTS),$(TOP_CORNERS),$(pnr_version))

$(TOP_ECO_ABSTRACT)/ymir_ec.lef: $(TOP_ECO_BUILD)/abstract.stamp
	rm -rf $(TOP_ECO_ABSTRACT)
	mkdir -p $(TOP_ECO_ABSTRACT)/eco
	cp $(ECO_CONSTRAINTS)/ymir_ec.func.sdc $(TOP_ECO_ABSTRACT)/eco/
	cp $(TOP_ROOT)/constraints/ymir_ec.func.sdc $(TOP_ECO_ABSTRACT)/
	sed '/set_driving_cell/d' $(TOP_ROOT)/constraints/ymir_ec.ports.sdc > $(TOP_ECO_ABSTRACT)/ymir_ec.ports.sdc
	$(foreach corner,$(TOP_CORNERS),PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_CORNER=$(corner) \
		TOP_LANE_LIBS=$(abspath $(LANE_ECO_ABSTRACT)) LAYOUT_ODB=$(TOP_ECO_BUILD)/6_final.odb \
		LAYOUT_SPEF=$(TOP_ECO_BUILD)/6_final.spef LAYOUT_SDC=$(abspath $(TOP_ECO_ABSTRACT))/eco/ymir_ec.func.sdc \
		LAYOUT_LIB=$(TOP_ECO_ABSTRACT)/ymir_ec_$(corner).lib $(if $(filter slow,$(corner)),LAYOUT_LEF=$@.new) \
		$(pnr_script) $(TOP_FLOW_DIR)/scripts/top_abstract.tcl > $(TOP_ECO_BUILD)/logs/abstract_$(corner).log &&) true
	mv $@.new $@

$(TOP_ECO_BUILD)/reports/eco_timing.txt: $(TOP_ECO_BUILD)/6_final.def $(call top_hooks,timing libs rc) \
		$(ECO_SCRIPTS)/eco_check.tcl $(foreach mode,$(ECO_MODES),$(ECO_CONSTRAINTS)/ymir_ec.$(mode).sdc)
	$(call eco_timing,$(TOP_ECO_BUILD),$(TOP_FLOW_DIR)/scripts/top_timing.tcl,ymir_ec,$(TOP_FLOW_DIR)/scripts/top_rc.tcl,\
		TOP_LANE_LIBS=$(abspath $(LANE_ECO_ABSTRACT)) $(TOP_ECO_VIEWS))

$(TOP_ECO_BUILD)/reports/eco_budget.txt: $(TOP_ECO_BUILD)/6_final.def $(LANE_ECO_BUILD)/6_final.def \
		$(ECO_ROOT)/scripts/eco_budget.py
	$(call eco_budget,$(TOP_ECO_BUILD),$(TOP_ECO_LEFS),ymir_lane=$(LANE_ECO_BUILD)/6_final.def)

# The budget check must fail on a copy of the lane's revision in which every 20th placed
# component has moved one site, which moves about 5% of the instances.
eco-budget-fault: $(LANE_ECO_BUILD)/reports/eco_budget.txt
	rm -rf $(ECO_WORK)/budget_fault && mkdir -p $(ECO_WORK)/budget_fault
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && / PLACED \( / && ++placed % 20 == 0 { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break } } 1' \
		$(LANE_ECO_BUILD)/6_final.def > $(ECO_WORK)/budget_fault/moved.def
	! cmp -s $(LANE_ECO_BUILD)/6_final.def $(ECO_WORK)/budget_fault/moved.def || { echo "fault not planted"; exit 1; }
	! python3 $(ECO_ROOT)/scripts/eco_budget.py $(LANE_ECO_BUILD)/base/6_final.def $(ECO_WORK)/budget_fault/moved.def \
		$(addprefix --lef ,$(LANE_LEFS)) > $(ECO_WORK)/budget_fault/fault.log 2>&1 \
		|| { cat $(ECO_WORK)/budget_fault/fault.log; echo "the budget check passed 5% of the cells moved"; exit 1; }
	grep 'FAIL  changed instances' $(ECO_WORK)/budget_fault/fault.log
	$(MAKE) --no-print-directory eco-budget-hold-fault

# It must also fail on copies of the top's base and revision in which every 10th repeater bears
# a hold buffer's name, which puts the top's own cells over the limit, the whole design under it,
# and changes nothing else.
.PHONY: eco-budget-hold-fault
eco-budget-hold-fault: $(TOP_ECO_BUILD)/reports/eco_budget.txt
	rm -rf $(ECO_WORK)/budget_hold_fault && mkdir -p $(ECO_WORK)/budget_hold_fault
	awk -v base=$(ECO_WORK)/budget_hold_fault/base.def -v eco=$(ECO_WORK)/budget_hold_fault/eco.def \
		'FNR == 1 { file++ } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && file == 1 && $$3 ~ /^BUFx/ && $$2 !~ /^(clkbuf|cts|hold)/ && ++repeaters % 10 == 0 { renamed[$$2] = "hold9" repeaters } \
		inside && $$1 == "-" && ($$2 in renamed) { $$2 = renamed[$$2] } { print > (file == 1 ? base : eco) }' \
		$(TOP_ECO_BUILD)/base/6_final.def $(TOP_ECO_BUILD)/6_final.def
	! cmp -s $(TOP_ECO_BUILD)/6_final.def $(ECO_WORK)/budget_hold_fault/eco.def || { echo "fault not planted"; exit 1; }
	! python3 $(ECO_ROOT)/scripts/eco_budget.py $(ECO_WORK)/budget_hold_fault/base.def $(ECO_WORK)/budget_hold_fault/eco.def \
		$(addprefix --lef ,$(TOP_ECO_LEFS)) --block ymir_lane=$(LANE_ECO_BUILD)/6_final.def \
		> $(ECO_WORK)/budget_hold_fault/fault.log 2>&1 \
		|| { cat $(ECO_WORK)/budget_hold_fault/fault.log; echo "the budget check passed the top's own cells over the limit"; exit 1; }
	cat $(ECO_WORK)/budget_hold_fault/fault.log
	grep 'FAIL  hold-buffer area [0-9]' $(ECO_WORK)/budget_hold_fault/fault.log

# The timing check must fail on the lane's revision under a copy of its constraints that
# holds data nets to 50 ps.
eco-check-fault: $(LANE_ECO_BUILD)/reports/eco_timing.txt
	rm -rf $(ECO_WORK)/check_fault && mkdir -p $(ECO_WORK)/check_fault
	{ echo 'source $(abspath $(ECO_CONSTRAINTS))/ymir_lane.func.sdc'; echo 'set_max_transition 50 [current_design]'; } \
		> $(ECO_WORK)/check_fault/tight.sdc
	! PLATFORM_DIR=$(ECO_PLATFORM) ECO_RC=$(abspath $(LANE_SCRIPTS))/lane_rc.tcl LAYOUT_ODB=$(LANE_ECO_BUILD)/6_final.odb \
		LAYOUT_SPEF=$(LANE_ECO_BUILD)/6_final.spef LAYOUT_SDC=$(ECO_WORK)/check_fault/tight.sdc \
		$(pnr_script) $(ECO_SCRIPTS)/eco_check.tcl > $(ECO_WORK)/check_fault/fault.log 2>&1 \
		|| { tail -5 $(ECO_WORK)/check_fault/fault.log; echo "the timing check passed data nets over 50 ps"; exit 1; }
	grep 'FLW-0997' $(ECO_WORK)/check_fault/fault.log

# whole sign-off of each revision, one at a time
signoff-lane-eco: lane-eco
	signoff run signoff/ymir_lane_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_lane_eco

signoff-top-eco: signoff-lane-eco top-eco
	signoff run signoff/ymir_ec_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_ec_eco
