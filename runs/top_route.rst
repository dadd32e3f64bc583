Top to GDS
==========

top-cts-a
---------

The first clock tree of the top (commit d3f5093, tile views of tile-route-a) stopped in hold repair::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 9361 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The stock tree balanced every sink of clk, the tile clock gates among them, so the tiles' flops came after their own
insertion delay on top of the top's. The first trunk for the gates (root, a north and a south repeater, and a buffer
before each gate) reached the tile pins late, at up to 338 ps, and the ICGx1 of each gate drove the tile's clock pin
and its wire with a slew of 230 ps::

   Cap   Slew  Delay   Time   Description
  27.3  118.7   38.2   38.2 ^ clk (in)
  36.4   35.5   48.6   86.8 ^ clk_trunk_root/Y (BUFx24_ASAP7_75t_L)
  33.2   35.5   54.8  141.6 ^ clk_trunk_north/Y (BUFx16f_ASAP7_75t_L)
   1.4   10.6   45.4  187.0 ^ clk_trunk_row_7__u_clock_gate_u_icg/Y (BUFx12f_ASAP7_75t_L)
  14.7  229.7   99.7  286.7 ^ row[7].u_clock_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
        231.3   10.4  297.1 ^ u_tile_7/clk (tok_tile)

The reworked trunk drops the buffer before each gate and puts a BUFx16f beside each tile's clock pin. Tried on the same
placed database in a session of its own (placement parasitics, SS), the tile pins came at 209 to 260 ps, and with the
tile's 180 to 230 ps inside, the tiles' flops at about 420 to 490 ps against the top's clk registers at a mean of
446 ps (5% at 421 ps, 95% at 495 ps). Hold repair after the tree may now take up to 40% more buffers, so that a miss is
measured rather than stopping the run.

==================================  ==============  ===============
Figure (SS, placement parasitics)   top-cts-a       trunk reworked
==================================  ==============  ===============
tile clock pin arrival              up to 338 ps    209 to 260 ps
slew at the tile clock pin          231 ps          17 to 20 ps
top clk registers, mean             not measured    446 ps
==================================  ==============  ===============

top-place-d and top-cts-d
-------------------------

The first top on the routed tile's views (commit d3f5093 with the reworked trunk). Placement missed by 313 ps, but the
twenty worst paths of the clk group all started at test_mode, which the flow timed as a signal::

  Startpoint: test_mode (input port clocked by clk)
  Endpoint: u_tile_7 (rising edge-triggered flip-flop clocked by clk)
                     -176.2  793.8   macro clock tree delay
                     -377.0  416.8   library setup time
                             -313.3   slack (VIOLATED)

Neither mode has these paths (test_mode is 0 in func and 1 in shift), so the flow SDC now holds test_mode at 0 and
frees only scan_en. The tree then took 10,405 hold buffers, and global routing ran its thirty extra iterations
without clearing the overflow. The gate of rows 2 and 7 stood 30 um from its tile, and its ICGx1 drove the wire to the
buffer at the tile pin with 111 and 181 ps of slew, which made those tiles 40 to 50 ps late against the top's
registers. The buffer now stands beside the gate.

top-route-e
-----------

With the test input held, the buffer beside each gate, a 5 ps hold margin (the SDC has 8 ps of hold uncertainty) and a
30 um east strip, the tree took 3,467 hold buffers and repair met setup at the estimate (+0.7 ps). Global routing
still failed::

  [ERROR GRT-0116] Global routing finished with congestion.

A separate global route with a congestion report showed 543 overflows at 18% total usage, 401 of them on M3, and all
in the west strip beside tiles 1 and 2 (x 0 to 20 um, y 60 to 140 um). The nets were the tiles' configuration buses
(296 of the reported segments were ``cfg_delim``), which the registers in the south strip send north to each tile's
south edge, up to 637 wires abreast in a 12 um strip. The west strip was widened to 20 um.

top-cts-f
---------

The next tree stopped in legalization::

  [INFO DPL-0035]  clkbuf_leaf_3_clk
  [INFO DPL-0035]  row\[7\].u_ingest_slice/delaybuf_2_clk
  [ERROR DPL-0036] Detailed placement failed.

