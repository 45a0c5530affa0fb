#!/usr/bin/env bash
# Top-level unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
seeds=${SEEDS:-"1 2 3"}

# Build the bench
echo "unit_top: building in $build"
mkdir -p "$build"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module tb_wdec -Mdir "$build/verilator" \
     -F "$here/files.f" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  exit 1
fi

# Run each seed
for seed in $seeds; do
  echo "unit_top: seed $seed"
  if ! "$build/verilator/Vtb_wdec" +verilator+seed+$seed > "$build/seed_$seed.log" 2>&1; then
    grep -E "Error|ERROR" "$build/seed_$seed.log" | head -n 20
    exit 1
  fi
  grep -q "tb_wdec: PASS" "$build/seed_$seed.log"
  grep "^tb:" "$build/seed_$seed.log" | tail -n 3
done
echo "unit_top: PASS"
