# Two-lane top: the top's RTL with WDEC_LANES=2 around four two-lane slices, laid out by the top's scripts

DERIVATIVE_LEVELS += wdec_two_lane
TOP_wdec_two_lane := wdec
DEFINES_wdec_two_lane := WDEC_LANES=2
SCRIPTS_wdec_two_lane := wdec
RTL_wdec_two_lane = $(RTL_wdec)
SDC_wdec_two_lane = $(SDC_wdec)
MODES_wdec_two_lane = $(MODES_wdec)
KEEP_wdec_two_lane = $(KEEP_wdec)
BLACKBOX_wdec_two_lane = $(BLACKBOX_wdec)
FINAL_wdec_two_lane := eco
SETUP_wdec_two_lane = $(SETUP_wdec) flow/wdec_two_lane/settings.tcl
FLOORPLAN_wdec_two_lane = $(FLOORPLAN_wdec) $(wildcard flow/wdec_two_lane/floorplan.tcl)
TWO_LANE_SLICE_VIEWS := $(BUILD)/wdec_slice_two_lane/abstract
GDS_EXTRA_wdec_two_lane := $(BUILD)/wdec_slice_two_lane/final/wdec_slice_two_lane.gds
LEF_EXTRA_wdec_two_lane = $(TWO_LANE_SLICE_VIEWS)/wdec_slice.lef
VIEWS_wdec_two_lane = $(TWO_LANE_SLICE_VIEWS)/wdec_slice.lef $(foreach corner,$(SLICE_CORNERS),$(TWO_LANE_SLICE_VIEWS)/wdec_slice_$(corner).lib)
$(foreach corner,$(SLICE_CORNERS),$(TWO_LANE_SLICE_VIEWS)/wdec_slice_$(corner).lib): $(TWO_LANE_SLICE_VIEWS)/wdec_slice.lef ;
