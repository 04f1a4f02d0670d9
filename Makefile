include tools/tools.mk
include flow/top/top.mk
include tests/ci.mk
include scripts/checks.mk
include scripts/io_ir.mk
include scripts/spares.mk
include scripts/mask_list.mk
include scripts/test.mk
include tests/revision.mk
include tests/irq_config.mk
include flow/handoff.mk
include flow/correlate.mk
include scripts/power.mk
include tests/power/gating.mk

.DEFAULT_GOAL := all

.PHONY: all lane synth-lane floorplan-lane pdn-lane place-lane cts-lane route-lane finish-lane views-lane \
	signoff-lane signoff-lane-130 check-lane picture-lane test-floorplan-check clean-lane FORCE
.DELETE_ON_ERROR:

all: lane

VIEWER := openroad
LAYOUT_VIEWER := klayout

# lane
LANE_MULT_COUNT ?= 4
LANE_BUILD ?= build/tracker_lane
LANE_SDC := constraints/tracker_lane.sdc
LANE_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv), \
	$(wildcard rtl/tracker_lane.sv rtl/lane_*.sv rtl/mult_25x20.sv rtl/sram_512x64.sv rtl/sram_512x32.sv rtl/clock_gate.sv))

lane: place-lane check-lane picture-lane
synth-lane: $(LANE_BUILD)/synth.v
floorplan-lane: $(LANE_BUILD)/floorplan.odb
pdn-lane: $(LANE_BUILD)/pdn.odb
place-lane: $(LANE_BUILD)/place.odb
cts-lane: $(LANE_BUILD)/cts.odb
route-lane: $(LANE_BUILD)/route.odb
finish-lane: $(LANE_BUILD)/final.gds
	$(MAKE) views-lane LANE_VIEW_STAGE=final

# The flow builds the 130 MHz grade, and the 115 MHz part is signed off on the same layout.
export CLK_PERIOD ?= 7.6923

# A stage reruns when the hash of its inputs changes. The hash file is rewritten
# only then, so its date moves with the content and make can compare it.
define input_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(2) CLK_PERIOD=$(CLK_PERIOD)'; sha256sum $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

LANE_SYNTH_INPUTS := $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk
LANE_STAGE_INPUTS = $(LANE_SDC) flow/lane/$(1).tcl flow/lane/common.tcl tools/tools.mk

$(LANE_BUILD)/synth.hash: FORCE
	$(call input_hash,$@,MULT_COUNT=$(LANE_MULT_COUNT),$(LANE_SYNTH_INPUTS))

$(LANE_BUILD)/floorplan.hash: $(LANE_BUILD)/synth.v FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/synth.v $(call LANE_STAGE_INPUTS,floorplan))

$(LANE_BUILD)/pdn.hash: $(LANE_BUILD)/floorplan.odb FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/floorplan.def $(call LANE_STAGE_INPUTS,pdn))

$(LANE_BUILD)/place.hash: $(LANE_BUILD)/pdn.odb FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/pdn.def flow/lane/stitch.tcl flow/reset_tree.tcl flow/spares.tcl \
		$(call LANE_STAGE_INPUTS,place))

$(LANE_BUILD)/cts.hash: $(LANE_BUILD)/place.odb FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/place.def $(call LANE_STAGE_INPUTS,cts))

$(LANE_BUILD)/route.hash: $(LANE_BUILD)/cts.odb FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/cts.def $(call LANE_STAGE_INPUTS,route))

$(LANE_BUILD)/final.hash: $(LANE_BUILD)/route.odb FORCE
	$(call input_hash,$@,,$(LANE_BUILD)/route.def flow/lane/merge.py $(call LANE_STAGE_INPUTS,finish))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.hash
	@test -n "$(LANE_RTL)" || { echo "no lane RTL found"; exit 1; }
	printf '%s\n' $(abspath $(LANE_RTL)) > $(LANE_BUILD)/rtl.list
	RTL_LIST=$(LANE_BUILD)/rtl.list SDC=$(LANE_SDC) SYNTH_DEFINES=CALENDULA_MULT_COUNT=$(LANE_MULT_COUNT) \
	NETLIST=$@ CELL_REPORT=$(LANE_BUILD)/synth_cells.rpt $(call run_synth,$(LANE_BUILD)/synth.log)

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/floorplan.tcl,$(LANE_BUILD)/floorplan.log)

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/pdn.tcl,$(LANE_BUILD)/pdn.log)

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/place.tcl,$(LANE_BUILD)/place.log)

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/cts.tcl,$(LANE_BUILD)/cts.log)

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/route.tcl,$(LANE_BUILD)/route.log)

$(LANE_BUILD)/final.odb: $(LANE_BUILD)/final.hash
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) $(call run_pnr,flow/lane/finish.tcl,$(LANE_BUILD)/finish.log)

# the kit's cell and SRAM layouts merged under the routed DEF
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb flow/lane/merge.py
	$(LAYOUT_VIEWER) -zz -r flow/lane/merge.py -rd def_file=$(LANE_BUILD)/final.def -rd gds_file=$@ > $(LANE_BUILD)/merge.log 2>&1

# Views for the top, one corner a session, from the latest database: the routed lane once
# there is one, else the placed one. Their SDC leaves out the driving cell of the inputs.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_STAGE ?= $(if $(wildcard $(LANE_BUILD)/final.odb),final,place)
LANE_VIEW_CORNERS := slow typ fast

