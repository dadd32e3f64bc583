Pyramidpeak-TOK specification
=============================

Pyramidpeak-TOK is the tokenizer and term-hash front end of the log-ingest chip, in ASAP7 at 1.0 GHz. Eight 64-bit
AXI4-Stream log streams enter on the west edge, one per tile. A tile takes an eight-byte window per cycle, classifies the
bytes, finds the tokens, folds their case and hashes each with CRC-32C, and sends up to four 64-bit descriptors a cycle
east. The eight tiles stand in one column on the switched supply VDD_TOK. The top stays on VDD, registers every port,
clamps every tile output, keeps each tile's folded text in a 64x64 two-port SRAM and holds the APB4 registers and the
power sequencer.

What is seen at the ports and registers is given in *Pyramidpeak-TOK interface*, and this page does not repeat it. Here
we fix how the block is built and derive its main sizes and margins.

Levels
------

============  ============================  ========  ===============  ==============
Level         Instances                     Supply    Planned cells    Lock setting
============  ============================  ========  ===============  ==============
tok_tile      u_tile_0 to u_tile_7          VDD_TOK   22,000           40,000
tok_top       1                             VDD       28,500 own       26,000
============  ============================  ========  ===============  ==============

The tile is hardened once and placed eight times. It is tested where it stands, through the top's testbench. Its hash-lane
count LANES comes from ``TOK_LANES`` in ``rtl/tok_defs.vh``, 4 unless defined otherwise, because the top instantiates
the tile without an override. The RTL and the testbench must work for LANES 2, 3 and 4.

The planned cells are the synthesized counts at LANES 4, which replace the first estimates of 20,000 and 13,000. The lock
setting ``cells`` is twice each first estimate. It is not a ceiling, since sign-off's size check allows 1.5 times the
setting (60,000 for the tile and 39,000 for the top), and both levels are well inside that.

LANES stays at 4. The first rule was to take the LANES value that brings the tile nearest 20,000 cells. The three tile
syntheses at LANES 2, 3 and 4 in *Tile cell count and the choice of LANES* all put LANES 2 nearest, in the last one by
99 cells against LANES 3. Synthesis settings alone move the count far more than that. The same tile RTL gives 22,028
cells in the flow's synthesis (run tile-route-b) and 17,093 with Yosys's own mapping (run synth-lanes-d), and under that
mapping LANES 4 is the nearest. The rule therefore does not decide, and LANES 4 is the planned count and the only one
that reaches 64 GB/s.

Tile pipeline
-------------

=====  ===============================================================  ==============================
Edge   Stage                                                            Unit
=====  ===============================================================  ==============================
0      ingest register slice, in the top (the beat is accepted)         tok_axis_slice
1      tile input register                                              tok_tile
2      byte classes, case fold                                          tok_classify
3      quote and escape carry, token masks, text write registers        tok_boundary
4      prefix count, segment start and length for each lane             tok_segment
5      crossbar into the LANES lanes                                    tok_xbar
6      CRC-32C data term for each lane                                  tok_crc_lane
7      CRC state term, continuation, final XOR                          tok_crc_lane
8      descriptor build                                                 tok_desc
9      eight-entry skid, head offered to the top                        tok_skid
10     descriptor register slice, in the top (m_desc_valid rises)       tok_axis_slice
=====  ===============================================================  ==============================

Latency
~~~~~~~

A beat accepted on edge a is in stage k after edge a+k, so its descriptors are offered at the port after edge a+10 and
accepted on edge a+11. That is 11 cycles port to port. A token whose last byte is byte 7 is only known to end at byte 0
of the next window, so its descriptor travels with that window and is accepted on edge a+12 when the next beat follows
at once. The fifth descriptor of a TLAST window also takes 12, because that window takes a second pass. That pass holds
the front for a cycle, and the beats already taken wait for it in the ingest slice and the tile's input buffer. With
records of two windows in the odd alignment at full rate (``,a,b,c,d`` and then ``,a,b,c,d`` with TLAST), these waits
bring the worst case without backpressure to 14 cycles, the limit, so no cycle is spare for splitting a stage or for
wire pipelining. For a token that ends on byte 7 the count starts at the next beat, since s_axis_tready may fall between
the two.

With fewer than four lanes a dense window needs two passes of the segment stage, so the tile takes a window every other
cycle. Beats then wait in the ingest slice and the latency counts that wait, so the latency and rate figures are goals
for LANES 4 only.

Lanes and rate
~~~~~~~~~~~~~~

The k-th token segment that holds bytes of a window goes to lane k. A token continuing from the last window is always
segment 0, so only one CRC continuation state exists per tile. A token that the first byte of a window only closes takes
no lane. Its hash is finished from the continuation register beside the lanes. A dense window (a delimiter every other
byte) has four segments in either byte alignment, so with four lanes it takes one cycle and eight streams run at
8 bytes x 1.0 GHz x 8 = 64 GB/s. With three or two lanes it takes two cycles, which is half rate.

