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

Change
------

M9 in the strips now takes 3.9 um straps with 1 um spacing, the spacing that wide M9 needs, in place of 1.7 um straps
every 2.7 um. The strip between the column and the core edge holds six of them, three of each net, so each net has
11.7 um of M9 there instead of 8.5 um. pdngen drops a strap that comes within 1 um of the column or runs past the core,
so the first strap east of the column starts 1.5 um from it and the last ends 0.1 um inside the core. VDD leads, so the
pad over each east site covers two VSS straps and one VDD strap. VSS gets the two because it was the worse net.

The bumps keep their places and nets. Only their feed points change, since the straps under the pads moved:

========  ============  ==============
Net       Bumps         Feed points
========  ============  ==============
VDD       10            60 to 30
VSS       20            107 to 76
VDD_TOK   10            58 (unchanged)
========  ============  ==============

Screening
---------

The screens ran ``analyze_power_grid`` in OpenROAD on make-signoff-b's routed eco database, with the grid torn up and
rebuilt by pdngen from the candidate script, the bumps written by ``flow/tok_top/bumps.tcl`` from that grid as the
only sources, and instance power from make-signoff-b's power report (plus 2.0 mW an SRAM and the tile's 4.10 mW). The
same screen on the unchanged database gave sign-off's figures exactly (top-ir-a). The screens are development
estimates and are not kept as a check.

===========  ==================================================================  ========  ========  ========
Run          Grid                                                                VDD       VSS       VDD_TOK
===========  ==================================================================  ========  ========  ========
top-ir-a     as make-signoff-b                                                   2.09%     2.25%
top-ir-b     4.4 um M9 straps on the 10.8 um lattice                             not run, see below
top-ir-c     3.9 um straps, VSS leading (two VDD straps under the east pads)     1.47%     2.15%     0.85%
top-ir-d     3.9 um straps, VDD leading                                          1.81%     1.93%
===========  ==================================================================  ========  ========  ========

In top-ir-b pdngen dropped the straps at both edges of each strip, which left two of each net in the east strip
(no more metal than before) and put the bump at (2, 26) um over no VDD strap, so ``bumps.tcl`` stopped::

  Error: bumps.tcl, 87 bump at 2.0 26.0 (VDD) lands on no M9 strap of its net

Between top-ir-c and top-ir-d only the order of the nets changed, and each net's worst SRAM moved by 1.5 to 2.4 mV. The
second strap under a pad matters as much as the width. In top-ir-d the worst points are still the ends of the strip
that have a bump of one net only: VSS at row 7's SRAM (13.5 mV) and VDD at row 0's (12.7 mV). The committed script
derives the offset from the column edge, which puts every strap 0.024 um west of top-ir-d's.

Sign-off
--------

Run top-ir-e is sign-off's own power and ir checks (``signoff run signoff/tok_top.toml -D variant=eco --only power,ir``)
on make-signoff-b's routed eco database with the grid rebuilt from the committed script (commit 8ca312c), and with
make-signoff-b's tile results and tile sign-off report, from which each tile counts its own 4.097 mW. It is not a full
rebuild. Placement and routing are make-signoff-b's, which the grid change does not touch, since M9 carries no
signals. Power is unchanged at 119.9 mW::

  Net              : VDD
  Worstcase IR drop: 1.27e-02 V
  Percentage drop  : 1.81 %

  Net              : VSS
  Total power      : 1.20e-01 W
  Worstcase IR drop: 1.35e-02 V
  Percentage drop  : 1.93 %

========  ==========================  ==========================  =======
Net       make-signoff-b              top-ir-e                    Limit
========  ==========================  ==========================  =======
VDD       2.09% (14.6 mV, row 3)      1.81% (12.7 mV, row 0)      2.0%
VSS       2.25% (15.8 mV, row 7)      1.93% (13.5 mV, row 7)      2.0%
VDD_TOK   0.85%                       0.85%                       2.0%
========  ==========================  ==========================  =======

The worst points are the SRAMs of row 0 on VDD and row 7 on VSS, as the screen showed. The ir check still reports a
failure, but only of the open row for it, under which nothing fails now::

  fail pending/*: nothing fails under the pending row tok_top:ir: remove the row

A first attempt at this run had no tile sign-off report in the build, so the tiles counted 0 W. VSS then read 1.88%
and VDD_TOK 0%, and we do not count it.

Not checked
-----------

The full rebuild (``make top-eco``) with the new grid has not been run, so routing closure, sign-off's drc on the
3.9 um M9 straps and their M8 to M9 via arrays, and the drop on a fresh placement are still open. VSS has 0.5 mV of
margin, so a placement that moves strip current north of row 7's SRAM could take it back over. ``make bumps-check``
was not run as a make target, because this build has no floorplan of its own. Instead ``bumps.tcl`` was run on
make-signoff-b's floorplan database with the grid rebuilt by the committed script, and its output equals the committed
file.
