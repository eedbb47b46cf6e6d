# SETTINGS
FLOW_BUILD     ?= build/flow
RTL_FILES      ?= rtl/tme_pkg.sv rtl/match_pkg.sv $(filter-out rtl/tme_pkg.sv rtl/match_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LPF            ?= constraints/tme_pins.lpf
PRE_PLACE      ?= constraints/bram_anchor.py
SEEDS          ?= 1 2 3 4
COMMITTED_SEED ?= 1
NEXTPNR_THREADS ?= 3
# router2 does not converge on this design (its overuse falls for ten
# iterations and then grows), while router1 finishes in about 50 minutes.
ROUTER         ?= router1
OOC_TOP        ?= match_unit
OOC_FREQ       ?= 167

YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
NEXTPNR      := nextpnr-ecp5 --85k --package CABGA554
TOOLS_ID     := $(shell yosys -V 2>&1; nextpnr-ecp5 --version 2>&1; ecppack --version 2>&1 | head -1)

# Each stage depends on a hash of its inputs' contents, which is only
# rewritten when the hash changes. The build folder outlives the checkout, so
# file dates cannot be trusted. Each make writes its own temporary file, since
# pack, pnr and pnr7 started side by side hash the same stage.
define content_hash
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { printf '%s\n' "$(2)"; cat $(3); } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm -f $$new; else mv $$new $(1); fi
endef

# Every clock must be reported at its target. Crossings are bounded by the
# faster clock's period, except those from ref_clk, which carry only the
# start sequencer's levels and the asynchronous reset assertion (160 ns).
FLOW_TIMING_OPTIONS = --expect 'core_clk|u_core\.clk=125' \
                      --expect 'net_tx_sclk|net_link\.tx_sclk=125' --expect 'host_tx_sclk|host_link\.tx_sclk=125' \
                      --expect 'net_link\..*rx_sclk=125' --expect 'host_link\..*rx_sclk=125' --bound 'ref_clk->=160' \
                      $(SRAM_PIN_OPTIONS)

# SRAM pins, from the SRAM timing budget (Core units note, SRAM controller,
# Timing budget). Every SRAM register must stay in its I/O cell, whose delays
# the budget takes from the timing database.
SRAM_PIN_OPTIONS = --pin 'sram_clk=ddr' --pin 'sram_addr[0..18]=out' \
                   --pin 'sram_ce_n=out' --pin 'sram_we_n=out' --pin 'sram_oe_n=out' \
                   --pin 'sram_bw_n[0..3]=out' --pin 'sram_dq[0..35]=out,in,tri'

export FLOW_BUILD SEEDS COMMITTED_SEED FLOW_TIMING_OPTIONS

.PRECIOUS: $(FLOW_BUILD)/pnr%/inputs.sha

.PHONY: synth synth-units pack pnr pnr7 ooc bit pinout pinout-check pinout-check-bad timing-report-check ecp5-models flow-force

flow-force:

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha: flow-force
	$(call content_hash,$@,$(TOOLS_ID) $(RTL_FILES),$(RTL_FILES) flow/synth.ys)

$(FLOW_BUILD)/synth/tme_top.json: $(FLOW_BUILD)/synth/inputs.sha
	@test -n "$(YOSYS_DATDIR)" || { echo "flow: yosys-config not found"; exit 1; }
	printf '%s\n' -DSYNTHESIS $(YOSYS_DATDIR)/ecp5/cells_bb.v $(abspath $(RTL_FILES)) --top tme_top > $(FLOW_BUILD)/synth/rtl.f
	cd $(FLOW_BUILD)/synth && yosys -q -l synth.log -s $(abspath flow/synth.ys)

synth: $(FLOW_BUILD)/synth/tme_top.json

# Utilization by unit, from a run that keeps the hierarchy. It is a separate
# synthesis because the flat netlist loses the unit of most LUTs.
synth-units:
	@mkdir -p $(FLOW_BUILD)/units
	printf '%s\n' -DSYNTHESIS $(YOSYS_DATDIR)/ecp5/cells_bb.v $(abspath $(RTL_FILES)) --top tme_top > $(FLOW_BUILD)/units/rtl.f
	cd $(FLOW_BUILD)/units && yosys -q -l synth.log -s $(abspath flow/synth_units.ys)
	python3 flow/unit_utilization.py $(FLOW_BUILD)/units/unit_stat.txt

# PACKING
$(FLOW_BUILD)/pack/inputs.sha: flow-force | $(FLOW_BUILD)/synth/tme_top.json
	$(call content_hash,$@,$(TOOLS_ID),$(FLOW_BUILD)/synth/tme_top.json $(LPF) $(PRE_PLACE))

$(FLOW_BUILD)/pack/done: $(FLOW_BUILD)/pack/inputs.sha
	python3 scripts/pinout_check.py $(LPF) --netlist $(FLOW_BUILD)/synth/tme_top.json
	$(if $(PRE_PLACE),python3 $(PRE_PLACE) $(FLOW_BUILD)/synth/tme_top.json)
	$(NEXTPNR) --speed 8 --json $(FLOW_BUILD)/synth/tme_top.json --lpf $(LPF) --pack-only \
		--threads $(NEXTPNR_THREADS) --report $(FLOW_BUILD)/pack/report.json -l $(FLOW_BUILD)/pack/pack.log
	python3 flow/utilization.py $(FLOW_BUILD)/pack/report.json
	touch $@

pack: $(FLOW_BUILD)/pack/done

# PLACE AND ROUTE
# One folder per grade and seed, so make -j runs the seeds side by side.
PNR8_DONE = $(foreach seed,$(SEEDS),$(FLOW_BUILD)/pnr8_seed$(seed)/done)
PNR7_DONE = $(foreach seed,$(SEEDS),$(FLOW_BUILD)/pnr7_seed$(seed)/done)

$(FLOW_BUILD)/pnr%/inputs.sha: flow-force | $(FLOW_BUILD)/synth/tme_top.json
	$(call content_hash,$@,$(TOOLS_ID) $* $(ROUTER),$(FLOW_BUILD)/synth/tme_top.json $(LPF) $(PRE_PLACE))

# nextpnr exits non-zero when a clock misses but still writes its report, so
# the exit status is left to timing_report.py, which sees every seed. A run
# that writes no report (a placement or routing failure) stops make here.
$(FLOW_BUILD)/pnr%/done: $(FLOW_BUILD)/pnr%/inputs.sha
	rm -f $(@D)/report.json $(@D)/tme_top.config
	-$(NEXTPNR) -q --speed $(firstword $(subst _seed, ,$*)) --seed $(lastword $(subst _seed, ,$*)) \
		--json $(FLOW_BUILD)/synth/tme_top.json --lpf $(LPF) --placer static --router $(ROUTER) --threads $(NEXTPNR_THREADS) \
		$(if $(PRE_PLACE),--pre-place $(PRE_PLACE)) --textcfg $(@D)/tme_top.config --report $(@D)/report.json \
		--detailed-timing-report --write $(@D)/routed.json -l $(@D)/pnr.log
	test -s $(@D)/report.json
	touch $@

# The lowest routed core_clk of commit a0f79b2 on each grade (run F of the run
# record "Whole design with the credit grant, and where the router is
# congested"). While the 125 MHz target is missed, every seed must at least
# hold these figures.
CORE_FLOOR_8 ?= 88.5
CORE_FLOOR_7 ?= 78.2

# Both checks run even when the first fails.
define pnr_check
	status=0; \
	python3 flow/timing_report.py $(foreach seed,$(SEEDS),$(FLOW_BUILD)/pnr$(1)_seed$(seed)/report.json) \
		--committed pnr$(1)_seed$(COMMITTED_SEED) $(FLOW_TIMING_OPTIONS) --floor 'core_clk|u_core\.clk=$(2)' || status=1; \
	python3 flow/crossing_list.py --list doc/clocks.rst \
		$(foreach seed,$(SEEDS),$(FLOW_BUILD)/pnr$(1)_seed$(seed)/report.json) || status=1; \
	exit $$status
endef

pnr: $(PNR8_DONE)
	$(call pnr_check,8,$(CORE_FLOOR_8))

pnr7: $(PNR7_DONE)
	$(call pnr_check,7,$(CORE_FLOOR_7))

# The report checker must catch a clock miss, a clock below its floor, a
# missing section or log, a seed with a log but no report, a hold line, a long
# crossing or crossing arc, a crashed run, a sign-off with no second seed, and
# an SRAM pin whose register left its I/O cell or whose routed path is missing
# or too long. A clock exactly at its floor must pass. The crossing list check
# must catch a routed crossing that the list lacks and a listed crossing with
# no routed arc.
timing-report-check:
	python3 flow/timing_report.py --self-test
	python3 flow/crossing_list.py --list doc/clocks.rst --self-test

# OUT OF CONTEXT
# Only the packages and the top's own file are read. Its submodules are found
# by name in rtl/, so a unit under repair elsewhere cannot break the run.
OOC_FILES = rtl/tme_pkg.sv rtl/match_pkg.sv rtl/$(OOC_TOP).sv
OOC_DIR   = $(FLOW_BUILD)/ooc_$(OOC_TOP)

$(OOC_DIR)/inputs.sha: flow-force
	$(call content_hash,$@,$(TOOLS_ID) $(OOC_TOP) $(OOC_FREQ) $(RTL_FILES),$(RTL_FILES) flow/synth_ooc.ys)

# Both grades run even when the first misses its clock, and the report
# decides afterwards.
$(OOC_DIR)/done: $(OOC_DIR)/inputs.sha
	printf '%s\n' -DSYNTHESIS $(YOSYS_DATDIR)/ecp5/cells_bb.v $(abspath $(OOC_FILES)) -y $(abspath rtl) --top $(OOC_TOP) > $(@D)/rtl.f
	cd $(@D) && yosys -q -l synth.log -s $(abspath flow/synth_ooc.ys)
	for grade in 8 7; do \
		mkdir -p $(@D)/grade$$grade && rm -f $(@D)/grade$$grade/report.json; \
		$(NEXTPNR) -q --speed $$grade --json $(@D)/ooc.json --out-of-context --freq $(OOC_FREQ) --placer static \
			--threads $(NEXTPNR_THREADS) --report $(@D)/grade$$grade/report.json -l $(@D)/grade$$grade/pnr.log; \
		test -s $(@D)/grade$$grade/report.json || exit 1; \
	done
	touch $@

ooc: $(OOC_DIR)/done
	python3 flow/timing_report.py $(OOC_DIR)/grade8/report.json $(OOC_DIR)/grade7/report.json

# BITSTREAM
# A seed that misses a clock still writes its configuration, so the committed
# seed is checked before its bitstream is packed.
$(FLOW_BUILD)/tme_top.bit: $(FLOW_BUILD)/pnr8_seed$(COMMITTED_SEED)/done
	python3 flow/timing_report.py $(FLOW_BUILD)/pnr8_seed$(COMMITTED_SEED)/report.json $(FLOW_TIMING_OPTIONS)
	ecppack --compress $(FLOW_BUILD)/pnr8_seed$(COMMITTED_SEED)/tme_top.config $@

bit: $(FLOW_BUILD)/tme_top.bit

# PIN PLAN
pinout:
	@mkdir -p $(FLOW_BUILD)/pinout
	python3 scripts/pinout_gen.py --output $(FLOW_BUILD)/pinout/tme_pins.lpf
	diff -u $(LPF) $(FLOW_BUILD)/pinout/tme_pins.lpf

pinout-check: pinout
	python3 scripts/pinout_check.py $(LPF)

# The planted faults must each be reported and the check must fail.
PINOUT_BAD_MESSAGES = "no IO_TYPE" "without DIFFRESISTOR=100" "true LVDS drivers are only on A pins" \
                      "already used by" "VCCIO 2.5 V, its ports need 3.3 V" "not a clock pin"

pinout-check-bad:
	@mkdir -p $(FLOW_BUILD)/pinout
	@if python3 scripts/pinout_check.py tests/cases/pinout_bad.lpf > $(FLOW_BUILD)/pinout/bad.txt; then \
		echo "pinout-check-bad: the bad LPF passed"; exit 1; fi
	@for message in $(PINOUT_BAD_MESSAGES); do \
		grep -q "$$message" $(FLOW_BUILD)/pinout/bad.txt || { echo "pinout-check-bad: missed '$$message'"; exit 1; }; \
	done
	@echo "pinout-check-bad: every planted fault reported"

# ECP5 MODEL SELF-TEST
# The loop must pass at +100 and -100 ppm on both simulators, and the build
# with a planted bit order must fail.
ECP5_MODELS = $(sort $(wildcard sim/ecp5/*.sv))
VERILATOR_FLAGS = --binary --timing --timescale 1ps/1ps -Wall -Wno-DECLFILENAME -Wno-ZERODLY --top-module tb_ecp5_loop

ecp5-models:
	@mkdir -p $(FLOW_BUILD)/ecp5
	iverilog -g2012 -s tb_ecp5_loop -o $(FLOW_BUILD)/ecp5/loop.vvp $(ECP5_MODELS)
	iverilog -g2012 -s tb_ecp5_loop -DPLANT_BIT_ORDER -o $(FLOW_BUILD)/ecp5/loop_planted.vvp $(ECP5_MODELS)
	verilator $(VERILATOR_FLAGS) -Mdir $(FLOW_BUILD)/ecp5/obj -o loop $(ECP5_MODELS) > $(FLOW_BUILD)/ecp5/verilator.log
	verilator $(VERILATOR_FLAGS) -DPLANT_BIT_ORDER -Mdir $(FLOW_BUILD)/ecp5/obj_planted -o loop $(ECP5_MODELS) > $(FLOW_BUILD)/ecp5/verilator_planted.log
	@for ppm in 100 -100; do \
		vvp -n $(FLOW_BUILD)/ecp5/loop.vvp +ref_ppm=$$ppm | grep -q "ECP5 LOOP PASS" || { echo "ecp5-models: icarus failed at $$ppm ppm"; exit 1; }; \
		$(FLOW_BUILD)/ecp5/obj/loop +ref_ppm=$$ppm | grep -q "ECP5 LOOP PASS" || { echo "ecp5-models: verilator failed at $$ppm ppm"; exit 1; }; \
	done
	@if vvp -n $(FLOW_BUILD)/ecp5/loop_planted.vvp | grep -q "ECP5 LOOP PASS"; then echo "ecp5-models: icarus missed the planted bit order"; exit 1; fi
	@if $(FLOW_BUILD)/ecp5/obj_planted/loop | grep -q "ECP5 LOOP PASS"; then echo "ecp5-models: verilator missed the planted bit order"; exit 1; fi
	@echo "ecp5-models: loop passes at +-100 ppm on both simulators, planted bit order caught"
