# Project checks beside the sign-off command

SIGNOFF_CHECKS := $(BUILD)/signoff_checks
# Levels whose layouts are checked; a derivative names its own on the command line
CHECK_SLICE_LEVEL := wdec_slice
CHECK_TOP_LEVEL := wdec
SLICE_FINAL := $(BUILD)/$(CHECK_SLICE_LEVEL)/$(FINAL_$(CHECK_SLICE_LEVEL))
# The top's last stage: routed if it has parasitics, else the clock stage
TOP_STAGE ?= $(FINAL_$(CHECK_TOP_LEVEL))
TOP_FINAL := $(BUILD)/$(CHECK_TOP_LEVEL)/$(TOP_STAGE)
TOP_SPEF := $(TOP_FINAL)/$(TOP_STAGE).spef
CHECK_THREADS ?= 4
FLAT_CORNERS := ss ff
FLAT_MODES := func shift
RUN_NAME = $(shell date -r $(1) '+$(1) %H:%M')

.PHONY: signoff-checks signoff-checks-bad signoff-equiv signoff-equiv-slice signoff-equiv-top signoff-equiv-bad signoff-vt signoff-vt-bad \
  signoff-scan signoff-scan-slice signoff-scan-top signoff-scan-bad signoff-clock signoff-clock-slice \
  signoff-clock-bad signoff-boundary signoff-boundary-bad signoff-parasitics-bad signoff-inputs signoff-gds-cells signoff-gds-cells-bad \
  signoff-sram-pins signoff-sram-pins-bad

signoff-checks: signoff-equiv signoff-vt signoff-scan signoff-clock signoff-clock-slice signoff-boundary signoff-flat-paths \
  signoff-sram-pins signoff-gds-cells
signoff-checks-bad: signoff-equiv-bad signoff-vt-bad signoff-scan-bad signoff-clock-bad signoff-boundary-bad signoff-parasitics-bad \
  signoff-sram-pins-bad signoff-gds-cells-bad drc-undrawn-bad

# Copy the final netlists without physical-only cells, and their parasitics
signoff-inputs:
	@mkdir -p $(SIGNOFF_CHECKS)/inputs
	@for stage in $(SLICE_FINAL)/$(FINAL_$(CHECK_SLICE_LEVEL)) $(TOP_FINAL)/$(TOP_STAGE); do \
	  if [ $$stage.spef -ot $$stage.v ]; then echo "FAIL signoff_inputs: $$stage.spef is older than $$stage.v"; exit 1; fi; \
	done
	$(PYTHON) scripts/strip_netlist.py $(SLICE_FINAL)/route.v $(SIGNOFF_CHECKS)/inputs/wdec_slice.v
	$(PYTHON) scripts/strip_netlist.py $(TOP_FINAL)/$(TOP_STAGE).v $(SIGNOFF_CHECKS)/inputs/wdec.v
	cp $(SLICE_FINAL)/route.spef $(SIGNOFF_CHECKS)/inputs/wdec_slice.spef
	$(if $(TOP_SPEF),cp $(TOP_SPEF) $(SIGNOFF_CHECKS)/inputs/wdec.spef,rm -f $(SIGNOFF_CHECKS)/inputs/wdec.spef)
	@echo "$(call RUN_NAME,$(TOP_FINAL)/$(TOP_STAGE).v), $(call RUN_NAME,$(SLICE_FINAL)/route.v)" > $(SIGNOFF_CHECKS)/inputs/run.txt
	@cat $(SIGNOFF_CHECKS)/inputs/run.txt

# Equivalence of each level's last netlist with the RTL
EQUIV_ENV_wdec_slice = FLOW_RTL="$(RTL_wdec_slice)" FLOW_SDC=$(SDC_wdec_slice) FLOW_KEEP="$(KEEP_wdec_slice)"
EQUIV_ENV_wdec = FLOW_RTL="$(RTL_wdec)" FLOW_SDC=$(SDC_wdec) FLOW_KEEP="$(KEEP_wdec)" FLOW_BLACKBOX="$(BLACKBOX_wdec)" \
  EQUIV_RESET=rst_n EQUIV_RESET_CYCLES=8

signoff-equiv: signoff-equiv-slice signoff-equiv-top

signoff-equiv-slice:
	$(EQUIV_ENV_$(CHECK_SLICE_LEVEL)) EQUIV_THREADS=$(CHECK_THREADS) tools/equiv.sh $(CHECK_SLICE_LEVEL) $(SLICE_FINAL)/route.v \
	  $(SIGNOFF_CHECKS)/equiv/wdec_slice

