# Release 1.2 against 1.1, register by register: the reference of the 1.2 RTL against the
# synthesized 1.1 lane. The registers that may hold a value unlike 1.1's leave both designs and
# their outputs become inputs of the same name, so every other register is paired by name.
# power-formal proves the paths through the registers left out.
POWER_EQUIV_BUILD ?= $(LANE_ROOT)/build/power_equiv
POWER_HELD := $(LANE_ROOT)/tests/formal/power_held.txt
POWER_EQUIV_RTL = $(subst /build/search/,/build/power/,$(SEARCH_LANE_RTL))

.PHONY: power-equiv
power-equiv: $(POWER_EQUIV_BUILD)/power.passed

$(POWER_EQUIV_BUILD)/work/ref.v: $(POWER_STAMP)
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top ymir_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(@D)/ref_findings.txt -o $@ $(POWER_EQUIV_RTL) > $(@D)/ref.log 2>&1 \
		|| { cat $(@D)/ref.log; exit 1; }

$(POWER_EQUIV_BUILD)/in/ref.v: $(POWER_EQUIV_BUILD)/work/ref.v $(POWER_HELD) $(TOOLS_DIR)/equiv.py
	@mkdir -p $(@D)
	python3 $(TOOLS_DIR)/equiv.py cut $@ --top ymir_lane --registers $(POWER_HELD) --reference $<
	cp $<.boxes $@.boxes

$(POWER_EQUIV_BUILD)/in/release11.v: $(SEARCH_NETLIST) $(POWER_EQUIV_BUILD)/work/ref.v $(POWER_HELD) $(TOOLS_DIR)/equiv.py
	@mkdir -p $(@D)
	python3 $(TOOLS_DIR)/equiv.py netlist $< $(POWER_EQUIV_BUILD)/work/release11.v --top ymir_lane --remove-port scan_out
	python3 $(TOOLS_DIR)/equiv.py cut $@ --top ymir_lane --registers $(POWER_HELD) \
		--reference $(POWER_EQUIV_BUILD)/work/ref.v --netlist $(POWER_EQUIV_BUILD)/work/release11.v

$(POWER_EQUIV_BUILD)/synth/stages: $(SEARCH_NETLIST)
	rm -rf $@ && mkdir -p $(@D) && cp -r $(SEARCH_SYNTH)/stages $@

# The new clock gates stand for the enables of 1.1's flip-flops. Only exit 0 passes.
$(POWER_EQUIV_BUILD)/power.passed: $(POWER_EQUIV_BUILD)/in/ref.v $(POWER_EQUIV_BUILD)/in/release11.v \
		$(POWER_EQUIV_BUILD)/synth/stages $(TOOLS_DIR)/equiv.py
	@rm -f $@
	python3 $(TOOLS_DIR)/equiv.py job $(POWER_EQUIV_BUILD)/power.yaml --top ymir_lane \
		--golden in/ref.v in/ref.v.boxes --revised in/release11.v in/ref.v.boxes --lib $(EQUIV_LIBS) \
		--clock clk --constant scan_en=0 --paired --clock-gates as_enables --hints synth/stages \
		--budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) --report power.json --log power.log
	$(equiv_version)
	(cd "$$(realpath $(POWER_EQUIV_BUILD))" && $(EQUIV_EXE) --config power.yaml > power.out 2>&1) \
		|| { grep -m1 'Verdict:' $(POWER_EQUIV_BUILD)/power.out | sed 's/.*\] //'; \
			grep 'diagnosis:' $(POWER_EQUIV_BUILD)/power.out | sed 's/.*\] //'; exit 1; }
	@grep -m1 'Verdict:' $(POWER_EQUIV_BUILD)/power.out | sed 's/.*\] //'
	@touch $@
