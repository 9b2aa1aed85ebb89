# the levels and constraints that are timed flat; the ECO's revisions set their own
FLAT_TOP_DIR ?= $(TOP_BUILD)
FLAT_LANE_DIR ?= $(LANE_BUILD)
FLAT_LANE_ABSTRACT ?= $(LANE_VIEWS)
FLAT_SDC_DIR ?= $(TOP_ROOT)/constraints
FLAT_LANE_REPORT ?= $(FLAT_LANE_DIR)/reports/final_timing_func_fast.txt

# Both levels are read with OpenROAD's extraction, which sign-off reads. The ECO's top was
# extracted so in its repair.
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/extracted.spef
FLAT_LANE_SPEF ?= $(FLAT_LANE_DIR)/extracted.spef

FLAT_BUILD ?= $(TOP_ROOT)/build/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
FLAT_LANES := 8
FLAT_SCRIPT := $(TOP_FLOW_DIR)/scripts/flat_timing.tcl
FLAT_CHECK := $(TOP_ROOT)/scripts/check_flat_timing.py
FLAT_INPUTS := $(FLAT_SCRIPT) $(TOP_FLOW_DIR)/scripts/top_libs.tcl $(TOP_ROOT)/constraints/ymir_ec.ports.sdc \
	$(FLAT_TOP_DIR)/6_final.v $(FLAT_TOP_SPEF)

# one session for each mode and corner
# $(call flat_session,MODE,CORNER,LANE INPUTS,REPORT)
flat_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CORNER=$(2) \
	LAYOUT_SDC=$(abspath $(FLAT_SDC_DIR)/ymir_ec.$(1).sdc) \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_DIR)/6_final.v) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) $(3) \
	$(pnr_script) $(FLAT_SCRIPT) > $(4).new 2>&1 \
	|| { tail -20 $(4).new; echo "timing session failed, log in $(4).new"; exit 1; }; mv $(4).new $(4)

flat_lanes = FLAT_LANE_NETLIST=$(abspath $(FLAT_LANE_DIR)/6_final.v) FLAT_LANE_SPEF=$(abspath $(1))

# both levels flat, and the top over the lanes' abstracts as sign-off times it
define flat_timing
$(FLAT_BUILD)/flat_$(1)_$(2).txt: $(FLAT_INPUTS) $(FLAT_SDC_DIR)/ymir_ec.$(1).sdc \
		$(FLAT_LANE_DIR)/6_final.v $(FLAT_LANE_SPEF)
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),$$(call flat_lanes,$(FLAT_LANE_SPEF)),$$@)

$(FLAT_BUILD)/own_$(1)_$(2).txt: $(FLAT_INPUTS) $(FLAT_SDC_DIR)/ymir_ec.$(1).sdc \
		$(FLAT_LANE_ABSTRACT)/ymir_lane_$(2).lib
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),TOP_LANE_LIBS=$$(abspath $(FLAT_LANE_ABSTRACT)),$$@)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach run,flat own,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(FLAT_BUILD)/$(run)_$(mode)_$(corner).txt)))

# Each session runs in 4 threads, so that make -j2 stays within 8.
$(FLAT_REPORTS) flat-timing-fault: PNR_THREADS := 4

.PHONY: flat-timing flat-timing-fault

flat-timing: $(FLAT_REPORTS) $(FLAT_CHECK)
	python3 $(FLAT_CHECK) check --flat $(FLAT_BUILD) --own $(FLAT_BUILD) --modes $(FLAT_MODES) \
		--corners $(FLAT_CORNERS) --lanes $(FLAT_LANES) --lane-report $(FLAT_LANE_REPORT) > $(FLAT_BUILD)/summary.txt; \
		status=$$?; cat $(FLAT_BUILD)/summary.txt; exit $$status

# The net into the worst setup endpoint inside a lane gets 100 times its capacitance in a copy
# of the lane's SPEF, and the flat check must then fail on setup in the functional mode at SS.
FLAT_FAULT := $(FLAT_BUILD)/fault
FLAT_FAULT_SCALE := 100

