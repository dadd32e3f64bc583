Pyramidpeak-TOK integration
===========================

Pyramidpeak-TOK is the tokenizer and term-hash front end of the log-ingest chip. It is delivered as one hard block of
158.22 x 503.28 um (79,629 um²) with eight hardened tiles (tok_tile, 106.92 x 53.46 um, 5,716 um², 55.0% routed)
stacked in a column with 7.02 um channels on the switched supply VDD_TOK. The rest of the block, called the top
(tok_top), stays on VDD. It registers every port, clamps every tile output, keeps each tile's text in a 64x64 two-port
SRAM and holds the APB registers and the power sequencer. Routed, the block contains 223,767 cells (43,327 placed in
the top and 22,555 in each tile) and eight SRAMs. The ingest streams enter on the west edge, the descriptor links and
text ports leave on the east edge, and APB, test, resets and supply control are on the south edge.

What is seen at the ports and registers is specified in *Pyramidpeak-TOK interface*, and the sizes and margins are
derived in *Pyramidpeak-TOK specification*. This note gives what the chip, the board and the neighbouring blocks must
provide. The timing figures and budgets come from run make-signoff-g, a clean ``make signoff`` of commit abf5817 that
gives SIGNOFF PASS at both levels with every one of the project's own checks passing. The views come from run
handoff-c, built from the databases of release 1.0 (run make-signoff-c, commit b8af4a3). A figure from any other run
names it (see *Runs*).

Views
-----

``make handoff`` builds the views from the final databases of ``make signoff`` into ``build/handoff`` and reads each
one back in the tool that uses it. ``MANIFEST.tsv`` lists every file with its level, corner or mode, run, commit and
checksum, and its first lines hold the notes on what a view leaves out. In run handoff-c, ``make handoff`` on
make-signoff-c's databases and sign-off's SPEF built every view and read each one back (``handoff PASS``), and the
manifest lists 44 files.

=========  ==========================================  ===============================================================
View       Files                                       Corners, modes and contents
=========  ==========================================  ===============================================================
GDS        ``gds/tok_top.gds``, ``gds/tok_tile.gds``   The top with the tile's layout merged into its eight tiles,
                                                       and the tile alone. The SRAM cells are empty, because the kit
                                                       has no layout for them.
LEF        ``lef/tok_top.lef``, ``lef/tok_tile.lef``   Abstracts with every occupied layer blocked. Supply pins on M9
                                                       at the top and on M6 at the tile.
Liberty    ``lib/tok_top_slow.lib`` and ``_typical``,  SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
           ``_fast``, and the same for ``tok_tile``    each written in a session with that corner's Liberty alone.
Netlist    ``netlist/tok_top.v``, ``tok_top.pg.v``,    ``.pg.v`` has supply pins and every cell, taps and fill
           and the same for ``tok_tile``               included. ``.v`` has no supply pins and no physical cells.
SPEF       ``spef/tok_top_SS.spef`` and ``_TT``,       Sign-off's own extraction of the final layout, one file a
           ``_FF``, and the same for ``tok_tile``      corner.
SDC        ``sdc/tok_top.func.sdc``, ``.shift.sdc``,   The constraints that sign-off reads, by mode.
           and the same for ``tok_tile``
UPF        ``upf/tok_top.upf``, ``upf/tok_tile.upf``   PD_TOP and PD_TOK, their supply states and the isolation
                                                       strategies iso_tile_i and iso_scan_i, UPF 2.1.
=========  ==========================================  ===============================================================

The timing views carry the clocks alone, from ``constraints/tok_top.views.sdc`` and ``constraints/tok_tile.views.sdc``.
They have no driving cell, derate or uncertainty, so the chip adds its own. The mode SDCs source the sign-off
command's ``/opt/signoff/sdc.tcl``, which sets each port delay against the mean clock arrival at the port registers,
so a reader outside this project needs that helper or the delays as numbers from the table under Port budgets.

The read-back times each Liberty view as a black box and compares its boundary timing with the routed level's own
at the same corner (``view_compare.tsv``). A view has one delay table for each arc, written from the latest path, so
its earliest clock-to-output is later than the routed level's. The largest difference of each view is such an arc
(handoff-c):

