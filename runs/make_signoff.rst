make signoff from a clean checkout
==================================

make-signoff-a
--------------

A clean clone of commit 2b32872, with ``build`` linked to an empty folder and an empty HOME, ran ``make signoff``
(``SIGNOFF_CORES`` 8) end to end in 153 minutes. Each step ran and wrote its log under ``build/signoff_logs``; the make
ended with status 1 because the project's own checks report the misses below. Last lines of the logs::

  SIGNOFF PASS tok_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN tok_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: FAIL (1)
  check_floorplan tok_top: PASS
  flat_timing FF shift: FAIL (1)
  SCAN SHIFT PASS
  FOUR-STATE PASS in 146 s

The bump check regenerated the bump sources from the final grid and found them equal to ``signoff/tok_top.bumps.toml``.
The tile came out identical to tile-route-b (the same figures in ``runs/signoff.csv``: setup +12.2 ps, hold +11.7 ps,
4.12 mW). The top is the first routed top with the flow SDC's test_mode fix: test_mode's net and the scan outputs no
longer appear among the slew misses. Its misses, each listed in ``signoff/pending`` at the time:

=====================================  ======================================================================
Figure (sign-off extraction)           make-signoff-a, tok_top
=====================================  ======================================================================
setup, func, SS                        -47.0 ps, 135 endpoints (s_axis_tlast[4] to row 4's ingest s_ready)
setup, shift, SS                       -18.3 ps, APB read path (reg_addr to hold_rdata, 1 ns bound)
hold, FF                               -16.1 ps, 58 endpoints (scan_in[49] to u_power_seq)
port register skew, SS                 88 ps (15 of 3,944 registers over 50 ps)
clock slew, TT                         95.9 ps at row 2's result_data registers (41 pins over 60 ps)
slew, electrical                       3,541 pins, up to 1.66 ns, on the descriptor slices' constant nets
static drop                            VDD 5.15%, VSS 3.54%
power, bench workload                  119.3 mW
mutants                                27 of 30 caught (90%)
drc, lvs, coverage, crossings          pass
=====================================  ======================================================================

Own checks: the tile's floorplan check fails on utilization alone (58.3% against 54 +- 2); the top's passes. Flat
timing: SS func setup -49.5 ps, SS shift setup -18.3 ps, FF hold -23.1 ps in both modes, SS hold met; the top's
port registers at a mean of 409.4 ps against 416.8 ps for the tiles' flops.

make-signoff-b
--------------

A clean clone of commit dd035e6, with ``build`` linked to an empty folder and HOME empty, ran ``make signoff``
(``SIGNOFF_CORES`` 8) end to end in 147 minutes, and the make ended with status 1 for the misses below. This is the
first run with the tile outline sized for the routed tile, the tile's M5 straps at
2.7 um, the LVT clock gates, the top clock built from the rows and the RTL changes of design review rows 16 and 17.
The flow reached GDS at both levels and the ECO stage swapped cells on the last setup paths. Last lines of the logs::

  SIGNOFF PASS tok_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tok_top (not signed off): 23 passed; failed: gatesim, slack, electrical; open: ir, clocks; ...
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (1)     setup worst slack -9.2 ps over 4 endpoints
  flat_timing SS shift: PASS
  flat_timing FF func: FAIL (1)     hold worst slack -36.5 ps over 54 endpoints
  flat_timing FF shift: FAIL (1)    the same hold paths
  trace: tok_top: 61 chains traced, 0 faults     (scan shift through every chain passes at both levels)
  FOUR-STATE PASS in 219 s

The tile signs off. Its routed utilization is 54.6% and its drop 0.21%, so both of the tile's open items of the last
pass are closed.

=====================================  ===========================  ===========================
Figure (sign-off extraction)           eco-b and tile-route-b       make-signoff-b
=====================================  ===========================  ===========================
tile die, routed utilization           103.68 x 51.84 um, 58.3%     106.92 x 53.46 um, 54.6%
tile setup SS, hold FF                 +12.2 ps, +11.7 ps           +3.9 ps, +10.8 ps
tile static drop                       0.34%                        0.21%
top die                                154.98 x 486.54 um           158.22 x 503.28 um
top setup SS                           +7.6 ps                      +15.3 ps
top hold FF                            +0.3 ps                      -39.7 ps (52 endpoints)
top port registers against the mean    66.6 ps, 36 of 3,954 over    101.0 ps, 64 of 3,955 over
top clock slew, TT                     passes                       154.2 ps (10 pins over 60 ps)
top clock arrival SS / TT / FF         (not recorded)               492 / 386 / 325 ps
top clock power                        (not recorded)               13.4 mW
top placed cells                       49,503                       43,372
hold buffers, tree and global route    11,116 + 413                 331 + 435
electrical slew                        passes                       25 pins up to 0.327 ns
static drop VDD, VSS                   2.11%, 2.35%                 2.09%, 2.25%
power, bench workload                  119.7 mW                     119.9 mW
flat timing SS func setup              -38.5 ps, 352 endpoints      -9.2 ps, 4 endpoints
flat timing FF hold                    +0.3 ps                      -36.5 ps, 54 endpoints
=====================================  ===========================  ===========================

Every row's registers and tile now share their clock down to the row node, and the row registers stand within the
50 ps band. What misses comes from two causes.

The south tap took every register whose name carries no row, but the registers and the sequencer place many flops
beside the rows they drive, up to 480 um north of the south strip. Its tree spread over the whole die: 154 ps of clock
slew at ``u_power_seq/clock_enable[6]``, the sequencer's port registers (``u_power_seq/boundary[1]``, which the ingest
ports reach) 101 ps after the mean, and at FF the scan and port paths into these registers miss hold by up to 39.7 ps
(``scan_in[48]`` to ``u_apb_bridge/u_request_sync/meta``). Registers now join the tap of the row band they stand in,
and a south tap is built only for registers below the column, of which placement puts none
(``flow/tok_top/clock_pre.tcl``).

