SHELL := /bin/bash
.DEFAULT_GOAL := all

RTL := rtl/ymir_pkg.sv $(filter-out rtl/ymir_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard rtl/sim/*.sv))
# The latency checker binds into the lanes, which the sign-off bench may not do, so only the
# project's own runs compile it.
BENCH := tb/ymir_latency_check.sv tb/ymir_ec_tb.sv
SIGNOFF_JOBS ?= 14
# --release for a release: the sign-off's release bars in each level's run
SIGNOFF_FLAGS ?=

# the includes' rules take the lists above as prerequisites
include tools/tools.mk
include flow/lane.mk
include flow/top.mk
include tools/eco.mk
include flow/eco.mk
include flow/search.mk
include flow/views.mk
include tools/timing.mk
include tools/equiv.mk
include tools/sim.mk
include flow/power.mk
include tools/timing_power.mk

.PHONY: all sim latency-fault cases allocation-runs allocation-runs-fault allocation-fault pin-order handoff \
	handoff-base handoff-eco handoff-check handoff-check-fault reproducible-views reproducible-views-fault \
	vt-share vt-share-fault check-floorplan check-floorplan-fault early equiv formal formal-fault ci ci-lane ci-top ci-search ci-power signoff release signoff-lane signoff-top clean \
	vt-share-search check-floorplan-search handoff-search handoff-search-base handoff-search-eco handoff-check-search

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

# automatic allocation at the lowest INTEG_LOG2 specified for it, in closed-loop model runs
ALLOCATION_BUILD := build/allocation
ALLOCATION_K := 7

allocation-runs:
	python3 model/allocation_runs.py search --k $(ALLOCATION_K) --seeds 1 2 3 4 --sweeps 8 --settle-within 4

# HYSTERESIS 0 lets the spare segments of a settled lane move, which the runs must report.
allocation-runs-fault:
	@mkdir -p $(ALLOCATION_BUILD)
	! python3 model/allocation_runs.py hold --k $(ALLOCATION_K) --hysteresis 0 --channels workload --seeds 1 \
		--sweeps 4 --settle-within 1 > $(ALLOCATION_BUILD)/runs_fault.log 2>&1 \
		|| { cat $(ALLOCATION_BUILD)/runs_fault.log; echo "the model runs passed HYSTERESIS 0"; exit 1; }
	grep -E '^FAIL  K $(ALLOCATION_K), workload seed 1 lane [0-9]: settled at sweep 1, [1-9][0-9]* moves after' \
		$(ALLOCATION_BUILD)/runs_fault.log || { cat $(ALLOCATION_BUILD)/runs_fault.log; \
		echo "the model runs failed, but not on a move after settling"; exit 1; }

# The bench run allocation with HYSTERESIS 0 must fail its generator, and on an allocator that adds
# a sixteenth of HYSTERESIS it must fail in the simulator.
ALLOCATION_FAULT := $(ALLOCATION_BUILD)/fault

allocation-fault: $(RTL) $(SIM_MODELS) $(BENCH) tests/cases/allocation.hex
	rm -rf $(ALLOCATION_FAULT) && mkdir -p $(ALLOCATION_FAULT)/rtl/sim
	! python3 model/gen_cases.py --only allocation --allocation-hysteresis 0 --out $(ALLOCATION_FAULT)/cases \
		> $(ALLOCATION_FAULT)/cases.log 2>&1 || { cat $(ALLOCATION_FAULT)/cases.log; \
		echo "the generator passed a run with HYSTERESIS 0"; exit 1; }
	grep 'AssertionError: lane [0-9]: a segment moved after settling' $(ALLOCATION_FAULT)/cases.log \
		|| { tail -20 $(ALLOCATION_FAULT)/cases.log; echo "the generator failed, but not on a move after settling"; exit 1; }
	cp $(RTL) $(ALLOCATION_FAULT)/rtl/ && cp $(SIM_MODELS) $(ALLOCATION_FAULT)/rtl/sim/
	sed -i "s/{1'b0, hysteresis_q}/{5'b0, hysteresis_q[ENERGY_BITS-1:4]}/" $(ALLOCATION_FAULT)/rtl/ymir_allocator.sv
	! cmp -s rtl/ymir_allocator.sv $(ALLOCATION_FAULT)/rtl/ymir_allocator.sv || { echo "fault not planted"; exit 1; }
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module ymir_ec_tb \
		-Mdir $(ALLOCATION_FAULT)/obj -o ../Vymir_ec_tb $(addprefix $(ALLOCATION_FAULT)/,$(RTL) $(SIM_MODELS)) $(BENCH) \
		> $(ALLOCATION_FAULT)/build.log 2>&1 || { tail -30 $(ALLOCATION_FAULT)/build.log; exit 1; }
	! $(ALLOCATION_FAULT)/Vymir_ec_tb +test=allocation +period_ns=1.111 > $(ALLOCATION_FAULT)/run.log 2>&1
	grep -m 3 -E '^MISMATCH' $(ALLOCATION_FAULT)/run.log
	grep -q '^BENCH FAIL' $(ALLOCATION_FAULT)/run.log \
		|| { tail -20 $(ALLOCATION_FAULT)/run.log; echo "the bench passed an allocator with a sixteenth of HYSTERESIS"; exit 1; }

# Release 1.1: eco/search.patch applied to a copy of the sources. The copy is made again only when
# the content of the patch or of a copied file changes.
SEARCH := build/search
SEARCH_PATCH := eco/search.patch
SEARCH_SOURCES := rtl tb model tests/cases
SEARCH_STAMP := $(SEARCH)/sources.sha256
SEARCH_DESIGN := designs/ymir_ec_search.json
SEARCH_RTL := $(addprefix $(SEARCH)/,$(RTL) $(SIM_MODELS))
SEARCH_BENCH := $(addprefix $(SEARCH)/,$(BENCH))
SEARCH_JOBS := 6

.PHONY: search-sources search-sim search-fault search-manual search-allocation-runs

search-sources: $(SEARCH_STAMP)

# the sum of the patch and the copied files by name, without the model's byte code
search_sum = { sha256sum $(SEARCH_PATCH) && find $(SEARCH_SOURCES) -type f ! -name '*.pyc' | LC_ALL=C sort \
	| xargs sha256sum; } | sha256sum | cut -d ' ' -f 1

$(SEARCH_STAMP): FORCE
	@sum=$$($(search_sum)); \
	if [ "$$(cat $@ 2> /dev/null)" = "$$sum" ]; then echo "$(SEARCH) holds the patched sources"; exit 0; fi; \
	rm -rf $(SEARCH) && mkdir -p $(SEARCH) && cp -r --parents $(SEARCH_SOURCES) $(SEARCH)/ \
		&& find $(SEARCH) -name __pycache__ -prune -exec rm -rf {} + \
		&& patch -p1 -s -d $(SEARCH) < $(SEARCH_PATCH) \
		|| { rm -rf $(SEARCH); echo "$(SEARCH_PATCH) does not apply"; exit 1; }; \
	echo "$$sum" > $@; echo "$(SEARCH) copied and patched, sum $$sum"

# $(call search_bench,DIR,SOURCES) builds the bench as DIR/Vymir_ec_tb
search_bench = mkdir -p $(1) && verilator --binary --timing -j $(SEARCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module ymir_ec_tb -DYMIR_LATENCY_CHECK -Mdir $(1)/obj -o ../Vymir_ec_tb $(2) > $(1)/build.log 2>&1 \
	&& touch $(1)/Vymir_ec_tb || { tail -30 $(1)/build.log; exit 1; }

# $(call search_runs,DIR,RUNS) runs each run of the bench in DIR, which must pass with its latency line
search_runs = rm -rf $(1)/runs && mkdir -p $(1)/runs && for args in $(2); do \
	log=$(1)/runs/$${args\#+test=}.log; echo "== $$args"; \
	$(1)/Vymir_ec_tb $$args +period_ns=1.111 > $$log 2>&1; status=$$?; grep -E '$(LATENCY_LINE)|^BENCH' $$log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '$(LATENCY_LINE) [0-9]' $$log \
		|| { tail -20 $$log; echo "run $$args failed with exit $$status"; exit 1; }; \
	done

# Every run of the patched bench on the patched sources. The sign-off's bench takes twelve runs at
# most, so the 1.1 configuration leaves out allocation, whose search short_windows and sweeps
# repeat in part, and it runs here only.
SEARCH_SIM := build/search_sim
SEARCH_EXTRA_RUNS := +test=allocation

search-sim: $(SEARCH_SIM)/Vymir_ec_tb
	@runs=$$(python3 scripts/bench_runs.py $(SEARCH_DESIGN)) || exit 1; \
	$(call search_runs,$(SEARCH_SIM),$$runs $(SEARCH_EXTRA_RUNS))

$(SEARCH_SIM)/Vymir_ec_tb: $(SEARCH_STAMP)
	$(call search_bench,$(SEARCH_SIM),$(SEARCH_RTL) $(SEARCH_BENCH))

# The run short_windows must fail on the 1.0 RTL, first on a register read, since 1.0 integrates
# automatic windows over 2^K errors. It must fail too on a 1.1 copy whose allocator keeps no record
# of short windows, first on a placement of lane 3, which then moves at a sweep end of 16-error
# windows. Its generator must fail on a model without the record, and on one that applies the walk
# with MANUAL = 1 at the sweep end. The generator of sweeps must fail on a model that ignores
# PLACEMENT writes, since segment 0 of lane 0 then never leaves its cluster for the walk to move it
# back. The patched sources pass.
SEARCH_FAULT := build/search_fault
SEARCH_RUN := +test=short_windows

# $(call search_fault_run,DIR,FIRST MISMATCH) runs short_windows in DIR, which must fail there first
search_fault_run = ! $(1)/Vymir_ec_tb $(SEARCH_RUN) +period_ns=1.111 > $(1)/run.log 2>&1 \
	|| { tail -20 $(1)/run.log; echo "$(1): the bench passed $(SEARCH_RUN)"; exit 1; }; \
	grep -m1 -E '%Error|MISMATCH|BENCH FAIL|watchdog expired' $(1)/run.log | grep -E '^MISMATCH cycle [0-9]+: $(2)' \
	|| { grep -m3 -E '%Error|MISMATCH|BENCH FAIL|watchdog expired' $(1)/run.log; \
		echo "$(1): $(SEARCH_RUN) failed, but not first on $(2)"; exit 1; }

search-fault: $(SEARCH_SIM)/Vymir_ec_tb
	@rm -rf $(SEARCH_FAULT) && mkdir -p $(SEARCH_FAULT)/release $(SEARCH_FAULT)/record/rtl/sim
	$(SEARCH_SIM)/Vymir_ec_tb $(SEARCH_RUN) +period_ns=1.111 > $(SEARCH_FAULT)/clean.log 2>&1 \
		&& grep '^BENCH PASS' $(SEARCH_FAULT)/clean.log \
		|| { tail -20 $(SEARCH_FAULT)/clean.log; echo "the patched sources failed $(SEARCH_RUN)"; exit 1; }
	$(call search_bench,$(SEARCH_FAULT)/release,$(RTL) $(SIM_MODELS) $(SEARCH_BENCH))
	@$(call search_fault_run,$(SEARCH_FAULT)/release,read [1-4]0[05]:)
	cp $(SEARCH)/rtl/*.sv $(SEARCH_FAULT)/record/rtl/ && cp $(SEARCH)/rtl/sim/*.sv $(SEARCH_FAULT)/record/rtl/sim/
	sed -i '/end else if (short_window) begin/,+1d' $(SEARCH_FAULT)/record/rtl/ymir_allocator.sv
	! cmp -s $(SEARCH)/rtl/ymir_allocator.sv $(SEARCH_FAULT)/record/rtl/ymir_allocator.sv || { echo "fault not planted"; exit 1; }
	$(call search_bench,$(SEARCH_FAULT)/record,$(addprefix $(SEARCH_FAULT)/record/,$(RTL) $(SIM_MODELS)) $(SEARCH_BENCH))
	@$(call search_fault_run,$(SEARCH_FAULT)/record,read 41[0-7]:)
	cp -r $(SEARCH)/model $(SEARCH_FAULT)/model
	sed -i 's/if not self.manual and not self.short_window:/if not self.manual:/' $(SEARCH_FAULT)/model/ymir_model.py
	! cmp -s $(SEARCH)/model/ymir_model.py $(SEARCH_FAULT)/model/ymir_model.py || { echo "fault not planted"; exit 1; }
	! python3 $(SEARCH_FAULT)/model/gen_cases.py --only short_windows --package $(SEARCH)/rtl/ymir_pkg.sv \
		--out $(SEARCH_FAULT)/cases > $(SEARCH_FAULT)/cases.log 2>&1 \
		|| { cat $(SEARCH_FAULT)/cases.log; echo "the generator passed a model without the record"; exit 1; }
	grep 'AssertionError: lane [0-9]: a move after short windows' $(SEARCH_FAULT)/cases.log \
		|| { tail -5 $(SEARCH_FAULT)/cases.log; echo "the generator failed, but not on a move after short windows"; exit 1; }
	cp -r $(SEARCH)/model $(SEARCH_FAULT)/apply
	sed -i 's/if not self.manual and not self.short_window:/if not self.short_window:/' $(SEARCH_FAULT)/apply/ymir_model.py
	! cmp -s $(SEARCH)/model/ymir_model.py $(SEARCH_FAULT)/apply/ymir_model.py || { echo "fault not planted"; exit 1; }
	! python3 $(SEARCH_FAULT)/apply/gen_cases.py --only short_windows --package $(SEARCH)/rtl/ymir_pkg.sv \
		--out $(SEARCH_FAULT)/apply_cases > $(SEARCH_FAULT)/apply.log 2>&1 \
		|| { cat $(SEARCH_FAULT)/apply.log; echo "the generator passed a model that moves in manual mode"; exit 1; }
	grep 'AssertionError: lanes \[0, 2\]: MANUAL did not hold back the walk' $(SEARCH_FAULT)/apply.log \
		|| { tail -5 $(SEARCH_FAULT)/apply.log; echo "the generator failed, but not on lanes 0 and 2 moving in manual mode"; exit 1; }
	cp -r $(SEARCH)/model $(SEARCH_FAULT)/placement
	sed -i 's/elif 0x10 <= offset < 0x10 + self.segments:/elif False:/' $(SEARCH_FAULT)/placement/ymir_model.py
	! cmp -s $(SEARCH)/model/ymir_model.py $(SEARCH_FAULT)/placement/ymir_model.py || { echo "fault not planted"; exit 1; }
	! python3 $(SEARCH_FAULT)/placement/gen_cases.py --only sweeps --package $(SEARCH)/rtl/ymir_pkg.sv \
		--out $(SEARCH_FAULT)/placement_cases > $(SEARCH_FAULT)/placement.log 2>&1 \
		|| { cat $(SEARCH_FAULT)/placement.log; echo "the generator passed a model that ignores PLACEMENT writes"; exit 1; }
	grep 'AssertionError: lane 0: the walk did not move segment 0 to another index' $(SEARCH_FAULT)/placement.log \
		|| { tail -5 $(SEARCH_FAULT)/placement.log; echo "the generator failed, but not on segment 0 of lane 0"; exit 1; }

# Mutants of the changed logic, planted one at a time in a copy of the patched sources. Each must
# fail a run of the patched bench, all of which pass on the patched sources (search-sim).
SEARCH_MUTANTS := build/search_mutants
SEARCH_MUTANT_NAMES := length_ignores_manual length_floor_6 short_below_4 no_rearm reset_clear apply_any_cycle \
	idx_move_lane0
search_mutant_file_length_ignores_manual := ymir_correlator.sv
search_mutant_edit_length_ignores_manual := s/assign integ_length = !manual \&\& integ_log2/assign integ_length = integ_log2/
search_mutant_file_length_floor_6 := ymir_correlator.sv
search_mutant_edit_length_floor_6 := s/integ_log2 < AUTO_LOG2_MIN ? AUTO_LOG2_MIN/integ_log2 < 4'\''d6 ? 4'\''d6/
search_mutant_file_short_below_4 := ymir_correlator.sv
search_mutant_edit_short_below_4 := s/average_shift < AUTO_LOG2_MIN;/average_shift < 4'\''d4;/
search_mutant_file_no_rearm := ymir_allocator.sv
search_mutant_edit_no_rearm := /end else if (short_window) begin/,/end else if (walk_check) begin/s/walking <= 1'\''b1;/walking <= walking;/
search_mutant_file_reset_clear := ymir_allocator.sv
search_mutant_edit_reset_clear := /if (!rst_n) begin/{n;s/walking <= 1'\''b1;/walking <= 1'\''b0;/}
# Planted in lane 2 only, as the sign-off's mutation run draws it. In every lane it would be caught
# by lanes 0 and 3 of short_windows whether or not lane 2 holds a walk in manual mode.
search_mutant_file_apply_any_cycle := ymir_allocator.sv
search_mutant_edit_apply_any_cycle := s/assign allocator_move = sweep_apply \&\& !manual ? pending : '\''0;/logic planted;\n  initial planted = $$sformatf("%m") == "ymir_ec_tb.dut.u_lane2.u_allocator";\n  assign allocator_move = planted || sweep_apply \&\& !manual ? pending : '\''0;/
# Planted in lane 0 only, as the sign-off's mutation run drew it. Segment 0 keeps its index on an
# automatic move, and takes the walk's index when a register move of it lands in the same cycle.
search_mutant_file_idx_move_lane0 := ymir_allocator.sv
search_mutant_edit_idx_move_lane0 := s/assign seg_move = place_write | allocator_move;/&\n  logic planted;\n  initial planted = $$sformatf("%m") == "ymir_ec_tb.dut.u_lane0.u_allocator";/; \
	s/place_idx_q\[s\] <= place_idx;/place_idx_q[s] <= planted \&\& s == 0 \&\& allocator_move[s] ? target_idx[s] : place_idx;/; \
	s/place_idx_q\[s\] <= target_idx\[s\];/place_idx_q[s] <= planted \&\& s == 0 ? place_idx_q[s] : target_idx[s];/

.PHONY: search-mutants
search-mutants: $(SEARCH_STAMP)
	@rm -rf $(SEARCH_MUTANTS) && mkdir -p $(SEARCH_MUTANTS)
	$(foreach name,$(SEARCH_MUTANT_NAMES),mkdir -p $(SEARCH_MUTANTS)/$(name)/rtl/sim && \
		cp $(SEARCH)/rtl/*.sv $(SEARCH_MUTANTS)/$(name)/rtl/ && cp $(SEARCH)/rtl/sim/*.sv $(SEARCH_MUTANTS)/$(name)/rtl/sim/ && \
		sed -i '$(search_mutant_edit_$(name))' $(SEARCH_MUTANTS)/$(name)/rtl/$(search_mutant_file_$(name)) && \
		{ ! cmp -s $(SEARCH)/rtl/$(search_mutant_file_$(name)) $(SEARCH_MUTANTS)/$(name)/rtl/$(search_mutant_file_$(name)) \
			|| { echo "$(name): mutant not planted"; exit 1; }; } && \
		$(call search_bench,$(SEARCH_MUTANTS)/$(name),$(addprefix $(SEARCH_MUTANTS)/$(name)/,$(RTL) $(SIM_MODELS)) $(SEARCH_BENCH)) && \
		{ caught=; for args in $$(python3 scripts/bench_runs.py $(SEARCH_DESIGN)) $(SEARCH_EXTRA_RUNS); do \
			$(SEARCH_MUTANTS)/$(name)/Vymir_ec_tb $$args +period_ns=1.111 > $(SEARCH_MUTANTS)/$(name)/run.log 2>&1 \
				&& grep -q '^BENCH PASS' $(SEARCH_MUTANTS)/$(name)/run.log || { caught=$$args; break; }; done; \
		[ -n "$$caught" ] || { echo "$(name): every run passed the mutant"; exit 1; }; \
		echo "$(name): caught by $$caught, $$(grep -m1 -E '^MISMATCH|^BENCH FAIL|%Error|Assertion failed' \
			$(SEARCH_MUTANTS)/$(name)/run.log)"; } &&) true

# The 1.0 runs whose windows all end their fill in manual mode, with the released bench and
# vectors, on the patched RTL. The others run automatic mode with traffic.
SEARCH_MANUAL := build/search_manual
SEARCH_MANUAL_RUNS := strobes lags manual reset_read registers ranking

search-manual: $(SEARCH_MANUAL)/Vymir_ec_tb
	@$(call search_runs,$(SEARCH_MANUAL),$(addprefix +test=,$(SEARCH_MANUAL_RUNS)))

$(SEARCH_MANUAL)/Vymir_ec_tb: $(SEARCH_STAMP) $(BENCH)
	$(call search_bench,$(SEARCH_MANUAL),$(SEARCH_RTL) $(BENCH))

# the allocation record's runs at K = 7, repeated at K = 4 to 6 with the patched model, one lane
# at a time unless SEARCH_MODEL_JOBS is raised
SEARCH_MODEL_JOBS ?= 1

search-allocation-runs: $(SEARCH_STAMP)
	@mkdir -p build/search_allocation
	python3 $(SEARCH)/model/allocation_runs.py search --k 4 5 6 --seeds 1 2 3 4 --sweeps 8 --settle-within 4 \
		--jobs $(SEARCH_MODEL_JOBS) --json build/search_allocation/lanes.json | tee build/search_allocation/runs.log; \
		exit $${PIPESTATUS[0]}

# Release 1.2: eco/power.patch applied to a copy of the 1.1 RTL. The bench, its cases and the model
# are those of release 1.1, read from build/search. The copy is made again only when the content of
# the patch or of a copied file changes.
POWER := build/power
POWER_PATCH := eco/power.patch
POWER_STAMP := $(POWER)/sources.sha256
POWER_DESIGN := designs/ymir_ec_power.json
POWER_RTL := $(addprefix $(POWER)/,$(RTL) $(SIM_MODELS))

.PHONY: power-sources power-sim power-assert-fault

power-sources: $(POWER_STAMP)

power_sum = { sha256sum $(POWER_PATCH) && find $(SEARCH)/rtl -type f | LC_ALL=C sort | xargs sha256sum; } \
	| sha256sum | cut -d ' ' -f 1

$(POWER_STAMP): $(SEARCH_STAMP) FORCE
	@sum=$$($(power_sum)); \
	if [ "$$(cat $@ 2> /dev/null)" = "$$sum" ]; then echo "$(POWER) holds the patched sources"; exit 0; fi; \
	rm -rf $(POWER) && mkdir -p $(POWER) && cp -r $(SEARCH)/rtl $(POWER)/ \
		&& patch -p1 -s -d $(POWER) < $(POWER_PATCH) \
		|| { rm -rf $(POWER); echo "$(POWER_PATCH) does not apply"; exit 1; }; \
	echo "$$sum" > $@; echo "$(POWER) copied and patched, sum $$sum"

# every run of the 1.1 bench on the 1.2 RTL, as search-sim runs them
POWER_SIM := build/power_sim

power-sim: $(POWER_SIM)/Vymir_ec_tb
	@runs=$$(python3 scripts/bench_runs.py $(POWER_DESIGN)) || exit 1; \
	$(call search_runs,$(POWER_SIM),$$runs $(SEARCH_EXTRA_RUNS))

$(POWER_SIM)/Vymir_ec_tb: $(POWER_STAMP) $(SEARCH_STAMP)
	$(call search_bench,$(POWER_SIM),$(POWER_RTL) $(SEARCH_BENCH))

# A copy of the 1.2 RTL whose segment sums load one cycle late must fail a run first on a
# held-value assertion, and the same run must pass on the clean copy.
POWER_FAULT := build/power_fault
POWER_FAULT_RUN := +test=strobes

power-assert-fault: $(POWER_SIM)/Vymir_ec_tb
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/rtl/sim
	$(POWER_SIM)/Vymir_ec_tb $(POWER_FAULT_RUN) +period_ns=1.111 > $(POWER_FAULT)/clean.log 2>&1 \
		&& grep '^BENCH PASS' $(POWER_FAULT)/clean.log \
		|| { tail -20 $(POWER_FAULT)/clean.log; echo "the 1.2 sources failed $(POWER_FAULT_RUN)"; exit 1; }
	cp $(POWER)/rtl/*.sv $(POWER_FAULT)/rtl/ && cp $(POWER)/rtl/sim/*.sv $(POWER_FAULT)/rtl/sim/
	sed -i 's/assign sum_load = strobe_delay\[3\];/assign sum_load = strobe_delay[4];/' $(POWER_FAULT)/rtl/ymir_lane.sv
	! cmp -s $(POWER)/rtl/ymir_lane.sv $(POWER_FAULT)/rtl/ymir_lane.sv || { echo "fault not planted"; exit 1; }
	$(call search_bench,$(POWER_FAULT),$(addprefix $(POWER_FAULT)/,$(RTL) $(SIM_MODELS)) $(SEARCH_BENCH))
	! $(POWER_FAULT)/Vymir_ec_tb $(POWER_FAULT_RUN) +period_ns=1.111 > $(POWER_FAULT)/fault.log 2>&1 \
		|| { tail -20 $(POWER_FAULT)/fault.log; echo "the bench passed sums that load one cycle late"; exit 1; }
	grep -m1 -E '%Error|MISMATCH|BENCH FAIL|watchdog expired' $(POWER_FAULT)/fault.log \
		| grep -E 'Assertion failed in .*\.u_lane[0-7]\.(sum|estimate)_source' \
		|| { grep -m3 -E '%Error|MISMATCH|BENCH FAIL|watchdog expired' $(POWER_FAULT)/fault.log; \
			echo "the bench failed, but not first on a held-value assertion"; exit 1; }

# The mutants that survived sign-off's draws of the 1.2 lane, each planted in a copy of the 1.2
# RTL: the bench must fail the workload run first on the RTL assertion named with it. The
# sign-off's mutant runs compare outputs only, and these mutants change no output of the bench.
POWER_MUTANTS := build/power_mutants
POWER_MUTANT_LIST := tests/power/mutants.tsv

.PHONY: power-mutant-faults
power-mutant-faults: $(POWER_STAMP) $(POWER_MUTANT_LIST)
	@rm -rf $(POWER_MUTANTS) && mkdir -p $(POWER_MUTANTS)
	@grep -v '^#' $(POWER_MUTANT_LIST) | while IFS=$$'\t' read -r name file text mutant assertion; do \
		dir=$(POWER_MUTANTS)/$$name; \
		mkdir -p $$dir/rtl/sim && cp $(POWER)/rtl/*.sv $$dir/rtl/ && cp $(POWER)/rtl/sim/*.sv $$dir/rtl/sim/; \
		python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); \
			n = s.count(a); open(p, "w").write(s.replace(a, b)); sys.exit(n != 1)' $$dir/rtl/$$file "$$text" "$$mutant" \
			|| { echo "$$name: the text to mutate is not in $$file once"; exit 1; }; \
		$(call search_bench,$$dir,$(addprefix $$dir/,$(RTL) $(SIM_MODELS)) $(SEARCH_BENCH)) || exit 1; \
		! $$dir/Vymir_ec_tb +test=workload +period_ns=1.111 > $$dir/run.log 2>&1 \
			|| { tail -5 $$dir/run.log; echo "$$name: the bench passed the mutant"; exit 1; }; \
		first=$$(grep -m1 -E '%Error|MISMATCH|BENCH FAIL|watchdog expired' $$dir/run.log); echo "$$name: $$first"; \
		echo "$$first" | grep -q "$$assertion" || { echo "$$name: the bench failed, but not first on $$assertion"; exit 1; }; \
	done && echo "every surviving mutant fails the bench on its assertion"

# Release 1.2 against 1.1 through the registers that may hold a value unlike 1.1's, by a miter
# of both lanes from reset under the strobe and reset rules. The rest of the lane is paired
# register by register by the equivalence checker (power-equiv).
POWER_FORMAL := build/power_formal
POWER_SBY := tests/formal/power_pipeline.sby
POWER_FORMAL_FAULT := $(POWER_FORMAL)/fault_rtl

.PHONY: power-formal power-formal-fault

# $(call power_formal_task,TASK,STATUS) runs one task of the miter, which must end with STATUS
power_formal_task = mkdir -p $(POWER_FORMAL) && rm -f $(POWER_FORMAL)/$(1)/status; \
	sby --link -f -d $(POWER_FORMAL)/$(1) $(POWER_SBY) $(1) > $(POWER_FORMAL)/$(1).log 2>&1; \
	grep -E 'summary: .*(Elapsed clock|returned|failed assertion)|DONE' $(POWER_FORMAL)/$(1).log; \
	read -r result rest < $(POWER_FORMAL)/$(1)/status && [ "$$result" = $(2) ] \
		|| { grep -v Warning $(POWER_FORMAL)/$(1).log | tail -20; echo "power formal $(1): $(2) expected"; exit 1; }

power-formal: $(POWER_STAMP)
	@$(call power_formal_task,prove,PASS)

# A 1.2 copy whose segment sums load one cycle late must fail the same proof.
power-formal-fault: $(POWER_STAMP)
	rm -rf $(POWER_FORMAL_FAULT) && mkdir -p $(POWER_FORMAL_FAULT)/sim
	cp $(POWER)/rtl/*.sv $(POWER_FORMAL_FAULT)/ && cp $(POWER)/rtl/sim/*.sv $(POWER_FORMAL_FAULT)/sim/
	sed -i 's/assign sum_load = strobe_delay\[3\];/assign sum_load = strobe_delay[4];/' $(POWER_FORMAL_FAULT)/ymir_lane.sv
	! cmp -s $(POWER)/rtl/ymir_lane.sv $(POWER_FORMAL_FAULT)/ymir_lane.sv || { echo "fault not planted"; exit 1; }
	@$(call power_formal_task,fault,FAIL)
	@grep -q 'failed assertion .*power_pipeline\.sv' $(POWER_FORMAL)/fault.log \
		|| { echo "the fault run failed, but not on the miter's assertion"; exit 1; }

include tools/power_equiv.mk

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

# The 1.1 lanes are checked on their final layouts, against the floorplan of the 1.0 lane that
# both start from.
check-floorplan-search:
	$(foreach lane,$(SEARCH_LANE_BUILD) $(SEARCH_LANE_ECO_BUILD),\
		python3 scripts/check_floorplan.py lane $(lane)/6_final.def flow/lane/config.mk \
			--floorplan $(LANE_BUILD)/2_1_floorplan.def &&) true

# constraints before routing, at every level
early: lane-place top-synth
	signoff run signoff/ymir_lane.toml --early $(LANE_BUILD)/3_place.def --out build/signoff/ymir_lane.early
	signoff run signoff/ymir_ec.toml --early build/ymir_ec/synth/ymir_ec.v --out build/signoff/ymir_ec.early

# what CI runs on every landing, one step at a time
CI_STEPS := ci-lane ci-top ci-search ci-power lane-place lane-timing check-floorplan check-floorplan-fault \
	equiv equiv-fault xcheck xcheck-fault latency-fault early

ci-lane:
	signoff run signoff/ymir_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_lane

ci-top:
	signoff run signoff/ymir_ec.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

# the bench of release 1.1 on the patched copy of the sources
ci-search: search-sources
	signoff run signoff/ymir_ec_search.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_search

# the same bench on the 1.2 RTL
ci-power: power-sources
	signoff run signoff/ymir_lane_power.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_power

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the own checks of release 1.1
SEARCH_CHECKS := check-floorplan-search xcheck-search search-equiv search-equiv-fault search-top-same search-top-same-fault scan-shift-search \
	flat-timing-search flat-timing-eco-search clock-slew-search clock-slew-eco-search vt-share-search eco-budget-search \
	worst-paths-search

# the 1.1 function checks beyond the sign-off's: every bench run with allocation, the fault runs on
# the 1.0 RTL and on planted records, the 1.0 manual-mode runs, the changed logic's mutants and the
# allocation record's model runs at K = 4 to 6; then the lane pins over the views against flat timing
SEARCH_FUNCTION_CHECKS := search-sim search-fault search-manual search-mutants search-allocation-runs \
	lane-pin-views lane-pin-views-fault

# every level from the RTL to GDS, the sign-off command at each level, then the project's own checks,
# first for release 1.0 and then for release 1.1
signoff: signoff-lane signoff-top
	$(MAKE) signoff-top-eco
	$(MAKE) check-floorplan check-floorplan-fault xcheck xcheck-fault equiv equiv-fault \
		scan-shift scan-shift-fault flat-timing flat-timing-fault clock-slew clock-slew-fault \
		vt-share vt-share-fault eco-budget-fault eco-check-fault formal formal-fault latency-fault allocation-runs allocation-runs-fault allocation-fault flat-timing-eco \
		clock-slew-eco worst-paths worst-paths-fault
	$(MAKE) handoff
	$(MAKE) -j2 handoff-check
	$(MAKE) handoff-check-fault
	$(MAKE) signoff-search
	$(MAKE) $(SEARCH_CHECKS)
	$(MAKE) $(SEARCH_FUNCTION_CHECKS) SEARCH_MODEL_JOBS=4
	$(MAKE) handoff-search
	$(MAKE) -j2 handoff-check-search
	$(MAKE) reproducible-views REPRODUCIBLE_ALSO=handoff=$(HANDOFF)
	$(MAKE) reproducible-views-fault

# the same with the sign-off's release bars in every level's run
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-lane:
	$(MAKE) lane-route lane-gds lane-abstract
	signoff run signoff/ymir_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_lane

signoff-top: signoff-lane
	$(MAKE) top-route top-gds
	signoff run signoff/ymir_ec.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/ymir_ec

# SLVT share of the routed netlists, each level and the whole chip
VT_BUILD ?= build/targets/vt_share
VT_SCRIPT := scripts/vt_share.py
VT_LIMIT := 35
VT_LANE_NETLIST ?= $(LANE_BUILD)/6_final.v
VT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v

vt-share: $(VT_SCRIPT) $(VT_LANE_NETLIST) $(VT_TOP_NETLIST)
	@mkdir -p $(VT_BUILD)
	python3 $(VT_SCRIPT) $(VT_TOP_NETLIST) --block ymir_lane=$(VT_LANE_NETLIST) --limit $(VT_LIMIT) \
		> $(VT_BUILD)/summary.txt 2>&1; status=$$?; cat $(VT_BUILD)/summary.txt; exit $$status

# the same count on both revisions of release 1.1
vt-share-search:
	$(MAKE) --no-print-directory vt-share VT_BUILD=build/targets/vt_share_search \
		VT_LANE_NETLIST=$(SEARCH_LANE_BUILD)/6_final.v VT_TOP_NETLIST=$(SEARCH_TOP_BUILD)/6_final.v
	$(MAKE) --no-print-directory vt-share VT_BUILD=build/targets/vt_share_eco_search \
		VT_LANE_NETLIST=$(SEARCH_LANE_ECO_BUILD)/6_final.v VT_TOP_NETLIST=$(SEARCH_TOP_ECO_BUILD)/6_final.v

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
HANDOFF_WORK := build/handoff_work
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF TT
HANDOFF_THREADS := 4
comma := ,

# The constraints take from each layout the register clock pins that the sign-off helper chooses,
# in one reference session a set of corners below. The set SS,FF,TT gives one pin for all three,
# which left the lane's port slacks up to 1.9 ps from sign-off's, so each corner gets its own pin
# and its own files.
HANDOFF_REFERENCES := SS FF TT

# what the shift mode needs besides sign-off's constraints where the kit's own Liberty is read
HANDOFF_SHIFT_EXTRA := constraints/handoff/clock_gates.sdc

handoff_build_base_ymir_lane = $(LANE_BUILD)
handoff_build_base_ymir_ec = $(TOP_BUILD)
handoff_build_eco_ymir_lane = $(LANE_ECO_BUILD)
handoff_build_eco_ymir_ec = $(TOP_ECO_BUILD)
handoff_build_search_ymir_lane = $(SEARCH_LANE_BUILD)
handoff_build_search_ymir_ec = $(SEARCH_TOP_BUILD)
handoff_build_eco_search_ymir_lane = $(SEARCH_LANE_ECO_BUILD)
handoff_build_eco_search_ymir_ec = $(SEARCH_TOP_ECO_BUILD)
handoff_build_power_ymir_lane = $(POWER_LANE_BUILD)
handoff_build_power_ymir_ec = $(POWER_TOP_BUILD)
handoff_build_eco_power_ymir_lane = $(POWER_LANE_ECO_BUILD)
handoff_build_eco_power_ymir_ec = $(POWER_TOP_ECO_BUILD)
handoff_build = $(handoff_build_$(1)_$(2))
# the base lane's views from sign-off's extraction; the ECO lane's abstract is written from it
handoff_views = $(if $(filter base_ymir_lane,$(1)_$(2)),views,abstract)
HANDOFF_REVISIONS := base eco
HANDOFF_SEARCH_REVISIONS := search eco_search
HANDOFF_POWER_REVISIONS := power eco_power
# the revisions under the ECO's constraints
handoff_eco = $(filter eco eco_search eco_power,$(1))
handoff_lane = $(if $(filter ymir_ec,$(2)),$(abspath $(HANDOFF)/$(1)/ymir_lane))
handoff_view = $(patsubst SS,slow,$(patsubst FF,fast,$(patsubst TT,typical,$(1))))
# the file that a chip team reads for one revision, level, mode and corner
handoff_sdc = $(if $(call handoff_eco,$(1)),eco/)$(2).$(3)$(if $(word 2,$(HANDOFF_REFERENCES)),.$(4)).sdc

# The router's own extraction of the base layouts put the lane's port slacks up to 13 ps at SS
# from sign-off's, which reads OpenROAD's. The base is therefore extracted again as the ECO
# extracts it. The 1.1 layouts carry that extraction already.
# $(call handoff_extract,REVISION,LEVEL) and $(call handoff_copy,REVISION,LEVEL)
handoff_extract = $(call eco_extract,$(call handoff_build,$(1),$(2))/6_final.def,$(HANDOFF)/$(1)/$(2)/6_final.spef,\
	$(LANE_LEFS) $(if $(call handoff_lane,$(1),$(2)),$(call handoff_lane,$(1),$(2))/ymir_lane.lef),$(HANDOFF_WORK)/$(1)/$(2)/extract.log)
handoff_copy = cp $(call handoff_build,$(1),$(2))/6_final.spef $(HANDOFF)/$(1)/$(2)/
handoff_parasitics_base = $(call handoff_extract,base,$(1))
handoff_parasitics_eco = $(call handoff_copy,eco,$(1))
handoff_parasitics_search = $(call handoff_copy,search,$(1))
handoff_parasitics_eco_search = $(call handoff_copy,eco_search,$(1))
# The 1.2 base lane carries OpenROAD's extraction of its routed DEF, which its views and sign-off
# read; its top and the extended-temperature levels carry the extraction of their own build.
handoff_parasitics_power = cp $(call handoff_build,power,$(1))/$(if $(filter ymir_lane,$(1)),extracted,6_final).spef \
	$(HANDOFF)/power/$(1)/6_final.spef
handoff_parasitics_eco_power = $(call handoff_copy,eco_power,$(1))
# The 1.2 lanes also hand off their views of each mode, the LEF and the Liberty views at each corner.
handoff_mode_views = $(foreach mode,$(VIEWS_MODES),mkdir -p $(HANDOFF)/$(1)/$(2)/views_$(mode) && \
	cp $(addprefix $(call handoff_build,$(1),$(2))/views_$(mode)/,$(2).lef $(foreach corner,slow fast typical,$(2)_$(corner).lib)) \
	$(HANDOFF)/$(1)/$(2)/views_$(mode)/ &&) true
handoff_extra_power_ymir_lane = $(call handoff_mode_views,power,ymir_lane)
handoff_extra_eco_power_ymir_lane = $(call handoff_mode_views,eco_power,ymir_lane)

# $(call handoff_reference,REVISION,LEVEL,MODE,CORNERS) records the helper's choice on the folder's netlist
handoff_reference = log=$(HANDOFF_WORK)/$(1)/$(2)/$(3).$(subst $(comma),_,$(4)); \
	PLATFORM_DIR=$(HANDOFF_PLATFORM) REFERENCE_CORNERS="$(subst $(comma), ,$(4))" LAYOUT_DESIGN=$(2) \
	LAYOUT_LEFS="$(ECO_TECH_LEF) $(LANE_LEFS) $(if $(call handoff_lane,$(1),$(2)),$(call handoff_lane,$(1),$(2))/ymir_lane.lef)" \
	LAYOUT_NETLIST=$(abspath $(HANDOFF)/$(1)/$(2))/6_final.v LAYOUT_SPEF=$(abspath $(HANDOFF)/$(1)/$(2))/6_final.spef \
	LAYOUT_SDC=$(abspath constraints$(if $(call handoff_eco,$(1)),/eco))/$(2).$(3).sdc REFERENCE_OUT=$$log.txt \
	$(if $(filter shift,$(3)),LAYOUT_SDC_FIRST=$(abspath $(HANDOFF_SHIFT_EXTRA))) \
	$(if $(call handoff_lane,$(1),$(2)),TOP_LANE_LIBS=$(call handoff_lane,$(1),$(2))) \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_reference.tcl > $$log.log 2>&1 \
	|| { tail -20 $$log.log; echo "reference session failed, log in $$log.log"; exit 1; }

# $(call handoff_level,REVISION,LEVEL) copies a level's views and writes its constraints, then the checksums
define handoff_level
	rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	cp $(addprefix $(call handoff_build,$(1),$(2))/,6_final.gds 6_final.v $(call handoff_views,$(1),$(2))/$(2).lef \
		$(foreach corner,slow fast typical,$(call handoff_views,$(1),$(2))/$(2)_$(corner).lib)) $(HANDOFF)/$(1)/$(2)/
	$(call handoff_parasitics_$(1),$(2))
	$(foreach mode,$(HANDOFF_MODES),$(foreach set,$(HANDOFF_REFERENCES),$(call handoff_reference,$(1),$(2),$(mode),$(set));))
	python3 scripts/handoff_sdc.py $(2) $(HANDOFF)/$(1)/$(2) $(if $(call handoff_eco,$(1)),--eco) \
		--shift-extra $(HANDOFF_SHIFT_EXTRA) --references \
		$(foreach mode,$(HANDOFF_MODES),$(foreach set,$(HANDOFF_REFERENCES),$(HANDOFF_WORK)/$(1)/$(2)/$(mode).$(subst $(comma),_,$(set)).txt))
	$(or $(handoff_extra_$(1)_$(2)),true)
	cd $(HANDOFF)/$(1)/$(2) && sha256sum $$(find . -type f ! -name SHA256SUMS -printf '%P\n' | sort) > SHA256SUMS
endef

handoff: lane-gds lane-abstract top-gds top-abstract
	$(MAKE) --no-print-directory handoff-base
	$(MAKE) --no-print-directory lane-eco top-eco
	$(MAKE) --no-print-directory handoff-eco
	@ls -R $(HANDOFF)

# The folders alone, from the layouts as they stand. The extraction runs on 4 threads too, so
# that both revisions' folders can be written side by side.
handoff-base handoff-eco handoff-search-base handoff-search-eco handoff-power-base handoff-power-eco: \
	ECO_THREADS := $(HANDOFF_THREADS)

handoff-base:
	$(call handoff_level,base,ymir_lane)
	$(call handoff_level,base,ymir_ec)
	cp $(HANDOFF_DOCS) $(HANDOFF)/base/

handoff-eco:
	$(call handoff_level,eco,ymir_lane)
	$(call handoff_level,eco,ymir_ec)
	cp $(HANDOFF_DOCS) runs/eco.rst $(HANDOFF)/eco/

# release 1.1: each revised lane, and the 1.0 top over it
handoff-search:
	$(MAKE) --no-print-directory search-layouts
	$(MAKE) --no-print-directory handoff-search-base
	$(MAKE) --no-print-directory handoff-search-eco
	@ls -R $(HANDOFF)/search $(HANDOFF)/eco_search

handoff-search-base:
	$(call handoff_level,search,ymir_lane)
	$(call handoff_level,search,ymir_ec)
	cp $(HANDOFF_DOCS) runs/search_eco.rst $(HANDOFF)/search/

handoff-search-eco:
	$(call handoff_level,eco_search,ymir_lane)
	$(call handoff_level,eco_search,ymir_ec)
	cp $(HANDOFF_DOCS) runs/eco.rst runs/search_eco.rst $(HANDOFF)/eco_search/

# release 1.2: both revisions over the 1.2 lanes, each lane with its views of each mode
.PHONY: handoff-power handoff-power-base handoff-power-eco
handoff-power:
	$(MAKE) --no-print-directory power-sources power-lane power-lane-eco power-top power-top-eco power-mode-views
	$(MAKE) --no-print-directory handoff-power-base
	$(MAKE) --no-print-directory handoff-power-eco
	@ls -R $(HANDOFF)/power $(HANDOFF)/eco_power

handoff-power-base:
	$(call handoff_level,power,ymir_lane)
	$(call handoff_level,power,ymir_ec)
	cp $(HANDOFF_DOCS) runs/power_recovery.rst $(HANDOFF)/power/

handoff-power-eco:
	$(call handoff_level,eco_power,ymir_lane)
	$(call handoff_level,eco_power,ymir_ec)
	cp $(HANDOFF_DOCS) runs/eco.rst runs/power_recovery.rst $(HANDOFF)/eco_power/

# The hand-off read on its own, with the kit's Liberty, one session a revision, level, mode and
# corner. Every port's worst setup and hold slack must be within 1 ps of sign-off's.
HANDOFF_CHECK := build/handoff_check
HANDOFF_SIGNOFF := build/signoff
HANDOFF_LIMIT_PS := 1

# $(call handoff_session,REVISION FOLDER,LEVEL,SDC,CORNER,REPORT)
handoff_session = PLATFORM_DIR=$(HANDOFF_PLATFORM) LAYOUT_CORNER=$(call handoff_view,$(4)) LAYOUT_DESIGN=$(2) \
	HANDOFF_LEVEL=$(abspath $(1)/$(2)) LAYOUT_SDC=$(abspath $(1)/$(2)/$(3)) CHECK_OUT=$(abspath $(5)) \
	$(if $(filter ymir_ec,$(2)),TOP_LANE_LIBS=$(abspath $(1)/ymir_lane)) \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/scripts/handoff_check.tcl > $(5:.tsv=.log) 2>&1

handoff_report = $(HANDOFF_CHECK)/$(1)/$(2).$(3).$(4).tsv
handoff_signoff = $(HANDOFF_SIGNOFF)/$(2)$(addprefix _,$(filter-out base,$(1)))/timing/$(3)/$(4)/sta.tsv
# $(call handoff_runs,FUNCTION,REVISIONS)
handoff_runs = $(foreach revision,$(2),$(foreach level,ymir_lane ymir_ec,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(call $(1),$(revision),$(level),$(mode),$(corner))))))
handoff_run = --run "$(1) $(2) $(3)" $(4) $(call handoff_report,$(1),$(2),$(3),$(4)) $(call handoff_signoff,$(1),$(2),$(3),$(4))

define handoff_check_rule
$(call handoff_report,$(1),$(2),$(3),$(4)): flow/scripts/handoff_check.tcl flow/scripts/top_libs.tcl \
		$(HANDOFF)/$(1)/$(2)/SHA256SUMS $(if $(filter ymir_ec,$(2)),$(HANDOFF)/$(1)/ymir_lane/SHA256SUMS)
	@mkdir -p $$(@D)
	$$(call handoff_session,$(HANDOFF)/$(1),$(2),$(call handoff_sdc,$(1),$(2),$(3),$(4)),$(4),$$@) \
		|| { rm -f $$@; tail -20 $$(@:.tsv=.log); echo "timing session failed, log in $$(@:.tsv=.log)"; exit 1; }
endef
handoff_check_eval = $(eval $(call handoff_check_rule,$(1),$(2),$(3),$(4)))
$(call handoff_runs,handoff_check_eval,$(HANDOFF_REVISIONS) $(HANDOFF_SEARCH_REVISIONS) $(HANDOFF_POWER_REVISIONS))

# $(call handoff_compare,REVISIONS,SUMMARY) checks the folders' checksums and compares every session
define handoff_compare
	$(foreach folder,$(foreach revision,$(1),$(foreach level,ymir_lane ymir_ec,$(HANDOFF)/$(revision)/$(level))),\
		(cd $(folder) && sha256sum --check --quiet SHA256SUMS) || { echo "$(folder) differs from its checksums"; exit 1; };)
	python3 scripts/handoff_check.py check --limit-ps $(HANDOFF_LIMIT_PS) --inputs $(HANDOFF_PLATFORM)/lib $(HANDOFF) \
		$(call handoff_runs,handoff_run,$(1)) > $(2) 2>&1; \
		status=$$?; cat $(2); exit $$status
endef

# sessions of 4 threads, so that make -j2 stays within 8
handoff-check: $(call handoff_runs,handoff_report,$(HANDOFF_REVISIONS)) scripts/handoff_check.py
	$(call handoff_compare,$(HANDOFF_REVISIONS),$(HANDOFF_CHECK)/summary.txt)

# the 1.1 folders against the 1.1 sign-off runs
handoff-check-search: $(SEARCH_SIGNOFF_FILES) $(call handoff_runs,handoff_report,$(HANDOFF_SEARCH_REVISIONS)) \
		scripts/handoff_check.py
	$(call handoff_compare,$(HANDOFF_SEARCH_REVISIONS),$(HANDOFF_CHECK)/summary_search.txt)

# the 1.2 folders against the 1.2 sign-off runs
.PHONY: handoff-check-power
handoff-check-power: $(POWER_SIGNOFF_FILES) $(call handoff_runs,handoff_report,$(HANDOFF_POWER_REVISIONS)) \
		scripts/handoff_check.py
	$(call handoff_compare,$(HANDOFF_POWER_REVISIONS),$(HANDOFF_CHECK)/summary_power.txt)

# The session must fail on the base lane's folder without its parasitics, and again without its
# port constraints. The comparison must fail on a copy of a report in which one port's paths are
# 2 ps worse, and on one with a line that it cannot read.
HANDOFF_FAULT := $(HANDOFF_CHECK)/fault
HANDOFF_FAULT_REPORT := $(call handoff_report,base,ymir_lane,func,SS)
HANDOFF_FAULT_RUN := "base ymir_lane func" SS
HANDOFF_FAULT_FILES := 6_final.spef ymir_lane.ports$(if $(word 2,$(HANDOFF_REFERENCES)),.SS).sdc

# $(call handoff_fault_check,REPORT,LOG) compares a planted report with sign-off's
handoff_fault_check = ! python3 scripts/handoff_check.py check --limit-ps $(HANDOFF_LIMIT_PS) \
	--inputs $(HANDOFF_PLATFORM)/lib $(HANDOFF) $(HANDOFF_FAULT) --run $(HANDOFF_FAULT_RUN) $(1) \
	$(call handoff_signoff,base,ymir_lane,func,SS) > $(2) 2>&1

handoff-check-fault: $(HANDOFF_FAULT_REPORT) scripts/handoff_check.py
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	$(foreach file,$(HANDOFF_FAULT_FILES),mkdir -p $(HANDOFF_FAULT)/$(file) && \
		cp -al $(HANDOFF)/base/ymir_lane $(HANDOFF_FAULT)/$(file)/ && rm $(HANDOFF_FAULT)/$(file)/ymir_lane/$(file) && \
		{ ! $(call handoff_session,$(HANDOFF_FAULT)/$(file),ymir_lane,$(call handoff_sdc,base,ymir_lane,func,SS),SS,\
			$(HANDOFF_FAULT)/$(file)/report.tsv) || { echo "the session ran without $(file)"; exit 1; }; } && \
		{ grep '^Error' $(HANDOFF_FAULT)/$(file)/report.log | grep -F '$(file)' \
			|| { tail -5 $(HANDOFF_FAULT)/$(file)/report.log; echo "the session failed, but not on $(file)"; exit 1; }; } &&) true
	python3 scripts/handoff_check.py plant $(HANDOFF_FAULT_REPORT) $(HANDOFF_FAULT)/worse.tsv --ps -2 \
		> $(HANDOFF_FAULT)/planted.txt || { cat $(HANDOFF_FAULT)/planted.txt; exit 1; }
	cat $(HANDOFF_FAULT)/planted.txt
	! cmp -s $(HANDOFF_FAULT_REPORT) $(HANDOFF_FAULT)/worse.tsv || { echo "fault not planted"; exit 1; }
	$(call handoff_fault_check,$(HANDOFF_FAULT)/worse.tsv,$(HANDOFF_FAULT)/worse.txt) \
		|| { cat $(HANDOFF_FAULT)/worse.txt; echo "the comparison passed a port 2 ps worse"; exit 1; }
	port=$$(sed -n 's/^planted: port \([^ ]*\) .*/\1/p' $(HANDOFF_FAULT)/planted.txt); \
		grep -F " at port $$port " $(HANDOFF_FAULT)/worse.txt \
		|| { cat $(HANDOFF_FAULT)/worse.txt; echo "the comparison failed, but not on $$port"; exit 1; }
	sed '$$i slack\tmax\tsetup\tunreadable' $(HANDOFF_FAULT_REPORT) > $(HANDOFF_FAULT)/unreadable.tsv
	$(call handoff_fault_check,$(HANDOFF_FAULT)/unreadable.tsv,$(HANDOFF_FAULT)/unreadable.txt) \
		|| { cat $(HANDOFF_FAULT)/unreadable.txt; echo "the comparison passed a line it could not read"; exit 1; }
	grep 'unparsed line' $(HANDOFF_FAULT)/unreadable.txt

# Every level and revision is streamed out and extracted twice from the build's databases, one
# build after the other in folders of their own. Both must equal each other byte for byte, and the
# build's own layouts and ECO parasitics too.
REPRODUCIBLE := build/reproducible_views
REPRODUCIBLE_VIEWS := $(foreach revision,base eco,$(foreach level,ymir_lane ymir_ec,\
	$(revision)/$(level)/6_final.gds $(revision)/$(level)/6_final.spef))
# further folders to compare, as NAME=FOLDER; make signoff adds the hand-off
REPRODUCIBLE_ALSO ?=

reproducible_lane_lef = $(if $(filter eco,$(1)),$(LANE_ECO_ABSTRACT),$(LANE_ABSTRACT))/ymir_lane.lef
# the top's layout inputs, with the lane's layout from the same folder
reproducible_top_inputs = $(filter-out TOP_LANE_GDS=%,$(if $(filter eco,$(1)),$(TOP_ECO_LAYOUT_INPUTS),$(TOP_INPUTS))) \
	TOP_LANE_GDS=$(abspath $(2))/6_final.gds

# $(call reproducible_level,FOLDER,REVISION,LEVEL) writes a level's layout and parasitics into FOLDER/REVISION/LEVEL
reproducible_level = mkdir -p $(1)/$(2)/$(3)/logs && ln -s $(abspath $(call handoff_build,$(2),$(3)))/6_final.def $(1)/$(2)/$(3)/ \
	&& { $(if $(filter ymir_lane,$(3)),$(call lane_stream,$(1)/$(2)/$(3)),\
		$(call top_stream,$(1)/$(2)/$(3),$(call reproducible_top_inputs,$(2),$(1)/$(2)/ymir_lane))); } \
	> $(1)/$(2)/$(3)/stream.log 2>&1 || { tail -20 $(1)/$(2)/$(3)/stream.log; exit 1; }; \
	$(call eco_extract,$(call handoff_build,$(2),$(3))/6_final.def,$(1)/$(2)/$(3)/6_final.spef,\
		$(LANE_LEFS) $(if $(filter ymir_ec,$(3)),$(call reproducible_lane_lef,$(2))),$(1)/$(2)/$(3)/extract.log)

define reproducible_build
	@echo "$(1) build from $$(date -u '+%F %T')"
	$(call reproducible_level,$(REPRODUCIBLE)/$(1),base,ymir_lane)
	$(call reproducible_level,$(REPRODUCIBLE)/$(1),base,ymir_ec)
	$(call reproducible_level,$(REPRODUCIBLE)/$(1),eco,ymir_lane)
	$(call reproducible_level,$(REPRODUCIBLE)/$(1),eco,ymir_ec)
	@echo "$(1) build until $$(date -u '+%F %T')"
endef

# $(call reproducible_compare,FOLDERS,SUMMARY) compares the views of NAME=FOLDER pairs, the reference first
reproducible_compare = python3 scripts/compare_views.py $(addprefix --folder ,$(1)) --partial build $(REPRODUCIBLE_VIEWS) \
	> $(2) 2>&1

reproducible-views reproducible-views-fault: ECO_THREADS := $(HANDOFF_THREADS)

reproducible-views: lane-abstract lane-gds top-gds lane-eco top-eco scripts/compare_views.py
	rm -rf $(REPRODUCIBLE) && mkdir -p $(REPRODUCIBLE)
	$(call reproducible_build,first)
	$(call reproducible_build,second)
	$(foreach revision,base eco,$(foreach level,ymir_lane ymir_ec,mkdir -p $(REPRODUCIBLE)/build/$(revision)/$(level) && \
		ln -s $(abspath $(call handoff_build,$(revision),$(level)))/6_final.gds $(REPRODUCIBLE)/build/$(revision)/$(level)/ &&)) \
		$(foreach level,ymir_lane ymir_ec,ln -s $(abspath $(call handoff_build,eco,$(level)))/6_final.spef \
			$(REPRODUCIBLE)/build/eco/$(level)/ &&) true
	$(call reproducible_compare,first=$(REPRODUCIBLE)/first second=$(REPRODUCIBLE)/second \
		build=$(REPRODUCIBLE)/build $(REPRODUCIBLE_ALSO),$(REPRODUCIBLE)/summary.txt); \
		status=$$?; cat $(REPRODUCIBLE)/summary.txt; exit $$status

# The comparison must fail on a copy of the first build whose base lane is written again by the
# flow's own stream-out and extraction, without the dates cleared, and must stop when a view is
# missing. The clearing must stop on a cut GDS and on a SPEF without a date, leaving both as they were.
REPRODUCIBLE_FAULT := $(REPRODUCIBLE)/fault
REPRODUCIBLE_DATED := $(REPRODUCIBLE_FAULT)/dated/base/ymir_lane

reproducible-views-fault: lane-gds scripts/compare_views.py scripts/clear_dates.py
	test -d $(REPRODUCIBLE)/first || { echo "no build in $(REPRODUCIBLE): make reproducible-views"; exit 1; }
	rm -rf $(REPRODUCIBLE_FAULT) && mkdir -p $(REPRODUCIBLE_FAULT)
	cp -al $(REPRODUCIBLE)/first $(REPRODUCIBLE_FAULT)/dated
	rm -rf $(REPRODUCIBLE_DATED) && mkdir -p $(REPRODUCIBLE_DATED)/logs && ln -s $(abspath $(LANE_BUILD))/6_final.def $(REPRODUCIBLE_DATED)/
	$(call layout,$(LANE_CONFIG),$(REPRODUCIBLE_DATED),SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) do-gds) \
		> $(REPRODUCIBLE_DATED)/stream.log 2>&1 || { tail -20 $(REPRODUCIBLE_DATED)/stream.log; exit 1; }
	$(call eco_extract_session,$(LANE_BUILD)/6_final.def,$(REPRODUCIBLE_DATED)/6_final.spef,$(LANE_LEFS),\
		$(REPRODUCIBLE_DATED)/extract.log) || { tail -20 $(REPRODUCIBLE_DATED)/extract.log; exit 1; }
	! $(call reproducible_compare,first=$(REPRODUCIBLE)/first \
		dated=$(REPRODUCIBLE_FAULT)/dated,$(REPRODUCIBLE_FAULT)/dated.txt) \
		|| { cat $(REPRODUCIBLE_FAULT)/dated.txt; echo "the comparison passed views written with their dates"; exit 1; }
	grep -E '^base/ymir_lane/6_final\.gds: dated differs from first at byte [0-9]+, in record BGNLIB' $(REPRODUCIBLE_FAULT)/dated.txt \
		&& grep -E '^base/ymir_lane/6_final\.spef: dated differs from first at line [0-9]+: .\*DATE "' $(REPRODUCIBLE_FAULT)/dated.txt \
		&& grep '^VIEWS FAIL 2 of 8 ' $(REPRODUCIBLE_FAULT)/dated.txt \
		|| { cat $(REPRODUCIBLE_FAULT)/dated.txt; echo "the comparison failed, but not on the dates of the base lane alone"; exit 1; }
	rm $(REPRODUCIBLE_FAULT)/dated/eco/ymir_ec/6_final.spef
	$(call reproducible_compare,first=$(REPRODUCIBLE)/first \
		dated=$(REPRODUCIBLE_FAULT)/dated,$(REPRODUCIBLE_FAULT)/missing.txt); status=$$?; \
		[ $$status -eq 2 ] || { cat $(REPRODUCIBLE_FAULT)/missing.txt; echo "the comparison gave exit $$status without a view"; exit 1; }
	grep '^ERROR missing view dated: eco/ymir_ec/6_final.spef' $(REPRODUCIBLE_FAULT)/missing.txt
	head -c 100000 $(REPRODUCIBLE)/first/base/ymir_lane/6_final.gds > $(REPRODUCIBLE_FAULT)/cut.gds
	head -100 $(REPRODUCIBLE)/first/base/ymir_lane/6_final.spef | sed '/^\*DATE/d' \
		> $(REPRODUCIBLE_FAULT)/undated.spef
	$(foreach file,cut.gds undated.spef,cp $(REPRODUCIBLE_FAULT)/$(file) $(REPRODUCIBLE_FAULT)/$(file).before && \
		{ python3 scripts/clear_dates.py $(REPRODUCIBLE_FAULT)/$(file) > $(REPRODUCIBLE_FAULT)/$(file).txt 2>&1; status=$$?; \
		cat $(REPRODUCIBLE_FAULT)/$(file).txt; [ $$status -eq 2 ] || { echo "the clearing gave exit $$status on $(file)"; exit 1; }; } && \
		{ cmp $(REPRODUCIBLE_FAULT)/$(file) $(REPRODUCIBLE_FAULT)/$(file).before || { echo "the clearing changed $(file)"; exit 1; }; } &&) true

