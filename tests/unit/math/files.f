../../../rtl/wdec_pkg.sv
../../../model/wdec_model_pkg.sv
ICGx1_ASAP7_75t_R.sv
../../../rtl/wdec_clock_gate.sv
../../../rtl/wdec_bf16_sum4.sv
../../../rtl/wdec_bf16_mul.sv
../../../rtl/wdec_adder_tree.sv
../../../rtl/wdec_scale_mul.sv
../../../rtl/wdec_row_math.sv
row_math_check.sv