signoff-equiv-top:
	$(EQUIV_ENV_$(CHECK_TOP_LEVEL)) EQUIV_THREADS=$(CHECK_THREADS) tools/equiv.sh $(CHECK_TOP_LEVEL) $(TOP_FINAL)/$(TOP_STAGE).v \
	  $(SIGNOFF_CHECKS)/equiv/wdec

# The slice netlist with one gate changed must fail
signoff-equiv-bad:
	@mkdir -p $(SIGNOFF_CHECKS)/equiv_bad
	sed -f tests/cases/equiv_gate_swap.sed $(SLICE_FINAL)/route.v > $(SIGNOFF_CHECKS)/equiv_bad/route.v
	@$(EQUIV_ENV_$(CHECK_SLICE_LEVEL)) EQUIV_THREADS=$(CHECK_THREADS) tools/equiv.sh $(CHECK_SLICE_LEVEL) $(SIGNOFF_CHECKS)/equiv_bad/route.v \
	  $(SIGNOFF_CHECKS)/equiv_bad/check | tee $(SIGNOFF_CHECKS)/equiv_bad/check.log; \
	if grep -q "^FAIL equiv_$(CHECK_SLICE_LEVEL): [a-z]* exit 1 " $(SIGNOFF_CHECKS)/equiv_bad/check.log; then \
	  echo "PASS equiv_bad: the changed netlist was found not equivalent, as it must"; \
	else echo "FAIL equiv_bad: the changed netlist was not found not equivalent"; exit 1; fi

# SLVT share over the top and four slices
signoff-vt:
	$(PYTHON) scripts/check_vt_share.py --top $(TOP_FINAL)/$(TOP_STAGE).v --slice $(SLICE_FINAL)/route.v \
	  --run ", $(call RUN_NAME,$(TOP_FINAL)/$(TOP_STAGE).v), $(call RUN_NAME,$(SLICE_FINAL)/route.v)"

signoff-vt-bad:
	@mkdir -p $(SIGNOFF_CHECKS)/vt_bad
	sed -f tests/cases/vt_all_slvt.sed $(SLICE_FINAL)/route.v > $(SIGNOFF_CHECKS)/vt_bad/route.v
	@if $(PYTHON) scripts/check_vt_share.py --top $(TOP_FINAL)/$(TOP_STAGE).v --slice $(SIGNOFF_CHECKS)/vt_bad/route.v \
	  --run ", bad case tests/cases/vt_all_slvt.sed"; then \
	  echo "FAIL vt_bad: the all-SLVT slice passed"; exit 1; \
	else echo "PASS vt_bad: the all-SLVT slice failed as it must"; fi

# Scan shift through every chain, in two-state simulation with cell models from the kit's Liberty
SCAN_CELLS := $(SIGNOFF_CHECKS)/cells/cells.v
SCAN_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv
SCAN_RUN = $(PYTHON) scripts/check_scan_chains.py --cells $(SCAN_CELLS) --models $(SCAN_MODELS) --threads $(CHECK_THREADS)

$(SCAN_CELLS): flow/lib/kit.tcl
	@mkdir -p $(@D)
	cd $(@D) && for lib in $$(cd $(CURDIR) && echo 'source flow/lib/kit.tcl; puts [kit_cell_liberty SS]' | PLATFORM=$(PLATFORM) tclsh); do \
	  case $$lib in *.gz) gunzip -c $$lib > $$(basename $$lib .gz) ;; *) cp $$lib . ;; esac; done
	cd $(@D) && yosys -q -p "read_liberty -ignore_miss_func $$(ls *.lib | tr '\n' ' '); write_verilog -noattr cells.v"

signoff-scan: signoff-scan-slice signoff-scan-top

signoff-scan-slice: $(SCAN_CELLS)
	$(SCAN_RUN) --netlist $(SLICE_FINAL)/route.v --top wdec_slice --chains 8 --folder $(SIGNOFF_CHECKS)/scan_slice \
	  --run ", $(call RUN_NAME,$(SLICE_FINAL)/route.v)"

signoff-scan-top: $(SCAN_CELLS)
	$(SCAN_RUN) --netlist $(TOP_FINAL)/$(TOP_STAGE).v --top wdec --box-netlist $(SLICE_FINAL)/route.v --chains 36 \
	  --folder $(SIGNOFF_CHECKS)/scan_top \
	  --run ", $(call RUN_NAME,$(TOP_FINAL)/$(TOP_STAGE).v) with four of $(call RUN_NAME,$(SLICE_FINAL)/route.v)"

