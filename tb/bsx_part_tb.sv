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

  always @(posedge core_clk)
    if (rst_n && cr_free)
      credits++;

  task automatic take_credit();
    int waited;
    waited = 0;
    while (credits == 0 && waited < 20000) begin
      idle(1);
      waited++;
    end
    if (credits == 0)
      fail("no credit returned");
    credits--;
  endtask

  // one beam-tone, with its contribution added to the expected sums
  task automatic beam_tone(int symbol_tone, int chunk, bit set, int beam, bit first, bit last);
    int ci;
    int cq;
    int exponent;
    longint tone_i;
    longint tone_q;
    ci = stim.random_range(-256, 255);
    cq = stim.random_range(-256, 255);
    exponent = stim.random_range(0, 15);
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

  // A symbol whose tones are written with percent probability, each with 1 to 6 beams,
  // and chunks of fewer tones sent as lone chunk ends. Tone values are settled after the
  // symbol, because the output of a chunk only starts once it is complete.
  task automatic send_symbol(int percent);
    int first_tone;
    int tones;
    int beams;
    bit started;
    for (int t = 0; t < SYMBOL_TONES; t++) begin
      written[t] = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        sum_i[t][a] = 0;
        sum_q[t][a] = 0;
      end
    end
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
          beams = stim.random_range(1, 6);
          for (int k = 0; k < beams; k++)
            beam_tone(t, chunk, 1'(stim.random32()), stim.random_range(0, 7), k == 0, k == beams - 1);
          if (stim.random_percent() < 10)
            idle(stim.random_range(1, 3));
        end
      if (!started)
        take_credit();
      chunk_end(chunk);
      for (int t = first_tone; t < first_tone + tones; t++) begin
        expected[t] = '0;
        if (written[t])
          for (int a = 0; a < ANTENNAS; a++) begin
            expected[t][32*a +: 16] = 16'(scale_sample(sum_i[t][a], symbol_shift[chunk]));
            expected[t][32*a + 16 +: 16] = 16'(scale_sample(sum_q[t][a], symbol_shift[chunk]));
          end
      end
      chunks_sent = chunk + 1;
    end
  endtask

  // antenna monitor
  int beat_tone = 0;
  int symbols_seen = 0;
  bit monitor_on = 0;
  bit held = 0;
  bit [513:0] held_beat;

  // outputs are ignored while rst_n is low
  always @(posedge core_clk) begin
    if (held && rst_n && (!ant_valid || {ant_last, ant_valid, ant_data} != held_beat))
      fail("ant: beat changed or withdrawn while ready was low");
    held = rst_n && ant_valid && !ant_ready && monitor_on;
    held_beat = {ant_last, ant_valid, ant_data};
    if (rst_n && ant_valid && ant_ready) begin
      if (!monitor_on)
        fail("ant: a beat with no symbol sent");
      else if (beat_tone >= CHUNK_TONES * chunks_sent)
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
          fail($sformatf("ant: last is %0d on tone %0d", ant_last, beat_tone));
        beat_tone++;
        if (beat_tone == SYMBOL_TONES) begin
          beat_tone = 0;
          symbols_seen++;
        end
      end
    end
    ant_ready <= stim.random_percent() < 70;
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
      monitor_on = 1;
      chunks_sent = 0;
      send_symbol(round == 0 ? 3 : 30);
      expect_symbol(round + 1);
      monitor_on = 0;
    end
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
    monitor_on = 1;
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
    monitor_on = 1;
    send_symbol(30);
    expect_symbol(2);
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(20);
    if (failures == 0) begin
      $display("test %s: %0d symbols checked", test_name, symbols_seen);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
