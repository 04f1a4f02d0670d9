# Read after the tool layer's make include and scripts/checks.mk, for SIM_RUN, sim_delays, run_pnr
# and the SPEF corner names.

TEST_BUILD ?= build/test
TEST_TOP_NETLIST ?= build/signoff/calendula/layout/final.v
TEST_LANE_NETLIST ?= build/signoff/tracker_lane/layout/final.v
TEST_TOP_PARASITICS ?= $(patsubst %/layout/final.v,%/parasitics,$(TEST_TOP_NETLIST))
TEST_LANE_PARASITICS ?= $(patsubst %/layout/final.v,%/parasitics,$(TEST_LANE_NETLIST))
TEST_DELAYS := $(TEST_BUILD)/delays
TEST_NETLISTS = $(TEST_TOP_NETLIST) $(TEST_LANE_NETLIST)

# slow delays at their late values, fast ones at their early values
test_extreme_slow := max
test_extreme_fast := min

# TEST_SDF_ENV(corner): inputs of the session that writes the delay file of a corner
TEST_SDF_ENV = TOP_NETLIST=$(TEST_TOP_NETLIST) LANE_NETLIST=$(TEST_LANE_NETLIST) \
	TOP_SPEF=$(TEST_TOP_PARASITICS)/$(spef_corner_$(1)).spef \
	LANE_SPEF=$(TEST_LANE_PARASITICS)/$(spef_corner_$(1)).spef \
	CHECK_CORNER=$(1) SDF_FILE=$(TEST_DELAYS)/calendula_$(1).sdf

# TEST_DELAY_OPTIONS(corner,scope)
TEST_DELAY_OPTIONS = $(call sim_delays,$(TEST_DELAYS)/calendula_$(1).sdf,$(2),$(test_extreme_$(1)))

.PHONY: test-delays bist-test scan-test test-test-scripts

# written again on every run, since the netlists are named by variables and take seconds
test-delays:
	@mkdir -p $(TEST_DELAYS)
	@$(foreach corner,slow fast, \
	$(call TEST_SDF_ENV,$(corner)) $(call run_pnr,scripts/bist_sdf.tcl,$(TEST_DELAYS)/$(corner).log) \
		|| { tail -n 5 $(TEST_DELAYS)/$(corner).log; exit 1; }; tail -n 1 $(TEST_DELAYS)/$(corner).log;)

# the passing run and the ten fault runs at the slow corner, the passing run again at the fast one
bist-test: test-delays
	SIMULATOR="$(SIM_RUN)" SIM_DELAYS="$(call TEST_DELAY_OPTIONS,slow,bist_tb.dut)" \
		BIST_BUILD=$(TEST_BUILD)/bist/slow scripts/bist_test.sh $(TEST_NETLISTS)
	SIMULATOR="$(SIM_RUN)" SIM_DELAYS="$(call TEST_DELAY_OPTIONS,fast,bist_tb.dut)" BIST_RUNS=pass \
		BIST_BUILD=$(TEST_BUILD)/bist/fast scripts/bist_test.sh $(TEST_NETLISTS)

scan-test: test-delays
	SIMULATOR="$(SIM_RUN)" SIM_DELAYS="$(call TEST_DELAY_OPTIONS,slow,scan_shift_tb.dut)" \
		SCAN_BUILD=$(TEST_BUILD)/scan/slow scripts/scan_shift.sh $(TEST_NETLISTS)
	SIMULATOR="$(SIM_RUN)" SIM_DELAYS="$(call TEST_DELAY_OPTIONS,fast,scan_shift_tb.dut)" \
		SCAN_BUILD=$(TEST_BUILD)/scan/fast scripts/scan_shift.sh $(TEST_NETLISTS)

# Each script must fail on an input spoiled on purpose, and on the spoiled part. The spoiled
# netlists are cut at nets found in the good ones, so a missing original fails this target.
TEST_BAD := $(TEST_BUILD)/bad

