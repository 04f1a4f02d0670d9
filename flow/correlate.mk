# Flow timing of the routed levels against the sign-off's, per mode and corner
CORRELATE_LIBERTY ?= platform
CORRELATE_VIAS ?= lef
CORRELATE_OUT ?= build/correlation/$(CORRELATE_LIBERTY)_$(CORRELATE_VIAS)
CORRELATE_MODES := func bist shift
CORRELATE_CORNERS := slow fast
CORRELATE_SIGNOFF_LANE ?= build/signoff/tracker_lane/report.json
CORRELATE_SIGNOFF_TOP ?= build/signoff/calendula

.PHONY: correlate

correlate_env = CORRELATE_LIBERTY=$(CORRELATE_LIBERTY) CORRELATE_VIAS=$(CORRELATE_VIAS) CORRELATE_MODE=$$mode \
	CORRELATE_CORNER=$$corner CORRELATE_OUT=$(CORRELATE_OUT)/$(1)_$${mode}_$$corner

correlate:
	@mkdir -p $(CORRELATE_OUT)
	pids=; for mode in $(CORRELATE_MODES); do for corner in $(CORRELATE_CORNERS); do \
		$(call correlate_env,lane) CORRELATE_LEVEL=lane CORRELATE_ODB=$(LANE_BUILD)/final.odb \
		CORRELATE_SDC=$(LANE_SDC) $(call run_pnr,flow/correlate.tcl,$(CORRELATE_OUT)/lane_$${mode}_$$corner.log) & pids="$$pids $$!"; \
		$(call correlate_env,top) CORRELATE_LEVEL=top CORRELATE_ODB=$(TOP_BUILD)/finish.odb \
		CORRELATE_SDC=$(TOP_SDC) LANE_LIB_SLOW=$(LANE_VIEWS)/tracker_lane_slow.lib \
		LANE_LIB_FAST=$(LANE_VIEWS)/tracker_lane_fast.lib \
		$(call run_pnr,flow/correlate.tcl,$(CORRELATE_OUT)/top_$${mode}_$$corner.log) & pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: a correlation session failed, see $(CORRELATE_OUT)"; exit 1; fi
	cat $(CORRELATE_OUT)/*/slack.tsv > $(CORRELATE_OUT)/slack.tsv
	python3 scripts/correlation.py $(CORRELATE_OUT)/slack.tsv $(CORRELATE_SIGNOFF_LANE) $(CORRELATE_SIGNOFF_TOP) \
		> $(CORRELATE_OUT)/table.txt; status=$$?; cat $(CORRELATE_OUT)/table.txt; exit $$status
