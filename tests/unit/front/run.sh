#!/usr/bin/env bash
# Slice front unit benches
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_front}
seed=${SEED:-1}
threads=${THREADS:-2}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl

if [ ! -f "$cell_model" ]; then
  echo "slice front: the kit's sequential cell model $cell_model is missing"
  exit 1
fi
mkdir -p "$build"

# Make a one-lane copy of the package for the LANES = 1 benches
sed 's/localparam int LANES = 2;/localparam int LANES = 1;/' "$rtl/wdec_pkg.sv" > "$build/wdec_pkg_one_lane.sv"
grep -q "LANES = 1;" "$build/wdec_pkg_one_lane.sv"

front_files=("$rtl/wdec_check_enable.sv" "$rtl/wdec_clock_gate.sv" "$rtl/wdec_sync.sv" "$rtl/wdec_fifo.sv" "$rtl/wdec_unpacker.sv"
             "$rtl/wdec_tile_ram.sv" "$rtl/wdec_tile_buffer.sv" "$rtl/models/fakeram7_64x256.sv")
slice_files=()
for file in "$rtl"/*.sv "$rtl"/models/*.sv; do
  case "$file" in
    */wdec_pkg.sv) ;;
    *) slice_files+=("$file") ;;
  esac
done

# Lint the front units at both lane counts and the slice top
for top in wdec_fifo wdec_sync wdec_unpacker wdec_tile_buffer; do
  for package in "$rtl/wdec_pkg.sv" "$build/wdec_pkg_one_lane.sv"; do
    echo "slice front: linting $top with $(basename "$package")"
    verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module "$top" "$here/lint.vlt" \
      "$package" "${front_files[@]}" "$cell_model"
  done
done
echo "slice front: linting wdec_slice"
verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module wdec_slice "$here/lint.vlt" \
  "$rtl/wdec_pkg.sv" "${slice_files[@]}" "$cell_model"

declare -A bench_top

# Build one bench
build_bench() {
  local name=$1
  local top=$2
  local package=$3
  shift 3
  bench_top[$name]=$top
  echo "slice front: building $name"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$top" -Mdir "$build/$name" "$@" "$package" > "$build/$name.build.log" 2>&1; then
    tail -n 30 "$build/$name.build.log"
    exit 1
  fi
}

# Run a bench that must pass
run_pass() {
  local name=$1
  local log=$2
  shift 2
  echo "slice front: running $name $*"
  if ! "$build/$name/V${bench_top[$name]}" +verilator+seed+"$seed" "$@" \
    > "$build/$log.log" 2>&1; then
    tail -n 20 "$build/$log.log"
    echo "slice front: $log FAILED"
    exit 1
  fi
  grep -q ": PASS" "$build/$log.log"
  grep "tb_wdec" "$build/$log.log" | tail -n 3
}

# Run a bench on a bad input that the design's own check must flag
run_fail() {
  local name=$1
  local log=$2
  local message=$3
  shift 3
  echo "slice front: running $name $* (must fail)"
  if "$build/$name/V${bench_top[$name]}" +verilator+seed+"$seed" "$@" \
    > "$build/$log.log" 2>&1; then
    echo "slice front: $log passed on a bad input"
    exit 1
  fi
  if ! grep -q "$message" "$build/$log.log"; then
    tail -n 20 "$build/$log.log"
    echo "slice front: $log failed without the expected message"
    exit 1
  fi
  echo "slice front: $log flagged as expected"
}

fifo_files=("$rtl/wdec_check_enable.sv" "$rtl/wdec_clock_gate.sv" "$rtl/wdec_fifo.sv" "$cell_model" "$here/tb_wdec_fifo.sv")
build_bench fifo_4 tb_wdec_fifo "$rtl/wdec_pkg.sv" "${fifo_files[@]}"
run_pass fifo_4 fifo_4
run_fail fifo_4 fifo_4_overflow "push while full" +overflow
build_bench fifo_16 tb_wdec_fifo "$rtl/wdec_pkg.sv" -GDEPTH=16 -GWIDTH=82 "${fifo_files[@]}"
run_pass fifo_16 fifo_16
build_bench fifo_8 tb_wdec_fifo "$rtl/wdec_pkg.sv" -GDEPTH=8 -GWIDTH=139 "${fifo_files[@]}"
run_pass fifo_8 fifo_8
build_bench fifo_4_registered tb_wdec_fifo "$rtl/wdec_pkg.sv" -GPASS_THROUGH=0 "${fifo_files[@]}"
run_pass fifo_4_registered fifo_4_registered

unpacker_files=("$rtl/wdec_check_enable.sv" "$rtl/wdec_unpacker.sv" "$here/tb_wdec_unpacker.sv")
build_bench unpacker_2 tb_wdec_unpacker "$rtl/wdec_pkg.sv" "${unpacker_files[@]}"
run_pass unpacker_2 unpacker_2
run_fail unpacker_2 unpacker_2_bad_release "holds no tile" +bad_release
build_bench unpacker_1 tb_wdec_unpacker "$build/wdec_pkg_one_lane.sv" "${unpacker_files[@]}"
run_pass unpacker_1 unpacker_1

tile_files=("$rtl/wdec_check_enable.sv" "$rtl/wdec_clock_gate.sv" "$rtl/wdec_tile_ram.sv" "$rtl/models/fakeram7_64x256.sv"
            "$rtl/wdec_tile_buffer.sv" "$cell_model" "$here/tb_wdec_tile_buffer.sv")
build_bench tile_2 tb_wdec_tile_buffer "$rtl/wdec_pkg.sv" "${tile_files[@]}"
run_pass tile_2 tile_2
run_fail tile_2 tile_2_bad_read "not full" +bad_read
build_bench tile_1 tb_wdec_tile_buffer "$build/wdec_pkg_one_lane.sv" "${tile_files[@]}"
run_pass tile_1 tile_1

build_bench slice tb_wdec_slice_smoke "$rtl/wdec_pkg.sv" -GTILES_PER_SET=12 "${slice_files[@]}" \
  "$root/model/wdec_model_pkg.sv" "$cell_model" "$here/tb_wdec_slice_smoke.sv"
run_pass slice slice
run_pass slice slice_mid_reset +mid_reset

echo "slice front: all benches passed"
