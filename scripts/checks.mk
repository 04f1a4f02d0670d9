# SIM_RUN, PNR and run_pnr come from the tool layer's make include, and LANE_SDC, TOP_SDC and LANE_VIEWS
# from the flow, so this file is read after both.

CHECKS_BUILD ?= build/checks
CHECK_LANE_RUN ?= build/signoff/tracker_lane
CHECK_TOP_RUN ?= build/signoff/calendula
CHECK_LANE_NETLIST ?= $(CHECK_LANE_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_LANE_FLOORPLAN ?= build/tracker_lane/floorplan.def
CHECK_LANE_PLACED ?= build/tracker_lane/place.def
CHECK_LANE_DEF ?= build/tracker_lane/final.def
CHECK_CORNERS := slow fast
CHECK_MODES := func bist shift

# sign-off corner of each timing corner, for the parasitics
spef_corner_slow := slow_1p08V_125C
spef_corner_fast := fast_1p32V_m40C

# the functional period of the grade under check, for the constraints
CHECK_PERIOD ?= $(CLK_PERIOD)

# CHECK_ENV(corner): the inputs of the timing sessions
CHECK_ENV = CLK_PERIOD=$(CHECK_PERIOD) LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	LANE_SPEF=$(CHECK_LANE_RUN)/parasitics/$(spef_corner_$(1)).spef \
	TOP_SPEF=$(CHECK_TOP_RUN)/parasitics/$(spef_corner_$(1)).spef \
	LANE_LIB=$(LANE_VIEWS)/tracker_lane_$(1).lib LANE_SDC=$(LANE_SDC) TOP_SDC=$(TOP_SDC) CHECK_CORNER=$(1)

.PHONY: checks check-macro-pins check-chains check-scan-shift check-flat-timing check-clock-tree check-ir \
	check-utilization test-checks

checks: check-macro-pins check-chains check-scan-shift check-flat-timing check-clock-tree check-ir \
	check-utilization check-spares check-revision check-irq-config check-io-ir

check-macro-pins:
	python3 scripts/macro_pins.py $(CHECK_LANE_NETLIST)

check-chains:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/chain_lengths.py $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) --lengths $(CHECKS_BUILD)/chains.txt

check-scan-shift:
	SIMULATOR="$(SIM_RUN)" SCAN_BUILD=$(CHECKS_BUILD)/scan_shift scripts/scan_shift.sh \
		$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# one session for each corner and mode; every session runs, then the check fails if any did
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES), \
	$(call CHECK_ENV,$(corner)) CHECK_MODE=$(mode) \
		$(call run_pnr,scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat_timing/$(mode)_$(corner).log) || failed=1; \
	grep -E '^(FAIL|$(mode) )' $(CHECKS_BUILD)/flat_timing/$(mode)_$(corner).log \
		|| tail -n 3 $(CHECKS_BUILD)/flat_timing/$(mode)_$(corner).log;)) \
	if [ $$failed -ne 0 ]; then echo "flat timing check failed"; exit 1; fi; echo "flat timing check passed"

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach level,lane top flat, \
	$(call CHECK_ENV,$(corner)) CLOCK_LEVEL=$(level) \
		$(call run_pnr,scripts/clock_tree.tcl,$(CHECKS_BUILD)/clock_tree/$(level)_$(corner).log) || failed=1; \
	grep -E '^(FAIL|clock tree:|boundary|[a-z ]+ registers)' $(CHECKS_BUILD)/clock_tree/$(level)_$(corner).log \
		|| tail -n 3 $(CHECKS_BUILD)/clock_tree/$(level)_$(corner).log;)) \
	if [ $$failed -ne 0 ]; then echo "clock tree check failed"; exit 1; fi; echo "clock tree check passed"

check-ir:
	python3 scripts/ir_shares.py $(CHECK_LANE_RUN)/report.json $(CHECK_TOP_RUN)/report.json

# the lane outline fixed at RTL freeze (specification, section Floorplan)
LANE_FROZEN_OUTLINE := 1628.64 1088.64

check-utilization:
	python3 scripts/utilization.py $(CHECK_LANE_FLOORPLAN) --placed $(CHECK_LANE_PLACED) --routed $(CHECK_LANE_DEF) \
		--frozen-outline $(LANE_FROZEN_OUTLINE)

# Each check must fail on an input spoiled on purpose. Where the original is missing, nothing
# can be spoiled and this target fails, since a check that fails on a missing file proves little.
CHECK_BAD := $(CHECKS_BUILD)/bad

