# Floorplan, scan, Vt and layer targets, checked on a placed or routed database and the flow's settings

set failures 0
set skipped 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "  pass  $what"
  } else {
    puts "  FAIL  $what"
    incr failures
  }
}

proc not_run {what} {
  global skipped
  puts "  not run  $what"
  incr skipped
}

# settings from the level's config.mk
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}

# inputs
foreach name {CHECK_ODB CHECK_CONFIG CHECK_TILE_ODB} {
  if {$name eq "CHECK_TILE_ODB" && ![info exists ::env($name)]} {
    continue
  }
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check_floorplan: FAIL, $name names no readable file"
    exit 1
  }
}

set settings [read_settings $::env(CHECK_CONFIG)]
read_db $::env(CHECK_ODB)
source flow/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
puts "check_floorplan: $level from $::env(CHECK_ODB)"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Edge of the die that a port's pin lies on.
proc pin_edge {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 50} { return west }
      if {$x >= [$die xMax] - 50} { return east }
      if {$y <= [$die yMin] + 50} { return south }
      if {$y >= [$die yMax] - 50} { return north }
      return inside
    }
  }
  return unplaced
}

proc pin_center_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ports matching patterns whose pins are not on one of the edges.
proc check_sides {patterns edges} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        set edge [pin_edge $bterm]
        if {$edge ni $edges} {
          lappend wrong "[$bterm getName]:$edge"
        }
        break
      }
    }
  }
  verdict [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins [join $patterns { }] on [join $edges { or }] [lrange $wrong 0 4]"
}

# Utilization as sign-off counts it: cells, taps and macros over the core.
proc utilization {} {
  global block core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Highest routing layer that any signal pin uses.
proc top_pin_layer {} {
  global block
  set top 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $top
}

# Every flop but the asynchronous-clear ones in reset synchronizers is a scan flop.
proc check_scan {} {
  global block
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      incr scan
    } elseif {[regexp {^DFF(H|L)Q} $name]} {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2]"
}


# Chains as stitched: each from its scan_in port through SI pins and any
# repair buffers, inverters or delay cells to its scan_out port, at most 800 flops, one clock, not
# ending on a synchronizer's first stage, and every scan flop in one chain.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set nets $following
  }
  return $found
}

proc check_chains {first last} {
  global block
  set chained {}
  for {set k $first} {$k <= $last} {incr k} {
    set port "scan_in\[$k\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      verdict 0 "chain $k: no port $port"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set ending ""
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        set ending "branches to [llength $next] places after [llength $flops] flops"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set ending $item
        break
      }
      if {[dict exists $chained [$item getName]]} {
        set ending "meets a flop twice"
        break
      }
      dict set chained [$item getName] $k
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    }
    set clocks [lsort -unique [lmap flop $flops {clock_source [[$flop findITerm CLK] getNet]}]]
    set last_flop [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    verdict [expr {$ending eq "scan_out\[$k\]" && [llength $flops] > 0 && [llength $flops] <= 800 \
      && [llength $clocks] == 1 && ![string match *sync*meta* $last_flop]}] \
      "chain $k: [llength $flops] flops on [join $clocks ,] to $ending, last $last_flop"
  }
  set loose 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
      incr loose
    }
  }
  verdict [expr {$loose == 0}] "$loose scan flops in no chain"
}

# tile
proc check_tile {} {
  global die
  puts "outline, utilization and layers"
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr {$width / $height}]
  verdict [expr {abs($ratio - 2.0) <= 0.02}] [format "outline %.2f x %.2f um, %.3f:1 (2:1)" $width $height $ratio]
  verdict [expr {abs([setting TILE_ASPECT] - 2.0) < 1e-6}] "setting TILE_ASPECT [setting TILE_ASPECT] (2)"
  # The 54% holds for the routed tile. A placed tile is held to 54% less the
  # growth from placement to routing that the outline was sized with.
  set used [utilization]
  if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"} {
    verdict [expr {abs($used - 54.0) <= 2.0}] [format "routed utilization %.1f%% (54 +- 2)" $used]
  } else {
    set target [expr {54.0 / [setting TILE_ROUTED_GROWTH]}]
    verdict [expr {abs($used - $target) <= 2.0}] \
      [format "placed utilization %.1f%% (%.1f +- 2, 54%% routed over a growth of %s)" $used $target [setting TILE_ROUTED_GROWTH]]
  }
  verdict [expr {abs([setting TILE_UTILIZATION] - 54.0) <= 2.0}] "setting TILE_UTILIZATION [setting TILE_UTILIZATION] (54 +- 2)"
  verdict [expr {[setting MAX_ROUTING_LAYER] eq "M6"}] "setting MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (M6)"
  verdict [expr {[top_pin_layer] <= [layer_index M6]}] "signal pins at or below M6"
  check_supply_pins M6

  puts "pin edges"
  check_sides {in_* clk} {west}
  check_sides {desc_* acc_valid txt_w_* idle} {east}
  check_sides {cfg_* rst_n test_mode scan_*} {south west}

  puts "scan"
  check_scan
  check_chains 0 5
}

