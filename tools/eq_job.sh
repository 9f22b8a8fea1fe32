#!/bin/bash
set -euo pipefail
top=$1
clocks=$2
constants=$3
wall=$4
threads=$5
shift 5

libs=$(printf "'%s', " "$@")
clock_list=$(printf "'%s', " $clocks)
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {$constants}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: $wall
threads: $threads
JOB
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    echo "control_rule: off"
fi
