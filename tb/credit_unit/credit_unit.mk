# CREDIT UNIT TESTBENCH
# The good run must pass, and each run that breaks a return rule must stop on the
# credit unit's own assertion for it.
CUTB_BUILD := $(BUILD)/credit_unit
CUTB_BAD   := first_pass_return:credit_pools:.return.during.the.first.pass \
              first_pass_release:credit_unit:.release.of.endpoint.2.during.the.first.pass \
              engine_two_endpoints:credit_unit:.protocol.engine.returns.for.endpoints.0003 \
              buffer_two_blocks:credit_unit:.buffer.returns.for.endpoints.0030

.PHONY: credit-unit-test

credit-unit-test:
	rm -rf $(CUTB_BUILD) && mkdir -p $(CUTB_BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_credit_unit \
	  --Mdir $(CUTB_BUILD)/obj -o ../Vtb_credit_unit \
	  rtl/tme_pkg.sv rtl/credit_pools.sv rtl/credit_unit.sv tb/credit_unit/tb_credit_unit.sv \
	  > $(CUTB_BUILD)/build.log 2>&1 || (tail -20 $(CUTB_BUILD)/build.log; false)
	$(CUTB_BUILD)/Vtb_credit_unit +mode=good > $(CUTB_BUILD)/good.log 2>&1; \
	  grep -q "^PASS good" $(CUTB_BUILD)/good.log && ! grep -q "%Error" $(CUTB_BUILD)/good.log \
	  || { cat $(CUTB_BUILD)/good.log; false; }
	@for bad in $(CUTB_BAD); do \
	  mode=$${bad%%:*}; rest=$${bad#*:}; unit=$${rest%%:*}; message=$${rest#*:}; \
	  $(CUTB_BUILD)/Vtb_credit_unit +mode=$$mode > $(CUTB_BUILD)/$$mode.log 2>&1; \
	  if grep -q "PASS $$mode" $(CUTB_BUILD)/$$mode.log || ! grep -q "$$unit:$$message" $(CUTB_BUILD)/$$mode.log; then \
	    echo "credit-unit-test: $$mode was not caught by its assertion"; cat $(CUTB_BUILD)/$$mode.log; exit 1; \
	  fi; \
	  echo "credit-unit-test: $$mode caught ($$unit)"; \
	done
	@echo "credit-unit-test: good run passed, 4 rule breaks caught"
