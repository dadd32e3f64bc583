Pyramidpeak-TOK interface
=========================

Pyramidpeak-TOK takes eight log streams, one per tile, and returns a 64-bit descriptor for every token it finds. The
token's folded text is kept in a 64-entry ring per tile, which the term-dictionary neighbour reads over the text port.
The tiles run on the switched supply VDD_TOK and the rest of the block on VDD. This page gives everything that is seen at
the ports and registers, so the block can be verified from it alone. Where two requests can meet on one address or
resource, the outcome is given, or the page says that the order is free.

Ports
-----

Every port of the top is listed below. Ports on clk are registered inside the block, so each input goes to a flop and
each output comes from one.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - Core clock, 1.0 GHz. It clocks the tiles, the port registers, the SRAMs, the registers and the sequencer.
   * - rst_n
     - in
     - 1
     - none
     - Core reset, active low. Asserted asynchronously, released through a synchronizer into clk.
   * - s_axis_tdata
     - in
     - 512
     - clk
     - Stream data, eight bytes per stream, byte 0 first in the stream.
   * - s_axis_tkeep
     - in
     - 64
     - clk
     - One bit per byte. A byte whose bit is 0 is a null byte.
   * - s_axis_tlast
     - in
     - 8
     - clk
     - The beat ends a record.
   * - s_axis_tvalid
     - in
     - 8
     - clk
     - The stream offers a beat.
   * - s_axis_tready
     - out
     - 8
     - clk
     - The block takes the offered beat on this edge.
   * - m_desc_data
     - out
     - 2048
     - clk
     - Up to four descriptors per link. Lanes not marked by m_desc_keep are 0.
   * - m_desc_keep
     - out
     - 32
     - clk
     - Valid descriptor lanes, 0001, 0011, 0111 or 1111 per link.
   * - m_desc_valid
     - out
     - 8
     - clk
     - The link offers a beat.
   * - m_desc_ready
     - in
     - 8
     - clk
     - The neighbour takes the offered beat on this edge.
   * - txt_ren
     - in
     - 8
     - clk
     - Read one text entry of the tile.
   * - txt_raddr
     - in
     - 48
     - clk
     - Entry to read, 6 bits per tile.
   * - txt_rvalid
     - out
     - 8
     - clk
     - txt_rdata holds the entry read three cycles earlier.
   * - txt_rdata
     - out
     - 512
     - clk
     - Eight folded text bytes per tile, byte 0 in the low bits.
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk.
   * - presetn
     - in
     - 1
     - none
     - APB reset, active low. Asserted asynchronously, released through a synchronizer into pclk.
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB4 control.
   * - apb_paddr
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - apb_pwdata
     - in
     - 32
     - pclk
     - Write data.
   * - apb_pstrb
     - in
     - 4
     - pclk
     - Write byte strobes, honoured per byte.
   * - apb_pprot
     - in
     - 3
     - pclk
     - Ignored.
   * - apb_prdata
     - out
     - 32
     - pclk
     - Read data, 0 on a write and on an access that ends with PSLVERR.
   * - apb_pready
     - out
     - 1
     - pclk
     - Ends the access phase.
   * - apb_pslverr
     - out
     - 1
     - pclk
     - The access was refused and had no effect.
   * - tok_pwr_req
     - out
     - 1
     - clk
     - Request for VDD_TOK, a flop of the sequencer.
   * - tok_pwr_good
     - in
     - 1
     - none
     - VDD_TOK is within its operating range. Synchronized into clk.
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode. Opens every clamp and clock gate and holds tok_pwr_req at 1.
   * - scan_en
     - in
     - 1
     - static
     - 1 in shift mode.
   * - scan_in
     - in
     - 61
     - clk, pclk
     - Scan chain inputs, used only in shift mode.
   * - scan_out
     - out
     - 61
     - clk, pclk
     - Scan chain outputs, meaningful only in shift mode. The tiles' bits are 0 while test_mode is 0.

In function mode test_mode and scan_en must be 0. The ports of stream, link and tile i are slices of the wide ports:

================  ======================  ====================================================
Port              Bits for index i        Note
================  ======================  ====================================================
s_axis_tdata      [64i+63:64i]            byte k in [64i+8k+7:64i+8k]
s_axis_tkeep      [8i+7:8i]               bit 8i+k for byte k
s_axis_tlast      [i]
s_axis_tvalid     [i]
s_axis_tready     [i]
m_desc_data       [256i+255:256i]         lane k in [256i+64k+63:256i+64k]
m_desc_keep       [4i+3:4i]               bit 4i+k for lane k
m_desc_valid      [i]
m_desc_ready      [i]
txt_ren           [i]
txt_raddr         [6i+5:6i]
txt_rvalid        [i]
txt_rdata         [64i+63:64i]            byte k in [64i+8k+7:64i+8k]
scan_in           [6i+5:6i]               tile i, six chains on clk
scan_out          [6i+5:6i]               tile i, through clamps on test_mode
scan_in, out      [59:48]                 the top's twelve chains on clk
scan_in, out      [60]                    the top's chain on pclk
================  ======================  ====================================================

Streams and tokens
------------------

A window is one accepted 64-bit beat. Byte 0 (bits 7:0) comes first in the stream. Each byte is classified on its raw
value, before case folding.

================  ===========================================================================================
Class             Bytes
================  ===========================================================================================
null              a byte whose tkeep bit is 0
escape            the programmed escape byte, when enabled
quote             the programmed quote byte, when enabled
delimiter         any of the eight programmed delimiter bytes whose enable bit is set
whitespace        0x20, 0x09, 0x0A, 0x0D
ordinary          every other byte
================  ===========================================================================================

A byte that matches several classes takes the first in the table. A token is a maximal run of token bytes, which are
defined as follows:

- Outside quotes, ordinary and escape bytes are token bytes. Whitespace, delimiters and null bytes separate tokens.
- An unescaped quote separates tokens and toggles the quoted state. A quote is never part of a token, so ``""`` gives no token.
- Inside quotes, whitespace and delimiters are token bytes as well.
- An escape byte makes the next byte a token byte whatever its class, and both stay in the token. A null byte clears a
  pending escape instead.
- A null byte never changes the quoted state.
- The quoted state and a pending escape carry from one window into the next.
- TLAST ends the open token at the end of its window, clears both states and starts a new record.

Every tkeep pattern is allowed on every beat, with or without TLAST. Null bytes may sit anywhere in a window, and a beat
with tkeep 0 is still a window: it takes a ring entry and counts eight byte positions. A TLAST beat with tkeep 0 ends
the record like any other TLAST beat. For example, the TLAST beat ``abXcdXXX`` with tkeep 00011011 (byte 0 on the
right) gives the tokens ``ab`` at offset 0 and ``cd`` at offset 3, because byte 2 is a null byte whatever its value.

With folding enabled, bytes 0x41 to 0x5A become 0x61 to 0x7A. Every byte of the window is folded on its way to the
text ring, and the hash covers the folded token bytes. The hash is CRC-32C (reflected polynomial 0x82F63B78, initial
value and final XOR 0xFFFFFFFF), so the string ``123456789`` hashes to 0xE3069283.

Descriptor
----------

=========  =========  ==================================================================================
Bits       Field      Meaning
=========  =========  ==================================================================================
31:0       hash       CRC-32C of the folded token
40:32      address    text address of the first byte, {entry[5:0], byte[2:0]}
50:41      length     token length in bytes, saturating at 1023 (1023 means 1023 or more)
61:51      offset     position of the first byte in its record, saturating at 2047
62         truncated  the token spans 61 windows or more, so its first entries may have been rewritten
63         forced     the token was ended by a power-down close that found no TLAST
=========  =========  ==================================================================================

The entry is the window count modulo 64. The count starts at 0 when the tile leaves reset and counts every accepted
window, including windows of null bytes. Offsets count every byte position, null bytes too. A token is truncated when the
index of the window holding its last byte minus that of its first byte is 60 or more.