signoff-scan-bad: $(SCAN_CELLS)
	@mkdir -p $(SIGNOFF_CHECKS)/scan_bad
	@$(SCAN_RUN) --netlist $(SLICE_FINAL)/route.v --top wdec_slice --chains 8 --folder $(SIGNOFF_CHECKS)/scan_bad \
	  --bad-case tests/cases/scan_se_tied.txt --run ", bad case tests/cases/scan_se_tied.txt" \
	  | tee $(SIGNOFF_CHECKS)/scan_bad/check.log; \
	if grep -q "^FAIL scan_chain wdec_slice scan_in\[3\]" $(SIGNOFF_CHECKS)/scan_bad/check.log \
	  && [ $$(grep -c "^PASS scan_chain " $(SIGNOFF_CHECKS)/scan_bad/check.log) -eq 7 ]; then \
	  echo "PASS scan_bad: chain 3 failed alone, as it must"; \
	else echo "FAIL scan_bad: the bad case did not fail chain 3 alone"; exit 1; fi

# Flat timing sessions, one for each mode and corner
# $(1): script, $(2): level, $(3): mode, $(4): corner, $(5): log, $(6): bad case, $(7): other slice parasitics
FLAT_RUN_ENV = PLATFORM=$(PLATFORM) FLAT_REPORT_DIR=$(dir $(5)) FLAT_LEVEL=$(2) FLAT_SLICE_LEVEL=$(CHECK_SLICE_LEVEL) FLAT_MODE=$(3) FLAT_CORNERS=$(4) FLAT_BAD_CASE=$(6) \
  FLAT_RUN="$$(cat $(SIGNOFF_CHECKS)/inputs/run.txt)" \
  FLAT_SLICE_NETLIST=$(SIGNOFF_CHECKS)/inputs/wdec_slice.v FLAT_SLICE_SPEF=$(or $(7),$(SIGNOFF_CHECKS)/inputs/wdec_slice.spef) \
  FLAT_TOP_NETLIST=$(SIGNOFF_CHECKS)/inputs/wdec.v \
  FLAT_TOP_SPEF=$(if $(TOP_SPEF),$(SIGNOFF_CHECKS)/inputs/wdec.spef) \
  BOUNDARY_REPORT=$(basename $(5)).txt
FLAT_SESSION = $(FLAT_RUN_ENV) $(call FLAT_TIMING_RUN,$(CHECK_THREADS)) $(1) > $(5) 2>&1

# Two sessions at a time, CHECK_THREADS each
define flat_sessions
	@mkdir -p $(SIGNOFF_CHECKS)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( $(call FLAT_SESSION,$(1),$(2),$$mode,$$corner,$(SIGNOFF_CHECKS)/flat/$(3)_$(2)_$${mode}_$$corner.log,$(4)) ) & \
	  done; \
	  wait; \
	done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(SIGNOFF_CHECKS)/flat/$(3)_$(2)_$${mode}_$$corner.log; \
	  grep -E "^(PASS|FAIL|INFO|flat:|clock:|boundary:)" $$log; \
	  grep -q "^flat: session complete" $$log || { tail -3 $$log; echo "FAIL $(3) $(2) $$mode $$corner: the session stopped before its end"; status=1; }; \
	done; done; \
	exit $$status
endef

signoff-clock: signoff-inputs
	$(call flat_sessions,scripts/check_clock_tree.tcl,wdec,clock_flat,)
	@! grep -l "^FAIL" $(SIGNOFF_CHECKS)/flat/clock_flat_*.log

signoff-clock-slice: signoff-inputs
	$(call flat_sessions,scripts/check_clock_tree.tcl,wdec_slice,clock_alone,)
	@! grep -l "^FAIL" $(SIGNOFF_CHECKS)/flat/clock_alone_*.log

