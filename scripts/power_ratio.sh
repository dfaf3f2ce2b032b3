#!/bin/bash
# Virus-to-workload ratio of standard-cell power on one netlist
#   scripts/power_ratio.sh NETLIST [SDC] [OUT_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: power_ratio.sh NETLIST [SDC] [OUT_DIR]}
sdc=${2:-$root/constraints/func.sdc}
out_dir=${3:-$root/build/checks/power}
bench=${POWER_BENCH:-$root/tb/puw_engine_tb.sv}

fail() {
  echo "FAIL power_ratio: $*" >&2
  exit 1
}

for input in "$netlist" "$sdc" "$bench"; do
  [ -r "$input" ] || fail "cannot read $input"
done
sdc=$(realpath "$sdc")
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")

# Netlist copy
# OpenSTA's SAIF reader takes no '/' inside a name, and a flattened netlist
# has one in most escaped names, so both tools read a copy with '.' in its
# place. The count of distinct names shows that no two of them merged.
sed -E ':a; s#(\\[^[:space:]/]*)/#\1.#; ta' "$netlist" > "$out_dir/netlist.v"
names_before=$(grep -oE '\\[^[:space:]]+' "$netlist" | sort -u | wc -l)
names_after=$(grep -oE '\\[^[:space:]]+' "$out_dir/netlist.v" | sort -u | wc -l)
[ "$names_before" -eq "$names_after" ] || fail "renaming merged escaped names ($names_before to $names_after)"
netlist=$out_dir/netlist.v

# Cell models
"$root/scripts/asap7_cells.sh" "$out_dir/asap7_cells.v" || fail "no cell models"

# Testbench on the netlist
# The bench writes no files, so the dump comes from a module of our own that
# the build binds into it. Verilator hides names that begin with an
# underscore, which most netlist instances do, unless told otherwise.
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 3 -j 3 --top-module puw_engine_tb -Mdir "$out_dir/obj" -o puw_engine_tb \
  "$bench" "$root/scripts/power_window.sv" "$netlist" \
  "$out_dir/asap7_cells.v" "$root"/sim/*.sv > "$out_dir/build.log" 2>&1 \
  || { grep '%Error' "$out_dir/build.log" | head -20 >&2; fail "Verilator stopped, see $out_dir/build.log"; }

# Runs
# The workload's window is its measured part, after the warm-up events. The
# virus has no warm-up, so its window opens with its first weight word.
for run in workload virus; do
  case $run in
    workload) from=measure ;;
    virus) from=weights ;;
  esac
  dump=$out_dir/$run.saif
  rm -f "$dump"
  (cd "$root" && "$out_dir/obj/puw_engine_tb" +test=$run +power_from=$from +power_dump="$dump") \
    > "$out_dir/$run.log" 2>&1 || { tail -20 "$out_dir/$run.log" >&2; fail "$run run stopped, see $out_dir/$run.log"; }
  if grep -E 'BENCH FAIL|%Error|Assertion failed' "$out_dir/$run.log" >&2; then
    fail "$run run failed, see $out_dir/$run.log"
  fi
  grep '^power_window:' "$out_dir/$run.log"
  opened=$(sed -n 's/^power_window: open at \([0-9]*\) ps$/\1/p' "$out_dir/$run.log")
  closed=$(sed -n 's/^power_window: closed at \([0-9]*\) ps after [0-9]* weight words$/\1/p' "$out_dir/$run.log")
  weights=$(sed -n 's/^power_window: closed at [0-9]* ps after \([0-9]*\) weight words$/\1/p' "$out_dir/$run.log")
  [ -n "$opened" ] && [ -n "$closed" ] || fail "$run run gave no power window"
  [ "$weights" -gt 0 ] || fail "$run run sent no weight word in its window"
  [ -s "$dump" ] || fail "$run run wrote no $dump"

  # Verilator counts the time before $dumpvars into DURATION, and all of it
  # as T0, so DURATION is cut to the window. T1 and TC are counted in the
  # window only.
  grep -qx '(TIMESCALE 1ps)' "$dump" || fail "$dump is not in ps"
  duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$dump")
  [ -n "$duration" ] || fail "no DURATION in $dump"
  (( duration >= closed && duration - closed < 2000 )) || fail "$dump ends at $duration ps, the window at $closed ps"
  sed -i "s/^(DURATION $duration)$/(DURATION $((duration - opened)))/" "$dump"
done

# Power
POWER_NETLIST=$netlist POWER_SDC=$sdc POWER_WORKLOAD=$out_dir/workload.saif POWER_VIRUS=$out_dir/virus.saif \
  sta -no_init -no_splash -exit "$root/scripts/power_ratio.tcl" > "$out_dir/power.log" 2>&1 \
  || { grep -E '^(Error|FAIL|power_ratio|FIGURE)' "$out_dir/power.log" >&2; fail "see $out_dir/power.log"; }
grep -E '^(power_ratio|FIGURE|PASS)' "$out_dir/power.log"
