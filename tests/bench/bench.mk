# Bench runs outside the sign-off command's set

ifndef SIM_RUN
include tools/tools.mk
endif

BENCH_BUILD ?= $(BUILD)/bench
BENCH_FILES := tests/unit/math/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv \
  $(RTL_wdec) model/wdec_model_pkg.sv tb/wdec_tb_pkg.sv tb/wdec_tb.sv

# The stall counter wraps only after 2^22 stall cycles, too long for the sign-off command's bench runs
.PHONY: bench-long-stall
bench-long-stall:
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(abspath $(BENCH_FILES)) > $(BENCH_BUILD)/files.f
	@echo "bench: long_stall, a row held for 2^22 + 64 stall cycles, then the counters read back"
	@$(call SIM_RUN,$(BENCH_BUILD)/files.f,wdec_tb,1) +test=long_stall > $(BENCH_BUILD)/long_stall.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/long_stall.log; echo "FAIL bench_long_stall"; exit 1; }
	@grep -q "^BENCH PASS" $(BENCH_BUILD)/long_stall.log || { tail -n 20 $(BENCH_BUILD)/long_stall.log; echo "FAIL bench_long_stall"; exit 1; }
	@grep "long_stall:" $(BENCH_BUILD)/long_stall.log | tail -n 3
	@echo "PASS bench_long_stall"
