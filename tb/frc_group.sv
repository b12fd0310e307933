package frc_group_pkg;

  import frc_model::*;

  localparam int MAX_SEGMENTS = 64;

  class frc_group;

    int id;
    int lanes;
    line_t lines[];
    int length;
    longint first_edge;
    longint last_edge;
    bit txfirst;
    bit functional;
    bit complete;
    bit broken;
    bit pair0_unchecked;
    frc_group previous;
    int planned;
    real violation_time;
    bit violated;
    int half[][];
    int synth[][];
    logic [63:0] entry_a[][];
    logic [63:0] entry_b[][];
    bit known[][];

    function new(int id_value, int lane_count, bit first, bit mode, frc_group earlier, int planned_length);
      id = id_value;
      lanes = lane_count;
      planned = planned_length;
      violated = 1'b0;
      violation_time = 0.0;
      lines = new[lane_count];
      synth = new[lane_count];
      for (int lane = 0; lane < lane_count; lane++) begin
        lines[lane] = new[planned_length + 64];
        synth[lane] = new[planned_length + 64];
      end
      length = 0;
      txfirst = first;
      functional = mode;
      complete = 1'b0;
      broken = 1'b0;
      previous = earlier;
      pair0_unchecked = 1'b0;
      if (!first) begin
        if (earlier == null) begin
          pair0_unchecked = 1'b1;
        end else if (earlier.broken || earlier.length != planned_length) begin
          pair0_unchecked = 1'b1;
        end
      end
      half = new[lane_count];
      entry_a = new[lane_count];
      entry_b = new[lane_count];
      known = new[lane_count];
      for (int lane = 0; lane < lane_count; lane++) begin
        half[lane] = new[MAX_SEGMENTS];
        entry_a[lane] = new[MAX_SEGMENTS];
        entry_b[lane] = new[MAX_SEGMENTS];
        known[lane] = new[MAX_SEGMENTS];
        for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
          known[lane][segment] = 1'b0;
        end
      end
    endfunction

    function void add(logic [15:0] samples[], longint edge_index);
      if (length >= lines[0].size()) begin
        for (int lane = 0; lane < lanes; lane++) begin
          lines[lane] = new[2 * length](lines[lane]);
          synth[lane] = new[2 * length](synth[lane]);
        end
      end
      for (int lane = 0; lane < lanes; lane++) begin
        lines[lane][length] = int'(samples[lane]);
      end
      if (length == 0) begin
        first_edge = edge_index;
      end else if (edge_index != last_edge + 1) begin
        broken = 1'b1;
      end
      if (length + 1 > 1024) begin
        broken = 1'b1;
      end
      last_edge = edge_index;
      length++;
    endfunction

    function void close();
      complete = 1'b1;
      if (length > 1024 || length != planned) begin
        broken = 1'b1;
      end
      if (!txfirst && previous != null) begin
        if (previous.length != length) begin
          pair0_unchecked = 1'b1;
        end
      end
    endfunction

    // Line a of pair k
    function line_t line_a(int pair);
      if (pair > 0) begin
        return lines[pair - 1];
      end
      if (txfirst || previous == null) begin
        return lines[0];
      end
      return previous.lines[lanes - 1];
    endfunction

    function bit pair_checked(int pair);
      if (broken) begin
        return 1'b0;
      end
      if (pair == 0 && pair0_unchecked) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
