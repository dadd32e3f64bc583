Tile port budgets in flat timing
================================

The tile is signed off on its own, with the top's share of every boundary path given as a port budget: 200 ps on
every forward input and output, 250 ps on desc_ready, 400 ps on rst_n and idle and 750 ps on in_ready, counted from
the mean clk arrival at the tile's flops, and a minimum of 0 on every input. The top's sign-off reads only the tile's
Liberty view, so it times each boundary path whole and never sees how much of it the top takes. Flat timing now
prints that share in mode func (``checks/timing/flat_timing.tcl``, section "tile port budgets"). At SS there is one
line for each tile and pin group with the latest figure, and at FF one for each input group with the earliest. A
pass or fail line follows for each budget, and a miss fails the session.

We read each pin at the tile's own cell on the net, which is the input or hold buffer behind an input and the output
buffer ahead of an output. An input's figure is its arrival there less the tile's mean flop clock. An output's figure
is the time the top needs after that mean, that is the mean plus the period, less the tile's 30 ps setup uncertainty
and the required time at the pin. For example the required time of u_tile_0's desc_data[7] at SS is 1375.9 ps, for
its path to ``row[0].u_desc_slice``, and the tile's mean is 535.1 ps, so the top needs 535.1 + 1000 - 30 - 1375.9 =
129.2 ps. The
``cfg_`` ports are four-cycle multicycle paths and are left out, as are clk, test_mode and scan_en.

flat-budgets-a
--------------

