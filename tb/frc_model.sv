package frc_model;

  typedef int line_t[];
  typedef logic [63:0] table_t[64];

  // Status word fields
  typedef struct {
    int state;
    bit table_full;
    bit overflow;
    bit rail_fault;
    bit frame_error;
    bit length_error;
    bit end_beat;
    bit request;
    bit powered_up;
    bit powered_down;
    int dropped;
    int transmits;
    bit reserved_set;
  } status_t;

  localparam int SEGMENT = 32;
  localparam int LAG_MIN = -8;
  localparam int LAG_MAX = 7;
  localparam int LAGS = 16;
  localparam int PHASES = 64;
  localparam int UNIT_TAP = 16384;

  // Integer floor division and non-negative remainder
  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic longint floor_mod(longint value, longint divisor);
    return value - divisor * floor_div(value, divisor);
  endfunction

  // Compression
  function automatic int code(int sample);
    int exponent;
    int shifted;
    if (sample == 0) begin
      return 0;
    end
    exponent = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (sample[bit_index]) begin
        exponent = bit_index;
        break;
      end
    end
    shifted = (sample << (15 - exponent)) & 32'hffff;
    return 16 * exponent + ((shifted >> 11) & 15);
  endfunction

  // Edge repeat
  function automatic int edge_index(int length, int position);
    if (position < 0) begin
      return 0;
    end
    if (position > length - 1) begin
      return length - 1;
    end
    return position;
  endfunction

  // Lag sum term b'(2a' - b'), 17 bits signed
  function automatic longint lag_term(int sample_a, int sample_b);
    longint offset_a;
    longint offset_b;
    offset_a = longint'(code(sample_a) - 128);
    offset_b = longint'(code(sample_b) - 128);
    return offset_b * (2 * offset_a - offset_b);
  endfunction

  // Lag sums, lag -8 first, 22 bits signed
  function automatic void lag_sums(const ref line_t line_a, const ref line_t line_b, input int length,
                                   input int segment, output longint sums[LAGS]);
    for (int lag = LAG_MIN; lag <= LAG_MAX; lag++) begin
      longint total;
      total = 0;
      for (int n = SEGMENT * segment; n < SEGMENT * segment + SEGMENT; n++) begin
        total += lag_term(line_a[n], line_b[edge_index(length, n + lag)]);
      end
      sums[lag - LAG_MIN] = total;
    end
  endfunction

  // Peak fit, returns the half offset code
  function automatic int peak_fit(longint sums[LAGS]);
    int peak;
    longint best;
    longint below;
    longint centre;
    longint above;
    longint numerator;
    longint denominator;
    longint fraction;
    peak = LAG_MIN;
    best = sums[0];
    for (int lag = LAG_MIN + 1; lag <= LAG_MAX; lag++) begin
      if (sums[lag - LAG_MIN] > best) begin
        best = sums[lag - LAG_MIN];
        peak = lag;
      end
    end
    fraction = 0;
    if (peak != LAG_MIN && peak != LAG_MAX) begin
      below = sums[peak - 1 - LAG_MIN];
      centre = sums[peak - LAG_MIN];
      above = sums[peak + 1 - LAG_MIN];
      numerator = below - above;
      denominator = 2 * (2 * centre - below - above);
      if (denominator != 0) begin
        if (numerator < 0) begin
          fraction = -((32 * (-numerator)) / denominator);
        end else begin
          fraction = (32 * numerator) / denominator;
        end
      end
    end
    return 32 * peak + int'(fraction);
  endfunction

  function automatic int half_code(const ref line_t line_a, const ref line_t line_b, input int length,
                                   input int segment);
    longint sums[LAGS];
    lag_sums(line_a, line_b, length, segment, sums);
    return peak_fit(sums);
  endfunction

  // Lines under one segment
  function automatic int plain_average(int sample_a, int sample_b);
    return (sample_a + sample_b + 1) >>> 1;
  endfunction

  function automatic int tap(logic [63:0] entry, int index);
    logic [15:0] value;
    value = entry[16 * index +: 16];
    return int'($signed(value));
  endfunction

  function automatic int phase_a(int half);
    return int'(floor_mod(-longint'(half), 64));
  endfunction

  function automatic int phase_b(int half);
    return int'(floor_mod(longint'(half), 64));
  endfunction

  // Warp of one output sample
  function automatic int warp_sample(const ref line_t line_a, const ref line_t line_b, input int length,
                                     input logic [63:0] entry_a, input logic [63:0] entry_b, input int half,
                                     input int position);
    longint shift_a;
    longint shift_b;
    longint sum_a;
    longint sum_b;
    longint result;
    shift_a = floor_div(-longint'(half), 64);
    shift_b = floor_div(longint'(half), 64);
    sum_a = 0;
    sum_b = 0;
    for (int index = 0; index < 4; index++) begin
      sum_a += longint'(tap(entry_a, index))
             * longint'(line_a[edge_index(length, position + int'(shift_a) - 1 + index)]);
      sum_b += longint'(tap(entry_b, index))
             * longint'(line_b[edge_index(length, position + int'(shift_b) - 1 + index)]);
    end
    result = (sum_a + sum_b + 16384) >>> 15;
    if (result < 0) begin
      result = 0;
    end
    if (result > 65535) begin
      result = 65535;
    end
    return int'(result);
  endfunction

  // Synthesized line of one pair. A short last segment takes the half offset
  // and entries of the full segment before it.
  function automatic line_t synth_line(const ref line_t line_a, const ref line_t line_b, input int length,
                                       const ref table_t entries);
    line_t result;
    int half;
    result = new[length];
    if (length < SEGMENT) begin
      for (int position = 0; position < length; position++) begin
        result[position] = plain_average(line_a[position], line_b[position]);
      end
      return result;
    end
    half = 0;
    for (int position = 0; position < length; position++) begin
      if (position % SEGMENT == 0 && position + SEGMENT <= length) begin
        half = half_code(line_a, line_b, length, position / SEGMENT);
      end
      result[position] = warp_sample(line_a, line_b, length, entries[phase_a(half)], entries[phase_b(half)],
                                     half, position);
    end
    return result;
  endfunction

  // Catmull-Rom entry at phase p, taps in units of 1/16384
  function automatic logic [63:0] catmull_rom_entry(int phase);
    longint scaled[4];
    longint taps[4];
    longint cube;
    longint square;
    longint total;
    int largest;
    logic [63:0] entry;
    cube = longint'(phase) * phase * phase;
    square = longint'(phase) * phase;
    // Exact taps times 32
    scaled[0] = -cube + 128 * square - 4096 * phase;
    scaled[1] = 3 * cube - 320 * square + 524288;
    scaled[2] = -3 * cube + 256 * square + 4096 * phase;
    scaled[3] = cube - 64 * square;
    total = 0;
    largest = 0;
    for (int index = 0; index < 4; index++) begin
      taps[index] = floor_div(scaled[index] + 16, 32);
      total += taps[index];
      if (taps[index] > taps[largest]) begin
        largest = index;
      end
    end
    taps[largest] = taps[largest] + (UNIT_TAP - total);
    for (int index = 0; index < 4; index++) begin
      entry[16 * index +: 16] = 16'(taps[index]);
    end
    return entry;
  endfunction

  function automatic void catmull_rom_table(output table_t entries);
    for (int phase = 0; phase < PHASES; phase++) begin
      entries[phase] = catmull_rom_entry(phase);
    end
  endfunction

  // Status word
  function automatic status_t status_fields(logic [31:0] word);
    status_t fields;
    fields.state = int'(word[1:0]);
    fields.table_full = word[2];
    fields.overflow = word[3];
    fields.rail_fault = word[4];
    fields.frame_error = word[5];
    fields.length_error = word[6];
    fields.end_beat = word[8];
    fields.request = word[9];
    fields.powered_up = word[10];
    fields.powered_down = word[11];
    fields.dropped = int'(word[23:16]);
    fields.transmits = int'(word[31:24]);
    fields.reserved_set = word[7] | (|word[15:12]);
    return fields;
  endfunction

endpackage