=====  =========================  =========  =========================
Level  SS                         TT         FF
=====  =========================  =========  =========================
tile   37.9 ps (txt_w_valid)      27.0 ps    20.1 ps (desc_valid)
top    23.4 ps (m_desc_valid)     16.9 ps    12.3 ps
=====  =========================  =========  =========================

Hold timed on a view is therefore optimistic by up to that difference, and the flat timing of both netlists
(``checks/timing``) is what holds it. The views also list the supply ports as plain input pins with no ``pg_pin``
group.

The UPF files are read back by the project's own reader, ``flow/handoff/read_upf.tcl``. OpenROAD's ``read_upf`` is
not used, because it takes only part of UPF 2.1. It stops at ``upf_version`` and has none of the supply port, supply
net and power state commands that both files use (run handoff-a). The reader knows the UPF 2.1 commands of the two
files and nothing else, so an unknown command or option, a name declared twice or a reference to anything undeclared
stops the read. It then checks each file against the level's final database:

- the design top is the database's block, and every supply port is a supply pin on the net that the file connects
- every cell of a domain has its power and ground pins on the domain's primary nets
- every element of PD_TOK is an instance of tok_tile
- the power state table uses every state of every supply
- every output that a strategy isolates reaches exactly one AND2, through buffers only, whose other input comes from
  the strategy's isolation signal and whose supplies are the strategy's

It does not check ``-location``, the voltages of the port states or the order of the power-down, which the four-state
power-cycle simulation covers. Both levels pass on make-signoff-c's databases (run handoff-c), and
``make handoff-upf-cases`` checks that the reader refuses a misspelt option and wrong tile names.

Pins
----

Every signal pin of a stream, link or text port stands level with its own tile's row, so that row i's wires run
straight across the strip. The tile's rows are 60.48 um apart (a 53.46 um tile and a 7.02 um channel).

==========  ====  ==================================================================  ===========
Edge        Pins  Ports                                                               Layers
==========  ====  ==================================================================  ===========
west        601   ``s_axis_*``, 75 a row beside its tile, and clk at mid-height       M4, M6
east        2672  ``m_desc_*``, 262 a row below the row's SRAM, and ``txt_*``, 72 a   M4, M6
                  row above it
south       217   APB (88), pclk, presetn, rst_n, tok_pwr_req, tok_pwr_good,          M5
                  test_mode, scan_en, scan_in and scan_out (61 each)
supply            VDD, VDD_TOK, VSS on the M9 straps                                  M9
==========  ====  ==================================================================  ===========

The tile's own pins matter only to the top, but its abstract is handed over with the block:

==========  ====  ==================================================================  ===========
Tile edge   Pins  Ports                                                               Layers
==========  ====  ==================================================================  ===========
west        79    ``in_*``, in_ready, in_room, clk                                    M4
east        335   ``desc_*``, acc_valid, ``txt_w_*``, idle                            M4
south       106   ``cfg_*``, rst_n, test_mode, scan_en, scan_in, scan_out             M5
supply            VDD and VSS on the M6 straps                                        M6
==========  ====  ==================================================================  ===========

Clocks
------

clk enters on the west edge within 5 um of mid-height, between tiles 3 and 4, so that no row is more than about
250 um from the root. pclk enters on the south edge. The two clocks are asynchronous in both modes, and the APB
bridge is the only crossing.

=====  ===========  ========  ========  ===================================================================
Clock  Pin          Function  Shift     Drives
=====  ===========  ========  ========  ===================================================================
clk    west middle  1.0 GHz   100 MHz   tiles, port registers, SRAMs, registers, sequencer, bridge clk side
pclk   south        100 MHz   100 MHz   bridge pclk side and scan chain 60
=====  ===========  ========  ========  ===================================================================

clk must run while rst_n is low and while tok_pwr_req is high. The 30 ps setup and 8 ps hold uncertainty of each
clock covers its jitter at the pin. The insertion delay from the clk pin is given below as the mean arrival at a
group of registers. The Liberty views carry the insertion of every corner in their clock-to-output and setup arcs.

=================================  ========  ========  ========
Insertion from the clk pin         SS        TT        FF
=================================  ========  ========  ========
top clock arrival, mean            471 ps    366 ps    307 ps
tile clk pin to its own flops      217.1 ps  164.7 ps  135.9 ps
port registers against their mean  29.4 ps   21.4 ps   22.8 ps
=================================  ========  ========  ========

