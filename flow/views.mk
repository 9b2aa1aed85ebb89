VIEWS_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_ROOT := $(patsubst %/,%,$(dir $(VIEWS_FLOW_DIR)))

# The lane's hand-off views, one set a sign-off mode, each from the mode's own constraints. The
# views in abstract/ and views/ are written with scan_en and test_mode free, and the top's
# sign-off times both modes over them.
VIEWS_MODES := func shift
VIEWS_HELD := scan_en test_mode
VIEWS_SCRIPTS = $(LANE_SCRIPTS)/lane_abstract.tcl $(LANE_SCRIPTS)/lane_libs.tcl $(LANE_SCRIPTS)/lane_rc.tcl
VIEWS_CONSTRAINTS := $(VIEWS_ROOT)/constraints

# The kit's Liberty drops the clock gates' rising arc with their scan enable at 1, and with it
# the clock of the registers behind them. The shift set therefore takes the hand-off's addition
# of that mode, as the hand-off's shift constraints do.
VIEWS_SHIFT_EXTRA := $(VIEWS_ROOT)/constraints/handoff/clock_gates.sdc

# A set of constraints in a folder below the project's reads the project's file of the same
# mode, so both are copied, each to its place beside the ports' file without its driver.
views_below = $(if $(filter $(abspath $(VIEWS_CONSTRAINTS)),$(abspath $(1))),,$(notdir $(abspath $(1)))/)
views_sdc_files = $(sort $(1)/ymir_lane.$(2).sdc $(VIEWS_CONSTRAINTS)/ymir_lane.$(2).sdc) \
	$(if $(filter shift,$(2)),$(VIEWS_SHIFT_EXTRA))

# as the flat sessions, so that make -j2 stays within 8
VIEWS_THREADS := 4

# $(call mode_view_set,BUILD,SPEF,CONSTRAINTS,MODE)
define mode_view_set
$(1)/views_$(4)/ymir_lane.lef: private PNR_THREADS := $(VIEWS_THREADS)

$(1)/views_$(4).stamp: $(2) FORCE
	$$(call lane_stamp,$(1)/6_final.odb $(2) $(call views_sdc_files,$(3),$(4)) $$(LANE_PORTS_SDC) $$(VIEWS_SCRIPTS),\
		$(4) $$(LANE_CORNERS),$$(pnr_version))

$(1)/views_$(4)/ymir_lane.lef: $(1)/views_$(4).stamp $(if $(filter shift,$(4)),$(1)/views_func/ymir_lane.lef)
	rm -rf $(1)/views_$(4)
	mkdir -p $(1)/views_$(4)/$(call views_below,$(3)) $(1)/logs
	sed '/set_driving_cell/d' $$(LANE_PORTS_SDC) > $(1)/views_$(4)/ymir_lane.ports.sdc
	cp $(VIEWS_CONSTRAINTS)/ymir_lane.$(4).sdc $(1)/views_$(4)/
	$(if $(call views_below,$(3)),cp $(3)/ymir_lane.$(4).sdc $(1)/views_$(4)/$(call views_below,$(3)))
	$(if $(filter shift,$(4)),{ echo; cat $(VIEWS_SHIFT_EXTRA); } >> $(1)/views_$(4)/$(call views_below,$(3))ymir_lane.$(4).sdc)
	$$(foreach corner,$$(LANE_CORNERS),PLATFORM_DIR=$$(LANE_PLATFORM) LAYOUT_CORNER=$$(corner) \
		LAYOUT_ODB=$(1)/6_final.odb LAYOUT_SPEF=$(2) \
		LAYOUT_SDC=$(abspath $(1))/views_$(4)/$(call views_below,$(3))ymir_lane.$(4).sdc \
		LAYOUT_LIB=$(1)/views_$(4)/ymir_lane_$$(corner).lib \
		$(if $(filter func,$(4)),$$(if $$(filter slow,$$(corner)),LAYOUT_LEF=$$@.new)) \
		$$(pnr_script) $$(LANE_SCRIPTS)/lane_abstract.tcl > $(1)/logs/views_$(4)_$$(corner).log &&) true
	$(if $(filter func,$(4)),mv $$@.new $$@,cp $(1)/views_func/ymir_lane.lef $$@)
endef

# $(call mode_views,BUILD,SPEF,CONSTRAINTS) writes BUILD/views_func and BUILD/views_shift from
# BUILD/6_final.odb, the extraction SPEF and the lane's constraints of each mode in CONSTRAINTS.
# The functional set writes the LEF, and the shift set takes a copy.
mode_views = $(foreach mode,$(VIEWS_MODES),$(eval $(call mode_view_set,$(1),$(2),$(3),$(mode))))

