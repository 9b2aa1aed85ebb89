SHELL := /bin/bash
.DEFAULT_GOAL := all

RTL := rtl/ymir_pkg.sv $(filter-out rtl/ymir_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard rtl/sim/*.sv))
# The latency checker binds into the lanes, which the sign-off bench may not do, so only the
# project's own runs compile it.
BENCH := tb/ymir_latency_check.sv tb/ymir_ec_tb.sv
SIGNOFF_JOBS ?= 14

# the includes' rules take the lists above as prerequisites
include tools/tools.mk
include flow/lane.mk
include flow/top.mk
include tools/eco.mk
include flow/eco.mk
include tools/timing.mk
include tools/equiv.mk
include tools/sim.mk

.PHONY: all sim latency-fault cases pin-order handoff vt-share vt-share-fault check-floorplan check-floorplan-fault \
	early equiv formal formal-fault ci ci-lane ci-top signoff signoff-lane signoff-top clean

all: lane-place top-place

# bench in the cycle-based simulator, every run of design.json, each with its latency line
SIM_BUILD := build/sim
LATENCY_LINE := ^error to coefficient latency:

# $(call bench_build,DIR,SOURCES) builds the bench as DIR/Vymir_ec_tb
bench_build = mkdir -p $(1) && verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style \
	--top-module ymir_ec_tb -DYMIR_LATENCY_CHECK -Mdir $(1)/obj -o ../Vymir_ec_tb $(2) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

sim: $(SIM_BUILD)/Vymir_ec_tb
	@rm -rf $(SIM_BUILD)/runs && mkdir -p $(SIM_BUILD)/runs
	@python3 scripts/bench_runs.py design.json | while read -r args; do \
		log=$(SIM_BUILD)/runs/$$(printf '%s' "$$args" | sed 's/^+//; s/ +/,/g').log; \
		echo "== $$args"; $(SIM_BUILD)/Vymir_ec_tb $$args +period_ns=1.111 > $$log 2>&1; status=$$?; \
		grep -E '$(LATENCY_LINE)|^BENCH' $$log; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '$(LATENCY_LINE)' $$log \
			|| { tail -20 $$log; echo "run $$args failed with exit $$status"; exit 1; }; \
	done
	@grep -q '$(LATENCY_LINE) [0-9]' $(SIM_BUILD)/runs/*.log || { echo "no run measured the latency"; exit 1; }

$(SIM_BUILD)/Vymir_ec_tb: $(RTL) $(SIM_MODELS) $(BENCH)
	$(call bench_build,$(SIM_BUILD),$(RTL) $(SIM_MODELS) $(BENCH))

# A copy with one more register on the lane's error path must fail a run on the latency assertion,
# and the same run must pass on the clean bench.
LATENCY_FAULT := build/latency_fault
LATENCY_PATCH := tests/faults/latency_extra_stage.patch
LATENCY_RUN := +test=lags

latency-fault: $(SIM_BUILD)/Vymir_ec_tb $(LATENCY_PATCH)
	rm -rf $(LATENCY_FAULT) && mkdir -p $(LATENCY_FAULT)/rtl/sim $(LATENCY_FAULT)/tb
	$(SIM_BUILD)/Vymir_ec_tb $(LATENCY_RUN) +period_ns=1.111 > $(LATENCY_FAULT)/clean.log 2>&1 \
		&& grep -q '^BENCH PASS' $(LATENCY_FAULT)/clean.log \
		|| { tail -20 $(LATENCY_FAULT)/clean.log; echo "the clean bench failed $(LATENCY_RUN)"; exit 1; }
	cp $(RTL) $(LATENCY_FAULT)/rtl/ && cp $(SIM_MODELS) $(LATENCY_FAULT)/rtl/sim/ && cp $(BENCH) $(LATENCY_FAULT)/tb/
	patch -p1 -s -d $(LATENCY_FAULT) < $(LATENCY_PATCH)
	! cmp -s rtl/ymir_lane.sv $(LATENCY_FAULT)/rtl/ymir_lane.sv || { echo "fault not planted"; exit 1; }
	$(call bench_build,$(LATENCY_FAULT),$(addprefix $(LATENCY_FAULT)/,$(RTL) $(SIM_MODELS) $(BENCH)))
	! $(LATENCY_FAULT)/Vymir_ec_tb $(LATENCY_RUN) +period_ns=1.111 > $(LATENCY_FAULT)/fault.log 2>&1 \
		|| { tail -20 $(LATENCY_FAULT)/fault.log; echo "the bench passed a lane with a late error path"; exit 1; }
	grep -m1 -E '%Error|MISMATCH|BENCH FAIL' $(LATENCY_FAULT)/fault.log \
		| grep 'Assertion failed in .*u_latency_check.*: lane [0-7]: error of cycle [0-9]* reached segment' \
		|| { tail -20 $(LATENCY_FAULT)/fault.log; echo "the bench failed, but not first on the latency assertion"; exit 1; }
	grep '$(LATENCY_LINE)' $(LATENCY_FAULT)/clean.log

# vectors from the reference model
cases:
	python3 model/gen_cases.py

# register port's read-data rule, proved and covered
FORMAL_BUILD := build/formal
FORMAL_SBY := tests/formal/reg_port_reload.sby

# $(call formal_task,TASK,STATUS) runs one task of the harness, which must end with STATUS
formal_task = mkdir -p $(FORMAL_BUILD) && rm -f $(FORMAL_BUILD)/$(1)/status; \
	sby --link -f -d $(FORMAL_BUILD)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_BUILD)/$(1).log 2>&1; \
	grep -E 'summary: .*(Elapsed clock|returned|failed assertion|reached cover)|DONE' $(FORMAL_BUILD)/$(1).log; \
	read -r result rest < $(FORMAL_BUILD)/$(1)/status && [ "$$result" = $(2) ] \
		|| { tail -20 $(FORMAL_BUILD)/$(1).log; echo "formal $(1): $(2) expected"; exit 1; }

formal:
	@$(call formal_task,prove,PASS)
	@$(call formal_task,cover,PASS)

# A master that raises the next request while reg_ack is still high must break the proof.
formal-fault:
	@$(call formal_task,fault,FAIL)
	@grep -q 'failed assertion .*reg_port_reload_check\.sv' $(FORMAL_BUILD)/fault.log \
		|| { echo "the fault run failed, but not on the read-data assertion"; exit 1; }

# floorplan and scan targets of the placed lane, and the check's own failure on a bad input
check-floorplan: lane-place
	python3 scripts/check_floorplan.py lane $(LANE_BUILD)/3_place.def flow/lane/config.mk \
		--floorplan $(LANE_BUILD)/2_1_floorplan.def

check-floorplan-fault: lane-place
	@mkdir -p build/check_floorplan
	sed -e '0,/fakeregfile_64x64 + FIXED \(.*\) FN ;/s//fakeregfile_64x64 + FIXED \1 N ;/' \
		$(LANE_BUILD)/3_place.def > build/check_floorplan/unmirrored.def
	! cmp -s $(LANE_BUILD)/3_place.def build/check_floorplan/unmirrored.def || { echo "fault not planted"; exit 1; }
	! python3 scripts/check_floorplan.py lane build/check_floorplan/unmirrored.def flow/lane/config.mk \
		--floorplan $(LANE_BUILD)/2_1_floorplan.def > build/check_floorplan/fault.log 2>&1 \
		|| { cat build/check_floorplan/fault.log; echo "the floorplan check passed an unmirrored macro"; exit 1; }
	grep 'FAIL  macros mirrored' build/check_floorplan/fault.log

# constraints before routing, at every level
early: lane-place top-synth
	signoff run signoff/ymir_lane.toml --early $(LANE_BUILD)/3_place.def --out build/signoff/ymir_lane.early
	signoff run signoff/ymir_ec.toml --early build/ymir_ec/synth/ymir_ec.v --out build/signoff/ymir_ec.early

# what CI runs on every landing, one step at a time
CI_STEPS := ci-lane ci-top lane-place lane-timing check-floorplan check-floorplan-fault \
	equiv equiv-fault xcheck xcheck-fault latency-fault early

ci-lane:
	signoff run signoff/ymir_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_lane

ci-top:
	signoff run signoff/ymir_ec.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every level from the RTL to GDS, the sign-off command at each level, then the project's own checks
signoff: signoff-lane signoff-top
	$(MAKE) signoff-top-eco
	$(MAKE) check-floorplan check-floorplan-fault xcheck xcheck-fault equiv equiv-fault \
		scan-shift scan-shift-fault flat-timing flat-timing-fault clock-slew clock-slew-fault \
		vt-share vt-share-fault eco-budget-fault eco-check-fault formal formal-fault latency-fault flat-timing-eco \
		clock-slew-eco worst-paths worst-paths-fault

signoff-lane:
	$(MAKE) lane-route lane-gds lane-abstract
	signoff run signoff/ymir_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/ymir_lane

signoff-top: signoff-lane
	$(MAKE) top-route top-gds
	signoff run signoff/ymir_ec.toml -j $(SIGNOFF_JOBS) --out build/signoff/ymir_ec

# SLVT share of the routed netlists, each level and the whole chip
VT_BUILD ?= build/targets/vt_share
VT_SCRIPT := scripts/vt_share.py
VT_LIMIT := 35

vt-share: $(VT_SCRIPT) $(LANE_BUILD)/6_final.v $(TOP_BUILD)/6_final.v
	@mkdir -p $(VT_BUILD)
	python3 $(VT_SCRIPT) $(TOP_BUILD)/6_final.v --block ymir_lane=$(LANE_BUILD)/6_final.v --limit $(VT_LIMIT) \
		> $(VT_BUILD)/summary.txt 2>&1; status=$$?; cat $(VT_BUILD)/summary.txt; exit $$status

# A copy of the lane's netlist with one cell too many renamed to SLVT must fail on the lane, with
# exit 1 and not the exit 2 of a netlist that could not be read.
vt-share-fault: $(VT_SCRIPT) $(LANE_BUILD)/6_final.v $(TOP_BUILD)/6_final.v
	rm -rf $(VT_BUILD)/fault && mkdir -p $(VT_BUILD)/fault
	python3 $(VT_SCRIPT) $(LANE_BUILD)/6_final.v --limit $(VT_LIMIT) --plant $(VT_BUILD)/fault/6_final.v
	! cmp -s $(LANE_BUILD)/6_final.v $(VT_BUILD)/fault/6_final.v || { echo "fault not planted"; exit 1; }
	python3 $(VT_SCRIPT) $(TOP_BUILD)/6_final.v --block ymir_lane=$(VT_BUILD)/fault/6_final.v --limit $(VT_LIMIT) \
		> $(VT_BUILD)/fault/summary.txt 2>&1; status=$$?; cat $(VT_BUILD)/fault/summary.txt; \
		[ $$status -eq 1 ] || { echo "the SLVT check gave exit $$status on a lane just above the limit"; exit 1; }
	grep -E '^ymir_lane \(6_final\.v\) .* FAIL$$' $(VT_BUILD)/fault/summary.txt > /dev/null \
		|| { echo "the SLVT check failed, but not on the lane"; exit 1; }

# views for chip integration, one folder a revision and level, each with its checksums
HANDOFF := build/handoff
HANDOFF_DOCS := doc/interface.rst doc/budgets.rst doc/pin_order.rst doc/integration.rst

# $(call handoff_level,REVISION,LEVEL,BUILD,ABSTRACT,CONSTRAINTS)
handoff_level = rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2) && \
	cp $(3)/6_final.gds $(3)/6_final.v $(3)/6_final.spef $(4)/$(2).lef $(4)/$(2)_slow.lib $(4)/$(2)_fast.lib \
		$(4)/$(2)_typical.lib $(5) $(HANDOFF)/$(1)/$(2)/ && \
	(cd $(HANDOFF)/$(1)/$(2) && sha256sum * > SHA256SUMS)

handoff: lane-gds lane-abstract top-gds top-abstract
	$(call handoff_level,base,ymir_lane,$(LANE_BUILD),$(LANE_ABSTRACT),$(wildcard constraints/ymir_lane.*.sdc))
	$(call handoff_level,base,ymir_ec,$(TOP_BUILD),$(TOP_BUILD)/abstract,$(wildcard constraints/ymir_ec.*.sdc))
	cp $(HANDOFF_DOCS) $(HANDOFF)/base/
	$(MAKE) lane-eco top-eco
	$(call handoff_level,eco,ymir_lane,$(LANE_ECO_BUILD),$(LANE_ECO_ABSTRACT),$(wildcard constraints/ymir_lane.*.sdc))
	$(call handoff_level,eco,ymir_ec,$(TOP_ECO_BUILD),$(TOP_ECO_BUILD)/abstract,$(wildcard constraints/ymir_ec.*.sdc))
	$(foreach level,ymir_lane ymir_ec,mkdir -p $(HANDOFF)/eco/$(level)/eco && \
		cp constraints/eco/$(level).func.sdc constraints/eco/$(level).shift.sdc $(HANDOFF)/eco/$(level)/eco/ && \
		(cd $(HANDOFF)/eco/$(level) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS) &&) true
	cp $(HANDOFF_DOCS) runs/eco.rst $(HANDOFF)/eco/
	@ls -R $(HANDOFF)

# pin order of both levels for integration, from the routed layouts
pin-order: lane-abstract top-route
	python3 scripts/pin_order.py --lane-lef $(LANE_ABSTRACT)/ymir_lane.lef --top-def $(TOP_BUILD)/6_final.def \
		--revision "commit $$(git rev-parse --short HEAD)" --out doc/pin_order.rst

clean:
	rm -rf build/*
