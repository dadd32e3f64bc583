# Scan chains by location, after the global placement without pins
#
# Pin placement comes next, so each scan port goes to the south edge near the
# buffer that stands beside its chain's first or last flop. Stitched after the
# pins instead (run repairs-b), chain 51 ended in the north-east corner on a
# port at the south-west corner, and repair buffered the connection straight
# across the tile column: legalized off the column, one buffer drove 30 fF of
# wire, 349 ps of slew at its load against the kit's 320 ps limit.

set block [ord::get_db_block]
set blocks [block_instances]
set tile_master [lsearch -inline -not -glob [dict keys $blocks] fakeregfile*]
set tiles [dict get $blocks $tile_master]
set column_left [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMin}]] 0]
set column_right [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMax}]] end]
set column_bottom [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] yMin}]] 0]
set column_middle [expr {($column_left + $column_right) / 2}]

# A chain's last flop drives its scan_out port in functional mode as well, so
# it must be known once the resets have been applied, and a synchronizer's
# first stage must not end a chain, where scan_out would read it. The chain
# therefore ends on the flop nearest its end that synthesis mapped from a
# register with a synchronous reset taking priority over any enable ($_SDFF_
# or $_SDFFE_ in its name, not $_SDFFCE_) and whose clock is not gated; that
# flop moves to the end.
proc end_on_reset_flop {flops} {
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    set flop [lindex $flops $k]
    set name [$flop getName]
    if {[regexp {\$_SDFFE?_} $name] && ![string match *sync*meta* $name] \
        && [ungated_clock [[$flop findITerm CLK] getNet]]} {
      return [concat [lreplace $flops $k $k] [list $flop]]
    }
  }
  error "end_on_reset_flop: none of the chain's [llength $flops] flops has a reset on an ungated clock"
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
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [end_on_reset_flop $flops]
  incr chain
}

# pclk chain
set flops [end_on_reset_flop [snake_order [scan_flops_of pclk] 2.16]]
stitch_chain {scan_in[60]} {scan_out[60]} $flops
