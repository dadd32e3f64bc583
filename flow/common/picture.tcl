# Layout picture data from a database: its DEF, or a list of plan shapes

read_db $::env(PICTURE_ODB)

if {[info exists ::env(PICTURE_DEF)]} {
  write_def $::env(PICTURE_DEF)
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes [open $::env(PICTURE_SHAPES) w]

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}

puts $shapes "die [box_um [$block getDieArea]]"
puts $shapes "core [box_um [$block getCoreArea]]"

# macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $shapes "macro [$master getName] [$inst getName] [box_um [$inst getBBox]]"
  }
}

# cell area in square bins
# Fillers and taps are left out, so the bins show the logic alone.
set bin [expr {round(2.16 * $dbu)}]
set bin_area [expr {double($bin) * $bin}]
array set area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set key $column,$row
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
}
foreach key [array names area] {
  lassign [split $key ,] column row
  set x [expr {double($column) * $bin / $dbu}]
  set y [expr {double($row) * $bin / $dbu}]
  set size [expr {double($bin) / $dbu}]
  puts $shapes [format "cells %.3f %.3f %.3f %.3f %.3f" $x $y [expr {$x + $size}] [expr {$y + $size}] [expr {$area($key) / $bin_area}]]
}

# upper grid straps
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $shapes "strap [$net getName] $layer [box_um $wire]"
      }
    }
  }
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $shapes "pin [$bterm getName] [box_um $box]"
    }
  }
}

close $shapes
