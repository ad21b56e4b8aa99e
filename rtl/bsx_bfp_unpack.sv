module bsx_bfp_unpack (
  input  logic        core_clk,
  input  logic        clear,

  input  logic [63:0] front,
  input  logic [3:0]  slot_we,
  input  logic        slot_push,
  input  logic [1:0]  slot_kind,
  input  logic        slot_first,
  input  logic [7:0]  slot_count,
  input  logic [10:0] slot_size,
  input  logic [8:0]  slot_prb,
  input  logic        slot_set,
  output logic        slot_free,

  output logic        list_read,
  output logic [7:0]  list_read_addr,
  input  logic        list_read_grant,
  input  logic [63:0] list_rdata,
  input  logic [8:0]  list_written,
  output logic [8:0]  list_consumed,

  output logic        start_request,
  output logic [10:0] start_size,
  input  logic        start_grant,
  input  logic [10:0] start_base,
  output logic        prb_abort,

  output logic        word_valid,
  output logic        word_bank,
  output logic [10:0] word_row,
  output logic [28:0] word_data,
  output logic        word_end,
  input  logic        word_accept,

  output logic        desc_write,
  output logic [31:0] desc_data,
  input  logic        desc_busy,

  output logic        busy
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // record slots
  // Three slots let the parser run a record ahead of the one the writer waits for,
  // so that packet and section headers do not stall the writer.
  logic [2:0]   valid;
  logic [1:0]   kind [3];
  logic [2:0]   first;
  logic [7:0]   count [3];
  logic [10:0]  size [3];
  logic [8:0]   prb_number [3];
  logic [2:0]   set;
  logic [223:0] bytes [3];
  logic [1:0]   fill;
  logic [1:0]   head;
  logic [1:0]   other;
  logic         pop;

  // beam-list words
  logic [63:0]  words [2];
  logic [1:0]   word_count;
  logic         returning;
  logic [8:0]   read_pointer;
  logic         pop_word;
  logic         flush_list;

  // current prb
  logic         in_prb;
  logic         running;
  logic         done_wait;
  logic [3:0]   tone;
  logic [6:0]   record;
  logic [6:0]   last_index;
  logic [7:0]   stride;
  logic [4:0]   word_span;
  logic [10:0]  base;
  logic         prb_set;
  logic [11:0]  first_tone;
  logic [10:0]  word;
  logic [6:0]   beam;
  logic [3:0]   exponent;

  // actions
  logic         last_record;
  logic         record_end;
  logic         start_load;
  logic         resume_load;
  logic         chain_load;
  logic         load;
  logic [1:0]   load_slot;
  logic [6:0]   next_record;
  logic         finish;
  logic         end_write;
  logic         abort_take;
  logic         prb_done;

  logic [215:0] stream;
  logic [8:0]   sample_i;
  logic [8:0]   sample_q;

  assign other = (head == 2'd2) ? 2'd0 : head + 2'd1;
  assign slot_free = !valid[fill];
  assign last_record = record == last_index;
  assign record_end = word_accept && (tone == 4'd11);

  assign start_request = !in_prb && !running && !done_wait && valid[head] && (kind[head] == KIND_RECORD) && first[head] && (word_count != 2'd0);
  assign start_size = size[head];
  assign start_load = start_request && start_grant;
  assign resume_load = in_prb && !running && !done_wait && valid[head] && (kind[head] == KIND_RECORD) && (word_count != 2'd0);
  assign chain_load = record_end && !last_record && valid[other] && (kind[other] == KIND_RECORD) && (word_count != 2'd0);
  assign load = start_load || resume_load || chain_load;
  assign load_slot = chain_load ? other : head;
  assign next_record = start_load ? 7'd0 : record + 7'd1;

  assign finish = (record_end && last_record) || done_wait;
  assign prb_done = finish && !desc_busy;
  assign end_write = !in_prb && !running && !done_wait && valid[head] && (kind[head] == KIND_END) && !desc_busy;
  assign abort_take = !running && !done_wait && valid[head] && (kind[head] == KIND_ABORT);
  assign prb_abort = abort_take && in_prb;
  assign pop = record_end || end_write || abort_take;

  assign desc_write = prb_done || end_write;
  assign desc_data = end_write ? {1'b1, 31'b0} : {1'b0, first_tone, prb_set, last_index, base};

  assign busy = in_prb || running || done_wait || (valid != 3'b000);

  // slots
  always_ff @(posedge core_clk) begin
    if (clear) begin
      valid <= 3'b000;
      fill <= 2'd0;
      head <= 2'd0;
    end else begin
      if (pop) begin
        valid[head] <= 1'b0;
        head <= other;
      end
      if (slot_push) begin
        valid[fill] <= 1'b1;
        fill <= (fill == 2'd2) ? 2'd0 : fill + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_push) begin
      kind[fill] <= slot_kind;
      first[fill] <= slot_first;
      count[fill] <= slot_count;
      size[fill] <= slot_size;
      prb_number[fill] <= slot_prb;
      set[fill] <= slot_set;
    end
    for (int g = 0; g < 3; g++) begin
      if (slot_we[g]) begin
        bytes[fill][64*g +: 64] <= front;
      end
    end
    if (slot_we[3]) begin
      bytes[fill][223:192] <= front[31:0];
    end
  end

  // beam-list prefetch, one read outstanding
  assign pop_word = load && ((next_record[2:0] == 3'd7) || (next_record == (start_load ? 7'(count[head] - 8'd1) : last_index)));
  assign flush_list = abort_take;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      list_read <= 1'b0;
      returning <= 1'b0;
      word_count <= 2'd0;
      read_pointer <= 9'd0;
      list_consumed <= 9'd0;
    end else if (flush_list) begin
      list_read <= 1'b0;
      returning <= 1'b0;
      word_count <= 2'd0;
      read_pointer <= list_consumed;
    end else begin
      returning <= list_read && list_read_grant;
      if (list_read && list_read_grant) begin
        list_read <= 1'b0;
        read_pointer <= read_pointer + 9'd1;
      end else if (!list_read && !returning && (word_count != 2'd2) && (read_pointer != list_written)) begin
        list_read <= 1'b1;
        list_read_addr <= read_pointer[7:0];
      end
      if (pop_word && returning) begin
        if (word_count == 2'd1) begin
          words[0] <= list_rdata;
        end else begin
          words[0] <= words[1];
          words[1] <= list_rdata;
        end
      end else if (pop_word) begin
        words[0] <= words[1];
        word_count <= word_count - 2'd1;
      end else if (returning) begin
        words[word_count[0]] <= list_rdata;
        word_count <= word_count + 2'd1;
      end
      if (prb_done) begin
        list_consumed <= list_consumed + {4'd0, word_span};
      end
    end
  end

  // prb and record control
  always_ff @(posedge core_clk) begin
    if (clear) begin
      in_prb <= 1'b0;
      running <= 1'b0;
      done_wait <= 1'b0;
      tone <= 4'd0;
    end else begin
      if (word_accept) begin
        tone <= (tone == 4'd11) ? 4'd0 : tone + 4'd1;
      end
      if (load) begin
        running <= 1'b1;
        tone <= 4'd0;
      end else if (record_end) begin
        running <= 1'b0;
      end
      if (start_load) begin
        in_prb <= 1'b1;
      end
      if (prb_done || prb_abort) begin
        in_prb <= 1'b0;
      end
      done_wait <= finish && desc_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_load) begin
      last_index <= 7'(count[head] - 8'd1);
      stride <= count[head];
      word_span <= 5'((count[head] + 8'd7) >> 3);
      base <= start_base;
      prb_set <= set[head];
      first_tone <= {prb_number[head], 3'b0} + {1'b0, prb_number[head], 2'b0};
    end
    if (load) begin
      record <= next_record;
      beam <= words[0][8*next_record[2:0] +: 7];
      exponent <= bytes[load_slot][3:0];
    end
    // word index t K + k of the prb
    if (start_load) begin
      word <= 11'd0;
    end else if (load) begin
      word <= {4'b0, record} + 11'd1;
    end else if (word_accept) begin
      word <= word + {3'b0, stride};
    end
  end

  // tone samples from the big-endian bit string
  always_comb begin
    for (int b = 0; b < 27; b++) begin
      stream[215 - 8*b -: 8] = bytes[head][8*(b+1) +: 8];
    end
  end

  always_comb begin
    sample_i = 9'd0;
    sample_q = 9'd0;
    for (int t = 0; t < 12; t++) begin
      if (tone == 4'(t)) begin
        sample_i = stream[215 - 18*t -: 9];
        sample_q = stream[206 - 18*t -: 9];
      end
    end
  end

  // reorder word: beam, exponent, Q, I
  // Word w = t K + k goes to bank (t + k) mod 2 at row base + w / 2, so a beam's tones alternate banks.
  assign word_valid = running;
  assign word_bank = tone[0] ^ record[0];
  assign word_row = base + {1'b0, word[10:1]};
  assign word_data = {beam, exponent, sample_q, sample_i};
  assign word_end = last_record && (tone >= 4'd10);

endmodule
