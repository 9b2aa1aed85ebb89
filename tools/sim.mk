# four-state simulation from power-up: no control output unknown after reset
XCHECK_BENCH := tb/ymir_ec_xcheck_tb.sv
XCHECK_DIR := build/xcheck
XCHECK_RTL := $(RTL)
XCHECK_MODELS := $(SIM_MODELS)

.PHONY: xcheck xcheck-fault xcheck-search

xcheck: $(XCHECK_DIR)/pass

$(XCHECK_DIR)/pass: $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(@D)/files.f
	$(SIM_EXE) sim -f $(@D)/files.f --top ymir_ec_xcheck_tb --threads 4 > $(@D)/run.log 2>&1 \
		|| { tail -20 $(@D)/run.log; exit 1; }
	grep -q '^XCHECK PASS' $(@D)/run.log || { tail -20 $(@D)/run.log; exit 1; }
	touch $@

# the same run on a copy whose estimate queue read pointer has lost its reset must fail
xcheck-fault:
	rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault/rtl/sim
	cp $(RTL) $(XCHECK_DIR)/fault/rtl/ && cp $(SIM_MODELS) $(XCHECK_DIR)/fault/rtl/sim/
	sed -i "/^      read_pos <= '0;/d" $(XCHECK_DIR)/fault/rtl/ymir_cancel.sv
	! cmp -s rtl/ymir_cancel.sv $(XCHECK_DIR)/fault/rtl/ymir_cancel.sv || { echo "fault not planted"; exit 1; }
	printf '%s\n' $(addprefix $(XCHECK_DIR)/fault/,$(RTL) $(SIM_MODELS)) $(XCHECK_BENCH) > $(XCHECK_DIR)/fault/files.f
	! $(SIM_EXE) sim -f $(XCHECK_DIR)/fault/files.f --top ymir_ec_xcheck_tb --threads 4 > $(XCHECK_DIR)/fault/run.log 2>&1
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/fault/run.log || { tail -20 $(XCHECK_DIR)/fault/run.log; echo "the check passed a design with an unreset pointer"; exit 1; }

# the same run on the patched RTL of release 1.1
xcheck-search:
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=build/xcheck_search XCHECK_RTL="$(SEARCH_TOP_RTL)" \
		XCHECK_MODELS="$(SEARCH_SIM_MODELS)"

# scan shift through every chain of the routed lane and top
SCAN_BUILD := build/scan_shift
SCAN_BENCH := tb/scan_shift_tb.sv
SCAN_LANE_NETLIST := $(LANE_BUILD)/6_final.v
SCAN_TOP_NETLIST := $(TOP_BUILD)/6_final.v
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1200

# The kit's models are RVT only, so the LVT and SLVT cells get renamed copies, whose
# functions are the same.
SCAN_CELL_FILES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_MODELS := $(foreach vt,R L SL,$(SCAN_BUILD)/cells/asap7_$(vt).v) rtl/sim/fakeregfile_64x64.sv

# $(call scan_sim,DIR,NETLISTS[,OPTIONS]) runs the bench with DIR/scan_chains.svh, in DIR
scan_sim = { printf '%s\n' $(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(1)/files.f && \
	{ TIMEFORMAT=%R; time timeout $(SCAN_TIMEOUT) $(SIM_EXE) sim -f $(1)/files.f -I$(1) $(3) \
	--top scan_shift_tb -nospecify --threads $(SCAN_THREADS) > $(1)/run.log 2>&1; } 2> $(1)/seconds.txt; }

# $(call scan_stopped,DIR) after a failed run
scan_stopped = { status=$$?; tail -25 $(1)/run.log; \
	echo "the simulation stopped with exit $$status, 124 being the time-out of $(SCAN_TIMEOUT) s"; exit 1; }

.PHONY: scan-shift scan-shift-fault

scan-shift: $(SCAN_BUILD)/lane/pass $(SCAN_BUILD)/top/pass
	@for level in lane top; do \
		echo "$$level: $$(grep '^SCAN' $(SCAN_BUILD)/$$level/run.log), $$(cat $(SCAN_BUILD)/$$level/seconds.txt) s"; done

$(SCAN_BUILD)/cells/asap7_%.v: $(SCAN_CELL_FILES)
	@mkdir -p $(@D)
	$(if $(SCAN_CELL_FILES),,$(error no ASAP7 cell models under $(FLOW_HOME)))
	sed 's/^\(module [A-Za-z0-9]*_ASAP7_75t_\)R\b/\1$*/' $(SCAN_CELL_FILES) > $@

# chains traced from the netlists
$(SCAN_BUILD)/lane/scan_chains.svh: $(SCAN_LANE_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chains.py trace $(SCAN_LANE_NETLIST) --top ymir_lane --chains 2 \
		--json $(@D)/chains.json --svh $@ > $(@D)/trace.log || { cat $(@D)/trace.log; exit 1; }
	cat $(@D)/trace.log

$(SCAN_BUILD)/top/scan_chains.svh: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/scan_chains.py trace $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) --top ymir_ec --chains 17 \
		--block ymir_lane:2 --json $(@D)/chains.json --svh $@ > $(@D)/trace.log || { cat $(@D)/trace.log; exit 1; }
	cat $(@D)/trace.log

# shift at each level; the top runs its 17 chains through the eight lanes in one simulation
$(SCAN_BUILD)/lane/pass: $(SCAN_BUILD)/lane/scan_chains.svh $(SCAN_LANE_NETLIST) $(SCAN_MODELS) $(SCAN_BENCH)
	rm -f $@
	$(call scan_sim,$(@D),$(SCAN_LANE_NETLIST)) || $(call scan_stopped,$(@D))
	grep -q '^SCAN PASS' $(@D)/run.log || { tail -25 $(@D)/run.log; exit 1; }
	touch $@

$(SCAN_BUILD)/top/pass: $(SCAN_BUILD)/top/scan_chains.svh $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_MODELS) \
		$(SCAN_BENCH)
	rm -f $@
	$(call scan_sim,$(@D),$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),+define+SCAN_TOP) \
		|| $(call scan_stopped,$(@D))
	grep -q '^SCAN PASS' $(@D)/run.log || { tail -25 $(@D)/run.log; exit 1; }
	touch $@

