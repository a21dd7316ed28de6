#!/usr/bin/env bash
# =============================================================================
# atpg_trial.sh         Stuck-at ATPG trial on a pipe netlist
# =============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

work=${1:-${ATPG_WORK:-}}
netlist=${ATPG_NETLIST:-$root/build/mup_pipe/final.v}
minutes=${ATPG_MINUTES:-60}
memory_gb=${ATPG_MEMORY_GB:-8}
block=${ATPG_BLOCK:-}
vectors=${ATPG_VECTORS:-100}
ceiling=${ATPG_CEILING:-1000}
goal=${ATPG_GOAL:-80}
threads=${ATPG_THREADS:-4}
cpus=${ATPG_CPUS:-0-3}

fail() {
  echo "ATPG FAIL $*"
  exit 1
}

[ -n "$work" ] || fail "no work folder (first argument or ATPG_WORK)"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[[ $minutes =~ ^[0-9]+$ ]] && [ "$minutes" -gt 0 ] || fail "ATPG_MINUTES must be a whole number of minutes"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "ATPG_THREADS must be a whole number"
[ "$(taskset -c "$cpus" nproc 2> /dev/null)" = "$threads" ] || fail "ATPG_CPUS $cpus does not give $threads CPUs"
for tool in python3 iverilog vvp timeout taskset stdbuf; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
case $work/ in
  "$root"/*) fail "work folder $work lies inside the repository" ;;
esac

# -----------------------------------------------------------------------------
# Virtual environment
# -----------------------------------------------------------------------------

# The tool's wheel needs Python 3.11 and pyverilog in an activated venv
fault_version=0.9.4
pyverilog_version=1.3.0
python3 -c 'import sys; sys.exit(sys.version_info[:2] != (3, 11))' || fail "python3 is not 3.11"
venv=${ATPG_VENV:-$work/venv}
if [ ! -x "$venv/bin/fault" ] || ! "$venv/bin/pip" show fault-dft 2> /dev/null | grep -qx "Version: $fault_version"; then
  python3 -m venv "$venv" || fail "venv creation"
  "$venv/bin/pip" install --quiet "fault-dft==$fault_version" "pyverilog==$pyverilog_version" \
    > "$work/install.log" 2>&1 || fail "install of fault-dft $fault_version (see $work/install.log)"
fi
# shellcheck disable=SC1091
source "$venv/bin/activate"
fault --version > /dev/null 2>&1 || fail "fault does not start"

# -----------------------------------------------------------------------------
# Netlist and cell models
# -----------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$cells_dir" ] && [ -d "$lib_dir" ] || fail "no ASAP7 cell models or Liberty files under $FLOW_HOME"
rm -rf "$work/prep" "$work/run"
mkdir -p "$work/run" "$work/bin"
python3 "$here/prepare_netlist.py" --netlist "$netlist" --cells-dir "$cells_dir" \
  --lib-dir "$lib_dir" ${block:+--block "$block"} --out "$work/prep" \
  > "$work/prepare.log" 2>&1 || fail "netlist preparation: $(tail -1 "$work/prepare.log")"
sed 's/^/  /' "$work/prepare.log"

# Every compile and simulation the tool starts is logged, to show how far a
# stopped run had come
simulator_dir=$(dirname "$(readlink -f "$(command -v iverilog)")")
for tool in iverilog vvp; do
  cat > "$work/bin/$tool" << EOF
#!/usr/bin/env bash
echo "\$(date +%s) start $tool" >> "$work/run/calls.log"
"$simulator_dir/$tool" "\$@"
status=\$?
echo "\$(date +%s) end $tool \$status" >> "$work/run/calls.log"
exit \$status
EOF
  chmod +x "$work/bin/$tool"
done
export FAULT_IVERILOG=$work/bin/iverilog
export FAULT_VVP=$work/bin/vvp
export FAULT_IVL_BASE=$simulator_dir/../lib/ivl
export FAULT_THREADS=$threads

# -----------------------------------------------------------------------------
# Guarded run
# -----------------------------------------------------------------------------

start=$(date +%s)
deadline=$((start + minutes * 60))

# Process tree below one process, as "pid pgid rss" lines
process_tree() {
  ps -e -o pid=,ppid=,pgid=,rss= | awk -v top="$1" '
    { parent[$1] = $2; group[$1] = $3; rss[$1] = $4 }
    END {
      for (pid in parent) {
        for (node = pid; node != "" && node > 1; node = parent[node]) {
          if (node == top) { print pid, group[pid], rss[pid]; break }
        }
      }
    }'
}

# The tool starts every compile and simulation in a process group of its
# own, which outlives the tool when it is killed, so each group below the
# step is ended by its id
stop_tree() {
  local top=$1 own groups
  own=$(ps -o pgid= -p $$ | tr -d ' ')
  groups=$(process_tree "$top" | awk -v own="$own" '$2 != own { print $2 }' | sort -u)
  for group in $groups; do
    kill -TERM -- "-$group" 2> /dev/null
  done
  kill -TERM "$top" 2> /dev/null
  sleep 10
  for group in $groups; do
    kill -KILL -- "-$group" 2> /dev/null
  done
  kill -KILL "$top" 2> /dev/null
}

# A step runs in the background on its own CPUs, below the memory cap and up to
# the deadline. Its exit status, "memory" or 124 for the time limit, is left
# in STEP.status. The tool's output is line-buffered, or a stopped run would
# lose all it printed.
guarded() {
  local step=$1 peak=0 rss pid status=
  shift
  if [ "$(date +%s)" -ge "$deadline" ]; then
    echo 124 > "$work/run/$step.status"
    echo 0 > "$work/run/$step.peak_kb"
    return
  fi
  (
    cd "$work/run" &&
      exec timeout --kill-after=20 $((deadline + 60 - $(date +%s))) taskset -c "$cpus" stdbuf -oL "$@"
  ) > "$work/run/$step.log" 2>&1 &
  pid=$!
  while kill -0 "$pid" 2> /dev/null; do
    rss=$(process_tree "$pid" | awk '{ total += $3 } END { print total + 0 }')
    [ "$rss" -gt "$peak" ] && peak=$rss
    if [ "$rss" -gt $((memory_gb * 1024 * 1024)) ]; then
      status=memory
    elif [ "$(date +%s)" -ge "$deadline" ]; then
      status=124
    fi
    if [ -n "$status" ]; then
      stop_tree "$pid"
      break
    fi
    sleep 2
  done
  wait "$pid"
  local code=$?
  echo "${status:-$code}" > "$work/run/$step.status"
  echo "$peak" > "$work/run/$step.peak_kb"
}

# Tool messages other than the parser generator's own
tool_lines() {
  grep -v -e 'Generating LALR tables' -e 'shift/reduce conflicts' "$work/run/$1.log"
}

step_failure() {
  local step=$1 status message
  status=$(cat "$work/run/$step.status")
  case $status in
    0) return 1 ;;
    124 | 137) echo "$step timed out at the limit of $minutes min" ;;
    memory) echo "$step stopped above $memory_gb GB" ;;
    *)
      message=$(tool_lines "$step" | grep -m1 -i -E 'error|fatal')
      echo "$step exited with status $status: ${message:-$(tool_lines "$step" | tail -1)}"
      ;;
  esac
}

simulations_done() {
  local count=0
  [ -f "$work/run/calls.log" ] && count=$(grep -c ' end vvp 0$' "$work/run/calls.log")
  echo "$count simulations finished, $((2 * vectors)) in the first batch"
}

# Coverage after the last whole batch, as the tool printed it before it went
# on to the next one
last_batch() {
  tool_lines atpg | awk -v done="$vectors" '
    /^Minimum coverage not met/ {
      coverage = $5; sub(/^\(/, "", coverage); sub(/%.*/, "", coverage)
      reached = done; done = $NF; sub(/[^0-9].*/, "", done)
    }
    END { if (coverage != "") print coverage "% after " reached " vectors" }'
}

