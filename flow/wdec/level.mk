# Top level: sources, constraints and units

RTL_wdec := $(RTL_wdec_slice)
SDC_wdec := constraints/wdec_func.sdc
MODES_wdec := constraints/wdec_func.sdc constraints/wdec_shift.sdc
KEEP_wdec := wdec_reset wdec_code_in wdec_book_in wdec_drain wdec_out wdec_regs
BLACKBOX_wdec := wdec_slice
FINAL_wdec := eco
SETUP_wdec := flow/wdec/setup.tcl flow/wdec/budgets.tcl
FLOORPLAN_wdec := flow/wdec/floorplan.tcl flow/wdec/grid.tcl
GDS_EXTRA_wdec := $(BUILD)/wdec_slice/final/wdec_slice.gds
LEF_EXTRA_wdec = $(if $(SLICE_VIEWS),$(SLICE_VIEWS),$(BUILD)/wdec_slice/abstract)/wdec_slice.lef

# The top is laid out again whenever the slice's views change
# The slice's Liberty is named corner by corner, because a wildcard read before the abstract exists would leave it
# out of the floorplan's content key in a clean build, and the next make would then lay the top out again
# Listed in the order of a sorted wildcard, so that the keys of builds made before stay as they were
SLICE_CORNERS := ff ss tt
VIEWS_wdec = $(if $(SLICE_VIEWS),$(wildcard $(SLICE_VIEWS)/wdec_slice*),$(BUILD)/wdec_slice/abstract/wdec_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(BUILD)/wdec_slice/abstract/wdec_slice_$(corner).lib))
$(foreach corner,$(SLICE_CORNERS),$(BUILD)/wdec_slice/abstract/wdec_slice_$(corner).lib): $(BUILD)/wdec_slice/abstract/wdec_slice.lef ;