flat-timing-fault: $(FLAT_BUILD)/flat_func_slow.txt $(FLAT_BUILD)/own_func_slow.txt $(FLAT_CHECK)
	rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	python3 $(FLAT_CHECK) plant $(FLAT_LANE_SPEF) $(FLAT_FAULT)/ymir_lane.spef \
		--report $(FLAT_BUILD)/flat_func_slow.txt --scale $(FLAT_FAULT_SCALE)
	! cmp -s $(FLAT_LANE_SPEF) $(FLAT_FAULT)/ymir_lane.spef || { echo "fault not planted"; exit 1; }
	$(call flat_session,func,slow,$(call flat_lanes,$(FLAT_FAULT)/ymir_lane.spef),$(FLAT_FAULT)/flat_func_slow.txt)
	! python3 $(FLAT_CHECK) check --flat $(FLAT_FAULT) --own $(FLAT_BUILD) --modes func --corners slow \
		--lanes $(FLAT_LANES) --lane-report $(FLAT_LANE_REPORT) > $(FLAT_FAULT)/summary.txt 2>&1 \
		|| { cat $(FLAT_FAULT)/summary.txt; echo "the flat check passed a lane with an overloaded net"; exit 1; }
	grep '^FAIL  setup func slow' $(FLAT_FAULT)/summary.txt \
		|| { cat $(FLAT_FAULT)/summary.txt; echo "the flat check failed, but not on setup"; exit 1; }
	tail -1 $(FLAT_FAULT)/summary.txt

# worst transition on every clock net of each routed level at SS, with the clock arrivals
CLOCK_BUILD ?= $(TOP_ROOT)/build/targets/clock_slew
CLOCK_SCRIPT := $(TOP_FLOW_DIR)/scripts/clock_slew.tcl
CLOCK_CHECK := $(TOP_ROOT)/scripts/check_clock_slew.py
CLOCK_SLEW_LIMIT := 80
CLOCK_SCRIPTS := $(CLOCK_SCRIPT) $(foreach level,lane top,$(foreach part,libs rc,$(TOP_FLOW_DIR)/scripts/$(level)_$(part).tcl))
CLOCK_LANE_DIR ?= $(LANE_BUILD)
CLOCK_TOP_DIR ?= $(TOP_BUILD)
CLOCK_LANE_ABSTRACT ?= $(LANE_VIEWS)
CLOCK_LANE_SDC ?= $(LANE_SDC)
CLOCK_TOP_SDC ?= $(TOP_SDC)
# the extraction that sign-off reads; the ECO's revisions were extracted so in their repair
CLOCK_LANE_SPEF ?= $(CLOCK_LANE_DIR)/extracted.spef
CLOCK_TOP_SPEF ?= $(CLOCK_TOP_DIR)/extracted.spef
CLOCK_LANE_INPUTS := $(CLOCK_LANE_DIR)/6_final.odb $(CLOCK_LANE_SPEF) $(CLOCK_LANE_SDC) $(LANE_PORTS_SDC)
CLOCK_TOP_INPUTS := $(CLOCK_TOP_DIR)/6_final.odb $(CLOCK_TOP_SPEF) $(CLOCK_TOP_SDC) \
	$(TOP_ROOT)/constraints/ymir_ec.ports.sdc $(CLOCK_LANE_ABSTRACT)/ymir_lane_slow.lib

# $(call clock_session,LEVEL,FOLDER OF 6_final.odb,SDC,SPEF,REPORT)
clock_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_LEVEL=$(1) LAYOUT_CORNER=slow \
	LAYOUT_ODB=$(abspath $(2))/6_final.odb LAYOUT_SDC=$(abspath $(3)) LAYOUT_SPEF=$(abspath $(4)) \
	$(if $(filter top,$(1)),TOP_LANE_LIBS=$(abspath $(CLOCK_LANE_ABSTRACT))) $(pnr_script) $(CLOCK_SCRIPT) > $(5).new 2>&1 \
	|| { tail -20 $(5).new; echo "clock session failed, log in $(5).new"; exit 1; }; mv $(5).new $(5)

