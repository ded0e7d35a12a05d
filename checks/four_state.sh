#!/usr/bin/env bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: checks/four_state.sh [options] [OUTPUT]

Simulates the RTL with Icarus in four states through both resets at their minimum
length, an idle stretch, a burst of register accesses and one rx packet, and checks
that no one-bit output of devonport_aud is unknown from the third clock edge after
its reset falls. OUTPUT defaults to build/checks/four_state. The exit status is 1
when an output is unknown, the traffic does not complete, or a step fails.

  --break FILE   sed script applied to a copy of every RTL file before the run

An RTL copy in which tx_valid is left without reset ends with status 1:

  checks/four_state.sh --break tests/cases/four_state_unreset_tx_valid.sed
EOF
}

output=build/checks/four_state
break_script=""
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --break) break_script=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage >&2; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -gt 0 ] && output=${positional[0]}
[ ${#positional[@]} -gt 1 ] && { usage >&2; exit 2; }

cd "$(dirname "$0")/.."

fail() {
  echo "FOUR STATE FAIL $*"
  exit 1
}

# inputs
for tool in yosys iverilog vvp python3 sed; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
read -r top files <<< "$(python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], " ".join(d["files"]))')"
[ "$top" = devonport_aud ] || fail "design.json names top $top"
for file in $files checks/four_state_tb.v power/cells/ICGx1_ASAP7_75t_R.v sim/models/*.v; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -z "$break_script" ] || [ -f "$break_script" ] || fail "missing file $break_script"
mkdir -p "$output"
rm -rf "$output"/rtl "$output"/*.v "$output"/*.vvp "$output"/*.log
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

# faulty copy
if [ -n "$break_script" ]; then
  files=$(checks/rtl_copy.sh "$break_script" "$output/rtl" $files) || fail "$break_script changed no RTL file"
fi

# plain verilog
# Icarus 13 stops at a variable index into a packed array of vectors, so the RTL is elaborated by read_slang
# and written back as flat Verilog. Concurrent assertions are dropped (the testbench checks them), and each
# if and case becomes a multiplexer, which gives x where an unknown select meets unequal inputs, where
# the RTL would have taken one branch. The clock gate and the macros keep their own models.
step elaborate yosys -q -p "read_verilog -lib power/cells/ICGx1_ASAP7_75t_R.v sim/models/*.v; \
  read_slang --top $top --ignore-assertions $files; hierarchy -check -top $top; proc; flatten; bwmuxmap; \
  write_verilog -noattr $output/${top}_flat.v"

# simulation
step compile iverilog -g2012 -o "$output/four_state.vvp" -s four_state_tb \
  checks/four_state_tb.v "$output/${top}_flat.v" power/cells/ICGx1_ASAP7_75t_R.v sim/models/*.v
begin=$(date +%s)
vvp -n "$output/four_state.vvp" > "$output/simulate.log" 2>&1 || true
grep -v '^VCD\|^\S*: \$finish' "$output/simulate.log"
echo "simulate: done in $(( $(date +%s) - begin )) s"

result=$(grep -E '^FOUR STATE (PASS|FAIL)' "$output/simulate.log" | tail -n 1)
echo "rtl from design.json${break_script:+ with $break_script}, $(( $(date +%s) - start )) s"
[ -n "$result" ] || fail "no result from the testbench, see $output/simulate.log"
[ "$result" = "FOUR STATE PASS" ] || fail "${result#FOUR STATE FAIL } failed checks"
echo "FOUR STATE PASS"