In the odd alignment (``,a,b,c,d``) the TLAST window ends five tokens, and the skid takes at most four a cycle, so the
window takes a second pass of the segment stage like a window with more segments than lanes. A record of N windows then
costs N+1 cycles, so the rate figure is taken over windows without TLAST.

Both loops that run at the window rate close in one cycle, namely the quote and escape state carried into the next
window (stage 3) and the CRC state of the one token still open at a window's end (stage 7).

Enables and skid
~~~~~~~~~~~~~~~~

Two enables hold the tile. back_en, a flop, holds stages 4 to 9. front_advance, which is back_en while the segment stage
makes no second pass, holds stages 1 to 3. in_ready is a flop of its own beside the two-entry input buffer, high while
the buffer has room and the next window would not rewrite protected text in the ring. While the front stalls and the
back runs, bubbles enter stage 4. Each group has its own clock gate, whose enable is forced on during reset.

back_en is loaded with "the skid's occupancy after this edge is at most 4". Stage 8 can push at most four descriptors
per edge, and only while back_en is high. If the occupancy after edge t is o(t) <= 4, edge t+1 can bring it to at most
o(t) + 4 <= 8. If o(t) > 4, back_en is low and edge t+1 pushes nothing. By induction the skid never holds more than eight,
so its eight entries cover the one-cycle delay of the registered enable. With m_desc_ready high a dense stream pushes 4
and pops 4 per edge, the occupancy stays at 4 and back_en stays high, so the skid costs no rate.

The two ready signals across the tile boundary and in_room are the only unregistered boundary inputs. in_ready is that
flop beside the tile's input buffer, and the descriptor slice's s_ready is a flop in the top. Each is used directly,
through its clamp, by the receiving handshake. Registering either a second time would lose one beat and repeat another
at every stall.

Text ring
~~~~~~~~~

Each tile writes every accepted window into entry (window count mod 64) of its SRAM. The tile keeps window counts of 7
bits or more, so ring distances are exact. The protected range runs from base to the write pointer, where base is one of
the following, in order:

- while any descriptor has ended at stage 3 and is not released, the entry of the last byte of the last released
  descriptor
- while a token is open, its start entry
- otherwise the write pointer

A descriptor is released 40 cycles after its beat's acceptance is returned to the tile (acc_valid), and a truncated one
as soon as it ends. The tile remembers, for each beat it sent, its descriptor count and last-byte entry in a small FIFO
popped by acc_valid. The guard counts cycles, also during stalls.

The stream's ready (in_ready, a flop) may be high for the next edge only while n - base < 64, where n is the index that
the next accepted window will take, counting every window already accepted. The highest index taken is therefore
base + 63, whose entry is the one below base, so an entry is rewritten only once base has moved past it. The windows in
stages 1 to 3 already hold their indices, so no window in flight needs extra room. An assertion checks that no text
write lands on a protected entry.

A beat that the top has taken at the port must not wait in the ingest slice for ring room, because a ring stall would
then add to its latency. The tile therefore also drives in_room[1:0], a flop on its west edge beside in_ready, which
gives the room left for windows that the top may still take, 64 - (n - base) after the edge's accept, with 3 meaning
three or more. It comes from the same ring distance as in_ready. The ingest slice takes in_room as its m_room input and
stays ready at the port only while m_room is larger than the count of the beats that it holds plus the beat that it may
take now. It counts its beats from its skid flag and a flop of its own that marks one beat held, so the count does not
load m_valid, which drives in_valid, and the room term sits in the same logic as the ready flop's other terms. The
port's tvalid is left out of that count to keep the port off this path, so the slice skips a ready cycle when the ring
is one or two windows from full. When the ring runs short, s_axis_tready falls instead. in_ready keeps its ring term,
which only the forced TLAST window can meet, since the top loads that window without a handshake. Between them, the
slice and the tile take windows up to n - base < 64 and no further.

A lone open token that is continued at stage 3 by a window 60 or more windows after its first stops holding the ring,
which is the same condition that flags it as truncated, so a long token cannot deadlock the ring. A token of span 59
keeps its protection until it ends, so its text is intact.

The release is counted in groups of four cycles to save flops, so a descriptor is released 41 to 44 cycles after its
acc_valid. This is always on the safe side of the 40-cycle guard.

The neighbour's last read of a descriptor accepted on edge A is sampled on edge A+40, and the SRAM performs it on edge
A+41. acc_valid is registered, so the tile sees the acceptance on edge A+1 and releases the descriptor on edge A+41 at
the earliest. The first window that can reuse the entry then enters the tile on A+42, its text write flops hold it after
A+44, the top's write register after A+45, and the SRAM writes it on A+46 at the earliest. That is five cycles after the
last allowed read.

Protection limits the rate of long tokens. With m_desc_ready high, a token whose last byte is in window l is accepted
about 11 cycles after window l and released about 52 cycles after it. At full rate about 52 more windows have arrived by
then, so a token spanning more than about eight windows stalls the stream for roughly its span minus eight cycles. A
stream of 100-byte tokens (13 windows) loses about a quarter of its rate, and one of short tokens loses nothing.

