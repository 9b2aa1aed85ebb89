EQUIV_BUILD ?= $(LANE_ROOT)/build/equiv
EQUIV_BUDGET ?= 1800
EQUIV_THREADS ?= 4

# the slow-corner views that synthesis reads, macro last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder behind build/ and reads everything from in/ below it.
equiv_run = (cd "$$(realpath $(EQUIV_BUILD))" && $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1)

equiv_job = python3 $(TOOLS_DIR)/equiv.py job $(EQUIV_BUILD)/$(1).yaml --top ymir_lane \
	--golden in/ref.v in/ref.v.boxes --revised in/$(2) in/ref.v.boxes --lib $(EQUIV_LIBS) \
	--clock clk --constant scan_en=0 --hints synth/stages --budget $(EQUIV_BUDGET) \
	--threads $(EQUIV_THREADS) --report $(1).json --log $(1).log

# the lane is brought up to date through its own target, with that target's settings
.PHONY: equiv equiv-fault
equiv: lane-place $(EQUIV_BUILD)/lane.passed
equiv-fault: lane-place $(EQUIV_BUILD)/fault.refuted

# inner stages of the lane's synthesis, which guide the proof
# Synthesis gives the same netlist for the same inputs, so these stages belong to the lane's own.
$(EQUIV_BUILD)/synth/ymir_lane.v: $(LANE_RTL) $(LANE_SDC) $(LANE_ROOT)/constraints/ymir_lane.ports.sdc \
		$(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(call synthesize,ymir_lane,$(LANE_RTL),$(LANE_SDC),$(@D),-stages 1)

# reference from the RTL, without the scan outputs, which the RTL ties low
$(EQUIV_BUILD)/in/ref.v: $(LANE_RTL)
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top ymir_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_BUILD)/ref_findings.txt -o $@ $(LANE_RTL) > $(EQUIV_BUILD)/ref.log 2>&1 \
		|| { cat $(EQUIV_BUILD)/ref.log; exit 1; }

# placed netlist with scan flops and chains, and a copy without scan outputs and tap cells
$(EQUIV_BUILD)/place.v: $(LANE_BUILD)/3_place.def
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(LANE_BUILD)/3_place.odb) $(abspath $@) \
		> $(EQUIV_BUILD)/write_netlist.tcl
	$(pnr_script) $(EQUIV_BUILD)/write_netlist.tcl > $(EQUIV_BUILD)/write_netlist.log 2>&1 \
		|| { cat $(EQUIV_BUILD)/write_netlist.log; exit 1; }

$(EQUIV_BUILD)/in/ymir_lane.v: $(EQUIV_BUILD)/place.v $(TOOLS_DIR)/equiv.py
	@mkdir -p $(@D)
	python3 $(TOOLS_DIR)/equiv.py netlist $< $@ --top ymir_lane --remove-port scan_out

# proof of the placed lane against its RTL; only a proof passes
$(EQUIV_BUILD)/lane.passed: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/ymir_lane.v $(EQUIV_BUILD)/synth/ymir_lane.v \
		$(TOOLS_DIR)/equiv.py
	@rm -f $@
	@cmp -s $(EQUIV_BUILD)/synth/ymir_lane.v $(LANE_NETLIST) \
		|| echo "note: the placed lane comes from another netlist than these stages, which then guide less"
	$(call equiv_job,lane,ymir_lane.v)
	$(equiv_version)
	$(call equiv_run,lane) || { tail -20 $(EQUIV_BUILD)/lane.out; exit 1; }
	@grep -m1 'Verdict:' $(EQUIV_BUILD)/lane.out | sed 's/.*\] //'
	@touch $@

# The same check on a copy whose gate before an output bit's register, the lowest whose gate
# has a complement, computes the complementary function. It passes only when the checker
# finds the difference (exit 1).
$(EQUIV_BUILD)/in/ymir_lane_fault.v: $(EQUIV_BUILD)/place.v $(TOOLS_DIR)/equiv.py
	@mkdir -p $(@D)
	python3 $(TOOLS_DIR)/equiv.py netlist $< $@ --top ymir_lane --remove-port scan_out \
		$(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,--fault 'u_cancel.out_sample[$(bit)]') --lib $(EQUIV_LIBS)