signoff-clock-bad: signoff-inputs
	@mkdir -p $(SIGNOFF_CHECKS)/flat
	@$(call FLAT_SESSION,scripts/check_clock_tree.tcl,wdec_slice,func,ss,$(SIGNOFF_CHECKS)/flat/clock_bad.log,$(CURDIR)/tests/cases/clock_late_sink.tcl); \
	grep -E "^(PASS|FAIL|bad case|Error)" $(SIGNOFF_CHECKS)/flat/clock_bad.log; \
	if grep -q "^FAIL clock_skew_slice" $(SIGNOFF_CHECKS)/flat/clock_bad.log && grep -q "^flat: session complete" $(SIGNOFF_CHECKS)/flat/clock_bad.log; then \
	  echo "PASS clock_bad: the late sink failed the slice skew, as it must"; \
	else echo "FAIL clock_bad: the bad case did not fail the slice skew"; exit 1; fi

signoff-boundary: signoff-inputs
	$(call flat_sessions,scripts/check_boundary.tcl,wdec,boundary_session,)
	$(PYTHON) scripts/check_boundary.py --table $(SIGNOFF_CHECKS)/flat/boundary_table.txt $(BOUNDARY_SPLITS) \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_CHECKS)/flat/boundary_session_wdec_$(mode)_$(corner).txt))

# Worst setup and hold paths at the SRAM pins, in the slice alone and in the flat top, each with its check's 10% guard
signoff-sram-pins: signoff-inputs
	$(call flat_sessions,scripts/check_sram_pins.tcl,wdec_slice,sram_alone,)
	$(call flat_sessions,scripts/check_sram_pins.tcl,wdec,sram_flat,)
	@! grep -l "^FAIL" $(SIGNOFF_CHECKS)/flat/sram_*.log

# The slice with the SRAMs' checks at their library figures, as a derate of delays alone leaves them, must fail
signoff-sram-pins-bad: signoff-inputs
	@mkdir -p $(SIGNOFF_CHECKS)/flat/bad
	@$(call FLAT_SESSION,scripts/check_sram_pins.tcl,wdec_slice,func,ss,$(SIGNOFF_CHECKS)/flat/bad/sram_pins.log,$(CURDIR)/tests/cases/sram_checks_typical.tcl); \
	grep -E "^(PASS|FAIL) sram_pins" $(SIGNOFF_CHECKS)/flat/bad/sram_pins.log; \
	if [ $$(grep -c "^FAIL sram_pins wdec_slice func SS .*(ratio 1.000," $(SIGNOFF_CHECKS)/flat/bad/sram_pins.log) -eq 4 ] \
	  && grep -q "^flat: session complete" $(SIGNOFF_CHECKS)/flat/bad/sram_pins.log; then \
	  echo "PASS sram_pins_bad: the setup and hold checks of both SRAMs without their guard failed, as they must"; \
	else echo "FAIL sram_pins_bad: the checks without their guard were not all caught"; exit 1; fi

# Worst flat paths through each slice boundary and inside each level, for the hand-off reports
.PHONY: signoff-flat-paths
signoff-flat-paths: signoff-inputs
	$(call flat_sessions,scripts/flat_paths.tcl,wdec,paths_session,)

signoff-boundary-bad: signoff-inputs
	@mkdir -p $(SIGNOFF_CHECKS)/flat/bad
	$(call FLAT_SESSION,scripts/check_boundary.tcl,wdec,func,ss,$(SIGNOFF_CHECKS)/flat/bad/boundary_session.log,$(CURDIR)/tests/cases/boundary_slow_net.tcl) \
	  || { tail -5 $(SIGNOFF_CHECKS)/flat/bad/boundary_session.log; exit 1; }
	@grep -E "^bad case" $(SIGNOFF_CHECKS)/flat/bad/boundary_session.log
	@$(PYTHON) scripts/check_boundary.py --table $(SIGNOFF_CHECKS)/flat/bad/table.txt $(BOUNDARY_SPLITS) $(SIGNOFF_CHECKS)/flat/bad/boundary_session.txt \
	  > $(SIGNOFF_CHECKS)/flat/bad/check.log; \
	grep -E "^FAIL boundary func SS u_slice_ne/code_valid" $(SIGNOFF_CHECKS)/flat/bad/check.log; \
	if grep -q "^FAIL boundary func SS u_slice_ne/code_valid " $(SIGNOFF_CHECKS)/flat/bad/check.log; then \
	  echo "PASS boundary_bad: the slowed code_valid of u_slice_ne failed, as it must"; \
	else echo "FAIL boundary_bad: the slowed pin did not fail"; exit 1; fi

