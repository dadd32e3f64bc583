# Setup ECO on the routed top: threshold swaps only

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
eco_report after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
