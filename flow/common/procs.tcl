# Procedures shared by the tile and the top

# Cell area of the block once every flop is a scan flop, in um2.
proc scan_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The kit's scan flop for a plain rising-edge flop, or nothing.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    return "SDFHx${drive}_ASAP7_75t_$flavor"
  }
  return ""
}

# Replace every plain rising-edge flop by its scan twin. The twin keeps the name,
# place and connections, its SE pin joins the scan enable port, and SI takes the
# flop's own QN until the chains are stitched, so no input floats.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $connections QN]
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops now scan flops"
  return $swapped
}

# Ports whose names match any of the glob patterns.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}


# Hardened blocks of the design, by master: {master {instances}}, instances in
# dictionary order of their names.
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend found [$master getName] $inst
    }
  }
  dict for {master insts} $found {
    dict set found $master [lsort -command compare_names $insts]
  }
  return $found
}

proc compare_names {a b} {
  set order [lsort -dictionary [list [$a getName] [$b getName]]]
  if {[$a getName] eq [$b getName]} {
    return 0
  }
  return [expr {[lindex $order 0] eq [$a getName] ? -1 : 1}]
}

# Lower left corners, in um, of the tile column and of the text SRAMs beside it.
# Tile i sits in row i from the south; SRAM i sits in its row, flush with the
# core's east edge. Rows keep a pitch on the 2.16 um grid shared by the M4
# tracks and the cell rows, so every tile's pins land on the top's tracks.
proc column_plan {tile_width tile_height sram_width sram_height count} {
  set margin $::env(TOP_CORE_MARGIN)
  set grid 2.16
  set tile_x [expr {round(($margin + $::env(TOP_WEST_STRIP)) / 0.432) * 0.432}]
  set tile_y [expr {round(($margin + $::env(TOP_SOUTH_STRIP)) / $grid) * $grid}]
  set pitch [expr {round(($tile_height + $::env(TOP_CHANNEL)) / $grid) * $grid}]
  set core_right [expr {ceil(($tile_x + $tile_width + $::env(TOP_EAST_STRIP) - $margin) / 0.054) * 0.054 + $margin}]
  set column_top [expr {$tile_y + ($count - 1) * $pitch + $tile_height}]
  set core_top [expr {ceil(($column_top + $::env(TOP_NORTH_STRIP) - $margin) / 0.54) * 0.54 + $margin}]
  set plan [dict create die [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    core [list $margin $margin $core_right $core_top]]
  for {set i 0} {$i < $count} {incr i} {
    set y [expr {$tile_y + $i * $pitch}]
    dict lappend plan tiles [list $tile_x $y]
    set sram_y [expr {round(($y + ($tile_height - $sram_height) / 2.0) / $grid) * $grid}]
    dict lappend plan srams [list [expr {$core_right - $sram_width}] $sram_y]
  }
  return $plan
}

# Size in um of a master.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Clock port that reaches a clock net through clock gates and buffers, or "".
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops clocked from a port, in no particular order.
proc scan_flops_of {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_source [[$inst findITerm CLK] getNet]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in a snake through bands of the given height, west to east in even
# bands and back in odd ones, starting at the south.
proc snake_order {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A list cut into count runs whose lengths differ by one at most.
proc split_evenly {items count} {
  set runs {}
  set total [llength $items]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    lappend runs [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# A buffer between two nets, placed at the port's pin, or beside the cell near
# where the port has no pin yet (a stitch ahead of pin placement, whose placer
# then puts the pin near the buffer).
proc port_buffer {name port_name input_net output_net {near ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pins [[$block findBTerm $port_name] getBPins]
  if {[llength $pins] > 0} {
    set box [[lindex $pins 0] getBBox]
    lassign [list [$box xMin] [$box yMin]] x y
  } elseif {$near ne ""} {
    lassign [$near getLocation] x y
  } else {
    error "port_buffer: $port_name has no pin and no cell to stand beside"
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch flops into one chain from scan_in_port to scan_out_port. SDFH has QN
# only, so every flop inverts the shifted bit. The tie cell that held the
# output port low in the netlist goes, and each port gets a buffer.
proc stitch_chain {scan_in_port scan_out_port flops} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $scan_in_port] getNet]
  set tag [string map {[ _ ] ""} $scan_in_port]
  set previous [odb::dbNet_create $block "${tag}_chain"]
  port_buffer "${tag}_buffer" $scan_in_port $in_net $previous [lindex $flops 0]

  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[string map {\\ "" [ _ ] _ . _ / _} [$flop getName]]_scan_qn"]
      $qn connect $previous
    }
  }

  set out_net [[$block findBTerm $scan_out_port] getNet]
  remove_tie_driver $out_net
  set tag [string map {[ _ ] ""} $scan_out_port]
  port_buffer "${tag}_buffer" $scan_out_port $previous $out_net [lindex $flops end]
  set drivers [llength [lsearch -all [lmap iterm [$out_net getITerms] {$iterm isOutputSignal}] 1]]
  if {$drivers != 1} {
    error "stitch_chain: $scan_out_port has $drivers drivers"
  }
  puts "stitch_chain: $scan_in_port to $scan_out_port, [llength $flops] flops"
}

# The driver that holds a scan output low in the netlist: a tie cell, either
# on the port's net or behind buffers (ahead of placement, synthesis's port
# buffer still stands there). Each buffer and tie cell goes with the net that
# only it used. Any other driver is an error.
proc remove_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      set loads [lsearch -all [lmap other [$input getITerms] {$other isInputSignal}] 1]
      if {[llength $loads] == 0 && [llength [$input getBTerms]] == 0} {
        remove_tie_driver $input
        odb::dbNet_destroy $input
      } else {
        error "remove_tie_driver: [$inst getName]'s input [$input getName] has other loads"
      }
    } else {
      error "remove_tie_driver: [$net getName] is driven by [$inst getName] ($master), not a tie cell"
    }
  }
}

# Whether a clock net reaches its port through buffers alone.
proc ungated_clock {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The ungated clock leaf net whose buffer lies nearest a point, in dbu.
proc nearest_clock_leaf {x y} {
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops || ![ungated_clock $net]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Taps that lie in no row go, and every row without a tap gets one at its west
# end.
proc retap_rows {} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set boxes [lmap row [$block getRows] {$row getBBox}]
  set taps {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$y == [$box yMin] && $x >= [$box xMin] && $x + [$tap_master getWidth] <= [$box xMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend taps [list $x $y]
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    foreach tap $taps {
      lassign $tap x y
      if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
    if {!$tapped} {
      set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
      $tap setOrient [$row getOrient]
      $tap setLocation [$box xMin] [$box yMin]
      $tap setPlacementStatus FIXED
      incr added
    }
  }
  puts "retap_rows: $removed taps outside rows removed, $added added"
}

# A placed buffer from a net, returning the net that it drives.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}
