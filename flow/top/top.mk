TOP_BUILD ?= build/calendula
TOP_SDC := constraints/calendula.sdc
TOP_MULT_COUNT ?= $(LANE_MULT_COUNT)
LANE_VIEWS ?= build/tracker_lane/views
LANE_GDS ?= build/tracker_lane/final.gds
TOP_RTL ?= rtl/tracker_lane.sv $(filter-out rtl/tracker_lane.sv rtl/lane_%.sv rtl/mult_25x20.sv \
	rtl/sram_512x64.sv rtl/sram_512x32.sv, $(wildcard rtl/*.sv))
TOP_LANE_LEF := $(LANE_VIEWS)/tracker_lane.lef
TOP_VIEWS := $(TOP_LANE_LEF) $(LANE_VIEWS)/tracker_lane_slow.lib $(LANE_VIEWS)/tracker_lane_fast.lib \
	$(LANE_VIEWS)/tracker_lane_slow.port_latency
TOP_SIGNOFF := signoff/calendula.toml
SIGNOFF_ONLY ?=

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_LEF=$(TOP_LANE_LEF) \
	LANE_LIB_SLOW=$(LANE_VIEWS)/tracker_lane_slow.lib LANE_LIB_FAST=$(LANE_VIEWS)/tracker_lane_fast.lib

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) KLAYOUT_HOME=$(KLAYOUT_TECH)

.PHONY: top synth-top floorplan-top pdn-top place-top cts-top route-top eco-top finish-top signoff-top signoff-top-130 \
	picture-top doc-picture-top clean-top

top: finish-top picture-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
finish-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.odb
picture-top: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png
doc-picture-top: doc/calendula.png

# Each stage reruns when the hash of its inputs changes (input_hash in the root Makefile).
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth_top.tcl tools/tools.mk
TOP_STAGE_INPUTS = $(TOP_SDC) $(TOP_VIEWS) flow/top/setup.tcl flow/top/$(1).tcl tools/tools.mk

$(TOP_BUILD)/synth.hash: $(TOP_VIEWS) FORCE
	$(call input_hash,$@,MULT_COUNT=$(TOP_MULT_COUNT),$(TOP_SYNTH_INPUTS))

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/synth.v $(call TOP_STAGE_INPUTS,floorplan) flow/top/scan_swap.tcl)

$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/floorplan.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/floorplan.def $(call TOP_STAGE_INPUTS,pdn))

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/pdn.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/pdn.def $(call TOP_STAGE_INPUTS,place) flow/top/scan_stitch.tcl flow/reset_tree.tcl \
		flow/spares.tcl)

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/place.def $(call TOP_STAGE_INPUTS,cts))

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/cts.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/cts.def $(call TOP_STAGE_INPUTS,route))

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/route.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/route.def $(TOP_BUILD)/route.spef $(call TOP_STAGE_INPUTS,eco))

$(TOP_BUILD)/finish.hash: $(TOP_BUILD)/eco.odb FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/eco.def $(call TOP_STAGE_INPUTS,finish))

$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/final.def FORCE
	$(call input_hash,$@,,$(TOP_BUILD)/final.def $(LANE_GDS) $(TOP_LANE_LEF) \
		flow/top/stream.py flow/top/metal_fill.py)

# The lanes stay black boxes, timed by their views.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_BUILD)/rtl.list
	$(TOP_ENV) TOP_FILES=$(TOP_BUILD)/rtl.list TOP_DEFINES=CALENDULA_MULT_COUNT=$(TOP_MULT_COUNT) \
	THREADS=$(THREADS) SIGNOFF_DIR=$(SYNTH_SDC_DIR) $(SYNTH) tools/synth_top.tcl > $(TOP_BUILD)/synth.log 2>&1

$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.hash
	$(TOP_ENV) $(call run_pnr,flow/top/$*.tcl,$(TOP_BUILD)/$*.log)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/finish.odb

# The sign-off reads the layout as a database written by OpenROAD, which knows the pad cells.
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/finish.odb flow/top/export.tcl
	$(TOP_ENV) $(VIEWER) -exit -no_init -no_splash flow/top/export.tcl > $(TOP_BUILD)/export.log 2>&1

# stream, metal fill and seal ring
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.hash
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/top/stream.py -rd layout_def=$(TOP_BUILD)/final.def \
		-rd lane_lef=$(TOP_LANE_LEF) -rd lane_gds=$(LANE_GDS) \
		-rd output=$(TOP_BUILD)/stream.gds > $(TOP_BUILD)/stream.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/top/metal_fill.py -rd input=$(TOP_BUILD)/stream.gds \
		-rd output=$(TOP_BUILD)/filled.gds > $(TOP_BUILD)/fill.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd input=$(TOP_BUILD)/filled.gds -rd output=$@ \
		-rd width=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) .*/\1/p' $(TOP_BUILD)/final.def | awk '{print $$1 / 1000}') \
		-rd height=$$(sed -n 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ).*/\1/p' $(TOP_BUILD)/final.def | awk '{print $$1 / 1000}') \
		> $(TOP_BUILD)/sealring.log 2>&1

# sign-off of the 115 MHz and the 130 MHz part: the whole run, or a part of it between layouts
# (SIGNOFF_ONLY=slack,electrical,clocks)
signoff-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.odb
ifeq ($(SIGNOFF_ONLY),)
	signoff run $(TOP_SIGNOFF) --out build/signoff/calendula $(SIGNOFF_FLAGS) > $(TOP_BUILD)/signoff.out 2>&1
else
	signoff run $(TOP_SIGNOFF) --only $(SIGNOFF_ONLY) --out build/signoff/top_timing
endif

signoff-top-130: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.odb
ifeq ($(SIGNOFF_ONLY),)
	signoff run signoff/calendula_130.toml --out build/signoff/calendula_130 $(SIGNOFF_FLAGS) \
		> $(TOP_BUILD)/signoff_130.out 2>&1
else
	signoff run signoff/calendula_130.toml --only $(SIGNOFF_ONLY) --out build/signoff/top_timing_130
endif

# pictures
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* IMAGE_FILE=$@ IMAGE_RESOLUTION=1.5 $(TOP_ENV) $(VIEWER) \
	-exit -no_init -no_splash flow/top/image.tcl > $(TOP_BUILD)/$*_image.log 2>&1

$(TOP_BUILD)/final.png: $(TOP_BUILD)/finish.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_FILE=$@ IMAGE_RESOLUTION=1.5 $(TOP_ENV) $(VIEWER) \
	-exit -no_init -no_splash flow/top/image.tcl > $(TOP_BUILD)/final_image.log 2>&1

# The picture of the document is drawn from the latest layout, coarse enough to stay small.
TOP_LATEST = $(lastword $(wildcard $(TOP_BUILD)/place.def $(TOP_BUILD)/route.def $(TOP_BUILD)/final.def))

doc/calendula.png: FORCE
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(basename $(notdir $(TOP_LATEST))) IMAGE_FILE=$@ IMAGE_RESOLUTION=4.5 \
	$(TOP_ENV) $(VIEWER) -exit -no_init -no_splash flow/top/image.tcl > $(TOP_BUILD)/doc_image.log 2>&1

clean-top:
	rm -rf $(TOP_BUILD)/synth.* $(TOP_BUILD)/floorplan.* $(TOP_BUILD)/pdn.* $(TOP_BUILD)/place.* \
		$(TOP_BUILD)/cts.* $(TOP_BUILD)/route.* $(TOP_BUILD)/eco.* $(TOP_BUILD)/finish.* $(TOP_BUILD)/final.* \
		$(TOP_BUILD)/gds.hash $(TOP_BUILD)/*.gds $(TOP_BUILD)/*.png
