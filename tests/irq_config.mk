# Read after scripts/test.mk, for test-delays and test_extreme_*, and after the simulator's sim_delays
# and SIM_RUN.

IRQ_CONFIG_NETLIST ?= build/signoff/calendula/layout/final.v
IRQ_CONFIG_LANE_NETLIST ?= build/signoff/tracker_lane/layout/final.v
IRQ_CONFIG_REVISION ?= 16'h1500
IRQ_CONFIG_BUILD ?= build/irq_config_check
IRQ_CONFIG_TIMEOUT ?= 900
# slow and fast annotate the routed delays, and functional runs a netlist without them
IRQ_CONFIG_CORNERS ?= slow fast

.PHONY: check-irq-config test-check-irq-config

irq_config_unknown_corners = $(filter-out slow fast functional,$(IRQ_CONFIG_CORNERS))

# IRQ_CONFIG_RUN(corner,work folder,delay folder): environment of one run of the check script
IRQ_CONFIG_RUN = SIMULATOR="$(SIM_RUN)" IRQ_CONFIG_CORNER=$(1) IRQ_CONFIG_BUILD=$(2) \
	IRQ_CONFIG_REVISION="$(IRQ_CONFIG_REVISION)" IRQ_CONFIG_TIMEOUT=$(IRQ_CONFIG_TIMEOUT) $(if \
	$(filter functional,$(1)),,IRQ_CONFIG_SDF=$(3)/calendula_$(1).sdf \
	SIM_DELAYS="$(call sim_delays,$(3)/calendula_$(1).sdf,irq_config_tb.dut,$(test_extreme_$(1)))")

# irq_config_delays(build folder,top netlist): delay files in build folder/delays, written from
# the parasitics of the sign-off run of IRQ_CONFIG_NETLIST, which a spoiled copy shares
irq_config_delays = $(if $(filter slow fast,$(IRQ_CONFIG_CORNERS)),$(MAKE) -f Makefile test-delays \
	TEST_BUILD=$(1) TEST_TOP_NETLIST=$(2) TEST_LANE_NETLIST=$(IRQ_CONFIG_LANE_NETLIST) \
	TEST_TOP_PARASITICS=$(patsubst %/layout/final.v,%/parasitics,$(IRQ_CONFIG_NETLIST)))

# every corner runs, then the check fails if any did
check-irq-config:
	@test -f $(IRQ_CONFIG_NETLIST) || { echo "FAIL: $(IRQ_CONFIG_NETLIST) does not exist"; exit 1; }
	$(call irq_config_delays,$(IRQ_CONFIG_BUILD),$(IRQ_CONFIG_NETLIST))
	@failed=0; \
	$(if $(strip $(IRQ_CONFIG_CORNERS)),,echo "FAIL: IRQ_CONFIG_CORNERS names no corner"; failed=1;) \
	$(if $(irq_config_unknown_corners),echo "FAIL: no corner $(irq_config_unknown_corners)"; failed=1;) \
	$(foreach corner,$(filter slow fast functional,$(IRQ_CONFIG_CORNERS)), \
	$(call IRQ_CONFIG_RUN,$(corner),$(IRQ_CONFIG_BUILD)/$(corner),$(IRQ_CONFIG_BUILD)/delays) \
		scripts/irq_config_check.sh $(IRQ_CONFIG_NETLIST) $(IRQ_CONFIG_LANE_NETLIST) || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "FAIL: IRQ_CFG check failed"; exit 1; fi; \
	echo "IRQ_CFG check passed at $(IRQ_CONFIG_CORNERS)"

# The check must fail at every corner on the routed top with the polarity register's D pin tied low,
# and its log must show the readback and the active-low pin failing. It must also fail on a missing
# netlist.
IRQ_CONFIG_BAD := $(IRQ_CONFIG_BUILD)/bad
IRQ_CONFIG_STUCK_NETLIST := $(IRQ_CONFIG_BAD)/polarity_stuck.v

test-check-irq-config:
	@test -f $(IRQ_CONFIG_NETLIST) || { echo "FAIL: no $(IRQ_CONFIG_NETLIST) to spoil"; exit 1; }
	@mkdir -p $(IRQ_CONFIG_BAD)
	awk '/u_spi_regs\.irq_active_low\$$_DFF/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); \
		inside = 0; tied++ } { print } END { if (tied != 1) exit 1 }' $(IRQ_CONFIG_NETLIST) > $(IRQ_CONFIG_STUCK_NETLIST) \
		|| { echo "FAIL: no polarity register in $(IRQ_CONFIG_NETLIST)"; exit 1; }
	$(call irq_config_delays,$(IRQ_CONFIG_BAD),$(IRQ_CONFIG_STUCK_NETLIST))
	@failed=0; \
	$(if $(strip $(IRQ_CONFIG_CORNERS)),,echo "FAIL: IRQ_CONFIG_CORNERS names no corner"; exit 1;) \
	$(if $(irq_config_unknown_corners),echo "FAIL: no corner $(irq_config_unknown_corners)"; exit 1;) \
	revision=$$(echo "$(IRQ_CONFIG_REVISION)" | sed -n "s/^16'[hH]\([0-9a-fA-F]\{4\}\)$$/\1/p" | tr 'A-F' 'a-f'); \
	[ -n "$$revision" ] || { echo "FAIL: IRQ_CONFIG_REVISION is not a 16-bit hex literal"; exit 1; }; \
	expect_failure() { \
		reasons=$$1; shift; \
		if env "$$@" > $(IRQ_CONFIG_BAD)/$$name.log 2>&1; then \
			echo "$$name: passed a bad input"; failed=1; return; \
		fi; \
		missing=$$(echo "$$reasons" | tr '|' '\n' | while IFS= read -r reason; do \
			grep -q -F -- "$$reason" $(IRQ_CONFIG_BAD)/$$name.log || echo "$$reason"; done | head -n 1); \
		if [ -n "$$missing" ]; then \
			echo "$$name: failed, but not on '$$missing'"; failed=1; tail -n 3 $(IRQ_CONFIG_BAD)/$$name.log; \
		else \
			echo "$$name: failed as it must: $$(grep -m 1 '^FAIL: ' $(IRQ_CONFIG_BAD)/$$name.log)"; \
		fi; \
	}; \
	$(foreach corner,$(IRQ_CONFIG_CORNERS), \
	name=polarity_stuck_$(corner); \
	expect_failure "IRQ_CFG read 0x0000, expected 0x0001 under 0xffff: FAIL|irq is 0, expected 1 (IRQ_CFG 1, no interrupt): FAIL" \
		$(call IRQ_CONFIG_RUN,$(corner),$(IRQ_CONFIG_BAD)/$(corner),$(IRQ_CONFIG_BAD)/delays) \
		scripts/irq_config_check.sh $(IRQ_CONFIG_STUCK_NETLIST) $(IRQ_CONFIG_LANE_NETLIST);) \
	name=missing_netlist; \
	expect_failure "$(IRQ_CONFIG_BAD)/missing.v does not exist" \
		$(call IRQ_CONFIG_RUN,functional,$(IRQ_CONFIG_BAD)/missing_netlist) \
		scripts/irq_config_check.sh $(IRQ_CONFIG_BAD)/missing.v $(IRQ_CONFIG_LANE_NETLIST); \
	if [ $$failed -ne 0 ]; then echo "FAIL: IRQ_CFG check tests failed"; exit 1; fi; \
	echo "the IRQ_CFG check failed on a stuck polarity register and on a missing netlist"
