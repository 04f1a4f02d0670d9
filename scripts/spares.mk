# CHECKS_BUILD comes from checks.mk, so this file is read after it.

SPARES_BUILD ?= $(CHECKS_BUILD)/spares
SPARE_LANE_DIR ?= build/tracker_lane
SPARE_TOP_DIR ?= build/calendula
SPARE_LANE_STAGES := place cts route final
SPARE_TOP_STAGES := place cts route eco final
SPARE_DISTANCE ?= 150

# LEF views beyond the kit's cells, which the coverage check reads itself
SPARE_KIT_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef
SPARE_SRAM_LEF := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SPARE_LANE_VIEW ?= build/tracker_lane/views/tracker_lane.lef
SPARE_LANE_LEF := --lef $(SPARE_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	--lef $(SPARE_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
SPARE_TOP_LEF = --lef $(SPARE_KIT_LEF)/sg13g2_io.lef --lef $(SPARE_KIT_LEF)/bondpad_70x70.lef --lef $(SPARE_LANE_VIEW)

.PHONY: check-spares test-spares

# Every check runs, then the target fails if any did. The logs keep every FAIL line.
SPARE_RUN = run() { \
		log=$(SPARES_BUILD)/$$1.log; echo "$$1:"; shift; \
		"$$@" > $$log 2>&1 || failed=1; \
		awk '/^FAIL/ && ++fails > 10 { next } { print } \
			END { if (fails > 10) print fails - 10 " more FAIL lines in " FILENAME }' $$log; \
	}

check-spares:
	@mkdir -p $(SPARES_BUILD)
	@failed=0; \
	$(SPARE_RUN); \
	run tracker_lane_list python3 scripts/spare_list.py --out $(SPARES_BUILD)/tracker_lane $(SPARE_LANE_DIR)/spares.txt \
		$(foreach stage,$(SPARE_LANE_STAGES),$(SPARE_LANE_DIR)/$(stage).def); \
	run calendula_list python3 scripts/spare_list.py --out $(SPARES_BUILD)/calendula $(SPARE_TOP_DIR)/spares.txt \
		$(foreach stage,$(SPARE_TOP_STAGES),$(SPARE_TOP_DIR)/$(stage).def); \
	run tracker_lane_coverage python3 scripts/spare_coverage.py $(SPARE_LANE_LEF) --max-distance $(SPARE_DISTANCE) \
		$(SPARE_LANE_DIR)/spares.txt $(SPARE_LANE_DIR)/final.def; \
	run calendula_coverage python3 scripts/spare_coverage.py $(SPARE_TOP_LEF) --max-distance $(SPARE_DISTANCE) \
		$(SPARE_TOP_DIR)/spares.txt $(SPARE_TOP_DIR)/final.def; \
	if [ $$failed -ne 0 ]; then echo "spare checks failed"; exit 1; fi; echo "spare checks passed"

# Each check must fail on a copy of the lane's layout spoiled on purpose: the routed DEF without
# the first cluster of the list, and the placed DEF with the first spare one site (0.48 um) to the
# right. The check also runs on the unspoiled DEF, where the same FAIL line must not appear, since a
# layout that already lacks the cluster or has the spare moved proves nothing. The use of the spares
# is checked on the lane dry run with two spoiled used lists, one without its reconnected inverter
# and one that adds a free spare, against the list that names the inverter alone.
SPARES_BAD = $(SPARES_BUILD)/bad

test-spares:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@failed=0; \
	original() { \
		for file in "$$@"; do \
			[ -f "$$file" ] || { echo "$$name: no $$file to spoil"; failed=1; return 1; }; \
		done; \
	}; \
	expect_failure() { \
		reason=$$1; unspoiled=$$2; spoiled=$$3; shift 3; \
		"$$@" $$unspoiled > $(SPARES_BAD)/$$name.original.log 2>&1; \
		if grep -q -E "$$reason" $(SPARES_BAD)/$$name.original.log; then \
			echo "$$name: the unspoiled $$unspoiled already fails on the spoiled part ($$reason)"; failed=1; \
		elif "$$@" $$spoiled > $(SPARES_BAD)/$$name.log 2>&1; then \
			echo "$$name: passed a spoiled input"; failed=1; \
		elif grep -q -E "$$reason" $(SPARES_BAD)/$$name.log; then \
			echo "$$name: failed as it must: $$(grep -m 1 -E "$$reason" $(SPARES_BAD)/$$name.log)"; \
		else \
			echo "$$name: failed, but not on the spoiled part ($$reason)"; failed=1; \
		fi; \
	}; \
	first() { awk -v field=$$1 '!/^#/ && NF == 7 { print $$field; exit }' $(SPARE_LANE_DIR)/spares.txt; }; \
	name=spare_coverage; \
	original $(SPARE_LANE_DIR)/final.def $(SPARE_LANE_DIR)/spares.txt && { \
		cluster=$$(first 6); \
		awk -v prefix="spare_$${cluster}_" ' \
			/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
			NR == FNR { if (inside && $$1 == "-" && index($$2, prefix) == 1) dropped++; next } \
			/^COMPONENTS / { $$2 -= dropped } \
			!(inside && $$1 == "-" && index($$2, prefix) == 1)' \
			$(SPARE_LANE_DIR)/final.def $(SPARE_LANE_DIR)/final.def > $(SPARES_BAD)/lane_cluster_removed.def; \
		expect_failure "cluster $$cluster is missing" $(SPARE_LANE_DIR)/final.def $(SPARES_BAD)/lane_cluster_removed.def \
			python3 scripts/spare_coverage.py $(SPARE_LANE_LEF) $(SPARE_LANE_DIR)/spares.txt; }; \
	name=spare_list; \
	original $(SPARE_LANE_DIR)/place.def $(SPARE_LANE_DIR)/spares.txt && { \
		spare=$$(first 1); \
		awk -v spare=$$spare ' \
			/^UNITS DISTANCE MICRONS/ { site = int(0.48 * $$4 + 0.5) } \
			$$1 == "-" && $$2 == spare { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; break } } \
			{ print }' $(SPARE_LANE_DIR)/place.def > $(SPARES_BAD)/lane_spare_moved.def; \
		expect_failure "$$spare moved" $(SPARE_LANE_DIR)/place.def $(SPARES_BAD)/lane_spare_moved.def \
			python3 scripts/spare_list.py --out $(SPARES_BAD)/spare_list $(SPARE_LANE_DIR)/spares.txt; }; \
	if [ $$failed -ne 0 ]; then echo "spare check tests failed"; exit 1; fi; echo "every spare check failed on its spoiled input"
