# Clock pins held back from the tree builder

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
