// Egress selects the datapath or bypass stream, registers it, and writes data
// and status beats into the output buffers on clk_core. After a group's first
// loss the rest of it is dropped, and a last beat that finds the buffer full
// waits in a queue of line ends that are written first as entries free. After
// a reset or a rail fault nothing is written until a transmit's first beat.
// Each side of the buffers takes both reset pins through a synchronizer of its
// own, so either reset empties them.
module frc_egress
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      rst_core_pin_n,
  input  logic                      clk_sc,
  input  logic                      rst_sc_n,
  input  logic                      rst_sc_pin_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  input  logic                      func_select,
  input  logic                      by_valid,
  input  logic [SAMPLE_W*LANES-1:0] by_data,
  input  logic                      by_last,
  input  logic                      by_txfirst,
  input  logic                      dp_valid,
  input  logic [32*LANES-1:0]       dp_data,
  input  logic                      dp_last,
  input  logic                      dp_txfirst,

  input  logic [1:0]                state,
  input  logic                      table_full,
  input  logic                      rail_fault,
  input  logic                      frame_error,
  input  logic                      length_error,
  input  logic [3:0]                reasons,
  input  logic [7:0]                transmits,
  input  logic                      status_pending,
  input  logic                      resync,
  output logic                      status_written,

  output logic [32*LANES-1:0]       m_axis_tdata,
  output logic                      m_axis_tvalid,
  output logic                      m_axis_tlast,
  output logic [1:0]                m_axis_tuser,
  input  logic                      m_axis_tready
);

  localparam int PTR_W = BUFFER_ADDR_W + 1;

  // Buffer resets, each side taking both pins through its own synchronizer
  logic both_pins_n;
  logic write_rst_n;
  logic read_rst_n;

  assign both_pins_n = rst_core_pin_n && rst_sc_pin_n;

  frc_reset_sync u_write_reset_sync (
    .clk(clk_core),
    .rst_n(both_pins_n),
    .test_mode(test_mode),
    .rst_sync_n(write_rst_n)
  );

  frc_reset_sync u_read_reset_sync (
    .clk(clk_sc),
    .rst_n(both_pins_n),
    .test_mode(test_mode),
    .rst_sync_n(read_rst_n)
  );

  // Source select and egress register
  logic                egress_valid;
  logic [32*LANES-1:0] egress_data;
  logic                egress_last;
  logic                egress_txfirst;
  logic [32*LANES-1:0] bypass_data;

  for (genvar K = 0; K < LANES; K++) begin : g_bypass_lane
    assign bypass_data[32*K+31:32*K] = {2{by_data[SAMPLE_W*K+SAMPLE_W-1:SAMPLE_W*K]}};
  end

  always_ff @(posedge clk_core) begin
    egress_data <= func_select ? dp_data : bypass_data;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      egress_valid <= 1'b0;
      egress_last <= 1'b0;
      egress_txfirst <= 1'b0;
    end else if (func_select) begin
      egress_valid <= dp_valid;
      egress_last <= dp_valid && dp_last;
      egress_txfirst <= dp_valid && dp_txfirst;
    end else begin
      egress_valid <= by_valid;
      egress_last <= by_valid && by_last;
      egress_txfirst <= by_valid && by_txfirst;
    end
  end

  // Read pointer from clk_sc
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_q;

  for (genvar B = 0; B < PTR_W; B++) begin : g_read_pointer
    frc_sync u_sync (
      .clk(clk_core),
      .rst_n(write_rst_n),
      .d(rd_gray[B]),
      .q(rd_gray_sync[B])
    );
  end

  always_comb begin
    rd_bin[PTR_W-1] = rd_gray_sync[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      rd_bin[i] = rd_bin[i+1] ^ rd_gray_sync[i];
    end
  end

  // Write decision
  localparam int PENDING_DEPTH = 16;
  localparam int PENDING_W = $clog2(PENDING_DEPTH);

  logic [PTR_W-1:0]     wr_ptr_q;
  logic [PTR_W-1:0]     wr_ptr_next;
  logic [PTR_W-1:0]     wr_gray_q;
  logic                 room_one_q;
  logic                 room_two_q;
  logic                 wait_first_q;
  logic                 dropping_q;
  logic                 group_open_q;
  logic                 group_mark_q;
  logic                 line_open_q;
  logic                 beat_due;
  logic                 first_beat;
  logic                 group_mark;
  logic                 data_write;
  logic                 data_drop;
  logic                 end_write;
  logic                 status_write;
  logic                 wr_en;
  logic                 overflow_event;

  // Pending line ends, oldest at the head
  logic [PENDING_DEPTH-1:0] pending_mark_q;
  logic [PENDING_W-1:0]     pending_head_q;
  logic [PENDING_W-1:0]     pending_tail_q;
  logic [PENDING_W:0]       pending_count_q;
  logic                     pending_any;
  logic                     pending_full;
  logic                     last_push;
  logic                     cut_push;
  logic                     push;
  logic                     push_mark;
  logic                     push_taken;

  assign pending_any = (pending_count_q != '0);
  assign pending_full = (pending_count_q == (PENDING_W + 1)'(PENDING_DEPTH));

  // Beats before a transmit's first beat are skipped, not counted as dropped.
  // A rail fault stops egress in the cycle that it selects bypass, so the
  // datapath beat held in the egress register then is not written either.
  assign beat_due = egress_valid && !resync && (!wait_first_q || egress_txfirst);
  assign first_beat = !group_open_q || egress_txfirst;

  // Transmit mark of the group, kept while none of its beats is written
  assign group_mark = first_beat ? egress_txfirst : group_mark_q;

  // Pending ends go first, and while one is pending every later data beat
  // is dropped or, for a last beat, queued behind it
  assign end_write = pending_any && room_one_q;

  always_comb begin
    if (pending_any) begin
      data_write = 1'b0;
    end else if (egress_last) begin
      data_write = beat_due && room_one_q;
    end else begin
      data_write = beat_due && room_two_q && !dropping_q;
    end
  end

  assign last_push = beat_due && egress_last && !data_write;
  assign data_drop = beat_due && !egress_last && !data_write;

  // A fault that cuts an output line leaves a line end for it
  assign cut_push = resync && line_open_q;

  assign push = last_push || cut_push;
  assign push_mark = last_push && group_mark;
  assign push_taken = push && (!pending_full || end_write);

  assign overflow_event = (data_drop || last_push) && !dropping_q;
  assign status_write = status_pending && !egress_valid && !wait_first_q && room_two_q && !pending_any;
  assign wr_en = data_write || end_write || status_write;
  assign status_written = status_write;

  // The free count uses the registered read pointer, so it can only be low.
  // Both outcomes are compared before wr_en is known, to keep the count off
  // the path from the status and room flags.
  logic [PTR_W-1:0] used_now;
  logic             room_one_next;
  logic             room_two_next;

  assign wr_ptr_next = wr_en ? (wr_ptr_q + PTR_W'(1)) : wr_ptr_q;
  assign used_now = wr_ptr_q - rd_bin_q;
  assign room_one_next = wr_en ? (used_now <= PTR_W'(BUFFER_DEPTH - 2)) : (used_now <= PTR_W'(BUFFER_DEPTH - 1));
  assign room_two_next = wr_en ? (used_now <= PTR_W'(BUFFER_DEPTH - 3)) : (used_now <= PTR_W'(BUFFER_DEPTH - 2));

  always_ff @(posedge clk_core or negedge write_rst_n) begin
    if (!write_rst_n) begin
      rd_bin_q <= '0;
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
      room_one_q <= 1'b1;
      room_two_q <= 1'b1;
      wait_first_q <= 1'b1;
      dropping_q <= 1'b0;
      group_open_q <= 1'b0;
      group_mark_q <= 1'b0;
      line_open_q <= 1'b0;
    end else begin
      rd_bin_q <= rd_bin;
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
      room_one_q <= room_one_next;
      room_two_q <= room_two_next;

      if (resync) begin
        wait_first_q <= 1'b1;
      end else if (egress_valid && egress_txfirst) begin
        wait_first_q <= 1'b0;
      end

      if (resync) begin
        dropping_q <= 1'b0;
      end else if (beat_due && egress_last) begin
        dropping_q <= 1'b0;
      end else if (data_drop) begin
        dropping_q <= 1'b1;
      end

      // Group and output line tracking
      if (resync) begin
        group_open_q <= 1'b0;
        line_open_q <= 1'b0;
      end else if (beat_due) begin
        group_open_q <= !egress_last;
        group_mark_q <= group_mark && !data_write;
        if (egress_last) begin
          line_open_q <= 1'b0;
        end else if (data_write) begin
          line_open_q <= 1'b1;
        end
      end
    end
  end

  // Pending end queue, with one gate for the push side, one for the head
  // and one for the count
  logic clk_pending_push;
  logic clk_pending_head;
  logic clk_pending_count;
  logic count_enable;

  assign count_enable = push_taken || end_write;

  frc_clock_gate u_cg_pending_push (
    .clk(clk_core),
    .enable(push_taken),
    .test_enable(scan_en),
    .gclk(clk_pending_push)
  );

  frc_clock_gate u_cg_pending_head (
    .clk(clk_core),
    .enable(end_write),
    .test_enable(scan_en),
    .gclk(clk_pending_head)
  );

  frc_clock_gate u_cg_pending_count (
    .clk(clk_core),
    .enable(count_enable),
    .test_enable(scan_en),
    .gclk(clk_pending_count)
  );

  always_ff @(posedge clk_pending_push) begin
    pending_mark_q[pending_tail_q] <= push_mark;
  end

  always_ff @(posedge clk_pending_push or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pending_tail_q <= '0;
    end else begin
      pending_tail_q <= pending_tail_q + PENDING_W'(1);
    end
  end

  always_ff @(posedge clk_pending_head or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pending_head_q <= '0;
    end else begin
      pending_head_q <= pending_head_q + PENDING_W'(1);
    end
  end

  always_ff @(posedge clk_pending_count or negedge write_rst_n) begin
    if (!write_rst_n) begin
      pending_count_q <= '0;
    end else begin
      pending_count_q <= pending_count_q + (PENDING_W + 1)'(push_taken) - (PENDING_W + 1)'(end_write);
    end
  end

  // OVERFLOW and DROPPED, kept over a clk_sc reset
  logic       overflow_q;
  logic [7:0] dropped_q;
  logic       dropped_enable;
  logic       clk_dropped;

  assign dropped_enable = status_write || overflow_event;

  frc_clock_gate u_cg_dropped (
    .clk(clk_core),
    .enable(dropped_enable),
    .test_enable(scan_en),
    .gclk(clk_dropped)
  );

  always_ff @(posedge clk_dropped or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_q <= 1'b0;
      dropped_q <= '0;
    end else begin
      overflow_q <= (overflow_q && !status_write) || overflow_event;
      if (status_write) begin
        dropped_q <= 8'(overflow_event);
      end else begin
        dropped_q <= dropped_q + 8'(dropped_q != 8'hFF);
      end
    end
  end

  // Status word in lane 0, other lanes zero
  logic [31:0]         status_word;
  logic [32*LANES-1:0] wr_data;
  logic [2:0]          wr_marker;

  assign status_word = {
    transmits,
    dropped_q,
    4'd0,
    reasons,
    1'b0,
    length_error,
    frame_error,
    rail_fault,
    overflow_q,
    table_full,
    state
  };

  // Marker bits are tlast, tuser[0] and tuser[1]
  always_comb begin
    if (status_write) begin
      wr_data = (32*LANES)'(status_word);
      wr_marker = 3'b011;
    end else if (end_write) begin
      // A pending line end is a last beat with every sample 0
      wr_data = '0;
      wr_marker = {pending_mark_q[pending_head_q], 2'b01};
    end else begin
      wr_data = egress_data;
      wr_marker = {egress_txfirst, 1'b0, egress_last};
    end
  end

  // Read side
  logic                     rd_en;
  logic [BUFFER_ADDR_W-1:0] rd_addr;
  logic [32*LANES-1:0]      rd_data;
  logic                     marker_rd_en;
  logic [BUFFER_ADDR_W-1:0] marker_rd_addr;
  logic [2:0]               rd_marker;

  frc_egress_read #(
    .LANES(LANES)
  ) u_read (
    .clk(clk_sc),
    .rst_n(read_rst_n),
    .scan_en(scan_en),
    .output_rst_n(rst_sc_n),
    .wr_gray(wr_gray_q),
    .rd_gray(rd_gray),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .marker_rd_en(marker_rd_en),
    .marker_rd_addr(marker_rd_addr),
    .rd_marker(rd_marker),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

  // Output buffers and their markers
  for (genvar K = 0; K < LANES; K++) begin : g_lane
    frc_sram_outbuf u_buffer (
      .wr_clk(clk_core),
      .wr_en(wr_en),
      .wr_addr(wr_ptr_q[BUFFER_ADDR_W-1:0]),
      .wr_data(wr_data[32*K+31:32*K]),
      .rd_clk(clk_sc),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[32*K+31:32*K])
    );
  end

  frc_marker_array u_markers (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_en(wr_en),
    .wr_addr(wr_ptr_q[BUFFER_ADDR_W-1:0]),
    .wr_data(wr_marker),
    .rd_clk(clk_sc),
    .rd_en(marker_rd_en),
    .rd_addr(marker_rd_addr),
    .rd_data(rd_marker)
  );

  // No write into a full buffer as the write side sees it
  property write_room;
    @(posedge clk_core) disable iff (!write_rst_n)
      wr_en |-> (wr_ptr_q - rd_bin_q) < PTR_W'(BUFFER_DEPTH);
  endproperty

  assert property (write_room);

endmodule
