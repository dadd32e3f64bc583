`include "tok_defs.vh"
// One tokenizer tile takes an eight-byte window a cycle, sends up to four
// descriptors a cycle and writes every window, folded, into the text ring. The
// class and boundary stages move on front_advance and the segment to descriptor
// stages on back_en, each group on its own gated clock, and a two-entry input
// buffer lets in_ready be a flop.
// The ring flow control keeps in_ready low while the next window would rewrite
// text whose descriptor has not been released, which happens a guard time after
// the top returns the descriptor's beat on acc_valid.
module tok_tile #(
  parameter LANES = `TOK_LANES
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [5:0]   scan_in,
  output wire [5:0]   scan_out,
  input  wire [63:0]  cfg_delim,
  input  wire [7:0]   cfg_delim_en,
  input  wire [7:0]   cfg_quote,
  input  wire         cfg_quote_en,
  input  wire [7:0]   cfg_escape,
  input  wire         cfg_escape_en,
  input  wire         cfg_fold,
  input  wire         in_valid,
  input  wire [63:0]  in_data,
  input  wire [7:0]   in_keep,
  input  wire         in_last,
  input  wire         in_forced,
  output reg          in_ready,
  output reg  [1:0]   in_room,
  output wire         desc_valid,
  output wire [255:0] desc_data,
  output wire [3:0]   desc_keep,
  input  wire         desc_ready,
  input  wire         acc_valid,
  output reg          txt_w_valid,
  output wire [5:0]   txt_w_entry,
  output wire [63:0]  txt_w_data,
  output reg          idle
);

  // A text entry may be rewritten once no unreleased token has a byte in it, and
  // a token whose span reaches 60 windows gives up its protection. The guard is
  // counted in buckets of four cycles, so a beat is released 41 to 44 cycles
  // after its acc_valid.
  localparam [6:0] TRUNCATE_SPAN = 7'd60;
  localparam       GUARD_STAGES = 10;

  assign scan_out = 6'b000000;

  // stage enables
  wire front_advance;
  wire back_en;
  wire segment_hold;
  wire in_fire;
  wire front_clk;
  wire back_clk;

  assign in_fire = in_valid && in_ready;
  assign front_advance = back_en && !segment_hold;

  // The gated clocks hold the stages, so the stage modules have no enable of
  // their own. Both gates stay open during reset.
  tok_clock_gate u_front_gate (
    .enable(front_advance || !rst_n),
    .test_enable(test_mode),
    .clk_in(clk),
    .clk_out(front_clk)
  );

  tok_clock_gate u_back_gate (
    .enable(back_en || !rst_n),
    .test_enable(test_mode),
    .clk_in(clk),
    .clk_out(back_clk)
  );

  // stage 1: two-entry input buffer
  reg        head_valid;
  reg        spare_valid;
  reg [73:0] head_beat;
  reg [73:0] spare_beat;
  wire [73:0] in_beat;
  wire       head_moves;
  wire       head_valid_next;
  wire       spare_valid_next;

  assign in_beat = {in_forced, in_last, in_keep, in_data};
  assign head_moves = front_advance || !head_valid;
  assign head_valid_next = head_moves ? (spare_valid || in_fire) : head_valid;
  assign spare_valid_next = head_moves ? (spare_valid && in_fire) : (spare_valid || in_fire);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always @(posedge clk) begin
    if (in_fire) begin
      spare_beat <= in_beat;
    end
  end

  // The head beat is reset and loads only a beat that was taken, so that the
  // front stages and the text outputs never carry unknown port data.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_beat <= 74'h0;
    end else if (head_moves && (spare_valid || in_fire)) begin
      head_beat <= spare_valid ? spare_beat : in_beat;
    end
  end

  // stage 2: byte classes
  wire        cls_valid;
  wire        cls_last;
  wire        cls_forced;
  wire [63:0] cls_data;
  wire [7:0]  cls_sep;
  wire [7:0]  cls_quote;
  wire [7:0]  cls_escape;
  wire [7:0]  cls_null;

  tok_classify u_classify (
    .clk(front_clk),
    .rst_n(rst_n),
    .in_valid(head_valid),
    .in_data(head_beat[63:0]),
    .in_keep(head_beat[71:64]),
    .in_last(head_beat[72]),
    .in_forced(head_beat[73]),
    .cfg_delim(cfg_delim),
    .cfg_delim_en(cfg_delim_en),
    .cfg_quote(cfg_quote),
    .cfg_quote_en(cfg_quote_en),
    .cfg_escape(cfg_escape),
    .cfg_escape_en(cfg_escape_en),
    .cfg_fold(cfg_fold),
    .cls_valid(cls_valid),
    .cls_last(cls_last),
    .cls_forced(cls_forced),
    .cls_data(cls_data),
    .cls_sep(cls_sep),
    .cls_quote(cls_quote),
    .cls_escape(cls_escape),
    .cls_null(cls_null)
  );

  // stage 3: token boundaries and the text write
  wire        bnd_valid;
  wire        bnd_last;
  wire        bnd_forced;
  wire [63:0] bnd_data;
  wire [7:0]  bnd_tok;
  wire [7:0]  bnd_start;
  wire [7:0]  bnd_end;
  wire        bnd_cont_in;
  wire        bnd_close_prev;
  wire        state_quoted;
  wire        state_escape;
  wire        state_open;
  reg  [6:0]  bnd_index;
  reg  [6:0]  write_count;
  wire        window_written;

  wire        bnd_split;

  tok_boundary #(
    .LANES(LANES)
  ) u_boundary (
    .clk(front_clk),
    .rst_n(rst_n),
    .cls_valid(cls_valid),
    .cls_last(cls_last),
    .cls_forced(cls_forced),
    .cls_data(cls_data),
    .cls_sep(cls_sep),
    .cls_quote(cls_quote),
    .cls_escape(cls_escape),
    .cls_null(cls_null),
    .bnd_valid(bnd_valid),
    .bnd_last(bnd_last),
    .bnd_forced(bnd_forced),
    .bnd_data(bnd_data),
    .bnd_tok(bnd_tok),
    .bnd_start(bnd_start),
    .bnd_end(bnd_end),
    .bnd_cont_in(bnd_cont_in),
    .bnd_close_prev(bnd_close_prev),
    .bnd_split(bnd_split),
    .state_quoted(state_quoted),
    .state_escape(state_escape),
    .state_open(state_open)
  );

  assign window_written = front_advance && cls_valid;

  // The text write outputs are reset, as every tile output is, so that the
  // top never registers an unknown from a tile that has just been powered up.
  always @(posedge front_clk) begin
    if (!rst_n) begin
      bnd_index <= 7'd0;
    end else if (cls_valid) begin
      bnd_index <= write_count;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 7'd0;
      txt_w_valid <= 1'b0;
    end else begin
      if (window_written) begin
        write_count <= write_count + 7'd1;
      end
      txt_w_valid <= window_written;
    end
  end

  assign txt_w_entry = bnd_index[5:0];
  assign txt_w_data = bnd_data;

  // stage 4: segments
  wire                seg_valid;
  wire                seg_last;
  wire                seg_forced;
  wire                seg_close;
  wire                seg_window_end;
  wire [6:0]          seg_index;
  wire [63:0]         seg_data;
  wire [LANES-1:0]    seg_lane_valid;
  wire [LANES-1:0]    seg_lane_first;
  wire [LANES-1:0]    seg_lane_final;
  wire [8*LANES-1:0]  seg_lane_head;
  wire [8*LANES-1:0]  seg_lane_tail;

  tok_segment #(
    .LANES(LANES)
  ) u_segment (
    .clk(back_clk),
    .rst_n(rst_n),
    .bnd_valid(bnd_valid),
    .bnd_last(bnd_last),
    .bnd_forced(bnd_forced),
    .bnd_data(bnd_data),
    .bnd_tok(bnd_tok),
    .bnd_start(bnd_start),
    .bnd_end(bnd_end),
    .bnd_cont_in(bnd_cont_in),
    .bnd_close_prev(bnd_close_prev),
    .bnd_split(bnd_split),
    .bnd_index(bnd_index),
    .hold(segment_hold),
    .seg_valid(seg_valid),
    .seg_last(seg_last),
    .seg_forced(seg_forced),
    .seg_close(seg_close),
    .seg_window_end(seg_window_end),
    .seg_index(seg_index),
    .seg_data(seg_data),
    .seg_lane_valid(seg_lane_valid),
    .seg_lane_first(seg_lane_first),
    .seg_lane_final(seg_lane_final),
    .seg_lane_head(seg_lane_head),
    .seg_lane_tail(seg_lane_tail)
  );

  // stage 5: crossbar
  wire                xb_valid;
  wire                xb_last;
  wire                xb_forced;
  wire                xb_close;
  wire                xb_window_end;
  wire [6:0]          xb_index;
  wire [LANES-1:0]    xb_lane_valid;
  wire [LANES-1:0]    xb_lane_first;
  wire [LANES-1:0]    xb_lane_final;
  wire [64*LANES-1:0] xb_lane_bytes;
  wire [3*LANES-1:0]  xb_lane_pos;
  wire [4*LANES-1:0]  xb_lane_len;

  tok_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk(back_clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_last(seg_last),
    .seg_forced(seg_forced),
    .seg_close(seg_close),
    .seg_window_end(seg_window_end),
    .seg_index(seg_index),
    .seg_data(seg_data),
    .seg_lane_valid(seg_lane_valid),
    .seg_lane_first(seg_lane_first),
    .seg_lane_final(seg_lane_final),
    .seg_lane_head(seg_lane_head),
    .seg_lane_tail(seg_lane_tail),
    .xb_valid(xb_valid),
    .xb_last(xb_last),
    .xb_forced(xb_forced),
    .xb_close(xb_close),
    .xb_window_end(xb_window_end),
    .xb_index(xb_index),
    .xb_lane_valid(xb_lane_valid),
    .xb_lane_first(xb_lane_first),
    .xb_lane_final(xb_lane_final),
    .xb_lane_bytes(xb_lane_bytes),
    .xb_lane_pos(xb_lane_pos),
    .xb_lane_len(xb_lane_len)
  );

  // stages 6 and 7: hash lanes
  wire [32*LANES-1:0] lane_hash;
  wire [32*LANES-1:0] lane_state;
  wire [LANES-1:0]    lane_done;
  wire [31:0]         cont_state;
  reg  [1:0]          cont_lane;

  genvar j;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : hash_lane
      // Only segment 0 of a window can continue a token, and it always sits in
      // lane 0, so the other lanes start every segment from the initial value.
      wire [31:0] lane_cont;
      if (j == 0) begin : continuing
        assign lane_cont = cont_state;
      end else begin : starting
        assign lane_cont = 32'hffffffff;
      end

      tok_crc_lane #(
        .CONTINUES(j == 0 ? 1 : 0)
      ) u_lane (
        .clk(back_clk),
        .rst_n(rst_n),
            .seg_valid(xb_lane_valid[j]),
        .seg_bytes(xb_lane_bytes[64*j +: 64]),
        .seg_len(xb_lane_len[4*j +: 4]),
        .seg_first(xb_lane_first[j]),
        .seg_final(xb_lane_final[j]),
        .cont_state_in(lane_cont),
        .crc_valid(lane_done[j]),
        .crc_value(lane_hash[32*j +: 32]),
        .crc_state(lane_state[32*j +: 32])
      );
    end
  endgenerate

  assign cont_state = lane_state[32*cont_lane +: 32];

  // pass records beside the lanes
  reg               term_valid;
  reg               term_last;
  reg               term_forced;
  reg               term_close;
  reg               term_window_end;
  reg [6:0]         term_index;
  reg [LANES-1:0]   term_lane_valid;
  reg [LANES-1:0]   term_lane_first;
  reg [LANES-1:0]   term_lane_final;
  reg [3*LANES-1:0] term_lane_pos;
  reg [4*LANES-1:0] term_lane_len;
  reg               hash_valid;
  reg               hash_last;
  reg               hash_forced;
  reg               hash_close;
  reg               hash_window_end;
  reg [6:0]         hash_index;
  reg [LANES-1:0]   hash_lane_valid;
  reg [LANES-1:0]   hash_lane_first;
  reg [LANES-1:0]   hash_lane_final;
  reg [3*LANES-1:0] hash_lane_pos;
  reg [4*LANES-1:0] hash_lane_len;
  reg [31:0]        close_hash;

  always @(posedge back_clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
      term_forced <= 1'b0;
      term_close <= 1'b0;
      term_window_end <= 1'b0;
      term_lane_valid <= {LANES{1'b0}};
      term_lane_first <= {LANES{1'b0}};
      term_lane_final <= {LANES{1'b0}};
      hash_valid <= 1'b0;
      hash_last <= 1'b0;
      hash_forced <= 1'b0;
      hash_close <= 1'b0;
      hash_window_end <= 1'b0;
      hash_lane_valid <= {LANES{1'b0}};
      hash_lane_first <= {LANES{1'b0}};
      hash_lane_final <= {LANES{1'b0}};
    end else begin
      term_valid <= xb_valid;
      term_last <= xb_last;
      term_forced <= xb_forced;
      term_close <= xb_close;
      term_window_end <= xb_window_end;
      term_lane_valid <= xb_lane_valid;
      term_lane_first <= xb_lane_first;
      term_lane_final <= xb_lane_final;
      hash_valid <= term_valid;
      hash_last <= term_last;
      hash_forced <= term_forced;
      hash_close <= term_close;
      hash_window_end <= term_window_end;
      hash_lane_valid <= term_lane_valid;
      hash_lane_first <= term_lane_first;
      hash_lane_final <= term_lane_final;
    end
  end

  always @(posedge back_clk) begin
    term_index <= xb_index;
    term_lane_pos <= xb_lane_pos;
    term_lane_len <= xb_lane_len;
    hash_index <= term_index;
    hash_lane_pos <= term_lane_pos;
    hash_lane_len <= term_lane_len;
  end

  // continuation register and the finish of a token closed by a first byte
  reg [1:0] open_lane;
  reg       open_seen;
  integer   n;
  always @(*) begin
    open_lane = cont_lane;
    open_seen = 1'b0;
    for (n = 0; n < LANES; n = n + 1) begin
      if (term_lane_valid[n] && !term_lane_final[n]) begin
        open_lane = n[1:0];
        open_seen = 1'b1;
      end
    end
  end

  always @(posedge back_clk) begin
    if (!rst_n) begin
      cont_lane <= 2'd0;
    end else if (term_valid && open_seen) begin
      cont_lane <= open_lane;
    end
  end

  always @(posedge back_clk) begin
    if (term_valid && term_close) begin
      close_hash <= ~cont_state;
    end
  end

  // stage 8: descriptors
  wire [2:0]   built_count;
  wire [255:0] built_word;
  wire [27:0]  built_tail;

  tok_desc #(
    .LANES(LANES)
  ) u_desc (
    .clk(back_clk),
    .rst_n(rst_n),
    .pass_valid(hash_valid),
    .pass_last(hash_last),
    .pass_forced(hash_forced),
    .pass_close(hash_close),
    .pass_window_end(hash_window_end),
    .pass_index(hash_index),
    .lane_valid(hash_lane_valid),
    .lane_first(hash_lane_first),
    .lane_final(hash_lane_final),
    .lane_pos(hash_lane_pos),
    .lane_len(hash_lane_len),
    .lane_hash(lane_hash),
    .close_hash(close_hash),
    .desc_count(built_count),
    .desc_word(built_word),
    .desc_tail(built_tail)
  );

  // stage 9: skid and link
  wire       beat_sent;
  wire [2:0] beat_count;
  wire [6:0] beat_tail;
  wire       skid_empty;

  tok_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .push(back_en),
    .push_count(built_count),
    .push_word(built_word),
    .push_tail(built_tail),
    .desc_ready(desc_ready),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_keep(desc_keep),
    .sent(beat_sent),
    .sent_count(beat_count),
    .sent_tail(beat_tail),
    .back_en(back_en),
    .empty(skid_empty)
  );

  // beats sent and not yet returned
  reg [2:0]  beat_level;
  reg [1:0]  beat_write;
  reg [1:0]  beat_read;
  reg [11:0] beat_count_store;
  reg [27:0] beat_tail_store;
  wire [2:0] returned_count;
  wire [6:0] returned_tail;

  // A return with no beat on record is dropped, so a stray acc_valid after a
  // tile reset cannot underflow the record.
  wire       returned;
  assign returned = acc_valid && (beat_level != 3'd0);
  assign returned_count = beat_count_store[3*beat_read +: 3];
  assign returned_tail = beat_tail_store[7*beat_read +: 7];

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_level <= 3'd0;
      beat_write <= 2'd0;
      beat_read <= 2'd0;
    end else begin
      beat_level <= beat_level + {2'b0, beat_sent} - {2'b0, returned};
      if (beat_sent) begin
        beat_write <= beat_write + 2'd1;
      end
      if (returned) begin
        beat_read <= beat_read + 2'd1;
      end
    end
  end

  // One write enable per record entry: a store through a variable part-select
  // is written out by synthesis as shifted masks that Verilator misreads.
  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : beat_record
      always @(posedge clk) begin
        if (beat_sent && beat_write == r) begin
          beat_count_store[3*r +: 3] <= beat_count;
          beat_tail_store[7*r +: 7] <= beat_tail;
        end
      end
    end
  endgenerate

  // guard delay in four-cycle buckets
  reg  [1:0]               guard_phase;
  reg                      gather_any;
  reg  [4:0]               gather_count;
  reg  [6:0]               gather_tail;
  reg  [GUARD_STAGES-1:0]  line_any;
  reg  [5*GUARD_STAGES-1:0] line_count;
  reg  [7*GUARD_STAGES-1:0] line_tail;
  wire                     bucket_any;
  wire [4:0]               bucket_count;
  wire [6:0]               bucket_tail;
  wire                     release_valid;
  wire [4:0]               release_count;
  wire [6:0]               release_tail;

  assign bucket_any = gather_any || returned;
  assign bucket_count = gather_count + (returned ? {2'b0, returned_count} : 5'd0);
  assign bucket_tail = returned ? returned_tail : gather_tail;
  assign release_valid = (guard_phase == 2'd3) && line_any[GUARD_STAGES-1];
  assign release_count = line_count[5*GUARD_STAGES-1 -: 5];
  assign release_tail = line_tail[7*GUARD_STAGES-1 -: 7];

  always @(posedge clk) begin
    if (!rst_n) begin
      guard_phase <= 2'd0;
      gather_any <= 1'b0;
      gather_count <= 5'd0;
      line_any <= {GUARD_STAGES{1'b0}};
    end else begin
      guard_phase <= guard_phase + 2'd1;
      if (guard_phase == 2'd3) begin
        gather_any <= 1'b0;
        gather_count <= 5'd0;
        line_any <= {line_any[GUARD_STAGES-2:0], bucket_any};
      end else begin
        gather_any <= bucket_any;
        gather_count <= bucket_count;
      end
    end
  end

  always @(posedge clk) begin
    if (guard_phase == 2'd3) begin
      line_count <= {line_count[5*GUARD_STAGES-6:0], bucket_count};
      line_tail <= {line_tail[7*GUARD_STAGES-8:0], bucket_tail};
    end else begin
      gather_tail <= bucket_tail;
    end
  end

  // tokens ended at stage 3 and not yet released
  wire [3:0] ended_count;
  wire [8:0] pending_next;
  reg  [8:0] pending;
  reg  [6:0] base;
  reg  [6:0] ring_open_start;
  reg        ring_open_long;
  wire       ring_open_fresh;
  wire [6:0] ring_open_span;
  wire [6:0] ring_start_now;
  wire       ring_long_now;
  wire [6:0] protect_start;

  assign ended_count = {3'b0, bnd_end[0]} + {3'b0, bnd_end[1]} + {3'b0, bnd_end[2]} + {3'b0, bnd_end[3]}
                     + {3'b0, bnd_end[4]} + {3'b0, bnd_end[5]} + {3'b0, bnd_end[6]} + {3'b0, bnd_end[7]}
                     + {3'b0, bnd_close_prev};
  assign pending_next = pending + (txt_w_valid ? {5'b0, ended_count} : 9'd0)
                      - (release_valid ? {4'b0, release_count} : 9'd0);

  // open token as seen at stage 3
  assign ring_open_fresh = txt_w_valid && (bnd_start != 8'h00);
  assign ring_open_span = bnd_index - ring_open_start;
  assign ring_start_now = ring_open_fresh ? bnd_index : ring_open_start;
  assign ring_long_now = txt_w_valid ? (!ring_open_fresh && (ring_open_long || (ring_open_span >= TRUNCATE_SPAN)))
                                     : ring_open_long;
  assign protect_start = (state_open && !ring_long_now) ? ring_start_now : write_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 9'd0;
      base <= 7'd0;
      ring_open_start <= 7'd0;
      ring_open_long <= 1'b0;
    end else begin
      pending <= pending_next;
      ring_open_start <= ring_start_now;
      ring_open_long <= ring_long_now;
      if (pending_next == 9'd0) begin
        base <= protect_start;
      end else if (release_valid) begin
        base <= release_tail;
      end
    end
  end

  // stream ready
  reg  [6:0] accept_count;
  wire [6:0] accept_next;
  wire [6:0] ring_distance;

  assign accept_next = accept_count + {6'b0, in_fire};
  assign ring_distance = accept_next - base;

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_count <= 7'd0;
      in_ready <= 1'b0;
    end else begin
      accept_count <= accept_next;
      in_ready <= !spare_valid_next && !ring_distance[6];
    end
  end

  // Ring room for the windows that the top may still take, 3 meaning three or
  // more. The top's ingest slice takes a beat only while every beat it holds
  // and the new one have room, so a taken beat never waits here for the ring.
  // in_ready keeps the ring term for the forced TLAST window, which the slice
  // loads without asking.
  wire [1:0] room_next;

  assign room_next = ring_distance[6] ? 2'd0
                   : (ring_distance[5:0] == 6'd63) ? 2'd1
                   : (ring_distance[5:0] == 6'd62) ? 2'd2
                   : 2'd3;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_room <= 2'd3;
    end else begin
      in_room <= room_next;
    end
  end

  // idle, which is 1 in reset so that a tile leaving its hold-off reads drained
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(head_valid || cls_valid || bnd_valid || seg_valid || xb_valid || term_valid || hash_valid
                || (built_count != 3'd0) || !skid_empty || (beat_level != 3'd0));
    end
  end

  // configuration hold for the four-cycle multicycle path
  wire [90:0] cfg_word;
  reg  [90:0] cfg_previous;
  reg  [1:0]  cfg_recent;
  wire        cfg_changed;

  assign cfg_word = {cfg_delim, cfg_delim_en, cfg_quote, cfg_quote_en, cfg_escape, cfg_escape_en, cfg_fold};
  assign cfg_changed = (cfg_word != cfg_previous);

  always @(posedge clk) begin
    cfg_previous <= cfg_word;
    cfg_recent <= {cfg_recent[0], cfg_changed};
  end

  // checks
  // The tile's reset comes from a flop of the top, which is not reset yet on
  // the first edge of a simulation that starts from random or all-ones state,
  // so a check counts only once this pattern shows that a reset has passed.
  // Nothing reads it but the checks, so synthesis removes it. Scan shift
  // drives the tile's inputs from the top's chains with arbitrary data, so
  // the checks hold in function mode only.
  reg [15:0] checks_armed;
  wire [6:0] write_distance;
  assign write_distance = bnd_index - base;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 16'h5a3c;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !test_mode && checks_armed == 16'h5a3c) begin
      // text write clear of protected entries
      if (txt_w_valid) begin
        assert (!write_distance[6]);
      end
      // beat return record in bounds
      if (beat_sent && !returned) begin
        assert (beat_level != 3'd4);
      end
      if (acc_valid) begin
        assert (beat_level != 3'd0);
      end
      // release never exceeds the ended count
      if (release_valid) begin
        assert ({4'b0, release_count} <= pending + (txt_w_valid ? {5'b0, ended_count} : 9'd0));
      end
      // configuration quiet four cycles before use
      if (front_advance && head_valid) begin
        assert (!cfg_changed && cfg_recent == 2'b00);
      end
      // configuration quiet under a window
      if (head_valid || spare_valid || cls_valid || bnd_valid) begin
        assert (!cfg_changed);
      end
    end
  end

endmodule
