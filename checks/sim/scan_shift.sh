#!/bin/sh
# Scan shift through every chain of tok_tile and of tok_top on their netlists
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
CHECK="SCAN SHIFT"
. checks/sim/common.sh

tile=${TILE_NETLIST:-build/tok_tile/results/asap7/tok_tile/lanes4/6_final.v}
top=${TOP_NETLIST:-build/tok_top/results/asap7/tok_top/base/6_final.v}
work=${SIM_WORK:-build/sim}/scan_shift
levels="tile top"
simulator=""
while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
command -v python3 > /dev/null || fail "python3 is not installed"
mkdir -p "$work"

tile_v=$work/tile.v
netlist_verilog "$tile" "$tile_v"
echo "tile netlist $tile"
top_v=""
case $levels in
  *top*)
    top_v=$work/top.v
    netlist_verilog "$top" "$top_v"
    echo "top netlist  $top"
    ;;
esac

status=0
for level in $levels; do
  # Icarus runs the kit's own models on the tile. The top is too large for it, so Verilator runs it.
  sim=$simulator
  if [ -z "$sim" ]; then
    sim=icarus
    [ "$level" = top ] && sim=verilator
  fi
  trace=$work/chains_$level.txt
  if [ "$level" = top ]; then
    python3 checks/sim/netlist.py chains --tile "$tile_v" --top "$top_v" --output "$trace" > "$work/trace_$level.log"
  else
    python3 checks/sim/netlist.py chains --tile "$tile_v" --output "$trace" > "$work/trace_$level.log"
  fi
  traced=$?
  sed "s/^/  trace: /" "$work/trace_$level.log"
  [ -s "$trace" ] || fail "the netlist trace wrote nothing for $level"

  define=""
  models="$tile_v"
  if [ "$level" = top ]; then
    define=SCAN_TOP
    models="tb/models/fakeregfile_64x64.v $top_v $tile_v"
  fi
  start=$(date +%s)
  case $sim in
    icarus)
      command -v iverilog > /dev/null || fail "iverilog is not installed"
      kit_library "$work/cells"
      # shellcheck disable=SC2086
      iverilog -g2012 ${define:+-D$define} -o "$work/scan_$level.vvp" checks/sim/scan_shift_tb.sv "$library" $models \
        > "$work/build_$level.log" 2>&1 || fail "the $level simulation does not build, see $work/build_$level.log"
      timeout 1800 vvp -n "$work/scan_$level.vvp" +trace="$trace" > "$work/run_$level.log" 2>&1
      ;;
    verilator)
      command -v verilator > /dev/null || fail "verilator is not installed"
      verilator_library "$work/cells"
      # shellcheck disable=SC2086
      verilator --binary --timing ${define:+-D$define} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module scan_shift_tb -Mdir "$work/obj_$level" -o scan_$level -j 4 \
        checks/sim/scan_shift_tb.sv "$library" $models > "$work/build_$level.log" 2>&1 \
        || fail "the $level simulation does not build, see $work/build_$level.log"
      timeout 1800 "$work/obj_$level/scan_$level" +trace="$trace" > "$work/run_$level.log" 2>&1
      ;;
    *)
      fail "unknown simulator $sim"
      ;;
  esac
  seconds=$(( $(date +%s) - start ))
  grep -e '^chain' -e '^shift cycles' "$work/run_$level.log" | sed "s/^/  $level: /"
  verdict=$(grep '^SCAN SHIFT' "$work/run_$level.log" | tail -n 1)
  if [ "$verdict" = "SCAN SHIFT PASS" ] && [ $traced -eq 0 ]; then
    echo "$level: shift through every chain passed ($sim, $seconds s)"
  else
    echo "$level: ${verdict:-no verdict, see $work/run_$level.log}${verdict:+ ($sim, $seconds s)}"
    [ $traced -eq 0 ] || echo "$level: the netlist trace found faults"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  fail "see $work"
fi
echo "SCAN SHIFT PASS"
