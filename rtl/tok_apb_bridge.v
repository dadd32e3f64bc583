// APB4 slave on pclk that carries each access into the clk domain with a
// four-phase request and acknowledge handshake. The pclk side holds the address
// and write data stable from the request until the acknowledge is seen low
// again. The clk side copies them into its own registers when the request
// arrives, performs the access two cycles later from that copy and holds the
// read data and error until the request falls. The clk side alone decides the
// outcome of every access: while the core is in reset it still answers, with
// an error and no effect, so the pclk side never waits for the reset's end.
module tok_apb_bridge (
  input  wire        pclk,
  input  wire        prst_n,
  input  wire        apb_psel,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  input  wire        clk,
  input  wire        rst_n,
  output wire        reg_access,
  output reg         core_write,
  output reg  [11:0] core_addr,
  output reg  [31:0] core_wdata,
  output reg  [3:0]  core_strb,
  input  wire [31:0] reg_rdata,
  input  wire        reg_error
);

  // pclk side state
  localparam [1:0] HS_IDLE = 2'd0;
  localparam [1:0] HS_REQUEST = 2'd1;
  localparam [1:0] HS_RELEASE = 2'd2;

  reg  [1:0]  hs_state;
  reg         request;
  reg         pending;
  wire        ack_pclk;
  reg         ack;
  reg  [31:0] hold_rdata;
  reg         hold_error;
  reg         reg_write;
  reg  [11:0] reg_addr;
  reg  [31:0] reg_wdata;
  reg  [3:0]  reg_strb;

  // reads high after a reset, so a stale acknowledge is never taken as an answer
  tok_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(ack),
    .q(ack_pclk)
  );

  wire start;
  wire answer;

  assign start = apb_psel & ~apb_pready & ~pending & (hs_state == HS_IDLE);
  assign answer = pending & (hs_state == HS_REQUEST) & ack_pclk;

  // handshake
  always @(posedge pclk) begin
    if (!prst_n) begin
      hs_state <= HS_RELEASE;
      request <= 1'b0;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (start) begin
            hs_state <= HS_REQUEST;
            request <= 1'b1;
          end
        end
        HS_REQUEST: begin
          if (ack_pclk) begin
            hs_state <= HS_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!ack_pclk) begin
            hs_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // transfer
  always @(posedge pclk) begin
    if (!prst_n) begin
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'h0;
      if (start) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= hold_error;
        apb_prdata <= hold_rdata;
      end
    end
  end

  // holding registers, kept through a reset on either side
  always @(posedge pclk) begin
    if (start) begin
      reg_write <= apb_pwrite;
      reg_addr <= apb_paddr;
      reg_wdata <= apb_pwdata;
      reg_strb <= apb_pstrb;
    end
  end

  // clk side
  wire       request_clk;
  reg  [1:0] copied;

  // The request synchronizer has no core reset, so that the clk side sees
  // requests while the core is in reset. It follows request, which the APB
  // reset clears.
  tok_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_clk)
  );

  wire copy;

  assign copy = request_clk & ~ack & (copied == 2'b00);
  assign reg_access = copied[1] & ~ack;

  // In reset the acknowledge follows the request, which answers a new request
  // with an error and keeps an answer given before the reset. An access cut by
  // the reset is never performed, because the registers take the same reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      ack <= request_clk;
      copied <= 2'b00;
    end else begin
      if (copied[1] && !ack) begin
        ack <= 1'b1;
        copied <= 2'b00;
      end else if (copy || copied[0]) begin
        copied <= {copied[0], 1'b1};
      end else if (!request_clk) begin
        ack <= 1'b0;
      end
    end
  end

  // The access reads the clk copy of the request, which is two cycles old by
  // then, so the paths from it are constrained as a two-cycle multicycle path.
  always @(posedge clk) begin
    if (copy) begin
      core_write <= reg_write;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
      core_strb <= reg_strb;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (request_clk && !ack) begin
        hold_rdata <= 32'h0;
        hold_error <= 1'b1;
      end
    end else if (copied[1] && !ack) begin
      hold_rdata <= reg_rdata;
      hold_error <= reg_error;
    end
  end

  // checks
  reg copy_previous;

  always @(posedge clk) begin
    copy_previous <= copy;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // request copy two cycles old at every access
      if (reg_access) begin
        assert (!copy && !copy_previous);
      end
    end
  end

endmodule