Length and offset saturate independently of each other and of the hash, which always covers every byte of the token. A
token of 1500 bytes starting at offset 700 therefore has length 1023 and offset 700, and a token starting at byte 2100 of
its record has offset 2047. The record's byte count keeps running past 2047, so the count never wraps into small
offsets.

Descriptors leave in the order of their last bytes. A token whose last byte is byte 7 of a window is known to end only
when the next window arrives, and it is reported with that next window. A link beat carries one to four descriptors in
lanes 0 upwards. Only a TLAST window can end five tokens, and its fifth descriptor then goes in a later beat.

Text ring
---------

Each accepted window is written, folded and whole, into entry (window count modulo 64) of its tile's text SRAM. Null
bytes are written with their folded raw value. The text of a descriptor is in the SRAM before the descriptor is first
offered at the port. A token's text lies in consecutive entries, from its address onwards, wrapping from entry 63 to 0.

The tile never rewrites an entry that holds text of a token whose descriptor has not been accepted at the port, or was
accepted fewer than 40 clock cycles ago. This guard counts clock cycles and runs while the tile is stalled, because a
guard counted in windows would stop when the stall stops the windows. When the ring is full of protected text, the tile
stops taking windows (s_axis_tready falls) until the oldest protection ends. The ring stall holds only the tile's stages
up to the text write and the stream's ready. The later stages keep draining, so the descriptor that the stall waits for
can still reach the port.

A token that spans 61 windows or more gives up its protection and is flagged as truncated, so a long token never stops
the ring. Its hash, length and offset are still exact, and only its text may be partly rewritten. A token with the
truncated bit at 0 always has its whole text readable until its read deadline.

Text read port
--------------

If txt_ren[i] is high in cycle n, txt_rvalid[i] is high in cycle n+3 and txt_rdata holds the entry named by txt_raddr in
cycle n. Reads can be issued in every cycle. txt_rdata is meaningful only while txt_rvalid is high. An entry not written
since the block was powered reads as unknown.

The neighbour may read a descriptor's text from the cycle in which the descriptor is first offered until 40 cycles
after the cycle in which it was accepted. In edges, a descriptor accepted on edge A can have its entries read by requests
sampled on any edge up to A+40. A read whose SRAM access falls on the same edge as a write to that entry returns the old
contents, and the neighbour never needs such a read, since text is written before its descriptor is offered.

The SRAMs are on VDD, so the text port works while the tiles are off, and each ring keeps its contents across a power
cycle of the tiles.

Ingest and descriptor handshakes
--------------------------------

Both links are AXI4-Stream. A beat moves on a rising edge with valid and ready both high, and valid never waits for
ready. The block drives s_axis_tready and m_desc_valid from flops. s_axis_tready[i] is high only while tile i is up,
enabled, past its configuration hold-off and not closed by a power-down, so no beat is accepted while the logic behind
the port is in reset. It can also fall for a full ingest slice, a stalled tile or a full ring. Descriptors keep their
order on each link whatever the pattern of m_desc_ready, and a beat is never offered twice.

A descriptor is accepted at the port 11 edges after the edge that accepted the beat holding its last byte, when nothing
stalls and m_desc_ready is high. It takes 12 when the last byte is byte 7 and the stream's next beat follows at once,
and for the fifth descriptor of a TLAST window. A token ending on byte 7 of a beat without TLAST waits for the next beat
of its stream, however late. With four hash lanes, while m_desc_ready stays high, every descriptor is accepted at most
14 edges after the edge that took the beat holding its last byte (the next beat for such a token), whatever stalls the
block itself. The descriptors and their order do not depend on the hash-lane count, which changes only the rate and the
latency. How descriptors are grouped into beats depends on timing, so verification compares the sequence of descriptors
on each link.

Registers
---------

