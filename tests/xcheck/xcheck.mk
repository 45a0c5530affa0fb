# Unknown-state check of the top

ifndef SIM_RUN
include tools/tools.mk
endif

XCHECK_DIR := tests/xcheck
XCHECK_BUILD ?= build/xcheck
XCHECK_SEED ?= 1

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: top from an unknown state, reset for the minimum time"
	@$(call SIM_RUN,$(XCHECK_DIR)/files.f,wdec_xcheck_tb,$(XCHECK_SEED)) > $(XCHECK_BUILD)/design.log 2>&1 \
	  || { tail -n 20 $(XCHECK_BUILD)/design.log; echo "xcheck: FAIL"; exit 1; }
	@grep -q "^xcheck: PASS" $(XCHECK_BUILD)/design.log || { tail -n 20 $(XCHECK_BUILD)/design.log; echo "xcheck: FAIL"; exit 1; }
	@grep "cycles checked" $(XCHECK_BUILD)/design.log
	@echo "xcheck: negative case, weight_last without its reset, must fail"
	@if $(call SIM_RUN,$(XCHECK_DIR)/broken.f,wdec_xcheck_tb,$(XCHECK_SEED)) > $(XCHECK_BUILD)/broken.log 2>&1; then \
	  tail -n 5 $(XCHECK_BUILD)/broken.log; echo "xcheck: FAIL, the negative case passed"; exit 1; fi
	@grep -q "unknown control output" $(XCHECK_BUILD)/broken.log \
	  || { tail -n 20 $(XCHECK_BUILD)/broken.log; echo "xcheck: FAIL, the negative case failed for another reason"; exit 1; }
	@grep -m 1 "unknown control output" $(XCHECK_BUILD)/broken.log
	@echo "xcheck: PASS"