The branch delays were set at the tree stage with placement parasitics, against the tile's insertion as its views step
measures it with the flow's extraction (198.5 ps). Sign-off's extraction gives the tile 217 ps, and in flat timing the
top's port registers come 28.7 ps before the tiles' flops on average at SS. The four setup misses run from row 6's
and row 4's clamp flop into the tile's skid. The branch delays need a last trim on the routed database, with
sign-off's parasitics, as an ECO stage.

Sign-off's gatesim failed one run on the final netlist, ``test=core_reset``, at a check inside tile 2
(``tok_tile.v:720``, an accepted beat with the beat record empty). The run's shift phase drives scan_in at random with
test_mode and scan_en at 1, which on the netlist shifts arbitrary data through the top's chains into the flops that
feed the tile's inputs. The tile's checks assume function mode, so they now hold only while test_mode is 0. Run gatesim-b repeated sign-off's
gatesim alone on the same final netlist with that change::

  PASS  gatesim      24 of 24 items passed, 192 s

The clamp enable net of row 1 (``row[1].live`` to its 334 AND gates) and one register decode net read up to 0.327 ns of
slew against 0.32.

make-signoff-c
--------------

A clean clone of commit b8af4a3, with ``build`` linked to an empty folder and HOME empty, ran ``make signoff``
(``SIGNOFF_CORES`` 8) end to end in 158 minutes, and the make ended with status 1 for the flat timing misses below. It is the first full run with the registers on the tap of
their row band (b78e3ef), repair aiming at 70% of the slew limit (9344335), the top grid within the width rules
(3b7fab3), and the scan inputs repaired to 20 ps of minimum input delay (b8af4a3). An earlier start of 9344335 was
stopped after the top's global route to make room for this one. Last lines of the logs::

  SIGNOFF PASS tok_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tok_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (4)     setup -15.9 ps over 28 endpoints; three tile budgets over
  flat_timing SS shift: PASS
  flat_timing FF func: FAIL (1)     hold +1.9 ps; the inputs' minimum budget over on scan_in and ingest
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 166 s

``signoff run --release`` on the same build, with ``--out`` folders of their own, gave SIGNOFF PASS at both levels
(tok_tile 27 passed, tok_top 29 passed). Lock reads not applicable in the clone, which has no locked copy beside it;
``make ci`` checks the lock in the project.

=====================================  ===========================  ===========================
Figure (sign-off extraction)           make-signoff-b               make-signoff-c
=====================================  ===========================  ===========================
tile setup SS, hold FF                 +3.9 ps, +10.8 ps            +3.9 ps, +10.8 ps (same tile)
top setup SS                           +15.3 ps                     +24.2 ps
top hold FF                            -39.7 ps (52 endpoints)      +1.9 ps
top port registers against the mean    101.0 / 95.9 / 91.9 ps       29.4 / 21.4 / 22.8 ps
(SS / TT / FF)
top clock slew, TT                     154.2 ps (10 pins over)      25.3 ps
top clock arrival SS / TT / FF         492 / 386 / 325 ps           471 / 366 / 307 ps
electrical slew, SS                    0.327 ns, 25 pins over       passes
static drop VDD / VSS / VDD_TOK        2.09% / 2.25% / 0.85%        1.81% / 1.80% / 0.85%
top placed cells, hold buffers         43,372, 8,624                42,957, 8,137
power, bench workload (clock)          119.9 mW (13.4 mW)           120.7 mW (14.3 mW)
gatesim, mutants                       core_reset fails, 90%        24 of 24, 90%
flat timing SS func setup              -9.2 ps, 4 endpoints         -15.9 ps, 28 endpoints
flat timing FF hold                    -36.5 ps, 54 endpoints       +1.9 ps
top port registers less tiles' flops   -28.7 ps                     -23.2 ps
=====================================  ===========================  ===========================

The hold buffers are the instances named ``hold*`` in the final netlists. The repair logs of make-signoff-c count
3,574 and 230 insertions, which are not cells.

The flat setup misses are all in tile 3's descriptor skid, from the row's clamp flop ``row[3].live`` through the
gate on desc_ready::

  row[3].live$_SDFF_PN0_/CLK     520.47
  row[3].live$_SDFF_PN0_/QN      610.31   (89.8 ps)
  _1893_/Y, place8618/Y          725.56   inverter and buffer
  wire9334/Y                     810.41   84.9 ps of wire to the tile's east side
  _3597_/Y (OA21, the gate)      837.30
  u_tile_3/input128/Y            912.27   inside the tile, then the skid's load enable
  ... entry[0].word[38]/D       1431.29   slack -15.86 ps

