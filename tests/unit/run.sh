#!/bin/sh
# Unit testbenches of the tile stages
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl="$here/../../rtl"
work=$(mktemp -d)
status=0

for unit in tok_classify tok_boundary tok_crc_lane; do
  if ! iverilog -g2012 -o "$work/$unit" "$rtl/$unit.v" "$here/tb_$unit.v"; then
    echo "FAIL $unit does not compile"
    status=1
    continue
  fi
  vvp -n "$work/$unit" | tee "$work/$unit.log" | grep -E "PASS|FAIL|passed"
  if ! grep -q "^[0-9]* passed, 0 failed" "$work/$unit.log"; then
    status=1
  fi
done

rm -rf "$work"
exit $status
