# Flat timing of tok_top, with every tile read as its own netlist

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set liberty $::env(FLAT_LIBERTY)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc constraints/tok_top.$mode.sdc
set unannotated_limit 10
set failures 0
file mkdir $out $liberty
puts "flat_timing $corner $mode"

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "  pass  $what"
  } else {
    puts "  FAIL  $what"
    incr failures
  }
}

proc finish {} {
  global failures corner mode top_spef
  if {$failures > 0 && $top_spef eq ""} {
    puts "flat_timing $corner $mode: FAIL ($failures), in a development run without parasitics"
    exit 1
  }
  if {$failures > 0} {
    puts "flat_timing $corner $mode: FAIL ($failures)"
    exit 1
  }
  if {$top_spef eq ""} {
    puts "flat_timing $corner $mode: NO VERDICT (development run without parasitics)"
    exit 2
  }
  puts "flat_timing $corner $mode: PASS"
  exit 0
}

# inputs
set inputs [list $top_netlist $tile_netlist $sdc]
if {$top_spef ne ""} {
  lappend inputs $top_spef $tile_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    verdict 0 "missing file $path"
  }
}
if {$failures > 0} {
  finish
}
if {$top_spef eq ""} {
  puts "  NOTE  development run: no SPEF is read, so wires have no parasitics and no figure below is a sign-off figure"
}

# kit Liberty of the corner, in the flavours that the netlists use
set netlist_text ""
foreach path [list $top_netlist $tile_netlist] {
  set file [open $path]
  append netlist_text [read $file]
  close $file
}
set flavours {}
foreach {suffix flavour} {R RVT L LVT SL SLVT} {
  if {[regexp "_ASAP7_75t_$suffix\\M" $netlist_text]} {
    lappend flavours $flavour
  }
}
unset netlist_text
puts "  kit Liberty $corner, flavours $flavours"
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $flavours {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $kit/asap7sc7p5t_[format $group $flavour $corner]
  }

  # A clock gate held open by SE passes no rising edge in OpenSTA while the
  # condition on its falling arc stands, so a run-time copy drops that condition.
  set name asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  set file [open $kit/$name]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    verdict 0 "no clock-gate condition to mend in $name"
  }
  set file [open $liberty/$name w]
  puts -nonewline $file $text
  close $file
  read_liberty $liberty/$name
}
read_liberty $kit/fakeregfile_64x64.lib

# netlists
read_verilog $tile_netlist
read_verilog $top_netlist
suppress_msg 199
link_design tok_top

puts "linking"
set physical {}
set unlinked {}
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaves
  set cell [$instance cell]
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  set name [get_name $cell]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr physical $name
  } else {
    lappend unlinked "[get_full_name $instance]:$name"
  }
}
verdict [expr {[llength $unlinked] == 0}] \
  "$leaves leaf instances, [llength $unlinked] without a timing model [lrange $unlinked 0 4]"
if {[dict size $physical] > 0} {
  puts "  NOTE  physical cells without timing: $physical"
}
set tiles [get_cells -filter "ref_name == tok_tile" *]
set modules 0
foreach tile $tiles {
  if {![$tile is_leaf]} {
    incr modules
  }
}
verdict [expr {[llength $tiles] == 8 && $modules == 8}] \
  "[llength $tiles] tok_tile instances, $modules linked to the tile's netlist (8)"
if {$failures > 0} {
  finish
}

# parasitics
if {$top_spef ne ""} {
  puts "parasitics"
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set file [open $out/annotation.rpt]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
         -> unannotated names partial partial_names]} {
    verdict 0 "no count in report_parasitic_annotation"
    finish
  }

  # A port or pin that drives nothing has no wire to annotate.
  set loaded {}
  set unloaded 0
  foreach name [concat $names $partial_names] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [llength [sta::get_fanout -from $pin -flat -levels 1]] <= 1} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  verdict [expr {[llength $loaded] <= $unannotated_limit}] \
    "[llength $loaded] drivers with loads not or partly annotated ($unannotated_limit at most) [lrange $loaded 0 4]"
  puts "  NOTE  $unannotated unannotated and $partial partly annotated drivers in all, $unloaded of them without a load"
}