The registers are on the APB4 port at 12-bit byte addresses. They live in the clk domain, and the bridge carries each
access from pclk to clk and back, one access at a time. PREADY is low while the access crosses, which takes two to five
wait states, and up to eight when its setup phase begins in the cycle after the previous access completes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544F4B01
     - [31:0] identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [7:0] EN, tile i takes its stream while EN[i] is 1 and the tile is up
   * - 0x008
     - STATUS
     - RO
     - 0x000000FF
     - [7:0] DRAINED, tile i is not up, or its ingest slice, tile and descriptor slice are empty.
       [15:8] READY, s_axis_tready[i] may rise
   * - 0x00C
     - PWR_CTRL
     - RW
     - 0
     - [0] ON, 1 requests power-up and 0 power-down. Cleared by hardware on an unrequested loss
   * - 0x010
     - PWR_STATUS
     - RO, W1C
     - 0
     - [2:0] STATE, [4] GOOD (synchronized tok_pwr_good), [5] REQ (tok_pwr_req), [8] LOST (sticky, write 1 to clear)
   * - 0x014
     - PWR_SETTLE
     - RW
     - 0x0100
     - [15:0] cycles to wait after tok_pwr_good rises, read as SETTLE begins, and 0 waits as 1 does
   * - 0x018
     - CLOSE_TIMEOUT
     - RW
     - 0x0400
     - [15:0] cycles a stream has to send TLAST after a power-down request, read at the request
   * - 0x100 + 0x40 i
     - DELIM_LO(i)
     - RW
     - 0
     - delimiters 0 to 3, delimiter k in [8k+7:8k]
   * - 0x104 + 0x40 i
     - DELIM_HI(i)
     - RW
     - 0
     - delimiters 4 to 7, delimiter 4+k in [8k+7:8k]
   * - 0x108 + 0x40 i
     - DELIM_EN(i)
     - RW
     - 0
     - [7:0] enable of each delimiter
   * - 0x10C + 0x40 i
     - MODE(i)
     - RW
     - 0
     - [7:0] QUOTE, [15:8] ESCAPE, [16] QUOTE_EN, [17] ESCAPE_EN, [18] FOLD

Bits not listed read as 0 and ignore writes. Every address not in the table is unmapped, namely 0x01C to 0x0FC,
0x110 + 0x40 i to 0x13C + 0x40 i, and 0x300 upwards.

=====  =======  ==========================================================================================
STATE  Name     Meaning
=====  =======  ==========================================================================================
0      OFF      tok_pwr_req low, tiles clamped, in reset and unclocked, waiting for ON and for GOOD to be low
1      RAISE    tok_pwr_req high, waiting for GOOD
2      SETTLE   counting PWR_SETTLE cycles
3      START    tile clocks running with the resets held, 8 cycles
4      ON       tiles leave reset one by one and take their streams
5      CLOSE    streams close after their next TLAST or the close timeout
6      DRAIN    waiting until DRAINED is 1 for every tile
7      STOP     clamps closed, resets held, clocks stopped, then tok_pwr_req low
=====  =======  ==========================================================================================

An access ends with PSLVERR, read data 0 and no effect in these cases:

- an unmapped address
- a write to ID or STATUS
- a write to DELIM_LO(i), DELIM_HI(i), DELIM_EN(i) or MODE(i) while CTRL.EN[i] is 1 or DRAINED[i] is 0, whatever
  the strobes (DRAINED[i] as defined in section Power)
- any access while the core domain is in reset

A write to PWR_STATUS is never refused. Only its bit 8 acts, and a 1 there clears LOST.

Configuration
-------------

Each tile has its own DELIM_LO, DELIM_HI, DELIM_EN and MODE. They are held in the top, so they keep their values across
a power cycle of the tiles. A configuration write is accepted only while the tile is disabled and drained, which is the
case for every tile that is not up. Once DRAINED[i] reads 1 with EN[i] at 0, it stays 1 until EN[i] is set or a
power-down begins, so such a write is accepted. This holds also in the cycles around the tile's release from its
power-up hold-off. After the last accepted configuration write to tile i, READY[i] and s_axis_tready[i] stay low for at
least 4 clk cycles even if EN[i] is set.

