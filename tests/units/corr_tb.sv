// Correlator and peak fit against a reference of the specification's formulas
module corr_tb;
  import frc_pkg::*;

  // Edges from the crossing of a segment's first sample, and from direct sums
  localparam int SUMS_LATENCY = 41;
  localparam int HALF_LATENCY = 62;
  localparam int DIRECT_LATENCY = 21;
  localparam int SUM_LOW = -(1 << (SUM_W - 1));
  localparam int SUM_HIGH = (1 << (SUM_W - 1)) - 1;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_CONSTANT = 1;
  localparam int MODE_SHIFTED = 2;
  localparam int MODE_NOISY = 3;
  localparam int MODE_SMOOTH = 4;
  localparam int MODE_RAMP = 5;

  typedef logic [LAGS-1:0][SUM_W-1:0] sums_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int edge_count = 0;
  int errors = 0;
  int message_limit = 20;
  int segments_checked = 0;
  int direct_checked = 0;
  int fractions_checked = 0;
  int edges_checked = 0;
  int peaks_checked = 0;
  int short_groups = 0;

  logic x_valid = 1'b0;
  logic [INDEX_W-1:0] x_index = '0;
  logic x_last = 1'b0;
  logic [SAMPLE_W-1:0] x_line_a = '0;
  logic [SAMPLE_W-1:0] x_line_b = '0;
  logic sums_valid;
  sums_t sums;
  logic half_valid;
  logic signed [HALF_W-1:0] half_code;

  logic direct_valid = 1'b0;
  sums_t direct_sums = '0;
  logic direct_half_valid;
  logic signed [HALF_W-1:0] direct_half_code;

  int sums_edges [$];
  sums_t sums_values [$];
  int half_edges [$];
  int half_codes [$];
  int direct_edges [$];
  int direct_codes [$];

  // Half codes known from the stimulus alone, lowest and highest accepted
  int known_edges [$];
  int known_low [$];
  int known_high [$];

  always #4 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Pipeline clock enable as the switched region makes it, in reset and from
  // the crossing of each sample until it has left the region
  int flight_count = 0;
  logic in_flight;

  logic running = 1'b0;

  assign in_flight = !running || x_valid || (flight_count != 0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (x_valid) begin
      flight_count <= 69;
    end else if (flight_count != 0) begin
      flight_count <= flight_count - 1;
    end
  end

  frc_corr u_corr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_flight(in_flight),
    .x_valid(x_valid),
    .x_index(x_index),
    .x_last(x_last),
    .x_line_a(x_line_a),
    .x_line_b(x_line_b),
    .sums_valid(sums_valid),
    .sums(sums)
  );

  frc_peakfit u_peakfit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sums_valid(sums_valid),
    .sums(sums),
    .half_valid(half_valid),
    .half_code(half_code)
  );

  frc_peakfit u_peakfit_direct (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sums_valid(direct_valid),
    .sums(direct_sums),
    .half_valid(direct_half_valid),
    .half_code(direct_half_code)
  );

  // Reference
  function automatic int reference_code(int sample);
    int exponent;
    int mantissa;
    if (sample == 0) begin
      return 0;
    end
    exponent = 15;
    while (((sample >> exponent) & 1) == 0) begin
      exponent--;
    end
    if (exponent >= 4) begin
      mantissa = (sample >> (exponent - 4)) & 15;
    end else begin
      mantissa = (sample << (4 - exponent)) & 15;
    end
    return 16 * exponent + mantissa;
  endfunction

  function automatic int reference_half(sums_t lag_sums);
    longint values [LAGS];
    int peak;
    longint numerator;
    longint denominator;
    longint magnitude;
    int fraction;
    for (int lag = 0; lag < LAGS; lag++) begin
      values[lag] = longint'($signed(lag_sums[lag]));
    end
    peak = 0;
    for (int lag = 1; lag < LAGS; lag++) begin
      if (values[lag] > values[peak]) begin
        peak = lag;
      end
    end
    fraction = 0;
    if (peak != 0 && peak != LAGS - 1) begin
      numerator = values[peak - 1] - values[peak + 1];
      denominator = 2 * (2 * values[peak] - values[peak - 1] - values[peak + 1]);
      if (denominator != 0) begin
        magnitude = (32 * (numerator < 0 ? -numerator : numerator)) / denominator;
        fraction = int'(numerator < 0 ? -magnitude : magnitude);
      end
    end
    return 32 * (peak - 8) + fraction;
  endfunction

  // S[L] = sum of b'[n+L] * (2 * a'[n] - b'[n+L])
  function automatic sums_t reference_sums(int line_a [], int line_b [], int segment);
    sums_t result;
    int length;
    int position;
    int term;
    int code_a;
    int code_b;
    longint total;
    length = line_a.size();
    for (int lag = 0; lag < LAGS; lag++) begin
      total = 0;
      for (int n = 32 * segment; n < 32 * segment + 32; n++) begin
        position = n + lag - 8;
        if (position < 0) begin
          position = 0;
        end
        if (position > length - 1) begin
          position = length - 1;
        end
        code_a = reference_code(line_a[n]) - 128;
        code_b = reference_code(line_b[position]) - 128;
        term = code_b * (2 * code_a - code_b);
        total += longint'(term);
      end
      result[lag] = SUM_W'(total);
    end
    return result;
  endfunction

  // Stimulus
  function automatic int random_amplitude();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 0;
    end
    if (choice == 1) begin
      return 65535;
    end
    return int'($urandom_range(0, 65535) >> $urandom_range(0, 15));
  endfunction

  function automatic int clamp_index(int position, int length);
    if (position < 0) begin
      return 0;
    end
    if (position > length - 1) begin
      return length - 1;
    end
    return position;
  endfunction

  // Piecewise linear between random knots 8 samples apart, at n - offset / 64
  function automatic int smooth_value(int knots [], int position_64ths);
    int knot;
    int weight;
    if (position_64ths < 0) begin
      position_64ths = 0;
    end
    knot = position_64ths / 512;
    weight = position_64ths % 512;
    return (knots[knot] * (512 - weight) + knots[knot + 1] * weight) / 512;
  endfunction

  // Sample whose code is the given one, the lowest such amplitude
  function automatic int code_sample(int code);
    int exponent;
    exponent = code / 16;
    if (exponent < 4) begin
      return (16 + code % 16) >> (4 - exponent);
    end
    return (16 + code % 16) << (exponent - 4);
  endfunction

  task automatic make_lines(int length, int mode, int offset, output int line_a [], output int line_b []);
    int level_a;
    int level_b;
    int knots [];
    line_a = new[length];
    line_b = new[length];
    level_a = random_amplitude();
    level_b = random_amplitude();
    knots = new[length / 8 + 6];
    foreach (knots[i]) begin
      knots[i] = $urandom_range(0, 65535) >> $urandom_range(0, 8);
    end
    for (int n = 0; n < length; n++) begin
      line_a[n] = random_amplitude();
    end
    for (int n = 0; n < length; n++) begin
      case (mode)
        MODE_RANDOM: begin
          line_b[n] = random_amplitude();
        end
        MODE_CONSTANT: begin
          line_a[n] = level_a;
          line_b[n] = level_b;
        end
        MODE_SHIFTED: begin
          line_b[n] = line_a[clamp_index(n - offset, length)];
        end
        MODE_NOISY: begin
          line_b[n] = line_a[clamp_index(n - offset, length)] ^ int'($urandom_range(0, 255));
        end
        MODE_RAMP: begin
          line_a[n] = code_sample(offset + n);
          line_b[n] = line_a[n];
        end
        default: begin
          line_a[n] = smooth_value(knots, 64 * n + 64 * 16);
          line_b[n] = smooth_value(knots, 64 * n + 64 * 16 - offset);
        end
      endcase
    end
  endtask

  // Stimulus changes at the falling edge, as if registered at the rising one.
  // Segments from known_first on get the half code range that the stimulus
  // alone gives, known_code - known_spread to known_code + known_spread.
  int known_first = -1;
  int known_code = 0;
  int known_spread = 0;

  task automatic drive_group(int length, int mode, int offset, int gap);
    int line_a [];
    int line_b [];
    int start_edge;
    sums_t expected;
    make_lines(length, mode, offset, line_a, line_b);
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      if (n == 0) begin
        start_edge = edge_count;
        for (int segment = 0; 32 * segment + 31 < length; segment++) begin
          expected = reference_sums(line_a, line_b, segment);
          sums_edges.push_back(start_edge + 32 * segment + SUMS_LATENCY);
          sums_values.push_back(expected);
          half_edges.push_back(start_edge + 32 * segment + HALF_LATENCY);
          half_codes.push_back(reference_half(expected));
          if (known_first >= 0 && segment >= known_first) begin
            known_edges.push_back(start_edge + 32 * segment + HALF_LATENCY);
            known_low.push_back(known_code - known_spread);
            known_high.push_back(known_code + known_spread);
          end
        end
        if (length % 32 != 0) begin
          short_groups++;
        end
      end
      x_valid = 1'b1;
      x_index = INDEX_W'(n);
      x_last = n == length - 1;
      x_line_a = SAMPLE_W'(line_a[n]);
      x_line_b = SAMPLE_W'(line_b[n]);
    end
    for (int cycle = 0; cycle < gap; cycle++) begin
      @(negedge clk);
      x_valid = 1'b0;
      x_last = $urandom_range(0, 1) == 1;
      x_index = INDEX_W'($urandom_range(0, 1023));
      x_line_a = SAMPLE_W'($urandom_range(0, 65535));
      x_line_b = SAMPLE_W'($urandom_range(0, 65535));
    end
  endtask

  task automatic drive_direct(sums_t values, int spacing);
    @(negedge clk);
    direct_valid = 1'b1;
    direct_sums = values;
    direct_edges.push_back(edge_count + DIRECT_LATENCY);
    direct_codes.push_back(reference_half(values));
    @(negedge clk);
    direct_valid = 1'b0;
    direct_sums = random_sums(SUM_LOW, SUM_HIGH);
    repeat (spacing - 2) begin
      @(negedge clk);
    end
  endtask

  function automatic sums_t random_sums(int low, int high);
    sums_t values;
    for (int lag = 0; lag < LAGS; lag++) begin
      values[lag] = SUM_W'($urandom_range(0, high - low) + low);
    end
    return values;
  endfunction

  // Checks
  function automatic void fail(string message);
    errors++;
    if (errors <= message_limit) begin
      $display("corr_tb: edge %0d: %s", edge_count, message);
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      if (sums_valid) begin
        if (sums_edges.size() == 0) begin
          fail("sums_valid without a full segment");
        end else begin
          if (sums_edges[0] != edge_count) begin
            fail($sformatf("sums at the wrong edge, expected %0d", sums_edges[0]));
          end
          for (int lag = 0; lag < LAGS; lag++) begin
            if (sums[lag] != sums_values[0][lag]) begin
              fail($sformatf("lag %0d sum %0d, expected %0d", lag - 8, $signed(sums[lag]), $signed(sums_values[0][lag])));
            end
          end
          void'(sums_edges.pop_front());
          void'(sums_values.pop_front());
          segments_checked++;
        end
      end else if (sums_edges.size() != 0 && sums_edges[0] <= edge_count) begin
        fail($sformatf("missing sums expected at edge %0d", sums_edges[0]));
        void'(sums_edges.pop_front());
        void'(sums_values.pop_front());
      end

      if (half_valid) begin
        if (half_edges.size() == 0) begin
          fail("half_valid without sums");
        end else begin
          if (half_edges[0] != edge_count) begin
            fail($sformatf("half code at the wrong edge, expected %0d", half_edges[0]));
          end
          if (int'(half_code) != half_codes[0]) begin
            fail($sformatf("half code %0d, expected %0d", half_code, half_codes[0]));
          end
          if (half_codes[0] % 32 != 0) begin
            fractions_checked++;
          end
          if (half_codes[0] == -256 || half_codes[0] == 224) begin
            edges_checked++;
          end
          if (known_edges.size() != 0 && known_edges[0] == edge_count) begin
            if (int'(half_code) < known_low[0] || int'(half_code) > known_high[0]) begin
              fail($sformatf("half code %0d outside %0d to %0d, which the stimulus gives",
                             half_code, known_low[0], known_high[0]));
            end
            void'(known_edges.pop_front());
            void'(known_low.pop_front());
            void'(known_high.pop_front());
            peaks_checked++;
          end
          void'(half_edges.pop_front());
          void'(half_codes.pop_front());
        end
      end else if (half_edges.size() != 0 && half_edges[0] <= edge_count) begin
        fail($sformatf("missing half code expected at edge %0d", half_edges[0]));
        void'(half_edges.pop_front());
        void'(half_codes.pop_front());
      end

      if (direct_half_valid) begin
        if (direct_edges.size() == 0) begin
          fail("direct half_valid without sums");
        end else begin
          if (direct_edges[0] != edge_count) begin
            fail($sformatf("direct half code at the wrong edge, expected %0d", direct_edges[0]));
          end
          if (int'(direct_half_code) != direct_codes[0]) begin
            fail($sformatf("direct half code %0d, expected %0d", direct_half_code, direct_codes[0]));
          end
          void'(direct_edges.pop_front());
          void'(direct_codes.pop_front());
          direct_checked++;
        end
      end else if (direct_edges.size() != 0 && direct_edges[0] <= edge_count) begin
        fail($sformatf("missing direct half code expected at edge %0d", direct_edges[0]));
        void'(direct_edges.pop_front());
        void'(direct_codes.pop_front());
      end
    end
  end

  // Peak fit cases on chosen sums
  initial begin
    sums_t values;
    int peak;
    wait (rst_n);
    repeat (3) begin
      @(posedge clk);
    end

    // Plateau, every lag ties
    values = '0;
    drive_direct(values, 32);
    for (int lag = 0; lag < LAGS; lag++) begin
      values[lag] = SUM_W'(SUM_HIGH);
    end
    drive_direct(values, 32);

    // Peak on each lag, interior neighbors at the extremes
    for (int lag = 0; lag < LAGS; lag++) begin
      values = random_sums(SUM_LOW, 0);
      values[lag] = SUM_W'(SUM_HIGH);
      drive_direct(values, 32);
      values = random_sums(SUM_LOW, SUM_HIGH - 1);
      values[lag] = SUM_W'(SUM_HIGH);
      drive_direct(values, 33);
    end

    // Largest quotient, the upper neighbor ties the peak
    for (peak = 1; peak < LAGS - 1; peak++) begin
      values = random_sums(SUM_LOW, 0);
      values[peak - 1] = SUM_W'(SUM_LOW);
      values[peak] = SUM_W'(SUM_HIGH);
      values[peak + 1] = SUM_W'(SUM_HIGH);
      drive_direct(values, 32);
      values[peak - 1] = SUM_W'(SUM_HIGH - 1);
      drive_direct(values, 32);
    end

    // Equal maxima apart, the lowest lag wins
    values = random_sums(SUM_LOW, 1000);
    values[3] = SUM_W'(5000);
    values[11] = SUM_W'(5000);
    drive_direct(values, 32);

    // Random sums and near-flat peaks
    repeat (2000) begin
      values = random_sums(SUM_LOW, SUM_HIGH);
      drive_direct(values, 32 + $urandom_range(0, 3));
      values = random_sums(-20, 20);
      drive_direct(values, 32);
    end
  end

  // Lines
  initial begin
    int length;
    int mode;
    int offset;
    int gap;
    void'($value$plusargs("messages=%d", message_limit));
    repeat (5) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
    end

    // Identical lines on a code ramp, 160 to 191 over one segment, and 128
    // to 223 over three. A plain product sum would peak at lag +7.
    known_first = 0;
    known_code = 0;
    known_spread = 0;
    drive_group(32, MODE_RAMP, 160, 0);
    drive_group(96, MODE_RAMP, 128, 0);
    drive_group(32, MODE_RAMP, 160, 7);

    // Line b is line a moved by +3 and by -5 samples, so P is +3 and -5
    known_first = 1;
    known_spread = 16;
    known_code = 32 * 3;
    drive_group(96, MODE_SHIFTED, 3, 0);
    drive_group(256, MODE_SHIFTED, 3, 2);
    known_code = 32 * -5;
    drive_group(96, MODE_SHIFTED, -5, 0);
    drive_group(256, MODE_SHIFTED, -5, 0);
    known_first = -1;

    // Back-to-back short lines, peaks across and beyond the lag range
    for (offset = -10; offset <= 9; offset++) begin
      drive_group(32, MODE_SHIFTED, offset, 0);
    end

    // Lines of 1 to 31 samples back to back between full ones, so that the
    // history holds several lines at once and the edge samples of a full
    // line are found beside them
    for (length = 1; length <= 31; length++) begin
      repeat (3) begin
        drive_group(length, MODE_RANDOM, 0, 0);
      end
      drive_group(32, MODE_SHIFTED, $urandom_range(0, 20) - 10, 0);
      drive_group(length, MODE_NOISY, 2, 0);
      drive_group(64, MODE_NOISY, -3, 0);
    end
    repeat (20) begin
      drive_group(1, MODE_RANDOM, 0, 0);
    end
    drive_group(32, MODE_RANDOM, 0, 0);
    repeat (9) begin
      drive_group(2, MODE_RANDOM, 0, 0);
    end
    drive_group(32, MODE_SHIFTED, 7, 1);
    drive_group(1, MODE_RANDOM, 0, 1);
    drive_group(32, MODE_SHIFTED, -8, 0);

    // Short last segments back to back
    repeat (3) begin
      drive_group(993, MODE_NOISY, 4, 0);
    end
    drive_group(33, MODE_SHIFTED, 1, 0);
    drive_group(33, MODE_SHIFTED, -1, 0);
    drive_group(63, MODE_SMOOTH, 150, 0);
    drive_group(63, MODE_SMOOTH, -150, 0);

    // Ties on constant lines
    drive_group(64, MODE_CONSTANT, 0, 0);
    drive_group(32, MODE_CONSTANT, 0, 3);

    // Longest lines
    drive_group(1024, MODE_SMOOTH, 37, 0);
    drive_group(1024, MODE_RANDOM, 0, 0);
    drive_group(1024, MODE_NOISY, -8, 0);
    drive_group(1024, MODE_NOISY, 7, 20);

    // Partial last segments give no sums
    drive_group(40, MODE_SHIFTED, 3, 0);
    drive_group(33, MODE_SHIFTED, -5, 0);
    drive_group(70, MODE_SMOOTH, -100, 1);

    // Random groups of any length, half of them back to back
    repeat (120) begin
      length = 32 * $urandom_range(1, 32);
      if ($urandom_range(0, 1) == 1) begin
        length = $urandom_range(1, 1024);
      end
      mode = $urandom_range(0, 4);
      offset = $urandom_range(0, 20) - 10;
      if (mode == MODE_SMOOTH) begin
        offset = $urandom_range(0, 1000) - 500;
      end
      gap = $urandom_range(0, 1) == 1 ? 0 : $urandom_range(1, 40);
      drive_group(length, mode, offset, gap);
    end

    @(negedge clk);
    x_valid = 1'b0;
    x_last = 1'b0;
    wait (direct_edges.size() == 0);
    repeat (80) begin
      @(posedge clk);
    end

    if (sums_edges.size() != 0 || half_edges.size() != 0) begin
      fail("results still expected at the end");
    end
    if (reference_code(1) != 0 || reference_code(3) != 24 || reference_code(65535) != 255) begin
      fail("reference compression");
    end
    if (known_edges.size() != 0 || peaks_checked == 0) begin
      fail("half codes known from the stimulus not all checked");
    end
    if (errors == 0 && segments_checked > 0 && direct_checked > 0) begin
      $display("corr_tb PASS: %0d segments (%0d with a fraction, %0d at an edge lag, %0d against the stimulus), %0d lines with a short segment, and %0d direct peak fits checked",
               segments_checked, fractions_checked, edges_checked, peaks_checked, short_groups, direct_checked);
      $finish;
    end else begin
      $display("corr_tb FAIL: %0d errors, %0d segments and %0d direct peak fits checked", errors, segments_checked, direct_checked);
      $fatal(1);
    end
  end

endmodule
