// Power controller of the switched region. It follows the FUNCTIONAL request
// at transmit boundaries, steps the rail, clock, reset and clamps one cycle at
// a time, and keeps the mask of loaded coefficient phases. A fall of the
// synchronized dp_power_good while the rail should be on powers down at once,
// and the raw pin has already closed the clamps by then.
module frc_power_ctrl
  import frc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 power_good,
  input  logic                 power_good_pin,
  input  logic                 request,
  input  logic                 boundary,
  input  logic                 coef_valid,
  input  logic [PHASE_W-1:0]   coef_phase,
  output logic                 dp_power_en,
  output logic                 dp_clock_enable,
  output logic                 dp_rst_n,
  output logic                 dp_open,
  output logic                 func_select,
  output logic [1:0]           state,
  output logic                 writable,
  output logic                 table_full,
  output logic                 fault,
  output logic                 powered_up,
  output logic                 powered_down
);

  typedef enum logic [3:0] {
    S_OFF,
    S_UP_WAIT_LOW,
    S_UP_SETTLE,
    S_UP_CLOCK,
    S_LOADING,
    S_FUNCTIONAL,
    S_DOWN_CLAMP,
    S_DOWN_RESET,
    S_DOWN_RAIL,
    S_DOWN_WAIT_LOW
  } power_state_t;

  power_state_t state_q;
  logic [3:0] settle_q;
  logic       clock_wait_q;
  logic       power_en_q;
  logic       clock_enable_q;
  logic       reset_release_q;
  logic       open_q;
  logic       select_q;
  logic [PHASES-1:0] loaded_q;
  logic       settled;
  logic       settle_enable;
  logic       clk_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_OFF;
      clock_wait_q <= 1'b0;
      power_en_q <= 1'b0;
      clock_enable_q <= 1'b0;
      reset_release_q <= 1'b0;
      open_q <= 1'b0;
      select_q <= 1'b0;
      fault <= 1'b0;
      powered_up <= 1'b0;
      powered_down <= 1'b0;
    end else begin
      fault <= 1'b0;
      powered_up <= 1'b0;
      powered_down <= 1'b0;
      case (state_q)
        S_OFF: begin
          if (request) begin
            state_q <= S_UP_WAIT_LOW;
          end
        end

        // The switch must be seen open before it is closed again
        S_UP_WAIT_LOW: begin
          if (!power_good) begin
            power_en_q <= 1'b1;
            state_q <= S_UP_SETTLE;
          end
        end

        S_UP_SETTLE: begin
          if (power_good && settled) begin
            clock_enable_q <= 1'b1;
            clock_wait_q <= 1'b0;
            state_q <= S_UP_CLOCK;
          end
        end

        // Reset is released two cycles after the clock starts
        S_UP_CLOCK: begin
          if (clock_wait_q) begin
            reset_release_q <= 1'b1;
            powered_up <= 1'b1;
            state_q <= S_LOADING;
          end else begin
            clock_wait_q <= 1'b1;
          end
        end

        S_LOADING: begin
          if (!power_good) begin
            fault <= 1'b1;
            select_q <= 1'b0;
            state_q <= S_DOWN_CLAMP;
          end else if (!request) begin
            select_q <= 1'b0;
            state_q <= S_DOWN_CLAMP;
          end else if (boundary && table_full) begin
            open_q <= 1'b1;
            select_q <= 1'b1;
            state_q <= S_FUNCTIONAL;
          end
        end

        S_FUNCTIONAL: begin
          if (!power_good) begin
            fault <= 1'b1;
            select_q <= 1'b0;
            state_q <= S_DOWN_CLAMP;
          end else if (!request && boundary) begin
            select_q <= 1'b0;
            state_q <= S_DOWN_CLAMP;
          end
        end

        // Power-down, one step a cycle
        S_DOWN_CLAMP: begin
          open_q <= 1'b0;
          state_q <= S_DOWN_RESET;
        end

        S_DOWN_RESET: begin
          reset_release_q <= 1'b0;
          clock_enable_q <= 1'b0;
          state_q <= S_DOWN_RAIL;
        end

        S_DOWN_RAIL: begin
          power_en_q <= 1'b0;
          state_q <= S_DOWN_WAIT_LOW;
        end

        S_DOWN_WAIT_LOW: begin
          if (!power_good) begin
            powered_down <= 1'b1;
            state_q <= S_OFF;
          end
        end

        default: begin
          state_q <= S_OFF;
        end
      endcase
    end
  end

  // Settle count, cleared while the rail reads low and counted while it
  // reads high, clocked only in the two power-up states that use it
  assign settled = (settle_q == 4'(RAIL_SETTLE - 1));
  assign settle_enable = ((state_q == S_UP_WAIT_LOW) && !power_good) || ((state_q == S_UP_SETTLE) && !(power_good && settled));

  frc_clock_gate u_cg_settle (
    .clk(clk),
    .enable(settle_enable),
    .test_enable(scan_en),
    .gclk(clk_settle)
  );

  always_ff @(posedge clk_settle or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if ((state_q == S_UP_SETTLE) && power_good) begin
      settle_q <= settle_q + 4'd1;
    end else begin
      settle_q <= '0;
    end
  end

  // Loaded phases, cleared when the datapath leaves reset
  logic loaded_clear;
  logic loaded_enable;
  logic clk_loaded;

  assign loaded_clear = (state_q == S_UP_CLOCK);
  assign loaded_enable = loaded_clear || coef_valid;

  frc_clock_gate u_cg_loaded (
    .clk(clk),
    .enable(loaded_enable),
    .test_enable(scan_en),
    .gclk(clk_loaded)
  );

  always_ff @(posedge clk_loaded or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else if (loaded_clear) begin
      loaded_q <= '0;
    end else begin
      loaded_q[coef_phase] <= 1'b1;
    end
  end

  assign table_full = &loaded_q;
  assign writable = (state_q == S_LOADING) || (state_q == S_FUNCTIONAL);

  always_comb begin
    case (state_q)
      S_OFF: state = STATE_OFF;
      S_LOADING: state = STATE_LOADING;
      S_FUNCTIONAL: state = STATE_FUNCTIONAL;
      default: state = STATE_CHANGING;
    endcase
  end

  // Outputs, with the test overrides. The clamps also take the raw pin, so
  // a rail loss closes them at once, ahead of the synchronized fault.
  assign dp_power_en = power_en_q | test_mode;
  assign dp_open = (open_q & power_good_pin) | test_mode;
  assign dp_rst_n = test_mode ? rst_n : reset_release_q;
  assign dp_clock_enable = clock_enable_q;
  assign func_select = select_q;

endmodule
