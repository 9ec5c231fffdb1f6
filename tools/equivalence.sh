#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

top=$1
sources=$2
netlist=$3
synth_dir=$4
work=$(realpath -m "$5")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
libs=$(echo 'source flow/platform.tcl; puts [corner_libraries slow]' | tclsh)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# Reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $top"
gatesyn ref --top "$top" $lib_args --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist with the scan outputs turned into wires
echo "equivalence: netlist $netlist"
python3 tools/drop_output.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# Job: scan shifts only under scan_en, so it is held low
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
JOB

echo "equivalence: eqcheck in $work"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -15 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (eqcheck exit $status; only 0 is a pass)"
  exit 1
fi
echo "equivalence: PASS"