# The top with four slices whose parasitics hold one net alone must fail the annotation count
signoff-parasitics-bad: signoff-inputs
	@mkdir -p $(SIGNOFF_CHECKS)/flat/bad
	awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(SIGNOFF_CHECKS)/inputs/wdec_slice.spef \
	  > $(SIGNOFF_CHECKS)/flat/bad/wdec_slice_one_net.spef
	@$(call FLAT_SESSION,scripts/check_clock_tree.tcl,wdec,func,ss,$(SIGNOFF_CHECKS)/flat/bad/parasitics.log,,$(SIGNOFF_CHECKS)/flat/bad/wdec_slice_one_net.spef); \
	grep -E "^(PASS|FAIL) flat_parasitics" $(SIGNOFF_CHECKS)/flat/bad/parasitics.log; \
	if grep -q "^FAIL flat_parasitics wdec func ss" $(SIGNOFF_CHECKS)/flat/bad/parasitics.log; then \
	  echo "PASS parasitics_bad: the slices without parasitics failed the annotation count, as they must"; \
	else echo "FAIL parasitics_bad: the slices without parasitics were not caught"; exit 1; fi

# Measured budget tables and the flat timing excerpt, from the last flat runs; name the layouts with FLAT_DOC_RUN
FLAT_DOC_RUN ?= $(shell cat $(SIGNOFF_CHECKS)/inputs/run.txt)
.PHONY: flat-docs
BUDGETS_MEASURED ?= doc/budgets_measured.rst
FLAT_TIMING_EXCERPT ?= runs/flat_timing.txt
flat-docs:
	$(MAKE) --no-print-directory signoff-boundary > $(SIGNOFF_CHECKS)/flat/boundary_make.log 2>&1 || true
	$(PYTHON) scripts/budget_table.py $(SIGNOFF_CHECKS)/flat/boundary_make.log --run "$(FLAT_DOC_RUN)" > $(BUDGETS_MEASURED)
	$(PYTHON) scripts/flat_excerpt.py --boundary-log $(SIGNOFF_CHECKS)/flat/boundary_make.log --run "$(FLAT_DOC_RUN)" \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_CHECKS)/flat/paths_session_wdec_$(mode)_$(corner).txt)) \
	  > $(FLAT_TIMING_EXCERPT)

# Excerpt of the SRAM pin checks, after signoff-sram-pins; name the layouts with FLAT_DOC_RUN
.PHONY: sram-pins-docs
SRAM_PINS_EXCERPT ?= runs/signoff/sram_pins.txt
sram-pins-docs:
	$(PYTHON) scripts/sram_pins_excerpt.py $(SIGNOFF_CHECKS)/flat --run "$(FLAT_DOC_RUN)" > $(SRAM_PINS_EXCERPT)

# Standard cells of each level's GDS against the kit's cell layouts, with each structure defined once
SLICE_GDS := $(BUILD)/$(CHECK_SLICE_LEVEL)/final/$(CHECK_SLICE_LEVEL).gds
TOP_GDS := $(BUILD)/$(CHECK_TOP_LEVEL)/final/$(CHECK_TOP_LEVEL).gds
GDS_CELLS = $(PYTHON) scripts/check_gds_cells.py --platform $(PLATFORM) \
  $$(echo 'source flow/lib/kit.tcl; foreach macro $$::kit_macros { puts "--black-box $$macro" }' | PLATFORM=$(PLATFORM) tclsh)

signoff-gds-cells:
	@status=0; \
	$(GDS_CELLS) --gds $(SLICE_GDS) --top wdec_slice || status=1; \
	$(GDS_CELLS) --gds $(TOP_GDS) --top wdec --block wdec_slice || status=1; \
	exit $$status

# The check must fail the top with the kit's cells read twice, as the 1.0 merge did through the slice's GDS,
# and a slice GDS with one standard cell written twice or left out
GDS_BAD := $(SIGNOFF_CHECKS)/gds_cells_bad
# $(1): case, $(2): bad GDS and its top, $(3): line that the failure must print
GDS_CELLS_BAD = { $(GDS_CELLS) --gds $(2) > $(GDS_BAD)/$(1).log 2>&1; \
  if [ $$? -ne 0 ] && grep -q "$(3)" $(GDS_BAD)/$(1).log; then grep "^FAIL" $(GDS_BAD)/$(1).log; \
    echo "PASS gds_cells_bad $(1): failed, as it must"; \
  else echo "FAIL gds_cells_bad $(1): the bad case was not caught, see $(GDS_BAD)/$(1).log"; status=1; fi; }