The top takes 354.9 ps of the cycle to present desc_ready at tile 3 where the tile was signed off with 250 ps, and it
also takes more than the tile's budget on in_valid (the same clamp flop), idle (773.4 ps against 400, through the clamp
to the register block, though that path still meets flat setup) and, in mode func, on the feed-through scan_in. At FF
the ingest data reach the tiles before the tiles' mean clock, because the top's port registers come 23.2 ps before the
tiles' flops at SS: the clock trim aims at the tile's insertion as its views step measures it (198.5 ps, with an ideal
edge on the tile's clk pin), where sign-off, with the specification's driver on that pin, reads 217.1 ps. What is left
is to set the tile's budgets and the trim's target from what the top delivers, to drive desc_ready's and in_valid's
gates from a flop beside the tile's east and west pins, and to close the tile against the new budgets.

make-signoff-d
--------------

A clean clone of commit 5ed8684 ran ``make signoff`` (``SIGNOFF_CORES`` 8) in 148 minutes, sharing the machine with
other runs for most of it. It is the first run with desc_ready driven straight from the descriptor slice's ready flop
and in_valid gated by a copy of the clamp flop beside the ingest slice. Last lines of the logs::

  SIGNOFF FAIL tok_tile (not signed off): 25 passed; failed: slack; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tok_top (not signed off): 26 passed; failed: electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (2)
  SCAN SHIFT PASS
  FOUR-STATE PASS in 209 s

The tile missed hold by 28.8 ps at FF in both modes on six scan_in paths to SI pins, because the commit gave scan_in a
minimum input delay of -30 ps (see ``runs/flat_budgets.rst``). Commit 0b48f7a set it back to 0. The top missed the
slew limit on one net, the 97-load select of row 3's descriptor slice (``row[3].u_desc_slice/net8473``), driven by a
BUFx10 at 138.6 ps and reaching its loads at up to 343.6 ps against 320 ps in sign-off's SS extraction, where the
net's wire holds only 12 fF. The flow had repaired slew at global route to 70% of the limit, so the routed wire's
resistance is what put it over. Top setup and hold met (+20.8 ps, +4.2 ps).

Flat timing shows the effect of the RTL change. The desc_ready figures fell from 260.6 to 354.9 ps to 88.6 to 134.7 ps
(limit 250), and the setup miss in tile 3's skid is gone. Two endpoints still miss at SS in mode func, by 4.9 ps and
3.1 ps: ``u_tile_0/in_ready`` from the ingest slice's m_valid through the in_valid gate, and row 7's ingest s_ready
from the tile's in_ready. The in_valid figures stay over their 200 ps in six tiles (175.0 to 265.8 ps). Their paths
now start at the ingest slice's m_valid, clocked 549.7 ps at SS, 84 ps after the capturing flop in u_tile_0, and pass
an INVx1 with four loads (73 ps at a 120 ps slew) before the gate. idle needs 781.9 ps of its 800, and the earliest
input at FF arrives 9.2 ps before the tile's mean (limit -30). Shift passes at SS and FF, with FF hold +4.2 ps.

make-signoff-e
--------------

A clean clone of commit 0b48f7a (scan_in back to its 200 ps and 0 ps budgets) ran ``make signoff`` (``SIGNOFF_CORES``
7) in 173 minutes, sharing the machine with make-signoff-d for its first hour. Last lines of the logs::

  SIGNOFF FAIL tok_tile (not signed off): 25 passed; failed: electrical; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tok_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (3)
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 226 s

The tile met setup (+12.4 ps) and hold (+9.4 ps) but missed the slew limit at FF by 0.8 ps on 8 pins of one net in the
skid (``u_skid/_7777_/A`` at 320.8 ps against 320). The top's own items all pass (setup +25.9 ps, hold +6.0 ps, power
121.7 mW); it fails only ``levels``, because the tile's report says FAIL. The slew net of make-signoff-d did not recur.
No ECO was run on this tile, and ``signoff run --release`` was started on both levels and stopped unfinished.

Flat timing in mode func at SS:

==========================  ===================  ===================  ===================
Line                        make-signoff-c       make-signoff-d       make-signoff-e
==========================  ===================  ===================  ===================
setup                       -15.9 ps, 28 ends    -4.9 ps, 2 ends      -10.6 ps, 2 ends
desc_ready (limit 250)      354.9 ps             134.7 ps             133.8 ps
in_valid (limit 200)        265.4 ps             265.8 ps             243.3 ps
idle (limit 800)            773.4 ps             781.9 ps             803.6 ps
earliest input at FF (-30)  -14.7 ps             -9.2 ps              -14.0 ps
==========================  ===================  ===================  ===================

Both setup misses end at a tile's in_ready flop (u_tile_0 -10.6 ps, u_tile_6 -4.2 ps) and start at the ingest slice's
m_valid, through the in_valid gate. The next step is that path: the m_valid flop is clocked 80 ps after the tile's
capturing flop and drives the gate through an INVx1 with four loads.

After make-signoff-e the descriptor slice's enable lost its test_mode term (commit after f6906dd): the unit smoke test
pulses test_mode for one cycle, and the slice's ready then stayed high into the first functional cycle of a closed
tile, which the RTL assertion caught. With tile_up alone as the enable, the ready equals the old gated ready in mode
func on every cycle. The twelve bench runs and the unit tests pass with it; no flow run has been made of it.

