../../../model/wdec_model_pkg.sv
model_check.sv