# The block's supply pins lie on one layer.
proc check_supply_pins {layer} {
  global block
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  verdict [expr {[dict keys $layers] eq [list $layer]}] "supply pins on [dict keys $layers] ($layer)"
}

# top
proc check_top {} {
  global block core die
  puts "macros"
  set tiles {}
  set rams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[string match fakeregfile* [$master getName]]} {
      lappend rams $inst
    } else {
      lappend tiles $inst
    }
  }
  verdict [expr {[llength $tiles] == 8 && [llength $rams] == 8}] "[llength $tiles] tiles and [llength $rams] text SRAMs (8 and 8)"
  foreach ram $rams {
    set box [$ram getBBox]
    verdict [expr {[$ram getOrient] eq "R0" && [$box xMax] == [$core xMax]}] \
      "[$ram getName] [$ram getOrient] at x [um [$box xMax]] (R0, flush with the core's east edge [um [$core xMax]])"
  }

  puts "tile column"
  set rows {}
  foreach tile $tiles {
    set box [$tile getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$tile getName]]
  }
  set rows [lsort -integer -index 0 $rows]
  set left [lsort -unique [lmap row $rows {lindex $row 2}]]
  verdict [expr {[llength $left] == 1}] "tiles in one column (west edges [lmap x $left {um $x}])"
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set channel [um [expr {[lindex $rows $i 0] - [lindex $rows [expr {$i - 1}] 1]}]]
    verdict [expr {$channel >= 0 && $channel <= 12.0}] [format "channel below %s %.2f um (12 at most)" [lindex $rows $i 3] $channel]
  }

  puts "layers"
  verdict [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] "setting MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (M7)"
  verdict [expr {[top_pin_layer] <= [layer_index M7]}] "signal pins at or below M7"

  puts "pin edges"
  check_sides {apb_* presetn pclk rst_n test_mode scan_* tok_pwr_*} {south}
  check_sides {s_axis_*} {west}
  check_sides {m_desc_* txt_*} {east}
  check_sides {clk} {west}
  check_rows $rows

  puts "scan"
  check_scan
  check_chains 48 60
}

# Stream, link and text port pins of tile i lie within tile i's row.
proc check_rows {rows} {
  global block
  set bottoms [lmap row $rows {lindex $row 0}]
  set tops [lmap row $rows {lindex $row 1}]
  set count [llength $rows]
  set wrong {}
  set checked 0
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
      dict incr widths $bus
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s_axis_\w+|m_desc_\w+|txt_\w+)\[(\d+)\]$} $name -> bus bit]} {
      continue
    }
    set width [dict get $widths $bus]
    set row [expr {$bit / ($width / $count)}]
    set y [pin_center_y $bterm]
    set low [expr {$row == 0 ? -1e12 : [lindex $tops [expr {$row - 1}]]}]
    set high [expr {$row == $count - 1 ? 1e12 : [lindex $bottoms [expr {$row + 1}]]}]
    incr checked
    if {$y < $low || $y > $high} {
      lappend wrong $name
    }
  }
  verdict [expr {$checked > 0 && [llength $wrong] == 0}] "$checked stream, link and text pins at their tile's row [lrange $wrong 0 4]"
}

# legal placement and connected supplies, on both levels
proc check_legal_and_supplies {} {
  global block
  puts "placement and supplies"
  set legal [expr {![catch {check_placement} message]}]
  verdict $legal "check_placement $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set open [catch {check_power_grid -net $name} message]
    verdict [expr {!$open}] "check_power_grid $name $message"
  }
}

# Standard cells by threshold flavour, with fill, decap and taps left out.
proc flavours {block} {
  set counts [dict create cells 0 SLVT 0 LVT 0 RVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
    }
  }
  return $counts
}

