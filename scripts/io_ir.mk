# TOP_BUILD comes from the flow's make include, so this file is read after it.

IO_IR_BUILD ?= build/io_ir
IO_IR_DEF ?= $(TOP_BUILD)/final.def
IO_IR_PERIODS ?= 8.6956 7.6923
IO_IR_LIMIT ?= 3.0
IO_IR_CUT_PAD ?= u_pad_res_data7
IO_IR_KEEP_SUPPLY ?= u_pad_iovdd_west

io_ir_periods = $(foreach period,$(IO_IR_PERIODS),--period $(period))

.PHONY: check-io-ir test-io-ir

check-io-ir:
	python3 scripts/io_ring_ir.py $(IO_IR_DEF) $(io_ir_periods) --limit $(IO_IR_LIMIT) --out $(IO_IR_BUILD)

# The check must pass on the real ring and fail on rings spoiled from it: with the fillers at both ends
# of a result pad removed, the pad is cut off. With all IOVDD pads but one turned into fillers, the
# iovdd drop must rise, and a limit 1 % below that drop must fail.
IO_IR_BAD := $(IO_IR_BUILD)/bad

test-io-ir:
	@rm -rf $(IO_IR_BAD) && mkdir -p $(IO_IR_BAD)
	@failed=0; \
	run() { \
		name=$$1; shift; \
		python3 scripts/io_ring_ir.py "$$@" $(io_ir_periods) --out $(IO_IR_BAD)/$$name > $(IO_IR_BAD)/$$name.log 2>&1; \
	}; \
	expect_failure() { \
		name=$$1; reason=$$2; shift 2; \
		if run $$name "$$@"; then \
			echo "$$name: passed a spoiled ring"; failed=1; \
		elif grep -q -E "$$reason" $(IO_IR_BAD)/$$name.log; then \
			echo "$$name: failed as it must: $$(grep -m 1 -E "$$reason" $(IO_IR_BAD)/$$name.log)"; \
		else \
			echo "$$name: failed, but not for the spoil ($$reason)"; tail -n 3 $(IO_IR_BAD)/$$name.log; failed=1; \
		fi; \
	}; \
	worst_iovdd() { \
		sed -n 's/^io ring .*: iovdd worst drop [0-9.]* mV (\([0-9.]*\)%).*/\1/p' $(IO_IR_BAD)/$$1.log \
			| sort -g | tail -n 1; \
	}; \
	\
	if run real $(IO_IR_DEF) && grep -qx 'io ring check passed' $(IO_IR_BAD)/real.log; then \
		grep 'worst drop' $(IO_IR_BAD)/real.log | sed 's/^/real: /'; \
	else \
		echo "real: failed on the real ring"; grep '^FAIL' $(IO_IR_BAD)/real.log; failed=1; \
	fi; \
	\
	expect_failure missing 'none\.def: No such file' $(IO_IR_BAD)/none.def; \
	\
	python3 tests/cases/io_ring/spoil_ring.py $(IO_IR_DEF) $(IO_IR_BAD)/cut.def --cut $(IO_IR_CUT_PAD) || failed=1; \
	expect_failure cut '$(IO_IR_CUT_PAD) \(.*\) has no iovdd path to a supply pad' $(IO_IR_BAD)/cut.def; \
	\
	python3 tests/cases/io_ring/spoil_ring.py $(IO_IR_DEF) $(IO_IR_BAD)/one_supply.def --keep $(IO_IR_KEEP_SUPPLY) \
		|| failed=1; \
	run one_supply $(IO_IR_BAD)/one_supply.def; \
	if grep '^FAIL' $(IO_IR_BAD)/one_supply.log | grep -v 'above the limit'; then \
		echo "one_supply: failed, but not on the limit"; failed=1; \
	fi; \
	real=$$(worst_iovdd real); spoiled=$$(worst_iovdd one_supply); \
	if [ -n "$$real" ] && [ -n "$$spoiled" ] && awk "BEGIN { exit !($$spoiled > $$real) }"; then \
		echo "one_supply: the worst iovdd drop rises from $$real % to $$spoiled %"; \
	else \
		echo "one_supply: the worst iovdd drop does not rise (from '$$real' % to '$$spoiled' %)"; failed=1; \
	fi; \
	if [ -n "$$spoiled" ]; then \
		expect_failure one_supply_limit '^FAIL: io ring .*: iovdd worst drop .*, above the limit' \
			$(IO_IR_BAD)/one_supply.def --limit $$(awk "BEGIN { printf \"%.6f\", 0.99 * $$spoiled }"); \
	fi; \
	\
	if [ $$failed -ne 0 ]; then echo "io ring check tests failed"; exit 1; fi; \
	echo "the io ring check passed the real ring and failed on every spoiled one"
