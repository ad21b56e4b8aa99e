package bsx_model;

  localparam int PARTS = 4;
  localparam int ANTENNAS = 16;
  localparam int CARRIER_PRBS = 273;
  localparam int LAST_PRB = 272;
  localparam int TONES_PER_PRB = 12;
  localparam int SYMBOL_TONES = 3276;
  localparam int BEAMS = 128;
  localparam int MAX_SHIFT = 26;
  localparam int HEADER_BYTES = 12;
  localparam int SECTION_BYTES = 6;
  localparam int MASK_BYTES = 16;
  localparam int RECORD_BYTES = 28;
  localparam int MACROS = 56;

  typedef bit [319:0] column_t;
  typedef bit [511:0] beat_t;
  typedef byte unsigned packet_t[$];

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // round half up, then saturate
  function automatic int scale_sample(longint accumulator, int shift);
    longint rounded;
    rounded = accumulator;
    if (shift > 0)
      rounded = accumulator + (longint'(1) <<< (shift - 1));
    rounded = rounded >>> shift;
    return saturate16(rounded);
  endfunction

  function automatic int signed_field(int unsigned value, int bits);
    int unsigned sign;
    sign = 1 << (bits - 1);
    value = value & ((1 << bits) - 1);
    if ((value & sign) != 0)
      return int'(value) - (1 << bits);
    return int'(value);
  endfunction

  function automatic int weight_i(column_t column, int antenna);
    bit [19:0] word;
    word = column[20*antenna +: 20];
    return signed_field(word[19:10], 10);
  endfunction

  function automatic int weight_q(column_t column, int antenna);
    bit [19:0] word;
    word = column[20*antenna +: 20];
    return signed_field(word[9:0], 10);
  endfunction

  // one complete PRB as the parser hands it on
  class prb_record;
    int prb;
    bit set;
    int beams[$];
    int exps[$];
    int coef_i[$];
    int coef_q[$];

    function bit uses(bit which_set, int beam);
      if (which_set != set)
        return 0;
      foreach (beams[k])
        if (beams[k] == beam)
          return 1;
      return 0;
    endfunction
  endclass

  // expected antenna samples of one symbol
  class symbol_record;
    bit [23:0] identity;
    int shift;
    int number;
    bit by_timeout;
    bit closed;
    int settled;
    beat_t beat[];
    prb_record prbs[$];

    // second outcome for a commit whose landing point is not known
    bit has_alternative;
    int alternative_part;
    beat_t alternative[int];

    function new(bit [23:0] identity_value, int number_value);
      identity = identity_value;
      number = number_value;
      beat = new[PARTS * SYMBOL_TONES];
      foreach (beat[i])
        beat[i] = '0;
      closed = 0;
      settled = 0;
      by_timeout = 0;
      has_alternative = 0;
      alternative_part = -1;
    endfunction

    function beat_t expected(int part, int tone);
      return beat[part * SYMBOL_TONES + tone];
    endfunction

    function bit alternative_at(int part, int tone, output beat_t value);
      if (!has_alternative || part != alternative_part)
        return 0;
      if (!alternative.exists(tone))
        return 0;
      value = alternative[tone];
      return 1;
    endfunction
  endclass

  class bsx_reference;
    column_t dictionary[PARTS][2][BEAMS];
    bit dictionary_known[PARTS][2][BEAMS];

    int out_shift_field;
    int idle_timeout;

    int cnt_bad_packet;
    int cnt_truncated;
    int cnt_order;
    int cnt_range;
    int cnt_late;
    int cnt_timeout;

    bit symbol_open;
    bit [23:0] open_identity;
    bit closed_valid;
    bit [23:0] closed_identity;
    int next_prb;
    int symbols_closed;
    symbol_record current;

    bit discard_next;

    bit pending;
    int pending_part;
    bit pending_set;
    int pending_beam;
    column_t pending_column;

    symbol_record expected_queue[PARTS][$];
    string problems[$];

    function new();
      for (int p = 0; p < PARTS; p++)
        for (int s = 0; s < 2; s++)
          for (int b = 0; b < BEAMS; b++)
            dictionary_known[p][s][b] = 0;
      out_shift_field = 0;
      idle_timeout = 'hFFFF;
      pending = 0;
      discard_next = 1;
      symbols_closed = 0;
      clear_state();
    endfunction

    function void clear_state();
      cnt_bad_packet = 0;
      cnt_truncated = 0;
      cnt_order = 0;
      cnt_range = 0;
      cnt_late = 0;
      cnt_timeout = 0;
      symbol_open = 0;
      closed_valid = 0;
      next_prb = 0;
      current = null;
      foreach (expected_queue[p])
        expected_queue[p].delete();
    endfunction

    function int shift_in_use();
      if (out_shift_field > MAX_SHIFT)
        return MAX_SHIFT;
      return out_shift_field;
    endfunction

    function bit timeout_armed();
      return symbol_open && idle_timeout != 0;
    endfunction

    // closed symbols whose tones are not all checked yet
    function int pending_symbols();
      int most;
      int closed_count;
      most = 0;
      foreach (expected_queue[p]) begin
        closed_count = 0;
        for (int i = 0; i < expected_queue[p].size(); i++)
          if (expected_queue[p][i].closed)
            closed_count++;
        if (closed_count > most)
          most = closed_count;
      end
      return most;
    endfunction

    // dictionary
    function void commit(int part, bit set, int beam, column_t column);
      dictionary[part][set][beam] = column;
      dictionary_known[part][set][beam] = 1;
    endfunction

    function void forget(int part, bit set, int beam);
      dictionary_known[part][set][beam] = 0;
    endfunction

    function void forget_all();
      for (int p = 0; p < PARTS; p++)
        for (int s = 0; s < 2; s++)
          for (int b = 0; b < BEAMS; b++)
            dictionary_known[p][s][b] = 0;
    endfunction

    // A commit to a set in use lands between two PRBs that the bench cannot name,
    // so every PRB still waiting for the broadcaster gets a second outcome.
    function void commit_begin(int part, bit set, int beam, column_t column);
      pending = 1;
      pending_part = part;
      pending_set = set;
      pending_beam = beam;
      pending_column = column;
      for (int i = 0; i < expected_queue[part].size(); i++)
        add_alternative(expected_queue[part][i]);
    endfunction

    function void commit_end();
      if (!pending)
        return;
      commit(pending_part, pending_set, pending_beam, pending_column);
      pending = 0;
    endfunction

    function void add_alternative(symbol_record record);
      record.has_alternative = 1;
      record.alternative_part = pending_part;
      foreach (record.prbs[i])
        if (record.prbs[i].uses(pending_set, pending_beam))
          prb_alternative(record, record.prbs[i]);
    endfunction

    function void prb_alternative(symbol_record record, prb_record prb);
      column_t column;
      beat_t value;
      longint sum_i;
      longint sum_q;
      int tone;
      for (int t = 0; t < TONES_PER_PRB; t++) begin
        tone = prb.prb * TONES_PER_PRB + t;
        for (int a = 0; a < ANTENNAS; a++) begin
          sum_i = 0;
          sum_q = 0;
          foreach (prb.beams[k]) begin
            if (prb.set == pending_set && prb.beams[k] == pending_beam)
              column = pending_column;
            else
              column = dictionary[pending_part][prb.set][prb.beams[k]];
            accumulate(column, a, prb.coef_i[k * TONES_PER_PRB + t], prb.coef_q[k * TONES_PER_PRB + t],
                       prb.exps[k], sum_i, sum_q);
          end
          value[32*a +: 16] = 16'(scale_sample(sum_i, record.shift));
          value[32*a + 16 +: 16] = 16'(scale_sample(sum_q, record.shift));
        end
        record.alternative[tone] = value;
      end
    endfunction

    // exact product, alignment and sum
    static function void accumulate(column_t column, int antenna, int ci, int cq, int exponent,
                                    inout longint sum_i, inout longint sum_q);
      longint wi;
      longint wq;
      longint pi;
      longint pq;
      wi = weight_i(column, antenna);
      wq = weight_q(column, antenna);
      pi = wi * ci - wq * cq;
      pq = wi * cq + wq * ci;
      sum_i += pi <<< exponent;
      sum_q += pq <<< exponent;
    endfunction

    // symbol lifecycle
    // The record joins the queues when the symbol opens, because the antenna streams
    // start on a chunk as soon as it is complete, long before the symbol closes.
    function void open_symbol(bit [23:0] identity);
      symbol_open = 1;
      open_identity = identity;
      next_prb = 0;
      current = new(identity, symbols_closed);
      current.shift = shift_in_use();
      foreach (expected_queue[p])
        expected_queue[p].push_back(current);
    endfunction

    function void close_symbol(bit by_timeout);
      if (!symbol_open)
        return;
      current.by_timeout = by_timeout;
      current.settled = SYMBOL_TONES;
      current.closed = 1;
      if (by_timeout)
        cnt_timeout = saturate_count(cnt_timeout);
      symbols_closed++;
      closed_valid = 1;
      closed_identity = open_identity;
      symbol_open = 0;
      current = null;
    endfunction

    function void timeout_expired();
      if (timeout_armed())
        close_symbol(1);
    endfunction

    function void core_reset();
      clear_state();
      discard_next = 1;
      if (pending) begin
        forget(pending_part, pending_set, pending_beam);
        pending = 0;
      end
    endfunction

    static function int saturate_count(int count);
      if (count >= 'hFFFF)
        return 'hFFFF;
      return count + 1;
    endfunction

    // every tone below the next PRB is settled, since sections only move forward
    function void apply_prb(prb_record prb);
      int tone;
      column_t column;
      longint sum_i;
      longint sum_q;
      beat_t value;
      for (int p = 0; p < PARTS; p++)
        foreach (prb.beams[k])
          if (!dictionary_known[p][prb.set][prb.beams[k]])
            problems.push_back($sformatf("model: partition %0d set %0d beam %0d used before it was loaded",
                                        p, prb.set, prb.beams[k]));
      current.prbs.push_back(prb);
      if (prb.beams.size() > 0)
        for (int t = 0; t < TONES_PER_PRB; t++) begin
          tone = prb.prb * TONES_PER_PRB + t;
          for (int p = 0; p < PARTS; p++) begin
            for (int a = 0; a < ANTENNAS; a++) begin
              sum_i = 0;
              sum_q = 0;
              foreach (prb.beams[k]) begin
                column = dictionary[p][prb.set][prb.beams[k]];
                accumulate(column, a, prb.coef_i[k * TONES_PER_PRB + t], prb.coef_q[k * TONES_PER_PRB + t],
                           prb.exps[k], sum_i, sum_q);
              end
              value[32*a +: 16] = 16'(scale_sample(sum_i, current.shift));
              value[32*a + 16 +: 16] = 16'(scale_sample(sum_q, current.shift));
            end
            current.beat[p * SYMBOL_TONES + tone] = value;
          end
        end
      if (pending && prb.uses(pending_set, pending_beam)) begin
        current.has_alternative = 1;
        current.alternative_part = pending_part;
        prb_alternative(current, prb);
      end
      current.settled = (prb.prb + 1) * TONES_PER_PRB;
    endfunction

    // twelve 9-bit I/Q pairs, one big-endian bit string
    static function void unpack_record(packet_t bytes, int position, prb_record prb);
      bit [215:0] bits;
      for (int i = 0; i < 27; i++)
        bits[215 - 8*i -: 8] = bytes[position + 1 + i];
      prb.exps.push_back(bytes[position] & 'hF);
      for (int t = 0; t < TONES_PER_PRB; t++) begin
        prb.coef_i.push_back(signed_field(bits[215 - 18*t -: 9], 9));
        prb.coef_q.push_back(signed_field(bits[206 - 18*t -: 9], 9));
      end
    endfunction

    // whole packet, as accepted up to its tlast
    function void packet(packet_t bytes);
      int size;
      int position;
      bit [23:0] identity;
      bit [9:0] start_prb;
      int count_field;
      int prb_count;
      bit set;
      bit drop;
      int active;
      prb_record prb;

      if (discard_next) begin
        discard_next = 0;
        return;
      end

      size = bytes.size();
      if (size < HEADER_BYTES || bytes[1] != 0) begin
        cnt_bad_packet = saturate_count(cnt_bad_packet);
        return;
      end
      identity = {bytes[9], bytes[10], bytes[11]};
      position = HEADER_BYTES;

      while (position < size) begin
        if (size - position < SECTION_BYTES) begin
          cnt_truncated = saturate_count(cnt_truncated);
          return;
        end
        if (bytes[position + 1][3] || bytes[position + 1][2]) begin
          cnt_bad_packet = saturate_count(cnt_bad_packet);
          return;
        end
        start_prb = {bytes[position + 1][1:0], bytes[position + 2]};
        count_field = bytes[position + 3];
        set = bytes[position + 4][0];
        position += SECTION_BYTES;

        drop = 0;
        if (!(symbol_open && identity == open_identity)) begin
          if (closed_valid && identity == closed_identity) begin
            cnt_late = saturate_count(cnt_late);
            drop = 1;
          end
          else begin
            close_symbol(0);
            open_symbol(identity);
          end
        end
        if (!drop && (start_prb > LAST_PRB || (count_field != 0 && start_prb + count_field > CARRIER_PRBS))) begin
          cnt_range = saturate_count(cnt_range);
          drop = 1;
        end
        if (!drop && start_prb < next_prb) begin
          cnt_order = saturate_count(cnt_order);
          drop = 1;
        end

        if (count_field != 0)
          prb_count = count_field;
        else if (start_prb <= LAST_PRB)
          prb_count = CARRIER_PRBS - start_prb;
        else
          prb_count = 0;

        for (int n = 0; n < prb_count; n++) begin
          if (size - position < MASK_BYTES) begin
            if (!drop)
              cnt_truncated = saturate_count(cnt_truncated);
            return;
          end
          prb = new();
          prb.prb = start_prb + n;
          prb.set = set;
          for (int b = 0; b < BEAMS; b++)
            if (bytes[position + b / 8][b % 8])
              prb.beams.push_back(b);
          active = prb.beams.size();
          if (size - position < MASK_BYTES + RECORD_BYTES * active) begin
            if (!drop)
              cnt_truncated = saturate_count(cnt_truncated);
            return;
          end
          position += MASK_BYTES;
          for (int k = 0; k < active; k++) begin
            unpack_record(bytes, position, prb);
            position += RECORD_BYTES;
          end
          if (!drop) begin
            apply_prb(prb);
            next_prb = prb.prb + 1;
            if (prb.prb == LAST_PRB)
              close_symbol(0);
          end
        end
      end
    endfunction
  endclass

  // Packets and weights come from a generator of its own, so that every simulator draws the same numbers.
  class stimulus;
    int unsigned random_state = 32'h2545F491;
    bit [23:0] identity_next = 24'h3A1400;
    string problems[$];
    packet_t build;
    packet_t tx_queue[$];
    int tx_gap_queue[$];
    int beam_pool[2][$];
    int gen_exp_low = 0;
    int gen_exp_high = 3;
    int gen_coef_mode = 0;
    int gen_force_beam = -1;
    int gen_max_section = 24;
    int gen_sections_per_packet = 2;
    int plan[CARRIER_PRBS];
    int section_number = 0;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function int random_percent();
      return int'(random32() % 100);
    endfunction

    function column_t random_column();
      column_t column;
      for (int i = 0; i < 10; i++)
        column[32*i +: 32] = random32();
      return column;
    endfunction

    function void begin_packet(bit [23:0] identity, byte unsigned message_type);
      build.delete();
      build.push_back(byte'(random32()));
      build.push_back(message_type);
      build.push_back(0);
      build.push_back(0);
      for (int i = 0; i < 5; i++)
        build.push_back(byte'(random32()));
      build.push_back(identity[23:16]);
      build.push_back(identity[15:8]);
      build.push_back(identity[7:0]);
    endfunction

    function void add_section(int start_prb, int count_field, bit set, bit [1:0] flags);
      bit [11:0] id;
      section_number++;
      id = 12'(section_number);
      build.push_back(id[11:4]);
      build.push_back({id[3:0], flags, 2'(start_prb >> 8)});
      build.push_back(8'(start_prb));
      build.push_back(8'(count_field));
      build.push_back({7'(random32()), set});
      build.push_back(byte'(random32()));
    endfunction

    typedef int beam_list_t[$];

    function beam_list_t pick_beams(bit set, int count);
      beam_list_t chosen;
      bit taken[BEAMS];
      int index;
      int candidate;
      foreach (taken[b])
        taken[b] = 0;
      if (count > beam_pool[set].size()) begin
        problems.push_back($sformatf("bench: %0d beams asked from a pool of %0d", count, beam_pool[set].size()));
        count = beam_pool[set].size();
      end
      if (gen_force_beam >= 0 && count > 0) begin
        taken[gen_force_beam] = 1;
        count--;
      end
      while (count > 0) begin
        index = random_range(0, beam_pool[set].size() - 1);
        candidate = beam_pool[set][index];
        if (!taken[candidate]) begin
          taken[candidate] = 1;
          count--;
        end
      end
      for (int b = 0; b < BEAMS; b++)
        if (taken[b])
          chosen.push_back(b);
      return chosen;
    endfunction

    function int coefficient();
      case (gen_coef_mode)
        1: return -256;
        2: return 255;
        default: return random_range(-256, 255);
      endcase
    endfunction

    function void add_prb(bit set, int count);
      beam_list_t beams;
      bit [127:0] mask;
      bit [215:0] bits;
      beams = pick_beams(set, count);
      mask = '0;
      foreach (beams[k])
        mask[beams[k]] = 1;
      for (int i = 0; i < 16; i++)
        build.push_back(mask[8*i +: 8]);
      foreach (beams[k]) begin
        build.push_back({4'(random32()), 4'(random_range(gen_exp_low, gen_exp_high))});
        for (int t = 0; t < 12; t++) begin
          bits[215 - 18*t -: 9] = 9'(coefficient());
          bits[206 - 18*t -: 9] = 9'(coefficient());
        end
        for (int i = 0; i < 27; i++)
          build.push_back(bits[215 - 8*i -: 8]);
      end
    endfunction

    function void finish_packet(int gap);
      int payload;
      payload = build.size() - 4;
      build[2] = 8'(payload >> 8);
      build[3] = 8'(payload);
      tx_queue.push_back(build);
      tx_gap_queue.push_back(gap);
    endfunction

    function void plan_clear();
      foreach (plan[i])
        plan[i] = -1;
    endfunction

    function void plan_range(int first, int last, int k_low, int k_high);
      for (int i = first; i <= last; i++)
        plan[i] = random_range(k_low, k_high);
    endfunction

    // Splits the planned PRBs into sections and packets. A run that reaches PRB 272
    // sometimes ends in a section with count 0, which means up to PRB 272.
    function void queue_symbol(bit [23:0] identity, bit set, int gap);
      int prb;
      int length;
      int sections;
      bit open_packet;
      open_packet = 0;
      sections = 0;
      prb = 0;
      while (prb < CARRIER_PRBS) begin
        if (plan[prb] < 0) begin
          prb++;
          continue;
        end
        length = 1;
        while (prb + length < CARRIER_PRBS && plan[prb + length] >= 0 && length < gen_max_section)
          length++;
        if (length > 1 && random_percent() < 30)
          length = random_range(1, length);
        if (!open_packet) begin
          begin_packet(identity, 0);
          open_packet = 1;
          sections = 0;
        end
        if (prb + length == CARRIER_PRBS && random_percent() < 50)
          add_section(prb, 0, set, 2'b00);
        else
          add_section(prb, length, set, 2'b00);
        for (int i = 0; i < length; i++)
          add_prb(set, plan[prb + i]);
        sections++;
        prb += length;
        if (sections >= gen_sections_per_packet || random_percent() < 40) begin
          finish_packet(gap);
          open_packet = 0;
        end
      end
      if (open_packet)
        finish_packet(gap);
    endfunction


    function void make_pool(bit set, int size);
      bit taken[BEAMS];
      int beam;
      foreach (taken[b])
        taken[b] = 0;
      beam_pool[set].delete();
      if (size >= BEAMS) begin
        for (int b = 0; b < BEAMS; b++)
          beam_pool[set].push_back(b);
        return;
      end
      taken[0] = 1;
      taken[BEAMS - 1] = 1;
      beam_pool[set].push_back(0);
      beam_pool[set].push_back(BEAMS - 1);
      while (beam_pool[set].size() < size) begin
        beam = random_range(1, BEAMS - 2);
        if (!taken[beam]) begin
          taken[beam] = 1;
          beam_pool[set].push_back(beam);
        end
      end
    endfunction

    function bit [23:0] new_identity();
      identity_next = identity_next + 24'h000001 + 24'(random_range(0, 3) << 6);
      return identity_next;
    endfunction
  endclass

endpackage
