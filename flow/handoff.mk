# TOP_BUILD (the default HANDOFF_TOP_BUILD), TOP_LANE_LEF, LANE_BUILD, LANE_VIEWS and run_pnr come from the flow and the tool layer.

HANDOFF := build/handoff
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TOP_RUN ?= build/signoff/calendula
HANDOFF_LANE_RUN ?= build/signoff/tracker_lane
HANDOFF_TOP_RUN_130 ?= build/signoff/calendula_130
HANDOFF_LANE_RUN_130 ?= build/signoff/tracker_lane_130
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift
# part name:functional clock period in ns:lane run:top run
HANDOFF_PARTS = 115mhz:8.6956:$(HANDOFF_LANE_RUN):$(HANDOFF_TOP_RUN) 130mhz:7.6923:$(HANDOFF_LANE_RUN_130):$(HANDOFF_TOP_RUN_130)
HANDOFF_UNSIGNED ?=
# a top spare list already checked and marked, in place of the one written here, and more source:copy pairs
HANDOFF_TOP_SPARES_MARKED ?=
HANDOFF_EXTRA ?=
HANDOFF_SDC := constraints/calendula.sdc constraints/tracker_lane.sdc
handoff_run_calendula = $(HANDOFF_TOP_RUN)
handoff_run_tracker_lane = $(HANDOFF_LANE_RUN)

# source:copy, one pair a view
HANDOFF_COPIES = $(HANDOFF_TOP_BUILD)/final.gds:calendula.gds $(HANDOFF_TOP_BUILD)/final.def:calendula.def \
	$(LANE_VIEWS)/tracker_lane.lef:tracker_lane.lef \
	$(foreach corner,slow typ fast,$(LANE_VIEWS)/tracker_lane_$(corner).lib:tracker_lane_$(corner).lib) \
	$(foreach level,calendula tracker_lane,$(foreach kind,v pg.v, \
		$(handoff_run_$(level))/layout/final.$(kind):$(level).$(kind))) \
	$(foreach level,calendula tracker_lane,$(foreach corner,$(HANDOFF_CORNERS), \
		$(handoff_run_$(level))/parasitics/$(corner).spef:$(level)_$(corner).spef)) \
	$(HANDOFF_EXTRA)

# The views must be those that the sign-off runs read: each file's hash must stand in the report of
# its run, and the top's DEF must be the run's own copy. HANDOFF_UNSIGNED=1 hands off a changed layout
# all the same, for a trial, and lists what differs in NOT_SIGNED_OFF in the folder.
HANDOFF_SIGNED = $(HANDOFF_TOP_BUILD)/final.gds:$(HANDOFF_TOP_RUN)/report.json \
	$(HANDOFF_TOP_BUILD)/final.odb:$(HANDOFF_TOP_RUN)/report.json \
	$(TOP_LANE_LEF):$(HANDOFF_TOP_RUN)/report.json \
	$(foreach corner,slow typ fast,$(LANE_VIEWS)/tracker_lane_$(corner).lib:$(HANDOFF_TOP_RUN)/report.json) \
	$(LANE_BUILD)/final.def:$(HANDOFF_LANE_RUN)/report.json

HANDOFF_INPUTS = $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) \
	$(foreach pair,$(HANDOFF_SIGNED),$(subst :, ,$(pair))) \
	$(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_RUN)/layout/final.def $(HANDOFF_SDC)

.PHONY: handoff doc-pads