# Release 1.2: every level of both revisions streamed out and extracted twice from the build's
# databases, one build after the other, and compared with each other, with the build's own
# layouts and parasitics and with any further folders named in REPRODUCIBLE_POWER_ALSO.
REPRODUCIBLE_POWER := build/reproducible_views_power
REPRODUCIBLE_POWER_VIEWS := $(foreach revision,$(HANDOFF_POWER_REVISIONS),$(foreach level,ymir_lane ymir_ec,\
	$(revision)/$(level)/6_final.gds $(revision)/$(level)/6_final.spef))
REPRODUCIBLE_POWER_ALSO ?=

reproducible_power_lane = $(call handoff_build,$(1),ymir_lane)
reproducible_power_stream_ymir_lane = $(call layout,$(POWER_CONFIG),$(2),SYNTH_NETLIST_FILES=$(abspath $(POWER_NETLIST)) do-gds) \
	&& python3 $(LANE_CLEAR_DATES) $(2)/6_final.gds
reproducible_power_stream_ymir_ec = $(call top_stream,$(2),TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_LANE_LEF=$(abspath $(call reproducible_power_lane,$(1)))/abstract/ymir_lane.lef \
	TOP_LANE_LIBS=$(abspath $(call reproducible_power_lane,$(1)))/abstract TOP_LANE_GDS=$(abspath $(2)/../ymir_lane)/6_final.gds)