make-signoff-f
--------------

Commit 82e981f set the tile's budgets from what the top delivered in make-signoff-e: in_valid 260 ps with a minimum of
0 ps (the clamp gate puts it at least 30 ps after the tiles' mean at FF), idle 830 ps, and tile repair aiming at 80%
of the slew limit (``SLEW_MARGIN`` 20). A clean clone ran ``make signoff`` (``SIGNOFF_CORES`` 7) in 172 minutes. It
also covers the descriptor slice enable of f566361. Last lines of the logs::

  SIGNOFF PASS tok_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tok_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (1)
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 213 s

Both levels signed off. The tile met setup by +12.1 ps and hold by +10.9 ps, and its worst routed slew passed. The top
met setup by +33.7 ps and hold by +5.8 ps at 121.2 mW. A development build of the same commit at 8 threads gave the
same tile figures. ``signoff run --release`` gave SIGNOFF PASS at both levels as well.

Flat setup now meets at SS in mode func, by +4.3 ps, on a block-input path from ``s_axis_tvalid[7]`` through the
sequencer's gating to row 7's ingest s_ready. The in_valid paths no longer miss. Only one budget line fails. The top
needs 223.7 ps after the tile's mean for desc_valid of u_tile_7 and 206.6 ps for txt_w_valid of u_tile_5, against the
200 ps that every forward output had. Each of these pins passes its clamp and a gate or two to a flop in the top
(the descriptor slice's s_ready, the text write enable), and the top's registers clock 42.1 ps ahead of the tiles'
flops on average at SS (34.0 ps in make-signoff-e), because the trim aims at the tile view's insertion. The tile keeps
over 450 ps of slack on both, so commit abf5817 gives them 300 ps. With those limits, flat timing of make-signoff-f's own netlists and extraction passes at
SS in mode func (desc_valid 223.7 ps, txt_w_valid 206.6 ps, other outputs 178.8 ps), and the tile's ``slack``,
``corners``, ``constrained`` and ``sdc`` items pass on its routed database with the new SDC, with unchanged slack.

==========================  ===================  ===================
Line                        make-signoff-e       make-signoff-f
==========================  ===================  ===================
setup                       -10.6 ps, 2 ends     +4.3 ps
in_valid                    243.3 ps (200)       238.5 ps (260)
desc_ready (limit 250)      133.8 ps             122.1 ps
idle                        803.6 ps (800)       770.4 ps (830)
forward outputs (200)       197.5 ps             223.7 ps on desc_valid, over
earliest input at FF (-30)  -14.0 ps             -17.0 ps
in_valid at FF (0)          29.2 ps (-30)        13.3 ps
==========================  ===================  ===================

make-signoff-g
--------------

A clean clone of commit abf5817 (desc_valid and txt_w_valid at 300 ps) ran ``make signoff`` (``SIGNOFF_CORES`` 7)
in 188 minutes, sharing the machine with release runs, CI and ``make handoff`` for parts of it. Last lines of the
logs::

  SIGNOFF PASS tok_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tok_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: PASS
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 261 s

The output budgets do not touch the tile's critical paths, and the tile came out identical to make-signoff-f's: the
same ``6_final.odb`` and netlist, byte for byte, and so the same top. The figures are those of make-signoff-f (tile
setup +12.1 ps and hold +10.9 ps, top setup +33.7 ps and hold +5.8 ps at 121.2 mW). Flat timing passes in both modes
at SS and FF, with setup +4.3 ps at SS in mode func and every budget line within its limit (the lines are in
``doc/integration.rst``). ``signoff run --release`` gave SIGNOFF PASS at the tile. The top's
``--release`` run was stopped unfinished for lack of time, before ``drc``, ``levels`` and ``goals``, with all 24 items it had
finished passed. It gave SIGNOFF PASS
on make-signoff-f's identical databases. ``make handoff`` passed on this run (run handoff-g, ``runs/handoff.rst``).

make-signoff-h
--------------

This run lays out the three port repairs: the bridge whose clk side alone decides every access, the close timeout
that expires CLOSE_TIMEOUT cycles after the request, and the tile's in_room output, with which the ingest slice stops
taking beats before the ring fills. A clean clone of commit f64c7dd ran ``make signoff`` (``SIGNOFF_CORES`` 8) with
``build`` linked to an empty folder and an empty HOME. While its flow ran, CI's coverage build showed every bench run
failing (Verilator's line-coverage build kept only the last of the stream tasks' per-bit nonblocking assignments), so
the clone was moved forward to 431d8ae, which changes the testbench alone, before its sign-off began. The layout comes
from f64c7dd and every check from 431d8ae, whose flow inputs are the same. The run took 278 minutes, sharing the
machine with the working build for most of it, and the bump check found the committed bump sources equal to the grid.
Last lines of the logs::

  SIGNOFF OPEN tok_tile (not signed off): 25 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tok_top (not signed off): 26 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (2)
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE FAIL: 20 errors, see build/sim/four_state/run.log

The working build (run repairs-a) had laid out the same RTL an hour earlier, and its databases are byte for byte those
of this run: the flow's own sha1 of each stage's database agrees, ending with the tile's ``6_1_fill`` at e0f644469d2d
and the top's route at e241f9bdcd43. Sign-off and the own scripts ran on that build first, without ``--record``, and
gave the same items apart from ``record`` and the top's ``levels``.

==============================  ===================  ===================
Figure (sign-off extraction)    make-signoff-g       make-signoff-h
==============================  ===================  ===================
tile setup, hold                +12.1 ps, +10.9 ps   +18.8 ps, +10.4 ps
top setup, hold                 +33.7 ps, +5.8 ps    +14.1 ps, +0.1 ps
port registers, SS              32.3 ps              41.4 ps
drop VDD, VSS, VDD_TOK          1.82, 1.80, 0.86%    1.82, 1.79, 0.86%
power, tile and block           4.17, 121.2 mW       4.16, 120.9 mW
flat setup, SS func             +4.3 ps              -11.1 ps
in_valid budget line (260)      238.5 ps             280.3 ps
flat hold, FF                   +5.8 ps              +0.1 ps
four-state simulation           PASS                 FAIL
==============================  ===================  ===================

Both levels are SIGNOFF OPEN. The only open items are the power goals that the limits added for the power work, and
the top's ``levels`` item, which follows the tile's open goal. The top's own setup fell by 19.6 ps, and its worst path
is the one flat timing misses: s_axis_tlast[0] into the sequencer's stream enable, and then through the AND with the
ring-room term into row 0's ingest s_ready flop. The top's own sign-off takes the port's input delay from its port
registers' mean clock and meets it (+14.1 ps). Flat timing takes it from the tiles' mean clock, 38.2 ps later, and
misses by 11.1 ps. in_valid also exceeds its budget now, at 280.3 ps at u_tile_0 and 278.2 ps at u_tile_7. Its path
starts at the ingest slice's m_valid, which the slice's new held count loads. Hold at FF came out at +0.1 ps at the top
and in flat timing, on scan connections between rows that hold repair left at its margin.

The four-state simulation fails because scan_out[48] and scan_out[60] read unknown from reset until the first APB
access::

  after reset: 127 top flops unknown
  ERROR cycle 90 (90000): scan_out unknown: x11111111111x000000000000000000000000000000000000000000000000

The top's chains are stitched by location after global placement, and the bridge's change moved the order, so chain
48 now ends on u_apb_bridge/core_addr[3] and chain 60 on u_apb_bridge/reg_addr[2]. Both are data registers without a
reset, loaded by the first access. The floorplan check holds chain ends only to the synchronizer rule, so it passes.
Both misses stand in ``signoff/pending``. The next steps are a ring-room term computed beside the slice from a copy of
m_valid, and a stitch that ends every top chain on a flop with a reset. No ECO was run for either, and no ECO script
or patch of an earlier layout is left unused by this one, since the top's threshold-swap stage is part of the flow.

repairs-b
---------

This run lays out the repairs of the two misses of make-signoff-h, in the working build, not in a clean clone. Commit
638e353 moves the ring-room term into the ingest slice: the slice takes the tile's in_room as m_room and counts its
beats from its skid flag and a flop of its own that marks one beat held, so the count no longer loads m_valid, and
the room term joins the ready flop's logic in one module of the hierarchical synthesis instead of crossing from the
top. 400,000 random cycles of the old slice with the top's room term against the new slice showed no difference in
s_ready, m_valid or m_data, and the testbench's twelve runs pass. Commit 29885b5 ends each top chain on the flop
nearest its end that has a synchronous reset of priority on an ungated clock, and gives the flow's repair a maximum
input delay of 540 ps on the ingest inputs, the 38 ps by which flat timing counts them later than the top's sign-off.
``make signoff`` (``SIGNOFF_CORES`` 8) ran in the working build from 29885b5: the tile's stages and databases were
those of make-signoff-h (its inputs did not change), and the top ran from synthesis. The flow took about 150 minutes
to the ECO stage's GDS, and the whole run about 230 minutes. Last lines of the logs::

  SIGNOFF OPEN tok_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tok_top (not signed off): 26 passed; failed: electrical; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: PASS
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 291 s

==============================  ===================  ===================
Figure (sign-off extraction)    make-signoff-h       repairs-b
==============================  ===================  ===================
tile setup, hold                +18.8 ps, +10.4 ps   +18.8 ps, +10.4 ps
top setup, hold                 +14.1 ps, +0.1 ps    +30.2 ps, +4.8 ps
port registers, SS              41.4 ps              42.5 ps
drop VDD, VSS, VDD_TOK          1.82, 1.79, 0.86%    1.82, 1.80, 0.86%
power, tile and block           4.16, 120.9 mW       4.16, 121.0 mW
flat setup, SS func             -11.1 ps             +13.1 ps
in_valid budget line (260)      280.3 ps             234.8 ps
flat hold, FF                   +0.1 ps              +4.8 ps
four-state simulation           FAIL                 PASS
top slew, worst pin             within 320 ps        349.1 ps on one pin
==============================  ===================  ===================

Every project script passes. Flat timing meets setup at SS in mode func by 13.1 ps, and in_valid reaches the tiles at
most 234.8 ps after their mean clock (u_tile_0), within its 260 ps. The top's worst setup path is now u_tile_3's idle
into the register decode (+30.2 ps). The top chains end on reset flops (chain 48 on u_regs/cfg_delim[187], chain 60
on u_apb_bridge/apb_prdata[27], the others on row flops such as write_enable and in_open), and the four-state
simulation sees every top output known after reset.

The top fails sign-off's electrical check on one pin in every mode and corner: wire9163/A at 349.1 ps against 320 ps
at SS. The net runs 209 um from wire18959 (BUFx16f, 141 um east, 308 um north) in the east strip across the tile
column to wire9163 in the west strip, with 30 fF of wire and 19 ps of slew at its driver, so the wire's resistance
makes the slew. It belongs to chain 51's path to its scan_out port: the new stitch rule ended chain 51 on row 7's
write_enable in the east strip, and the repair's buffers cross the column from there. The flow's own extraction of
the route reads the same 349.1 ps on that pin and no other pin over 265 ps, and a swap of the driver to SLVT gives
342.9 ps in sign-off's extraction, so only a buffer that cuts the wire helps. Commit 37505d7 adds that to the top's
ECO stage (``flow/tok_top/eco_slew.tcl``): after the threshold swaps it reads every net longer than 40 um in the flow's
extraction and puts a BUFx12f half way between the driver and the loads over 288 ps, moved beside the tile column
where the point falls on it, with every other cell locked, and routes the two nets again.

repairs-c
---------

Commit 37505d7 added a slew step to the top's ECO stage (``flow/tok_top/eco_slew.tcl``) and the run went on from
repairs-b's routed base in the working build, with the ECO stage's recipe of ``flow/flow.mk`` run by hand, since
``make`` would have laid the top out again after the tile's views were rewritten. After the threshold swaps (38 cells
to SLVT, flow setup -12.2 ps to +27.0 ps), the step found the one load and placed the buffer::

  eco slew: wire9163/A 349.1 ps on net18958
  eco slew: 1 nets with loads over 288 ps
  eco slew: eco_slew_buffer_0 on net18958, 1 loads moved to eco_slew_net_0

The legalizer moved only the new buffer (0.2 um), but the incremental detailed route did not stay local: its first
pass over the die left 508 violations and its second 361, each pass taking about 20 minutes on 8 threads, and the
third stopped::

  [ERROR DRT-1231] Pin row\[6\].u_ingest_slice/m_data\[13\]$_DFF_P_/D does not have access point
  Error: eco.tcl, 81 DRT-1231

That pin's net was not touched by the ECO. With no route in sight within the session, the step was reverted, so the
flow at the following commits is that of repairs-b, and no database of this run was signed off. The tile's sign-off
was not rerun either. Two ways remain: a stitch rule that picks the reset flop nearest the chain's last flop in place,
so that no chain end moves across the tile column and the repair at global route sees a short connection, which needs
a new top layout; or an ECO route that first destroys the wires of the nets near each pin without an access point.

repairs-d
---------

Commit 190f643 moves the top's stitch ahead of pin placement (``POST_GLOBAL_PLACE_SKIP_IO_TCL``), so the pin placer
sets each scan port on the south edge near the buffer that stands beside its chain's first or last flop. In repairs-b
the pins had been placed with nothing connected, and chain 51 ran from the north-east corner to a port at the
south-west corner. Ahead of placement, synthesis's buffer still stands between each scan output's tie cell and its
port, so ``stitch_chain`` now removes the tie cell together with any buffers that only it drives, and stops on any other
driver or on a scan output with more than one driver. A first launch of this run, before that removal, left two
drivers on every top scan output at the pin placement and was stopped there; with the removal left out, the new check
stops the stitch (``scan_out[48] has 2 drivers``). ``make signoff`` (``SIGNOFF_CORES`` 8) then ran in the working build
from 190f643. The tile's stages and databases were those of make-signoff-h, since its inputs did not change, and the
top ran from synthesis. After the pin placement every scan_out pin lay within 1.5 um in x of its chain's last flop
(chain 51's at x 129.6 um under its flop at 129.8 um), and the repair buffers of each connection stand in one strip.
The flow's global route had no overflow, its repair ended at +0.9 ps of setup in the flow's timing, and detailed
routing ended with 0 violations. The ECO stage swapped 20 cells to SLVT (flow setup -1.2 ps to +15.1 ps). The flow took
about 146 minutes to the ECO stage's GDS, and the whole run about 237 minutes. Last lines of the logs::

  SIGNOFF OPEN tok_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tok_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: FAIL (1)
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 283 s

==============================  ===================  ===================
Figure (sign-off extraction)    repairs-b            repairs-d
==============================  ===================  ===================
tile setup, hold                +18.8 ps, +10.4 ps   +18.8 ps, +10.4 ps
top setup, hold                 +30.2 ps, +4.8 ps    +52.7 ps, +2.9 ps
port registers, SS, TT, FF      42.5, 29.6, 21.9 ps  45.4, 31.9, 23.9 ps
clock slew, TT                  23.6 ps              24.2 ps
drop VDD, VSS, VDD_TOK          1.82, 1.80, 0.86%    1.84, 1.79, 0.86%
power, tile and block           4.16, 121.0 mW       4.16, 121.0 mW
top slew, worst pin (SS)        349.1 ps             261.8 ps (wire9549/A)
top cells placed                43,786               44,680
flat setup, SS func             +13.1 ps             +18.8 ps
in_valid budget line (260)      234.8 ps             242.3 ps
inputs budget line (200)        held                 223.2 ps
flat hold, FF                   +4.8 ps              +2.9 ps
four-state simulation           PASS                 PASS
==============================  ===================  ===================

Both levels are SIGNOFF OPEN, open only on the power goals (``levels`` at the top follows the tile's open goal). The
electrical check passes at the top in every mode and corner, with the worst pin at 261.8 ps against 320 ps. The top
chains end on reset flops (chain 51 on row 7's descriptor slice s_ready, chain 60 on the bridge's request flop), as
the floorplan check lists.

Flat timing fails at SS in mode func on one budget line: u_tile_4/in_data[2] arrives 223.2 ps after the tiles' mean
clock, against its 200 ps. Setup itself is met (+18.8 ps), and every other input group reads 138.6 ps or less. The path
is row[4].u_ingest_slice/m_data[2], an SDFHx1, through an INVx1 to the tile pin, and the flop's QN also drives the scan
SI of u_regs/cfg_delim[437], 65 um north. The stitch now orders each chain by the locations of the global placement
without pins, and the full placement that follows starts again from the centre, so neighbours in a chain end up apart.
A count of every scan hop, from the previous flop through any buffers to the next SI, read on both routed databases::

  repairs-d: hops 7626: <10 um 7382, 10-20 um 100, 20-50 um 105, >=50 um 39; hops of 20 um or more from a flop with logic loads: 144
  repairs-b: hops 7626: <10 um 7580, 10-20 um 26, 20-50 um 19, >=50 um 1; hops of 20 um or more from a flop with logic loads: 20

So the new stitch order costs functional timing wherever a long hop loads a port register's QN. The miss stands in
``signoff/pending`` with its cause. Next: keep the stitch ahead of pin placement for the pins, and order the chains
again after global placement in the final locations, or stitch only after global placement and place each scan port
under its chain's end there. Either needs a new top layout, which did not fit in this session.

repairs-e (placement only)
--------------------------

The second way was taken in the flow and checked through placement, not routed: the top's stitch runs after global
placement again, in the final locations, and moves each scan port to the free track of its layer on the south edge
nearest its chain's first or last flop before the port buffers go in (``move_pin_under`` in
``flow/tok_top/stitch.tcl``). A check of the stitch on repairs-d's floorplan database, with that run's cell locations
and pins copied in, found no two signal pins on one track and no net with two drivers. The top's placement stages then
ran from repairs-d's floorplan in a scratch work folder (6 threads). On the placed database every scan_out pin lies
within 1.1 um in x of its chain's last flop (chain 51: pin at 144.2 um, last flop row 7's write_enable at 144.3 um in
the east strip), and the scan hops read as in repairs-b::

  repairs-e: hops 7626: <10 um 7579, 10-20 um 28, 20-50 um 18, >=50 um 1; hops of 20 um or more from a flop with logic loads: 19

No clock tree, routing, sign-off or own script was run on it.

repairs-f
---------

``make signoff`` (``SIGNOFF_CORES`` 8) in the working build from commit c11a80c, whose flow is that of 3616de3: the
top's chains stitched after global placement and each scan port moved under its chain's end. The tile's stages and
databases were those of make-signoff-h, since its inputs did not change; its timing views were written again and the
top ran from synthesis. The top's placement came out as in repairs-e (the same scan hops). The flow's global route
had no overflow, its repair ended at +0.9 ps of setup in the flow's timing, and detailed routing ended with 0
violations after 82 minutes. The ECO stage swapped 33 cells to SLVT (flow setup -14.6 ps to +24.8 ps), and left the
flow's hold at -2.9 ps. The flow took about 140 minutes to the ECO stage's GDS, and the whole run about 237 minutes.
Last lines of the logs::

  SIGNOFF OPEN tok_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL tok_top (not signed off): 26 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: PASS
  flat_timing SS shift: PASS
  flat_timing FF func: FAIL (1)
  flat_timing FF shift: FAIL (1)
  SCAN SHIFT PASS
  FOUR-STATE PASS in 284 s

The top's slack check fails at FF in both modes on one endpoint, by 2.9 ps::

  fail hold/func/FF: -0.002909 ns (at least 0), row[6].u_desc_slice/skid_data[211]$_DFF_P_/QN to row[5].result_data[51]$_DFF_P_/SI; 1 of 17335 endpoints miss, by 0.002909 ns in all

The path is a scan connection from row 6's east strip to row 5's, 36 um, through two BUFx2 hold buffers (hold18658,
hold14745), and the capture flop's clock comes 63.5 ps after the launch flop's at FF. Flat timing reads the same
endpoint at FF. Its SS func run passes every budget line, the inputs line at 129.8 ps (u_tile_2/in_data[61]) and
in_valid at 221.6 ps, so the stitch of 3616de3 cleared repairs-d's miss. The scan hops on the routed top, and each scan
port against its chain's last flop, read as follows (every scan_out pin lies within 1.1 um in x of its chain's last
flop)::

  repairs-f: hops 7626: <10 um 7578, 10-20 um 29, 20-50 um 18, >=50 um 1; hops of 20 um or more from a flop with logic loads: 19
  scan_out[51] pin x 144.2, last flop 144.3,484.1 row\[7\].write_enable$_SDFF_PN0_
  scan_out[60] pin x 10.0, last flop 8.9,121.8 u_apb_bridge/apb_prdata\[27\]$_SDFF_PP0_

