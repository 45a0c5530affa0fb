# Project checks on the two-lane derivative

TWO_LANE_CHECKS := $(BUILD)/signoff_checks_two_lane
# The slices register the drain read at two lanes, so its group takes the registered split, and the code and
# codebook words give the slice 40 ps more
TWO_LANE_SPLITS := --split drain_read=320,200 --split drain_buffer=320,200 --split drain_row=320,200 \
  $(foreach group,code_last code_set code_scale code_index book_addr book_data,--split $(group)=280,240)
TWO_LANE_LEVELS := CHECK_SLICE_LEVEL=wdec_slice_two_lane CHECK_TOP_LEVEL=wdec_two_lane SIGNOFF_CHECKS=$(TWO_LANE_CHECKS) \
  BOUNDARY_SPLITS="$(TWO_LANE_SPLITS)"

# Equivalence sees the derivative's top module and defines
EQUIV_ENV_wdec_slice_two_lane = FLOW_RTL="$(RTL_wdec_slice_two_lane)" FLOW_SDC=$(SDC_wdec_slice_two_lane) \
  FLOW_KEEP="$(KEEP_wdec_slice_two_lane)" FLOW_TOP=$(TOP_wdec_slice_two_lane) FLOW_DEFINES="$(DEFINES_wdec_slice_two_lane)"
EQUIV_ENV_wdec_two_lane = FLOW_RTL="$(RTL_wdec_two_lane)" FLOW_SDC=$(SDC_wdec_two_lane) FLOW_KEEP="$(KEEP_wdec_two_lane)" \
  FLOW_BLACKBOX="$(BLACKBOX_wdec_two_lane)" FLOW_TOP=$(TOP_wdec_two_lane) FLOW_DEFINES="$(DEFINES_wdec_two_lane)" \
  EQUIV_RESET=rst_n EQUIV_RESET_CYCLES=8

.PHONY: signoff-checks-two-lane signoff-checks-two-lane-bad signoff-two-lane

# Equivalence of each derivative level's last netlist with its RTL
.PHONY: signoff-equiv-slice-two-lane signoff-equiv-top-two-lane
signoff-equiv-slice-two-lane:
	$(MAKE) signoff-equiv-slice $(TWO_LANE_LEVELS)

signoff-equiv-top-two-lane:
	$(MAKE) signoff-equiv-top $(TWO_LANE_LEVELS)

# Run the release's checks and their bad cases on the derivative's layouts, each check to its end
signoff-checks-two-lane:
	$(MAKE) -k signoff-checks $(TWO_LANE_LEVELS)

signoff-checks-two-lane-bad:
	$(MAKE) -k signoff-checks-bad $(TWO_LANE_LEVELS)

# Measured boundary tables and flat timing excerpt of the derivative, after its checks
.PHONY: flat-docs-two-lane
flat-docs-two-lane:
	$(MAKE) flat-docs $(TWO_LANE_LEVELS) BUDGETS_MEASURED=doc/budgets_measured_two_lane.rst \
	  FLAT_TIMING_EXCERPT=runs/flat_timing_two_lane.txt

.PHONY: sram-pins-docs-two-lane
sram-pins-docs-two-lane:
	$(MAKE) sram-pins-docs $(TWO_LANE_LEVELS) SRAM_PINS_EXCERPT=runs/signoff/sram_pins_two_lane.txt

# Rebuild both derivative levels to GDS and judge them as the release's signoff target does.
# Keep the sign-off runs on lines of their own, without $(MAKE), because make -n runs every line that holds it.
TWO_LANE_FAILED := $(BUILD)/signoff/two_lane_failed.txt
signoff-two-lane: wdec_two_lane.gds
	@mkdir -p $(BUILD)/signoff
	@rm -f $(TWO_LANE_FAILED)
	$(SIGNOFF_TOOL) run signoff/wdec_slice_two_lane.toml --out $(BUILD)/signoff/wdec_slice_two_lane \
	  || echo "sign-off of wdec_slice_two_lane" >> $(TWO_LANE_FAILED)
	$(SIGNOFF_TOOL) run signoff/wdec_two_lane.toml --out $(BUILD)/signoff/wdec_two_lane \
	  || echo "sign-off of wdec_two_lane" >> $(TWO_LANE_FAILED)
	$(MAKE) -k layout-gate-two-lane signoff-checks-two-lane signoff-checks-two-lane-bad xcheck-two-lane CHECK_THREADS=4 \
	  || echo "layout gate or project checks" >> $(TWO_LANE_FAILED)
	@if [ -s $(TWO_LANE_FAILED) ]; then sed "s/^/FAIL signoff-two-lane: /" $(TWO_LANE_FAILED); exit 1; fi
	@echo "PASS signoff-two-lane: both sign-off runs, the layout gate and the project checks"