$(CLOCK_BUILD)/lane.txt: $(CLOCK_LANE_INPUTS) $(CLOCK_SCRIPTS)
	@mkdir -p $(@D)
	$(call clock_session,lane,$(CLOCK_LANE_DIR),$(CLOCK_LANE_SDC),$(CLOCK_LANE_SPEF),$@)

$(CLOCK_BUILD)/top.txt: $(CLOCK_TOP_INPUTS) $(CLOCK_SCRIPTS)
	@mkdir -p $(@D)
	$(call clock_session,top,$(CLOCK_TOP_DIR),$(CLOCK_TOP_SDC),$(CLOCK_TOP_SPEF),$@)

$(CLOCK_BUILD)/lane.txt $(CLOCK_BUILD)/top.txt clock-slew-fault: PNR_THREADS := 4

.PHONY: clock-slew clock-slew-fault

clock-slew: $(CLOCK_BUILD)/lane.txt $(CLOCK_BUILD)/top.txt $(CLOCK_CHECK)
	python3 $(CLOCK_CHECK) check --lane $(CLOCK_BUILD)/lane.txt --top $(CLOCK_BUILD)/top.txt \
		--limit $(CLOCK_SLEW_LIMIT) --lanes $(FLAT_LANES) > $(CLOCK_BUILD)/summary.txt 2>&1; \
		status=$$?; cat $(CLOCK_BUILD)/summary.txt; exit $$status

# At each level the net behind the slowest clock gate gets 100 times its wire capacitance in a
# copy of the SPEF, and the check must then fail on that net. A trace that stopped at the gates
# would pass.
CLOCK_FAULT := $(CLOCK_BUILD)/fault
CLOCK_FAULT_SCALE := 100

# $(call clock_plant,LEVEL,SPEF)
clock_plant = python3 $(CLOCK_CHECK) plant $(CLOCK_BUILD)/$(1).txt $(2) $(CLOCK_FAULT)/$(1).spef \
	--scale $(CLOCK_FAULT_SCALE) > $(CLOCK_FAULT)/$(1).planted || { cat $(CLOCK_FAULT)/$(1).planted; exit 1; }; \
	cat $(CLOCK_FAULT)/$(1).planted; \
	! cmp -s $(2) $(CLOCK_FAULT)/$(1).spef || { echo "fault not planted in the $(1)"; exit 1; }

# $(call clock_failed_on,LEVEL) finds the planted net among the failures
clock_failed_on = net=$$(sed -n 's/^planted: net \([^,]*\),.*/\1/p' $(CLOCK_FAULT)/$(1).planted); \
	grep '^FAIL  $(1) ' $(CLOCK_FAULT)/summary.txt | grep -F " net $$net: " \
	|| { cat $(CLOCK_FAULT)/summary.txt; echo "the clock check failed, but not on $$net of the $(1)"; exit 1; }

clock-slew-fault: $(CLOCK_BUILD)/lane.txt $(CLOCK_BUILD)/top.txt $(CLOCK_CHECK) $(CLOCK_SCRIPTS)
	rm -rf $(CLOCK_FAULT) && mkdir -p $(CLOCK_FAULT)
	$(call clock_plant,lane,$(CLOCK_LANE_SPEF))
	$(call clock_plant,top,$(CLOCK_TOP_SPEF))
	$(call clock_session,lane,$(CLOCK_LANE_DIR),$(CLOCK_LANE_SDC),$(CLOCK_FAULT)/lane.spef,$(CLOCK_FAULT)/lane.txt)
	$(call clock_session,top,$(CLOCK_TOP_DIR),$(CLOCK_TOP_SDC),$(CLOCK_FAULT)/top.spef,$(CLOCK_FAULT)/top.txt)
	! python3 $(CLOCK_CHECK) check --lane $(CLOCK_FAULT)/lane.txt --top $(CLOCK_FAULT)/top.txt \
		--limit $(CLOCK_SLEW_LIMIT) --lanes $(FLAT_LANES) > $(CLOCK_FAULT)/summary.txt 2>&1 \
		|| { cat $(CLOCK_FAULT)/summary.txt; echo "the clock check passed slow nets behind the clock gates"; exit 1; }
	$(call clock_failed_on,lane)
	$(call clock_failed_on,top)
	tail -1 $(CLOCK_FAULT)/summary.txt

