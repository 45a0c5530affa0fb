# Two-lane slice: the slice's RTL with WDEC_LANES=2, laid out by the slice's scripts with the settings in settings.tcl

DERIVATIVE_LEVELS += wdec_slice_two_lane
TOP_wdec_slice_two_lane := wdec_slice
DEFINES_wdec_slice_two_lane := WDEC_LANES=2
SCRIPTS_wdec_slice_two_lane := wdec_slice
RTL_wdec_slice_two_lane = $(RTL_wdec_slice)
SDC_wdec_slice_two_lane := constraints/wdec_slice_two_lane_func.sdc
MODES_wdec_slice_two_lane := constraints/wdec_slice_two_lane_func.sdc constraints/wdec_slice_shift.sdc
KEEP_wdec_slice_two_lane = $(KEEP_wdec_slice)
ABSTRACT_FROM_wdec_slice_two_lane := route
FINAL_wdec_slice_two_lane := route
SETUP_wdec_slice_two_lane = $(SETUP_wdec_slice) flow/wdec_slice_two_lane/settings.tcl
FLOORPLAN_wdec_slice_two_lane = $(FLOORPLAN_wdec_slice) $(wildcard flow/wdec_slice_two_lane/floorplan.tcl)
FLOORPLAN_SETTINGS_wdec_slice_two_lane = $(FLOORPLAN_SETTINGS_wdec_slice) $(SLICE_CROSSBAR_PITCHES) $(SLICE_BAND_SOFT)
FLOORPLAN_SETTINGS_wdec_slice_two_lane += $(SLICE_TILE_PLAN)