views-lane: $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEWS)/tracker_lane_$(corner).lib)

$(LANE_VIEWS)/views.sdc: $(LANE_SDC)
	@mkdir -p $(LANE_VIEWS)
	sed '/set_driving_cell/d' $< > $@

$(LANE_VIEWS)/views.hash: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb FORCE
	$(call input_hash,$@,$(LANE_VIEW_STAGE),$(LANE_BUILD)/$(LANE_VIEW_STAGE).def $(LANE_VIEWS)/views.sdc \
		flow/lane/views.tcl flow/lane/common.tcl tools/tools.mk)

$(LANE_VIEWS)/tracker_lane_%.lib: $(LANE_VIEWS)/views.hash $(LANE_VIEWS)/views.sdc
	LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC) VIEW_CORNER=$* VIEW_STAGE=$(LANE_VIEW_STAGE) \
	VIEW_SDC=$(LANE_VIEWS)/views.sdc $(call run_pnr,flow/lane/views.tcl,$(LANE_VIEWS)/$*.log)

$(LANE_VIEWS)/tracker_lane.lef: $(LANE_VIEWS)/tracker_lane_slow.lib
$(LANE_VIEWS)/tracker_lane_%.port_latency: $(LANE_VIEWS)/tracker_lane_%.lib

# whole sign-off of the lane as the 115 MHz and as the 130 MHz part
signoff-lane: $(LANE_BUILD)/final.gds
	signoff run signoff/tracker_lane.toml --out build/signoff/tracker_lane $(SIGNOFF_FLAGS) \
		> $(LANE_BUILD)/signoff.out 2>&1

signoff-lane-130: $(LANE_BUILD)/final.gds
	signoff run signoff/tracker_lane_130.toml --out build/signoff/tracker_lane_130 $(SIGNOFF_FLAGS) \
		> $(LANE_BUILD)/signoff_130.out 2>&1

# Both levels from their sources to GDS, once, and each signed off as the 115 MHz and the 130 MHz
# part, the lane's two runs first, since each top run reads its own lane run. Then the project's own
# checks on the final netlists at each part's period and the test-engineering BIST and scan shift
# runs at 130 MHz. Each step stops the target when it fails. The sign-off compares each level's main
# figures with runs/signoff.csv.
.PHONY: signoff record checks-115 checks-130
signoff:
	$(MAKE) finish-lane
	$(MAKE) -j 2 signoff-lane signoff-lane-130
	tail -n 1 $(LANE_BUILD)/signoff.out $(LANE_BUILD)/signoff_130.out
	$(MAKE) finish-top
	$(MAKE) -j 2 signoff-top signoff-top-130
	tail -n 1 $(TOP_BUILD)/signoff.out $(TOP_BUILD)/signoff_130.out
	$(MAKE) checks-115
	$(MAKE) checks-130
	$(MAKE) check-gating test-gating
	$(MAKE) bist-test
	$(MAKE) scan-test
	$(MAKE) check-antenna-strict

checks-115:
	$(MAKE) checks CHECK_PERIOD=8.6956

checks-130:
	$(MAKE) checks CHECK_PERIOD=7.6923 CHECK_LANE_RUN=build/signoff/tracker_lane_130 \
		CHECK_TOP_RUN=build/signoff/calendula_130 CHECKS_BUILD=build/checks_130

# After a change that moves the figures: the four whole sign-offs write theirs to runs/signoff.csv,
# which is committed with the change.
record:
	$(MAKE) finish-lane
	$(MAKE) -j 2 signoff-lane signoff-lane-130 SIGNOFF_FLAGS=--record
	tail -n 1 $(LANE_BUILD)/signoff.out $(LANE_BUILD)/signoff_130.out
	$(MAKE) finish-top
	$(MAKE) -j 2 signoff-top signoff-top-130 SIGNOFF_FLAGS=--record
	tail -n 1 $(TOP_BUILD)/signoff.out $(TOP_BUILD)/signoff_130.out

check-lane: $(LANE_BUILD)/place.odb
	python3 flow/check_floorplan.py $(LANE_BUILD)/place.def --settings flow/lane/common.tcl

picture-lane: $(LANE_BUILD)/placed.png

$(LANE_BUILD)/placed.png: $(LANE_BUILD)/place.odb flow/lane/picture.tcl
	QT_QPA_PLATFORM=offscreen LANE_BUILD=$(LANE_BUILD) $(VIEWER) -exit -no_init -no_splash flow/lane/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

# routed lane for the documents, drawn from the GDS since the viewer can't read the routed DEF's vias
doc/lane.png: $(LANE_BUILD)/final.gds flow/lane/picture.py
	$(LAYOUT_VIEWER) -zz -r flow/lane/picture.py -rd gds_file=$< -rd png_file=$@ -rd width=960 -rd height=642 \
	> $(LANE_BUILD)/picture_final.log 2>&1

# the floorplan check must fail on a macro turned by 90 degrees
test-floorplan-check: $(LANE_BUILD)/place.odb
	@mkdir -p $(LANE_BUILD)/check
	sed -E '/u_rot[./]u_macro / s/\) (N|FS) \+/) E +/' $(LANE_BUILD)/place.def > $(LANE_BUILD)/check/rotated.def
	@if python3 flow/check_floorplan.py $(LANE_BUILD)/check/rotated.def --settings flow/lane/common.tcl; then \
		echo "floorplan check passed a turned macro"; exit 1; fi

clean-lane:
	rm -rf $(LANE_BUILD)