# both revisions of release 1.1
$(call mode_views,$(SEARCH_LANE_BUILD),$(SEARCH_LANE_BUILD)/6_final.spef,$(VIEWS_CONSTRAINTS))
$(call mode_views,$(SEARCH_LANE_ECO_BUILD),$(SEARCH_LANE_ECO_BUILD)/6_final.spef,$(VIEWS_CONSTRAINTS)/eco)

.PHONY: mode-views
mode-views: $(foreach lane,$(SEARCH_LANE_BUILD) $(SEARCH_LANE_ECO_BUILD),\
	$(foreach mode,$(VIEWS_MODES),$(lane)/views_$(mode)/ymir_lane.lef))

# The lane pins over the functional views against flat timing. A revision NAME is given by the list
# mode_revision_NAME: lane folder, its extraction, its views of all modes, top folder, its
# extraction and the folder of the constraints.
MODE_PINS ?= $(VIEWS_ROOT)/build/mode_pin_views
MODE_PINS_SCRIPT := $(VIEWS_ROOT)/scripts/lane_pin_views.py
mode_pins_lane = $(word 1,$(mode_revision_$(1)))
mode_pins_part = $(word $(2),$(mode_revision_$(1)))
mode_pins_name = $(firstword $(subst =, ,$(1)))
mode_pins_key = $(lastword $(subst =, ,$(1)))

# $(call mode_pins_arcs,FOLDER,LIST) checks the functional views against the views of all modes
mode_pins_arcs = cmp $(call mode_pins_lane,$(2))/views_func/ymir_lane.lef $(call mode_pins_part,$(2),3)/ymir_lane.lef \
	|| { echo "$(call mode_pins_lane,$(2)): the functional views' LEF differs from the views of all modes"; exit 1; }; \
	mkdir -p $(1) && python3 $(MODE_PINS_SCRIPT) arcs --views $(call mode_pins_lane,$(2))/views_func \
	--all-modes $(call mode_pins_part,$(2),3) --corners $(LANE_CORNERS) --held $(VIEWS_HELD) > $(1)/arcs.txt; \
	status=$$$$?; cat $(1)/arcs.txt; [ $$$$status -eq 0 ]

# $(call mode_pins_run,FOLDER,LIST[,VIEWS[,REPORTS]]) times the top in the functional mode, flat and
# over the lane's functional views (or VIEWS), every report at every corner unless REPORTS are named
mode_pins_run = $(MAKE) --no-print-directory FLAT_BUILD=$(1) FLAT_LANE_DIR=$(call mode_pins_lane,$(2)) \
	FLAT_LANE_SPEF=$(call mode_pins_part,$(2),2) FLAT_TOP_DIR=$(call mode_pins_part,$(2),4) \
	FLAT_TOP_SPEF=$(call mode_pins_part,$(2),5) FLAT_SDC_DIR=$(call mode_pins_part,$(2),6) \
	FLAT_LANE_ABSTRACT=$(or $(3),$(call mode_pins_lane,$(2))/views_func) \
	$(addprefix $(1)/,$(or $(4),$(foreach run,flat own,$(foreach corner,$(LANE_CORNERS),$(run)_func_$(corner).txt))))

# $(call mode_pins_check,TARGET,RUNS,CORNERS,RECORD)
mode_pins_check = python3 $(MODE_PINS_SCRIPT) check --mode-views --target $(1) --lanes $(FLAT_LANES) \
	--limit-ps $(PINS_LIMIT_PS) $(addprefix --run ,$(2)) --modes func --corners $(3) --out $(4)

# $(call mode_pins_out,TARGET,REVISION=LIST) is the folder of a revision's reports
mode_pins_out = $(MODE_PINS)/$(1)/$(call mode_pins_name,$(2))

# $(call mode_pins_rules,TARGET,RECORD,REVISION=LIST ...)
define mode_pins_rules
.PHONY: $(1)
$(1): $(foreach pair,$(3),$(call mode_pins_lane,$(call mode_pins_key,$(pair)))/views_func/ymir_lane.lef) $(MODE_PINS_SCRIPT)
	@$(foreach pair,$(3),{ $(call mode_pins_arcs,$(call mode_pins_out,$(1),$(pair)),$(call mode_pins_key,$(pair))); } &&) true
	+$(foreach pair,$(3),$(call mode_pins_run,$(call mode_pins_out,$(1),$(pair)),$(call mode_pins_key,$(pair))) &&) true
	$$(call mode_pins_check,$(1),$(foreach pair,$(3),$(call mode_pins_name,$(pair))=$(call mode_pins_out,$(1),$(pair))),$(LANE_CORNERS),$(2)) \
		> $(MODE_PINS)/$(1)/pin_views.txt; status=$$$$?; cat $(MODE_PINS)/$(1)/pin_views.txt; exit $$$$status
endef

# $(call mode_pins,TARGET,RECORD,REVISION=LIST ...) gives TARGET, which writes RECORD
mode_pins = $(eval $(call mode_pins_rules,$(1),$(2),$(3)))

