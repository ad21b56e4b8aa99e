--- a/tb/bsx_tb.sv
+++ b/tb/bsx_tb.sv
@@ -41,6 +41,7 @@
   logic tms = 1;
   logic tdi = 0;
   wire tdo;
+  wire tdo_en;
 
   logic [63:0] fh_tdata = '0;
   logic [7:0] fh_tkeep = '0;
@@ -87,6 +88,7 @@
     .tms         (tms),
     .tdi         (tdi),
     .tdo         (tdo),
+    .tdo_en      (tdo_en),
     .fh_tdata    (fh_tdata),
     .fh_tkeep    (fh_tkeep),
     .fh_tlast    (fh_tlast),
@@ -150,6 +152,7 @@
   // clocks
   real core_period = 0.7407;
   bit tck_running = 1;
+  bit tck_stop_high = 0;
 
   initial begin
     if ($value$plusargs("period_ns=%f", core_period))
@@ -166,7 +169,7 @@
     #10;
     if (tck_running)
       tck = ~tck;
-    else
+    else if (!tck_stop_high)
       tck = 0;
   end
 
@@ -819,6 +822,100 @@
   // TAP
   longint update_cycle = 0;
 
+  // TAP controller followed from the pins
+  typedef enum bit [3:0] {
+    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
+    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
+    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
+  } tap_state_t;
+
+  function automatic tap_state_t tap_next(tap_state_t state, bit tms_value);
+    case (state)
+      TAP_RESET:      return tms_value ? TAP_RESET : TAP_IDLE;
+      TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
+      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
+      TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
+      TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
+      TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
+      TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
+      TAP_SELECT_IR:  return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
+      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
+      TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
+      TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
+      TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
+      default:        return tms_value ? TAP_SELECT_DR : TAP_IDLE;
+    endcase
+  endfunction
+
+  // tdo_en is checked just after every falling edge of tck and again at the rising edge,
+  // from the first release of trst_n on
+  tap_state_t tap_state = TAP_RESET;
+  bit tap_checking = 0;
+  int tap_state_checks [2][16];
+  realtime tck_fell = 0;
+  realtime trst_fell = 0;
+  realtime enable_changed = 0;
+  realtime tdo_changed = 0;
+  realtime tap_checked = 0;
+
+  initial begin
+    wait (trst_n === 1'b1);
+    tap_checked = $realtime;
+    tap_checking = 1;
+  end
+
+  always @(tdo_en)
+    enable_changed = $realtime;
+
+  always @(tdo)
+    tdo_changed = $realtime;
+
+  function automatic void check_tdo_en(int point);
+    bit expected;
+    string when;
+    when = point == 0 ? "after the falling edge" : "at the rising edge";
+    expected = tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
+    if (tdo_en !== expected)
+      fail($sformatf("tap: tdo_en %b %s in %s, expected %b", tdo_en, when, tap_state.name(), expected));
+    if (!expected && tdo !== 1'b0)
+      fail($sformatf("tap: tdo %b %s in %s, expected 0 outside Shift-IR and Shift-DR", tdo, when, tap_state.name()));
+    if (enable_changed > tap_checked && enable_changed != tck_fell && enable_changed != trst_fell)
+      fail($sformatf("tap: tdo_en changed at %0.3f ns, away from a falling edge of tck", enable_changed));
+    if (tdo_changed > tap_checked && tdo_changed != tck_fell && tdo_changed != trst_fell)
+      fail($sformatf("tap: tdo changed at %0.3f ns, away from a falling edge of tck", tdo_changed));
+    tap_checked = $realtime;
+    tap_state_checks[point][tap_state]++;
+  endfunction
+
+  always @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tap_state <= TAP_RESET;
+    end
+    else begin
+      if (tap_checking)
+        check_tdo_en(1);
+      tap_state <= tap_next(tap_state, tms);
+    end
+  end
+
+  always @(negedge tck) begin
+    tck_fell = $realtime;
+    #1;
+    if (tap_checking && trst_n)
+      check_tdo_en(0);
+  end
+
+  always @(negedge trst_n) begin
+    trst_fell = $realtime;
+    #0.001;
+    if (tap_checking && (tdo_en !== 1'b0 || tdo !== 1'b0))
+      fail($sformatf("tap: tdo_en %b and tdo %b 1 ps after trst_n fell in %s, expected both low",
+                     tdo_en, tdo, tap_state.name()));
+  end
+
   // one process shifts every TAP sequence; TMS and TDI change on the falling edge
   int tap_requests = 0;
   int tap_served = 0;
@@ -827,6 +924,9 @@
   bit [127:0] tap_tms;
   bit [127:0] tap_tdi;
   bit [127:0] tap_tdo;
+  logic [127:0] tap_tdo_fall;
+  logic [127:0] tap_enable_fall;
+  logic [127:0] tap_enable_rise;
 
   initial forever begin
     wait (tap_requests != tap_served);
@@ -834,8 +934,12 @@
       @(negedge tck);
       tms = tap_tms[i];
       tdi = tap_tdi[i];
+      #1;
+      tap_tdo_fall[i] = tdo;
+      tap_enable_fall[i] = tdo_en;
       @(posedge tck);
       tap_tdo[i] = tdo;
+      tap_enable_rise[i] = tdo_en;
       if (!trst_n)
         fail("tap: tdo sampled while trst_n is low");
       if (i == tap_mark)
@@ -973,6 +1077,57 @@
     tap_sequence(6, 128'b011011, '0, -1, tdo_bits);
   endtask
 
+  // one tck cycle
+  task automatic tap_step(bit tms_value, bit tdi_value);
+    bit [127:0] tdo_bits;
+    tap_sequence(1, {127'b0, tms_value}, {127'b0, tdi_value}, -1, tdo_bits);
+  endtask
+
+  // an IR scan from Run-Test/Idle that returns on the rising edge into Update-IR
+  task automatic tap_ir_to_update(bit [3:0] code);
+    bit [127:0] tdi_bits;
+    bit [127:0] tdo_bits;
+    tdi_bits = '0;
+    for (int i = 0; i < 4; i++)
+      tdi_bits[4 + i] = code[i];
+    tap_sequence(9, 128'b110000011, tdi_bits, -1, tdo_bits);
+    if (tdo_bits[7:4] != 4'b0001)
+      fail($sformatf("tap: instruction capture 0x%0h", tdo_bits[7:4]));
+  endtask
+
+  // A DR scan from Run-Test/Idle, Update-IR or Update-DR that returns on the rising edge
+  // into Update-DR. A DR scan has the same TMS from all three.
+  task automatic tap_dr_to_update(int length, bit [63:0] data_in, output bit [63:0] data_out);
+    bit [127:0] tms_bits;
+    bit [127:0] tdi_bits;
+    bit [127:0] tdo_bits;
+    tms_bits = '0;
+    tdi_bits = '0;
+    tms_bits[0] = 1;
+    for (int i = 0; i < length; i++)
+      tdi_bits[3 + i] = data_in[i];
+    tms_bits[2 + length] = 1;
+    tms_bits[3 + length] = 1;
+    tap_sequence(length + 4, tms_bits, tdi_bits, length + 3, tdo_bits);
+    for (int i = 0; i < 64; i++)
+      data_out[i] = i < length ? tdo_bits[3 + i] : 1'b0;
+  endtask
+
+  // tdo_en of the last sequence in each cycle, after the falling edge and at the rising edge,
+  // with tdo held over the same cycle
+  task automatic expect_enable(int length, bit [127:0] expected, string what);
+    for (int i = 0; i < length; i++) begin
+      if (tap_enable_fall[i] !== expected[i] || tap_enable_rise[i] !== expected[i])
+        fail($sformatf("tap: tdo_en %b after the falling edge and %b at the rising edge in cycle %0d of %s, expected %b",
+                       tap_enable_fall[i], tap_enable_rise[i], i, what, expected[i]));
+      if (tap_tdo_fall[i] !== tap_tdo[i])
+        fail($sformatf("tap: tdo %b after the falling edge and %b at the rising edge in cycle %0d of %s",
+                       tap_tdo_fall[i], tap_tdo[i], i, what));
+      if (!expected[i] && tap_tdo[i] !== 1'b0)
+        fail($sformatf("tap: tdo high with tdo_en low in cycle %0d of %s", i, what));
+    end
+  endtask
+
   // TMS is high while trst_n rises and falls to 0 half a period before the first rising edge
   task automatic tap_release_and_read_idcode(string when);
     bit [63:0] data_out;
@@ -1985,6 +2140,301 @@
     wait_drained(60000);
   endtask
 
+  // Called on the rising edge into Update-DR of an MBIST_CTRL write that changes the start
+  // bit. fh_tready must hold until the falling edge in Update-DR and follow the new start
+  // bit before the rising edge that leaves it, 10 ns later.
+  task automatic watch_start_update(bit start, string what);
+    realtime fell;
+    realtime delay;
+    int waited;
+    #1;
+    if (fh_tready !== start)
+      fail($sformatf("tap: fh_tready %b just after the rising edge into Update-DR for %s", fh_tready, what));
+    @(negedge tck);
+    fell = $realtime;
+    if (fh_tready !== start)
+      fail($sformatf("tap: %s reached the core before the falling edge in Update-DR", what));
+    waited = 0;
+    while (fh_tready === start && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    delay = $realtime - fell;
+    $display("tap: %s reached fh_tready %0.2f ns (%0d core cycles) after the falling edge in Update-DR",
+             what, delay, waited);
+    if (fh_tready === start)
+      fail($sformatf("tap: %s never reached fh_tready", what));
+    else if (delay >= 10.0)
+      fail($sformatf("tap: %s reached fh_tready %0.2f ns after the falling edge in Update-DR, not before the next rising edge",
+                     what, delay));
+  endtask
+
+  task automatic expect_no_start(int cycles, string what);
+    for (int i = 0; i < cycles; i++) begin
+      @(posedge core_clk);
+      if (fh_tready !== 1'b1) begin
+        fail($sformatf("tap: fh_tready %b %s, a start reached the core", fh_tready, what));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_abort(int limit, string what);
+    int waited;
+    waited = 0;
+    while (fh_tready !== 1'b1 && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (fh_tready !== 1'b1)
+      fail($sformatf("tap: the run did not stop %s", what));
+  endtask
+
+  // tms high while trst_n rises and low before tck starts again, which may be with tck held high
+  task automatic restart_tck_and_read_idcode(string what);
+    bit [63:0] data_out;
+    #30;
+    tms = 1;
+    #30;
+    trst_n = 1;
+    #10;
+    tms = 0;
+    #20;
+    tck_running = 1;
+    @(posedge tck);
+    tck_stop_high = 0;
+    tap_dr(32, 0, data_out);
+    if (data_out[31:0] != IDCODE_VALUE)
+      fail($sformatf("tap: IDCODE 0x%08h %s", data_out[31:0], what));
+  endtask
+
+  // MBIST_CTRL and the instruction take their new values on the falling edge in Update-DR
+  // and Update-IR. Starts and stops of a run on the top's four macros show the start bit's
+  // edge on fh_tready, and the partitions keep their dictionaries.
+  task automatic run_tap_update();
+    bit [63:0] data_out;
+    bit [55:0] select;
+    bit done;
+    bit refused;
+    bit [55:0] fail_bits;
+    stim.make_pool(0, 16);
+    load_pool(0);
+    set_out_shift(7);
+    stim.gen_exp_low = 0;
+    stim.gen_exp_high = 2;
+    select = {stim.random32(), stim.random32()};
+
+    // Update-IR straight into Select-DR-Scan, so the next capture is already MBIST_CTRL's
+    tap_ir_to_update(IR_MBIST_CTRL);
+    tap_dr_to_update(64, {select, 1'b0, 7'h5A}, data_out);
+    if (data_out[56:0] != 0 || data_out[63:57] != 7'h5A)
+      fail($sformatf("tap: 0x%016h from the DR scan right after Update-IR, expected MBIST_CTRL clear and then 0x5a",
+                     data_out));
+
+    // Update-DR straight into Select-DR-Scan, so the capture is the value just written
+    tap_dr(57, {7'b0, ~select, 1'b0}, data_out);
+    if (data_out[56:0] != {select, 1'b0})
+      fail($sformatf("tap: MBIST_CTRL captures 0x%015h right after Update-DR, expected 0x%015h",
+                     data_out[56:0], {select, 1'b0}));
+    tap_dr(57, {7'b0, select, 1'b0}, data_out);
+    if (data_out[56:0] != {~select, 1'b0})
+      fail($sformatf("tap: MBIST_CTRL captures 0x%015h, expected 0x%015h", data_out[56:0], {~select, 1'b0}));
+
+    // MBIST_CTRL holds through scans of other registers
+    tap_ir(IR_IDCODE);
+    tap_dr(32, 0, data_out);
+    if (data_out[31:0] != IDCODE_VALUE)
+      fail($sformatf("tap: IDCODE 0x%08h", data_out[31:0]));
+    tap_ir(IR_MBIST_CTRL);
+    tap_dr(57, 0, data_out);
+    if (data_out[56:0] != {select, 1'b0})
+      fail($sformatf("tap: MBIST_CTRL captures 0x%015h after an IDCODE scan, expected 0x%015h",
+                     data_out[56:0], {select, 1'b0}));
+
+    // MBIST_STATUS is 58 bits long, so tdi comes back from bit 58 on
+    tap_ir(IR_MBIST_STATUS);
+    tap_dr(64, 64'h2D, data_out);
+    if (data_out[57:0] != 0 || data_out[63:58] != 6'h2D)
+      fail($sformatf("tap: 0x%016h from a 64-bit scan of MBIST_STATUS, expected a clear status and then 0x2d",
+                     data_out));
+    tap_ir(IR_MBIST_CTRL);
+
+    // start, and a capture right after it
+    wait_engine_idle();
+    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
+    fork
+      watch_start_update(1, "the start");
+      tap_dr(57, {7'b0, 56'hF, 1'b1}, data_out);
+    join
+    if (data_out[56:0] != {56'hF, 1'b1})
+      fail($sformatf("tap: MBIST_CTRL captures 0x%015h right after the start, expected 0x1f", data_out[56:0]));
+
+    // stop in mid-run
+    wait_cycles(2000);
+    if (fh_tready !== 1'b0)
+      fail("tap: no run to stop");
+    tap_dr_to_update(57, {7'b0, 56'hF, 1'b0}, data_out);
+    fork
+      watch_start_update(0, "the stop");
+      tap_step(0, 0);
+    join
+    mbist_status(done, refused, fail_bits);
+    if (done || refused)
+      fail($sformatf("mbist: done %0d refused %0d after a stop in mid-run", done, refused));
+
+    stim.plan_clear();
+    stim.plan_range(0, 30, 1, 13);
+    stim.plan[LAST_PRB] = 5;
+    stim.queue_symbol(stim.new_identity(), 0, 0);
+    wait_drained(60000);
+  endtask
+
+  // tdo_en in every TAP state, with tdo in the same cycles
+  task automatic run_tap_enable();
+    int tms_ones [12] = '{0, 2, 5, 10, 12, 41, 43, 44, 45, 46, 47, 48};
+    bit [127:0] tms_bits;
+    bit [127:0] tdo_bits;
+    bit [127:0] shift_cycles;
+    bit [31:0] idcode;
+    int count;
+    tap_state_t state;
+    tap_state_checks = '{default: '{default: 0}};
+
+    // Pause-IR and Exit2-IR, Shift-IR in cycles 4, 5, 10 and 11
+    tap_ir_paused(IR_IDCODE);
+    expect_enable(16, 128'h0C30, "an IR scan through Pause-IR");
+
+    // Capture-DR to Exit1-DR with no shift, Pause-DR, four bits, Pause-DR again, the other
+    // 28 bits, Pause-DR, Update-DR and Test-Logic-Reset
+    tms_bits = '0;
+    foreach (tms_ones[k])
+      tms_bits[tms_ones[k]] = 1;
+    shift_cycles = '0;
+    for (int c = 7; c <= 10; c++)
+      shift_cycles[c] = 1;
+    for (int c = 14; c <= 41; c++)
+      shift_cycles[c] = 1;
+    tap_sequence(50, tms_bits, '0, -1, tdo_bits);
+    expect_enable(50, shift_cycles, "a DR scan through Pause-DR");
+    count = 0;
+    for (int c = 0; c < 50; c++)
+      if (shift_cycles[c]) begin
+        idcode[count] = tdo_bits[c];
+        count++;
+      end
+    if (idcode != IDCODE_VALUE)
+      fail($sformatf("tap: IDCODE 0x%08h from a DR scan through Pause-DR", idcode));
+
+    for (int i = 0; i < 16; i++) begin
+      state = tap_state_t'(i);
+      if (tap_state_checks[0][i] == 0 || tap_state_checks[1][i] == 0)
+        fail($sformatf("tap: tdo_en not checked on both edges in %s", state.name()));
+    end
+
+    // trst_n in Shift-IR
+    tap_sequence(6, 128'b000011, '0, -1, tdo_bits);
+    @(negedge tck);
+    #3;
+    if (tdo_en !== 1'b1)
+      fail($sformatf("tap: tdo_en %b in Shift-IR before trst_n", tdo_en));
+    trst_n = 0;
+    #100;
+    tap_release_and_read_idcode("after trst_n in Shift-IR");
+  endtask
+
+  // trst_n in Update-IR and Update-DR, before and after the falling edge, and with tck stopped
+  // low and high in Update-DR; then Test-Logic-Reset through TMS
+  task automatic run_tap_update_reset();
+    bit [63:0] data_out;
+    bit [127:0] tdo_bits;
+    stim.make_pool(0, 16);
+    load_pool(0);
+    set_out_shift(7);
+    stim.gen_exp_low = 0;
+    stim.gen_exp_high = 2;
+    wait_engine_idle();
+
+    // before the falling edge in Update-IR
+    tap_ir(IR_BYPASS);
+    tap_ir_to_update(IR_MBIST_CTRL);
+    #4;
+    trst_n = 0;
+    #100;
+    tap_release_and_read_idcode("after trst_n in Update-IR");
+
+    // before the falling edge in Update-DR
+    tap_ir(IR_MBIST_CTRL);
+    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
+    #4;
+    trst_n = 0;
+    expect_no_start(300, "after trst_n before the falling edge in Update-DR");
+    tap_release_and_read_idcode("after trst_n before the falling edge in Update-DR");
+    expect_ctrl_clear("after trst_n before the falling edge in Update-DR");
+    expect_no_start(100, "after the release that followed trst_n in Update-DR");
+
+    // after the falling edge in Update-DR, which starts a run that trst_n then stops
+    tap_ir(IR_MBIST_CTRL);
+    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
+    @(negedge tck);
+    #8;
+    if (fh_tready !== 1'b0)
+      fail("tap: no start 8 ns after the falling edge in Update-DR");
+    trst_n = 0;
+    expect_abort(300, "after trst_n after the falling edge in Update-DR");
+    #100;
+    tap_release_and_read_idcode("after trst_n after the falling edge in Update-DR");
+    expect_ctrl_clear("after trst_n after the falling edge in Update-DR");
+
+    // tck stopped low in Update-DR: the stopping edge is the falling edge, so the run starts
+    wait_engine_idle();
+    tap_ir(IR_MBIST_CTRL);
+    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
+    tck_running = 0;
+    @(negedge tck);
+    #8;
+    if (fh_tready !== 1'b0)
+      fail("tap: no start on the falling edge that stopped tck in Update-DR");
+    #200;
+    trst_n = 0;
+    expect_abort(300, "after trst_n with tck stopped low in Update-DR");
+    restart_tck_and_read_idcode("after trst_n with tck stopped low in Update-DR");
+    expect_ctrl_clear("after trst_n with tck stopped low in Update-DR");
+
+    // tck stopped high in Update-DR, before its falling edge: no start
+    wait_engine_idle();
+    tap_ir(IR_MBIST_CTRL);
+    tap_dr_to_update(57, {7'b0, 56'hF, 1'b1}, data_out);
+    tck_stop_high = 1;
+    tck_running = 0;
+    expect_no_start(600, "with tck stopped high in Update-DR");
+    if (tck !== 1'b1)
+      fail("bench: tck did not stop high");
+    trst_n = 0;
+    restart_tck_and_read_idcode("after trst_n with tck stopped high in Update-DR");
+    expect_ctrl_clear("after trst_n with tck stopped high in Update-DR");
+    expect_no_start(100, "after trst_n with tck stopped high in Update-DR");
+
+    // Test-Logic-Reset through TMS in mid-run, with BYPASS selected
+    wait_engine_idle();
+    mbist_control(1, 56'hF);
+    wait_cycles(500);
+    if (fh_tready !== 1'b0)
+      fail("tap: no run before Test-Logic-Reset through TMS");
+    tap_ir(IR_BYPASS);
+    tap_sequence(6, 128'b011111, '0, -1, tdo_bits);
+    expect_abort(300, "after Test-Logic-Reset through TMS");
+    tap_dr(32, 0, data_out);
+    if (data_out[31:0] != IDCODE_VALUE)
+      fail($sformatf("tap: IDCODE 0x%08h after Test-Logic-Reset through TMS", data_out[31:0]));
+    expect_ctrl_clear("after Test-Logic-Reset through TMS");
+
+    stim.plan_clear();
+    stim.plan_range(0, 30, 1, 13);
+    stim.plan[LAST_PRB] = 5;
+    stim.queue_symbol(stim.new_identity(), 0, 0);
+    wait_drained(60000);
+  endtask
+
   // A core reset in the middle of an MBIST run on the top's four macros, with the start
   // bit left high. The run stops, the core takes the start bit as a new start once it
   // leaves reset, and a whole run follows. The partitions' macros are not selected, so
@@ -2431,6 +2881,9 @@
       "apb_reset_access": run_apb_reset_access();
       "tap_reset": run_tap_reset();
       "core_reset_mbist": run_core_reset_mbist();
+      "tap_update": run_tap_update();
+      "tap_enable": run_tap_enable();
+      "tap_update_reset": run_tap_update_reset();
       "errors": run_errors();
       "mbist": run_mbist();
       "mbist_fail": run_mbist_fail();
--- a/tb/mbist_netlist_tb.sv
+++ b/tb/mbist_netlist_tb.sv
@@ -30,6 +30,7 @@
   logic tms = 1;
   logic tdi = 0;
   wire tdo;
+  wire tdo_en;
   wire fh_tready;
   logic apb_psel = 0;
   logic apb_penable = 0;
@@ -56,6 +57,7 @@
     .tms         (tms),
     .tdi         (tdi),
     .tdo         (tdo),
+    .tdo_en      (tdo_en),
     .fh_tdata    (64'b0),
     .fh_tkeep    (8'b0),
     .fh_tlast    (1'b0),
--- a/tb/x_check_tb.sv
+++ b/tb/x_check_tb.sv
@@ -21,7 +21,7 @@
 
 `ifdef X_CHECK_TOP
   localparam string LEVEL = "bsx_top";
-  localparam int CONTROLS = 12;
+  localparam int CONTROLS = 13;
 
   // the APB side needs two edges of its own clock to enter reset
   logic reset_clk;
@@ -31,6 +31,7 @@
   logic tdi = 0;
   logic [3:0] ant_ready = '1;
   wire tdo;
+  wire tdo_en;
   wire fh_tready;
   wire [31:0] apb_prdata;
   wire apb_pready;
@@ -50,6 +51,7 @@
     .tms         (tms),
     .tdi         (tdi),
     .tdo         (tdo),
+    .tdo_en      (tdo_en),
     .fh_tdata    (64'b0),
     .fh_tkeep    (8'b0),
     .fh_tlast    (1'b0),
@@ -86,10 +88,10 @@
     .scan_out    (scan_out)
   );
 
-  wire [CONTROLS-1:0] controls = {tdo, ant_last, ant_valid, apb_pslverr, apb_pready, fh_tready};
+  wire [CONTROLS-1:0] controls = {tdo_en, tdo, ant_last, ant_valid, apb_pslverr, apb_pready, fh_tready};
   string names [CONTROLS] = '{"fh_tready", "apb_pready", "apb_pslverr",
                               "ant0_valid", "ant1_valid", "ant2_valid", "ant3_valid",
-                              "ant0_last", "ant1_last", "ant2_last", "ant3_last", "tdo"};
+                              "ant0_last", "ant1_last", "ant2_last", "ant3_last", "tdo", "tdo_en"};
 `else
   localparam string LEVEL = "bsx_part";
   localparam int CONTROLS = 4;