The top's arrival is sign-off's mean, midway between the early and late arrivals. The tile's is its own sign-off,
with the specification's BUFx4 driver on the clk pin. The last row is the spread of the port registers around their
mean, which the specification limits to 50 ps. It is within that at every corner, and none of the 3,956 port
registers on clk is over. The port registers on pclk stand within 2.1 ps of theirs. The clock slew at TT is 25.3 ps
in the top and 24.6 ps in the tile, and inside the tile the port skew is 29.3 ps and the clock skew 42.0 ps.

The top's clock trim aims each row's branch at the tile's insertion as the views step measures it, 198.5 ps at SS
with an ideal edge on the tile's clk pin. Sign-off, with a driver on that pin, reads 217.1 ps, so in flat timing the
top's port registers come 23.2 ps before the tiles' flops at SS.

Port budgets
------------

A budget is the part of the clock period that the chip's logic outside the block may use, counted from the mean clock
arrival at the block's port registers. The block uses the rest. Every port is timed with a BUFx4_ASAP7_75t_R driver
and a 4 fF load, so the chip must not drive a port more weakly or load it more heavily.

======================================  =====  ===============  ===============  ==================================
Ports                                   Clock  Input, outside   Output, outside  Note
======================================  =====  ===============  ===============  ==================================
``s_axis_*``                            clk    500 ps           500 ps           the DMA is distant
``m_desc_*``                            clk    400 ps           400 ps
``txt_*``                               clk    450 ps           450 ps
``apb_*``                               pclk   4 ns             4 ns
scan_in, scan_out (0 to 59), mode func  clk    200 ps           200 ps           the tiles' forward budget
scan_in, scan_out (60), mode func       pclk   4 ns             4 ns
rst_n, presetn, tok_pwr_good            none   1 ns at most                      asynchronous, bounded wire
tok_pwr_req                             none                    1 ns at most     a flop, sampled by the regulator
every port, mode shift                  both   4 ns             4 ns             40% of the 10 ns shift period
======================================  =====  ===============  ===============  ==================================

test_mode and scan_en are static in each mode and are not timed as signals. Inside the block the tile boundary has
its own budgets, given in the table below, and four-cycle multicycle paths on the ``cfg_`` ports. The tile's sign-off
holds the tile to them. The top's sign-off reads only the tile's Liberty view, so it times each boundary path whole
and does not check the top's share. Flat timing of both netlists (``checks/timing``) times the paths through the
tiles and checks that share with its port budget lines, one for each tile and pin group in mode func, latest at SS and
earliest at FF.

=====================  =========  ========  ============================================
Timing, run repairs-i  Setup, SS  Hold, FF  Note
=====================  =========  ========  ============================================
tok_tile sign-off      +18.8 ps   +10.4 ps  run repairs-h
tok_top sign-off       +40.3 ps   +5.0 ps
flat, both netlists    +18.8 ps   +5.0 ps   mode func, on the same layout in repairs-g;
                                            shift met as well
=====================  =========  ========  ============================================

The budgets and the top's share in run repairs-g, counted from the mean clock arrival at each tile's flops:

======================  ======  ===================================
Budget                  Limit   Top's share, worst tile
======================  ======  ===================================
forward inputs          200 ps  129.8 ps
in_valid                260 ps  221.6 ps
desc_ready              250 ps  127.1 ps
rst_n                   400 ps  258.0 ps
forward outputs         200 ps  186.8 ps
desc_valid              300 ps  231.9 ps
txt_w_valid             300 ps  197.6 ps
in_ready                750 ps  357.3 ps
in_room                 750 ps  288.2 ps
idle                    830 ps  801.3 ps
inputs, minimum at FF   -30 ps  -26.7 ps
in_valid, minimum, FF   0 ps    18.8 ps
======================  ======  ===================================