# -----------------------------------------------------------------------------
# Cut and ATPG
# -----------------------------------------------------------------------------

# Scan flops, lockup latches and clock gates become pseudo-primary inputs and
# outputs, the macros black boxes. Capture holds scan_en at 0 (the tool's
# reset option holds an input low), scan_mode at 1 and mbist_mode at 0.
# A comma-separated --blackbox list leaves every macro in place, so each
# macro type gets an option of its own
blackboxes=()
while read -r macro; do
  blackboxes+=(--blackbox "$macro")
done < "$work/prep/macros.txt"
if [ ${#blackboxes[@]} -gt 0 ]; then
  blackboxes+=(--blackbox-models "$work/prep/macros.v")
fi
guarded cut fault cut \
  --scl-config "$work/prep/scl.yml" \
  "${blackboxes[@]}" \
  --clock core_clk --reset scan_en \
  -o "$work/run/netlist.cut.v" "$work/prep/netlist.v"
echo "  cut: $(($(date +%s) - start)) s, status $(cat "$work/run/cut.status")"
if reason=$(step_failure cut); then
  fail "$reason"
fi
[ -s "$work/run/netlist.cut.v" ] || fail "cut wrote no netlist"
left=$(grep -cE '^\s*(SDF|DLL|ICG|fakeram)\w*\s*$' "$work/run/netlist.cut.v")
[ "$left" -eq 0 ] || fail "$left sequential cells or macros left after the cut"

# The tool crashes on --min-coverage 0, so a ceiling equal to the first
# batch ends the run after one batch instead
atpg_start=$(date +%s)
guarded atpg fault atpg \
  --cell-model "$work/prep/cells.v" \
  --clock core_clk --reset scan_en \
  --bypassing scan_mode --bypassing mbist_mode=0 \
  --tv-count "$vectors" --ceiling "$ceiling" --min-coverage "$goal" \
  --output-coverage-metadata "$work/run/coverage.yml" \
  -o "$work/run/netlist.tv.json" "$work/run/netlist.cut.v"
elapsed=$(($(date +%s) - atpg_start))

tool_lines atpg | grep -E '^(Found|Minimum coverage|Hit ceiling|Time elapsed|Simulations concluded|Initial TV Count)' \
  | sed 's/^/  /'
echo "  atpg: $elapsed s, status $(cat "$work/run/atpg.status"), peak $(($(cat "$work/run/atpg.peak_kb") / 1024)) MB," \
  "$(simulations_done)"

if reason=$(step_failure atpg); then
  if [ -n "$(last_batch)" ]; then
    fail "$reason, coverage $(last_batch)"
  fi
  fail "$reason, $(simulations_done)"
fi

coverage=$(tool_lines atpg | sed -n 's/^Simulations concluded: Coverage \([0-9.]*\)%.*/\1/p' | tail -1)
patterns=$(tool_lines atpg | sed -n 's/.*Compacted TV Count: \([0-9]*\).*/\1/p' | tail -1)
[ -n "$coverage" ] || fail "no coverage line in the ATPG log"
[ -n "$patterns" ] || fail "no compacted pattern count in the ATPG log"
echo "ATPG PASS coverage $(printf '%.2f' "$coverage")% patterns $patterns"