Top
---

For each tile, the west strip holds the ingest register slice and the tile's clock gate at the tile's row. The east strip
holds the clamps, the descriptor register slice, the text write register, the SRAM and the text port registers. Both
slices are full two-beat register slices, so every port is a flop. The south strip holds the APB bridge, the registers,
the sequencer and the synchronizers. SRAMs, clock gates, synchronizers and clamps are used only through their wrappers
(tok_text_ram, tok_clock_gate, tok_sync and tok_reset_sync, tok_clamp).

The text SRAM is the kit's fakeregfile_64x64 (8.36 x 28.0 um, separate read and write ports, every pin on its west edge
on M4), with both clocks on clk. Its Liberty is typical only, so its timing is derated 10% and every figure that rests on
it is marked as an estimate. The kit's Verilog model has other ports and ORs a write into the old data, so we simulate
with our own two-port model, which returns old data on a read during a write. The text port is three edges deep: the port
registers take txt_ren and txt_raddr, the SRAM reads on the next edge, and the output flops take the data on the third.

The tile's text write leaves stage 3 as flops and the top registers it again before the SRAM, so a window accepted on edge
a is written on edge a+5, five edges before its first descriptor is offered.

Clocks and modes
----------------

=====  ============  ============  ===========  ================================================================
Clock  Port edge     Mode func     Mode shift   Drives
=====  ============  ============  ===========  ================================================================
clk    west, middle  1.0 ns        10 ns        tiles, port registers, SRAMs, registers, sequencer, bridge clk side
pclk   south         10 ns         10 ns        bridge pclk side
=====  ============  ============  ===========  ================================================================

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV, at SS (0.63 V, 100 C) and FF. Mode func holds test_mode
and scan_en at 0, and mode shift holds both at 1. The clocks are asynchronous in both modes.

The clk pin sits on the west edge at mid-height, in the channel between tiles 3 and 4, so that no tile row is more than
about 250 um from the root.

Every path that crosses a tile edge runs between one row's port registers and that row's tile, so the clock is built
from the row outwards (``flow/tok_top/clock_pre.tcl``). A BUFx24 at the clk pin drives a binary trunk of BUFx16f in the
west strip, each buffer at the middle of the rows that it serves, down to one node at the middle of each row. Every row
node therefore has the same depth and nearly the same wire from the root. A row node drives the row's tile gate and the
row's register branch. The branch feeds a tap in the west strip, for the row's ingest registers, and a pair of buffers
at the two ends of the channel above the tile, which carry it to a tap in the east strip for the row's descriptor, text
and clamp registers. Every register joins the tap of the row band that it stands in, on its own side of the column,
since the configuration registers and the sequencer place their flops beside the rows that they drive. A register placed
below the column would hang on a south tap fed from row 0's branch. The tree builder builds only the taps' trees and the
trees behind the descriptor and ingest slices' stage gates, and leaves the trunk and the row branches as built. Paths
across a tile edge then share their clock down to the row node, and the two sides of the column share it down to the
row's branch.

Once the taps' trees stand, ``flow/tok_top/clock_trim.tcl`` sets each branch's delay with BUFx4 stages at SS. Within
each tap the ungated registers are brought to the registers behind the stage gates, then the west tap to the east tap,
the row's registers to its tile's flops, and a south tap, where there is one, to row 0, each as close as a stage allows
(about 8 ps). Routed with sign-off's extraction, the port registers came 28.7 ps before the tiles' flops (run
make-signoff-b), so the last trim belongs on the routed database. A tile's flops arrive ``TILE_CLOCK_INSERTION`` after
its clock pin, the routed tile's mean at SS as its views step measures it. Each SRAM pin pair gets a buffer of its own
fed beside the nearest ungated leaf, so the SRAMs are clocked with the registers that they exchange data with rather
than on a macro tree of their own.

The tile gate is the kit's LVT ICGx5, which drives the tile's clock pin directly. Every clock gate is LVT like the
flops and clock buffers, because a gate of another threshold in an LVT tree moves the skew with the corner.

Each tile has its own tree behind its clock pin on the west edge, with its two stage gates balanced by the tree builder.
Registers on port paths stay within 5% of the period (50 ps) of the mean arrival. The flops, clock buffers and clock
gates are LVT, and SLVT is kept to at most 35% of the cells.

Clock gates are the tile gate in the west strip (off while the tile is off), the two stage gates of each ingest and
descriptor slice in the top (main and skid register) and the two stage gates inside each tile, 40 in the top and two
in each tile. Every gate passes the clock while test_mode is 1, through the ICG's SE pin.

pclk has a small tree in the south strip for the bridge's pclk side and the pclk scan chain.

Crossings
~~~~~~~~~

