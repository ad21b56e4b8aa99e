module bsx_parser (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  output logic        in_ready,
  input  logic        pin_accept,
  input  logic        pin_starved,
  input  logic [23:0] cfg_idle_timeout,

  output logic [63:0] front,

  output logic        mask_low_we,
  output logic        mask_high_we,
  output logic        mask_keep,
  input  logic        mask_ready,
  input  logic        count_valid,
  input  logic [7:0]  count,
  output logic        list_abort,

  input  logic        slot_free,
  output logic [3:0]  slot_we,
  output logic        slot_push,
  output logic [1:0]  slot_kind,
  output logic        slot_first,
  output logic [7:0]  slot_count,
  output logic [10:0] slot_size,
  output logic [8:0]  slot_prb,
  output logic        slot_set,

  output logic        symbol_open,
  output logic        idle,
  output logic [15:0] cnt_bad_packet,
  output logic [15:0] cnt_truncated,
  output logic [15:0] cnt_order,
  output logic [15:0] cnt_range,
  output logic [15:0] cnt_late,
  output logic [15:0] cnt_timeout
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [8:0] LAST_PRB = 9'd272;

  typedef enum logic [3:0] {
    HEADER_LOW,
    HEADER_HIGH,
    SECTION,
    PLACE,
    MASK_LOW,
    MASK_HIGH,
    COUNT_WAIT,
    RECORD,
    PRB_END,
    ABORT,
    DROP
  } state_t;

  state_t state;
  state_t state_next;

  // byte window
  logic [191:0] window;
  logic         window_last;
  logic [3:0]   need;
  logic         enough;
  logic         short_end;
  logic         go;
  logic         flush;
  logic [191:0] window_next;
  logic [8:0]   beat_size;
  logic         accept;
  logic         last_next;

  // packet and section
  logic         bad_type;
  logic [23:0]  packet_symbol;
  logic [1:0]   step;
  logic         keep;
  logic         section_bad;
  logic         section_same;
  logic         section_late;
  logic         section_range;
  logic         section_behind;
  logic [8:0]   section_count;
  logic [8:0]   section_start;
  logic         section_set;
  logic [8:0]   prb;
  logic [8:0]   prbs_left;
  logic [7:0]   beams;
  logic [7:0]   records_left;
  logic         first_record;

  // symbol state
  logic [23:0]  open_symbol;
  logic         closed_valid;
  logic [23:0]  closed_symbol;
  logic [8:0]   next_prb;
  logic [23:0]  idle_timer;
  logic         timeout_hit;
  logic         between_packets;

  // events
  logic         close_now;
  logic         open_now;
  logic         count_bad;
  logic         count_truncated;
  logic         count_order;
  logic         count_range;
  logic         count_late;
  logic         count_timeout;

  logic [9:0]   start_field;
  logic [7:0]   count_field;

  assign front = window[63:0];
  assign start_field = {window[9:8], window[23:16]};
  assign count_field = window[31:24];

  always_comb begin
    case (state)
      HEADER_LOW: need = 4'd8;
      HEADER_HIGH: need = 4'd4;
      SECTION: need = 4'd6;
      MASK_LOW: need = 4'd8;
      MASK_HIGH: need = 4'd8;
      RECORD: need = (step == 2'd3) ? 4'd4 : 4'd8;
      default: need = 4'd0;
    endcase
  end

  // enough bytes, read from the fill thermometer
  always_comb begin
    case (need)
      4'd4: enough = filled[3];
      4'd6: enough = filled[5];
      4'd8: enough = filled[7];
      default: enough = 1'b1;
    endcase
  end

  assign short_end = window_last && !enough;
  assign between_packets = (state == HEADER_LOW) && !filled[0];
  assign idle = ((state == HEADER_LOW) || (state == DROP)) && !filled[0] && !timeout_hit;
  assign accept = in_valid && in_ready;
  assign last_next = flush ? (accept && in_last) : (accept ? in_last : window_last);

  // packet walk
  always_comb begin
    state_next = state;
    go = 1'b0;
    flush = 1'b0;
    mask_low_we = 1'b0;
    mask_high_we = 1'b0;
    slot_we = 4'b0;
    slot_push = 1'b0;
    slot_kind = KIND_RECORD;
    list_abort = 1'b0;
    close_now = 1'b0;
    open_now = 1'b0;
    count_bad = 1'b0;
    count_truncated = 1'b0;
    count_order = 1'b0;
    count_range = 1'b0;
    count_late = 1'b0;
    count_timeout = 1'b0;
    case (state)
      HEADER_LOW: begin
        if (timeout_hit) begin
          if (slot_free) begin
            slot_push = 1'b1;
            slot_kind = KIND_END;
            close_now = 1'b1;
            count_timeout = 1'b1;
          end
        end else if (short_end) begin
          flush = 1'b1;
          count_bad = 1'b1;
        end else if (enough) begin
          go = 1'b1;
          state_next = HEADER_HIGH;
        end
      end
      HEADER_HIGH: begin
        if (short_end) begin
          flush = 1'b1;
          count_bad = 1'b1;
          state_next = HEADER_LOW;
        end else if (enough) begin
          go = 1'b1;
          if (bad_type) begin
            count_bad = 1'b1;
            state_next = DROP;
          end else begin
            state_next = SECTION;
          end
        end
      end
      SECTION: begin
        if (window_last && !filled[0]) begin
          flush = 1'b1;
          state_next = HEADER_LOW;
        end else if (short_end) begin
          flush = 1'b1;
          count_truncated = 1'b1;
          state_next = HEADER_LOW;
        end else if (enough) begin
          go = 1'b1;
          state_next = PLACE;
        end
      end
      PLACE: begin
        if (section_bad) begin
          count_bad = 1'b1;
          state_next = DROP;
        end else if (!section_same && !section_late && symbol_open && !slot_free) begin
          state_next = PLACE;
        end else begin
          if (!section_same && !section_late) begin
            open_now = 1'b1;
            if (symbol_open) begin
              slot_push = 1'b1;
              slot_kind = KIND_END;
              close_now = 1'b1;
            end
          end
          count_late = section_late && !section_same;
          count_range = !(section_late && !section_same) && section_range;
          count_order = section_same && !section_range && section_behind;
          state_next = (section_count == 9'd0) ? SECTION : MASK_LOW;
        end
      end
      MASK_LOW: begin
        if (short_end) begin
          flush = 1'b1;
          count_truncated = keep;
          state_next = HEADER_LOW;
        end else if (enough) begin
          go = 1'b1;
          mask_low_we = 1'b1;
          state_next = MASK_HIGH;
        end
      end
      MASK_HIGH: begin
        if (short_end) begin
          flush = 1'b1;
          count_truncated = keep;
          state_next = HEADER_LOW;
        end else if (enough && mask_ready) begin
          go = 1'b1;
          mask_high_we = 1'b1;
          state_next = COUNT_WAIT;
        end
      end
      COUNT_WAIT: begin
        if (count_valid) begin
          state_next = (count == 8'd0) ? PRB_END : RECORD;
        end
      end
      RECORD: begin
        if (short_end) begin
          count_truncated = keep;
          if (keep) begin
            state_next = ABORT;
          end else begin
            flush = 1'b1;
            state_next = HEADER_LOW;
          end
        end else if (enough && (slot_free || !keep)) begin
          go = 1'b1;
          if (keep) begin
            slot_we[step] = 1'b1;
          end
          if (step == 2'd3) begin
            slot_push = keep;
            if (records_left == 8'd1) begin
              state_next = PRB_END;
            end
          end
        end
      end
      PRB_END: begin
        if (keep && (prb == LAST_PRB)) begin
          if (slot_free) begin
            slot_push = 1'b1;
            slot_kind = KIND_END;
            close_now = 1'b1;
            state_next = (prbs_left == 9'd1) ? SECTION : MASK_LOW;
          end
        end else begin
          state_next = (prbs_left == 9'd1) ? SECTION : MASK_LOW;
        end
      end
      ABORT: begin
        if (slot_free) begin
          slot_push = 1'b1;
          slot_kind = KIND_ABORT;
          list_abort = 1'b1;
          flush = 1'b1;
          state_next = HEADER_LOW;
        end
      end
      DROP: begin
        flush = 1'b1;
        if (window_last) begin
          state_next = HEADER_LOW;
        end
      end
      default: begin
        state_next = HEADER_LOW;
      end
    endcase
  end

  assign mask_keep = keep;
  assign slot_first = first_record;
  assign slot_count = beams;
  assign slot_prb = prb;
  assign slot_set = section_set;

  // window move
  // Every take size is shifted and merged in parallel from registers, so that the take
  // decision only picks one of them at the end. The fill level is also held as a thermometer
  // and a one-hot byte phase, so the merge needs no compare or rotate decode.
  logic [23:0]  filled_by_take [4];
  logic [7:0]   phase_by_take [4];
  logic [23:0]  filled_flush;
  logic [7:0]   phase_flush;
  logic [23:0]  filled;
  logic [7:0]   phase;
  logic [23:0]  filled_next;
  logic [7:0]   phase_next;
  logic [191:0] moved [4];
  logic [7:0]   beat_byte;
  logic         beat_here;
  logic [191:0] flushed;
  logic [3:0]   take_shift [4];
  logic [1:0]   need_index;
  logic [3:0]   room_by_take;

  assign take_shift[0] = 4'd0;
  assign take_shift[1] = 4'd4;
  assign take_shift[2] = 4'd6;
  assign take_shift[3] = 4'd8;

  // byte b of take t comes from beat byte (b + shift - count) mod 8
  // The fill level never passes 24 bytes, so window bytes from 24 up are always empty.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 24; b++) begin
        beat_byte = 8'b0;
        for (int p = 0; p < 8; p++) begin
          beat_byte = beat_byte | ({8{phase[p]}} & in_data[8*((b + int'(take_shift[t]) - p) & 7) +: 8]);
        end
        beat_here = (b + int'(take_shift[t]) >= 24) || !filled[(b + int'(take_shift[t])) % 24];
        if (accept && beat_here) begin
          moved[t][8*b +: 8] = beat_byte;
        end else if (b + int'(take_shift[t]) < 24) begin
          moved[t][8*b +: 8] = window[8*(b + int'(take_shift[t])) +: 8];
        end else begin
          moved[t][8*b +: 8] = 8'b0;
        end
      end
    end
    for (int b = 0; b < 24; b++) begin
      flushed[8*b +: 8] = in_data[8*(b % 8) +: 8];
    end
  end

  always_comb begin
    need_index = 2'd0;
    if (need == 4'd8) begin
      need_index = 2'd3;
    end else if (need == 4'd6) begin
      need_index = 2'd2;
    end else if (need == 4'd4) begin
      need_index = 2'd1;
    end
  end

  // next fill level for every take and for a flush
  // The level stays a thermometer throughout: a take shifts it down by a constant and a beat
  // shifts it up by its byte count, filling with ones, so no adder or compare sits between
  // the fill registers and their next value.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 24; i++) begin
        filled_by_take[t][i] = 1'b0;
        for (int k = 0; k <= 8; k++) begin
          if (i < k) begin
            filled_by_take[t][i] = filled_by_take[t][i] | beat_size[k];
          end else if (i - k + int'(take_shift[t]) < 24) begin
            filled_by_take[t][i] = filled_by_take[t][i] | (beat_size[k] & filled[i - k + int'(take_shift[t])]);
          end
        end
      end
      room_by_take[t] = !filled_by_take[t][16];
      phase_by_take[t][0] = !filled_by_take[t][0] | (filled_by_take[t][7] & !filled_by_take[t][8])
        | (filled_by_take[t][15] & !filled_by_take[t][16]) | filled_by_take[t][23];
      for (int p = 1; p < 8; p++) begin
        phase_by_take[t][p] = (filled_by_take[t][p - 1] & !filled_by_take[t][p])
          | (filled_by_take[t][p + 7] & !filled_by_take[t][p + 8])
          | (filled_by_take[t][p + 15] & !filled_by_take[t][p + 16]);
      end
    end
    for (int i = 0; i < 24; i++) begin
      filled_flush[i] = 1'b0;
      for (int k = i + 1; k <= 8; k++) begin
        filled_flush[i] = filled_flush[i] | beat_size[k];
      end
    end
    for (int p = 0; p < 8; p++) begin
      phase_flush[p] = beat_size[p];
    end
    phase_flush[0] = beat_size[0] | beat_size[8];
  end

  // The take size follows the state alone, so only the late go picks between taking and
  // keeping.
  assign window_next = flush ? flushed : (go ? moved[need_index] : moved[0]);
  assign filled_next = flush ? filled_flush : (go ? filled_by_take[need_index] : filled_by_take[0]);
  assign phase_next = flush ? phase_flush : (go ? phase_by_take[need_index] : phase_by_take[0]);

  // accepted bytes of the beat, one-hot from 0 to 8
  always_comb begin
    beat_size = 9'd0;
    beat_size[0] = !accept || (in_keep == 8'd0);
    for (int k = 1; k <= 8; k++) begin
      beat_size[k] = accept && in_keep[k - 1] && ((in_keep >> k) == 8'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    window <= window_next;
  end

  // window fill and packet state
  // A core reset discards up to the first tlast, because the stream may be in mid-packet.
  // An MBIST clear does the same only when a packet had already started.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= DROP;
      filled <= 24'd0;
      phase <= 8'd1;
      window_last <= 1'b0;
      in_ready <= 1'b1;
    end else if (clear) begin
      if (!window_last && ((state != HEADER_LOW) || filled[0])) begin
        state <= DROP;
      end else begin
        state <= HEADER_LOW;
      end
      filled <= 24'd0;
      phase <= 8'd1;
      window_last <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      state <= state_next;
      filled <= filled_next;
      phase <= phase_next;
      window_last <= last_next;
      in_ready <= !last_next && (flush || (go ? room_by_take[need_index] : room_by_take[0]));
    end
  end

  // header and section fields
  always_ff @(posedge core_clk) begin
    if (go && (state == HEADER_LOW)) begin
      bad_type <= (window[15:8] != 8'h00);
    end
    if (go && (state == HEADER_HIGH)) begin
      packet_symbol <= window[31:8];
    end
    if (go && (state == SECTION)) begin
      section_bad <= window[11] || window[10];
      section_same <= symbol_open && (packet_symbol == open_symbol);
      section_late <= closed_valid && (packet_symbol == closed_symbol);
      section_range <= (start_field > 10'd272) || ((count_field != 8'd0) && ((start_field + 10'(count_field)) > 10'd273));
      section_behind <= start_field < {1'b0, next_prb};
      section_start <= start_field[8:0];
      section_set <= window[32];
      if (count_field != 8'd0) begin
        section_count <= {1'b0, count_field};
      end else if (start_field <= 10'd272) begin
        section_count <= 9'(10'd273 - start_field);
      end else begin
        section_count <= 9'd0;
      end
    end
  end

  // prb walk
  always_ff @(posedge core_clk) begin
    if (clear) begin
      keep <= 1'b0;
      step <= 2'd0;
    end else begin
      if (state == PLACE) begin
        keep <= !section_bad && !(section_late && !section_same) && !section_range && !(section_same && section_behind);
        prb <= section_start;
        prbs_left <= section_count;
      end
      if ((state == COUNT_WAIT) && count_valid) begin
        beams <= count;
        records_left <= count;
        first_record <= 1'b1;
        step <= 2'd0;
      end
      if (go && (state == RECORD)) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          records_left <= records_left - 8'd1;
          first_record <= 1'b0;
        end
      end
      if ((state == PRB_END) && (state_next != PRB_END)) begin
        prb <= prb + 9'd1;
        prbs_left <= prbs_left - 9'd1;
      end
    end
  end

  // 6 K rows a prb, ready before the first record is pushed
  always_ff @(posedge core_clk) begin
    slot_size <= {1'b0, beams, 2'b0} + {2'b0, beams, 1'b0};
  end

  // symbol lifecycle
  always_ff @(posedge core_clk) begin
    if (clear) begin
      symbol_open <= 1'b0;
      next_prb <= 9'd0;
    end else begin
      if (close_now) begin
        symbol_open <= 1'b0;
        closed_symbol <= open_symbol;
      end
      if (open_now) begin
        symbol_open <= 1'b1;
        open_symbol <= packet_symbol;
        next_prb <= 9'd0;
      end
      if ((state == PRB_END) && keep && (state_next != PRB_END)) begin
        next_prb <= prb + 9'd1;
      end
    end
  end

  // the last closed identity outlives an MBIST run, and only a core reset clears it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      closed_valid <= 1'b0;
    end else if (close_now && !clear) begin
      closed_valid <= 1'b1;
    end
  end

  // idle timeout
  always_ff @(posedge core_clk) begin
    if (clear) begin
      idle_timer <= 24'd0;
      timeout_hit <= 1'b0;
    end else begin
      if (!symbol_open || pin_accept || close_now) begin
        idle_timer <= 24'd0;
      end else if (between_packets && pin_starved) begin
        idle_timer <= idle_timer + 24'd1;
      end
      timeout_hit <= symbol_open && !close_now && (cfg_idle_timeout != 24'd0) && (idle_timer >= cfg_idle_timeout);
    end
  end

  // error counters
  function automatic logic [15:0] bump(logic [15:0] value, logic event_seen);
    if (event_seen && (value != 16'hFFFF)) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cnt_bad_packet <= 16'd0;
      cnt_truncated <= 16'd0;
      cnt_order <= 16'd0;
      cnt_range <= 16'd0;
      cnt_late <= 16'd0;
      cnt_timeout <= 16'd0;
    end else begin
      cnt_bad_packet <= bump(cnt_bad_packet, count_bad);
      cnt_truncated <= bump(cnt_truncated, count_truncated);
      cnt_order <= bump(cnt_order, count_order);
      cnt_range <= bump(cnt_range, count_range);
      cnt_late <= bump(cnt_late, count_late);
      cnt_timeout <= bump(cnt_timeout, count_timeout);
    end
  end

endmodule
