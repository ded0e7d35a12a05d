#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF2'
usage: tools/open_cycles.sh [OUTPUT]

Counts, on the RTL in Verilator, the cycles in which the engine and sequencer gates are
open during the measurement windows of the full-load and two-sink workloads, by the
sequencer work that holds them open (tools/open_cycles.sv). Each workload runs twice:
once for the window that the bench reports, once to count inside it. OUTPUT defaults
to build/open_cycles. The exit status is 1 when a step fails or a run does not pass.
EOF2
}

case "${1:-}" in
  -h|--help) usage; exit 0 ;;
  -*) usage >&2; exit 2 ;;
esac
[ $# -le 1 ] || { usage >&2; exit 2; }
output=${1:-build/open_cycles}
cd "$(dirname "$0")/.."
die() { echo "OPEN CYCLES FAIL $*"; exit 1; }

command -v verilator >/dev/null || die "missing tool verilator"
read -r files <<< "$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')"
read -r bench_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
mkdir -p "$output"
rm -rf "$output"/obj "$output"/*.log

# the bench as in checks/gating.sh, with the counter as a second top
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -O1 --build-jobs 4 --Mdir "$output/obj" -o open_cycles -Itb -Irtl \
  power/cells/ICGx1_ASAP7_75t_R.v sim/models/*.v $files $bench_files tools/open_cycles.sv \
  > "$output/build.log" 2>&1 || die "build, see $output/build.log"

for test in workload two_sinks; do
  "$output/obj/open_cycles" +test=$test +open_from_ns=0 +open_to_ns=1 > "$output/${test}_window.log" 2>&1 || true
  grep -q "^BENCH PASS" "$output/${test}_window.log" || die "$test does not pass, see $output/${test}_window.log"
  from=$(sed -n 's/^FIGURE workload_start_ns //p' "$output/${test}_window.log")
  to=$(sed -n 's/^FIGURE workload_end_ns //p' "$output/${test}_window.log")
  [ -n "$from" ] && [ -n "$to" ] || die "$test reports no window"
  "$output/obj/open_cycles" +test=$test +open_from_ns=$from +open_to_ns=$to > "$output/$test.log" 2>&1 || true
  grep -q "^BENCH PASS" "$output/$test.log" || die "$test does not pass, see $output/$test.log"
  grep -q "^OPEN CYCLES window" "$output/$test.log" || die "$test gives no counts, see $output/$test.log"
  echo "$test (window $from to $to ns):"
  grep "^OPEN CYCLES" "$output/$test.log" | sed 's/^OPEN CYCLES /  /'
done