in_valid passes the clamp gate behind the ingest slice's flop, so it has the later budget and a minimum of 0. The
top's port registers clock 42.8 ps ahead of the tiles' flops on average at SS, which helps the inputs and costs the
outputs. desc_valid and txt_w_valid reach a flop in the top through the clamp and a gate or two, and get 300 ps for
that reason. Each tile's scan_in comes from a block port that already has its 200 ps input delay in mode func and then
runs along the column. No flop takes its data while scan_en is 0, so it is timed in mode shift alone.
``runs/make_signoff.rst`` gives the runs that set these budgets and the layouts that met or missed them.

Power domains
-------------

======  =============================  ============  ======================================================
Domain  Contents                       Supply        State
======  =============================  ============  ======================================================
PD_TOP  the top, SRAMs, clamps         VDD, VSS      always on
PD_TOK  u_tile_0 to u_tile_7           VDD_TOK, VSS  off while tok_pwr_req is low, or on
======  =============================  ============  ======================================================

VDD and VDD_TOK are at the same voltage, so there are no level shifters. No state is retained, and the regulator
switches VDD_TOK off chip, so the block has no switch cells. The clamps are in the RTL (tok_clamp, one AND2 a bit on
the always-on side, supplied from VDD and VSS) and hold every tile output at 0 while its clamp enable is low. The UPF
names them as the isolation of PD_TOK, on the parent side with clamp value 0, so no tool inserts further isolation.
Each tile's outputs have two clamp enables, so each tile has two strategies:

============  ==============================================  ====================================================
Strategy      Outputs of u_tile_i                             Isolation signal, low to clamp
============  ==============================================  ====================================================
iso_tile_i    all but the six scan outputs (336)              ``tile_open[i]``, the row's clamp enable, which is
                                                              high while the tile is up or test_mode is 1
iso_scan_i    ``scan_out[5:0]``                               test_mode
============  ==============================================  ====================================================

Supplies and bumps
------------------

The bumps lie on the chip's 50 um array, which must fall at x = 2, 52, 102, 152 um and y = 26, 76, ... 476 um in block
coordinates (origin at the south-west corner of the die). The two middle columns stand over the tile column and carry
VDD_TOK and VSS, and the outer columns stand over the west and east strips and carry VDD and VSS, in a checkerboard.
The east column stands right above the SRAMs.

=======  =====  ===========================================  ================================
Net      Bumps  Positions (x, y in um)                       Current at 1.25 x dense power
=======  =====  ===========================================  ================================
VDD      10     x = 2 at y = 26, 126 ... 426,                174 mA, 17.4 mA a bump
                x = 152 at y = 76, 176 ... 476
VDD_TOK  10     x = 52 at y = 76, 176 ... 476,               65 mA, 6.5 mA a bump
                x = 102 at y = 26, 126 ... 426
VSS      20     x = 2 and 102 at y = 76, 176 ... 476,        239 mA, 12.0 mA a bump
                x = 52 and 152 at y = 26, 126 ... 426
=======  =====  ===========================================  ================================

Each current is 1.25 times the net's share of sign-off's power on the bench's dense-token workload in
make-signoff-c, divided by 0.63 V:

===========================  =======  ========
Power, bench workload        Supply   Power
===========================  =======  ========
block in all                          120.7 mW
eight tiles                  VDD_TOK  32.8 mW
the rest of the top          VDD      87.9 mW
eight SRAMs, of the rest              60.1 mW
clock, of the rest                    14.3 mW
===========================  =======  ========

The tiles and SRAMs are the top's macros, 92.8 mW in all as the top's sign-off counts them, and each SRAM counts
7.5 mW as explained below. The tile's own sign-off gives 4.10 mW a tile, of which its clock takes 1.95 mW. A bump's
own share is an average, and the bumps nearest the SRAMs carry more.

Each bump lands on a 16 um pad, and the drop analysis feeds it at every M9 strap of its net under the pad, three
points a strap, from ``signoff/tok_top.bumps.toml``. The array is the chip's, so the pads of the west and east columns
reach past the die's west and east edges rather than being moved inside. The analysis models such a pad like any
other. It feeds only the block's own straps under the pad and counts no current that the chip may draw from the same
bump outside the die.

