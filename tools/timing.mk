FLAT_BUILD ?= $(TOP_ROOT)/build/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LANES := 8
FLAT_SCRIPT := $(TOP_FLOW_DIR)/scripts/flat_timing.tcl
FLAT_CHECK := $(TOP_ROOT)/scripts/check_flat_timing.py
FLAT_INPUTS := $(FLAT_SCRIPT) $(TOP_FLOW_DIR)/scripts/top_libs.tcl $(TOP_ROOT)/constraints/ymir_ec.ports.sdc \
	$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef

# one session for each mode and corner
# $(call flat_session,MODE,CORNER,LANE INPUTS,REPORT)
flat_session = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_CORNER=$(2) \
	LAYOUT_SDC=$(abspath $(TOP_ROOT)/constraints/ymir_ec.$(1).sdc) \
	FLAT_TOP_NETLIST=$(abspath $(TOP_BUILD)/6_final.v) FLAT_TOP_SPEF=$(abspath $(TOP_BUILD)/6_final.spef) $(3) \
	$(pnr_script) $(FLAT_SCRIPT) > $(4).new 2>&1 \
	|| { tail -20 $(4).new; echo "timing session failed, log in $(4).new"; exit 1; }; mv $(4).new $(4)

flat_lanes = FLAT_LANE_NETLIST=$(abspath $(LANE_BUILD)/6_final.v) FLAT_LANE_SPEF=$(abspath $(1))

# both levels flat, and the top over the lanes' abstracts as sign-off times it
define flat_timing
$(FLAT_BUILD)/flat_$(1)_$(2).txt: $(FLAT_INPUTS) $(TOP_ROOT)/constraints/ymir_ec.$(1).sdc \
		$(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),$$(call flat_lanes,$(LANE_BUILD)/6_final.spef),$$@)

$(FLAT_BUILD)/own_$(1)_$(2).txt: $(FLAT_INPUTS) $(TOP_ROOT)/constraints/ymir_ec.$(1).sdc \
		$(LANE_ABSTRACT)/ymir_lane_$(2).lib
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),$(2),TOP_LANE_LIBS=$$(abspath $(LANE_ABSTRACT)),$$@)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))

FLAT_REPORTS := $(foreach run,flat own,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(FLAT_BUILD)/$(run)_$(mode)_$(corner).txt)))
FLAT_LANE_REPORT := $(LANE_BUILD)/reports/final_timing_func_fast.txt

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
	python3 $(FLAT_CHECK) plant $(LANE_BUILD)/6_final.spef $(FLAT_FAULT)/ymir_lane.spef \
		--report $(FLAT_BUILD)/flat_func_slow.txt --scale $(FLAT_FAULT_SCALE)
	! cmp -s $(LANE_BUILD)/6_final.spef $(FLAT_FAULT)/ymir_lane.spef || { echo "fault not planted"; exit 1; }
	$(call flat_session,func,slow,$(call flat_lanes,$(FLAT_FAULT)/ymir_lane.spef),$(FLAT_FAULT)/flat_func_slow.txt)
	! python3 $(FLAT_CHECK) check --flat $(FLAT_FAULT) --own $(FLAT_BUILD) --modes func --corners slow \
		--lanes $(FLAT_LANES) --lane-report $(FLAT_LANE_REPORT) > $(FLAT_FAULT)/summary.txt 2>&1 \
		|| { cat $(FLAT_FAULT)/summary.txt; echo "the flat check passed a lane with an overloaded net"; exit 1; }
	grep '^FAIL  setup func slow' $(FLAT_FAULT)/summary.txt \
		|| { cat $(FLAT_FAULT)/summary.txt; echo "the flat check failed, but not on setup"; exit 1; }
	tail -1 $(FLAT_FAULT)/summary.txt
