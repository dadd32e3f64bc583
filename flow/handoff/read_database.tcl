# Read-back of a level's final database

source flow/handoff/common.tcl
set level $::env(HANDOFF_LEVEL)
puts "read_database $level"

if {[check "read_db $::env(HANDOFF_ODB)" {read_db $::env(HANDOFF_ODB)}]} {
  set block [ord::get_db_block]
  puts "  NOTE  [$block getName]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    [llength [$block getBTerms]] ports"
  check "the database holds $level" {
    if {[$block getName] ne $level} {
      error "its block is [$block getName]"
    }
  }
}

finish "read_database $level"
