SEARCH_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SEARCH_ROOT := $(patsubst %/,%,$(dir $(SEARCH_FLOW_DIR)))

# Release 1.1 on the routed lanes of release 1.0: the patched RTL, the ECO of each lane
# revision, and each top over its revised lane.
SEARCH_COPY := $(SEARCH_ROOT)/build/search
SEARCH_LANE_JSON := $(SEARCH_ROOT)/designs/ymir_lane_search.json
SEARCH_LANE_RTL = $(addprefix $(SEARCH_ROOT)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SEARCH_LANE_JSON)))
# outside the patched copy, which is made again whenever the patch changes
SEARCH_SYNTH := $(SEARCH_ROOT)/build/search_synth
SEARCH_NETLIST := $(SEARCH_SYNTH)/ymir_lane.v
SEARCH_LANE_BUILD ?= $(SEARCH_ROOT)/build/ymir_lane_search
SEARCH_LANE_ECO_BUILD ?= $(SEARCH_ROOT)/build/ymir_lane_eco_search
SEARCH_TOP_BUILD ?= $(SEARCH_ROOT)/build/ymir_ec_search
SEARCH_TOP_ECO_BUILD ?= $(SEARCH_ROOT)/build/ymir_ec_eco_search
SEARCH_POINTS := $(SEARCH_ROOT)/scripts/search_points.py
SEARCH_SCRIPTS := $(addprefix $(ECO_SCRIPTS)/,search_eco.tcl eco_libs.tcl eco_common.tcl eco_extract.tcl) $(SEARCH_POINTS) \
	$(ECO_CLEAR_DATES)

# The top's sources are the modules of the 1.0 design, taken from the patched copy.
SEARCH_DESIGN_FILES := $(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SEARCH_ROOT)/design.json)
SEARCH_TOP_RTL = $(SEARCH_LANE_RTL) $(addprefix $(SEARCH_COPY)/,\
	$(filter-out $(patsubst $(SEARCH_COPY)/%,%,$(SEARCH_LANE_RTL)),$(SEARCH_DESIGN_FILES)))
