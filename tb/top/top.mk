BUILD ?= build
TOP_BUILD := $(BUILD)/top
TOP_CASES ?= $(filter-out tests/cases/top_long_%,$(sort $(wildcard tests/cases/top_*.txt)))
TOP_LONG_CASES ?= $(sort $(wildcard tests/cases/top_long_*.txt))
TOP_CASE_SECONDS ?= 150
TOP_LONG_SECONDS ?= 7200
TOP_RTL ?= $(RTL_FILES)
TOP_SIM ?= $(SIM_FILES)
TOP_VERILATOR_OPTIONS ?=
TOP_PROBE := $(if $(shell grep -ls '^module match_unit\b' $(TOP_RTL)),tb/top/commit_probe.sv)
TOP_STAGE_PROBE := $(if $(and $(shell grep -ls '^module engine_core\b' $(TOP_RTL)),$(shell grep -ls '^module landing_unit\b' $(TOP_RTL)),$(shell grep -ls '^module protocol_engine\b' $(TOP_RTL))),tb/top/stage_probe.sv)
TOP_TXBUF_CHECK := $(if $(shell grep -ls '^module link_tx\b' $(TOP_RTL)),tb/top/txbuf_check.sv)
TOP_TB_SV := tb/top/tb_dpi_pkg.sv $(TOP_PROBE) $(TOP_STAGE_PROBE) $(TOP_TXBUF_CHECK) tb/top/tb_top.sv
TOP_TB_CPP := refmodel/frames.cpp refmodel/model.cpp $(sort $(wildcard tb/top/*.cpp))
TOP_CFLAGS := -std=c++17 -O2 -I$(CURDIR)/refmodel -I$(CURDIR)/tb/top

.PHONY: top-build top-test top-long top-plant top-plant-run top-plant-rendezvous

# The binary is removed first so that a failed build never runs an old one.
top-build:
	rm -f $(TOP_BUILD)/Vtb_top
	mkdir -p $(TOP_BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
	  --top-module tb_top --Mdir $(TOP_BUILD)/obj -o ../Vtb_top $(TOP_VERILATOR_OPTIONS) \
	  -CFLAGS "$(TOP_CFLAGS)" $(TOP_SIM) $(TOP_RTL) $(TOP_TB_SV) $(TOP_TB_CPP) \
	  > $(TOP_BUILD)/build.log 2>&1 || (tail -30 $(TOP_BUILD)/build.log; false)

top-test:
	-$(MAKE) --no-print-directory top-build
	tb/top/run_cases.sh $(TOP_BUILD) $(TOP_CASE_SECONDS) $(TOP_CASES)
	$(MAKE) --no-print-directory top-plant-run
	$(MAKE) --no-print-directory top-plant-latency
	$(MAKE) --no-print-directory top-plant-order

top-long:
	-$(MAKE) --no-print-directory top-build
	tb/top/run_cases.sh $(TOP_BUILD) $(TOP_LONG_SECONDS) $(TOP_LONG_CASES)

# The one-bin latency load must fail on a lowered bar and on tags computed under another
# salt. It runs on the simulator of top-build.
.PHONY: top-plant-latency top-plant-land

top-plant-latency:
	! KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(TOP_BUILD) $(TOP_CASE_SECONDS) tests/cases/plant_top_latency.txt
	grep -q "FAIL line 11: latency_worst misses its bar" $(TOP_BUILD)/logs/plant_top_latency.log
	grep -q "FAIL line 13: a search shorter than the walk" $(TOP_BUILD)/logs/plant_top_latency.log
	@echo "top-plant-latency: the planted latency bar and bin salt were caught"

# A load line with an unknown order must fail the case, and for that reason.
.PHONY: top-plant-order

top-plant-order:
	! KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(TOP_BUILD) $(TOP_CASE_SECONDS) tests/cases/plant_top_order.txt
	grep -q "FAIL line 7: order takes turn or random: load_matched" $(TOP_BUILD)/logs/plant_top_order.log
	@echo "top-plant-order: the unknown order failed the case"

# Each fault is planted in its own copy of the landing unit and must be caught by its own
# check: a descriptor longer than its frame by the transmit buffer check, and a LAND that
# starts without its payload check, or that takes its own frame for a later one, by the
# frame CRC error of the early-header case.
PLANT_LAND := $(BUILD)/plant_land

define plant_land
	mkdir -p $(PLANT_LAND)/$(1)
	sed -e '$(2)' rtl/landing_unit.sv > $(PLANT_LAND)/$(1)/landing_unit.sv
	! cmp -s rtl/landing_unit.sv $(PLANT_LAND)/$(1)/landing_unit.sv
	$(MAKE) --no-print-directory top-build BUILD=$(PLANT_LAND)/$(1) \
	  TOP_RTL="$(filter-out rtl/landing_unit.sv,$(RTL_FILES)) $(PLANT_LAND)/$(1)/landing_unit.sv"
	! KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(PLANT_LAND)/$(1)/top $(TOP_CASE_SECONDS) tests/cases/$(3).txt
	grep -q "$(4)" $(PLANT_LAND)/$(1)/top/logs/$(3).log
endef

top-plant-land:
	$(call plant_land,length,s/host_txframe_length <= land_length;/host_txframe_length <= land_length + 6;/,top_latency_frame_crc,transmit buffer word .* never written)
	$(call plant_land,early,s/command.op == LAND_PAYLOAD \&\& payload_ready/command.op == LAND_PAYLOAD/,top_r1_early_header,seen LAND .*payload differs from byte)
	$(call plant_land,newest,s/newest_receive_index != next_receive_index/newest_receive_index != next_receive_index - 1/,top_r1_early_header,seen LAND .*payload differs from byte)
	@echo "top-plant-land: every planted fault was caught"

# A case that plants a wrong expectation must fail, and for the planted reason.
top-plant:
	-$(MAKE) --no-print-directory top-build
	$(MAKE) --no-print-directory top-plant-run

top-plant-run:
	! KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(TOP_BUILD) $(TOP_CASE_SECONDS) tests/cases/plant_top_expectation.txt
	grep -q "^  ERROR .*(address expected" $(TOP_BUILD)/logs/plant_top_expectation.log
	! KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(TOP_BUILD) $(TOP_CASE_SECONDS) tests/cases/plant_top_register.txt
	grep -q "^  ERROR .*register 0x0108 reads 0x1, expected 0x2" $(TOP_BUILD)/logs/plant_top_register.log
	@echo "top-plant: the planted expectations were caught"

# Planted expectations of the rendezvous, trace and get checks. They need an
# engine that sends GET_REQ and keeps the trace, so they run outside CI.
RENDEZVOUS_PLANTS := rendezvous:lands.at.offset rerequest:never.requested.again \
  generation:carries.reset.generation tag:reuses.tag trace:trace:.queue.push

top-plant-rendezvous:
	-$(MAKE) --no-print-directory top-build
	status=0; \
	for plant in $(RENDEZVOUS_PLANTS); do \
	  name=plant_top_$${plant%%:*}; pattern=$${plant#*:}; \
	  if KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(TOP_BUILD) $(TOP_CASE_SECONDS) tests/cases/$$name.txt > /dev/null; then \
	    echo "$$name passed, the plant was not caught"; status=1; \
	  elif ! grep -q "$$pattern" $(TOP_BUILD)/logs/$$name.log; then \
	    echo "$$name failed for another reason"; status=1; \
	  else echo "$$name caught"; fi; \
	done; exit $$status