# the build's own file of a view
reproducible_power_spef = $(call handoff_build,$(1),$(2))/$(if $(filter power_ymir_lane,$(1)_$(2)),extracted,6_final).spef

# $(call reproducible_power_level,FOLDER,REVISION,LEVEL)
reproducible_power_level = mkdir -p $(1)/$(2)/$(3)/logs && ln -s $(abspath $(call handoff_build,$(2),$(3)))/6_final.def $(1)/$(2)/$(3)/ \
	&& { $(call reproducible_power_stream_$(3),$(2),$(1)/$(2)/$(3)); } > $(1)/$(2)/$(3)/stream.log 2>&1 \
	|| { tail -20 $(1)/$(2)/$(3)/stream.log; exit 1; }; \
	$(call eco_extract,$(call handoff_build,$(2),$(3))/6_final.def,$(1)/$(2)/$(3)/6_final.spef,\
		$(LANE_LEFS) $(if $(filter ymir_ec,$(3)),$(call reproducible_power_lane,$(2))/abstract/ymir_lane.lef),$(1)/$(2)/$(3)/extract.log)

define reproducible_power_build
	@echo "$(1) build from $$(date -u '+%F %T')"
	$(foreach revision,$(HANDOFF_POWER_REVISIONS),$(foreach level,ymir_lane ymir_ec,
	$(call reproducible_power_level,$(REPRODUCIBLE_POWER)/$(1),$(revision),$(level))))
	@echo "$(1) build until $$(date -u '+%F %T')"