Both buffers stood at the core's north edge over the column, where the nearest row was 35 to 55 um away. The tree
builder's ``-obstruction_aware`` is obsolete in this release, so the floorplan got a north strip of 4.32 um (eight
rows) above the column.

top-cts-h
---------

With the north strip the channel rows' taps that the row split left outside any row stopped detailed placement
(``[WARNING DPL-0004] Placed in rows check failed (35)``); ``retap_rows`` now removes them after the split and taps any
row left without one. The tree after that took only 59 hold buffers and stopped::

        0 |       0 |       0 |            0 |    +0.0% | -137.006 | -81392.703 | u_regs/cfg_delim[80]$_SDFFE_PN0P_/SI
       10 |       0 |       9 |            0 |    +0.0% | -113.105 | -81102.320 | u_regs/cfg_quote[10]$_SDFFE_PN0P_/SE
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Repair was chasing hold from the scan_en port to 7,580 SE pins, behind 450 ps of clock tree. Both sign-off modes
hold scan_en constant, so these paths do not exist there, and the flow SDC now cuts them with a false path of its
own (the mode SDCs have none). The same run's worst setup path, -41.6 ps into ``u_tile_7/scan_en``, was of the same
kind.

top-route-i
-----------

The first top to reach GDS, on commit 00b447e with the routed tile of tile-route-b (views one corner a session). The
tree took 8,647 hold buffers and global routing 3,839 more, with no overflow (14% usage). Detailed routing ended with 0
violations. The final report's SPEF reader stopped on the trunk's net names, which kept the backslashes of the escaped
gate names (``STA-1670 ... syntax error``); the 16 names were corrected in the database before the final report, as
6085f7b now writes them.

The whole ``signoff run`` at tok_top gave SIGNOFF FAIL with 23 checks passed, drc, lvs, routing, equiv, rtl, crossings,
levels, gatesim, bench, coverage, mutants and power among them::

  FAIL  structure    unread_input: apb_paddr[0], apb_paddr[1], apb_penable, apb_pprot[0], apb_pprot[1] and 1 more
  ERROR ir           power.sources: ['M9', 36.828, 102.0] lies on no wire of VDD_TOK
  FAIL  slack        setup/func/SS: -0.037816 ns, u_tile_7/idle to u_regs/cfg_delim[497]$_SDFFE_PN0P_/D
                     hold/func/FF: -0.03871 ns, scan_in[49] to u_regs/cfg_delim[129]$_SDFFE_PN0P_/SI
  FAIL  clocks       port_skew/func/SS/clk: 0.10969 ns (at most 0.05), u_regs/cfg_escape[45]$_SDFFE_PN0P_/CLK
                     slew/func/TT: 135.54 ps (at most 60), u_regs/cfg_delim[3]$_SDFFE_PN0P_/CLK
  FAIL  electrical   slew/func/SS: 3767 pins over; worst row[7].u_ingest_slice/u_skid_gate/u_icg/SE 4.848 ns
                     port_buffers: 48 ports meet logic with no buffer or pad between: scan_out[0], ...
  FAIL  exceptions   set_max_delay at constraints/tok_top.shift.sdc:84, set_false_path at :86 match no path

Three of these were settled without touching the layout (6085f7b): the APB inputs that the bridge does not read are
listed under ``[[allow]]`` with the specification's reasons (structure 7 of 7), the shift SDC no longer bounds
tok_pwr_req, which test_mode holds high (exceptions 3 of 3), and the bump file, written from an earlier floorplan, was
written again from this grid. The drop then measured::

  fail drop/VDD: 5.1267 % (at most 2), 35.9 mV at row[7].u_text_ram/u_ram (150.26, 456.72)
  fail drop/VSS: 3.5481 % (at most 2), 24.8 mV at row[1].u_text_ram/u_ram (150.26, 106.8)

VDD_TOK passes. The worst points are the SRAMs at the east edge, beyond the last bump column and fed through a macro
grid on M4 and M5 only.

The slew misses come from the flow: its SDC held test_mode at 0, and repair leaves constant nets alone, so test_mode's
net and the 48 tile scan outputs behind their test_mode clamps stayed unbuffered. The flow SDC now frees test_mode and
cuts its paths instead. A placement of the top with it (variant probe) buffered test_mode and every scan_out port; it
has not been routed yet.

