#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: checks/gating.sh [options] [OUTPUT]

Runs every run of the bench in design.json on the RTL in Verilator, with
tb/aud_gate_monitor.sv as a second top that holds the clock gate enables to the
gating rules of the plan. OUTPUT defaults to build/checks/gating. The exit status
is 1 when a rule fails in any run, a rule is never checked, a run does not end in
BENCH PASS, or a step fails.

  --break FILE   sed script applied to a copy of every RTL file before the runs
  --runs LIST    only these runs, by their plusargs joined with commas (test=idle)
  --jobs N       runs at a time (4)

A copy in which the input gate's enable is held high ends with status 1:

  checks/gating.sh --break tests/cases/gating_input_open.sed
EOF
}

output=build/checks/gating
break_script=""
only=""
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --break) break_script=$2; shift 2 ;;
    --runs) only=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) output=$1; shift ;;
  esac
done

cd "$(dirname "$0")/.."

fail() {
  echo "GATING FAIL $*"
  exit 1
}

# inputs
for tool in verilator make python3 sed; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
read -r files <<< "$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')"
read -r bench_top bench_files <<< "$(python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(b["top"], " ".join(b["files"]))')"
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ "$bench_top" = devonport_aud_tb ] || fail "design.json names bench top $bench_top"
for file in $files $bench_files tb/aud_gate_monitor.sv power/cells/ICGx1_ASAP7_75t_R.v sim/models/*.v; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -z "$break_script" ] || [ -f "$break_script" ] || fail "missing file $break_script"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench runs"
mkdir -p "$output"
rm -rf "$output"/rtl "$output"/obj "$output"/*.log
start=$(date +%s)

# faulty copy
if [ -n "$break_script" ]; then
  files=$(checks/rtl_copy.sh "$break_script" "$output/rtl" $files) || fail "$break_script changed no RTL file"
fi

# build
# the monitor is a second top, so verilator warns of several tops and keeps both
begin=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -O1 --build-jobs "$jobs" --Mdir "$output/obj" -o gating -Itb -Irtl \
  power/cells/ICGx1_ASAP7_75t_R.v sim/models/*.v $files $bench_files tb/aud_gate_monitor.sv \
  > "$output/build.log" 2>&1; then
  grep -m 10 -i error "$output/build.log" || tail -n 20 "$output/build.log"
  fail "build, see $output/build.log"
fi
echo "build: done in $(( $(date +%s) - begin )) s"

# runs
selected=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ -z "$only" ] || [[ ",$only," == *",$name,"* ]]; then
    selected+=("$run")
  fi
done
[ ${#selected[@]} -gt 0 ] || fail "no run matches $only"

run_one() {
  local run=$1 name
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  timeout 300 "$output/obj/gating" +verilator+seed+1 $run +period_ns="$period" > "$output/$name.log" 2>&1 || true
}
export -f run_one
export output period
begin=$(date +%s)
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}
echo "runs: ${#selected[@]} done in $(( $(date +%s) - begin )) s"

# verdict
problems=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$output/$name.log
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  gate=$(grep -E '^GATE (PASS|FAIL [0-9])' "$log" | tail -n 1 || true)
  longest=$(grep -E '^GATE LONGEST' "$log" | tail -n 1 | sed 's/^GATE LONGEST //' || true)
  printf '%-22s %-12s %-10s %s\n' "$name" "${bench:-no verdict}" "${gate:-no verdict}" "$longest"
  grep -E '^GATE FAIL [a-z_]+ at' "$log" | head -n 4 | sed 's/^/  /' || true
  grep -E '^GATE FAIL setup' "$log" | sed 's/^/  /' || true
  [ "$bench" = "BENCH PASS" ] || problems=$((problems + 1))
  [ "$gate" = "GATE PASS" ] || problems=$((problems + 1))
  grep -q '^GATE FAIL setup' "$log" && problems=$((problems + 1))
done

# every rule must have been checked in some run
python3 - "$output" "${selected[@]}" <<'EOF' || problems=$((problems + 1))
import re, sys
folder, runs = sys.argv[1], sys.argv[2:]
checked, broken = {}, {}
for run in runs:
    name = re.sub(r" \+", ",", run.lstrip("+"))
    for rule, count, failed in re.findall(r"^GATE RULE (\S+) checked (\d+) failed (\d+)$", open(f"{folder}/{name}.log").read(), re.M):
        checked[rule] = checked.get(rule, 0) + int(count)
        broken[rule] = broken.get(rule, 0) + int(failed)
if not checked:
    print("no rule was reported")
    sys.exit(1)
for rule in checked:
    print(f"rule {rule:22s} checked {checked[rule]:9d} cycles, failed {broken[rule]}")
never = [rule for rule, count in checked.items() if count == 0]
if never:
    print("never checked: " + " ".join(never))
    sys.exit(1)
EOF

echo "rtl from design.json${break_script:+ with $break_script}, $(( $(date +%s) - start )) s"
[ $problems -eq 0 ] || fail "$problems problems"
echo "GATING PASS"
