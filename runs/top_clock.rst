Top clock from the rows
=======================

In run eco-b the top's register trees and the tile-gate trunk parted at the clk pin, so about 440 ps of clock path on
each side of every boundary path were unshared and took the 5% OCV both ways. The band cuts added depth unevenly along
the strips. Sign-off read the port registers up to 66.6 ps from their mean at SS (36 of 3,954 over 50 ps), and flat
timing missed setup by 38.5 ps at SS, where row 2's ingest m_valid launched 100 ps after the port registers' mean into
a tile clocked 48 ps early. The tree stage put 11,116 hold buffers in.

The new structure (``flow/tok_top/clock_pre.tcl``, ``clock_trim.tcl``) is described in the plan under clocking. It
was judged at the tree stage on one placed database (commit 919842e with the clock scripts as they stood in the working
tree), with the rebuilt tile of tile-route-c, whose views step measured a mean clock insertion of 198.5 ps at SS behind
the tile's clock pin. The tile gates became LVT ICGx5 cells in the same step.

top-cts-a
---------

The tree builder stopped at once::

  [ERROR CTS-0056] Error when finding -clk_nets in DB.

The nets behind the slices' stage gates have escaped names (``row\[0\].u_ingest_slice/main_clk``), and the list was
passed as a Tcl list, whose string form doubles the backslashes. Every name was found in the database by
``findNet``. The names now go to ``-clk_nets`` joined by spaces.

top-cts-b
---------

The trim of row 1 never ended::

  clock trim: row0_sides  4 buffers, 522.8 and 525.4 ps
  Error: cts.tcl, 90 clock trim: row1_sides still 646.2 against 654.6 ps after 16 buffers

A BUFx4 stage is about 15 to 20 ps at SS, more than twice the 6 ps tolerance, so the trim overshot and added buffers
on each side in turn. A buffer is now kept only if it narrows the gap, and the gap ends within half a stage. Run again
with that rule, the trim ended on every row, but the tree-stage script read 531 of 2,683 port registers more than
50 ps from their mean::

  EVAL slow port registers 2683 mean 503.7 min 426.0 max 541.6 over50 531
  EVAL slow earliest {425.99 {row[6].u_ingest_slice/s_ready$_SDFF_PN0_}} ...

Each tap's ungated registers (the slices' valid and ready flops) sat a stage gate and a tree ahead of the registers
behind the gates, and the trim had balanced the taps' means, which the gated registers dominate. The ungated registers
of each tap now hang on a buffer of their own, which the trim delays to the gated registers' arrival.

top-cts-c
---------

Each row's west and east taps, its registers and its tile agree within one trim stage::

  clock trim: row1_west_direct  1 buffers, 392.3 and 389.1 ps
  clock trim: row1_east_direct  1 buffers, 516.3 and 516.3 ps
  clock trim: row1_sides  5 buffers, 519.2 and 514.4 ps
  clock trim: row1_tile   3 buffers, 514.2 and 504.5 ps
  clock trim: south later than its reference, 549.7 against 538.2 ps, left as it is

The figures below come from a tree-stage script at SS with placement parasitics. It traces port registers four cells
from a data port, as flat timing does, and finds 2,614 on clk, fewer than sign-off's 3,954. They are not sign-off
figures.

=============================================  ===========================  ===========================
Figure                                         eco-b (old structure)        top-cts-c (tree stage)
=============================================  ===========================  ===========================
Port registers over 50 ps from their mean, SS  36 of 3,954 (sign-off)       0 of 2,614
Port register spread about the mean, SS        up to 66.6 ps (sign-off)     -9.0 to +31.1 ps
Hold buffers at the tree stage                 11,116                       1,527
Tile clock pins at SS                          (trunk of their own)         306.6 to 332.9 ps
Setup and hold at the tree stage               (not recorded)               -17.1 ps, -49.5 ps
=============================================  ===========================  ===========================

