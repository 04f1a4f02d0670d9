# SIM_RUN, PNR, PNR_FLAGS and run_pnr come from the tool layer's make include, so this file is read after it.

POWER_NETLIST ?= build/tracker_lane/final.v
POWER_ODB ?= build/tracker_lane/final.odb
POWER_SPEF ?= build/signoff/tracker_lane/parasitics/typ_1p20V_25C.spef
POWER_BUILD ?= build/power/idle
POWER_MODES ?= reset clear
POWER_CYCLES ?= 2000
POWER_SETTLE ?= 200
POWER_PERIOD ?= 8.6956
# further simulator options, such as a random start for the registers that have no reset
POWER_SIM_FLAGS ?=
POWER_TABLE ?= $(POWER_BUILD)/reset/instances.tsv
POWER_REGISTERS ?= 20
POWER_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
POWER_MODELS := $(addprefix $(POWER_KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v)

.PHONY: power-idle power-units test-power

# The lane stopped with the clock running, once for each mode of the bench: simulation of the
# measured window, toggles of its nets and registers, power at the typical corner, sums by unit.
power-idle:
	@for file in $(POWER_NETLIST) $(POWER_ODB) $(POWER_SPEF) $(POWER_MODELS) tests/power/lane_idle_tb.sv; do \
		[ -f "$$file" ] || { echo "FAIL: $$file does not exist"; exit 1; }; \
	done
	@for mode in $(POWER_MODES); do \
		work=$(POWER_BUILD)/$$mode; \
		rm -rf $$work && mkdir -p $$work; \
		{ echo "--top-module lane_idle_tb"; echo "+nospecify"; \
		  readlink -f $(POWER_MODELS) $(POWER_NETLIST) tests/power/lane_idle_tb.sv; } > $$work/files.f; \
		start=$$(date +%s); \
		$(SIM_RUN) -f $$work/files.f $(POWER_SIM_FLAGS) +mode=$$mode +cycles=$(POWER_CYCLES) \
			+settle=$(POWER_SETTLE) +period_ns=$(POWER_PERIOD) +vcd=$$(readlink -f $$work)/idle.vcd \
			> $$work/sim.log 2>&1; \
		status=$$?; \
		grep -E '^IDLE' $$work/sim.log; \
		if [ $$status -ne 0 ] || ! grep -qx 'IDLE PASS' $$work/sim.log; then \
			tail -n 5 $$work/sim.log; echo "FAIL: $$mode: the idle simulation failed"; exit 1; fi; \
		simulated=$$(date +%s); \
		python3 scripts/vcd_toggles.py $$work/idle.vcd --period $(POWER_PERIOD) --nets $$work/nets.tsv \
			--registers $$work/registers.tsv > $$work/toggles.txt || { cat $$work/toggles.txt; exit 1; }; \
		head -n 3 $$work/toggles.txt; \
		POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$$work/idle.vcd POWER_OUT=$$work \
			POWER_PERIOD=$(POWER_PERIOD) $(call run_pnr,scripts/lane_power.tcl,$$work/power.log) \
			|| { tail -n 5 $$work/power.log; echo "FAIL: $$mode: the power run failed"; exit 1; }; \
		grep -E '^(annotated|instances):' $$work/power.log; \
		python3 scripts/power_units.py $$work/instances.tsv --registers $(POWER_REGISTERS) > $$work/units.txt \
			|| { cat $$work/units.txt; exit 1; }; \
		sed -n '/^kind/,/^total/p' $$work/units.txt; \
		echo "$$mode: simulated in $$((simulated - start)) s, all in $$(($$(date +%s) - start)) s," \
			"results in $$work"; \
	done

power-units:
	python3 scripts/power_units.py $(POWER_TABLE) --registers $(POWER_REGISTERS)

# Each script must fail on an input spoiled on purpose, and on the spoiled part. The spoiled dumps
# and tables are made from the reset run of power-idle, so a missing run fails this target.
POWER_BAD := $(POWER_BUILD)/bad

test-power:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@failed=0; \
	original() { \
		for file in "$$@"; do \
			[ -f "$$file" ] || { echo "$$name: no $$file to spoil"; failed=1; return 1; }; \
		done; \
	}; \
	expect_failure() { \
		reason=$$1; shift; \
		if "$$@" > $(POWER_BAD)/$$name.log 2>&1; then \
			echo "$$name: passed a spoiled input"; failed=1; \
		elif grep -q -E "$$reason" $(POWER_BAD)/$$name.log; then \
			echo "$$name: failed as it must: $$(grep -m 1 -E "$$reason" $(POWER_BAD)/$$name.log)"; \
		else \
			echo "$$name: failed, but not on the spoiled part ($$reason)"; failed=1; \
		fi; \
	}; \
	name=idle_bench; \
	original $(POWER_NETLIST) && { \
		sed -E "s/\.A\(host_req\),/.A(1'b1),/" $(POWER_NETLIST) > $(POWER_BAD)/lane_host_request.v; \
		expect_failure 'IDLE ERROR' $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-idle \
			POWER_MODES=reset POWER_CYCLES=100 POWER_NETLIST=$(POWER_BAD)/lane_host_request.v \
			POWER_BUILD=$(POWER_BAD)/idle_bench; }; \
	name=toggles_scope; \
	original $(POWER_BUILD)/reset/idle.vcd && \
		expect_failure 'no scope lane_idle_tb.lane' python3 scripts/vcd_toggles.py $(POWER_BUILD)/reset/idle.vcd \
			--scope lane_idle_tb.lane; \
	name=toggles_truncated; \
	original $(POWER_BUILD)/reset/idle.vcd && { \
		head -c 100000 $(POWER_BUILD)/reset/idle.vcd > $(POWER_BAD)/truncated.vcd; \
		expect_failure 'ends in its header' python3 scripts/vcd_toggles.py $(POWER_BAD)/truncated.vcd; }; \
	name=power_scope; \
	original $(POWER_ODB) $(POWER_SPEF) $(POWER_BUILD)/reset/idle.vcd && \
		expect_failure 'annotates no pin' env POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) \
			POWER_ACTIVITY=$(POWER_BUILD)/reset/idle.vcd POWER_SCOPE=lane_idle_tb POWER_OUT=$(POWER_BAD)/power_scope \
			$(PNR) $(PNR_FLAGS) scripts/lane_power.tcl; \
	name=power_share; \
	original $(POWER_ODB) $(POWER_SPEF) $(POWER_BUILD)/reset/idle.vcd && { \
		sed 's/^\$$scope module u_datapath\./$$scope module lost_datapath./' $(POWER_BUILD)/reset/idle.vcd \
			> $(POWER_BAD)/no_datapath.vcd; \
		expect_failure 'only [0-9.]+ % of the pins' env POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) \
			POWER_ACTIVITY=$(POWER_BAD)/no_datapath.vcd POWER_OUT=$(POWER_BAD)/power_share \
			$(PNR) $(PNR_FLAGS) scripts/lane_power.tcl; }; \
	name=power_missing; \
	expect_failure 'POWER_SPEF: .* does not exist' env POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_BAD)/none.spef \
		POWER_ACTIVITY=$(POWER_BUILD)/reset/idle.vcd POWER_OUT=$(POWER_BAD)/power_missing \
		$(PNR) $(PNR_FLAGS) scripts/lane_power.tcl; \
	name=units_truncated; \
	original $(POWER_TABLE) && { \
		{ head -n 1000 $(POWER_TABLE); sed -n 1001p $(POWER_TABLE) | cut -f 1-3; } > $(POWER_BAD)/truncated.tsv; \
		expect_failure '3 fields, expected 6' python3 scripts/power_units.py \
			$(POWER_BAD)/truncated.tsv; }; \
	name=units_empty; \
	head -n 1 $(POWER_TABLE) > $(POWER_BAD)/empty.tsv 2> /dev/null; \
	expect_failure 'no instances|header' python3 scripts/power_units.py $(POWER_BAD)/empty.tsv; \
	if [ $$failed -ne 0 ]; then echo "power script tests failed"; exit 1; fi; \
	echo "every power script failed on its spoiled input"
