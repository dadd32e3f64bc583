`timescale 1ns/1ps
module tb_tok_classify;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         advance = 1'b1;

  // stage clock, held while advance is low and open in reset, as the tile's
  // clock gates do
  reg advance_latched = 1'b1;
  always @(clk or advance or rst_n) begin
    if (!clk) begin
      advance_latched = advance || !rst_n;
    end
  end
  wire stage_clk = clk & advance_latched;
  reg         in_valid = 1'b0;
  reg  [63:0] in_data = 64'h0;
  reg  [7:0]  in_keep = 8'h0;
  reg         in_last = 1'b0;
  reg         in_forced = 1'b0;
  reg  [63:0] cfg_delim = 64'h0;
  reg  [7:0]  cfg_delim_en = 8'h0;
  reg  [7:0]  cfg_quote = 8'h22;
  reg         cfg_quote_en = 1'b1;
  reg  [7:0]  cfg_escape = 8'h5c;
  reg         cfg_escape_en = 1'b1;
  reg         cfg_fold = 1'b0;
  wire        cls_valid;
  wire        cls_last;
  wire        cls_forced;
  wire [63:0] cls_data;
  wire [7:0]  cls_sep;
  wire [7:0]  cls_quote;
  wire [7:0]  cls_escape;
  wire [7:0]  cls_null;

  tok_classify dut (
    .clk(stage_clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_data(in_data), .in_keep(in_keep), .in_last(in_last), .in_forced(in_forced),
    .cfg_delim(cfg_delim), .cfg_delim_en(cfg_delim_en), .cfg_quote(cfg_quote), .cfg_quote_en(cfg_quote_en),
    .cfg_escape(cfg_escape), .cfg_escape_en(cfg_escape_en), .cfg_fold(cfg_fold),
    .cls_valid(cls_valid), .cls_last(cls_last), .cls_forced(cls_forced), .cls_data(cls_data),
    .cls_sep(cls_sep), .cls_quote(cls_quote), .cls_escape(cls_escape), .cls_null(cls_null)
  );

  always #0.5 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  // expected values
  reg [63:0] exp_data;
  reg [7:0]  exp_sep;
  reg [7:0]  exp_quote;
  reg [7:0]  exp_escape;
  reg [7:0]  exp_null;

  task reference;
    integer b;
    integer d;
    reg [7:0] v;
    reg delim;
    begin
      for (b = 0; b < 8; b = b + 1) begin
        v = in_data[8*b +: 8];
        exp_data[8*b +: 8] = (cfg_fold && v >= "A" && v <= "Z") ? v + 8'd32 : v;
        delim = 1'b0;
        for (d = 0; d < 8; d = d + 1) begin
          if (cfg_delim_en[d] && cfg_delim[8*d +: 8] == v) delim = 1'b1;
        end
        exp_sep[b] = 1'b0;
        exp_quote[b] = 1'b0;
        exp_escape[b] = 1'b0;
        exp_null[b] = 1'b0;
        if (!in_keep[b]) exp_null[b] = 1'b1;
        else if (cfg_escape_en && v == cfg_escape) exp_escape[b] = 1'b1;
        else if (cfg_quote_en && v == cfg_quote) exp_quote[b] = 1'b1;
        else if (delim) exp_sep[b] = 1'b1;
        else if (v == 8'h20 || v == 8'h09 || v == 8'h0a || v == 8'h0d) exp_sep[b] = 1'b1;
      end
    end
  endtask

  function [7:0] pick_byte;
    input integer r;
    begin
      case (r % 10)
        0: pick_byte = 8'h20;
        1: pick_byte = cfg_quote;
        2: pick_byte = cfg_escape;
        3: pick_byte = cfg_delim[8*((r / 10) % 8) +: 8];
        4: pick_byte = 8'h41 + (r / 10) % 26;
        5: pick_byte = 8'h09 + (r / 10) % 5;
        6: pick_byte = 8'h40 + (r / 10) % 28;
        default: pick_byte = $random;
      endcase
    end
  endfunction

  integer n;
  integer b;
  reg ok;

  initial begin
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (n = 0; n < 2000; n = n + 1) begin
      // new configuration every 100 windows
      if (n % 100 == 0) begin
        cfg_delim = {$random, $random};
        cfg_delim[7:0] = 8'h2c;
        cfg_delim[15:8] = 8'h22;
        cfg_delim_en = $random;
        cfg_quote = (n % 200 == 0) ? 8'h22 : $random;
        cfg_quote_en = $random;
        cfg_escape = (n % 300 == 0) ? 8'h22 : 8'h5c;
        cfg_escape_en = $random;
        cfg_fold = $random;
      end
      for (b = 0; b < 8; b = b + 1) begin
        in_data[8*b +: 8] = pick_byte($unsigned($random));
      end
      in_keep = ($random % 4 == 0) ? $random : 8'hff;
      in_valid = $random;
      in_last = $random;
      in_forced = $random;
      advance = ($random % 8 != 0);
      reference;
      @(posedge clk);
      #0.1;
      if (advance) begin
        ok = (cls_valid === in_valid) && (cls_last === in_last) && (cls_forced === in_forced)
          && (cls_data === exp_data) && (cls_sep === exp_sep) && (cls_quote === exp_quote)
          && (cls_escape === exp_escape) && (cls_null === exp_null);
        if (ok) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          $display("FAIL window %0d data %h keep %h sep %h/%h quote %h/%h escape %h/%h null %h/%h", n, in_data, in_keep,
            cls_sep, exp_sep, cls_quote, exp_quote, cls_escape, exp_escape, cls_null, exp_null);
        end
      end
    end

    // stall holds the register
    advance = 1'b0;
    in_data = ~in_data;
    @(posedge clk);
    #0.1;
    if (cls_data === exp_data) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL stall did not hold data");
    end

    // reset clears control
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (cls_valid === 1'b0 && cls_sep === 8'h0 && cls_null === 8'h0) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL reset");
    end

    if (failed == 0) $display("PASS tok_classify");
    else $display("FAIL tok_classify");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