# Two copies of the lane: in one, chain 0 skips its 101st flop; in the other, the flop after
# it has an open scan input. Both must fail the trace and the lane's shift, against the
# lengths of the good netlist, and the first must also fail the top's shift in every lane.
SCAN_FAULT := $(SCAN_BUILD)/fault

scan-shift-fault: $(SCAN_BUILD)/lane/scan_chains.svh $(SCAN_BUILD)/top/scan_chains.svh $(SCAN_MODELS) $(SCAN_BENCH)
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)/skip/top $(SCAN_FAULT)/open
	for fault in skip open; do \
		python3 scripts/scan_chains.py plant $(SCAN_LANE_NETLIST) $(SCAN_FAULT)/$$fault/ymir_lane.v \
			--top ymir_lane --fault $$fault --chain 0 --position 100 || exit 1; \
		! cmp -s $(SCAN_LANE_NETLIST) $(SCAN_FAULT)/$$fault/ymir_lane.v || { echo "fault not planted"; exit 1; }; \
		cp $(SCAN_BUILD)/lane/scan_chains.svh $(SCAN_FAULT)/$$fault/; \
	done
	cp $(SCAN_BUILD)/top/scan_chains.svh $(SCAN_FAULT)/skip/top/

# traces
	for fault in skip open; do \
		! python3 scripts/scan_chains.py trace $(SCAN_FAULT)/$$fault/ymir_lane.v --top ymir_lane --chains 2 \
			--json $(SCAN_FAULT)/$$fault/trace.json --svh $(SCAN_FAULT)/$$fault/trace.svh \
			> $(SCAN_FAULT)/$$fault/trace.log || { cat $(SCAN_FAULT)/$$fault/trace.log; \
			echo "the trace passed a lane with a broken chain"; exit 1; }; \
	done
	grep '^FAIL  chain 0 forks' $(SCAN_FAULT)/skip/trace.log
	grep '^FAIL  chain 0 breaks' $(SCAN_FAULT)/open/trace.log

# shifts
	! $(call scan_sim,$(SCAN_FAULT)/skip,$(SCAN_FAULT)/skip/ymir_lane.v)
	grep '^FAIL  chain 0: measured' $(SCAN_FAULT)/skip/run.log \
		|| { tail -25 $(SCAN_FAULT)/skip/run.log; echo "the lane's shift passed a chain that skips a flop"; exit 1; }
	! $(call scan_sim,$(SCAN_FAULT)/open,$(SCAN_FAULT)/open/ymir_lane.v)
	grep '^FAIL  chain 0: scan_out unknown' $(SCAN_FAULT)/open/run.log \
		|| { tail -25 $(SCAN_FAULT)/open/run.log; echo "the lane's shift passed a chain with an open scan input"; exit 1; }
	! $(call scan_sim,$(SCAN_FAULT)/skip/top,$(SCAN_FAULT)/skip/ymir_lane.v $(SCAN_TOP_NETLIST),+define+SCAN_TOP)
	grep '^SCAN FAIL 8 of 17' $(SCAN_FAULT)/skip/top/run.log \
		|| { tail -25 $(SCAN_FAULT)/skip/top/run.log; echo "the top's shift passed eight chains that skip a flop"; exit 1; }
	grep -h '^SCAN FAIL' $(SCAN_FAULT)/skip/run.log $(SCAN_FAULT)/open/run.log $(SCAN_FAULT)/skip/top/run.log

# the same shift on both revisions of release 1.1, each top over its own revised lane
.PHONY: scan-shift-search
scan-shift-search:
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=build/scan_shift_search/search \
		SCAN_LANE_NETLIST=$(SEARCH_LANE_BUILD)/6_final.v SCAN_TOP_NETLIST=$(SEARCH_TOP_BUILD)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=build/scan_shift_search/eco_search \
		SCAN_LANE_NETLIST=$(SEARCH_LANE_ECO_BUILD)/6_final.v SCAN_TOP_NETLIST=$(SEARCH_TOP_ECO_BUILD)/6_final.v