# release 1.1; its record stays in the build folder
mode_revision_search = $(SEARCH_LANE_BUILD) $(SEARCH_LANE_BUILD)/6_final.spef $(SEARCH_LANE_BUILD)/abstract \
	$(SEARCH_TOP_BUILD) $(SEARCH_TOP_BUILD)/6_final.spef $(VIEWS_CONSTRAINTS)
mode_revision_eco_search = $(SEARCH_LANE_ECO_BUILD) $(SEARCH_LANE_ECO_BUILD)/6_final.spef $(SEARCH_LANE_ECO_BUILD)/abstract \
	$(SEARCH_TOP_ECO_BUILD) $(SEARCH_TOP_ECO_BUILD)/6_final.spef $(VIEWS_CONSTRAINTS)/eco
$(call mode_pins,mode-pin-views,$(MODE_PINS)/mode-pin-views/lane_pin_views_func.rst,base=search eco=eco_search)

# The comparison must fail on a copy of the base lane's functional view at SS whose setup arcs at
# rst_n are 3 ps late, at the lanes whose worst path at rst_n is not the bound of note c, and on a
# report with a pin line that it cannot read. The check of the views must fail on the views of all
# modes in place of the functional ones.
MODE_PINS_FAULT := $(MODE_PINS)/mode-pin-views-fault

.PHONY: mode-pin-views-fault
mode-pin-views-fault: $(SEARCH_LANE_BUILD)/views_func/ymir_lane.lef $(MODE_PINS_SCRIPT)
	rm -rf $(MODE_PINS_FAULT) && mkdir -p $(MODE_PINS_FAULT)/views $(MODE_PINS_FAULT)/late $(MODE_PINS_FAULT)/unparsed
	! python3 $(MODE_PINS_SCRIPT) arcs --views $(SEARCH_LANE_BUILD)/abstract --all-modes $(SEARCH_LANE_BUILD)/abstract \
		--corners slow --held $(VIEWS_HELD) > $(MODE_PINS_FAULT)/arcs.txt \
		|| { cat $(MODE_PINS_FAULT)/arcs.txt; echo "the check passed views with arcs at the held pins"; exit 1; }
	grep -E '^FAIL  SS: (scan_en|test_mode) held' $(MODE_PINS_FAULT)/arcs.txt
	+$(call mode_pins_run,$(MODE_PINS_FAULT)/clean,search,,flat_func_slow.txt own_func_slow.txt)
	cp $(SEARCH_LANE_BUILD)/views_func/*.lib $(MODE_PINS_FAULT)/views/
	python3 $(MODE_PINS_SCRIPT) plant $(SEARCH_LANE_BUILD)/views_func/ymir_lane_slow.lib \
		$(MODE_PINS_FAULT)/views/ymir_lane_slow.lib --pins rst_n --ps $(PINS_FAULT_PS) --setup
	! cmp -s $(SEARCH_LANE_BUILD)/views_func/ymir_lane_slow.lib $(MODE_PINS_FAULT)/views/ymir_lane_slow.lib \
		|| { echo "fault not planted"; exit 1; }
	cp $(MODE_PINS_FAULT)/clean/flat_func_slow.txt $(MODE_PINS_FAULT)/late/
	+$(call mode_pins_run,$(MODE_PINS_FAULT)/late,search,$(MODE_PINS_FAULT)/views,own_func_slow.txt)
	! $(call mode_pins_check,mode-pin-views-fault,base=$(MODE_PINS_FAULT)/late,slow,$(MODE_PINS_FAULT)/late/record.rst) \
		> $(MODE_PINS_FAULT)/late.txt 2>&1 \
		|| { cat $(MODE_PINS_FAULT)/late.txt; echo "the comparison passed a view $(PINS_FAULT_PS) ps late at rst_n"; exit 1; }
	grep '^FAIL  base func SS rst_n setup' $(MODE_PINS_FAULT)/late.txt \
		|| { cat $(MODE_PINS_FAULT)/late.txt; echo "the comparison failed, but not on rst_n"; exit 1; }
	cp $(MODE_PINS_FAULT)/clean/flat_func_slow.txt $(MODE_PINS_FAULT)/unparsed/
	sed '0,/^pin /s//pin unreadable /' $(MODE_PINS_FAULT)/clean/own_func_slow.txt > $(MODE_PINS_FAULT)/unparsed/own_func_slow.txt
	! $(call mode_pins_check,mode-pin-views-fault,base=$(MODE_PINS_FAULT)/unparsed,slow,$(MODE_PINS_FAULT)/unparsed/record.rst) \
		> $(MODE_PINS_FAULT)/unparsed.txt 2>&1 \
		|| { cat $(MODE_PINS_FAULT)/unparsed.txt; echo "the comparison passed a line it could not read"; exit 1; }
	grep 'unparsed line' $(MODE_PINS_FAULT)/unparsed.txt
