# Puckrel-WDEC block top
include = "signoff/wdec.limits.toml"
design = "designs/wdec.json"
patience = 4

# Slice views; an early run before the abstract exists takes -D slice_views=build/wdec/slice_outline
[vars]
slice_views = "build/wdec_slice/abstract"

[files]
synth = "build/wdec/synth/wdec.v"
def = "build/wdec/eco/eco.def"
gds = "build/wdec/final/wdec.gds"

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Hardened slice
[[macro]]
name = "wdec_slice"
lef = "$slice_views/wdec_slice.lef"
gds = "build/wdec_slice/final/wdec_slice.gds"
lib = { slow = "$slice_views/wdec_slice_ss.lib", typical = "$slice_views/wdec_slice_tt.lib", fast = "$slice_views/wdec_slice_ff.lib" }

# Only the error register takes written data, in bits 2:0; the other registers ignore what is written
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has writable bits only in the error register (bits 2:0, write 1 to clear); writes to the counters clear them whatever the data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from outside the block, asynchronous to clk, and enters the two-flop synchronizer in the spine"

# Ports that the specification gives no budget: scan data in func, every port in shift, and the clock and reset drivers.
# rst_n is asynchronous: the SDC bounds it by set_max_delay and gives it no input delay
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/wdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_shift.sdc"]