endef

.PHONY: reproducible-views-power
reproducible-views-power: ECO_THREADS := $(HANDOFF_THREADS)
reproducible-views-power: scripts/compare_views.py
	$(MAKE) --no-print-directory power-sources power-lane power-lane-eco power-top power-top-eco
	rm -rf $(REPRODUCIBLE_POWER) && mkdir -p $(REPRODUCIBLE_POWER)
	$(call reproducible_power_build,first)
	$(call reproducible_power_build,second)
	$(foreach revision,$(HANDOFF_POWER_REVISIONS),$(foreach level,ymir_lane ymir_ec,\
		mkdir -p $(REPRODUCIBLE_POWER)/build/$(revision)/$(level) && \
		ln -s $(abspath $(call handoff_build,$(revision),$(level)))/6_final.gds $(REPRODUCIBLE_POWER)/build/$(revision)/$(level)/ && \
		ln -s $(abspath $(call reproducible_power_spef,$(revision),$(level))) \
			$(REPRODUCIBLE_POWER)/build/$(revision)/$(level)/6_final.spef &&)) true
	python3 scripts/compare_views.py $(addprefix --folder ,first=$(REPRODUCIBLE_POWER)/first second=$(REPRODUCIBLE_POWER)/second \
		build=$(REPRODUCIBLE_POWER)/build $(REPRODUCIBLE_POWER_ALSO)) --partial build $(REPRODUCIBLE_POWER_VIEWS) \
		> $(REPRODUCIBLE_POWER)/summary.txt 2>&1; status=$$?; cat $(REPRODUCIBLE_POWER)/summary.txt; exit $$status