test-test-scripts: test-delays
	@rm -rf $(TEST_BAD) && mkdir -p $(TEST_BAD)
	@failed=0; \
	original() { \
		for file in "$$@"; do \
			[ -f "$$file" ] || { echo "$$name: no $$file to spoil"; failed=1; return 1; }; \
		done; \
	}; \
	expect_failure() { \
		reason=$$1; shift; \
		if "$$@" > $(TEST_BAD)/$$name.log 2>&1; then \
			echo "$$name: passed a spoiled input"; failed=1; \
		elif grep -q -E "$$reason" $(TEST_BAD)/$$name.log; then \
			echo "$$name: failed as it must: $$(grep -m 1 -E "$$reason" $(TEST_BAD)/$$name.log)"; \
		else \
			echo "$$name: failed, but not on the spoiled part ($$reason)"; failed=1; \
		fi; \
	}; \
	bist() { env SIMULATOR="$(SIM_RUN)" BIST_BUILD=$(TEST_BAD)/$$name "$$@"; }; \
	scan() { env SIMULATOR="$(SIM_RUN)" SCAN_BUILD=$(TEST_BAD)/$$name "$$@"; }; \
	name=bist_table; \
	original doc/test_bist_sequence.rst doc/test_bist_faults.rst && { \
		mkdir -p $(TEST_BAD)/tables && cp doc/test_bist_faults.rst $(TEST_BAD)/tables/ && \
		sed 's/0xCA1D/0xCA1E/' doc/test_bist_sequence.rst > $(TEST_BAD)/tables/test_bist_sequence.rst; \
		expect_failure 'test_bist_sequence.rst differs' bist BIST_RUNS=pass BIST_TABLES=$(TEST_BAD)/tables \
			scripts/bist_test.sh $(TEST_NETLISTS); }; \
	name=bist_read_flop; \
	original $(TEST_NETLISTS) && { \
		python3 scripts/bist_sequence.py --vectors $(TEST_BAD)/vectors --lane-netlist $(TEST_LANE_NETLIST) \
			> /dev/null && \
		net=$$(sed -n 's/^0: begin force dut\.u_lane0\.\([^ ]*\) .*/\1/p' $(TEST_BAD)/vectors/faults.svh) && \
		sed -E "s/\.([A-Z_]+)\($$net\)/.\1(1'b0)/" $(TEST_LANE_NETLIST) > $(TEST_BAD)/lane_read_bit_low.v; \
		expect_failure 'register 0x20 is 0x0021' bist BIST_RUNS=pass \
			scripts/bist_test.sh $(TEST_TOP_NETLIST) $(TEST_BAD)/lane_read_bit_low.v; }; \
	name=bist_fail_pin; \
	original $(TEST_NETLISTS) && { \
		sed -E "/sg13g2_IOPadOut16mA u_pad_bist_fail /s/\.c2p\([^)]*\)/.c2p(1'b0)/" $(TEST_TOP_NETLIST) \
			> $(TEST_BAD)/top_fail_pin_low.v; \
		expect_failure 'pin bist_fail is 0, expected 1' bist BIST_RUNS=fault4 \
			scripts/bist_test.sh $(TEST_BAD)/top_fail_pin_low.v $(TEST_LANE_NETLIST); }; \
	name=bist_timing; \
	original $(TEST_DELAYS)/calendula_slow.sdf $(TEST_NETLISTS) && { \
		sed -E 's/\(SETUP \(posedge D\) \(posedge CLK\) \([^)]*\)\)/(SETUP (posedge D) (posedge CLK) (9.0::9.0))/' \
			$(TEST_DELAYS)/calendula_slow.sdf > $(TEST_BAD)/late_setup.sdf; \
		expect_failure 'BIST ERROR step' bist BIST_RUNS=pass \
			SIM_DELAYS="$(call sim_delays,$(TEST_BAD)/late_setup.sdf,bist_tb.dut,max)" \
			scripts/bist_test.sh $(TEST_NETLISTS); }; \
	name=scan_cut; \
	original $(TEST_NETLISTS) && { \
		sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(TEST_TOP_NETLIST) > $(TEST_BAD)/top_cut_chain.v; \
		expect_failure 'SCAN ERROR chain [0-7] does not return' scan \
			scripts/scan_shift.sh $(TEST_BAD)/top_cut_chain.v $(TEST_LANE_NETLIST); }; \
	name=scan_swap; \
	original $(TEST_NETLISTS) && { \
		perl -0pe 's/(tracker_lane u_lane0 \(.*?\.scan_out\(\{)\s*([^,\s]+),\s*([^,\s]+),/$$1$$3,\n    $$2,/s' \
			$(TEST_TOP_NETLIST) > $(TEST_BAD)/top_swapped_chains.v; \
		expect_failure 'SCAN ERROR chain [0-7] does not return' scan \
			scripts/scan_shift.sh $(TEST_BAD)/top_swapped_chains.v $(TEST_LANE_NETLIST); }; \
	if [ $$failed -ne 0 ]; then echo "test script tests failed"; exit 1; fi; \
	echo "every test script failed on its spoiled input"
