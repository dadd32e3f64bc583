#!/bin/sh
# Four-state power-cycle simulation of tok_top on its gate-level netlists
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
CHECK=FOUR-STATE
. checks/sim/common.sh

top=${TOP_NETLIST:-build/tok_top/results/asap7/tok_top/base/6_final.v}
tile=${TILE_NETLIST:-build/tok_tile/results/asap7/tok_tile/lanes4/6_final.v}
work=${SIM_WORK:-build/sim}/four_state
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --tile) tile=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
echo "top netlist  $top"
echo "tile netlist $tile"

kit_library "$work/cells"
top_v=$work/top.v
tile_v=$work/tile.v
netlist_verilog "$top" "$top_v"
netlist_verilog "$tile" "$tile_v"
python3 checks/sim/four_state_cases.py "$work" || fail "the model wrote no cases"
python3 checks/sim/netlist.py probes --top "$top_v" --tile "$tile_v" --output "$work" || fail "no flops found"

start=$(date +%s)
if ! iverilog -g2012 -o "$work/four_state.vvp" -I "$work" checks/sim/four_state_tb.sv "$library" \
    tb/models/fakeregfile_64x64.v "$top_v" "$tile_v" > "$work/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/build.log" | head -n 5
  fail "the simulation does not build, see $work/build.log"
fi
timeout 1800 vvp -n "$work/four_state.vvp" +cases="$work" ${NOTICE_NS:+"+notice_ns=$NOTICE_NS"} > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v '\$finish called' "$work/run.log" | head -n 40
verdict=$(grep -e '^FOUR-STATE' "$work/run.log" | tail -n 1)
if [ -z "$verdict" ]; then
  fail "the simulation ended without a verdict (status $status), see $work/run.log"
fi
if [ $status -ne 0 ] || [ "$verdict" != "FOUR-STATE PASS" ]; then
  fail "$(grep -c '^ERROR' "$work/run.log") errors, see $work/run.log"
fi
echo "FOUR-STATE PASS in $seconds s"