The port skew, the clock slew and most setup misses trace to the leaves of the register tree in the south strip. One
leaf buffer (``clkbuf_leaf_32_clk_regs``) drives 21 sinks through 201 ps, which makes row 4's ``live`` flop launch at
571 ps against a mean of 422 ps. The tiles themselves line up: in flat timing their flops arrive at a mean of 419 ps
(400 to 456 ps a tile) against 422 ps for the top's registers.

=====================================  ======================================
Figure (sign-off extraction)           top-route-i
=====================================  ======================================
die                                    154.98 x 486.54 um
placed cells of the top's own          51,842 (68.9% of the core, tiles too)
cells at every level                   187,095 (tiles counted once each)
setup, func, SS                        -37.8 ps (130 endpoints)
hold, func and shift, FF               -38.7 ps (61 endpoints)
setup, shift, SS                       -26.8 ps
clock insertion, mean                  422 ps; skew 153 ps
port register skew                     110 ps (limit 50)
power, bench workload                  119.0 mW (93.0 mW in the tiles)
static drop                            VDD 5.13%, VSS 3.55%, VDD_TOK within 2.0%
router violations, drc                 0, 0
=====================================  ======================================

Own checks on top-route-i and tile-route-b
------------------------------------------

=====================  ========  =====================================================================================
Check                  Verdict   Figures
=====================  ========  =====================================================================================
floorplan, tile        FAIL      utilization 58.3% routed (54% +-2); chains 6 of 405 and 406 flops; SLVT 0%
floorplan, top         PASS      channels 6.48 um; 13 chains (624 to 625 on clk, 90 on pclk); SLVT 18.4% of the
                                 top, 4.1% of the chip (230,770 cells)
scan shift             PASS      every chain at both levels, tile in Icarus, top with its tiles in Verilator
four-state             PASS      80 APB holding flops unknown in reset, none once the tiles are up; 139
                                 descriptors after the restart match the model
flat timing            FAIL      SS func setup -107.5 ps, hold -14.4 ps; SS shift setup -26.8 ps; FF hold -49.5 ps
=====================  ========  =====================================================================================

Flat timing is worse than sign-off's by about 70 ps of setup because it sees the paths inside the tiles. Its worst
path runs from row 4's ``live`` flop, behind the slow leaf, through the tile's input gate into u_tile_4's ``in_ready``,
which also passes a hold buffer that the tile's own repair put on its in_valid input (72 ps).

top-route-j
-----------

The register tree of top-route-i served both strips from one H-tree whose branch buffers all stand in the east strip,
since the column of tiles covers the middle of the die. ``clkbuf_leaf_32_clk_regs``, named above as a south-strip
leaf, stands at (15.5, 295.4) um in the west strip, and its parent ``clkbuf_4_8_0_clk_regs`` at (126.6, 280.8) um in the
east strip drives it over a 110 um wire across the column; seven such nets cross the column (read from the routed
database by a development script). The west strip's u_regs configuration registers hang on those leaves.

``flow/tok_top/clock_pre.tcl`` now splits clk before the tree builder runs: a root buffer beside the clk pin takes the
west strip's 980 sinks and one in the east strip at the same height takes the other 1,200, and the tree builder builds a
tree under each. A trial on the placed database (placement parasitics, SS) left no clock net across the column but the
root's. The run reused the placement of the test_mode flow fix (variant ``probe``, commit 2b32872 with the split) and
was judged by ``signoff run --only timing,clocks,electrical,ir,power -D variant=probe``.

=====================================  ======================  ======================
Figure (sign-off extraction)           top-route-i             top-route-j
=====================================  ======================  ======================
setup, func, SS                        -37.8 ps                -54.0 ps (39 endpoints)
worst setup path                       u_tile_7 idle to        APB read, reg_addr to
                                       u_regs cfg_delim        hold_rdata (1 ns bound)