# constraints
# The SDC's helper propagates every clock once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SDC's multicycle paths end at the tiles' configuration pins, which a
# flat netlist has as hierarchical pins and no endpoints, so they are repeated
# through those pins.
foreach tile $tiles {
  set configuration_pins [get_pins [get_full_name $tile]/cfg_*]
  set_multicycle_path -setup 4 -through $configuration_pins
  set_multicycle_path -hold 3 -through $configuration_pins
}

# slack
puts "slack"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  verdict [expr {$worst >= 0}] [format "%s worst slack %.1f ps, total %.1f ps over %d endpoints (0 at least)" \
    $check $worst $total $count]
  report_checks -path_delay $side -group_path_count 10 -format end > $out/$check.end.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} > $out/$check.path.rpt
}

# clamp path after a loss
# A fall of tok_pwr_good closes the clamps through four registers: the two
# synchronizer stages, the sequencer's tile_up flop and the row's clamp flop.
# Each hop must take one cycle, so that the clamps close on the fifth clk edge
# after the pin falls at the latest.
proc register_matching {pattern} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp $pattern [get_full_name $pin]]} {
      lappend found [get_cells -of_objects $pin]
    }
  }
  return $found
}

if {$mode eq "func"} {
  puts "clamp path"
  set clamp_gates {}
  foreach cell [get_cells *] {
    if {[regexp {^row\[\d\]\.u_clamp/bit_gate\[\d+\]\.u_and$} [get_full_name $cell]]} {
      lappend clamp_gates [get_pins -of_objects $cell -filter "direction == input && name == B"]
    }
  }
  set hops [list \
    "synchronizer stages" [register_matching {u_pwr_good_sync[./]meta}] [register_matching {u_pwr_good_sync[./](stable|q)[$]}] {} \
    "power-good to tile_up" [register_matching {u_pwr_good_sync[./](stable|q)[$]}] [register_matching {u_power_seq[./]tile_up}] {} \
    "tile_up to clamp flop" [register_matching {u_power_seq[./]tile_up}] [register_matching {row\[\d\][./]live}] {} \
    "clamp flop to clamps" [register_matching {row\[\d\][./]live}] {} $clamp_gates]
  foreach {label from to through} $hops {
    if {[llength $from] == 0 || ([llength $to] == 0 && [llength $through] == 0)} {
      verdict 0 "clamp path, $label: registers not found"
      continue
    }
    set arguments [list -from $from]
    if {[llength $to] > 0} {
      lappend arguments -to $to
    } else {
      lappend arguments -through $through
    }
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
      verdict 0 "clamp path, $label: no timed path"
      continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack]}]
    verdict [expr {$slack >= 0}] [format "clamp path, %s: worst setup slack %.1f ps (0 at least)" $label $slack]
    report_checks -path_delay max {*}$arguments -format full_clock_expanded >> $out/clamp_path.rpt
  }
}

# clock arrival
# The arrival of a register is midway between the early and the late arrival
# of the rising edge at its clock pin, for the clock that reaches it.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e20 || abs($late) > 1e20} {
      dict lappend found unclocked $pin
      continue
    }
    dict lappend found [get_name [lindex $clocks 0]] [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Prints a group's arrivals and returns {clock mean}, with unclocked as a count.
proc report_arrivals {label pins} {
  set means {}
  dict for {clock values} [arrivals $pins] {
    if {$clock eq "unclocked"} {
      puts [format "  %-22s %5d registers with no clock" $label [llength $values]]
      dict set means unclocked [llength $values]
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-22s %5d on %-5s insertion %7.1f %7.1f %7.1f  skew %6.1f ps" \
      $label [llength $values] $clock $low $mean $high [expr {$high - $low}]]
    dict set means $clock $mean
  }
  return $means
}

# Tile flops by instance, the top's own flops apart.
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    dict lappend registers $tile $pin
    dict lappend registers tiles $pin
  } else {
    dict set registers top [regsub {/[^/]+$} $name {}] $pin
  }
}

