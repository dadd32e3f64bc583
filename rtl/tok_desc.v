`include "tok_defs.vh"
// Descriptor build. The stage keeps the one open token (its text address, record
// offset, running length and whether its span has reached 60 windows) and the
// window count within the record, and turns each pass into up to four packed
// descriptors in port order: the token closed by the window's first byte, then
// the lanes whose segments end a token. Each descriptor also carries the window
// index of its last byte, which the ring flow control needs when it is released.
module tok_desc #(
  parameter LANES = `TOK_LANES
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 pass_valid,
  input  wire                 pass_last,
  input  wire                 pass_forced,
  input  wire                 pass_close,
  input  wire                 pass_window_end,
  input  wire [6:0]           pass_index,
  input  wire [LANES-1:0]     lane_valid,
  input  wire [LANES-1:0]     lane_first,
  input  wire [LANES-1:0]     lane_final,
  input  wire [3*LANES-1:0]   lane_pos,
  input  wire [4*LANES-1:0]   lane_len,
  input  wire [32*LANES-1:0]  lane_hash,
  input  wire [31:0]          close_hash,
  output reg  [2:0]           desc_count,
  output reg  [255:0]         desc_word,
  output reg  [27:0]          desc_tail
);

  localparam [9:0]  LENGTH_MAX = 10'd1023;
  localparam [10:0] OFFSET_MAX = 11'd2047;
  localparam [6:0]  TRUNCATE_SPAN = 7'd60;

  // open token and record position
  reg [5:0]  open_entry;
  reg [2:0]  open_byte;
  reg [6:0]  open_index;
  reg [10:0] open_offset;
  reg [9:0]  open_length;
  reg        open_long;
  reg [7:0]  record_window;
  reg        record_full;

  // span of the open token up to this window
  wire [6:0] span;
  wire       span_long;
  assign span = pass_index - open_index;
  assign span_long = open_long || (span >= TRUNCATE_SPAN);

  // continuing segment length, saturated
  wire [10:0] joined_sum;
  wire [9:0]  joined_length;
  assign joined_sum = {1'b0, open_length} + {7'b0, lane_len[3:0]};
  assign joined_length = joined_sum[10] ? LENGTH_MAX : joined_sum[9:0];

  // token closed by the first byte
  wire [63:0] close_word;
  assign close_word = {pass_forced, open_long, open_offset, open_length, open_entry, open_byte, close_hash};

  // one descriptor per lane
  wire [64*LANES-1:0] lane_word;
  wire [LANES-1:0]    lane_ends;
  wire [LANES-1:0]    lane_open;

  genvar j;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : lane
      wire [2:0]  pos;
      wire [10:0] offset;
      assign pos = lane_pos[3*j +: 3];
      assign offset = record_full ? OFFSET_MAX : {record_window, pos};

      assign lane_ends[j] = pass_valid && lane_valid[j] && lane_final[j];
      assign lane_open[j] = pass_valid && lane_valid[j] && !lane_final[j];

      if (j == 0) begin : first_lane
        wire joins;
        assign joins = !lane_first[0];
        assign lane_word[63:0] = joins
          ? {pass_forced, span_long, open_offset, joined_length, open_entry, open_byte, lane_hash[31:0]}
          : {pass_forced, 1'b0, offset, 6'b0, lane_len[3:0], pass_index[5:0], pos, lane_hash[31:0]};
      end else begin : other_lane
        assign lane_word[64*j +: 64] = {pass_forced, 1'b0, offset, 6'b0, lane_len[4*j +: 4], pass_index[5:0], pos,
                                        lane_hash[32*j +: 32]};
      end
    end
  endgenerate

  // The closed token takes slot 0 and pushes the lanes up by one. A pass that
  // has it never has an ending token in its last lane with four lanes.
  wire        close_valid;
  wire [6:0]  close_index;
  wire [255:0] slot_word;
  wire [27:0]  slot_tail;
  wire [3:0]   slot_valid;
  assign close_valid = pass_valid && pass_close;
  assign close_index = pass_index - 7'd1;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : slot
      wire [63:0] plain_word;
      wire        plain_valid;
      wire [63:0] shifted_word;
      wire        shifted_valid;

      if (s < LANES) begin : from_lane
        assign plain_word = lane_word[64*s +: 64];
        assign plain_valid = lane_ends[s];
      end else begin : no_lane
        assign plain_word = 64'h0;
        assign plain_valid = 1'b0;
      end

      if (s == 0) begin : close_slot
        assign shifted_word = close_word;
        assign shifted_valid = 1'b1;
      end else if (s - 1 < LANES) begin : shifted_lane
        assign shifted_word = lane_word[64*(s-1) +: 64];
        assign shifted_valid = lane_ends[s-1];
      end else begin : no_shifted
        assign shifted_word = 64'h0;
        assign shifted_valid = 1'b0;
      end

      assign slot_word[64*s +: 64] = close_valid ? shifted_word : plain_word;
      assign slot_valid[s] = close_valid ? shifted_valid : plain_valid;
      assign slot_tail[7*s +: 7] = (close_valid && s == 0) ? close_index : pass_index;
    end
  endgenerate

  wire [2:0] slot_count;
  assign slot_count = {2'b0, slot_valid[0]} + {2'b0, slot_valid[1]} + {2'b0, slot_valid[2]} + {2'b0, slot_valid[3]};

  // open token update
  reg [LANES-1:0] open_select;
  reg [2:0]       open_pos;
  reg [3:0]       open_len;
  reg             open_fresh;
  integer         n;
  always @(*) begin
    open_pos = 3'd0;
    open_len = 4'd0;
    open_fresh = 1'b0;
    for (n = 0; n < LANES; n = n + 1) begin
      open_select[n] = lane_open[n];
      if (lane_open[n]) begin
        open_pos = lane_pos[3*n +: 3];
        open_len = lane_len[4*n +: 4];
        open_fresh = lane_first[n];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      open_entry <= 6'd0;
      open_byte <= 3'd0;
      open_index <= 7'd0;
      open_offset <= 11'd0;
      open_length <= 10'd0;
      open_long <= 1'b0;
    end else if (|open_select) begin
      if (open_fresh) begin
        open_entry <= pass_index[5:0];
        open_byte <= open_pos;
        open_index <= pass_index;
        open_offset <= record_full ? OFFSET_MAX : {record_window, open_pos};
        open_length <= {6'b0, open_len};
        open_long <= 1'b0;
      end else begin
        open_length <= joined_length;
        open_long <= span_long;
      end
    end
  end

  // window count within the record
  always @(posedge clk) begin
    if (!rst_n) begin
      record_window <= 8'd0;
      record_full <= 1'b0;
    end else if (pass_valid && pass_window_end) begin
      if (pass_last) begin
        record_window <= 8'd0;
        record_full <= 1'b0;
      end else if (record_window == 8'hff) begin
        record_full <= 1'b1;
      end else begin
        record_window <= record_window + 8'd1;
      end
    end
  end

  // descriptor registers
  always @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= 3'd0;
    end else begin
      desc_count <= slot_count;
    end
  end

  always @(posedge clk) begin
    desc_word <= slot_word;
    desc_tail <= slot_tail;
  end

endmodule
