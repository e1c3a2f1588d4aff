#!/usr/bin/env bash
# Runs each landing step, keeps going past a failure, and counts the results.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
passed=0
failed=0
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status "$LOGS"/*.log

minutes() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

# run: name, command. The exit status and the wall time go to NAME.status.
run() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$LOGS/$name.status"
}

report() {
  local name=$1
  local status seconds
  if [ ! -f "$LOGS/$name.log" ]; then
    echo "FAIL $name, not run"
    failed=$((failed + 1))
  elif ! read -r status seconds 2>/dev/null < "$LOGS/$name.status"; then
    echo "FAIL $name, no result (last lines of $LOGS/$name.log below)"
    tail -n 25 "$LOGS/$name.log"
    failed=$((failed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "PASS $name in $(minutes "$seconds")"
    passed=$((passed + 1))
  else
    echo "FAIL $name in $(minutes "$seconds") (last lines of $LOGS/$name.log below)"
    tail -n 25 "$LOGS/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  run "$name" "$@"
  report "$name"
}

# LANES
# A lane runs its steps one after another in the background. Its results are
# printed when the lane is collected, so the output keeps one order.
declare -A commands quoted lanes lane_pids

later() {
  local lane=$1
  local name=$2
  shift 2
  commands[$name]="$*"
  quoted[$name]=$(printf '%q ' "$@")
  lanes[$lane]+="${lanes[$lane]:+ }$name"
}

start() {
  local lane=$1
  local name
  echo "--- $lane lane started: ${lanes[$lane]}"
  (
    for name in ${lanes[$lane]}; do
      eval "run $name ${quoted[$name]}"
    done
  ) &
  lane_pids[$lane]=$!
}

collect() {
  local lane=$1
  wait "${lane_pids[$lane]}"
  for name in ${lanes[$lane]}; do
    echo "=== $name: ${commands[$name]}"
    report "$name"
  done
}

# A lane left running would hold cores and files of the next run, so an
# interrupt ends every process below each lane.
stop_tree() {
  local child
  for child in $(pgrep -P "$1"); do
    stop_tree "$child"
  done
  kill -TERM "$1" 2>/dev/null
}
trap 'for pid in "${lane_pids[@]}"; do stop_tree "$pid"; done; exit 130' INT TERM

# The last line of a sign-off run is its verdict. OPEN means that every failure is pending.
signoff_run() {
  signoff run "$@" | awk '{ print } END { exit !($0 ~ /^SIGNOFF (PASS|OPEN|PARTIAL)/) }'
}

# THREADS
# Layout results depend on the thread count, so the flow keeps 8. The function
# sign-off (6 jobs) and the simulations (2 threads) run beside it, and the
# three lanes of checks (4, 4 and 2 threads) beside the function sign-off
# after it, within the machine's 15 cores.
THREADS=${THREADS:-8}
FUNCTION_JOBS=${FUNCTION_JOBS:-6}
CHECK_THREADS=${CHECK_THREADS:-4}
FLOW=(THREADS="$THREADS" PNR_THREADS="$THREADS" PNR_VIEW_STAGE=9_eco)
CHECKS=(THREADS="$CHECK_THREADS" PNR_THREADS="$THREADS" PNR_VIEW_STAGE=9_eco)
CASES=(THREADS=2 PNR_THREADS="$THREADS" PNR_VIEW_STAGE=9_eco)

# FUNCTION, UNIT BENCHES, RESET AND LATENCY
# These read only the sources, so they start beside the flow.
later function function_top signoff_run signoff/ntb_top.toml --only lock,design,bench,coverage,mutants \
  -j "$FUNCTION_JOBS" --out "$LOGS/signoff_function_top"
start function

later simulation unit_benches make unit-benches
later simulation reset_rtl make reset-sim-rtl
later simulation latency make latency-check
start simulation

# FLOW AT FULL SIZE, THROUGH DETAILED ROUTING
step tech make tech
step synth make synth "${FLOW[@]}"
step route make route eco views final "${FLOW[@]}"
collect simulation

# CHECKS ON THE FINAL LAYOUTS
# Every target of the layout lane depends on the stages, so each of its makes
# rewrites the stage digests. Two such makes at once would race on them, and
# they keep to one lane. The other lanes read the layouts and write only
# their own folders. flow-check-case writes into the folder of the top's
# functional flow check, so it follows flow-check in the same lane.
later layout floorplan_check make floorplan-check "${CHECKS[@]}"
later layout scan_shift make scan-shift "${CHECKS[@]}"
later layout reset_netlist make reset-sim "${CHECKS[@]}"
later layout flat_timing make flat-timing "${CHECKS[@]}"
later layout layout_report make layout-report "${CHECKS[@]}"
later layout ir_early make ir-early "${CHECKS[@]}"
later layout scan_shift_case make scan-shift-case "${CHECKS[@]}"
later layout flat_timing_case make flat-timing-case "${CHECKS[@]}"
later layout ir_early_case make ir-early-case "${CHECKS[@]}"

later equivalence equivalence_port make equivalence-ntb_port "${CHECKS[@]}"
later equivalence equivalence_top make equivalence-ntb_top "${CHECKS[@]}"
later equivalence equivalence_case make equivalence-case "${CHECKS[@]}"
later equivalence early make -k early "${CHECKS[@]}"

later cases flow_check make flow-check "${CASES[@]}"
later cases flow_check_case make flow-check-case "${CASES[@]}"
later cases floorplan_case make floorplan-check-case "${CASES[@]}"
later cases unit_benches_case make unit-benches-case "${CASES[@]}"
later cases reset_case make reset-sim-case "${CASES[@]}"
later cases latency_case make latency-check-case "${CASES[@]}"
later cases layout_report_case make layout-report-case "${CASES[@]}"
later cases vt_mix_case make vt-mix-case

# After a failed flow the layout lane may run stages again, which the other
# lanes read, so it then runs alone first.
start layout
if grep -qv '^0 ' "$LOGS"/{tech,synth,route}.status; then
  wait "${lane_pids[layout]}"
fi
start equivalence
start cases
collect layout
collect equivalence
collect cases
collect function

echo "landing check: $passed passed, $failed failed in $(minutes "$SECONDS")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