hold, FF                               -38.7 ps                -26.6 ps (255 endpoints)
port register skew, SS                 110 ps                  65 ps (70 ps at FF)
clock slew, TT                         135.5 ps                84.5 ps
hold buffers (CTS and global route)    12,486                  21,743
placed cells of the top's own          51,842                  61,016
tiles' flops against port registers    -7.8 ps                 -71.1 ps (flat, SS)
static drop VDD, VSS                   5.13%, 3.55%            5.09%, 3.45%
=====================================  ======================  ======================

The tree is better, but the tiles' clocks, which come from their own trunk, now arrive 71 ps before the top's port
registers, and hold repair paid for it on every tile-to-top path. The clock slew left is at the registers of
``clknet_leaf_36_clk_east_root_clock_regs``, which also drives row 1's SRAM clock pins. Electrical fails on 3,440 pins of
constant nets in the descriptor slices: an INVx2 from a tie cell drives 260 OA21 inputs at 1.66 ns of slew, because
the slice's tied-off ``load`` input leaves its load multiplexers in place under hierarchical synthesis, and repair
skips constant nets. The same nets were in top-route-i's report, where test_mode's net stood first.

top-route-k
-----------

The next run took the clock fixes of top-route-j's findings from synthesis: a buffer of its own for each SRAM clock pin,
fed from the nearest ungated leaf's input net, and a chain of three BUFx4 (82.6 ps at SS with placement parasitics,
against a ``TOP_TRUNK_DELAY`` of 70 ps) ahead of the tile trunk's root, with the descriptor slices built without their
load logic. It reached global route with no overflow, 14,385 hold buffers after the tree and 1,792 more at global route,
and a setup WNS of -17 ps there. The machine it ran on was shut down during detailed routing, so it has no routed figures;
top-route-l repeats it from the same files.

top-route-l
-----------

The same files as top-route-k (commit 41553d2), from synthesis to GDS on a new machine, in 48 minutes on 8 cores; the
tile was rebuilt first and came out equal to tile-route-b (SIGNOFF PASS, setup +12.2 ps, hold +11.7 ps). The trunk chain
again took three buffers (82.6 ps at SS), hold repair added 14,385 buffers after the tree and 1,792 at global route, and
detailed routing ended with no violation. The whole sign-off of this database is in ``runs/signoff.csv``.

=====================================  ======================  ======================
Figure (sign-off extraction)           make-signoff-a          top-route-l
=====================================  ======================  ======================
setup, func, SS                        -47.0 ps                -39.0 ps (24 endpoints)
worst setup path                       s_axis_tlast[4] to      APB read, reg_addr to
                                       row 4's s_ready         hold_rdata (1 ns bound)
setup, shift, SS                       -18.3 ps                -39.0 ps (5 endpoints)
hold, FF                               -16.1 ps (58)           -21.3 ps (378 endpoints)
worst hold path                        scan_in[49]             s_axis_tkeep[16] to row 2's
                                                               ingest skid_data
port register skew (SS, FF)            88 ps at SS             53.8, 60.5 ps
clock slew, TT                         95.9 ps                 103.1 ps (33 pins)
slew, electrical                       3,541 pins, 1.66 ns     3 pins, 0.41 ns
static drop VDD, VSS                   5.15%, 3.54%            5.07%, 3.53%
=====================================  ======================  ======================

Flat timing (``checks/timing/flat_timing.sh`` on sign-off's netlists and parasitics of both levels) fails at SS with
setup -51.8 ps (341 endpoints, paths from the top into ``u_tile_2/u_skid``), hold -39.8 ps (484 endpoints) and at FF
with hold -44.2 ps (1,074 endpoints, the ingest inputs); the tiles' flops now come 21.3 ps before the top's port
registers at SS, against 71.1 ps in top-route-j.

The descriptor slices' constant nets are gone from the electrical report; three buffers that placement repair added
remain over the 320 ps limit. The SRAM clock buffers took the macro pins off the register leaves, and the worst clock
slew is now on ``clknet_leaf_0_clk_west_root_clock_regs``: its BUFx24 at (10.3, 241.9) um serves 23 sinks from row 3
to row 5 of the west strip, so the sinks at the far end see 90 um of wire (107 ps at SS). The port registers furthest
from the mean are row 0's text registers in the east strip. Their leaves (``clkbuf_leaf_37_clk_east_root_clock_regs``
at y = 55 um) hang on a branch buffer at y = 150 um and arrive 125 ps after it at SS, most of it in the 95 um wire
between the two (read by a development script that walks the tree on the routed database).

