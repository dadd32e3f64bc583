// Shift through every scan chain of tok_tile or tok_top
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 61;
`else
  localparam int CHAINS = 6;
`endif
  localparam int LIMIT = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire [7:0] s_axis_tready;
  wire [2047:0] m_desc_data;
  wire [31:0] m_desc_keep;
  wire [7:0] m_desc_valid;
  wire [7:0] txt_rvalid;
  wire [511:0] txt_rdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire tok_pwr_req;

  // Shift mode runs both clocks at 10 ns, so pclk is taken from the same source.
  tok_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(512'h0),
    .s_axis_tkeep(64'h0),
    .s_axis_tlast(8'h0),
    .s_axis_tvalid(8'h0),
    .s_axis_tready(s_axis_tready),
    .m_desc_data(m_desc_data),
    .m_desc_keep(m_desc_keep),
    .m_desc_valid(m_desc_valid),
    .m_desc_ready(8'h0),
    .txt_ren(8'h0),
    .txt_raddr(48'h0),
    .txt_rvalid(txt_rvalid),
    .txt_rdata(txt_rdata),
    .pclk(clk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tok_pwr_req(tok_pwr_req),
    .tok_pwr_good(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire in_ready;
  wire [1:0] in_room;
  wire desc_valid;
  wire [255:0] desc_data;
  wire [3:0] desc_keep;
  wire txt_w_valid;
  wire [5:0] txt_w_entry;
  wire [63:0] txt_w_data;
  wire idle;

  tok_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_delim(64'h0),
    .cfg_delim_en(8'h0),
    .cfg_quote(8'h0),
    .cfg_quote_en(1'b0),
    .cfg_escape(8'h0),
    .cfg_escape_en(1'b0),
    .cfg_fold(1'b0),
    .in_valid(1'b0),
    .in_data(64'h0),
    .in_keep(8'h0),
    .in_last(1'b0),
    .in_forced(1'b0),
    .in_ready(in_ready),
    .in_room(in_room),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_keep(desc_keep),
    .desc_ready(1'b0),
    .acc_valid(1'b0),
    .txt_w_valid(txt_w_valid),
    .txt_w_entry(txt_w_entry),
    .txt_w_data(txt_w_data),
    .idle(idle)
  );
`endif

  // traced lengths and inversions, -1 where the trace failed
  int traced_length [CHAINS];
  int traced_parity [CHAINS];

  logic [LIMIT-1:0] pattern [CHAINS];
  logic [LIMIT-1:0] seen [CHAINS];
  logic [CHAINS-1:0] flushed;
  int longest;
  int flush_cycles;
  int load_cycles;
  int errors = 0;

  task automatic read_trace(string path);
    int file;
    int index;
    int length;
    int parity;
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced_length[chain] = -1;
      traced_parity[chain] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      errors++;
      return;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, parity) == 3) begin
      traced_length[index] = length;
      traced_parity[index] = parity;
    end
    $fclose(file);
  endtask

  // one shift edge: scan_in settles mid-cycle and scan_out is sampled just before the edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    scan_in = bits;
    #4.0;
    sample = scan_out;
    #1.0;
    clk = 1'b1;
    #5.0;
    clk = 1'b0;
  endtask

  initial begin
    string trace_path;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sample;
    int unsigned seed;
    int length;
    int expected;
    int wrong;
    int first_wrong;

    if (!$value$plusargs("trace=%s", trace_path)) begin
      trace_path = "chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h5CA7_1E55;
    end
    read_trace(trace_path);

    // Flush long enough for the longest traced chain, or for the specification's 800 when a trace failed.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (traced_length[chain] < 0) begin
        longest = longest > 800 ? longest : 800;
      end else if (traced_length[chain] > longest) begin
        longest = traced_length[chain];
      end
    end
    if (2 * (longest + 16) > LIMIT) begin
      $display("ERROR a traced chain of %0d flops is longer than this testbench shifts", longest);
      errors++;
      longest = LIMIT / 2 - 16;
    end
    flush_cycles = longest + 16;
    load_cycles = 2 * flush_cycles;

    // flush with zeros
    for (int cycle = 0; cycle < flush_cycles; cycle++) begin
      shift('0, sample);
    end
    #4.0;
    flushed = scan_out;

    // Load and unload a pseudo-random pattern whose first bit is 1, so its arrival marks the length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < load_cycles; cycle++) begin
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        pattern[chain][cycle] = cycle == 0 ? 1'b1 : seed[7];
      end
    end
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern[chain][cycle];
      end
      shift(bits, sample);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = sample[chain];
      end
    end

    // judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      wrong = 0;
      first_wrong = -1;
      if (flushed[chain] !== 1'b0 && flushed[chain] !== 1'b1) begin
        $display("chain %0d: FAIL, still %b after %0d zeros", chain, flushed[chain], flush_cycles);
        errors++;
        continue;
      end
      for (int cycle = 0; cycle < load_cycles; cycle++) begin
        if (seen[chain][cycle] !== flushed[chain]) begin
          length = cycle;
          break;
        end
      end
      if (length < 0 || 2 * length > load_cycles) begin
        $display("chain %0d: FAIL, the first bit did not come out in %0d cycles", chain, load_cycles);
        errors++;
        continue;
      end
      for (int cycle = length; cycle < load_cycles; cycle++) begin
        expected = pattern[chain][cycle - length] ^ flushed[chain];
        if (seen[chain][cycle] !== 1'(expected)) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle - length;
          end
        end
      end
      if (wrong > 0) begin
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong, first at bit %0d", chain, length, wrong,
                 load_cycles - length, first_wrong);
        errors++;
      end else if (traced_length[chain] != length) begin
        $display("chain %0d: FAIL, %0d flops shifted but the netlist trace gave %0d", chain, length,
                 traced_length[chain]);
        errors++;
      end else if (traced_parity[chain] != int'(flushed[chain])) begin
        $display("chain %0d: FAIL, inversion %0d shifted but the netlist trace gave %0d", chain, flushed[chain],
                 traced_parity[chain]);
        errors++;
      end else if (flushed[chain]) begin
        $display("chain %0d: length %0d, inverting, %0d bits unloaded", chain, length, load_cycles - length);
      end else begin
        $display("chain %0d: length %0d, not inverting, %0d bits unloaded", chain, length, load_cycles - length);
      end
    end
    $display("shift cycles %0d", flush_cycles + load_cycles);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
