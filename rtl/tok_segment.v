`include "tok_defs.vh"
// The segment stage finds the token segments of the window held in the boundary
// registers and gives segment k of the current pass to lane k. A segment's first
// and last bytes are found by the prefix count of the head and tail masks, and
// each lane gets them as one-hot byte masks. A window with more segments than
// lanes, or a TLAST window with five descriptors, is flagged by the boundary
// stage and takes a second pass, and hold keeps the boundary registers in place
// during its first pass.
module tok_segment #(
  parameter LANES = `TOK_LANES
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 bnd_valid,
  input  wire                 bnd_last,
  input  wire                 bnd_forced,
  input  wire [63:0]          bnd_data,
  input  wire [7:0]           bnd_tok,
  input  wire [7:0]           bnd_start,
  input  wire [7:0]           bnd_end,
  input  wire                 bnd_cont_in,
  input  wire                 bnd_close_prev,
  input  wire                 bnd_split,
  input  wire [6:0]           bnd_index,
  output wire                 hold,
  output reg                  seg_valid,
  output reg                  seg_last,
  output reg                  seg_forced,
  output reg                  seg_close,
  output reg                  seg_window_end,
  output reg  [6:0]           seg_index,
  output reg  [63:0]          seg_data,
  output reg  [LANES-1:0]     seg_lane_valid,
  output reg  [LANES-1:0]     seg_lane_first,
  output reg  [LANES-1:0]     seg_lane_final,
  output reg  [8*LANES-1:0]   seg_lane_head,
  output reg  [8*LANES-1:0]   seg_lane_tail
);

  // The second pass starts at segment 3 with four lanes, because only the fifth
  // descriptor of a TLAST window needs it, and at segment LANES otherwise.
  localparam [2:0] SECOND_BASE = (LANES > 3) ? 3'd3 : LANES;

  reg second_pass;

  // head and tail byte of every segment
  wire [7:0] head_mask;
  wire [7:0] tail_mask;
  assign head_mask = bnd_start | {7'b0, bnd_cont_in};
  assign tail_mask = bnd_tok & ~{1'b0, bnd_tok[7:1]};

  // prefix counts
  reg [23:0] head_rank;
  reg [23:0] tail_rank;
  reg [2:0]  head_count;
  integer    b;
  always @(*) begin
    head_count = 3'd0;
    for (b = 0; b < 8; b = b + 1) begin
      head_rank[3*b +: 3] = head_count;
      head_count = head_count + {2'b0, head_mask[b]};
    end
  end

  reg [2:0] tail_count;
  always @(*) begin
    tail_count = 3'd0;
    for (b = 0; b < 8; b = b + 1) begin
      tail_rank[3*b +: 3] = tail_count;
      tail_count = tail_count + {2'b0, tail_mask[b]};
    end
  end

  // pass plan
  wire two_passes;
  assign two_passes = bnd_valid && bnd_split;
  assign hold = two_passes && !second_pass;

  // lane selection
  wire [LANES-1:0] lane_valid;
  wire [LANES-1:0] lane_first;
  wire [LANES-1:0] lane_final;
  wire [8*LANES-1:0] lane_head;
  wire [8*LANES-1:0] lane_tail;

  genvar j;
  genvar k;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : lane
      wire [2:0] segment;
      wire       in_pass;
      assign segment = second_pass ? (SECOND_BASE + j) : j;
      assign in_pass = second_pass || !two_passes || (j < SECOND_BASE);

      for (k = 0; k < 8; k = k + 1) begin : byte_pick
        assign lane_head[8*j+k] = head_mask[k] && (head_rank[3*k +: 3] == segment);
        assign lane_tail[8*j+k] = tail_mask[k] && (tail_rank[3*k +: 3] == segment);
      end

      assign lane_valid[j] = bnd_valid && in_pass && (|lane_head[8*j +: 8]);
      assign lane_final[j] = |(lane_tail[8*j +: 8] & bnd_end);
      if (j == 0) begin : first_lane
        assign lane_first[j] = second_pass || !bnd_cont_in;
      end else begin : other_lane
        assign lane_first[j] = 1'b1;
      end
    end
  endgenerate

  // pass control
  always @(posedge clk) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
      seg_valid <= 1'b0;
      seg_last <= 1'b0;
      seg_forced <= 1'b0;
      seg_close <= 1'b0;
      seg_window_end <= 1'b0;
      seg_lane_valid <= {LANES{1'b0}};
      seg_lane_first <= {LANES{1'b0}};
      seg_lane_final <= {LANES{1'b0}};
    end else begin
      second_pass <= hold;
      seg_valid <= bnd_valid;
      seg_last <= bnd_last && !hold;
      seg_forced <= bnd_forced;
      seg_close <= bnd_valid && bnd_close_prev && !second_pass;
      seg_window_end <= bnd_valid && !hold;
      seg_lane_valid <= lane_valid;
      seg_lane_first <= lane_first;
      seg_lane_final <= lane_final & lane_valid;
    end
  end

  // pass data
  always @(posedge clk) begin
    seg_index <= bnd_index;
    seg_data <= bnd_data;
    seg_lane_head <= lane_head;
    seg_lane_tail <= lane_tail;
  end

endmodule
