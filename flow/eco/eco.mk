# Release 1.1: the lost-frame counter as an ECO on the routed top of release 1.0.1.
# The frozen sources stay as they are. The patches in eco/ are applied to a copy under
# $(ECO_SRC), and the ECO stage edits a copy of the routed database.
ECO_BUILD ?= build/calendula_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH := $(ECO_BUILD)/resynth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) design.json
.PHONY: eco-src eco-synth

eco-src: $(ECO_BUILD)/design.json

$(ECO_BUILD)/src.hash: FORCE
	$(call input_hash,$@,,$(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_design.py)

# patched copy, its generated cases and its design description
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/make_cases.py
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $@ $(ECO_SRC)

# The patched top with the frozen synthesis settings. Its own input hash reruns it only when
# the patched RTL changes.
eco-synth: $(ECO_BUILD)/design.json
	$(MAKE) synth-top TOP_BUILD=$(ECO_SYNTH) TOP_RTL="$(ECO_SRC)/rtl/tracker_lane.sv $$(ls $(ECO_SRC)/rtl/*.sv | \
		grep -v -e /tracker_lane.sv -e /lane_ -e /mult_25x20.sv -e /sram_512x | tr '\n' ' ')"

# The frozen top: its routed database, netlist and DEF are the ECO's start.
ECO_START := $(TOP_BUILD)
ECO_ENV = TOP_BUILD=$(ECO_START) TOP_SDC=$(TOP_SDC) LANE_LEF=$(TOP_LANE_LEF) \
	LANE_LIB_SLOW=$(LANE_VIEWS)/tracker_lane_slow.lib LANE_LIB_FAST=$(LANE_VIEWS)/tracker_lane_fast.lib \
	ECO_BUILD=$(ECO_BUILD)
ECO_LIBERTY := --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	--lef $(TOP_LANE_LEF) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

.PHONY: eco eco-plan eco-finish

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb
eco-plan: $(ECO_BUILD)/edits.txt

# edits: the changed cones of the resynthesized netlist against the frozen routed netlist
$(ECO_BUILD)/plan.hash: eco-synth $(ECO_START)/final.gds FORCE
	$(call input_hash,$@,,$(ECO_SYNTH)/synth.v $(ECO_START)/final.v $(ECO_START)/final.def scripts/eco_cones.py)

$(ECO_BUILD)/edits.txt: $(ECO_BUILD)/plan.hash
	python3 scripts/eco_cones.py $(ECO_LIBERTY) --routed $(ECO_START)/final.v \
		--resynthesized $(ECO_SYNTH)/synth.v --def $(ECO_START)/final.def \
		--edits $@ --summary $(ECO_BUILD)/plan.json > $(ECO_BUILD)/plan.log 2>&1 || { tail -5 $(ECO_BUILD)/plan.log; exit 1; }

# the edits on a copy of the frozen routed database, placed, repaired and routed
$(ECO_BUILD)/eco.hash: $(ECO_BUILD)/edits.txt FORCE
	$(call input_hash,$@,,$(ECO_BUILD)/edits.txt $(ECO_START)/final.def $(TOP_SDC) $(TOP_VIEWS) \
		flow/eco/apply.tcl flow/top/setup.tcl tools/tools.mk)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.hash
	$(ECO_ENV) ECO_EDITS=$(ECO_BUILD)/edits.txt $(call run_pnr,flow/eco/apply.tcl,$(ECO_BUILD)/eco.log)

# pins, checks and the final views, as for the frozen top
$(ECO_BUILD)/finish.odb: $(ECO_BUILD)/eco.odb flow/top/finish.tcl
	$(TOP_ENV) TOP_BUILD=$(ECO_BUILD) $(call run_pnr,flow/top/finish.tcl,$(ECO_BUILD)/finish.log)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/finish.odb

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/finish.odb flow/top/export.tcl
	$(TOP_ENV) TOP_BUILD=$(ECO_BUILD) $(VIEWER) -exit -no_init -no_splash flow/top/export.tcl > $(ECO_BUILD)/export.log 2>&1

# stream, metal fill and seal ring
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(LANE_GDS) flow/top/stream.py flow/top/metal_fill.py
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/top/stream.py -rd layout_def=$(ECO_BUILD)/final.def \
		-rd lane_lef=$(TOP_LANE_LEF) -rd lane_gds=$(LANE_GDS) \
		-rd output=$(ECO_BUILD)/stream.gds > $(ECO_BUILD)/stream.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/top/metal_fill.py -rd input=$(ECO_BUILD)/stream.gds \
		-rd output=$(ECO_BUILD)/filled.gds > $(ECO_BUILD)/fill.log 2>&1
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd input=$(ECO_BUILD)/filled.gds -rd output=$@ \
		-rd width=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) .*/\1/p' $(ECO_BUILD)/final.def | awk '{print $$1 / 1000}') \
		-rd height=$$(sed -n 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ).*/\1/p' $(ECO_BUILD)/final.def | awk '{print $$1 / 1000}') \
		> $(ECO_BUILD)/sealring.log 2>&1

