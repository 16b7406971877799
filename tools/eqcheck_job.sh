#!/bin/sh
set -e
level=$1
clocks=$2
golden_x=$3
shift 3
candidate=${CANDIDATE:-synth/$level.v}
report_dir=${REPORT_DIR:-eqcheck}
reference=${REFERENCE:-eqcheck/ref.v}

quote() { printf "'%s'" "$1"; }
join() { first=1; for item in "$@"; do [ $first -eq 1 ] || printf ', '; quote "$item"; first=0; done; }

# With two clocks the pulse guard can't judge the crossings, which have their own check.
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule=off
fi

cat <<JOB
input_paths:
  - ['$reference', '$reference.boxes']
  - ['$candidate', '$reference.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(join "$@")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(join $clocks)]
control_rule: $control_rule
constants: {scan_en: 0, test_mode: 0}
hints: ['synth/stages']
threads: 4
budget_wall_s: 3600
report_json: '$report_dir/report.json'
log_file: '$report_dir/eqcheck.log'
JOB
