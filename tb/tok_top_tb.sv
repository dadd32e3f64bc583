`timescale 1ns/1ps
`include "tok_defs.vh"

module tok_top_tb;

  localparam int STREAMS = 8;
  localparam int LANES = `TOK_LANES;
  localparam int BEAT_MAX = 1024;
  localparam int DESC_MAX = 4096;
  localparam int INFO_WORDS = 32;
  localparam int QUEUE_MAX = 512;

  // Info words per stream, as model/gen_cases.py writes them
  localparam int INFO_BEATS = 0;
  localparam int INFO_DESCRIPTORS = 1;
  localparam int INFO_CONFIG_A = 2;
  localparam int INFO_CONFIG_B = 6;
  localparam int INFO_PAUSE = 10;
  localparam int INFO_CLOSE = 11;
  localparam int INFO_FORCED = 12;
  localparam int INFO_REGION = 13;
  localparam int INFO_PHASE_DESCRIPTORS = 14;
  localparam int INFO_ROLE = 15;
  localparam int INFO_PAUSE2 = 17;
  localparam int INFO_CLOSE2 = 18;
  localparam int INFO_ROLE2 = 19;
  localparam int INFO_PHASE2_DESCRIPTORS = 20;
  localparam int INFO_PAUSE3 = 21;
  localparam int INFO_PHASE3_DESCRIPTORS = 22;
  localparam int INFO_CLOSE_PAUSE = 23;
  localparam int INFO_CLOSE_RUN = 27;

  localparam int ROLE_TIMELY = 0;
  localparam int ROLE_UNTIMELY = 1;
  localparam int ROLE_BOUNDARY = 2;

  // Text port timing: a read sampled on edge E is seen on edge E+3, and a descriptor accepted on
  // edge A may still have its text read on edge A+40.
  localparam int TEXT_LATENCY = 3;
  localparam int TEXT_WINDOW = 40;
  localparam int QUEUE_BOUND = 34;
  localparam int GUARD_CYCLES = 40;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PWR_CTRL = 12'h00C;
  localparam logic [11:0] REG_PWR_STATUS = 12'h010;
  localparam logic [11:0] REG_PWR_SETTLE = 12'h014;
  localparam logic [11:0] REG_CLOSE_TIMEOUT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h544F_4B01;

  localparam int STATE_OFF = 0;
  localparam int STATE_RAISE = 1;
  localparam int STATE_SETTLE = 2;
  localparam int STATE_ON = 4;
  localparam int STATE_CLOSE = 5;
  localparam int STATE_DRAIN = 6;

  function automatic logic [11:0] tile_register(int tile, int index);
    return 12'h100 + 12'(tile * 'h40) + 12'(index * 4);
  endfunction

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic [7:0] s_axis_tlast = '0;
  logic [7:0] s_axis_tvalid = '0;
  wire [7:0] s_axis_tready;
  wire [2047:0] m_desc_data;
  wire [31:0] m_desc_keep;
  wire [7:0] m_desc_valid;
  logic [7:0] m_desc_ready = '0;

  // Values for the next edge, gathered stream by stream and assigned once per vector: Verilator's line-coverage
  // build kept only the last of eight per-bit nonblocking assignments made through the stream tasks.
  logic [511:0] tdata_next;
  logic [63:0]  tkeep_next;
  logic [7:0]   tlast_next;
  logic [7:0]   tvalid_next;
  logic [7:0]   ren_next;
  logic [47:0]  raddr_next;
  logic [7:0]   ready_next;
  logic [7:0] txt_ren = '0;
  logic [47:0] txt_raddr = '0;
  wire [7:0] txt_rvalid;
  wire [511:0] txt_rdata;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.0;
  string test = "workload";

  initial begin
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk is 10 ns with an offset that never lines up with clk
  initial begin
    #3.37;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // Stimulus and expected results
  logic [95:0] beat_mem [0:STREAMS*BEAT_MAX-1];
  logic [63:0] fold_mem [0:STREAMS*BEAT_MAX-1];
  logic [127:0] desc_mem [0:STREAMS*DESC_MAX-1];
  logic [31:0] info_mem [0:STREAMS*INFO_WORDS-1];

  function automatic logic [31:0] info(int stream, int index);
    return info_mem[stream * INFO_WORDS + index];
  endfunction

  // Bench state
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  int limit [STREAMS];
  int next_beat [STREAMS];
  int gap_left [STREAMS];
  longint accept_cycle [STREAMS*BEAT_MAX];
  bit close_on_tlast [STREAMS];

  int exp_index [STREAMS];
  int exp_limit [STREAMS];
  bit relocate [STREAMS];
  int relocate_shift [STREAMS];
  longint last_accept [STREAMS];
  longint forced_accept [STREAMS];
  bit stall_previous [STREAMS];
  logic [255:0] data_previous [STREAMS];
  logic [3:0] keep_previous [STREAMS];
  bit stability_off = 1'b0;

  int ready_mode [STREAMS];
  int ready_percent = 100;
  bit hold [STREAMS];
  int hold_at_beat [STREAMS];
  bit burst_state [STREAMS];
  int burst_left [STREAMS];

  bit tready_low [STREAMS];
  bit mvalid_low [STREAMS];
  bit tready_seen [STREAMS];
  longint first_ready [STREAMS];
  bit guard_check [STREAMS];
  bit restart_bound [STREAMS];
  int pending_index [STREAMS];
  int pending_shift [STREAMS];
  int req_expect = 0;

  int marked_seen = 0;
  int marked_fourth = 0;

  bit measure_latency = 1'b0;
  bit latency_watch = 1'b0;
  int latency_bound = 0;
  int latency_worst = 0;
  longint tready_last [STREAMS];
  int latency_max = 0;
  int exact_latency = 0;

  // Text reader
  bit text_on [STREAMS];
  int late_percent = 0;
  int queue_entry [STREAMS*QUEUE_MAX];
  int queue_beat [STREAMS*QUEUE_MAX];
  int queue_serial [STREAMS*QUEUE_MAX];
  longint queue_deadline [STREAMS*QUEUE_MAX];
  int queue_head [STREAMS];
  int queue_tail [STREAMS];
  int head_serial [STREAMS];
  bit head_enqueued [STREAMS];
  longint late_until [STREAMS];
  int issued_mode [STREAMS*8];
  logic [63:0] issued_word [STREAMS*8];
  bit issued_known [STREAMS*8];
  int reads_checked = 0;
  int reads_missed = 0;
  int reads_maybe_served = 0;
  bit probe_on [STREAMS];
  int probe_entry [STREAMS];
  int probe_beat [STREAMS];
  bit probe_known [STREAMS];

  // Board supply model
  int good_rise_cycles = 60;
  int good_fall_cycles = 12;
  bit board_loss = 1'b0;
  bit board_good = 1'b0;
  int req_high_count = 0;
  int req_low_count = 0;
  int rst_low_count = 0;
  int rst_high_count = 0;
  int high_count_at [8];

  // Regulator that finishes every turn-off it has begun, and the request rule it needs
  bit supply_slow = 1'b0;
  bit supply_falling = 1'b0;
  int supply_count = 0;
  bit handshake_check = 1'b0;
  bit request_previous = 1'b0;
  int request_falls = 0;
  int request_low_cycles = 0;
  int good_low_edges = 0;
  bit restart_at_fall = 1'b0;

  // Port events that place an access against the sequencer's edges
  bit good_previous = 1'b0;
  longint request_rise_seen = -1;
  longint request_fall_seen = -1;
  longint good_rise_seen = -1;
  longint apb_sample_cycle = -1;
  int access_latency = 4;
  int last_offset = 0;
  bit streams_paused = 1'b0;
  bit scramble = 1'b0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(random_next() % bound);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= 25) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string decode(logic [63:0] descriptor);
    return $sformatf("hash %08h entry %0d byte %0d length %0d offset %0d truncated %0d forced %0d",
                     descriptor[31:0], descriptor[40:35], descriptor[34:32], descriptor[50:41],
                     descriptor[61:51], descriptor[62], descriptor[63]);
  endfunction

  // Expected descriptor n of a link, moved to where the restarted tile puts it
  function automatic logic [127:0] expected(int stream, int index);
    logic [127:0] word;
    word = desc_mem[stream * DESC_MAX + index];
    if (relocate[stream]) begin
      word[40:35] = 6'(int'(word[40:35]) - relocate_shift[stream]);
      if (word[104]) begin
        word[61:51] = 11'(int'(word[61:51]) - 8 * relocate_shift[stream]);
      end
    end
    return word;
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic int queue_length(int stream);
    return queue_tail[stream] - queue_head[stream];
  endfunction

  // Reads for the descriptors that an unseen beat may carry
  function automatic int future_reads(int stream);
    int first;
    int total;
    first = exp_index[stream];
    total = 0;
    for (int index = first; index < first + 4 && index < exp_limit[stream]; index++) begin
      total += int'(expected(stream, index)[103:96]);
    end
    return total;
  endfunction

  task automatic enqueue_head(int stream, logic [3:0] keep);
    logic [127:0] word;
    int count;
    int entries;
    int slot;
    count = popcount4(keep);
    for (int lane = 0; lane < count; lane++) begin
      if (exp_index[stream] + lane >= exp_limit[stream]) begin
        break;
      end
      word = expected(stream, exp_index[stream] + lane);
      entries = int'(word[103:96]);

      // Oldest entry last, because it is the first one the ring rewrites
      for (int part = entries - 1; part >= 0; part--) begin
        if (queue_length(stream) >= QUEUE_MAX) begin
          fail("bench text queue overflow");
          break;
        end
        slot = stream * QUEUE_MAX + queue_tail[stream] % QUEUE_MAX;
        queue_entry[slot] = (int'(word[40:35]) + part) % 64;
        queue_beat[slot] = int'(word[79:64]) + part;
        queue_serial[slot] = head_serial[stream];
        queue_deadline[slot] = -1;
        queue_tail[stream]++;
      end
    end
    head_enqueued[stream] = 1'b1;
  endtask

  task automatic accept_head(int stream);
    int slot;
    int remaining;
    remaining = 0;
    for (int position = queue_head[stream]; position < queue_tail[stream]; position++) begin
      slot = stream * QUEUE_MAX + position % QUEUE_MAX;
      if (queue_serial[slot] == head_serial[stream] && queue_deadline[slot] < 0) begin
        queue_deadline[slot] = cycle + TEXT_WINDOW;
        remaining++;
      end
    end
    if (late_percent > 0 && remaining > 0 && remaining == queue_length(stream)) begin
      if (random_below(100) < late_percent) begin
        late_until[stream] = cycle + TEXT_WINDOW - remaining + 1;
      end
    end
    head_serial[stream]++;
    head_enqueued[stream] = 1'b0;
  endtask

  task automatic flush_reader(int stream);
    queue_head[stream] = 0;
    queue_tail[stream] = 0;
    head_enqueued[stream] = 1'b0;
    late_until[stream] = 0;
  endtask

  // Per-cycle rules on stream ready, descriptor valid and the tile restart guard
  task automatic check_rules(int stream);
    if (rst_low_count >= 1 && (s_axis_tready[stream] || m_desc_valid[stream])) begin
      fail($sformatf("stream %0d: s_axis_tready %0d m_desc_valid %0d during rst_n", stream, s_axis_tready[stream],
                     m_desc_valid[stream]));
    end
    if (tready_low[stream] && s_axis_tready[stream]) begin
      fail($sformatf("s_axis_tready[%0d] high while the stream must be stopped", stream));
    end
    if (mvalid_low[stream] && m_desc_valid[stream]) begin
      fail($sformatf("m_desc_valid[%0d] high while the link must be empty", stream));
    end
    if (s_axis_tready[stream]) begin
      tready_last[stream] = cycle;
    end
    if (s_axis_tready[stream] && !tready_seen[stream]) begin
      tready_seen[stream] = 1'b1;
      first_ready[stream] = cycle;
    end
    if (guard_check[stream] && s_axis_tready[stream]) begin
      if (m_desc_valid[stream]) begin
        fail($sformatf("tile %0d restarted while its descriptor slice still holds a beat", stream));
      end
      if (cycle < last_accept[stream] + GUARD_CYCLES || (restart_bound[stream] && cycle > last_accept[stream] + GUARD_CYCLES + 20)) begin
        fail($sformatf("tile %0d restarted %0d cycles after its last descriptor acceptance", stream,
                       cycle - last_accept[stream]));
      end
      guard_check[stream] = 1'b0;
      exp_index[stream] = pending_index[stream];
      relocate[stream] = 1'b1;
      relocate_shift[stream] = pending_shift[stream];
    end
  endtask

  // Stream driver
  task automatic drive_stream(int stream);
    logic [95:0] beat;
    bit handshake;
    int index;
    handshake = s_axis_tvalid[stream] && s_axis_tready[stream];
    if (handshake) begin
      index = next_beat[stream];
      accept_cycle[stream * BEAT_MAX + index] = cycle;
      if (beat_mem[stream * BEAT_MAX + index][72] && close_on_tlast[stream]) begin
        tready_low[stream] = 1'b1;
      end
      if (index == hold_at_beat[stream]) begin
        hold[stream] = 1'b1;
      end
      next_beat[stream] = index + 1;
      gap_left[stream] = int'(beat_mem[stream * BEAT_MAX + index + 1][87:80]);
    end
    if (!s_axis_tvalid[stream] || handshake) begin
      if (next_beat[stream] < limit[stream] && gap_left[stream] == 0) begin
        beat = beat_mem[stream * BEAT_MAX + next_beat[stream]];
        tdata_next[64*stream +: 64] = beat[63:0];
        tkeep_next[8*stream +: 8] = beat[71:64];
        tlast_next[stream] = beat[72];
        tvalid_next[stream] = 1'b1;
      end else begin
        if (next_beat[stream] < limit[stream]) begin
          gap_left[stream]--;
        end
        tdata_next[64*stream +: 64] = {random_next(), random_next()};
        tkeep_next[8*stream +: 8] = 8'(random_next());
        tlast_next[stream] = 1'(random_next());
        tvalid_next[stream] = 1'b0;
      end
    end
  endtask

  // Descriptor link monitor
  task automatic check_link(int stream);
    logic [3:0] keep;
    logic [255:0] data;
    logic [127:0] word;
    logic [63:0] got;
    int latency;
    keep = m_desc_keep[4*stream +: 4];
    data = m_desc_data[256*stream +: 256];
    if (m_desc_valid[stream] && m_desc_ready[stream]) begin
      if (keep != 4'b0001 && keep != 4'b0011 && keep != 4'b0111 && keep != 4'b1111) begin
        fail($sformatf("link %0d: m_desc_keep %04b", stream, keep));
      end
      if (text_on[stream] && !head_enqueued[stream]) begin
        enqueue_head(stream, keep);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!keep[lane] && data[64*lane +: 64] !== 64'h0) begin
          fail($sformatf("link %0d: lane %0d outside m_desc_keep is %016h", stream, lane, data[64*lane +: 64]));
        end
        if (keep[lane]) begin
          got = data[64*lane +: 64];
          if (exp_index[stream] >= exp_limit[stream]) begin
            fail($sformatf("link %0d: descriptor beyond the %0d expected: %s", stream, exp_limit[stream],
                           decode(got)));
          end else begin
            word = expected(stream, exp_index[stream]);
            if (got !== word[63:0]) begin
              fail($sformatf("link %0d descriptor %0d lane %0d:\n  got      %s\n  expected %s", stream,
                             exp_index[stream], lane, decode(got), decode(word[63:0])));
            end
            if (exact_latency > 0 && cycle - accept_cycle[stream * BEAT_MAX + int'(word[127:112])] != exact_latency) begin
              fail($sformatf("link %0d descriptor %0d accepted %0d cycles after the beat that ends it, expected %0d",
                             stream, exp_index[stream], cycle - accept_cycle[stream * BEAT_MAX + int'(word[127:112])],
                             exact_latency));
            end
            if (latency_watch) begin
              check_bound(stream, word);
            end
            if (measure_latency) begin
              latency = int'(cycle - accept_cycle[stream * BEAT_MAX + int'(word[95:80])]);
              if (latency > latency_max) begin
                latency_max = latency;
              end
            end
            if (word[105]) begin
              marked_seen++;
              marked_fourth += lane == 3;
            end
            if (got[63]) begin
              forced_accept[stream] = cycle;
            end
            exp_index[stream]++;
          end
        end
      end
      if (text_on[stream]) begin
        accept_head(stream);
      end
      last_accept[stream] = cycle;
    end else if (m_desc_valid[stream] && text_on[stream] && !head_enqueued[stream]) begin
      enqueue_head(stream, keep);
    end

    // A stalled beat holds still
    if (stall_previous[stream] && !stability_off) begin
      if (!m_desc_valid[stream]) begin
        fail($sformatf("link %0d: m_desc_valid fell before the beat was accepted", stream));
      end else if (keep !== keep_previous[stream] || data !== data_previous[stream]) begin
        fail($sformatf("link %0d: stalled beat changed", stream));
      end
    end
    stall_previous[stream] = m_desc_valid[stream] && !m_desc_ready[stream];
    data_previous[stream] = data;
    keep_previous[stream] = keep;
  endtask

  // A token that ends on byte 7 waits for the next beat of its stream, so a late next beat moves the start
  task automatic check_bound(int stream, logic [127:0] word);
    longint start;
    int latency;
    start = accept_cycle[stream * BEAT_MAX + int'(word[95:80])];
    if (accept_cycle[stream * BEAT_MAX + int'(word[127:112])] > start + 1) begin
      start = accept_cycle[stream * BEAT_MAX + int'(word[127:112])];
    end
    latency = int'(cycle - start);
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency_bound > 0 && latency > latency_bound) begin
      fail($sformatf("link %0d descriptor %0d accepted %0d edges after the beat holding its last byte (beat %0d), bound %0d",
                     stream, exp_index[stream], latency, word[95:80], latency_bound));
    end
  endtask

  // Text port: every read answered exactly TEXT_LATENCY edges later, and nothing else. A read sampled on
  // the first or second edge after rst_n rises is ignored, and one on the third may be.
  task automatic check_text(int stream);
    int slot;
    int mode;
    int high_edges;
    logic [63:0] data;
    slot = stream * 8 + int'((cycle + 8 - TEXT_LATENCY) % 8);
    mode = issued_mode[slot];
    high_edges = high_count_at[int'((cycle + 8 - TEXT_LATENCY) % 8)];
    if (mode != 0 && high_edges < 3) begin
      mode = 0;
    end else if (mode != 0 && high_edges == 3) begin
      mode = 2;
    end
    data = txt_rdata[64*stream +: 64];
    if (rst_low_count >= 1) begin
      if (txt_rvalid[stream]) begin
        fail($sformatf("txt_rvalid[%0d] high during rst_n", stream));
      end
    end else if (mode == 0) begin
      if (txt_rvalid[stream]) begin
        fail($sformatf("txt_rvalid[%0d] without a read %0d edges before", stream, TEXT_LATENCY));
      end
    end else if (mode == 1) begin
      if (!txt_rvalid[stream]) begin
        fail($sformatf("txt_rvalid[%0d] missing %0d edges after a read", stream, TEXT_LATENCY));
      end else if (issued_known[slot]) begin
        reads_checked++;
        if (data !== issued_word[slot]) begin
          fail($sformatf("text %0d: read %016h expected %016h", stream, data, issued_word[slot]));
        end
      end
    end else begin
      if (txt_rvalid[stream]) begin
        reads_maybe_served++;
        if (issued_known[slot] && data !== issued_word[slot]) begin
          fail($sformatf("text %0d: read %016h expected %016h", stream, data, issued_word[slot]));
        end
      end
    end
    issued_mode[slot] = 0;
  endtask

  // Neighbour's read for the next edge
  task automatic run_reader(int stream);
    int slot;
    int item;
    bit issued;
    slot = stream * 8 + int'((cycle + 1) % 8);
    issued = 1'b0;
    if (probe_on[stream]) begin
      ren_next[stream] = 1'b1;
      raddr_next[6*stream +: 6] = 6'(probe_entry[stream]);
      issued_mode[slot] = 1;
      issued_known[slot] = probe_known[stream];
      issued_word[slot] = fold_mem[stream * BEAT_MAX + probe_beat[stream]];
      issued = 1'b1;
    end else if (cycle + 1 >= late_until[stream]) begin
      while (queue_length(stream) > 0 && !issued) begin
        item = stream * QUEUE_MAX + queue_head[stream] % QUEUE_MAX;
        queue_head[stream]++;
        if (queue_deadline[item] >= 0 && cycle + 1 > queue_deadline[item]) begin
          reads_missed++;
        end else begin
          ren_next[stream] = 1'b1;
          raddr_next[6*stream +: 6] = 6'(queue_entry[item]);
          issued_mode[slot] = 1;
          issued_known[slot] = 1'b1;
          issued_word[slot] = fold_mem[stream * BEAT_MAX + queue_beat[item]];
          issued = 1'b1;
        end
      end
    end
    if (!issued) begin
      ren_next[stream] = 1'b0;
      raddr_next[6*stream +: 6] = 6'(random_next());
      issued_mode[slot] = 0;
    end
  endtask

  task automatic decide_ready(int stream);
    bit pattern;
    bit gate;
    case (ready_mode[stream])
      0: pattern = 1'b1;
      1: pattern = random_below(100) < ready_percent;
      default: begin
        if (burst_left[stream] == 0) begin
          burst_state[stream] = !burst_state[stream];
          burst_left[stream] = burst_state[stream] ? 1 + random_below(40) : 1 + random_below(150);
        end
        burst_left[stream]--;
        pattern = burst_state[stream];
      end
    endcase
    gate = 1'b1;
    if (text_on[stream]) begin
      // A head still waiting is the beat of the next edge, or else an unseen beat may come
      if (head_enqueued[stream]) begin
        gate = queue_length(stream) <= QUEUE_BOUND;
      end else begin
        gate = queue_length(stream) + future_reads(stream) <= QUEUE_BOUND;
      end
      gate = gate && cycle + 1 >= late_until[stream];
    end
    ready_next[stream] = pattern && gate && !hold[stream] && !fourth_hold(stream);
  endtask

  // A descriptor marked fourth waits with the five ahead of it until the tile has built it
  function automatic bit fourth_hold(int stream);
    int target;
    int report;
    target = exp_index[stream] + 5;
    if (target >= exp_limit[stream] || !expected(stream, target)[105]) begin
      return 1'b0;
    end
    report = int'(expected(stream, target)[127:112]);
    return next_beat[stream] <= report || cycle < accept_cycle[stream * BEAT_MAX + report] + 16;
  endfunction

  // The regulator may take any low request as the start of a turn-off, which then runs to the end
  task automatic supply_step();
    if (board_good && !tok_pwr_req) begin
      supply_falling = 1'b1;
    end
    if (supply_falling) begin
      supply_count++;
      if (supply_count >= good_fall_cycles) begin
        board_good = 1'b0;
        supply_falling = 1'b0;
        supply_count = 0;
      end
    end else if (!board_good && tok_pwr_req) begin
      supply_count++;
      if (supply_count >= good_rise_cycles) begin
        board_good = 1'b1;
        supply_count = 0;
      end
    end else begin
      supply_count = 0;
    end
  endtask

  // Four-phase rule: once tok_pwr_req has fallen it stays low until tok_pwr_good has been seen low
  task automatic check_handshake();
    if (tok_pwr_req && !request_previous && good_low_edges < 2) begin
      fail($sformatf("tok_pwr_req rose again after %0d cycles low, with tok_pwr_good low on %0d of them",
                     request_low_cycles, good_low_edges));
    end
    if (!tok_pwr_req) begin
      if (request_previous) begin
        request_low_cycles = 0;
        good_low_edges = 0;
      end
      request_low_cycles++;
      if (!tok_pwr_good) begin
        good_low_edges++;
      end
    end
  endtask

  task automatic check_power();
    if (checks_on && req_expect != 2 && tok_pwr_req !== 1'(req_expect)) begin
      fail($sformatf("tok_pwr_req %0d, expected %0d", tok_pwr_req, req_expect));
    end

    // The regulator follows tok_pwr_req
    if (tok_pwr_req) begin
      req_high_count++;
      req_low_count = 0;
    end else begin
      req_low_count++;
      req_high_count = 0;
    end
    if (handshake_check && !test_mode) begin
      check_handshake();
    end
    if (tok_pwr_req && !request_previous) begin
      request_rise_seen = cycle;
    end
    if (tok_pwr_good && !good_previous) begin
      good_rise_seen = cycle;
    end
    good_previous = tok_pwr_good;
    if (!tok_pwr_req && request_previous) begin
      request_falls++;
      request_fall_seen = cycle;
      if (restart_at_fall && tok_pwr_good) begin
        expect_restart();
      end
    end
    request_previous = tok_pwr_req;
    if (board_loss) begin
      board_good = 1'b0;
      supply_falling = 1'b0;
    end else if (supply_slow) begin
      supply_step();
    end else if (tok_pwr_req && req_high_count >= good_rise_cycles) begin
      board_good = 1'b1;
    end else if (!tok_pwr_req && req_low_count >= good_fall_cycles) begin
      board_good = 1'b0;
    end
    tok_pwr_good <= #(0.37 * period_ns) board_good;
    rst_low_count = rst_n ? 0 : rst_low_count + 1;
    rst_high_count = rst_n ? rst_high_count + 1 : 0;
    high_count_at[cycle % 8] = rst_high_count;
  endtask

  always @(posedge clk) begin
    if (scramble) begin
      scramble_core_inputs();
    end else begin
      tdata_next = s_axis_tdata;
      tkeep_next = s_axis_tkeep;
      tlast_next = s_axis_tlast;
      tvalid_next = s_axis_tvalid;
      ren_next = txt_ren;
      raddr_next = txt_raddr;
      ready_next = m_desc_ready;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (checks_on) begin
          check_rules(stream);
          check_link(stream);
          check_text(stream);
        end
        drive_stream(stream);
        run_reader(stream);
        decide_ready(stream);
      end
      s_axis_tdata <= tdata_next;
      s_axis_tkeep <= tkeep_next;
      s_axis_tlast <= tlast_next;
      s_axis_tvalid <= tvalid_next;
      txt_ren <= ren_next;
      txt_raddr <= raddr_next;
      m_desc_ready <= ready_next;
    end
    check_power();
    cycle++;
  end

  // Wait states are checked except around a core reset, when the bridge may answer at once
  bit apb_wait_check = 1'b1;
  int apb_waits = 0;
  real apb_setup_time = 0.0;
  real apb_end_time = 0.0;

  // APB master, whose inputs change 1 ns after a pclk edge and which looks at PREADY 1.5 ns after it
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output bit done);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_next();
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'(random_next());
    apb_setup_time = $realtime;
    @(posedge pclk);
    apb_sample_cycle = cycle;
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      #0.5;
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        if (apb_wait_check && (waited < 2 || waited > 8)) begin
          fail($sformatf("APB %03h: %0d wait states", address, waited));
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        if ((write || error) && read_data !== 32'h0) begin
          fail($sformatf("APB %s %03h: PRDATA %08h, expected 0 on a %s", write ? "write" : "read", address, read_data,
                         error ? "refused access" : "write"));
        end
      end
      @(posedge pclk);
      apb_end_time = $realtime;
      apb_waits = waited;
      #1.0;
      if (done || !presetn) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %03h: no PREADY", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = random_next();
    apb_paddr = 12'(random_next());
  endtask

  // Every access goes through one process, so that the transfer code is built once and not at every call
  bit apb_busy = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0] apb_request_strobe;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_done;
  event apb_go;
  event apb_finished;

  always begin
    @(apb_go);
    apb_transfer(apb_request_write, apb_request_address, apb_request_data, apb_request_strobe, apb_result_data,
                 apb_result_error, apb_result_done);
    ->apb_finished;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output bit done);
    if (apb_busy) begin
      fail("bench: two APB accesses at once");
    end
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    ->apb_go;
    @(apb_finished);
    read_data = apb_result_data;
    error = apb_result_error;
    done = apb_result_done;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'b1111);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_access(1'b1, address, data, strobe, read_data, error, done);
    if (done && error) begin
      fail($sformatf("APB write %03h = %08h refused", address, data));
    end
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'b1111);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_access(1'b1, address, data, strobe, read_data, error, done);
    if (done && !error) begin
      fail($sformatf("APB write %03h = %08h accepted, expected PSLVERR", address, data));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(1'b0, address, '0, 4'b0000, data, error, done);
    if (done && error) begin
      fail($sformatf("APB read %03h refused", address));
    end
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expect_value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expect_value & mask)) begin
      fail($sformatf("APB read %03h = %08h, expected %08h (mask %08h)", address, data, expect_value, mask));
    end
  endtask

  task automatic reg_read_refused(logic [11:0] address);
    logic [31:0] data;
    bit error;
    bit done;
    apb_access(1'b0, address, '0, 4'b0000, data, error, done);
    if (done && !error) begin
      fail($sformatf("APB read %03h accepted, expected PSLVERR", address));
    end
  endtask

  // tok_pwr_req must fall within limit cycles
  task automatic wait_for_request_low(int limit);
    int waited = 0;
    while (tok_pwr_req !== 1'b0) begin
      if (waited == limit) begin
        fail($sformatf("tok_pwr_req still high after %0d cycles", limit));
        break;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic logic [31:0] power_status(int state, bit good, bit request, bit lost = 1'b0);
    return 32'(state) | 32'(good) << 4 | 32'(request) << 5 | 32'(lost) << 8;
  endfunction

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit link_done(int stream);
    return next_beat[stream] >= limit[stream] && exp_index[stream] >= exp_limit[stream] && queue_length(stream) == 0;
  endfunction

  function automatic bit all_done();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!link_done(stream)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_done(string what, int timeout);
    int waited;
    waited = 0;
    while (!all_done() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!all_done()) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        $display("  stream %0d: beats %0d of %0d, descriptors %0d of %0d, reads queued %0d, tready %0d", stream,
                 next_beat[stream], limit[stream], exp_index[stream], exp_limit[stream], queue_length(stream),
                 s_axis_tready[stream]);
      end
      fail($sformatf("%s: not done after %0d cycles", what, timeout));
    end
  endtask

  task automatic wait_for_good(bit level, int timeout);
    int waited;
    waited = 0;
    while (tok_pwr_good !== level && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (tok_pwr_good !== level) begin
      fail($sformatf("tok_pwr_good did not reach %0d in %0d cycles (tok_pwr_req %0d)", level, timeout, tok_pwr_req));
    end
  endtask

  task automatic wait_for_tready(int stream, int timeout);
    int waited;
    waited = 0;
    while (!s_axis_tready[stream] && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!s_axis_tready[stream]) begin
      fail($sformatf("s_axis_tready[%0d] not raised within %0d cycles", stream, timeout));
    end
  endtask

  task automatic load_cases(string name);
    for (int index = 0; index < STREAMS * DESC_MAX; index++) begin
      desc_mem[index] = '0;
    end
    for (int index = 0; index < STREAMS * BEAT_MAX; index++) begin
      beat_mem[index] = '0;
      fold_mem[index] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_beat.mem", name), beat_mem);
    $readmemh($sformatf("tests/cases/%s_fold.mem", name), fold_mem);
    $readmemh($sformatf("tests/cases/%s_desc.mem", name), desc_mem);
    $readmemh($sformatf("tests/cases/%s_info.mem", name), info_mem);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (info(stream, INFO_BEATS) == 0) begin
        fail($sformatf("tests/cases/%s: stream %0d has no beats", name, stream));
      end
      limit[stream] = 0;
      next_beat[stream] = 0;
      gap_left[stream] = int'(beat_mem[stream * BEAT_MAX][87:80]);
      exp_index[stream] = 0;
      exp_limit[stream] = int'(info(stream, INFO_DESCRIPTORS));
    end
  endtask

  task automatic init_state();
    for (int stream = 0; stream < STREAMS; stream++) begin
      close_on_tlast[stream] = 1'b0;
      relocate[stream] = 1'b0;
      relocate_shift[stream] = 0;
      last_accept[stream] = -1000;
      forced_accept[stream] = -1;
      stall_previous[stream] = 1'b0;
      ready_mode[stream] = 0;
      hold[stream] = 1'b0;
      hold_at_beat[stream] = -1;
      burst_state[stream] = 1'b0;
      burst_left[stream] = 0;
      tready_low[stream] = 1'b1;
      mvalid_low[stream] = 1'b0;
      tready_seen[stream] = 1'b0;
      first_ready[stream] = -1;
      guard_check[stream] = 1'b0;
      restart_bound[stream] = 1'b0;
      text_on[stream] = 1'b0;
      queue_head[stream] = 0;
      queue_tail[stream] = 0;
      head_serial[stream] = 0;
      head_enqueued[stream] = 1'b0;
      late_until[stream] = 0;
      probe_on[stream] = 1'b0;
      probe_known[stream] = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        issued_mode[stream * 8 + slot] = 0;
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      high_count_at[slot] = 0;
    end
  endtask

  // Both resets from power-on, with checks from the point where reset has acted
  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    req_expect = 2;
    stability_off = 1'b1;
    wait_cycles(6);
    checks_on = 1'b1;
    wait_cycles(24);
    req_expect = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      mvalid_low[stream] = 1'b1;
    end
    wait_cycles(5);
    #(0.29 * period_ns);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    wait_cycles(4);
    stability_off = 1'b0;
  endtask

  task automatic configure(int slot, logic [7:0] tiles = 8'hFF, bit check = 1'b1);
    for (int tile = 0; tile < STREAMS; tile++) begin
      if (tiles[tile]) begin
        for (int index = 0; index < 4; index++) begin
          reg_write(tile_register(tile, index), info(tile, slot + index));
        end
      end
    end
    if (check) begin
      for (int tile = 0; tile < STREAMS; tile++) begin
        if (tiles[tile]) begin
          for (int index = 0; index < 4; index++) begin
            reg_check(tile_register(tile, index), info(tile, slot + index));
          end
        end
      end
    end
  endtask

  // Power-up with CTRL already written, until every enabled tile takes beats
  task automatic power_up(logic [7:0] tiles = 8'hFF);
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_seen[stream] = 1'b0;
      if (tiles[stream]) begin
        tready_low[stream] = 1'b0;
        mvalid_low[stream] = 1'b0;
      end
    end
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h1);
    req_expect = 1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (tiles[stream]) begin
        wait_for_tready(stream, 4000);
      end
    end
  endtask

  task automatic start_traffic();
    for (int stream = 0; stream < STREAMS; stream++) begin
      limit[stream] = int'(info(stream, INFO_BEATS));
    end
  endtask

  task automatic end_checks();
    // Nothing more may come out once the ready is held high
    for (int stream = 0; stream < STREAMS; stream++) begin
      ready_mode[stream] = 0;
      hold[stream] = 1'b0;
    end
    wait_cycles(60);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (m_desc_valid[stream]) begin
        fail($sformatf("link %0d: beat left over after the last expected descriptor", stream));
      end
      if (exp_index[stream] != exp_limit[stream]) begin
        fail($sformatf("link %0d: %0d of %0d descriptors", stream, exp_index[stream], exp_limit[stream]));
      end
      if (next_beat[stream] != limit[stream]) begin
        fail($sformatf("stream %0d: %0d of %0d beats accepted", stream, next_beat[stream], limit[stream]));
      end
    end
    // Every tile up, enabled and drained
    reg_check(REG_STATUS, 32'h0000_FFFF);
    reg_check(REG_PWR_STATUS, power_status(STATE_ON, 1'b1, 1'b1));
    $display("text reads checked %0d, missed %0d, served near a reset %0d, descriptors %0d", reads_checked,
             reads_missed, reads_maybe_served,
             exp_index[0] + exp_index[1] + exp_index[2] + exp_index[3] + exp_index[4] + exp_index[5] +
             exp_index[6] + exp_index[7]);
    if (marked_seen > 0) begin
      $display("descriptors marked fourth %0d, sent fourth in a beat %0d", marked_seen, marked_fourth);
    end
  endtask

  // Bring-up used by most runs
  task automatic bring_up(logic [31:0] settle = 32'h10);
    reset_all();
    reg_write(REG_PWR_SETTLE, settle);
    configure(INFO_CONFIG_A);
    reg_write(REG_CTRL, 32'hFF);
    power_up();
  endtask

  // Dense-token workload with throughput and latency
  task automatic run_workload();
    real rate_token_first;
    real rate_delimiter_first;
    real rate;
    real goal_rate;
    int goal_latency;
    load_cases("workload");
    measure_latency = 1'b1;
    reset_all();
    reg_write(REG_PWR_SETTLE, 32'h10);
    configure(INFO_CONFIG_A);
    reg_write(REG_CTRL, 32'hFF);

    // Beats are offered while the tiles are still off
    start_traffic();
    wait_cycles(20);
    power_up();

    // Full-rate traffic keeps every tile busy
    wait_cycles(100);
    reg_check(REG_STATUS, 32'h0000_FF00);
    wait_done("workload", 20000);
    end_checks();

    // Steady windows inside each alignment are beats 40 to 260 and 340 to 560, and each stream adds its own rate
    rate_token_first = 0.0;
    rate_delimiter_first = 0.0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      rate = 8.0 * 220.0 / (real'(accept_cycle[stream * BEAT_MAX + 260] - accept_cycle[stream * BEAT_MAX + 40]) * period_ns);
      if (stream % 2 == 0) begin
        rate_token_first += rate;
      end else begin
        rate_delimiter_first += rate;
      end
      rate = 8.0 * 220.0 / (real'(accept_cycle[stream * BEAT_MAX + 560] - accept_cycle[stream * BEAT_MAX + 340]) * period_ns);
      if (stream % 2 == 0) begin
        rate_delimiter_first += rate;
      end else begin
        rate_token_first += rate;
      end
    end
    $display("ingest GB/s: token first %0.2f, delimiter first %0.2f", rate_token_first, rate_delimiter_first);
    rate = rate_token_first < rate_delimiter_first ? rate_token_first : rate_delimiter_first;
    $display("FIGURE ingest_gbytes_per_s %0.2f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE dense_start_ns %0.1f", real'(accept_cycle[40]) * period_ns);
    $display("FIGURE dense_end_ns %0.1f", real'(accept_cycle[560]) * period_ns);

    // The goals become checks when the plusargs give them, which suits four hash lanes only
    if ($value$plusargs("min_gbps=%f", goal_rate) && rate < goal_rate) begin
      fail($sformatf("ingest %0.2f GB/s, below %0.2f", rate, goal_rate));
    end
    if ($value$plusargs("max_latency=%d", goal_latency) && latency_max > goal_latency) begin
      fail($sformatf("latency %0d cycles, above %0d", latency_max, goal_latency));
    end

    // The tiles then stay up and idle for longer than the bring-up took, and nothing leaves them
    wait_cycles(6000);
    reg_check(REG_STATUS, 32'h0000_FFFF);
    reg_check(REG_PWR_STATUS, power_status(STATE_ON, 1'b1, 1'b1));
  endtask

  // Spaced beats that never stall a tile, each descriptor exactly 11 cycles after the beat that ends its token
  task automatic run_latency();
    load_cases("latency");
    bring_up();
    exact_latency = 11;
    start_traffic();
    wait_done("latency", 20000);
    end_checks();
    ring_phases();
  endtask

  // Long tokens that stall the ring with every link ready, then tokens of 57 to 62 windows under backpressure.
  // The window count runs on from the first case, so the expected text addresses are moved by it.
  task automatic ring_phases();
    int windows [STREAMS];
    for (int stream = 0; stream < STREAMS; stream++) begin
      windows[stream] = next_beat[stream];
    end
    exact_latency = 0;
    reg_write(REG_CTRL, 32'h0);
    load_cases("ring");
    configure(INFO_CONFIG_A);
    reg_write(REG_CTRL, 32'hFF);
    for (int stream = 0; stream < STREAMS; stream++) begin
      relocate[stream] = 1'b1;
      relocate_shift[stream] = -windows[stream];
      limit[stream] = int'(info(stream, INFO_PAUSE));
      exp_limit[stream] = int'(info(stream, INFO_PHASE_DESCRIPTORS));
    end

    // The latency bound is a goal for four lanes only
    latency_watch = 1'b1;
    latency_bound = LANES == 4 ? 14 : 0;
    latency_worst = 0;
    wait_done("ring stall", 20000);
    latency_watch = 1'b0;
    $display("- ring stall with the links ready at %0d lanes: descriptors up to %0d edges after their last beat", LANES,
             latency_worst);

    // Even streams keep the link ready, and streams 2 to 7 have their text read back
    for (int stream = 0; stream < STREAMS; stream++) begin
      ready_mode[stream] = stream % 2;
      text_on[stream] = stream >= 2;
      limit[stream] = int'(info(stream, INFO_BEATS));
      exp_limit[stream] = int'(info(stream, INFO_DESCRIPTORS));
    end
    ready_percent = 50;
    late_percent = 30;
    wait_done("long tokens", 40000);
    end_checks();
  endtask

  // Traffic runs with mixed text, backpressure or long tokens
  task automatic run_stream_test(string name, int mode, int percent, int late, bit text, int variant);
    load_cases(name);
    bring_up();
    for (int stream = 0; stream < STREAMS; stream++) begin
      ready_mode[stream] = mode;
      text_on[stream] = text;
    end
    ready_percent = percent;
    late_percent = late;
    if (variant == 1) begin
      for (int stream = 0; stream < STREAMS; stream += 2) begin
        ready_mode[stream] = 1;
      end
      ready_percent = 45;
    end
    if (variant == 2) begin
      // A 61-window token with the ready high, as the ring stall must not hold it back
      ready_mode[3] = 0;
      text_on[3] = 1'b0;
      ready_mode[5] = 1;
      ready_percent = 70;
    end
    start_traffic();
    wait_done(name, 60000);
    end_checks();
  endtask

  task automatic register_checks();
    logic [11:0] unmapped [6];
    unmapped = '{12'h01C, 12'h0FC, 12'h110, 12'h13C, 12'h300, 12'hFFC};

    // Reset values
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, 32'h0);
    reg_check(REG_STATUS, 32'h0000_00FF);
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_PWR_STATUS, 32'h0);
    reg_check(REG_PWR_SETTLE, 32'h100);
    reg_check(REG_CLOSE_TIMEOUT, 32'h400);
    for (int tile = 0; tile < STREAMS; tile++) begin
      for (int index = 0; index < 4; index++) begin
        reg_check(tile_register(tile, index), 32'h0);
      end
    end

    // Refused accesses
    reg_write_refused(REG_ID, 32'hFFFF_FFFF);
    reg_write_refused(REG_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[index]) begin
      reg_read_refused(unmapped[index]);
      reg_write_refused(unmapped[index], 32'hFFFF_FFFF);
    end
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, 32'h0);
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_PWR_SETTLE, 32'h100);
    reg_check(REG_CLOSE_TIMEOUT, 32'h400);
    reg_check(tile_register(0, 0), 32'h0);
    reg_check(tile_register(0, 3), 32'h0);
    reg_check(tile_register(7, 3), 32'h0);

    // Address bits 1:0 are ignored
    reg_check(12'h003, ID_VALUE);
    reg_check(12'h00A, 32'h0000_00FF);
    reg_write(12'h107, 32'h0102_0304);
    reg_check(tile_register(0, 1), 32'h0102_0304);
    reg_write(12'h105, 32'h0);
    reg_check(12'h106, 32'h0);

    // Byte strobes
    reg_write(tile_register(2, 0), 32'hAABB_CCDD, 4'b0101);
    reg_check(tile_register(2, 0), 32'h00BB_00DD);
    reg_write(tile_register(2, 0), 32'h1122_3344, 4'b1010);
    reg_check(tile_register(2, 0), 32'h11BB_33DD);
    reg_write(tile_register(2, 0), 32'h5566_7788, 4'b0000);
    reg_check(tile_register(2, 0), 32'h11BB_33DD);
    reg_write(tile_register(6, 1), 32'hCAFE_F00D, 4'b1100);
    reg_check(tile_register(6, 1), 32'hCAFE_0000);

    // Bits outside the fields read as 0
    reg_write(tile_register(4, 3), 32'hFFFF_FFFF);
    reg_check(tile_register(4, 3), 32'h0007_FFFF);
    reg_write(tile_register(4, 2), 32'hFFFF_FFFF);
    reg_check(tile_register(4, 2), 32'h0000_00FF);
    reg_write(REG_CTRL, 32'hFFFF_FF00);
    reg_check(REG_CTRL, 32'h0);
    reg_write(REG_PWR_SETTLE, 32'hFFFF_0123);
    reg_check(REG_PWR_SETTLE, 32'h0000_0123);
    reg_write(REG_PWR_SETTLE, 32'h7777_AB99, 4'b0010);
    reg_check(REG_PWR_SETTLE, 32'h0000_AB23);
    reg_write(REG_CTRL, 32'h0000_00FF, 4'b0000);
    reg_check(REG_CTRL, 32'h0);
    reg_write(REG_PWR_SETTLE, 32'h0000_5A66, 4'b0001);
    reg_check(REG_PWR_SETTLE, 32'h0000_AB66);
    reg_write(REG_CLOSE_TIMEOUT, 32'hABCD_0456);
    reg_check(REG_CLOSE_TIMEOUT, 32'h0000_0456);
    reg_write(REG_CLOSE_TIMEOUT, 32'h0000_7788, 4'b0010);
    reg_check(REG_CLOSE_TIMEOUT, 32'h0000_7756);
    reg_write(REG_CLOSE_TIMEOUT, 32'h1111_2299, 4'b1101);
    reg_check(REG_CLOSE_TIMEOUT, 32'h0000_7799);
    reg_write(REG_PWR_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_write(REG_PWR_STATUS, 32'hFFFF_FEFF);
    reg_check(REG_PWR_STATUS, 32'h0);
    reg_write(REG_CLOSE_TIMEOUT, 32'h400);
  endtask

  task automatic wait_until_beats(int stream, int count, int timeout);
    int waited;
    waited = 0;
    while (next_beat[stream] < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (next_beat[stream] < count) begin
      fail($sformatf("stream %0d stopped at beat %0d before %0d", stream, next_beat[stream], count));
    end
  endtask

  task automatic wait_phase(logic [7:0] links, int timeout);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (links[stream] && (exp_index[stream] < int'(info(stream, INFO_PHASE_DESCRIPTORS)) ||
                              queue_length(stream) != 0 || next_beat[stream] < limit[stream])) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        @(posedge clk);
        waited++;
      end
    end while (!done && waited < timeout);
    if (!done) begin
      fail("first phase did not finish");
    end
  endtask

  // Configuration refused while enabled or not drained, accepted once drained
  task automatic run_config();
    load_cases("config");
    reset_all();
    register_checks();
    reg_write(REG_PWR_SETTLE, 32'h10);
    configure(INFO_CONFIG_A);
    reg_write(REG_CTRL, 32'hFF);
    reg_write_refused(tile_register(2, 0), 32'h1234_5678);
    reg_check(tile_register(2, 0), info(2, INFO_CONFIG_A));
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = 1;
      limit[stream] = int'(info(stream, INFO_PAUSE));
      exp_limit[stream] = int'(info(stream, INFO_PHASE_DESCRIPTORS));
    end
    ready_percent = 90;
    late_percent = 20;
    limit[3] = int'(info(3, INFO_CLOSE));
    hold_at_beat[1] = limit[1] - 1;
    hold_at_beat[5] = limit[5] - 1;
    power_up();
    reg_check(REG_STATUS, 32'h0000_FF00, 32'h0000_FF00);
    reg_write_refused(tile_register(0, 3), 32'h0);
    reg_write_refused(tile_register(0, 3), 32'h0, 4'b0000);
    reg_check(tile_register(0, 3), info(0, INFO_CONFIG_A + 3));
    reg_write_refused(tile_register(7, 1), 32'h0);

    // Tile 3 is disabled while its stream offers the middle of a record
    wait_until_beats(3, limit[3], 8000);
    limit[3] = int'(info(3, INFO_PAUSE));
    reg_write(REG_CTRL, 32'hF7);
    tready_low[3] = 1'b1;
    reg_check(REG_STATUS, 32'h0000_F700, 32'h0000_FF00);
    reg_check(REG_CTRL, 32'hF7);
    wait_cycles(50);
    tready_low[3] = 1'b0;
    reg_write(REG_CTRL, 32'hFF);

    // Links 1 and 5 hold their last descriptors, so those tiles are not drained
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_beats(stream, limit[stream], 8000);
    end
    reg_write(REG_CTRL, 32'h0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b1;
    end
    wait_phase(8'hDD, 8000);
    wait_cycles(80);
    if (!m_desc_valid[1] || !m_desc_valid[5]) begin
      $display("note: link 1 or 5 holds no descriptor while its ready is low");
    end
    reg_check(REG_STATUS, 32'h0000_00DD, 32'h0000_FFFF);
    reg_write_refused(tile_register(1, 0), info(1, INFO_CONFIG_B));
    reg_write_refused(tile_register(5, 3), info(5, INFO_CONFIG_B + 3));
    reg_check(tile_register(1, 0), info(1, INFO_CONFIG_A));
    reg_check(tile_register(5, 3), info(5, INFO_CONFIG_A + 3));

    // Drained, so configuration B goes in with the fold toggled on every tile
    hold[1] = 1'b0;
    hold[5] = 1'b0;
    wait_phase(8'hFF, 8000);
    wait_cycles(80);
    reg_check(REG_STATUS, 32'h0000_00FF, 32'h0000_FFFF);
    configure(INFO_CONFIG_B);
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b0;
      exp_limit[stream] = int'(info(stream, INFO_DESCRIPTORS));
    end
    reg_write(REG_CTRL, 32'hFF);
    start_traffic();
    wait_done("config", 30000);
    end_checks();
  endtask

  // Power-up, a requested power-down in mid-record, and power-up again
  task automatic run_power();
    longint good_cycle;
    longint up_cycle;
    longint request_cycle;
    longint request_done;
    int settle;
    int timeout;
    int role;
    bit request_fell;
    settle = 'h180;
    timeout = 'h100;
    load_cases("power");
    good_rise_cycles = 300;
    good_fall_cycles = 25;
    reset_all();

    // test_mode holds the request high. It also opens the clamps of tiles that
    // have never been reset, so the pulse is given in a core reset, which keeps
    // the descriptor slices empty, and a full reset follows.
    rst_n = 1'b0;
    wait_cycles(2);
    #(0.3 * period_ns);
    test_mode = 1'b1;
    req_expect = 2;
    wait_cycles(3);
    req_expect = 1;
    wait_cycles(10);
    #(0.3 * period_ns);
    test_mode = 1'b0;
    req_expect = 2;
    wait_cycles(3);
    req_expect = 0;
    wait_cycles(5);
    reset_all();

    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));
    reg_write(REG_PWR_SETTLE, settle);
    reg_write(REG_CLOSE_TIMEOUT, timeout);
    configure(INFO_CONFIG_A, 8'hFF, 1'b0);
    reg_write(REG_CTRL, 32'hFF);
    reg_check(REG_STATUS, 32'h0000_00FF);
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = 1;
      limit[stream] = int'(info(stream, INFO_PAUSE));
      exp_limit[stream] = int'(info(stream, INFO_PHASE_DESCRIPTORS));
    end
    ready_percent = 90;
    hold_at_beat[6] = limit[6] - 1;
    wait_cycles(20);

    // ON cleared in RAISE goes back to OFF
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h1);
    req_expect = 1;
    reg_check(REG_PWR_STATUS, power_status(STATE_RAISE, 1'b0, 1'b1));
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_cycles(20);
    req_expect = 0;
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));

    // ON cleared in SETTLE goes back to OFF, and no loss is seen when tok_pwr_good then falls
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_for_good(1'b1, 2000);
    wait_cycles(30);
    reg_check(REG_PWR_STATUS, power_status(STATE_SETTLE, 1'b1, 1'b1));
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_for_request_low(20);
    req_expect = 0;
    wait_for_good(1'b0, 200);
    wait_cycles(10);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));

    // ON cleared around START, with tok_pwr_good rising a little later on each try. The streams are disabled,
    // so that a try whose clear lands in ON finds nothing to close.
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_PWR_SETTLE, 32'h1);
    for (int rise = 44; rise < 82; rise += 3) begin
      good_rise_cycles = rise;
      req_expect = 2;
      reg_write(REG_PWR_CTRL, 32'h1);
      reg_write(REG_PWR_CTRL, 32'h0);
      wait_for_request_low(200);
      wait_for_good(1'b0, 200);
      req_expect = 0;
      wait_cycles(10);
      reg_check(REG_PWR_CTRL, 32'h0);
      reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));
    end
    good_rise_cycles = 300;
    reg_write(REG_PWR_SETTLE, settle);
    reg_write(REG_CTRL, 32'hFF);

    // Power-up
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b0;
      mvalid_low[stream] = 1'b0;
      tready_seen[stream] = 1'b0;
    end
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h1);
    req_expect = 1;
    reg_check(REG_PWR_STATUS, power_status(STATE_RAISE, 1'b0, 1'b1));
    wait_for_good(1'b1, 2000);
    wait_cycles(30);
    reg_check(REG_PWR_STATUS, power_status(STATE_SETTLE, 1'b1, 1'b1));

    // A dip of tok_pwr_good in SETTLE is an unrequested loss, and the request stays low after it
    board_loss = 1'b1;
    req_expect = 2;
    wait_for_request_low(16);
    req_expect = 0;
    wait_cycles(20);
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0, 1'b1));
    reg_write(REG_PWR_STATUS, 32'h100);
    board_loss = 1'b0;
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0, 1'b0));
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h1);
    req_expect = 1;
    wait_for_good(1'b1, 2000);
    good_cycle = cycle;
    wait_for_tready(0, 2000);
    up_cycle = first_ready[0];
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (tready_seen[stream] && first_ready[stream] < up_cycle) begin
        up_cycle = first_ready[stream];
      end
    end

    // An access in the first cycle after the tiles are back, while the beats waiting on every stream go in
    reg_check(REG_STATUS, 32'h0000_FF00, 32'h0000_FF00);
    reg_check(REG_PWR_STATUS, power_status(STATE_ON, 1'b1, 1'b1));
    if (up_cycle < good_cycle + settle + 8) begin
      fail($sformatf("tiles took beats %0d cycles after tok_pwr_good, settle is %0d", up_cycle - good_cycle, settle));
    end
    if (up_cycle > good_cycle + settle + 8 + 12) begin
      fail($sformatf("tiles took beats only %0d cycles after tok_pwr_good, settle is %0d", up_cycle - good_cycle, settle));
    end

    // Every stream stops at its mark, and link 6 holds its last descriptors
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_beats(stream, limit[stream], 4000);
    end
    wait_cycles(20);

    // Requested power-down
    request_cycle = cycle;
    reg_write(REG_PWR_CTRL, 32'h0);
    request_done = cycle;
    reg_check(REG_PWR_STATUS, power_status(STATE_CLOSE, 1'b1, 1'b1));
    for (int stream = 0; stream < STREAMS; stream++) begin
      role = int'(info(stream, INFO_ROLE));
      if (role == ROLE_BOUNDARY) begin
        tready_low[stream] = 1'b1;
        limit[stream] = int'(info(stream, INFO_BEATS));
      end else if (role == ROLE_TIMELY) begin
        close_on_tlast[stream] = 1'b1;
        limit[stream] = int'(info(stream, INFO_BEATS));
      end
    end
    while (cycle < request_done + timeout + 80) begin
      @(posedge clk);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      role = int'(info(stream, INFO_ROLE));
      if (role == ROLE_UNTIMELY) begin
        tready_low[stream] = 1'b1;
        if (forced_accept[stream] < 0) begin
          fail($sformatf("link %0d: no forced descriptor after the close timeout", stream));
        end else if (forced_accept[stream] < request_cycle + timeout ||
                     forced_accept[stream] > request_done + timeout + 40) begin
          fail($sformatf("link %0d: forced descriptor %0d cycles after the request, timeout %0d", stream,
                         forced_accept[stream] - request_cycle, timeout));
        end
      end else if (forced_accept[stream] >= 0) begin
        fail($sformatf("link %0d: forced descriptor on a stream that closed with TLAST", stream));
      end
      if (role == ROLE_TIMELY && next_beat[stream] != int'(info(stream, INFO_CLOSE))) begin
        fail($sformatf("stream %0d: %0d beats taken before the close, expected %0d", stream, next_beat[stream],
                       info(stream, INFO_CLOSE)));
      end
    end
    if (!m_desc_valid[6]) begin
      fail("bench: link 6 holds no descriptor while its ready is low");
    end
    reg_check(REG_PWR_STATUS, power_status(STATE_DRAIN, 1'b1, 1'b1));

    // Drained, so the request falls
    hold[6] = 1'b0;
    req_expect = 2;
    while (tok_pwr_req && cycle < request_done + 6000) begin
      @(posedge clk);
    end
    req_expect = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b1;
      mvalid_low[stream] = 1'b1;
      if (exp_index[stream] != exp_limit[stream]) begin
        fail($sformatf("link %0d: %0d of %0d descriptors before tok_pwr_req fell", stream, exp_index[stream],
                       exp_limit[stream]));
      end
    end
    wait_for_good(1'b0, 2000);
    wait_cycles(10);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));
    reg_check(REG_STATUS, 32'h0000_00FF);

    // Power-up again, with every stream going on at a new record up to its second mark
    for (int stream = 0; stream < STREAMS; stream++) begin
      close_on_tlast[stream] = 1'b0;
      forced_accept[stream] = -1;
      limit[stream] = int'(info(stream, INFO_PAUSE2));
      exp_limit[stream] = int'(info(stream, INFO_PHASE2_DESCRIPTORS));
    end
    hold_at_beat[0] = limit[0] - 1;
    wait_cycles(30);
    reg_write(REG_PWR_SETTLE, 32'h20);
    good_rise_cycles = 40;
    power_up();
    reg_check(REG_PWR_STATUS, power_status(STATE_ON, 1'b1, 1'b1));
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_beats(stream, limit[stream], 4000);
    end
    wait_cycles(20);

    // Second power-down with the roles swapped, and link 0 held so that DRAIN waits
    request_cycle = cycle;
    reg_write(REG_PWR_CTRL, 32'h0);
    request_done = cycle;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (int'(info(stream, INFO_ROLE2)) == ROLE_TIMELY) begin
        close_on_tlast[stream] = 1'b1;
        limit[stream] = int'(info(stream, INFO_BEATS));
      end
    end
    while (cycle < request_done + timeout + 80) begin
      @(posedge clk);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b1;
      if (int'(info(stream, INFO_ROLE2)) == ROLE_TIMELY) begin
        if (next_beat[stream] != int'(info(stream, INFO_CLOSE2))) begin
          fail($sformatf("stream %0d: %0d beats taken before the second close, expected %0d", stream,
                         next_beat[stream], info(stream, INFO_CLOSE2)));
        end
        if (forced_accept[stream] >= 0) begin
          fail($sformatf("link %0d: forced descriptor on a stream that closed with TLAST", stream));
        end
      end else if (stream != 0) begin
        check_forced(stream, request_cycle + timeout, request_done + timeout + 40);
      end
    end
    reg_check(REG_PWR_STATUS, power_status(STATE_DRAIN, 1'b1, 1'b1));

    // ON set again during DRAIN lets the power-down finish before a power-up
    if (!m_desc_valid[0]) begin
      fail("bench: link 0 holds no descriptor while its ready is low");
    end
    reg_write(REG_PWR_CTRL, 32'h1);
    reg_check(REG_PWR_CTRL, 32'h1);
    reg_check(REG_PWR_STATUS, power_status(STATE_DRAIN, 1'b1, 1'b1));
    req_expect = 2;
    request_fell = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_seen[stream] = 1'b0;
    end
    hold[0] = 1'b0;
    request_done = cycle;
    while (!(request_fell && tok_pwr_req) && cycle < request_done + 3000) begin
      @(posedge clk);
      if (!tok_pwr_req && !request_fell) begin
        request_fell = 1'b1;
        check_forced(0, request_cycle + timeout, cycle);
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (exp_index[stream] != exp_limit[stream]) begin
            fail($sformatf("link %0d: %0d of %0d descriptors before tok_pwr_req fell", stream, exp_index[stream],
                           exp_limit[stream]));
          end
          tready_low[stream] = 1'b0;
          close_on_tlast[stream] = 1'b0;
          forced_accept[stream] = -1;
          limit[stream] = int'(info(stream, INFO_PAUSE3));
          exp_limit[stream] = int'(info(stream, INFO_PHASE3_DESCRIPTORS));
        end
      end
    end
    if (!request_fell) begin
      fail("tok_pwr_req did not fall for the power-down");
    end
    req_expect = 1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_for_tready(stream, 3000);
    end
    reg_check(REG_PWR_STATUS, power_status(STATE_ON, 1'b1, 1'b1));

    // Third power-down in mid-record with CLOSE_TIMEOUT 0, which closes every stream at once
    reg_write(REG_CLOSE_TIMEOUT, 32'h0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_until_beats(stream, limit[stream], 4000);
    end
    wait_cycles(20);
    request_cycle = cycle;
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b1;
    end
    request_done = cycle;
    while (tok_pwr_req && cycle < request_done + 2000) begin
      @(posedge clk);
    end
    req_expect = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      check_forced(stream, request_cycle, request_done + 40);
      if (exp_index[stream] != exp_limit[stream]) begin
        fail($sformatf("link %0d: %0d of %0d descriptors before tok_pwr_req fell", stream, exp_index[stream],
                       exp_limit[stream]));
      end
    end
    wait_for_good(1'b0, 2000);
    wait_cycles(10);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));

    // The rest of each interrupted record comes back as a new record
    for (int stream = 0; stream < STREAMS; stream++) begin
      limit[stream] = int'(info(stream, INFO_BEATS));
      exp_limit[stream] = int'(info(stream, INFO_DESCRIPTORS));
    end
    power_up();
    wait_done("power", 20000);
    end_checks();
    handshake_phases();
    close_timeout_phases();
  endtask

  // The forced descriptor of a closed record was accepted between the two cycles
  task automatic check_forced(int stream, longint earliest, longint latest);
    if (forced_accept[stream] < 0) begin
      fail($sformatf("link %0d: no forced descriptor after the close timeout", stream));
    end else if (forced_accept[stream] < earliest || forced_accept[stream] > latest) begin
      fail($sformatf("link %0d: forced descriptor at cycle %0d, expected %0d to %0d", stream, forced_accept[stream],
                     earliest, latest));
    end
  endtask

  function automatic int restart_index(int stream, int beat);
    for (int index = 0; index < int'(info(stream, INFO_DESCRIPTORS)); index++) begin
      if (int'(desc_mem[stream * DESC_MAX + index][79:64]) >= beat) begin
        return index;
      end
    end
    return int'(info(stream, INFO_DESCRIPTORS));
  endfunction

  // Unrequested loss of tok_pwr_good with descriptors held in the slices
  task automatic run_loss();
    int restart [STREAMS];
    load_cases("loss");
    bring_up(32'h20);
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = stream < 4 ? 0 : 1;
      hold[stream] = stream < 4;
    end
    ready_percent = 60;
    late_percent = 50;
    start_traffic();

    // The loss comes once the fastest of links 4 to 7 has taken 24 beats
    for (int waited = 0; waited < 6000; waited++) begin
      if (next_beat[4] >= 24 || next_beat[5] >= 24 || next_beat[6] >= 24 || next_beat[7] >= 24) begin
        break;
      end
      @(posedge clk);
    end
    wait_cycles(30);

    // Loss
    #(0.41 * period_ns);
    board_loss = 1'b1;
    req_expect = 2;
    wait_cycles(8);
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b1;
    end
    wait_for_request_low(8);
    req_expect = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      restart[stream] = next_beat[stream];
      if (restart[stream] >= int'(info(stream, INFO_REGION))) begin
        fail($sformatf("stream %0d is past its restart region at the loss", stream));
      end
      pending_index[stream] = restart_index(stream, restart[stream]);
      pending_shift[stream] = restart[stream];
      if (stream < 4 && !m_desc_valid[stream]) begin
        $display("note: link %0d holds no descriptor at the loss", stream);
      end
    end
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0, 1'b1));
    reg_write(REG_PWR_STATUS, 32'h0);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0, 1'b1));
    reg_write(REG_PWR_STATUS, 32'h100, 4'b1101);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0, 1'b1));
    reg_write(REG_PWR_STATUS, 32'h100);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0, 1'b0));
    reg_check(REG_CTRL, 32'hFF);
    board_loss = 1'b0;

    // Power-up, with tiles 0 to 3 waiting for their slices to empty
    for (int stream = 0; stream < STREAMS; stream++) begin
      guard_check[stream] = 1'b1;
      tready_low[stream] = stream < 4;
    end
    for (int stream = 4; stream < STREAMS; stream++) begin
      tready_seen[stream] = 1'b0;
    end
    req_expect = 2;
    reg_write(REG_PWR_CTRL, 32'h1);
    req_expect = 1;
    for (int stream = 4; stream < STREAMS; stream++) begin
      wait_for_tready(stream, 4000);
    end
    wait_cycles(150);
    for (int stream = 0; stream < 4; stream++) begin
      tready_low[stream] = 1'b0;
      tready_seen[stream] = 1'b0;
      restart_bound[stream] = 1'b1;
      hold[stream] = 1'b0;
      ready_mode[stream] = 1;
      wait_for_tready(stream, 3000);
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (exp_index[stream] != pending_index[stream] && !relocate[stream]) begin
        fail($sformatf("link %0d did not restart", stream));
      end
    end
    wait_done("loss", 40000);
    end_checks();
    release_phases();
  endtask

  // rst_n alone in mid-traffic
  task automatic run_core_reset();
    int restart [STREAMS];
    logic [31:0] data;
    bit error;
    bit done;
    bit first_error;
    bit first_done;
    load_cases("core_reset");
    bring_up();
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = 1;
    end
    ready_percent = 80;
    start_traffic();
    wait_until_beats(0, 20, 6000);

    // An access in flight when rst_n falls
    apb_wait_check = 1'b0;
    fork
      apb_access(1'b1, REG_CLOSE_TIMEOUT, 32'h0123, 4'b1111, data, first_error, first_done);
      begin
        while (!apb_psel) begin
          @(posedge clk);
        end
        stability_off = 1'b1;
        for (int stream = 0; stream < STREAMS; stream++) begin
          probe_entry[stream] = 2;
          probe_beat[stream] = 2;
          probe_known[stream] = next_beat[stream] >= 8;
          probe_on[stream] = 1'b1;
        end
        wait_cycles(4);
        #(0.43 * period_ns);
        rst_n = 1'b0;
        req_expect = 2;
        wait_cycles(3);
        req_expect = 0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          mvalid_low[stream] = 1'b1;
          tready_low[stream] = 1'b1;
          restart[stream] = next_beat[stream];
        end
      end
    join
    if (!first_done || !first_error) begin
      fail("APB access in flight at rst_n did not end with PSLVERR");
    end

    // Read while the core is in reset
    apb_access(1'b0, REG_ID, '0, 4'b0000, data, error, done);
    if (!done || !error || data !== 32'h0) begin
      fail($sformatf("APB read during rst_n: done %0d PSLVERR %0d data %08h", done, error, data));
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      flush_reader(stream);
      if (restart[stream] >= int'(info(stream, INFO_REGION))) begin
        fail($sformatf("stream %0d is past its restart region at the reset", stream));
      end
      if (exp_index[stream] > restart_index(stream, restart[stream])) begin
        fail($sformatf("link %0d delivered descriptors of beats it had not accepted", stream));
      end
      exp_index[stream] = restart_index(stream, restart[stream]);
      relocate[stream] = 1'b1;
      relocate_shift[stream] = restart[stream];
    end

    // Release, then an access on the first pclk edge whose outcome is checked below
    @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    fork
      apb_access(1'b1, REG_PWR_SETTLE, 32'h0022, 4'b1111, data, first_error, first_done);
      begin
        wait_cycles(12);
        for (int stream = 0; stream < STREAMS; stream++) begin
          probe_on[stream] = 1'b0;
        end
        wait_cycles(4);
        stability_off = 1'b0;
      end
    join
    apb_wait_check = 1'b1;
    reg_check(REG_PWR_SETTLE, first_done && !first_error ? 32'h22 : 32'h100);
    reg_check(REG_CTRL, 32'h0);
    reg_check(REG_PWR_CTRL, 32'h0);
    reg_check(REG_CLOSE_TIMEOUT, 32'h400);
    reg_check(tile_register(3, 0), 32'h0);
    reg_check(tile_register(6, 3), 32'h0);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));
    reg_check(REG_STATUS, 32'h0000_00FF);

    // Same configuration again, then the streams go on from the beat they were offering
    configure(INFO_CONFIG_A, 8'hFF, 1'b0);
    reg_write(REG_CTRL, 32'hFF);
    power_up();
    wait_done("core_reset", 30000);
    end_checks();
    shift_return_phase();
    refused_write_phases();
  endtask

  task automatic pready_low_during_reset(int edges);
    repeat (edges) begin
      @(posedge pclk);
      #1.5;
      if (apb_pready) begin
        fail("apb_pready high during presetn");
      end
    end
  endtask

  // presetn alone in mid-traffic
  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    bit done;
    int progress;
    load_cases("apb_reset");
    bring_up();
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = 1;
    end
    ready_percent = 85;
    start_traffic();
    wait_until_beats(0, 30, 6000);

    // presetn during the access phase of a write
    fork
      apb_access(1'b1, REG_CLOSE_TIMEOUT, 32'h0321, 4'b1111, data, error, done);
      begin
        while (!apb_penable) begin
          @(posedge clk);
        end
        #2.1;
        presetn = 1'b0;
      end
    join
    progress = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      progress += next_beat[stream];
    end
    pready_low_during_reset(3);
    for (int stream = 0; stream < STREAMS; stream++) begin
      progress -= next_beat[stream];
    end
    if (progress >= 0) begin
      fail("streams stopped during presetn");
    end
    #3.9;
    presetn = 1'b1;

    // First pclk edge after presetn
    fork
      reg_check(REG_ID, ID_VALUE);
      begin
        @(posedge pclk);
        #1.5;
        if (apb_pready) begin
          fail("apb_pready high on the first pclk edge after presetn");
        end
      end
    join
    reg_read(REG_CLOSE_TIMEOUT, data);
    if (data !== 32'h400 && data !== 32'h321) begin
      fail($sformatf("CLOSE_TIMEOUT %08h after a write cut by presetn", data));
    end
    reg_check(REG_CTRL, 32'hFF);
    reg_check(REG_PWR_CTRL, 32'h1);
    reg_check(tile_register(5, 0), info(5, INFO_CONFIG_A));
    reg_check(tile_register(2, 3), info(2, INFO_CONFIG_A + 3));

    // presetn while idle
    wait_cycles(50);
    #0.7;
    presetn = 1'b0;
    pready_low_during_reset(2);
    #6.1;
    presetn = 1'b1;
    reg_write(REG_CLOSE_TIMEOUT, 32'h55);
    reg_check(REG_CLOSE_TIMEOUT, 32'h55);
    wait_done("apb_reset", 30000);
    end_checks();
  endtask

  // Sequencer state read over APB
  task automatic wait_state(int state, int timeout);
    logic [31:0] status;
    int waited;
    waited = 0;
    reg_read(REG_PWR_STATUS, status);
    while (int'(status[2:0]) != state && waited < timeout) begin
      reg_read(REG_PWR_STATUS, status);
      waited++;
    end
    if (int'(status[2:0]) != state) begin
      fail($sformatf("STATE %0d after %0d reads, expected %0d", status[2:0], waited, state));
    end
  endtask

  // Descriptors that the beats before this one have already reported
  function automatic int reported_before(int stream, int beat);
    int count;
    count = 0;
    for (int index = 0; index < int'(info(stream, INFO_DESCRIPTORS)); index++) begin
      if (int'(desc_mem[stream * DESC_MAX + index][127:112]) < beat) begin
        count++;
      end
    end
    return count;
  endfunction

  // Stream offers up to a beat without TLAST, at least two beats ahead
  task automatic pause_mid_record(int stream);
    int stop;
    stop = next_beat[stream] + 2;
    while (stop < int'(info(stream, INFO_BEATS)) - 1 && beat_mem[stream * BEAT_MAX + stop - 1][72]) begin
      stop++;
    end
    limit[stream] = stop;
    wait_until_beats(stream, stop, 3000);
    if (beat_mem[stream * BEAT_MAX + stop - 1][72]) begin
      fail($sformatf("bench: stream %0d has no record left to pause in", stream));
    end
  endtask

  // Stream offers up to its next TLAST beat, and its link may be held from there
  task automatic pause_at_tlast(int stream, bit hold_link);
    int stop;
    stop = next_beat[stream] + 1;
    while (stop < int'(info(stream, INFO_BEATS)) && !beat_mem[stream * BEAT_MAX + stop - 1][72]) begin
      stop++;
    end
    if (stop > int'(info(stream, INFO_BEATS))) begin
      fail($sformatf("bench: stream %0d has no record left", stream));
    end
    limit[stream] = stop;
    if (hold_link) begin
      hold_at_beat[stream] = stop - 1;
    end
    wait_until_beats(stream, stop, 3000);
  endtask

  // Once the request falls every closed record is delivered, and each stream goes on at a new record
  task automatic expect_restart();
    int reported;
    for (int stream = 0; stream < STREAMS; stream++) begin
      reported = reported_before(stream, next_beat[stream]);
      if (exp_index[stream] != reported) begin
        fail($sformatf("link %0d: %0d descriptors delivered when the tiles stopped, expected %0d", stream,
                       exp_index[stream], reported));
      end
      pending_index[stream] = restart_index(stream, next_beat[stream]);
      pending_shift[stream] = next_beat[stream];
      guard_check[stream] = 1'b1;
      tready_low[stream] = 1'b0;
      close_on_tlast[stream] = 1'b0;
      if (!streams_paused) begin
        limit[stream] = int'(info(stream, INFO_BEATS));
      end
    end
  endtask

  // The streams marked offer one more record each, as far as they have one
  task automatic offer_record(logic [7:0] streams);
    int stop;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (streams[stream]) begin
        stop = next_beat[stream] + 1;
        while (stop < int'(info(stream, INFO_BEATS)) && !beat_mem[stream * BEAT_MAX + stop - 1][72]) begin
          stop++;
        end
        limit[stream] = stop < int'(info(stream, INFO_BEATS)) ? stop : int'(info(stream, INFO_BEATS));
      end
    end
  endtask

  // Streams stop at record boundaries and every link empties
  task automatic wait_link_idle();
    bit idle;
    for (int stream = 0; stream < STREAMS; stream++) begin
      pause_at_tlast(stream, 1'b0);
    end
    for (int waited = 0; waited < 2000; waited++) begin
      idle = 1'b1;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (exp_index[stream] != reported_before(stream, next_beat[stream]) || queue_length(stream) != 0) begin
          idle = 1'b0;
        end
      end
      if (idle) begin
        break;
      end
      @(posedge clk);
    end
    if (!idle) begin
      fail("links did not empty after the streams stopped");
    end
    wait_cycles(60);
    reg_check(REG_STATUS, 32'h0000_FFFF);
  endtask

  task automatic wait_power_cycle(int falls, int timeout);
    int waited;
    waited = 0;
    while (request_falls == falls && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (request_falls == falls) begin
      fail("tok_pwr_req did not fall for the power-down");
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      wait_for_tready(stream, timeout);
    end
  endtask

  // Access edge of the last APB access, from the request edge that a PWR_CTRL.ON write gives in OFF.
  // The sequencer registers the request one edge after the write, and the bench sees a flop one edge
  // after it changes, hence the 2.
  task automatic calibrate_access(string where);
    longint sample;
    sample = apb_sample_cycle;
    for (int waited = 0; waited < 40 && request_rise_seen < sample; waited++) begin
      @(posedge clk);
    end
    if (request_rise_seen < sample) begin
      fail($sformatf("bench: %s: tok_pwr_req did not rise after the ON write", where));
      return;
    end
    access_latency = int'(request_rise_seen - 2 - sample);
    if (access_latency < 2 || access_latency > 12) begin
      fail($sformatf("bench: %s: APB access %0d edges after PSEL is sampled", where, access_latency));
    end
  endtask

  // A late fall of tok_pwr_good must not be taken for a loss
  task automatic check_no_loss(string phase, output bit lost_power);
    logic [31:0] status;
    int lost;
    string counts;
    wait_cycles(good_fall_cycles + 300);
    reg_read(REG_PWR_STATUS, status);
    lost_power = status[8] || int'(status[2:0]) != STATE_ON;
    if (lost_power) begin
      fail($sformatf("%s: PWR_STATUS %08h (STATE %0d, LOST %0d) although the host only toggled ON", phase, status,
                     status[2:0], status[8]));
      wait_cycles(200);
      lost = 0;
      counts = "";
      for (int stream = 0; stream < STREAMS; stream++) begin
        lost += reported_before(stream, next_beat[stream]) - exp_index[stream];
        counts = {counts, $sformatf(" %0d", reported_before(stream, next_beat[stream]) - exp_index[stream])};
      end
      if (lost > 0) begin
        fail($sformatf("%s: links 0 to 7 lost {%s } descriptors of accepted beats", phase, counts));
      end
    end else begin
      $display("- %s: PWR_STATUS %08h after the late fall of tok_pwr_good", phase, status);
    end
  endtask

  // Fresh start on the slow regulator. ON is written only once tok_pwr_good is low, so the bring-up
  // itself keeps the four-phase rule on any RTL.
  task automatic slow_supply_bring_up(int fall, int rise);
    restart_at_fall = 1'b0;
    streams_paused = 1'b0;
    handshake_check = 1'b0;
    supply_slow = 1'b1;
    good_fall_cycles = fall;
    good_rise_cycles = rise;
    checks_on = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b0;
      limit[stream] = next_beat[stream];
    end
    reset_all();
    wait_for_good(1'b0, 6000);
    load_cases("latency");
    init_state();
    s_axis_tvalid = '0;
    reg_write(REG_PWR_SETTLE, 32'h10);
    reg_write(REG_CLOSE_TIMEOUT, 32'hFFFF);
    configure(INFO_CONFIG_A, 8'hFF, 1'b0);
    reg_write(REG_CTRL, 32'hFF);
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = 1;
    end
    ready_percent = 90;
    late_percent = 0;
    exact_latency = 0;
    handshake_check = 1'b1;

    // An access that follows another at once may wait for the bridge, so the ON write that places
    // the sweeps comes after an idle bus
    repeat (4) @(posedge pclk);
    power_up();
    calibrate_access("bring-up");
    req_expect = 2;
    restart_at_fall = 1'b1;

    // The streams go one record at a time, so that the case lasts through every phase
    streams_paused = 1'b1;
    offer_record(8'hFF);
    wait_cycles(150);
  endtask

  // Streams at a record boundary let the power-down finish before the write has ended, and then the
  // restart has already been taken, so the streams are closed only while the request is still up
  task automatic close_all(int falls);
    for (int stream = 0; stream < STREAMS; stream++) begin
      close_on_tlast[stream] = request_falls == falls;
    end
  endtask

  // Link 5 is let through one beat at a time until its offered beat holds every descriptor still owed
  task automatic link_down_to_last(int stream);
    bit last_beat;
    int owed;
    ready_mode[stream] = 0;
    last_beat = 1'b0;
    wait_cycles(60);
    for (int step = 0; step < 40 && !last_beat; step++) begin
      owed = reported_before(stream, next_beat[stream]) - exp_index[stream];
      last_beat = m_desc_valid[stream] && popcount4(m_desc_keep[4*stream +: 4]) == owed;
      if (!last_beat && m_desc_valid[stream]) begin
        @(negedge clk);
        hold[stream] = 1'b0;
        @(negedge clk);
        hold[stream] = 1'b1;
      end
      wait_cycles(8);
    end
    if (!last_beat) begin
      fail($sformatf("bench: link %0d never came down to its last beat in DRAIN", stream));
    end
  endtask

  // Power-down requests met by ON = 1 in CLOSE, DRAIN, STOP and OFF, and a lone rst_n in ON, against a
  // regulator that finishes every turn-off it starts
  task automatic handshake_phases();
    int falls;
    int landing;
    int base;
    int delay;
    int hits [3];
    bit lost_power;
    logic [31:0] status;
    int reads;
    string phase_name;
    longint write_sample;
    longint fall_edge;
    slow_supply_bring_up(400, 200);
    base = 18;

    // Phases 0 to 3 are CLOSE, DRAIN, OFF and a lone rst_n. From 4 on, the ON write is swept in 1 ns
    // steps across link 5's last acceptance, from DRAIN through STOP into OFF, after a first trial
    // that places the sweep.
    hits = '{0, 0, 0};
    for (int phase = 0; phase < 15; phase++) begin
      falls = request_falls;
      case (phase)
        0: begin
          phase_name = "ON again in CLOSE";
          offer_record(8'hF7);
          pause_mid_record(3);
          reg_write(REG_PWR_CTRL, 32'h0);
          close_all(falls);
          reg_check(REG_PWR_STATUS, power_status(STATE_CLOSE, 1'b1, 1'b1));
          reg_write(REG_PWR_CTRL, 32'h1);
          reg_check(REG_PWR_STATUS, power_status(STATE_CLOSE, 1'b1, 1'b1));
          offer_record(8'h08);
        end
        1: begin
          phase_name = "ON again in DRAIN";
          good_fall_cycles = 1500;
          offer_record(8'hDF);
          wait_cycles(100);
          pause_at_tlast(5, 1'b1);
          wait_cycles(30);
          reg_write(REG_PWR_CTRL, 32'h0);
          close_all(falls);
          wait_state(STATE_DRAIN, 100);
          reg_write(REG_PWR_CTRL, 32'h1);
          reg_check(REG_PWR_STATUS, power_status(STATE_DRAIN, 1'b1, 1'b1));
          if (!m_desc_valid[5]) begin
            fail("bench: link 5 holds no descriptor in DRAIN");
          end
          hold[5] = 1'b0;
        end
        2: begin
          phase_name = "ON after STATE reads OFF";
          good_fall_cycles = 800;
          offer_record(8'hFF);
          wait_cycles(100);
          reg_write(REG_PWR_CTRL, 32'h0);
          close_all(falls);
          reads = 0;
          do begin
            reg_read(REG_PWR_STATUS, status);
            reads++;
          end while (int'(status[2:0]) != STATE_OFF && reads < 200);
          reg_write(REG_PWR_CTRL, 32'h1);
          $display("- STATE read OFF after %0d reads, PWR_STATUS %08h, then ON written", reads, status);
        end
        3: begin
          // The regulator takes 5 us to lower tok_pwr_good after the reset drops the request
          phase_name = "ON after rst_n";
          good_fall_cycles = 5000;
          wait_link_idle();
          falls = request_falls;
          #(0.3 * period_ns);
          rst_n = 1'b0;
          stability_off = 1'b1;
          wait_cycles(3);
          for (int stream = 0; stream < STREAMS; stream++) begin
            mvalid_low[stream] = 1'b1;
          end
          wait_cycles(7);
          for (int stream = 0; stream < STREAMS; stream++) begin
            tready_low[stream] = 1'b1;
          end
          #(0.41 * period_ns);
          rst_n = 1'b1;
          wait_cycles(50);
          stability_off = 1'b0;
          reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b1, 1'b0));
          reg_write(REG_PWR_SETTLE, 32'h10);
          reg_write(REG_CLOSE_TIMEOUT, 32'hFFFF);
          configure(INFO_CONFIG_A, 8'hFF, 1'b0);
          reg_write(REG_CTRL, 32'hFF);
          for (int stream = 0; stream < STREAMS; stream++) begin
            tready_low[stream] = 1'b0;
            mvalid_low[stream] = 1'b0;
          end
          reg_write(REG_PWR_CTRL, 32'h1);
        end
        default: begin
          if (phase == 4) begin
            good_fall_cycles = 400;
            wait_link_idle();
            falls = request_falls;
          end
          streams_paused = 1'b1;
          delay = phase == 4 ? base : base + 10 - phase;
          pause_at_tlast(5, 1'b1);
          wait_cycles(30);
          reg_write(REG_PWR_CTRL, 32'h0);
          close_all(falls);
          wait_state(STATE_DRAIN, 200);
          link_down_to_last(5);
          @(posedge pclk);
          fork
            begin
              wait_cycles(delay);
              @(negedge clk);
              hold[5] = 1'b0;
            end
            begin
              reg_write(REG_PWR_CTRL, 32'h1);
              write_sample = apb_sample_cycle;
            end
          join
        end
      endcase
      wait_power_cycle(falls, 12000);

      // The last acceptance on link 5 ends DRAIN, STOP follows, and the request falls on edge F, so
      // edges F-3 to F are STOP
      if (phase >= 4) begin
        fall_edge = request_fall_seen - 1;
        landing = int'(write_sample + access_latency - fall_edge);
        phase_name = landing <= -4 ? "ON again in DRAIN" : landing <= 0 ? "ON again in STOP" : "ON again in OFF";
        $display("- STOP sweep trial %0d: last acceptance on edge F%0d, ON written on edge F%s%0d", phase - 4,
                 last_accept[5] - fall_edge, landing < 0 ? "" : "+", landing);
        if (phase == 4) begin
          base = base + landing;
        end else begin
          hits[landing <= -4 ? 0 : landing <= 0 ? 1 : 2]++;
        end
      end
      check_no_loss(phase_name, lost_power);
      if (lost_power) begin
        $display("- fresh bring-up after the failure");
        slow_supply_bring_up(400, 200);
      end
    end
    $display("- STOP sweep: %0d trials in DRAIN, %0d in STOP, %0d in OFF", hits[0], hits[1], hits[2]);
    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0) begin
      fail("bench: the ON write sweep missed DRAIN, STOP or OFF");
    end
    streams_paused = 1'b0;
    start_traffic();
    wait_done("power after the handshake phases", 20000);
    end_checks();
  endtask

  task automatic close_edge_checks(int trial, int timeout, longint predicted, longint resumed, int run_length);
    int pause;
    longint boundary;
    longint last;
    boundary = tready_last[0];
    if (boundary != predicted) begin
      fail($sformatf("bench: boundary stream closed on edge %0d, placed for %0d", boundary, predicted));
    end
    for (int stream = 1; stream < STREAMS; stream++) begin
      pause = int'(info(stream, INFO_CLOSE_PAUSE + trial));
      last = accept_cycle[stream * BEAT_MAX + next_beat[stream] - 1];
      if (accept_cycle[stream * BEAT_MAX + pause] != resumed) begin
        fail($sformatf("bench: stream %0d resumed on edge %0d, not %0d", stream, accept_cycle[stream * BEAT_MAX + pause],
                       resumed));
      end
      if (last != boundary + timeout) begin
        fail($sformatf("CLOSE_TIMEOUT %0d: stream %0d in mid-record took its last beat %0d edges after the last ready edge of stream 0, expected %0d",
                       timeout, stream, last - boundary, timeout));
      end
    end
    if (next_beat[7] != int'(info(7, INFO_CLOSE_PAUSE + trial)) + run_length + 1) begin
      fail($sformatf("CLOSE_TIMEOUT %0d: the TLAST beat offered on the expiry edge was not taken", timeout));
    end
  endtask

  // Power-downs with one stream at a record boundary and the others in mid-record, offering a beat on every edge.
  // The first one, with every stream paused, finds the edge on which the boundary stream closes, counted from
  // the pclk edge that launches the write. The others have CLOSE_TIMEOUT 0, 1 and 2, and stream 7 offers its
  // TLAST on the edge on which the timeout expires.
  task automatic close_timeout_phases();
    int placement;
    int run_length;
    int timeout;
    int periods;
    longint reference;
    longint resume;
    restart_at_fall = 1'b0;
    streams_paused = 1'b0;
    handshake_check = 1'b0;
    supply_slow = 1'b0;
    good_fall_cycles = 12;
    good_rise_cycles = 40;
    checks_on = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b0;
      limit[stream] = next_beat[stream];
    end
    reset_all();
    wait_for_good(1'b0, 6000);
    load_cases("close");
    init_state();
    s_axis_tvalid = '0;
    reg_write(REG_PWR_SETTLE, 32'h10);
    configure(INFO_CONFIG_A, 8'hFF, 1'b0);
    reg_write(REG_CTRL, 32'hFF);
    run_length = int'(info(1, INFO_CLOSE_RUN));
    placement = 0;
    for (int trial = 0; trial < 4; trial++) begin
      timeout = trial == 0 ? 0 : trial - 1;
      reg_write(REG_CLOSE_TIMEOUT, 32'(timeout));
      offer_record(8'h01);
      for (int stream = 1; stream < STREAMS; stream++) begin
        limit[stream] = int'(info(stream, INFO_CLOSE_PAUSE + trial));
      end
      power_up();
      for (int stream = 0; stream < STREAMS; stream++) begin
        wait_until_beats(stream, limit[stream], 2000);
      end
      close_on_tlast[7] = trial > 0;
      wait_cycles(20);

      // Idle bus, so that the write reaches the registers a fixed number of edges after the reference edge
      repeat (4) @(posedge pclk);
      reference = cycle;
      req_expect = 2;
      if (trial == 0) begin
        reg_write(REG_PWR_CTRL, 32'h0);
      end else begin
        periods = 0;
        while (placement + 10 * periods + timeout - run_length - 1 < 2) begin
          periods++;
        end
        resume = reference + 10 * periods + placement + timeout - run_length - 1;
        fork
          begin
            repeat (periods) @(posedge pclk);
            reg_write(REG_PWR_CTRL, 32'h0);
          end
          begin
            @(negedge clk);
            while (cycle < resume) begin
              @(negedge clk);
            end
            for (int stream = 1; stream < STREAMS; stream++) begin
              limit[stream] = int'(info(stream, INFO_CLOSE_PAUSE + trial)) + run_length + 4;
            end
          end

          // Checked before the descriptors of the last beats come out
          begin
            while (cycle < reference + 10 * periods + placement + timeout + 6) begin
              @(posedge clk);
            end
            close_edge_checks(trial, timeout, reference + 10 * periods + placement, resume + 1, run_length);
          end
        join
      end
      if (trial == 0) begin
        wait_cycles(10);
        placement = int'(tready_last[0] - reference);
        $display("- close placement: the boundary stream closes %0d edges after the write is launched", placement);
      end

      // Drained, so the request falls and every descriptor of the closed records has been accepted
      while (tok_pwr_req && cycle < reference + 3000) begin
        @(posedge clk);
      end
      req_expect = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        tready_low[stream] = 1'b1;
        mvalid_low[stream] = 1'b1;
        if (exp_index[stream] != reported_before(stream, next_beat[stream])) begin
          fail($sformatf("link %0d: %0d descriptors when the tiles stopped, expected %0d", stream, exp_index[stream],
                         reported_before(stream, next_beat[stream])));
        end
        if (stream != 7 && stream != 0 && forced_accept[stream] < 0) begin
          fail($sformatf("link %0d: no forced descriptor after the close", stream));
        end
        if ((stream == 0 || (stream == 7 && trial > 0)) && forced_accept[stream] >= 0) begin
          fail($sformatf("link %0d: forced descriptor on a stream that closed with TLAST", stream));
        end
        close_on_tlast[stream] = 1'b0;
        forced_accept[stream] = -1;
      end
      wait_for_good(1'b0, 2000);
      wait_cycles(10);
    end

    // Last records after a power-up
    start_traffic();
    power_up();
    wait_done("power after the close trials", 20000);
    end_checks();
  endtask

  // Release sweeps
  bit write_covered [13];
  bit read_covered [13];

  task automatic sweep_start();
    for (int index = 0; index < 13; index++) begin
      write_covered[index] = 1'b0;
      read_covered[index] = 1'b0;
    end
  endtask

  task automatic sweep_end(string what);
    string covered;
    bit missed;
    covered = "";
    missed = 1'b0;
    for (int index = 0; index < 13; index++) begin
      if (write_covered[index] && read_covered[index]) begin
        covered = {covered, $sformatf(" %0d", index - 6)};
      end else begin
        missed = 1'b1;
      end
    end
    $display("- %s: write and read on release edges U+{%s }", what, covered);
    if (missed) begin
      fail($sformatf("bench: the sweep of %s missed some of edges U-6 to U+6", what));
    end
  endtask

  // One access placed against the release edge U of a tile. After a loss (after_start 0), link 2 is let
  // go delay edges after a pclk edge, and U is 41 edges after its last acceptance. After START
  // (after_start 1), tok_pwr_good rises delay edges after the request, and with PWR_SETTLE = 1 U is
  // 12 edges after the first edge that samples it high.
  task automatic release_trial(bit after_start, int tile, int delay, bit write, int trial);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit done;
    bit wrong;
    int offset;
    longint release_edge;
    if (!after_start) begin
      reg_write(REG_CTRL, 32'h04);
      hold[2] = 1'b1;
      tready_low[2] = 1'b0;
      limit[2] = next_beat[2] + 2;
      wait_until_beats(2, limit[2], 3000);
      wait_cycles(30);
      if (!m_desc_valid[2]) begin
        fail("bench: link 2 holds no descriptor before the loss");
      end
      #(0.41 * period_ns);
      board_loss = 1'b1;
      wait_cycles(8);
      tready_low[2] = 1'b1;
      wait_for_request_low(8);
      pending_index[2] = restart_index(2, next_beat[2]);
      pending_shift[2] = next_beat[2];
      guard_check[2] = 1'b1;
      reg_write(REG_PWR_STATUS, 32'h100);
      board_loss = 1'b0;
      reg_write(REG_CTRL, 32'h0);
      tready_low[2] = 1'b0;
      repeat (4) @(posedge pclk);
      reg_write(REG_PWR_CTRL, 32'h1);
      calibrate_access("loss sweep");
      wait_state(STATE_ON, 100);
      reg_check(REG_STATUS, 32'h0000_00FF);
    end else begin
      good_rise_cycles = delay;
      repeat (4) @(posedge pclk);
    end
    @(posedge pclk);
    fork
      begin
        if (after_start) begin
          reg_write(REG_PWR_CTRL, 32'h1);
          calibrate_access("START sweep");
        end else begin
          wait_cycles(delay);
          @(negedge clk);
          hold[2] = 1'b0;
        end
      end
      begin
        repeat (after_start ? 12 : 6) @(posedge pclk);
        value = {8'(8'h41 + trial), 8'h2C, 8'(random_next()), 8'h3B};
        apb_access(write, write ? tile_register(tile, 0) : REG_STATUS, value, 4'b1111, data, error, done);
      end
    join
    offset = int'(apb_sample_cycle + access_latency);
    wait_cycles(40);
    release_edge = after_start ? good_rise_seen + 2 + 1 + 8 + 1 : last_accept[2] + 41;
    offset = int'(offset - release_edge);
    if (write) begin
      reg_read(tile_register(tile, 0), data);
      wrong = !done || error || data !== value;
      reg_write(tile_register(tile, 0), info(tile, INFO_CONFIG_A));
    end else begin
      wrong = !done || error || data[7:0] !== 8'hFF;
    end
    if (offset >= -6 && offset <= 6) begin
      if (write) begin
        write_covered[offset + 6] = 1'b1;
      end else begin
        read_covered[offset + 6] = 1'b1;
      end
    end
    if (wrong) begin
      fail($sformatf("tile %0d, EN[%0d] = 0: %s on edge U%s%0d of its release, PSLVERR %0d, %s %08h", tile, tile,
                     write ? "DELIM_LO write" : "STATUS read", offset < 0 ? "" : "+", offset, error,
                     write ? "DELIM_LO then" : "DRAINED", data));
    end
    last_offset = offset;
    if (after_start) begin
      reg_write(REG_PWR_CTRL, 32'h0);
      wait_for_request_low(400);
      wait_for_good(1'b0, 400);
      wait_cycles(10);
    end else begin
      wait_cycles(40);
    end
  endtask

  // Configuration writes and STATUS reads on every edge around a tile's release. Trial 0 places the
  // sweep for tile 2 after a loss, trials 1 to 26 sweep it, trial 27 places the sweep after START,
  // and each tile then gets 13 writes, with tile 0 also getting the 13 STATUS reads.
  task automatic release_phases();
    int base;
    int tile;
    int target;
    bit write;
    bit after_start;
    req_expect = 2;
    wait_cycles(100);
    reg_write(REG_PWR_CTRL, 32'h0);
    wait_for_request_low(2000);
    wait_for_good(1'b0, 400);
    load_cases("loss");
    init_state();
    s_axis_tvalid = '0;
    reg_write(REG_CTRL, 32'h04);
    tready_low[2] = 1'b0;
    power_up(8'h04);
    req_expect = 2;
    sweep_start();
    base = 0;
    for (int trial = 0; trial < 28 + 8 * 13 + 13; trial++) begin
      after_start = trial >= 27;
      if (trial == 27) begin
        sweep_end("tile 2 after a loss");
        reg_write(REG_PWR_CTRL, 32'h0);
        wait_for_request_low(2000);
        wait_for_good(1'b0, 400);
        reg_write(REG_PWR_SETTLE, 32'h1);
      end
      if (trial == 0 || trial == 27) begin
        tile = after_start ? 0 : 2;
        write = 1'b1;
        base = after_start ? 90 : 40;
        target = 0;
      end else if (!after_start) begin
        tile = 2;
        write = trial <= 13;
        target = (trial - 1) % 13 - 6;
      end else begin
        tile = (trial - 28) / 13;
        write = tile < 8;
        tile = tile % 8;
        target = (trial - 28) % 13 - 6;
        if (target == -6 && trial > 28) begin
          sweep_end($sformatf("tile %0d after START", write ? tile - 1 : 7));
          sweep_start();
        end
        for (int index = 0; index < 13; index++) begin
          if (write) begin
            read_covered[index] = 1'b1;
          end else begin
            write_covered[index] = 1'b1;
          end
        end
      end
      // A link that held two beats moves the release by an edge, so a trial that missed its edge is
      // run again with the delay corrected
      for (int attempt = 0; attempt < 3; attempt++) begin
        release_trial(after_start, tile, base - target, write, trial);
        if (trial == 0 || trial == 27 || last_offset == target) begin
          break;
        end
        base = base + last_offset - target;
      end
      if (trial == 0 || trial == 27) begin
        base = base + last_offset;
        if (after_start && base - 6 < 8) begin
          fail("bench: the regulator cannot rise that early");
        end
        sweep_start();
      end
    end
    sweep_end("STATUS reads after START");
    $display("- release sweeps: APB access %0d edges after PSEL is sampled", access_latency);
    reg_check(REG_PWR_STATUS, power_status(STATE_OFF, 1'b0, 1'b0));
  endtask

  // Random shift-mode activity on every input, then the return to function mode as the integration
  // notes give it. The RTL has no chains, so this checks the return and not the shift.
  task automatic shift_return_phase();
    int shift_cycles;
    shift_cycles = 400;
    wait_cycles(20);

    // Shift mode
    checks_on = 1'b0;
    stability_off = 1'b1;
    req_expect = 2;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scramble = 1'b1;
    repeat (shift_cycles) @(posedge clk);
    if (tok_pwr_req !== 1'b1) begin
      fail("tok_pwr_req low in shift mode");
    end

    // Return
    @(negedge clk);
    scramble = 1'b0;
    scan_en = 1'b0;
    s_axis_tvalid <= '0;
    m_desc_ready <= '0;
    txt_ren <= '0;
    scan_in <= '0;
    @(posedge pclk);
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_cycles(2);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(50);
    #(0.2 * period_ns);
    test_mode = 1'b0;
    wait_cycles(4);
    if (tok_pwr_req !== 1'b0) begin
      fail("tok_pwr_req high after test_mode fell in reset");
    end
    if (scan_out[47:0] !== '0) begin
      fail($sformatf("tile scan outputs %012h with test_mode 0", scan_out[47:0]));
    end
    load_cases("core_reset");
    init_state();
    flush_all_readers();
    wait_cycles(10);
    checks_on = 1'b1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      mvalid_low[stream] = 1'b1;
    end
    wait_cycles(4);
    #(0.29 * period_ns);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    wait_cycles(4);
    stability_off = 1'b0;
    req_expect = 0;

    // Power-on state, then the usual start-up
    wait_for_good(1'b0, 2000);
    reset_value_checks();
    reg_write(REG_PWR_SETTLE, 32'h10);
    configure(INFO_CONFIG_A);
    reg_write(REG_CTRL, 32'hFF);
    for (int stream = 0; stream < STREAMS; stream++) begin
      text_on[stream] = 1'b1;
      ready_mode[stream] = 1;
    end
    ready_percent = 80;
    power_up();
    reg_check(REG_PWR_STATUS, power_status(STATE_ON, 1'b1, 1'b1));
    start_traffic();
    wait_done("core_reset after shift mode", 30000);
    end_checks();
    $display("- %0d cycles in shift mode before the return", shift_cycles);
  endtask

  // Writes around a short core reset
  bit request_watch = 1'b0;
  bit request_raised = 1'b0;
  int refused_count = 0;
  int undone_count = 0;
  int landed_count = 0;
  int read_back_worst = 0;

  always @(posedge clk) begin
    if (request_watch && tok_pwr_req) begin
      request_raised = 1'b1;
    end
  end

  // The write's setup phase begins offset ns after rst_n falls (before it, when negative), and rst_n stays low
  // for length clk cycles.
  task automatic reset_write_trial(bit control, int length, int offset, real fraction);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] data;
    logic [31:0] expect_value;
    bit error;
    bit done;
    bit read_error;
    bit read_done;
    bit landed;
    int periods;
    int waits;
    int wait_limit;
    real fall_time;
    real rise_time;
    real done_time;
    real setup_time;
    real next_edge;
    string name;
    string outcome;
    address = control ? REG_PWR_CTRL : REG_PWR_SETTLE;
    value = control ? 32'h1 : 32'h1234;
    reset_value = control ? 32'h0 : 32'h100;
    name = control ? "PWR_CTRL.ON = 1" : "PWR_SETTLE = 0x1234";

    // The write is set up 1 ns after a pclk edge, periods edges after this one
    @(posedge pclk);
    periods = 1;
    while (10.0 * periods + 1.0 - offset + fraction < 0.1) begin
      periods++;
    end
    request_raised = 1'b0;
    fork
      begin
        #(10.0 * periods + 1.0 - offset + fraction);
        rst_n = 1'b0;
        fall_time = $realtime;
        #(length * period_ns);
        rst_n = 1'b1;
        rise_time = $realtime;
        request_watch = 1'b1;
      end
      begin
        repeat (periods - 1) @(posedge pclk);
        apb_access(1'b1, address, value, 4'b1111, data, error, done);
        setup_time = apb_setup_time;
        done_time = apb_end_time;
      end
    join

    // Read back one idle pclk cycle after the write, or on the first pclk edge 4 cycles after the rise if that
    // comes later
    next_edge = done_time + 10.0;
    while (next_edge < rise_time + 40.0) begin
      next_edge += 10.0;
    end
    while ($realtime < next_edge - 10.5) begin
      @(posedge pclk);
    end
    apb_wait_check = 1'b1;
    apb_access(1'b0, address, '0, 4'b0000, data, read_error, read_done);
    waits = apb_waits;
    request_watch = 1'b0;
    apb_wait_check = 1'b0;
    if (apb_setup_time < next_edge + 0.5 || apb_setup_time > next_edge + 1.5) begin
      fail($sformatf("bench: read-back set up at %0.2f ns, planned on the pclk edge at %0.2f ns", apb_setup_time,
                     next_edge));
    end

    // Only an access set up in the cycle right after the previous one may take more than five wait states
    wait_limit = 5;
    read_back_worst = waits > read_back_worst ? waits : read_back_worst;
    if (!read_done || read_error || waits > wait_limit) begin
      fail($sformatf("%s write, rst_n low %0d cycles: the read-back set up %0.2f ns after the rise and %0.2f ns after the write took %0d wait states, limit %0d%s",
                     name, length, apb_setup_time - rise_time, apb_setup_time - done_time, waits, wait_limit,
                     read_error ? " and ended with PSLVERR" : ""));
    end

    // A refused write has no effect. One that completes without PSLVERR must have landed if it was set up after
    // rst_n fell. Set up earlier, it may have been performed before the reset, which then undid it, so either value
    // is correct.
    outcome = !done ? "no PREADY" : error ? "PSLVERR" : done_time > rise_time ? "done after the rise" :
              "done before the rise";
    if (!done || error) begin
      expect_value = reset_value;
    end else if (setup_time >= fall_time || data !== reset_value) begin
      expect_value = value;
    end else begin
      expect_value = reset_value;
    end
    landed = expect_value == value;
    if (error) begin
      refused_count++;
    end else if (landed) begin
      landed_count++;
    end else begin
      undone_count++;
    end
    if (data !== expect_value || (control && tok_pwr_req !== landed) || (control && request_raised && !landed)) begin
      fail($sformatf("%s write set up %0.2f ns after rst_n fell (low %0d cycles, from %0.2f ns): %s at %0.2f ns, reads %08h, expected %08h, tok_pwr_req %0d, raised after the rise %0d",
                     name, setup_time - fall_time, length, fall_time, outcome, done_time, data, expect_value,
                     tok_pwr_req, request_raised));
    end

    // An access set up in a long reset ends with PSLVERR while the reset lasts
    if (setup_time > fall_time && setup_time + 60.0 < rise_time && (!error || done_time > rise_time)) begin
      fail($sformatf("%s write set up %0.2f ns into a reset of %0d cycles: %s at %0.2f ns, rst_n rose at %0.2f ns", name,
                     setup_time - fall_time, length, outcome, done_time, rise_time));
    end
  endtask

  // Writes of PWR_SETTLE and PWR_CTRL.ON = 1 set up from 20 ns before rst_n falls to 6 pclk cycles after it
  // rises, for resets of 8 to 20 cycles. The 3 ns step walks the fall across the 10 ns pclk period, and the
  // start of each length's sweep moves by 1 ns, so every offset is run at some length.
  task automatic refused_write_phases();
    int trials;
    wait_cycles(20);
    req_expect = 2;
    stability_off = 1'b1;
    good_rise_cycles = 1 << 30;
    for (int stream = 0; stream < STREAMS; stream++) begin
      limit[stream] = next_beat[stream];
      text_on[stream] = 1'b0;
    end

    // The tiles go off, and the regulator lowers tok_pwr_good before the sweep starts
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(3);
    for (int stream = 0; stream < STREAMS; stream++) begin
      tready_low[stream] = 1'b1;
      mvalid_low[stream] = 1'b1;
    end
    wait_cycles(17);
    rst_n = 1'b1;
    wait_for_good(1'b0, 2000);
    wait_cycles(20);
    apb_wait_check = 1'b0;
    trials = 0;
    for (int length = 8; length <= 20; length++) begin
      for (int offset = -20 + length % 3; offset <= length + 60; offset += 3) begin
        reset_write_trial(1'b0, length, offset, trials % 2 == 0 ? 0.25 : 0.75);
        reset_write_trial(1'b1, length, offset, trials % 2 == 0 ? 0.75 : 0.25);
        trials++;
      end
    end

    // A long reset refuses every access at once
    for (int offset = 0; offset <= 140; offset += 35) begin
      reset_write_trial(1'b0, 200, offset, 0.25);
      reset_write_trial(1'b1, 200, offset, 0.75);
    end
    apb_wait_check = 1'b1;
    $display("- writes around a core reset: %0d trials, %0d refused, %0d undone by the reset, %0d landed, read-back up to %0d wait states",
             2 * trials + 10, refused_count, undone_count, landed_count, read_back_worst);
    if (refused_count == 0 || landed_count == 0) begin
      fail("bench: the sweep around the core reset missed an outcome");
    end
  endtask

  // Reset values, every mapped register
  task automatic reset_value_checks();
    logic [11:0] address;
    logic [31:0] value;
    for (int index = 0; index < 7 + 4 * STREAMS; index++) begin
      if (index < 7) begin
        address = 12'(4 * index);
        value = index == 0 ? ID_VALUE : index == 2 ? 32'h0000_00FF : index == 5 ? 32'h100 : index == 6 ? 32'h400 : 32'h0;
      end else begin
        address = tile_register((index - 7) / 4, (index - 7) % 4);
        value = 32'h0;
      end
      reg_check(address, value);
    end
  endtask

  task automatic flush_all_readers();
    for (int stream = 0; stream < STREAMS; stream++) begin
      flush_reader(stream);
    end
  endtask

  // Shift-mode inputs, changed on every clk or pclk edge
  task automatic scramble_core_inputs();
    for (int word = 0; word < 16; word++) begin
      s_axis_tdata[32*word +: 32] <= random_next();
    end
    s_axis_tkeep <= {random_next(), random_next()};
    s_axis_tlast <= 8'(random_next());
    s_axis_tvalid <= 8'(random_next());
    m_desc_ready <= 8'(random_next());
    txt_ren <= 8'(random_next());
    txt_raddr <= {16'(random_next()), random_next()};
    scan_in <= {29'(random_next()), random_next()};
  endtask

  always @(posedge pclk) begin
    if (scramble) begin
      #1.0;
      apb_psel = 1'(random_next());
      apb_penable = 1'(random_next());
      apb_pwrite = 1'(random_next());
      apb_paddr = 12'(random_next());
      apb_pwdata = random_next();
      apb_pstrb = 4'(random_next());
      apb_pprot = 3'(random_next());
      if (!scramble) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    end
  end

  // Watchdog
  initial begin
    #(300_000.0 * period_ns);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    end
    // The resets start high and fall before the first clock edge, so the reset
    // synchronizers clear at once even from a random start.
    #(0.1 * period_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    init_state();
    wait_cycles(1);
    case (test)
      "workload": run_workload();
      "mixed": run_stream_test("mixed", 1, 92, 0, 1, 0);
      "mixed2": run_stream_test("mixed2", 1, 80, 0, 1, 0);
      "backpressure": run_stream_test("backpressure", 2, 0, 30, 1, 1);
      "text": run_stream_test("text", 2, 0, 60, 1, 2);
      "config": run_config();
      "power": run_power();
      "loss": run_loss();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "latency": run_latency();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
