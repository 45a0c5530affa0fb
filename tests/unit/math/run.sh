#!/usr/bin/env bash
# Row arithmetic unit check
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_math}
seed=${SEED:-1}

# Lint the arithmetic
echo "row math check: linting"
mkdir -p "$build"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module wdec_row_math \
  "$root/rtl/wdec_pkg.sv" "$here/ICGx1_ASAP7_75t_R.sv" "$root/rtl/wdec_clock_gate.sv" \
  "$root/rtl/wdec_bf16_sum4.sv" "$root/rtl/wdec_bf16_mul.sv" "$root/rtl/wdec_adder_tree.sv" \
  "$root/rtl/wdec_scale_mul.sv" "$root/rtl/wdec_row_math.sv"

# Build the check
echo "row math check: building in $build"
if ! verilator --binary --timing -j 2 --top-module row_math_check -Mdir "$build/verilator" \
  -F "$here/files.f" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  exit 1
fi

# Run it
echo "row math check: running with seed $seed"
"$build/verilator/Vrow_math_check" +seed="$seed" | tee "$build/run.log"
grep -q "row math check: PASS" "$build/run.log"
