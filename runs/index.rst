Runs
====

One row per run that decided something, failed ones included. Timing is at the slow corner (SS) with scan flops,
clock gates, 5% OCV and 30/8 ps uncertainty, with ideal clocks and estimated wires after placement, and from
sign-off's own extraction and propagated clocks for routed runs. Hold is at the fast corner. Overflow and DRC counts
are empty until routing exists. Commits in parentheses mean the working tree
on top of that commit. Layout pictures are drawn by ``flow/common/picture.tcl`` and ``flow/common/picture.py`` from
the placed database.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 8 8 8 8 8 12 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area or cells
     - Record
   * - synth-lanes-a
     - tok_tile
     - synthesis
     -
     -
     -
     -
     -
     - 18,246 / 21,947 / 25,470 cells (LANES 2/3/4)
     - ``lanes.rst``
   * - place-lanes4-a
     - tok_tile
     - placement
     - -385.5
     - -49,606
     - 9.9
     -
     -
     - 27,896 cells
     - ``tile_place.rst``
   * - synth-lanes-b
     - tok_tile
     - synthesis
     -
     -
     -
     -
     -
     - 21,589 / 26,620 / 31,489 cells (LANES 2/3/4)
     - ``lanes.rst``
   * - place-lanes2-b, place-lanes4-b
     - tok_tile
     - placement
     - +103.4, +72.1
     - 0
     - 14.2, 14.5
     -
     -
     - 52.2%, 51.8% utilization
     - ``tile_place.rst``
   * - top-place-a
     - tok_top
     - placement
     - -365
     -
     - -420
     -
     -
     - 142.8 x 482.2 um die
     - ``top_place.rst``
   * - synth-lanes-c
     - tok_tile
     - synthesis
     -
     -
     -
     -
     -
     - 18,813 / 21,286 / 23,459 cells (LANES 2/3/4)
     - ``lanes.rst``
   * - mutants-a
     - tok_top
     - RTL
     -
     -
     -
     -
     -
     - workload stalled after 64 windows
     - ``mutants.rst``
   * - mutants-b, mutants-c
     - tok_top
     - RTL
     -
     -
     -
     -
     -
     - 24 then 25 of 30 caught
     - ``mutants.rst``
   * - early-a
     - both
     - placement, synthesis
     -
     -
     -
     -
     -
     - exceptions and constrained failed
     - ``early.rst``
   * - place-lanes4-c
     - tok_tile
     - placement
     - +50.9
     - 0
     - 15.6
     -
     -
     - 22,443 cells, 51.9%
     - ``tile_place.rst``
   * - top-place-b
     - tok_top
     - placement
     - -381.9
     - -7,758
     - -425.3
     -
     -
     - 147.1 x 499.5 um die, 45,479 cells
     - ``top_place.rst``
   * - place-lanes4-d
     - tok_tile
     - placement
     - -3.7
     - -32.2
     - 15.6
     -
     -
     - 22,420 cells, 54.1%
     - ``tile_place.rst``
   * - top-place-c
     - tok_top
     - placement
     - -385.6
     - -9,542
     - -421.7
     -
     -
     - 144.9 x 483.8 um die, 45,288 cells
     - ``top_place.rst``
   * - tile-route-a
     - tok_tile
     - GDS, whole signoff
     - +31.6
     - 0
     - 12.5
     - 0
     - 0
     - 23,107 cells, 57.4%
     - ``tile_route.rst``
   * - top-cts-a
     - tok_top
     - clock tree (failed)
     -
     -
     -
     -
     -
     - 9,361 hold buffers, RSZ-0060
     - ``top_route.rst``
   * - tile-route-b
     - tok_tile
     - GDS, whole signoff (PASS)
     - +12.2
     - 0
     - 11.7
     - 0
     - 0
     - 22,366 cells, 58.3%
     - ``tile_route.rst``
   * - top-place-d
     - tok_top
     - clock tree
     - -313.3 (test_mode)
     - -463,673
     - -11.9
     - 
     - 
     - 
     - ``top_route.rst``
   * - top-route-e
     - tok_top
     - global route (failed)
     - +0.7
     - 
     - 
     - 543
     - 
     - 3,467 hold buffers
     - ``top_route.rst``
   * - top-cts-f
     - tok_top
     - clock tree (failed)
     - 
     - 
     - 
     - 
     - 
     - DPL-0036
     - ``top_route.rst``
   * - top-cts-h
     - tok_top
     - clock tree
     - -41.6
     - 
     - -113.1
     - 
     - 
     - 59 hold buffers
     - ``top_route.rst``
   * - top-route-i
     - tok_top
     - GDS, whole signoff (FAIL)
     - -37.8
     - -2,715
     - -38.7
     - 0
     - 0
     - 154.98 x 486.54 um, 51,842 cells
     - ``top_route.rst``
   * - make-signoff-a
     - both
     - GDS, whole signoff at both levels (tile PASS, top OPEN)
     - -47.0
     - (not kept)
     - -16.1
     - 0
     - 0
     - tile as tile-route-b; top misses in ``make_signoff.rst``
     - ``make_signoff.rst``
   * - top-route-j
     - tok_top
     - GDS, signoff timing, clocks, electrical, ir, power
     - -54.0
     - 
     - -26.6
     - 0
     - 
     - 61,016 cells, 21,743 hold buffers
     - ``top_route.rst``
   * - top-route-k
     - tok_top
     - detailed route (cut off)
     - -17 (global route)
     - 
     - 
     - 0
     - 
     - 14,385 + 1,792 hold buffers
     - ``top_route.rst``
   * - top-route-l
     - tok_top
     - GDS, whole signoff (OPEN)
     - -39.0
     - -193.6
     - -21.3
     - 0
     - 0
     - 154.98 x 486.54 um, 49,196 cells
     - ``top_route.rst``
   * - eco-a
     - tok_top
     - routed ECO, signoff timing, clocks, electrical
     - -47.0
     - -616.7
     - -33.3
     - 0
     - 0
     - 2,280 hold buffers added
     - ``top_route.rst``
   * - bands-a
     - tok_top
     - GDS (last session), signoff timing, clocks, electrical
     - -80.5
     - 
     - -20.2
     - 0
     - 
     - leaf nets cut into 60 um bands
     - ``top_route.rst``
   * - ir-b
     - tok_top
     - grid rebuilt on top-route-l's database, signoff ir
     - 
     - 
     - 
     - 
     - 
     - VDD 2.11%, VSS 2.34% (t4)
     - ``top_route.rst``
   * - top-route-n
     - tok_top
     - GDS, whole signoff (FAIL: pending row, tile run)
     - -6.5
     - -11.9
     - +0.3
     - 0
     - 0
     - 49,503 cells, 11,116 + 413 hold buffers
     - ``top_route.rst``
   * - eco-b
     - tok_top
     - setup ECO, GDS, whole signoff (OPEN)
     - +7.6
     - 0
     - +0.3
     - 0
     - 0
     - 41 cells swapped to SLVT
     - ``top_route.rst``
   * - synth-lanes-d
     - tok_tile
     - synthesis (Yosys mapping, outside the flow)
     -
     -
     -
     -
     -
     - 13,740 / 15,550 / 17,093 cells (LANES 2/3/4)
     - ``lanes.rst``
   * - synth-units-a
     - tok_top
     - synthesis (hierarchy kept, outside the flow)
     -
     -
     -
     -
     -
     - 25,725 mapped cells, 17,037 generic
     - ``top_cells.rst``
   * - tile-route-c
     - tok_tile
     - GDS, whole signoff (timing group killed, drop VDD 0.402%)
     -
     -
     -
     - 0
     - 0
     - 106.92 x 53.46 um, 54.6% routed
     - ``tile_route.rst``
   * - tile-grid-a
     - tok_tile
     - detailed route (M5 straps at 2.7 um)
     -
     -
     -
     - 0
     - 0
     - 54.6% routed
     - ``tile_route.rst``
   * - top-cts-a
     - tok_top
     - tree stage (CTS-0056)
     -
     -
     -
     -
     -
     -
     - ``top_clock.rst``
   * - top-cts-b
     - tok_top
     - tree stage (531 port registers over 50 ps)
     - -34.2
     - -1,160
     - -65.1
     -
     -
     - 440 hold buffers at the tree stage
     - ``top_clock.rst``
   * - top-cts-c
     - tok_top
     - tree stage (port registers -9 to +31 ps about the mean)
     - -17.1
     - -234
     - -49.5
     -
     -
     - 1,527 hold buffers at the tree stage
     - ``top_clock.rst``
   * - make-signoff-b
     - tok_tile
     - clean make signoff, whole signoff (PASS)
     - +3.9
     - 0
     - +10.8
     - 0
     - 0
     - 22,230 cells, 54.6% routed
     - ``make_signoff.rst``
   * - make-signoff-b
     - tok_top
     - clean make signoff, whole signoff (FAIL: gatesim, slack, electrical; open: ir, clocks)
     - +15.3
     - 0
     - -39.7
     - 0
     - 0
     - 43,372 cells, 8,624 hold buffers
     - ``make_signoff.rst``
   * - handoff-a
     - both
     - hand-off views from make-signoff-b (UPF read-back fails)
     -
     -
     -
     -
     -
     - largest view difference 37.9 ps (tile SS)
     - ``handoff.rst``
   * - handoff-b
     - both
     - hand-off views from make-signoff-b, UPF read by read_upf.tcl (FAIL: top isolation, 334 of 340 outputs a tile)
     -
     -
     -
     -
     -
     - largest view difference 37.9 ps (tile SS)
     - ``handoff.rst``
   * - top-cts-d
     - tok_top
     - tree stage (registers by row band; port registers -7 to +16 ps)
     - -30.7
     - -1,339
     - +10.3
     -
     -
     - 8,767 hold buffers at the tree stage
     - ``top_clock.rst``
   * - gatesim-b
     - tok_top
     - signoff gatesim alone on make-signoff-b's netlist, tile checks in function mode only (PASS)
     -
     -
     -
     -
     -
     - 24 of 24 runs
     - ``make_signoff.rst``
   * - top-ir-e
     - tok_top
     - signoff power and ir alone on make-signoff-b's eco database with the strips' M9 rebuilt as 3.9 um straps (VDD 1.81%, VSS 1.93%, VDD_TOK 0.85%), withdrawn because M9.W.5 allows 2.0 um
     -
     -
     -
     -
     -
     - 119.9 mW
     - ``top_ir.rst``
   * - top-ir-p
     - tok_top
     - signoff power and ir alone on make-signoff-b's eco database with the grid rebuilt within the M8 and M9 width rules (VDD 1.81%, VSS 1.80%, VDD_TOK 0.85%)
     -
     -
     -
     -
     -
     - 119.9 mW
     - ``top_ir.rst``
   * - flat-budgets-a
     - both
     - flat timing of make-signoff-b's netlists in mode func with the tile port budget lines (FAIL at SS: in_valid, desc_ready, idle, scan_in, one txt_w_valid; at FF: the minimum on ingest and scan_in)
     - -9.2
     - -18.8
     - -36.5
     -
     -
     - worst budget margin -332.5 ps (idle, without scan_in)
     - ``flat_budgets.rst``
   * - top-route-e
     - tok_top
     - GDS; signoff slack, clocks, electrical (FAIL: hold -4.6 ps on one scan input)
     - +6.2
     - 0
     - -4.6
     - 0
     - 0
     - 43,199 cells, 8,767 + 286 hold buffers
     - ``top_route.rst``
   * - top-cts-e
     - tok_top
     - tree stage of top-route-e's placement with the flow's ingest hold margin at 10 ps
     -
     -
     -
     -
     -
     - 7,635 hold buffers at the tree stage (8,767 with 30 ps)
     - ``top_route.rst``
   * - make-signoff-c
     - tok_tile
     - clean make signoff of b8af4a3, whole signoff (PASS), and --release (PASS)
     - +3.9
     - 0
     - +10.8
     - 0
     - 0
     - 22,230 cells, 54.6% routed
     - ``make_signoff.rst``
   * - make-signoff-c
     - tok_top
     - clean make signoff of b8af4a3, whole signoff (PASS), and --release (PASS); flat timing FAIL at SS func
     - +24.2
     - 0
     - +1.9
     - 0
     - 0
     - 42,957 cells, 8,137 hold buffers; drop 1.81% / 1.80%
     - ``make_signoff.rst``
   * - handoff-c
     - both
     - make handoff on make-signoff-c's databases (PASS: every view built and read back, the UPF too)
     -
     -
     -
     -
     -
     - 44 files; largest view difference 37.9 ps (tile, SS)
     - ``handoff.rst``
   * - make-signoff-d
     - tok_tile
     - clean make signoff of 5ed8684, whole signoff (FAIL: hold on six scan_in paths, minimum input delay -30 ps)
     - +2.0
     - 0
     - -28.8
     - 0
     - 0
     - six hold misses; scan_in budget set back in 0b48f7a
     - ``make_signoff.rst``
   * - make-signoff-d
     - tok_top
     - clean make signoff of 5ed8684, whole signoff (FAIL: slew on one descriptor slice net, levels); flat FAIL at SS func
     - +20.8
     - 0
     - +4.2
     - 0
     - 0
     - flat setup -4.9 ps, desc_ready 134.7 ps against 250
     - ``make_signoff.rst``
   * - make-signoff-e
     - tok_tile
     - clean make signoff of 0b48f7a, whole signoff (FAIL: slew 0.8 ps over at FF on one skid net)
     - +12.4
     - 0
     - +9.4
     - 0
     - 0
     - 22,027 cells synthesized
     - ``make_signoff.rst``
   * - make-signoff-e
     - tok_top
     - clean make signoff of 0b48f7a, whole signoff (FAIL: levels only); flat FAIL at SS func
     - +25.9
     - 0
     - +6.0
     - 0
     - 0
     - flat setup -10.6 ps on 2 endpoints, desc_ready 133.8 ps
     - ``make_signoff.rst``
   * - make-signoff-f
     - tok_tile
     - clean make signoff of 82e981f, whole signoff (PASS); --release PASS
     - +12.1
     - 0
     - +10.9
     - 0
     - 0
     - 22,027 cells synthesized, 55.0% routed
     - ``make_signoff.rst``
   * - make-signoff-f
     - tok_top
     - clean make signoff of 82e981f, whole signoff (PASS); --release PASS; flat FAIL at SS func on one budget line
     - +33.7
     - 0
     - +5.8
     - 0
     - 0
     - flat setup +4.3 ps, desc_valid 223.7 ps against 200
     - ``make_signoff.rst``
   * - make-signoff-g
     - tok_tile
     - clean make signoff of abf5817, whole signoff (PASS); --release PASS; identical to make-signoff-f
     - +12.1
     - 0
     - +10.9
     - 0
     - 0
     - 22,027 cells synthesized, 55.0% routed
     - ``make_signoff.rst``
   * - make-signoff-g
     - tok_top
     - clean make signoff of abf5817, whole signoff (PASS); own scripts PASS, flat timing PASS
     - +33.7
     - 0
     - +5.8
     - 0
     - 0
     - flat setup +4.3 ps, hold +5.8 ps; 121.2 mW
     - ``make_signoff.rst``
   * - handoff-g
     - both
     - make handoff on make-signoff-g (PASS)
     -
     -
     -
     -
     -
     - 44-line manifest
     - ``handoff.rst``
   * - repairs-a
     - tok_tile
     - the tile of the port repairs in the working build, whole signoff without --record: FAIL on record alone (the
       table held make-signoff-g's figures), open on the power goal; databases identical to make-signoff-h's
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 21,957 cells synthesized, 55.1% routed; 4.16 mW
     - ``make_signoff.rst``
   * - repairs-a
     - tok_top
     - the top of the port repairs in the working build, whole signoff without --record: FAIL on record and levels
       (the tile's report said FAIL), open on the power goal; own scripts: floorplan and scan shift PASS, flat timing
       and four-state FAIL
     - +14.1
     - 0
     - +0.1
     - 0
     - 0
     - 28,575 cells synthesized; flat setup -11.1 ps at SS func; 120.9 mW
     - ``make_signoff.rst``
   * - make-signoff-h
     - both
     - clean make signoff of f64c7dd (flow) and 431d8ae (checks); SIGNOFF OPEN at both levels (power goals); flat timing and four-state FAIL
     - +18.8 / +14.1
     - 0
     - +10.4 / +0.1
     - 0
     - 0
     - tile and top databases identical to repairs-a's
     - ``make_signoff.rst``
   * - repairs-b
     - tok_tile
     - make signoff in the working build from 29885b5, the tile's databases those of make-signoff-h: SIGNOFF OPEN
       (power goal)
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 21,957 cells synthesized, 55.1% routed; 4.16 mW
     - ``make_signoff.rst``
   * - repairs-b
     - tok_top
     - the same run, the top from synthesis: SIGNOFF FAIL on electrical (one pin at 349.1 ps against 320), open on
       levels and the power goal; own scripts all PASS
     - +30.2
     - 0
     - +4.8
     - 0
     - 0
     - 28,570 cells synthesized; flat setup +13.1 ps at SS func; 121.0 mW
     - ``make_signoff.rst``
   * - repairs-c
     - tok_top
     - ECO stage of 37505d7 on repairs-b's routed base: the slew step's incremental detailed route stopped with
       DRT-1231 in its third pass (508, then 361 violations); reverted, not signed off
     -
     -
     -
     -
     - 361
     - one buffer placed
     - ``make_signoff.rst``
   * - repairs-d
     - tok_tile
     - make signoff in the working build from 190f643, the tile's databases those of make-signoff-h: SIGNOFF OPEN
       (power goal)
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 21,957 cells synthesized, 55.1% routed; 4.16 mW
     - ``make_signoff.rst``
   * - repairs-d
     - tok_top
     - the same run, the top from synthesis with the chains stitched before pin placement: SIGNOFF OPEN (levels and
       the power goal); flat timing FAIL at SS func on one budget line (in_data 223.2 ps against 200), the other own
       scripts PASS
     - +52.7
     - 0
     - +2.9
     - 0
     - 0
     - 28,570 cells synthesized, 44,680 placed; flat setup +18.8 ps at SS func; 121.0 mW
     - ``make_signoff.rst``
   * - repairs-e
     - tok_top
     - placement only, from repairs-d's floorplan, with the stitch after global placement and each scan port moved
       under its chain's end: scan hops as in repairs-b, every scan_out pin within 1.1 um in x of its chain's end
     -
     -
     -
     -
     -
     - 19 scan hops of 20 um or more on logic outputs (144 in repairs-d)
     - ``make_signoff.rst``
   * - repairs-f
     - tok_tile
     - make signoff in the working build from c11a80c, the tile's databases those of make-signoff-h: SIGNOFF OPEN
       (power goal)
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 21,957 cells synthesized, 55.1% routed; 4.16 mW
     - ``make_signoff.rst``
   * - repairs-f
     - tok_top
     - the same run, the top from synthesis with the stitch after global placement and each scan port under its
       chain's end: SIGNOFF FAIL (slack: hold -2.9 ps at FF on one scan connection); flat timing FAIL at FF on the
       same endpoint, the other own scripts PASS (SS func inputs line 129.8 ps)
     - +40.3
     - 0
     - -2.9
     - 0
     - 0
     - 28,570 cells synthesized, 43,704 placed; 121.1 mW
     - ``make_signoff.rst``
   * - repairs-g
     - tok_top
     - ECO stage of 9089cec (hold step) by its recipe on repairs-f's routed base: every layout check passes, SIGNOFF
       FAIL on levels and goals only (the tile's GDS merged again after the tile's run); own scripts all PASS with
       d3ed828's floorplan check
     - +40.3
     - 0
     - +5.0
     - 0
     - 0
     - 43,704 placed, 27 buffers to HB2xp67; flat hold +5.0 ps
     - ``make_signoff.rst``
   * - repairs-h
     - tok_tile
     - sign-off again on repairs-f's tile databases: SIGNOFF OPEN (power goal); the top's run started beside it
       failed levels and goals, having read the tile's report while the tile's run had emptied it
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 22,554 placed; 4.16 mW
     - ``make_signoff.rst``
   * - repairs-i
     - tok_top
     - sign-off again on repairs-g's top alone: SIGNOFF OPEN (levels and the power goal); every own script PASS on
       this layout in repairs-g
     - +40.3
     - 0
     - +5.0
     - 0
     - 0
     - 43,704 placed; 121.1 mW
     - ``make_signoff.rst``
