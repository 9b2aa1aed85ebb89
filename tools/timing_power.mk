# Release 1.2: the flat run and the worst paths of both revisions. The 1.2 base lane carries
# OpenROAD's extraction of its routed DEF, as sign-off reads it; the other levels carry the
# extraction of their ECO or of the 1.0 top they keep.
.PHONY: flat-timing-power flat-timing-eco-power
flat-timing-power:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(TOP_ROOT)/build/flat_timing_power \
		FLAT_TOP_DIR=$(POWER_TOP_BUILD) FLAT_LANE_DIR=$(POWER_LANE_BUILD) FLAT_LANE_ABSTRACT=$(POWER_LANE_BUILD)/abstract \
		FLAT_TOP_SPEF=$(POWER_TOP_BUILD)/6_final.spef FLAT_LANE_SPEF=$(POWER_LANE_BUILD)/extracted.spef \
		FLAT_LANE_REPORT=$(POWER_LANE_BUILD)/reports/final_timing_func_fast.txt

flat-timing-eco-power:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(TOP_ROOT)/build/flat_timing_eco_power \
		FLAT_TOP_DIR=$(POWER_TOP_ECO_BUILD) FLAT_LANE_DIR=$(POWER_LANE_ECO_BUILD) \
		FLAT_TOP_SPEF=$(POWER_TOP_ECO_BUILD)/6_final.spef FLAT_LANE_SPEF=$(POWER_LANE_ECO_BUILD)/6_final.spef \
		FLAT_LANE_ABSTRACT=$(POWER_LANE_ECO_BUILD)/abstract FLAT_SDC_DIR=$(TOP_ROOT)/constraints/eco \
		FLAT_LANE_REPORT=$(POWER_LANE_ECO_BUILD)/reports/eco_timing_func_fast.txt

# worst paths of the four 1.2 sign-off runs, the tops' error distribution over the 1.2 lanes' views
PATHS_POWER_RECORD ?= $(TOP_ROOT)/runs/worst_paths_power.rst
PATHS_POWER_RUNS := ymir_lane:base=ymir_lane_power ymir_lane:eco=ymir_lane_eco_power ymir_ec:base=ymir_ec_power \
	ymir_ec:eco=ymir_ec_eco_power
POWER_SIGNOFF_RUNS := ymir_lane_power ymir_ec_power ymir_lane_eco_power ymir_ec_eco_power

# The 1.2 checks that read the sign-off runs stop before any session while a run is missing.
POWER_SIGNOFF_FILES := $(foreach run,$(POWER_SIGNOFF_RUNS),$(foreach mode,func shift,$(foreach corner,SS FF TT,\
	$(PATHS_SIGNOFF)/$(run)/timing/$(mode)/$(corner)/sta.tsv))) \
	$(foreach run,ymir_ec_power ymir_ec_eco_power,$(foreach corner,SS FF,$(PATHS_SIGNOFF)/$(run)/parasitics/$(corner).spef))

$(POWER_SIGNOFF_FILES):
	@echo "$@ is missing: the 1.2 sign-off runs (make signoff-power) come first"; exit 1

$(foreach corner,slow fast,$(eval $(call paths_rules,power,$(corner),$(POWER_TOP_BUILD),$(PATHS_SIGNOFF)/ymir_ec_power,\
	$(TOP_SDC),$(POWER_LANE_BUILD)/abstract)))
$(foreach corner,slow fast,$(eval $(call paths_rules,eco_power,$(corner),$(POWER_TOP_ECO_BUILD),\
	$(PATHS_SIGNOFF)/ymir_ec_eco_power,$(ECO_CONSTRAINTS)/ymir_ec.func.sdc,$(POWER_LANE_ECO_BUILD)/abstract)))
PATHS_POWER_REPORTS := $(foreach revision,power eco_power,$(foreach corner,slow fast,$(PATHS_BUILD)/$(revision)_$(corner).txt))
$(PATHS_POWER_REPORTS): PNR_THREADS := 4

.PHONY: worst-paths-power
worst-paths-power: $(POWER_SIGNOFF_FILES) $(PATHS_POWER_REPORTS) $(PATHS_TABLES)
	$(call paths_tables,$(PATHS_POWER_RUNS),base=power eco=eco_power,$(PATHS_POWER_RECORD),\
		--title "Worst paths of release 1.2" --target worst-paths-power)
