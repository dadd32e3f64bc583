`timescale 1ns/1ps
`include "tok_defs.vh"
// Tile testbench with windows and expected results from the reference model
module tb_tok_tile;

  localparam LANES = `TOK_LANES;
  localparam MAX_WINDOWS = 4096;
  localparam MAX_DESCRIPTORS = 8192;
  localparam GUARD_CYCLES = 40;
  localparam HANG_CYCLES = 4000;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg          rst_n = 1'b0;
  reg  [63:0]  cfg_delim = 64'h0;
  reg  [7:0]   cfg_delim_en = 8'h0;
  reg  [7:0]   cfg_quote = 8'h0;
  reg          cfg_quote_en = 1'b0;
  reg  [7:0]   cfg_escape = 8'h0;
  reg          cfg_escape_en = 1'b0;
  reg          cfg_fold = 1'b0;
  reg          in_valid = 1'b0;
  reg  [63:0]  in_data = {64{1'bx}};
  reg  [7:0]   in_keep = 8'hxx;
  reg          in_last = 1'bx;
  reg          in_forced = 1'bx;
  wire         in_ready;
  wire [1:0]   in_room;
  wire         desc_valid;
  wire [255:0] desc_data;
  wire [3:0]   desc_keep;
  reg          desc_ready = 1'b0;
  reg          acc_valid = 1'b0;
  wire         txt_w_valid;
  wire [5:0]   txt_w_entry;
  wire [63:0]  txt_w_data;
  wire         idle;
  wire [5:0]   scan_out;

  tok_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'b0),
    .scan_out(scan_out),
    .cfg_delim(cfg_delim),
    .cfg_delim_en(cfg_delim_en),
    .cfg_quote(cfg_quote),
    .cfg_quote_en(cfg_quote_en),
    .cfg_escape(cfg_escape),
    .cfg_escape_en(cfg_escape_en),
    .cfg_fold(cfg_fold),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_last(in_last),
    .in_forced(in_forced),
    .in_ready(in_ready),
    .in_room(in_room),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_keep(desc_keep),
    .desc_ready(desc_ready),
    .acc_valid(acc_valid),
    .txt_w_valid(txt_w_valid),
    .txt_w_entry(txt_w_entry),
    .txt_w_data(txt_w_data),
    .idle(idle)
  );

  // case data
  reg [63:0] control [0:31];
  reg [73:0] windows [0:MAX_WINDOWS-1];
  reg [63:0] texts [0:MAX_WINDOWS-1];
  reg [15:0] holder [0:MAX_WINDOWS-1];
  reg [15:0] emitted [0:MAX_DESCRIPTORS-1];
  integer    accept_cycle [0:MAX_WINDOWS-1];
  reg [63:0] expected [0:MAX_DESCRIPTORS-1];
  integer    accepted_at [0:MAX_DESCRIPTORS-1];
  reg [63:0] case_count [0:0];

  integer window_total;
  integer descriptor_total;
  integer valid_percent;
  integer ready_percent;
  integer ready_hold;
  integer full_rate;
  integer seed;
  integer abort_cycle;

  string  directory;
  integer number;

  // run state
  reg     running = 1'b0;
  integer cycle;
  integer offered;
  integer checked;
  integer written;
  integer last_progress;
  integer first_accept;
  integer last_accept;
  integer first_write;
  integer last_write;
  integer latency;
  integer latency_max;
  integer passed = 0;
  integer failed = 0;

  // descriptor slice of the top: two beats, ready from a flop
  reg     slice_ready_out;
  integer slice_level;
  integer slice_first [0:3];
  integer slice_size [0:3];
  integer slice_read;
  integer slice_write;
  reg     link_ready = 1'b0;

  task fail;
    input [8*64-1:0] what;
    begin
      failed = failed + 1;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %0s", cycle, what);
      end
    end
  endtask

  function integer keep_size;
    input [3:0] keep;
    begin
      case (keep)
        4'b0001: keep_size = 1;
        4'b0011: keep_size = 2;
        4'b0111: keep_size = 3;
        4'b1111: keep_size = 4;
        default: keep_size = 0;
      endcase
    end
  endfunction

  integer k;
  integer size;
  integer owner;
  reg     push;
  reg     pop;

  always @(posedge clk) begin
    if (running) begin
      cycle = cycle + 1;

      // stream source, valid held until taken
      if (in_valid && in_ready) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        last_progress = cycle;
        accept_cycle[offered] = cycle;
        offered = offered + 1;
      end
      if (!in_valid || in_ready) begin
        if (offered < window_total && ($unsigned($random(seed)) % 100) < valid_percent) begin
          in_valid <= 1'b1;
          in_data <= windows[offered][63:0];
          in_keep <= windows[offered][71:64];
          in_last <= windows[offered][72];
          in_forced <= windows[offered][73];
        end else begin
          // The ingest slice may hold unknown data while it is empty.
          in_valid <= 1'b0;
          in_data <= {64{1'bx}};
          in_keep <= 8'hxx;
          in_last <= 1'bx;
          in_forced <= 1'bx;
        end
      end

      // outputs known, lanes outside desc_keep at 0
      if (^{in_ready, in_room, desc_valid, desc_data, desc_keep, txt_w_valid, txt_w_entry, txt_w_data, idle, scan_out}
          === 1'bx) begin
        fail("unknown tile output");
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (!desc_keep[k] && desc_data[64*k +: 64] !== 64'h0) begin
          fail("descriptor lane outside desc_keep not 0");
        end
      end

      // text writes
      if (txt_w_valid) begin
        last_progress = cycle;
        if (first_write < 0) begin
          first_write = cycle;
        end
        last_write = cycle;
        if (written >= window_total) begin
          fail("text write beyond the last window");
        end else begin
          if (txt_w_entry !== written[5:0] || txt_w_data !== texts[written]) begin
            fail("text write");
            $display("  window %0d: entry %0d data %h, want %0d %h", written, txt_w_entry, txt_w_data,
                     written % 64, texts[written]);
          end else begin
            passed = passed + 1;
          end
          if (written >= 64 && holder[written-64] != 0) begin
            owner = holder[written-64] - 1;
            if (accepted_at[owner] < 0 || cycle - accepted_at[owner] < GUARD_CYCLES) begin
              fail("text rewritten while protected");
              $display("  window %0d over %0d, descriptor %0d accepted at %0d", written, written - 64, owner,
                       accepted_at[owner]);
            end
          end
        end
        written = written + 1;
      end

      // descriptors at the tile port
      push = desc_valid && desc_ready;
      if (push) begin
        last_progress = cycle;
        size = keep_size(desc_keep);
        if (size == 0) begin
          fail("descriptor keep");
        end
        for (k = 0; k < size; k = k + 1) begin
          if (checked >= descriptor_total) begin
            fail("descriptor beyond the last expected");
          end else if (desc_data[64*k +: 64] !== expected[checked]) begin
            fail("descriptor");
            $display("  descriptor %0d: %h, want %h", checked, desc_data[64*k +: 64], expected[checked]);
          end else begin
            passed = passed + 1;
          end
          latency = cycle - accept_cycle[emitted[checked]];
          if (latency > latency_max) begin
            latency_max = latency;
          end
          checked = checked + 1;
        end
        slice_first[slice_write] = checked - size;
        slice_size[slice_write] = size;
        slice_write = (slice_write + 1) % 4;
      end

      // slice output and acceptance return
      pop = (slice_level > 0) && link_ready;
      if (pop) begin
        for (k = 0; k < slice_size[slice_read]; k = k + 1) begin
          accepted_at[slice_first[slice_read] + k] = cycle;
        end
        slice_read = (slice_read + 1) % 4;
      end
      acc_valid <= pop;
      slice_level = slice_level + push - pop;
      desc_ready <= (slice_level < 2);
      if (cycle < ready_hold) begin
        link_ready <= 1'b0;
      end else begin
        link_ready <= (($unsigned($random(seed)) % 100) < ready_percent);
      end

      if (abort_cycle != 0 && cycle >= abort_cycle) begin
        running = 1'b0;
      end
      if (cycle - last_progress > HANG_CYCLES) begin
        fail("no progress");
        running = 1'b0;
      end
    end
  end

  // one case
  task run_case;
    input integer number;
    reg [8*256-1:0] name;
    integer i;
    begin
      $readmemh($sformatf("%0s/case%0d.ctl", directory, number), control);
      window_total = control[0];
      descriptor_total = control[1];
      $readmemh($sformatf("%0s/case%0d.win", directory, number), windows, 0, window_total - 1);
      $readmemh($sformatf("%0s/case%0d.txt", directory, number), texts, 0, window_total - 1);
      $readmemh($sformatf("%0s/case%0d.cover", directory, number), holder, 0, window_total - 1);
      if (descriptor_total > 0) begin
        $readmemh($sformatf("%0s/case%0d.desc", directory, number), expected, 0, descriptor_total - 1);
        $readmemh($sformatf("%0s/case%0d.emit", directory, number), emitted, 0, descriptor_total - 1);
      end
      valid_percent = control[9];
      ready_percent = control[10];
      ready_hold = control[11];
      full_rate = control[12];
      seed = control[13];
      abort_cycle = control[17];
      for (i = 0; i < descriptor_total; i = i + 1) begin
        accepted_at[i] = -1;
      end

      // reset, then the new configuration
      @(negedge clk);
      rst_n = 1'b0;
      in_valid = 1'b0;
      in_data = {64{1'bx}};
      in_keep = 8'hxx;
      in_last = 1'bx;
      in_forced = 1'bx;
      desc_ready = 1'b0;
      acc_valid = 1'b0;
      link_ready = 1'b0;
      @(negedge clk);
      cfg_delim = control[2];
      cfg_delim_en = control[3];
      cfg_quote = control[4];
      cfg_quote_en = control[5];
      cfg_escape = control[6];
      cfg_escape_en = control[7];
      cfg_fold = control[8];
      repeat (6) @(negedge clk);
      cycle = 0;
      offered = 0;
      checked = 0;
      written = 0;
      last_progress = 0;
      first_accept = -1;
      last_accept = -1;
      first_write = -1;
      last_write = -1;
      latency_max = 0;
      slice_level = 0;
      slice_read = 0;
      slice_write = 0;
      // idle is 1 in reset, so a tile leaving reset reads drained at once
      if ({in_ready, in_room, desc_valid, desc_data, desc_keep, txt_w_valid, txt_w_entry, txt_w_data, idle, scan_out}
          !== {1'b0, 2'd3, 332'h0, 1'b1, 6'h0}) begin
        fail("tile outputs not 0, in_room not 3, idle not 1 in reset");
      end else begin
        passed = passed + 1;
      end
      rst_n = 1'b1;
      running = 1'b1;

      while (running && !(offered == window_total && checked == descriptor_total && slice_level == 0 && idle
                           && written == window_total)) begin
        @(negedge clk);
      end
      running = 1'b0;

      // A case cut short leaves traffic in every stage for the next reset.
      if (abort_cycle != 0) begin
        $display("case %0d: reset after %0d cycles with %0d windows taken and %0d descriptors out", number, cycle,
                 offered, checked);
      end else begin
        if (checked != descriptor_total || written != window_total) begin
          fail("case ended early");
          $display("  case %0d: %0d of %0d descriptors, %0d of %0d windows written", number, checked,
                   descriptor_total, written, window_total);
        end else begin
          passed = passed + 1;
        end
        $display("case %0d: %0d windows, %0d descriptors in %0d cycles, written over %0d, latency at most %0d",
                 number, window_total, descriptor_total, cycle, last_write - first_write + 1, latency_max);

        // A stream that is never held back enters stage 3 at the rate of the
        // model's lane schedule, one window a cycle for a dense stream and four
        // lanes, and a descriptor leaves nine cycles after its window (ten for the
        // fifth descriptor of a TLAST window).
        if (full_rate != 0) begin
          if (last_write - first_write + 1 != control[14 + LANES - 2]) begin
            fail("dense stream not at the lane schedule rate");
            $display("  %0d cycles, schedule %0d", last_write - first_write + 1, control[14 + LANES - 2]);
          end else begin
            passed = passed + 1;
          end
          if (LANES == 4 && latency_max > 10) begin
            fail("dense stream latency");
          end
        end

        // drained tile: nothing left once the guard has passed
        repeat (60) @(negedge clk);
        if (!idle || desc_valid || txt_w_valid) begin
          fail("tile not idle after the case");
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "build/tile_rtl/cases";
    end
    $readmemh({directory, "/cases.ctl"}, case_count);
    for (number = 0; number < case_count[0]; number = number + 1) begin
      run_case(number);
    end

    if (failed == 0) begin
      $display("PASS tok_tile lanes %0d", LANES);
    end else begin
      $display("FAIL tok_tile lanes %0d", LANES);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
