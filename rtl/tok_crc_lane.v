// CRC-32C of one token segment of one to eight bytes, in two stages. The CRC is
// linear, so the segment result is a data term (the CRC from a zero state) XOR a
// state term (the starting state advanced over seg_len zero bytes). Stage 6 moves
// the bytes to the end of an eight-byte word, where the leading zero bytes leave a
// zero state unchanged, so one 64-bit network serves every length. Stage 7 picks
// the starting state, advances it by the length and applies the final XOR. Only
// lane 0 can continue a token, so the other lanes are built with CONTINUES = 0,
// whose constant starting state folds the state term into a table of constants.
module tok_crc_lane #(
  parameter CONTINUES = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        seg_valid,
  input  wire [63:0] seg_bytes,
  input  wire [3:0]  seg_len,
  input  wire        seg_first,
  input  wire        seg_final,
  input  wire [31:0] cont_state_in,
  output reg         crc_valid,
  output reg  [31:0] crc_value,
  output reg  [31:0] crc_state
);

  localparam [31:0] POLY = 32'h82f63b78;

  // state advanced over count zero bytes
  function [31:0] crc_zero;
    input [31:0] state;
    input integer count;
    integer i;
    reg [31:0] c;
    begin
      c = state;
      for (i = 0; i < 8 * count; i = i + 1) begin
        c = c[0] ? ((c >> 1) ^ POLY) : (c >> 1);
      end
      crc_zero = c;
    end
  endfunction

  // CRC of eight bytes from a zero state
  function [31:0] crc_data;
    input [63:0] data;
    integer i;
    reg [31:0] c;
    begin
      c = 32'h0;
      for (i = 0; i < 64; i = i + 1) begin
        c = (c[0] ^ data[i]) ? ((c >> 1) ^ POLY) : (c >> 1);
      end
      crc_data = c;
    end
  endfunction

  // stage 6: align bytes to the word end
  reg [63:0] aligned;
  always @(*) begin
    case (seg_len)
      4'd1: aligned = {seg_bytes[7:0], 56'h0};
      4'd2: aligned = {seg_bytes[15:0], 48'h0};
      4'd3: aligned = {seg_bytes[23:0], 40'h0};
      4'd4: aligned = {seg_bytes[31:0], 32'h0};
      4'd5: aligned = {seg_bytes[39:0], 24'h0};
      4'd6: aligned = {seg_bytes[47:0], 16'h0};
      4'd7: aligned = {seg_bytes[55:0], 8'h0};
      default: aligned = seg_bytes;
    endcase
  end

  // Both terms are linear, so each result bit is the parity of the input bits
  // under a constant mask. Writing them as masked parities gives balanced XOR
  // trees, where the bit-serial functions would leave long chains in the
  // continuation loop.
  function [63:0] data_mask;
    input integer result_bit;
    integer i;
    reg [31:0] c;
    begin
      for (i = 0; i < 64; i = i + 1) begin
        c = crc_data(64'h1 << i);
        data_mask[i] = c[result_bit];
      end
    end
  endfunction

  function [31:0] zero_mask;
    input integer count;
    input integer result_bit;
    integer i;
    reg [31:0] c;
    begin
      for (i = 0; i < 32; i = i + 1) begin
        c = crc_zero(32'h1 << i, count);
        zero_mask[i] = c[result_bit];
      end
    end
  endfunction

  wire [31:0] data_term;

  genvar o;
  generate
    for (o = 0; o < 32; o = o + 1) begin : data_bit
      localparam [63:0] MASK = data_mask(o);
      assign data_term[o] = ^(aligned & MASK);
    end
  endgenerate

  reg        term_valid;
  reg        term_first;
  reg        term_final;
  reg [3:0]  term_len;
  reg [31:0] term_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_final <= 1'b0;
      term_len <= 4'd0;
    end else begin
      term_valid <= seg_valid;
      term_first <= seg_first;
      term_final <= seg_final;
      term_len <= seg_len;
    end
  end

  always @(posedge clk) begin
    term_data <= data_term;
  end

  // stage 7: state term
  wire [31:0] start_state;
  assign start_state = (term_first || CONTINUES == 0) ? 32'hffffffff : cont_state_in;

  wire [31:0] state_term;

  generate
    for (o = 0; o < 32; o = o + 1) begin : state_bit
      localparam [31:0] MASK_1 = zero_mask(1, o);
      localparam [31:0] MASK_2 = zero_mask(2, o);
      localparam [31:0] MASK_3 = zero_mask(3, o);
      localparam [31:0] MASK_4 = zero_mask(4, o);
      localparam [31:0] MASK_5 = zero_mask(5, o);
      localparam [31:0] MASK_6 = zero_mask(6, o);
      localparam [31:0] MASK_7 = zero_mask(7, o);
      localparam [31:0] MASK_8 = zero_mask(8, o);
      reg [31:0] mask;

      always @(*) begin
        case (term_len)
          4'd1: mask = MASK_1;
          4'd2: mask = MASK_2;
          4'd3: mask = MASK_3;
          4'd4: mask = MASK_4;
          4'd5: mask = MASK_5;
          4'd6: mask = MASK_6;
          4'd7: mask = MASK_7;
          default: mask = MASK_8;
        endcase
      end

      assign state_term[o] = ^(start_state & mask);
    end
  endgenerate

  wire [31:0] next_state;
  assign next_state = state_term ^ term_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      crc_valid <= 1'b0;
      crc_value <= 32'h0;
      crc_state <= 32'hffffffff;
    end else begin
      crc_valid <= term_valid & term_final;
      if (term_valid) begin
        crc_value <= ~next_state;
        crc_state <= next_state;
      end
    end
  end

endmodule
