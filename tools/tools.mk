THREADS := 4

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

PNR := laypnr
PNR_FLAGS := -exit -no_init -threads $(THREADS)

define run_synth
	THREADS=$(THREADS) SIGNOFF_DIR=$(SYNTH_SDC_DIR) $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1
endef

define run_pnr
	$(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1
endef

SIM_RUN := poppy sim --threads $(THREADS)

# routed delays from an SDF file at a scope of the bench; a timing violation makes its flop unknown
# $(call sim_delays,FILE,SCOPE,min|max)
sim_delays = +neg_tchk -tchk_xgen -sdf $(3):$(2)=$(abspath $(1))
