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
