#!/bin/bash
# Usage: tools/eqcheck_netlists.sh FOLDER TOP GOLDEN CANDIDATE CLOCKS 'LIBS'
# Two netlists of the same cells, registers paired by name. FOLDER must be a
# real path; its inputs go into FOLDER/in, as the checker asks.
set -eo pipefail
folder=$1 top=$2 golden=$3 candidate=$4 clocks=$5 libs=$6
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

lib_list=$(printf "'%s', " $libs)
clock_list=$(printf "'%s', " $clocks)
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
clock: [${clock_list%, }]
constants: {scan_en: 0}
threads: ${EQ_THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
