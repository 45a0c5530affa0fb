#!/usr/bin/env bash
# Reference model check
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_model}

# Build the check
echo "model check: building in $build"
mkdir -p "$build"
if ! verilator --binary --timing --top-module model_check -Mdir "$build/verilator" -F "$here/files.f" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  exit 1
fi

# Run it
echo "model check: running"
"$build/verilator/Vmodel_check"
