module bsx_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bsx_model::*;

  localparam int MAX_FAILURES = 10;
  localparam int CHUNK_TONES = 256;
  localparam int LAST_CHUNK_TONES = 204;
  localparam int CHUNKS = 13;
  localparam int PART_MACROS = 13;
  localparam int MARCH_CYCLES = 2560;
  localparam int MBIST_LATENCY = 32;

  // pins
  logic core_clk = 0;
  logic rst_n = 0;
  logic bc_valid = 0;
  logic [7:0] bc_beam = '0;
  logic [8:0] bc_coef_i = '0;
  logic [8:0] bc_coef_q = '0;
  logic [3:0] bc_exp = '0;
  logic [7:0] bc_tone = '0;
  logic bc_first = 0;
  logic bc_last = 0;
  logic bc_chunk_end = 0;
  logic bc_chunk_len = 0;
  logic [4:0] bc_shift = '0;
  logic dw_valid = 0;
  logic [7:0] dw_addr = '0;
  logic [2:0] dw_sel = '0;
  logic [63:0] dw_data = '0;
  logic mb_start = 0;
  logic [PART_MACROS-1:0] mb_sel = '0;
  logic ant_ready = 1;
  wire cr_free;
  wire mb_done;
  wire [PART_MACROS-1:0] mb_fail;
  wire [511:0] ant_data;
  wire ant_valid;
  wire ant_last;
  wire [7:0] scan_out;

  bsx_part dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .bc_valid     (bc_valid),
    .bc_beam      (bc_beam),
    .bc_coef_i    (bc_coef_i),
    .bc_coef_q    (bc_coef_q),
    .bc_exp       (bc_exp),
    .bc_tone      (bc_tone),
    .bc_first     (bc_first),
    .bc_last      (bc_last),
    .bc_chunk_end (bc_chunk_end),
    .bc_chunk_len (bc_chunk_len),
    .bc_shift     (bc_shift),
    .dw_valid     (dw_valid),
    .dw_addr      (dw_addr),
    .dw_sel       (dw_sel),
    .dw_data      (dw_data),
    .cr_free      (cr_free),
    .mb_start     (mb_start),
    .mb_sel       (mb_sel),
    .mb_done      (mb_done),
    .mb_fail      (mb_fail),
    .ant_data     (ant_data),
    .ant_valid    (ant_valid),
    .ant_last     (ant_last),
    .ant_ready    (ant_ready),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  stimulus stim = new();
  string test_name = "stream";
  int failures = 0;
  longint cycle = 0;

  real core_period = 0.7407;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // reporting
  function automatic void fail(string reason);
    if (failures >= MAX_FAILURES)
      return;
    failures++;
    $display("BENCH FAIL %s (%0t ps, core cycle %0d)", reason, $time, cycle);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // dictionary and expected symbol
  int chunks_sent = 0;

  // a run may stop the sending once the antenna stream has been held by ready for a while
  int stall_run = 0;
  bit stop_on_stall = 0;
  bit sending_stopped = 0;

  function automatic bit stop_now();
    return stop_on_stall && stall_run >= 12;
  endfunction
  column_t dictionary [2][BEAMS];
  beat_t expected [SYMBOL_TONES];
  bit written [SYMBOL_TONES];
  longint sum_i [SYMBOL_TONES][ANTENNAS];
  longint sum_q [SYMBOL_TONES][ANTENNAS];
  int symbol_shift [CHUNKS];

  // Every field takes a random value whenever its strobe is low, since the partition
  // may use a field only with its strobe.
  task automatic idle_fields();
    bc_valid <= 0;
    bc_chunk_end <= 0;
    dw_valid <= 0;
    bc_beam <= 8'(stim.random32());
    bc_coef_i <= 9'(stim.random32());
    bc_coef_q <= 9'(stim.random32());
    bc_exp <= 4'(stim.random32());
    bc_tone <= 8'(stim.random32());
    bc_first <= 1'(stim.random32());
    bc_last <= 1'(stim.random32());
    bc_chunk_len <= 1'(stim.random32());
    bc_shift <= 5'(stim.random32());
    dw_addr <= 8'(stim.random32());
    dw_sel <= 3'(stim.random32());
    dw_data <= {stim.random32(), stim.random32()};
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      idle_fields();
      @(posedge core_clk);
    end
  endtask

  task automatic dictionary_write(bit set, int beam, column_t column);
    for (int macro = 0; macro < 5; macro++) begin
      idle_fields();
      dw_valid <= 1;
      dw_addr <= {set, 7'(beam)};
      dw_sel <= 3'(macro);
      dw_data <= column[64*macro +: 64];
      @(posedge core_clk);
    end
    dictionary[set][beam] = column;
  endtask

  task automatic load_dictionary();
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 8; b++)
        dictionary_write(s, b, stim.random_column());
    idle(4);
  endtask

  // credits, two after a reset or an MBIST run
  int credits = 2;

  // the top's counter never exceeds 2, so a partition returns no credit it was not given
  always @(posedge core_clk)
    if (rst_n && cr_free) begin
      credits++;
      if (credits > 2)
        fail($sformatf("cr_free: %0d credits held, more than the two a partition has", credits));
    end

  task automatic take_credit();
    int waited;
    waited = 0;
    while (credits == 0 && waited < 20000 && !stop_now()) begin
      idle(1);
      waited++;
    end
    if (stop_now())
      return;
    if (credits == 0)
      fail("no credit returned");
    credits--;
  endtask

  // one beam-tone, with its contribution added to the expected sums
  task automatic beam_tone(int symbol_tone, int chunk, bit set, int beam, bit first, bit last);
    int ci;
    int cq;
    int exponent;
    ci = stim.random_range(-256, 255);
    cq = stim.random_range(-256, 255);
    exponent = stim.random_range(0, 15);
    beam_tone_of(symbol_tone, chunk, set, beam, first, last, ci, cq, exponent);
  endtask

  task automatic beam_tone_of(int symbol_tone, int chunk, bit set, int beam, bit first, bit last,
                              int ci, int cq, int exponent);
    longint tone_i;
    longint tone_q;
    idle_fields();
    bc_valid <= 1;
    bc_beam <= {set, 7'(beam)};
    bc_coef_i <= 9'(ci);
    bc_coef_q <= 9'(cq);
    bc_exp <= 4'(exponent);
    bc_tone <= 8'(symbol_tone - CHUNK_TONES * chunk);
    bc_first <= first;
    bc_last <= last;
    bc_shift <= 5'(symbol_shift[chunk]);
    @(posedge core_clk);
    // the sums pass through scalars, because Verilator returned wrong sums with the
    // array elements themselves as inout arguments
    for (int a = 0; a < ANTENNAS; a++) begin
      tone_i = sum_i[symbol_tone][a];
      tone_q = sum_q[symbol_tone][a];
      bsx_reference::accumulate(dictionary[set][beam], a, ci, cq, exponent, tone_i, tone_q);
      sum_i[symbol_tone][a] = tone_i;
      sum_q[symbol_tone][a] = tone_q;
    end
    written[symbol_tone] = 1;
  endtask

  task automatic chunk_end(int chunk);
    idle_fields();
    bc_chunk_end <= 1;
    bc_chunk_len <= chunk == CHUNKS - 1;
    @(posedge core_clk);
  endtask

  // A whole tone of chunk 0 in one beam of a loaded column, with a nonzero coefficient
  // (70% of cycles, or always with pick 1), a lone chunk end (10%, or always with pick
  // 2) or nothing, sent while the partition is in reset: none of them may be taken, and
  // a tone that was would leave nonzero where the next symbol writes nothing.
  task automatic reset_traffic(int pick);
    int kind;
    idle_fields();
    kind = pick == 1 ? 0 : pick == 2 ? 75 : stim.random_percent();
    if (kind < 70) begin
      bc_valid <= 1;
      bc_beam <= {1'(stim.random32()), 7'(stim.random_range(0, 7))};
      bc_coef_i <= 9'(stim.random_range(64, 255));
      bc_coef_q <= 9'(-stim.random_range(64, 256));
      bc_exp <= 4'(stim.random_range(4, 15));
      bc_tone <= 8'(stim.random_range(0, 255));
      bc_first <= 1;
      bc_last <= 1;
      bc_shift <= 5'(stim.random_range(6, 12));
    end
    else if (kind < 80)
      bc_chunk_end <= 1;
    @(posedge core_clk);
  endtask

  // A symbol whose tones are written with percent probability, each with 1 to 6 beams,
  // and chunks of fewer tones sent as lone chunk ends. Tone values are settled after the
  // symbol, because the output of a chunk only starts once it is complete. With
  // stop_on_stall the symbol ends early, after the tone in which the stall is seen, and
  // sending_stopped is set.
  task automatic send_symbol(int percent);
    int first_tone;
    int tones;
    int beams;
    bit started;
    clear_symbol();
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      symbol_shift[chunk] = stim.random_range(6, 26);
      first_tone = CHUNK_TONES * chunk;
      tones = chunk == CHUNKS - 1 ? LAST_CHUNK_TONES : CHUNK_TONES;
      started = 0;
      for (int t = first_tone; t < first_tone + tones; t++)
        if (stim.random_percent() < percent) begin
          if (!started) begin
            take_credit();
            started = 1;
          end
          if (stop_now()) begin
            sending_stopped = 1;
            return;
          end
          beams = stim.random_range(1, 6);
          for (int k = 0; k < beams; k++)
            beam_tone(t, chunk, 1'(stim.random32()), stim.random_range(0, 7), k == 0, k == beams - 1);
          if (stim.random_percent() < 10)
            idle(stim.random_range(1, 3));
        end
      if (!started)
        take_credit();
      if (stop_now()) begin
        sending_stopped = 1;
        return;
      end
      chunk_end(chunk);
      settle_chunk(chunk);
    end
    symbols_sent++;
    chunks_sent = 0;
  endtask

  function automatic void clear_symbol();
    for (int t = 0; t < SYMBOL_TONES; t++) begin
      written[t] = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        sum_i[t][a] = 0;
        sum_q[t][a] = 0;
      end
    end
  endfunction

  // the expected tones of a chunk whose end has been sent
  function automatic void settle_chunk(int chunk);
    int first_tone;
    int tones;
    first_tone = CHUNK_TONES * chunk;
    tones = chunk == CHUNKS - 1 ? LAST_CHUNK_TONES : CHUNK_TONES;
    for (int t = first_tone; t < first_tone + tones; t++) begin
      expected[t] = '0;
      if (written[t])
        for (int a = 0; a < ANTENNAS; a++) begin
          expected[t][32*a +: 16] = 16'(scale_sample(sum_i[t][a], symbol_shift[chunk]));
          expected[t][32*a + 16 +: 16] = 16'(scale_sample(sum_q[t][a], symbol_shift[chunk]));
        end
    end
    chunks_sent = chunk + 1;
  endfunction

  // antenna monitor
  int beat_tone = 0;
  int symbols_seen = 0;
  longint beats_taken = 0;
  longint beats_dropped = 0;
  bit monitor_on = 0;
  bit held = 0;
  bit [513:0] held_beat;
  int reset_edges = 0;
  longint bubbles = 0;

  // Symbols are counted from the monitor's start: symbols_sent were sent whole, and
  // chunks_sent chunks of the next one have ended at the ports.
  int symbol_base = 0;
  int symbols_sent = 0;

  function automatic bit tone_due();
    int current;
    current = symbols_seen - symbol_base;
    if (current < symbols_sent)
      return 1;
    return current == symbols_sent && beat_tone < CHUNK_TONES * chunks_sent;
  endfunction

  // the next beat to be taken is tone 0 of a new symbol, and none is due
  function automatic void monitor_start();
    beats_dropped += beat_tone;
    beat_tone = 0;
    symbol_base = symbols_seen;
    symbols_sent = 0;
    chunks_sent = 0;
    monitor_on = 1;
  endfunction

  // ready patterns (+ready=NAME): random in ready_pct percent of cycles, toggling every
  // cycle, low for long stretches, high but falling on the beats that end a chunk or carry
  // last, or high. A run may switch the pattern.
  typedef enum int {READY_RANDOM, READY_TOGGLE, READY_STALL, READY_BOUNDARY, READY_HIGH, READY_LOW} ready_pattern_t;
  ready_pattern_t ready_pattern = READY_RANDOM;
  int ready_pct = 70;
  int ready_left = 0;
  int ready_stop_tone = -1;
  int boundary_hold = 0;
  int boundary_after = 0;

  // the last beat of a chunk: tone 255 of a full chunk, and the symbol's last tone
  function automatic bit chunk_boundary(int tone);
    return tone % CHUNK_TONES == CHUNK_TONES - 1 || tone == SYMBOL_TONES - 1;
  endfunction

  // Outputs are ignored while rst_n is low, except that ant_valid is low from the second
  // edge on which the port register holds the reset. Out of reset, ant_valid is never
  // high unless a beat is due: a tone of a chunk that has ended at the ports. Once a
  // chunk's first beat has been offered, valid stays high until its last is taken.
  always @(posedge core_clk) begin
    bit accepted;
    bit was_boundary;
    accepted = 0;
    was_boundary = 0;
    if (!rst_n) begin
      if (reset_edges >= 2 && ant_valid)
        fail($sformatf("ant: valid on edge %0d of the partition's reset", reset_edges + 1));
      reset_edges++;
    end
    else
      reset_edges = 0;
    if (held && rst_n && (!ant_valid || {ant_last, ant_valid, ant_data} != held_beat))
      fail("ant: beat changed or withdrawn while ready was low");
    held = rst_n && ant_valid && !ant_ready && monitor_on;
    held_beat = {ant_last, ant_valid, ant_data};
    if (rst_n && ant_valid && !ant_ready) begin
      if (!monitor_on)
        fail("ant: valid with no symbol sent");
      else if (!tone_due())
        fail($sformatf("ant: valid for tone %0d before its chunk has ended", beat_tone));
    end
    stall_run = (rst_n && ant_valid && !ant_ready) ? stall_run + 1 : 0;
    if (rst_n && ant_valid && ant_ready) begin
      if (!monitor_on)
        fail("ant: a beat with no symbol sent");
      else if (!tone_due())
        fail($sformatf("ant: tone %0d leaves before its chunk has ended", beat_tone));
      else begin
        for (int a = 0; a < ANTENNAS; a++)
          if (ant_data[32*a +: 32] != expected[beat_tone][32*a +: 32]) begin
            fail($sformatf("ant: tone %0d antenna %0d I %0d Q %0d, expected I %0d Q %0d", beat_tone, a,
                           $signed(ant_data[32*a +: 16]), $signed(ant_data[32*a + 16 +: 16]),
                           $signed(expected[beat_tone][32*a +: 16]), $signed(expected[beat_tone][32*a + 16 +: 16])));
            break;
          end
        if (ant_last != (beat_tone == SYMBOL_TONES - 1))
          fail($sformatf("ant: last is %0d on tone %0d, beat %0d of the symbol", ant_last, beat_tone, beat_tone + 1));
        accepted = 1;
        was_boundary = chunk_boundary(beat_tone);
        beats_taken++;
        beat_tone++;
        if (beat_tone == SYMBOL_TONES) begin
          beat_tone = 0;
          symbols_seen++;
        end
      end
    end
    else if (rst_n && !ant_valid && monitor_on && beat_tone % CHUNK_TONES != 0 && tone_due()) begin
      // full rate: once a chunk has started, its beats follow one another with no gap
      bubbles++;
      fail($sformatf("ant: no beat offered for tone %0d, inside a chunk that has started", beat_tone));
    end

    // a run may stop the stream with ready low once a given tone is next
    if (accepted && beat_tone == ready_stop_tone) begin
      ready_pattern = READY_LOW;
      ready_stop_tone = -1;
    end

    // ready for the next cycle; beat_tone is now the next beat to be taken
    case (ready_pattern)
      READY_TOGGLE: ant_ready <= !ant_ready;
      READY_STALL: begin
        if (ready_left == 0) begin
          ready_left = ant_ready ? stim.random_range(300, 800) : stim.random_range(30, 300);
          ant_ready <= !ant_ready;
        end
        else
          ready_left--;
      end
      READY_BOUNDARY: begin
        // low for 0 to 3 cycles once the beat ending a chunk is next, and for 1 to 4
        // cycles right after it is taken
        if (accepted && was_boundary)
          boundary_after = stim.random_range(1, 4);
        if (accepted && chunk_boundary(beat_tone))
          boundary_hold = stim.random_range(0, 3);
        if (boundary_after > 0) begin
          ant_ready <= 0;
          boundary_after--;
        end
        else if (boundary_hold > 0) begin
          ant_ready <= 0;
          boundary_hold--;
        end
        else
          ant_ready <= 1;
      end
      READY_HIGH: ant_ready <= 1;
      READY_LOW: ant_ready <= 0;
      default: ant_ready <= stim.random_percent() < ready_pct;
    endcase
  end

  task automatic expect_symbol(int count);
    int waited;
    waited = 0;
    while (symbols_seen < count && waited < 40000) begin
      idle(1);
      waited++;
    end
    if (symbols_seen < count)
      fail($sformatf("ant: symbol %0d not complete, %0d tones out", count, beat_tone));
  endtask

  task automatic reset_for(int cycles);
    rst_n <= 0;
    idle(cycles);
    rst_n <= 1;
    credits = 2;
    idle(4);
  endtask

  // runs

  // Each symbol follows a reset that came in a stream of beam-tones, so the delay line
  // held beams when it fell. Chunk 0 is sparse, so a stale beam written into the grid
  // after the reset shows as a nonzero tone.
  task automatic run_stream();
    reset_for(20);
    load_dictionary();
    for (int round = 0; round < 4; round++) begin
      take_credit();
      for (int t = 0; t < 40; t++)
        beam_tone(t, 0, 0, stim.random_range(0, 7), 1, 1);
      reset_for(10);
      monitor_start();
      send_symbol(round == 0 ? 3 : 30);
      expect_symbol(round + 1);
      monitor_on = 0;
    end
  endtask

  // waits until every symbol sent since the monitor's start has left whole
  task automatic expect_sent();
    expect_symbol(symbol_base + symbols_sent);
  endtask

  function automatic ready_pattern_t pattern_named(string name);
    case (name)
      "random": return READY_RANDOM;
      "toggle": return READY_TOGGLE;
      "stall": return READY_STALL;
      "boundary": return READY_BOUNDARY;
      "high": return READY_HIGH;
      default: fail($sformatf("unknown ready pattern %s", name));
    endcase
    return READY_RANDOM;
  endfunction

  // Antenna ready in the pattern that +ready names, over a dense symbol sent straight
  // after a sparse one, so that the first symbol's last beat meets the second's first
  // chunk. The stall pattern holds ready low longer than a chunk takes to leave at full
  // rate, so the sender waits for credits.
  task automatic run_ready();
    string name;
    name = "random";
    void'($value$plusargs("ready=%s", name));
    if (!$value$plusargs("ready_pct=%d", ready_pct))
      ready_pct = 50;
    $display("ready pattern %s", name);
    reset_for(20);
    load_dictionary();
    ready_pattern = pattern_named(name);
    monitor_start();
    send_symbol(15);
    send_symbol(60);
    expect_sent();
    monitor_on = 0;
  endtask

  // The partition's reset while its output slice holds beats: ready falls once a given
  // tone is next, the sending stops when the stream has waited 12 cycles (both entries
  // full), and rst_n falls in the next cycle. Ready rises during the reset or at its
  // end, so that it is high in the first cycle after the reset, and the next symbol's
  // first beam-tone is sent in the first cycle after the port register has taken the
  // release. Random beam-tones and chunk ends are offered in every cycle of the reset, up
  // to that edge, and none may be taken. No beat may be shown or taken from the second
  // reset edge until a chunk of the new symbol has ended, and that symbol must leave
  // whole, with no stale tone in its sparse chunks.
  task automatic run_ready_reset();
    int stop_tone [3] = '{0, 255, SYMBOL_TONES - 1};
    int percent [3] = '{50, 50, 4};
    int length [3] = '{10, 14, 6};
    int ready_rise [3] = '{8, 3, 0};
    int waited;
    reset_for(20);
    load_dictionary();
    for (int round = 0; round < 3; round++) begin
      ready_pattern = READY_RANDOM;
      ready_pct = 80;
      ready_stop_tone = round == 0 ? stim.random_range(20, 200) : stop_tone[round];
      monitor_start();
      stop_on_stall = 1;
      sending_stopped = 0;
      send_symbol(percent[round]);
      waited = 0;
      while (!stop_now() && waited < 40000) begin
        idle(1);
        waited++;
      end
      stop_on_stall = 0;
      if (stall_run < 12)
        fail($sformatf("ready_reset round %0d: the stream never waited on ready at tone %0d", round, beat_tone));
      $display("ready_reset round %0d: reset with tone %0d waiting, %0s", round, beat_tone,
               sending_stopped ? "in a stream of beam-tones" : "with the symbol sent");
      rst_n <= 0;
      for (int i = 0; i < length[round]; i++) begin
        if (i == ready_rise[round])
          ready_pattern = READY_HIGH;
        reset_traffic(i == 0 ? 1 : 0);
        if (i == 0)
          monitor_start();
      end
      rst_n <= 1;
      credits = 2;
      reset_traffic(round == 1 ? 2 : 1);
      send_symbol(40);
      expect_sent();
    end
    monitor_on = 0;
  endtask

  // Run length is counted from the cycle in which mb_start is first high at the port to
  // the first cycle with mb_done high. March C- makes ten operations a word, one a cycle.
  task automatic mbist_run(bit [PART_MACROS-1:0] select, bit [PART_MACROS-1:0] expected_fail, string what);
    int length;
    idle_fields();
    mb_sel <= select;
    mb_start <= 1;
    length = 0;
    do begin
      @(posedge core_clk);
      length++;
      if (ant_valid)
        fail($sformatf("mbist %s: ant_valid during the run", what));
    end while (!mb_done && length < 4 * MARCH_CYCLES);
    $display("mbist %s: %0d cycles", what, length);
    if (length < MARCH_CYCLES || length > MARCH_CYCLES + MBIST_LATENCY)
      fail($sformatf("mbist %s: done after %0d cycles, expected %0d to %0d", what, length,
                     MARCH_CYCLES, MARCH_CYCLES + MBIST_LATENCY));
    if (mb_fail != expected_fail)
      fail($sformatf("mbist %s: fail 0x%04h, expected 0x%04h", what, mb_fail, expected_fail));
    for (int i = 0; i < 100; i++) begin
      @(posedge core_clk);
      if (!mb_done) begin
        fail($sformatf("mbist %s: done fell while mb_start was high", what));
        break;
      end
    end
    mb_start <= 0;
    repeat (4) @(posedge core_clk);
    if (mb_done)
      fail($sformatf("mbist %s: done still high after mb_start fell", what));
    credits = 2;
  endtask

  task automatic run_mbist();
    reset_for(20);
    load_dictionary();
    monitor_start();
    send_symbol(10);
    expect_symbol(1);
    monitor_on = 0;
    mbist_run({PART_MACROS{1'b1}}, '0, "all macros");
    mbist_run(13'h00A5, '0, "some macros");

    // an abort, after which the dictionary is loaded again and traffic resumes
    mb_sel <= '1;
    mb_start <= 1;
    repeat (1000) @(posedge core_clk);
    mb_start <= 0;
    repeat (20) @(posedge core_clk);
    credits = 2;

    load_dictionary();
    monitor_start();
    send_symbol(30);
    expect_symbol(2);
    monitor_on = 0;
  endtask

  // Every macro has a stuck read bit (+stuck_macro names text that every macro's path
  // holds, +stuck_bit the bit): each run must report exactly the macros it selected.
  task automatic run_mbist_fail();
    if (!$test$plusargs("stuck_macro="))
      fail("mbist_fail: +stuck_macro=TEXT must name every macro");
    reset_for(20);
    mbist_run({PART_MACROS{1'b1}}, {PART_MACROS{1'b1}}, "every macro stuck");
    mbist_run(13'h0A5A, 13'h0A5A, "some macros stuck");
    mbist_run(13'h15A5, 13'h15A5, "the other macros stuck");
  endtask

  // Rounding and saturation at both ends of the 16-bit range, in every column: with
  // shift 1, sums of 65,534 and 65,535 round to 32,767 and 32,768 (saturated to 32,767),
  // and -65,537 and -65,538 to -32,768 and -32,769 (saturated to -32,768); chunk 1 sends
  // the same sums with shift 0. Columns hold one weight for every antenna.
  task automatic run_saturate();
    column_t column;
    int weight [4] = '{257, 151, -331, 1};
    int chunk_tones [2] = '{0, 256};
    reset_for(20);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < ANTENNAS; a++)
        column[20*a +: 20] = {10'(weight[b]), 10'd0};
      dictionary_write(0, b, column);
    end
    idle(4);
    monitor_start();
    clear_symbol();
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      symbol_shift[chunk] = chunk == 0 ? 1 : chunk == 1 ? 0 : stim.random_range(6, 26);
      take_credit();
      if (chunk < 2) begin
        beam_tone_of(chunk_tones[chunk], chunk, 0, 0, 1, 1, 255, 255, 0);
        beam_tone_of(chunk_tones[chunk] + 1, chunk, 0, 1, 1, 1, 217, 217, 1);
        beam_tone_of(chunk_tones[chunk] + 2, chunk, 0, 0, 1, 0, -255, -255, 0);
        beam_tone_of(chunk_tones[chunk] + 2, chunk, 0, 3, 0, 1, -2, -2, 0);
        beam_tone_of(chunk_tones[chunk] + 3, chunk, 0, 2, 1, 1, 99, 99, 1);
      end
      chunk_end(chunk);
      settle_chunk(chunk);
    end
    symbols_sent++;
    chunks_sent = 0;
    if (expected[0][15:0] != 16'h7FFF || expected[1][15:0] != 16'h7FFF || expected[2][15:0] != 16'h8000
        || expected[3][15:0] != 16'h8000 || expected[256][15:0] != 16'h7FFF || expected[259][15:0] != 16'h8000)
      fail("saturate: the reference model's rounding or saturation is wrong");
    expect_sent();
    monitor_on = 0;
  endtask

  // watchdog
  initial begin
    #1ms;
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    if ($value$plusargs("seed=%d", seed))
      stim.random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    @(posedge core_clk);
    case (test_name)
      "stream": run_stream();
      "mbist": run_mbist();
      "ready": run_ready();
      "ready_reset": run_ready_reset();
      "mbist_fail": run_mbist_fail();
      "saturate": run_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(20);
    if (beat_tone != 0)
      fail($sformatf("ant: %0d beats of a symbol that never ended", beat_tone));
    if (credits != 2)
      fail($sformatf("cr_free: %0d of the two credits back after the run", credits));
    $display("ant: %0d beats taken, %0d of them in symbols cut by a reset, %0d cycles with no beat inside a chunk that had ended",
             beats_taken, beats_dropped, bubbles);
    if (failures == 0) begin
      $display("test %s: %0d symbols checked", test_name, symbols_seen);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