$(EQUIV_BUILD)/fault.refuted: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/ymir_lane_fault.v \
		$(EQUIV_BUILD)/synth/ymir_lane.v $(TOOLS_DIR)/equiv.py
	@rm -f $@
	$(call equiv_job,fault,ymir_lane_fault.v)
	$(call equiv_run,fault); status=$$?; grep -m1 'Verdict:' $(EQUIV_BUILD)/fault.out | sed 's/.*\] //'; \
		if [ $$status -ne 1 ]; then echo "the equivalence check did not refute a broken netlist (exit $$status)"; exit 1; fi
	@touch $@

# Release 1.1: each ECO'd lane against a reference from the patched RTL, guided by that RTL's
# synthesis, and the released lane against the same reference, which must fail.
SEARCH_EQUIV_BUILD ?= $(LANE_ROOT)/build/equiv_search
SEARCH_EQUIV_REVISIONS := search eco_search

.PHONY: search-equiv search-equiv-fault
search-equiv: $(foreach revision,$(SEARCH_EQUIV_REVISIONS),$(SEARCH_EQUIV_BUILD)/$(revision).passed)
search-equiv-fault: $(SEARCH_EQUIV_BUILD)/released.refuted

$(SEARCH_EQUIV_BUILD)/in/ref.v: $(SEARCH_LANE_RTL)
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top ymir_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(SEARCH_EQUIV_BUILD)/ref_findings.txt -o $@ $(SEARCH_LANE_RTL) > $(SEARCH_EQUIV_BUILD)/ref.log 2>&1 \
		|| { cat $(SEARCH_EQUIV_BUILD)/ref.log; exit 1; }

$(SEARCH_EQUIV_BUILD)/synth/stages: $(SEARCH_NETLIST)
	rm -rf $@ && mkdir -p $(@D) && cp -r $(SEARCH_SYNTH)/stages $@

search_equiv_netlist_search := $(SEARCH_LANE_BUILD)/6_final.v
search_equiv_netlist_eco_search := $(SEARCH_LANE_ECO_BUILD)/6_final.v
search_equiv_netlist_released := $(LANE_BUILD)/6_final.v

define search_equiv_input
$(SEARCH_EQUIV_BUILD)/in/$(1).v: $(search_equiv_netlist_$(1)) $(TOOLS_DIR)/equiv.py
	@mkdir -p $$(@D)
	python3 $(TOOLS_DIR)/equiv.py netlist $$< $$@ --top ymir_lane --remove-port scan_out
endef
$(foreach name,$(SEARCH_EQUIV_REVISIONS) released,$(eval $(call search_equiv_input,$(name))))

# $(call search_equiv_job,NAME) writes the job of one netlist
search_equiv_job = python3 $(TOOLS_DIR)/equiv.py job $(SEARCH_EQUIV_BUILD)/$(1).yaml --top ymir_lane \
	--golden in/ref.v in/ref.v.boxes --revised in/$(1).v in/ref.v.boxes --lib $(EQUIV_LIBS) \
	--clock clk --constant scan_en=0 --hints synth/stages --budget $(EQUIV_BUDGET) \
	--threads $(EQUIV_THREADS) --report $(1).json --log $(1).log
search_equiv_run = (cd "$$(realpath $(SEARCH_EQUIV_BUILD))" && $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1)

$(SEARCH_EQUIV_BUILD)/%.passed: $(SEARCH_EQUIV_BUILD)/in/ref.v $(SEARCH_EQUIV_BUILD)/in/%.v \
		$(SEARCH_EQUIV_BUILD)/synth/stages $(TOOLS_DIR)/equiv.py
	@rm -f $@
	$(call search_equiv_job,$*)
	$(equiv_version)
	$(call search_equiv_run,$*) || { tail -20 $(SEARCH_EQUIV_BUILD)/$*.out; exit 1; }
	@grep -m1 'Verdict:' $(SEARCH_EQUIV_BUILD)/$*.out | sed 's/.*\] //'
	@touch $@

# The 1.0 netlist must be refuted (exit 1).
$(SEARCH_EQUIV_BUILD)/released.refuted: $(SEARCH_EQUIV_BUILD)/in/ref.v $(SEARCH_EQUIV_BUILD)/in/released.v \
		$(SEARCH_EQUIV_BUILD)/synth/stages $(TOOLS_DIR)/equiv.py
	@rm -f $@
	$(call search_equiv_job,released)
	$(call search_equiv_run,released); status=$$?; grep -m1 'Verdict:' $(SEARCH_EQUIV_BUILD)/released.out | sed 's/.*\] //'; \
		if [ $$status -ne 1 ]; then echo "the equivalence check did not refute the 1.0 netlist (exit $$status)"; exit 1; fi
	@touch $@