SEARCH_SIM_MODELS = $(sort $(wildcard $(SEARCH_COPY)/rtl/sim/*.sv))

# the same number of threads as the lane and its first ECO
$(SEARCH_LANE_BUILD)/% $(SEARCH_LANE_ECO_BUILD)/% $(SEARCH_TOP_BUILD)/% $(SEARCH_TOP_ECO_BUILD)/%: \
	private PNR_THREADS := $(ECO_THREADS)

.PHONY: search-synth search-lane search-lane-eco search-top search-top-eco search-layouts
search-synth: $(SEARCH_NETLIST)
search-lane: $(SEARCH_NETLIST) $(foreach file,reports/search_budget.txt reports/eco_timing.txt 6_final.gds abstract/ymir_lane.lef,\
	$(SEARCH_LANE_BUILD)/$(file))
search-lane-eco: $(SEARCH_NETLIST) $(foreach file,reports/search_budget.txt reports/eco_budget.txt reports/eco_timing.txt 6_final.gds \
	abstract/ymir_lane.lef,$(SEARCH_LANE_ECO_BUILD)/$(file))
search-top: $(SEARCH_TOP_BUILD)/6_final.gds $(SEARCH_TOP_BUILD)/abstract/ymir_ec.lef $(SEARCH_TOP_BUILD)/reports/eco_timing.txt
search-top-eco: $(SEARCH_TOP_ECO_BUILD)/6_final.gds $(SEARCH_TOP_ECO_BUILD)/abstract/ymir_ec.lef \
	$(SEARCH_TOP_ECO_BUILD)/reports/eco_timing.txt
search-layouts: search-lane search-lane-eco search-top search-top-eco

# synthesis of the patched lane, with the inner stages that guide the equivalence proof
$(SEARCH_SYNTH)/synth.stamp: $(SEARCH_COPY)/sources.sha256 FORCE
	$(call lane_stamp,$(SEARCH_LANE_RTL) $(LANE_SDC) $(LANE_PORTS_SDC) $(TOOLS_DIR)/synth.tcl,ymir_lane,$(synth_version))

$(SEARCH_NETLIST): $(SEARCH_SYNTH)/synth.stamp
	rm -rf $(@D)/stages
	$(call synthesize,ymir_lane,$(SEARCH_LANE_RTL),$(LANE_SDC),$(@D),-stages 1)

# $(call search_eco,START,RESULTS,SDC) takes a copy of a routed 1.0 lane to the patched RTL
define search_eco
	rm -rf $(2)/base $(2)/6_* $(2)/points.tcl $(2)/reports/search_* $(2)/logs/search_* $(2)/logs/extract_*
	mkdir -p $(2)/base $(2)/logs $(2)/reports $(2)/objects
	cp $(addprefix $(1)/6_final.,odb def v) $(2)/base/
	$(call eco_extract,$(2)/base/6_final.def,$(2)/base/extracted.spef,$(LANE_LEFS),$(2)/logs/extract_base.log)
	python3 $(SEARCH_POINTS) $(2)/base/6_final.v $(2)/points.tcl --lib-dir $(ECO_PLATFORM)/lib/NLDM \
		> $(2)/logs/search_points.log || { cat $(2)/logs/search_points.log; exit 1; }
	PLATFORM_DIR=$(ECO_PLATFORM) ECO_BASE=$(abspath $(2))/base ECO_RESULTS=$(abspath $(2)) \
		ECO_SDC=$(abspath $(3)) ECO_RC=$(abspath $(LANE_SCRIPTS))/lane_rc.tcl ECO_POINTS=$(abspath $(2))/points.tcl \
		LANE_CONSTRAINTS=$(abspath $(SEARCH_ROOT)/constraints) \
		DONT_USE_CELLS="$(call eco_setting,$(call lane_layout,),DONT_USE_CELLS)" \
		$(pnr_script) $(ECO_SCRIPTS)/search_eco.tcl > $(2)/logs/search_eco.log 2>&1 \
		|| { tail -20 $(2)/logs/search_eco.log; exit 1; }
	grep '^\[INFO FLW-099' $(2)/logs/search_eco.log
	$(call eco_extract,$(2)/6_final.def,$(2)/6_final.spef,$(LANE_LEFS),$(2)/logs/extract_final.log)
endef

# $(call search_lane,START,RESULTS,SDC,CONSTRAINTS) gives a lane revision its rules
define search_lane
$(2)/search.stamp: $(1)/6_final.def FORCE
	$$(call lane_stamp,$(addprefix $(1)/6_final.,odb def v) $(3) $(LANE_FLOW_SDC) $(LANE_PORTS_SDC) $(LANE_CONFIG) \
		$(LANE_SCRIPTS)/lane_rc.tcl $(SEARCH_SCRIPTS),threads $$(PNR_THREADS),$$(pnr_version))

$(2)/6_final.def: $(2)/search.stamp
	$$(call search_eco,$(1),$(2),$(3))

$(2)/gds.stamp: $(2)/6_final.def FORCE
	$$(call lane_stamp,$(2)/6_final.def $(LANE_CONFIG) $(LANE_CLEAR_DATES),,$$(pnr_version))

$(2)/6_final.gds: $(2)/gds.stamp
	rm -f $$@ $(2)/6_1_merged.gds
	$$(call lane_stream,$(2))

# views as the 1.0 lanes' are written, one corner a session, without the port drivers
$(2)/abstract.stamp: $(2)/6_final.def FORCE
	$$(call lane_stamp,$(2)/6_final.odb $(2)/6_final.spef $(3) $(LANE_FLOW_SDC) $(LANE_PORTS_SDC) \
		$(LANE_SCRIPTS)/lane_abstract.tcl $(LANE_SCRIPTS)/lane_libs.tcl $(LANE_SCRIPTS)/lane_rc.tcl,\
		$(LANE_CORNERS),$$(pnr_version))

$(2)/abstract/ymir_lane.lef: $(2)/abstract.stamp
	rm -rf $(2)/abstract
	mkdir -p $(2)/abstract
	sed '/set_driving_cell/d' $(LANE_PORTS_SDC) > $(2)/abstract/ymir_lane.ports.sdc
	$$(foreach corner,$(LANE_CORNERS),PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_CORNER=$$(corner) \
		LAYOUT_ODB=$(2)/6_final.odb LAYOUT_SPEF=$(2)/6_final.spef \
		LAYOUT_SDC=$(3) LANE_CONSTRAINTS=$(abspath $(2)/abstract) \
		LAYOUT_LIB=$(2)/abstract/ymir_lane_$$(corner).lib $$(if $$(filter slow,$$(corner)),LAYOUT_LEF=$$@.new) \
		$$(pnr_script) $(LANE_SCRIPTS)/lane_abstract.tcl > $(2)/logs/abstract_$$(corner).log &&) true
	mv $$@.new $$@

$(2)/reports/eco_timing.txt: $(2)/6_final.def $(LANE_SCRIPTS)/lane_timing.tcl $(ECO_SCRIPTS)/eco_check.tcl \
		$(foreach mode,$(ECO_MODES),$(4)/ymir_lane.$(mode).sdc)
	$$(call search_timing,$(2),$(LANE_SCRIPTS)/lane_timing.tcl,ymir_lane,$(LANE_SCRIPTS)/lane_rc.tcl,$(4),\
		LANE_CONSTRAINTS=$(abspath $(SEARCH_ROOT)/constraints))

# the change against the 1.0 revision it starts from
$(2)/reports/search_budget.txt: $(2)/6_final.def $(SEARCH_ROOT)/scripts/eco_budget.py
	python3 $(SEARCH_ROOT)/scripts/eco_budget.py $(2)/base/6_final.def $(2)/6_final.def $(addprefix --lef ,$(LANE_LEFS)) \
		--changed-limit $(SEARCH_CHANGE_LIMIT) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

# at most 0.5% of the lane's instances for the change
SEARCH_CHANGE_LIMIT := 0.5

$(eval $(call search_lane,$(LANE_BUILD),$(SEARCH_LANE_BUILD),$(LANE_FLOW_SDC),$(abspath $(SEARCH_ROOT)/constraints)))
$(eval $(call search_lane,$(LANE_ECO_BUILD),$(SEARCH_LANE_ECO_BUILD),$(LANE_ECO_SDC),$(abspath $(ECO_CONSTRAINTS))))

# The extended-temperature revision's whole change from the 1.0 base stays within 3% of the
# instances and 8% hold-buffer area.
$(SEARCH_LANE_ECO_BUILD)/reports/eco_budget.txt: $(SEARCH_LANE_ECO_BUILD)/6_final.def $(LANE_BUILD)/6_final.def \
		$(SEARCH_ROOT)/scripts/eco_budget.py
	python3 $(SEARCH_ROOT)/scripts/eco_budget.py $(LANE_BUILD)/6_final.def $(SEARCH_LANE_ECO_BUILD)/6_final.def \
		$(addprefix --lef ,$(LANE_LEFS)) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# $(call search_timing,RESULTS,SCRIPT,LEVEL,RC,CONSTRAINTS,MORE) reports both modes at every corner,
# and fails on any miss at the repair corners
define search_timing
	rm -f $(1)/reports/eco_timing_* $(1)/reports/eco_check_*
	$(foreach corner,$(ECO_CORNERS),$(foreach mode,$(ECO_MODES),PLATFORM_DIR=$(ECO_PLATFORM) \
		LAYOUT_ODB=$(1)/6_final.odb LAYOUT_PARASITICS=$(abspath $(1))/6_final.spef LAYOUT_CLOCKS=propagated \
		LAYOUT_CORNER=$(corner) LAYOUT_SDC=$(5)/$(3).$(mode).sdc $(6) $(pnr_script) $(2) \
		> $(1)/reports/eco_timing_$(mode)_$(corner).txt &&)) true
	$(foreach mode,$(ECO_MODES),PLATFORM_DIR=$(ECO_PLATFORM) ECO_RC=$(abspath $(4)) \
		LAYOUT_ODB=$(1)/6_final.odb LAYOUT_SPEF=$(1)/6_final.spef LAYOUT_SDC=$(5)/$(3).$(mode).sdc $(6) \
		$(pnr_script) $(ECO_SCRIPTS)/eco_check.tcl > $(1)/reports/eco_check_$(mode).txt 2>&1 \
		|| { grep -E 'FLW-099|Error' $(1)/reports/eco_check_$(mode).txt; exit 1; };) true
	@{ grep -E '^(mode|tns|wns|worst slack)' $(1)/reports/eco_timing_*.txt; \
		grep -H 'FLW-099' $(1)/reports/eco_check_*.txt; } > $@
	@cat $@
endef

# $(call search_top,START,RESULTS,LANE,CONSTRAINTS,SPEF) gives a top its 1.1 views: a copy of its
# database as released with OpenROAD's extraction of it, the revised lane's views and a GDS with
# the revised lane merged in
define search_top
$(2)/6_final.def: $(1)/6_final.def $(5) $(3)/abstract/ymir_lane.lef
	cmp $(TOP_LANE_LEF) $(3)/abstract/ymir_lane.lef || { echo "the revised lane's LEF differs from the one in the top"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/logs $(2)/reports $(2)/objects
	cp $(addprefix $(1)/6_final.,odb def v) $(2)/
	cp $(5) $(2)/6_final.spef

$(2)/6_final.gds: $(2)/6_final.def $(3)/6_final.gds $(TOP_CLEAR_DATES)
	rm -f $$@ $(2)/6_1_merged.gds
	$$(call top_stream,$(2),TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
		TOP_LANE_LEF=$(abspath $(3))/abstract/ymir_lane.lef TOP_LANE_LIBS=$(abspath $(3))/abstract \
		TOP_LANE_GDS=$(abspath $(3))/6_final.gds)

$(2)/abstract/ymir_ec.lef: $(2)/6_final.def $(3)/abstract/ymir_lane.lef $(call top_hooks,abstract libs rc) \
		$(4)/ymir_ec.func.sdc $(TOP_ROOT)/constraints/ymir_ec.func.sdc $(TOP_ROOT)/constraints/ymir_ec.ports.sdc
	rm -rf $(2)/abstract
	mkdir -p $(2)/abstract/eco
	cp $(4)/ymir_ec.func.sdc $(2)/abstract/$(if $(findstring /eco,$(4)),eco/)
	$(if $(findstring /eco,$(4)),cp $(TOP_ROOT)/constraints/ymir_ec.func.sdc $(2)/abstract/)
	sed '/set_driving_cell/d' $(TOP_ROOT)/constraints/ymir_ec.ports.sdc > $(2)/abstract/ymir_ec.ports.sdc
	$$(foreach corner,$(TOP_CORNERS),PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_CORNER=$$(corner) \
		TOP_LANE_LIBS=$(abspath $(3))/abstract LAYOUT_ODB=$(2)/6_final.odb LAYOUT_SPEF=$(2)/6_final.spef \
		LAYOUT_SDC=$(abspath $(2))/abstract/$(if $(findstring /eco,$(4)),eco/)ymir_ec.func.sdc \
		LAYOUT_LIB=$(2)/abstract/ymir_ec_$$(corner).lib $$(if $$(filter slow,$$(corner)),LAYOUT_LEF=$$@.new) \
		$$(pnr_script) $(TOP_FLOW_DIR)/scripts/top_abstract.tcl > $(2)/logs/abstract_$$(corner).log &&) true
	mv $$@.new $$@

$(2)/reports/eco_timing.txt: $(2)/6_final.def $(3)/abstract/ymir_lane.lef $(call top_hooks,timing libs rc) \
		$(ECO_SCRIPTS)/eco_check.tcl $(foreach mode,$(ECO_MODES),$(4)/ymir_ec.$(mode).sdc)
	$$(call search_timing,$(2),$(TOP_FLOW_DIR)/scripts/top_timing.tcl,ymir_ec,$(TOP_FLOW_DIR)/scripts/top_rc.tcl,$(4),\
		TOP_LANE_LIBS=$(abspath $(3))/abstract TOP_CONSTRAINTS=$(abspath $(TOP_ROOT)/constraints) \
		ECO_LANE_VIEWS=$(abspath $(3))/abstract)
endef

$(eval $(call search_top,$(TOP_BUILD),$(SEARCH_TOP_BUILD),$(SEARCH_LANE_BUILD),$(abspath $(SEARCH_ROOT)/constraints),\
	$(TOP_BUILD)/extracted.spef))
$(eval $(call search_top,$(TOP_ECO_BUILD),$(SEARCH_TOP_ECO_BUILD),$(SEARCH_LANE_ECO_BUILD),$(abspath $(ECO_CONSTRAINTS)),\
	$(TOP_ECO_BUILD)/6_final.spef))

# The change of each 1.1 revision as the ECO's budget counts it: each lane against the 1.0 lane
# it starts from, the extended-temperature lane also against the 1.0 base as a whole, and each
# top, whose own cells must not change at all, over its revised lane.
SEARCH_BUDGET := $(SEARCH_ROOT)/build/targets/eco_budget_search

# $(call search_budget,NAME,BASE,REVISION,LEFS,OPTIONS)
search_budget = python3 $(SEARCH_ROOT)/scripts/eco_budget.py $(2) $(3) $(addprefix --lef ,$(4)) $(5) \
	> $(SEARCH_BUDGET)/$(1).txt 2>&1; status=$$?; echo "$(1): $(notdir $(patsubst %/,%,$(dir $(3))))"; \
	cat $(SEARCH_BUDGET)/$(1).txt; exit $$status

.PHONY: eco-budget-search
eco-budget-search:
	rm -rf $(SEARCH_BUDGET) && mkdir -p $(SEARCH_BUDGET)
	@$(call search_budget,lane,$(LANE_BUILD)/6_final.def,$(SEARCH_LANE_BUILD)/6_final.def,$(LANE_LEFS),\
		--changed-limit $(SEARCH_CHANGE_LIMIT))
	@$(call search_budget,lane_eco,$(LANE_ECO_BUILD)/6_final.def,$(SEARCH_LANE_ECO_BUILD)/6_final.def,$(LANE_LEFS),\
		--changed-limit $(SEARCH_CHANGE_LIMIT))
	@$(call search_budget,lane_eco_whole,$(LANE_BUILD)/6_final.def,$(SEARCH_LANE_ECO_BUILD)/6_final.def,$(LANE_LEFS))
	@$(call search_budget,top,$(TOP_BUILD)/6_final.def,$(SEARCH_TOP_BUILD)/6_final.def,\
		$(LANE_LEFS) $(SEARCH_LANE_BUILD)/abstract/ymir_lane.lef,--changed-limit 0 --block ymir_lane=$(SEARCH_LANE_BUILD)/6_final.def)
	@$(call search_budget,top_eco,$(TOP_ECO_BUILD)/6_final.def,$(SEARCH_TOP_ECO_BUILD)/6_final.def,\
		$(LANE_LEFS) $(SEARCH_LANE_ECO_BUILD)/abstract/ymir_lane.lef,\
		--changed-limit 0 --block ymir_lane=$(SEARCH_LANE_ECO_BUILD)/6_final.def)

# whole sign-off of both 1.1 revisions, one run at a time, each lane ahead of its top
SEARCH_SIGNOFF := $(SEARCH_ROOT)/build/signoff
SEARCH_SIGNOFF_RUNS := ymir_lane_search ymir_ec_search ymir_lane_eco_search ymir_ec_eco_search

.PHONY: signoff-search signoff-lane-search signoff-top-search signoff-lane-eco-search signoff-top-eco-search
signoff-search: signoff-top-search
	$(MAKE) signoff-top-eco-search

signoff-lane-search:
	$(MAKE) search-sources search-lane
	signoff run signoff/ymir_lane_search.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_lane_search

signoff-top-search: signoff-lane-search
	$(MAKE) search-top
	signoff run signoff/ymir_ec_search.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_ec_search

signoff-lane-eco-search:
	$(MAKE) search-sources search-lane-eco
	signoff run signoff/ymir_lane_eco_search.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_lane_eco_search

signoff-top-eco-search: signoff-lane-eco-search
	$(MAKE) search-top-eco
	signoff run signoff/ymir_ec_eco_search.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_ec_eco_search

# The 1.1 checks that read these runs take the files below as prerequisites, so that they stop
# before any session while a run is missing.
SEARCH_SIGNOFF_FILES := $(foreach run,$(SEARCH_SIGNOFF_RUNS),$(foreach mode,func shift,$(foreach corner,SS FF TT,\
	$(SEARCH_SIGNOFF)/$(run)/timing/$(mode)/$(corner)/sta.tsv))) \
	$(foreach run,ymir_ec_search ymir_ec_eco_search,$(foreach corner,SS FF,$(SEARCH_SIGNOFF)/$(run)/parasitics/$(corner).spef))

$(SEARCH_SIGNOFF_FILES):
	@echo "$@ is missing: the 1.1 sign-off runs (make signoff-search) come first"; exit 1

# picture of the revised base lane, the change's cells and the registers they feed highlighted
.PHONY: search-image
search-image: $(SEARCH_LANE_BUILD)/search.png

$(SEARCH_LANE_BUILD)/search.png: $(SEARCH_LANE_BUILD)/6_final.def $(SEARCH_FLOW_DIR)/scripts/search_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) \
		LAYOUT_IMAGE_WIDTH=800 openroad -no_init -no_splash -exit -gui $(SEARCH_FLOW_DIR)/scripts/search_image.tcl \
		> $(SEARCH_LANE_BUILD)/logs/image.log 2>&1

# The 1.1 tops' DEF must equal the 1.0 tops' byte for byte: the sign-off's frozen check refuses a
# start equal to the final layout, so it compares the tops' netlists, and this compares the rest.
SEARCH_SAME := $(SEARCH_ROOT)/build/targets/search_top_same

.PHONY: search-top-same search-top-same-fault
search-top-same: $(SEARCH_TOP_BUILD)/6_final.def $(SEARCH_TOP_ECO_BUILD)/6_final.def
	cmp $(TOP_BUILD)/6_final.def $(SEARCH_TOP_BUILD)/6_final.def
	cmp $(TOP_ECO_BUILD)/6_final.def $(SEARCH_TOP_ECO_BUILD)/6_final.def
	@echo "both 1.1 tops have the layout of their 1.0 tops"

# A copy of the 1.1 base top with one component moved by a site must fail the comparison.
search-top-same-fault: $(SEARCH_TOP_BUILD)/6_final.def
	rm -rf $(SEARCH_SAME) && mkdir -p $(SEARCH_SAME)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && / PLACED \( / { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; moved = 1; break } } 1' \
		$(SEARCH_TOP_BUILD)/6_final.def > $(SEARCH_SAME)/moved.def
	! cmp -s $(TOP_BUILD)/6_final.def $(SEARCH_SAME)/moved.def \
		|| { echo "the comparison passed a top with a moved component"; exit 1; }
	@echo "the comparison fails on a top with one component moved, as it must"
