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
VIEWS_wdec = $(if $(SLICE_VIEWS),$(wildcard $(SLICE_VIEWS)/wdec_slice*),$(BUILD)/wdec_slice/abstract/wdec_slice.lef $(wildcard $(BUILD)/wdec_slice/abstract/wdec_slice_*.lib))
