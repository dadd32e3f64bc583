#!/bin/bash
# Flat timing of tok_top at SS and FF, modes func and shift
set -u
cd "$(dirname "$0")/../.."

usage() {
  cat <<EOF
usage: checks/timing/flat_timing.sh [options]
  --top-netlist FILE   top's final netlist (build/signoff/tok_top/layout/final.v)
  --tile-netlist FILE  tile's final netlist (build/signoff/tok_tile/layout/final.v)
  --top-spef FILE      top's SPEF, CORNER replaced by the corner (build/signoff/tok_top/parasitics/CORNER.spef)
  --tile-spef FILE     tile's SPEF, likewise (build/signoff/tok_tile/parasitics/CORNER.spef)
  --no-spef            development run on netlists without parasitics, which never passes
  --corners "SS FF"    --modes "func shift"    --out build/flat_timing
EOF
  exit 2
}

top_netlist=build/signoff/tok_top/layout/final.v
tile_netlist=build/signoff/tok_tile/layout/final.v
top_spef=build/signoff/tok_top/parasitics/CORNER.spef
tile_spef=build/signoff/tok_tile/parasitics/CORNER.spef
corners="SS FF"
modes="func shift"
out=build/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift ;;
    --tile-netlist) tile_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --tile-spef) tile_spef=$2; shift ;;
    --no-spef) top_spef=""; tile_spef="" ;;
    --corners) corners=$2; shift ;;
    --modes) modes=$2; shift ;;
    --out) out=$2; shift ;;
    *) usage ;;
  esac
  shift
done

if ! command -v sta >/dev/null; then
  echo "FAIL sta is not on PATH"
  exit 1
fi

# one session a corner and mode
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
summary=()
status=0
for corner in $corners; do
  for mode in $modes; do
    run=$out/${corner}_$mode
    mkdir -p "$run"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$run FLAT_LIBERTY=$out/liberty \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
      FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_TILE_SPEF=${tile_spef//CORNER/$corner} \
      timeout 1800 sta -no_splash -threads 4 -exit checks/timing/flat_timing.tcl >"$run/flat_timing.log" 2>&1
    code=$?
    grep -E '^(flat_timing|linking|parasitics|slack|clock arrival|port budgets|  )' "$run/flat_timing.log"
    verdict=$(grep -E "^flat_timing $corner $mode: " "$run/flat_timing.log" | tail -n 1)
    if [ -z "$verdict" ]; then
      verdict="flat_timing $corner $mode: FAIL (sta stopped with code $code, see $run/flat_timing.log)"
      echo "$verdict"
      tail -n 5 "$run/flat_timing.log"
    fi
    summary+=("$verdict")
    case $verdict in
      *PASS) ;;
      *"NO VERDICT"*) [ $status -eq 0 ] && status=2 ;;
      *) status=1 ;;
    esac
  done
done

echo
printf '%s\n' "${summary[@]}"
exit $status
