# Scan chains by location, after global placement, and each top scan port
# moved under its chain's end
#
# The pins are placed before the chains exist, so the pin placer sets the scan
# ports anywhere on the south edge. Left there (run repairs-b), chain 51 ended
# in the north-east corner on a port at the south-west corner, and repair
# buffered that connection across the tile column: 349 ps of slew at one load
# against the kit's 320 ps. Stitched ahead of pin placement instead (run
# repairs-d), the chains kept the order of the placement without pins, which
# the full placement broke up into long scan hops on port registers' outputs.
# So the chains are stitched here in their final locations, and each scan port
# then moves to the free track of its edge nearest its chain's first or last
# flop.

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

# Move a port's pin along the south edge to the free track of its layer that
# lies nearest x (dbu), keeping its layer and shape.
proc move_pin_under {port_name x} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "move_pin_under: $port_name has not one pin with one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$box yMin] != [[$block getDieArea] yMin]} {
    error "move_pin_under: $port_name is not on the south edge"
  }
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin count step
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] eq $layer && [$shape yMin] == [$box yMin]} {
          dict set taken [expr {([$shape xMin] + $half - $origin) / $step}] 1
        }
      }
    }
  }
  set target [expr {round(double($x - $origin) / $step)}]
  set target [expr {min(max($target, 1), $count - 2)}]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach track [list [expr {$target - $offset}] [expr {$target + $offset}]] {
      if {$track >= 1 && $track <= $count - 2 && ![dict exists $taken $track]} {
        set center [expr {$origin + $track * $step}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set y [$box yMin]
        odb::dbBPin_destroy [lindex $bpins 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$center - $half}] $y [expr {$center + $half}] [expr {$y + $height}]
        $bpin setPlacementStatus PLACED
        return
      }
    }
  }
  error "move_pin_under: no free track on [$layer getName] for $port_name"
}

# A chain's ports under its first and last flops, then the chain itself.
proc stitch_chain_under {chain flops} {
  move_pin_under "scan_in\[$chain\]" [lindex [[lindex $flops 0] getLocation] 0]
  move_pin_under "scan_out\[$chain\]" [lindex [[lindex $flops end] getLocation] 0]
  stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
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
  stitch_chain_under $chain [end_on_reset_flop $flops]
  incr chain
}

# pclk chain
stitch_chain_under 60 [end_on_reset_flop [snake_order [scan_flops_of pclk] 2.16]]
