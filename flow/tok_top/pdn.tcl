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

# M9 in the strips
# Each SRAM draws about 10 mA at its west pins, and the east strip has a bump of
# each net only every 100 um, so that current runs up to 50 um along the strip.
# M9 is packed at its rule limits (2.0 um at most by M9.W.5, 1.0 um apart by
# M9.S.8), which fits nine straps in the 30 um east strip, five of them VSS. They
# are counted back from the core edge, since pdngen drops a strap that runs past
# it, so the pad over each east site covers three VSS straps and two VDD.
set m9_width 2.0
set m9_pitch [expr {2 * ($m9_width + 1.0)}]
set m9_last [expr {double([$core xMax] - [$core xMin]) / $dbu - 0.1 - $m9_width / 2}]
set m9_offset [expr {fmod($m9_last - $m9_pitch / 2, $m9_pitch)}]

# extra VSS on M7
# Three VSS straps join the mesh in the east strip, halfway between its pairs
# and west of the SRAM halo, to help the strip's north end, where row 7's SRAM
# is fed from the VSS bump 46 um south of it. M7 straps stay at 0.544 um, the
# widest entry of the width table below the 0.64 um of M7.W.2.
set east_m7 [expr {double($right - [$core xMin]) / $dbu + 6.208}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch $pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset $east_m7 -number_of_straps 3 -nets VSS
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}

# M8 in the strips
# The column's VDD and VSS straps run on through both strips. Each strip adds a
# 1.7 um strap where VDD_TOK lies over the column, 2 um from the VSS strap below
# it, since pdngen drops straps of different grids that come closer. Every third
# one is VSS and the others VDD, because without them VSS has less M8 than VDD
# for its vias down from M9 (2.0 um against 2.66 um in each 10.8 um).
# No M8 strap is wider than the 2.0 um of M8.W.5.
set slot [expr {fmod(double($bottom - [$core yMin]) / $dbu, $pitch)}]
set m8_first [expr {fmod($slot + 11.16, $pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.7 -pitch [expr {3 * $pitch}] -offset $m8_first -nets VSS
add_pdn_stripe -grid top -layer M8 -width 1.7 -pitch [expr {3 * $pitch}] -offset [expr {$m8_first + $pitch}] -nets VDD
add_pdn_stripe -grid top -layer M8 -width 1.7 -pitch [expr {3 * $pitch}] -offset [expr {$m8_first + 2 * $pitch}] -nets VDD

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
# M5 straps carry from one spot, so each SRAM gets its own M5 and M7 straps. Its
# M6 stays the strip's, because the east pins beside the SRAMs are routed over
# them on M6. M7 over the SRAM is at its densest 0.544 um pattern, VSS first,
# which gives each SRAM four VSS straps and three VDD.
define_pdn_grid -name sram -macro -cells [lsearch -all -inline -glob [dict keys $blocks] fakeregfile*] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.492 -pitch 1.8 -offset 0.45 -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 1.0 -nets {VSS VDD}

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
