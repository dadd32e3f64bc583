# Slew ECO on the routed top, sourced by flow/tok_top/eco.tcl after the swaps
#
# The flow repairs slew at global route, where its estimate does not see the
# routed wire's resistance. A net whose load reads more than TOP_ECO_SLEW_PS
# in the flow's own extraction of the route gets a buffer half way between its
# driver and those loads, and only that net and the new one are routed again.
# Run repairs-b: a scan connection from the east strip across the
# tile column to the west strip read 349.1 ps against the kit's 320 ps limit,
# in the flow's extraction and in sign-off's alike.

set slew_limit $::env(TOP_ECO_SLEW_PS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Only nets longer than 40 um by their pins' box are read, which leaves out
# every net that no routing detour could take near the limit.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The database keeps a bracket in a name escaped, as a pattern wants it.
proc sta_pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set repairs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [net_span $net] < 40 * $dbu} {
    continue
  }
  set driver ""
  set over {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [sta_pin_of $iterm]
      if {$pin eq ""} {
        error "eco slew: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slew_limit} {
        lappend over $iterm
        puts [format "eco slew: %s/%s %.1f ps on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew [$net getName]]
      }
    }
  }
  if {[llength $over] > 0} {
    if {$driver eq ""} {
      error "eco slew: net [$net getName] has loads over the limit and no driving cell"
    }
    lappend repairs [list $net $driver $over]
  }
}
puts "eco slew: [llength $repairs] nets with loads over $slew_limit ps"

if {[llength $repairs] > 0} {
  # Cells stand only in the strips, so a point over a macro moves to the
  # nearer side of that macro.
  proc outside_macros {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2000 : [$box xMax] + 2000}]
      }
    }
    return [list $x $y]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set master [$db findMaster BUFx12f_ASAP7_75t_R]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set k 0
  foreach repair $repairs {
    lassign $repair net driver over
    lassign [$driver getAvgXY] ok x0 y0
    set sx 0
    set sy 0
    foreach iterm $over {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {($x0 + $sx / [llength $over]) / 2}]
    set y [expr {($y0 + $sy / [llength $over]) / 2}]
    lassign [outside_macros $x $y] x y
    set buffer [odb::dbInst_create $block $master "eco_slew_buffer_$k"]
    set new_net [odb::dbNet_create $block "eco_slew_net_$k"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $over {
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco slew: eco_slew_buffer_$k on [$net getName], [llength $over] loads moved to eco_slew_net_$k"
    incr k
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed]} {
    error "eco slew: the design has unrouted nets"
  }
  puts "eco slew: [llength $repairs] nets buffered and routed"
}
