package frc_events;

  import frc_model::*;

  localparam int CHANNELS = 8;
  localparam int END_BEAT = 0;
  localparam int REQUEST = 1;
  localparam int POWERED_UP = 2;
  localparam int POWERED_DOWN = 3;
  localparam int OVERFLOW = 4;
  localparam int RAIL_FAULT = 5;
  localparam int FRAME_ERROR = 6;
  localparam int LENGTH_ERROR = 7;

  typedef struct {
    real t_lo;
    real t_hi;
    bit optional;
    bit consumed;
  } event_t;

  typedef struct {
    real t;
    bit [3:0] states;
    bit [1:0] full;
  } level_t;

  // Status beat checker. Each event becomes pending at some time in [t_lo, t_hi],
  // and a beat written at W with w_lo < W < w_hi must carry every event pending
  // surely before w_lo and may carry those that could be pending before w_hi.
  class frc_status_checker;

    event_t channel[CHANNELS][$];
    // Events taken by an earlier beat that may belong to a later one
    int credit[CHANNELS];
    real credit_until[CHANNELS];
    event_t ends[$];
    level_t levels[$];
    string errors[$];
    int beats;

    function new();
      for (int kind = 0; kind < CHANNELS; kind++) begin
        credit[kind] = 0;
        credit_until[kind] = 0.0;
      end
      beats = 0;
      levels.push_back('{t: 0.0, states: 4'b0001, full: 2'b01});
    endfunction

    function string name(int kind);
      case (kind)
        END_BEAT: return "END";
        REQUEST: return "REQUEST";
        POWERED_UP: return "POWERED_UP";
        POWERED_DOWN: return "POWERED_DOWN";
        OVERFLOW: return "OVERFLOW";
        RAIL_FAULT: return "RAIL_FAULT";
        FRAME_ERROR: return "FRAME_ERROR";
        default: return "LENGTH_ERROR";
      endcase
    endfunction

    function void add(int kind, real t_lo, real t_hi);
      add_event(kind, t_lo, t_hi, 1'b0);
    endfunction

    // An event that a beat may carry but need not
    function void add_optional(int kind, real t_lo, real t_hi);
      add_event(kind, t_lo, t_hi, 1'b1);
    endfunction

    function void add_event(int kind, real t_lo, real t_hi, bit optional);
      event_t item;
      item.t_lo = t_lo;
      item.t_hi = t_hi;
      item.optional = optional;
      item.consumed = 1'b0;
      channel[kind].push_back(item);
      if (kind == END_BEAT) begin
        ends.push_back(item);
      end
    endfunction

    // Allowed STATE codes and TABLE_FULL values from time t on
    function void level(real t, bit [3:0] states, bit [1:0] full);
      levels.push_back('{t: t, states: states, full: full});
    endfunction

    // Waiting events may have been lost with the output buffer
    function void loosen();
      for (int kind = 0; kind < CHANNELS; kind++) begin
        for (int index = 0; index < channel[kind].size(); index++) begin
          channel[kind][index].optional = 1'b1;
        end
        credit[kind] = credit[kind] + 1;
        credit_until[kind] = 1.0e18;
      end
    endfunction

    // Once a status beat has been written after a reset, no stale event can
    // show in a later one
    function void settle();
      for (int kind = 0; kind < CHANNELS; kind++) begin
        credit[kind] = 0;
        credit_until[kind] = 0.0;
      end
    endfunction

    // Core reset clears every request, sticky bit and count
    function void clear(real t);
      loosen();
      foreach (ends[index]) begin
        ends[index].optional = 1'b1;
      end
      ends.delete();
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    function void check(logic [31:0] word, real w_lo, real w_hi, string where);
      status_t fields;
      bit [CHANNELS-1:0] bits;
      int must[CHANNELS];
      int may[CHANNELS];
      int dropped_lo;
      int dropped_hi;
      int ends_lo;
      int ends_hi;
      bit [3:0] states;
      bit [1:0] full;
      real window_lo;
      fields = status_fields(word);
      bits = {fields.length_error, fields.frame_error, fields.rail_fault, fields.overflow,
              fields.powered_down, fields.powered_up, fields.request, fields.end_beat};
      beats++;
      if (fields.reserved_set) begin
        fail($sformatf("%s status %08h sets a reserved bit", where, word));
      end
      if (word[11:8] == 4'd0) begin
        fail($sformatf("%s status %08h carries no reason", where, word));
      end

      // A beat that answers a reason came after the earliest waiting one
      window_lo = w_lo;
      for (int kind = 0; kind < 4; kind++) begin
        if (bits[kind] && credit[kind] == 0) begin
          for (int index = 0; index < channel[kind].size(); index++) begin
            if (!channel[kind][index].consumed && !channel[kind][index].optional) begin
              if (channel[kind][index].t_lo > window_lo) begin
                window_lo = channel[kind][index].t_lo;
              end
              break;
            end
          end
        end
      end

      // Events
      for (int kind = 0; kind < CHANNELS; kind++) begin
        int ambiguous;
        real ambiguous_until;
        must[kind] = 0;
        may[kind] = 0;
        ambiguous = 0;
        ambiguous_until = 0.0;
        for (int index = 0; index < channel[kind].size(); index++) begin
          if (!channel[kind][index].consumed) begin
            if (!channel[kind][index].optional && channel[kind][index].t_hi <= w_lo) begin
              must[kind]++;
            end
            if (channel[kind][index].t_lo < w_hi) begin
              may[kind]++;
            end
          end
        end
        if (bits[kind]) begin
          if (may[kind] == 0 && credit[kind] == 0) begin
            fail($sformatf("%s status %08h sets %s with no event before it (window %0.1f to %0.1f ns, %0d events)",
                           where, word, name(kind), w_lo, w_hi, channel[kind].size()));
            for (int index = 0; index < channel[kind].size(); index++) begin
              if (channel[kind][index].t_lo > w_lo - 2000.0) begin
                fail($sformatf("  %s event %0.1f to %0.1f ns, consumed %0d", name(kind), channel[kind][index].t_lo,
                               channel[kind][index].t_hi, channel[kind][index].consumed));
              end
            end
          end
          for (int index = 0; index < channel[kind].size(); index++) begin
            if (!channel[kind][index].consumed && channel[kind][index].t_lo < w_hi) begin
              channel[kind][index].consumed = 1'b1;
              if (channel[kind][index].t_hi > w_lo) begin
                ambiguous++;
                if (channel[kind][index].t_hi > ambiguous_until) begin
                  ambiguous_until = channel[kind][index].t_hi;
                end
              end
            end
          end
          if (kind == OVERFLOW) begin
            dropped_lo = must[kind];
            dropped_hi = may[kind] + credit[kind];
          end
          if (may[kind] != 0) begin
            credit[kind] = ambiguous;
            credit_until[kind] = ambiguous_until;
          end else if (credit[kind] > 0) begin
            credit[kind]--;
          end
        end else begin
          if (must[kind] != 0) begin
            fail($sformatf("%s status %08h misses %s (%0d events waiting)", where, word, name(kind), must[kind]));
          end
          if (kind == OVERFLOW) begin
            dropped_lo = 0;
            dropped_hi = 0;
          end
          if (credit_until[kind] <= w_lo) begin
            credit[kind] = 0;
          end
        end
      end

      // Counts
      if (dropped_lo > 255) begin
        dropped_lo = 255;
      end
      if (dropped_hi > 255) begin
        dropped_hi = 255;
      end
      if (fields.dropped < dropped_lo || fields.dropped > dropped_hi) begin
        fail($sformatf("%s status %08h DROPPED %0d outside %0d to %0d", where, word, fields.dropped,
                       dropped_lo, dropped_hi));
      end
      ends_lo = 0;
      ends_hi = 0;
      foreach (ends[index]) begin
        if (ends[index].t_hi <= w_lo && !ends[index].optional) begin
          ends_lo++;
        end
        if (ends[index].t_lo < w_hi) begin
          ends_hi++;
        end
      end
      if (!(fields.transmits inside {[ends_lo % 256 : ends_hi % 256]})) begin
        fail($sformatf("%s status %08h TRANSMITS %0d outside %0d to %0d", where, word, fields.transmits,
                       ends_lo, ends_hi));
      end

      // Levels over the window
      states = 4'b0000;
      full = 2'b00;
      foreach (levels[index]) begin
        bit active;
        active = levels[index].t < w_hi
                 && (index == levels.size() - 1 || levels[index + 1].t > window_lo);
        if (active) begin
          states |= levels[index].states;
          full |= levels[index].full;
        end
      end
      if (!states[fields.state]) begin
        fail($sformatf("%s status %08h STATE %0d, allowed mask %04b", where, word, fields.state, states));
      end
      if (!full[fields.table_full]) begin
        fail($sformatf("%s status %08h TABLE_FULL %0d, allowed mask %02b", where, word, fields.table_full, full));
      end
    endfunction

    // Every reason must have been answered by the end
    function void finish(real t_end);
      for (int kind = 0; kind < 4; kind++) begin
        for (int index = 0; index < channel[kind].size(); index++) begin
          if (!channel[kind][index].consumed && !channel[kind][index].optional
              && channel[kind][index].t_hi < t_end) begin
            fail($sformatf("%s event from %0.1f ns never answered by a status beat", name(kind),
                           channel[kind][index].t_lo));
          end
        end
      end
    endfunction

  endclass

endpackage