====================================  ===============================  ==============================================
Signal                                From, to                         Method
====================================  ===============================  ==============================================
APB request and acknowledge           pclk, clk and back               four-phase handshake through tok_sync
address, write data, read data        pclk to clk, clk to pclk         held, sampled after the request or acknowledge
tok_pwr_good                          pin, clk                         tok_sync, reset value 0
rst_n                                 pin, clk                         tok_reset_sync
presetn                               pin, pclk                        tok_reset_sync
====================================  ===============================  ==============================================

The crossings between clk and pclk are bounded with set_max_delay of 1.0 ns and set_false_path -hold. The held address
and data registers are not reset, because they are loaded before the request rises and only read after it is seen.
Once the synchronized request arrives, the bridge copies the held request into clk registers and performs the access
two cycles later from that copy. The register decode and the read multiplexer then lie in clk, as a two-cycle
multicycle path from the copy, backed by an assertion in the bridge that the copy never changes within two cycles of
an access. The
configuration paths into the tiles are multicycle paths of four (hold three). Each is backed by an assertion that the
``cfg_`` ports do not change while any front stage holds a window nor in the four cycles before a window enters
classification, which the hold-off after a configuration write guarantees.

Resets
------

rst_n and presetn are asserted asynchronously and released through tok_reset_sync. Inside, every reset is synchronous,
because no ASAP7 scan flop has an asynchronous reset, so asynchronous-reset flops appear only in the reset synchronizers.
Every control flop of a tile has a reset. Datapath registers guarded by a valid bit may stay unreset. Each tile also
takes its own reset from the sequencer.

Power
-----

The UPF has two domains. PD_TOP holds the top on VDD and VSS and is always on. PD_TOK holds u_tile_0 to u_tile_7 on
VDD_TOK and VSS and can be off. Both supplies have the same voltage, so no level shifters exist. No state is retained, and
no switch cell exists because the regulator switches VDD_TOK off chip.

Each clamp is a tok_clamp of AND2 gates placed next to the tile pins it serves, so most stand in the east strip and the
ones for in_ready and in_room in the west strip. Every tile output is clamped. Each tile's clamp enable
(``tile_open[i]``) comes from one flop at the tile's row, a copy of the sequencer's tile_up flop taken one cycle later,
because the sequencer stands up to 500 um away in the south strip. The same row flop drives the tile's reset. in_valid
and desc_ready into the tile are closed on the same edge by two flops that also take tile_up: the descriptor slice's
ready flop, which tile_up enables, and a copy of the row flop beside the ingest slice, which gates in_valid. The tile
therefore cannot take a held beat again and again while it leaves reset, and neither input crosses the tile from the
clamp flop. On a loss all eight sequencer flops clear on the same edge and all eight row flops on the next. The clamp
enable net fans out to about 340 gates per tile, and it is timed as an ordinary path within one cycle. While test_mode
is 1 the enable is forced open and tok_pwr_req is forced high. The scan outputs have a clamp of their own that only
test_mode opens, because a tile chain may end on a flop without reset and scan_out has no meaning in mode func.

The UPF names the RTL clamps as the isolation of PD_TOK's outputs, on the parent side, with clamp value 0 and VDD and
VSS as isolation supplies, so no tool inserts further isolation. Since a tile's outputs have two clamp enables, each
tile has two strategies:

============  =====================================  ========================  =========
Strategy      Outputs of u_tile_i                    Isolation signal          Sense
============  =====================================  ========================  =========
iso_tile_i    every output but the six scan outputs  ``tile_open[i]``          low
iso_scan_i    ``scan_out[5:0]``                      test_mode                 low
============  =====================================  ========================  =========

The sequencer's states are listed in *Pyramidpeak-TOK interface*, section Registers. STOP closes the clamps and asserts
the tile resets as it is entered, and stops the tile clocks and lowers tok_pwr_req a few cycles later, as it goes to
OFF. START runs the tile clocks for 8 cycles with the resets held, because the tile resets are synchronous.

After an unrequested loss, four clk flops lie between the pin and the clamps: the two synchronizer stages, the
sequencer's tile_up flop and the row's clamp flop. The clamps therefore close on the fourth clk edge after the edge on
which the first stage catches the fall. When the fall comes too close to an edge for the first stage to take it, that
stage catches it one edge later, so the clamps close on the fifth edge after the fall at the pin. In both cases this is
at most about 4 ns after the fall, plus the clamp flop's output and its buffered enable (0.49 ns for row 0's buffer
chain in run top-route-n), so about 4.5 ns at SS. The board gives 10 ns of notice, so the tile outputs are still valid
when the clamps close.

Floorplan
---------

::

    north
    +-----+---------------------------+---------+
    |  W  | tile 7                    |  E  ram |
    |  :  |   :   (6 um channels)     |  :   :  |
    |  W  | tile 0                    |  E  ram |
    +-----+---------------------------+---------+
    | south: APB, registers, sequencer, syncs   |
    +-------------------------------------------+
    west: s_axis, clk   east: m_desc, txt   south: APB, test, supply control, rst_n

Tile outline
~~~~~~~~~~~~

The 54% utilization holds for the routed tile that is handed off. The outline follows from the tile's cell area A after
synthesis with scan flops and the growth g from that netlist to the routed tile, which the clock tree, hold buffers
and repairs bring:

- core area = A x g / 0.54, with g = 1.037 from run tile-route-b (3,036 um² of cells and taps routed over a scan
  netlist of 2,929 um²)
- core height and width in the ratio 2:1, with a core margin of 0.54 um on every side
- die height rounded down to a pair of 0.270 um rows, so that the routed tile ends a little above 54%
- width = 2 x height

At the present RTL this gives 106.92 x 53.46 um (5,716 um² of die), and the routed tile of run tile-route-c holds 54.6%.
A placed tile is then near 54% / g = 52.1%, and the floorplan check holds each stage to its own figure.

The first estimate uses 20,000 cells, about 3,000 of them scan flops (SDFHx1, 0.36 um² each) and the rest at an average
of 0.135 um², which gives A = 3,390 um². That is 6,270 um², or 112 x 56 um. Both figures are estimates, to be replaced by
the first synthesis with scan, and every size below follows from them. Rounding to rows and sites makes the first
estimate 112.32 x 56.16 um (208 rows), which the table shows rounded.

The first synthesis at LANES 4 gave 23,459 cells, and with scan flops swapped in and placement's repairs the tile holds
2,936 um² of cells. At 54% that is a tile of 105.84 x 52.92 um (run place-lanes4-d). With the 6.48 um channels and the
strips as planned, the placed top measured 147.1 x 499.5 um (run top-place-b, on a tile placed 2% larger). The table
keeps the first estimate, from which the strips were sized.

The first routed passes widened three strips. The tiles' configuration buses leave the registers in the south strip
and run north to each tile's south edge, up to 637 wires abreast beside tiles 1 and 2, which overflowed M3 in a 12 um
west strip, so the west strip is 20 um. Hold buffers on the descriptor paths crowd the east strip, which is 30 um. A
north strip of 4.32 um (eight rows) gives the clock tree legal rows above the column. The records of these runs are in
``runs/top_route.rst``.

Sizes
~~~~~

===================  ===============  ======================================================================
Item                 First estimate   Derivation
===================  ===============  ======================================================================
Tile                 112 x 56 um      from A above, 2:1, wide west to east
Channels             6 um             between tiles, at most 12 um
West strip           12 um            one ingest slice (about 150 flops, 100 um²) and a clock gate per row;
                                      20 um since top-route-e
East strip           26 um            8.36 um SRAM flush with the east edge, 17.6 um for the registers;
                                      30 um since top-route-e
South strip          20 um            about 1,100 flops and their logic, 800 um² in 3,000 um²
Column height        490 um           8 x 56 + 7 x 6
Die                  150 x 522 um     12 + 112 + 26 wide, 20 + 6 + 490 + 6 high
===================  ===============  ======================================================================

Tile i stands with its south edge at y = 26 + 62 i um and spans x = 12 to 124 um. The 6 um at the north edge keeps the top
tile off the die edge. In the east strip each row holds about 400 um² of cells (two descriptor beats of 261 flops, the
text registers and the clamps) beside its SRAM, in 62 x 17.6 um, so it is about 37% full. The SRAM sits at R0, so its
pins face the tile, and it is placed level with the tile's text write pins.

The tile synthesizes to 22,028 cells at LANES 4 and holds 22,366 once routed (run tile-route-b). The first synthesis at
LANES 4 gave 23,459 (run synth-lanes-c), before the stage units lost their ``advance`` inputs. The top's own logic
synthesizes to 28,486 cells (run top-route-n). To break that down by unit we synthesized the top's RTL once more with its
hierarchy kept and tok_tile as a black box (run synth-units-a). That run is Yosys ``synth`` followed by ``dfflibmap``
and ``abc`` on the ASAP7 RVT libraries at SS, so its counts are mapped cells. It gives 25,725 in all, and the flow,
which maps with its own ABC script and three Vt flavors, gives 11% more. The shares carry over, the figures do not.

=====================================================  =========  ========
Unit                                                   Instances  Cells
=====================================================  =========  ========
descriptor register slice (tok_axis_slice)             8          10,504
ingest register slice (tok_axis_slice)                 8          4,264
registers (tok_regs)                                   1          4,031
row logic in tok_top (text and row registers)          8 rows     3,004
clamps (tok_clamp, outputs and scan outputs)           16         2,720
APB bridge (tok_apb_bridge, with its synchronizers)    1          615
power sequencer (tok_power_seq)                        1          533
clock gates (tok_clock_gate)                           40         40
power-good and reset synchronizers                     3          14
total                                                             25,725
=====================================================  =========  ========

The descriptor slices are 41% of the top. Each holds two beats of 260 bits, at about five cells a bit.

Pins
~~~~