# Port registers: top flops with at most three cells (the port buffer and two
# stages of logic) between a data port and their D pin, or their Q pin and a
# data port. Clock ports and ports held by case analysis are left out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::pin_case_logic_value $pin] eq "X"} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [sta::get_fanout -from $data_inputs -flat -levels 4] {
  if {[regexp {^(.*)/D$} [get_full_name $pin] -> register] && [dict exists $registers top $register]} {
    dict set port_registers $register [dict get $registers top $register]
  }
}
foreach pin [sta::get_fanin -to [all_outputs] -flat -levels 4] {
  if {[regexp {^(.*)/QN?$} [get_full_name $pin] -> register] && [dict exists $registers top $register]} {
    dict set port_registers $register [dict get $registers top $register]
  }
}

puts "clock arrival (ps: min, mean, max)"
puts "  port registers traced from [llength $data_inputs] data inputs and [llength [all_outputs]] outputs"
set port_means [report_arrivals "top port registers" [dict values $port_registers]]
set top_means [report_arrivals "top, every register" [dict values [dict get $registers top]]]
set tile_means [report_arrivals "tiles, every flop" [dict get $registers tiles]]
set flop_means {}
foreach tile [lsort -dictionary [dict keys $registers u_tile_*]] {
  dict set flop_means $tile [report_arrivals $tile [dict get $registers $tile]]
}
if {[dict exists $port_means clk] && [dict exists $tile_means clk]} {
  puts [format "  top port registers on clk less the tiles' flops, mean: %.1f ps" \
    [expr {[dict get $port_means clk] - [dict get $tile_means clk]}]]
}

# A register that no clock reaches is left out of every slack above.
set unclocked 0
foreach means [list $top_means $tile_means] {
  if {[dict exists $means unclocked]} {
    incr unclocked [dict get $means unclocked]
  }
}
verdict [expr {$unclocked == 0}] "$unclocked of [llength [all_registers -clock_pins]] registers with no clock (0)"

set file [open $out/port_registers.txt w]
puts $file [join [lsort [dict keys $port_registers]] "\n"]
close $file

