module bsx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bsx_model::*;

  localparam int GUARD = 32;
  localparam int APB_WAIT_LIMIT = 4000;
  localparam int MAX_FAILURES = 10;
  localparam int PRB_CYCLES_LIMIT = 164;
  localparam int MBIST_CYCLES_LIMIT = 25000;
  localparam int MARCH_CYCLES = 20480;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B5E0001;

  localparam bit [11:0] ADDR_CONFIG = 12'h000;
  localparam bit [11:0] ADDR_IDLE_TIMEOUT = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COMMIT = 12'h00C;
  localparam bit [11:0] ADDR_STAGE = 12'h040;
  localparam bit [11:0] ADDR_CNT_BAD_PACKET = 12'h100;
  localparam bit [11:0] ADDR_CNT_TRUNCATED = 12'h104;
  localparam bit [11:0] ADDR_CNT_ORDER = 12'h108;
  localparam bit [11:0] ADDR_CNT_RANGE = 12'h10C;
  localparam bit [11:0] ADDR_CNT_LATE = 12'h110;
  localparam bit [11:0] ADDR_CNT_TIMEOUT = 12'h114;
  localparam bit [11:0] ADDR_CORE_STATUS = 12'h118;

  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;

  // pins
  logic core_clk = 0;
  logic apb_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  wire tdo_en;

  logic [63:0] fh_tdata = '0;
  logic [7:0] fh_tkeep = '0;
  logic fh_tlast = 0;
  logic fh_tvalid = 0;
  wire fh_tready;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [511:0] ant0_data;
  wire [511:0] ant1_data;
  wire [511:0] ant2_data;
  wire [511:0] ant3_data;
  wire ant0_valid;
  wire ant1_valid;
  wire ant2_valid;
  wire ant3_valid;
  wire ant0_last;
  wire ant1_last;
  wire ant2_last;
  wire ant3_last;
  logic ant_ready [PARTS];

  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  bsx_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .fh_tdata    (fh_tdata),
    .fh_tkeep    (fh_tkeep),
    .fh_tlast    (fh_tlast),
    .fh_tvalid   (fh_tvalid),
    .fh_tready   (fh_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ant0_data   (ant0_data),
    .ant0_valid  (ant0_valid),
    .ant0_last   (ant0_last),
    .ant0_ready  (ant_ready[0]),
    .ant1_data   (ant1_data),
    .ant1_valid  (ant1_valid),
    .ant1_last   (ant1_last),
    .ant1_ready  (ant_ready[1]),
    .ant2_data   (ant2_data),
    .ant2_valid  (ant2_valid),
    .ant2_last   (ant2_last),
    .ant2_ready  (ant_ready[2]),
    .ant3_data   (ant3_data),
    .ant3_valid  (ant3_valid),
    .ant3_last   (ant3_last),
    .ant3_ready  (ant_ready[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  wire [511:0] ant_data [PARTS];
  wire ant_valid [PARTS];
  wire ant_last [PARTS];

  assign ant_data[0] = ant0_data;
  assign ant_data[1] = ant1_data;
  assign ant_data[2] = ant2_data;
  assign ant_data[3] = ant3_data;
  assign ant_valid[0] = ant0_valid;
  assign ant_valid[1] = ant1_valid;
  assign ant_valid[2] = ant2_valid;
  assign ant_valid[3] = ant3_valid;
  assign ant_last[0] = ant0_last;
  assign ant_last[1] = ant1_last;
  assign ant_last[2] = ant2_last;
  assign ant_last[3] = ant3_last;

  bsx_reference model = new();
  stimulus stim = new();
  string test_name = "workload";
  int failures = 0;
  int symbols_seen [PARTS];
  longint cycle = 0;

  // clocks
  real core_period = 0.7407;
  bit tck_running = 1;
  bit tck_stop_high = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always #2.5 apb_clk = ~apb_clk;

  initial forever begin
    #10;
    if (tck_running)
      tck = ~tck;
    else if (!tck_stop_high)
      tck = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  int tck_edges = 0;

  always @(posedge tck)
    tck_edges <= tck_edges + 1;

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

  task automatic finish_run();
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
    while (stim.problems.size() > 0)
      fail(stim.problems.pop_front());
    if (!monitors_idle())
      fail("antenna beats left that match no tone of the model");
    if (failures == 0) begin
      $display("test %s: %0d symbols checked on every antenna stream", test_name, symbols_seen[0]);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // fronthaul driver
  packet_t tx_packet;
  int tx_position = 0;
  bit tx_loaded = 0;
  bit in_packet = 0;
  int tx_valid_gap_pct = 0;
  int tx_stall_pct = 0;
  int tx_stall = 0;
  longint idle_count = 0;
  int packets_sent = 0;
  longint fh_beats = 0;
  bit core_reset_active = 0;
  int core_reset_cycles = 0;

  // After a core reset the parser discards beats through the first fh_tlast, and the
  // grid is empty, so no antenna beat can exist before a later beat has been taken.
  bit fh_tlast_since_reset = 0;
  bit fh_payload_since_reset = 0;
  bit timeout_fired = 0;

  function automatic bit timeout_near();
    if (!model.timeout_armed() && !timeout_fired)
      return 0;
    return idle_count >= model.idle_timeout - GUARD && idle_count <= model.idle_timeout + GUARD;
  endfunction

  function automatic void present_beat();
    bit [63:0] data;
    bit [7:0] keep;
    int remaining;
    remaining = tx_packet.size() - tx_position;
    data = {stim.random32(), stim.random32()};
    keep = '0;
    for (int i = 0; i < 8; i++)
      if (i < remaining) begin
        data[8*i +: 8] = tx_packet[tx_position + i];
        keep[i] = 1;
      end
    fh_tdata <= data;
    fh_tkeep <= keep;
    fh_tlast <= remaining <= 8;
    fh_tvalid <= 1;
  endfunction

  // The idle count follows the pins: between packets, tready high and tvalid low.
  // No packet starts within GUARD cycles of the timeout, so that the model and the
  // parser, a few cycles behind the pins, agree on which side of it the packet falls.
  // While core_rst_n is low, fh_tready is ignored and a beat on offer stays on offer.
  always @(posedge core_clk) begin
    bit accepted;
    accepted = core_rst_n && fh_tvalid && fh_tready;
    if (accepted) begin
      if (fh_tlast_since_reset)
        fh_payload_since_reset = 1;
      if (fh_tlast)
        fh_tlast_since_reset = 1;
      fh_beats++;
      idle_count = 0;
      timeout_fired = 0;
      tx_position += 8;
      if (fh_tlast) begin
        model.packet(tx_packet);
        packets_sent++;
        in_packet = 0;
        tx_loaded = 0;
      end
      else
        in_packet = 1;
    end
    else if (core_rst_n && !in_packet && !fh_tvalid && fh_tready) begin
      idle_count++;
      if (model.timeout_armed() && idle_count == longint'(model.idle_timeout)) begin
        model.timeout_expired();
        timeout_fired = 1;
      end
    end

    if (!(fh_tvalid && !accepted)) begin
      fh_tvalid <= 0;
      if (tx_stall > 0)
        tx_stall--;
      else if (tx_loaded) begin
        // a long stall inside a packet runs the unpackers dry between two records
        if (in_packet && tx_stall_pct > 0 && stim.random_percent() < tx_stall_pct)
          tx_stall = stim.random_range(1, 80);
        else if (!(in_packet && stim.random_percent() < tx_valid_gap_pct))
          present_beat();
      end
      else if (stim.tx_queue.size() > 0) begin
        if (stim.tx_gap_queue[0] > 0)
          stim.tx_gap_queue[0]--;
        else if (!timeout_near()) begin
          tx_packet = stim.tx_queue.pop_front();
          void'(stim.tx_gap_queue.pop_front());
          tx_position = 0;
          tx_loaded = 1;
          present_beat();
        end
      end
    end
  end

  // Reset behaviour is checked only in resets that the bench applies after power-up,
  // when the state before the pin fell is known.
  always @(posedge core_clk) begin
    if (core_reset_active) begin
      core_reset_cycles++;
      if (core_reset_cycles > 8 && fh_tready)
        fail("fh_tready high during core reset");
    end
    else
      core_reset_cycles = 0;
  end

  // Each internal reset releases on the fourth or fifth edge of its clock after the pin
  // rises, so no port may take a transfer on the first four edges after the pin.
  int core_release_edges = 4;
  int apb_release_edges = 4;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_release_edges = 0;
    else if (core_release_edges < 4) begin
      core_release_edges++;
      if (fh_tready !== 1'b0)
        fail($sformatf("fh_tready %b on edge %0d after core_rst_n rose", fh_tready, core_release_edges));
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_release_edges = 0;
    else if (apb_release_edges < 4) begin
      apb_release_edges++;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb: pready %b on edge %0d after apb_rst_n rose", apb_pready, apb_release_edges));
    end
  end

  // antenna monitors
  // ready patterns, one a stream
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;      // high in ready_pct percent of cycles
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;      // alternating every cycle
  localparam int READY_STALL = 4;       // low for 300 to 800 cycles, longer than a chunk takes at full
                                        // rate, then high for 30 to 300
  localparam int READY_BOUNDARY = 5;    // high, but low for 0 to 3 cycles when the beat ending a chunk
                                        // or carrying last is next, and for 1 to 4 after it is taken
  localparam int READY_UNTIL = 6;       // random until tone ready_stop_tone is next, then low
  int ready_mode [PARTS];
  int ready_pct [PARTS];
  int ready_left [PARTS];
  int ready_stop_tone [PARTS];
  int boundary_hold [PARTS];
  int boundary_after [PARTS];
  int stall_run [PARTS];
  int stream_tone [PARTS];
  int monitor_tone [PARTS];
  bit monitor_switched [PARTS];
  int monitor_old_prb [PARTS];
  longint beats_seen [PARTS];
  longint symbol_end_cycle[$];
  bit held_stalled [PARTS];
  bit [511:0] held_data [PARTS];
  bit held_last [PARTS];

  initial
    for (int p = 0; p < PARTS; p++) begin
      ant_ready[p] = 1;
      ready_mode[p] = 0;
      ready_pct[p] = 100;
      ready_left[p] = 0;
      ready_stop_tone[p] = -1;
      boundary_hold[p] = 0;
      boundary_after[p] = 0;
      stall_run[p] = 0;
      stream_tone[p] = 0;
      monitor_tone[p] = 0;
      monitor_switched[p] = 0;
      monitor_old_prb[p] = -1;
      symbols_seen[p] = 0;
      beats_seen[p] = 0;
      held_stalled[p] = 0;
      held_data[p] = '0;
      held_last[p] = 0;
    end

  function automatic string first_difference(beat_t seen, beat_t expected);
    for (int a = 0; a < ANTENNAS; a++)
      if (seen[32*a +: 32] != expected[32*a +: 32])
        return $sformatf("antenna %0d I %0d Q %0d, expected I %0d Q %0d", a,
                         $signed(seen[32*a +: 16]), $signed(seen[32*a + 16 +: 16]),
                         $signed(expected[32*a +: 16]), $signed(expected[32*a + 16 +: 16]));
    return "no difference";
  endfunction

  // Beats wait here until the model has settled their tone, since a chunk can leave
  // before the packet that completes it has been taken whole.
  beat_t observed_data [PARTS][$];
  bit observed_last [PARTS][$];
  longint observed_cycle [PARTS][$];

  function automatic void check_beat(int p, beat_t seen, bit last);
    symbol_record record;
    beat_t expected;
    beat_t alternative;
    int tone;
    int prb_key;
    record = model.expected_queue[p][0];
    tone = monitor_tone[p];
    expected = record.expected(p, tone);
    prb_key = record.number * CARRIER_PRBS + tone / TONES_PER_PRB;
    if (record.alternative_at(p, tone, alternative) && alternative != expected) begin
      if (seen == expected) begin
        if (monitor_switched[p])
          fail($sformatf("ant%0d symbol %0d tone %0d: old weights after the commit landed", p, record.number, tone));
        monitor_old_prb[p] = prb_key;
      end
      else if (seen == alternative) begin
        if (monitor_old_prb[p] == prb_key)
          fail($sformatf("ant%0d symbol %0d tone %0d: commit landed inside a PRB", p, record.number, tone));
        monitor_switched[p] = 1;
      end
      else
        fail($sformatf("ant%0d symbol %0d tone %0d: %s", p, record.number, tone,
                       first_difference(seen, expected)));
    end
    else if (seen != expected)
      fail($sformatf("ant%0d symbol %0d tone %0d: %s", p, record.number, tone, first_difference(seen, expected)));
    if (last != (tone == SYMBOL_TONES - 1))
      fail($sformatf("ant%0d symbol %0d tone %0d: last is %0d", p, record.number, tone, last));
    if (tone == SYMBOL_TONES - 1) begin
      void'(model.expected_queue[p].pop_front());
      monitor_tone[p] = 0;
      symbols_seen[p]++;
      if (p == 0)
        symbol_end_cycle.push_back(cycle);
    end
    else
      monitor_tone[p] = tone + 1;
  endfunction

  function automatic void check_observed(int p);
    while (observed_data[p].size() > 0) begin
      if (model.expected_queue[p].size() == 0)
        break;
      if (monitor_tone[p] >= model.expected_queue[p][0].settled)
        break;
      check_beat(p, observed_data[p].pop_front(), observed_last[p].pop_front());
      void'(observed_cycle[p].pop_front());
    end
    if (observed_cycle[p].size() > 0 && cycle - observed_cycle[p][0] > 200000) begin
      fail($sformatf("ant%0d: a beat matches no tone of the model", p));
      observed_data[p].delete();
      observed_last[p].delete();
      observed_cycle[p].delete();
    end
  endfunction

  function automatic void monitors_reset();
    fh_tlast_since_reset = 0;
    fh_payload_since_reset = 0;
    for (int p = 0; p < PARTS; p++) begin
      monitor_tone[p] = 0;
      stream_tone[p] = 0;
      observed_data[p].delete();
      observed_last[p].delete();
      observed_cycle[p].delete();
    end
  endfunction

  function automatic bit monitors_idle();
    for (int p = 0; p < PARTS; p++)
      if (observed_data[p].size() > 0)
        return 0;
    return 1;
  endfunction

  // the last beat of a chunk: tone 255 of a full chunk, and the symbol's last tone
  function automatic bit chunk_boundary(int tone);
    return tone % 256 == 255 || tone == SYMBOL_TONES - 1;
  endfunction

  // Beside the model's tone-by-tone check, each stream is counted as it leaves:
  // stream_tone is the place in its symbol of the next beat, so last comes on beat 3,276
  // and only there. Once a chunk's first beat is taken the chunk leaves at full rate, so
  // valid stays high until its last beat. After a core reset no beat is offered before
  // the fronthaul has carried a beat past the discarded packet.
  for (genvar p = 0; p < PARTS; p++) begin : g_monitor
    always @(posedge core_clk) begin
      bit accepted;
      bit was_boundary;
      accepted = core_rst_n && ant_valid[p] && ant_ready[p];
      was_boundary = chunk_boundary(stream_tone[p]);
      if (core_rst_n && ant_valid[p] && !fh_payload_since_reset)
        fail($sformatf("ant%0d: valid after a core reset before any fronthaul data was taken", p));
      if (core_rst_n && !ant_valid[p] && stream_tone[p] % 256 != 0)
        fail($sformatf("ant%0d: no beat offered for tone %0d, inside a chunk that has started", p, stream_tone[p]));
      if (accepted) begin
        beats_seen[p]++;
        observed_data[p].push_back(ant_data[p]);
        observed_last[p].push_back(ant_last[p]);
        observed_cycle[p].push_back(cycle);
        if (ant_last[p] != (stream_tone[p] == SYMBOL_TONES - 1))
          fail($sformatf("ant%0d: last is %0d on beat %0d of a symbol", p, ant_last[p], stream_tone[p] + 1));
        stream_tone[p] = ant_last[p] ? 0 : (stream_tone[p] + 1) % SYMBOL_TONES;
      end
      check_observed(p);
      if (held_stalled[p] && core_rst_n)
        if (!ant_valid[p] || ant_data[p] != held_data[p] || ant_last[p] != held_last[p])
          fail($sformatf("ant%0d: beat changed or withdrawn while ready was low", p));
      if (core_reset_active && core_reset_cycles > 8 && ant_valid[p])
        fail($sformatf("ant%0d: valid during core reset", p));
      held_stalled[p] = core_rst_n && ant_valid[p] && !ant_ready[p];
      held_data[p] = ant_data[p];
      held_last[p] = ant_last[p];
      stall_run[p] = held_stalled[p] ? stall_run[p] + 1 : 0;

      // ready for the next cycle; stream_tone is now the next beat to be taken
      if (ready_mode[p] == READY_UNTIL && accepted && stream_tone[p] == ready_stop_tone[p])
        ready_mode[p] = READY_LOW;
      case (ready_mode[p])
        READY_RANDOM, READY_UNTIL: ant_ready[p] <= stim.random_percent() < ready_pct[p];
        READY_LOW: ant_ready[p] <= 0;
        READY_TOGGLE: ant_ready[p] <= !ant_ready[p];
        READY_STALL: begin
          if (ready_left[p] == 0) begin
            ready_left[p] = ant_ready[p] ? stim.random_range(300, 800) : stim.random_range(30, 300);
            ant_ready[p] <= !ant_ready[p];
          end
          else
            ready_left[p]--;
        end
        READY_BOUNDARY: begin
          if (accepted && was_boundary)
            boundary_after[p] = stim.random_range(1, 4);
          if (accepted && chunk_boundary(stream_tone[p]))
            boundary_hold[p] = stim.random_range(0, 3);
          if (boundary_after[p] > 0) begin
            ant_ready[p] <= 0;
            boundary_after[p]--;
          end
          else if (boundary_hold[p] > 0) begin
            ant_ready[p] <= 0;
            boundary_hold[p]--;
          end
          else
            ant_ready[p] <= 1;
        end
        default: ant_ready[p] <= 1;
      endcase
    end
  end

  // waits until every stream has waited on ready low for twelve cycles, that is until
  // each output slice holds beats that its drain has pushed behind the one offered
  task automatic wait_all_stalled(int limit, string what);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all = 1;
      for (int p = 0; p < PARTS; p++)
        if (stall_run[p] < 12)
          all = 0;
    end while (!all && waited < limit);
    if (!all)
      fail($sformatf("%s: the streams never all waited on ready (tones %0d %0d %0d %0d next)", what,
                     stream_tone[0], stream_tone[1], stream_tone[2], stream_tone[3]));
  endtask

  // APB master, one process for every transfer so that callers stay small
  int apb_requests = 0;
  int apb_served = 0;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [3:0] request_strobe;
  bit [31:0] response_data;
  bit response_error;

  initial forever begin
    int waited;
    wait (apb_requests != apb_served);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request_write;
    apb_paddr <= request_address;
    apb_pwdata <= request_data;
    apb_pstrb <= request_write ? request_strobe : 4'b0000;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!(apb_rst_n && apb_pready) && waited < APB_WAIT_LIMIT);
    if (!(apb_rst_n && apb_pready))
      fail($sformatf("apb: no pready at 0x%03h", request_address));
    response_data = apb_prdata;
    response_error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_served++;
  end

  // called just after an apb_clk edge, the setup phase is the next cycle
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              input bit [3:0] strobe, output bit [31:0] read_data, output bit error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    apb_requests++;
    wait (apb_served == apb_requests);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    @(posedge apb_clk);
    apb_transfer(1, address, data, 4'b1111, ignored, error);
    if (error)
      fail($sformatf("apb: pslverr on write to 0x%03h", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    @(posedge apb_clk);
    apb_transfer(0, address, 0, 4'b0000, data, error);
    if (error)
      fail($sformatf("apb: pslverr on read of 0x%03h", address));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value)
      fail($sformatf("apb: %s reads 0x%08h, expected 0x%08h", what, data & mask, value));
  endtask

  task automatic wait_status_clear(bit [31:0] mask, int limit, string what);
    bit [31:0] data;
    int tries;
    tries = 0;
    apb_read(ADDR_STATUS, data);
    while ((data & mask) != 0) begin
      tries++;
      if (tries > limit) begin
        fail($sformatf("apb: %s still set", what));
        return;
      end
      apb_read(ADDR_STATUS, data);
    end
  endtask

  task automatic wait_commit_idle();
    wait_status_clear(32'h1, 20000, "STATUS.commit_busy");
  endtask

  task automatic set_out_shift(int value);
    apb_write(ADDR_CONFIG, value);
    wait_status_clear(32'h8, 2000, "STATUS.config_pending");
    model.out_shift_field = value;
  endtask

  task automatic set_idle_timeout(int value);
    apb_write(ADDR_IDLE_TIMEOUT, value);
    wait_status_clear(32'h8, 2000, "STATUS.config_pending");
    model.idle_timeout = value;
  endtask

  // the stage registers are written back to back, so a commit meets the previous one's handshake
  task automatic commit_column(int part, bit set, int beam, column_t column);
    @(posedge apb_clk);
    commit_column_now(part, set, beam, column);
  endtask

  // the same, with the first setup phase in the current cycle
  task automatic commit_column_now(int part, bit set, int beam, column_t column);
    bit [31:0] ignored;
    bit error;
    for (int i = 0; i < 10; i++) begin
      apb_transfer(1, ADDR_STAGE + 12'(4 * i), column[32*i +: 32], 4'b1111, ignored, error);
      if (error)
        fail("apb: pslverr on a stage write");
    end
    apb_transfer(1, ADDR_COMMIT, {22'b0, 2'(part), set, 7'(beam)}, 4'b1111, ignored, error);
    if (error)
      fail("apb: pslverr on a commit write");
  endtask

  task automatic commit_repeat(int part, bit set, int beam);
    bit [31:0] ignored;
    bit error;
    @(posedge apb_clk);
    apb_transfer(1, ADDR_COMMIT, {22'b0, 2'(part), set, 7'(beam)}, 4'b1111, ignored, error);
    if (error)
      fail("apb: pslverr on a commit write");
  endtask

  function automatic int unused_beam(bit set);
    bit used;
    for (int b = 0; b < BEAMS; b++) begin
      used = 0;
      foreach (stim.beam_pool[set][i])
        if (stim.beam_pool[set][i] == b)
          used = 1;
      if (!used)
        return b;
    end
    return 0;
  endfunction

  task automatic load_pool(bit set);
    column_t column;
    for (int i = 0; i < stim.beam_pool[set].size(); i++)
      for (int p = 0; p < PARTS; p++) begin
        column = stim.random_column();
        commit_column(p, set, stim.beam_pool[set][i], column);
        model.commit(p, set, stim.beam_pool[set][i], column);
      end
    wait_commit_idle();
  endtask


  // core-backed reads back to back, each setup phase in the cycle after the previous access,
  // so that a read meets the acknowledge of the one before it still high
  task automatic check_counters();
    string names [7] = '{"CNT_BAD_PACKET", "CNT_TRUNCATED", "CNT_ORDER", "CNT_RANGE", "CNT_LATE",
                         "CNT_TIMEOUT", "CORE_STATUS"};
    bit [31:0] expected [7];
    bit [31:0] data;
    bit error;
    expected = '{model.cnt_bad_packet, model.cnt_truncated, model.cnt_order, model.cnt_range,
                 model.cnt_late, model.cnt_timeout, {28'b0, 1'b1, 1'b0, model.symbol_open, 1'b1}};
    @(posedge apb_clk);
    for (int i = 0; i < 7; i++) begin
      apb_transfer(0, ADDR_CNT_BAD_PACKET + 12'(4 * i), 0, 4'b0000, data, error);
      if (error || data != expected[i])
        fail($sformatf("apb: %s reads 0x%08h (pslverr %0d), expected 0x%08h", names[i], data, error, expected[i]));
    end
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (stim.tx_queue.size() != 0 || tx_loaded) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("fronthaul: packets not taken in time");
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (model.pending_symbols() != 0 || !monitors_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("antenna streams: %0d symbols still expected", model.pending_symbols()));
        return;
      end
    end
  endtask

  task automatic wait_engine_idle();
    bit [31:0] data;
    int tries;
    tries = 0;
    apb_read(ADDR_CORE_STATUS, data);
    while (!data[0]) begin
      tries++;
      if (tries > 200) begin
        fail("CORE_STATUS.engine_idle never set");
        return;
      end
      apb_read(ADDR_CORE_STATUS, data);
    end
  endtask

  task automatic wait_symbols_closed(int count, int limit);
    int waited;
    waited = 0;
    while (model.symbols_closed < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("model: symbol %0d never closed", count));
        return;
      end
    end
  endtask

  // TAP
  longint update_cycle = 0;

  // TAP controller followed from the pins
  typedef enum bit [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms_value);
    case (state)
      TAP_RESET:      return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo_en is checked just after every falling edge of tck and again at the rising edge,
  // from the first release of trst_n on
  tap_state_t tap_state = TAP_RESET;
  bit tap_checking = 0;
  int tap_state_checks [2][16];
  realtime tck_fell = 0;
  realtime trst_fell = 0;
  realtime enable_changed = 0;
  realtime tdo_changed = 0;
  realtime tap_checked = 0;

  initial begin
    wait (trst_n === 1'b1);
    tap_checked = $realtime;
    tap_checking = 1;
  end

  always @(tdo_en)
    enable_changed = $realtime;

  always @(tdo)
    tdo_changed = $realtime;

  function automatic void check_tdo_en(int point);
    bit expected;
    string when;
    when = point == 0 ? "after the falling edge" : "at the rising edge";
    expected = tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
    if (tdo_en !== expected)
      fail($sformatf("tap: tdo_en %b %s in %s, expected %b", tdo_en, when, tap_state.name(), expected));
    if (!expected && tdo !== 1'b0)
      fail($sformatf("tap: tdo %b %s in %s, expected 0 outside Shift-IR and Shift-DR", tdo, when, tap_state.name()));
    if (enable_changed > tap_checked && enable_changed != tck_fell && enable_changed != trst_fell)
      fail($sformatf("tap: tdo_en changed at %0.3f ns, away from a falling edge of tck", enable_changed));
    if (tdo_changed > tap_checked && tdo_changed != tck_fell && tdo_changed != trst_fell)
      fail($sformatf("tap: tdo changed at %0.3f ns, away from a falling edge of tck", tdo_changed));
    tap_checked = $realtime;
    tap_state_checks[point][tap_state]++;
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end
    else begin
      if (tap_checking)
        check_tdo_en(1);
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    tck_fell = $realtime;
    #1;
    if (tap_checking && trst_n)
      check_tdo_en(0);
  end

  always @(negedge trst_n) begin
    trst_fell = $realtime;
    #0.001;
    if (tap_checking && (tdo_en !== 1'b0 || tdo !== 1'b0))
      fail($sformatf("tap: tdo_en %b and tdo %b 1 ps after trst_n fell in %s, expected both low",
                     tdo_en, tdo, tap_state.name()));
  end

  // one process shifts every TAP sequence; TMS and TDI change on the falling edge
  int tap_requests = 0;
  int tap_served = 0;
  int tap_length;
  int tap_mark;
  bit [127:0] tap_tms;
  bit [127:0] tap_tdi;
  bit [127:0] tap_tdo;
  logic [127:0] tap_tdo_fall;
  logic [127:0] tap_enable_fall;
  logic [127:0] tap_enable_rise;

  initial forever begin
    wait (tap_requests != tap_served);
    for (int i = 0; i < tap_length; i++) begin
      @(negedge tck);
      tms = tap_tms[i];
      tdi = tap_tdi[i];
      #1;
      tap_tdo_fall[i] = tdo;
      tap_enable_fall[i] = tdo_en;
      @(posedge tck);
      tap_tdo[i] = tdo;
      tap_enable_rise[i] = tdo_en;
      if (!trst_n)
        fail("tap: tdo sampled while trst_n is low");
      if (i == tap_mark)
        update_cycle = cycle;
    end
    tap_served++;
  end

  task automatic tap_sequence(int length, bit [127:0] tms_bits, bit [127:0] tdi_bits, int mark,
                              output bit [127:0] tdo_bits);
    tap_length = length;
    tap_tms = tms_bits;
    tap_tdi = tdi_bits;
    tap_mark = mark;
    tap_requests++;
    wait (tap_served == tap_requests);
    tdo_bits = tap_tdo;
  endtask

  // from Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[0] = 1;
    for (int i = 0; i < length; i++)
      tdi_bits[3 + i] = data_in[i];
    tms_bits[2 + length] = 1;
    tms_bits[3 + length] = 1;
    tap_sequence(length + 5, tms_bits, tdi_bits, length + 3, tdo_bits);
    for (int i = 0; i < 64; i++)
      data_out[i] = i < length ? tdo_bits[3 + i] : 1'b0;
    if (tdo_bits[length + 4] !== 1'b0)
      fail("tap: tdo not low outside shift");
  endtask

  task automatic tap_ir(bit [3:0] code);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[0] = 1;
    tms_bits[1] = 1;
    for (int i = 0; i < 4; i++)
      tdi_bits[4 + i] = code[i];
    tms_bits[7] = 1;
    tms_bits[8] = 1;
    tap_sequence(10, tms_bits, tdi_bits, -1, tdo_bits);
    if (tdo_bits[7:4] != 4'b0001)
      fail($sformatf("tap: instruction capture 0x%0h", tdo_bits[7:4]));
  endtask

  // a DR scan that leaves Shift-DR after split bits and waits pause cycles in Pause-DR.
  // With split 0 it goes from Capture-DR straight to Exit1-DR, and with split equal to
  // length it leaves from Exit2-DR to Update-DR. tdo must stay low outside Shift-DR.
  task automatic tap_dr_paused(int length, int split, int pause, bit [63:0] data_in,
                               output bit [63:0] data_out);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    bit [127:0] quiet;
    int shift_cycle [64];
    int j;
    tms_bits = '0;
    tdi_bits = '0;
    quiet = '0;
    tms_bits[0] = 1;
    j = 3;
    for (int i = 0; i <= length; i++) begin
      if (i == split) begin
        tms_bits[j - 1] = 1;
        quiet[j] = 1;
        j++;
        for (int k = 0; k < pause; k++) begin
          quiet[j] = 1;
          tms_bits[j] = k == pause - 1;
          j++;
        end
        quiet[j] = 1;
        tms_bits[j] = split == length;
        j++;
      end
      if (i < length) begin
        tdi_bits[j] = data_in[i];
        shift_cycle[i] = j;
        j++;
      end
    end
    if (split < length) begin
      tms_bits[j - 1] = 1;
      tms_bits[j] = 1;
      quiet[j] = 1;
      j++;
    end
    quiet[j] = 1;
    tap_sequence(j + 1, tms_bits, tdi_bits, j - 1, tdo_bits);
    for (int i = 0; i < 64; i++)
      data_out[i] = i < length ? tdo_bits[shift_cycle[i]] : 1'b0;
    for (int k = 0; k <= j; k++)
      if (quiet[k] && tdo_bits[k] !== 1'b0)
        fail($sformatf("tap: tdo high outside Shift-DR, cycle %0d of a paused scan", k));
  endtask

  // an IR scan of two bits, Pause-IR, two more bits, and Pause-IR again before Update-IR
  task automatic tap_ir_paused(bit [3:0] code);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[0] = 1;
    tms_bits[1] = 1;
    tdi_bits[4] = code[0];
    tdi_bits[5] = code[1];
    tms_bits[5] = 1;
    tms_bits[8] = 1;
    tdi_bits[10] = code[2];
    tdi_bits[11] = code[3];
    tms_bits[11] = 1;
    tms_bits[13] = 1;
    tms_bits[14] = 1;
    tap_sequence(16, tms_bits, tdi_bits, -1, tdo_bits);
    if ({tdo_bits[11:10], tdo_bits[5:4]} != 4'b0001)
      fail($sformatf("tap: instruction capture 0x%0h in a paused IR scan", {tdo_bits[11:10], tdo_bits[5:4]}));
    if ({tdo_bits[9:6], tdo_bits[15:12]} != 0)
      fail("tap: tdo high outside Shift-IR");
  endtask

  // from Capture-IR straight to Exit1-IR and Update-IR, which loads the captured 0001 (IDCODE)
  task automatic tap_ir_capture_only();
    bit [127:0] tdo_bits;
    tap_sequence(6, 128'b011011, '0, -1, tdo_bits);
  endtask

  // one tck cycle
  task automatic tap_step(bit tms_value, bit tdi_value);
    bit [127:0] tdo_bits;
    tap_sequence(1, {127'b0, tms_value}, {127'b0, tdi_value}, -1, tdo_bits);
  endtask

  // an IR scan from Run-Test/Idle that returns on the rising edge into Update-IR
  task automatic tap_ir_to_update(bit [3:0] code);
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    tdi_bits = '0;
    for (int i = 0; i < 4; i++)
      tdi_bits[4 + i] = code[i];
    tap_sequence(9, 128'b110000011, tdi_bits, -1, tdo_bits);
    if (tdo_bits[7:4] != 4'b0001)
      fail($sformatf("tap: instruction capture 0x%0h", tdo_bits[7:4]));
  endtask

  // A DR scan from Run-Test/Idle, Update-IR or Update-DR that returns on the rising edge
  // into Update-DR. A DR scan has the same TMS from all three.
  task automatic tap_dr_to_update(int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[0] = 1;
    for (int i = 0; i < length; i++)
      tdi_bits[3 + i] = data_in[i];
    tms_bits[2 + length] = 1;
    tms_bits[3 + length] = 1;
    tap_sequence(length + 4, tms_bits, tdi_bits, length + 3, tdo_bits);
    for (int i = 0; i < 64; i++)
      data_out[i] = i < length ? tdo_bits[3 + i] : 1'b0;
  endtask

  // tdo_en of the last sequence in each cycle, after the falling edge and at the rising edge,
  // with tdo held over the same cycle
  task automatic expect_enable(int length, bit [127:0] expected, string what);
    for (int i = 0; i < length; i++) begin
      if (tap_enable_fall[i] !== expected[i] || tap_enable_rise[i] !== expected[i])
        fail($sformatf("tap: tdo_en %b after the falling edge and %b at the rising edge in cycle %0d of %s, expected %b",
                       tap_enable_fall[i], tap_enable_rise[i], i, what, expected[i]));
      if (tap_tdo_fall[i] !== tap_tdo[i])
        fail($sformatf("tap: tdo %b after the falling edge and %b at the rising edge in cycle %0d of %s",
                       tap_tdo_fall[i], tap_tdo[i], i, what));
      if (!expected[i] && tap_tdo[i] !== 1'b0)
        fail($sformatf("tap: tdo high with tdo_en low in cycle %0d of %s", i, what));
    end
  endtask

  // TMS is high while trst_n rises and falls to 0 half a period before the first rising edge
  task automatic tap_release_and_read_idcode(string when);
    bit [63:0] data_out;
    tms = 1;
    @(posedge tck);
    #5;
    trst_n = 1;
    @(negedge tck);
    tms = 0;
    @(posedge tck);
    tap_dr(32, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h %s", data_out[31:0], when));
  endtask

  task automatic mbist_control(bit start, bit [55:0] select);
    bit [63:0] data_out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(57, {7'b0, select, start}, data_out);
  endtask

  task automatic mbist_status(output bit done, output bit refused, output bit [55:0] fail_bits);
    bit [63:0] data_out;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(58, 0, data_out);
    done = data_out[0];
    refused = data_out[1];
    fail_bits = data_out[57:2];
  endtask

  // Run length is counted from the rising tck edge before Update-DR, which is half a tck
  // earlier than the update itself, to the cycle in which fh_tready returns.
  task automatic mbist_run(bit [55:0] select, bit [55:0] expected_fail, string what);
    longint start;
    longint length;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    int waited;
    mbist_control(1, select);
    start = update_cycle;
    waited = 0;
    while (fh_tready && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (fh_tready)
      fail($sformatf("mbist %s: fh_tready never fell", what));
    waited = 0;
    while (!fh_tready && waited < 2 * MBIST_CYCLES_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    length = cycle - start;
    $display("mbist %s: %0d core cycles", what, length);
    if (length > MBIST_CYCLES_LIMIT)
      fail($sformatf("mbist %s: %0d core cycles, limit %0d", what, length, MBIST_CYCLES_LIMIT));
    if (length < MARCH_CYCLES)
      fail($sformatf("mbist %s: %0d core cycles, shorter than March C- on 2048 words", what, length));
    mbist_status(done, refused, fail_bits);
    if (!done || refused || fail_bits != expected_fail)
      fail($sformatf("mbist %s: done %0d refused %0d fail 0x%014h, expected fail 0x%014h",
                     what, done, refused, fail_bits, expected_fail));
    mbist_control(0, select);
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    core_rst_n = 0;
    core_reset_active = 1;
    model.core_reset();
    monitors_reset();
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge core_clk);
    core_reset_active = 0;
  endtask

  // every pin low for at least eight rising edges of its own clock
  task automatic power_on();
    int waited;
    core_rst_n = 0;
    apb_rst_n = 0;
    trst_n = 0;
    tms = 1;
    repeat (10) @(posedge apb_clk);
    apb_rst_n <= 1;
    repeat (4) @(posedge core_clk);
    if (cycle < 8)
      fail("bench: core_rst_n released within eight core edges of power-up");
    core_rst_n <= 1;
    waited = 0;
    @(posedge core_clk);
    while (!fh_tready && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!fh_tready)
      fail("fh_tready never rose after reset");
    while (tck_edges < 8)
      @(posedge tck);

    // the parser drops everything up to the first tlast after a core reset
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);
    apb_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 0, "CONFIG after reset");
    apb_expect(ADDR_IDLE_TIMEOUT, 32'hFFFF_FFFF, 32'h0000FFFF, "IDLE_TIMEOUT after reset");
    apb_expect(ADDR_STATUS, 32'hF, 0, "STATUS after reset");
  endtask

  // runs



  task automatic full_symbol(bit set, int k_low, int k_high);
    stim.plan_clear();
    stim.plan_range(0, LAST_PRB, k_low, k_high);
    stim.queue_symbol(stim.new_identity(), set, 0);
  endtask

  // cycles_per_prb is the time from the last beat of the first symbol on ant0 to that of
  // the third, over 2 x 273 PRBs. It leaves out the first symbol's pipeline fill, and the
  // reorder buffer is already ahead of the broadcaster when the second symbol starts.
  task automatic run_workload();
    real per_prb;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    for (int s = 0; s < 3; s++)
      full_symbol(0, 13, 13);
    wait_drained(3 * 50000);
    if (symbol_end_cycle.size() >= 3) begin
      per_prb = real'(symbol_end_cycle[2] - symbol_end_cycle[0]) / (2.0 * CARRIER_PRBS);
      $display("symbol ends at cycles %0d %0d %0d", symbol_end_cycle[0], symbol_end_cycle[1], symbol_end_cycle[2]);
      $display("FIGURE cycles_per_prb %0.2f", per_prb);
    end
    else
      fail("workload: fewer than three symbols seen");
  endtask

  task automatic run_kvary();
    longint interval;
    stim.make_pool(0, 32);
    load_pool(0);
    set_out_shift(8);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    for (int s = 0; s < 2; s++) begin
      stim.plan_clear();
      for (int i = 0; i < CARRIER_PRBS; i++)
        stim.plan[i] = (i % 2 == 0) ? 1 : 25;
      stim.queue_symbol(stim.new_identity(), 0, 0);
    end
    // pairs around 13 keep the mean at 13, and one PRB of K = 1 fills the odd count
    stim.plan_clear();
    for (int i = 0; i < CARRIER_PRBS - 1; i += 2) begin
      stim.plan[i] = stim.random_range(7, 19);
      stim.plan[i + 1] = 26 - stim.plan[i];
    end
    stim.plan[LAST_PRB] = 1;
    for (int i = 0; i < 200; i++) begin
      int a;
      int b;
      int keep;
      a = stim.random_range(0, LAST_PRB - 1);
      b = stim.random_range(0, LAST_PRB - 1);
      keep = stim.plan[a];
      stim.plan[a] = stim.plan[b];
      stim.plan[b] = keep;
    end
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(3 * 50000);
    for (int s = 1; s < symbol_end_cycle.size(); s++) begin
      interval = symbol_end_cycle[s] - symbol_end_cycle[s - 1];
      $display("symbol %0d took %0d cycles", s, interval);
      if (interval > CARRIER_PRBS * PRB_CYCLES_LIMIT)
        fail($sformatf("kvary: symbol %0d took %0d cycles, limit %0d", s, interval, CARRIER_PRBS * PRB_CYCLES_LIMIT));
    end
    if (symbol_end_cycle.size() != 3)
      fail("kvary: three symbols expected");
  endtask

  task automatic run_kedge();
    column_t extreme;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(10);

    // every weight -512 - 512j in set 1, so the stage registers are written once
    for (int a = 0; a < ANTENNAS; a++)
      extreme[20*a +: 20] = {10'h200, 10'h200};
    commit_column(0, 1, 0, extreme);
    for (int p = 0; p < PARTS; p++)
      for (int b = 0; b < BEAMS; b++) begin
        if (p != 0 || b != 0)
          commit_repeat(p, 1, b);
        model.commit(p, 1, b, extreme);
      end
    wait_commit_idle();
    stim.make_pool(1, BEAMS);

    // K = 0, 1 and the whole pool; chunk 0 ends in K = 0 PRBs and chunk 1 has none active
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 15;
    stim.plan_clear();
    stim.plan[0] = 0;
    stim.plan[1] = 1;
    stim.plan[2] = 16;
    stim.plan_range(3, 14, 0, 3);
    stim.plan_range(15, 45, 0, 0);
    stim.plan_range(46, 50, 2, 2);
    stim.plan[LAST_PRB] = 1;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);

    // full scale: 128 beams at exponent 15 sum to exactly 2^40, which a 41-bit sum would wrap
    begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < BEAMS; k++)
        bsx_reference::accumulate(extreme, 0, -256, -256, 15, sum_i, sum_q);
      if (sum_i != 0 || sum_q != (longint'(1) <<< 40) || scale_sample(sum_q, 26) != 16384
          || scale_sample(sum_q, 25) != 32767 || scale_sample(-3, 1) != -1 || scale_sample(3, 1) != 2)
        fail("model: full-scale arithmetic is wrong");
    end
    stim.gen_exp_low = 15;
    stim.gen_exp_high = 15;
    for (int shift = 26; shift >= 24; shift--) begin
      set_out_shift(shift == 24 ? 31 : shift);
      if (shift == 24)
        apb_expect(ADDR_CONFIG, 32'h1F, 31, "CONFIG.out_shift above 26");
      stim.plan_clear();
      stim.begin_packet(stim.new_identity(), 0);
      stim.add_section(0, 3, 1, 2'b00);
      stim.gen_coef_mode = 1;
      stim.add_prb(1, BEAMS);
      stim.gen_coef_mode = 2;
      stim.add_prb(1, BEAMS);
      stim.gen_coef_mode = 0;
      stim.add_prb(1, BEAMS);
      stim.finish_packet(0);
      stim.begin_packet(stim.identity_next, 0);
      stim.add_section(LAST_PRB, 1, 1, 2'b00);
      stim.gen_coef_mode = 1;
      stim.add_prb(1, BEAMS);
      stim.gen_coef_mode = 0;
      stim.finish_packet(0);
      wait_drained(60000);
    end
  endtask

  task automatic run_backpressure();
    longint low_run;
    longint longest_low;
    int waited;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(6);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    tx_valid_gap_pct = 20;
    tx_stall_pct = 2;
    for (int p = 0; p < PARTS; p++) begin
      ready_mode[p] = 1;
      ready_pct[p] = 30 + 20 * p;
    end
    full_symbol(0, 1, 8);
    full_symbol(0, 1, 8);
    wait_drained(200000);

    // A different ready on each stream: toggling every cycle, falling on the beats that
    // end a chunk or carry last, low for stretches longer than a chunk takes to leave, so
    // that its credits stop the broadcaster and then the fronthaul, and random. A short
    // symbol goes first, so that its last beat meets the next symbol's first chunk.
    ready_mode[0] = READY_TOGGLE;
    ready_mode[1] = READY_BOUNDARY;
    ready_mode[2] = READY_STALL;
    ready_mode[3] = READY_RANDOM;
    ready_pct[3] = 50;
    stim.plan_clear();
    stim.plan_range(0, 30, 1, 8);
    stim.plan[LAST_PRB] = 3;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    full_symbol(0, 1, 8);
    low_run = 0;
    waited = 0;
    while (stim.tx_queue.size() != 0 || tx_loaded) begin
      @(posedge core_clk);
      if (fh_tvalid && !fh_tready)
        low_run++;
      if (++waited > 200000) begin
        fail("backpressure: packets not taken in time");
        break;
      end
    end
    $display("backpressure: fronthaul held for %0d cycles under the mixed ready patterns", low_run);
    wait_drained(200000);
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = 0;
    tx_valid_gap_pct = 0;
    tx_stall_pct = 0;

    // two sections of one symbol behind a long stall, with a short timeout
    set_idle_timeout(2000);
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = 2;
    stim.begin_packet(stim.new_identity(), 0);
    stim.add_section(0, 100, 0, 2'b00);
    for (int i = 0; i < 100; i++)
      stim.add_prb(0, 8);
    stim.finish_packet(0);
    stim.begin_packet(stim.identity_next, 0);
    stim.add_section(100, 173, 0, 2'b00);
    for (int i = 100; i < CARRIER_PRBS; i++)
      stim.add_prb(0, 8);
    stim.finish_packet(0);
    low_run = 0;
    longest_low = 0;
    waited = 0;
    while (longest_low < 4000 && waited < 60000) begin
      @(posedge core_clk);
      waited++;
      low_run = (!fh_tready && fh_tvalid) ? low_run + 1 : 0;
      if (low_run > longest_low)
        longest_low = low_run;
    end
    wait_cycles(2000);
    if (longest_low < 4000)
      fail("backpressure: the antenna stall never reached the fronthaul");
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = 0;
    wait_drained(100000);
  endtask

  task automatic run_partial();
    int cut;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(5);
    set_idle_timeout(3000);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 3;

    // closed by the timeout, then a late section of it
    stim.plan_clear();
    stim.plan_range(0, 59, 5, 5);
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_sent(20000);
    apb_expect(ADDR_CORE_STATUS, 32'hE, 32'hA, "CORE_STATUS while a symbol waits for its timeout");
    wait_symbols_closed(1, 20000);
    stim.plan_clear();
    stim.plan_range(60, 65, 3, 3);
    stim.queue_symbol(stim.identity_next, 0, 0);

    // a gap short of the timeout keeps the symbol open
    stim.plan_clear();
    stim.plan_range(0, 29, 4, 4);
    stim.queue_symbol(stim.new_identity(), 0, 0);
    stim.plan_clear();
    stim.plan_range(30, 39, 4, 4);
    stim.queue_symbol(stim.identity_next, 0, 3000 - 4 * GUARD);

    // another symbol's section closes it
    stim.plan_clear();
    stim.plan_range(100, 120, 2, 6);
    stim.plan[LAST_PRB] = 2;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);

    // a PRB cut in the first bytes of its seventh record aborts while every slot is full,
    // and a timeout of four cycles closes the symbol while the unpacker still holds records
    set_idle_timeout(4);
    stim.begin_packet(stim.new_identity(), 0);
    stim.add_section(0, 12, 0, 2'b00);
    for (int i = 0; i < 10; i++)
      stim.add_prb(0, 4);
    cut = stim.build.size() + 16 + 6 * 28 + 5;
    stim.add_prb(0, 8);
    while (stim.build.size() > cut)
      void'(stim.build.pop_back());
    stim.finish_packet(0);
    wait_sent(20000);
    wait_symbols_closed(model.symbols_closed + 1, 20000);
    wait_drained(60000);
  endtask

  task automatic run_commit();
    column_t column;
    stim.make_pool(0, 16);
    stim.make_pool(1, 16);
    load_pool(0);
    load_pool(1);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // back to back into the set that the traffic does not use
    full_symbol(0, 13, 13);
    wait_cycles(3000);
    for (int i = 0; i < stim.beam_pool[1].size(); i++)
      for (int p = 0; p < PARTS; p++) begin
        column = stim.random_column();
        commit_column(p, 1, stim.beam_pool[1][i], column);
        model.commit(p, 1, stim.beam_pool[1][i], column);
      end
    wait_commit_idle();
    if (!tx_loaded && stim.tx_queue.size() == 0)
      fail("commit: the commits did not overlap the traffic");
    stim.plan_clear();
    stim.plan_range(0, 40, 16, 16);
    stim.plan_range(41, 60, 1, 8);
    stim.plan[LAST_PRB] = 16;
    stim.queue_symbol(stim.new_identity(), 1, 0);

    // into the set in use: it must land whole, between two PRBs
    stim.gen_force_beam = stim.beam_pool[0][3];
    stim.plan_clear();
    stim.plan_range(0, 90, 13, 13);
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_sent(100000);
    column = stim.random_column();
    for (int p = 0; p < PARTS; p++)
      monitor_switched[p] = 0;
    model.commit_begin(2, 0, stim.gen_force_beam, column);
    commit_column(2, 0, stim.gen_force_beam, column);
    wait_commit_idle();
    model.commit_end();
    stim.plan_clear();
    stim.plan_range(91, LAST_PRB, 13, 13);
    stim.queue_symbol(stim.identity_next, 0, 0);
    stim.gen_force_beam = -1;
    wait_drained(100000);
    if (!monitor_switched[2])
      $display("commit: the commit landed after every PRB that was already waiting");

    // out_shift changed between symbols
    for (int shift = 3; shift <= 11; shift += 8) begin
      set_out_shift(shift);
      stim.plan_clear();
      stim.plan_range(0, 30, 1, 13);
      stim.plan[LAST_PRB] = 4;
      stim.queue_symbol(stim.new_identity(), 0, 0);
      wait_drained(60000);
    end
    apb_write(ADDR_CONFIG, 32'hFFFF_FF05);
    wait_status_clear(32'h8, 2000, "STATUS.config_pending");
    apb_expect(ADDR_CONFIG, 32'h0000_001F, 5, "CONFIG.out_shift");
    model.out_shift_field = 5;
    @(posedge apb_clk);
    begin
      bit [31:0] data;
      bit error;
      apb_transfer(1, ADDR_CONFIG, 32'h0000_0009, 4'b0000, data, error);
    end
    apb_expect(ADDR_CONFIG, 32'h0000_001F, 5, "CONFIG after a write with no strobes");
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit error;
    column_t column;
    int beam;
    int waited;
    stim.make_pool(0, 16);
    stim.make_pool(1, 8);
    load_pool(0);
    load_pool(1);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    stim.gen_max_section = 40;
    stim.gen_sections_per_packet = 1;
    full_symbol(0, 13, 13);

    // mid-packet, with a commit still in flight
    waited = 0;
    while (!(in_packet && tx_packet.size() - tx_position > 300 * 8 && packets_sent >= 2) && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    beam = stim.beam_pool[1][2];
    column = stim.random_column();
    commit_column(1, 1, beam, column);
    fork
      begin
        #1.3;
        if (!(in_packet && tx_packet.size() - tx_position > 16 * 8))
          fail("core_reset: not in mid-packet when the reset came");
        core_rst_n = 0;
        core_reset_active = 1;
        model.core_reset();
        model.forget(1, 1, beam);
        monitors_reset();
      end
    join_none

    // a core-backed read whose setup phase the APB side takes just before it sees the reset
    apb_transfer(0, ADDR_CNT_LATE, 0, 4'b0000, data, error);
    if (!error || data != 0)
      fail($sformatf("apb: a core-backed read cut by the core reset gave data 0x%0h, pslverr %0d", data, error));
    repeat (4) @(posedge apb_clk);
    apb_expect(ADDR_STATUS, 32'h4, 32'h4, "STATUS.core_in_reset");
    @(posedge apb_clk);
    apb_transfer(0, ADDR_CNT_LATE, 0, 4'b0000, data, error);
    if (!error)
      fail("apb: core-backed read during core reset without pslverr");
    repeat (200) @(posedge core_clk);

    // release on a core edge, the held beat is there in the first cycle after
    core_rst_n <= 1;
    @(posedge core_clk);
    core_reset_active = 0;
    if (!fh_tvalid)
      fail("core_reset: no beat waiting at the release");
    @(posedge apb_clk);
    apb_transfer(0, ADDR_CNT_TRUNCATED, 0, 4'b0000, data, error);
    if (!error && data != 0)
      fail($sformatf("apb: CNT_TRUNCATED 0x%0h right after core reset", data));
    apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS.commit_failed after core reset");
    apb_write(ADDR_STATUS, 32'h2);
    apb_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.commit_failed after clearing");
    commit_column(1, 1, beam, column);
    wait_commit_idle();
    model.commit(1, 1, beam, column);
    wait_drained(100000);

    // A core reset while every output slice holds beats under back-pressure. Ready falls
    // once a given tone is next on each stream (inside chunk 0, on the beat that ends it,
    // inside chunk 1 and on the beat that ends chunk 1), and the pin falls once every
    // stream has waited twelve cycles. Ready rises on two streams early in the reset and
    // on all of them two cycles before its end, so it is high in the first cycle after,
    // when the discarded packet is on offer too. No stale beat may follow: none before new
    // fronthaul data, and the next symbol must match the model from its first beat.
    stim.plan_clear();
    stim.plan_range(0, 50, 1, 6);
    stim.queue_symbol(stim.new_identity(), 0, 0);
    ready_stop_tone = '{100, 255, 300, 511};
    for (int p = 0; p < PARTS; p++) begin
      ready_pct[p] = 80;
      ready_mode[p] = READY_UNTIL;
    end
    wait_all_stalled(60000, "core_reset");
    #0.2;
    core_rst_n = 0;
    core_reset_active = 1;
    model.core_reset();
    monitors_reset();
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);
    repeat (3) @(posedge core_clk);
    ready_mode[2] = READY_HIGH;
    ready_mode[3] = READY_RANDOM;
    ready_pct[3] = 50;
    repeat (20) @(posedge core_clk);
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = READY_HIGH;
    repeat (2) @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge core_clk);
    core_reset_active = 0;
    if (!fh_tvalid)
      fail("core_reset: no beat on offer in the first cycle after a reset under back-pressure");
    stim.plan_clear();
    stim.plan_range(0, 25, 1, 6);
    stim.plan[LAST_PRB] = 2;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);

    // core resets 1 to 8 core cycles after a COMMIT write of an unused beam, so that some
    // fall among its five dictionary writes. Each is followed by a whole commit of a pool
    // beam, which must land complete, and the closing PRB uses every pool beam.
    beam = unused_beam(1);
    model.forget(3, 1, beam);
    for (int delay = 0; delay < 8; delay++) begin
      commit_repeat(3, 1, beam);
      #(0.3 + 0.7407 * delay);
      core_reset_pulse(30);
      repeat (8) @(posedge apb_clk);
      wait_commit_idle();
      apb_write(ADDR_STATUS, 32'h2);
      column = stim.random_column();
      commit_column(3, 1, stim.beam_pool[1][delay], column);
      wait_commit_idle();
      model.commit(3, 1, stim.beam_pool[1][delay], column);
    end
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);

    stim.plan_clear();
    stim.plan_range(0, 20, 1, 8);
    stim.plan[LAST_PRB] = 8;
    stim.queue_symbol(stim.new_identity(), 1, 0);
    wait_drained(60000);

    // in test mode the pin reaches the core flops without the synchronizer, so fh_tready
    // falls on the first edge instead of the third
    test_mode = 1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 0;
    core_reset_active = 1;
    model.core_reset();
    monitors_reset();
    @(posedge core_clk);
    #0.1;
    if (fh_tready)
      fail("core_reset: fh_tready high one core edge after the pin fell in test mode");
    repeat (30) @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge core_clk);
    core_reset_active = 0;
    repeat (8) @(posedge core_clk);
    test_mode = 0;
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);
    stim.plan_clear();
    stim.plan_range(0, 5, 1, 8);
    stim.plan[LAST_PRB] = 3;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
  endtask

  // Ready is low on every stream while apb_rst_n is low, and rises at the first core edge
  // after the pin, so that it is high in the first core cycle after the APB reset. The
  // antenna streams do not stop for an APB reset, so a beat that waited through it is
  // taken in that cycle.
  task automatic apb_reset_ready_low();
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = READY_LOW;
  endtask

  task automatic apb_release_ready(bit expect_transfer);
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = READY_HIGH;
    @(posedge core_clk);
    @(posedge core_clk);
    if (expect_transfer)
      for (int p = 0; p < PARTS; p++)
        if (!(ant_valid[p] && ant_ready[p]))
          fail($sformatf("apb_reset: ant%0d took no beat in the first core cycle after the APB reset (valid %0d ready %0d)",
                         p, ant_valid[p], ant_ready[p]));
  endtask

  task automatic run_apb_reset();
    bit [31:0] data;
    bit error;
    column_t column;
    int beam;
    stim.make_pool(0, 16);
    stim.make_pool(1, 8);
    load_pool(0);
    load_pool(1);
    set_out_shift(9);
    set_idle_timeout(40000);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 3;
    stim.gen_force_beam = 0;
    full_symbol(0, 13, 13);
    wait_cycles(4000);

    // mid-commit; a commit already copied may still land, so the beam is written again below
    beam = stim.beam_pool[1][1];
    commit_column(2, 1, beam, stim.random_column());
    model.forget(2, 1, beam);
    #0.7;
    apb_rst_n = 0;
    apb_reset_ready_low();

    // the reset reaches the registers two apb edges after the pin
    repeat (4) @(posedge apb_clk);
    if (apb_pready)
      fail("apb: pready high during APB reset");
    repeat (4) @(posedge apb_clk);
    apb_rst_n <= 1;
    fork
      apb_release_ready(0);
    join_none
    apb_transfer(0, ADDR_IDLE_TIMEOUT, 0, 4'b0000, data, error);
    if (error || data != 32'h0000FFFF)
      fail($sformatf("apb: IDLE_TIMEOUT 0x%08h (error %0d) in the first access after APB reset", data, error));
    apb_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 0, "CONFIG after APB reset");
    apb_expect(ADDR_CORE_STATUS, 32'h8, 32'h8, "CORE_STATUS.cfg_valid after APB reset");
    wait_commit_idle();
    column = stim.random_column();
    commit_column(2, 1, beam, column);
    wait_commit_idle();
    model.commit(2, 1, beam, column);

    // mid-config: the core holds 9 already, so either outcome leaves it at 9
    apb_write(ADDR_CONFIG, 9);
    #0.7;
    apb_rst_n = 0;
    apb_reset_ready_low();
    repeat (6) @(posedge apb_clk);
    apb_rst_n <= 1;
    fork
      apb_release_ready(0);
    join_none
    apb_transfer(1, ADDR_CONFIG, 9, 4'b1111, data, error);
    if (error)
      fail("apb: pslverr in the first access after APB reset");
    wait_status_clear(32'h8, 2000, "STATUS.config_pending");
    set_idle_timeout(40000);
    apb_transfer(0, 12'h200, 0, 4'b0000, data, error);
    if (!error || data != 0)
      fail("apb: an unmapped read gave no pslverr or nonzero data");
    wait_drained(100000);

    stim.gen_force_beam = -1;
    stim.plan_clear();
    stim.plan_range(0, 20, 1, 8);
    stim.plan[LAST_PRB] = 8;
    stim.queue_symbol(stim.new_identity(), 1, 0);
    stim.gen_force_beam = 0;
    stim.plan_clear();
    stim.plan_range(0, 20, 4, 4);
    stim.plan[LAST_PRB] = 4;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    stim.gen_force_beam = -1;

    // an APB reset while every stream waits on ready inside chunk 0
    for (int p = 0; p < PARTS; p++) begin
      ready_stop_tone[p] = 40 + 7 * p;
      ready_pct[p] = 70;
      ready_mode[p] = READY_UNTIL;
    end
    wait_all_stalled(60000, "apb_reset");
    @(posedge apb_clk);
    #0.7;
    apb_rst_n = 0;
    apb_reset_ready_low();
    repeat (6) @(posedge apb_clk);
    apb_rst_n <= 1;
    apb_release_ready(1);
    wait_drained(60000);
  endtask

  // waits until the fronthaul has waited on fh_tready for the given number of cycles in a row
  task automatic wait_fronthaul_held(int cycles, int limit, string what);
    int run;
    int waited;
    run = 0;
    waited = 0;
    while (run < cycles && waited < limit) begin
      @(posedge core_clk);
      waited++;
      run = (fh_tvalid && !fh_tready) ? run + 1 : 0;
    end
    if (run < cycles)
      fail($sformatf("%s: the fronthaul was never held for %0d cycles", what, cycles));
  endtask

  task automatic apb_reset_pulse(int edges);
    @(posedge apb_clk);
    #0.7;
    apb_rst_n = 0;
    repeat (edges) @(posedge apb_clk);
    apb_rst_n <= 1;
  endtask

  // APB resets around accesses: a core-backed read in its setup phase when the pin falls,
  // so that its request reaches the core and the reset cuts the handshake, and accesses
  // whose setup phase is the first APB cycle after the pin rises. The last reset comes
  // while the core holds the acknowledge of a copied commit that the broadcaster cannot
  // write, because every antenna stream waits on ready. That commit must still land, and
  // the STAGE write in the first cycle after the reset must wait for it.
  task automatic run_apb_reset_access();
    bit [31:0] data;
    bit error;
    bit read_done;
    bit [31:0] cut_data;
    bit cut_error;
    column_t held_column;
    column_t next_column;
    int held_beam;
    int next_beam;
    int served_before;
    bit writes_done;
    stim.make_pool(0, 16);
    stim.make_pool(1, 8);
    load_pool(0);
    load_pool(1);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // counters of their own: three packets of a wrong type and a late section
    for (int i = 0; i < 3; i++) begin
      stim.begin_packet(stim.new_identity(), 8'h02);
      stim.add_section(0, 1, 0, 2'b00);
      stim.add_prb(0, 2);
      stim.finish_packet(5);
    end
    stim.plan_clear();
    stim.plan_range(0, LAST_PRB, 1, 6);
    stim.queue_symbol(stim.new_identity(), 0, 0);
    stim.plan_clear();
    stim.plan_range(10, 12, 2, 2);
    stim.queue_symbol(stim.identity_next, 0, 0);
    wait_drained(100000);
    if (model.cnt_bad_packet != 3 || model.cnt_late != 1)
      fail($sformatf("bench: counters %0d and %0d in the model, expected 3 and 1", model.cnt_bad_packet, model.cnt_late));

    // a core-backed read cut by the reset is served after it
    read_done = 0;
    @(posedge apb_clk);
    fork
      begin
        apb_transfer(0, ADDR_CNT_BAD_PACKET, 0, 4'b0000, cut_data, cut_error);
        read_done = 1;
      end
    join_none
    #0.7;
    apb_rst_n = 0;

    // the internal reset asserts on the second edge, and pready is low from the edge after
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      @(posedge apb_clk);
      if (edge_number >= 4 && apb_pready !== 1'b0)
        fail($sformatf("apb: pready %b on edge %0d of an APB reset with a read in flight", apb_pready, edge_number));
    end
    apb_rst_n <= 1;
    @(posedge apb_clk);
    if (read_done)
      fail("apb_reset_access: the read finished before the APB reset ended");
    wait (read_done);
    if (cut_error || cut_data != model.cnt_bad_packet)
      fail($sformatf("apb: CNT_BAD_PACKET 0x%08h (pslverr %0d) from a read cut by the APB reset, expected 0x%08h",
                     cut_data, cut_error, model.cnt_bad_packet));

    // a core-backed read in the first cycle after the pin rises; the core keeps out_shift 7
    // while CONFIG reads 0, and traffic goes on with it
    stim.plan_clear();
    stim.plan_range(0, 40, 1, 13);
    stim.plan[LAST_PRB] = 4;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_cycles(1500);
    apb_reset_pulse(6);
    apb_transfer(0, ADDR_CNT_LATE, 0, 4'b0000, data, error);
    if (error || data != model.cnt_late)
      fail($sformatf("apb: CNT_LATE 0x%08h (pslverr %0d) in the first access after APB reset, expected 0x%08h",
                     data, error, model.cnt_late));
    apb_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 0, "CONFIG after APB reset");
    apb_expect(ADDR_CORE_STATUS, 32'h8, 32'h8, "CORE_STATUS.cfg_valid after APB reset");
    wait_drained(60000);

    // a CONFIG write in the first cycle after the pin rises lands
    apb_reset_pulse(6);
    apb_transfer(1, ADDR_CONFIG, 7, 4'b1111, data, error);
    if (error)
      fail("apb: pslverr on a CONFIG write in the first access after APB reset");
    apb_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 7, "CONFIG written in the first access after APB reset");
    wait_status_clear(32'h8, 2000, "STATUS.config_pending");

    // a commit copied by the core and held by the broadcaster, which waits for a credit
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = READY_LOW;
    full_symbol(0, 13, 13);
    wait_fronthaul_held(1000, 60000, "apb_reset_access");
    held_beam = stim.beam_pool[1][0];
    held_column = stim.random_column();
    commit_column(2, 1, held_beam, held_column);
    repeat (8) @(posedge apb_clk);
    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.commit_busy while the broadcaster waits");
    apb_reset_pulse(6);

    // STAGE0 to STAGE9 and COMMIT from the first cycle after the pin rises
    next_beam = stim.beam_pool[1][1];
    next_column = stim.random_column();
    served_before = apb_served;
    writes_done = 0;
    fork
      begin
        commit_column_now(2, 1, next_beam, next_column);
        writes_done = 1;
      end
    join_none
    repeat (300) @(posedge apb_clk);
    if (apb_served != served_before)
      fail($sformatf("apb: %0d writes done after APB reset while the core held a copied commit",
                     apb_served - served_before));
    for (int p = 0; p < PARTS; p++)
      ready_mode[p] = READY_HIGH;
    wait (writes_done);
    wait_commit_idle();
    model.commit(2, 1, held_beam, held_column);
    model.commit(2, 1, next_beam, next_column);
    apb_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.commit_failed after APB resets alone");
    wait_drained(100000);

    // every beam of set 1 in every PRB, so both commits show on ant2
    stim.plan_clear();
    stim.plan_range(0, 20, 8, 8);
    stim.plan[LAST_PRB] = 8;
    stim.queue_symbol(stim.new_identity(), 1, 0);
    wait_drained(60000);
  endtask

  // leaves the TAP in Shift-DR of MBIST_CTRL after the given number of ones
  task automatic tap_partial_ctrl_scan(int bits);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    bit [127:0] tdo_bits;
    tap_ir(IR_MBIST_CTRL);
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[0] = 1;
    for (int i = 0; i < bits; i++)
      tdi_bits[3 + i] = 1;
    tap_sequence(3 + bits, tms_bits, tdi_bits, -1, tdo_bits);
  endtask

  task automatic expect_ctrl_clear(string when);
    bit [63:0] data_out;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(57, 0, data_out);
    if (data_out[56:0] != 0)
      fail($sformatf("tap: MBIST_CTRL captures 0x%015h %s", data_out[56:0], when));
    mbist_status(done, refused, fail_bits);
    if (done || refused)
      fail($sformatf("mbist: done %0d refused %0d %s", done, refused, when));
  endtask

  // trst_n alone in the middle of MBIST_CTRL scans that have shifted a start bit in,
  // once with tck running and once with it stopped, while the fronthaul streams and a
  // commit crosses. tdo must fall at once, no run may start, MBIST_CTRL must read back
  // clear, and the first tck edge after the release must move the TAP.
  task automatic run_tap_reset();
    bit [63:0] data_out;
    column_t column [2];
    int beam [2];
    bit commit_done;
    stim.make_pool(0, 16);
    stim.make_pool(1, 8);
    load_pool(0);
    load_pool(1);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // MBIST_CTRL captures what it holds
    mbist_control(0, {56{1'b1}});
    tap_dr(57, {7'b0, {56{1'b1}}, 1'b0}, data_out);
    if (data_out[56:0] != {{56{1'b1}}, 1'b0})
      fail($sformatf("tap: MBIST_CTRL captures 0x%015h, expected every select bit", data_out[56:0]));

    full_symbol(0, 1, 13);
    wait_cycles(2000);
    for (int round = 0; round < 2; round++) begin
      beam[round] = stim.beam_pool[1][round];
      column[round] = stim.random_column();
      mbist_control(0, {56{1'b1}});
      tap_partial_ctrl_scan(20);
      commit_done = 0;
      fork
        begin
          commit_column(round, 1, beam[round], column[round]);
          commit_done = 1;
        end
      join_none
      if (round == 1)
        tck_running = 0;
      @(negedge tck);
      #3;
      if (tdo !== 1'b1)
        fail($sformatf("tap_reset: tdo %b in Shift-DR before the reset, expected a select bit", tdo));
      trst_n = 0;
      #1;
      if (tdo !== 1'b0)
        fail($sformatf("tap: tdo %b 1 ns after trst_n fell in Shift-DR%s", tdo, round == 1 ? " with tck stopped" : ""));
      if (round == 0) begin
        #100;
        tap_release_and_read_idcode("on the first tck edges after trst_n in Shift-DR");
      end
      else begin
        // tms is high while trst_n rises, and low before tck starts again
        #30;
        tms = 1;
        #30;
        trst_n = 1;
        #10;
        tms = 0;
        #20;
        tck_running = 1;
        @(posedge tck);
        tap_dr(32, 0, data_out);
        if (data_out[31:0] != IDCODE_VALUE)
          fail($sformatf("tap: IDCODE 0x%08h from the first tck edge after trst_n with tck stopped", data_out[31:0]));
      end
      expect_ctrl_clear(round == 0 ? "after trst_n in Shift-DR" : "after trst_n in Shift-DR with tck stopped");
      wait (commit_done);
      wait_commit_idle();
      model.commit(round, 1, beam[round], column[round]);
    end
    apb_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.commit_failed after trst_n alone");
    apb_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 7, "CONFIG after trst_n alone");
    wait_drained(100000);

    stim.plan_clear();
    stim.plan_range(0, 20, 8, 8);
    stim.plan[LAST_PRB] = 8;
    stim.queue_symbol(stim.new_identity(), 1, 0);
    wait_drained(60000);
  endtask

  // Called on the rising edge into Update-DR of an MBIST_CTRL write that changes the start
  // bit. fh_tready must hold until the falling edge in Update-DR and follow the new start
  // bit before the rising edge that leaves it, 10 ns later.
  task automatic watch_start_update(bit start, string what);
    realtime fell;
    realtime delay;
    int waited;
    #1;
    if (fh_tready !== start)
      fail($sformatf("tap: fh_tready %b just after the rising edge into Update-DR for %s", fh_tready, what));
    @(negedge tck);
    fell = $realtime;
    if (fh_tready !== start)
      fail($sformatf("tap: %s reached the core before the falling edge in Update-DR", what));
    waited = 0;
    while (fh_tready === start && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    delay = $realtime - fell;
    $display("tap: %s reached fh_tready %0.2f ns (%0d core cycles) after the falling edge in Update-DR",
             what, delay, waited);
    if (fh_tready === start)
      fail($sformatf("tap: %s never reached fh_tready", what));
    else if (delay >= 10.0)
      fail($sformatf("tap: %s reached fh_tready %0.2f ns after the falling edge in Update-DR, not before the next rising edge",
                     what, delay));
  endtask

  task automatic expect_no_start(int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      if (fh_tready !== 1'b1) begin
        fail($sformatf("tap: fh_tready %b %s, a start reached the core", fh_tready, what));
        return;
      end
    end
  endtask

  task automatic expect_abort(int limit, string what);
    int waited;
    waited = 0;
    while (fh_tready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (fh_tready !== 1'b1)
      fail($sformatf("tap: the run did not stop %s", what));
  endtask

  // tms high while trst_n rises and low before tck starts again, which may be with tck held high
  task automatic restart_tck_and_read_idcode(string what);
    bit [63:0] data_out;
    #30;
    tms = 1;
    #30;
    trst_n = 1;
    #10;
    tms = 0;
    #20;
    tck_running = 1;
    @(posedge tck);
    tck_stop_high = 0;
    tap_dr(32, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h %s", data_out[31:0], what));
  endtask

  // MBIST_CTRL and the instruction take their new values on the falling edge in Update-DR
  // and Update-IR. Starts and stops of a run on the top's four macros show the start bit's
  // edge on fh_tready, and the partitions keep their dictionaries.
  task automatic run_tap_update();
    bit [63:0] data_out;
    bit [55:0] select;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    select = {stim.random32(), stim.random32()};

    // Update-IR straight into Select-DR-Scan, so the next capture is already MBIST_CTRL's
    tap_ir_to_update(IR_MBIST_CTRL);
    tap_dr_to_update(64, {select, 1'b0, 7'h5A}, data_out);
    if (data_out[56:0] != 0 || data_out[63:57] != 7'h5A)
      fail($sformatf("tap: 0x%016h from the DR scan right after Update-IR, expected MBIST_CTRL clear and then 0x5a",
                     data_out));

    // Update-DR straight into Select-DR-Scan, so the capture is the value just written
    tap_dr(57, {7'b0, ~select, 1'b0}, data_out);
    if (data_out[56:0] != {select, 1'b0})
      fail($sformatf("tap: MBIST_CTRL captures 0x%015h right after Update-DR, expected 0x%015h",
                     data_out[56:0], {select, 1'b0}));
    tap_dr(57, {7'b0, select, 1'b0}, data_out);
    if (data_out[56:0] != {~select, 1'b0})
      fail($sformatf("tap: MBIST_CTRL captures 0x%015h, expected 0x%015h", data_out[56:0], {~select, 1'b0}));

    // MBIST_CTRL holds through scans of other registers
    tap_ir(IR_IDCODE);
    tap_dr(32, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h", data_out[31:0]));
    tap_ir(IR_MBIST_CTRL);
    tap_dr(57, 0, data_out);
    if (data_out[56:0] != {select, 1'b0})
      fail($sformatf("tap: MBIST_CTRL captures 0x%015h after an IDCODE scan, expected 0x%015h",
                     data_out[56:0], {select, 1'b0}));

    // MBIST_STATUS is 58 bits long, so tdi comes back from bit 58 on
    tap_ir(IR_MBIST_STATUS);
    tap_dr(64, 64'h2D, data_out);
    if (data_out[57:0] != 0 || data_out[63:58] != 6'h2D)
      fail($sformatf("tap: 0x%016h from a 64-bit scan of MBIST_STATUS, expected a clear status and then 0x2d",
                     data_out));
    tap_ir(IR_MBIST_CTRL);

    // start, and a capture right after it
    wait_engine_idle();
    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
    fork
      watch_start_update(1, "the start");
      tap_dr(57, {7'b0, 56'hF, 1'b1}, data_out);
    join
    if (data_out[56:0] != {56'hF, 1'b1})
      fail($sformatf("tap: MBIST_CTRL captures 0x%015h right after the start, expected 0x1f", data_out[56:0]));

    // stop in mid-run
    wait_cycles(2000);
    if (fh_tready !== 1'b0)
      fail("tap: no run to stop");
    tap_dr_to_update(57, {7'b0, 56'hF, 1'b0}, data_out);
    fork
      watch_start_update(0, "the stop");
      tap_step(0, 0);
    join
    mbist_status(done, refused, fail_bits);
    if (done || refused)
      fail($sformatf("mbist: done %0d refused %0d after a stop in mid-run", done, refused));

    stim.plan_clear();
    stim.plan_range(0, 30, 1, 13);
    stim.plan[LAST_PRB] = 5;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
  endtask

  // tdo_en in every TAP state, with tdo in the same cycles
  task automatic run_tap_enable();
    int tms_ones [12] = '{0, 2, 5, 10, 12, 41, 43, 44, 45, 46, 47, 48};
    bit [127:0] tms_bits;
    bit [127:0] tdo_bits;
    bit [127:0] shift_cycles;
    bit [31:0] idcode;
    int count;
    tap_state_t state;
    tap_state_checks = '{default: '{default: 0}};

    // Pause-IR and Exit2-IR, Shift-IR in cycles 4, 5, 10 and 11
    tap_ir_paused(IR_IDCODE);
    expect_enable(16, 128'h0C30, "an IR scan through Pause-IR");

    // Capture-DR to Exit1-DR with no shift, Pause-DR, four bits, Pause-DR again, the other
    // 28 bits, Pause-DR, Update-DR and Test-Logic-Reset
    tms_bits = '0;
    foreach (tms_ones[k])
      tms_bits[tms_ones[k]] = 1;
    shift_cycles = '0;
    for (int c = 7; c <= 10; c++)
      shift_cycles[c] = 1;
    for (int c = 14; c <= 41; c++)
      shift_cycles[c] = 1;
    tap_sequence(50, tms_bits, '0, -1, tdo_bits);
    expect_enable(50, shift_cycles, "a DR scan through Pause-DR");
    count = 0;
    for (int c = 0; c < 50; c++)
      if (shift_cycles[c]) begin
        idcode[count] = tdo_bits[c];
        count++;
      end
    if (idcode != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h from a DR scan through Pause-DR", idcode));

    for (int i = 0; i < 16; i++) begin
      state = tap_state_t'(i);
      if (tap_state_checks[0][i] == 0 || tap_state_checks[1][i] == 0)
        fail($sformatf("tap: tdo_en not checked on both edges in %s", state.name()));
    end

    // trst_n in Shift-IR
    tap_sequence(6, 128'b000011, '0, -1, tdo_bits);
    @(negedge tck);
    #3;
    if (tdo_en !== 1'b1)
      fail($sformatf("tap: tdo_en %b in Shift-IR before trst_n", tdo_en));
    trst_n = 0;
    #100;
    tap_release_and_read_idcode("after trst_n in Shift-IR");
  endtask

  // trst_n in Update-IR and Update-DR, before and after the falling edge, and with tck stopped
  // low and high in Update-DR; then Test-Logic-Reset through TMS
  task automatic run_tap_update_reset();
    bit [63:0] data_out;
    bit [127:0] tdo_bits;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    wait_engine_idle();

    // before the falling edge in Update-IR
    tap_ir(IR_BYPASS);
    tap_ir_to_update(IR_MBIST_CTRL);
    #4;
    trst_n = 0;
    #100;
    tap_release_and_read_idcode("after trst_n in Update-IR");

    // before the falling edge in Update-DR
    tap_ir(IR_MBIST_CTRL);
    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
    #4;
    trst_n = 0;
    expect_no_start(300, "after trst_n before the falling edge in Update-DR");
    tap_release_and_read_idcode("after trst_n before the falling edge in Update-DR");
    expect_ctrl_clear("after trst_n before the falling edge in Update-DR");
    expect_no_start(100, "after the release that followed trst_n in Update-DR");

    // after the falling edge in Update-DR, which starts a run that trst_n then stops
    tap_ir(IR_MBIST_CTRL);
    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
    @(negedge tck);
    #8;
    if (fh_tready !== 1'b0)
      fail("tap: no start 8 ns after the falling edge in Update-DR");
    trst_n = 0;
    expect_abort(300, "after trst_n after the falling edge in Update-DR");
    #100;
    tap_release_and_read_idcode("after trst_n after the falling edge in Update-DR");
    expect_ctrl_clear("after trst_n after the falling edge in Update-DR");

    // tck stopped low in Update-DR: the stopping edge is the falling edge, so the run starts
    wait_engine_idle();
    tap_ir(IR_MBIST_CTRL);
    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
    tck_running = 0;
    @(negedge tck);
    #8;
    if (fh_tready !== 1'b0)
      fail("tap: no start on the falling edge that stopped tck in Update-DR");
    #200;
    trst_n = 0;
    expect_abort(300, "after trst_n with tck stopped low in Update-DR");
    restart_tck_and_read_idcode("after trst_n with tck stopped low in Update-DR");
    expect_ctrl_clear("after trst_n with tck stopped low in Update-DR");

    // tck stopped high in Update-DR, before its falling edge: no start
    wait_engine_idle();
    tap_ir(IR_MBIST_CTRL);
    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
    tck_stop_high = 1;
    tck_running = 0;
    expect_no_start(600, "with tck stopped high in Update-DR");
    if (tck !== 1'b1)
      fail("bench: tck did not stop high");
    trst_n = 0;
    restart_tck_and_read_idcode("after trst_n with tck stopped high in Update-DR");
    expect_ctrl_clear("after trst_n with tck stopped high in Update-DR");
    expect_no_start(100, "after trst_n with tck stopped high in Update-DR");

    // Test-Logic-Reset through TMS in mid-run, with BYPASS selected
    wait_engine_idle();
    mbist_control(1, 56'hF);
    wait_cycles(500);
    if (fh_tready !== 1'b0)
      fail("tap: no run before Test-Logic-Reset through TMS");
    tap_ir(IR_BYPASS);
    tap_sequence(6, 128'b011111, '0, -1, tdo_bits);
    expect_abort(300, "after Test-Logic-Reset through TMS");
    tap_dr(32, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h after Test-Logic-Reset through TMS", data_out[31:0]));
    expect_ctrl_clear("after Test-Logic-Reset through TMS");

    stim.plan_clear();
    stim.plan_range(0, 30, 1, 13);
    stim.plan[LAST_PRB] = 5;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
  endtask

  // A core reset in the middle of an MBIST run on the top's four macros, with the start
  // bit left high. The run stops, the core takes the start bit as a new start once it
  // leaves reset, and a whole run follows. The partitions' macros are not selected, so
  // their dictionaries keep their contents.
  task automatic run_core_reset_mbist();
    longint released;
    longint length;
    int waited;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    stim.plan_clear();
    stim.plan_range(0, 30, 1, 13);
    stim.plan[LAST_PRB] = 3;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
    wait_engine_idle();

    mbist_control(1, 56'hF);
    waited = 0;
    while (fh_tready && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(5000);
    if (fh_tready)
      fail("core_reset_mbist: no run to stop");
    core_reset_pulse(30);
    released = cycle;
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);

    // the run taken after the reset
    wait_cycles(1000);
    apb_expect(ADDR_CORE_STATUS, 32'h4, 32'h4, "CORE_STATUS.mbist_active after a core reset with the start bit high");
    mbist_status(done, refused, fail_bits);
    if (done || refused)
      fail($sformatf("mbist: done %0d refused %0d in the run after a core reset", done, refused));
    waited = 0;
    while (!fh_tready && waited < 2 * MBIST_CYCLES_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    length = cycle - released;
    $display("mbist after a core reset: fh_tready back %0d core cycles after the release", length);
    if (length < MARCH_CYCLES || length > MBIST_CYCLES_LIMIT)
      fail($sformatf("mbist: fh_tready back %0d core cycles after the core reset, expected a whole run of %0d to %0d",
                     length, MARCH_CYCLES, MBIST_CYCLES_LIMIT));
    mbist_status(done, refused, fail_bits);
    if (!done || refused || fail_bits != 0)
      fail($sformatf("mbist: done %0d refused %0d fail 0x%014h after the run taken at the core reset",
                     done, refused, fail_bits));
    mbist_control(0, 56'hF);

    stim.plan_clear();
    stim.plan_range(0, 30, 1, 13);
    stim.plan[LAST_PRB] = 5;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
  endtask

  task automatic run_errors();
    bit [23:0] identity;
    int cut;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(6);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    identity = stim.new_identity();

    stim.plan_clear();
    stim.plan_range(0, 9, 1, 6);
    stim.queue_symbol(identity, 0, 0);

    // cut in the third beam record of PRB 14
    stim.begin_packet(identity, 0);
    stim.add_section(10, 10, 0, 2'b00);
    for (int i = 10; i < 14; i++)
      stim.add_prb(0, stim.random_range(1, 6));
    cut = stim.build.size() + 16 + 2 * 28 + 11;
    stim.add_prb(0, 5);
    for (int i = 15; i < 20; i++)
      stim.add_prb(0, 3);
    while (stim.build.size() > cut)
      void'(stim.build.pop_back());
    stim.finish_packet(20);

    // bad message type, and a packet that ends inside its headers
    stim.begin_packet(identity, 8'h02);
    stim.add_section(14, 3, 0, 2'b00);
    for (int i = 0; i < 3; i++)
      stim.add_prb(0, 2);
    stim.finish_packet(5);
    stim.begin_packet(identity, 0);
    void'(stim.build.pop_back());
    stim.finish_packet(5);

    // a section with rb set drops itself and the rest of the packet
    stim.begin_packet(identity, 0);
    stim.add_section(14, 3, 0, 2'b00);
    for (int i = 0; i < 3; i++)
      stim.add_prb(0, 4);
    stim.add_section(17, 2, 0, 2'b10);
    stim.add_prb(0, 2);
    stim.add_prb(0, 2);
    stim.add_section(19, 2, 0, 2'b00);
    stim.add_prb(0, 2);
    stim.add_prb(0, 2);
    stim.finish_packet(5);

    // behind, then a good one in the same packet; then an overlap
    stim.begin_packet(identity, 0);
    stim.add_section(5, 3, 0, 2'b00);
    for (int i = 0; i < 3; i++)
      stim.add_prb(0, 3);
    stim.add_section(17, 3, 0, 2'b00);
    for (int i = 0; i < 3; i++)
      stim.add_prb(0, 3);
    stim.finish_packet(5);
    stim.begin_packet(identity, 0);
    stim.add_section(19, 2, 0, 2'b00);
    stim.add_prb(0, 7);
    stim.add_prb(0, 0);
    stim.finish_packet(5);

    // out of range twice, then good
    stim.begin_packet(identity, 0);
    stim.add_section(270, 5, 0, 2'b00);
    for (int i = 0; i < 5; i++)
      stim.add_prb(0, 1);
    stim.add_section(300, 1, 0, 2'b00);
    stim.add_prb(0, 2);
    stim.add_section(20, 6, 0, 2'b00);
    for (int i = 0; i < 6; i++)
      stim.add_prb(0, stim.random_range(0, 5));
    stim.finish_packet(5);

    // cut inside a section header, then inside a mask
    stim.begin_packet(identity, 0);
    stim.add_section(26, 2, 0, 2'b00);
    stim.add_prb(0, 3);
    stim.add_prb(0, 3);
    stim.add_section(28, 2, 0, 2'b00);
    repeat (3)
      void'(stim.build.pop_back());
    stim.finish_packet(5);
    stim.begin_packet(identity, 0);
    stim.add_section(28, 4, 0, 2'b00);
    stim.add_prb(0, 2);
    stim.add_prb(0, 2);
    cut = stim.build.size() + 9;
    stim.add_prb(0, 2);
    stim.add_prb(0, 2);
    while (stim.build.size() > cut)
      void'(stim.build.pop_back());
    stim.finish_packet(5);

    // a packet too short for its headers
    stim.begin_packet(identity, 0);
    repeat (5)
      void'(stim.build.pop_back());
    stim.finish_packet(5);

    // out of range with no PRB record, good PRBs, then a section behind them cut in a record
    stim.begin_packet(identity, 0);
    stim.add_section(300, 0, 0, 2'b00);
    stim.add_section(30, 2, 0, 2'b00);
    stim.add_prb(0, 3);
    stim.add_prb(0, 1);
    stim.add_section(10, 2, 0, 2'b00);
    stim.add_prb(0, 2);
    cut = stim.build.size() + 16 + 28 + 7;
    stim.add_prb(0, 3);
    while (stim.build.size() > cut)
      void'(stim.build.pop_back());
    stim.finish_packet(5);

    // cut in the first half of a mask
    stim.begin_packet(identity, 0);
    stim.add_section(32, 2, 0, 2'b00);
    stim.add_prb(0, 2);
    cut = stim.build.size() + 5;
    stim.add_prb(0, 2);
    while (stim.build.size() > cut)
      void'(stim.build.pop_back());
    stim.finish_packet(5);

    // clean traffic
    stim.plan_clear();
    stim.plan_range(33, LAST_PRB, 0, 8);
    stim.queue_symbol(identity, 0, 0);
    stim.plan_clear();
    stim.plan_range(0, 5, 1, 4);
    stim.plan[LAST_PRB] = 2;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(100000);
    if (model.cnt_bad_packet != 4 || model.cnt_truncated != 4 || model.cnt_order != 3 || model.cnt_range != 3)
      fail($sformatf("bench: error cases counted %0d %0d %0d %0d in the model", model.cnt_bad_packet,
                     model.cnt_truncated, model.cnt_order, model.cnt_range));
  endtask

  task automatic run_mbist();
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    bit [63:0] data_out;
    int waited;
    tap_release_and_read_idcode("right after trst_n release");

    // scans through Pause-IR and Pause-DR shift on where they left off
    tap_ir_paused(IR_BYPASS);
    tap_dr_paused(17, 9, 3, 64'h0B3A7, data_out);
    if (data_out[0] != 0 || data_out[16:1] != 16'hB3A7)
      fail($sformatf("tap: bypass gave 0x%05h in a paused scan", data_out[16:0]));
    tap_ir_capture_only();
    tap_dr_paused(32, 0, 2, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h after an IR update with no shift", data_out[31:0]));
    tap_dr_paused(32, 32, 1, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h from a scan that leaves through Exit2-DR", data_out[31:0]));

    // bypass is one bit long and captures 0
    tap_ir(IR_BYPASS);
    tap_dr(17, 64'h1A5C3, data_out);
    if (data_out[0] != 0 || data_out[16:1] != 16'hA5C3)
      fail($sformatf("tap: bypass gave 0x%05h", data_out[16:0]));

    // reset with tck stopped, from the bypass instruction
    tck_running = 0;
    #50;
    trst_n = 0;
    #30;
    tms = 1;
    #30;
    trst_n = 1;
    #30;
    tck_running = 1;
    @(negedge tck);
    tms = 0;
    @(posedge tck);
    tap_dr(32, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h after a reset with tck stopped", data_out[31:0]));

    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // refused under traffic
    stim.plan_clear();
    stim.plan_range(0, 60, 13, 13);
    stim.plan[LAST_PRB] = 13;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_cycles(2000);
    mbist_control(1, {56{1'b1}});
    wait_cycles(100);
    mbist_status(done, refused, fail_bits);
    if (!refused || done)
      fail($sformatf("mbist: start under traffic gave done %0d refused %0d", done, refused));
    mbist_control(0, {56{1'b1}});
    mbist_status(done, refused, fail_bits);
    if (refused)
      fail("mbist: refused bit stayed after start fell");
    wait_drained(60000);
    wait_engine_idle();

    // a full run on every macro
    mbist_run({56{1'b1}}, '0, "all macros");
    model.forget_all();
    load_pool(0);
    stim.plan_clear();
    stim.plan_range(0, 30, 1, 13);
    stim.plan[LAST_PRB] = 5;
    stim.queue_symbol(stim.new_identity(), 0, 0);

    // trst_n alone in mid-traffic, and a TAP access on the first tck after it
    wait_cycles(1500);
    trst_n = 0;
    #100;
    tap_release_and_read_idcode("after trst_n in mid-traffic");
    wait_drained(60000);
    wait_engine_idle();

    // trst_n abort in mid-run
    mbist_control(1, {56{1'b1}});
    waited = 0;
    while (fh_tready && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(5000);
    if (fh_tready)
      fail("mbist: no run to abort");
    trst_n = 0;
    waited = 0;
    while (!fh_tready && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (!fh_tready)
      fail("mbist: trst_n did not stop the run");
    tap_release_and_read_idcode("after an abort");
    mbist_status(done, refused, fail_bits);
    if (done)
      fail("mbist: done after an aborted run");
    model.forget_all();
    load_pool(0);
    stim.plan_clear();
    stim.plan_range(0, 40, 1, 13);
    stim.plan[LAST_PRB] = 13;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
  endtask

  task automatic run_mbist_fail();
    string numbers;
    int number;
    bit [55:0] expected;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    tap_release_and_read_idcode("right after trst_n release");
    expected = '0;
    numbers = "";
    void'($value$plusargs("stuck_number=%s", numbers));
    number = -1;
    for (int i = 0; i <= numbers.len(); i++)
      if (i == numbers.len() || numbers[i] == ",") begin
        if (number >= 0 && number < MACROS)
          expected[number] = 1;
        else
          fail("mbist_fail: +stuck_number=N,... names the macros whose models have the stuck bit");
        number = -1;
      end
      else
        number = (number < 0 ? 0 : 10 * number) + int'(numbers[i]) - 48;
    mbist_run({56{1'b1}}, expected, "with a stuck bit");

    // a core reset clears the status of the failed run
    core_reset_pulse(30);
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);
    wait_sent(20000);
    wait_cycles(100);
    mbist_status(done, refused, fail_bits);
    if (done || refused || fail_bits != 0)
      fail($sformatf("mbist: done %0d refused %0d fail 0x%014h after a core reset", done, refused, fail_bits));

    mbist_run(~expected, '0, "without the failing macros");
  endtask

  task automatic run_random();
    int symbols;
    int first;
    bit set;
    column_t column;
    int beam;
    stim.make_pool(0, 24);
    stim.make_pool(1, 24);
    load_pool(0);
    load_pool(1);
    set_out_shift(stim.random_range(6, 9));
    set_idle_timeout(3000);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 3;
    tx_valid_gap_pct = 10;
    tx_stall_pct = 1;
    for (int p = 0; p < PARTS; p++) begin
      ready_mode[p] = 1;
      ready_pct[p] = stim.random_range(40, 100);
    end
    symbols = 0;
    for (int phase = 0; phase < 4; phase++) begin
      set = phase % 2;
      for (int s = 0; s < 2; s++) begin
        stim.plan_clear();
        first = stim.random_range(0, 60);
        stim.plan_range(first, first + stim.random_range(10, 60), 0, 20);
        if (stim.random_percent() < 50)
          stim.plan_range(200, 230, 0, 6);
        if (stim.random_percent() < 50)
          stim.plan[LAST_PRB] = stim.random_range(0, 20);
        stim.gen_max_section = stim.random_range(1, 40);
        stim.gen_sections_per_packet = stim.random_range(1, 3);
        stim.queue_symbol(stim.new_identity(), set, stim.random_range(0, 300));
      end
      repeat (6) begin
        int part;
        part = stim.random_range(0, 3);
        beam = stim.beam_pool[!set][stim.random_range(0, 23)];
        column = stim.random_column();
        commit_column(part, !set, beam, column);
        model.commit(part, !set, beam, column);
      end
      wait_commit_idle();

      // the phase's last symbol may close only on the timeout, and its PRBs must leave
      // before the next phase commits into their set
      wait_sent(150000);
      wait_cycles(3000 + 2 * GUARD);
      wait_drained(150000);
    end
    stim.plan_clear();
    stim.plan_range(0, 20, 0, 20);
    stim.plan[LAST_PRB] = 3;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000);
  endtask

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    if ($value$plusargs("seed=%d", seed))
      stim.random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    power_on();
    if (test_name != "mbist" && test_name != "mbist_fail")
      tap_release_and_read_idcode("after power-on");
    case (test_name)
      "workload": run_workload();
      "kvary": run_kvary();
      "kedge": run_kedge();
      "backpressure": run_backpressure();
      "partial": run_partial();
      "commit": run_commit();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb_reset_access": run_apb_reset_access();
      "tap_reset": run_tap_reset();
      "core_reset_mbist": run_core_reset_mbist();
      "tap_update": run_tap_update();
      "tap_enable": run_tap_enable();
      "tap_update_reset": run_tap_update_reset();
      "errors": run_errors();
      "mbist": run_mbist();
      "mbist_fail": run_mbist_fail();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained(200000);
    check_counters();
    finish_run();
  end

endmodule
