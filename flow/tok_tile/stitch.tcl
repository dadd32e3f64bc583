# Scan chains by location, after global placement

# Six chains, one for each sixth of the tile from west to east, each snaking
# north from the scan ports on the south edge.
set flops [scan_flops_of clk]
set by_x {}
foreach flop $flops {
  lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set columns {}
foreach item [lsort -integer -index 0 $by_x] {
  lappend columns [lindex $item 1]
}

set chain 0
foreach column [split_evenly $columns 6] {
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [snake_order $column 2.16]
  incr chain
}
