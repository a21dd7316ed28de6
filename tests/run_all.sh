#!/usr/bin/env bash
# =============================================================================
# run_all.sh            Every CI check in order, with a closing count
# =============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step is a make target. A step that fails is reported and the rest
# still run, so one landing shows every miss; a step whose inputs failed
# fails too, since its make target cannot build them.
steps=(
  check-docs
  unit
  signoff-function
  synth-pipe
  final-pipe
  abstract-pipe
  synth-engine
  final-engine
  check-slack
  signoff-early
  check-floorplan
  check-routed
  equiv
  gate
  gate-negative
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -15 "build/ci/$step.log" | sed 's/^/    /'
  fi
  echo "$step: $result ($(( $(date +%s) - start )) s)"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