Other figures of the top: setup +40.3 ps, worst electrical slew 280.5 ps (u_regs/_6875_/C, SS) against 320, port
registers 45.6, 31.7 and 23.3 ps from their mean at SS, TT and FF, clock slew 27.2 ps, drop VDD 1.82%, VSS 1.79%,
VDD_TOK 0.86%, 43,704 cells placed, 121.08 mW. The tile's figures are those of repairs-d.

repairs-g
---------

Commit 9089cec adds a hold step to the top's ECO stage (``flow/tok_top/eco.tcl``): on every path within 2 ps of hold,
a BUFx2 becomes the delay cell HB2xp67 of its flavour, which has the same outline, where the part of the pin under each
via's M1 pad stays the same and the new cell's other M1 within 36 nm of the pad is also the old cell's, so no wire
changes; a swap is undone where setup through the cell would fall under the stage's 15 ps margin. A ``make top-eco``
was started for it and stopped, because the target remakes the tile's timing views and the top then starts again
from its floorplan. The target's ECO recipe then ran by hand on repairs-f's routed base (same files, same order,
8 threads), and the top's sign-off (``-j 8``) and ``make own-checks`` ran on its result. The stage, from its log::

  eco before:
  worst slack max -14.6
  tns max -35.1
  worst slack min -2.9
  eco round 1: 13 paths within 15 ps, 33 cells swapped to SLVT
  eco hold round 1: 12 paths within 2 ps of hold, 27 buffers changed to HB2xp67
  eco after:
  worst slack max 19.6
  tns max 0.0
  worst slack min 2.1

