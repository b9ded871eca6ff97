#!/bin/bash
# Usage: tools/eqcheck.sh FOLDER TOP NETLIST STAGES CLOCKS 'LIBS' 'MACRO_LIBS' 'FILES' 'PARAMS'
# FOLDER must be a real path; its inputs go into FOLDER/in, as the checker asks.
set -eo pipefail
folder=$1 top=$2 netlist=$3 stages=$4 clocks=$5 libs=$6 macro_libs=$7 files=$8 params=$9
mkdir -p "$folder/in"

lib_words=()
for lib in $libs $macro_libs; do lib_words+=(--lib "$lib"); done
param_words=()
for setting in $params; do param_words+=(-G "$setting"); done

# reference from the RTL, without the scan outputs that the layout adds
gatesyn ref --top "$top" "${lib_words[@]}" "${param_words[@]}" --remove-port scan_out \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $files
cp "$netlist" "$folder/in/net.v"
rm -rf "$folder/in/stages"
cp -r "$stages" "$folder/in/stages"

lib_list=$(printf "'%s', " $libs $macro_libs)
clock_list=$(printf "'%s', " $clocks)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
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
