# CHECKS_BUILD comes from checks.mk, so this file is read after it.

MASK_BASE ?= build/calendula/final.gds
MASK_SPIN ?=
MASK_OUT ?= build/mask_list
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_TEST_BUILD ?= $(CHECKS_BUILD)/mask_list

# The test rectangle lies outside the pad ring near the lower left corner, where the top has
# Metal3 fill but no drawn Metal3, so its XOR area is its own area. The second box lies outside the die.
MASK_TEST_BOX ?= 100 100 110 104
MASK_OUTSIDE_BOX ?= -20 -20 -10 -10

MASK_ADD_METAL3 = $(MASK_PYTHON) -c 'import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); \
	layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(*map(float, sys.argv[3:7]))); \
	layout.write(sys.argv[2])'
MASK_RENAME_TOP = $(MASK_PYTHON) -c 'import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); layout.top_cell().name = sys.argv[3]; layout.write(sys.argv[2])'

.PHONY: mask-list test-mask-list

# a metal revision's GDS (MASK_SPIN) against the base layer release's
mask-list:
	@test -n "$(MASK_SPIN)" || { echo "FAIL: MASK_SPIN names no GDS"; exit 1; }
	$(MASK_PYTHON) scripts/mask_list.py $(MASK_BASE) $(MASK_SPIN) --out $(MASK_OUT)

# The list must fail on a missing, a cut short, a renamed and a widened GDS. The base against
# itself must list every layer unchanged, and against a copy with one rectangle added on Metal3
# it must list Metal3.drawing changed by exactly that rectangle and every other layer unchanged.
test-mask-list:
	@rm -rf $(MASK_TEST_BUILD) && mkdir -p $(MASK_TEST_BUILD)
	@[ -f $(MASK_BASE) ] || { echo "no $(MASK_BASE) to spoil"; exit 1; }
	@failed=0; \
	compare() { \
		log=$(MASK_TEST_BUILD)/$$name.log; \
		$(MASK_PYTHON) scripts/mask_list.py "$$@" --out $(MASK_TEST_BUILD)/$$name > $$log 2>&1; \
	}; \
	expect_failure() { \
		reason=$$1; shift; \
		if compare "$$@"; then \
			echo "$$name: passed a spoiled input"; failed=1; \
		elif grep -q -E "^FAIL: .*$$reason" $$log; then \
			echo "$$name: failed as it must: $$(grep -m 1 '^FAIL' $$log)"; \
		else \
			echo "$$name: failed, but not because the $$reason"; failed=1; \
		fi; \
	}; \
	expect_list() { \
		layer=$$1; area=$$2; shift 2; \
		if ! compare "$$@"; then \
			echo "$$name: $$(grep -m 1 '^FAIL' $$log || echo 'failed with no FAIL line')"; failed=1; return; \
		fi; \
		awk -F , -v layer=$$layer -v area=$$area -v name=$$name ' \
			NR == 1 { next } \
			{ rows++; key = $$1 "/" $$2 } \
			key == layer && $$4 == "changed" && $$3 ~ /^Metal3\./ && $$6 == 1 && ($$5 - area) ^ 2 < 1e-12 { hit++; next } \
			key == layer { print name ": " key " " $$3 " is " $$4 " with " $$5 " um2 in " $$6 " polygons, " \
				"where " area " um2 in one polygon is expected"; bad++; next } \
			$$4 != "unchanged" { print name ": " key " " $$3 " is " $$4; bad++ } \
			END { \
				if (rows == 0) { print name ": no layer listed"; exit 1 } \
				if (layer != "none" && !hit && !bad) { print name ": " layer " is not listed"; exit 1 } \
				if (bad) exit 1; \
				print name ": listed as it must, " rows " layers" (layer == "none" ? " unchanged" : ", " layer " changed by " area " um2") \
			}' $(MASK_TEST_BUILD)/$$name.csv || failed=1; \
	}; \
	name=missing; \
	expect_failure "does not exist" $(MASK_BASE) $(MASK_TEST_BUILD)/missing.gds; \
	name=cut_short; \
	head -c 100000 $(MASK_BASE) > $(MASK_TEST_BUILD)/cut_short.gds; \
	expect_failure "is not readable" $(MASK_BASE) $(MASK_TEST_BUILD)/cut_short.gds; \
	name=renamed; \
	if $(MASK_RENAME_TOP) $(MASK_BASE) $(MASK_TEST_BUILD)/renamed.gds renamed_top; then \
		expect_failure "top cells differ" $(MASK_BASE) $(MASK_TEST_BUILD)/renamed.gds; \
	else echo "$$name: spoiled copy not written"; failed=1; fi; \
	name=widened; \
	if $(MASK_ADD_METAL3) $(MASK_BASE) $(MASK_TEST_BUILD)/widened.gds $(MASK_OUTSIDE_BOX); then \
		expect_failure "die boxes differ" $(MASK_BASE) $(MASK_TEST_BUILD)/widened.gds; \
	else echo "$$name: spoiled copy not written"; failed=1; fi; \
	name=unspoiled; \
	expect_list none 0 $(MASK_BASE) $(MASK_BASE); \
	name=metal3; \
	area=$$(echo $(MASK_TEST_BOX) | awk '{ printf "%.6f", ($$3 - $$1) * ($$4 - $$2) }'); \
	if $(MASK_ADD_METAL3) $(MASK_BASE) $(MASK_TEST_BUILD)/metal3.gds $(MASK_TEST_BOX); then \
		expect_list 30/0 $$area $(MASK_BASE) $(MASK_TEST_BUILD)/metal3.gds; \
	else echo "$$name: spoiled copy not written"; failed=1; fi; \
	for name in unspoiled metal3; do echo "$$name: $$(grep -m 1 '^time' $(MASK_TEST_BUILD)/$$name.log)"; done; \
	rm -f $(MASK_TEST_BUILD)/*.gds; \
	if [ $$failed -ne 0 ]; then echo "mask list tests failed"; exit 1; fi; echo "mask list tests passed"
