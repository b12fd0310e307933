// Read side of the output buffers on clk_sc. Reads are issued behind the
// synchronized write pointer, land two edges later, and go to the AXI output
// register or, while it is held, to a three-entry queue. Reads are issued only
// while the queue has room for everything in flight, so tready stays off the
// memory address path. The output register has its own reset, so a core reset
// alone drops the queue but finishes the handshake of a presented beat.
module frc_egress_read
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     output_rst_n,
  input  logic                     scan_en,

  input  logic [BUFFER_ADDR_W:0]   wr_gray,
  output logic [BUFFER_ADDR_W:0]   rd_gray,
  output logic                     rd_en,
  output logic [BUFFER_ADDR_W-1:0] rd_addr,
  input  logic [32*LANES-1:0]      rd_data,
  output logic                     marker_rd_en,
  output logic [BUFFER_ADDR_W-1:0] marker_rd_addr,
  input  logic [2:0]               rd_marker,

  output logic [32*LANES-1:0]      m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  output logic [1:0]               m_axis_tuser,
  input  logic                     m_axis_tready
);

  localparam int PTR_W = BUFFER_ADDR_W + 1;
  localparam int BEAT_W = 32 * LANES + 3;
  localparam int QUEUE_DEPTH = 3;

  // Write pointer from clk_core
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_q;

  for (genvar B = 0; B < PTR_W; B++) begin : g_write_pointer
    frc_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(wr_gray[B]),
      .q(wr_gray_sync[B])
    );
  end

  always_comb begin
    wr_bin[PTR_W-1] = wr_gray_sync[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      wr_bin[i] = wr_bin[i+1] ^ wr_gray_sync[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin_q <= '0;
    end else begin
      wr_bin_q <= wr_bin;
    end
  end

  // Issue
  logic [PTR_W-1:0] rd_ptr_q;
  logic [PTR_W-1:0] rd_ptr_next;
  logic             issue_q;
  logic             arrive_q;
  logic [1:0]       queue_count_q;
  logic [2:0]       in_flight;
  logic             empty;

  assign empty = (rd_ptr_q == wr_bin_q);
  assign in_flight = 3'(issue_q) + 3'(arrive_q) + 3'(queue_count_q);
  assign rd_en = !empty && (in_flight < 3'(QUEUE_DEPTH));
  assign rd_addr = rd_ptr_q[BUFFER_ADDR_W-1:0];
  assign rd_ptr_next = rd_ptr_q + PTR_W'(rd_en);

  // Read pointer, its Gray copy and the marker address move only on a read
  logic clk_pointer;

  frc_clock_gate u_cg_pointer (
    .clk(clk),
    .enable(rd_en),
    .test_enable(scan_en),
    .gclk(clk_pointer)
  );

  always_ff @(posedge clk_pointer or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_q <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      issue_q <= rd_en;
      arrive_q <= issue_q;
    end
  end

  // Markers are read one edge after the buffers, from an address register of
  // their own, so that they land with the buffer data and the marker select
  // starts at a flop that drives nothing else.
  always_ff @(posedge clk_pointer) begin
    marker_rd_addr <= rd_addr;
  end

  assign marker_rd_en = issue_q;

  // Queue and output register
  logic [BEAT_W-1:0] arriving;
  logic [QUEUE_DEPTH-1:0][BEAT_W-1:0] queue_q;
  logic [1:0]        head_q;
  logic [1:0]        tail_q;
  logic [BEAT_W-1:0] head_beat;
  logic              output_free;
  logic              take_queue;
  logic              take_arrival;
  logic              push;

  assign arriving = {rd_marker, rd_data};
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign take_queue = output_free && (queue_count_q != 2'd0);
  assign take_arrival = output_free && (queue_count_q == 2'd0) && arrive_q;
  assign push = arrive_q && !take_arrival;
  always_comb begin
    case (head_q)
      2'd1: head_beat = queue_q[1];
      2'd2: head_beat = queue_q[2];
      default: head_beat = queue_q[0];
    endcase
  end


  // An arriving beat is copied to the tail entry even when it goes straight
  // out, so tready reaches only the count and the output register.
  logic [QUEUE_DEPTH-1:0] clk_entry;

  for (genvar E = 0; E < QUEUE_DEPTH; E++) begin : g_entry
    logic [BEAT_W-1:0] beat_q;
    logic              entry_enable;

    assign entry_enable = arrive_q && (tail_q == 2'(E));

    frc_clock_gate u_cg_entry (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gclk(clk_entry[E])
    );

    always_ff @(posedge clk_entry[E]) begin
      beat_q <= arriving;
    end

    assign queue_q[E] = beat_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : tail_q + 2'd1;
      end
      if (take_queue) begin
        head_q <= (head_q == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 2'(push) - 2'(take_queue);
    end
  end

  logic [BEAT_W-1:0] next_beat;
  logic              beat_ready;
  logic              clk_output;

  assign next_beat = (queue_count_q != 2'd0) ? head_beat : arriving;

  // The gate opens on a beat to present, and the register keeps its whole
  // load condition because the tready term must not reach the gate and needs
  // the hold multiplexer anyway.
  assign beat_ready = (queue_count_q != 2'd0) || arrive_q;

  frc_clock_gate u_cg_output (
    .clk(clk),
    .enable(beat_ready),
    .test_enable(scan_en),
    .gclk(clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (take_queue || take_arrival) begin
      m_axis_tdata <= next_beat[32*LANES-1:0];
    end
  end

  always_ff @(posedge clk_output or negedge output_rst_n) begin
    if (!output_rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (take_queue || take_arrival) begin
      m_axis_tlast <= next_beat[32*LANES];
      m_axis_tuser <= next_beat[32*LANES+2:32*LANES+1];
    end
  end

  always_ff @(posedge clk or negedge output_rst_n) begin
    if (!output_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (take_queue || take_arrival) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // A presented beat holds until taken
  property output_stable;
    @(posedge clk) disable iff (!output_rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tuser);
  endproperty

  assert property (output_stable);

  // The queue never overruns
  property queue_room;
    @(posedge clk) disable iff (!rst_n)
      push |-> (queue_count_q != 2'(QUEUE_DEPTH)) || take_queue;
  endproperty

  assert property (queue_room);

endmodule
