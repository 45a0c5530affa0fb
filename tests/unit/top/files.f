../../../rtl/wdec_pkg.sv
../../../rtl/wdec_sync.sv
../../../rtl/wdec_check_enable.sv
../../../rtl/wdec_clock_gate.sv
../math/ICGx1_ASAP7_75t_R.sv
../../../rtl/wdec_fifo.sv
../../../rtl/wdec_reset.sv
../../../rtl/wdec_code_in.sv
../../../rtl/wdec_book_in.sv
../../../rtl/wdec_drain.sv
../../../rtl/wdec_out.sv
../../../rtl/wdec_regs.sv
../../../rtl/wdec.sv
wdec_slice.sv
tb_wdec.sv
