# Clock pins held back from the tree builder, and the clock split by side

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that they exchange data with, so their pins join the
# register tree's nearest leaves once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend ::sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# A tile's flops see its clock gate's delay and the tile's own tree after the
# gate, so the gates are fed early, from a trunk of their own in the west strip.
set ::tile_gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "tok_tile"} {
        set clock_pin [$inst findITerm CLK]
        lappend ::tile_gate_pins $clock_pin
        $clock_pin disconnect
        break
      }
    }
  }
}
puts "clock_pre: [llength $::sram_clock_pins] SRAM clock pins and [llength $::tile_gate_pins] tile gates held back"

# The column of tiles stands between the west strip's registers and the east
# strip's, and the tree builder's H-tree put every branch buffer of the one
# register tree in the east strip, so each west leaf hung on a wire across the
# column (run top-route-i: up to 120 ps on one leaf, clock slew 135 ps, port
# registers 110 ps from the mean). Each side gets a root buffer of its own:
# the west one beside the clk pin, the east one in the east strip at the same
# height. The tree builder builds and balances a tree under each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set split_x [expr {([$core xMin] + [$core xMax]) / 2}]
set sides [dict create \
  west [clock_buffer clk_west_root BUFx24_ASAP7_75t_L [expr {[$core xMin] + 8 * $dbu}] $root_y $clock_net] \
  east [clock_buffer clk_east_root BUFx24_ASAP7_75t_L [expr {[$core xMax] - 20 * $dbu}] $root_y $clock_net]]
set counts [dict create west 0 east 0]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match clk_*_root [$inst getName]]} {
    continue
  }
  set side [expr {[lindex [$inst getLocation] 0] < $split_x ? "west" : "east"}]
  $iterm disconnect
  $iterm connect [dict get $sides $side]
  dict incr counts $side
}
puts "clock_pre: clk split into [dict get $counts west] west and [dict get $counts east] east sinks"
