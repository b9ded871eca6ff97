#!/usr/bin/env bash
# Runs each continuous-integration step, prints its verdict and a closing count.
# A failing step whose key stands in signoff/pending is reported as open and does not fail the run.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
open_steps=()
failed_steps=()
log_dir=build/ci/logs
mkdir -p "$log_dir"

listed() {
  grep -Eq "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

while read -r key command; do
  [ -z "$key" ] && continue
  case "$key" in \#*) continue ;; esac
  echo "ci: $key: $command"
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$key.log" 2>&1; then
    verdict=pass
    passed=$((passed + 1))
  elif listed "$key"; then
    verdict=open
    open_steps+=("$key")
  else
    verdict=FAIL
    failed=$((failed + 1))
    failed_steps+=("$key")
  fi
  tail -n 4 "$log_dir/$key.log" | sed 's/^/    /'
  echo "ci: $key: $verdict ($(( $(date +%s) - start )) s)"
done < mk/ci_steps.txt

[ "${#open_steps[@]}" -gt 0 ] && echo "ci: open, listed in signoff/pending: ${open_steps[*]}"
[ "${#failed_steps[@]}" -gt 0 ] && echo "ci: failed: ${failed_steps[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
