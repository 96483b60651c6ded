#!/bin/sh
set -e
cd "$(dirname "$0")/.."

build=build/sim/bench
if [ "$1" = "--build" ]; then
  build=$2
  shift 2
fi
mkdir -p "$build"

if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="rtl/lstm_pkg.sv rtl/lstm_act_pkg.sv $(ls rtl/*.sv | grep -v '_pkg.sv')"
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lstm_engine_tb --Mdir "$build/obj" \
  $rtl sim/models/*.sv tb/lstm_engine_tb.sv > "$build/build.log" 2>&1 || {
  grep -E '^%Error' "$build/build.log" | head -20
  exit 1
}

bad=
if [ $# -eq 0 ]; then
  set -- "+test=workload" "+test=partial" "+test=idle" "+test=h256" "+test=odd" \
         "+test=stalls +seed=1" "+test=stalls +seed=2" "+test=backpressure" "+test=config" \
         "+test=tlast" "+test=reset +seed=1" "+test=reset +seed=2" "+test=config_gaps"
  bad="bad_idle bad_stall bad_order"
fi

# wall time varies with the machine's load, and cpu is the simulator's own figure
status=0
total_wall=0
total_cpu=0
cpu_missing=
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vlstm_engine_tb" $run +period_ns=0.833 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  [ "$verdict" = "BENCH PASS" ] || status=1
  if [ -n "$cpu" ]; then
    total_cpu=$(echo "$total_cpu + $cpu" | bc)
  else
    cpu="?"
    cpu_missing=1
  fi
  total_wall=$(echo "$total_wall + $seconds" | bc)
  printf '%-24s %-11s %6.2f s wall %6s s cpu  %s\n' "$name" "${verdict:-no verdict}" \
    "$seconds" "$cpu" "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
done
[ -z "$cpu_missing" ] || total_cpu="?"
printf '%-36s %6.2f s wall %6s s cpu\n' "all runs" "$total_wall" "$total_cpu"

# each of these cases must fail with the line named in its script
for case in $bad; do
  log="$build/$case.log"
  failure=$(sed -n 's|^// failure: ||p' "tests/cases/$case/script.hex")
  "$build/obj/Vlstm_engine_tb" "+test=$case" +period_ns=0.833 > "$log" 2>&1 || true
  if [ -n "$failure" ] && grep -q '^BENCH FAIL' "$log" && grep -qF "$failure" "$log"; then
    verdict="fails as it must"
  else
    verdict="did not fail"
    status=1
  fi
  printf '%-24s %s\n' "test=$case" "$verdict"
done
exit $status