# tile port budgets
# The tile is signed off on its own with the top's share of each boundary path
# as a port budget, counted from the mean clk arrival at the tile's flops. A
# pin is read at the tile's cell on its net (the input or hold buffer behind
# an input, the output buffer ahead of an output), so the short wire between
# the pin and that cell is charged to the top. An output's figure is the time
# that the top needs after the tile's mean, which is the mean plus the period,
# less the tile's setup uncertainty and the required time at the pin.
proc budget_figure {pin direction side mean} {
  global period uncertainty
  set tile [regsub {/[^/]+$} [get_full_name $pin] {}]
  if {$direction eq "input"} {
    set ends [sta::get_fanout -from $pin -flat -levels 1]
  } else {
    set ends [sta::get_fanin -to $pin -flat -levels 1]
  }
  set figures {}
  foreach end $ends {
    if {[get_property $end direction] ne $direction || ![string match $tile/* [get_full_name $end]]} {
      continue
    }
    foreach edge {rise fall} {
      set arrival [get_property $end arrival_${side}_$edge]
      set slack [get_property $end slack_${side}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {$direction eq "input"} {
        lappend figures [expr {$arrival - $mean}]
      } else {
        lappend figures [expr {$mean + $period - $uncertainty - $arrival - $slack}]
      }
    }
  }
  if {[llength $figures] == 0} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$figures]
}

if {$mode eq "func" && $corner in {SS FF}} {
  set side [dict get {SS max FF min} $corner]
  puts "port budgets (ps after the tile's mean flop clock, [dict get {max latest min earliest} $side])"
  puts "  NOTE  cfg_* are four-cycle multicycle paths and left out, as are clk, test_mode, scan_en and scan_in"
  set period [get_property [get_clocks clk] period]
  set file [open constraints/tok_tile.func.sdc]
  set found [regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} [read $file] -> uncertainty]
  close $file
  if {!$found} {
    verdict 0 "no setup uncertainty of clk in constraints/tok_tile.func.sdc"
    set uncertainty 0
  }

  # budgets of signoff/tok_tile.toml, 200 on every other port, and a minimum
  # of -30 on every input but in_valid, which has 0. scan_in reaches only SI
  # pins, whose data no flop takes while scan_en is 0, so it is timed flat in
  # mode shift alone.
  set limits {desc_ready 250 rst_n 400 in_valid 260 in_ready 750 in_room 750 idle 830 desc_valid 300 txt_w_valid 300}
  set least_limits {in_valid 0}
  set worst {}
  foreach tile [lsort -dictionary [dict keys $flop_means]] {
    if {![dict exists $flop_means $tile clk]} {
      verdict 0 "$tile: no mean clk arrival at its flops"
      continue
    }
    set mean [dict get $flop_means $tile clk]
    set groups {}
    foreach pin [get_pins $tile/*] {
      set name [get_name $pin]
      set group [regsub {\[\d+\]$} $name {}]
      set direction [get_property $pin direction]
      if {[regexp {^(cfg_.*|clk|test_mode|scan_en|scan_in)$} $group] || ($side eq "min" && $direction eq "output")} {
        continue
      }
      set figure [budget_figure $pin $direction $side $mean]
      dict lappend groups $group
      if {$figure ne ""} {
        dict lappend groups $group [list $figure $name $direction]
      }
    }

    foreach group [lsort [dict keys $groups]] {
      set pins [lsort -real -index 0 [dict get $groups $group]]
      if {[llength $pins] == 0} {
        puts [format "  %-8s  %-12s no timed path" $tile $group]
        continue
      }
      if {$side eq "max"} {
        lassign [lindex $pins end] figure name direction
        set limit [expr {[dict exists $limits $group] ? [dict get $limits $group] : 200}]
        set kind [expr {[dict exists $limits $group] ? $group : "${direction}s"}]
        set margin [expr {$limit - $figure}]
      } else {
        lassign [lindex $pins 0] figure name direction
        set limit [expr {[dict exists $least_limits $group] ? [dict get $least_limits $group] : -30}]
        set kind [expr {[dict exists $least_limits $group] ? $group : "inputs"}]
        set margin [expr {$figure - $limit}]
      }
      puts [string trimright [format "  %-8s  %-12s %-6s %7.1f ps  %s %3d  %-14s  %s" \
        $tile $group $direction $figure $side $limit $name [expr {$margin < 0 ? "over" : ""}]]]
      dict lappend worst $kind [list $margin $tile/$name $figure $limit]
    }
  }

  set kinds [expr {$side eq "max" ? {inputs in_valid desc_ready rst_n outputs desc_valid txt_w_valid in_ready in_room idle} : {inputs in_valid}}]
  foreach kind $kinds {
    if {![dict exists $worst $kind]} {
      verdict 0 "$kind: no timed pin"
      continue
    }
    set entries [lsort -real -index 0 [dict get $worst $kind]]
    set over 0
    foreach entry $entries {
      if {[lindex $entry 0] < 0} {
        incr over
      }
    }
    lassign [lindex $entries 0] margin where figure limit
    verdict [expr {$margin >= 0}] [format "%s, %s %d ps: %.1f ps at %s, margin %.1f ps, %d of %d groups over" \
      $kind $side $limit $figure $where $margin $over [llength $entries]]
  }
}

finish
