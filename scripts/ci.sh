#!/usr/bin/env bash
# Continuous integration of the slice and the top

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
EQUIV_TOP_WALL_S=${EQUIV_TOP_WALL_S:-900}
mkdir -p build/ci
rm -f build/ci/results.txt

# Print the free disk and memory, since a full disk fails the flow's writes (one run needs about 6 GB)
df -h . | tail -1 | awk '{print "ci: disk free " $4 " of " $2}'
awk '/^MemTotal:/ {t = $2} /^MemAvailable:/ {a = $2} END {printf "ci: memory available %d GB of %d\n", a / 1048576, t / 1048576}' /proc/meminfo
passed=0
failed=0
listed_misses=0

# Say whether signoff/pending lists one of the project's own checks
listed() {
  grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

# Run one step, log it, and count it; a failing step that signoff/pending lists counts as a listed miss
step() {
  local key=$1
  shift
  local start=$SECONDS
  echo "ci: $key starts: $*"
  if "$@" > "build/ci/$key.log" 2>&1; then
    tail -3 "build/ci/$key.log"
    echo "PASS $key ($((SECONDS - start)) s)"
    echo "PASS $key" >> build/ci/results.txt
    passed=$((passed + 1))
    return 0
  fi
  tail -25 "build/ci/$key.log"
  if listed "$key"; then
    echo "LISTED $key ($((SECONDS - start)) s): failed, and signoff/pending lists it"
    echo "LISTED $key" >> build/ci/results.txt
    listed_misses=$((listed_misses + 1))
    passed=$((passed + 1))
  else
    echo "FAIL $key ($((SECONDS - start)) s), log in build/ci/$key.log"
    echo "FAIL $key" >> build/ci/results.txt
    failed=$((failed + 1))
  fi
  return 1
}

# Bench, mutants and coverage at every level, beside the flow; each run of the sign-off command has its own folder
function_checks() {
  local status=0
  for level in wdec_slice wdec wdec_slice_two_lane wdec_two_lane; do
    signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_${level}_function \
      > build/ci/function_$level.out 2>&1 || status=1
    tail -4 build/ci/function_$level.out
  done
  return $status
}
echo "ci: bench, mutants and coverage start beside the flow"
function_checks > build/ci/function_checks.log 2>&1 &
function_pid=$!

# Both levels at full size, from synthesis through the top's routed ECO, and the gate on each level's last stage
step flow make wdec.final THREADS=8
step layout_gate make layout-gate
step layout_gate_bad make layout-gate-bad

# The top's equivalence search is long, so it runs beside the checks that follow, with a budget of its own
( step equiv_wdec env EQUIV_WALL_S=$EQUIV_TOP_WALL_S make signoff-equiv-top CHECK_THREADS=4 ) > build/ci/equiv_wdec.out 2>&1 &
equiv_pid=$!

# Floorplan and scan targets of the placed top, and the check's own bad case
step floorplan make wdec.check-floorplan
step floorplan_bad make wdec.check-floorplan-bad

# Constraints and taps of each level's placed layout
step early_wdec_slice signoff run signoff/wdec_slice.toml --early build/wdec_slice/place/place.def --out build/signoff/ci_wdec_slice_early
step early_wdec signoff run signoff/wdec.toml --early build/wdec/place/place.def --out build/signoff/ci_wdec_early

# Two-lane derivative as far as its flow goes: both levels through the detailed route and the top's ECO, the gate on
# each level's last stage, the top's floorplan and scan targets, and the constraints and taps of each placed level
step flow_two_lane make wdec_two_lane.final THREADS=8
step layout_gate_two_lane make layout-gate-two-lane
step floorplan_two_lane make wdec_two_lane.check-floorplan
step early_wdec_slice_two_lane signoff run signoff/wdec_slice_two_lane.toml --early build/wdec_slice_two_lane/place/place.def \
  --out build/signoff/ci_wdec_slice_two_lane_early
step early_wdec_two_lane signoff run signoff/wdec_two_lane.toml --early build/wdec_two_lane/place/place.def \
  --out build/signoff/ci_wdec_two_lane_early

# The two-lane top's equivalence runs beside the rest, with the same budget as the release's
( step equiv_wdec_two_lane env EQUIV_WALL_S=$EQUIV_TOP_WALL_S make signoff-equiv-top-two-lane CHECK_THREADS=4 ) \
  > build/ci/equiv_wdec_two_lane.out 2>&1 &
equiv_two_lane_pid=$!

# Range of the output FIFO's pointers, on which the top's equivalence rests, and the proof's bad case
step fifo_pointer make fifo-pointer-proof
step fifo_pointer_bad make fifo-pointer-proof-bad
step bench_long_stall make bench-long-stall
step bench_long_stall_two_lane make bench-long-stall-two-lane

# Four-state check at both lane counts, each with its bad case
step xcheck make xcheck
step xcheck_two_lane make xcheck-two-lane

# Equivalence of each level's last netlist with its RTL
step equiv_wdec_slice make signoff-equiv-slice CHECK_THREADS=4
step equiv_wdec_slice_two_lane make signoff-equiv-slice-two-lane CHECK_THREADS=4

# Count a step that ran in the background from its output
background_step() {
  local key=$1 pid=$2
  wait "$pid"
  cat build/ci/$key.out
  if grep -q "^PASS $key " build/ci/$key.out; then
    passed=$((passed + 1))
  elif grep -q "^LISTED $key " build/ci/$key.out; then
    passed=$((passed + 1))
    listed_misses=$((listed_misses + 1))
  else
    failed=$((failed + 1))
  fi
}
background_step equiv_wdec $equiv_pid
background_step equiv_wdec_two_lane $equiv_two_lane_pid

# Bench, mutants and coverage: every level's run must end without a failure that signoff/pending does not list
wait $function_pid
function_status=$?
cat build/ci/function_checks.log
if [ $function_status -eq 0 ]; then
  echo "PASS function_checks"
  passed=$((passed + 1))
else
  echo "FAIL function_checks, logs in build/ci/function_*.out"
  failed=$((failed + 1))
fi

# Every level that the flow builds must have run coverage and had its last netlist proved equal to the RTL here
CI_LEVELS=${CI_LEVELS:-wdec_slice wdec wdec_slice_two_lane wdec_two_lane}
level_checks() {
  local status=0 level
  for level in $CI_LEVELS; do
    if ! python3 -c "import json, sys; sys.exit('coverage' not in json.load(open(sys.argv[1]))['checks'])" \
        "build/signoff/ci_${level}_function/report.json" 2> /dev/null; then
      echo "FAIL ci_levels: coverage did not run at $level"
      status=1
    fi
    if ! grep -qE "^(PASS|LISTED) equiv_$level$" build/ci/results.txt; then
      echo "FAIL ci_levels: no equivalence of $level's last netlist passed"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "PASS ci_levels: coverage and equivalence at $CI_LEVELS"
  return $status
}
step ci_levels level_checks

echo "ci: $listed_misses of the passes are misses that signoff/pending lists"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
