package set_aside_events;
  int aside_count = 0;
  int pushed_count = 0;
  int lift_count = 0;
  int lift_newest_count = 0;
  int keep_count = 0;
  int keep_one_count = 0;
  int kept_walked = 0;
  int resume_count = 0;
  int merge_count = 0;
  int lift_over_lone = 0;
  int aside_crossing = 0;
  int tail_beams = 0;
  int kept_end = 0;
  int kept_same = 0;
  int kept_crossing = 0;
  int kept_lighter = 0;
  int kept_other = 0;
  int gone_both_free = 0;
  int gone_full = 0;
  int gone_past_limit = 0;
  int gone_unexplained = 0;
  int kept_not_alone = 0;
  int aside_overfilled = 0;
  int aside_mismatch = 0;
  int most_aside_prbs = 0;
  int most_aside_beams = 0;
  int resume_at_straddle = 0;
  int commit_starts = 0;
  int commits_held = 0;
  int commit_while_aside = 0;
  bit commit_waited = 0;
  bit present = 0;
  int banks [4];
  int records [4];
endpackage

// set-aside events, counted inside the broadcaster where the design is simulated as RTL
module bsx_set_aside_probe (
  input logic        core_clk,
  input logic        reset,
  input logic        clear,
  input logic        put_aside,
  input logic        push_head,
  input logic        lift,
  input logic        lift_newest,
  input logic        keep,
  input logic        keep_one,
  input logic        load,
  input logic        source_aside,
  input logic        resume,
  input logic        merge,
  input logic        issue,
  input logic        walk_tail,
  input logic [11:0] symbol_tone,
  input logic        head_straddle,
  input logic [3:0]  lift_gap,
  input logic [2:0]  aside_count,
  input logic [3:0]  newest_gap,
  input logic        two_free,
  input logic        head_end,
  input logic [3:0]  head_chunk,
  input logic [3:0]  newest_chunk,
  input logic [6:0]  heaviest_last,
  input logic [6:0]  head_last,
  input logic [6:0]  last_slot,
  input logic        head_valid,
  input logic [3:0]  lift_chunk,
  input logic        cm_valid,
  input logic        aside_any,
  input logic        lifted,
  input logic        emit_write,
  input logic        committing,
  input logic [1:0]  banks [4],
  input logic [3:0]  records [4]
);

  localparam int LIST_PRBS = 4;
  localparam int LIST_BEAMS = 85;
  localparam int LIGHT_BEAMS = 64;

  // The list is followed here from the events alone, so that its bounds are checked against
  // the probe's own count and not the broadcaster's.
  int listed_beams [$];
  bit listed_straddles [$];
  int listed_total;
  bit head_light;
  bit head_later;
  bit list_full;
  bit list_over;

  initial set_aside_events::present = 1;

  always @(posedge core_clk)
    if (!reset) begin
      for (int p = 0; p < 4; p++) begin
        set_aside_events::banks[p] = banks[p];
        set_aside_events::records[p] = records[p];
      end

      listed_total = 0;
      foreach (listed_beams[i])
        listed_total += listed_beams[i];
      head_light = head_last < LIGHT_BEAMS;
      head_later = !head_end && head_chunk > newest_chunk;
      list_full = listed_beams.size() >= LIST_PRBS;
      list_over = listed_total + head_last + 1 > LIST_BEAMS;
      if (!clear && listed_beams.size() != aside_count)
        set_aside_events::aside_mismatch++;

      if (put_aside) begin
        set_aside_events::aside_count++;
        if (symbol_tone[7:0] > 244)
          set_aside_events::aside_crossing++;
      end
      if (push_head) begin
        set_aside_events::aside_count++;
        set_aside_events::pushed_count++;
        if (head_straddle)
          set_aside_events::aside_crossing++;
      end
      if (lift) begin
        set_aside_events::lift_count++;
        if (lift_gap > aside_count)
          set_aside_events::lift_over_lone++;
      end
      if (lift_newest) begin
        set_aside_events::lift_count++;
        set_aside_events::lift_newest_count++;
        if (newest_gap > aside_count - 3'd1)
          set_aside_events::lift_over_lone++;
      end
      if (keep) begin
        set_aside_events::keep_count++;
        if (head_end)
          set_aside_events::kept_end++;
        else if (head_chunk <= newest_chunk)
          set_aside_events::kept_same++;
        else if (head_straddle)
          set_aside_events::kept_crossing++;
        else if (head_last <= heaviest_last)
          set_aside_events::kept_lighter++;
        else
          set_aside_events::kept_other++;
      end
      if (keep_one) begin
        set_aside_events::keep_one_count++;
        if (two_free)
          set_aside_events::gone_both_free++;
        else if (!(head_valid && head_later && head_light))
          set_aside_events::gone_unexplained++;
        else if (list_full)
          set_aside_events::gone_full++;
        else if (list_over)
          set_aside_events::gone_past_limit++;
        else
          set_aside_events::gone_unexplained++;
      end

      // A light PRB behind a crossing PRB can't join the list, so all are kept then.
      if (keep && (two_free || (head_valid && head_later && head_light && (list_full || list_over)
                                && !(listed_straddles.size() > 0 && listed_straddles[$]))))
        set_aside_events::kept_not_alone++;
      if (load && source_aside)
        set_aside_events::kept_walked++;
      if (resume) begin
        set_aside_events::resume_count++;
        if (head_valid && !head_end
            && head_chunk == lift_chunk
            && head_straddle)
          set_aside_events::resume_at_straddle++;
      end
      if (issue && walk_tail)
        set_aside_events::tail_beams++;
      if (merge)
        set_aside_events::merge_count++;

      // list
      if (clear) begin
        listed_beams.delete();
        listed_straddles.delete();
      end else if (put_aside || push_head) begin
        listed_beams.push_back(put_aside ? last_slot + 1 : head_last + 1);
        listed_straddles.push_back(put_aside ? symbol_tone[7:0] > 244 : head_straddle);
        listed_total = 0;
        foreach (listed_beams[i])
          listed_total += listed_beams[i];
        if (listed_beams.size() > LIST_PRBS || listed_total > LIST_BEAMS)
          set_aside_events::aside_overfilled++;
        if (listed_beams.size() > set_aside_events::most_aside_prbs)
          set_aside_events::most_aside_prbs = listed_beams.size();
        if (listed_total > set_aside_events::most_aside_beams)
          set_aside_events::most_aside_beams = listed_total;
      end else if (lift_newest && listed_beams.size() > 0) begin
        void'(listed_beams.pop_back());
        void'(listed_straddles.pop_back());
      end else if ((resume || keep_one || (load && source_aside)) && listed_beams.size() > 0) begin
        void'(listed_beams.pop_front());
        void'(listed_straddles.pop_front());
      end

      // commits
      if (cm_valid && (aside_any || lifted))
        set_aside_events::commit_waited = 1;
      if (emit_write && !committing) begin
        set_aside_events::commit_starts++;
        if (set_aside_events::commit_waited)
          set_aside_events::commits_held++;
        set_aside_events::commit_waited = 0;
        if (aside_any || lifted)
          set_aside_events::commit_while_aside++;
      end
    end

endmodule

bind bsx_broadcaster bsx_set_aside_probe u_set_aside_probe (.*);

module bsx_contention_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bsx_model::*;

  localparam int APB_WAIT_LIMIT = 4000;
  localparam int MAX_FAILURES = 40;
  localparam int PRB_CYCLES_LIMIT = 164;
  localparam int MBIST_CYCLES_LIMIT = 25000;
  localparam int START_CYCLES_LIMIT = 300;
  localparam int COMMIT_SETTLE_CYCLES = 2000;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B5E0001;
  localparam bit [55:0] SELECT_NONE = 56'h0;
  localparam bit [55:0] SELECT_TOP = 56'hF;

  localparam bit [11:0] ADDR_CONFIG = 12'h000;
  localparam bit [11:0] ADDR_IDLE_TIMEOUT = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COMMIT = 12'h00C;
  localparam bit [11:0] ADDR_STAGE = 12'h040;
  localparam bit [11:0] ADDR_CNT_BAD_PACKET = 12'h100;
  localparam bit [11:0] ADDR_CNT_LATE = 12'h110;
  localparam bit [11:0] ADDR_CORE_STATUS = 12'h118;

  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;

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
  string test_name = "";
  int failures = 0;
  longint cycle = 0;

  // clocks
  real core_period = 0.7407;
  realtime tck_stretch = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always #2.5 apb_clk = ~apb_clk;

  // A stretch request lengthens the next low phase of tck, which moves every later TAP edge
  // against apb_clk. The TAP may stop with tck low in any state, so its sequence is not disturbed.
  initial forever begin
    #10 tck = 1;
    #10 tck = 0;
    if (tck_stretch > 0) begin
      #(tck_stretch);
      tck_stretch = 0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial
    for (int p = 0; p < PARTS; p++)
      ant_ready[p] = 1;

  // antenna ready
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;
  localparam int READY_LOW = 4;
  int ready_mode [PARTS] = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
  int ready_percent [PARTS] = '{100, 100, 100, 100};
  int ready_low [PARTS][2];
  int ready_high [PARTS][2];
  int ready_left [PARTS] = '{0, 0, 0, 0};

  // The random source is drawn only while a stream is not held high, so that tests which leave
  // ready high keep their packets.
  for (genvar p = 0; p < PARTS; p++) begin : g_ready
    always @(posedge core_clk)
      case (ready_mode[p])
        READY_TOGGLE: ant_ready[p] <= !ant_ready[p];
        READY_RANDOM: ant_ready[p] <= stim.random_percent() < ready_percent[p];
        READY_STALL: begin
          if (ready_left[p] > 0)
            ready_left[p]--;
          else begin
            ready_left[p] = ant_ready[p] ? stim.random_range(ready_low[p][0], ready_low[p][1])
                                         : stim.random_range(ready_high[p][0], ready_high[p][1]);
            ant_ready[p] <= !ant_ready[p];
          end
        end
        READY_LOW: ant_ready[p] <= 0;
        default: ant_ready[p] <= 1;
      endcase
  end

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

  function automatic string offset_text(real offset);
    return $sformatf("T%s%0.2f ns", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // fronthaul driver
  packet_t tx_packet;
  int tx_position = 0;
  bit tx_loaded = 0;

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

  // offers a packet at once, away from a core edge, and the driver goes on with it at full rate
  function automatic void launch_packet(packet_t bytes);
    tx_packet = bytes;
    tx_position = 0;
    tx_loaded = 1;
    present_beat();
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    accepted = core_rst_n && fh_tvalid && fh_tready;
    if (accepted) begin
      tx_position += 8;
      if (fh_tlast) begin
        model.packet(tx_packet);
        tx_loaded = 0;
      end
    end
    if (!(fh_tvalid && !accepted)) begin
      fh_tvalid <= 0;
      if (tx_loaded)
        present_beat();
      else if (stim.tx_queue.size() > 0) begin
        tx_packet = stim.tx_queue.pop_front();
        void'(stim.tx_gap_queue.pop_front());
        tx_position = 0;
        tx_loaded = 1;
        present_beat();
      end
    end
  end

  // antenna monitors
  // Beats wait until the model has settled their tone, since a chunk can leave before the
  // packet that completes it has been taken whole. Only the first wrong tone of a symbol is
  // reported on each stream, so that a sweep goes on past a broken symbol.
  beat_t observed_data [PARTS][$];
  bit observed_last [PARTS][$];
  int monitor_tone [PARTS];
  int stream_tone [PARTS];
  int mismatches [PARTS];
  int symbols_seen [PARTS];
  longint beats_seen [PARTS];
  longint symbol_end_cycle [PARTS][$];

  initial
    for (int p = 0; p < PARTS; p++) begin
      monitor_tone[p] = 0;
      stream_tone[p] = 0;
      mismatches[p] = 0;
      symbols_seen[p] = 0;
      beats_seen[p] = 0;
    end

  function automatic string first_difference(beat_t seen, beat_t expected);
    for (int a = 0; a < ANTENNAS; a++)
      if (seen[32*a +: 32] != expected[32*a +: 32])
        return $sformatf("antenna %0d I %0d Q %0d, expected I %0d Q %0d", a,
                         $signed(seen[32*a +: 16]), $signed(seen[32*a + 16 +: 16]),
                         $signed(expected[32*a +: 16]), $signed(expected[32*a + 16 +: 16]));
    return "no difference";
  endfunction

  function automatic void check_beat(int p, beat_t seen, bit last);
    symbol_record record;
    beat_t expected;
    int tone;
    record = model.expected_queue[p][0];
    tone = monitor_tone[p];
    expected = record.expected(p, tone);
    if (seen != expected) begin
      mismatches[p]++;
      if (mismatches[p] == 1)
        fail($sformatf("ant%0d symbol %0d tone %0d: %s", p, record.number, tone, first_difference(seen, expected)));
    end
    if (last != (tone == SYMBOL_TONES - 1))
      fail($sformatf("ant%0d symbol %0d tone %0d: last is %0d", p, record.number, tone, last));
    if (tone == SYMBOL_TONES - 1) begin
      if (mismatches[p] > 1)
        $display("ant%0d symbol %0d: %0d tones differ from the model", p, record.number, mismatches[p]);
      void'(model.expected_queue[p].pop_front());
      monitor_tone[p] = 0;
      mismatches[p] = 0;
      symbols_seen[p]++;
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
    end
  endfunction

  function automatic bit monitors_idle();
    for (int p = 0; p < PARTS; p++)
      if (observed_data[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void monitors_reset();
    for (int p = 0; p < PARTS; p++) begin
      monitor_tone[p] = 0;
      stream_tone[p] = 0;
      mismatches[p] = 0;
      observed_data[p].delete();
      observed_last[p].delete();
    end
  endfunction

  for (genvar p = 0; p < PARTS; p++) begin : g_monitor
    always @(posedge core_clk) begin
      if (core_rst_n && ant_valid[p] && ant_ready[p]) begin
        beats_seen[p]++;
        observed_data[p].push_back(ant_data[p]);
        observed_last[p].push_back(ant_last[p]);
        if (ant_last[p] != (stream_tone[p] == SYMBOL_TONES - 1))
          fail($sformatf("ant%0d: last is %0d on beat %0d of a symbol", p, ant_last[p], stream_tone[p] + 1));
        if (ant_last[p])
          symbol_end_cycle[p].push_back(cycle);
        stream_tone[p] = ant_last[p] ? 0 : (stream_tone[p] + 1) % SYMBOL_TONES;
      end
      check_observed(p);
    end
  end

  // set-aside events come from a probe bound into the broadcaster. Where the design is a
  // netlist there is no broadcaster to bind to, and the checks that need the events are skipped.
  import set_aside_events::*;

  // APB master, one process for every transfer
  int apb_requests = 0;
  int apb_served = 0;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] response_data;
  bit response_error;
  realtime response_time;

  initial forever begin
    int waited;
    wait (apb_requests != apb_served);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request_write;
    apb_paddr <= request_address;
    apb_pwdata <= request_data;
    apb_pstrb <= request_write ? 4'b1111 : 4'b0000;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!(apb_rst_n && apb_pready) && waited < APB_WAIT_LIMIT);
    if (!(apb_rst_n && apb_pready))
      fail($sformatf("apb: no pready at 0x%03h in %0d cycles", request_address, APB_WAIT_LIMIT));
    response_data = apb_prdata;
    response_error = apb_pslverr;
    response_time = $realtime;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_served++;
  end

  // The setup phase is taken on the first apb_clk edge after the call, so a call made
  // just after an edge completes on the second.
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit error);
    request_write = write;
    request_address = address;
    request_data = data;
    apb_requests++;
    wait (apb_served == apb_requests);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    @(posedge apb_clk);
    apb_transfer(1, address, data, ignored, error);
    if (error)
      fail($sformatf("apb: pslverr on write to 0x%03h", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    @(posedge apb_clk);
    apb_transfer(0, address, 0, data, error);
    if (error)
      fail($sformatf("apb: pslverr on read of 0x%03h", address));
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

  task automatic write_stage(column_t column);
    for (int i = 0; i < 10; i++)
      apb_write(ADDR_STAGE + 12'(4 * i), column[32*i +: 32]);
  endtask

  task automatic commit_column(int part, bit set, int beam, column_t column);
    write_stage(column);
    apb_write(ADDR_COMMIT, {22'b0, 2'(part), set, 7'(beam)});
  endtask

  task automatic load_partition(int part, bit set);
    column_t column;
    foreach (stim.beam_pool[set][i]) begin
      column = stim.random_column();
      commit_column(part, set, stim.beam_pool[set][i], column);
      model.commit(part, set, stim.beam_pool[set][i], column);
    end
    wait_commit_idle();
  endtask

  task automatic load_pool(bit set);
    for (int p = 0; p < PARTS; p++)
      load_partition(p, set);
  endtask

  // counters and CORE_STATUS against the model, with the engine drained
  task automatic check_counters(string what);
    string names [7] = '{"CNT_BAD_PACKET", "CNT_TRUNCATED", "CNT_ORDER", "CNT_RANGE", "CNT_LATE",
                         "CNT_TIMEOUT", "CORE_STATUS"};
    bit [31:0] expected [7];
    bit [31:0] data;
    expected = '{model.cnt_bad_packet, model.cnt_truncated, model.cnt_order, model.cnt_range,
                 model.cnt_late, model.cnt_timeout, {28'b0, 1'b1, 1'b0, model.symbol_open, 1'b1}};
    for (int i = 0; i < 7; i++) begin
      apb_read(ADDR_CNT_BAD_PACKET + 12'(4 * i), data);
      if (data != expected[i])
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, names[i], data, expected[i]));
    end
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit, string what);
    int waited;
    waited = 0;
    while (stim.tx_queue.size() != 0 || tx_loaded) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: packets not taken within %0d core cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    wait_sent(limit, what);
    waited = 0;
    while (model.pending_symbols() != 0 || !monitors_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d symbols still expected on the antenna streams after %0d core cycles (ant0 at tone %0d)",
                       what, model.pending_symbols(), limit, stream_tone[0]));
        return;
      end
    end
  endtask

  // drained engine before a start
  task automatic expect_drained(string what);
    bit [31:0] data;
    int tries;
    wait_drained(100000, what);
    tries = 0;
    apb_read(ADDR_CORE_STATUS, data);
    while (!(data[0] && !data[1]) && tries < 200) begin
      tries++;
      apb_read(ADDR_CORE_STATUS, data);
    end
    if (!(data[0] && !data[1]))
      fail($sformatf("%s: CORE_STATUS 0x%0h before the start, expected engine_idle 1 and symbol_open 0",
                     what, data[3:0]));
  endtask

  // a short symbol whose PRBs use one beam alone, so the tones show that beam's column
  task automatic symbol_with_beam(bit set, int beam, string what);
    stim.gen_force_beam = beam;
    stim.plan_clear();
    stim.plan_range(0, 11, 1, 1);
    stim.plan[LAST_PRB] = 1;
    stim.queue_symbol(stim.new_identity(), set, 0);
    stim.gen_force_beam = -1;
    wait_drained(60000, what);
  endtask

  // TAP, one process shifts every sequence with TMS and TDI changed on the falling edge
  int tap_requests = 0;
  int tap_served = 0;
  int tap_length;
  int tap_mark;
  realtime tap_mark_time;
  event tap_marked;
  bit [127:0] tap_tms;
  bit [127:0] tap_tdi;
  bit [127:0] tap_tdo;

  initial forever begin
    wait (tap_requests != tap_served);
    for (int i = 0; i < tap_length; i++) begin
      @(negedge tck);
      tms = tap_tms[i];
      tdi = tap_tdi[i];
      @(posedge tck);
      tap_tdo[i] = tdo;
      if (i == tap_mark) begin
        tap_mark_time = $realtime;
        -> tap_marked;
      end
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

  // From Run-Test/Idle to Run-Test/Idle. With marked set, tap_marked fires on the rising edge
  // into Exit1-DR, so the falling edge in Update-DR that launches the value is 30 ns later.
  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out, input bit marked = 0);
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
    tap_sequence(length + 5, tms_bits, tdi_bits, marked ? length + 2 : -1, tdo_bits);
    for (int i = 0; i < 64; i++)
      data_out[i] = i < length ? tdo_bits[3 + i] : 1'b0;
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
      fail($sformatf("tap: instruction capture 0x%0h, expected 0x1", tdo_bits[7:4]));
  endtask

  // TMS is high while trst_n rises in the high phase of tck, then one cycle with TMS 0
  task automatic tap_reset_and_idcode(string when);
    bit [63:0] data_out;
    tms = 1;
    trst_n = 0;
    @(posedge tck);
    #5;
    trst_n = 1;
    @(negedge tck);
    tms = 0;
    @(posedge tck);
    tap_dr(32, 0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("tap: IDCODE 0x%08h %s, expected 0x%08h", data_out[31:0], when, IDCODE_VALUE));
  endtask

  task automatic tap_idle(int cycles);
    tms = 0;
    repeat (cycles) @(posedge tck);
  endtask

  task automatic mbist_status(output bit done, output bit refused, output bit [55:0] fail_bits,
                              input bit load_instruction = 1);
    bit [63:0] data_out;
    if (load_instruction)
      tap_ir(IR_MBIST_STATUS);
    tap_dr(58, 0, data_out);
    done = data_out[0];
    refused = data_out[1];
    fail_bits = data_out[57:2];
  endtask

  task automatic mbist_stop();
    bit [63:0] data_out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(57, 0, data_out);
  endtask

  // the tester's run: TAP reset, IDCODE, start, a wait of 950 tck cycles and status reads
  task automatic mbist_sequence(bit [55:0] select, output bit done, output bit refused,
                                output bit [55:0] fail_bits);
    bit [63:0] data_out;
    tap_reset_and_idcode("before a start");
    tap_ir(IR_MBIST_CTRL);
    tap_dr(57, {7'b0, select, 1'b1}, data_out);
    if (data_out[56:0] != 0)
      fail($sformatf("tap: MBIST_CTRL captured 0x%015h at the start, expected 0 after the TAP reset", data_out[56:0]));
    tap_idle(950);
    mbist_status(done, refused, fail_bits);
    for (int repeats = 0; repeats < 5 && !done && !refused; repeats++) begin
      tap_idle(100);
      mbist_status(done, refused, fail_bits, 0);
    end
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    core_rst_n = 0;
    model.core_reset();
    monitors_reset();
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1;
    @(posedge core_clk);
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);
    wait_sent(20000, "core reset");
  endtask

  task automatic power_on();
    int waited;
    repeat (10) @(posedge apb_clk);
    apb_rst_n <= 1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1;
    waited = 0;
    @(posedge core_clk);
    while (!fh_tready && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!fh_tready)
      fail("fh_tready never rose after reset");

    // the parser drops everything up to the first tlast after a core reset
    stim.begin_packet(stim.new_identity(), 0);
    stim.finish_packet(0);
    tap_reset_and_idcode("after power-on");
  endtask

  // After a commit that never ends, a core reset ends the handshake with commit_failed, and
  // the beam is committed again so that later symbols can use it.
  task automatic recover_commit(int part, bit set, int beam, column_t column);
    $display("recovering with a core reset");
    core_reset_pulse(30);
    wait_commit_idle();
    apb_write(ADDR_STATUS, 32'h2);
    commit_column(part, set, beam, column);
    wait_commit_idle();
    model.commit(part, set, beam, column);
  endtask

  // A tester's MBIST run, and a commit whose stage writes begin delay core cycles after
  // fh_tready falls. The commit must be written after the run, and the symbol that follows
  // uses only the committed beam.
  task automatic commit_in_run(string what, bit [55:0] select, int part, bit set, int beam, int delay);
    column_t column;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    bit [31:0] data;
    bit busy;
    bit run_seen;
    longint run_start;
    longint run_end;
    longint written;

    column = stim.random_column();
    expect_drained(what);
    run_seen = 0;
    busy = 1;
    fork
      mbist_sequence(select, done, refused, fail_bits);
      begin
        int waited;
        waited = 0;
        while (fh_tready && waited < 10000) begin
          @(posedge core_clk);
          waited++;
        end
        if (!fh_tready) begin
          run_seen = 1;
          run_start = cycle;
          wait_cycles(delay);
          commit_column(part, set, beam, column);
          written = cycle - run_start;
          waited = 0;
          while (!fh_tready && waited < MBIST_CYCLES_LIMIT) begin
            @(posedge core_clk);
            waited++;
          end
          run_end = cycle;
          do begin
            apb_read(ADDR_STATUS, data);
            busy = data[0];
          end while (busy && cycle - run_end < COMMIT_SETTLE_CYCLES);
          if (!busy)
            $display("%s: COMMIT written %0d core cycles into a run of %0d, commit_busy clear %0d core cycles after it",
                     what, written, run_end - run_start, cycle - run_end);
        end
      end
    join

    if (!run_seen || !done || refused || fail_bits != 0)
      fail($sformatf("%s: run seen %0d, done %0d refused %0d fail 0x%014h, expected a run with done 1 and no fail bit",
                     what, run_seen, done, refused, fail_bits));
    mbist_stop();
    if (!run_seen)
      return;
    apb_read(ADDR_CORE_STATUS, data);
    if (busy) begin
      fail($sformatf("%s: STATUS.commit_busy still set %0d core cycles after the run (CORE_STATUS 0x%0h), expected the commit written after the run",
                     what, COMMIT_SETTLE_CYCLES, data[3:0]));
      recover_commit(part, set, beam, column);
      return;
    end
    if (!data[0] || data[2])
      fail($sformatf("%s: CORE_STATUS 0x%0h after the run, expected engine_idle 1 and mbist_active 0",
                     what, data[3:0]));
    model.commit(part, set, beam, column);
    symbol_with_beam(set, beam, what);
  endtask

  // The COMMIT write completes on an apb_clk edge offset from the falling tck edge in Update-DR
  // that launches the start (T). tck is moved first, so that an apb_clk edge falls exactly there.
  task automatic commit_at_start(real offset, int part, int beam, output int outcome);
    column_t column;
    bit [63:0] data_out;
    bit [31:0] data;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    bit busy;
    bit accepted;
    int low_run;
    realtime launch;
    realtime completed;
    longint launch_cycle;
    longint settle_from;
    longint settled;
    longint phase;
    longint aim;
    realtime now;
    string what;
    string result;

    what = $sformatf("mbist_commit, COMMIT at %s", offset_text(offset));
    column = stim.random_column();
    expect_drained(what);
    write_stage(column);
    wait_commit_idle();
    tap_ir(IR_MBIST_CTRL);

    // tap_ir returns on a rising tck edge, apb_clk rises at 2.5 ns modulo 5 ns, and tck keeps
    // its phase modulo 5 ns after the stretch
    now = $realtime;
    phase = $rtoi(now * 1000.0 + 0.5) % 5000;
    aim = (2500 - $rtoi(offset * 1000.0 + (offset < 0 ? -0.5 : 0.5)) - phase) % 5000;
    if (aim < 0)
      aim += 5000;
    tck_stretch = aim / 1000.0;

    fork
      tap_dr(57, {7'b0, SELECT_NONE, 1'b1}, data_out, 1);
      begin
        bit [31:0] ignored;
        bit error;
        @(tap_marked);
        launch = tap_mark_time + 30.0;
        #(22.5 + offset);
        apb_transfer(1, ADDR_COMMIT, {22'b0, 2'(part), 1'b1, 7'(beam)}, ignored, error);
        completed = response_time;
        if (error)
          fail($sformatf("%s: pslverr on the COMMIT write", what));
      end
      begin
        @(tap_marked);
        #30;
        launch_cycle = cycle;
      end
    join
    if (completed - launch > offset + 0.001 || completed - launch < offset - 0.001)
      fail($sformatf("bench: COMMIT write completed at %s, aimed at %s", offset_text(completed - launch),
                     offset_text(offset)));

    // a run holds fh_tready low for over 20,000 cycles, a refused start at most briefly
    low_run = 0;
    while (low_run < 200 && cycle - launch_cycle < START_CYCLES_LIMIT + 200) begin
      @(posedge core_clk);
      low_run = fh_tready ? 0 : low_run + 1;
    end
    accepted = low_run >= 200;
    if (accepted)
      while (!fh_tready && cycle - launch_cycle < MBIST_CYCLES_LIMIT)
        @(posedge core_clk);
    settle_from = cycle;
    do begin
      apb_read(ADDR_STATUS, data);
      busy = data[0];
    end while (busy && cycle - settle_from < COMMIT_SETTLE_CYCLES);
    settled = cycle - settle_from;

    if (accepted)
      result = "the run";
    else
      result = "the refused start";
    mbist_status(done, refused, fail_bits);
    mbist_stop();
    if (accepted && (!done || refused || fail_bits != 0))
      fail($sformatf("%s: done %0d refused %0d fail 0x%014h after a run, expected done 1 and no fail bit",
                     what, done, refused, fail_bits));
    if (!accepted && (done || !refused))
      fail($sformatf("%s: done %0d refused %0d with fh_tready left high, expected the start refused",
                     what, done, refused));
    apb_read(ADDR_CORE_STATUS, data);
    if (busy) begin
      fail($sformatf("%s: STATUS.commit_busy still set %0d core cycles after %s (CORE_STATUS 0x%0h), expected the commit written",
                     what, COMMIT_SETTLE_CYCLES, result, data[3:0]));
      recover_commit(part, 1, beam, column);
      outcome = 2;
      return;
    end
    if (!data[0] || data[2])
      fail($sformatf("%s: CORE_STATUS 0x%0h, expected engine_idle 1 and mbist_active 0", what, data[3:0]));
    model.commit(part, 1, beam, column);
    outcome = accepted ? 1 : 0;
    $display("%s: commit_busy clear %0d core cycles after %s", what, settled, result);
  endtask

  // mbist_commit
  task automatic run_mbist_commit();
    int count [3];
    int outcome;
    int number;
    stim.make_pool(0, 8);
    stim.make_pool(1, 24);
    load_pool(0);
    load_pool(1);
    set_out_shift(7);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // commits during runs on no macro and on all of partition 2, whose other beams are then lost
    commit_in_run("mbist_commit, run on no macro, commit at 10 cycles", SELECT_NONE, 1, 1, stim.beam_pool[1][21], 10);
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < BEAMS; b++)
        model.forget(2, s, b);
    commit_in_run("mbist_commit, run on partition 2 and the top, commit at 6000 cycles",
                  (56'h1FFF << 30) | SELECT_TOP, 2, 0, stim.beam_pool[0][3], 6000);
    load_partition(2, 0);
    load_partition(2, 1);
    commit_in_run("mbist_commit, run on no macro, commit at 15000 cycles", SELECT_NONE, 3, 1, stim.beam_pool[1][22], 15000);

    // COMMIT around the start's update edge
    count = '{0, 0, 0};
    number = 0;
    for (int step = -10; step <= 10; step++) begin
      commit_at_start(0.3 * step, number % PARTS, stim.beam_pool[1][number], outcome);
      count[outcome]++;
      number++;
    end
    $display("mbist_commit: %0d starts refused, %0d runs done, %0d commits hung", count[0], count[1], count[2]);

    // every beam of set 1 in every PRB, so each commit of the sweep is seen in the tones
    stim.plan_clear();
    stim.plan_range(0, 20, 24, 24);
    stim.plan[LAST_PRB] = 4;
    stim.queue_symbol(stim.new_identity(), 1, 0);
    wait_drained(60000, "mbist_commit, set 1 after the sweep");
  endtask

  // mbist_packet
  // A packet of a new symbol is offered at full rate from offset ns after the falling tck edge
  // in Update-DR that launches a start on the top's four macros.
  task automatic packet_at_start(real offset, int first_prb, output bit whole);
    packet_t bytes;
    bit [63:0] data_out;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    longint beats_before [PARTS];
    longint launch_cycle;
    longint taken_cycle;
    longint waited;
    int short_stream;
    string what;
    string result;
    string expected;

    what = $sformatf("mbist_packet, packet at %s", offset_text(offset));
    expect_drained(what);
    stim.begin_packet(stim.new_identity(), 0);
    stim.add_section(first_prb, 2, 0, 2'b00);
    stim.add_prb(0, 2);
    stim.add_prb(0, 1);
    stim.add_section(270, 3, 0, 2'b00);
    stim.add_prb(0, 0);
    stim.add_prb(0, 2);
    stim.add_prb(0, 1);
    bytes = stim.build;
    bytes[2] = 8'((bytes.size() - 4) >> 8);
    bytes[3] = 8'(bytes.size() - 4);
    for (int p = 0; p < PARTS; p++)
      beats_before[p] = beats_seen[p];
    tap_ir(IR_MBIST_CTRL);

    fork
      tap_dr(57, {7'b0, SELECT_TOP, 1'b1}, data_out, 1);
      begin
        @(tap_marked);
        #(30.0 + offset);
        launch_cycle = cycle;
        launch_packet(bytes);
      end
    join

    waited = 0;
    while (tx_loaded && waited < MBIST_CYCLES_LIMIT + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    taken_cycle = cycle;
    if (tx_loaded)
      fail($sformatf("%s: packet not taken within %0d core cycles, expected it held for the run only",
                     what, MBIST_CYCLES_LIMIT + 2000));
    waited = 0;
    while ((model.pending_symbols() != 0 || !monitors_idle()) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    mbist_status(done, refused, fail_bits);
    mbist_stop();

    if (done) begin
      result = "run done";
      expected = "held through the run and parsed after it";
    end
    else begin
      result = "start refused";
      expected = "parsed";
    end
    whole = 1;
    short_stream = -1;
    for (int p = 0; p < PARTS; p++)
      if (beats_seen[p] - beats_before[p] != SYMBOL_TONES) begin
        whole = 0;
        if (short_stream < 0)
          short_stream = p;
      end
    if (!(done && !refused && fail_bits == 0) && !(!done && refused))
      fail($sformatf("%s: done %0d refused %0d fail 0x%014h, expected a refused start or a run with no fail bit",
                     what, done, refused, fail_bits));
    if (!whole) begin
      fail($sformatf("%s: %s, ant%0d took %0d of the %0d tones of the symbol, expected the packet %s and the symbol whole",
                     what, result, short_stream, beats_seen[short_stream] - beats_before[short_stream],
                     SYMBOL_TONES, expected));
      core_reset_pulse(30);
      return;
    end
    check_counters(what);
    $display("%s: %s, last beat taken %0d core cycles after T, symbol whole", what, result,
             taken_cycle - launch_cycle);
  endtask

  task automatic run_mbist_packet();
    real offsets[$];
    int broken;
    bit whole;
    int number;
    stim.make_pool(0, 8);
    load_pool(0);
    set_out_shift(7);
    set_idle_timeout(400);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // fine steps across the window in which the first beats meet the synchronized start,
    // and a few later offsets at which the packet finds fh_tready already low
    offsets.delete();
    for (int step = -4; step <= 12; step++)
      offsets.push_back(0.15 * step);
    offsets.push_back(2.4);
    offsets.push_back(3.0);
    offsets.push_back(3.6);
    offsets.push_back(4.5);
    offsets.push_back(6.0);
    broken = 0;
    number = 0;
    foreach (offsets[i]) begin
      packet_at_start(offsets[i], 10 + 10 * number, whole);
      if (!whole)
        broken++;
      number++;
    end
    $display("mbist_packet: symbol broken at %0d of %0d offsets", broken, number);
  endtask

  // mbist_closed
  task automatic run_mbist_closed();
    bit [23:0] identity;
    bit [31:0] data;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    longint beats_before [PARTS];
    stim.make_pool(0, 8);
    load_pool(0);
    set_out_shift(7);
    set_idle_timeout(2000);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // PRB 272 closes the symbol
    identity = stim.new_identity();
    stim.begin_packet(identity, 0);
    stim.add_section(270, 3, 0, 2'b00);
    for (int i = 0; i < 3; i++)
      stim.add_prb(0, 1);
    stim.finish_packet(0);
    expect_drained("mbist_closed, before the run");

    mbist_sequence(SELECT_NONE, done, refused, fail_bits);
    if (!done || refused || fail_bits != 0)
      fail($sformatf("mbist_closed: done %0d refused %0d fail 0x%014h, expected done 1 and no fail bit",
                     done, refused, fail_bits));
    mbist_stop();

    // a late section of the closed symbol after the run
    for (int p = 0; p < PARTS; p++)
      beats_before[p] = beats_seen[p];
    stim.begin_packet(identity, 0);
    stim.add_section(0, 1, 0, 2'b00);
    stim.add_prb(0, 1);
    stim.finish_packet(0);
    wait_sent(20000, "mbist_closed");
    apb_read(ADDR_CORE_STATUS, data);
    if (data[1])
      fail($sformatf("mbist_closed: CORE_STATUS.symbol_open 1 after a section of closed symbol 0x%06h, expected 0",
                     identity));
    apb_read(ADDR_CNT_LATE, data);
    if (data != model.cnt_late)
      fail($sformatf("mbist_closed: CNT_LATE %0d after a section of closed symbol 0x%06h, expected %0d",
                     data, identity, model.cnt_late));

    // a symbol opened again would close on the idle timer and leave within this wait
    wait_cycles(2000 + 2 * SYMBOL_TONES + 2000);
    for (int p = 0; p < PARTS; p++)
      if (beats_seen[p] != beats_before[p]) begin
        fail($sformatf("mbist_closed: ant%0d sent %0d beats after the late section, expected none",
                       p, beats_seen[p] - beats_before[p]));
        monitors_reset();
        break;
      end

    stim.plan_clear();
    stim.plan_range(0, 5, 1, 4);
    stim.plan[LAST_PRB] = 2;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000, "mbist_closed, the next symbol");
    check_counters("mbist_closed");
  endtask

  // mbist_open
  task automatic queue_prb_packets(bit [23:0] identity, int first, int last, int beams);
    int count;
    for (int start = first; start <= last; start += 16) begin
      count = last - start + 1 < 16 ? last - start + 1 : 16;
      stim.begin_packet(identity, 0);
      stim.add_section(start, count, 0, 2'b00);
      for (int n = start; n < start + count; n++)
        stim.add_prb(0, beams);
      stim.finish_packet(0);
    end
  endtask

  // The fronthaul pauses after PRB paused_after with the symbol open, a start on the top's
  // four macros must be refused, and the symbol then goes on at K 13 and must leave whole.
  task automatic start_in_open_symbol(string what, int paused_after, int beams);
    bit [23:0] identity;
    bit [31:0] data;
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    bit whole;
    longint beats_before [PARTS];
    int tries;
    int waited;
    expect_drained({what, ", before the symbol"});
    identity = stim.new_identity();
    for (int p = 0; p < PARTS; p++)
      beats_before[p] = beats_seen[p];
    queue_prb_packets(identity, 0, paused_after, beams);
    wait_sent(20000, what);

    // A chunk that ends with a PRB is ended by the next descriptor, so after PRBs with beams
    // the engine stays busy in the pause. Either way the start must be refused.
    tries = 0;
    apb_read(ADDR_CORE_STATUS, data);
    while (!(data[0] && data[1]) && tries < 200) begin
      tries++;
      apb_read(ADDR_CORE_STATUS, data);
    end
    if (!data[1])
      fail($sformatf("%s: CORE_STATUS 0x%0h in the pause, expected symbol_open 1", what, data[3:0]));
    $display("%s: CORE_STATUS 0x%0h in the pause with symbol 0x%06h open, ant0 at tone %0d", what,
             data[3:0], identity, beats_seen[0] - beats_before[0]);

    // start in the pause
    mbist_sequence(SELECT_TOP, done, refused, fail_bits);
    if (done || !refused)
      fail($sformatf("%s: done %0d refused %0d with symbol 0x%06h open, expected the start refused",
                     what, done, refused, identity));
    mbist_stop();
    apb_read(ADDR_CORE_STATUS, data);
    if (!data[1] || data[2])
      fail($sformatf("%s: CORE_STATUS 0x%0h after the start, expected symbol_open 1 and mbist_active 0",
                     what, data[3:0]));

    // rest of the symbol
    // The wait runs on past the model's last tone, so that the beats of a symbol opened again
    // after a run are counted too.
    queue_prb_packets(identity, paused_after + 1, LAST_PRB, 13);
    wait_sent(60000, what);
    waited = 0;
    while (model.pending_symbols() != 0 && waited < 60000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(SYMBOL_TONES);
    whole = 1;
    for (int p = 0; p < PARTS; p++)
      if (beats_seen[p] - beats_before[p] != SYMBOL_TONES) begin
        whole = 0;
        fail($sformatf("%s: ant%0d sent %0d beats for symbol 0x%06h, expected %0d", what, p,
                       beats_seen[p] - beats_before[p], identity, SYMBOL_TONES));
      end
    if (!whole || model.pending_symbols() != 0) begin
      monitors_reset();
      foreach (model.expected_queue[p])
        model.expected_queue[p].delete();
    end
    check_counters(what);
  endtask

  task automatic run_mbist_open();
    bit done;
    bit refused;
    bit [55:0] fail_bits;
    stim.make_pool(0, 16);
    load_pool(0);
    set_out_shift(9);
    set_idle_timeout(0);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    // PRB 63 ends the third chunk at tone 767
    start_in_open_symbol("mbist_open, K 13 up to PRB 63", 63, 13);

    // PRBs with no active beam write no descriptor, so the engine drains however the
    // broadcaster ends its chunks
    start_in_open_symbol("mbist_open, K 0 up to PRB 15", 15, 0);

    // start with no symbol open
    expect_drained("mbist_open, before the last start");
    mbist_sequence(SELECT_TOP, done, refused, fail_bits);
    if (!done || refused || fail_bits != 0)
      fail($sformatf("mbist_open: done %0d refused %0d fail 0x%014h with no symbol open, expected done 1 and no fail bit",
                     done, refused, fail_bits));
    mbist_stop();

    stim.plan_clear();
    stim.plan_range(0, 5, 1, 13);
    stim.plan[LAST_PRB] = 2;
    stim.queue_symbol(stim.new_identity(), 0, 0);
    wait_drained(60000, "mbist_open, the symbol after the run");
    check_counters("mbist_open");
  endtask

  // kvary_gathered
  // Sections of 30 PRBs, one a packet, back to back at full rate. A section of K 127 PRBs is
  // about 107 kB, so its eCPRI payload size wraps, which the parser does not check.
  task automatic queue_gathered(int beams [CARRIER_PRBS]);
    int total;
    total = 0;
    foreach (beams[n])
      total += beams[n];
    if (total != 13 * CARRIER_PRBS)
      fail($sformatf("bench: a gathered symbol holds %0d beams, expected %0d", total, 13 * CARRIER_PRBS));
    queue_shape(beams);
  endtask

  task automatic queue_shape(int beams [CARRIER_PRBS]);
    bit [23:0] identity;
    int count;
    identity = stim.new_identity();
    for (int first = 0; first < CARRIER_PRBS; first += 30) begin
      count = CARRIER_PRBS - first < 30 ? CARRIER_PRBS - first : 30;
      stim.begin_packet(identity, 0);
      stim.add_section(first, count, 0, 2'b00);
      for (int n = first; n < first + count; n++)
        stim.add_prb(0, beams[n]);
      stim.finish_packet(0);
    end
  endtask

  task automatic run_kvary_gathered();
    int light [CARRIER_PRBS];
    int heavy_first [CARRIER_PRBS];
    int heavy_last [CARRIER_PRBS];
    string names [5] = '{"a", "a", "b", "b mirrored", "b"};
    int shapes [5] = '{0, 0, 1, 2, 1};
    longint interval;
    longint longest;
    longint span;
    stim.make_pool(0, 127);
    load_pool(0);
    set_out_shift(12);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 3;

    for (int n = 0; n < CARRIER_PRBS; n++) begin
      light[n] = n < 68 ? 52 : (n == 68 ? 13 : 0);
      heavy_first[n] = n < 27 ? 127 : (n == 27 ? 120 : 0);
    end
    for (int n = 0; n < CARRIER_PRBS; n++)
      heavy_last[n] = heavy_first[LAST_PRB - n];

    // +light_head: five symbols whose first chunks carry few beams and whose heavy PRBs follow.
    // +light_shape picks a variant: cross, whose light PRB 42 crosses into the heavy chunk, wide,
    // with 64 beams (or +wide_beams) on PRB 22, three and five, with three or five light chunks ahead
    // of the heavy ones, five_wide, with five light chunks of 64 beams, and limit, with 64, 64, 64
    // and 31 beams in four light chunks.
    if ($test$plusargs("light_head")) begin
      string variant;
      int wide_beams;
      variant = "";
      wide_beams = 64;
      void'($value$plusargs("light_shape=%s", variant));
      void'($value$plusargs("wide_beams=%d", wide_beams));
      for (int n = 0; n < CARRIER_PRBS; n++)
        case (variant)
          "cross": light[n] = (n == 0 || n == 42) ? 1 : ((n >= 43 && n <= 61) ? 127 : ((n >= 62 && n <= 70) ? 126 : 0));
          "wide": light[n] = n == 0 ? 1 : (n == 22 ? wide_beams : ((n >= 43 && n <= 61) ? 127 : ((n >= 62 && n <= 69) ? 126 : (n == 70 ? 127 - wide_beams : 0))));
          "three": light[n] = (n == 0 || n == 22 || n == 44) ? 1 : ((n >= 64 && n <= 82) ? 127 : ((n >= 83 && n <= 90) ? 126 : (n == 91 ? 125 : 0)));
          "five": light[n] = (n == 0 || n == 22 || n == 44 || n == 64 || n == 86) ? 1 : ((n >= 107 && n <= 122) ? 127 : ((n >= 123 && n <= 134) ? 126 : 0));
          "five_wide": light[n] = (n == 0 || n == 22 || n == 43 || n == 64 || n == 86) ? 64 : ((n >= 107 && n <= 131) ? 127 : (n == 132 ? 54 : 0));
          "limit": light[n] = (n == 0 || n == 22 || n == 43) ? 64 : (n == 64 ? 31 : ((n >= 86 && n <= 111) ? 127 : (n == 112 ? 24 : 0)));
          default: light[n] = (n == 0 || n == 22) ? 1 : ((n >= 43 && n <= 61) ? 127 : ((n >= 62 && n <= 70) ? 126 : 0));
        endcase
      if (variant != "")
        $display("kvary_gathered: light head, variant %s", variant);
      names = '{"light head", "light head", "light head", "light head", "light head"};
      shapes = '{0, 0, 0, 0, 0};
      for (int s = 0; s < 5; s++)
        queue_gathered(light);
    end
    else begin
      queue_gathered(light);
      queue_gathered(light);
      queue_gathered(heavy_first);
      queue_gathered(heavy_last);
      queue_gathered(heavy_first);
    end
    wait_drained(6 * 50000, "kvary_gathered");

    for (int p = 0; p < PARTS; p++)
      if (symbol_end_cycle[p].size() != 5) begin
        fail($sformatf("kvary_gathered: ant%0d ended %0d symbols, expected 5", p, symbol_end_cycle[p].size()));
        return;
      end

    // Last to last on each stream, the first symbol's fill left out. Between two symbols of
    // different shape the interval also holds the difference of their tails after the last
    // heavy PRB, about 2,800 cycles from b mirrored to b, so a symbol is judged against the one
    // before it only when both have the same shape, and the alternating pair over two symbols.
    for (int s = 1; s < 5; s++) begin
      string line;
      longest = 0;
      span = 0;
      line = "";
      for (int p = 0; p < PARTS; p++) begin
        interval = symbol_end_cycle[p][s] - symbol_end_cycle[p][s - 1];
        line = {line, $sformatf(" ant%0d %0d", p, interval)};
        if (interval > longest)
          longest = interval;
        if (s >= 2 && symbol_end_cycle[p][s] - symbol_end_cycle[p][s - 2] > span)
          span = symbol_end_cycle[p][s] - symbol_end_cycle[p][s - 2];
      end
      $display("kvary_gathered: symbol %0d (%s) after symbol %0d (%s), cycles:%s", s, names[s], s - 1, names[s - 1], line);
      if (shapes[s] == shapes[s - 1] && longest > CARRIER_PRBS * PRB_CYCLES_LIMIT)
        fail($sformatf("kvary_gathered: symbol %0d (%s) took %0d cycles after symbol %0d (%s), expected at most %0d",
                       s, names[s], longest, s - 1, names[s - 1], CARRIER_PRBS * PRB_CYCLES_LIMIT));
      if (shapes[s] != shapes[s - 1] && s >= 2 && shapes[s] == shapes[s - 2]) begin
        $display("kvary_gathered: symbols %0d and %0d (%s, %s) took %0d cycles, %0d a symbol", s - 1, s,
                 names[s - 1], names[s], span, span / 2);
        if (span > 2 * CARRIER_PRBS * PRB_CYCLES_LIMIT)
          fail($sformatf("kvary_gathered: symbols %0d and %0d (%s, %s) took %0d cycles after symbol %0d, expected at most %0d",
                         s - 1, s, names[s - 1], names[s], span, s - 2, 2 * CARRIER_PRBS * PRB_CYCLES_LIMIT));
      end
    end
  endtask

  // set_aside
  function automatic bit prb_straddles(int prb);
    return (TONES_PER_PRB * prb) % 256 > 244;
  endfunction

  // One letter a chunk gives the PRBs that start in it: Z none, L one light PRB, E one light
  // PRB and nothing after it in the symbol, W one PRB of 40 to 64 beams, K a light PRB and a
  // heavier one behind it, M the same with one beam first, H a heavy run, X a heavy run from a
  // first PRB of 100 beams or more, T a medium PRB and then only the PRB that crosses
  // the chunk's end, S only that PRB. Only T and S give beams to a PRB across a chunk end. The
  // chunk after them is already open on that PRB's tail, so it must not start with a light PRB.
  // Each W PRB has up to eight beams fewer than the W before it and never more, so that it is
  // not lifted over them, and any two of them pass the 85-beam limit of the set-aside list.
  function automatic void shape_symbol(string roles, output int beams [CARRIER_PRBS]);
    int first;
    int last;
    int whole_last;
    int light;
    int heavier;
    int wide;
    foreach (beams[n])
      beams[n] = 0;
    wide = 64;
    if (roles.len() != 13)
      fail($sformatf("bench: shape %s has %0d chunks", roles, roles.len()));
    for (int c = 0; c < 13 && c < roles.len(); c++) begin
      first = (256 * c + TONES_PER_PRB - 1) / TONES_PER_PRB;
      last = c == 12 ? LAST_PRB : (256 * c + 255) / TONES_PER_PRB;
      whole_last = prb_straddles(last) ? last - 1 : last;
      if ((roles[c] == "T" || roles[c] == "S") && !prb_straddles(last))
        fail($sformatf("bench: shape %s, chunk %0d has no PRB across its end", roles, c));
      case (roles[c])
        "L", "E": beams[stim.random_range(first, whole_last)] = stim.random_range(1, 8);
        "W": begin
          wide = stim.random_range(wide > 48 ? wide - 8 : 40, wide);
          beams[first] = wide;
        end
        "K", "M": begin
          light = roles[c] == "M" ? 1 : stim.random_range(1, 8);
          heavier = stim.random_range(first + 1, first + 6);
          beams[first] = light;
          beams[heavier] = stim.random_range(light + 1, 24);
          for (int n = heavier + 1; n <= whole_last; n++)
            beams[n] = stim.random_percent() < 25 ? 0 : stim.random_range(1, 24);
        end
        "X": begin
          beams[first] = stim.random_range(100, 127);
          for (int n = first + 1; n <= whole_last; n++)
            beams[n] = stim.random_percent() < 25 ? 0 : stim.random_range(1, 24);
        end
        "H": begin
          beams[first] = stim.random_range(9, 40);
          for (int n = first + 1; n <= whole_last; n++)
            beams[n] = stim.random_percent() < 25 ? 0 : stim.random_range(1, 24);
        end
        "T": begin
          beams[first] = stim.random_range(9, 16);
          beams[last] = stim.random_range(1, 24);
        end
        "S": beams[last] = stim.random_range(9, 24);
        default: ;
      endcase
    end
  endfunction

  bit commit_traffic = 0;
  int commits_sent = 0;

  // Commits go to set 1, which no symbol uses until the check at the end, so the model can take
  // each one at once.
  task automatic commit_stream();
    column_t column;
    int part;
    int beam;
    while (commit_traffic && failures == 0) begin
      part = stim.random_range(0, PARTS - 1);
      beam = stim.beam_pool[1][stim.random_range(0, stim.beam_pool[1].size() - 1)];
      column = stim.random_column();
      commit_column(part, 1, beam, column);
      model.commit(part, 1, beam, column);
      commits_sent++;
      wait_cycles(stim.random_range(100, 1500));
    end
    wait_commit_idle();
  endtask

  // Every credit must be back a few cycles after the last beat. A bank that is never returned
  // stops the broadcaster instead, so the counts are shown when a phase does not drain. APB is
  // left to the commits here.
  task automatic drain_phase(int limit, string what);
    int failures_before;
    bit returned;
    failures_before = failures;
    wait_drained(limit, what);
    wait_cycles(16);
    returned = 1;
    for (int p = 0; p < PARTS; p++)
      if (present && (banks[p] != 2 || records[p] != 0))
        returned = 0;
    if (!returned || failures != failures_before) begin
      $display("%s: broadcaster banks %0d %0d %0d %0d, chunks out %0d %0d %0d %0d", what,
               banks[0], banks[1], banks[2], banks[3], records[0], records[1], records[2], records[3]);
      if (!returned)
        fail($sformatf("%s: credits not all returned at the end of the phase, expected 2 banks and no chunk out", what));
    end
  endtask

  task automatic queue_shapes(string shapes [$]);
    int beams [CARRIER_PRBS];
    foreach (shapes[i]) begin
      shape_symbol(shapes[i], beams);
      queue_shape(beams);
    end
  endtask

  task automatic run_set_aside();
    string shapes [$];
    longint start_cycle;
    int commits_before;
    shapes = '{"HHZZZZZZZZZZZ", "LWWWWXZZZZZZZ", "LTZLZHKHEZZZZ", "LZZZTZZLHZZZZ", "LZHZLZZTZLSZE", "ZLZZZHLTZZZZZ",
               "LMHZLHZZZZZZZ", "LLLLLLHZZZZZZ", "LLZSXZZZZZZZZ", "LZZXHZZZZZZZZ"};
    stim.make_pool(0, 127);
    stim.make_pool(1, 16);
    load_pool(0);
    load_pool(1);
    set_out_shift(10);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;
    start_cycle = cycle;
    commits_before = commit_starts;

    fork
      begin
        commit_traffic = 1;
        commit_stream();
      end
      begin
        // every stream takes each beat at once
        queue_shapes(shapes);
        drain_phase(200000, "set_aside, ready high");
        $display("set_aside: ready high, %0d set aside, %0d lifted, %0d kept by cycle %0d", aside_count,
                 lift_count, keep_count, cycle - start_cycle);

        // Each stream holds ready low in its own way: toggling every cycle, long stalls with
        // short bursts, random, and stalls of thousands of cycles. The partitions then release
        // their banks at different times.
        ready_mode = '{READY_TOGGLE, READY_STALL, READY_RANDOM, READY_STALL};
        ready_percent[2] = 45;
        ready_low[1] = '{300, 800};
        ready_high[1] = '{30, 300};
        ready_low[3] = '{1000, 2500};
        ready_high[3] = '{500, 2000};
        if (failures == 0) begin
          queue_shapes(shapes);
          drain_phase(400000, "set_aside, ready held");
        end
        commit_traffic = 0;
      end
    join

    // every beam of set 1 in every PRB, so that each commit shows in the tones
    stim.plan_clear();
    stim.plan_range(0, 20, 16, 16);
    stim.plan[LAST_PRB] = 16;
    stim.queue_symbol(stim.new_identity(), 1, 0);
    drain_phase(200000, "set_aside, set 1 after the commits");
    ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
    check_counters("set_aside");

    if (!present) begin
      $display("set_aside: no broadcaster to probe in this build of the design, so only the tones are checked");
      return;
    end
    $display("set_aside: %0d PRBs set aside (%0d behind another, %0d across a chunk end), %0d lifts (%0d of a set-aside PRB's chunk, %0d over lone chunks), %0d resumed (%0d before a PRB across the lifted chunk's end), %0d merged, %0d beams of a tail in the lifted chunk",
             aside_count, pushed_count, aside_crossing, lift_count, lift_newest_count, lift_over_lone, resume_count, resume_at_straddle, merge_count, tail_beams);
    $display("set_aside: %0d kept (before the symbol end %0d, in the same chunk %0d, before a crossing PRB %0d, before a PRB no heavier %0d, other %0d), %0d walked after a keep",
             keep_count, kept_end, kept_same, kept_crossing, kept_lighter, kept_other, kept_walked);
    $display("set_aside: %0d gone on alone (both banks free %0d, before a light PRB with the list full %0d, or past 85 beams %0d, no reason %0d), lists of up to %0d PRBs and %0d beams",
             keep_one_count, gone_both_free, gone_full, gone_past_limit, gone_unexplained, most_aside_prbs, most_aside_beams);
    $display("set_aside: %0d commits sent, %0d written, %0d of them held behind a set-aside PRB, %0d core cycles",
             commits_sent, commit_starts - commits_before, commits_held, cycle - start_cycle);

    // the path must have been reached, and each PRB set aside is walked once
    if (lift_count == 0 || keep_count == 0 || keep_one_count == 0 || pushed_count == 0 || resume_count == 0 || merge_count == 0)
      fail($sformatf("set_aside: lift %0d, keep %0d, gone on %0d, behind another %0d, resume %0d, merge %0d, expected each at least once",
                     lift_count, keep_count, keep_one_count, pushed_count, resume_count, merge_count));
    if (lift_over_lone == 0 || resume_at_straddle == 0 || tail_beams == 0 || commits_held == 0)
      fail($sformatf("set_aside: %0d lifts over lone chunks, %0d resumes before a crossing PRB, %0d tail beams, %0d commits held, expected each at least once",
                     lift_over_lone, resume_at_straddle, tail_beams, commits_held));
    if (kept_end == 0 || kept_same == 0)
      fail($sformatf("set_aside: %0d kept before the symbol end, %0d in the same chunk, expected each at least once",
                     kept_end, kept_same));
    if (gone_both_free == 0 || gone_full == 0 || gone_past_limit == 0)
      fail($sformatf("set_aside: %0d gone on alone with both banks free, %0d before a light PRB with the list full, %0d before one past 85 beams, expected each at least once",
                     gone_both_free, gone_full, gone_past_limit));
    if (aside_count != resume_count + keep_one_count + kept_walked + lift_newest_count)
      fail($sformatf("set_aside: %0d PRBs set aside, %0d resumed, %0d gone on, %0d walked after a keep and %0d lifted with their chunk",
                     aside_count, resume_count, keep_one_count, kept_walked, lift_newest_count));
    if (merge_count != lift_count)
      fail($sformatf("set_aside: %0d lifts and %0d merges, expected them equal", lift_count, merge_count));
    if (commit_starts - commits_before != commits_sent)
      fail($sformatf("set_aside: %0d commits sent, %0d written", commits_sent, commit_starts - commits_before));
  endtask

  // shift_aside
  task automatic queue_section_packet(bit [23:0] identity, int prbs [$], int beams [$]);
    stim.begin_packet(identity, 0);
    foreach (prbs[i]) begin
      stim.add_section(prbs[i], 1, 0, 2'b00);
      stim.add_prb(0, beams[i]);
    end
    stim.finish_packet(0);
  endtask

  // With every stream held, the first symbol keeps both banks, so the next symbol's light PRBs 0
  // and 22 are set aside and PRB 30 lifts PRB 22's chunk. A late write lands between the two.
  // In the third round only PRB 0 is aside, and PRB 22 of 70 beams, too heavy to join it, lifts
  // chunk 1, which must take the new value.
  task automatic shift_round(bit late_write, bit lift_newest, int first, int second, output int asides, output int lifts,
                             output int plain_lifts);
    bit [23:0] identity;
    int asides_before;
    int lifts_before;
    int plain_before;
    string what;
    what = late_write ? "shift_aside, write while set aside" : "shift_aside, write before the symbol";
    expect_drained(what);
    set_out_shift(first);
    asides_before = aside_count;
    lifts_before = lift_newest_count;
    plain_before = lift_count - lift_newest_count;
    ready_mode = '{READY_LOW, READY_LOW, READY_LOW, READY_LOW};

    // first symbol, chunk 1 from a PRB too heavy to be set aside
    identity = stim.new_identity();
    queue_section_packet(identity, '{0, 1, 2, 3}, '{4, 4, 4, 4});
    queue_section_packet(identity, '{30, 31}, '{70, 6});
    wait_sent(20000, what);
    wait_cycles(2000);

    if (!late_write)
      set_out_shift(second);

    // light heads of chunks 0 and 1
    identity = stim.new_identity();
    if (lift_newest)
      queue_section_packet(identity, '{0, 22}, '{2, 3});
    else
      queue_section_packet(identity, '{0}, '{2});
    wait_sent(20000, what);
    wait_cycles(4000);
    asides = aside_count - asides_before;

    // write while both are aside
    if (late_write) begin
      apb_write(ADDR_CONFIG, second);
      wait_status_clear(32'h8, 2000, "STATUS.config_pending");
      wait_cycles(1000);
    end

    // chunk 1 goes on past its set-aside PRB
    if (lift_newest) begin
      queue_section_packet(identity, '{30, 40}, '{40, 4});
      wait_sent(20000, what);
      wait_cycles(1000);
    end

    // The model takes one shift for a whole symbol when it opens it. It is moved to second here,
    // once the model holds every PRB of the chunks that keep the first value and before it sees a
    // later chunk.
    if (late_write) begin
      model.out_shift_field = second;
      model.current.shift = model.shift_in_use();
    end

    // later chunks and the close
    if (!lift_newest)
      queue_section_packet(identity, '{22, 30}, '{70, 4});
    queue_section_packet(identity, '{43, 60, 100, 150, 272}, '{6, 12, 5, 20, 3});
    wait_sent(20000, what);
    wait_cycles(500);
    ready_mode = '{READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
    drain_phase(60000, what);
    lifts = lift_newest_count - lifts_before;
    plain_lifts = lift_count - lift_newest_count - plain_before;
  endtask

  task automatic run_shift_aside();
    int late_asides;
    int late_lifts;
    int early_asides;
    int early_lifts;
    int plain_asides;
    int plain_newest;
    int plain_lifts;
    int unused_lifts;
    int first_shift;
    int second_shift;
    first_shift = 9;
    second_shift = 12;
    stim.make_pool(0, 72);
    load_pool(0);
    set_idle_timeout(0);
    stim.gen_exp_low = 0;
    stim.gen_exp_high = 2;

    shift_round(1, 1, first_shift, second_shift, late_asides, late_lifts, unused_lifts);
    shift_round(0, 1, first_shift, second_shift, early_asides, early_lifts, unused_lifts);
    shift_round(1, 0, first_shift, second_shift, plain_asides, plain_newest, plain_lifts);
    check_counters("shift_aside");

    if (!present)
      $display("shift_aside: no broadcaster to probe in this build of the design, so only the tones are checked");
    else if (late_asides != 2 || late_lifts != 1 || early_asides != 2 || early_lifts != 1)
      fail($sformatf("shift_aside: %0d and %0d PRBs set aside, %0d and %0d chunks lifted from a set-aside PRB, expected 2 and 1 in each round",
                     late_asides, early_asides, late_lifts, early_lifts));
    else if (plain_asides != 1 || plain_newest != 0 || plain_lifts != 1)
      fail($sformatf("shift_aside: %0d PRBs set aside, %0d chunks lifted from a set-aside PRB and %0d from the next descriptor, expected 1, 0 and 1",
                     plain_asides, plain_newest, plain_lifts));
    $display("shift_aside: out_shift %0d then %0d, written while %0d PRBs were aside and before %0d lift from PRB 22 (chunks 0 and 1 at %0d), written before %0d set aside and %0d lift (all at %0d), written while %0d was aside and before %0d lift of chunk 1 (chunk 1 on at %0d)",
             first_shift, second_shift, late_asides, late_lifts, first_shift, early_asides, early_lifts, second_shift,
             plain_asides, plain_lifts, second_shift);
  endtask

  task automatic finish_run();
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
    while (stim.problems.size() > 0)
      fail(stim.problems.pop_front());
    if (!monitors_idle())
      fail("antenna beats left that match no tone of the model");
    if (commit_while_aside != 0)
      fail($sformatf("broadcaster: %0d dictionary commits written while a PRB was set aside", commit_while_aside));
    if (aside_overfilled != 0)
      fail($sformatf("broadcaster: %0d PRBs set aside past four PRBs or 85 beams in the list", aside_overfilled));
    if (gone_unexplained != 0)
      fail($sformatf("broadcaster: the oldest set-aside PRB went on alone %0d times with a bank still busy and no light PRB held off by a full list or 85 beams",
                     gone_unexplained));
    if (kept_not_alone != 0)
      fail($sformatf("broadcaster: %0d keeps of every set-aside PRB where only the oldest goes on", kept_not_alone));
    if (aside_mismatch != 0)
      fail($sformatf("broadcaster: set-aside count differs from the probe's list in %0d cycles", aside_mismatch));
    if (failures == 0) begin
      $display("test %s: %0d symbols checked on every antenna stream", test_name, symbols_seen[0]);
      $display("BENCH PASS");
    end
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    power_on();
    case (test_name)
      "mbist_commit": run_mbist_commit();
      "mbist_packet": run_mbist_packet();
      "mbist_closed": run_mbist_closed();
      "mbist_open": run_mbist_open();
      "kvary_gathered": run_kvary_gathered();
      "set_aside": run_set_aside();
      "shift_aside": run_shift_aside();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained(200000, test_name);
    finish_run();
  end

endmodule
