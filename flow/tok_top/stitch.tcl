# Scan chains by location, after global placement

set block [ord::get_db_block]
set blocks [block_instances]
set tile_master [lsearch -inline -not -glob [dict keys $blocks] fakeregfile*]
set tiles [dict get $blocks $tile_master]
set column_left [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMin}]] 0]
set column_right [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMax}]] end]
set column_bottom [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] yMin}]] 0]
set column_middle [expr {($column_left + $column_right) / 2}]

# A synchronizer's first stage must not end a chain, where scan_out would read
# it: the last two flops change places.
proc last_not_synchronizer {flops} {
  if {[string match *sync*meta* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

# clk chains
# The clk flops sit in the west, east and south strips. One path runs north up
# the west strip, south down the east strip and west along the south strip,
# and twelve chains cut it into equal runs.
set west {}
set east {}
set south {}
foreach flop [scan_flops_of clk] {
  lassign [$flop getLocation] x y
  if {$y < $column_bottom} {
    lappend south $flop
  } elseif {$x < $column_middle} {
    lappend west $flop
  } else {
    lappend east $flop
  }
}
set path [concat [snake_order $west 2.16] [lreverse [snake_order $east 2.16]] [lreverse [snake_order $south 2.16]]]
set chain 48
foreach flops [split_evenly $path 12] {
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [last_not_synchronizer $flops]
  incr chain
}

# pclk chain
set flops [last_not_synchronizer [snake_order [scan_flops_of pclk] 2.16]]
stitch_chain {scan_in[60]} {scan_out[60]} $flops
