# continuous integration, run by .ci/run
CI_OUT := build/ci
LANE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tracker_lane.json'))['files']))")

.PHONY: ci ci-model ci-bench ci-stop-race ci-reset ci-gating ci-flow ci-equiv ci-early

ci: ci-model ci-bench ci-stop-race ci-reset ci-gating ci-flow ci-equiv ci-early
	@echo "CI passed"

# model self-test, and the committed cases equal the generator's output
ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	python3 model/make_lane_cases.py
	git diff --exit-code --stat -- tests/cases

# A stop written in the cycle of a pass start once left the bank waiting forever. The run takes
# about 30 s, more than the sign-off bench's budget for all runs together, so it runs here.
ci-stop-race:
	tests/run_bench.sh stop_race

# control outputs known after reset, and no lane reset during a shift
ci-reset:
	SIMULATOR="$(SIM_RUN)" tests/reset_check.sh

# every lane clock gate against its rule, and the rules failing on gates spoiled on purpose
ci-gating: check-gating test-gating

# bench, coverage and mutants of both levels; misses listed in signoff/pending keep the verdict open
ci-bench:
	signoff run signoff/tracker_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/lane_bench
	signoff run signoff/calendula.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/top_bench

# the lane through placement, held to its constraints, macros, supplies and floorplan
ci-flow: place-lane check-lane test-floorplan-check
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/check_placed.tcl,$(LANE_BUILD)/check_placed.log) \
		|| { grep -E '^FAIL|check' $(LANE_BUILD)/check_placed.log; exit 1; }
	@grep 'placed check passed' $(LANE_BUILD)/check_placed.log
	@mkdir -p $(CI_OUT)
	cp $(LANE_SDC) $(CI_OUT)/unmatched.sdc
	echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]' >> $(CI_OUT)/unmatched.sdc
	@if LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(CI_OUT)/unmatched.sdc \
		$(call run_pnr,flow/lane/check_placed.tcl,$(CI_OUT)/check_unmatched.log); then \
		echo "placed check passed a constraint that matches nothing"; exit 1; fi
	@grep -q 'no_such_port matches nothing' $(CI_OUT)/check_unmatched.log

# the placed lane's netlist, proved equal to the RTL and held to the SRAM pin rule: only buffers
# in front of a macro input and nothing between A_DOUT and its flop (specification, section Clocking)
ci-equiv: place-lane
	NETLIST_STAGE=place LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) \
		$(call run_pnr,flow/lane/netlist.tcl,$(LANE_BUILD)/netlist.log)
	python3 scripts/macro_pins.py $(LANE_BUILD)/place.v
	tools/equiv.sh tracker_lane $(LANE_BUILD)/place.v $(LANE_BUILD)/stages $(CI_OUT)/equiv_lane $(LANE_FILES)

# constraints of both levels against their limits: the lane on its placed DEF, the top on its
# netlist, synthesized against views of the placed lane
ci-early: place-lane
	signoff run signoff/tracker_lane.toml --early $(LANE_BUILD)/place.def -j 4 --out $(CI_OUT)/lane_early
	$(MAKE) views-lane LANE_VIEW_STAGE=place
	$(MAKE) synth-top
	signoff run signoff/calendula.toml --early $(TOP_BUILD)/synth.v -j 4 --out $(CI_OUT)/top_early
