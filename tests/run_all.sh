#!/usr/bin/env bash
# =============================================================================
# run_all.sh            Every CI check, in three lanes, with a closing count
# =============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# Each step is a make target. A step that fails is reported and the rest of
# its lane still runs, so one landing shows every miss; a step whose inputs
# failed fails too, since its make target cannot build them.
#
# Lanes run side by side: the function checks need only the sources; the
# layout lane builds both levels to GDS, and each level's early constraint
# check starts as soon as that level is placed, beside the routing; the
# checks of the routed layouts follow the layout lane.
lane_function=(check-docs unit signoff-function)
lane_pipe_place=(synth-pipe place-pipe)
lane_pipe_early=(signoff-early-pipe)
lane_engine_place=(final-pipe abstract-pipe synth-engine place-engine)
lane_engine_early=(signoff-early-engine)
lane_layout=(final-engine)
lane_routed=(check-slack check-floorplan check-spares-negative check-routed equiv gate gate-negative)

run_step() {
  local step=$1 start result
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  echo "$step: $result ($(( $(date +%s) - start )) s)" | tee "build/ci/$step.result"
  if [ "$result" = FAIL ]; then
    tail -15 "build/ci/$step.log" | sed "s/^/    $step: /"
  fi
}

run_lane() {
  local step
  for step in "$@"; do
    run_step "$step"
  done
}

run_lane "${lane_function[@]}" &
function_lane=$!
run_lane "${lane_pipe_place[@]}"
run_lane "${lane_pipe_early[@]}" &
pipe_early_lane=$!
run_lane "${lane_engine_place[@]}"
run_lane "${lane_engine_early[@]}" &
engine_early_lane=$!
run_lane "${lane_layout[@]}"
run_lane "${lane_routed[@]}"
wait "$function_lane" "$pipe_early_lane" "$engine_early_lane"

# Every step must have left its result; a missing one counts as failed
passed=0
failed=0
for step in "${lane_function[@]}" "${lane_pipe_place[@]}" "${lane_pipe_early[@]}" "${lane_engine_place[@]}" \
            "${lane_engine_early[@]}" "${lane_layout[@]}" "${lane_routed[@]}"; do
  if grep -q "^$step: pass " "build/ci/$step.result" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
