# Bench runs outside the sign-off command's set

ifndef SIM_RUN
include tools/tools.mk
endif

BENCH_BUILD ?= $(BUILD)/bench
BENCH_TWO_LANE_BUILD ?= $(BUILD)/bench_two_lane
BENCH_FILES := tests/unit/math/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv \
  $(RTL_wdec) model/wdec_model_pkg.sv tb/wdec_tb_pkg.sv tb/wdec_tb.sv

# Run long_stall in folder $(1) on file list $(1)/files.f, named $(2)
define LONG_STALL_RUN
	@echo "bench: long_stall$(2), a row held for 2^22 + 64 stall cycles, then the counters read back"
	@$(call SIM_RUN,$(1)/files.f,wdec_tb,1) +test=long_stall > $(1)/long_stall.log 2>&1 \
	  || { tail -n 20 $(1)/long_stall.log; echo "FAIL bench_long_stall$(2)"; exit 1; }
	@grep -q "^BENCH PASS" $(1)/long_stall.log || { tail -n 20 $(1)/long_stall.log; echo "FAIL bench_long_stall$(2)"; exit 1; }
	@grep "long_stall:" $(1)/long_stall.log | tail -n 3
	@echo "PASS bench_long_stall$(2)"
endef

# The stall counter wraps only after 2^22 stall cycles, too long for the sign-off command's bench runs
.PHONY: bench-long-stall bench-long-stall-two-lane
bench-long-stall:
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(abspath $(BENCH_FILES)) > $(BENCH_BUILD)/files.f
	$(call LONG_STALL_RUN,$(BENCH_BUILD),)

# Define WDEC_LANES as the derivative's design files do, in a one-line file compiled ahead of the package
bench-long-stall-two-lane:
	@mkdir -p $(BENCH_TWO_LANE_BUILD)
	@printf '`define WDEC_LANES 2\n' > $(BENCH_TWO_LANE_BUILD)/lanes.svh
	@printf '%s\n' $(abspath $(BENCH_TWO_LANE_BUILD)/lanes.svh $(BENCH_FILES)) > $(BENCH_TWO_LANE_BUILD)/files.f
	$(call LONG_STALL_RUN,$(BENCH_TWO_LANE_BUILD),_two_lane)
