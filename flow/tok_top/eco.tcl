# ECO on the routed top: threshold swaps for setup, delay-cell swaps for hold

# The routed database of the base variant is copied in as 5_route.odb, with its
# SDC and the flow's extraction, by the top-eco target. A swap to the SLVT cell
# of the same size keeps the footprint and the pins, so no wire changes and the
# extraction stays valid.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TOK_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_route.spef

proc eco_report {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

eco_report before

# Sign-off read up to 6.5 ps less setup slack than the flow (run top-route-n),
# so every path within the margin is treated.
set margin $::env(TOP_ECO_SETUP_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped [dict create]

# Flops and clock cells keep their flavour, and hold buffers their delay.
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|tok_tile|fakeregfile)} $master]} {
    return 0
  }
  if {[regexp {(^|/)(clkbuf|clk_|delaybuf|hold)} [$inst getName]]} {
    return 0
  }
  return [regexp {_ASAP7_75t_(L|R)$} $master]
}

for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $swapped [$inst getName]] || ![swappable $inst]} {
        continue
      }
      set master [$inst getMaster]
      regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster
      set target [$db findMaster $faster]
      if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} {
        continue
      }
      dict set swapped [$inst getName] [list [$master getName] $faster]
      $inst swapMaster $target
      incr count
    }
  }
  puts "eco round $round: [llength $paths] paths within $margin ps, $count cells swapped to SLVT"
}

foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] from to
  puts "eco swap: $name $from -> $to"
}

# Hold: on each path within the hold margin, a BUFx2 hold buffer becomes the
# delay cell HB2xp67 of its flavour. The two have one outline, HB2xp67's A
# holds BUFx2's A, and its Y is BUFx2's Y without the left halves of its two
# stubs. A buffer is changed only where the pin under each via's pad stays the
# same and the new cell's other metal near the pad is the old cell's, so no
# wire changes. The swap is undone where a path through the cell would then
# miss the setup margin.
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set hold_swapped [dict create]

# The M1 pads of the vias from M1 of the net inside the instance, as boxes in
# the master's frame; a wire on M1 anywhere in the net gives M1wire.
proc pads_on {inst net} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [expr {[$box xMax] - $x0}]
  set height [expr {[$box yMax] - $y0}]
  set orient [$inst getOrient]
  set pads {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco hold: net [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set started 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    # A path starts on a layer at a point; a second point before any via
    # makes a segment on that layer.
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set started 0
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$started && $layer eq "M1"} {
        return M1wire
      }
      set started 1
      continue
    }
    set started 0
    if {$op != $odb::dbWireDecoder_TECH_VIA} {
      continue
    }
    set via [$decoder getTechVia]
    if {[[$via getBottomLayer] getName] ne "M1"} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$x < $x0 || $x > $x0 + $width || $y < $y0 || $y > $y0 + $height} {
      continue
    }
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set left [expr {$x - $x0 + [$shape xMin]}]
      set right [expr {$x - $x0 + [$shape xMax]}]
      set bottom [expr {$y - $y0 + [$shape yMin]}]
      set top [expr {$y - $y0 + [$shape yMax]}]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top}
        MY {lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right}
        R180 {
          lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
          lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
        }
        default {error "eco hold: [$inst getName] has orientation $orient"}
      }
      lappend pads [list $left $bottom $right $top]
    }
  }
  return $pads
}

# M1 boxes of a master: those of one pin, or those of every other pin and the
# obstructions
proc m1_boxes {master pin {others 0}} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {([$mterm getName] eq $pin) == $others} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M1"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  if {$others} {
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M1"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc overlap {a b} {
  lassign $a l1 b1 r1 t1
  lassign $b l2 b2 r2 t2
  set l [expr {max($l1, $l2)}]
  set b [expr {max($b1, $b2)}]
  set r [expr {min($r1, $r2)}]
  set t [expr {min($t1, $t2)}]
  if {$l > $r || $b > $t} {
    return {}
  }
  return [list $l $b $r $t]
}

proc inside {a b} {
  lassign $a l1 b1 r1 t1
  lassign $b l2 b2 r2 t2
  return [expr {$l1 >= $l2 && $b1 >= $b2 && $r1 <= $r2 && $t1 <= $t2}]
}

# A pad keeps the pin it had where the part of the old pin under it lies on
# the new pin, and where within 36 nm of the pad (twice M1's spacing) the new
# cell's other M1 is also the old cell's.
proc hold_swappable {inst target} {
  foreach pin {A Y} {
    set pads [pads_on $inst [[$inst findITerm $pin] getNet]]
    if {$pads eq "M1wire"} {
      return 0
    }
    if {[llength $pads] == 0} {
      error "eco hold: no via found on [$inst getName]/$pin"
    }
    set old [m1_boxes [$inst getMaster] $pin]
    set new [m1_boxes $target $pin]
    set others_old [m1_boxes [$inst getMaster] $pin 1]
    set others_new [m1_boxes $target $pin 1]
    foreach pad $pads {
      set touched 0
      foreach box $old {
        set part [overlap $pad $box]
        if {$part eq ""} {
          continue
        }
        set touched 1
        set covered 0
        foreach cover $new {
          if {[inside $part $cover]} {
            set covered 1
          }
        }
        if {!$covered} {
          return 0
        }
      }
      if {!$touched} {
        error "eco hold: a via of [$inst getName]/$pin at $pad misses its own pin"
      }
      lassign $pad left bottom right top
      set halo [list [expr {$left - 36}] [expr {$bottom - 36}] [expr {$right + 36}] [expr {$top + 36}]]
      foreach box $others_new {
        set part [overlap $halo $box]
        if {$part eq ""} {
          continue
        }
        set same 0
        foreach kept $others_old {
          if {[inside $part $kept]} {
            set same 1
          }
        }
        if {!$same} {
          return 0
        }
      }
    }
  }
  return 1
}

for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
               -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # The candidates first, since a timing query after a swap frees the paths
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $hold_swapped [$inst getName]] \
          && [regexp {^BUFx2_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]} {
        dict set candidates [$inst getName] $cell
      }
    }
  }
  set count 0
  dict for {name cell} $candidates {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    regexp {^BUFx2_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
    set target [$db findMaster HB2xp67_ASAP7_75t_$flavour]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} {
      error "eco hold: no HB2xp67 of BUFx2's outline in flavour $flavour"
    }
    if {![hold_swappable $inst $target]} {
      puts "eco hold: $name kept, its connections do not all land on HB2xp67's pins"
      continue
    }
    $inst swapMaster $target
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set through [find_timing_paths -path_delay max -through $output]
    if {[llength $through] == 0} {
      error "eco hold: no timed path through $name"
    }
    set setup [get_property [lindex $through 0] slack]
    if {$setup < $margin} {
      $inst swapMaster $master
      puts "eco hold: $name kept, setup through it would read [format %.1f $setup] ps"
      continue
    }
    dict set hold_swapped $name [list [$master getName] [$target getName]]
    incr count
  }
  puts "eco hold round $round: [llength $paths] paths within $hold_margin ps of hold, $count buffers changed to HB2xp67"
}

foreach name [lsort [dict keys $hold_swapped]] {
  lassign [dict get $hold_swapped $name] from to
  puts "eco hold swap: $name $from -> $to"
}
eco_report after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