# Whole sign-off of release 1.2: each lane ahead of its top, both revisions, then the project's
# own checks of the 1.2 databases, the function checks, the hand-off, its check against the runs
# and the reproduced views. The checks whose items stand open in signoff/pending run last, and
# the target fails while any of them fails.
POWER_SIGNOFF := build/signoff
POWER_CHECKS := check-floorplan-power xcheck-power scan-shift-power flat-timing-power flat-timing-eco-power \
	clock-slew-power clock-slew-eco-power vt-share-power eco-budget-power power-top-same power-clock-insertion-fault \
	worst-paths-power power-breakdown power-breakdown-fault
POWER_FUNCTION_CHECKS := power-sim power-assert-fault power-mutant-faults power-formal-fault mode-pin-views-power
POWER_OPEN_CHECKS := power-clock-insertion power-equiv power-formal

.PHONY: signoff-power release-power power-open-checks signoff-lane-power signoff-top-power signoff-lane-eco-power \
	signoff-top-eco-power
signoff-power: signoff-top-power
	$(MAKE) signoff-top-eco-power
	$(MAKE) $(POWER_CHECKS)
	$(MAKE) $(POWER_FUNCTION_CHECKS)
	$(MAKE) handoff-power
	$(MAKE) -j2 handoff-check-power
	$(MAKE) reproducible-views-power REPRODUCIBLE_POWER_ALSO=handoff=$(HANDOFF)
	$(MAKE) power-open-checks

