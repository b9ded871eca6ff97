#!/bin/bash
# Usage: run.sh RTL_FOLDER BUILD_FOLDER, with SIM_RUN set to the simulator's command.
set -euo pipefail
rtl=$1
out=$2
: "${SIM_RUN:?SIM_RUN must name the simulator}"

mkdir -p "$out"
{
  echo "$rtl/bfs_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/bfs_pkg\.sv$'
  ls tb/macros/*.sv tb/cells/*.sv
  echo tests/xcheck/xcheck_tb.sv
} > "$out/files.f"

status=0
$SIM_RUN -f "$out/files.f" --top xcheck_tb +period_ns=0.943 > "$out/xcheck.log" 2>&1 || status=$?
grep -E '^(ERROR|checked|BENCH)' "$out/xcheck.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/xcheck.log"; then
  echo "xcheck: FAIL (exit $status), see $out/xcheck.log"
  exit 1
fi
echo "xcheck: PASS"
