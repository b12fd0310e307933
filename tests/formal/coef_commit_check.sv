// Commit register against its mutant, and the inputs that ingress gives them

// The original and the mutant side by side on the same inputs. The inputs
// are free apart from the assumptions, which coef_commit_source checks on the
// real ingress.
module coef_commit_pair #(
  parameter bit ENVIRONMENT = 1'b1,
  parameter bit CHANGE_ASSUMPTION = 1'b1
) (
  input        clk,
  input        rst_n,
  input        coef_valid,
  input  [5:0] coef_phase,
  input [63:0] coef_data,
  input        fetch
);

  wire        write_original;
  wire [5:0]  phase_original;
  wire [63:0] entry_original;
  wire        write_mutant;
  wire [5:0]  phase_mutant;
  wire [63:0] entry_mutant;

  frc_coef_commit u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .coef_data(coef_data),
    .fetch(fetch),
    .table_write(write_original),
    .table_phase(phase_original),
    .table_entry(entry_original)
  );

  frc_coef_commit_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .coef_data(coef_data),
    .fetch(fetch),
    .table_write(write_mutant),
    .table_phase(phase_mutant),
    .table_entry(entry_mutant)
  );

  reg [1:0] cycles = 2'd0;

  always @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Environment
  always @(posedge clk) begin
    // The datapath starts in reset (frc_power_ctrl.sv line 61)
    if (ENVIRONMENT && cycles == 2'd0) begin
      assume (!rst_n);
    end

    // A commit source that changes without coef_valid is followed by the
    // datapath's reset in the next cycle. The source loads on every tap 3
    // beat and coef_valid only on one that is writable (frc_ingress.sv
    // lines 190 to 193 and 200). Out of reset and not writable means
    // S_DOWN_CLAMP or S_DOWN_RESET, and reset_release_q falls at the end of
    // S_DOWN_RESET (frc_power_ctrl.sv lines 137 to 146, 179 and 193).
    if (ENVIRONMENT && CHANGE_ASSUMPTION && cycles == 2'd2 && $past(rst_n, 2) && !$past(coef_valid)
        && ($past(coef_phase) != $past(coef_phase, 2) || $past(coef_data) != $past(coef_data, 2))) begin
      assume (!rst_n);
    end
  end

  // The tables take phase and entry only in a cycle with table_write
  // (frc_warp.sv lines 57 to 64 and 84 to 91, frc_sram_coef.sv lines 13 to 17).
  always @(posedge clk) begin
    assert (write_mutant == write_original);
    if (write_original) begin
      assert (phase_mutant == phase_original);
      assert (entry_mutant == entry_original);
    end
  end

  // Reached, so that the proof is not empty: the mutant's register differs
  // out of reset, and a commit is written after two fetch cycles
  always @(posedge clk) begin
    if (cycles == 2'd2) begin
      cover (rst_n && phase_mutant != phase_original);
      cover (write_original && $past(fetch) && $past(fetch, 2) && !$past(write_original, 2));
    end
  end

endmodule

// The assumptions above and the clock facts, checked on the real ingress
// with test_mode at 0, and the pair driven by it without its assumptions.
module coef_commit_source #(
  parameter bit FREE_TEST_MODE = 1'b0
) (
  input         clk,
  input         rst_n,
  input  [63:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tlast,
  input  [1:0]  s_axis_tuser,
  input         dp_power_good,
  input         test_mode,
  input         fetch
);

  wire        coef_valid;
  wire [5:0]  coef_phase;
  wire [63:0] coef_data;
  wire        dp_clock_enable;
  wire        dp_rst_n;

  frc_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(FREE_TEST_MODE ? test_mode : 1'b0),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .dp_power_good(dp_power_good),
    .in_valid(),
    .in_data(),
    .in_index(),
    .in_last(),
    .in_txfirst(),
    .in_next_index(),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .coef_data(coef_data),
    .dp_power_en(),
    .dp_clock_enable(dp_clock_enable),
    .dp_rst_n(dp_rst_n),
    .dp_open(),
    .func_select(),
    .state(),
    .table_full(),
    .rail_fault(),
    .frame_error(),
    .length_error(),
    .reasons(),
    .transmits(),
    .status_pending(),
    .resync(),
    .status_written(1'b0)
  );

  // The pair on the clock that runs whenever the datapath is out of reset
  coef_commit_pair #(
    .ENVIRONMENT(1'b0)
  ) u_pair (
    .clk(clk),
    .rst_n(dp_rst_n),
    .coef_valid(coef_valid),
    .coef_phase(coef_phase),
    .coef_data(coef_data),
    .fetch(fetch)
  );

  reg [1:0] cycles = 2'd0;

  always @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  // Power-on reset of the core domain
  always @(posedge clk) begin
    if (cycles == 2'd0) begin
      assume (!rst_n);
    end
  end

  // Left out with a free test_mode, so that the pair's own check shows
  always @(posedge clk) begin
    if (!FREE_TEST_MODE && cycles == 2'd0) begin
      assert (!dp_rst_n);
    end

    if (!FREE_TEST_MODE && cycles == 2'd2) begin
      // The pair's assumptions
      assert (!$past(dp_rst_n, 2) || $past(coef_valid)
              || ($past(coef_phase) == $past(coef_phase, 2) && $past(coef_data) == $past(coef_data, 2))
              || !dp_rst_n);

      // The gated clock was already running at the edge that releases the reset
      assert ($past(dp_rst_n) || !dp_rst_n || $past(dp_clock_enable));
    end

    // The gated clock runs whenever the datapath is out of reset, and so in
    // every cycle that coef_valid is high
    if (!FREE_TEST_MODE) begin
      assert (!dp_rst_n || dp_clock_enable);
      assert (!coef_valid || dp_rst_n);
    end
  end

endmodule
