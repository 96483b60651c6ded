#!/bin/sh
# usage: scripts/gate_activity.sh --cells FILE [--tile-netlist FILE] [--engine-netlist FILE]
#                                 [--output DIR] [--jobs N] [run ...]
# A level without a netlist runs as RTL, so either netlist alone gives that level's activity.
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL $*"
  echo "ACTIVITY FAIL"
  exit 1
}

cells=""
tile_netlist=""
engine_netlist=""
output=build/gate/activity
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --cells) cells=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --engine-netlist) engine_netlist=$2; shift 2 ;;
    --output) output=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || set -- workload partial idle
[ -n "$cells" ] || fail "--cells is required"
[ -n "$tile_netlist$engine_netlist" ] || fail "no netlist given"

period_ns=0.833
step_cycles=2240

# tools and inputs
for tool in verilator python3 bc; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
models="sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_256x256.sv sim/models/fakeram_256x128.sv"
harness="sim/gate/activity_record.sv sim/gate/activity_replay_tb.sv sim/gate/activity_main.cpp sim/gate/gate_netlist.py"
for file in design.json designs/lstm_tile.json tb/lstm_engine_tb.sv $harness $cells $models \
            $tile_netlist $engine_netlist; do
  [ -f "$file" ] || fail "$file not found"
done
for run in "$@"; do
  [ -f "tests/cases/$run/script.hex" ] || fail "tests/cases/$run/script.hex not found"
done
engine_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
tile_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/lstm_tile.json"))["files"]))') \
  || fail "designs/lstm_tile.json has no file list"

mkdir -p "$output"
rm -f "$output/windows.tmp"

# RTL runs
# The testbench runs on the RTL, which records the ports at every edge and places the window in
# steady state. The netlists are then driven from the record, edge for edge, and their outputs
# compared with the RTL's.
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module activity_record \
  --Mdir "$output/rtl" $engine_rtl $models tb/lstm_engine_tb.sv sim/gate/activity_record.sv \
  > "$output/rtl_build.log" 2>&1 || fail "RTL build failed, see $output/rtl_build.log"

figure() {
  sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$2" | tail -1
}

for run in "$@"; do
  log=$output/${run}_rtl.log
  "$output/rtl/Vactivity_record" "+test=$run" "+period_ns=$period_ns" "+record=$output/$run.hex" > "$log" 2>&1
  grep -q '^BENCH PASS$' "$log" || fail "$run: the RTL run does not pass, see $log"
  case "$run" in
    idle) start=$(figure idle_start_ns "$log"); end=$(figure idle_end_ns "$log") ;;
    *) start=$(figure steady_start_ns "$log"); end=$(figure steady_end_ns "$log") ;;
  esac
  [ -n "$start" ] && [ -n "$end" ] || fail "$run: the RTL run gives no steady-state window"
  window_end=$(echo "$start + $step_cycles * $period_ns" | bc | cut -d. -f1)
  [ "$window_end" -le "$end" ] \
    || fail "$run: steady state from $start to $end ns is shorter than a step period of $step_cycles cycles"
  echo "$run $start $window_end" >> "$output/windows.tmp"
done
mv "$output/windows.tmp" "$output/windows.txt"

# gate-level model
sources="$cells $models $output/extra_cells.v"
netlists=""
traced_scope="activity_replay_tb.dut*"
rtl_scope=""
provided=""
if [ -n "$tile_netlist" ] && [ -n "$engine_netlist" ]; then
  netlists="$tile_netlist $engine_netlist"
elif [ -n "$tile_netlist" ]; then
  sources="$sources $(echo $engine_rtl | tr ' ' '\n' | grep -v '^rtl/lstm_tile.sv$' | tr '\n' ' ')"
  netlists=$tile_netlist
  traced_scope="activity_replay_tb.dut.u_tile_*"
else
  sources="$sources $tile_rtl"
  netlists=$engine_netlist
  rtl_scope="activity_replay_tb.dut.u_tile_*"
  provided="--provided lstm_tile"
fi
python3 sim/gate/gate_netlist.py --models $cells $models --icg sim/models/ICGx1_ASAP7_75t_R.sv $provided \
  --output "$output/extra_cells.v" $netlists || fail "cell models incomplete"

# Only the nets of the netlists are traced. The harness, RTL and the insides of cell and macro
# models are left out, which keeps the files to what a power tool annotates. The tile is compiled
# once for its eight instances.
{
  echo '`verilator_config'
  echo 'tracing_off -scope "*"'
  echo "tracing_on -scope \"$traced_scope\""
  [ -z "$rtl_scope" ] || echo "tracing_off -scope \"$rtl_scope\""
  for file in $cells $models $output/extra_cells.v; do
    echo "tracing_off -file \"$file\""
  done
  echo 'no_inline -module "lstm_tile"'
} > "$output/trace.vlt"

# The trace code of some 400,000 nets dominates the build, and is compiled without optimization.
# Assertions of RTL tiles are left out, because the netlist's registers start from other values
# than the RTL's before the reset, and the replay's comparison is the check here.
start_time=$(date +%s)
verilator --cc --exe --build --timing --trace --trace-underscore --no-assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module activity_replay_tb --Mdir "$output/gate" "$output/trace.vlt" \
  $sources $netlists sim/gate/activity_replay_tb.sv sim/gate/activity_main.cpp > "$output/gate_build.log" 2>&1 \
  || { grep '^%Error' "$output/gate_build.log" | head -10; fail "gate-level build failed, see $output/gate_build.log"; }
echo "gate-level model built in $(( $(date +%s) - start_time )) s"

# gate-level runs
status=0
while read -r run start window_end; do
  log=$output/$run.log
  start_time=$(date +%s)
  "$output/gate/Vactivity_replay_tb" "+record=$output/$run.hex" "+period_ns=$period_ns" \
    "+vcd=$output/$run.vcd" "+dump_start_ps=${start}000" "+dump_end_ps=${window_end}000" > "$log" 2>&1
  seconds=$(( $(date +%s) - start_time ))
  if ! grep -q '^REPLAY PASS$' "$log"; then
    grep '^mismatch' "$log" | head -3
    echo "FAIL $run: the netlist does not follow the RTL run, see $log"
    status=1
  elif ! grep -q '^ACTIVITY window' "$log"; then
    echo "FAIL $run: no activity window written, see $log"
    status=1
  else
    echo "$run: $start to $window_end ns, $(du -m "$output/$run.vcd" | cut -f1) MB, run $seconds s"
  fi
done < "$output/windows.txt"

[ $status -eq 0 ] || { echo "ACTIVITY FAIL"; exit 1; }
echo "ACTIVITY PASS"