# the same clock check on the ECO's revisions, with their own constraints
.PHONY: clock-slew-eco
clock-slew-eco:
	$(MAKE) --no-print-directory clock-slew CLOCK_BUILD=$(TOP_ROOT)/build/targets/clock_slew_eco \
		CLOCK_LANE_DIR=$(LANE_ECO_BUILD) CLOCK_TOP_DIR=$(TOP_ECO_BUILD) CLOCK_LANE_ABSTRACT=$(LANE_ECO_ABSTRACT) \
		CLOCK_LANE_SPEF=$(LANE_ECO_BUILD)/6_final.spef CLOCK_TOP_SPEF=$(TOP_ECO_BUILD)/6_final.spef \
		CLOCK_LANE_SDC=$(ECO_CONSTRAINTS)/ymir_lane.func.sdc CLOCK_TOP_SDC=$(ECO_CONSTRAINTS)/ymir_ec.func.sdc

# and on both revisions of release 1.1, each with the constraints of the 1.0 revision it revises
.PHONY: clock-slew-search clock-slew-eco-search
clock-slew-search:
	$(MAKE) --no-print-directory clock-slew CLOCK_BUILD=$(TOP_ROOT)/build/targets/clock_slew_search \
		CLOCK_LANE_DIR=$(SEARCH_LANE_BUILD) CLOCK_TOP_DIR=$(SEARCH_TOP_BUILD) CLOCK_LANE_ABSTRACT=$(SEARCH_LANE_BUILD)/abstract \
		CLOCK_LANE_SPEF=$(SEARCH_LANE_BUILD)/6_final.spef CLOCK_TOP_SPEF=$(SEARCH_TOP_BUILD)/6_final.spef

clock-slew-eco-search:
	$(MAKE) --no-print-directory clock-slew CLOCK_BUILD=$(TOP_ROOT)/build/targets/clock_slew_eco_search \
		CLOCK_LANE_DIR=$(SEARCH_LANE_ECO_BUILD) CLOCK_TOP_DIR=$(SEARCH_TOP_ECO_BUILD) \
		CLOCK_LANE_ABSTRACT=$(SEARCH_LANE_ECO_BUILD)/abstract \
		CLOCK_LANE_SPEF=$(SEARCH_LANE_ECO_BUILD)/6_final.spef CLOCK_TOP_SPEF=$(SEARCH_TOP_ECO_BUILD)/6_final.spef \
		CLOCK_LANE_SDC=$(ECO_CONSTRAINTS)/ymir_lane.func.sdc CLOCK_TOP_SDC=$(ECO_CONSTRAINTS)/ymir_ec.func.sdc

# the same flat run on the ECO's revisions, with their own constraints
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(TOP_ROOT)/build/flat_timing_eco \
		FLAT_TOP_DIR=$(TOP_ECO_BUILD) FLAT_TOP_SPEF=$(TOP_ECO_BUILD)/6_final.spef FLAT_LANE_DIR=$(LANE_ECO_BUILD) \
		FLAT_LANE_SPEF=$(LANE_ECO_BUILD)/6_final.spef \
		FLAT_LANE_ABSTRACT=$(LANE_ECO_ABSTRACT) \
		FLAT_SDC_DIR=$(TOP_ROOT)/constraints/eco FLAT_LANE_REPORT=$(LANE_ECO_BUILD)/reports/eco_timing_func_fast.txt

# Every lane pin's worst slack over the views against the flat run, by pin group, in both
# modes and at every corner of both revisions, written to the record.
PINS_SCRIPT := $(TOP_ROOT)/scripts/lane_pin_views.py
PINS_RECORD ?= $(TOP_ROOT)/runs/lane_pin_views.rst
PINS_LIMIT_PS := 2
PINS_RUNS := base=$(TOP_ROOT)/build/flat_timing eco=$(TOP_ROOT)/build/flat_timing_eco
pins_check = python3 $(PINS_SCRIPT) check --lanes $(FLAT_LANES) --limit-ps $(PINS_LIMIT_PS)

