# Tag-matching engine: build, test and release targets.

SHELL := /bin/bash
BUILD := build
RTL_PKG   := rtl/tme_pkg.sv rtl/match_pkg.sv
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
SIM_FILES := $(sort $(wildcard sim/ecp5/*.sv)) sim/sram_model.sv
TOP := tme_top
export BUILD RTL_FILES SIM_FILES TOP

.PHONY: all check lint lint-bad model release clean

all: check

include flow/flow.mk
include refmodel/refmodel.mk
include tb/match_unit/match_unit.mk
include tb/queue_store/queue_store.mk
include tb/credit_unit/credit_unit.mk
include tb/reg_block/reg_block.mk
include tb/top/top.mk
include tb/release/release.mk
include model/model.mk

# LINT
LINT_RTL ?= $(RTL_FILES)

lint:
	mkdir -p $(BUILD)/lint
	set -o pipefail; verilator --lint-only -Wall -Wno-MULTITOP --top-module $(TOP) flow/lint.vlt $(SIM_FILES) $(LINT_RTL) 2>&1 | tee $(BUILD)/lint/lint.log

# A copy of the credit unit with a 64-bit sum driving a 16-bit bus must fail the lint.
LINT_BAD := $(BUILD)/lint_bad

lint-bad:
	mkdir -p $(LINT_BAD)
	sed -e 's/assign drop_hit           = /assign drop_hit = 64'"'"'d1 + /' rtl/credit_unit.sv > $(LINT_BAD)/credit_unit.sv
	! cmp -s rtl/credit_unit.sv $(LINT_BAD)/credit_unit.sv
	! $(MAKE) --no-print-directory lint BUILD=$(LINT_BAD) LINT_RTL="$(filter-out rtl/credit_unit.sv,$(RTL_FILES)) $(LINT_BAD)/credit_unit.sv"
	grep -q '%Warning-WIDTH.*credit_unit' $(LINT_BAD)/lint/lint.log
	@echo "lint-bad: the planted width error failed the lint"

# CI CHECKS
check:
	scripts/check.sh

# RELEASE RUNS
# Every step runs even when an earlier one fails, and the release fails if any did.
RELEASE_STEPS = model "ooc OOC_TOP=match_unit" "ooc OOC_TOP=protocol_engine" "-j4 pnr" "-j4 pnr7" top-long coverage netlist-smoke four-state

release:
	status=0; \
	for step in $(RELEASE_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	python3 scripts/release_summary.py || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
