Top static drop
===============

The top's share of the drop limit is 2.0% on VDD and VSS (the specification's 3% at 1.25 times the dense-token power,
less the tile's share). Run make-signoff-b read 2.09% on VDD and 2.25% on VSS, with VDD_TOK at 0.85%::

  Net              : VDD
  Total power      : 8.71e-02 W
  Worstcase IR drop: 1.46e-02 V
  Percentage drop  : 2.09 %

  Net              : VSS
  Worstcase IR drop: 1.58e-02 V
  Percentage drop  : 2.25 %

Cause
-----

The load on VDD is mostly the text SRAMs. Sign-off counts 7.5 mW for each of them (5.5 mW from its Liberty at the
workload's activity and the 2.0 mW that the limits add), which is 60 of VDD's 87 mW, or about 10.7 mA an SRAM. All
eight stand in one 8.4 um column at the east edge, and the only bump sites over the east strip are the ones at
x = 152 um, which alternate VDD and VSS. Each net therefore has a bump there only every 100 um. The five VDD bumps at
x = 152 carried 17.6 to 22.0 mA each, and the ones at x = 2 only 3 to 5 mA.

In the drop maps the east strip's cells drop about 4.5 mV beside a bump of their net and 12 to 13 mV halfway to the
next. The SRAM itself reads only about 1.5 mV more than the cells beside it (14.6 against 13.2 mV at row 3), so its
own M5 and M7 grid and the vias up to M9 are a small part. Most of the drop is the SRAM current running north and south
on M9, which had five 1.7 um straps of each net in the strip. VDD was worst at row 3's SRAM (y = 230 um), between the
VDD bumps at y = 176 and 276 um. VSS was worst at row 7's SRAM (y = 472 um), which has no VSS bump to its north, so it
is fed from y = 426 um alone.

Moving sites between the nets does not help much here. The SRAM current enters on VDD and leaves on VSS, so both nets
need the same feed, and one column of sites serves the strip whatever the assignment. VSS sites at x = 102 um would
reach the SRAMs only over 50 um of M8, where VSS has a 2 um strap every 10.8 um, about 1.8 ohm for a row. At 12 mA that
is about 20 mV, which is worse than today.

First grid (withdrawn)
----------------------

The first fix (commit 8ca312c) gave the strips 3.9 um M9 straps with 1 um spacing, three of each net in the east
strip, so each net had 11.7 um of M9 there instead of 8.5 um. Sign-off's power and ir checks on make-signoff-b's eco
database with that grid rebuilt (run top-ir-e) read VDD 1.81% (12.7 mV, row 0's SRAM) and VSS 1.93% (13.5 mV, row 7's
SRAM), as the screen top-ir-d had. The kit's DRC deck states M9.W.5 as a maximum M9 width of 2.0 um, so that grid
is withdrawn. The deck's own coding of the rule only flags M9 wider than 4 um, which is why it would not have shown
up as a drc failure.

Rule limits
-----------

Every strap of the new grid keeps to the width and spacing limits of the kit's DRC deck and of the tech LEF.

=====  ==================================  ====================================  ===============================
Layer  Maximum width                       Spacing of long wide straps           Widths used in the top's grid
=====  ==================================  ====================================  ===============================
M5     0.48 um (M5.W.2)                    0.072 um (LEF)                        0.12, 0.408 um
M6     0.64 um (M6.W.2)                    0.072 um (LEF)                        0.288 um
M7     0.64 um (M7.W.2), LEF widths up     0.072 um (LEF)                        0.288, 0.544 um
       to 0.544 um, no even multiple of
       32 nm (M7.W.3)
M8     2.0 um (M8.W.5, LEF MAXWIDTH)       1.0 um (M8.S.8, LEF table)            0.96, 1.7, 2.0 um
M9     2.0 um (M9.W.5)                     1.0 um (M9.S.8, LEF table)            2.0 um
=====  ==================================  ====================================  ===============================

M7 is therefore no wider than 0.544 um, and M8 and M9 are at their limit already in the column. M5 offers little
more, since the SRAM's 0.408 um straps are already near its 0.48 um limit.

Grid within the rules
---------------------

M9 alone cannot make up the loss. Packed at its limits (2.0 um straps, 1.0 um apart) the east strip holds nine
straps, five VSS and four VDD, which is 10 and 8 um against the withdrawn grid's 11.7 um a net. The last strap is
counted back from the core edge, so the 16 um pad over each east site covers three VSS straps and two VDD. That gave
VDD 1.86% and VSS 2.13% (top-ir-f). We then looked at the maps for what else carries the SRAM current.

* **SRAM M7.** In top-ir-f the row 7 SRAM read 14.9 mV against 13.1 mV for the clock buffer beside it, so its own grid
  took 1.8 mV. Its M7 now takes the densest 0.544 um pattern (0.536 um apart), seven straps where there were four,
  which gave 1.1 mV on VDD and 0.7 mV on VSS (top-ir-h against top-ir-g). VSS leads, so each SRAM has four VSS straps
  and three VDD. Over the SRAM this leaves about 55 of its 130 M7 tracks to signals, against about 85 before. The
  first strap keeps its 0.73 um from the SRAM's west edge, so the pin side and the 2 um halo are as they were.
* **M7 in the east strip.** Three 0.544 um VSS straps are added halfway between the mesh's pairs, west of the SRAM
  halo. The first trial, with the middle one VDD, took 0.6 mV off VSS (top-ir-g against top-ir-f). Making all three
  VSS took another 0.1 mV off VSS and cost VDD 0.2 mV, which VDD could spare (top-ir-i against top-ir-h). Between
  the column and the SRAM halo the strip has 307 M7 tracks, and a strap with its spacing on both sides takes about
  11 of them. The mesh took 33 (11%), and the new straps take another 33, so power takes 21% of
  M7 there. The tile channels get none. Two more VSS straps (top-ir-k) gained only 0.2 mV and were not kept.
* **M8 in the strips.** Only M8 joins M9 to M7 and to the SRAM grids. Each strip had 2.66 um of VDD and 2.0 um of
  VSS on M8 in every 10.8 um, because the 1.7 um strap that the strip adds was VDD. Making it VSS throughout moved
  VSS to 1.70% and VDD to 2.10% (top-ir-l), so M8 is where the two nets compete. Every third one is now VSS, which
  puts one over row 7's SRAM (y = 464.8 um), and it balanced the two nets (top-ir-n).

In top-ir-j we tried 2.0 um VSS and 1.36 um VDD straps on M9 as two patterns. pdngen cut the VDD straps back to
about 1.4 um from the VSS ones instead of 1.0 um and dropped most of them, so ``bumps.tcl`` stopped::

  Error: bumps.tcl, 89 bump at 152.0 76.0 (VDD) lands on no M9 strap of its net

The bumps keep their places and nets. Their feed points follow the new straps:

========  ============  ==============
Net       Bumps         Feed points
========  ============  ==============
VDD       10            60
VSS       20            91
VDD_TOK   10            58 (unchanged)
========  ============  ==============

Screening
---------

The screens ran ``analyze_power_grid`` in OpenROAD on make-signoff-b's routed eco database, with the grid torn up and
rebuilt by pdngen from the candidate script, the bumps written by ``flow/tok_top/bumps.tcl`` from that grid as the
only sources, and instance power from make-signoff-b's power report (plus 2.0 mW an SRAM and the tile's 4.10 mW). The
same screen on the unchanged database gave sign-off's figures exactly (top-ir-a). The screens are development
estimates and are not kept as a check. Each run below adds to the one before it unless it says otherwise.

