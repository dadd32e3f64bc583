// Full register slice for a valid/ready link. A main register drives the
// output and a skid register catches the one beat that arrives in the cycle
// the output stalls, so s_ready and m_valid are both flops and the link runs
// at one beat a cycle. The sender's s_enable says whether s_ready may be high
// in the next cycle, and load places one beat into an empty slice without a
// handshake on the input side. Both data registers hold on a gated clock
// rather than a feedback mux, which halves the cells of a wide slice. A slice
// built with HAS_LOAD 0 ignores load and load_data and has no load logic, so
// a parent that never loads leaves no constant nets across the slice. A slice
// built with HAS_ROOM 1 stays ready only while m_room, the receiver's room in
// beats, is larger than the beats that it holds plus the one that it may take
// next; one built with HAS_ROOM 0 ignores m_room.
module tok_axis_slice #(
  parameter WIDTH = 8,
  parameter HAS_LOAD = 1,
  parameter HAS_ROOM = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_mode,
  input  wire             s_enable,
  input  wire             s_valid,
  output reg              s_ready,
  input  wire [WIDTH-1:0] s_data,
  input  wire             load,
  input  wire [WIDTH-1:0] load_data,
  input  wire [1:0]       m_room,
  output reg              m_valid,
  input  wire             m_ready,
  output reg  [WIDTH-1:0] m_data
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire             load_i;
  wire [WIDTH-1:0] load_data_i;

  generate
    if (HAS_LOAD) begin : g_load
      assign load_i = load;
      assign load_data_i = load_data;
    end else begin : g_no_load
      assign load_i = 1'b0;
      assign load_data_i = {WIDTH{1'b0}};
    end
  endgenerate

  wire s_fire;
  wire m_free;
  wire skid_next;
  wire m_valid_next;
  wire room;

  assign s_fire = s_valid & s_ready;
  assign m_free = ~m_valid | m_ready;
  assign skid_next = ~m_free & (skid_valid | s_fire);
  assign m_valid_next = load_i | (m_free ? (skid_valid | s_fire) : m_valid);

  generate
    if (HAS_ROOM) begin : g_room
      // held_one marks exactly one beat held, so {skid_valid, held_one}
      // counts the beats in the slice. It is a flop of its own, which keeps
      // the count's logic off m_valid, the flop that drives the receiver.
      reg       held_one;
      wire [2:0] need;

      always @(posedge clk) begin
        if (!rst_n) begin
          held_one <= 1'b0;
        end else begin
          held_one <= m_valid_next & ~skid_next;
        end
      end

      // A possible take is counted rather than s_valid, which keeps the
      // sender's valid off this logic.
      assign need = {1'b0, skid_valid, held_one} + {2'b0, s_ready};
      assign room = (need < {1'b0, m_room});
    end else begin : g_no_room
      assign room = 1'b1;
    end
  endgenerate

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      m_valid <= m_valid_next;
      skid_valid <= skid_next;
      s_ready <= s_enable & room & ~skid_next;
    end
  end

  // main register
  wire main_clk;

  tok_clock_gate u_main_gate (
    .enable(load_i | m_free),
    .test_enable(test_mode),
    .clk_in(clk),
    .clk_out(main_clk)
  );

  always @(posedge main_clk) begin
    if (load_i) begin
      m_data <= load_data_i;
    end else begin
      m_data <= skid_valid ? skid_data : s_data;
    end
  end

  // skid register, loaded while empty
  wire skid_clk;

  tok_clock_gate u_skid_gate (
    .enable(~skid_valid),
    .test_enable(test_mode),
    .clk_in(clk),
    .clk_out(skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= s_data;
  end

  // a load needs an empty, closed slice
  always @(posedge clk) begin
    if (rst_n && load_i) begin
      assert (!m_valid && !skid_valid && !s_fire);
    end
  end

endmodule