Clearing EN[i] pauses stream i between any two beats. The beats already in the ingest slice still go through the tile,
and their descriptors leave. The tile keeps its record state (open token, quoted state, pending escape, offset), so a
stream paused and enabled again continues its record. A configuration changed during such a pause applies to the rest of
the record, with the carried state kept. To change the configuration cleanly, pause the stream at a record boundary.

Power
-----

After rst_n the tiles are off, with tok_pwr_req low and every tile output clamped to 0. Writing PWR_CTRL.ON = 1 starts a
power-up. The sequencer raises tok_pwr_req, waits for the synchronized tok_pwr_good, counts PWR_SETTLE cycles, then runs
the tile clocks for 8 cycles with the tile resets held. In state ON each tile leaves reset alone once its descriptor slice
is empty, 40 cycles have passed since that slice's last acceptance, and every accepted beat has been returned to the
tile. Until then the tile is in its power-up hold-off. The tile's clamps and the gates on its in_valid and desc_ready
open in the same cycle as its reset ends. A restarted tile therefore cannot rewrite text that a descriptor accepted
before the power cycle still points to. The tile starts its window count at 0 and its stream at a new record.

A tile is up only while both the sequencer's release of it (its tile_up flop) and its row's clamp flop are set, so it
becomes up in the cycle its clamps open and stops being up when the sequencer withdraws the release. DRAINED[i] is 1
while tile i is not up. A tile in reset reports itself empty, so DRAINED[i] of an empty tile stays 1 across its
release.

Writing PWR_CTRL.ON = 0 in state ON starts a power-down. Each stream closes after its next TLAST beat. A stream at a
record boundary (its last accepted beat had TLAST, or it has accepted none since its tile left reset, or its tile is not
up) closes at once. A stream that has not sent a TLAST beat within CLOSE_TIMEOUT cycles of the request is closed, and
the top injects one empty window with TLAST into its tile, so an open token is ended with the forced bit. The injected
window holds zero data with tkeep 0 and takes a ring entry like any window. A disabled stream is treated the same way,
so a paused record is closed at the timeout. With CLOSE_TIMEOUT = 0, every stream in mid-record is closed at once. Once
every stream is closed and DRAINED is 1 for every tile, which means that the ingest slice, the tile and the descriptor
slice of every up tile are empty, the sequencer closes the clamps, holds the tile resets, stops the tile clocks and
lowers tok_pwr_req. Every descriptor of the records that the power-down closed has then been accepted at the port, so a
power-down completes only while the neighbour accepts descriptors.

A tile still in its power-up hold-off is not up, so it counts as drained, and a power-down can reach STOP and OFF while
that tile's descriptor slice still offers beats from before a loss. Nothing is lost. The slice is on VDD, it delivers
the beats whenever m_desc_ready allows, and at the next power-up the tile's hold-off again waits until the slice is
empty and 40 cycles have passed since its last acceptance, so their text stays protected.

The sequencer follows the level of PWR_CTRL.ON. Clearing ON in RAISE, SETTLE or START goes straight to STOP and then OFF,
since no tile has taken a beat. Setting ON again during CLOSE, DRAIN or STOP lets the power-down finish and then starts a
power-up from OFF, after the supply handshake below.

A fall of the synchronized tok_pwr_good in SETTLE, START, ON, CLOSE or DRAIN is an unrequested loss. The clamps close
together two clk edges later, one edge for the sequencer's tile_up flop and one for the row's clamp flop. Counted from
the pin, they close on the fourth clk edge after tok_pwr_good falls when the first synchronizer stage takes the fall on
the first edge, and on the fifth when it misses it there. The sequencer then holds the tile resets, stops the tile
clocks, empties the ingest slices, lowers tok_pwr_req, clears PWR_CTRL.ON, sets PWR_STATUS.LOST and goes to OFF. Beats
that were in the ingest slices or the tiles are lost, and so are the descriptors that had not reached a descriptor
slice. What each link delivers before a loss is therefore an in-order prefix of the descriptors of the accepted beats.
Beats already in the descriptor slices stay there and are delivered. The first beat that a stream delivers after the
next power-up starts a new record. A fall of tok_pwr_good in RAISE or STOP is ignored, and in OFF it is the fall that
the supply handshake waits for.