release-power:
	$(MAKE) signoff-power SIGNOFF_FLAGS=--release

signoff-lane-power:
	$(MAKE) power-sources power-lane
	signoff run signoff/ymir_lane_power.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(POWER_SIGNOFF)/ymir_lane_power

signoff-top-power: signoff-lane-power
	$(MAKE) power-top
	signoff run signoff/ymir_ec_power.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(POWER_SIGNOFF)/ymir_ec_power

signoff-lane-eco-power:
	$(MAKE) power-sources power-lane-eco
	signoff run signoff/ymir_lane_eco_power.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(POWER_SIGNOFF)/ymir_lane_eco_power

signoff-top-eco-power: signoff-lane-eco-power
	$(MAKE) power-top-eco
	signoff run signoff/ymir_ec_eco_power.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(POWER_SIGNOFF)/ymir_ec_eco_power

# each check whose item stands open is run to its end; the target names those that fail
power-open-checks:
	@failed=; for check in $(POWER_OPEN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "open checks that failed, each listed in signoff/pending:$$failed"; exit 1; fi; \
	echo "every open check passed: remove their rows from signoff/pending"

# pin order of both levels for integration, from the routed layouts
pin-order: lane-abstract top-route
	python3 scripts/pin_order.py --lane-lef $(LANE_ABSTRACT)/ymir_lane.lef --top-def $(TOP_BUILD)/6_final.def \
		--revision "commit $$(git rev-parse --short HEAD)" --out doc/pin_order.rst

clean:
	rm -rf build/*
