# Puckrel-WDEC build

include tools/tools.mk

THREADS ?= 8
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
LEVELS := wdec_slice $(if $(wildcard flow/wdec/setup.tcl),wdec)
LAYOUT_STAGES := floorplan place clock route
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

# Trial stubs stand in only for modules that rtl/ does not have yet
TRIAL_STUBS ?=
STUB_RTL := $(foreach file,$(wildcard $(TRIAL_STUBS)/*.sv),$(if $(wildcard rtl/$(notdir $(file))),,$(file)))

# Slice
RTL_wdec_slice := rtl/wdec_pkg.sv $(filter-out rtl/wdec_pkg.sv,$(wildcard rtl/*.sv)) $(STUB_RTL)
SDC_wdec_slice := constraints/wdec_slice_func.sdc
MODES_wdec_slice := constraints/wdec_slice_func.sdc constraints/wdec_slice_shift.sdc
KEEP_wdec_slice := wdec_unpacker wdec_fifo wdec_bank_sched wdec_bank_queue wdec_wavefront_alloc wdec_return_xbar wdec_gather wdec_row_math wdec_adder_tree wdec_scale_mul wdec_tile_buffer
ABSTRACT_FROM_wdec_slice := route
# The last layout stage, which the GDS and sign-off read
FINAL_wdec_slice := route
# Scripts that every stage reads, and those of the floorplan
SETUP_wdec_slice := flow/wdec_slice/setup.tcl
FLOORPLAN_wdec_slice := flow/wdec_slice/floorplan.tcl flow/wdec_slice/grid.tcl $(wildcard flow/wdec_slice/banks_*.tcl)
# The bank arrangement and the macro sizes, taken from the environment by the floorplan
FLOORPLAN_SETTINGS_wdec_slice = $(SLICE_BANKS) $(SLICE_BANK_CHANNEL) $(SLICE_BANK_BAND) $(SLICE_CROSSBAR_WIDTH) $(SLICE_TILE_GAP) $(SLICE_TILE_ORIENTATION) $(SLICE_BAND_BLOCKAGE)

# Top (its sources and constraints are set in flow/wdec/level.mk)
-include flow/wdec/level.mk

# Two-lane derivative of both levels, built in folders of its own from the same RTL and scripts
-include flow/wdec_slice_two_lane/level.mk
-include flow/wdec_two_lane/level.mk

export PLATFORM
export FLOW_ROOT := $(CURDIR)
export FLOW_THREADS := $(THREADS)

.PHONY: all $(LEVELS) FORCE
all: $(LEVELS)
wdec_slice: wdec_slice.abstract
FORCE:

# Write a stage's content key, and touch it only when the content changed
# $(1): input files, $(2): settings that count
define write_key
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; echo '$(FORCE_STAGE)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@D) changed"; fi
endef

# The script of a stage: the level's own, else that of the level it derives from
# $(1): level, $(2): stage
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(or $(SCRIPTS_$(1)),$(1))/$(2).tcl)

# Rules of one level
# $(1): level
define level_rules

$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call write_key,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl flow/lib/kit.tcl,$(1) $(KEEP_$(1)) $(BLACKBOX_$(1)) $(PLATFORM)$(if $(TOP_$(1)), $(TOP_$(1)) $(DEFINES_$(1))))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "synthesis of $(1)"
	cd $(CURDIR) && FLOW_LEVEL=$(1) FLOW_TOP=$(TOP_$(1)) FLOW_DEFINES="$(DEFINES_$(1))" FLOW_OUTPUT=$(BUILD)/$(1)/synth FLOW_RTL="$(RTL_$(1))" \
	  FLOW_SDC=$(SDC_$(1)) FLOW_KEEP="$(KEEP_$(1))" FLOW_BLACKBOX="$(BLACKBOX_$(1))" $(SYNTH_RUN) > $(BUILD)/$(1)/synth/log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/log; exit 1; }
	@grep -E "FLOW-040|Chip area|cells" $(BUILD)/$(1)/synth/log | tail -5

$(1).synth: $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/floorplan/inputs.sha256: $(BUILD)/$(1)/synth/$(1).v $(VIEWS_$(1)) FORCE
	$$(call write_key,$(BUILD)/$(1)/synth/inputs.sha256 $(VIEWS_$(1)) $(FLOW_LIBRARY) $(SETUP_$(1)) $(FLOORPLAN_$(1)) $(MODES_$(1)),$(1) floorplan $(PLATFORM) $(FLOORPLAN_SETTINGS_$(1)))

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha256
	$$(call run_layout,$(1),floorplan,$(BUILD)/$(1)/synth/$(1).v)

$(BUILD)/$(1)/place/inputs.sha256: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/floorplan/inputs.sha256 $(FLOW_LIBRARY) $(SETUP_$(1)) $(call stage_script,$(1),place) $(MODES_$(1)),$(1) place $(PLATFORM))

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/place/inputs.sha256
	$$(call run_layout,$(1),place,$(BUILD)/$(1)/floorplan/floorplan.odb)

$(BUILD)/$(1)/clock/inputs.sha256: $(BUILD)/$(1)/place/place.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/place/inputs.sha256 $(FLOW_LIBRARY) $(SETUP_$(1)) $(call stage_script,$(1),clock) $(MODES_$(1)),$(1) clock $(PLATFORM))

$(BUILD)/$(1)/clock/clock.odb: $(BUILD)/$(1)/clock/inputs.sha256
	$$(call run_layout,$(1),clock,$(BUILD)/$(1)/place/place.odb)

$(BUILD)/$(1)/route/inputs.sha256: $(BUILD)/$(1)/clock/clock.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/clock/inputs.sha256 $(FLOW_LIBRARY) $(SETUP_$(1)) $(call stage_script,$(1),route) $(MODES_$(1)),$(1) route $(PLATFORM))

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/inputs.sha256
	$$(call run_layout,$(1),route,$(BUILD)/$(1)/clock/clock.odb)

$(BUILD)/$(1)/eco/inputs.sha256: $(BUILD)/$(1)/route/route.odb FORCE
	$$(call write_key,$(BUILD)/$(1)/route/inputs.sha256 $(FLOW_LIBRARY) $(SETUP_$(1)) $(call stage_script,$(1),eco) $(MODES_$(1)),$(1) eco $(PLATFORM))

$(BUILD)/$(1)/eco/eco.odb: $(BUILD)/$(1)/eco/inputs.sha256
	$$(call run_layout,$(1),eco,$(BUILD)/$(1)/route/route.odb)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/$(FINAL_$(1))/$(FINAL_$(1)).odb flow/lib/stream_gds.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/lib/stream_gds.py --platform $(PLATFORM) --def $(BUILD)/$(1)/$(FINAL_$(1))/$(FINAL_$(1)).def --top $(or $(TOP_$(1)),$(1)) \
	  $(foreach file,$(GDS_EXTRA_$(1)),--gds $(file)) $(foreach file,$(LEF_EXTRA_$(1)),--lef $(file)) \
	  --output $$@ > $$(@D)/stream.log 2>&1 || { tail -20 $$(@D)/stream.log; exit 1; }
	@tail -1 $$(@D)/stream.log

$(1).floorplan: $(BUILD)/$(1)/floorplan/floorplan.odb
$(1).place: $(BUILD)/$(1)/place/place.odb
$(1).clock: $(BUILD)/$(1)/clock/clock.odb
$(1).route: $(BUILD)/$(1)/route/route.odb
$(1).eco: $(BUILD)/$(1)/eco/eco.odb
$(1).final: $(BUILD)/$(1)/$(FINAL_$(1))/$(FINAL_$(1)).odb
$(1).gds: $(BUILD)/$(1)/final/$(1).gds

$(1).early: $(BUILD)/$(1)/place/place.odb
	$(call SIGNOFF_EARLY,signoff/$(1).toml,$(BUILD)/$(1)/place/place.def)

$(1): $(1).clock

endef

# Run one layout stage in its own folder
# $(1): level, $(2): stage, $(3): input
define run_layout
	@echo "$(2) of $(1)"
	@rm -f $(BUILD)/$(1)/$(2)/$(2).odb
	@mkdir -p $(BUILD)/$(1)/$(2)/reports
	FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(SCRIPTS_$(1)) FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$(BUILD)/$(1)/$(2) FLOW_HOOKS=$(PNR_HOOKS) \
	  $(call PNR_RUN,$(BUILD)/$(1)/$(2)) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/log; exit 1; }
	@test -f $(BUILD)/$(1)/$(2)/$(2).odb
	@grep -h "^stage:" $(BUILD)/$(1)/$(2)/log || true
endef

$(foreach level,$(LEVELS) $(DERIVATIVE_LEVELS),$(eval $(call level_rules,$(level))))

# Slice abstract for the top, one session for each corner
# $(1): slice level
define abstract_rules

$(BUILD)/$(1)/abstract/inputs.sha256: $(BUILD)/$(1)/$(ABSTRACT_FROM_$(1))/$(ABSTRACT_FROM_$(1)).odb FORCE
	$$(call write_key,$(BUILD)/$(1)/$(ABSTRACT_FROM_$(1))/inputs.sha256 $(FLOW_LIBRARY) $(SETUP_$(1)) $(call stage_script,$(1),abstract) $(SDC_$(1)),abstract $(PLATFORM))

$(BUILD)/$(1)/abstract/wdec_slice.lef: $(BUILD)/$(1)/abstract/inputs.sha256
	@mkdir -p $$(@D)/reports
	@rm -f $$@
	for corner in ss tt ff; do \
	  mkdir -p $$(@D)/$$$$corner; \
	  FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(SCRIPTS_$(1)) FLOW_STAGE=abstract FLOW_CORNERS=$$$$corner \
	  FLOW_INPUT=$(BUILD)/$(1)/$(ABSTRACT_FROM_$(1))/$(ABSTRACT_FROM_$(1)).odb FLOW_OUTPUT=$$(@D) \
	  FLOW_HOOKS=$(PNR_HOOKS) $(call PNR_RUN,$$(@D)/$$$$corner) > /dev/null 2>&1 || { tail -30 $$(@D)/$$$$corner/log; exit 1; }; \
	done
	@test -f $$@

$(1).abstract: $(BUILD)/$(1)/abstract/wdec_slice.lef

endef
$(foreach level,wdec_slice $(filter wdec_slice_%,$(DERIVATIVE_LEVELS)),$(eval $(call abstract_rules,$(level))))

# Pictures for the documents, drawn from each level's GDS without fill cells and the supply grid
DOC_BUILD ?= $(BUILD)/doc
PICTURE = QT_QPA_PLATFORM=offscreen $(PYTHON) flow/lib/picture.py --platform $(PLATFORM)
.PHONY: wdec_slice.picture wdec.picture
wdec_slice.picture: $(BUILD)/wdec_slice/final/wdec_slice.gds flow/lib/picture.py
	@mkdir -p doc/images $(DOC_BUILD)
	$(PICTURE) --gds $< --output doc/images/wdec_slice.png --width 600 > $(DOC_BUILD)/wdec_slice_picture.log 2>&1 \
	  || { tail -20 $(DOC_BUILD)/wdec_slice_picture.log; exit 1; }
	@tail -1 $(DOC_BUILD)/wdec_slice_picture.log

# The top's GDS holds the slices' layout, so their macros and cells show
wdec.picture: $(BUILD)/wdec/final/wdec.gds flow/lib/picture.py
	@mkdir -p doc/images $(DOC_BUILD)
	$(PICTURE) --gds $< --output doc/images/wdec.png --width 800 --labels --own-wires > $(DOC_BUILD)/wdec_picture.log 2>&1 \
	  || { tail -20 $(DOC_BUILD)/wdec_picture.log; exit 1; }
	@tail -1 $(DOC_BUILD)/wdec_picture.log

# Pictures of the two-lane derivative, drawn the same way
.PHONY: wdec_slice_two_lane.picture wdec_two_lane.picture
wdec_slice_two_lane.picture: $(BUILD)/wdec_slice_two_lane/final/wdec_slice_two_lane.gds flow/lib/picture.py
	@mkdir -p doc/images $(DOC_BUILD)
	$(PICTURE) --gds $< --output doc/images/wdec_slice_two_lane.png --width 600 > $(DOC_BUILD)/wdec_slice_two_lane_picture.log 2>&1 \
	  || { tail -20 $(DOC_BUILD)/wdec_slice_two_lane_picture.log; exit 1; }
	@tail -1 $(DOC_BUILD)/wdec_slice_two_lane_picture.log

wdec_two_lane.picture: $(BUILD)/wdec_two_lane/final/wdec_two_lane.gds flow/lib/picture.py
	@mkdir -p doc/images $(DOC_BUILD)
	$(PICTURE) --gds $< --output doc/images/wdec_two_lane.png --width 800 --labels --own-wires > $(DOC_BUILD)/wdec_two_lane_picture.log 2>&1 \
	  || { tail -20 $(DOC_BUILD)/wdec_two_lane_picture.log; exit 1; }
	@tail -1 $(DOC_BUILD)/wdec_two_lane_picture.log

# Drop map of the top from a sign-off run's voltage files, over the die frozen with the RTL, scaled to the top's 2.2%
IR_RUN ?= $(BUILD)/signoff/wdec
.PHONY: wdec.ir-map
wdec.ir-map:
	$(PYTHON) scripts/ir_map.py --vdd $(IR_RUN)/ir/VDD.voltage.csv --vss $(IR_RUN)/ir/VSS.voltage.csv \
	  --die 470.718 433.080 --limit 2.2 --output doc/images/wdec_ir.png

# Pin plan tables from the top's final DEF and the routed slice; name the run with PIN_PLAN_RUN
PIN_PLAN_RUN ?=
PIN_PLAN_LEFS = $$(echo 'source flow/lib/kit.tcl; foreach lef [kit_lefs] { puts "--lef $$lef" }' | PLATFORM=$(PLATFORM) tclsh)
PIN_PLAN = $(PYTHON) scripts/pin_plan.py --slice-def $(BUILD)/wdec_slice/$(FINAL_wdec_slice)/$(FINAL_wdec_slice).def \
  $(PIN_PLAN_LEFS) --lef $(BUILD)/wdec_slice/abstract/wdec_slice.lef
.PHONY: pin-plan pin-plan-bad
pin-plan: $(BUILD)/wdec/$(FINAL_wdec)/$(FINAL_wdec).def $(BUILD)/wdec_slice/$(FINAL_wdec_slice)/$(FINAL_wdec_slice).def
	$(PIN_PLAN) --top-def $(BUILD)/wdec/$(FINAL_wdec)/$(FINAL_wdec).def --output doc/pin_plan.rst --run "$(PIN_PLAN_RUN)"

# The plan must fail a top in which one east slice is turned by 180 degrees, which reverses its pin order
pin-plan-bad:
	@mkdir -p $(DOC_BUILD)
	@$(PIN_PLAN) --top-def tests/cases/pin_plan_slice_turned.def --template doc/pin_plan.rst \
	  --output $(DOC_BUILD)/pin_plan_bad.rst | tee $(DOC_BUILD)/pin_plan_bad.log; \
	if grep -q "^FAIL pin_plan: u_slice_se: the pin order" $(DOC_BUILD)/pin_plan_bad.log; then \
	  echo "PASS pin_plan_bad: the turned slice failed, as it must"; \
	else echo "FAIL pin_plan_bad: the turned slice was not found"; exit 1; fi

# Two-lane tables after the release's, from the derivative's layouts; name the run with PIN_PLAN_TWO_LANE_RUN
PIN_PLAN_TWO_LANE_RUN ?=
PIN_PLAN_TWO_LANE_SLICE = --slice-def $(BUILD)/wdec_slice_two_lane/$(FINAL_wdec_slice_two_lane)/$(FINAL_wdec_slice_two_lane).def \
  $(PIN_PLAN_LEFS) --lef $(BUILD)/wdec_slice_two_lane/abstract/wdec_slice.lef
.PHONY: pin-plan-two-lane pin-plan-two-lane-bad
pin-plan-two-lane: $(BUILD)/wdec_two_lane/$(FINAL_wdec_two_lane)/$(FINAL_wdec_two_lane).def \
  $(BUILD)/wdec_slice_two_lane/$(FINAL_wdec_slice_two_lane)/$(FINAL_wdec_slice_two_lane).def
	$(PYTHON) scripts/pin_plan.py --configuration two-lane $(PIN_PLAN_TWO_LANE_SLICE) \
	  --top-def $(BUILD)/wdec_two_lane/$(FINAL_wdec_two_lane)/$(FINAL_wdec_two_lane).def --output doc/pin_plan.rst \
	  --run "$(PIN_PLAN_TWO_LANE_RUN)"

# The two-lane plan must fail a top whose north-east slice is turned by 180 degrees, and the release's plan must fail
# the two-lane slice, whose row output stands on both sides of status and drain control
pin-plan-two-lane-bad:
	@mkdir -p $(DOC_BUILD)
	@$(PYTHON) scripts/pin_plan.py --configuration two-lane $(PIN_PLAN_TWO_LANE_SLICE) \
	  --top-def tests/cases/pin_plan_two_lane_slice_turned.def --template doc/pin_plan.rst \
	  --output $(DOC_BUILD)/pin_plan_two_lane_bad.rst | tee $(DOC_BUILD)/pin_plan_two_lane_bad.log; \
	$(PYTHON) scripts/pin_plan.py $(PIN_PLAN_TWO_LANE_SLICE) \
	  --top-def tests/cases/pin_plan_two_lane_slice_turned.def --template doc/pin_plan.rst \
	  --output $(DOC_BUILD)/pin_plan_two_lane_split.rst | tee -a $(DOC_BUILD)/pin_plan_two_lane_bad.log; \
	if grep -q "^FAIL pin_plan: u_slice_ne: the pin order" $(DOC_BUILD)/pin_plan_two_lane_bad.log \
	  && grep -q "^FAIL pin_plan: the slice pin group 'row output' is split" $(DOC_BUILD)/pin_plan_two_lane_bad.log; then \
	  echo "PASS pin_plan_two_lane_bad: the turned slice and the split row output under the release's plan failed, as they must"; \
	else echo "FAIL pin_plan_two_lane_bad: the turned slice or the split row output was not found"; exit 1; fi

clean-%:
	rm -rf $(BUILD)/$*

# Hold each level's last stage to zero counts and no negative slack; a miss that signoff/pending lists is printed only
LAYOUT_GATE = $(PYTHON) scripts/check_layout_gate.py --level $(1) --report $(BUILD)/$(1)/$(FINAL_$(1))/reports/$(FINAL_$(1))_gate.rpt \
  --log $(BUILD)/$(1)/$(FINAL_$(1))/log --unmatched-ids "$(UNMATCHED_CONSTRAINT_IDS)"

.PHONY: layout-gate layout-gate-bad layout-gate-two-lane
layout-gate:
	@status=0; $(foreach level,$(LEVELS),$(call LAYOUT_GATE,$(level)) || status=1;) exit $$status

layout-gate-two-lane:
	@status=0; $(foreach level,$(DERIVATIVE_LEVELS),$(call LAYOUT_GATE,$(level)) || status=1;) exit $$status

# The gate must fail a report with negative slack and unrouted nets
layout-gate-bad:
	@if $(PYTHON) scripts/check_layout_gate.py --level bad --report tests/cases/layout_gate_bad.rpt; then \
	  echo "FAIL layout_gate_bad: the bad report passed"; exit 1; \
	else echo "PASS layout_gate_bad: the bad report failed, as it must"; fi

# Rebuild both levels to GDS and judge them: the sign-off command on the slice, then the top, then the project's checks
.PHONY: signoff
signoff: wdec.gds
	@status=0; \
	$(SIGNOFF_TOOL) run signoff/wdec_slice.toml --out $(BUILD)/signoff/wdec_slice || status=1; \
	$(SIGNOFF_TOOL) run signoff/wdec.toml --out $(BUILD)/signoff/wdec || status=1; \
	$(MAKE) -k layout-gate layout-gate-bad signoff-checks signoff-checks-bad xcheck CHECK_THREADS=4 || status=1; \
	exit $$status

# Top-only targets and the project's own checks
-include flow/wdec/wdec.mk
include scripts/signoff.mk
include scripts/signoff_two_lane.mk
include scripts/handoff.mk
include tests/bench/bench.mk
include tests/formal/formal.mk
include tests/xcheck/xcheck.mk

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
