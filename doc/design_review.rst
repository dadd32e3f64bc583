Design review
=============

The architecture was reviewed against the requirements before design work began. Rows 1 to 9 come from that review,
and rows 10 to 15 from a second set of cases worked through the revised architecture. Each row gives the failing case,
its severity, the fix and what covers it. The testbench runs named in rows 1 to 15 pass on the RTL (``make bench``);
the runs named for checks that came later are those of the clean run make-signoff-c, where each passed.

The fix of row 13 replaces that of row 4 and changes the power architecture, so it had the same review as the first
architecture. Rows 16 to 20 come from that review of the synchronized clamp, the scan output clamp, the power-up
hold-off and the gated in_valid and desc_ready.

Three repairs at the ports then changed the bridge (its clk side alone decides every access), the close timeout and
the tile boundary, where in_room lets the ingest slice stop taking beats before the ring fills. Rows 21 to 24 come from
the same kind of review of them, which worked cases by reading and ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The tile's enable falls on edge t, but the top sees in_ready a cycle late and pops window W in cycle t. Stage 1
       does not take W, so W is lost, and at the end of the stall another window is taken twice. The descriptor slice's
       ready, registered again in the skid, loses and repeats beats in the same way.
     - high
     - Each ready is a flop on its sending side, used directly through its clamp by the receiver. Forward paths stay
       registered on both sides.
     - backpressure runs (two seeds), every descriptor compared once and in order
   * - 2
     - In the dense stream ``,a,b,c,d`` byte 7 opens a token that byte 0 of the next window only closes. The window then
       has five segments for four lanes and takes two cycles, so the stream runs at 32 GB/s instead of 64.
     - high
     - A token closed by the first byte of a window takes no lane. Its hash is finished from the continuation register
       beside the lanes.
     - Model tests of window segments and lane schedule. workload run in both alignments: 64.00 GB/s at LANES 4.
   * - 3
     - With 255-byte tokens and m_desc_ready low, a later token rewrites entries 0 to 31 while the first descriptor still
       waits. Without backpressure a token of 57 windows or more is rewritten before its descriptor leaves. The
       neighbour compares the wrong text.
     - high
     - The tile stalls rather than rewrite protected text, the top returns accepted beats to the tile, and a token
       spanning 61 windows or more gives up its protection and is flagged as truncated.
     - Model tests at spans of 59 and 60. text run, every descriptor's text read back over the text port under
       backpressure, and the RTL assertion that no text write lands on a protected entry.
   * - 4
     - An unrequested loss of tok_pwr_good closes the clamps about three edges late (two synchronizer stages and the
       clamp flop), so unknown tile outputs reach the descriptor slice, s_axis_tready and the SRAM write.
     - high
     - The fix of the first review, an asynchronous clear of the clamp flop by the raw tok_pwr_good, is replaced by
       that of row 13. The board's 10 ns notice stays.
     - loss run, and the four-state power-cycle simulation on the final netlists (make-signoff-c).
   * - 5
     - A power-down request arrives after ``user=ali`` without TLAST. Waiting for the open token deadlocks, and not
       waiting loses it and inverts the quoted state after power-up.
     - high
     - Each stream closes after its next TLAST beat. A stream with no TLAST within CLOSE_TIMEOUT gets an empty TLAST
       window, which ends the open token with the forced bit.
     - Model tests of the close, the timeout and the forced bit. power run, with and without a timely TLAST.
   * - 6
     - In shift mode the clamp flop shifts pattern bits, so every tile chain reads 0 through its clamp about half the
       time, and tok_pwr_req toggles with the shift data.
     - high
     - test_mode opens the clamps and holds tok_pwr_req high.
     - power run checks that test_mode holds tok_pwr_req high. Scan shift through every chain on the final netlists
       (make-signoff-c).
   * - 7
     - A configuration write reaches a disabled tile that still holds windows behind a low m_desc_ready. The window in
       stage 1 is classified with the new delimiters.
     - medium
     - Writes are accepted only while the tile is disabled and drained, otherwise PSLVERR with no effect. The tile
       takes no window until 4 cycles after the last write, and an assertion checks that the ``cfg_`` ports are
       stable while it matters.
     - Model tests of the refusal and the hold-off. config run, and the assertion in every run.
   * - 8
     - The IR split gave the tile 0.6%, where it likely drops about 0.2%, and the top 1.8%, where the column, with
       VDD_TOK and VSS sharing about 20 bump sites, was estimated near 2.9%.
     - medium
     - The split is now 0.4% for the tile and 2.0% for the top. VDD_TOK and VSS bumps form a checkerboard, the M8 and
       M9 mesh over the column is denser, each bump is a pad-sized source in sign-off's drop
       analysis.
     - signoff ir at both levels: tile 0.21%, top VDD 1.81%, VSS 1.80%, VDD_TOK 0.85% (make-signoff-c).
   * - 9
     - With three lanes a dense window of four segments takes two cycles, which is half rate, not three quarters. The
       sizing rule may also choose fewer than four lanes and miss the rate goal.
     - medium
     - The specification states half rate for three or two lanes. The sizing rule stands, because the requirements
       accept fewer lanes, and a missed goal is listed with its figure.
     - Model tests of the lane schedule. Cell counts for each LANES in runs/ (the rule picks LANES 2, which gives
       32.0 GB/s, by a margin far inside the spread of synthesis settings, so LANES 4 is kept). All runs pass at
       LANES 2, 3 and 4.
   * - 10
     - A guard counted in windows stalls the tile for protected text, the stall stops the windows, and the guard never
       runs out. The tile hangs after a long token followed by blank windows under late acceptance.
     - high
     - The guard counts 40 clock cycles after acceptance, also while the tile is stalled.
     - text run, long token then blank windows under late acceptance, and the tile bench's hang case.
   * - 11
     - A ring stall that holds every stage also holds the descriptor it waits for in stages 4 to 9, so tokens of about
       430 to 512 bytes deadlock the tile even with m_desc_ready high.
     - high
     - The ring stall holds only stages 1 to 3 and the stream's ready. Later stages keep draining.
     - text run, tokens of 58 to 61 windows on link 3 with m_desc_ready high.
   * - 12
     - A tile leaves reset while its clamps are still closed. It sees in_valid high from the ingest slice, whose ready
       is clamped to 0, and takes the same held beat in several cycles.
     - high
     - in_valid and desc_ready into a tile are closed with its clamps and released in the same cycle as its reset.
     - power and loss runs with beats waiting in the ingest slices; every descriptor compared once.
   * - 13
     - Clamps closed asynchronously by the raw tok_pwr_good close at different times across about 340 gates per tile.
       A clock edge in between captures a half-clamped beat, for example a text write whose enable is still open while
       its data is already 0.
     - high
     - The fall of tok_pwr_good is synchronized into clk, and one clocked flop per tile, at the tile's row, closes its
       clamps, all on the same edge. The board's 10 ns notice covers the 4 ns that this takes.
     - loss run, the four-state power-cycle simulation (make-signoff-c), and flat timing's clamp path lines, each
       hop within one cycle at SS (make-signoff-c).
   * - 14
     - After an unrequested loss the restarted tile counts windows from entry 0 and rewrites text of descriptors still
       held in the descriptor slice by a low m_desc_ready, or accepted fewer than 40 cycles earlier.
     - high
     - Each tile stays in reset until its descriptor slice is empty, 40 cycles have passed since its last acceptance
       and every accepted beat has been returned.
     - loss run with descriptors held by a low m_desc_ready, restart 40 to 60 cycles after the last acceptance.
   * - 15
     - No position of the 50 um bump array falls over the 12 um west strip, and the bump columns over the tiles are kept
       for VDD_TOK and VSS, so no bump feeds VDD to both the west and the east strip.
     - medium
     - The bump array was moved to start at (2, 26) um, so a column of VDD and VSS bumps stands over each strip, and
       the strips' grid was made denser (*Pyramidpeak-TOK specification*, Power grid and bumps). The first
       fix, 24 dedicated M8 straps feeding the west strip across the column from the east strip's bumps, read 5.07% on
       VDD (run ir-b) and was replaced.
     - signoff ir on the top: VDD 1.81%, VSS 1.80%, VDD_TOK 0.85% against the top's 2.0% (run top-ir-p, on
       make-signoff-b's routed database with the grid rebuilt); the full run is in ``runs/make_signoff.rst``.
   * - 16
     - A power-down is answered at once by a new request, for example ON written 0 and then 1 during DRAIN. The
       sequencer passes through OFF, tok_pwr_req is low for a cycle or two, and RAISE sees the old tok_pwr_good still
       high. SETTLE and START then run while the regulator, which did see the fall, takes VDD_TOK away. A core reset
       alone while the tiles are on, followed by ON = 1, does the same.
     - high
     - Four-phase handshake. In OFF tok_pwr_req stays low until the synchronized tok_pwr_good has been seen low. The
       regulator lowers tok_pwr_good after tok_pwr_req falls, before raising it again, and raises it only while the
       request is high. A regulator that never lowers it leaves the block in OFF.
     - power run, its handshake phases: ON written again in CLOSE, in DRAIN and across STOP, ON = 1 as soon as
       STATE reads OFF and rst_n alone in ON, against a regulator that lowers power-good 0.4 to 5 us late. They
       failed on 217c908 and pass on 98af72f.
   * - 17
     - A tile is released from its hold-off on the edge that sets tile_up, but its clamp flop follows one edge later
       and its idle flag is 0 in reset. DRAINED[i] of a disabled, empty tile then reads 0 for two cycles, so a
       configuration write that software issues after reading DRAINED[i] = 1 can end with PSLVERR.
     - medium
     - A tile counts as up only when both its tile_up flop and its row's clamp flop are set, and the tile's idle flag
       is 1 in reset. DRAINED[i] stays 1 while EN[i] is 0 and no power-down is in progress.
     - loss run, its release sweep: DELIM_LO(i) writes and STATUS reads on every edge from 6 before to 6 after a
       tile's release, for tile 2 after a loss and for all eight tiles after START. It failed on 217c908 on the
       two edges after the release and passes on 98af72f.
   * - 18
     - After an unrequested loss the specification closed the clamps at most four edges after tok_pwr_good falls at
       the pin. When the first synchronizer stage misses the fall, the clamps close on the fifth edge (two
       synchronizer stages, the tile_up flop and the clamp flop after the missed edge).
     - low
     - The count is corrected to the fifth edge, about 4.5 ns at SS with the clamp enable's buffers, which is inside
       the board's 10 ns notice.
     - flat timing at SS in mode func, its clamp path lines (``checks/timing``): each of the four hops in one cycle,
       with 849, 373, 605 and 135 ps of setup slack in run make-signoff-c.
   * - 19
     - A tile still in its power-up hold-off (tile_up is 0) counts as drained, so a power-down can reach STOP and OFF
       while that tile's descriptor slice still offers beats from before a loss. The specification said that every
       descriptor slice is empty by then.
     - low
     - None in the RTL, because nothing is lost. The slice is on VDD and delivers the beats later, and the quiet count
       of the next hold-off protects their text. The specification now requires the descriptor slices of up tiles
       only to be empty.
     - the interface rule. The loss run reads DRAINED[2] = 1 while tile 2 is held off with a descriptor in its
       slice. The model has no per-tile hold-off, and its drain condition (every stream closed) agrees with the rule.
   * - 20
     - On the return from shift mode a core reset given while scan_en is still 1 does not act, because every scan flop
       takes its scan input, so the sequencer and the registers keep shift data when function mode begins.
     - low
     - The specification gives the order: scan_en low, then rst_n and presetn low while test_mode is still 1, then
       test_mode low with the resets held, then the resets released. The tiles stay off until PWR_CTRL.ON is written.
     - core_reset run, its shift-return phase: 400 cycles of random inputs in test mode, the return, every register's
       reset value over APB, then a start-up and a workload checked against the model.
   * - 21
     - Both resets low at power-on in a four-state simulation, with rst_n released before the first pclk edge has
       cleared the bridge's request. The clk side's acknowledge follows the unknown request in reset and then keeps
       its unknown value, so PREADY never rises.
     - low
     - Out of reset the acknowledge clears whenever the synchronized request is low, which is the same in two-state
       logic.
     - no test reaches the case. The four-state simulation on the final netlist runs with the change, but holds rst_n
       over several pclk edges.
   * - 22
     - A write performed on clk just before rst_n falls completes without PSLVERR, during or after the reset, while
       the reset has returned the register to its reset value. The interface said that every access during a core
       reset ends with PSLVERR.
     - low
     - None in the RTL, since one side must decide and the clk side performed the write. The interface now states
       that an access performed before the reset keeps its answer and that the reset undoes its write.
     - core_reset run, its swept writes: a write whose setup began after the fall and which ends without PSLVERR must
       have landed, and one that ends with PSLVERR must have had no effect.
   * - 23
     - A power-down request taken on edge E while a stream at a record boundary offers a beat. s_axis_tready is still
       high on E+1, so the beat is taken and starts a record, which then runs until its TLAST or the close timeout.
       The interface did not state the outcome.
     - medium
     - None in the RTL, because stopping there would leave a one-beat record to be closed by force. The interface's
       table of requests that meet now states it.
     - not tested. The power run's close-timeout phase keeps the boundary stream idle.
   * - 24
     - The forced window's term in the ingest slice's ring count, and the closing term of the timeout's expiry, are
       masked at every use, so a mutant there changes no output and survives.
     - low
     - Both terms removed.
     - mutants at the top, in sign-off