The block's supply pins are its M9 straps. Over the tile column they carry VDD_TOK and VSS, 2.0 um wide, one of each
net every 10.8 um. In the west and east strips they carry VDD and VSS, 2.0 um wide and 1.0 um apart, so a pad over the
east strip lands on three VSS straps or two VDD straps, and one over the west strip on two VDD straps or one VSS strap.
M8 runs west to east under them. Over the column it carries VDD_TOK and VSS, and a VDD strap that joins the two
strips' VDD across the column. In the strips it has an added 1.7 um strap every 10.8 um, one in three of them VSS and
the rest VDD. The east strip has three extra VSS straps on M7, and each SRAM has its own M5 and M7 straps. No strap
is wider than the kit's rules allow (2.0 um on M8 and M9, 0.64 um on M7). The reasons are given in *Pyramidpeak-TOK
specification*, section Power grid and bumps.

Sign-off counts each text SRAM at 7.5 mW, which is 5.5 mW from the SRAM model's typical-only Liberty at the
workload's activity plus the 2 mW that the block's limits add. The requirements count 2 mW for an SRAM in all, so the
sign-off drop is the pessimistic figure.

The requirement is a static drop of at most 3% at 1.25 times the dense-token power. Drop is linear in current, so
that is 2.4% at the dense-token power, where sign-off measures it. A tile's drop adds to the top's drop on VDD_TOK and
VSS, so the 2.4% is shared out as 0.4% for the tile and 2.0% for the top. The drops are counted from the bumps, so
the package and the board are outside them.

