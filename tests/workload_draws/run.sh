#!/bin/bash
# Usage: run.sh RTL_FOLDER TESTBENCH_FOLDER BUILD_FOLDER JOBS, with BENCH_BUILD set to the Verilator command.
set -euo pipefail
rtl=$1
bench=$2
out=$3
jobs=$4
: "${BENCH_BUILD:?BENCH_BUILD must name the Verilator command}"
here=$(dirname "$0")

# BENCH
mkdir -p "$out"
{
  echo "$rtl/bfs_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/bfs_pkg\.sv$'
  ls "$bench"/macros/*.sv "$bench"/cells/*.sv
  echo "$bench/tile_model.sv"
  echo "$bench/tile_router.sv"
  echo "$bench/bfs_tile_tb.sv"
} > "$out/files.f"

rm -rf "$out/obj" "$out/logs"
if ! $BENCH_BUILD --top-module bfs_tile_tb -Mdir "$out/obj" -o bench -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m10 '%Error' "$out/build.log" || true
  echo "workload draws: FAIL, the bench does not build, see $out/build.log"
  exit 1
fi

# DRAWS
# The set of draws is fixed here and never follows the results.
first_seed=1
last_seed=48
run_seconds=${DRAWS_RUN_SECONDS:-300}
mkdir -p "$out/logs"
export out run_seconds
seq "$first_seed" "$last_seed" | xargs -P "$jobs" -I{} bash -c \
  'status=0; timeout "$run_seconds" "$out/obj/bench" +test=workload +seed={} > "$out/logs/seed_{}.log" 2>&1 || status=$?;
   echo $status > "$out/logs/seed_{}.rc"'

# TABLE
python3 "$here/table.py" --logs "$out/logs" --first "$first_seed" --last "$last_seed" --limit 5.5 --cycles 130000 \
  --csv "$out/draws.csv" --levels "$out/levels.csv" --jobs "$jobs"
