Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was worked through it
later. Each row gives the failing case, its severity, the fix and what covers it. Where the cover is not built yet, the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Ready registered on both sides of the tile boundary loses one window and repeats another at every stall.
     - high
     - Each ready is a flop on its sending side, used directly through its clamp by the receiver.
     - Not built yet. Planned: bench run with random descriptor ready and stream gaps, every descriptor once and in order.
   * - 2
     - A token that the first byte of a window only closes takes a lane, so a dense stream runs at half rate.
     - high
     - Its hash is finished from the continuation register beside the lanes.
     - Reference model (window segments and lane schedule tests). RTL not built yet.
   * - 3
     - The text ring is not flow controlled, so long tokens under backpressure have their text rewritten.
     - high
     - The tile stalls rather than rewrite protected text; long tokens are flagged as truncated.
     - Reference model (truncation tests at 59 and 60 windows). RTL not built yet.
   * - 4
     - An unrequested loss of tok_pwr_good clamps three edges late.
     - high
     - Clamp closes before any unknown tile output is captured; see case 10 for how.
     - Not built yet. Planned: four-state power-cycle simulation.
   * - 5
     - Power-down in mid-record deadlocks or loses the open token.
     - high
     - Each stream closes after its next TLAST; without one in time the open token is ended and flagged (forced bit).
     - Reference model (forced flag test). RTL not built yet.
   * - 6
     - In shift mode the clamp flop and tok_pwr_req follow the scan data.
     - high
     - test_mode opens the clamps and holds tok_pwr_req high.
     - Not built yet. Planned: scan shift simulation.
   * - 7
     - A configuration write to a disabled but undrained tile changes a window in flight.
     - medium
     - Writes are accepted only while the tile is disabled and drained, otherwise PSLVERR.
     - Not built yet. Planned: bench configuration run and an RTL assertion.
   * - 8
     - The IR split left the top's drop over the column near 2.9% against 1.8%.
     - medium
     - 0.4% tile and 2.0% top; checkerboard bumps and denser M8 and M9 straps over the column.
     - Not built yet. Planned: signoff ir at both levels and a grid-only estimate at the floorplan.
   * - 9
     - Three lanes give half rate, not three quarters, because a four-segment window then takes two cycles.
     - medium
     - Stated as half rate. A miss of the throughput goal with fewer lanes is listed.
     - Reference model (lane schedule). Cell counts per LANES not measured yet.
   * - 10
     - A text guard counted in windows stops counting during the stall that it causes, so the tile hangs.
     - high
     - The guard is 40 clock cycles after acceptance, counted during stalls.
     - Specified in the interface. RTL not built yet. Planned: long token followed by blank windows under late acceptance.
   * - 11
     - A ring stall that holds every stage freezes the descriptor it waits for (tokens of about 430 to 512 bytes).
     - high
     - The ring stall holds only the stages up to the text write; later stages drain.
     - Specified in the interface. RTL not built yet. Planned: a 61-window-span token with ready high.
   * - 12
     - Tile reset released before the clamps: the tile takes one held ingest beat several times.
     - high
     - While a tile's clamps are closed, in_valid and desc_ready into it are held at 0 as well.
     - Not built yet. Planned: power cycle with a beat held in the ingest slice.
   * - 13
     - Clamps closed asynchronously by tok_pwr_good close at different times, so a clock edge captures a half-clamped write.
     - high
     - Synchronize the fall of tok_pwr_good into clk and close the clamps from one clocked flop; the board's 10 ns notice
       covers the synchronizer.
     - Not built yet. Planned: four-state power-cycle simulation and a timed path on the clamp enable.
   * - 14
     - After an unrequested power loss the restarted tile rewrites text of descriptors still waiting in the top.
     - high
     - On power-up each tile stays in reset until its descriptor slice is empty and the guard time has passed.
     - Not built yet. Planned: power loss with descriptors held by a low ready.
   * - 15
     - No bump position on a 50 um array feeds VDD to both the west and east strips.
     - medium
     - Not decided yet. The floorplan and its grid-only IR estimate must settle where the strips get VDD.
     - Not built yet. Planned: grid-only IR estimate at the floorplan.
