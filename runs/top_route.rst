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
