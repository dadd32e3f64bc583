`include "tok_defs.vh"
// Token masks for one window with the quote and escape state carried between
// windows. The escape chain and the prefix parity of the unescaped quotes are
// computed for both values of the carried escape bit, and the carried state then
// only selects and flips them. The carried state is three flops (quoted, escape
// pending, token open) and TLAST clears all of them.
module tok_boundary #(
  parameter LANES = `TOK_LANES
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cls_valid,
  input  wire        cls_last,
  input  wire        cls_forced,
  input  wire [63:0] cls_data,
  input  wire [7:0]  cls_sep,
  input  wire [7:0]  cls_quote,
  input  wire [7:0]  cls_escape,
  input  wire [7:0]  cls_null,
  output reg         bnd_valid,
  output reg         bnd_last,
  output reg         bnd_forced,
  output reg  [63:0] bnd_data,
  output reg  [7:0]  bnd_tok,
  output reg  [7:0]  bnd_start,
  output reg  [7:0]  bnd_end,
  output reg         bnd_cont_in,
  output reg         bnd_close_prev,
  output reg         bnd_split,
  output reg         state_quoted,
  output reg         state_escape,
  output reg         state_open
);

  // escape pending before each byte, for a clear and a set carried escape
  wire [8:0] escaped_clear;
  wire [8:0] escaped_set;
  assign escaped_clear[0] = 1'b0;
  assign escaped_set[0] = 1'b1;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : escape_chain
      assign escaped_clear[b+1] = cls_escape[b] & ~escaped_clear[b];
      assign escaped_set[b+1] = cls_escape[b] & ~escaped_set[b];
    end
  endgenerate

  // quote parity before each byte, for both carried escape values
  wire [7:0] toggle_clear;
  wire [7:0] toggle_set;
  wire [8:0] parity_clear;
  wire [8:0] parity_set;
  assign toggle_clear = cls_quote & ~escaped_clear[7:0];
  assign toggle_set = cls_quote & ~escaped_set[7:0];
  assign parity_clear[0] = 1'b0;
  assign parity_set[0] = 1'b0;

  generate
    for (b = 0; b < 8; b = b + 1) begin : quote_parity
      assign parity_clear[b+1] = parity_clear[b] ^ toggle_clear[b];
      assign parity_set[b+1] = parity_set[b] ^ toggle_set[b];
    end
  endgenerate

  // The carried state only selects between the two precomputed chains, so the
  // window-rate loop through state_escape and state_quoted is a mux and an XOR.
  wire [8:0] escaped;
  wire [8:0] quoted;
  assign escaped = state_escape ? escaped_set : escaped_clear;
  assign quoted = {9{state_quoted}} ^ (state_escape ? parity_set : parity_clear);

  // token bytes
  wire [7:0] tok;
  assign tok = ~cls_null & (escaped[7:0] | cls_escape | (~cls_quote & (~cls_sep | quoted[7:0])));

  // start and end masks
  wire [7:0] start;
  wire [7:0] finish;
  assign start = tok & ~{tok[6:0], state_open};
  assign finish = tok & ~{~cls_last, tok[7:1]};

  // A window needs a second segment pass when it has more segments than lanes,
  // or when a TLAST window ends five tokens. The flag is registered here so that
  // the front stall is a function of flops only.
  wire [3:0] segments;
  wire       five_ends;
  assign segments = {3'b0, start[0] | (state_open & tok[0])} + {3'b0, start[1]} + {3'b0, start[2]} + {3'b0, start[3]}
                  + {3'b0, start[4]} + {3'b0, start[5]} + {3'b0, start[6]} + {3'b0, start[7]};
  assign five_ends = state_open && !tok[0] && (finish == 8'b10101010);

  // window outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      bnd_valid <= 1'b0;
      bnd_last <= 1'b0;
      bnd_forced <= 1'b0;
      bnd_tok <= 8'h00;
      bnd_start <= 8'h00;
      bnd_end <= 8'h00;
      bnd_cont_in <= 1'b0;
      bnd_close_prev <= 1'b0;
      bnd_split <= 1'b0;
      bnd_data <= 64'h0;
    end else begin
      bnd_valid <= cls_valid;
      bnd_last <= cls_last;
      bnd_forced <= cls_forced;
      bnd_tok <= tok & {8{cls_valid}};
      bnd_start <= start & {8{cls_valid}};
      bnd_end <= finish & {8{cls_valid}};
      bnd_cont_in <= cls_valid & state_open & tok[0];
      bnd_close_prev <= cls_valid & state_open & ~tok[0];
      bnd_split <= cls_valid && ((segments > LANES) || five_ends);
      bnd_data <= cls_data;
    end
  end

  // carried state
  always @(posedge clk) begin
    if (!rst_n) begin
      state_quoted <= 1'b0;
      state_escape <= 1'b0;
      state_open <= 1'b0;
    end else if (cls_valid) begin
      state_quoted <= quoted[8] & ~cls_last;
      state_escape <= escaped[8] & ~cls_last;
      state_open <= tok[7] & ~cls_last;
    end
  end

endmodule
