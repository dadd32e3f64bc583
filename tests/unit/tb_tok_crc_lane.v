`timescale 1ns/1ps
module tb_tok_crc_lane;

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
  reg         seg_valid = 1'b0;
  reg  [63:0] seg_bytes = 64'h0;
  reg  [3:0]  seg_len = 4'd0;
  reg         seg_first = 1'b0;
  reg         seg_final = 1'b0;
  wire        crc_valid;
  wire [31:0] crc_value;
  wire [31:0] crc_state;

  // the continuation register of a tile is modelled by the lane's own state
  tok_crc_lane dut (
    .clk(stage_clk), .rst_n(rst_n),
    .seg_valid(seg_valid), .seg_bytes(seg_bytes), .seg_len(seg_len),
    .seg_first(seg_first), .seg_final(seg_final), .cont_state_in(crc_state),
    .crc_valid(crc_valid), .crc_value(crc_value), .crc_state(crc_state)
  );

  always #0.5 clk = ~clk;

  integer passed = 0;
  integer failed = 0;

  // bitwise CRC-32C
  reg [31:0] ref_crc;

  task ref_byte;
    input [7:0] value;
    integer i;
    begin
      ref_crc = ref_crc ^ {24'h0, value};
      for (i = 0; i < 8; i = i + 1) begin
        if (ref_crc[0]) ref_crc = (ref_crc >> 1) ^ 32'h82f63b78;
        else ref_crc = ref_crc >> 1;
      end
    end
  endtask

  // expected finals in order
  reg [31:0] expected [0:4095];
  integer    pushed = 0;
  integer    popped = 0;

  always @(posedge clk) begin
    if (rst_n && advance && crc_valid) begin
      if (popped >= pushed) begin
        failed = failed + 1;
        $display("FAIL unexpected result %h", crc_value);
      end else if (crc_value === expected[popped]) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL token %0d: crc %h, want %h", popped, crc_value, expected[popped]);
      end
      popped = popped + 1;
    end
  end

  // one segment, with random stalls before it is taken
  task send;
    input [63:0] bytes;
    input [3:0]  len;
    input        first;
    input        ends;
    begin
      seg_valid = 1'b1;
      seg_bytes = bytes;
      seg_len = len;
      seg_first = first;
      seg_final = ends;
      advance = ($unsigned($random) % 5 != 0);
      @(posedge clk);
      #0.1;
      while (!advance) begin
        advance = ($unsigned($random) % 5 != 0);
        @(posedge clk);
        #0.1;
      end
      seg_valid = 1'b0;
      seg_bytes = {$random, $random};
      seg_first = $random;
      seg_final = $random;
    end
  endtask

  task idle;
    begin
      advance = $random;
      @(posedge clk);
      #0.1;
    end
  endtask

  integer t;
  integer k;
  integer length;
  integer done;
  integer part;
  reg [7:0]  text [0:63];
  reg [63:0] bytes;

  initial begin
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // check value, as an 8-byte and a 1-byte segment
    expected[pushed] = 32'he3069283;
    pushed = pushed + 1;
    send("87654321", 4'd8, 1'b1, 1'b0);
    send({56'h0, "9"}, 4'd1, 1'b0, 1'b1);
    idle;
    idle;

    // random tokens in random segments
    for (t = 0; t < 2000; t = t + 1) begin
      length = 1 + $unsigned($random) % ((t % 3 == 0) ? 40 : 9);
      ref_crc = 32'hffffffff;
      for (k = 0; k < length; k = k + 1) begin
        text[k] = $random;
        ref_byte(text[k]);
      end
      expected[pushed] = ~ref_crc;
      pushed = pushed + 1;
      done = 0;
      while (done < length) begin
        part = 1 + $unsigned($random) % 8;
        if (part > length - done) part = length - done;
        bytes = {$random, $random};
        for (k = 0; k < part; k = k + 1) begin
          bytes[8*k +: 8] = text[done + k];
        end
        send(bytes, part, done == 0, done + part == length);
        done = done + part;
        if ($unsigned($random) % 4 == 0) idle;
      end
    end

    advance = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    if (popped == pushed) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %0d results for %0d tokens", popped, pushed);
    end

    if (failed == 0) $display("PASS tok_crc_lane");
    else $display("FAIL tok_crc_lane");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