The latest port registers are row 0's, whose branch also feeds the south tap. The worst setup paths are APB writes
into u_regs on their two-cycle multicycle path, and the worst hold misses are scan paths from row registers into the
south strip at FF. At SS the south tap was trimmed to row 0, but its tree of 973 registers across the strip is
dominated by wire, which speeds up less than the rows' trim buffers at FF: one such path launched at 281 ps and was
captured at 393 ps. The hold repair of the global-route stage takes these up. Insertion and clock power at TT and FF
and the routed figures come from the make signoff run on the committed scripts.

top-cts-d
---------

Run make-signoff-b showed the south tap's tree spread over the die, because the registers and the sequencer place
most of their flops beside the rows (``runs/make_signoff.rst``). Registers now join the tap of the row band they stand
in. On the same placed database as top-cts-c no register stands below the column, so no south tap is built::

  clock_pre: 224 registers on tap row2_west
  clock_pre: 148 registers on tap row2_east
  clock trim: row2_west_direct later than its reference, 408.8 against 389.7 ps, left as it is
  clock trim: row2_tile   3 buffers, 510.3 and 504.6 ps

===========================================  ===========================  ===========================
Figure (tree-stage script, SS)               top-cts-c                    top-cts-d
===========================================  ===========================  ===========================
Port registers over 50 ps from their mean    0 of 2,614                   0 of 2,614
Port register spread about the mean          -9.0 to +31.1 ps             -7.0 to +16.2 ps
Hold buffers at the tree stage               1,527 (repair gave up)       8,767
Setup and hold at the tree stage             -17.1 ps, -49.5 ps           -30.7 ps, +10.3 ps
===========================================  ===========================  ===========================

Hold repair now converges at the tree stage, and it takes many more buffers to do so. In top-cts-c it stopped with
paths into the south tap unrepaired (``RSZ-0064``), and make-signoff-b carried them to sign-off. The ungated registers
of the west taps now hold a row's configuration registers as well, and their trees are about 20 ps later than the
ingest registers behind the stage gates, which the trim cannot take back since it only adds delay. The worst setup
paths are APB writes on their two-cycle multicycle path into u_regs. This change has not been routed.

Routed, in make-signoff-c
-------------------------

The row-band taps went through global and detailed routing in top-route-e (working build) and in the clean run
make-signoff-c, whose sign-off reads::

  clocks pass port_skew/func/SS/clk 0.029393 ns (at most 0.05) ... 0 of 3956 port registers over
  clocks pass port_skew/func/TT/clk 0.021425 ns (at most 0.05)
  clocks pass port_skew/func/FF/clk 0.022778 ns (at most 0.05)
  clocks pass slew/func/TT 25.283 ps (at most 60)

=====================================  ===========================  ===========================
Figure (sign-off extraction)           make-signoff-b               make-signoff-c
=====================================  ===========================  ===========================
Port registers against the mean        101.0 / 95.9 / 91.9 ps       29.4 / 21.4 / 22.8 ps
(SS / TT / FF)
Clock slew at TT                       154.2 ps                     25.3 ps
Clock arrival SS / TT / FF             492 / 386 / 325 ps           471 / 366 / 307 ps
Clock power, bench workload            13.4 mW                      14.3 mW
Hold buffers in the final netlist      8,624                        8,137
Top hold FF, setup SS                  -39.7 ps, +15.3 ps           +1.9 ps, +24.2 ps
Flat timing SS func setup              -9.2 ps                      -15.9 ps
Top port registers less tiles' flops   -28.7 ps                     -23.2 ps
=====================================  ===========================  ===========================

The top's clock targets are met at every corner. The hold buffers come from the port budgets, as ``top_route.rst``
explains under top-route-e. Flat timing still misses on one row's desc_ready path, and the port registers still come
about 23 ps before the tiles' flops, because the trim aims at the tile's insertion as the views step measures it with
an ideal edge on the tile's clk pin (198.5 ps), where the tile's own sign-off, with a driver on that pin, reads
217.1 ps.
