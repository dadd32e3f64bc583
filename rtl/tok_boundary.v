// Token masks for one window with the quote and escape state carried between
// windows. The escape chain depends only on the escape masks, so it is a short
// unrolled chain, and the quoted state at each byte is the carried state XOR the
// prefix parity of the unescaped quotes before it. The carried state is three
// flops (quoted, escape pending, token open) and TLAST clears all of them.
module tok_boundary (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        advance,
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
  output reg         state_quoted,
  output reg         state_escape,
  output reg         state_open
);

  // escape pending before each byte
  wire [8:0] escaped;
  assign escaped[0] = state_escape;
  assign escaped[1] = cls_escape[0] & ~escaped[0];
  assign escaped[2] = cls_escape[1] & ~escaped[1];
  assign escaped[3] = cls_escape[2] & ~escaped[2];
  assign escaped[4] = cls_escape[3] & ~escaped[3];
  assign escaped[5] = cls_escape[4] & ~escaped[4];
  assign escaped[6] = cls_escape[5] & ~escaped[5];
  assign escaped[7] = cls_escape[6] & ~escaped[6];
  assign escaped[8] = cls_escape[7] & ~escaped[7];

  // quote toggles and quoted state before each byte
  wire [7:0] toggle;
  wire [8:0] quoted;
  assign toggle = cls_quote & ~escaped[7:0];
  assign quoted[0] = state_quoted;
  assign quoted[1] = state_quoted ^ toggle[0];
  assign quoted[2] = state_quoted ^ toggle[0] ^ toggle[1];
  assign quoted[3] = state_quoted ^ (^toggle[2:0]);
  assign quoted[4] = state_quoted ^ (^toggle[3:0]);
  assign quoted[5] = state_quoted ^ (^toggle[4:0]);
  assign quoted[6] = state_quoted ^ (^toggle[5:0]);
  assign quoted[7] = state_quoted ^ (^toggle[6:0]);
  assign quoted[8] = state_quoted ^ (^toggle[7:0]);

  // token bytes
  wire [7:0] tok;
  assign tok = ~cls_null & (escaped[7:0] | cls_escape | (~cls_quote & (~cls_sep | quoted[7:0])));

  // start and end masks
  wire [7:0] start;
  wire [7:0] finish;
  assign start = tok & ~{tok[6:0], state_open};
  assign finish = tok & ~{~cls_last, tok[7:1]};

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
    end else if (advance) begin
      bnd_valid <= cls_valid;
      bnd_last <= cls_last;
      bnd_forced <= cls_forced;
      bnd_tok <= tok & {8{cls_valid}};
      bnd_start <= start & {8{cls_valid}};
      bnd_end <= finish & {8{cls_valid}};
      bnd_cont_in <= cls_valid & state_open & tok[0];
      bnd_close_prev <= cls_valid & state_open & ~tok[0];
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      bnd_data <= cls_data;
    end
  end

  // carried state
  always @(posedge clk) begin
    if (!rst_n) begin
      state_quoted <= 1'b0;
      state_escape <= 1'b0;
      state_open <= 1'b0;
    end else if (advance && cls_valid) begin
      state_quoted <= quoted[8] & ~cls_last;
      state_escape <= escaped[8] & ~cls_last;
      state_open <= tok[7] & ~cls_last;
    end
  end

endmodule
