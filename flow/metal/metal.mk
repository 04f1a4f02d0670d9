# Metal-only dry runs on the released levels. They are signed off but not released: the
# hand-off takes the base layouts.
LANE_METAL_BUILD ?= build/tracker_lane_metal
LANE_METAL_SIGNOFF ?= build/signoff/tracker_lane_metal
.PHONY: metal-lane signoff-metal-lane

metal-lane: $(LANE_METAL_BUILD)/final.gds

$(LANE_METAL_BUILD)/metal.hash: $(LANE_BUILD)/final.odb FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/final.def flow/metal/lane.tcl flow/lane/common.tcl tools/tools.mk)

$(LANE_METAL_BUILD)/final.odb: $(LANE_METAL_BUILD)/metal.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) METAL_BUILD=$(LANE_METAL_BUILD) \
	$(call run_pnr,flow/metal/lane.tcl,$(LANE_METAL_BUILD)/metal.log)

$(LANE_METAL_BUILD)/final.def: $(LANE_METAL_BUILD)/final.odb

$(LANE_METAL_BUILD)/final.gds: $(LANE_METAL_BUILD)/final.odb flow/lane/merge.py
	$(LAYOUT_VIEWER) -zz -r flow/lane/merge.py -rd def_file=$(LANE_METAL_BUILD)/final.def -rd gds_file=$@ \
		> $(LANE_METAL_BUILD)/merge.log 2>&1

signoff-metal-lane: $(LANE_METAL_BUILD)/final.gds
	signoff run signoff/tracker_lane_metal.toml --out $(LANE_METAL_SIGNOFF) $(SIGNOFF_FLAGS) \
		> $(LANE_METAL_BUILD)/signoff.out 2>&1

# The top's spin raises the metal revision to 1. Its RTL and model changes are patches in eco/,
# applied to a copy under $(TOP_METAL_SRC), and the spin's stage edits a copy of the released
# top's routed database.
TOP_METAL_BUILD ?= build/calendula_metal
TOP_METAL_SIGNOFF ?= build/signoff/calendula_metal
TOP_METAL_SRC := $(TOP_METAL_BUILD)/src
TOP_METAL_SYNTH := $(TOP_METAL_BUILD)/resynth
METAL_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) design.json
.PHONY: metal-src metal-synth metal-top signoff-metal-top check-revision-metal

metal-src: $(TOP_METAL_BUILD)/design.json

$(TOP_METAL_BUILD)/src.hash: FORCE
	$(call input_hash,$@,,$(METAL_PATCHES) $(METAL_SOURCES) scripts/metal_design.py)

# patched copy, its generated cases and its design description
$(TOP_METAL_BUILD)/design.json: $(TOP_METAL_BUILD)/src.hash
	rm -rf $(TOP_METAL_SRC)
	mkdir -p $(TOP_METAL_SRC)/tests
	cp -r rtl tb model design.json $(TOP_METAL_SRC)/
	cp -r tests/cases $(TOP_METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(TOP_METAL_SRC) < $$patch || exit 1; done
	python3 $(TOP_METAL_SRC)/model/test_model.py
	python3 $(TOP_METAL_SRC)/model/make_cases.py
	python3 scripts/metal_design.py $(TOP_METAL_SRC)/design.json $@ $(TOP_METAL_SRC)

# the patched top with the release's synthesis settings, for the equivalence check
metal-synth: $(TOP_METAL_BUILD)/design.json
	$(MAKE) synth-top TOP_BUILD=$(TOP_METAL_SYNTH) TOP_RTL="$(TOP_METAL_SRC)/rtl/tracker_lane.sv $$(ls $(TOP_METAL_SRC)/rtl/*.sv | \
		grep -v -e /tracker_lane.sv -e /lane_ -e /mult_25x20.sv -e /sram_512x | tr '\n' ' ')"

metal-top: $(TOP_METAL_BUILD)/final.gds $(TOP_METAL_BUILD)/final.odb metal-synth

$(TOP_METAL_BUILD)/metal.hash: $(TOP_BUILD)/final.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/final.def $(TOP_VIEWS) flow/metal/top.tcl flow/top/setup.tcl tools/tools.mk)

$(TOP_METAL_BUILD)/finish.odb: $(TOP_METAL_BUILD)/metal.hash
	$(TOP_ENV) METAL_BUILD=$(TOP_METAL_BUILD) $(call run_pnr,flow/metal/top.tcl,$(TOP_METAL_BUILD)/metal.log)

$(TOP_METAL_BUILD)/final.def: $(TOP_METAL_BUILD)/finish.odb

$(TOP_METAL_BUILD)/final.odb: $(TOP_METAL_BUILD)/finish.odb flow/top/export.tcl
	$(TOP_ENV) TOP_BUILD=$(TOP_METAL_BUILD) $(VIEWER) -exit -no_init -no_splash flow/top/export.tcl \
		> $(TOP_METAL_BUILD)/export.log 2>&1

# stream, metal fill and seal ring, as for the released top
$(TOP_METAL_BUILD)/final.gds: $(TOP_METAL_BUILD)/final.def $(LANE_GDS) flow/top/stream.py flow/top/metal_fill.py
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/top/stream.py -rd layout_def=$(TOP_METAL_BUILD)/final.def \
		-rd lane_lef=$(TOP_LANE_LEF) -rd lane_gds=$(LANE_GDS) \
		-rd output=$(TOP_METAL_BUILD)/stream.gds > $(TOP_METAL_BUILD)/stream.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/top/metal_fill.py -rd input=$(TOP_METAL_BUILD)/stream.gds \
		-rd output=$(TOP_METAL_BUILD)/filled.gds > $(TOP_METAL_BUILD)/fill.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd input=$(TOP_METAL_BUILD)/filled.gds -rd output=$@ \
		-rd width=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) .*/\1/p' $(TOP_METAL_BUILD)/final.def | awk '{print $$1 / 1000}') \
		-rd height=$$(sed -n 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ).*/\1/p' $(TOP_METAL_BUILD)/final.def | awk '{print $$1 / 1000}') \
		> $(TOP_METAL_BUILD)/sealring.log 2>&1

signoff-metal-top: metal-top
	signoff run signoff/calendula_metal.toml --out $(TOP_METAL_SIGNOFF) $(SIGNOFF_FLAGS) \
		> $(TOP_METAL_BUILD)/signoff.out 2>&1

# REV of the spin reads metal revision 1 on its signed-off netlist
check-revision-metal:
	$(MAKE) check-revision TEST_TOP_NETLIST=$(TOP_METAL_SIGNOFF)/layout/final.v REVISION_EXPECTED="16'h1301" \
		REVISION_BUILD=build/revision_check_metal

# strict antenna check of each spin's GDS
.PHONY: check-antenna-strict-lane-metal check-antenna-strict-top-metal
check-antenna-strict-lane-metal:
	$(MAKE) check-antenna-strict ANTENNA_GDS=$(LANE_METAL_BUILD)/final.gds ANTENNA_TOPCELL=tracker_lane \
		ANTENNA_BUILD=$(CHECKS_BUILD)/antenna_strict_lane_metal

check-antenna-strict-top-metal:
	$(MAKE) check-antenna-strict ANTENNA_GDS=$(TOP_METAL_BUILD)/final.gds \
		ANTENNA_BUILD=$(CHECKS_BUILD)/antenna_strict_top_metal
