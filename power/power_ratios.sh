#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: power/power_ratios.sh [options] [DATABASE [OUTPUT]]

Estimates standard-cell power at the typical corner from gate-level activity of the
three power workloads, and prints the idle and two-sink ratios to full load, the power
of the video pipe and the macros, which the ratios leave out, and the SLVT share of
cells. The power by unit and class goes to OUTPUT/power_breakdown.txt. DATABASE
defaults to build/flow/3_2_place.odb, OUTPUT to build/power.
The exit status is 1 when a target is missed or a step fails.

  --spef FILE              extracted parasitics in place of the placement estimate
  --idle-limit PCT         idle against full load (15)
  --two-sinks-limit PCT    two sinks against full load (35)
  --slvt-limit PCT         SLVT cells among standard cells (35)
  --annotation-floor PCT   pins annotated from the activity file (90)
  --summary-only FOLDER    figures from the reports already in FOLDER, with no run
  --jobs N                 C++ build jobs (8)

A missed idle ratio, from the reports kept under tests/cases, ends with status 1:

  power/power_ratios.sh --summary-only tests/cases/power_idle_over_limit
EOF
}

database=build/flow/3_2_place.odb
output=build/power
spef=""
summary_folder=""
jobs=8
limits=()
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --spef) spef=$2; shift 2 ;;
    --idle-limit|--two-sinks-limit|--slvt-limit|--annotation-floor) limits+=("$1" "$2"); shift 2 ;;
    --summary-only) summary_folder=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -gt 0 ] && database=${positional[0]}
[ ${#positional[@]} -gt 1 ] && output=${positional[1]}
[ ${#positional[@]} -gt 2 ] && { usage >&2; exit 2; }

cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $*"
  exit 1
}

if [ -n "$summary_folder" ]; then
  [ -d "$summary_folder" ] || fail "no report folder $summary_folder"
  exec python3 power/power_summary.py "$summary_folder" "${limits[@]}"
fi

# inputs
for tool in openroad yosys verilator python3; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
for file in "$database" $bench_files constraints/devonport_aud.sdc power/power_window.sv power/cells/*.v sim/models/*.v; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing file $spef"
mkdir -p "$output"
rm -f "$output"/*.saif "$output"/*.rpt "$output"/*.log "$output"/power_ratios.txt "$output"/power_breakdown.txt "$output"/cell_classes.txt
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_DB=$database POWER_OUT=$output POWER_SPEF=$spef
start=$(date +%s)

step() {
  local name=$1 log=$output/$1.log
  shift
  local begin=$(date +%s)
  if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    fail "$name, see $log"
  fi
  echo "$name: done in $(( $(date +%s) - begin )) s"
}

# netlist and cell models
step netlist openroad -no_init -no_splash -exit power/write_netlist.tcl
step cells yosys -q -c power/cell_models.tcl
step classes openroad -no_init -no_splash -exit power/cell_classes.tcl

# bench on the netlist
step verilate verilator --binary --timing --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module power_window \
  -j "$jobs" --build-jobs "$jobs" -Mdir "$output/obj_dir" -o power_bench \
  $bench_files power/power_window.sv "$output/netlist.v" "$output/cells.v" power/cells/*.v sim/models/*.v

# figure printed by a run of the bench
figure() {
  sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$1" | tail -n 1
}

# a full run that must pass and gives the window, then a run that traces the window alone
simulate() {
  local workload=$1 test=$2 window=$3
  local log=$output/$workload.bench.log trace_log=$output/$workload.trace.log
  "$output/obj_dir/power_bench" +test=$test +period_ns=0.889 > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "bench $workload: no BENCH PASS on the netlist, see $log" > "$output/$workload.bench.failed"
  fi
  local from_ns to_ns
  from_ns=$(figure "$log" ${window}_start_ns)
  to_ns=$(figure "$log" ${window}_end_ns)
  if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "bench $workload: no ${window}_start_ns and ${window}_end_ns figures in $log"
    return 1
  fi

  # the figures are whole nanoseconds, rounded down
  "$output/obj_dir/power_bench" +test=$test +period_ns=0.889 +power_saif="$output/$workload.raw.saif" \
    +power_from_ns=$from_ns +power_to_ns=$(( to_ns + 1 )) > "$trace_log" 2>&1 || true
  if [ "$(figure "$trace_log" ${window}_start_ns)" != "$from_ns" ] || [ "$(figure "$trace_log" ${window}_end_ns)" != "$to_ns" ]; then
    echo "bench $workload: the traced run did not repeat the window $from_ns to $to_ns ns, see $trace_log"
    return 1
  fi
  local open_ns close_ns
  open_ns=$(sed -n 's/^POWER window_open_ns \([0-9.]*\)$/\1/p' "$trace_log")
  close_ns=$(sed -n 's/^POWER window_close_ns \([0-9.]*\)$/\1/p' "$trace_log")
  if [ -z "$open_ns" ] || [ -z "$close_ns" ] || [ ! -s "$output/$workload.raw.saif" ]; then
    echo "bench $workload: no activity file from $trace_log"
    return 1
  fi
  python3 power/saif_window.py "$output/$workload.raw.saif" "$output/$workload.saif" \
    --scope power_window/bench/dut --open-ns "$open_ns" --close-ns "$close_ns" \
    --names "$output/bracketed_instances.txt" --active 'vid_in\[\d+\]'
  rm -f "$output/$workload.raw.saif"
}

# each workload in the background, one thread each
workloads="full_load:workload:workload two_sinks:two_sinks:workload idle:idle:idle"
begin=$(date +%s)
rm -f "$output"/*.bench.failed
pids=()
for entry in $workloads; do
  IFS=: read -r workload test window <<< "$entry"
  simulate "$workload" "$test" "$window" > "$output/$workload.simulate.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for entry in $workloads; do
  IFS=: read -r workload test window <<< "$entry"
  cat "$output/$workload.simulate.log"
done
[ $status -eq 0 ] || fail "simulation"
echo "simulate: done in $(( $(date +%s) - begin )) s"

# power of each workload
begin=$(date +%s)
pids=()
for entry in $workloads; do
  IFS=: read -r workload test window <<< "$entry"
  POWER_WORKLOAD=$workload POWER_SCOPE=power_window/bench/dut \
    openroad -no_init -no_splash -exit power/report_power.tcl > "$output/$workload.power.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for entry in $workloads; do
  IFS=: read -r workload test window <<< "$entry"
  grep -E "^(Error|\[ERROR)" "$output/$workload.power.log" && status=1
done
[ $status -eq 0 ] || fail "power analysis, see $output/*.power.log"
echo "power: done in $(( $(date +%s) - begin )) s"

# figures and targets
summary=0
python3 power/power_summary.py "$output" "${limits[@]}" --breakdown "$output/power_breakdown.txt" | tee "$output/power_ratios.txt" || summary=1
for failed in "$output"/*.bench.failed; do
  [ -e "$failed" ] || continue
  echo "FAIL $(cat "$failed")" | tee -a "$output/power_ratios.txt"
  summary=1
done
echo "database $database, $(( $(date +%s) - start )) s" | tee -a "$output/power_ratios.txt"
exit $summary
