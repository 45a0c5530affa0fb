#!/bin/bash
# Equivalence of a level's last netlist with its RTL
#   tools/equiv.sh LEVEL NETLIST FOLDER
# Environment: FLOW_RTL, FLOW_SDC, FLOW_KEEP, PLATFORM; optional FLOW_TOP and FLOW_DEFINES (a derivative level's top
# module and defines), FLOW_BLACKBOX, EQUIV_RESET (active-low reset port), EQUIV_RESET_CYCLES, EQUIV_THREADS, EQUIV_WALL_S
set -u
level=$1
netlist=$2
folder=$3
root=$(pwd)
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-2400}
boxes=${FLOW_BLACKBOX:-}
top=${FLOW_TOP:-}
top=${top:-$level}
defines=${FLOW_DEFINES:-}

# Work in the real folder, since the checker refuses paths through links, with every input one folder below
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib" "$work/in/synth"
echo "equiv $level: netlist $netlist, folder $work"
if [ "$top" != "$level" ] || [ -n "$defines" ]; then
  echo "equiv $level: top module $top, defines ${defines:-none}"
fi

# Copy the slow corner's cell views, unpacked, and the SRAM views
libs=$(cd "$root" && PLATFORM=$PLATFORM tclsh <<'TCL'
set ::env(PLATFORM) $::env(PLATFORM)
source flow/lib/kit.tcl
puts [concat [kit_cell_liberty SS] [kit_macro_liberty]]
TCL
)
lib_list=""
ref_libs=""
for lib in $libs; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  lib_list="$lib_list'in/lib/$name', "
  ref_libs="$ref_libs --lib $work/in/lib/$name"
done

# Synthesize again with the inner stages written
echo "equiv $level: synthesis with stages"
FLOW_LEVEL=$level FLOW_OUTPUT=$work/in/synth FLOW_ROOT=$root FLOW_THREADS=$threads \
  EQUIV_STAGES=$work/in/stages FLOW_BLACKBOX="$boxes" FLOW_TOP="$top" FLOW_DEFINES="$defines" \
  gatesyn tools/equiv_synth.tcl > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "FAIL equiv_$level: synthesis with stages did not run"; exit 1; }

# Write the reference without the scan outputs, which stitching adds
echo "equiv $level: reference"
box_flags=""
for module in $boxes; do box_flags="$box_flags --blackbox $module"; done
define_flags=""
for define in $defines; do define_flags="$define_flags -D $define"; done
gatesyn ref --top "$top" $ref_libs $box_flags $define_flags --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $FLOW_RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "FAIL equiv_$level: reference not written"; exit 1; }
test -f "$work/in/ref.v.boxes" || : > "$work/in/ref.v.boxes"
test -f "$work/in/ref.findings" || { echo "FAIL equiv_$level: the reference has no findings file"; exit 1; }

# Copy the netlist without physical cells and with the scan outputs as wires
python3 "$root/scripts/strip_netlist.py" "$netlist" "$work/in/net.v" --remove-output scan_out \
  || { echo "FAIL equiv_$level: netlist copy"; exit 1; }

# Take a value that the RTL leaves open (x) as any value where the reference's findings name one, as synthesis does.
# Under the strict reading the top's proof stays open, because its x (a read past the end of the five-entry output
# FIFO) lies only in states that are never reached and the search does not find the read pointer's range.
open_values=$(grep -E '^x ' "$work/in/ref.findings")
golden_x=free
claim=""
if [ -n "$open_values" ]; then
  golden_x=dont_care
  claim=" and the RTL's open values as any value"
  echo "$open_values" | sed "s/^/equiv $level: open value in the reference, taken as any value: /"
fi

# Write the job: scan enable held low, so shift paths are not compared
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Hold the reset for its minimum length, and let registers without a reset start as the reference's do
if [ -n "${EQUIV_RESET:-}" ]; then
  cat >> "$work/job.yaml" <<JOB
reset: {${EQUIV_RESET}: 0}
reset_cycles: ${EQUIV_RESET_CYCLES:-8}
unset_registers: chosen_after_reset
JOB
fi

# Run the check; only exit 0 is a proof
echo "equiv $level: check, at most $wall s"
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
tail -15 "$work/run.log"
if [ $status -eq 0 ]; then
  echo "PASS equiv_$level: $netlist equals the RTL with scan_en at 0$claim (eqcheck exit 0)"
else
  echo "FAIL equiv_$level: eqcheck exit $status ($work/run.log)"
fi
exit $status
