`include "tok_defs.vh"
// Crossbar from the window into the hash lanes. Each lane shifts the window down
// so that its segment's first byte is byte 0, selected by the one-hot head mask,
// and gets the segment's byte position and length from the head and tail masks.
module tok_xbar #(
  parameter LANES = `TOK_LANES
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 seg_valid,
  input  wire                 seg_last,
  input  wire                 seg_forced,
  input  wire                 seg_close,
  input  wire                 seg_window_end,
  input  wire [6:0]           seg_index,
  input  wire [63:0]          seg_data,
  input  wire [LANES-1:0]     seg_lane_valid,
  input  wire [LANES-1:0]     seg_lane_first,
  input  wire [LANES-1:0]     seg_lane_final,
  input  wire [8*LANES-1:0]   seg_lane_head,
  input  wire [8*LANES-1:0]   seg_lane_tail,
  output reg                  xb_valid,
  output reg                  xb_last,
  output reg                  xb_forced,
  output reg                  xb_close,
  output reg                  xb_window_end,
  output reg  [6:0]           xb_index,
  output reg  [LANES-1:0]     xb_lane_valid,
  output reg  [LANES-1:0]     xb_lane_first,
  output reg  [LANES-1:0]     xb_lane_final,
  output reg  [64*LANES-1:0]  xb_lane_bytes,
  output reg  [3*LANES-1:0]   xb_lane_pos,
  output reg  [4*LANES-1:0]   xb_lane_len
);

  // one-hot byte position to binary
  function [2:0] encode;
    input [7:0] onehot;
    begin
      encode[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
      encode[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
      encode[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
    end
  endfunction

  // OR of the eight bytes of a term vector
  function [7:0] or_bytes;
    input [63:0] terms;
    integer n;
    begin
      or_bytes = 8'h00;
      for (n = 0; n < 8; n = n + 1) begin
        or_bytes = or_bytes | terms[8*n +: 8];
      end
    end
  endfunction

  wire [64*LANES-1:0] lane_bytes;
  wire [3*LANES-1:0]  lane_pos;
  wire [4*LANES-1:0]  lane_len;

  genvar j;
  genvar i;
  genvar s;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : lane
      wire [7:0] head;
      wire [2:0] last;
      assign head = seg_lane_head[8*j +: 8];
      assign last = encode(seg_lane_tail[8*j +: 8]);

      // shift by the head position
      for (i = 0; i < 8; i = i + 1) begin : out_byte
        wire [63:0] terms;
        for (s = 0; s < 8; s = s + 1) begin : source
          if (s + i < 8) begin : in_window
            assign terms[8*s +: 8] = seg_data[8*(s+i) +: 8] & {8{head[s]}};
          end else begin : past_end
            assign terms[8*s +: 8] = 8'h00;
          end
        end
        assign lane_bytes[64*j+8*i +: 8] = or_bytes(terms);
      end

      assign lane_pos[3*j +: 3] = encode(head);
      assign lane_len[4*j +: 4] = {1'b0, last} - {1'b0, encode(head)} + 4'd1;
    end
  endgenerate

  // pass control
  always @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      xb_last <= 1'b0;
      xb_forced <= 1'b0;
      xb_close <= 1'b0;
      xb_window_end <= 1'b0;
      xb_lane_valid <= {LANES{1'b0}};
      xb_lane_first <= {LANES{1'b0}};
      xb_lane_final <= {LANES{1'b0}};
    end else begin
      xb_valid <= seg_valid;
      xb_last <= seg_last;
      xb_forced <= seg_forced;
      xb_close <= seg_close;
      xb_window_end <= seg_window_end;
      xb_lane_valid <= seg_lane_valid;
      xb_lane_first <= seg_lane_first;
      xb_lane_final <= seg_lane_final;
    end
  end

  // lane data
  always @(posedge clk) begin
    xb_index <= seg_index;
    xb_lane_bytes <= lane_bytes;
    xb_lane_pos <= lane_pos;
    xb_lane_len <= lane_len;
  end

endmodule