The drop map (``ir/VDD.voltage.csv`` of the sign-off run) shows two parts. The std cells at the north end of the west
strip read 30 mV (4.3%), and those of the east strip 24 to 26 mV; the row 7 SRAM reads 35.5 mV, 10 mV below its
neighbours, at its one current point. The current reaches both from the VDD bump at (137, 410) um along the M9
straps at x = 143.2 and 154.0 um (3.6 and 2.4 mA on their first segments), so a 50 um bump array with VDD bumps on
alternate rows of one column leaves up to 70 um of 2 um M9 between a load and its bump.

eco-a
-----

A timing ECO on top-route-l's routed database, as a stage of its own (``make top-eco``, flow variant ``eco``, commit
8362197): the flow's extraction read at both corners, each clock leaf whose sinks saw more than 50 ps at SS split by
giving its far half a copy of the leaf buffer, then ``repair_design``, ``repair_timing`` for setup and hold,
legalization with the unchanged cells locked, and routing. The first try routed only the changed nets and stopped in
the second pass of detailed routing::

  [ERROR DRT-1231] Pin row\[3\].u_desc_slice/m_data\[68\]$_DFF_P_/D does not have access point

on a net that the ECO had not touched, so the second try destroyed every signal wire and routed again globally and in
detail (1 h 20 min on 8 cores, no violation left). The flow's own report had read setup +5.4 ps and hold +5.0 ps
before routing, with wire-load estimates on the new nets (EST-0027); after routing it read -79.1 and -32.2 ps.

=====================================  ======================  ======================
Figure (sign-off extraction)           top-route-l             eco-a
=====================================  ======================  ======================
setup, func, SS                        -39.0 ps (24)           -47.0 ps (55 endpoints)
hold, FF                               -21.3 ps (378)          -33.3 ps (111 endpoints)
port register skew, FF                 60.5 ps (86 over)       65.3 ps (169 over)
clock slew, TT                         103.1 ps (33 pins)      115.9 ps (14 pins)
hold buffers added                                             2,280
=====================================  ======================  ======================

The ECO lost on every figure. The re-route gave the whole top new wires, and the hold buffers were sized against
wire-load estimates; the split copy of ``clkbuf_leaf_0_clk_west_root_clock_regs`` was placed at the centre of its
sinks, which left the far sinks as far from a buffer as before. The stage was taken out again (commit d65a424), and
the base database stands for sign-off. A clock fix belongs in the tree stage, where repair sees it, and a routed ECO
here needs an incremental route that passes DRT-1231.

ir-b
----

Drop trials on top-route-l's routed database: a scratch script removed the supply nets' special wiring and M9 pins,
built the grid again with a candidate ``flow/tok_top/pdn.tcl``, and ``signoff run --only ir`` judged it with a bump
file written for that grid. The signal wires were left as they were, since the drop analysis reads only the supply
nets (the old M9 pins had to go too, or pdngen silently dropped most M9 straps).

==================================================================  ===================  ===================  =========
Trial                                                                VDD                  VSS                  VDD_TOK
==================================================================  ===================  ===================  =========
top-route-l (array from (37, 10) um)                                 5.07%, row 7 SRAM    3.53%, row 1 SRAM    0.99%
t1: old grid, array from (3, 10) um                                  4.01%, row 1 SRAM    3.87%, row 7 SRAM    0.89%
t3: new grid, array from (2, 26) um, SRAM grid with M5, M6 and M7    1.87%                2.31%, row 4 SRAM    0.90%
t4: as t3 without the extra M6 over the SRAMs (committed)            2.11%, row 3 SRAM    2.34%, row 4 SRAM    0.90%
==================================================================  ===================  ===================  =========

