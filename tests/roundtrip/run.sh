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
  echo tests/roundtrip/roundtrip_tb.sv
} > "$out/files.f"

status=0
$SIM_RUN -f "$out/files.f" --top roundtrip_tb +period_ns=0.943 > "$out/roundtrip.log" 2>&1 || status=$?
grep -E '^(ERROR|bank|farthest|BENCH)' "$out/roundtrip.log" | head -30 || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/roundtrip.log"; then
  echo "roundtrip: FAIL (exit $status), see $out/roundtrip.log"
  exit 1
fi
echo "roundtrip: PASS"