# The new registers by the project's own means: next states by evaluation over every value of
# their inputs, clocks and resets on random values, against the resynthesized netlist.
.PHONY: eco-next-state test-eco-next-state
ECO_REGISTERS := u_spi_regs\.lost\[

eco-next-state: $(ECO_BUILD)/final.odb
	python3 scripts/check_next_state.py $(ECO_LIBERTY) --reference $(ECO_SYNTH)/synth.v \
		--netlist $(ECO_BUILD)/final.v --registers '$(ECO_REGISTERS)'

# the check must fail on a netlist in which lost[0] takes lost[1]'s output as its next state
test-eco-next-state: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/check
	python3 -c "import re,sys; t=open('$(ECO_BUILD)/final.v').read(); \
		m=re.search(r'(u_spi_regs\.lost\[0\]\\\$$_DFF_PP0_\s*\(.*?\.D\()([^)]*)\)', t, re.S); \
		sys.exit('no D pin of lost[0]') if not m else None; \
		open('$(ECO_BUILD)/check/bad.v','w').write(t[:m.start(2)] + '\\\\u_spi_regs.lost[1] ' + t[m.end(2):])"
	@if python3 scripts/check_next_state.py $(ECO_LIBERTY) --reference $(ECO_SYNTH)/synth.v \
		--netlist $(ECO_BUILD)/check/bad.v --registers 'u_spi_regs\.lost\[0\]' > $(ECO_BUILD)/check/bad.log 2>&1; then \
		echo "next-state check passed a rewired register"; exit 1; fi
	@grep -q 'FAIL u_spi_regs.lost\[0\]\$$_DFF_PP0_: next state differs' $(ECO_BUILD)/check/bad.log
	@echo "next-state check failed on the rewired register, as it must"

# whole sign-off of the ECO top, one run at a time
ECO_SIGNOFF ?= build/signoff/calendula_eco
.PHONY: signoff-eco checks-eco
signoff-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb
	signoff run signoff/calendula_eco.toml --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# hand-off views of the ECO top: its GDS, database, DEF and parasitics from its own sign-off run,
# the lane's from the lane's run
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) handoff HANDOFF_TOP_BUILD=$(ECO_BUILD) HANDOFF_TOP_RUN=$(ECO_SIGNOFF) HANDOFF=build/handoff_eco

# the project's own checks, and the test-engineering runs, on the ECO top's signed-off netlist
checks-eco: eco-next-state test-eco-next-state
	$(MAKE) checks CHECK_TOP_RUN=$(ECO_SIGNOFF) CHECKS_BUILD=build/checks_eco
	$(MAKE) bist-test scan-test TEST_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v TEST_BUILD=build/test_eco
