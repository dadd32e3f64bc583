// Power sequencer for the switched tile supply. It raises tok_pwr_req on
// request, waits for the synchronized power-good and a settling count, starts
// the tile clocks with the resets held and then lets each tile out of reset,
// with its clamps open, once its descriptor slice has been quiet long enough.
// A power-down closes every stream on a record boundary, injecting a forced
// TLAST window after the timeout, and clamps, resets and stops the tiles once
// everything is drained. An unrequested fall of power-good does all of this
// at once and leaves the descriptor slices to deliver what they hold.
module tok_power_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pwr_on,
  input  wire        pwr_good,
  input  wire [15:0] pwr_settle,
  input  wire [15:0] close_timeout,
  input  wire [7:0]  enable,
  input  wire [7:0]  cfg_settled,
  input  wire [7:0]  drained,
  input  wire [7:0]  desc_empty,
  input  wire [7:0]  desc_accept,
  input  wire [7:0]  port_fire,
  input  wire [7:0]  port_last,
  input  wire [7:0]  ingest_ready,
  input  wire [7:0]  ingest_empty,
  output reg  [2:0]  state,
  output reg         pwr_req,
  output reg  [7:0]  tile_up,
  output reg  [7:0]  clock_enable,
  output wire [7:0]  stream_enable,
  output wire [7:0]  stream_open,
  output wire [7:0]  inject,
  output reg         flush,
  output reg         loss_event
);

  localparam [2:0] OFF = 3'd0;
  localparam [2:0] RAISE = 3'd1;
  localparam [2:0] SETTLE = 3'd2;
  localparam [2:0] START = 3'd3;
  localparam [2:0] ON = 3'd4;
  localparam [2:0] CLOSE = 3'd5;
  localparam [2:0] DRAIN = 3'd6;
  localparam [2:0] STOP = 3'd7;

  // a descriptor's text stays readable this long after its acceptance
  localparam [5:0] TEXT_GUARD = 6'd40;

  localparam [15:0] START_CYCLES = 16'd8;
  localparam [15:0] STOP_CYCLES = 16'd4;

  reg  [15:0] count;
  wire        expired;
  reg  [7:0]  boundary;
  reg  [47:0] quiet;

  wire powered;
  wire loss;
  wire run;
  wire closing;
  wire all_closed;

  assign powered = (state == SETTLE) | (state == START) | (state == ON) | (state == CLOSE) | (state == DRAIN);
  assign loss = powered & ~pwr_good;
  assign run = (state == ON) & pwr_on;
  assign closing = (state == CLOSE) | ((state == ON) & ~pwr_on);
  assign all_closed = &(boundary & ~ingest_ready);

  // The close timeout expires CLOSE_TIMEOUT cycles after the request, in the
  // request's own cycle for 0, so CLOSE counts down from one less. Every use
  // is qualified by closing.
  assign expired = (state == CLOSE) ? (count == 16'd0) : (close_timeout == 16'd0);

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      pwr_req <= 1'b0;
      clock_enable <= 8'h00;
      count <= 16'h0;
      flush <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      flush <= 1'b0;
      loss_event <= 1'b0;
      if (loss) begin
        state <= OFF;
        pwr_req <= 1'b0;
        clock_enable <= 8'h00;
        flush <= 1'b1;
        loss_event <= 1'b1;
      end else begin
        case (state)
          OFF: begin
            // ON is cleared one cycle after a loss, so wait for it to avoid a request pulse.
            // The request stays low until power-good has been seen low, so that a regulator
            // still turning off after the last request is never taken for a new power-up.
            if (pwr_on && !loss_event && !pwr_good) begin
              state <= RAISE;
              pwr_req <= 1'b1;
            end
          end
          RAISE: begin
            if (!pwr_on) begin
              state <= STOP;
              count <= STOP_CYCLES;
            end else if (pwr_good) begin
              state <= SETTLE;
              count <= pwr_settle;
            end
          end
          SETTLE: begin
            if (!pwr_on) begin
              state <= STOP;
              count <= STOP_CYCLES;
            end else if (count <= 16'd1) begin
              state <= START;
              clock_enable <= 8'hff;
              count <= START_CYCLES;
            end else begin
              count <= count - 16'd1;
            end
          end
          START: begin
            if (!pwr_on) begin
              state <= STOP;
              count <= STOP_CYCLES;
            end else if (count <= 16'd1) begin
              state <= ON;
            end else begin
              count <= count - 16'd1;
            end
          end
          ON: begin
            if (!pwr_on) begin
              state <= CLOSE;
              count <= (close_timeout == 16'd0) ? 16'd0 : close_timeout - 16'd1;
            end
          end
          CLOSE: begin
            if (count != 16'd0) begin
              count <= count - 16'd1;
            end
            if (all_closed) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (&drained) begin
              state <= STOP;
              count <= STOP_CYCLES;
            end
          end
          default: begin
            if (count <= 16'd1) begin
              state <= OFF;
              clock_enable <= 8'h00;
              pwr_req <= 1'b0;
            end else begin
              count <= count - 16'd1;
            end
          end
        endcase
      end
    end
  end

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : stream
      wire [5:0] quiet_count;
      wire       release_tile;
      wire       boundary_next;

      assign quiet_count = quiet[6*i +: 6];

      // descriptor slice quiet since its last acceptance
      always @(posedge clk) begin
        if (!rst_n) begin
          quiet[6*i +: 6] <= 6'd0;
        end else if (!desc_empty[i] || desc_accept[i]) begin
          quiet[6*i +: 6] <= 6'd0;
        end else if (quiet_count != TEXT_GUARD) begin
          quiet[6*i +: 6] <= quiet_count + 6'd1;
        end
      end

      // tile release, and clamp on stop or loss
      assign release_tile = run & pwr_good & desc_empty[i] & (quiet_count == TEXT_GUARD);

      always @(posedge clk) begin
        if (!rst_n) begin
          tile_up[i] <= 1'b0;
        end else if (loss || (state == DRAIN && &drained)) begin
          tile_up[i] <= 1'b0;
        end else if (release_tile) begin
          tile_up[i] <= 1'b1;
        end
      end

      // record boundary of the stream
      assign boundary_next = port_fire[i] ? port_last[i] : boundary[i];

      always @(posedge clk) begin
        if (!rst_n) begin
          boundary[i] <= 1'b1;
        end else if (!tile_up[i] || inject[i]) begin
          boundary[i] <= 1'b1;
        end else begin
          boundary[i] <= boundary_next;
        end
      end

      // A closing stream stops on the edge that takes its TLAST beat, so the
      // enable looks at the beat being taken now.
      assign stream_enable[i] = tile_up[i] & enable[i] & pwr_good & (run | (closing & ~boundary_next & ~expired));
      assign stream_open[i] = tile_up[i] & pwr_good & (run | (closing & ~boundary[i] & ~expired));

      // forced end of an open record after the timeout
      assign inject[i] = (state == CLOSE) & expired & tile_up[i] & pwr_good & ~boundary[i] & ingest_empty[i] & ~ingest_ready[i] & cfg_settled[i];

      // an open tile always has its clock and its supply
      always @(posedge clk) begin
        if (rst_n && tile_up[i]) begin
          assert (clock_enable[i] && pwr_req);
        end
      end
    end
  endgenerate

endmodule