=======  ==================  ==================================  =============  =============
Net      Tile, share 0.4%    Top, share 2.0%                     Both levels    At 1.25 x
=======  ==================  ==================================  =============  =============
VDD_TOK  0.21%               0.85% (5.94 mV at u_tile_3)         1.06% at most  1.33% at most
VSS      0.21%               1.80% (12.6 mV at row 7's SRAM)     2.01% at most  2.51% at most
VDD      (not in the tile)   1.81% (12.7 mV at row 0's SRAM)     1.81%          2.26%
=======  ==================  ==================================  =============  =============

The tile's worst point drops 1.45 mV. Every net is within its share and within the requirement's 3% at 1.25 times the
power. The sums are bounds, since the worst points of the two levels need not coincide, and the top's worst VSS point
is at the row 7 SRAM in the east strip, not under a tile. The drops are sign-off's ir check in make-signoff-c, the
first full rebuild with the present grid. With each SRAM at the requirements' 2 mW, a screen of the same grid on
make-signoff-b's routed database reads VDD 0.98% and VSS 0.94% (run top-ir-q). That is a development estimate, not a
sign-off figure.

Power sequence
--------------

At start-up the chip brings up VDD and VSS, starts both clocks and holds both resets for their minimum time. The tiles
are then off with their clamps closed, tok_pwr_req is low and VDD_TOK is not needed. Software writes each tile's
configuration, writes PWR_CTRL.ON = 1, waits for PWR_STATUS.STATE = ON and sets CTRL.EN. To power down it clears
PWR_CTRL.ON and waits for STATE = OFF. The sequencer states are listed in *Pyramidpeak-TOK interface*, section
Registers.

The supply request is a four-phase handshake with the board regulator:

#. The sequencer raises tok_pwr_req.
#. The regulator brings VDD_TOK into its operating range and then raises tok_pwr_good. It raises tok_pwr_good only
   while tok_pwr_req is high.
#. On a power-down the sequencer closes the clamps, holds the tile resets, stops the tile clocks and then lowers
   tok_pwr_req. The regulator may turn VDD_TOK off at any time after that.
#. The regulator lowers tok_pwr_good. The sequencer keeps tok_pwr_req low until it has seen the synchronized
   tok_pwr_good low, so a new power-up cannot start before the regulator has lowered it.

tok_pwr_good is high only while VDD_TOK is within its operating range. It must fall at least 10 ns before VDD_TOK
leaves that range, whether or not the block asked for the supply to go, and clk must keep running in that time. After
an unrequested fall the clamps close on the fifth clk edge after the pin falls at most: two synchronizer stages, the
sequencer's tile_up flop and the row's clamp flop. That is about 4.5 ns at SS, inside the 10 ns notice, and the tile
outputs must stay valid until then. Any low pulse on tok_pwr_good that the synchronizer catches from SETTLE to DRAIN
is taken as a loss, even a short one. The sequencer then lowers tok_pwr_req, clears PWR_CTRL.ON and sets
PWR_STATUS.LOST, and software clears LOST before it sets ON again.

A requested power-down completes only after every descriptor of the closed records has been accepted, so the
descriptor neighbour must keep accepting while the block powers down. Beats in flight at an unrequested loss are lost,
and each link delivers an in-order prefix of its descriptors.

The four-state power-cycle simulation on the final netlists passes in 166 s. It drops VDD_TOK mid-stream with the tile
state forced unknown, and every top output and register stays known. Before the loss 50 descriptors come out in model
order, and after power and reset are restored 139 more match the model.

================================================  ==========================================================
Board timing                                      Requirement
================================================  ==========================================================
tok_pwr_good falls before VDD_TOK leaves range    10 ns at least, clk running
clamps closed after tok_pwr_good falls            fifth clk edge at most (about 4.5 ns at SS)
VDD_TOK off                                       any time after tok_pwr_req falls
tok_pwr_good low again                            after tok_pwr_req falls, before the next power-up
tok_pwr_good rises                                only while tok_pwr_req is high, once VDD_TOK is in range
settling after tok_pwr_good rises                 PWR_SETTLE clk cycles (reset value 256)
tile clocks with resets held                      8 clk cycles in START
rst_n low                                         8 clk cycles at least, clk running
presetn low                                       4 pclk cycles at least, pclk running
================================================  ==========================================================

rst_n and presetn are asserted asynchronously and released through synchronizers, so their release needs no timing
relation to the clocks. Neither reset needs the other, and either order of release works. Each tile leaves reset on
its own once its descriptor slice is empty and 40 cycles have passed since its last acceptance, and its clamps open on
the same edge.

Scan
----

Every flop is a mux-D scan flop except those of the reset synchronizers. No chain crosses a power domain or a clock
domain, and no chain ends on a synchronizer's first stage. The SRAMs are not scanned.

====================  ======  ==================  =====  =======  ===================================
Chains                Count   scan_in, scan_out   Clock  Domain   Flops a chain
====================  ======  ==================  =====  =======  ===================================
tile i (0 to 7)       6 each  [6i+5:6i]           clk    PD_TOK   405 or 406
top                   12      [59:48]             clk    PD_TOP   628 or 629
top                   1       [60]                pclk   PD_TOP   90
====================  ======  ==================  =====  =======  ===================================

The shift simulation passes through every chain at both levels. A full load takes 629 shift cycles, 6.29 us at
100 MHz. The scan flops (SDFH) have only a QN output, so every chain inverts from flop to flop, which the shift
simulation accounts for. The tiles' scan outputs pass clamps that only test_mode opens, so they read 0 in function mode.

Shift needs the tiles powered. test_mode opens every clamp and clock gate and holds tok_pwr_req at 1, so the regulator
must keep VDD_TOK on and tok_pwr_good high for as long as test_mode is 1. The protocol is:

#. With VDD_TOK on, raise test_mode, then scan_en.
#. Shift on clk and pclk at up to 100 MHz.
#. To return to function mode, follow the order in *Pyramidpeak-TOK interface*, section Leaving shift mode, where
   rst_n and presetn go low while test_mode is still 1 and test_mode falls with both resets held. The sequencer then
   starts in OFF with tok_pwr_req low, and the tiles stay off until PWR_CTRL.ON is written.

Sign-off times the two modes func (test_mode and scan_en at 0) and shift (both at 1). A capture cycle, with scan_en
low while test_mode is high, is in neither, so it is not timed.

Estimates
---------

These figures rest on an estimate and will move when the estimate is replaced:

- The text SRAM (fakeregfile_64x64) has a typical-only Liberty, so its arcs in the slow and fast views of the top are
  its typical ones. Sign-off derates its cells 10% each way to cover this.
- Each SRAM counts 7.5 mW in the power and drop figures, 5.5 mW from its typical-only Liberty and 2 mW added by the
  limits, where the requirements' estimate is 2 mW.
- Each bump is modelled as a 16 um pad fed at every M9 strap of its net under it, three points a strap. On the earlier
  grid of run top-route-n, feeding nine points a strap read VDD 2.00% and VSS 2.20%, so the pad model was not what
  held the drop up there.
- The currents above come from the bench's dense-token workload and leave out the package and board.
