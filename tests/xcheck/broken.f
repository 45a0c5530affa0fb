../unit/math/ICGx1_ASAP7_75t_R.sv
../../rtl/models/fakeram_256x128.sv
../../rtl/models/fakeram7_64x256.sv
../../rtl/wdec_pkg.sv
../../rtl/wdec_check_enable.sv
../../rtl/wdec_clock_gate.sv
../../rtl/wdec_fifo.sv
../../rtl/wdec_bf16_sum4.sv
../../rtl/wdec_bf16_mul.sv
../../rtl/wdec_adder_tree.sv
../../rtl/wdec_scale_mul.sv
../../rtl/wdec_row_math.sv
../../rtl/wdec_bank_ram.sv
../../rtl/wdec_bank_queue.sv
../../rtl/wdec_wavefront_alloc.sv
../../rtl/wdec_return_xbar.sv
../../rtl/wdec_gather.sv
../../rtl/wdec_bank_sched.sv
../../rtl/wdec_unpacker.sv
../../rtl/wdec_tile_ram.sv
../../rtl/wdec_tile_buffer.sv
../../rtl/wdec_slice.sv
../../rtl/wdec_sync.sv
../../rtl/wdec_reset.sv
../../rtl/wdec_code_in.sv
../../rtl/wdec_book_in.sv
../../rtl/wdec_drain.sv
../cases/wdec_out_last_unreset.sv
../../rtl/wdec_regs.sv
../../rtl/wdec.sv
wdec_xcheck_tb.sv
