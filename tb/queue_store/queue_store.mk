# QUEUE STORE TESTBENCH
QSTB_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
QSTB_ROOT  := $(abspath $(QSTB_DIR)/../..)
QSTB_BUILD := $(QSTB_ROOT)/build/qstb
QSTB_CASES := $(sort $(wildcard $(QSTB_ROOT)/tests/cases/queue_store_*.txt))

.PHONY: queue-store-test queue-store-test-bad

queue-store-test:
	python3 $(QSTB_DIR)/run_cases.py --build $(QSTB_BUILD)/good $(QSTB_CASES)

# The planted faults must each fail a case, and pushes that break the spacing rule
# must stop on the store's own assertion.
queue-store-test-bad:
	python3 $(QSTB_DIR)/plant_faults.py --build $(QSTB_BUILD)/faults $(QSTB_CASES)
	! python3 $(QSTB_DIR)/run_cases.py --build $(QSTB_BUILD)/plant $(QSTB_ROOT)/tests/cases/plant_queue_store_spacing.txt
	grep -q "queue_store: push on room that rose this cycle" $(QSTB_BUILD)/plant/logs/plant_queue_store_spacing.log
	@echo "queue-store-test-bad: the push spacing assertion caught the planted pushes"