==================  =======  ===========================================================================
Edge                Pins     Contents
==================  =======  ===========================================================================
tile west           79       ``in_`` ports, in_ready, in_room, clk
tile east           335      ``desc_`` ports, acc_valid, ``txt_w_`` ports, idle
tile west or south  106      ``cfg_`` ports (91), rst_n, test_mode, scan_en, scan_in, scan_out
top west            601      ``s_axis_`` ports (75 per row), clk
top east            2,672    ``m_desc_`` ports (262 per row), ``txt_`` ports (72 per row)
top south           217      APB, pclk, presetn, rst_n, tok_pwr_req, tok_pwr_good, test_mode, scan_en,
                             scan_in, scan_out
==================  =======  ===========================================================================

The densest edge is the top's east edge, with 334 pins per 62 um row, a pin every 0.19 um, which M4 (0.048 um pitch) and
M6 take with room to spare. Pins of a row stand level with its tile. The tile's configuration, reset and scan pins go
on its west or south edge, whichever gives the shorter wires. The tile routes on M1 to M6, so the top crosses the
column on M7, which runs north to south. Pins, macros, rows, blockages and the grid are placed by scripts that find
objects by query, and a CI script holds the placed design to this outline.

Power grid and bumps
--------------------

The tile has its own grid, with M1 and M2 rails, M5 and M6 straps and its VDD and VSS pins on M6. At the top the tiles'
VDD joins VDD_TOK.

Bumps
~~~~~

Bumps stand on a 50 um array from (2, 26) um in block coordinates. Its four columns fall at x = 2 um over the west
strip, at 52 and 102 um over the tile column and at 152 um over the east strip, right above the SRAMs. Its ten rows run
from y = 26 to 476 um, so the end bumps of each column stand close to the south and north edges. Counting columns i
from the west and rows j from the south, both from 0, a bump with i + j odd is VSS and one with i + j even is a supply
bump, which is VDD_TOK over the column and VDD elsewhere. VDD_TOK therefore has bumps over the tile column only.

=======  =====  ============================================================  ======================
Net      Bumps  Positions (x, y in um)                                        Feed points (top-ir-o)
=======  =====  ============================================================  ======================
VDD      10     x = 2 at y = 26, 126 ... 426, and x = 152 at y = 76 ... 476   60
VDD_TOK  10     x = 52 at y = 76 ... 476, and x = 102 at y = 26 ... 426       58
VSS      20     x = 2 and 102 at y = 76 ... 476, and x = 52 and 152 at        91
                y = 26 ... 426
=======  =====  ============================================================  ======================