# Bumps of the chip's supply, 50 um apart for each rail; rerun scripts/bump_sources.tcl (make wdec.bumps) when the die changes
[power]
# Written by scripts/bump_sources.tcl from floorplan.def
sources.VDD = [
  ["M9", 11.250, 6.500], ["M9", 11.250, 12.500], ["M9", 11.250, 18.500],
  ["M9", 11.250, 56.500], ["M9", 11.250, 62.500], ["M9", 11.250, 68.500],
  ["M9", 11.250, 106.500], ["M9", 11.250, 112.500], ["M9", 11.250, 118.500],
  ["M9", 11.250, 156.500], ["M9", 11.250, 162.500], ["M9", 11.250, 168.500],
  ["M9", 11.250, 206.500], ["M9", 11.250, 212.500], ["M9", 11.250, 218.500],
  ["M9", 11.250, 256.500], ["M9", 11.250, 262.500], ["M9", 11.250, 268.500],
  ["M9", 11.250, 306.500], ["M9", 11.250, 312.500], ["M9", 11.250, 318.500],
  ["M9", 11.250, 356.500], ["M9", 11.250, 362.500], ["M9", 11.250, 368.500],
  ["M9", 11.250, 406.500], ["M9", 11.250, 412.500], ["M9", 11.250, 418.500],
  ["M9", 61.250, 6.500], ["M9", 61.250, 12.500], ["M9", 61.250, 18.500],
  ["M9", 61.250, 56.500], ["M9", 61.250, 62.500], ["M9", 61.250, 68.500],
  ["M9", 61.250, 106.500], ["M9", 61.250, 112.500], ["M9", 61.250, 118.500],
  ["M9", 61.250, 156.500], ["M9", 61.250, 162.500], ["M9", 61.250, 168.500],
  ["M9", 61.250, 206.500], ["M9", 61.250, 212.500], ["M9", 61.250, 218.500],
  ["M9", 61.250, 256.500], ["M9", 61.250, 262.500], ["M9", 61.250, 268.500],
  ["M9", 61.250, 306.500], ["M9", 61.250, 312.500], ["M9", 61.250, 318.500],
  ["M9", 61.250, 356.500], ["M9", 61.250, 362.500], ["M9", 61.250, 368.500],
  ["M9", 61.250, 406.500], ["M9", 61.250, 412.500], ["M9", 61.250, 418.500],
  ["M9", 111.250, 6.500], ["M9", 111.250, 12.500], ["M9", 111.250, 18.500],
  ["M9", 111.250, 56.500], ["M9", 111.250, 62.500], ["M9", 111.250, 68.500],
  ["M9", 111.250, 106.500], ["M9", 111.250, 112.500], ["M9", 111.250, 118.500],
  ["M9", 111.250, 156.500], ["M9", 111.250, 162.500], ["M9", 111.250, 168.500],
  ["M9", 111.250, 206.500], ["M9", 111.250, 212.500], ["M9", 111.250, 218.500],
  ["M9", 111.250, 256.500], ["M9", 111.250, 262.500], ["M9", 111.250, 268.500],
  ["M9", 111.250, 306.500], ["M9", 111.250, 312.500], ["M9", 111.250, 318.500],
  ["M9", 111.250, 356.500], ["M9", 111.250, 362.500], ["M9", 111.250, 368.500],
  ["M9", 111.250, 406.500], ["M9", 111.250, 412.500], ["M9", 111.250, 418.500],
  ["M9", 161.250, 6.500], ["M9", 161.250, 12.500], ["M9", 161.250, 18.500],
  ["M9", 161.250, 56.500], ["M9", 161.250, 62.500], ["M9", 161.250, 68.500],
  ["M9", 161.250, 106.500], ["M9", 161.250, 112.500], ["M9", 161.250, 118.500],
  ["M9", 161.250, 156.500], ["M9", 161.250, 162.500], ["M9", 161.250, 168.500],
  ["M9", 161.250, 206.500], ["M9", 161.250, 212.500], ["M9", 161.250, 218.500],
  ["M9", 161.250, 256.500], ["M9", 161.250, 262.500], ["M9", 161.250, 268.500],
  ["M9", 161.250, 306.500], ["M9", 161.250, 312.500], ["M9", 161.250, 318.500],
  ["M9", 161.250, 356.500], ["M9", 161.250, 362.500], ["M9", 161.250, 368.500],
  ["M9", 161.250, 406.500], ["M9", 161.250, 412.500], ["M9", 161.250, 418.500],
  ["M9", 211.250, 6.500], ["M9", 211.250, 12.500], ["M9", 211.250, 18.500],
  ["M9", 211.250, 56.500], ["M9", 211.250, 62.500], ["M9", 211.250, 68.500],
  ["M9", 211.250, 106.500], ["M9", 211.250, 112.500], ["M9", 211.250, 118.500],
  ["M9", 211.250, 156.500], ["M9", 211.250, 162.500], ["M9", 211.250, 168.500],
  ["M9", 211.250, 206.500], ["M9", 211.250, 212.500], ["M9", 211.250, 218.500],
  ["M9", 211.250, 256.500], ["M9", 211.250, 262.500], ["M9", 211.250, 268.500],
  ["M9", 211.250, 306.500], ["M9", 211.250, 312.500], ["M9", 211.250, 318.500],
  ["M9", 211.250, 356.500], ["M9", 211.250, 362.500], ["M9", 211.250, 368.500],
  ["M9", 211.250, 406.500], ["M9", 211.250, 412.500], ["M9", 211.250, 418.500],
  ["M9", 261.250, 6.500], ["M9", 261.250, 12.500], ["M9", 261.250, 18.500],
  ["M9", 261.250, 56.500], ["M9", 261.250, 62.500], ["M9", 261.250, 68.500],
  ["M9", 261.250, 106.500], ["M9", 261.250, 112.500], ["M9", 261.250, 118.500],
  ["M9", 261.250, 156.500], ["M9", 261.250, 162.500], ["M9", 261.250, 168.500],
  ["M9", 261.250, 206.500], ["M9", 261.250, 212.500], ["M9", 261.250, 218.500],
  ["M9", 261.250, 256.500], ["M9", 261.250, 262.500], ["M9", 261.250, 268.500],
  ["M9", 261.250, 306.500], ["M9", 261.250, 312.500], ["M9", 261.250, 318.500],
  ["M9", 261.250, 356.500], ["M9", 261.250, 362.500], ["M9", 261.250, 368.500],
  ["M9", 261.250, 406.500], ["M9", 261.250, 412.500], ["M9", 261.250, 418.500],
  ["M9", 311.250, 6.500], ["M9", 311.250, 12.500], ["M9", 311.250, 18.500],
  ["M9", 311.250, 56.500], ["M9", 311.250, 62.500], ["M9", 311.250, 68.500],
  ["M9", 311.250, 106.500], ["M9", 311.250, 112.500], ["M9", 311.250, 118.500],
  ["M9", 311.250, 156.500], ["M9", 311.250, 162.500], ["M9", 311.250, 168.500],
  ["M9", 311.250, 206.500], ["M9", 311.250, 212.500], ["M9", 311.250, 218.500],
  ["M9", 311.250, 256.500], ["M9", 311.250, 262.500], ["M9", 311.250, 268.500],
  ["M9", 311.250, 306.500], ["M9", 311.250, 312.500], ["M9", 311.250, 318.500],
  ["M9", 311.250, 356.500], ["M9", 311.250, 362.500], ["M9", 311.250, 368.500],
  ["M9", 311.250, 406.500], ["M9", 311.250, 412.500], ["M9", 311.250, 418.500],
  ["M9", 361.250, 6.500], ["M9", 361.250, 12.500], ["M9", 361.250, 18.500],
  ["M9", 361.250, 56.500], ["M9", 361.250, 62.500], ["M9", 361.250, 68.500],
  ["M9", 361.250, 106.500], ["M9", 361.250, 112.500], ["M9", 361.250, 118.500],
  ["M9", 361.250, 156.500], ["M9", 361.250, 162.500], ["M9", 361.250, 168.500],
  ["M9", 361.250, 206.500], ["M9", 361.250, 212.500], ["M9", 361.250, 218.500],
  ["M9", 361.250, 256.500], ["M9", 361.250, 262.500], ["M9", 361.250, 268.500],
  ["M9", 361.250, 306.500], ["M9", 361.250, 312.500], ["M9", 361.250, 318.500],
  ["M9", 361.250, 356.500], ["M9", 361.250, 362.500], ["M9", 361.250, 368.500],
  ["M9", 361.250, 406.500], ["M9", 361.250, 412.500], ["M9", 361.250, 418.500],
  ["M9", 411.250, 6.500], ["M9", 411.250, 12.500], ["M9", 411.250, 18.500],
  ["M9", 411.250, 56.500], ["M9", 411.250, 62.500], ["M9", 411.250, 68.500],
  ["M9", 411.250, 106.500], ["M9", 411.250, 112.500], ["M9", 411.250, 118.500],
  ["M9", 411.250, 156.500], ["M9", 411.250, 162.500], ["M9", 411.250, 168.500],
  ["M9", 411.250, 206.500], ["M9", 411.250, 212.500], ["M9", 411.250, 218.500],
  ["M9", 411.250, 256.500], ["M9", 411.250, 262.500], ["M9", 411.250, 268.500],
  ["M9", 411.250, 306.500], ["M9", 411.250, 312.500], ["M9", 411.250, 318.500],
  ["M9", 411.250, 356.500], ["M9", 411.250, 362.500], ["M9", 411.250, 368.500],
  ["M9", 411.250, 406.500], ["M9", 411.250, 412.500], ["M9", 411.250, 418.500],
  ["M9", 461.250, 6.500], ["M9", 461.250, 12.500], ["M9", 461.250, 18.500],
  ["M9", 461.250, 56.500], ["M9", 461.250, 62.500], ["M9", 461.250, 68.500],
  ["M9", 461.250, 106.500], ["M9", 461.250, 112.500], ["M9", 461.250, 118.500],
  ["M9", 461.250, 156.500], ["M9", 461.250, 162.500], ["M9", 461.250, 168.500],
  ["M9", 461.250, 206.500], ["M9", 461.250, 212.500], ["M9", 461.250, 218.500],
  ["M9", 461.250, 256.500], ["M9", 461.250, 262.500], ["M9", 461.250, 268.500],
  ["M9", 461.250, 306.500], ["M9", 461.250, 312.500], ["M9", 461.250, 318.500],
  ["M9", 461.250, 356.500], ["M9", 461.250, 362.500], ["M9", 461.250, 368.500],
  ["M9", 461.250, 406.500], ["M9", 461.250, 412.500], ["M9", 461.250, 418.500],
]
sources.VSS = [
  ["M9", 30.000, 31.500], ["M9", 30.000, 37.500], ["M9", 30.000, 43.500],
  ["M9", 30.000, 81.500], ["M9", 30.000, 87.500], ["M9", 30.000, 93.500],
  ["M9", 30.000, 131.500], ["M9", 30.000, 137.500], ["M9", 30.000, 143.500],
  ["M9", 30.000, 181.500], ["M9", 30.000, 187.500], ["M9", 30.000, 193.500],
  ["M9", 30.000, 231.500], ["M9", 30.000, 237.500], ["M9", 30.000, 243.500],
  ["M9", 30.000, 281.500], ["M9", 30.000, 287.500], ["M9", 30.000, 293.500],
  ["M9", 30.000, 331.500], ["M9", 30.000, 337.500], ["M9", 30.000, 343.500],
  ["M9", 30.000, 381.500], ["M9", 30.000, 387.500], ["M9", 30.000, 393.500],
  ["M9", 80.000, 31.500], ["M9", 80.000, 37.500], ["M9", 80.000, 43.500],
  ["M9", 80.000, 81.500], ["M9", 80.000, 87.500], ["M9", 80.000, 93.500],
  ["M9", 80.000, 131.500], ["M9", 80.000, 137.500], ["M9", 80.000, 143.500],
  ["M9", 80.000, 181.500], ["M9", 80.000, 187.500], ["M9", 80.000, 193.500],
  ["M9", 80.000, 231.500], ["M9", 80.000, 237.500], ["M9", 80.000, 243.500],
  ["M9", 80.000, 281.500], ["M9", 80.000, 287.500], ["M9", 80.000, 293.500],
  ["M9", 80.000, 331.500], ["M9", 80.000, 337.500], ["M9", 80.000, 343.500],
  ["M9", 80.000, 381.500], ["M9", 80.000, 387.500], ["M9", 80.000, 393.500],
  ["M9", 130.000, 31.500], ["M9", 130.000, 37.500], ["M9", 130.000, 43.500],
  ["M9", 130.000, 81.500], ["M9", 130.000, 87.500], ["M9", 130.000, 93.500],
  ["M9", 130.000, 131.500], ["M9", 130.000, 137.500], ["M9", 130.000, 143.500],
  ["M9", 130.000, 181.500], ["M9", 130.000, 187.500], ["M9", 130.000, 193.500],
  ["M9", 130.000, 231.500], ["M9", 130.000, 237.500], ["M9", 130.000, 243.500],
  ["M9", 130.000, 281.500], ["M9", 130.000, 287.500], ["M9", 130.000, 293.500],
  ["M9", 130.000, 331.500], ["M9", 130.000, 337.500], ["M9", 130.000, 343.500],
  ["M9", 130.000, 381.500], ["M9", 130.000, 387.500], ["M9", 130.000, 393.500],
  ["M9", 180.000, 31.500], ["M9", 180.000, 37.500], ["M9", 180.000, 43.500],
  ["M9", 180.000, 81.500], ["M9", 180.000, 87.500], ["M9", 180.000, 93.500],
  ["M9", 180.000, 131.500], ["M9", 180.000, 137.500], ["M9", 180.000, 143.500],
  ["M9", 180.000, 181.500], ["M9", 180.000, 187.500], ["M9", 180.000, 193.500],
  ["M9", 180.000, 231.500], ["M9", 180.000, 237.500], ["M9", 180.000, 243.500],
  ["M9", 180.000, 281.500], ["M9", 180.000, 287.500], ["M9", 180.000, 293.500],
  ["M9", 180.000, 331.500], ["M9", 180.000, 337.500], ["M9", 180.000, 343.500],
  ["M9", 180.000, 381.500], ["M9", 180.000, 387.500], ["M9", 180.000, 393.500],
  ["M9", 230.000, 31.500], ["M9", 230.000, 37.500], ["M9", 230.000, 43.500],
  ["M9", 230.000, 81.500], ["M9", 230.000, 87.500], ["M9", 230.000, 93.500],
  ["M9", 230.000, 131.500], ["M9", 230.000, 137.500], ["M9", 230.000, 143.500],
  ["M9", 230.000, 181.500], ["M9", 230.000, 187.500], ["M9", 230.000, 193.500],
  ["M9", 230.000, 231.500], ["M9", 230.000, 237.500], ["M9", 230.000, 243.500],
  ["M9", 230.000, 281.500], ["M9", 230.000, 287.500], ["M9", 230.000, 293.500],
  ["M9", 230.000, 331.500], ["M9", 230.000, 337.500], ["M9", 230.000, 343.500],
  ["M9", 230.000, 381.500], ["M9", 230.000, 387.500], ["M9", 230.000, 393.500],
  ["M9", 280.000, 31.500], ["M9", 280.000, 37.500], ["M9", 280.000, 43.500],
  ["M9", 280.000, 81.500], ["M9", 280.000, 87.500], ["M9", 280.000, 93.500],
  ["M9", 280.000, 131.500], ["M9", 280.000, 137.500], ["M9", 280.000, 143.500],
  ["M9", 280.000, 181.500], ["M9", 280.000, 187.500], ["M9", 280.000, 193.500],
  ["M9", 280.000, 231.500], ["M9", 280.000, 237.500], ["M9", 280.000, 243.500],
  ["M9", 280.000, 281.500], ["M9", 280.000, 287.500], ["M9", 280.000, 293.500],
  ["M9", 280.000, 331.500], ["M9", 280.000, 337.500], ["M9", 280.000, 343.500],
  ["M9", 280.000, 381.500], ["M9", 280.000, 387.500], ["M9", 280.000, 393.500],
  ["M9", 330.000, 31.500], ["M9", 330.000, 37.500], ["M9", 330.000, 43.500],
  ["M9", 330.000, 81.500], ["M9", 330.000, 87.500], ["M9", 330.000, 93.500],
  ["M9", 330.000, 131.500], ["M9", 330.000, 137.500], ["M9", 330.000, 143.500],
  ["M9", 330.000, 181.500], ["M9", 330.000, 187.500], ["M9", 330.000, 193.500],
  ["M9", 330.000, 231.500], ["M9", 330.000, 237.500], ["M9", 330.000, 243.500],
  ["M9", 330.000, 281.500], ["M9", 330.000, 287.500], ["M9", 330.000, 293.500],
  ["M9", 330.000, 331.500], ["M9", 330.000, 337.500], ["M9", 330.000, 343.500],
  ["M9", 330.000, 381.500], ["M9", 330.000, 387.500], ["M9", 330.000, 393.500],
  ["M9", 380.000, 31.500], ["M9", 380.000, 37.500], ["M9", 380.000, 43.500],
  ["M9", 380.000, 81.500], ["M9", 380.000, 87.500], ["M9", 380.000, 93.500],
  ["M9", 380.000, 131.500], ["M9", 380.000, 137.500], ["M9", 380.000, 143.500],
  ["M9", 380.000, 181.500], ["M9", 380.000, 187.500], ["M9", 380.000, 193.500],
  ["M9", 380.000, 231.500], ["M9", 380.000, 237.500], ["M9", 380.000, 243.500],
  ["M9", 380.000, 281.500], ["M9", 380.000, 287.500], ["M9", 380.000, 293.500],
  ["M9", 380.000, 331.500], ["M9", 380.000, 337.500], ["M9", 380.000, 343.500],
  ["M9", 380.000, 381.500], ["M9", 380.000, 387.500], ["M9", 380.000, 393.500],
  ["M9", 430.000, 31.500], ["M9", 430.000, 37.500], ["M9", 430.000, 43.500],
  ["M9", 430.000, 81.500], ["M9", 430.000, 87.500], ["M9", 430.000, 93.500],
  ["M9", 430.000, 131.500], ["M9", 430.000, 137.500], ["M9", 430.000, 143.500],
  ["M9", 430.000, 181.500], ["M9", 430.000, 187.500], ["M9", 430.000, 193.500],
  ["M9", 430.000, 231.500], ["M9", 430.000, 237.500], ["M9", 430.000, 243.500],
  ["M9", 430.000, 281.500], ["M9", 430.000, 287.500], ["M9", 430.000, 293.500],
  ["M9", 430.000, 331.500], ["M9", 430.000, 337.500], ["M9", 430.000, 343.500],
  ["M9", 430.000, 381.500], ["M9", 430.000, 387.500], ["M9", 430.000, 393.500],
]