While test_mode is 1 the clamps are open, the tile clock gates pass the clock and tok_pwr_req is held at 1, so scan data
reaches neither the clamps nor the supply request.

Supply handshake
~~~~~~~~~~~~~~~~

tok_pwr_req and tok_pwr_good form a four-phase handshake with the board regulator. In OFF the sequencer keeps
tok_pwr_req low until it has seen the synchronized tok_pwr_good low, and only then does PWR_CTRL.ON = 1 raise
tok_pwr_req and enter RAISE. The regulator must meet two rules:

- after tok_pwr_req falls, it lowers tok_pwr_good before it raises it again
- it raises tok_pwr_good only while tok_pwr_req is high

Until the regulator has lowered tok_pwr_good, the block stays in OFF with STATE = OFF, REQ = 0 and GOOD = 1, whatever
PWR_CTRL.ON holds. A regulator that never lowers tok_pwr_good leaves the block in OFF. This wait is what a power-down
answered at once by a new request sees, for example ON written 0 and then 1 during CLOSE, DRAIN or STOP, ON = 1 written
just after STATE reads OFF, or a core reset alone while the tiles are on. In each case the new power-up starts from OFF
once tok_pwr_good has been low.

Resets
------

Each clock domain has its own reset, and each can be applied alone.

A core reset (rst_n low) resets every register to the value in the table, the sequencer (tiles off, clamps closed,
tok_pwr_req low), both register slices of every stream and link, and the text port. Beats held in the slices are lost.
The flops take the reset on the first clk edge after rst_n falls, so clk must run while rst_n is low, and a beat that
moves on that edge is lost with the rest. While the core domain is in reset, s_axis_tready, m_desc_valid and txt_rvalid
are 0, m_desc_ready and txt_ren are ignored, and an APB access ends with PSLVERR. The SRAM contents are not reset.

The core domain leaves reset after the synchronizer, on the third clk edge after rst_n rises, or on the fourth when the
rise falls close to an edge. A text read sampled on the first or second edge after the rise is ignored, one sampled on
the third may be ignored, and one sampled from the fourth edge onwards is served. The bridge's clk side answers every
access, also during the core reset, so an access never waits for the reset to end. An APB access whose setup phase
begins 4 pclk cycles or more after rst_n rises completes normally. One that begins earlier completes normally or ends
with PSLVERR, and either outcome is correct.

An APB reset (presetn low) resets only the bridge's pclk side. The bridge's flops take the reset on the first pclk edge
after presetn falls, so pclk must run while presetn is low. The registers, the sequencer, the tiles and the streams
carry on. An access in flight when presetn falls either completes its register write or does not, so the register holds
the old or the new value, never a mix of the two. While the bridge is in reset, and until two pclk edges after presetn
rises, apb_pready is 0, so an access started then waits and completes normally once the bridge is out of reset.

Leaving shift mode
~~~~~~~~~~~~~~~~~~

A synchronous reset does not act while scan_en is 1, because every scan flop then takes its scan input. The block
returns from shift mode to function mode in this order, with clk and pclk running:

1. scan_en goes to 0.
2. rst_n and presetn go low while test_mode is still 1. The tile clock gates then pass the clock, so the tiles take
   their reset with the top. They must stay low for at least 8 clk cycles and 4 pclk cycles.
3. test_mode goes to 0 with both resets still low. tok_pwr_req falls from a sequencer already in OFF, and the clamps
   close.
4. rst_n and presetn are released.

The block is then in its power-on state, with the tiles off and every register at its reset value. The text SRAMs are
not scanned and may have been written during shift, so the text ring holds nothing of meaning. The tiles stay off
until PWR_CTRL.ON is written 1. Since tok_pwr_req was held high in shift mode, that first power-up waits in OFF, like
any other, until the regulator has lowered tok_pwr_good.

Requests that meet
------------------

