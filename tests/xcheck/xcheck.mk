# Unknown-state check of the top, at one lane and at two

ifndef SIM_RUN
include tools/tools.mk
endif

XCHECK_DIR := tests/xcheck
XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_TWO_LANE_BUILD ?= $(BUILD)/xcheck_two_lane
XCHECK_SEED ?= 1

# Write the file lists of the check and of its bad case into folder $(1), with full paths, after the files $(2)
define XCHECK_LISTS
	@mkdir -p $(1)
	@for list in files broken; do \
	  { for file in $(2); do echo $$file; done; sed 's|^|$(CURDIR)/$(XCHECK_DIR)/|' $(XCHECK_DIR)/$$list.f; } > $(1)/$$list.f; \
	done
endef

# Run the check and its bad case from the lists in folder $(1), named $(2), on a block of $(3) lanes per slice
define XCHECK_RUN
	@echo "xcheck$(2): top from an unknown state, reset for the minimum time"
	@$(call SIM_RUN,$(1)/files.f,wdec_xcheck_tb,$(XCHECK_SEED)) > $(1)/design.log 2>&1 \
	  || { tail -n 20 $(1)/design.log; echo "FAIL xcheck$(2)"; exit 1; }
	@grep -q "^xcheck: $(3) lanes per slice" $(1)/design.log || { head -n 5 $(1)/design.log; echo "FAIL xcheck$(2): not $(3) lanes"; exit 1; }
	@grep -q "^xcheck: PASS" $(1)/design.log || { tail -n 20 $(1)/design.log; echo "FAIL xcheck$(2)"; exit 1; }
	@grep "cycles checked" $(1)/design.log
	@echo "xcheck$(2): bad case, weight_last without its reset, must fail"
	@if $(call SIM_RUN,$(1)/broken.f,wdec_xcheck_tb,$(XCHECK_SEED)) > $(1)/broken.log 2>&1; then \
	  tail -n 5 $(1)/broken.log; echo "FAIL xcheck$(2): the bad case passed"; exit 1; fi
	@grep -q "unknown control output" $(1)/broken.log \
	  || { tail -n 20 $(1)/broken.log; echo "FAIL xcheck$(2): the bad case failed for another reason"; exit 1; }
	@grep -m 1 "unknown control output" $(1)/broken.log
	@echo "PASS xcheck$(2): no unknown control output after reset, and the bad case failed, as it must"
endef

.PHONY: xcheck xcheck-two-lane
xcheck:
	$(call XCHECK_LISTS,$(XCHECK_BUILD),)
	$(call XCHECK_RUN,$(XCHECK_BUILD),,1)

# Define WDEC_LANES as the derivative's design files do, in a one-line file compiled ahead of the package
xcheck-two-lane:
	@mkdir -p $(XCHECK_TWO_LANE_BUILD)
	@printf '`define WDEC_LANES 2\n' > $(XCHECK_TWO_LANE_BUILD)/lanes.svh
	$(call XCHECK_LISTS,$(XCHECK_TWO_LANE_BUILD),$(abspath $(XCHECK_TWO_LANE_BUILD)/lanes.svh))
	$(call XCHECK_RUN,$(XCHECK_TWO_LANE_BUILD),_two_lane,2)