.PHONY: lane-pin-views lane-pin-views-fault
lane-pin-views: flat-timing flat-timing-eco $(PINS_SCRIPT)
	$(pins_check) $(addprefix --run ,$(PINS_RUNS)) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
		--out $(PINS_RECORD) > $(FLAT_BUILD)/pin_views.txt; \
		status=$$?; cat $(FLAT_BUILD)/pin_views.txt; exit $$status

# The comparison must fail on a copy of the base lane's slow view whose arcs to the out_ pins
# are 3 ps late, and on a report with a pin line that it cannot read.
PINS_FAULT := $(FLAT_BUILD)/pins_fault
PINS_FAULT_PS := 3

# $(call pins_fault_check,FOLDER,LOG) compares one planted run, which must fail
pins_fault_check = ! $(pins_check) --run base=$(1) --modes func --corners slow --out $(1)/lane_pin_views.rst > $(2) 2>&1

lane-pin-views-fault: $(FLAT_BUILD)/flat_func_slow.txt $(FLAT_BUILD)/own_func_slow.txt $(PINS_SCRIPT)
	rm -rf $(PINS_FAULT) && mkdir -p $(PINS_FAULT)/views $(PINS_FAULT)/late $(PINS_FAULT)/unparsed
	python3 $(PINS_SCRIPT) plant $(FLAT_LANE_ABSTRACT)/ymir_lane_slow.lib $(PINS_FAULT)/views/ymir_lane_slow.lib \
		--pins out_ --ps $(PINS_FAULT_PS)
	! cmp -s $(FLAT_LANE_ABSTRACT)/ymir_lane_slow.lib $(PINS_FAULT)/views/ymir_lane_slow.lib || { echo "fault not planted"; exit 1; }
	cp $(FLAT_BUILD)/flat_func_slow.txt $(PINS_FAULT)/late/
	$(call flat_session,func,slow,TOP_LANE_LIBS=$(abspath $(PINS_FAULT)/views),$(PINS_FAULT)/late/own_func_slow.txt)
	$(call pins_fault_check,$(PINS_FAULT)/late,$(PINS_FAULT)/late.txt) \
		|| { cat $(PINS_FAULT)/late.txt; echo "the comparison passed a view $(PINS_FAULT_PS) ps late at out_"; exit 1; }
	grep '^FAIL  base func SS out_ setup' $(PINS_FAULT)/late.txt \
		|| { cat $(PINS_FAULT)/late.txt; echo "the comparison failed, but not on out_"; exit 1; }
	cp $(FLAT_BUILD)/flat_func_slow.txt $(PINS_FAULT)/unparsed/
	sed '0,/^pin /s//pin unreadable /' $(FLAT_BUILD)/own_func_slow.txt > $(PINS_FAULT)/unparsed/own_func_slow.txt
	$(call pins_fault_check,$(PINS_FAULT)/unparsed,$(PINS_FAULT)/unparsed.txt) \
		|| { cat $(PINS_FAULT)/unparsed.txt; echo "the comparison passed a line it could not read"; exit 1; }
	grep 'unparsed line' $(PINS_FAULT)/unparsed.txt

lane-pin-views-fault: PNR_THREADS := 4

# the flat run on both revisions of release 1.1, whose lanes and tops carry OpenROAD's extraction
.PHONY: flat-timing-search flat-timing-eco-search
flat-timing-search:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(TOP_ROOT)/build/flat_timing_search \
		FLAT_TOP_DIR=$(SEARCH_TOP_BUILD) FLAT_LANE_DIR=$(SEARCH_LANE_BUILD) FLAT_LANE_ABSTRACT=$(SEARCH_LANE_BUILD)/abstract \
		FLAT_TOP_SPEF=$(SEARCH_TOP_BUILD)/6_final.spef FLAT_LANE_SPEF=$(SEARCH_LANE_BUILD)/6_final.spef \
		FLAT_LANE_REPORT=$(SEARCH_LANE_BUILD)/reports/eco_timing_func_fast.txt

