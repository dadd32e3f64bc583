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
