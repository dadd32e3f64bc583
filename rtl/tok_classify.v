// Byte classes and case fold for one eight-byte window. Every byte is matched
// against whitespace, the eight delimiters, the quote and the escape byte on its
// raw value, and the class masks are made one-hot by priority (escape, quote,
// delimiter or whitespace) with null bytes clearing all of them.
module tok_classify (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  input  wire [7:0]  in_keep,
  input  wire        in_last,
  input  wire        in_forced,
  input  wire [63:0] cfg_delim,
  input  wire [7:0]  cfg_delim_en,
  input  wire [7:0]  cfg_quote,
  input  wire        cfg_quote_en,
  input  wire [7:0]  cfg_escape,
  input  wire        cfg_escape_en,
  input  wire        cfg_fold,
  output reg         cls_valid,
  output reg         cls_last,
  output reg         cls_forced,
  output reg  [63:0] cls_data,
  output reg  [7:0]  cls_sep,
  output reg  [7:0]  cls_quote,
  output reg  [7:0]  cls_escape,
  output reg  [7:0]  cls_null
);

  wire [63:0] folded;
  wire [7:0]  sep;
  wire [7:0]  quote;
  wire [7:0]  escape;
  wire [7:0]  null_byte;

  genvar b;
  genvar d;
  generate
    for (b = 0; b < 8; b = b + 1) begin : byte_class
      wire [7:0] value;
      wire       upper;
      wire       space;
      wire       is_escape;
      wire       is_quote;
      wire [7:0] delim_hit;
      wire       is_delim;

      assign value = in_data[8*b+7:8*b];

      // case fold
      assign upper = (value >= 8'h41) && (value <= 8'h5a);
      assign folded[8*b+7:8*b] = (cfg_fold && upper) ? (value | 8'h20) : value;

      // raw byte matches
      assign space = (value == 8'h20) || (value == 8'h09) || (value == 8'h0a) || (value == 8'h0d);
      assign is_escape = cfg_escape_en && (value == cfg_escape);
      assign is_quote = cfg_quote_en && (value == cfg_quote);
      for (d = 0; d < 8; d = d + 1) begin : delim_match
        assign delim_hit[d] = cfg_delim_en[d] && (value == cfg_delim[8*d+7:8*d]);
      end
      assign is_delim = |delim_hit;

      // priority and null mask
      assign null_byte[b] = ~in_keep[b];
      assign escape[b] = in_keep[b] && is_escape;
      assign quote[b] = in_keep[b] && is_quote && !is_escape;
      assign sep[b] = in_keep[b] && (is_delim || space) && !is_quote && !is_escape;
    end
  endgenerate

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
      cls_last <= 1'b0;
      cls_forced <= 1'b0;
      cls_sep <= 8'h00;
      cls_quote <= 8'h00;
      cls_escape <= 8'h00;
      cls_null <= 8'h00;
    end else begin
      cls_valid <= in_valid;
      cls_last <= in_last;
      cls_forced <= in_forced;
      cls_sep <= sep;
      cls_quote <= quote;
      cls_escape <= escape;
      cls_null <= null_byte;
    end
  end

  // data
  always @(posedge clk) begin
    if (!rst_n) begin
      cls_data <= 64'h0;
    end else begin
      cls_data <= folded;
    end
  end

endmodule