flat-timing-eco-search:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(TOP_ROOT)/build/flat_timing_eco_search \
		FLAT_TOP_DIR=$(SEARCH_TOP_ECO_BUILD) FLAT_LANE_DIR=$(SEARCH_LANE_ECO_BUILD) \
		FLAT_TOP_SPEF=$(SEARCH_TOP_ECO_BUILD)/6_final.spef FLAT_LANE_SPEF=$(SEARCH_LANE_ECO_BUILD)/6_final.spef \
		FLAT_LANE_ABSTRACT=$(SEARCH_LANE_ECO_BUILD)/abstract FLAT_SDC_DIR=$(TOP_ROOT)/constraints/eco \
		FLAT_LANE_REPORT=$(SEARCH_LANE_ECO_BUILD)/reports/eco_timing_func_fast.txt

# Worst paths of both levels and revisions, read from sign-off's own reports, with the top's
# error distribution timed in a session a corner on sign-off's parasitics. The tables are
# written to the record and checked against sign-off's slack of every end.
PATHS_BUILD ?= $(TOP_ROOT)/build/targets/worst_paths
PATHS_SIGNOFF ?= $(TOP_ROOT)/build/signoff
PATHS_TOP_DIR ?= $(TOP_BUILD)
PATHS_TOP_ECO_DIR ?= $(TOP_ECO_BUILD)
PATHS_LANE_ABSTRACT ?= $(LANE_VIEWS)
PATHS_LANE_ECO_ABSTRACT ?= $(LANE_ECO_ABSTRACT)
PATHS_RECORD ?= $(TOP_ROOT)/runs/worst_paths.rst
PATHS_SCRIPT := $(TOP_FLOW_DIR)/scripts/error_paths.tcl
PATHS_TABLES := $(TOP_ROOT)/scripts/worst_paths.py
PATHS_RUNS := ymir_lane:base=ymir_lane ymir_lane:eco=ymir_lane_eco ymir_ec:base=ymir_ec ymir_ec:eco=ymir_ec_eco
paths_spef = $(if $(filter slow,$(1)),SS,FF)

# $(call paths_session,CORNER,TOP FOLDER,SIGN-OFF RUN,SDC,LANE VIEWS,REPORT)
paths_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CORNER=$(1) LAYOUT_ODB=$(abspath $(2))/6_final.odb \
	LAYOUT_SPEF=$(abspath $(3))/parasitics/$(call paths_spef,$(1)).spef LAYOUT_SDC=$(abspath $(4)) \
	TOP_LANE_LIBS=$(abspath $(5)) $(pnr_script) $(PATHS_SCRIPT) > $(6).new 2>&1 \
	|| { tail -20 $(6).new; echo "timing session failed, log in $(6).new"; exit 1; }; mv $(6).new $(6)

# $(call paths_rules,REVISION,CORNER,TOP FOLDER,SIGN-OFF RUN,SDC,LANE VIEWS)
define paths_rules
$(PATHS_BUILD)/$(1)_$(2).txt: $(PATHS_SCRIPT) $(TOP_FLOW_DIR)/scripts/top_libs.tcl $(3)/6_final.odb \
		$(4)/parasitics/$(call paths_spef,$(2)).spef $(5) $(6)/ymir_lane_$(2).lib
	@mkdir -p $$(@D)
	$$(call paths_session,$(2),$(3),$(4),$(5),$(6),$$@)
endef
$(foreach corner,slow fast,$(eval $(call paths_rules,base,$(corner),$(PATHS_TOP_DIR),$(PATHS_SIGNOFF)/ymir_ec,\
	$(TOP_SDC),$(PATHS_LANE_ABSTRACT))))
$(foreach corner,slow fast,$(eval $(call paths_rules,eco,$(corner),$(PATHS_TOP_ECO_DIR),$(PATHS_SIGNOFF)/ymir_ec_eco,\
	$(ECO_CONSTRAINTS)/ymir_ec.func.sdc,$(PATHS_LANE_ECO_ABSTRACT))))
