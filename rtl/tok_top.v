// Top level of the tokenizer front end with its eight tiles on the switched
// supply. Every stream passes an ingest slice in the west strip on its way
// into a tile, and every tile output passes a clamp before the descriptor
// slice, the text write register and the status logic in the east strip. The
// south strip holds the APB bridge, the registers and the power sequencer.
module tok_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [511:0]  s_axis_tdata,
  input  wire [63:0]   s_axis_tkeep,
  input  wire [7:0]    s_axis_tlast,
  input  wire [7:0]    s_axis_tvalid,
  output wire [7:0]    s_axis_tready,
  output wire [2047:0] m_desc_data,
  output wire [31:0]   m_desc_keep,
  output wire [7:0]    m_desc_valid,
  input  wire [7:0]    m_desc_ready,
  input  wire [7:0]    txt_ren,
  input  wire [47:0]   txt_raddr,
  output wire [7:0]    txt_rvalid,
  output wire [511:0]  txt_rdata,
  input  wire          pclk,
  input  wire          presetn,
  input  wire          apb_psel,
  input  wire          apb_penable,
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  input  wire [31:0]   apb_pwdata,
  input  wire [3:0]    apb_pstrb,
  input  wire [2:0]    apb_pprot,
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr,
  output wire          tok_pwr_req,
  input  wire          tok_pwr_good,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [60:0]   scan_in,
  output wire [60:0]   scan_out
);

  // resets
  wire core_rst_n;
  wire prst_n;

  tok_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  tok_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(prst_n)
  );

  // APB bridge and registers, which need neither PENABLE nor PPROT
  wire         reg_access;
  wire         reg_write;
  wire [11:0]  reg_addr;
  wire [31:0]  reg_wdata;
  wire [3:0]   reg_strb;
  wire [31:0]  reg_rdata;
  wire         reg_error;

  tok_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_access(reg_access),
    .core_write(reg_write),
    .core_addr(reg_addr),
    .core_wdata(reg_wdata),
    .core_strb(reg_strb),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // status and control between the registers, sequencer and rows
  wire [7:0]   tile_up;
  wire [7:0]   clock_enable;
  wire [7:0]   stream_enable;
  wire [7:0]   inject;
  wire         flush;
  wire [7:0]   desc_accept;
  wire [7:0]   port_fire;
  wire [7:0]   ingest_ready;
  wire [7:0]   ingest_valid;
  wire [7:0]   drained;
  wire [7:0]   stream_open;
  wire [2:0]   pwr_state;
  wire         pwr_good;
  wire         pwr_req;
  wire         loss_event;
  wire [7:0]   enable;
  wire [7:0]   cfg_settled;
  wire         pwr_on;
  wire [15:0]  pwr_settle;
  wire [15:0]  close_timeout;
  wire [511:0] cfg_delim;
  wire [63:0]  cfg_delim_en;
  wire [63:0]  cfg_quote;
  wire [7:0]   cfg_quote_en;
  wire [63:0]  cfg_escape;
  wire [7:0]   cfg_escape_en;
  wire [7:0]   cfg_fold;

  tok_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access(reg_access),
    .write(reg_write),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .strb(reg_strb),
    .rdata(reg_rdata),
    .error(reg_error),
    .drained(drained),
    .stream_open(stream_open),
    .stream_ready(ingest_ready),
    .pwr_state(pwr_state),
    .pwr_good(pwr_good),
    .pwr_req(pwr_req),
    .loss_event(loss_event),
    .enable(enable),
    .cfg_settled(cfg_settled),
    .pwr_on(pwr_on),
    .pwr_settle(pwr_settle),
    .close_timeout(close_timeout),
    .cfg_delim(cfg_delim),
    .cfg_delim_en(cfg_delim_en),
    .cfg_quote(cfg_quote),
    .cfg_quote_en(cfg_quote_en),
    .cfg_escape(cfg_escape),
    .cfg_escape_en(cfg_escape_en),
    .cfg_fold(cfg_fold)
  );

  // power sequencer
  tok_sync #(.RESET_VALUE(1'b0)) u_pwr_good_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(tok_pwr_good),
    .q(pwr_good)
  );

  tok_power_seq u_power_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .pwr_on(pwr_on),
    .pwr_good(pwr_good),
    .pwr_settle(pwr_settle),
    .close_timeout(close_timeout),
    .enable(enable),
    .cfg_settled(cfg_settled),
    .drained(drained),
    .desc_empty(~m_desc_valid),
    .desc_accept(desc_accept),
    .port_fire(port_fire),
    .port_last(s_axis_tlast),
    .ingest_ready(ingest_ready),
    .ingest_empty(~ingest_valid),
    .state(pwr_state),
    .pwr_req(pwr_req),
    .tile_up(tile_up),
    .clock_enable(clock_enable),
    .stream_enable(stream_enable),
    .stream_open(stream_open),
    .inject(inject),
    .flush(flush),
    .loss_event(loss_event)
  );

  // Scan shift must reach neither the clamps nor the supply request, so
  // test_mode overrides both after their flops.
  wire [7:0] tile_live;
  wire [7:0] tile_open;

  assign tile_open = tile_live | {8{test_mode}};
  assign tok_pwr_req = pwr_req | test_mode;

  // tile boundary
  wire [7:0]    tile_clk;
  wire [7:0]    tile_in_valid;
  wire [511:0]  tile_in_data;
  wire [63:0]   tile_in_keep;
  wire [7:0]    tile_in_last;
  wire [7:0]    tile_in_forced;
  wire [7:0]    tile_in_ready;
  wire [15:0]   tile_in_room;
  wire [7:0]    tile_desc_valid;
  wire [2047:0] tile_desc_data;
  wire [31:0]   tile_desc_keep;
  wire [7:0]    tile_desc_ready;
  wire [7:0]    tile_acc_valid;
  wire [7:0]    tile_txt_w_valid;
  wire [47:0]   tile_txt_w_entry;
  wire [511:0]  tile_txt_w_data;
  wire [7:0]    tile_idle;
  wire [47:0]   tile_scan_out;

  // per-tile units
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : row
      // The sequencer sits in the south strip, up to 500 um from the top tile,
      // so its tile_up flop is copied at each row. Reset and clamps of a tile
      // follow this copy. The input gates take tile_up on the same edge from
      // flops beside them, so all of them still change together.
      reg live;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          live <= 1'b0;
        end else begin
          live <= tile_up[i];
        end
      end

      assign tile_live[i] = live;

      // ingest slice
      wire [73:0] ingest_data;
      wire        in_ready_clamped;
      wire [1:0]  in_room_clamped;
      wire        in_fire;

      // Every beat that the slice holds or may take now needs an entry of the
      // tile's ring, so the slice stays ready only while the tile's in_room is
      // larger than that count. A beat taken at the port then never waits for
      // the ring. The count leaves out the port's tvalid, at the cost of a
      // ready cycle skipped when the ring is one or two windows from full.
      tok_axis_slice #(.WIDTH(74), .HAS_ROOM(1)) u_ingest_slice (
        .clk(clk),
        .rst_n(core_rst_n & ~flush),
        .test_mode(test_mode),
        .s_enable(stream_enable[i]),
        .s_valid(s_axis_tvalid[i]),
        .s_ready(ingest_ready[i]),
        .s_data({1'b0, s_axis_tlast[i], s_axis_tkeep[8*i +: 8], s_axis_tdata[64*i +: 64]}),
        .load(inject[i]),
        .load_data({1'b1, 1'b1, 8'h00, 64'h0}),
        .m_room(in_room_clamped),
        .m_valid(ingest_valid[i]),
        .m_ready(in_ready_clamped),
        .m_data(ingest_data)
      );

      assign s_axis_tready[i] = ingest_ready[i];
      assign port_fire[i] = s_axis_tvalid[i] & ingest_ready[i];

      // a closed tile sees no window
      // The in_valid gate sits by the tile's west pins, across the tile from
      // the clamps, so it has its own copy of the clamp flop. The copy resets
      // with the slice and differs from live only while the slice is empty.
      reg in_open;

      always @(posedge clk) begin
        if (!(core_rst_n & ~flush)) begin
          in_open <= 1'b0;
        end else begin
          in_open <= tile_up[i];
        end
      end

      assign tile_in_valid[i] = ingest_valid[i] & (in_open | test_mode);
      assign tile_in_data[64*i +: 64] = ingest_data[63:0];
      assign tile_in_keep[8*i +: 8] = ingest_data[71:64];
      assign tile_in_last[i] = ingest_data[72];
      assign tile_in_forced[i] = ingest_data[73];
      assign in_fire = tile_in_valid[i] & in_ready_clamped;

      // tile clock, a gate strong enough to drive the tile's clock pin itself
      tok_clock_gate #(.DRIVE(5)) u_clock_gate (
        .enable(clock_enable[i]),
        .test_enable(test_mode),
        .clk_in(clk),
        .clk_out(tile_clk[i])
      );

      // output clamps
      wire         desc_valid_clamped;
      wire [255:0] desc_data_clamped;
      wire [3:0]   desc_keep_clamped;
      wire         txt_w_valid_clamped;
      wire [5:0]   txt_w_entry_clamped;
      wire [63:0]  txt_w_data_clamped;
      wire         idle_clamped;

      tok_clamp #(.WIDTH(336)) u_clamp (
        .enable(tile_open[i]),
        .data_in({tile_idle[i], tile_txt_w_data[64*i +: 64], tile_txt_w_entry[6*i +: 6], tile_txt_w_valid[i], tile_desc_keep[4*i +: 4], tile_desc_data[256*i +: 256], tile_desc_valid[i], tile_in_room[2*i +: 2], tile_in_ready[i]}),
        .data_out({idle_clamped, txt_w_data_clamped, txt_w_entry_clamped, txt_w_valid_clamped, desc_keep_clamped, desc_data_clamped, desc_valid_clamped, in_room_clamped, in_ready_clamped})
      );

      // Scan outputs mean something in test mode only, and a chain may end on
      // a flop without reset, so they stay clamped in functional mode.
      tok_clamp #(.WIDTH(6)) u_scan_clamp (
        .enable(test_mode),
        .data_in(tile_scan_out[6*i +: 6]),
        .data_out(scan_out[6*i +: 6])
      );

      // descriptor slice
      wire desc_slice_ready;

      tok_axis_slice #(.WIDTH(260), .HAS_LOAD(0)) u_desc_slice (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .s_enable(tile_up[i]),
        .s_valid(desc_valid_clamped),
        .s_ready(desc_slice_ready),
        .s_data({desc_keep_clamped, desc_data_clamped}),
        .load(1'b0),
        .load_data(260'h0),
        .m_room(2'b00),
        .m_valid(m_desc_valid[i]),
        .m_ready(m_desc_ready[i]),
        .m_data({m_desc_keep[4*i +: 4], m_desc_data[256*i +: 256]})
      );

      // The slice's ready flop is enabled by tile_up, so it is low whenever
      // the clamp flop is, and drives the tile's pin with no gate behind it.
      // test_mode does not open it, so that it never stays high into the
      // first functional cycle of a closed tile.
      assign tile_desc_ready[i] = desc_slice_ready;
      assign desc_accept[i] = m_desc_valid[i] & m_desc_ready[i];

      // gates against the clamp flop
      always @(posedge clk) begin
        if (core_rst_n && !test_mode) begin
          assert (!desc_slice_ready || live);
          assert (!ingest_valid[i] || in_open == live);
        end
      end

      // accepted beats back to the tile
      reg acc_valid;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          acc_valid <= 1'b0;
        end else begin
          acc_valid <= desc_accept[i];
        end
      end

      assign tile_acc_valid[i] = acc_valid;

      // Drained status. The tile's idle flag lags a window that has just
      // entered by a cycle, so the cycle after an entry never counts. A tile
      // counts as up only once both the sequencer's flop and the row's copy
      // are set, because the clamps follow the row's copy.
      reg in_fire_last;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          in_fire_last <= 1'b0;
        end else begin
          in_fire_last <= in_fire;
        end
      end

      assign drained[i] = ~(tile_up[i] & tile_live[i]) | (~ingest_valid[i] & ~in_fire_last & idle_clamped & ~m_desc_valid[i]);

      // text write register
      reg        write_enable;
      reg [5:0]  write_address;
      reg [63:0] write_data;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          write_enable <= 1'b0;
        end else begin
          write_enable <= txt_w_valid_clamped;
        end
      end

      always @(posedge clk) begin
        write_address <= txt_w_entry_clamped;
        write_data <= txt_w_data_clamped;
      end

      // text port, request and result registers around the SRAM
      reg        read_request;
      reg [5:0]  read_address;
      reg        read_valid;
      reg        result_valid;
      reg [63:0] result_data;
      wire [63:0] ram_data;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          read_request <= 1'b0;
          read_valid <= 1'b0;
          result_valid <= 1'b0;
        end else begin
          read_request <= txt_ren[i];
          read_valid <= read_request;
          result_valid <= read_valid;
        end
      end

      // The result register takes zero between reads, so the port never shows
      // the macro's unknown power-up output.
      always @(posedge clk) begin
        read_address <= txt_raddr[6*i +: 6];
        result_data <= ram_data & {64{read_valid}};
      end

      tok_text_ram u_text_ram (
        .clk(clk),
        .read_enable(read_request),
        .read_address(read_address),
        .read_data(ram_data),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data)
      );

      assign txt_rvalid[i] = result_valid;
      assign txt_rdata[64*i +: 64] = result_data;

      // configuration is settled for four cycles before a window enters
      always @(posedge clk) begin
        if (core_rst_n && in_fire) begin
          assert (cfg_settled[i]);
        end
      end
    end
  endgenerate

  // top chains are stitched after synthesis
  assign scan_out[60:48] = 13'h0;

  // tiles
  tok_tile u_tile_0 (
    .clk(tile_clk[0]),
    .rst_n(tile_live[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(tile_scan_out[5:0]),
    .cfg_delim(cfg_delim[63:0]),
    .cfg_delim_en(cfg_delim_en[7:0]),
    .cfg_quote(cfg_quote[7:0]),
    .cfg_quote_en(cfg_quote_en[0]),
    .cfg_escape(cfg_escape[7:0]),
    .cfg_escape_en(cfg_escape_en[0]),
    .cfg_fold(cfg_fold[0]),
    .in_valid(tile_in_valid[0]),
    .in_data(tile_in_data[63:0]),
    .in_keep(tile_in_keep[7:0]),
    .in_last(tile_in_last[0]),
    .in_forced(tile_in_forced[0]),
    .in_ready(tile_in_ready[0]),
    .in_room(tile_in_room[1:0]),
    .desc_valid(tile_desc_valid[0]),
    .desc_data(tile_desc_data[255:0]),
    .desc_keep(tile_desc_keep[3:0]),
    .desc_ready(tile_desc_ready[0]),
    .acc_valid(tile_acc_valid[0]),
    .txt_w_valid(tile_txt_w_valid[0]),
    .txt_w_entry(tile_txt_w_entry[5:0]),
    .txt_w_data(tile_txt_w_data[63:0]),
    .idle(tile_idle[0])
  );

  tok_tile u_tile_1 (
    .clk(tile_clk[1]),
    .rst_n(tile_live[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(tile_scan_out[11:6]),
    .cfg_delim(cfg_delim[127:64]),
    .cfg_delim_en(cfg_delim_en[15:8]),
    .cfg_quote(cfg_quote[15:8]),
    .cfg_quote_en(cfg_quote_en[1]),
    .cfg_escape(cfg_escape[15:8]),
    .cfg_escape_en(cfg_escape_en[1]),
    .cfg_fold(cfg_fold[1]),
    .in_valid(tile_in_valid[1]),
    .in_data(tile_in_data[127:64]),
    .in_keep(tile_in_keep[15:8]),
    .in_last(tile_in_last[1]),
    .in_forced(tile_in_forced[1]),
    .in_ready(tile_in_ready[1]),
    .in_room(tile_in_room[3:2]),
    .desc_valid(tile_desc_valid[1]),
    .desc_data(tile_desc_data[511:256]),
    .desc_keep(tile_desc_keep[7:4]),
    .desc_ready(tile_desc_ready[1]),
    .acc_valid(tile_acc_valid[1]),
    .txt_w_valid(tile_txt_w_valid[1]),
    .txt_w_entry(tile_txt_w_entry[11:6]),
    .txt_w_data(tile_txt_w_data[127:64]),
    .idle(tile_idle[1])
  );

  tok_tile u_tile_2 (
    .clk(tile_clk[2]),
    .rst_n(tile_live[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(tile_scan_out[17:12]),
    .cfg_delim(cfg_delim[191:128]),
    .cfg_delim_en(cfg_delim_en[23:16]),
    .cfg_quote(cfg_quote[23:16]),
    .cfg_quote_en(cfg_quote_en[2]),
    .cfg_escape(cfg_escape[23:16]),
    .cfg_escape_en(cfg_escape_en[2]),
    .cfg_fold(cfg_fold[2]),
    .in_valid(tile_in_valid[2]),
    .in_data(tile_in_data[191:128]),
    .in_keep(tile_in_keep[23:16]),
    .in_last(tile_in_last[2]),
    .in_forced(tile_in_forced[2]),
    .in_ready(tile_in_ready[2]),
    .in_room(tile_in_room[5:4]),
    .desc_valid(tile_desc_valid[2]),
    .desc_data(tile_desc_data[767:512]),
    .desc_keep(tile_desc_keep[11:8]),
    .desc_ready(tile_desc_ready[2]),
    .acc_valid(tile_acc_valid[2]),
    .txt_w_valid(tile_txt_w_valid[2]),
    .txt_w_entry(tile_txt_w_entry[17:12]),
    .txt_w_data(tile_txt_w_data[191:128]),
    .idle(tile_idle[2])
  );

  tok_tile u_tile_3 (
    .clk(tile_clk[3]),
    .rst_n(tile_live[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(tile_scan_out[23:18]),
    .cfg_delim(cfg_delim[255:192]),
    .cfg_delim_en(cfg_delim_en[31:24]),
    .cfg_quote(cfg_quote[31:24]),
    .cfg_quote_en(cfg_quote_en[3]),
    .cfg_escape(cfg_escape[31:24]),
    .cfg_escape_en(cfg_escape_en[3]),
    .cfg_fold(cfg_fold[3]),
    .in_valid(tile_in_valid[3]),
    .in_data(tile_in_data[255:192]),
    .in_keep(tile_in_keep[31:24]),
    .in_last(tile_in_last[3]),
    .in_forced(tile_in_forced[3]),
    .in_ready(tile_in_ready[3]),
    .in_room(tile_in_room[7:6]),
    .desc_valid(tile_desc_valid[3]),
    .desc_data(tile_desc_data[1023:768]),
    .desc_keep(tile_desc_keep[15:12]),
    .desc_ready(tile_desc_ready[3]),
    .acc_valid(tile_acc_valid[3]),
    .txt_w_valid(tile_txt_w_valid[3]),
    .txt_w_entry(tile_txt_w_entry[23:18]),
    .txt_w_data(tile_txt_w_data[255:192]),
    .idle(tile_idle[3])
  );

  tok_tile u_tile_4 (
    .clk(tile_clk[4]),
    .rst_n(tile_live[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[29:24]),
    .scan_out(tile_scan_out[29:24]),
    .cfg_delim(cfg_delim[319:256]),
    .cfg_delim_en(cfg_delim_en[39:32]),
    .cfg_quote(cfg_quote[39:32]),
    .cfg_quote_en(cfg_quote_en[4]),
    .cfg_escape(cfg_escape[39:32]),
    .cfg_escape_en(cfg_escape_en[4]),
    .cfg_fold(cfg_fold[4]),
    .in_valid(tile_in_valid[4]),
    .in_data(tile_in_data[319:256]),
    .in_keep(tile_in_keep[39:32]),
    .in_last(tile_in_last[4]),
    .in_forced(tile_in_forced[4]),
    .in_ready(tile_in_ready[4]),
    .in_room(tile_in_room[9:8]),
    .desc_valid(tile_desc_valid[4]),
    .desc_data(tile_desc_data[1279:1024]),
    .desc_keep(tile_desc_keep[19:16]),
    .desc_ready(tile_desc_ready[4]),
    .acc_valid(tile_acc_valid[4]),
    .txt_w_valid(tile_txt_w_valid[4]),
    .txt_w_entry(tile_txt_w_entry[29:24]),
    .txt_w_data(tile_txt_w_data[319:256]),
    .idle(tile_idle[4])
  );

  tok_tile u_tile_5 (
    .clk(tile_clk[5]),
    .rst_n(tile_live[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[35:30]),
    .scan_out(tile_scan_out[35:30]),
    .cfg_delim(cfg_delim[383:320]),
    .cfg_delim_en(cfg_delim_en[47:40]),
    .cfg_quote(cfg_quote[47:40]),
    .cfg_quote_en(cfg_quote_en[5]),
    .cfg_escape(cfg_escape[47:40]),
    .cfg_escape_en(cfg_escape_en[5]),
    .cfg_fold(cfg_fold[5]),
    .in_valid(tile_in_valid[5]),
    .in_data(tile_in_data[383:320]),
    .in_keep(tile_in_keep[47:40]),
    .in_last(tile_in_last[5]),
    .in_forced(tile_in_forced[5]),
    .in_ready(tile_in_ready[5]),
    .in_room(tile_in_room[11:10]),
    .desc_valid(tile_desc_valid[5]),
    .desc_data(tile_desc_data[1535:1280]),
    .desc_keep(tile_desc_keep[23:20]),
    .desc_ready(tile_desc_ready[5]),
    .acc_valid(tile_acc_valid[5]),
    .txt_w_valid(tile_txt_w_valid[5]),
    .txt_w_entry(tile_txt_w_entry[35:30]),
    .txt_w_data(tile_txt_w_data[383:320]),
    .idle(tile_idle[5])
  );

  tok_tile u_tile_6 (
    .clk(tile_clk[6]),
    .rst_n(tile_live[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[41:36]),
    .scan_out(tile_scan_out[41:36]),
    .cfg_delim(cfg_delim[447:384]),
    .cfg_delim_en(cfg_delim_en[55:48]),
    .cfg_quote(cfg_quote[55:48]),
    .cfg_quote_en(cfg_quote_en[6]),
    .cfg_escape(cfg_escape[55:48]),
    .cfg_escape_en(cfg_escape_en[6]),
    .cfg_fold(cfg_fold[6]),
    .in_valid(tile_in_valid[6]),
    .in_data(tile_in_data[447:384]),
    .in_keep(tile_in_keep[55:48]),
    .in_last(tile_in_last[6]),
    .in_forced(tile_in_forced[6]),
    .in_ready(tile_in_ready[6]),
    .in_room(tile_in_room[13:12]),
    .desc_valid(tile_desc_valid[6]),
    .desc_data(tile_desc_data[1791:1536]),
    .desc_keep(tile_desc_keep[27:24]),
    .desc_ready(tile_desc_ready[6]),
    .acc_valid(tile_acc_valid[6]),
    .txt_w_valid(tile_txt_w_valid[6]),
    .txt_w_entry(tile_txt_w_entry[41:36]),
    .txt_w_data(tile_txt_w_data[447:384]),
    .idle(tile_idle[6])
  );

  tok_tile u_tile_7 (
    .clk(tile_clk[7]),
    .rst_n(tile_live[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:42]),
    .scan_out(tile_scan_out[47:42]),
    .cfg_delim(cfg_delim[511:448]),
    .cfg_delim_en(cfg_delim_en[63:56]),
    .cfg_quote(cfg_quote[63:56]),
    .cfg_quote_en(cfg_quote_en[7]),
    .cfg_escape(cfg_escape[63:56]),
    .cfg_escape_en(cfg_escape_en[7]),
    .cfg_fold(cfg_fold[7]),
    .in_valid(tile_in_valid[7]),
    .in_data(tile_in_data[511:448]),
    .in_keep(tile_in_keep[63:56]),
    .in_last(tile_in_last[7]),
    .in_forced(tile_in_forced[7]),
    .in_ready(tile_in_ready[7]),
    .in_room(tile_in_room[15:14]),
    .desc_valid(tile_desc_valid[7]),
    .desc_data(tile_desc_data[2047:1792]),
    .desc_keep(tile_desc_keep[31:28]),
    .desc_ready(tile_desc_ready[7]),
    .acc_valid(tile_acc_valid[7]),
    .txt_w_valid(tile_txt_w_valid[7]),
    .txt_w_entry(tile_txt_w_entry[47:42]),
    .txt_w_data(tile_txt_w_data[511:448]),
    .idle(tile_idle[7])
  );

endmodule
