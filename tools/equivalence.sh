#!/bin/bash
# Proves a synthesized netlist equal to the RTL with eqcheck.
# Usage: tools/equivalence.sh NETLIST WORK_FOLDER (variables from mk/flow.mk)
set -euo pipefail

netlist=$1
stages=$(dirname "$netlist")/stages
# eqcheck refuses paths through a link and inputs in its own folder.
work=$(readlink -m "$2")
rm -rf "$work"
mkdir -p "$work/inputs"
cp "$netlist" "$work/inputs/netlist.v"
cp -r "$stages" "$work/inputs/stages"

libs=()
for lib in $SLOW_LIB_FILES; do
    libs+=(--lib "$lib")
done
parameters=()
if [ -n "${HB2_TAPS:-}" ]; then
    parameters+=(-G "HB2_TAPS=$HB2_TAPS")
fi
gatesyn ref --top "$TOP" "${libs[@]}" "${parameters[@]}" -o "$work/inputs/reference.v" \
    --findings "$work/inputs/findings.txt" $RTL_FILES

# An x in the RTL may take any value where the findings name one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/findings.txt"; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " $SLOW_LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_adc', 'pclk']
control_rule: off
hints: ['inputs/stages']
report_json: report.json
log_file: eqcheck.log
threads: $THREADS
budget_wall_s: 3600
JOB

cd "$work"
eqcheck --config job.yaml
