# SRAM checks at their library figures

# Derate the SRAMs' delays alone, so that their setup and hold checks keep the typical view's figures
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -cell_check -early 1.0 [get_lib_cells */$macro]
  set_timing_derate -cell_check -late 1.0 [get_lib_cells */$macro]
}
puts "bad case: SRAM setup and hold checks without the 10% guard"