Of the buffers on those paths, 16 were kept because a pad would lose part of its pin or meet new metal (hold17494's Y
pad, for one, lies on the half of a stub that HB2xp67 lacks), and 33 because setup through them would fall under the
margin.
The changed cells include hold18658 and hold14745 on repairs-f's failing path.

The top's sign-off then passed every check it had failed or could fail on the layout: slack 42 of 42 (hold at FF
+5.0 ps, on u_regs/cfg_quote[50] to cfg_quote[49] SI; setup +40.3 ps), electrical, LVS and DRC (0 violations)
among them. It failed ``levels`` and ``goals`` for another reason: the stopped ``make top-eco`` had merged the
tile's GDS again, so no run of the tile's own had judged that file (``tok_tile: no run of its own has judged this
GDS``). The top then counted the tiles with no power (87.8 mW, VDD_TOK drop 0%), and the pending power row had nothing
under it. The own scripts all pass on this layout once the floorplan check follows the chains through HB cells
(commit d3ed828; before it, the check failed three items: chain 48 stopped at an input buffer that is now an
HB2xp67, chain 53 ended after 391 flops at a changed hold buffer, and 867 scan flops were in no chain)::

  check_floorplan tok_tile: PASS
  check_floorplan tok_top: PASS
  flat_timing SS func: PASS
  flat_timing SS shift: PASS
  flat_timing FF func: PASS
  flat_timing FF shift: PASS
  SCAN SHIFT PASS
  FOUR-STATE PASS in 298 s