Each bump lands on a 16 um pad, and the drop analysis feeds it at every M9 strap of its net under the pad, at three
points a strap (the pad's middle and its north and south edges). Over the east strip a VSS pad covers three VSS
straps and a VDD pad two VDD straps. Over the west strip a VDD pad covers two and a VSS pad one. The array is the
chip's, so the pads of the west and east columns reach past the die edge, and only the block's own straps under them
are fed. ``flow/tok_top/bumps.tcl`` writes the feed points from the built grid into ``signoff/tok_top.bumps.toml`` and
stops on a bump that lands on no M9 strap of its net. ``make bumps-check`` fails when the committed file differs from
the grid.

Top grid
~~~~~~~~

The strips have M1 and M2 rails, 0.12 um M5 and 0.288 um M6 straps every 5.4 um, and a mesh of 0.544 um M7 pairs
every 10.8 um on the column's own lattice, 2.7 and 8.1 um off its west edge. M8 runs west to east and M9 north to
south. Over the column the grid carries VDD_TOK and VSS only. It has 0.288 um M7 pairs down to the tile pins, and in
every 10.8 um a 2.0 um M8 strap of each net and a 2.0 um M9 strap of each net. Between the column's VDD_TOK and VSS
straps on M8 runs a 0.96 um VDD strap. It connects to nothing over the column and joins the VDD of the west and east
strips. The column's VSS straps on M8 also run on through both strips, so VSS is one net in metal.

The rest of the top's grid is set by the SRAMs. At sign-off's count of their power (below) each draws about 10.7 mA,
all of it at its west pins, and all eight stand in one column at the east edge. The east strip has a bump of each net
only every 100 um, so their current runs up to 50 um north or south along the strip. On the earlier grid that gave
VDD 2.09% at row 3's SRAM and VSS 2.25% at row 7's (run make-signoff-b), over the top's 2.0%. Four parts of the grid
now carry it:

- M9 in the strips is packed at its limits, with 2.0 um straps 1.0 um apart, alternately VDD and VSS. The 30 um east
  strip holds nine, five of them VSS. They are counted back from the core's east edge, because pdngen drops a strap
  that runs past it. Wider straps (3.9 um, run top-ir-e) broke M9.W.5 and were withdrawn.
- Three extra 0.544 um VSS straps on M7 in the east strip stand halfway between the mesh's pairs, west of the SRAM
  halo. They help the north end of the strip, where row 7's SRAM is fed only from the VSS bump 46 um south of it,
  and took 0.7 mV off VSS (runs top-ir-g and top-ir-i). Power now takes 21% of the M7 tracks between the column and
  the SRAM halo.
- Each strip adds a 1.7 um M8 strap in every 10.8 um, where VDD_TOK lies over the column, and every third one is
  VSS. M8 is the only layer that joins M9 to M7 and the SRAM grids. With all of these straps VDD, VSS had 2.0 um of
  M8 in each 10.8 um against 2.66 um for VDD. With all of them VSS the two nets traded places (VDD 2.10%, VSS 1.70%,
  run top-ir-l), and one in three balances them (run top-ir-n).
- Each SRAM has its own M5 straps (0.408 um every 1.8 um) and M7 straps within a 2 um halo, because its whole
  current enters at its M4 pins. Its M7 takes the densest 0.544 um pattern, 0.536 um apart and VSS first, so it has
  four VSS straps and three VDD. That took 1.1 mV off VDD and 0.7 mV off VSS (top-ir-h against top-ir-g) and leaves
  about 55 of the 130 M7 tracks over the SRAM to signals. Its M6 stays the strip's, because the east pins beside the
  SRAMs are routed over it.

Every strap keeps to the width limits of the kit's DRC deck, and long wide straps on M8 and M9 stand at least 1.0 um
apart (M8.S.8, M9.S.8).

=====  ======================  ==============================
Layer  Widest allowed          Widest in the top's grid
=====  ======================  ==============================
M5     0.48 um (M5.W.2)        0.408 um (SRAM straps)
M7     0.64 um (M7.W.2)        0.544 um
M8     2.0 um (M8.W.5)         2.0 um
M9     2.0 um (M9.W.5)         2.0 um
=====  ======================  ==============================

M7 straps stay at 0.544 um, the widest entry of the tech LEF's width table. Note that the deck's own coding of M9.W.5
flags only M9 wider than 4 um, so a drc pass does not catch a strap between 2 and 4 um wide, and the script must hold
the M9 width itself.

IR budget
~~~~~~~~~

The limit is a static drop of 3% at 1.25 times the dense-token power. Drop is linear in current, so that is
3% / 1.25 = 2.4% at the workload's power, where sign-off measures it. Under a tile the tile's drop adds to the top's on
VDD_TOK and VSS, so the 2.4% is shared out as 0.4% for the tile and 2.0% for the top. The top takes the larger share
because its bumps feed the whole column and the SRAMs.

Sign-off counts each text SRAM at 7.5 mW, which is 5.5 mW from the SRAM model's Liberty at the workload's activity
plus the 2 mW that the limits add. The requirements count 2 mW for an SRAM in all, so sign-off's count is the
pessimistic one, and it is the one that decides. It puts 60 of VDD's 87.1 mW in the SRAMs (run make-signoff-b). The
5.5 mW comes from the SRAM's typical-only Liberty, so the sign-off figures below rest on that model as well.

Run top-ir-p is sign-off's own power and ir checks on make-signoff-b's routed database with the grid rebuilt from the
committed script. Placement and routing are make-signoff-b's, so a full rebuild with this grid is still to come. Run
top-ir-q is the development screen on the same grid with each SRAM at 2 mW. It is an estimate and not a sign-off
figure.

=======  ======  ==========================================  ===========================
Net      Share   Sign-off, 7.5 mW an SRAM (top-ir-p)         Screen, 2 mW an SRAM
                                                             (top-ir-q)
=======  ======  ==========================================  ===========================
VDD      2.0%    1.81% (12.7 mV, row 0's SRAM)               0.98% (6.9 mV)
VSS      2.0%    1.80% (12.6 mV, row 7's SRAM)               0.94% (6.6 mV)
VDD_TOK  2.0%    0.85%                                       not recorded
=======  ======  ==========================================  ===========================

The worst points are the SRAMs farthest from a bump of their net, since rows 0 and 7 are each fed from one side only.
The tile reads 0.21% of its 0.4% (run make-signoff-b).

Scan
----

Every flop is a mux-D scan flop except those of tok_reset_sync. SDFH has only a QN output, so the chains invert, which the
shift simulation accounts for. Chains never cross a power domain or a clock domain, and no chain ends on a synchronizer's
first stage. The SRAMs are not scanned.

=============  ======  ============  ===========  ==============
Domain         Chains  Ports         Flops        Longest chain
=============  ======  ============  ===========  ==============
each tile      6       [6i+5:6i]     2,434        406 of 800
top, clk       12      [59:48]       7,551        630 of 800
top, pclk      1       [60]          88           88 of 800
=============  ======  ============  ===========  ==============

The top's clk flops are mostly the descriptor slices (8 x 2 x 261), the ingest slices (8 x 2 x 74), the text registers
and the registers. A full load takes at most 630 shift cycles, 6.3 us at 100 MHz (chain lengths of runs repairs-b and repairs-d). Tile scan outputs pass clamps that
test_mode alone opens.

The RTL ties the scan outputs to 0, and the chains are stitched on the database ahead of repair and the clock tree, so
that both see them (``flow/tok_tile/stitch.tcl``, ``flow/tok_top/stitch.tcl``): right after global placement. In
the top each scan port then moves to the free track of the south edge nearest its chain's first or last flop, so that
no chain's connection to its port crosses the tile column. A
tile's flops are cut
into six columns from west to east, and each chain snakes north through its column from the scan ports on the south
edge. The top's clk flops are taken in one path north up the west strip, south down the east strip and west along the
south strip, cut into twelve equal runs. The pclk flops form one chain. A top chain's last flop drives its scan_out
port in mode func too, since the top's scan outputs have no clamp, so each top chain ends on the flop nearest its end
that has a synchronous reset and an ungated clock, which moves to the end. Its scan_out is then known once the resets
have been applied, and no synchronizer's first stage ends a chain. Each port gets a buffer, and the tie cell that held the output low
is removed, with any buffer that only it drives. The flow times scan_en and test_mode as ordinary inputs, so repair buffers the enable and fixes hold on the
shift paths, while sign-off holds them by case analysis in each mode.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS on. Its last changes came from that pass's reports: the stage units
lost their tied-high ``advance`` inputs (slew on constant nets in the routed tile), the tiles' scan outputs got a clamp
of their own on test_mode (unknown scan_out in the four-state power-cycle simulation), and the tile's checks wait for a
reset pattern (gate-level runs from an all-ones start). A later change needs a reason from a report, a review or a
failing test, named in its commit. Two changes came after the freeze. The descriptor slice is built without load
logic (``tok_axis_slice`` parameter ``HAS_LOAD`` 0), because its tied-off load port left constant nets of 260 pins in
each slice, which repair does not buffer (signoff electrical on the routed top, 1.66 ns of slew). The APB bridge copies
each request into clk before the access, because the read path from the pclk address register through the register
decode missed the 1.0 ns crossing bound by 39.0 ps (signoff timing on the routed top, run top-route-l).

Verification
------------

The reference model (``model/tok_model.py``) gives the descriptors, ring text, lane schedule, register behaviour and
stream-level power sequencing. The top-level testbench is written from *Pyramidpeak-TOK interface* by someone other than
the RTL's author, reads its cases from ``tests/cases/`` and compares every descriptor with the model. It is built with
TOK_LANES 2, 3 and 4, and each build must pass. Its runs are the following.

=============  ==================================================================================================
Run            What it covers
=============  ==================================================================================================
workload       Dense tokens on all eight streams without backpressure, in both byte alignments. Prints
               ``FIGURE ingest_gbytes_per_s`` (bytes accepted per ns over windows without TLAST, goal 64.0) and
               ``FIGURE latency_cycles`` (edges from the acceptance of the beat holding a token's last byte to the
               acceptance of its descriptor, goal 14). Gives the activity for power.
mixed          Random records with every byte class, quotes, escapes, folding, every tkeep pattern, TLAST with
               partial tkeep, null windows and saturated lengths and offsets, with a different configuration per tile.
backpressure   Random m_desc_ready and tvalid gaps. Every descriptor arrives once and in order, and the skid and
               ring stalls are exercised.
text           Long tokens under late acceptance. Every descriptor's text is read at the last allowed edge and
               compared with the model, including spans of 59 and 60 windows, reads during writes and reads while
               the tiles are off.
config         Writes refused while enabled or undrained (PSLVERR, no effect), accepted writes when drained, the
               hold-off after a write, unmapped addresses, writes to read-only registers, strobes and reset values.
power          Power-down at a record boundary, in mid-record with a timely TLAST and with the timeout, then
               power-up, with a beat held in the ingest slice while a tile leaves reset. With CLOSE_TIMEOUT 0, 1 and
               2, streams in mid-record take their last beat that many edges after a stream at a record boundary
               closes, and a TLAST offered on the expiry edge ends its record without the forced bit.
loss           Unrequested loss in mid-record with descriptors held by a low m_desc_ready, the prefix rule, LOST,
               the cleared ON bit and the restart at a new record.
reset_core     rst_n alone in mid-traffic, an APB access during it, and an APB access and a text read in the
               first cycle after it ends. Writes of PWR_SETTLE and PWR_CTRL swept in 3 ns steps around resets of 8
               to 20 cycles. A refused write has no effect, and the next access 4 pclk cycles after the rise takes
               two to five wait states.
reset_apb      presetn alone in mid-access and mid-traffic, and an access in the first cycle after it ends.
latency        Spaced beats, each descriptor exactly 11 edges after its beat. Long tokens then stall the ring with
               every link ready, and each descriptor must come within 14 edges of its last beat at four lanes.
               Tokens of 57 to 62 windows follow under backpressure, with their text read back.
=============  ==================================================================================================

Beyond the testbench, the model's own tests and the unit testbenches run in CI. On the final netlists the project's
scripts run a scan shift through every chain, a four-state reset simulation in which no control output is unknown after
reset, and the four-state power-cycle simulation. That one drops VDD_TOK mid-stream with the tile state forced unknown,
checks that every top output and register stays known, then restores power and reset and compares with the model. The
sign-off command checks the testbench on RTL and netlists, coverage, mutants, equivalence, the clock-domain crossings,
timing in both modes at both corners, the port budgets and the IR drop at both levels.
