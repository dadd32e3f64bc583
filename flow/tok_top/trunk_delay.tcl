# Delay ahead of the tile trunk's root

# With the register tree split by side, the top's port registers came 71 ps
# after the tiles' flops in flat timing at SS (run top-route-j), and the hold
# paths from the tiles into the top took most of 21,700 hold buffers. A chain
# of buffers between the clk port and the trunk root delays every tile clock
# gate by TOP_TRUNK_DELAY ps, as measured here at the slow corner with
# placement parasitics; the chain's wires are short, so the measure holds
# after routing.
set block [ord::get_db_block]
set target $::env(TOP_TRUNK_DELAY)
set root [$block findInst clk_trunk_root]
set root_input [$root findITerm A]
lassign [$root getLocation] root_x root_y
set root_pin [get_pins clk_trunk_root/A]
set start [get_property $root_pin arrival_max_rise]
set added 0.0
set count 0
while {$added < $target} {
  if {$count == 12} {
    error "trunk delay: 12 buffers add only $added ps of $target"
  }
  set feed [$root_input getNet]
  $root_input disconnect
  $root_input connect [clock_buffer clk_trunk_delay_$count BUFx4_ASAP7_75t_L $root_x $root_y $feed]
  incr count
  estimate_parasitics -placement
  set added [expr {[get_property $root_pin arrival_max_rise] - $start}]
}
puts [format "trunk delay: %d buffers add %.1f ps ahead of the trunk root (target %s ps)" $count $added $target]
