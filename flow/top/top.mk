TOP_BUILD ?= build/calendula
TOP_SDC := constraints/calendula.sdc
TOP_MULT_COUNT ?= $(LANE_MULT_COUNT)
LANE_VIEWS ?= build/tracker_lane/views
TOP_RTL ?= rtl/tracker_lane.sv $(filter-out rtl/tracker_lane.sv rtl/lane_%.sv rtl/mult_25x20.sv \
	rtl/sram_512x64.sv rtl/sram_512x32.sv, $(wildcard rtl/*.sv))
TOP_VIEWS := $(LANE_VIEWS)/tracker_lane.lef $(LANE_VIEWS)/tracker_lane_slow.lib $(LANE_VIEWS)/tracker_lane_fast.lib

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_LEF=$(LANE_VIEWS)/tracker_lane.lef \
	LANE_LIB_SLOW=$(LANE_VIEWS)/tracker_lane_slow.lib LANE_LIB_FAST=$(LANE_VIEWS)/tracker_lane_fast.lib

.PHONY: top synth-top floorplan-top pdn-top place-top picture-top clean-top

top: place-top picture-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
picture-top: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/place.png

# The lanes stay black boxes, timed by the views of the placed lane.
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth_top.tcl tools/tools.mk
	@mkdir -p $(TOP_BUILD)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_BUILD)/rtl.list
	$(TOP_ENV) TOP_FILES=$(TOP_BUILD)/rtl.list TOP_DEFINES=CALENDULA_MULT_COUNT=$(TOP_MULT_COUNT) \
	THREADS=$(THREADS) SIGNOFF_DIR=$(SYNTH_SDC_DIR) $(SYNTH) tools/synth_top.tcl > $(TOP_BUILD)/synth.log 2>&1

TOP_STAGE_INPUTS = $(TOP_SDC) $(TOP_VIEWS) flow/top/setup.tcl flow/top/$(1).tcl tools/tools.mk

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(call TOP_STAGE_INPUTS,floorplan) flow/top/scan_swap.tcl
	$(TOP_ENV) $(call run_pnr,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(call TOP_STAGE_INPUTS,pdn)
	$(TOP_ENV) $(call run_pnr,flow/top/pdn.tcl,$(TOP_BUILD)/pdn.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(call TOP_STAGE_INPUTS,place)
	$(TOP_ENV) $(call run_pnr,flow/top/place.tcl,$(TOP_BUILD)/place.log)

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* $(TOP_ENV) $(or $(VIEWER),openroad) -exit -no_init -no_splash \
	flow/top/image.tcl > $(TOP_BUILD)/$*_image.log 2>&1

clean-top:
	rm -rf $(TOP_BUILD)/synth.* $(TOP_BUILD)/floorplan.* $(TOP_BUILD)/pdn.* $(TOP_BUILD)/place.* $(TOP_BUILD)/*.png