signoff-gds-cells-bad:
	@mkdir -p $(GDS_BAD)
	$(PYTHON) tests/cases/gds_cells_bad.py --gds $(TOP_GDS) --kit-again $(PLATFORM) --output $(GDS_BAD)/wdec_kit_again.gds
	$(PYTHON) tests/cases/gds_cells_bad.py --gds $(SLICE_GDS) --twice --output $(GDS_BAD)/wdec_slice_twice.gds
	$(PYTHON) tests/cases/gds_cells_bad.py --gds $(SLICE_GDS) --drop --output $(GDS_BAD)/wdec_slice_drop.gds
	@status=0; \
	$(call GDS_CELLS_BAD,kit_again,$(GDS_BAD)/wdec_kit_again.gds --top wdec --block wdec_slice,^FAIL gds_cells wdec standard_cells); \
	$(call GDS_CELLS_BAD,twice,$(GDS_BAD)/wdec_slice_twice.gds --top wdec_slice,^FAIL gds_cells wdec_slice structures); \
	$(call GDS_CELLS_BAD,drop,$(GDS_BAD)/wdec_slice_drop.gds --top wdec_slice,^FAIL gds_cells wdec_slice missing); \
	rm -f $(GDS_BAD)/*.gds; \
	exit $$status

# DRC deck on the windows that no sign-off draw reached, since the draws go only to windows with standard cells.
# DRC_DRAWN_<level> names the passing draws (default: the level's whole sign-off run).
.PHONY: drc-undrawn-bad
DRC_UNDRAWN := $(BUILD)/drc_undrawn
DRC_DECK := $(PLATFORM)/drc/asap7.lydrc
DRC_BLOCK_wdec := wdec_slice
DRC_BLOCK_wdec_two_lane := wdec_slice
drc-undrawn-%:
	@mkdir -p $(DRC_UNDRAWN)
	@{ $(PYTHON) scripts/drc_undrawn.py --gds $(BUILD)/$*/final/$*.gds --def $(BUILD)/$*/$(FINAL_$*)/$(FINAL_$*).def \
	  --deck $(DRC_DECK) --work $(DRC_UNDRAWN)/$* --jobs $(CHECK_THREADS) $(if $(DRC_BLOCK_$*),--block $(DRC_BLOCK_$*)) \
	  --drawn $(or $(DRC_DRAWN_$*),$(BUILD)/signoff/$*); echo $$? > $(DRC_UNDRAWN)/$*.rc; } | tee $(DRC_UNDRAWN)/$*.txt; \
	exit $$(cat $(DRC_UNDRAWN)/$*.rc)

# The check must fail a slice with a 10 nm M3 sliver near its middle
DRC_UNDRAWN_BAD := $(SIGNOFF_CHECKS)/drc_undrawn_bad
DRC_BAD_DRAWN ?= $(BUILD)/signoff/$(CHECK_SLICE_LEVEL)
drc-undrawn-bad:
	@mkdir -p $(DRC_UNDRAWN_BAD)
	$(PYTHON) tests/cases/drc_sliver.py --gds $(SLICE_GDS) --output $(DRC_UNDRAWN_BAD)/sliver.gds --at 100 100 \
	  | tee $(DRC_UNDRAWN_BAD)/sliver_point.txt
	@if $(PYTHON) scripts/drc_undrawn.py --gds $(DRC_UNDRAWN_BAD)/sliver.gds --drawn-gds $(SLICE_GDS) \
	    --def $(SLICE_FINAL)/$(FINAL_$(CHECK_SLICE_LEVEL)).def --deck $(DRC_DECK) --work $(DRC_UNDRAWN_BAD)/work \
	    --points $$(sed -n 's/^point //p' $(DRC_UNDRAWN_BAD)/sliver_point.txt) --drawn $(DRC_BAD_DRAWN) \
	    > $(DRC_UNDRAWN_BAD)/sliver.log 2>&1; then \
	  echo "FAIL drc_undrawn_bad: the sliver passed, see $(DRC_UNDRAWN_BAD)/sliver.log"; exit 1; \
	elif grep -q "M3.W.1 .*NOT left unjudged" $(DRC_UNDRAWN_BAD)/sliver.log; then \
	  echo "PASS drc_undrawn_bad: the sliver failed on M3.W.1, as it must"; \
	else echo "FAIL drc_undrawn_bad: the sliver failed for another reason, see $(DRC_UNDRAWN_BAD)/sliver.log"; exit 1; fi
	@rm -f $(DRC_UNDRAWN_BAD)/sliver.gds