PATHS_REPORTS := $(foreach revision,base eco,$(foreach corner,slow fast,$(PATHS_BUILD)/$(revision)_$(corner).txt))

# release 1.1, its top sessions named after the revisions' build folders
PATHS_SEARCH_RECORD ?= $(TOP_ROOT)/runs/worst_paths_search.rst
PATHS_SEARCH_RUNS := ymir_lane:base=ymir_lane_search ymir_lane:eco=ymir_lane_eco_search ymir_ec:base=ymir_ec_search \
	ymir_ec:eco=ymir_ec_eco_search
$(foreach corner,slow fast,$(eval $(call paths_rules,search,$(corner),$(SEARCH_TOP_BUILD),$(PATHS_SIGNOFF)/ymir_ec_search,\
	$(TOP_SDC),$(SEARCH_LANE_BUILD)/abstract)))
$(foreach corner,slow fast,$(eval $(call paths_rules,eco_search,$(corner),$(SEARCH_TOP_ECO_BUILD),\
	$(PATHS_SIGNOFF)/ymir_ec_eco_search,$(ECO_CONSTRAINTS)/ymir_ec.func.sdc,$(SEARCH_LANE_ECO_BUILD)/abstract)))
PATHS_SEARCH_REPORTS := $(foreach revision,search eco_search,$(foreach corner,slow fast,$(PATHS_BUILD)/$(revision)_$(corner).txt))
$(PATHS_REPORTS) $(PATHS_SEARCH_REPORTS): PNR_THREADS := 4

# $(call paths_tables,RUNS,REVISION=SESSIONS...,RECORD[,OPTIONS]) writes a record
paths_tables = python3 $(PATHS_TABLES) \
	$(foreach run,$(1),--signoff $(firstword $(subst =, ,$(run)))=$(PATHS_SIGNOFF)/$(lastword $(subst =, ,$(run)))) \
	$(foreach pair,$(2),--errors $(firstword $(subst =, ,$(pair)))=$(PATHS_BUILD)/$(lastword $(subst =, ,$(pair)))_slow.txt,$(PATHS_BUILD)/$(lastword $(subst =, ,$(pair)))_fast.txt) \
	--out $(3) $(4)

.PHONY: worst-paths worst-paths-fault worst-paths-search
worst-paths: $(PATHS_REPORTS) $(PATHS_TABLES)
	$(call paths_tables,$(PATHS_RUNS),base=base eco=eco,$(PATHS_RECORD))

worst-paths-search: $(SEARCH_SIGNOFF_FILES) $(PATHS_SEARCH_REPORTS) $(PATHS_TABLES)
	$(call paths_tables,$(PATHS_SEARCH_RUNS),base=search eco=eco_search,$(PATHS_SEARCH_RECORD),\
		--title "Worst paths of release 1.1" --target worst-paths-search)

# A copy of the top's sign-off reports in which the first hold cell of the worst hold path
# takes 10 ps more than its report adds up to must be refused.
PATHS_FAULT := $(PATHS_BUILD)/fault
worst-paths-fault: $(PATHS_TABLES)
	rm -rf $(PATHS_FAULT) && mkdir -p $(PATHS_FAULT)/ymir_ec/timing/func/SS $(PATHS_FAULT)/ymir_ec/timing/func/FF
	cp $(PATHS_SIGNOFF)/ymir_ec/timing/func/SS/setup.rpt $(PATHS_SIGNOFF)/ymir_ec/timing/func/SS/sta.tsv \
		$(PATHS_FAULT)/ymir_ec/timing/func/SS/
	cp $(PATHS_SIGNOFF)/ymir_ec/timing/func/FF/sta.tsv $(PATHS_FAULT)/ymir_ec/timing/func/FF/
	awk '!done && $$7 ~ /^hold[0-9]+\/Y$$/ { $$4 = sprintf("%.4f", $$4 + 0.01); done = 1 } 1' \
		$(PATHS_SIGNOFF)/ymir_ec/timing/func/FF/hold.rpt > $(PATHS_FAULT)/ymir_ec/timing/func/FF/hold.rpt
	! cmp -s $(PATHS_SIGNOFF)/ymir_ec/timing/func/FF/hold.rpt $(PATHS_FAULT)/ymir_ec/timing/func/FF/hold.rpt \
		|| { echo "fault not planted"; exit 1; }
	python3 $(PATHS_TABLES) --signoff ymir_ec:base=$(PATHS_FAULT)/ymir_ec --out $(PATHS_FAULT)/worst_paths.rst \
		> $(PATHS_FAULT)/fault.log 2>&1; status=$$?; cat $(PATHS_FAULT)/fault.log; \
		[ $$status -eq 1 ] || { echo "the tables took a hold report that does not add up (exit $$status)"; exit 1; }
	grep -q 'FAIL .* does not add up' $(PATHS_FAULT)/fault.log \
		|| { echo "the tables failed, but not on the planted delay"; exit 1; }

