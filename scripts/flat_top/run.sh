#!/usr/bin/env bash
# Flat timing of copies of the block at a top, against the block alone
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
corners=${FLAT_CORNERS:-ss ff}
modes=${FLAT_MODES:-func shift}
copies=${FLAT_COPY_COUNT:-4}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
time_limit=${FLAT_TIME_LIMIT:-30m}
keep_free_gb=${FLAT_KEEP_FREE_GB:-30}
block_gb=${FLAT_BLOCK_GB:-3}
top_gb=${FLAT_TOP_GB:-9}
memory_wait=${FLAT_MEMORY_WAIT:-7200}
python=${PYTHON:-python3}

fail() {
  echo "FAIL $*"
  exit 1
}

# inputs
need() {
  [[ -n ${!1:-} ]] || fail "input: $1 is not set"
}
need FLAT_NETLIST
need FLAT_OUT
files=("$FLAT_NETLIST")
for corner in $corners; do
  need FLAT_SPEF_$corner
  need FLAT_LIBS_$corner
  spef=FLAT_SPEF_$corner
  libs=FLAT_LIBS_$corner
  files+=("${!spef}" ${!libs})
done
for mode in $modes; do
  need FLAT_SDC_$mode
  sdc=FLAT_SDC_$mode
  files+=("${!sdc}")
done
for file in "${files[@]}"; do
  [[ -s $file ]] || fail "input: $file is missing or empty"
done

out=$FLAT_OUT
mkdir -p "$out"
rm -f "$out"/*.status
block=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$FLAT_NETLIST")
[[ -n $block ]] || fail "input: no module in $FLAT_NETLIST"
instances=$(for ((copy = 0; copy < copies; copy++)); do printf "u_%s%d " "$block" "$copy"; done)
spef_paths=${FLAT_SPEF_PATHS:-$instances}

# The sessions get their settings from here alone.
unset FLAT_SPEF_PATHS FLAT_COPIES FLAT_TOP_NETLIST FLAT_SDC_OUT FLAT_LIMIT_unannotated FLAT_LIMIT_partial

# top netlist
"$python" "$here/top_netlist.py" "$FLAT_NETLIST" "$out/top.v" --copies "$copies" | tee "$out/top.log" \
  || fail "top netlist: not written"

# sessions
# One corner and mode a session, because a session with several corners
# mixes their clock latencies. The block alone runs first, and the top takes
# its constraints as that session wrote them out.
session() {
  local log=$1
  shift
  local start=$SECONDS
  env "$@" timeout "$time_limit" sta -no_splash -threads "$threads" -exit "$here/timing.tcl" > "$log" 2>&1
  local status=$?
  echo "session: $((SECONDS - start)) s, exit $status" >> "$log"
  if [[ $status -eq 124 ]]; then
    echo "FAIL time limit: the session ran past $time_limit ($log)"
  elif [[ $status -ne 0 ]]; then
    grep -m1 -E "^FAIL|Error" "$log" | sed -E "s|^(FAIL )?(.*)$|FAIL \2 ($log)|" \
      || echo "FAIL session: exit $status ($log)"
  fi
  return "$status"
}

count() {
  awk -v prefix="$2 " 'index($0, prefix) == 1 { print $NF; found = 1 } END { exit !found }' "$1"
}

run_case() {
  local corner=$1 mode=$2
  local dir=$out/${corner}_$mode
  local spef=FLAT_SPEF_$corner libs=FLAT_LIBS_$corner sdc=FLAT_SDC_$mode
  mkdir -p "$dir"
  rm -f "$dir"/*.log "$dir"/*.sdc

  wait_for_memory "$block_gb" || return 1
  session "$dir/block.log" FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_DESIGN="$block" \
    FLAT_LIBS="${!libs}" FLAT_NETLIST="$FLAT_NETLIST" FLAT_SPEF="${!spef}" \
    FLAT_SDC="${!sdc}" FLAT_SDC_OUT="$dir/block.sdc" || return 1

  local unannotated partial outputs
  unannotated=$(count "$dir/block.log" "annotation $block unannotated") \
    && partial=$(count "$dir/block.log" "annotation $block partial") \
    && outputs=$(count "$dir/block.log" "outputs $block") \
    || { echo "FAIL annotation: no counts of the block alone ($dir/block.log)"; return 1; }

  "$python" "$here/top_sdc.py" "$dir/block.sdc" "$dir/top.sdc" --block "$block" --copies "$copies" \
    > "$dir/top_sdc.log" 2>&1 || { echo "$(tail -1 "$dir/top_sdc.log") ($dir/top_sdc.log)"; return 1; }

  # One top session runs at a time.
  local spefs
  spefs=$(for path in $spef_paths; do printf "%s " "${!spef}"; done)
  exec {lock}> "$out/top.lock"
  flock "$lock"
  wait_for_memory "$top_gb" || return 1
  session "$dir/top.log" FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_DESIGN="${block}_top" \
    FLAT_LIBS="${!libs}" FLAT_NETLIST="$FLAT_NETLIST" FLAT_TOP_NETLIST="$out/top.v" \
    FLAT_COPIES="$instances" FLAT_SPEF="$spefs" FLAT_SPEF_PATHS="$spef_paths" \
    FLAT_LIMIT_unannotated="$unannotated" FLAT_LIMIT_partial=$((partial + outputs)) \
    FLAT_SDC="$dir/top.sdc"
}

# A session starts only while the machine keeps keep_free_gb free beside it,
# because a whole sign-off may be running too.
wait_for_memory() {
  local need=$((keep_free_gb + $1)) waited=0 available
  while true; do
    available=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
    [[ $available -ge $need ]] && return 0
    [[ $waited -eq 0 ]] && echo "waiting: $available GB available, the session starts at $need GB"
    if [[ $waited -ge $memory_wait ]]; then
      echo "FAIL memory: under $need GB available for $memory_wait s"
      return 1
    fi
    sleep 30
    waited=$((waited + 30))
  done
}

# cases, at most jobs at a time
start=$SECONDS
for corner in $corners; do
  for mode in $modes; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n
    done
    echo "case $corner $mode: started"
    { run_case "$corner" "$mode"; echo $? > "$out/${corner}_$mode.status"; } > "$out/${corner}_$mode.log" 2>&1 &
  done
done
wait

failed=0
for corner in $corners; do
  for mode in $modes; do
    cat "$out/${corner}_$mode.log"
    [[ $(cat "$out/${corner}_$mode.status" 2>/dev/null) == 0 ]] || failed=1
  done
done
if [[ $failed -ne 0 ]]; then
  echo "flat-top FAILED after $((SECONDS - start)) s, logs in $out"
  exit 1
fi

# table
"$python" "$here/table.py" --out "$out" --netlist "$FLAT_NETLIST" \
  --spef $(for corner in $corners; do spef=FLAT_SPEF_$corner; echo "$corner=${!spef}"; done) \
  --sdc $(for mode in $modes; do sdc=FLAT_SDC_$mode; echo "$mode=${!sdc}"; done) \
  --copies $instances --corners $corners --modes $modes --tool "OpenSTA $(sta -version)" \
  || { echo "flat-top FAILED at the table, logs in $out"; exit 1; }
echo "flat-top passed in $((SECONDS - start)) s, logs in $out"
