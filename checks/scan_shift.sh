#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: checks/scan_shift.sh [options] [DATABASE [OUTPUT]]

Shifts a pseudo-random pattern through every scan chain of the netlist in DATABASE, in
a zero-delay gate-level simulation with scan_mode and scan_en at 1, and compares each
scan_out stream with the one expected from the chain's length and polarity, which are
found by walking the netlist from each scan_in port. DATABASE defaults to
build/flow/6_final.odb, OUTPUT to build/checks/scan_shift. The exit status is 1 when
a chain cannot be walked or mismatches, or a step fails.

  --break FILE   sed script applied to a copy of the netlist before the walk
  --jobs N       Verilator and C++ build jobs (4)

A netlist with one scan input tied low ends with status 1:

  checks/scan_shift.sh --break tests/cases/scan_tied_si.sed
EOF
}

database=build/flow/6_final.odb
output=build/checks/scan_shift
break_script=""
jobs=4
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --break) break_script=$2; shift 2 ;;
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
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

# inputs
for tool in openroad yosys verilator python3 sed; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
for file in "$database" power/write_netlist.tcl power/cell_models.tcl power/cells/ICGx1_ASAP7_75t_R.v \
    sim/models/*.v checks/scan_chains.py checks/scan_shift_bench.v flow/settings.tcl; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -z "$break_script" ] || [ -f "$break_script" ] || fail "missing file $break_script"
mkdir -p "$output"
rm -rf "$output"/*.v "$output"/*.log "$output"/chains.hex "$output"/obj_dir
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_DB=$database POWER_OUT=$output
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
models=("$output/cells.v" power/cells/*.v sim/models/*.v)

# faulty copy
netlist=$output/netlist.v
if [ -n "$break_script" ]; then
  sed -f "$break_script" "$netlist" > "$output/netlist.broken.v"
  cmp -s "$netlist" "$output/netlist.broken.v" && fail "$break_script changed nothing in the netlist"
  echo "break: $break_script applied"
  diff "$netlist" "$output/netlist.broken.v" | sed -n 's/^[<>]/  &/p' | head -n 8 || true
  netlist=$output/netlist.broken.v
fi

# chain lengths and polarities from the netlist
begin=$(date +%s)
walk=0
python3 checks/scan_chains.py "$netlist" "${models[@]}" --table "$output/chains.hex" \
  > "$output/chains.log" 2>&1 || walk=1
cat "$output/chains.log"
[ -s "$output/chains.hex" ] || fail "chain walk, see $output/chains.log"
echo "chains: done in $(( $(date +%s) - begin )) s"

# shift
# optimization is off because the C++ build of the netlist dominates, and the run is a few thousand cycles
step verilate verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_bench -j "$jobs" --build-jobs "$jobs" -Mdir "$output/obj_dir" -o scan_shift_bench \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  checks/scan_shift_bench.v "$netlist" "${models[@]}"
begin=$(date +%s)
"$output/obj_dir/scan_shift_bench" +chains="$output/chains.hex" > "$output/shift.log" 2>&1 || true
grep -v '^- ' "$output/shift.log"
echo "shift: done in $(( $(date +%s) - begin )) s"

result=$(grep -E '^SHIFT (PASS|FAIL)' "$output/shift.log" | tail -n 1)
echo "database $database, $(( $(date +%s) - start )) s"
[ -n "$result" ] || fail "no result from the bench, see $output/shift.log"
reasons=()
[ $walk -eq 0 ] || reasons+=("chain walk")
[ "$result" = "SHIFT PASS" ] || reasons+=("${result#SHIFT FAIL } failed the shift")
[ ${#reasons[@]} -eq 0 ] || fail "$(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g')"
echo "SCAN SHIFT PASS"
