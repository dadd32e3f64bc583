# Top grid: rails and M5/M6 straps in the strips, an M8/M9 mesh, and the tile
# column on its own VDD_TOK straps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set blocks [block_instances]
set tile_master [lsearch -inline -not -glob [dict keys $blocks] fakeregfile*]
set tiles [dict get $blocks $tile_master]
set tile_names [lmap tile $tiles {$tile getName}]

# supplies
# The tiles' own VDD is the switched supply. The first rule that matches a pin wins.
add_global_connection -net VDD_TOK -inst_pattern "^([join $tile_names |])\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# column outline
set left [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMin}]] 0]
set right [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMax}]] end]
set bottom [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] yMin}]] 0]
set top [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] yMax}]] end]

# channel rows
# A region domain claims every row that touches it, and the rows in the channels
# run across the whole core, so they would lose their rails in the strips. Each
# is split at the column, where the strip rows beside the tiles end.
set west_end [$core xMin]
set east_start [$core xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $left} {
    set west_end [expr {max($west_end, [$box xMax])}]
  }
  if {[$box xMin] >= $right} {
    set east_start [expr {min($east_start, [$box xMin])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $left || [$box xMax] <= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL [expr {($west_end - $row_left) / $step}] $step
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL [expr {($row_right - $east_start) / $step}] $step
}
retap_rows

# domains
set region [odb::dbRegion_create $block TOK_COLUMN]
odb::dbBox_create $region $left $bottom $right $top
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name TOK -region TOK_COLUMN -power VDD_TOK -ground VSS -secondary_power VDD

# strips and mesh
# The M7 pairs repeat every 10.8 um and stand 2.7 and 8.1 um off the column's
# west edge, on the column's own lattice.
set pitch 10.8
set mesh_offset [expr {fmod(double($left - [$core xMin]) / $dbu - 8.1, $pitch)}]

# Each SRAM draws about 10 mA at its west pins, and the east strip's bumps of
# one net stand 100 um apart, so that current runs up to 50 um north or south
# on M9. M9 therefore takes 3.9 um straps with the 1 um spacing that wide M9
# needs, which fits three of each net in the 30 um east strip. pdngen drops a
# strap within 1 um of the column, so the first one east of it starts 1.5 um
# away. VDD leads, so the pads over the SRAMs cover two VSS straps and one VDD.
set m9_width 3.9
set m9_pitch [expr {2 * ($m9_width + 1.0)}]
set m9_first [expr {double($right - [$core xMin]) / $dbu + 1.5 + $m9_width / 2}]
set m9_offset [expr {fmod($m9_first, $m9_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch $pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}

# M8 in the strips
# The column's VDD and VSS straps run on through both strips. Each strip adds a
# 1.7 um VDD strap where VDD_TOK lies over the column, 2 um from the VSS strap
# below it, since pdngen drops straps of different grids that come closer.
set slot [expr {fmod(double($bottom - [$core yMin]) / $dbu, $pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.7 -pitch $pitch -offset [expr {fmod($slot + 11.16, $pitch)}] -nets VDD

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile column
# VDD_TOK and VSS straps on M7 to M9 over the tiles and channels, pins on M9.
# pdngen keeps 2 um straps of different components more than 2 um apart, so the
# VDD straps that cross to the west strip are 0.96 um wide to fit between them.
# The VSS and VDD straps on M8 run on through both strips, where they join the
# top's M7 and M9, so VSS is one net in metal.
define_pdn_grid -name column -voltage_domains TOK -pins M9

add_pdn_stripe -grid column -layer M7 -width 0.288 -spacing 5.112 -pitch $pitch -offset 2.7 -nets {VDD_TOK VSS}
add_pdn_stripe -grid column -layer M8 -width 2.0 -pitch $pitch -offset 1.1 -nets VDD_TOK
add_pdn_stripe -grid column -layer M8 -width 0.96 -pitch $pitch -offset 4.18 -nets VDD -extend_to_boundary
add_pdn_stripe -grid column -layer M8 -width 2.0 -pitch $pitch -offset 7.26 -nets VSS -extend_to_boundary
add_pdn_stripe -grid column -layer M9 -width 2.0 -spacing 3.4 -pitch $pitch -offset 2.7 -nets {VDD_TOK VSS}

add_pdn_connect -grid column -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid column -layers {M7 M8}
add_pdn_connect -grid column -layers {M8 M9} -cut_pitch 0.114

# tile pins
define_pdn_grid -name tiles -macro -instances $tile_names -voltage_domains TOK
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# text SRAMs
# An SRAM's whole current enters at its M4 pins, more than the strip's 0.12 um
# M5 straps carry from one spot, so each SRAM gets its own M5 and M7 straps. Its M6 stays
# the strip's, because the east pins beside the SRAMs are routed over them on M6.
define_pdn_grid -name sram -macro -cells [lsearch -all -inline -glob [dict keys $blocks] fakeregfile*] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.492 -pitch 1.8 -offset 0.45 -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0 -nets {VDD VSS}

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
