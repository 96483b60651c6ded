#!/bin/sh
# usage: scripts/reset_x_sim.sh [patch]
# With a patch, the RTL is copied under the build folder and patched there before the run.
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "reset_x: $*" >&2
  echo "RESET_X FAIL"
  exit 1
}

patch_file=${1:-}
build=build/gate/reset_x
if [ -n "$patch_file" ]; then
  build=build/gate/reset_x_$(basename "$patch_file" .patch)
fi

# tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "design.json not found"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
for file in $rtl sim/gate/reset_x_tb.sv sim/models/ICGx1_ASAP7_75t_R.sv \
            sim/models/fakeram7_256x256.sv sim/models/fakeram_256x128.sv $patch_file; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$build"
mkdir -p "$build/rtl"

# patched copy
if [ -n "$patch_file" ]; then
  cp -r rtl "$build/"
  patch -s -p1 -d "$build" < "$patch_file" > "$build/patch.log" 2>&1 \
    || { cat "$build/patch.log" >&2; fail "$patch_file does not apply"; }
  sources=""
  for file in $rtl; do
    sources="$sources $build/$file"
  done
else
  sources=$rtl
fi

# Icarus takes no unpacked array parameters, so the activation tables become package variables
# with the same values. Nothing writes them.
package=$(echo $sources | tr ' ' '\n' | grep 'lstm_act_pkg.sv$') || fail "lstm_act_pkg.sv is not in design.json"
tables=$(grep -c "localparam .*\] [A-Z_]* \[[0-9]*:[0-9]*\] = '{" "$package")
[ "$tables" -gt 0 ] || fail "no table found in $package"
sed -E "s/localparam (.*\] [A-Z_]+ \[[0-9]+:[0-9]+\] = '\{)/\1/" "$package" > "$build/rtl/lstm_act_pkg.icarus.sv"
left=$(grep -c "localparam" "$build/rtl/lstm_act_pkg.icarus.sv")
[ "$left" -eq 0 ] || fail "$left parameters of $package left in a form Icarus may not read"
sources=$(echo $sources | sed "s#[^ ]*lstm_act_pkg.sv#$build/rtl/lstm_act_pkg.icarus.sv#")

# compile and run
iverilog -g2012 -gno-assertions -s reset_x_tb -o "$build/reset_x.vvp" \
  $sources sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_256x256.sv sim/models/fakeram_256x128.sv \
  sim/gate/reset_x_tb.sv > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$build/compile.log" | head -20 >&2; fail "Icarus compile failed"; }

start=$(date +%s)
timeout 900 vvp -n "$build/reset_x.vvp" > "$build/run.log" 2>&1
status=$?
grep -E '^(FAIL|rst_n|control|[0-9]+ control)' "$build/run.log"
[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $build/run.log"
verdict=$(grep -E '^RESET_X (PASS|FAIL)$' "$build/run.log" | tail -1)
echo "${verdict:-no verdict} in $(( $(date +%s) - start )) s"
[ "$verdict" = "RESET_X PASS" ]
