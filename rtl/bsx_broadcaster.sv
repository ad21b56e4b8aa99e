module bsx_broadcaster (
  input  logic         core_clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         commit_hold,
  input  logic [4:0]   cfg_out_shift,

  input  logic         head_valid,
  input  logic [31:0]  head_data,
  output logic         pop,

  output logic         read_bank,
  output logic         read_issue,
  output logic [10:0]  read_row,
  output logic         read_free,
  output logic         read_withhold,
  output logic         read_release,
  input  logic [28:0]  read_data,

  input  logic         cm_valid,
  input  logic [1:0]   cm_part,
  input  logic         cm_set,
  input  logic [6:0]   cm_beam,
  input  logic [319:0] cm_data,
  output logic         cm_done,

  output logic         bc_valid,
  output logic [7:0]   bc_beam,
  output logic [8:0]   bc_coef_i,
  output logic [8:0]   bc_coef_q,
  output logic [3:0]   bc_exp,
  output logic [7:0]   bc_tone,
  output logic         bc_first,
  output logic         bc_last,
  output logic         bc_chunk_end,
  output logic         bc_chunk_len,
  output logic [4:0]   bc_shift,
  output logic         bc_defer,

  output logic [3:0]   dw_valid,
  output logic [7:0]   dw_addr,
  output logic [2:0]   dw_sel,
  output logic [63:0]  dw_data,

  input  logic [3:0]   cr_free,
  output logic         idle
);

  // descriptor fields
  logic        head_end;
  logic [11:0] head_tone;
  logic        head_set;
  logic [6:0]  head_last;
  logic [10:0] head_base;
  logic [3:0]  head_chunk;
  logic        head_straddle;

  assign head_end = head_data[31];
  assign head_tone = head_data[30:19];
  assign head_set = head_data[18];
  assign head_last = head_data[17:11];
  assign head_base = head_data[10:0];
  assign head_chunk = head_end ? 4'd13 : head_tone[11:8];
  assign head_straddle = head_tone[7:0] > 8'd244;

  // sequencer state
  logic        in_prb;
  logic        committing;
  logic        commit_armed;
  logic [2:0]  commit_step;
  logic        mid_end;
  logic [6:0]  beam_slot;
  logic [6:0]  last_slot;
  logic [3:0]  tone;
  logic [11:0] symbol_tone;
  logic        odd_word;
  logic        bank;
  logic [10:0] row;
  logic        set;
  logic [3:0]  chunk;
  logic        started;
  logic [4:0]  shift;
  logic [4:0]  shift_in;
  logic [1:0]  banks [4];
  logic [1:0]  banks_next [4];
  logic [3:0]  records [4];
  logic [3:0]  records_next [4];
  logic [15:0] sent_empty;
  logic [3:0]  sent_number;
  logic [3:0]  return_number [4];
  logic [3:0]  returned_bank;
  logic        credit_ok;
  logic        record_ok;
  logic        two_free;

  // set-aside prbs, oldest first
  localparam int ASIDE_DEPTH = 4;
  localparam logic [6:0] LIGHT_LAST = 7'd63;

  logic [11:0] aside_tone [ASIDE_DEPTH];
  logic        aside_set [ASIDE_DEPTH];
  logic [6:0]  aside_last [ASIDE_DEPTH];
  logic [10:0] aside_base [ASIDE_DEPTH];
  logic [4:0]  aside_shift [ASIDE_DEPTH];
  logic [2:0]  aside_count;
  logic        aside_full;
  logic        aside_any;
  logic [3:0]  aside_chunk;
  logic [3:0]  newest_chunk;
  logic [6:0]  heaviest_last;
  logic        newest_straddles;
  logic        waiting;
  logic        lifted;
  logic        deferred_phase;
  logic        walk_lifted;
  logic        walk_tail;
  logic        from_aside;
  logic [4:0]  loaded_shift;
  logic        current_started;
  logic [3:0]  lift_chunk;
  logic [3:0]  lift_gap;
  logic [3:0]  lift_gap_saved;
  logic        lift_started;
  logic [4:0]  lift_shift;
  logic [4:0]  lift_start_shift;
  logic        lift_from_aside;
  logic [4:0]  lift_saved_shift;
  logic [3:0]  deferred_target;
  logic        decided;
  logic        aside_ready;
  logic        aside_candidate;
  logic        head_later;
  logic        head_light;
  logic        lift_fits;
  logic        newest_fits;
  logic [1:0]  newest_index;
  logic [3:0]  newest_gap;
  logic        newest_records_fit;
  logic        records_fit;
  logic [7:0]  aside_room;
  logic [6:0]  pushed_last;
  logic [6:0]  popped_last;
  logic        head_fits;
  logic [3:0]  log_index;

  // the lifted chunk's walk, kept while set-aside prbs are walked between two of its tones
  logic        held_in_prb;
  logic [6:0]  held_last_slot;
  logic [3:0]  held_tone;
  logic [11:0] held_symbol_tone;
  logic        held_odd_word;
  logic        held_bank;
  logic [10:0] held_row;
  logic        held_set;
  logic        restore;

  // descriptor source: set-aside prbs that were kept go ahead of the queue
  logic        source_valid;
  logic        source_end;
  logic [3:0]  source_chunk;
  logic        source_aside;

  // actions of this cycle
  logic        issue;
  logic        emit_end;
  logic        emit_write;
  logic        take_credit;
  logic        take_empty;
  logic        load;
  logic        put_aside;
  logic        push_head;
  logic        keep;
  logic        keep_one;
  logic        lift;
  logic        lift_newest;
  logic        resume;
  logic        back_to_lifted;
  logic        merge;
  logic        symbol_done;
  logic        tone_done;
  logic        prb_finish;
  logic        rd_en;

  // delay line toward the partitions
  logic        a_first;
  logic        a_last;
  logic [7:0]  a_tone;
  logic        a_set;
  logic [4:0]  a_shift;
  logic        a_end;
  logic        a_len;
  logic        a_write;
  logic [2:0]  a_sel;
  logic        a_defer;
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [7:0]  b_tone;
  logic        b_set;
  logic [4:0]  b_shift;
  logic        b_end;
  logic        b_len;
  logic        b_write;
  logic [2:0]  b_sel;
  logic        b_defer;

  assign shift_in = (cfg_out_shift > 5'd26) ? 5'd26 : cfg_out_shift;

  assign aside_any = aside_count != 3'd0;
  assign aside_full = aside_count == 3'(ASIDE_DEPTH);
  assign aside_chunk = aside_tone[0][11:8];
  assign source_aside = aside_any && !waiting && !lifted;
  assign source_valid = source_aside || head_valid;
  assign source_end = !source_aside && head_end;
  assign source_chunk = source_aside ? aside_chunk : head_chunk;

  // A commit goes only between prbs, so its five writes never fall among one prb's beam-tones.
  // No commit is written while a prb is set aside, so every beam-tone sees the dictionary of
  // its place in the stream.
  assign walk_lifted = lifted && !deferred_phase;
  assign walk_tail = lifted && deferred_phase && (chunk == lift_chunk);
  assign current_started = (walk_lifted || walk_tail) ? lift_started : started;
  assign deferred_target = aside_any ? aside_chunk : lift_chunk;
  assign restore = back_to_lifted || merge;
  assign lift_start_shift = lift_from_aside ? lift_saved_shift : shift_in;

  always_comb begin
    issue = 1'b0;
    emit_end = 1'b0;
    emit_write = 1'b0;
    take_credit = 1'b0;
    take_empty = 1'b0;
    load = 1'b0;
    put_aside = 1'b0;
    push_head = 1'b0;
    keep = 1'b0;
    keep_one = 1'b0;
    lift = 1'b0;
    lift_newest = 1'b0;
    resume = 1'b0;
    back_to_lifted = 1'b0;
    merge = 1'b0;
    pop = 1'b0;
    symbol_done = 1'b0;
    if (committing) begin
      emit_write = 1'b1;
    end else if (in_prb) begin
      if (mid_end) begin
        emit_end = 1'b1;
      end else if (walk_lifted && lift_started && credit_ok && (beam_slot == 7'd0)) begin
        resume = 1'b1;
      end else if (current_started) begin
        issue = 1'b1;
      end else if (aside_ready && !two_free) begin
        put_aside = 1'b1;
      end else if (credit_ok && decided) begin
        issue = 1'b1;
        take_credit = 1'b1;
      end
    end else if (waiting) begin
      if (started || (chunk < aside_chunk)) begin
        if (started) begin
          emit_end = 1'b1;
        end else if (record_ok) begin
          emit_end = 1'b1;
          take_empty = 1'b1;
        end
      end else if (two_free) begin
        keep_one = 1'b1;
      end else if (head_valid && head_later && head_light && !aside_full && head_fits && !newest_straddles) begin
        push_head = 1'b1;
        pop = 1'b1;
      end else if (head_valid && lift_fits) begin
        lift = 1'b1;
        pop = 1'b1;
      end else if (head_valid && newest_fits) begin
        lift_newest = 1'b1;
      end else if (head_valid && head_later && head_light && !newest_straddles) begin
        keep_one = 1'b1;
      end else if (head_valid) begin
        keep = 1'b1;
      end
    end else if (walk_lifted) begin
      if (credit_ok && lift_started) begin
        resume = 1'b1;
      end else if (head_valid && !head_end && (head_chunk == lift_chunk) && !head_straddle) begin
        pop = 1'b1;
        load = 1'b1;
      end
    end else if (lifted) begin
      if ((chunk == deferred_target) && aside_any) begin
        back_to_lifted = 1'b1;
      end else if (chunk == deferred_target) begin
        merge = 1'b1;
      end else if (started) begin
        emit_end = 1'b1;
      end else if (record_ok) begin
        emit_end = 1'b1;
        take_empty = 1'b1;
      end
    end else if (cm_valid && commit_armed && !commit_hold && !aside_any) begin
      emit_write = 1'b1;
    end else if (source_valid) begin
      if (chunk < source_chunk) begin
        if (started) begin
          emit_end = 1'b1;
        end else if (record_ok) begin
          emit_end = 1'b1;
          take_empty = 1'b1;
        end
      end else if (source_end) begin
        pop = 1'b1;
        symbol_done = 1'b1;
      end else begin
        pop = !source_aside;
        load = 1'b1;
      end
    end
  end

  // set-aside prbs
  // A chunk whose first prb has at most 64 beams, and which would wait for the last free bank
  // while an older chunk still waits to drain, is set aside with that prb before it takes a
  // bank. Later light chunks whose first prbs follow at once join it, up to four prbs. The
  // first later chunk of the symbol with more beams than each of them is then lifted into the
  // free bank, or the newest set-aside prb's chunk if the next descriptor goes on in it. The
  // set-aside prbs are walked in order between two tones of the lifted chunk, one each time a
  // bank is free, each followed by its chunk end and the lone ends after it. Otherwise they are
  // kept and go on at once. The oldest goes on alone once both banks are free, since a bank
  // then remains for the chunk behind, or when a further light prb finds no place in the list.
  // A set-aside prb that crosses into the next chunk is the last one, and only that chunk can
  // be lifted, which then takes the prb's tail.
  assign head_later = !head_end && (head_chunk > newest_chunk);
  assign head_light = head_last <= LIGHT_LAST;
  assign lift_gap = head_chunk - chunk;
  assign records_fit = ({1'b0, records[0]} + {1'b0, lift_gap} <= 5'd14) && ({1'b0, records[1]} + {1'b0, lift_gap} <= 5'd14)
                       && ({1'b0, records[2]} + {1'b0, lift_gap} <= 5'd14) && ({1'b0, records[3]} + {1'b0, lift_gap} <= 5'd14);
  assign lift_fits = head_later && !head_straddle && (head_last > heaviest_last) && records_fit
                     && (!newest_straddles || (head_chunk == newest_chunk + 4'd1));
  // When the next descriptor goes on in the newest set-aside prb's chunk, that chunk is not a
  // light one, so it is lifted from its set-aside prb on, over the older ones.
  assign newest_index = 2'(aside_count - 3'd1);
  assign newest_gap = newest_chunk - chunk;
  assign newest_records_fit = ({1'b0, records[0]} + {1'b0, newest_gap} <= 5'd14) && ({1'b0, records[1]} + {1'b0, newest_gap} <= 5'd14)
                              && ({1'b0, records[2]} + {1'b0, newest_gap} <= 5'd14) && ({1'b0, records[3]} + {1'b0, newest_gap} <= 5'd14);
  assign newest_fits = !head_end && (head_chunk == newest_chunk) && (aside_count > 3'd1) && !newest_straddles && newest_records_fit;

  // The set-aside prbs hold at most 85 beams (510 rows). The lifted chunk's rows are withheld
  // while they wait, so this leaves room for its first two prbs of up to 768 rows each. A light
  // prb that finds the list full or over that limit lets the oldest go on instead.
  assign pushed_last = put_aside ? last_slot : head_last;
  assign popped_last = lift_newest ? aside_last[newest_index] : aside_last[0];
  assign head_fits = {1'b0, head_last} < aside_room;

  assign aside_candidate = in_prb && !from_aside && !waiting && !lifted && !aside_any && !started && !mid_end && !odd_word
                           && (beam_slot == 7'd0) && (tone == 4'd0) && (last_slot <= LIGHT_LAST);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      decided <= 1'b0;
      aside_ready <= 1'b0;
    end else begin
      decided <= in_prb && !put_aside;
      aside_ready <= aside_candidate && !put_aside;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      aside_room <= 8'd85;
    end else if (put_aside || push_head) begin
      aside_room <= aside_room - 8'(pushed_last) - 8'd1;
    end else if (resume || keep_one || lift_newest || (load && source_aside)) begin
      aside_room <= aside_room + 8'(popped_last) + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      aside_count <= 3'd0;
    end else if (put_aside || push_head) begin
      aside_count <= aside_count + 3'd1;
    end else if (resume || keep_one || lift_newest || (load && source_aside)) begin
      aside_count <= aside_count - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (resume || keep_one || (load && source_aside)) begin
      for (int i = 0; i < ASIDE_DEPTH - 1; i++) begin
        aside_tone[i] <= aside_tone[i + 1];
        aside_set[i] <= aside_set[i + 1];
        aside_last[i] <= aside_last[i + 1];
        aside_base[i] <= aside_base[i + 1];
        aside_shift[i] <= aside_shift[i + 1];
      end
    end else if (put_aside) begin
      aside_tone[aside_count[1:0]] <= symbol_tone;
      aside_set[aside_count[1:0]] <= set;
      aside_last[aside_count[1:0]] <= last_slot;
      aside_base[aside_count[1:0]] <= row;
      aside_shift[aside_count[1:0]] <= shift_in;
    end else if (push_head) begin
      aside_tone[aside_count[1:0]] <= head_tone;
      aside_set[aside_count[1:0]] <= head_set;
      aside_last[aside_count[1:0]] <= head_last;
      aside_base[aside_count[1:0]] <= head_base;
      aside_shift[aside_count[1:0]] <= shift_in;
    end
    if (put_aside) begin
      newest_chunk <= symbol_tone[11:8];
      newest_straddles <= symbol_tone[7:0] > 8'd244;
      heaviest_last <= last_slot;
    end else if (push_head) begin
      newest_chunk <= head_chunk;
      newest_straddles <= head_straddle;
      if (head_last > heaviest_last) begin
        heaviest_last <= head_last;
      end
    end
    if (lift) begin
      lift_gap_saved <= lift_gap;
    end else if (lift_newest) begin
      lift_gap_saved <= newest_gap;
    end
  end

  assign tone_done = issue && (beam_slot == last_slot);
  assign prb_finish = tone_done && (tone == 4'd11);

  // A commit is held, not cleared, by an MBIST run, and is written once the run has ended.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      committing <= 1'b0;
      commit_armed <= 1'b0;
      commit_step <= 3'd0;
    end else begin
      if (!cm_valid && !committing) begin
        commit_armed <= 1'b1;
      end
      if (emit_write) begin
        commit_armed <= 1'b0;
        commit_step <= commit_step + 3'd1;
        committing <= (commit_step != 3'd4);
        if (commit_step == 3'd4) begin
          commit_step <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      in_prb <= 1'b0;
      mid_end <= 1'b0;
      chunk <= 4'd0;
      started <= 1'b0;
      waiting <= 1'b0;
      lifted <= 1'b0;
      deferred_phase <= 1'b0;
      lift_started <= 1'b0;
    end else begin
      // chunks
      if (take_credit && (walk_lifted || walk_tail)) begin
        lift_started <= 1'b1;
        lift_shift <= lift_start_shift;
      end else if (take_credit) begin
        started <= 1'b1;
        shift <= from_aside ? loaded_shift : shift_in;
      end
      if (emit_end) begin
        chunk <= chunk + 4'd1;
        started <= 1'b0;
        mid_end <= 1'b0;
      end
      if (symbol_done) begin
        chunk <= 4'd0;
        started <= 1'b0;
      end

      // set-aside and lifted chunks
      if (put_aside) begin
        waiting <= 1'b1;
        in_prb <= 1'b0;
      end
      if (keep || (keep_one && (aside_count == 3'd1))) begin
        waiting <= 1'b0;
      end
      if (lift || lift_newest) begin
        waiting <= 1'b0;
        lifted <= 1'b1;
        deferred_phase <= 1'b0;
        lift_chunk <= lift ? head_chunk : newest_chunk;
        lift_started <= 1'b0;
        lift_from_aside <= lift_newest;
        lift_saved_shift <= aside_shift[newest_index];
      end
      if (resume) begin
        deferred_phase <= 1'b1;
      end
      if (back_to_lifted) begin
        deferred_phase <= 1'b0;
      end
      if (merge) begin
        lifted <= 1'b0;
        deferred_phase <= 1'b0;
        started <= 1'b1;
        shift <= lift_shift;
      end

      // prb walk
      if (load || lift || lift_newest || resume || keep_one) begin
        in_prb <= 1'b1;
      end
      if (restore) begin
        in_prb <= held_in_prb;
      end
      if (prb_finish) begin
        in_prb <= 1'b0;
      end else if (tone_done && (symbol_tone[7:0] == 8'hFF)) begin
        mid_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (resume) begin
      held_in_prb <= in_prb;
      held_last_slot <= last_slot;
      held_tone <= tone;
      held_symbol_tone <= symbol_tone;
      held_odd_word <= odd_word;
      held_bank <= bank;
      held_row <= row;
      held_set <= set;
    end
  end

  // word w = t K + k lies in bank (t + k) mod 2 at row base + w / 2
  always_ff @(posedge core_clk) begin
    if (lift || (load && !source_aside)) begin
      beam_slot <= 7'd0;
      last_slot <= head_last;
      tone <= 4'd0;
      symbol_tone <= head_tone;
      odd_word <= 1'b0;
      bank <= 1'b0;
      row <= head_base;
      set <= head_set;
      from_aside <= 1'b0;
    end else if (lift_newest) begin
      beam_slot <= 7'd0;
      last_slot <= aside_last[newest_index];
      tone <= 4'd0;
      symbol_tone <= aside_tone[newest_index];
      odd_word <= 1'b0;
      bank <= 1'b0;
      row <= aside_base[newest_index];
      set <= aside_set[newest_index];
      from_aside <= 1'b0;
    end else if (restore) begin
      beam_slot <= 7'd0;
      last_slot <= held_last_slot;
      tone <= held_tone;
      symbol_tone <= held_symbol_tone;
      odd_word <= held_odd_word;
      bank <= held_bank;
      row <= held_row;
      set <= held_set;
    end else if (resume || keep_one || load) begin
      beam_slot <= 7'd0;
      last_slot <= aside_last[0];
      tone <= 4'd0;
      symbol_tone <= aside_tone[0];
      odd_word <= 1'b0;
      bank <= 1'b0;
      row <= aside_base[0];
      set <= aside_set[0];
      from_aside <= 1'b1;
      loaded_shift <= aside_shift[0];
    end else if (issue) begin
      odd_word <= !odd_word;
      if (odd_word) begin
        row <= row + 11'd1;
      end
      bank <= tone_done ? !tone[0] : !bank;
      if (tone_done) begin
        beam_slot <= 7'd0;
        tone <= tone + 4'd1;
        symbol_tone <= symbol_tone + 12'd1;
      end else begin
        beam_slot <= beam_slot + 7'd1;
      end
    end
  end

  // credits of each partition: two grid banks, and at most 15 chunks sent and not yet returned
  // A chunk with no beam-tone holds no bank. Each partition returns its chunks in tone order,
  // so the kind of each return is read from a log kept in tone order.
  // credit_ok and record_ok are registered from the next counts, so the issue decision starts at a flop.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      returned_bank[p] = cr_free[p] && !sent_empty[return_number[p]];
      banks_next[p] = banks[p] - {1'b0, take_credit} + {1'b0, returned_bank[p]};
      records_next[p] = records[p] + {3'b0, take_credit || take_empty} - {3'b0, cr_free[p]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      for (int p = 0; p < 4; p++) begin
        banks[p] <= 2'd2;
        records[p] <= 4'd0;
        return_number[p] <= 4'd0;
      end
      sent_number <= 4'd0;
      credit_ok <= 1'b1;
      two_free <= 1'b1;
      record_ok <= 1'b1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        banks[p] <= banks_next[p];
        records[p] <= records_next[p];
        if (cr_free[p]) begin
          return_number[p] <= return_number[p] + 4'd1;
        end
      end
      if ((take_credit && !(walk_lifted || walk_tail)) || take_empty || merge) begin
        sent_number <= sent_number + 4'd1;
      end
      two_free <= (banks_next[0] == 2'd2) && (banks_next[1] == 2'd2) && (banks_next[2] == 2'd2) && (banks_next[3] == 2'd2);
      record_ok <= (records_next[0] != 4'd15) && (records_next[1] != 4'd15) && (records_next[2] != 4'd15) && (records_next[3] != 4'd15);
      credit_ok <= (records_next[0] != 4'd15) && (records_next[1] != 4'd15) && (records_next[2] != 4'd15) && (records_next[3] != 4'd15)
                   && (banks_next[0] != 2'd0) && (banks_next[1] != 2'd0) && (banks_next[2] != 2'd0) && (banks_next[3] != 2'd0);
    end
  end

  // the lifted chunk's kind goes in the place it drains from
  assign log_index = (walk_lifted || walk_tail) ? sent_number + lift_gap_saved : sent_number;

  always_ff @(posedge core_clk) begin
    if (take_credit || take_empty) begin
      sent_empty[log_index] <= take_empty;
    end
  end

  // reorder read and stage a
  assign read_bank = bank;
  assign read_issue = issue;
  assign read_row = row;
  assign read_free = issue && odd_word;
  assign read_withhold = walk_lifted;
  assign read_release = prb_finish && lifted && deferred_phase && !aside_any;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      rd_en <= 1'b0;
      a_end <= 1'b0;
    end else begin
      rd_en <= issue;
      a_end <= emit_end;
    end
    a_defer <= lifted && deferred_phase && !walk_tail;
    if (reset) begin
      a_write <= 1'b0;
    end else begin
      a_write <= emit_write;
    end
    a_first <= beam_slot == 7'd0;
    a_last <= beam_slot == last_slot;
    a_tone <= symbol_tone[7:0];
    a_set <= set;
    a_shift <= (walk_lifted || walk_tail) ? (take_credit ? lift_start_shift : lift_shift)
               : (take_credit ? (from_aside ? loaded_shift : shift_in) : shift);
    a_len <= chunk == 4'd12;
    a_sel <= commit_step;
  end

  // stage b, while the reorder macro reads
  always_ff @(posedge core_clk) begin
    if (clear) begin
      b_valid <= 1'b0;
      b_end <= 1'b0;
    end else begin
      b_valid <= rd_en;
      b_end <= a_end;
    end
    if (reset) begin
      b_write <= 1'b0;
    end else begin
      b_write <= a_write;
    end
    b_first <= a_first;
    b_last <= a_last;
    b_tone <= a_tone;
    b_set <= a_set;
    b_shift <= a_shift;
    b_len <= a_len;
    b_sel <= a_sel;
    b_defer <= a_defer;
  end

  // broadcast and dictionary write registers
  always_ff @(posedge core_clk) begin
    if (clear) begin
      bc_valid <= 1'b0;
      bc_chunk_end <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else begin
      bc_valid <= b_valid;
      bc_chunk_end <= b_end;
      bc_first <= b_valid && b_first;
      bc_last <= b_valid && b_last;
    end
    if (reset) begin
      dw_valid <= 4'b0;
      cm_done <= 1'b0;
    end else begin
      dw_valid <= b_write ? (4'b0001 << cm_part) : 4'b0000;
      cm_done <= b_write && (b_sel == 3'd4);
    end
    bc_beam <= {b_set, read_data[28:22]};
    bc_coef_i <= read_data[8:0];
    bc_coef_q <= read_data[17:9];
    bc_exp <= read_data[21:18];
    bc_tone <= b_tone;
    bc_shift <= b_shift;
    bc_chunk_len <= b_len;
    bc_defer <= b_defer;
    dw_addr <= {cm_set, cm_beam};
    dw_sel <= b_sel;
    dw_data <= cm_data[64*b_sel +: 64];
  end

  assign idle = !in_prb && !aside_any && !waiting && !lifted && !committing && !mid_end && !head_valid && !rd_en && !a_end && !a_write && !b_valid && !b_end && !b_write
                && (banks[0] == 2'd2) && (banks[1] == 2'd2) && (banks[2] == 2'd2) && (banks[3] == 2'd2)
                && (records[0] == 4'd0) && (records[1] == 4'd0) && (records[2] == 4'd0) && (records[3] == 4'd0);

endmodule