The table lists every case in which two requests meet on one address or resource, with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Text read of an entry that the SRAM writes on the same edge
     - The read returns the old contents.
   * - Configuration write to tile i while EN[i] is 1 or DRAINED[i] is 0
     - PSLVERR, and no byte of the register changes.
   * - Configuration write in the same cycle as the tile's last window drains
     - The write sees DRAINED as it is on the clk edge that performs the access, so either outcome is correct. Software
       polls STATUS first, and DRAINED[i] stays 1 while EN[i] is 0 and no power-down is in progress.
   * - EN[i] set within 4 cycles of a configuration write to tile i
     - EN[i] is stored at once, and the stream's ready waits until 4 cycles have passed.
   * - EN[i] cleared while stream i has a beat offered
     - The stream stops within two clk cycles of the register write. Every beat accepted up to then is processed, so
       the handshake, not the write, marks the last beat.
   * - Power-down request during traffic
     - Each stream keeps taking beats until its next TLAST beat, inclusive, then stops.
   * - Power-down request taken on edge E while a stream at a record boundary offers a beat
     - s_axis_tready is still high on edge E+1, so that beat is taken and starts a record, which then closes like one
       in mid-record.
   * - Power-down request in mid-record with no TLAST within CLOSE_TIMEOUT
     - The stream stops, an empty TLAST window ends the record, and an open token gets a descriptor with the forced bit.
   * - TLAST beat accepted on the same edge as the close timeout expires
     - The TLAST is in time and no window is injected.
   * - Unrequested loss during traffic or in mid-record
     - Each link delivers an in-order prefix of the descriptors of the accepted beats, the interrupted record is lost, and
       the stream restarts at a new record after the next power-up.
   * - Hardware clear of PWR_CTRL.ON on a loss in the same cycle as an APB write to PWR_CTRL
     - The clear wins, so the sequencer stays in OFF and software sees LOST.
   * - PWR_CTRL.ON written 0 and then 1 during CLOSE, DRAIN or STOP
     - The power-down completes to OFF and tok_pwr_req falls. The block then waits in OFF (STATE = OFF, REQ = 0,
       GOOD = 1) until the regulator lowers tok_pwr_good, and only then raises tok_pwr_req for the new power-up.
   * - PWR_CTRL.ON written 1 just after STATE reads OFF, or after a core reset alone while the tiles were on
     - The same wait in OFF until the regulator has lowered tok_pwr_good.
   * - PWR_CTRL.ON cleared in RAISE, SETTLE or START
     - STOP and then OFF, and the next power-up waits in OFF until tok_pwr_good has been low.
   * - Power-down while a tile is still in its power-up hold-off
     - The tile counts as drained, so the power-down can reach OFF while its descriptor slice still offers beats from
       before a loss. They are delivered later, and the next power-up's hold-off waits for them again.
   * - Configuration write to tile i with EN[i] at 0 in the cycles around the tile's release from its hold-off
     - Accepted, because DRAINED[i] of an empty tile stays 1 across the release.
   * - Hardware set of LOST in the same cycle as a write of 1 to clear it
     - The set wins and LOST stays 1.
   * - APB access during a core reset
     - PSLVERR, read data 0 and no effect. An access performed before the reset keeps its answer, even when PREADY
       comes during the reset, and the reset then undoes its write.
   * - Stream, link or text traffic during an APB reset
     - Unaffected. The registers keep their values.
   * - APB read of STATUS or PWR_STATUS while the value changes
     - The read returns the value on the clk edge that performs it, so the order is free.
   * - TLAST with partial tkeep, null windows, scattered null bytes
     - Null bytes separate tokens, count in offsets and are written to the ring. TLAST ends the record whatever tkeep is.
   * - Token longer than 1023 bytes or starting after byte 2047 of its record
     - Length or offset saturates, the hash stays exact.
   * - Ring full of protected text
     - The stream's ready falls until the oldest protection ends 40 cycles after its descriptor's acceptance.
   * - Token spanning 61 windows or more
     - It gives up its protection and its descriptor has the truncated bit.
   * - Neighbour holds m_desc_ready low
     - The tile stalls, s_axis_tready falls, and no beat or descriptor is lost or repeated.