===========  ==================================================================  ========  ========
Run          Grid                                                                VDD       VSS
===========  ==================================================================  ========  ========
top-ir-a     as make-signoff-b                                                   2.09%     2.25%
top-ir-c     3.9 um M9, VSS leading (withdrawn)                                  1.47%     2.15%
top-ir-d     3.9 um M9, VDD leading (withdrawn)                                  1.81%     1.93%
top-ir-f     2.0 um M9, 1.0 um apart                                             1.86%     2.13%
top-ir-g     three M7 straps in the east strip (VSS, VDD, VSS)                   1.82%     2.05%
top-ir-h     SRAM M7 straps 0.536 um apart, VDD first                            1.66%     1.95%
top-ir-i     as top-ir-h with all three strip M7 straps VSS                      1.70%     1.93%
top-ir-j     1.36 um VDD M9 beside 2.0 um VSS                                    stopped   stopped
top-ir-k     as top-ir-i with two more VSS M7 straps                             1.70%     1.90%
top-ir-l     as top-ir-i with every strip M8 added strap VSS                     2.10%     1.70%
top-ir-m     as top-ir-k with SRAM M7 VSS first                                  1.68%     1.87%
top-ir-n     every third strip M8 added strap VSS                                1.81%     1.76%
top-ir-o     as top-ir-n without top-ir-k's two straps (committed)               1.81%     1.80%
===========  ==================================================================  ========  ========

