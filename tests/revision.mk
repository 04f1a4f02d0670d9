# Read after scripts/test.mk, for TEST_TOP_NETLIST, TEST_LANE_NETLIST, test_extreme_* and the simulator's
# sim_delays and SIM_RUN.

REVISION_BUILD ?= build/revision_check
REVISION_EXPECTED ?= 16'h1500
# slow and fast annotate the routed delays, and functional runs a netlist without them
REVISION_CORNERS ?= slow fast
REVISION_DELAYS := $(REVISION_BUILD)/delays

.PHONY: check-revision test-check-revision

revision_unknown_corners = $(filter-out slow fast functional,$(REVISION_CORNERS))

# REVISION_RUN(corner,work folder): environment of one run of the check script
REVISION_RUN = SIMULATOR="$(SIM_RUN)" REVISION_CORNER=$(1) REVISION_BUILD=$(2) SIM_DELAYS="$(if \
	$(filter functional,$(1)),,$(call sim_delays,$(REVISION_DELAYS)/calendula_$(1).sdf,revision_tb.dut,$(test_extreme_$(1))))"

# the delay files go to this check's own folder, written from the same netlists
revision_delays = $(if $(filter slow fast,$(REVISION_CORNERS)),$(MAKE) -f Makefile test-delays \
	TEST_BUILD=$(REVISION_BUILD) TEST_TOP_NETLIST=$(TEST_TOP_NETLIST) TEST_LANE_NETLIST=$(TEST_LANE_NETLIST))

# every corner runs, then the check fails if any did
check-revision:
	$(revision_delays)
	@failed=0; \
	$(if $(strip $(REVISION_CORNERS)),,echo "FAIL: REVISION_CORNERS names no corner"; failed=1;) \
	$(if $(revision_unknown_corners),echo "FAIL: no corner $(revision_unknown_corners)"; failed=1;) \
	$(foreach corner,$(filter slow fast functional,$(REVISION_CORNERS)), \
	$(call REVISION_RUN,$(corner),$(REVISION_BUILD)/$(corner)) REVISION_EXPECTED="$(REVISION_EXPECTED)" \
		scripts/revision_check.sh $(TEST_NETLISTS) || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "FAIL: revision check failed"; exit 1; fi; \
	echo "revision check passed: $(REVISION_EXPECTED) at $(REVISION_CORNERS)"

# Swaps the nets of the two tie cells of REV bit 0 in the netlist on stdin. The escaped names are
# found by pattern, because the netlist writer decides how the generate index is spelt.
define revision_tie_swap
undef $$/;
$$_ = <STDIN>;
my $$bit = qr/\\?u_spi_regs[.\/]u_metal_revision[.\/]g_bit(?:\[0\]|\.0|_0)[.\/]u_/;
my @high = /(sg13g2_tiehi\s+$${bit}high\s+\(\s*\.L_HI\()([^)]*)\)/g;
my @low = /(sg13g2_tielo\s+$${bit}low\s+\(\s*\.L_LO\()([^)]*)\)/g;
if (@high != 2 || @low != 2) {
    printf STDERR "%d tiehi and %d tielo cells of REV bit 0 found, one of each is needed\n", @high / 2, @low / 2;
    exit 1;
}
my ($$high_net, $$low_net) = ($$high[1], $$low[1]);
s/\Q$$high[0]$$high_net)\E/$$high[0]$$low_net)/ or exit 1;
s/\Q$$low[0]$$low_net)\E/$$low[0]$$high_net)/ or exit 1;
printf STDERR "REV bit 0 swapped: the tiehi now drives '%s' and the tielo '%s'\n", $$low_net, $$high_net;
print;
endef

# The check must fail at every corner on a spoiled input, and on the spoiled part. Bit 0 of REV is
# spoiled in the netlist by swapping the nets of its tie pair, and in the expected value by flipping
# it, so that each read differs from the expected value in bit 0 alone.
REVISION_BAD := $(REVISION_BUILD)/bad

test-check-revision: export revision_tie_swap := $(revision_tie_swap)
test-check-revision:
	$(revision_delays)
	@rm -rf $(REVISION_BAD) && mkdir -p $(REVISION_BAD)
	@failed=0; \
	$(if $(strip $(REVISION_CORNERS)),,echo "FAIL: REVISION_CORNERS names no corner"; exit 1;) \
	$(if $(revision_unknown_corners),echo "FAIL: no corner $(revision_unknown_corners)"; exit 1;) \
	expected=$$(echo "$(REVISION_EXPECTED)" | sed -n "s/^16'[hH]\([0-9a-fA-F]\{4\}\)$$/\1/p" | tr 'A-F' 'a-f'); \
	[ -n "$$expected" ] || { echo "FAIL: REVISION_EXPECTED is not a 16-bit hex literal"; exit 1; }; \
	flipped=$$(printf '%04x' $$(( 0x$$expected ^ 1 ))); \
	expect_failure() { \
		reason=$$1; shift; \
		if env "$$@" > $(REVISION_BAD)/$$name.log 2>&1; then \
			echo "$$name: passed a spoiled input"; failed=1; \
		elif grep -q -E "$$reason" $(REVISION_BAD)/$$name.log; then \
			echo "$$name: failed as it must: $$(grep -m 1 -E "$$reason" $(REVISION_BAD)/$$name.log)"; \
		else \
			echo "$$name: failed, but not on the spoiled part ($$reason)"; failed=1; \
			tail -n 3 $(REVISION_BAD)/$$name.log; \
		fi; \
	}; \
	name=tie_swap; \
	if [ ! -f $(TEST_TOP_NETLIST) ]; then \
		echo "$$name: FAIL: no $(TEST_TOP_NETLIST) to spoil"; failed=1; \
	elif ! perl -e "$$revision_tie_swap" < $(TEST_TOP_NETLIST) > $(REVISION_BAD)/top_tie_swap.v \
		2> $(REVISION_BAD)/$$name.log; then \
		echo "$$name: FAIL: $$(head -n 1 $(REVISION_BAD)/$$name.log) in $(TEST_TOP_NETLIST)"; failed=1; \
	else \
		echo "$$name: $$(head -n 1 $(REVISION_BAD)/$$name.log)"; \
		$(foreach corner,$(REVISION_CORNERS), \
		name=tie_swap_$(corner); \
		expect_failure "REV is 0x$$flipped, expected 0x$$expected" \
			$(call REVISION_RUN,$(corner),$(REVISION_BAD)/$(corner)_tie_swap) REVISION_EXPECTED="$(REVISION_EXPECTED)" \
			scripts/revision_check.sh $(REVISION_BAD)/top_tie_swap.v $(TEST_LANE_NETLIST);) \
	fi; \
	$(foreach corner,$(REVISION_CORNERS), \
	name=expected_$(corner); \
	expect_failure "REV is 0x$$expected, expected 0x$$flipped" \
		$(call REVISION_RUN,$(corner),$(REVISION_BAD)/$(corner)_expected) REVISION_EXPECTED="16'h$$flipped" \
		scripts/revision_check.sh $(TEST_NETLISTS);) \
	name=missing_netlist; \
	expect_failure "$(REVISION_BAD)/missing.v does not exist" \
		$(call REVISION_RUN,functional,$(REVISION_BAD)/missing_netlist) REVISION_EXPECTED="$(REVISION_EXPECTED)" \
		scripts/revision_check.sh $(REVISION_BAD)/missing.v $(TEST_LANE_NETLIST); \
	if [ $$failed -ne 0 ]; then echo "FAIL: revision check tests failed"; exit 1; fi; \
	echo "the revision check failed on every spoiled input"
