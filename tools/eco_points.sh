#!/bin/bash
# job of the ECO's comparison of the cut netlists: no clocks, and every compare point decided and listed
set -euo pipefail
top=$1
wall=$2
threads=$3
shift 3

libs=$(printf "'%s', " "$@")
cat <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: '${top}_cut'
verilog_design2_top: '${top}_cut'
liberty_files: [${libs%, }]
search: points
max_reported_differences: 100000
report_json: 'report.json'
budget_wall_s: $wall
threads: $threads
JOB
