# QUEUE STORE TESTBENCH
QSTB_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
QSTB_ROOT  := $(abspath $(QSTB_DIR)/../..)
QSTB_BUILD := $(QSTB_ROOT)/build/qstb
QSTB_CASES := $(sort $(wildcard $(QSTB_ROOT)/tests/cases/queue_store_*.txt))

.PHONY: queue-store-test queue-store-test-bad

queue-store-test:
	python3 $(QSTB_DIR)/run_cases.py --build $(QSTB_BUILD)/good $(QSTB_CASES)

queue-store-test-bad:
	python3 $(QSTB_DIR)/plant_faults.py --build $(QSTB_BUILD)/faults $(QSTB_CASES)