Moving the array so that a bump column stands over each strip took the west strip from about 30 mV to 10 mV or less.
The east strip then dominated, with 11 to 18 mV on its cells and 20 to 28 mV at the SRAMs, so the strips got 1.7 um M9
straps every 2.7 um (VDD and VSS in turn), an M8 VDD strap every 10.8 um where VDD_TOK runs over the column, and each
SRAM a grid of its own with M5 and M7 straps. The extra M6 of t3 was left out, because 454 east pins level with the
SRAMs are routed over them on M6. A VSS strap on M8 in the strips could not be added: pdngen removed it and the
column's VSS straps beside it, without a warning, when they came within about 2 um. What is left is the east strip's
bump spacing (one bump of each net every 100 um along the strip) and 3 to 5 mV inside each SRAM's grid. Feeding each
pad at nine points a strap instead of three, tried on top-route-n, read VDD 2.00% and VSS 2.20%, so the model of the
pad is not what holds the drop up; the committed bump file keeps three points.

bands-a
-------

The last session's trial of cutting the register tree's leaf nets into 60 um bands (variant ``bands``, commit 41553d2
with the cut in the tree stage, routed to GDS then) was judged here with ``signoff run --only
timing,clocks,electrical -D variant=bands``. Clock slew passed (it had read 103.1 ps on top-route-l), and hold at FF
improved to -20.2 ps on 122 endpoints. Port skew got worse, 73.9 ps at FF with 245 registers over 50 ps, because each
copy of a leaf buffer hangs on the same branch net as the original: the extra loads slowed the long branch nets, and
row 0's text registers, already the latest, came later still (``row[0].result_data[14]`` at 412.2 ps against a mean
of 338.3 ps at FF). The cut was kept and carried one level up, to the last branch level, in top-route-n.

top-route-n
-----------

Commit d3b4cb5 with the APB bridge change of 0da63fb, from synthesis to GDS in 50 minutes on 8 cores (detailed
routing 38 minutes, no violation left). It carried every fix that top-route-l's sign-off called for:

- the APB bridge copies each request into clk and accesses two cycles later, so the read path is a two-cycle
  multicycle path inside clk (backed by an assertion in the bridge, which fired when a test build moved the access one
  cycle earlier);
- the register tree's leaf nets and last branch nets that span more than 50 um are cut into bands, each band on a copy
  of the buffer at its centre (``flow/tok_top/clock_bands.tcl``: 50 leaf copies and 26 branch copies);
- the tile gate trunk is a binary tree to pairs of rows, and the delay ahead of it is sized to bring the tile clock
  pins 263 ps ahead of the top registers' mean (no buffer was needed: 235.5 ps against a target of 242.0 ps);
- the flow repairs the ingest inputs against a -30 ps minimum input delay and keeps 12 ps of hold margin;
- repair_design with a 100 um wire limit after the tree;
- the new grid and bump array of the drop trials below.

Hold repair took 11,116 buffers after the tree and 413 at global route (14,385 and 1,792 in top-route-l). The whole
sign-off (``signoff run signoff/tok_top.toml``, out of tree) passed every check but these::

  fail setup/func/SS: -0.006519 ns (at least 0), row[0].live$_SDFF_PN0_/QN to row[0].u_desc_slice/m_data[67]$_DFF_P_/D
  fail port_skew/func/SS/clk: 0.066574 ns (at most 0.05), u_regs/cfg_delim[488]$_SDFFE_PN0P_/CLK at 0.51, mean 0.4434
  fail drop/VDD: 2.1141 % (at most 2), 14.8 mV at row[3].u_text_ram/u_ram (150.26, 223.44)
  fail drop/VSS: 2.2843 % (at most 2), 16 mV at row[4].u_text_ram/u_ram (150.26, 281.76)

and levels, which wanted the tile's own run on the rewritten tile GDS (run again, SIGNOFF PASS), and the record. With
the tile's run missing, its eight copies were left out of the power figure (86.8 mW).
The worst setup path runs from row 0's ``live`` flop through the clamp enable, which repair buffered as a chain of four
BUFx5 and BUFx3 (0.49 ns), into the descriptor slice. The late port registers (26 of them over 50 ps in sign-off's
sink list: u_power_seq's quiet counters, rows 6 and 7's ingest slices, u_regs cfg_delim) are on the west tree. Row 6's ``s_ready``, for one, hangs behind
``clkbuf_2_3__f_clk_west_root_clock_regs_band2``, a branch copy 94 um north of the buffer that feeds it (84 ps through
that stage at SS).