In top-ir-o the worst points are row 0's and row 3's SRAMs on VDD (12.66 and 12.65 mV) and row 7's on VSS
(12.59 mV). Those are the SRAMs farthest from a bump of the net, since row 0 and row 7 are each fed from one side
only. VDD_TOK stays at 0.85%. The committed script and ``bumps.tcl`` on make-signoff-b's floorplan database give
exactly the grid and feed points of top-ir-o.

Sign-off
--------

Run top-ir-p is sign-off's own power and ir checks (``signoff run signoff/tok_top.toml -D variant=eco --only power,ir``)
on make-signoff-b's routed eco database with the grid rebuilt from the committed script (commit 3b7fab3), and with
make-signoff-b's tile results and tile sign-off report, as in top-ir-e. It is not a full rebuild. Placement and
routing are make-signoff-b's. Power is unchanged at 119.9 mW, and the figures equal the screen's::

  Net              : VDD
  Worstcase IR drop: 1.27e-02 V
  Percentage drop  : 1.81 %

  Net              : VSS
  Total power      : 1.20e-01 W
  Worstcase IR drop: 1.26e-02 V
  Percentage drop  : 1.80 %

========  ==========================  ==========================  ==========================  =======
Net       make-signoff-b              top-ir-e (withdrawn)        top-ir-p                    Limit
========  ==========================  ==========================  ==========================  =======
VDD       2.09% (14.6 mV, row 3)      1.81% (12.7 mV, row 0)      1.81% (12.7 mV, row 0)      2.0%
VSS       2.25% (15.8 mV, row 7)      1.93% (13.5 mV, row 7)      1.80% (12.6 mV, row 7)      2.0%
VDD_TOK   0.85%                       0.85%                       0.85%                       2.0%
========  ==========================  ==========================  ==========================  =======

The ir check still reports a failure, but only of the open row for it, under which nothing fails now::

  fail pending/*: nothing fails under the pending row tok_top:ir: remove the row

SRAM power
----------

Sign-off counts each text SRAM at 7.5 mW, which is the 5.5 mW that the fake SRAM's Liberty gives at the workload's
activity plus the 2.0 mW that the limits add. The specification's estimate is 2 mW an SRAM in all. With each SRAM
at 2.0 mW and everything else as in top-ir-p, the screen on the committed grid (top-ir-q) gives VDD 0.98% (6.9 mV,
at row 3's clock buffer in the east strip) and VSS 0.94% (6.6 mV), at 43.1 mW on VDD instead of 87.1 mW. This is a
development estimate from the screen, not a sign-off figure.

Not checked
-----------

The full rebuild (``make top-eco``) with the new grid has not been run, so routing closure, sign-off's drc and the
drop on a fresh placement are still open. The new straps were drawn over make-signoff-b's routing. None of its 101
M7 signal segments east of the column lies on the new strip straps, but 11 over the SRAMs lie on the tracks of the
new SRAM straps and will have to move in a fresh route. The M7 straps of the new grid, like those of the old one,
are not on the 32 nm grid of the deck's optional off-grid section, which was not run. ``make bumps-check`` was not
run as a make target, because this build has no floorplan of its own. Instead ``bumps.tcl`` was run on
make-signoff-b's floorplan database with the grid rebuilt by the committed script, and its output equals the
committed file.
