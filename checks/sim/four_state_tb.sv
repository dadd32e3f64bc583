// Four-state power cycle of the tiles on the gate-level netlists
`timescale 1ns/1ps

module four_state_tb;

  localparam int STREAMS = 8;
  localparam int BEAT_SLOTS = 128;
  localparam int DESC_SLOTS = 256;
  localparam int INFO_WORDS = 8;
  localparam int BOARD_RISE = 20;
  localparam int POWER_RETURN = 10;
  localparam int LOSS_AFTER_BEATS = 24;

  // The interface notes give the board's notice before VDD_TOK leaves its range.
  real notice_ns = 10.0;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_PWR_CTRL = 12'h00C;
  localparam logic [11:0] REG_PWR_STATUS = 12'h010;
  localparam logic [11:0] REG_PWR_SETTLE = 12'h014;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic [7:0] s_axis_tlast = '0;
  logic [7:0] s_axis_tvalid = '0;
  wire [7:0] s_axis_tready;
  wire [2047:0] m_desc_data;
  wire [31:0] m_desc_keep;
  wire [7:0] m_desc_valid;
  logic [7:0] m_desc_ready = '0;
  logic [7:0] txt_ren = '0;
  logic [47:0] txt_raddr = '0;
  wire [7:0] txt_rvalid;
  wire [511:0] txt_rdata;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire tok_pwr_req;
  logic tok_pwr_good = 1'b0;
  logic [60:0] scan_in = '0;
  wire [60:0] scan_out;

  tok_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_desc_data(m_desc_data),
    .m_desc_keep(m_desc_keep),
    .m_desc_valid(m_desc_valid),
    .m_desc_ready(m_desc_ready),
    .txt_ren(txt_ren),
    .txt_raddr(txt_raddr),
    .txt_rvalid(txt_rvalid),
    .txt_rdata(txt_rdata),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tok_pwr_req(tok_pwr_req),
    .tok_pwr_good(tok_pwr_good),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // generated from the netlists
  `include "top_state.vh"
  `include "tile_state.vh"

  // clocks, pclk offset so that its edges never meet clk's
  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // cases from the model
  logic [95:0] beat_mem [0:STREAMS*2*BEAT_SLOTS-1];
  logic [63:0] fold_mem [0:STREAMS*2*BEAT_SLOTS-1];
  logic [63:0] desc_mem [0:STREAMS*2*DESC_SLOTS-1];
  logic [31:0] info_mem [0:STREAMS*INFO_WORDS-1];

  function automatic int info(int stream, int index);
    return int'(info_mem[stream * INFO_WORDS + index]);
  endfunction

  // bench state
  int errors = 0;
  longint cycle = 0;
  bit control_check = 1'b0;
  bit apb_check = 1'b0;
  bit finished = 1'b0;
  bit output_check = 1'b0;
  bit register_check = 1'b0;
  bit tile_power = 1'b0;
  bit board_loss = 1'b0;
  int req_high = 0;
  int phase [STREAMS];
  int next_beat [STREAMS];
  int beat_index [STREAMS];
  int gap_left [STREAMS];
  int beats_total [STREAMS];
  int expect_index [STREAMS];
  int delivered_before [STREAMS];
  bit stream_on [STREAMS];
  bit hold_ready [STREAMS];
  int unsigned random_state = 32'h1F2E_3D4C;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // $isunknown of a concatenation is not reliable in Icarus, so a reduction XOR finds unknown bits instead.
  `define is_unknown(value) ((^(value)) === 1'bx)

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= 20 && !finished) begin
      finish();
    end
  endtask

  task automatic finish();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  endtask

  // The power loss must reach every flop of a tile, which tile 0 stands for.
  task automatic check_tile_lost(string when);
    int known;
    known = 0;
    for (int index = 0; index < TILE_WATCHED; index++) begin
      known += tile_state[index] !== 1'bx;
    end
    if (known > 0) begin
      fail($sformatf("%0d flops of tile 0 still known %s", known, when));
    end
  endtask

  function automatic logic [7:0] links_unknown();
    for (int link = 0; link < STREAMS; link++) begin
      links_unknown[link] = `is_unknown(m_desc_data[256*link +: 256]);
    end
  endfunction

  // Unknown top flops, listed once each
  bit reported [TOP_FLOPS];

  task automatic check_top_state(string when);
    int shown;
    if (!`is_unknown(top_state)) begin
      return;
    end
    shown = 0;
    for (int index = 0; index < TOP_FLOPS; index++) begin
      if (`is_unknown(top_state[index]) && !reported[index]) begin
        reported[index] = 1'b1;
        if (shown < 8) begin
          fail($sformatf("top register %s is %b %s", top_flop_name[index], top_state[index], when));
        end
        shown++;
      end
    end
  endtask

  function automatic int unknown_top_flops(bit show);
    int count;
    count = 0;
    for (int index = 0; index < TOP_FLOPS; index++) begin
      if (`is_unknown(top_state[index])) begin
        if (show && count < 4) begin
          $display("  %s", top_flop_name[index]);
        end
        count++;
      end
    end
    return count;
  endfunction

  // Power loss of the tile column: every tile flop and latch goes unknown, and so does every tile output for
  // as long as VDD_TOK is away.
  task automatic tile_power_off();
    tile_power = 1'b0;
    tile_state_unknown();
    `define TILE_OUTPUTS_UNKNOWN(tile) \
      force tile.in_ready = 1'bx; \
      force tile.in_room = 2'bxx; \
      force tile.desc_valid = 1'bx; \
      force tile.desc_data = {256{1'bx}}; \
      force tile.desc_keep = 4'bxxxx; \
      force tile.txt_w_valid = 1'bx; \
      force tile.txt_w_entry = 6'bxxxxxx; \
      force tile.txt_w_data = {64{1'bx}}; \
      force tile.idle = 1'bx; \
      force tile.scan_out = 6'bxxxxxx;
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_0)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_1)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_2)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_3)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_4)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_5)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_6)
    `TILE_OUTPUTS_UNKNOWN(dut.u_tile_7)
  endtask

  task automatic tile_power_on();
    `define TILE_OUTPUTS_RELEASE(tile) \
      release tile.in_ready; \
      release tile.in_room; \
      release tile.desc_valid; \
      release tile.desc_data; \
      release tile.desc_keep; \
      release tile.txt_w_valid; \
      release tile.txt_w_entry; \
      release tile.txt_w_data; \
      release tile.idle; \
      release tile.scan_out;
    `TILE_OUTPUTS_RELEASE(dut.u_tile_0)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_1)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_2)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_3)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_4)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_5)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_6)
    `TILE_OUTPUTS_RELEASE(dut.u_tile_7)
    tile_state_unknown();
    tile_power = 1'b1;
    #0.01;
    check_tile_lost("when the supply returned");
  endtask

  // Board regulator: VDD_TOK returns POWER_RETURN cycles after tok_pwr_req rises and power-good follows
  // BOARD_RISE cycles after it.
  always @(posedge clk) begin
    req_high = tok_pwr_req === 1'b1 ? req_high + 1 : 0;
    if (!board_loss) begin
      if (req_high == POWER_RETURN && !tile_power) begin
        tile_power_on();
      end
      if (req_high >= BOARD_RISE) begin
        tok_pwr_good <= #0.37 1'b1;
      end else if (tok_pwr_req === 1'b0) begin
        tok_pwr_good <= #0.37 1'b0;
      end
    end
  end

  // Mid-cycle checks: every value here is what the next clk edge samples.
  always @(negedge clk) begin
    cycle++;
    if (control_check) begin
      if (`is_unknown({s_axis_tready, m_desc_valid, m_desc_keep, txt_rvalid, tok_pwr_req})) begin
        fail($sformatf("control output unknown: s_axis_tready %b m_desc_valid %b m_desc_keep %h txt_rvalid %b tok_pwr_req %b",
                       s_axis_tready, m_desc_valid, m_desc_keep, txt_rvalid, tok_pwr_req));
      end
    end
    if (output_check) begin
      if (`is_unknown(m_desc_data)) begin
        fail($sformatf("m_desc_data unknown on links %b", links_unknown()));
      end
      if (`is_unknown(txt_rdata)) begin
        fail("txt_rdata unknown");
      end
      if (`is_unknown(apb_prdata)) begin
        fail($sformatf("apb_prdata unknown: %h", apb_prdata));
      end
      if (`is_unknown(scan_out)) begin
        fail($sformatf("scan_out unknown: %b", scan_out));
      end
    end
    if (register_check) begin
      check_top_state(tile_power ? "with the tiles powered" : "with the tiles off");
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      check_link(stream);
      if (s_axis_tvalid[stream] && s_axis_tready[stream]) begin
        next_beat[stream]++;
        beats_total[stream]++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_check && `is_unknown({apb_pready, apb_pslverr})) begin
      fail($sformatf("APB control output unknown: pready %b pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // Descriptors leave in model order, and before the loss only a prefix of them can arrive.
  task automatic check_link(int stream);
    logic [3:0] keep;
    logic [63:0] got;
    logic [63:0] expected;
    int limit;
    if (!(m_desc_valid[stream] && m_desc_ready[stream])) begin
      return;
    end
    keep = m_desc_keep[4*stream +: 4];
    limit = info(stream, 1 + 2 * phase[stream]);
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[lane]) begin
        got = m_desc_data[256*stream + 64*lane +: 64];
        if (expect_index[stream] >= limit) begin
          fail($sformatf("link %0d: descriptor %016h beyond the %0d expected in phase %0d", stream, got, limit,
                         phase[stream]));
        end else begin
          expected = desc_mem[(stream * 2 + phase[stream]) * DESC_SLOTS + expect_index[stream]];
          if (got !== expected) begin
            fail($sformatf("link %0d phase %0d descriptor %0d: got %016h, expected %016h", stream, phase[stream],
                           expect_index[stream], got, expected));
          end
        end
        expect_index[stream]++;
      end
    end
  endtask

  // Stream drivers change their outputs just after each edge.
  always @(posedge clk) begin
    #0.2;
    for (int stream = 0; stream < STREAMS; stream++) begin
      drive_stream(stream);
      m_desc_ready[stream] = !hold_ready[stream];
    end
  end

  task automatic drive_stream(int stream);
    logic [95:0] beat;
    int base;
    base = (stream * 2 + phase[stream]) * BEAT_SLOTS;
    if (!stream_on[stream] || (s_axis_tvalid[stream] && next_beat[stream] != beat_index[stream])) begin
      s_axis_tvalid[stream] = 1'b0;
      gap_left[stream] = int'(beat_mem[base + next_beat[stream]][87:80]);
    end
    if (!s_axis_tvalid[stream]) begin
      if (stream_on[stream] && next_beat[stream] < info(stream, 2 * phase[stream]) && gap_left[stream] == 0) begin
        beat = beat_mem[base + next_beat[stream]];
        s_axis_tdata[64*stream +: 64] = beat[63:0];
        s_axis_tkeep[8*stream +: 8] = beat[71:64];
        s_axis_tlast[stream] = beat[72];
        s_axis_tvalid[stream] = 1'b1;
        beat_index[stream] = next_beat[stream];
      end else begin
        if (gap_left[stream] > 0) begin
          gap_left[stream]--;
        end
        s_axis_tdata[64*stream +: 64] = {random_next(), random_next()};
        s_axis_tkeep[8*stream +: 8] = 8'(random_next());
        s_axis_tlast[stream] = 1'(random_next());
      end
    end
  endtask

  // APB master: inputs change 1 ns after a pclk edge, PREADY is looked at 1.5 ns after one
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #0.5;
      if (apb_pready === 1'b1) begin
        break;
      end
      @(posedge pclk);
      #1.0;
      waited++;
      if (waited > 40) begin
        fail($sformatf("APB %03h: no PREADY", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write %03h = %08h refused", address, data));
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0 || read_data !== expected) begin
      fail($sformatf("APB read %03h = %08h (error %b), expected %08h", address, read_data, error, expected));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int stream, int timeout);
    int waited;
    waited = 0;
    while (s_axis_tready[stream] !== 1'b1 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (s_axis_tready[stream] !== 1'b1) begin
      fail($sformatf("s_axis_tready[%0d] not raised within %0d cycles", stream, timeout));
      finish();
    end
  endtask

  // Text ring of the restarted tiles against the model's folded windows
  task automatic check_text();
    int entries;
    logic [63:0] expected;
    entries = 64;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (info(stream, 2) < entries) begin
        entries = info(stream, 2);
      end
    end
    for (int entry = 0; entry < entries + 3; entry++) begin
      @(posedge clk);
      #0.2;
      for (int stream = 0; stream < STREAMS; stream++) begin
        txt_ren[stream] = entry < entries;
        txt_raddr[6*stream +: 6] = 6'(entry);
      end
      if (entry >= 3) begin
        #0.3;
        for (int stream = 0; stream < STREAMS; stream++) begin
          expected = fold_mem[(stream * 2 + 1) * BEAT_SLOTS + entry - 3];
          if (txt_rvalid[stream] !== 1'b1 || txt_rdata[64*stream +: 64] !== expected) begin
            fail($sformatf("text %0d entry %0d: valid %b data %016h, expected %016h", stream, entry - 3,
                           txt_rvalid[stream], txt_rdata[64*stream +: 64], expected));
          end
        end
      end
    end
    $display("text ring: %0d entries of each tile read back", entries);
  endtask

  initial begin
    string cases;
    int unknown_count;
    int delivered;
    bit done;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = ".";
    end
    if ($value$plusargs("notice_ns=%f", notice_ns)) begin
      $display("board notice %0.1f ns", notice_ns);
    end
    $readmemh({cases, "/four_state_beat.mem"}, beat_mem);
    $readmemh({cases, "/four_state_fold.mem"}, fold_mem);
    $readmemh({cases, "/four_state_desc.mem"}, desc_mem);
    $readmemh({cases, "/four_state_info.mem"}, info_mem);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (`is_unknown(info_mem[stream * INFO_WORDS]) || info(stream, 0) == 0) begin
        fail($sformatf("no cases for stream %0d in %s", stream, cases));
        finish();
      end
      phase[stream] = 0;
      next_beat[stream] = 0;
      beat_index[stream] = -1;
      gap_left[stream] = 0;
      expect_index[stream] = 0;
      stream_on[stream] = 1'b0;
      hold_ready[stream] = 1'b0;
      beats_total[stream] = 0;
    end
    $display("top flops %0d, tile flops and latches %0d each", TOP_FLOPS, TILE_FLOPS);

    // Reset from an unknown start. Core outputs must be known once the first edges have taken the reset.
    tile_power_off();
    wait_cycles(4);
    control_check = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    #1.0;
    apb_check = 1'b1;
    wait_cycles(20);
    $display("in reset: %0d top flops unknown", unknown_top_flops(1'b0));
    rst_n = 1'b1;
    @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    wait_cycles(40);
    unknown_count = unknown_top_flops(1'b1);
    $display("after reset: %0d top flops unknown", unknown_count);
    output_check = 1'b1;

    // configuration and power-up
    reg_write(REG_PWR_SETTLE, 32'h10);
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int index = 0; index < 4; index++) begin
        reg_write(12'h100 + 12'(stream * 'h40) + 12'(index * 4), info_mem[stream * INFO_WORDS + 4 + index]);
      end
    end
    reg_write(REG_CTRL, 32'hFF);
    reg_write(REG_PWR_CTRL, 32'h1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_ready(stream, 2000);
      stream_on[stream] = 1'b1;
    end
    unknown_count = unknown_top_flops(1'b1);
    $display("tiles up: %0d top flops unknown", unknown_count);

    // From here on every top register must stay known too.
    wait_cycles(2);
    register_check = 1'b1;

    // Stream until the streams are well into their records, holding links 4 to 7 so that their slices are full.
    while (beats_total[0] < LOSS_AFTER_BEATS - 4) begin
      @(posedge clk);
    end
    for (int stream = 4; stream < STREAMS; stream++) begin
      hold_ready[stream] = 1'b1;
    end
    wait_cycles(6);

    // Loss: power-good falls between edges, and VDD_TOK leaves its range the board's notice later.
    #0.41;
    board_loss = 1'b1;
    tok_pwr_good = 1'b0;
    $display("power-good falls at cycle %0d with stream 0 at beat %0d, VDD_TOK %0.1f ns later", cycle,
             beats_total[0], notice_ns);
    #(notice_ns);
    tile_power_off();
    #0.01;
    check_tile_lost("after the supply left");
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_on[stream] = 1'b0;
    end
    wait_cycles(30);
    if (tok_pwr_req !== 1'b0) begin
      fail("tok_pwr_req still high 30 cycles after the loss");
    end
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_PWR_STATUS, 32'h100);
    for (int stream = 4; stream < STREAMS; stream++) begin
      hold_ready[stream] = 1'b0;
    end
    wait_cycles(20);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (m_desc_valid[stream] !== 1'b0) begin
        fail($sformatf("link %0d still offers a beat after the loss", stream));
      end
      delivered_before[stream] = expect_index[stream];
    end
    delivered = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      delivered += delivered_before[stream];
    end
    $display("before the loss: %0d descriptors delivered, all in model order", delivered);
    if (delivered == 0) begin
      fail("no descriptor was delivered before the loss");
    end
    reg_write(REG_PWR_STATUS, 32'h100);

    // Power and the tile resets come back through the sequencer, and each stream starts a new record.
    for (int stream = 0; stream < STREAMS; stream++) begin
      phase[stream] = 1;
      next_beat[stream] = 0;
      beat_index[stream] = -1;
      gap_left[stream] = 0;
      expect_index[stream] = 0;
    end
    board_loss = 1'b0;
    reg_write(REG_PWR_CTRL, 32'h1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_ready(stream, 2000);
      stream_on[stream] = 1'b1;
    end
    reg_check(REG_PWR_STATUS, 32'h34);

    // every descriptor of the new records
    for (int waited = 0; waited < 3000; waited++) begin
      done = 1'b1;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (next_beat[stream] < info(stream, 2) || expect_index[stream] < info(stream, 3)) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      @(posedge clk);
    end
    wait_cycles(20);
    delivered = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (next_beat[stream] != info(stream, 2) || expect_index[stream] != info(stream, 3)) begin
        fail($sformatf("stream %0d after the restart: %0d of %0d beats, %0d of %0d descriptors", stream,
                       next_beat[stream], info(stream, 2), expect_index[stream], info(stream, 3)));
      end
      delivered += expect_index[stream];
    end
    $display("after the restart: %0d descriptors delivered and matched", delivered);
    check_text();
    finish();
  end

endmodule