test-checks: test-spares test-check-revision test-check-irq-config test-mask-list test-io-ir
	@rm -rf $(CHECK_BAD) && mkdir -p $(CHECK_BAD)
	@failed=0; \
	original() { \
		for file in "$$@"; do \
			[ -f "$$file" ] || { echo "$$name: no $$file to spoil"; failed=1; return 1; }; \
		done; \
	}; \
	expect_failure() { \
		reason=$$1; shift; \
		if "$$@" > $(CHECK_BAD)/$$name.log 2>&1; then \
			echo "$$name: passed a spoiled input"; failed=1; \
		elif grep -q -E "$$reason" $(CHECK_BAD)/$$name.log; then \
			echo "$$name: failed as it must: $$(grep -m 1 -E "$$reason" $(CHECK_BAD)/$$name.log)"; \
		else \
			echo "$$name: failed, but not on the spoiled part ($$reason)"; failed=1; \
		fi; \
	}; \
	name=macro_pins; \
	original $(CHECK_LANE_NETLIST) && { \
		sed "s/\.A_DLY([^)]*)/.A_DLY(1'b0)/" $(CHECK_LANE_NETLIST) > $(CHECK_BAD)/lane_tied_low.v; \
		expect_failure 'A_DLY: tied to 0' python3 scripts/macro_pins.py $(CHECK_BAD)/lane_tied_low.v; }; \
	name=chain_lengths; \
	original $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) && { \
		sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(CHECK_TOP_NETLIST) > $(CHECK_BAD)/top_cut_chain.v; \
		expect_failure 'FAIL: chain' python3 scripts/chain_lengths.py $(CHECK_BAD)/top_cut_chain.v $(CHECK_LANE_NETLIST); }; \
	name=scan_shift; \
	if [ -z "$(SIM_RUN)" ]; then echo "$$name: SIM_RUN names no simulator"; failed=1; \
	elif original $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST); then \
		sed "/tracker_lane u_lane0 (/,/;/s/\.rst_n([^)]*)/.rst_n(1'b0)/" $(CHECK_TOP_NETLIST) \
			> $(CHECK_BAD)/top_lane_reset.v; \
		expect_failure 'SCAN ERROR lane reset' env SIMULATOR="$(SIM_RUN)" SCAN_BUILD=$(CHECK_BAD)/scan_shift scripts/scan_shift.sh \
			$(CHECK_BAD)/top_lane_reset.v $(CHECK_LANE_NETLIST); fi; \
	name=flat_timing; \
	original $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) && { \
		expect_failure 'setup WNS -' env $(call CHECK_ENV,slow) CLK_PERIOD=2.0 CHECK_MODE=func \
			$(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl; }; \
	name=flat_timing_goal; \
	original $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) && { \
		wns=$$(env $(call CHECK_ENV,slow) CHECK_MODE=func $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl 2>&1 \
			| sed -n 's/^func *slow *setup WNS *\([-0-9.]*\) ns.*/\1/p' | head -n 1); \
		if [ -z "$$wns" ]; then echo "$$name: the unspoiled run gave no setup WNS"; failed=1; else \
		uncertainty=$$(awk -v wns=$$wns 'BEGIN { printf "%.3f", 0.3 + wns - 0.075 }'); \
		{ cat $(TOP_SDC); echo "set_clock_uncertainty -setup $$uncertainty [all_clocks]"; } > $(CHECK_BAD)/more_uncertainty.sdc; \
		expect_failure 'setup WNS 0\.(0|1[0-4])[0-9]* ns, below 0\.15 ns' env $(call CHECK_ENV,slow) TOP_SDC=$(CHECK_BAD)/more_uncertainty.sdc CHECK_MODE=func \
			$(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl; fi; }; \
	name=clock_tree; \
	original $(CHECK_LANE_NETLIST) && { \
		{ cat $(LANE_SDC); echo 'set_clock_latency -source 5.0 [get_clocks clk]'; } > $(CHECK_BAD)/late_clock.sdc; \
		expect_failure 'insertion delay' env $(call CHECK_ENV,slow) LANE_SDC=$(CHECK_BAD)/late_clock.sdc CLOCK_LEVEL=lane \
			$(PNR) $(PNR_FLAGS) scripts/clock_tree.tcl; }; \
	name=ir_shares; \
	original $(CHECK_LANE_RUN)/report.json $(CHECK_TOP_RUN)/report.json && { \
		sed -E 's/"ir_drop_pct": [-0-9.e+]+/"ir_drop_pct": 2.9/; /"name": "drop\/VDD"/,/"text"/s/("text": ")[-0-9.e+]+/\12.9/' \
			$(CHECK_LANE_RUN)/report.json > $(CHECK_BAD)/lane_report.json; \
		expect_failure 'VDD: lane drop 2.9' python3 scripts/ir_shares.py $(CHECK_BAD)/lane_report.json $(CHECK_TOP_RUN)/report.json; }; \
	name=utilization; \
	original $(CHECK_LANE_FLOORPLAN) && { \
		sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)/DIEAREA ( 0 0 ) ( \1 1084860 )/' $(CHECK_LANE_FLOORPLAN) \
			> $(CHECK_BAD)/lane_short.def; \
		expect_failure 'differs from the frozen outline' python3 scripts/utilization.py $(CHECK_BAD)/lane_short.def \
			--frozen-outline $(LANE_FROZEN_OUTLINE); }; \
	if [ $$failed -ne 0 ]; then echo "check tests failed"; exit 1; fi; echo "every check failed on its spoiled input"

# Strict antenna check of a top GDS (by default the top's), and its test on a layout with one
# unprotected and one protected gate. A run takes about 55 minutes on the top at 3 threads.
ANTENNA_GDS ?= $(TOP_BUILD)/final.gds
ANTENNA_BUILD ?= $(CHECKS_BUILD)/antenna_strict
ANTENNA_TOPCELL ?= calendula
.PHONY: check-antenna-strict test-antenna-strict
check-antenna-strict:
	LAYOUT_TOOL=$(LAYOUT_VIEWER) scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOPCELL) $(ANTENNA_BUILD)

test-antenna-strict:
	@mkdir -p $(ANTENNA_BUILD)_test
	$(PYTHON_EXE) tests/cases/antenna_case.py $(ANTENNA_BUILD)_test/antenna_case.gds
	LAYOUT_TOOL=$(LAYOUT_VIEWER) scripts/antenna_strict.sh $(ANTENNA_BUILD)_test/antenna_case.gds antenna_test \
		$(ANTENNA_BUILD)_test --expect-only-below 40
	@if python3 scripts/antenna_strict.py $(ANTENNA_BUILD)_test/report.lyrdb > /dev/null; then \
		echo "strict antenna check passed a layout with an unprotected gate"; exit 1; fi
	@echo "strict antenna check failed on the unprotected gate, as it must"