proc check_slvt {label counts} {
  set cells [dict get $counts cells]
  set share [expr {100.0 * [dict get $counts SLVT] / max(1, $cells)}]
  verdict [expr {$cells > 0 && $share <= 35.0}] [format "%s: SLVT %d of %d cells, %.1f%% (35%% at most; LVT %d, RVT %d)" \
    $label [dict get $counts SLVT] $cells $share [dict get $counts LVT] [dict get $counts RVT]]
}

# The chip counts the tile's cells once for every tile instance of the top.
proc check_flavours {} {
  global block level
  puts "threshold flavours"
  set own [flavours $block]
  check_slvt $level $own
  if {$level eq "tok_tile"} {
    return
  }
  if {![info exists ::env(CHECK_TILE_ODB)]} {
    not_run "chip SLVT share, which needs the tile's database in CHECK_TILE_ODB"
    return
  }
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $::env(CHECK_TILE_ODB)
  set tile_block [[$tile_db getChip] getBlock]
  set tile_name [$tile_block getName]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_name} {
      incr copies
    }
  }
  set tile [flavours $tile_block]
  check_slvt "$tile_name from $::env(CHECK_TILE_ODB)" $tile
  set chip $own
  dict for {key count} $tile {
    dict incr chip $key [expr {$copies * $count}]
  }
  check_slvt "chip, $copies tiles and the top" $chip
}

# Layers that each signal net's wires and vias touch, as {layer nets}.
proc signal_wire_layers {} {
  global block
  set layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set seen {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set seen [$layer getName] 1
      }
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        dict set seen [[[$decoder getTechVia] getTopLayer] getName] 1
      }
    }
    foreach layer [dict keys $seen] {
      dict incr layers $layer
    }
  }
  return $layers
}

# Special wires of one supply net, as {layer straps}; vias count for both their layers.
proc supply_wire_layers {net} {
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict incr layers [[$sbox getTechLayer] getName]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict incr layers [$layer getName] 0
      }
    }
  }
  return $layers
}

proc highest {layers} {
  set top 0
  foreach layer $layers {
    set top [expr {max($top, [layer_index $layer])}]
  }
  return $top
}

proc sorted_layers {layers} {
  return [lsort -command {apply {{a b} {expr {[layer_index $a] - [layer_index $b]}}}} $layers]
}

# Wires as routed: signal nets within the level's layers, supplies on theirs.
proc check_wires {} {
  global block level
  puts "wire layers"
  if {$level eq "tok_tile"} {
    set signal_limit M6
  } else {
    set signal_limit M7
  }
  set layers [signal_wire_layers]
  if {[dict size $layers] == 0} {
    if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"} {
      verdict 0 "no routed wires on any signal net (CHECK_ROUTED=1)"
    } else {
      not_run "signal wire layers, since the database has no routed wires"
    }
  } else {
    set text [lmap layer [sorted_layers [dict keys $layers]] {format "%s %d" $layer [dict get $layers $layer]}]
    verdict [expr {[highest [dict keys $layers]] <= [layer_index $signal_limit]}] \
      "signal nets by layer: [join $text {, }] (M1 to $signal_limit)"
  }

  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set supply [supply_wire_layers $net]
    set used [sorted_layers [dict keys $supply]]
    if {$level eq "tok_tile"} {
      verdict [expr {[llength $used] > 0 && [highest $used] <= [layer_index M6]}] \
        "[$net getName] special wires on $used (M1 to M6)"
    } else {
      set straps [lmap layer {M8 M9} {expr {[dict exists $supply $layer] ? [dict get $supply $layer] : 0}}]
      verdict [expr {[lindex $straps 0] > 0 && [lindex $straps 1] > 0 && [highest $used] <= [layer_index M9]}] \
        "[$net getName] special wires on $used, [lindex $straps 0] M8 and [lindex $straps 1] M9 straps (straps on M8 and M9, none above)"
    }
  }
}

if {$level eq "tok_tile"} {
  check_tile
} else {
  check_top
}
check_legal_and_supplies
check_flavours
check_wires

if {$failures == 0 && $skipped > 0} {
  puts "check_floorplan $level: PASS, [expr {$skipped == 1 ? "1 item" : "$skipped items"}] not run"
} elseif {$failures == 0} {
  puts "check_floorplan $level: PASS"
} else {
  puts "check_floorplan $level: FAIL ($failures)"
  exit 1
}