``checks/timing/flat_timing.sh --modes func`` ran on the final netlists and sign-off SPEF of both levels from run
make-signoff-b, at SS and FF with 3 threads (243c1a9). The new lines fail at both corners::

  port budgets (ps after the tile's mean flop clock, latest)
    NOTE  cfg_* are four-cycle multicycle paths and left out, as are clk, test_mode and scan_en
    u_tile_4  desc_ready   input    340.0 ps  max 250  desc_ready      over
    u_tile_4  idle         output   713.4 ps  max 400  idle            over
    u_tile_4  in_ready     output   288.1 ps  max 750  in_ready
    u_tile_4  rst_n        input    199.5 ps  max 400  rst_n
    u_tile_4  scan_out     no timed path
    u_tile_4  txt_w_valid  output   205.7 ps  max 200  txt_w_valid     over
    FAIL  inputs, max 200 ps: 651.3 ps at u_tile_7/scan_in[0], margin -451.3 ps, 15 of 56 groups over
    FAIL  desc_ready, max 250 ps: 340.0 ps at u_tile_4/desc_ready, margin -90.0 ps, 7 of 8 groups over
    pass  rst_n, max 400 ps: 281.9 ps at u_tile_5/rst_n, margin 118.1 ps, 0 of 8 groups over
    FAIL  outputs, max 200 ps: 205.7 ps at u_tile_4/txt_w_valid, margin -5.7 ps, 1 of 48 groups over
    pass  in_ready, max 750 ps: 303.3 ps at u_tile_7/in_ready, margin 446.7 ps, 0 of 8 groups over
    FAIL  idle, max 400 ps: 732.5 ps at u_tile_0/idle, margin -332.5 ps, 8 of 8 groups over
  flat_timing SS func: FAIL (5)
  port budgets (ps after the tile's mean flop clock, earliest)
    u_tile_0  scan_in      input    -27.8 ps  min   0  scan_in[2]      over
    u_tile_7  in_data      input     -7.9 ps  min   0  in_data[26]     over
    FAIL  inputs, min 0 ps: -27.8 ps at u_tile_0/scan_in[2], margin -27.8 ps, 7 of 72 groups over
  flat_timing FF func: FAIL (2)

The other lines of both sessions are as in make-signoff-b (SS setup -9.2 ps over 4 endpoints, FF hold -36.5 ps over
54 endpoints). The figures of every line are below, the worst pin of each group being named in the log.

==============  ======  ======  ========  ========  ========  ========  ========  ========  ========  ========
SS, latest      Dir     Budget  u_tile_0  u_tile_1  u_tile_2  u_tile_3  u_tile_4  u_tile_5  u_tile_6  u_tile_7
==============  ======  ======  ========  ========  ========  ========  ========  ========  ========  ========
acc_valid       in      200     134.1     126.5     135.4     135.2     122.0     130.7     133.8     154.6
desc_ready      in      250     321.0     332.9     309.9     319.2     340.0     315.0     336.3     249.2
in_data         in      200     154.6     150.4     160.4     143.9     123.0     152.2     147.8     127.0
in_forced       in      200     137.1     133.9     137.8     128.1     111.3     140.6     123.6     116.3
in_keep         in      200     150.4     142.5     149.3     134.6     114.0     142.0     128.3     121.3
in_last         in      200     145.1     133.6     138.9     147.0     112.2     144.1     141.1     122.3
in_valid        in      200     221.6     260.4     201.6     197.4     223.8     250.5     229.9     242.9
rst_n           in      400     264.4     272.1     227.8     163.8     199.5     281.9     208.1     172.8
scan_in         in      200     263.8     333.9     372.5     402.5     464.4     538.9     632.9     651.3
desc_data       out     200     156.2     145.7     150.1     147.6     175.7     147.9     145.2     148.5
desc_keep       out     200     147.6     134.0     134.8     140.7     163.2     120.6     130.1     139.4
desc_valid      out     200     168.5     139.2     166.7     172.3     189.0     168.9     178.0     169.1
idle            out     400     732.5     642.2     728.2     717.2     713.4     649.3     712.3     621.4
in_ready        out     750     219.1     243.4     241.0     253.7     288.1     272.0     274.4     303.3
scan_out        out     200     none      none      none      none      none      none      none      none
txt_w_data      out     200     151.7     156.9     146.5     152.2     174.1     148.7     154.2     154.6
txt_w_entry     out     200     115.5     112.3     117.8     115.3     134.0     119.5     115.9     121.8
txt_w_valid     out     200     158.2     165.2     168.8     170.3     205.7     183.4     180.1     171.7
==============  ======  ======  ========  ========  ========  ========  ========  ========  ========  ========

==============  ======  ======  ========  ========  ========  ========  ========  ========  ========  ========
FF, earliest    Dir     Budget  u_tile_0  u_tile_1  u_tile_2  u_tile_3  u_tile_4  u_tile_5  u_tile_6  u_tile_7
==============  ======  ======  ========  ========  ========  ========  ========  ========  ========  ========
acc_valid       in      0       24.8      17.6      22.2      19.9      12.6      21.4      21.8      22.3
desc_ready      in      0       24.7      20.5      21.0      20.4      12.3      20.5      25.8      18.9
in_data         in      0       16.1      12.7      12.5      8.7       -4.0      12.2      7.1       -7.9
in_forced       in      0       16.3      14.0      13.5      10.5      0.8       17.3      9.7       -3.4
in_keep         in      0       19.0      10.5      13.9      9.6       -2.9      13.6      10.2      -6.2
in_last         in      0       20.5      13.5      14.5      18.3      0.7       18.5      18.0      -0.7
in_valid        in      0       52.6      51.2      39.4      39.5      30.3      46.7      50.4      46.5
rst_n           in      0       80.4      74.8      56.2      30.2      39.8      73.2      51.4      25.3
scan_in         in      0       -27.8     9.6       32.5      52.3      88.6      133.7     167.3     190.1
==============  ======  ======  ========  ========  ========  ========  ========  ========  ========  ========

========================  ==========  ==========================  ==============
Budget                    Limit (ps)  Worst pin                   Margin (ps)
========================  ==========  ==========================  ==============
forward inputs, SS        200         u_tile_7/scan_in[0]         -451.3
(without scan_in)         200         u_tile_1/in_valid           -60.4
desc_ready, SS            250         u_tile_4/desc_ready         -90.0
rst_n, SS                 400         u_tile_5/rst_n              +118.1
forward outputs, SS       200         u_tile_4/txt_w_valid        -5.7
in_ready, SS              750         u_tile_7/in_ready           +446.7
idle, SS                  400         u_tile_0/idle               -332.5
input minimum, FF         0           u_tile_0/scan_in[2]         -27.8
(without scan_in)         0           u_tile_7/in_data[26]        -7.9
========================  ==========  ==========================  ==============

The ingest data inputs and acc_valid keep 39.6 ps or more of their budget, and the descriptor and text outputs
11.0 ps or more apart from u_tile_4's txt_w_valid. The misses have four causes.

- in_valid and desc_ready are gated in the top by the row's clamp flop (``row[N].live``), which also drives the row's
  clamps. Its path to u_tile_4's desc_ready runs from QN at 624.1 ps through an inverter, two buffers and the OA21
  gate, and reaches the tile's input buffer 340.0 ps after the tile's mean of 519.5 ps. The tile had 720 ps left for
  the skid's pop logic and used it, so the flat setup misses of make-signoff-b
  (``u_tile_6/u_skid/entry[0].word[38]`` at -9.2 ps, u_tile_4's at -7.3 ps) are these paths, in the two tiles with the
  latest desc_ready.
- idle goes through the clamp to ``u_regs`` in the south strip, where it holds off configuration writes. From u_tile_0
  the top needs 732.5 ps. The path to ``u_regs/cfg_escape[46]`` still meets setup by 46.6 ps, because inside the tile
  idle is a flop and two cells (177 ps from its clock pin to the output buffer).
- scan_in of each tile is fed from a scan_in port of the block, which in mode func already has a 200 ps input delay,
  and then runs the length of the column, so the tile's 200 ps can't be met by this feedthrough. While scan_en is 0 the
  data is never captured, and the scan outputs have no timed path in this mode at all.
- At FF the ingest inputs of u_tile_4 and u_tile_7 arrive up to 7.9 ps before the tile's mean, and u_tile_0's scan_in
  27.8 ps before it. The ten worst of the 54 flat hold misses (the only ones listed in ``hold.end.rpt``) hold no
  ingest endpoint. The scan_in miss is one of them (``u_tile_0/hash_lane[2].u_lane/crc_value[15]`` at -17.1 ps), and
  the other nine are scan paths into the top's own registers, led by ``scan_in[48]`` to ``u_apb_bridge`` at -36.5 ps.

No fix is made here. The top's sign-off can't see these misses, so until the top meets the budgets, or the tile is
signed off again with budgets that the top can meet, flat timing fails on them in mode func. The outputs' minimum of 0
is not reported, and the outputs' hold is left to the flat hold check.

Failing lines with tightened budgets
------------------------------------

Two budgets pass, so to see those lines fail we ran a copy of ``flat_timing.tcl`` at SS with every late budget cut to
40% (80 ps forward, 100 ps desc_ready, 160 ps rst_n and idle, 300 ps in_ready) on the same data. Both now fail,
and the session fails with them::

    u_tile_5  rst_n        input    281.9 ps  max 160  rst_n           over
    u_tile_7  in_ready     output   303.3 ps  max 300  in_ready        over
    FAIL  inputs, max 80 ps: 651.3 ps at u_tile_7/scan_in[0], margin -571.3 ps, 56 of 56 groups over
    FAIL  desc_ready, max 100 ps: 340.0 ps at u_tile_4/desc_ready, margin -240.0 ps, 8 of 8 groups over
    FAIL  rst_n, max 160 ps: 281.9 ps at u_tile_5/rst_n, margin -121.9 ps, 8 of 8 groups over
    FAIL  outputs, max 80 ps: 205.7 ps at u_tile_4/txt_w_valid, margin -125.7 ps, 48 of 48 groups over
    FAIL  in_ready, max 300 ps: 303.3 ps at u_tile_7/in_ready, margin -3.3 ps, 1 of 8 groups over
    FAIL  idle, max 160 ps: 732.5 ps at u_tile_0/idle, margin -572.5 ps, 8 of 8 groups over
  flat_timing SS func: FAIL (7)

The FF session was not repeated with a tighter minimum, because its line already fails on the real data.

flat-budgets-b
--------------

The tile's budgets were then set from what the top delivers: 800 ps on idle, 750 ps on scan_in in mode func, and a
minimum of -30 ps on every input, which is the port skew that sign-off allows the top's registers. The same budgets
went into ``flat_timing.tcl``. Run on make-signoff-c's databases (5ed8684's check, SS and FF, mode func, 4 threads),
only the lines that the RTL change of 5ed8684 is aimed at still fail::

    FAIL  setup worst slack -15.9 ps, total -176.3 ps over 28 endpoints (0 at least)
    FAIL  inputs, max 200 ps: 265.4 ps at u_tile_1/in_valid, margin -65.4 ps, 8 of 48 groups over
    FAIL  desc_ready, max 250 ps: 354.9 ps at u_tile_3/desc_ready, margin -104.9 ps, 8 of 8 groups over
    pass  scan_in, max 750 ps: 642.2 ps at u_tile_7/scan_in[1], margin 107.8 ps, 0 of 8 groups over
    pass  idle, max 800 ps: 773.4 ps at u_tile_5/idle, margin 26.6 ps, 0 of 8 groups over
    pass  inputs, min -30 ps: -14.7 ps at u_tile_0/scan_in[2], margin 15.3 ps, 0 of 72 groups over
  flat_timing SS func: FAIL (3)
  flat_timing FF func: PASS

Both remaining input misses start at the row's clamp flop, clocked 520 to 530 ps at SS, 40 to 75 ps after the tile's
flops that capture them, and placed in the west strip beside the tile's in_valid and rst_n pins. To u_tile_3's
desc_ready it drives an inverter, a buffer and a 112 um wire across the tile (85 ps for the repeater alone) to the OA21
gate at the east pins. To u_tile_1's in_valid, QN alone takes 96 ps under its fanout of four. The RTL now drives
desc_ready straight from the descriptor slice's ready flop, and gates in_valid with a copy of the clamp flop that
stands beside the ingest slice.

The tile routed with these budgets (run make-signoff-d) missed hold by 28.8 ps at FF in both modes, on six scan_in
paths to SI pins, which the flow's repair had left at +1.5 ps in its own estimate. scan_in therefore keeps its
make-signoff-c budgets (200 ps, minimum 0), and the flat check leaves it out of the budget lines in mode func, since no
flop takes SI data while scan_en is 0. Its paths are still timed flat in both modes.