Flat timing reads setup +18.8 ps at SS and hold +5.0 ps at FF, the inputs budget line at 129.8 ps against 200 and
in_valid at 221.6 ps against 260.

repairs-h and repairs-i
-----------------------

Sign-off of both levels again on the databases of repairs-f (tile) and repairs-g (top), unchanged. In repairs-h the
tile's run (``-j 7``) and the top's (``-j 8``) were started together; the tile's run ended SIGNOFF OPEN on its power
goal with the figures of repairs-d, and the top's failed ``levels`` and ``goals`` as in repairs-g, because it read the
tile's report at its start, while the tile's run had emptied its folder. The top's run then ran alone (repairs-i,
``-j 12``). Last lines::

  SIGNOFF OPEN tok_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tok_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ===================  ===================
Figure (sign-off extraction)    repairs-d            repairs-i
==============================  ===================  ===================
tile setup, hold                +18.8 ps, +10.4 ps   +18.8 ps, +10.4 ps
top setup, hold                 +52.7 ps, +2.9 ps    +40.3 ps, +5.0 ps
port registers, SS, TT, FF      45.4, 31.9, 23.9 ps  45.6, 31.7, 23.3 ps
clock slew, TT                  24.2 ps              27.2 ps
drop VDD, VSS, VDD_TOK          1.84, 1.79, 0.86%    1.82, 1.79, 0.86%
power, tile and block           4.16, 121.0 mW       4.16, 121.1 mW
top slew, worst pin (SS)        261.8 ps             280.5 ps (u_regs/_6875_/C)
top cells placed                44,680               43,704
flat setup, SS func             +18.8 ps             +18.8 ps (repairs-g)
in_valid budget line (260)      242.3 ps             221.6 ps (repairs-g)
inputs budget line (200)        223.2 ps             129.8 ps (repairs-g)
flat hold, FF                   +2.9 ps              +5.0 ps (repairs-g)
four-state simulation           PASS                 PASS (repairs-g)
==============================  ===================  ===================

Both levels are SIGNOFF OPEN, open only on the power goals (``levels`` at the top follows the tile's open goal), and
every own script passes on this layout (repairs-g).
