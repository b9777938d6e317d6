#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv_job.sh  Job file of the equivalence check
# ------------------------------------------------------------------
# Arguments: the job folder, the synthesis stages folder and the
# Liberty files. The stages are copied below the job folder, because
# the checker refuses links and inputs beside the job.
set -euo pipefail

# With --unit NAME first: the job of one unit, its stages already in
# the job's in/stages, and no scan or second clock.
unit=
if [ "${1:-}" = --unit ]; then
    unit=$2
    shift 2
    job_dir=$1
    libs=$2
else
    job_dir=$1
    stages=$2
    libs=$3
fi

if [ -z "$unit" ]; then
    rm -rf "$job_dir/in/stages"
    cp -r "$stages" "$job_dir/in/stages"
fi

lib_list=$(printf "'%s', " $libs)

# Where the RTL leaves a value open (x, an undriven net, a full or
# parallel case), the reference's x may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$job_dir/in/ref.found"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$job_dir/in/ref.found" >&2
fi

if [ -n "$unit" ]; then
    cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
budget_wall_s: 600
threads: 4
report_json: report.json
JOB
    exit 0
fi

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'cbf_top'
verilog_design2_top: 'cbf_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: 4
report_json: report.json
JOB
