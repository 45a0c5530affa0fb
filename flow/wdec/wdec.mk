# Top-only targets

SLICE_VIEWS ?= $(BUILD)/wdec_slice/abstract
SLICE_ABSTRACT_LEF := $(SLICE_VIEWS)/wdec_slice.lef
SLICE_OUTLINE_LEF := $(BUILD)/wdec/slice_outline/wdec_slice.lef
TOP_SLICE_LEF = $(if $(wildcard $(SLICE_ABSTRACT_LEF)),$(SLICE_ABSTRACT_LEF),$(SLICE_OUTLINE_LEF))

# Slice outline from the slice's floorplan, which a top uses until the slice's abstract exists
# $(1): top level, $(2): its slice level
define slice_outline_rules

$(BUILD)/$(1)/slice_outline/wdec_slice.lef: $(BUILD)/$(2)/floorplan/floorplan.odb flow/wdec/slice_outline.tcl flow/wdec/setup.tcl
	@echo "slice outline for $(1)"
	@mkdir -p $$(@D)/reports
	FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(SCRIPTS_$(1)) FLOW_STAGE=slice_outline FLOW_INPUT=$$< FLOW_OUTPUT=$$(@D) FLOW_HOOKS=$(PNR_HOOKS) \
	  $(call PNR_RUN,$$(@D)) > /dev/null 2>&1 || { tail -20 $$(@D)/log; exit 1; }
	@test -f $$@

$(1).slice_outline: $(BUILD)/$(1)/slice_outline/wdec_slice.lef

endef
$(eval $(call slice_outline_rules,wdec,wdec_slice))

# The two-lane top takes the two-lane slice's outline until that slice has an abstract
ifneq ($(filter wdec_two_lane,$(DERIVATIVE_LEVELS)),)
$(eval $(call slice_outline_rules,wdec_two_lane,wdec_slice_two_lane))
TWO_LANE_TOP_SLICE_LEF = $(if $(wildcard $(TWO_LANE_SLICE_VIEWS)/wdec_slice.lef),$(TWO_LANE_SLICE_VIEWS)/wdec_slice.lef,$(BUILD)/wdec_two_lane/slice_outline/wdec_slice.lef)
$(BUILD)/wdec_two_lane/floorplan/floorplan.odb: | $(TWO_LANE_TOP_SLICE_LEF)

# The two-lane top's GDS takes in the two-lane slice's
$(BUILD)/wdec_two_lane/final/wdec_two_lane.gds: $(GDS_EXTRA_wdec_two_lane)

# Write the bump sites of the two-lane top's mesh for signoff/wdec_two_lane.toml
.PHONY: wdec_two_lane.bumps
wdec_two_lane.bumps: $(BUILD)/wdec_two_lane/floorplan/floorplan.odb
	FLOORPLAN_DEF=$(BUILD)/wdec_two_lane/floorplan/floorplan.def SLICE_LEF=$(TWO_LANE_TOP_SLICE_LEF) \
	  BUMP_OUTPUT=$(BUILD)/wdec_two_lane/floorplan/reports/bump_sources.toml \
	  openroad -exit -no_init -no_splash scripts/bump_sources.tcl
	@echo "bump sites in $(BUILD)/wdec_two_lane/floorplan/reports/bump_sources.toml"

# Check the placed two-lane top against the same floorplan and scan targets
.PHONY: wdec_two_lane.check-floorplan
wdec_two_lane.check-floorplan: $(BUILD)/wdec_two_lane/place/place.odb
	@FLOORPLAN_DEF=$(BUILD)/wdec_two_lane/place/place.def SLICE_LEF=$(TWO_LANE_TOP_SLICE_LEF) FLOORPLAN_EDIT= \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD)/wdec_two_lane/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(BUILD)/wdec_two_lane/check_floorplan.log; exit $$status
endif

# Floorplan the top only once the slice has an outline or an abstract
$(BUILD)/wdec/floorplan/floorplan.odb: | $(TOP_SLICE_LEF)

# Check the placed top against the floorplan and scan targets
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(BUILD)/wdec/place/place.def SLICE_LEF=$(TOP_SLICE_LEF) FLOORPLAN_EDIT=$(1) \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: wdec.slice_outline wdec.check-floorplan wdec.check-floorplan-bad wdec.bumps

wdec.check-floorplan: $(BUILD)/wdec/place/place.odb
	@$(call CHECK_FLOORPLAN,) > $(BUILD)/wdec/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(BUILD)/wdec/check_floorplan.log; exit $$status

# Show that the check fails on a bad floorplan: an output pin on the east edge and an east slice not mirrored
wdec.check-floorplan-bad: $(BUILD)/wdec/place/place.odb
	@echo "check_floorplan on the bad case tests/cases/floorplan_east_pin.tcl, which must fail"
	@$(call CHECK_FLOORPLAN,tests/cases/floorplan_east_pin.tcl) > $(BUILD)/wdec/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|check_floorplan:)" $(BUILD)/wdec/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL pin_sides" $(BUILD)/wdec/check_floorplan_bad.log \
	    && grep -q "^FAIL orientation_u_slice_se" $(BUILD)/wdec/check_floorplan_bad.log; then \
	    echo "check_floorplan failed the bad case as it must"; \
	  else \
	    echo "check_floorplan did not fail the bad case"; exit 1; \
	  fi

# Write the bump sites of the top's mesh for signoff/wdec.toml
wdec.bumps: $(BUILD)/wdec/floorplan/floorplan.odb
	FLOORPLAN_DEF=$(BUILD)/wdec/floorplan/floorplan.def SLICE_LEF=$(TOP_SLICE_LEF) \
	  BUMP_OUTPUT=$(BUILD)/wdec/floorplan/reports/bump_sources.toml \
	  openroad -exit -no_init -no_splash scripts/bump_sources.tcl
	@echo "bump sites in $(BUILD)/wdec/floorplan/reports/bump_sources.toml"


# The top's GDS takes in the slice's
$(BUILD)/wdec/final/wdec.gds: $(GDS_EXTRA_wdec)
