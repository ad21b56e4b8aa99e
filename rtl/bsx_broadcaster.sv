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
  output logic [9:0]   read_free_rows,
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
  logic [9:0]  rows;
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

  // a light chunk set aside while the chunk after it fills
  logic        lifted;
  logic        deferred_phase;
  logic        walk_lifted;
  logic        current_started;
  logic [3:0]  lift_chunk;
  logic [3:0]  lift_gap;
  logic        lift_started;
  logic [4:0]  lift_shift;
  logic [11:0] deferred_tone;
  logic        deferred_set;
  logic [6:0]  deferred_last;
  logic [10:0] deferred_base;
  logic        decided;
  logic        aside;
  logic        aside_ready;
  logic        aside_candidate;
  logic        kept;
  logic        lift_fits;
  logic        records_fit;
  logic [3:0]  log_index;
  logic [3:0]  lift_gap_saved;

  // actions of this cycle
  logic        issue;
  logic        emit_end;
  logic        emit_write;
  logic        take_credit;
  logic        take_empty;
  logic        load;
  logic        put_aside;
  logic        keep;
  logic        lift;
  logic        resume;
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

  // A commit goes only between prbs, so its five writes never fall among one prb's beam-tones.
  // No commit is written while a chunk is set aside, so every beam-tone sees the dictionary of
  // its place in the stream.
  assign walk_lifted = lifted && !deferred_phase;
  assign current_started = walk_lifted ? lift_started : started;

  always_comb begin
    issue = 1'b0;
    emit_end = 1'b0;
    emit_write = 1'b0;
    take_credit = 1'b0;
    take_empty = 1'b0;
    load = 1'b0;
    put_aside = 1'b0;
    keep = 1'b0;
    lift = 1'b0;
    resume = 1'b0;
    merge = 1'b0;
    pop = 1'b0;
    symbol_done = 1'b0;
    if (committing) begin
      emit_write = 1'b1;
    end else if (in_prb) begin
      if (mid_end) begin
        emit_end = 1'b1;
      end else if (current_started) begin
        issue = 1'b1;
      end else if (aside_ready && !two_free) begin
        put_aside = 1'b1;
      end else if (credit_ok && decided) begin
        issue = 1'b1;
        take_credit = 1'b1;
      end
    end else if (aside && !lifted) begin
      if (two_free) begin
        keep = 1'b1;
      end else if (head_valid && lift_fits) begin
        lift = 1'b1;
        pop = 1'b1;
      end else if (head_valid) begin
        keep = 1'b1;
      end
    end else if (walk_lifted) begin
      if (credit_ok) begin
        resume = 1'b1;
      end else if (head_valid && !head_end && (head_chunk == lift_chunk) && !head_straddle) begin
        pop = 1'b1;
        load = 1'b1;
      end
    end else if (lifted) begin
      if (chunk == lift_chunk) begin
        merge = 1'b1;
      end else if (started) begin
        emit_end = 1'b1;
      end else if (record_ok) begin
        emit_end = 1'b1;
        take_empty = 1'b1;
      end
    end else if (cm_valid && commit_armed && !commit_hold) begin
      emit_write = 1'b1;
    end else if (head_valid) begin
      if (chunk < head_chunk) begin
        if (started) begin
          emit_end = 1'b1;
        end else if (record_ok) begin
          emit_end = 1'b1;
          take_empty = 1'b1;
        end
      end else if (head_end) begin
        pop = 1'b1;
        symbol_done = 1'b1;
      end else begin
        pop = 1'b1;
        load = 1'b1;
      end
    end
  end

  // set-aside chunks
  // A chunk whose first prb has at most eight beams and would wait for the last free bank while
  // an older chunk still waits to drain is set aside, before it takes a bank. If the next
  // descriptor starts a later chunk of the same symbol with more beams, that chunk is lifted
  // into the free bank and the light one is filled at the first prb boundary after a bank is
  // released. Otherwise the light chunk is kept and goes on at once. Holding it back costs at
  // most its own 97 cycles, and the test is registered, so each chunk start waits one cycle.
  assign lift_gap = head_chunk - chunk;
  assign records_fit = ({1'b0, records[0]} + {1'b0, lift_gap} <= 5'd14) && ({1'b0, records[1]} + {1'b0, lift_gap} <= 5'd14)
                       && ({1'b0, records[2]} + {1'b0, lift_gap} <= 5'd14) && ({1'b0, records[3]} + {1'b0, lift_gap} <= 5'd14);
  assign lift_fits = !head_end && (head_chunk > chunk) && !head_straddle && (head_last > deferred_last) && records_fit;
  assign aside_candidate = in_prb && !aside && !kept && !started && !mid_end && !odd_word && (beam_slot == 7'd0) && (tone == 4'd0)
                           && (symbol_tone[7:0] <= 8'd244) && (last_slot < 7'd8);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      decided <= 1'b0;
      aside_ready <= 1'b0;
      kept <= 1'b0;
    end else begin
      decided <= in_prb && !put_aside;
      aside_ready <= aside_candidate && !put_aside;
      if (keep) begin
        kept <= 1'b1;
      end else if (take_credit || load || lift) begin
        kept <= 1'b0;
      end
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
      aside <= 1'b0;
      lifted <= 1'b0;
      deferred_phase <= 1'b0;
      lift_started <= 1'b0;
    end else begin
      // chunks
      if (take_credit && walk_lifted) begin
        lift_started <= 1'b1;
        lift_shift <= shift_in;
      end else if (take_credit) begin
        started <= 1'b1;
        shift <= shift_in;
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

      // set-aside chunk
      if (put_aside) begin
        aside <= 1'b1;
        in_prb <= 1'b0;
      end
      if (keep) begin
        aside <= 1'b0;
      end
      if (lift) begin
        lifted <= 1'b1;
        deferred_phase <= 1'b0;
        lift_chunk <= head_chunk;
        lift_started <= 1'b0;
      end
      if (resume) begin
        deferred_phase <= 1'b1;
      end
      if (merge) begin
        aside <= 1'b0;
        lifted <= 1'b0;
        deferred_phase <= 1'b0;
        started <= 1'b1;
        shift <= lift_shift;
      end

      // prb walk
      if (load || lift || keep || resume) begin
        in_prb <= 1'b1;
      end
      if (prb_finish) begin
        in_prb <= 1'b0;
      end else if (tone_done && (symbol_tone[7:0] == 8'hFF)) begin
        mid_end <= 1'b1;
      end
    end
  end

  // word w = t K + k lies in bank (t + k) mod 2 at row base + w / 2
  always_ff @(posedge core_clk) begin
    if (put_aside) begin
      deferred_tone <= symbol_tone;
      deferred_set <= set;
      deferred_last <= last_slot;
      deferred_base <= row;
    end
    if (lift) begin
      lift_gap_saved <= lift_gap;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load || lift) begin
      beam_slot <= 7'd0;
      last_slot <= head_last;
      tone <= 4'd0;
      symbol_tone <= head_tone;
      odd_word <= 1'b0;
      bank <= 1'b0;
      row <= head_base;
      rows <= {1'b0, head_last, 2'b0} + {2'b0, head_last, 1'b0} + 10'd6;
      set <= head_set;
    end else if (keep || resume) begin
      beam_slot <= 7'd0;
      last_slot <= deferred_last;
      tone <= 4'd0;
      symbol_tone <= deferred_tone;
      odd_word <= 1'b0;
      bank <= 1'b0;
      row <= deferred_base;
      rows <= {1'b0, deferred_last, 2'b0} + {2'b0, deferred_last, 1'b0} + 10'd6;
      set <= deferred_set;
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
  // A chunk with no beam-tone holds no bank. Each partition returns its chunks in the order
  // they were sent, so the kind of each return is read from the log of kinds sent.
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
      if ((take_credit && !walk_lifted) || take_empty || merge) begin
        sent_number <= sent_number + 4'd1;
      end
      two_free <= (banks_next[0] == 2'd2) && (banks_next[1] == 2'd2) && (banks_next[2] == 2'd2) && (banks_next[3] == 2'd2);
      record_ok <= (records_next[0] != 4'd15) && (records_next[1] != 4'd15) && (records_next[2] != 4'd15) && (records_next[3] != 4'd15);
      credit_ok <= (records_next[0] != 4'd15) && (records_next[1] != 4'd15) && (records_next[2] != 4'd15) && (records_next[3] != 4'd15)
                   && (banks_next[0] != 2'd0) && (banks_next[1] != 2'd0) && (banks_next[2] != 2'd0) && (banks_next[3] != 2'd0);
    end
  end

  // the log follows chunk order, so the lifted chunk's kind goes in the place it drains from
  assign log_index = walk_lifted ? sent_number + lift_gap_saved : sent_number;

  always_ff @(posedge core_clk) begin
    if (take_credit || take_empty) begin
      sent_empty[log_index] <= take_empty;
    end
  end

  // reorder read and stage a
  assign read_bank = bank;
  assign read_issue = issue;
  assign read_row = row;
  assign read_free = prb_finish;
  assign read_free_rows = rows;
  assign read_withhold = walk_lifted;
  assign read_release = prb_finish && lifted && deferred_phase;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      rd_en <= 1'b0;
      a_end <= 1'b0;
    end else begin
      rd_en <= issue;
      a_end <= emit_end;
    end
    a_defer <= lifted && deferred_phase;
    if (reset) begin
      a_write <= 1'b0;
    end else begin
      a_write <= emit_write;
    end
    a_first <= beam_slot == 7'd0;
    a_last <= beam_slot == last_slot;
    a_tone <= symbol_tone[7:0];
    a_set <= set;
    a_shift <= take_credit ? shift_in : (walk_lifted ? lift_shift : shift);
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

  assign idle = !in_prb && !aside && !committing && !mid_end && !head_valid && !rd_en && !a_end && !a_write && !b_valid && !b_end && !b_write
                && (banks[0] == 2'd2) && (banks[1] == 2'd2) && (banks[2] == 2'd2) && (banks[3] == 2'd2)
                && (records[0] == 4'd0) && (records[1] == 4'd0) && (records[2] == 4'd0) && (records[3] == 4'd0);

endmodule
