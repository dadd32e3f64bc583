# Held-back clock pins onto their trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs
# Each SRAM's two clock pins get a buffer of their own, fed from the net that
# feeds the nearest ungated register leaf, so the SRAM sits at the leaves'
# depth and the leaf keeps its registers' slew (run top-route-j: 84.5 ps at
# TT on the registers of a leaf that also drove an SRAM's pins).
set sram_nets [dict create]
foreach iterm $::sram_clock_pins {
  set inst [$iterm getInst]
  set key [$inst getName]
  if {![dict exists $sram_nets $key]} {
    set box [$iterm getBBox]
    set leaf [nearest_clock_leaf [$box xMin] [$box yMin]]
    if {$leaf eq ""} {
      error "no ungated clock leaf for $key"
    }
    set leaf_buffer ""
    foreach leaf_iterm [$leaf getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_buffer [$leaf_iterm getInst]
      }
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set name "clk_sram_[string map {\\ "" [ _ ] _ . _ / _} $key]"
    dict set sram_nets $key [clock_buffer $name [[$leaf_buffer getMaster] getName] \
      [expr {[$box xMin] - 2 * $dbu}] [$box yMin] $feed]
    puts "clock: $key behind $name, fed beside [$leaf_buffer getName]"
  }
  $iterm connect [dict get $sram_nets $key]
}

# tile gate trunk
# A root buffer at the clk pin drives one repeater for the north half of the
# column and one for the south half, each about a quarter of the column away,
# which feed the gates directly. An ICGx1 is too weak for the tile's clock pin
# and the wire to it, so a buffer beside the gate drives the gated clock.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set gates [lsort -integer -index 1 [lmap pin $::tile_gate_pins {list $pin [lindex [[$pin getInst] getLocation] 1]}]]
set trunk_x [expr {[lindex [[[lindex $gates 0 0] getInst] getLocation] 0]}]
set middle [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set south_y [lindex $gates 0 1]
set north_y [lindex $gates end 1]
set root [clock_buffer clk_trunk_root BUFx24_ASAP7_75t_L $trunk_x $middle [$clock_port getNet]]
set branches [dict create \
  north [clock_buffer clk_trunk_north BUFx16f_ASAP7_75t_L $trunk_x [expr {($middle + $north_y) / 2}] $root] \
  south [clock_buffer clk_trunk_south BUFx16f_ASAP7_75t_L $trunk_x [expr {($middle + $south_y) / 2}] $root]]
foreach item $gates {
  lassign $item pin y
  set gate [$pin getInst]
  set branch [expr {$y > $middle ? "north" : "south"}]
  $pin connect [dict get $branches $branch]

  set gated [[$gate findITerm GCLK] getNet]
  set tile_pin ""
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tok_tile"} {
      set tile_pin $iterm
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set name "clk_tile_[string map {\\ "" [ _ ] _ . _ / _} [$gate getName]]"
  $tile_pin disconnect
  set driver [clock_buffer $name BUFx16f_ASAP7_75t_L $gate_x [expr {$gate_y + 270 * $dbu / 1000}] $gated]
  $tile_pin connect $driver
  puts "clock: [$gate getName] on the $branch trunk, [[$tile_pin getInst] getName] behind $name"
}
