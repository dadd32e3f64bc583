Pyramidpeak-TOK interface
=========================

Pyramidpeak-TOK takes eight log streams, one per tile, and returns a 64-bit descriptor for every token it finds, with the
token's folded text kept in a 64-entry ring that the term-dictionary neighbour reads over the text port. This page gives
what is seen at a tile's stream and descriptor ports and at the text port. The APB register map, the power sequence and
the reset rules are not written yet and are listed as open in the README.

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

With folding enabled, bytes 0x41 to 0x5A become 0x61 to 0x7A. Every byte of the window is folded on its way to the
text ring, and the hash covers the folded token bytes. The hash is CRC-32C (reflected polynomial 0x82F63B78, initial
value and final XOR 0xFFFFFFFF), so the string ``123456789`` hashes to 0xE3069283.

Descriptor
----------

=========  ========  ==================================================================================
Bits       Field     Meaning
=========  ========  ==================================================================================
31:0       hash      CRC-32C of the folded token
40:32      address   text address of the first byte, {entry[5:0], byte[2:0]}
50:41      length    token length in bytes, saturating at 1023 (1023 means 1023 or more)
61:51      offset    position of the first byte in its record, saturating at 2047
62         truncated the token spans 61 windows or more, so its first entries may have been rewritten
63         forced    the token was ended by a power-down close that found no TLAST
=========  ========  ==================================================================================

The entry is the window count modulo 64. The count starts at 0 when the tile leaves reset and counts every accepted
window, including windows of null bytes. Offsets count every byte position, null bytes too. A token is truncated when the
index of the window holding its last byte minus that of its first byte is 60 or more.

Descriptors leave in the order of their last bytes. A token whose last byte is byte 7 of a window is known to end only
when the next window arrives, and it is reported with that next window. A link beat carries one to four descriptors in
lanes 0 upwards (keep 0001, 0011, 0111 or 1111), descriptor k in bits 64k+63 to 64k of the tile's 256-bit slice.

Text ring
---------

Each accepted window is written, folded and whole, into entry (window count modulo 64) of its tile's text SRAM before
any of its descriptors reaches the port. The tile never rewrites an entry that holds text of a token whose descriptor has
not been accepted at the port, or was accepted fewer than 40 clock cycles ago. The guard counts clock cycles and runs
while the tile is stalled, because a guard counted in windows stops when the stall stops the windows. A token that spans
61 windows or more gives up its protection and is flagged as truncated, so a long token never stops the ring.

The ring stall holds only the stages up to the text write and the stream's ready. The later stages keep draining, so the
descriptor that the stall waits for can still reach the port.

Text read port
--------------

A read request (txt_ren[i] with the entry on txt_raddr[6i+5:6i]) is sampled on a rising edge, and the entry appears on
txt_rdata[64i+63:64i] with txt_rvalid[i] high for one cycle, three edges later. A read of the entry that is written in
the same SRAM cycle returns the old contents. The neighbour may read a descriptor's text until 40 cycles after the cycle
in which that descriptor was accepted at the port.

Ingest and descriptor handshakes
--------------------------------

Both links are AXI4-Stream. A beat moves on a rising edge with valid and ready both high, and valid never waits for
ready. The stream ready (s_axis_tready[i]) is low while tile i is in reset, clamped, disabled or closing after its last
TLAST, so no beat is accepted while the logic behind the port is in reset. Descriptors keep their order on each link
whatever the pattern of m_desc_ready.

The tile's in_ready and the descriptor slice's ready are each a flop on the sending side, used directly through its clamp
by the receiving handshake. Registering a ready a second time would lose one beat and repeat another at every stall.

Power
-----

After rst_n the tiles are off: tok_pwr_req is low and every tile output is clamped to 0. A power-up raises tok_pwr_req,
waits for the synchronized tok_pwr_good and a settling count, starts the tile clocks with the tile resets held, then
releases the resets and, in the same cycle, the clamps. Each tile also stays in reset until its descriptor slice is empty
and 40 cycles have passed since that slice's last acceptance, so a restarted tile cannot rewrite text that a waiting
descriptor still points to.

A power-down closes each stream after its next TLAST beat. A stream that sends no TLAST within the close timeout has its
open token ended by an empty TLAST window with the forced flag. The sequencer then waits until every tile, skid and
descriptor slice is empty, clamps every tile output, holds the tile resets, stops the tile clocks and lowers
tok_pwr_req.

While a tile's clamps are closed, the in_valid and desc_ready signals into that tile are held at 0 as well, and they are
released in the same cycle as the clamps. Without this a tile that leaves reset before its clamps open takes the beat
that the ingest slice holds once in every cycle.

An unrequested fall of tok_pwr_good is synchronized into clk and closes every clamp from one clocked flop. The board must
lower tok_pwr_good at least 10 ns before VDD_TOK leaves its operating range, so the tile outputs are still valid while
the fall crosses the synchronizer and the clamps close on a clock edge. While test_mode is 1 the clamps are open and
tok_pwr_req is held high.
