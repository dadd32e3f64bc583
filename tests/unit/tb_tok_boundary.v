`timescale 1ns/1ps
module tb_tok_boundary;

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
  reg         cls_valid = 1'b0;
  reg         cls_last = 1'b0;
  reg         cls_forced = 1'b0;
  reg  [63:0] cls_data = 64'h0;
  reg  [7:0]  cls_sep = 8'h0;
  reg  [7:0]  cls_quote = 8'h0;
  reg  [7:0]  cls_escape = 8'h0;
  reg  [7:0]  cls_null = 8'h0;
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

  tok_boundary dut (
    .clk(stage_clk), .rst_n(rst_n),
    .cls_valid(cls_valid), .cls_last(cls_last), .cls_forced(cls_forced), .cls_data(cls_data),
    .cls_sep(cls_sep), .cls_quote(cls_quote), .cls_escape(cls_escape), .cls_null(cls_null),
    .bnd_valid(bnd_valid), .bnd_last(bnd_last), .bnd_forced(bnd_forced), .bnd_data(bnd_data),
    .bnd_tok(bnd_tok), .bnd_start(bnd_start), .bnd_end(bnd_end),
    .bnd_cont_in(bnd_cont_in), .bnd_close_prev(bnd_close_prev),
    .state_quoted(state_quoted), .state_escape(state_escape), .state_open(state_open)
  );

  always #0.5 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  // reference state, byte by byte as the rules read
  reg       ref_quoted = 1'b0;
  reg       ref_escape = 1'b0;
  reg       ref_open = 1'b0;
  reg [7:0] exp_tok;
  reg [7:0] exp_start;
  reg [7:0] exp_end;
  reg       exp_cont;
  reg       exp_close;

  task reference;
    integer b;
    reg q;
    reg e;
    reg prev;
    begin
      q = ref_quoted;
      e = ref_escape;
      for (b = 0; b < 8; b = b + 1) begin
        if (cls_null[b]) begin
          exp_tok[b] = 1'b0;
          e = 1'b0;
        end else if (e) begin
          exp_tok[b] = 1'b1;
          e = 1'b0;
        end else if (cls_escape[b]) begin
          exp_tok[b] = 1'b1;
          e = 1'b1;
        end else if (cls_quote[b]) begin
          exp_tok[b] = 1'b0;
          q = ~q;
        end else if (cls_sep[b]) begin
          exp_tok[b] = q;
        end else begin
          exp_tok[b] = 1'b1;
        end
      end
      prev = ref_open;
      for (b = 0; b < 8; b = b + 1) begin
        exp_start[b] = exp_tok[b] && !prev;
        prev = exp_tok[b];
      end
      for (b = 0; b < 7; b = b + 1) begin
        exp_end[b] = exp_tok[b] && !exp_tok[b+1];
      end
      exp_end[7] = exp_tok[7] && cls_last;
      exp_cont = ref_open && exp_tok[0];
      exp_close = ref_open && !exp_tok[0];
      if (!cls_valid) begin
        exp_tok = 8'h0;
        exp_start = 8'h0;
        exp_end = 8'h0;
        exp_cont = 1'b0;
        exp_close = 1'b0;
      end
      if (cls_valid && advance) begin
        ref_quoted = cls_last ? 1'b0 : q;
        ref_escape = cls_last ? 1'b0 : e;
        ref_open = cls_last ? 1'b0 : exp_tok[7];
      end
    end
  endtask

  // one class per byte, mix weighted by mode
  task random_window;
    input integer mode;
    integer b;
    integer r;
    begin
      cls_sep = 8'h0;
      cls_quote = 8'h0;
      cls_escape = 8'h0;
      cls_null = 8'h0;
      for (b = 0; b < 8; b = b + 1) begin
        r = $unsigned($random) % 16;
        if (mode == 1 && r < 8) r = 12;
        if (r < 2) cls_null[b] = 1'b1;
        else if (r < 5) cls_escape[b] = 1'b1;
        else if (r < 7) cls_quote[b] = 1'b1;
        else if (r < 11) cls_sep[b] = 1'b1;
      end
      cls_data = {$random, $random};
      cls_valid = ($unsigned($random) % 8 != 0);
      cls_last = ($unsigned($random) % 6 == 0);
      cls_forced = $random;
      advance = ($unsigned($random) % 8 != 0);
    end
  endtask

  task check;
    input integer n;
    reg ok;
    begin
      reference;
      @(posedge clk);
      #0.1;
      if (advance) begin
        ok = (bnd_valid === cls_valid) && (bnd_last === cls_last) && (bnd_forced === cls_forced)
          && (bnd_data === cls_data) && (bnd_tok === exp_tok) && (bnd_start === exp_start)
          && (bnd_end === exp_end) && (bnd_cont_in === exp_cont) && (bnd_close_prev === exp_close)
          && (state_quoted === ref_quoted) && (state_escape === ref_escape) && (state_open === ref_open);
        if (ok) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          $display("FAIL window %0d sep %b quote %b esc %b null %b: tok %b/%b start %b/%b end %b/%b cont %b/%b close %b/%b",
            n, cls_sep, cls_quote, cls_escape, cls_null, bnd_tok, exp_tok, bnd_start, exp_start,
            bnd_end, exp_end, bnd_cont_in, exp_cont, bnd_close_prev, exp_close);
        end
      end
    end
  endtask

  // directed window, bytes given from byte 7 down to byte 0
  // classes: n null, e escape, q quote, s separator, t token byte
  task directed;
    input [63:0] classes;
    input        last;
    input [7:0]  want_tok;
    input [8*24-1:0] name;
    integer b;
    reg [7:0] c;
    begin
      cls_sep = 8'h0;
      cls_quote = 8'h0;
      cls_escape = 8'h0;
      cls_null = 8'h0;
      for (b = 0; b < 8; b = b + 1) begin
        c = classes[8*b +: 8];
        cls_null[b] = (c == "n");
        cls_escape[b] = (c == "e");
        cls_quote[b] = (c == "q");
        cls_sep[b] = (c == "s");
      end
      cls_valid = 1'b1;
      cls_last = last;
      advance = 1'b1;
      check(-1);
      if (bnd_tok === want_tok) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL directed %0s: tok %b, want %b", name, bnd_tok, want_tok);
      end
    end
  endtask

  integer n;

  initial begin
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // directed cases
    directed("sttsttts", 1'b0, 8'b01101110, "plain tokens");
    directed("sssstqet", 1'b0, 8'b00001111, "escaped quote");
    directed("tstqtstq", 1'b0, 8'b10101110, "quoted separator");
    directed("qttsqtts", 1'b0, 8'b01110110, "quote closes");
    directed("ssssneee", 1'b0, 8'b00000111, "escape run");
    directed("esssssss", 1'b0, 8'b10000000, "escape at end");
    directed("sssssssq", 1'b0, 8'b00000001, "escape carried");
    directed("tttttttq", 1'b1, 8'b11111110, "quote then last");
    directed("ttttttts", 1'b0, 8'b11111110, "last cleared quote");
    directed("esssssss", 1'b0, 8'b10000000, "escape before null");
    directed("sssssssn", 1'b0, 8'b00000000, "null clears escape");
    directed("ssssssst", 1'b0, 8'b00000001, "after null");

    // random traffic
    for (n = 0; n < 20000; n = n + 1) begin
      random_window((n / 1000) % 2);
      check(n);
    end

    // reset clears the carried state
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    if (state_quoted === 1'b0 && state_escape === 1'b0 && state_open === 1'b0 && bnd_valid === 1'b0) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL reset");
    end

    if (failed == 0) $display("PASS tok_boundary");
    else $display("FAIL tok_boundary");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
