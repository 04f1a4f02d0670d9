# continuous integration, run by .ci/run
CI_OUT := build/ci
LANE_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tracker_lane.json'))['files']))")

.PHONY: ci ci-model ci-bench ci-stop-race ci-reset ci-flow ci-equiv ci-early ci-eco

ci: ci-model ci-bench ci-stop-race ci-reset ci-flow ci-equiv ci-early ci-eco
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

ci-equiv: place-lane
	NETLIST_STAGE=place LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) \
		$(call run_pnr,flow/lane/netlist.tcl,$(LANE_BUILD)/netlist.log)
	tools/equiv.sh tracker_lane $(LANE_BUILD)/place.v $(LANE_BUILD)/stages $(CI_OUT)/equiv_lane $(LANE_FILES)

# constraints of both levels against their limits: the lane on its placed DEF, the top on its
# netlist, synthesized against views of the placed lane
ci-early: place-lane
	signoff run signoff/tracker_lane.toml --early $(LANE_BUILD)/place.def -j 4 --out $(CI_OUT)/lane_early
	$(MAKE) views-lane LANE_VIEW_STAGE=place
	$(MAKE) synth-top
	signoff run signoff/calendula.toml --early $(TOP_BUILD)/synth.v -j 4 --out $(CI_OUT)/top_early

# Release 1.1: the ECO's patches apply to the frozen sources, the patched model passes its self-test
# and writes its cases, and the patched bench passes every run, stop_race included, on the patched RTL
CI_ECO := $(CI_OUT)/eco

ci-eco:
	$(MAKE) eco-src ECO_BUILD=$(CI_ECO)
	cd $(CI_ECO)/src && $(CURDIR)/tools/bench_build.sh obj calendula_tb -f tb/sim.f > build.log 2>&1 \
		|| { tail -20 build.log; exit 1; }
	@cd $(CI_ECO)/src && \
	runs="$$(python3 -c "import json; print(' '.join(p.split()[0][6:] for p in json.load(open('design.json'))['bench']['plusargs']))") stop_race"; \
	printf '%s\n' $$runs | xargs -P 4 -I RUN sh -c 'obj/Vcalendula_tb +test=RUN +period_ns=8.6956 > RUN.log 2>&1'; \
	failed=0; \
	for run in $$runs; do \
		if [ "$$(grep -v '^- ' $$run.log | tail -n 1)" = "BENCH PASS" ]; then echo "$$run PASS"; \
		else echo "$$run FAIL"; grep -m 5 'BENCH ERROR' $$run.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "ECO bench passed"
