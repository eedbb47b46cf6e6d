# REGISTER BLOCK TESTBENCH
RBTB_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RBTB_BUILD := $(BUILD)/rbtb
RBTB_RTL   := rtl/tme_pkg.sv rtl/counter_lane.sv rtl/counter_bank.sv rtl/error_capture.sv rtl/event_trace.sv rtl/reg_block.sv
RBTB_SEEDS ?= 1 2 3 4 5

.PHONY: reg-block-test reg-block-test-bad

# Each seed must print the pass line. Each bad input must stop a run on its
# assertion, and each planted fault must make a seed fail.
reg-block-test:
	tb/reg_block/run.sh $(RBTB_BUILD)/good "$(RBTB_SEEDS)" $(RBTB_RTL)
	$(MAKE) --no-print-directory reg-block-test-bad

reg-block-test-bad:
	BAD_INPUT=flood_results BAD_MESSAGE="match results in two consecutive cycles" \
		tb/reg_block/run.sh $(RBTB_BUILD)/good 1 $(RBTB_RTL)
	BAD_INPUT=flood_engine BAD_MESSAGE="count event lost" \
		tb/reg_block/run.sh $(RBTB_BUILD)/good 1 $(RBTB_RTL)
	python3 tb/reg_block/plant_faults.py --build $(RBTB_BUILD)/faults --seeds "$(RBTB_SEEDS)" \
		--faults tb/reg_block/faults.txt $(RBTB_RTL)