=====================================  ======================  ======================
Figure (sign-off extraction)           top-route-l             top-route-n
=====================================  ======================  ======================
setup, func, SS                        -39.0 ps (24)           -6.5 ps (3 endpoints)
setup, shift, SS                       -39.0 ps                passes
hold, FF and SS                        -21.3 ps (378)          +0.3 ps
port register skew (SS, TT, FF)        53.8, 55.7, 60.5 ps     66.6, 58.7, 55.2 ps
clock slew, TT                         103.1 ps (33 pins)      passes
slew, electrical                       3 pins, 0.41 ns         passes
static drop VDD, VSS                   5.07%, 3.53%            2.11%, 2.28% (tiles left out)
power, bench workload                  118.0 mW                86.8 mW (tiles not counted)
drc, lvs                               pass                    pass
=====================================  ======================  ======================

A second tree-stage trial on the same placement (variant ``m``, not committed) also cut the clock gates' own trunk
nets and merged bands of fewer than eight registers into their neighbours. At the tree stage it read 295 port
registers over 50 ps and 112.6 ps of clock slew (against 47 and 77.3 ps for top-route-n's tree), because merged bands
span more than 50 um again, so it was dropped.

eco-b
-----

The setup ECO stage (``make top-eco``, ``flow/tok_top/eco.tcl``, commit db7b13e) on top-route-n's routed database. It
reads the flow's own extraction at both corners, takes every path within 15 ps of setup at the slow corner, and swaps
each LVT or RVT cell on it, other than flops, clock cells and hold buffers, to the SLVT cell of the same size, so no
placement or wire changes. One round swapped 41 cells: the clamp enable chain of row 0, 22 of row 0's clamp AND gates,
input buffers and a few gates on the ingest ready paths. Two paths stayed within the margin with nothing left to swap.
A first try also swapped two hold buffers inside the descriptor slice, whose names the filter had missed, and was run
again with the filter mended before anything was judged.

::

  eco before: worst slack max -6.5   tns max -14.6   worst slack min 0.3
  eco after:  worst slack max 7.6    tns max 0.0     worst slack min 0.3

The whole sign-off of the eco variant (``signoff run signoff/tok_top.toml -D variant=eco --record``) gave SIGNOFF OPEN
with 27 checks passed and only clocks and ir open; its figures are in ``runs/signoff.csv``.

=====================================  ======================  ======================
Figure (sign-off extraction)           top-route-n             eco-b
=====================================  ======================  ======================
setup, func and shift, SS              -6.5 ps (3 endpoints)   +7.6 ps
hold, FF and SS                        +0.3 ps                 +0.3 ps
port register skew (SS, TT, FF)        66.6, 58.7, 55.2 ps     66.6, 58.7, 55.2 ps
static drop VDD, VSS                   2.11%, 2.28% (tiles     2.11%, 2.35%
                                       left out)
power, bench workload                  86.8 mW (tiles left     119.7 mW
                                       out)
mutants                                27 of 30                27 of 30 (survivors 6, 17, 30)
drc, lvs, levels                       pass, pass, fail        pass, pass, pass
=====================================  ======================  ======================

The VSS figure of top-route-n is low because that run left the tiles' power out, as above. The own checks on eco-b: floorplan PASS at the top (SLVT 14.6% of
the top, 3.2% of the chip), the tile's FAIL on utilization alone, scan shift PASS, four-state PASS. Flat timing
(``checks/timing/flat_timing.sh`` on both levels' sign-off netlists and parasitics) passes at SS in shift and at FF
in both modes, with hold at least +0.3 ps, and fails at SS in func::

  FAIL  setup worst slack -38.5 ps, total -2964.8 ps over 352 endpoints (0 at least)
  top port registers on clk less the tiles' flops, mean: -3.0 ps

The worst path runs from row 2's ingest ``m_valid`` (clock at 533 ps, 100 ps after the port registers' mean of
430.7 ps) through the tile's input logic into ``u_tile_2/in_ready`` (clock at 383 ps), which the tile's own view
times against its 200 ps input budget and the top's sign-off does not see.

top-route-e
-----------