# hold cells of the routed top, each sorted by the path it serves, in both sign-off modes and
# under the layout's own constraints, at both repair corners
HOLD_BUILD ?= $(TOP_ROOT)/build/targets/hold_cells
HOLD_TOP_DIR ?= $(TOP_BUILD)
HOLD_SIGNOFF ?= $(PATHS_SIGNOFF)/ymir_ec
HOLD_LANE_ABSTRACT ?= $(LANE_VIEWS)
HOLD_SCRIPT := $(TOP_FLOW_DIR)/scripts/hold_cells.tcl
HOLD_SUMMARY := $(TOP_ROOT)/scripts/hold_cells.py
hold_sdc = $(if $(filter layout,$(1)),$(TOP_FLOW_SDC),$(TOP_ROOT)/constraints/ymir_ec.$(1).sdc)
hold_label = $(1)$(if $(filter slow,$(2)), SS, FF)

define hold_rules
$(HOLD_BUILD)/$(1)_$(2).txt: $(HOLD_SCRIPT) $(TOP_FLOW_DIR)/scripts/top_libs.tcl $(HOLD_TOP_DIR)/6_final.odb \
		$(HOLD_SIGNOFF)/parasitics/$(call paths_spef,$(2)).spef $(call hold_sdc,$(1)) $(HOLD_LANE_ABSTRACT)/ymir_lane_$(2).lib
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CORNER=$(2) LAYOUT_ODB=$(abspath $(HOLD_TOP_DIR))/6_final.odb \
		LAYOUT_SPEF=$(abspath $(HOLD_SIGNOFF))/parasitics/$(call paths_spef,$(2)).spef \
		LAYOUT_SDC=$(abspath $(call hold_sdc,$(1))) TOP_CONSTRAINTS=$(abspath $(TOP_ROOT)/constraints) \
		TOP_LANE_LIBS=$(abspath $(HOLD_LANE_ABSTRACT)) $(pnr_script) $(HOLD_SCRIPT) > $$@.new 2>&1 \
		|| { tail -20 $$@.new; echo "timing session failed, log in $$@.new"; exit 1; }; mv $$@.new $$@
endef
$(foreach mode,func shift layout,$(foreach corner,slow fast,$(eval $(call hold_rules,$(mode),$(corner)))))
HOLD_REPORTS := $(foreach mode,func shift layout,$(foreach corner,slow fast,$(HOLD_BUILD)/$(mode)_$(corner).txt))
$(HOLD_REPORTS): PNR_THREADS := 4

.PHONY: hold-cells
hold-cells: $(HOLD_REPORTS) $(HOLD_SUMMARY)
	python3 $(HOLD_SUMMARY) $(foreach mode,func shift,$(foreach corner,slow fast,\
		"$(call hold_label,$(mode),$(corner))=$(HOLD_BUILD)/$(mode)_$(corner).txt")) \
		$(foreach corner,slow fast,--layout "$(call hold_label,layout,$(corner))=$(HOLD_BUILD)/layout_$(corner).txt") \
		> $(HOLD_BUILD)/summary.txt; status=$$?; cat $(HOLD_BUILD)/summary.txt; exit $$status
