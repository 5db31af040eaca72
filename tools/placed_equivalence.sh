#!/bin/bash
# Usage: tools/placed_equivalence.sh NETLIST STAGES WORK_FOLDER (variables from mk/checks.mk)
set -euo pipefail

netlist=$1
stages=$2
# eqcheck refuses paths through a link and inputs in its own folder.
work=$(readlink -m "$3")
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
removed=()
for port in $REMOVED_PORTS; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${libs[@]}" "${parameters[@]}" "${removed[@]}" -o "$work/inputs/reference.v" \
    --findings "$work/inputs/findings.txt" $RTL_FILES

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/findings.txt"; then
    golden_x=dont_care
fi

# Scan shift is held off, so the chains and their open inputs play no part.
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
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: report.json
log_file: eqcheck.log
threads: $THREADS
budget_wall_s: $EQUIVALENCE_BUDGET_S
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
grep -h 'Verdict' eqcheck.log | tail -n 1 || echo "no verdict in $work/eqcheck.log"
exit $status
