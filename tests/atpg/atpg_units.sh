#!/usr/bin/env bash
# =============================================================================
# atpg_units.sh         Stuck-at ATPG trial on the pipe, one unit at a time
# =============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)

work=${1:-${ATPG_WORK:-}}
total_minutes=${ATPG_TOTAL_MINUTES:-90}
only=${ATPG_UNITS:-}
vectors_override=${ATPG_UNIT_VECTORS:-}
minutes_override=${ATPG_UNIT_MINUTES:-}

fail() {
  echo "ATPG FAIL $*"
  exit 1
}

[ -n "$work" ] || fail "no work folder (first argument or ATPG_WORK)"
[[ $total_minutes =~ ^[0-9]+$ ]] && [ "$total_minutes" -gt 0 ] || fail "ATPG_TOTAL_MINUTES must be a whole number of minutes"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Name, registers (a hierarchical name, or patterns with "!" to leave some
# out), vectors in the single batch and the time limit in minutes
units=(
  "rx_admission  u_lane0.u_rx.*,!*_wide*,!u_lane0.u_rx.cmd_data*,!u_lane0.u_rx.ack_entry*  64  8"
  "table_control u_table_ctrl                                                              64  8"
  "tx_skid       u_lane0.u_tx.*,!u_lane0.u_tx.tx_*                                          64  8"
  "parser        u_lane0.u_parser                                                          64  10"
  "write_back    u_lane0.u_lookup.u_write_back                                             64  10"
  "builder       u_lane0.u_builder                                                         64  12"
  "lookup_check  u_lane0.u_lookup.s5_*                                                     64  12"
  "hash          u_lane0.u_hash                                                            64  12"
  "realigner     u_lane0.u_realigner                                                       16  15"
)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

start=$(date +%s)
deadline=$((start + total_minutes * 60))
summary=$work/summary.tsv
printf 'unit\tregisters\tcells\tfault_sites\tgates\tports\tvectors\tdetected\tfaults\tcoverage\tpatterns\tatpg_s\tresult\n' > "$summary"
finished=0
for entry in "${units[@]}"; do
  read -r name block vectors minutes <<< "$entry"
  vectors=${vectors_override:-$vectors}
  minutes=${minutes_override:-$minutes}
  if [ -n "$only" ] && [[ ",$only," != *",$name,"* ]]; then
    continue
  fi

  # A unit that cannot have its whole limit before the deadline is not started
  left=$(((deadline - $(date +%s)) / 60))
  if [ "$left" -lt "$minutes" ]; then
    printf '%s\t\t\t\t\t\t%s\t\t\t\t\t\tnot started, %s min left of %s\n' "$name" "$vectors" "$left" "$minutes" >> "$summary"
    echo "$name: not started, $left min left"
    continue
  fi

  echo "$name: $block, $vectors vectors, $minutes min"
  ATPG_BLOCK=$block ATPG_VECTORS=$vectors ATPG_CEILING=$vectors ATPG_MINUTES=$minutes \
    bash "$here/atpg_trial.sh" "$work/$name" > "$work/$name.out" 2>&1
  sed 's/^/  /' "$work/$name.out"

  block_line=$(grep -m1 'prepare: block' "$work/$name.out")
  registers=$(sed -n 's/.*, \([0-9]*\) registers,.*/\1/p' <<< "$block_line")
  cells=$(sed -n 's/.*registers, \([0-9]*\) logic cells.*/\1/p' <<< "$block_line")
  sites_line=$(grep -m1 'fault sites in' "$work/$name.out")
  read -r sites gates ports <<< "$(sed -n 's/.*Found \([0-9]*\) fault sites in \([0-9]*\) gates and \([0-9]*\) ports.*/\1 \2 \3/p' <<< "$sites_line")"
  seconds=$(sed -n 's/.*atpg: \([0-9]*\) s,.*/\1/p' "$work/$name.out")
  result=$(grep -m1 '^ATPG ' "$work/$name.out")
  coverage=
  patterns=
  if [[ $result == "ATPG PASS "* ]]; then
    read -r coverage patterns <<< "$(sed -n 's/^ATPG PASS coverage \([0-9.]*\)% patterns \([0-9]*\)$/\1 \2/p' <<< "$result")"
    [ -n "$patterns" ] || result="ATPG FAIL unparsed result line: $result"
  fi
  [ -n "$result" ] || result="ATPG FAIL no result line"

  # Faults are the fault sites twice, stuck-at 0 and 1. The metadata names
  # the detected ones; its lists of undetected faults spell escaped names
  # apart from the site list and are not used.
  detected=
  faults=
  if [[ $result == "ATPG PASS "* ]]; then
    read -r detected faults <<< "$(awk '
      /^[A-Za-z]/ { section = $1 }
      /^- / { count[section]++ }
      END { print count["sa0Covered:"] + count["sa1Covered:"], 2 * count["faultPoints:"] }' "$work/$name/run/coverage.yml")"
    if [ "$faults" != "$((2 * sites))" ] || ! awk -v d="$detected" -v f="$faults" -v c="$coverage" \
        'BEGIN { exit !(f > 0 && (100 * d / f - c) ^ 2 < 1e-4) }'; then
      result="ATPG FAIL coverage metadata ($detected of $faults) disagrees with $coverage% of $sites sites"
    fi
  fi
  [[ $result == "ATPG PASS "* ]] && finished=$((finished + 1))
  [[ $result == "ATPG PASS "* ]] || { detected=; faults=; coverage=; patterns=; }
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$registers" "$cells" "$sites" "$gates" "$ports" \
    "$vectors" "$detected" "$faults" "$coverage" "$patterns" "$seconds" "$result" >> "$summary"
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

column -t -s $'\t' "$summary"
[ "$finished" -gt 0 ] || fail "no unit finished"

# The sum covers the finished units only, never the whole pipe
awk -F '\t' 'NR > 1 && $9 != "" { detected += $8; faults += $9 }
  END { printf "finished units only: %d of %d faults detected, %.2f%%\n", detected, faults, 100 * detected / faults }' "$summary"
echo "ATPG units finished: $finished of ${#units[@]}"