# Copies what the flow and the sign-off runs left, and builds nothing of theirs. A missing or changed
# input stops the target before anything is copied.
handoff:
	@missing=0; \
	for file in $(sort $(HANDOFF_INPUTS)); do \
		if [ ! -f $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff failed: inputs missing"; exit 1; fi
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/NOT_SIGNED_OFF; differences=$(HANDOFF)/differences.txt; : > $$differences; \
	for pair in $(HANDOFF_SIGNED); do \
		file=$${pair%%:*}; report=$${pair#*:}; \
		hash=$$(sha256sum $$file | cut -d ' ' -f 1); \
		if ! grep -q "\"$$file\": \"$$hash\"" $$report; then \
			echo "handoff: $$file is not the one that $$report signed off" | tee -a $$differences; \
		fi; \
	done; \
	if ! cmp -s $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_RUN)/layout/final.def; then \
		echo "handoff: $(HANDOFF_TOP_BUILD)/final.def differs from $(HANDOFF_TOP_RUN)/layout/final.def" | tee -a $$differences; \
	fi; \
	if [ ! -s $$differences ]; then rm $$differences; \
	elif [ "$(HANDOFF_UNSIGNED)" = 1 ]; then mv $$differences $(HANDOFF)/NOT_SIGNED_OFF; \
	else rm $$differences; echo "handoff failed: the layout changed after its sign-off run"; exit 1; fi

	@for pair in $(HANDOFF_COPIES); do \
		source=$${pair%%:*}; copy=$(HANDOFF)/$${pair#*:}; \
		if [ ! -f $$copy ] || [ $$source -nt $$copy ] || [ $$copy -nt $$source ]; then \
			cp -p $$source $$copy && echo "copied $$source"; \
		fi; \
	done

	@# Standard SDC, from the constraints as the timer read them on the signed-off layout: the top's a part
	@# and mode, the lane's a part, mode and corner, with its port budgets' reference as numbers.
	scripts/handoff_sdc.sh build/handoff_sdc $(HANDOFF) $(LANE_VIEWS) $(HANDOFF_PARTS) > build/handoff_sdc.log 2>&1 \
		|| { grep FAIL build/handoff_sdc.log; exit 1; }
	@tail -n 1 build/handoff_sdc.log

	@# chip abstract, from the DEF that the sign-off database was read from
	@if [ ! -f $(HANDOFF)/calendula.lef ] || [ $(HANDOFF_TOP_BUILD)/final.def -nt $(HANDOFF)/calendula.lef ] \
			|| [ flow/top/abstract.tcl -nt $(HANDOFF)/calendula.lef ]; then \
		ABSTRACT_DEF=$(HANDOFF_TOP_BUILD)/final.def ABSTRACT_LEF=$(HANDOFF)/calendula.lef LANE_LEF=$(TOP_LANE_LEF) \
		$(call run_pnr,flow/top/abstract.tcl,$(HANDOFF)/abstract.log) \
			|| { tail -n 3 $(HANDOFF)/abstract.log; rm -f $(HANDOFF)/calendula.lef; exit 1; }; \
		grep '^abstract:' $(HANDOFF)/abstract.log; \
	fi

	@python3 scripts/pad_list.py --def $(HANDOFF_TOP_BUILD)/final.def --csv $(HANDOFF)/pads.csv

	@# spare cells of each level, as the final layout holds them
	@levels="tracker_lane:$(LANE_BUILD) calendula:$(HANDOFF_TOP_BUILD)"; \
	if [ -n "$(HANDOFF_TOP_SPARES_MARKED)" ]; then \
		cp $(HANDOFF_TOP_SPARES_MARKED) $(HANDOFF)/calendula_spares.txt || exit 1; levels="tracker_lane:$(LANE_BUILD)"; \
	fi; \
	for level in $$levels; do \
		name=$${level%%:*}; folder=$${level#*:}; \
		python3 scripts/spare_list.py --out $(HANDOFF)/spares $$folder/spares.txt $$folder/final.def \
			|| { echo "handoff failed: the spare list of $$name"; exit 1; }; \
		mv $(HANDOFF)/spares/final_spares.txt $(HANDOFF)/$${name}_spares.txt; \
	done; rmdir $(HANDOFF)/spares
	@for report in $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_LANE_RUN)/report.json; do \
		printf '%s ' $$report; grep -m 1 '"verdict"' $$report; \
	done > $(HANDOFF)/verdicts.txt
	@cd $(HANDOFF) && sha256sum $$(ls | grep -v -e '^SHA256SUMS$$' -e '\.log$$') > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"
	@if [ -f $(HANDOFF)/NOT_SIGNED_OFF ]; then echo "handoff: NOT SIGNED OFF, see $(HANDOFF)/NOT_SIGNED_OFF"; fi

# pad list and bonding diagram of the documents, from the final layout
doc-pads:
	python3 scripts/pad_list.py --def $(HANDOFF_TOP_BUILD)/final.def --rst doc/pads.rst
	python3 scripts/bonding_diagram.py --def $(HANDOFF_TOP_BUILD)/final.def --png doc/bonding.png

# The hand-off SDC check must fail on a lane copy whose budgets count from the ideal clock edge, and on
# a copy that sources a file.
.PHONY: test-handoff-sdc
test-handoff-sdc:
	@key=tracker_lane_115mhz_func_slow_1p08V_125C; work=build/handoff_sdc; test=build/handoff_sdc_test; mkdir -p $$test; \
	for file in $$work/$$key.written $$work/$$key.project.tsv $(HANDOFF)/$$key.sdc; do \
		[ -f $$file ] || { echo "test-handoff-sdc: missing $$file, run make handoff first"; exit 1; }; \
	done; \
	sed -E 's/-reference_pin \[get_pins \{[^}]*\}\] //' $$work/$$key.written > $$test/ideal.sdc; \
	printf 'HANDOFF_LEVEL=tracker_lane\nHANDOFF_RUN=$(HANDOFF_LANE_RUN)\nHANDOFF_ROLE=copy\nHANDOFF_SDC=%s\nHANDOFF_OUT=%s\nHANDOFF_CORNER=slow_1p08V_125C\n' \
		$$test/ideal.sdc $$test/ideal.tsv > $$test/ideal.env; \
	(set -a; . $$test/ideal.env; sta -no_init -exit scripts/handoff_sdc.tcl > $$test/ideal.log 2>&1) \
		|| { echo "test-handoff-sdc: the spoiled copy's session failed, see $$test/ideal.log"; exit 1; }; \
	if python3 scripts/handoff_sdc.py check $$test/ideal.sdc $$work/$$key.project.tsv $$test/ideal.tsv > $$test/ideal.out; then \
		echo "test-handoff-sdc: the check passed budgets from the ideal edge"; exit 1; fi; \
	grep -q 'slack' $$test/ideal.out || { cat $$test/ideal.out; exit 1; }; \
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/$$key.sdc; } > $$test/sourced.sdc; \
	if python3 scripts/handoff_sdc.py check $$test/sourced.sdc $$work/$$key.project.tsv $$work/$$key.copy.tsv \
		> $$test/sourced.out; then echo "test-handoff-sdc: the check passed a copy that sources a file"; exit 1; fi; \
	grep -q 'needs more than an SDC reader' $$test/sourced.out || { cat $$test/sourced.out; exit 1; }; \
	cat $$test/ideal.out $$test/sourced.out; echo "test-handoff-sdc passed"