The tree stage of top-cts-d (commit b78e3ef, registers on the tap of their row band) was routed in the working build
at commit 9344335, with repair aiming at 70% of the slew limit from global route on, and judged by
``signoff run signoff/tok_top.toml -D variant=base --only slack,clocks,electrical`` (no ECO stage) and by flat timing
on sign-off's netlists and parasitics. Routing ended with no violation. Electrical and clocks pass, and slack misses on
one endpoint::

  PASS  electrical   13 of 13 items passed
  fail hold/func/FF: -0.004614 ns (at least 0), scan_in[48] to u_apb_bridge/u_request_sync/meta$_SDFF_PN0_/SI; 1 of 17316 endpoints miss
  PASS  clocks       16 of 16 items passed
  clocks pass port_skew/func/SS/clk 0.030334 ns (at most 0.05) ... 0 of 3953 port registers over

==========================================  ===========================  ===========================
Figure (sign-off extraction)                make-signoff-b               top-route-e (no ECO)
==========================================  ===========================  ===========================
setup SS                                    +15.3 ps (after ECO)         +6.2 ps (u_tile_0/idle to u_regs)
hold FF / TT / SS                           -39.7 / -5.9 / pass ps       -4.6 / +4.4 / +14.8 ps
port registers against the mean SS/TT/FF    101.0 / 95.9 / 91.9 ps       30.3 / 21.8 / 18.3 ps
clock slew, TT                              154.2 ps                     32.2 ps
electrical slew, SS                         0.327 ns, 25 pins over       0.300 ns, none over
placed cells, hold buffers                  43,372, 331 + 435            43,199, 8,767 + 286
flat timing SS func setup                   -9.2 ps, 4 endpoints         -3.0 ps, 1 endpoint
flat timing FF hold                         -36.5 ps, 54 endpoints       +2.9 ps
top port registers less the tiles' flops    -28.7 ps                     -24.8 ps
==========================================  ===========================  ===========================

The hold miss is the scan chain start at the bridge's request synchronizer. Repair had left it at +12 ps on the global
route's estimate, so 16.6 ps were lost to the final extraction. The flow SDC now repairs the scan inputs to -20 ps of
minimum input delay (commit b8af4a3). The other scan inputs are also the least hold slack at TT and SS.

Hold repair at the tree stage inserted 8,767 buffers, against 331 in make-signoff-b. With the hold buffers taken out of
the tree-stage database, 1,276 register inputs behind the ingest ports, 600 outputs and 126 scan inputs miss hold at
FF. The port budgets count from a register at the mean clock arrival, with no common clock path credited, so 5% OCV on
about 300 ps of unshared clock at FF and the 8 ps of hold uncertainty already ask some 40 ps of each port path, and the
flow adds 30 ps on the ingest inputs. The ingest registers, behind their slices' stage gates, also come 20 to 35 ps
after the register nearest the mean. In make-signoff-b the late south tap had raised the mean, which hid this. The
buffers on s_axis_tvalid then cost setup on its path through the sequencer's gating into ``s_ready``, the one flat
setup miss (-3.0 ps at row 6). A trial tree stage with the flow's ingest margin at 10 ps in place of 30 (top-cts-e,
same placement) still found 3,984 endpoints short of hold and inserted 7,635 buffers, so the margin is not the main
cause. Taking the ingest registers earlier within the 50 ps band is the next step.

The repair's own count of inserted hold buffers is not the number of hold buffers in the netlist. The final netlists
hold 8,624 instances named ``hold*`` in make-signoff-b (whose logs count 331 and 435) and 8,292 here. Earlier records
compared the logs' counts.

Flat timing now also prints the top's share of each tile port budget (run flat-budgets-a for the method). Here the top
takes more than the tile was signed off with on desc_ready (327.6 ps against 250), in_valid (230.4 ps against 200, both
gated by the row's clamp flop), idle (783.2 ps against 400, through the clamp to the register block) and, in mode func,
scan_in (a feedthrough from the block's own scan inputs). At FF, ingest data reach the tiles up to 10.6 ps before the
tiles' mean clock, because the top's port registers come 24.8 ps before the tiles' flops at SS. The tile's budgets for
these pins and the tile insertion that the clock trim aims at (198.5 ps, measured with an ideal clock edge at the tile
pin) need to follow what the top delivers.
