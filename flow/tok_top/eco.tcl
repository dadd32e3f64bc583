# Timing ECO on the routed top

# The routed database of the base variant is copied in as 5_route.odb, with its
# SDC and the flow's extraction, by the top-eco target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TOK_SDC_FILE)
set_propagated_clock [all_clocks]

# Unchanged nets keep their extracted parasitics at both corners, so repair
# starts from the slacks that sign-off reads to within a few ps.
read_spef -corner slow $::env(RESULTS_DIR)/5_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_route.spef
set_dont_use $::env(DONT_USE_CELLS)

proc eco_report {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

eco_report before

# cell state
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

# clock leaves
# The tree builder clustered a few west-strip leaves across two tile rows, so
# their buffers drive up to 90 um of wire (run top-route-l: clock slew 103 ps at
# TT on clknet_leaf_0_clk_west_root_clock_regs, where the limit is 60). The
# sinks of such a leaf farthest from its buffer move to a copy of the buffer
# at their centre, fed from the same net, so both halves keep the leaf's depth.
set leaf_slew_limit 50.0
foreach net [get_nets -quiet clknet_leaf_*] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst <= $leaf_slew_limit} {
    continue
  }
  set leaf [sta::sta_to_db_net $net]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set keyed {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set far [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach item $far {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set feed [[$driver findITerm A] getNet]
  set copy [clock_buffer [$driver getName]_far [[$driver getMaster] getName] \
    [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] $feed]
  foreach item $far {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $copy
  }
  puts [format "eco: %s at %.1f ps, %d of %d sinks to a copy of %s" [$leaf getName] $worst \
    [llength $far] [llength $sinks] [$driver getName]]
}

# repair
repair_design_helper
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5 -verbose

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"

# routing
# An incremental detailed route of these changes stopped in its second pass with
# DRT-1231 (a pin without access point) on a net that was not touched, so every
# signal net is routed again, globally and then in detail.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# figures on the routed result, from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco.spef
eco_report after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
