module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.7407;
  localparam int MACROS = 56;
  localparam int RUN_LIMIT = 25000;
  localparam int MARCH_CYCLES = 20480;
  localparam int POLL_LIMIT = 40;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B5E0001;
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  wire tdo;
  wire fh_tready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [511:0] ant_data [4];
  wire [3:0] ant_valid;
  wire [3:0] ant_last;
  wire [35:0] scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;
  always #10 tck = ~tck;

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
    .fh_tdata    (64'b0),
    .fh_tkeep    (8'b0),
    .fh_tlast    (1'b0),
    .fh_tvalid   (1'b0),
    .fh_tready   (fh_tready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_pstrb   (4'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ant0_data   (ant_data[0]),
    .ant0_valid  (ant_valid[0]),
    .ant0_last   (ant_last[0]),
    .ant0_ready  (1'b1),
    .ant1_data   (ant_data[1]),
    .ant1_valid  (ant_valid[1]),
    .ant1_last   (ant_last[1]),
    .ant1_ready  (1'b1),
    .ant2_data   (ant_data[2]),
    .ant2_valid  (ant_valid[2]),
    .ant2_last   (ant_last[2]),
    .ant2_ready  (1'b1),
    .ant3_data   (ant_data[3]),
    .ant3_valid  (ant_valid[3]),
    .ant3_last   (ant_last[3]),
    .ant3_ready  (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (36'b0),
    .scan_out    (scan_out)
  );

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // reporting
  string problems [$];
  string summary = "";

  function automatic void problem(string text);
    problems.push_back(text);
    $display("mbist netlist: %s (core cycle %0d)", text, cycle);
  endfunction

  task automatic finish();
    string joined;
    joined = "";
    foreach (problems[i])
      joined = {joined, i == 0 ? "" : "; ", problems[i]};
    if (problems.size() == 0)
      $display("mbist netlist: PASS (%s)", summary);
    else
      $error("mbist netlist: FAIL (%s)", joined);
    $finish;
  endtask

  function automatic string macro_name(int bit_index);
    int part;
    int macro;
    if (bit_index == 0)
      return "u_front.u_reorder.u_reorder_sram0";
    if (bit_index == 1)
      return "u_front.u_reorder.u_reorder_sram1";
    if (bit_index == 2)
      return "u_front.u_desc.u_desc_sram";
    if (bit_index == 3)
      return "u_front.u_mask.u_list_sram";
    part = (bit_index - 4) / 13;
    macro = (bit_index - 4) % 13;
    if (macro < 5)
      return $sformatf("u_part%0d.u_dictionary.u_macro%0d", part, macro);
    if (macro < 9)
      return $sformatf("u_part%0d.u_grid.u_bank_a_macro%0d", part, macro - 5);
    return $sformatf("u_part%0d.u_grid.u_bank_b_macro%0d", part, macro - 9);
  endfunction

  // TAP
  // TMS and TDI change on the falling edge and TDO is sampled on the rising one
  longint update_cycle = 0;

  task automatic tap_sequence(int length, bit [127:0] tms_bits, bit [127:0] tdi_bits, int update_at,
                              output logic [127:0] tdo_bits);
    tdo_bits = 'x;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = tms_bits[i];
      tdi = tdi_bits[i];
      @(posedge tck);
      tdo_bits[i] = tdo;
      if (i == update_at)
        update_cycle = cycle;
    end
  endtask

  // from Run-Test/Idle through Shift-DR and Update-DR back to Run-Test/Idle
  task automatic tap_dr(int length, bit [63:0] data_in, output logic [63:0] data_out);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    logic [127:0] tdo_bits;
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[0] = 1;
    for (int i = 0; i < length; i++)
      tdi_bits[3 + i] = data_in[i];
    tms_bits[2 + length] = 1;
    tms_bits[3 + length] = 1;
    tap_sequence(length + 5, tms_bits, tdi_bits, length + 3, tdo_bits);
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = tdo_bits[3 + i];
  endtask

  task automatic tap_ir(bit [3:0] code);
    bit [127:0] tms_bits;
    bit [127:0] tdi_bits;
    logic [127:0] tdo_bits;
    tms_bits = '0;
    tdi_bits = '0;
    tms_bits[1:0] = 2'b11;
    tdi_bits[7:4] = code;
    tms_bits[8:7] = 2'b11;
    tap_sequence(10, tms_bits, tdi_bits, -1, tdo_bits);
    if (tdo_bits[7:4] !== 4'b0001)
      problem($sformatf("instruction capture %b, expected 0001", tdo_bits[7:4]));
  endtask

  // run
  longint start_cycle = -1;
  longint end_cycle = -1;

  initial begin
    logic [63:0] data_out;
    logic [31:0] idcode;
    logic done;
    logic refused;
    logic [MACROS-1:0] fail_bits;
    int polls;
    int waited;

    // resets
    repeat (10) @(posedge apb_clk);
    apb_rst_n <= 1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1;
    waited = 0;
    while (fh_tready !== 1'b1 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (fh_tready !== 1'b1) begin
      problem($sformatf("fh_tready %b 4000 cycles after reset", fh_tready));
      finish();
    end

    // TMS stays high while trst_n rises
    @(posedge tck);
    #5;
    trst_n = 1;
    @(negedge tck);
    tms = 0;
    @(posedge tck);

    // IDCODE, selected by Test-Logic-Reset
    tap_dr(32, 0, data_out);
    idcode = data_out[31:0];
    if (idcode !== IDCODE_VALUE)
      problem($sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));
    tap_ir(IR_IDCODE);
    tap_dr(32, 0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      problem($sformatf("IDCODE 0x%08h after the IDCODE instruction", data_out[31:0]));

    // start on every macro
    tap_ir(IR_MBIST_CTRL);
    tap_dr(57, {7'b0, {MACROS{1'b1}}, 1'b1}, data_out);
    start_cycle = update_cycle;

    // fh_tready is low for the run and returns when the engine is freed
    fork
      begin
        wait (fh_tready === 1'b0);
        wait (fh_tready === 1'b1);
        end_cycle = cycle;
      end
    join_none

    tap_ir(IR_MBIST_STATUS);
    done = 0;
    polls = 0;
    while (done !== 1'b1 && polls < POLL_LIMIT) begin
      tap_dr(58, 0, data_out);
      done = data_out[0];
      refused = data_out[1];
      fail_bits = data_out[57:2];
      polls++;
      if (refused !== 1'b0)
        break;
    end

    if (done !== 1'b1)
      problem($sformatf("done %b after %0d status reads", done, polls));
    if (refused !== 1'b0)
      problem($sformatf("refused %b", refused));
    for (int i = 0; i < MACROS; i++)
      if (fail_bits[i] !== 1'b0)
        problem($sformatf("fail bit %0d (%s) is %b", i, macro_name(i), fail_bits[i]));

    // run length from the rising tck edge before Update-DR to fh_tready
    waited = 0;
    while (end_cycle < 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (end_cycle < 0)
      problem("fh_tready did not return after the run");
    else if (end_cycle - start_cycle > RUN_LIMIT)
      problem($sformatf("run of %0d core cycles, limit %0d", end_cycle - start_cycle, RUN_LIMIT));
    else if (end_cycle - start_cycle < MARCH_CYCLES)
      problem($sformatf("run of %0d core cycles, shorter than March C- on 2048 words", end_cycle - start_cycle));
    summary = $sformatf("IDCODE 0x%08h, %0d macros, run of %0d core cycles, limit %0d, done at status read %0d",
                        idcode, MACROS, end_cycle - start_cycle, RUN_LIMIT, polls);
    $display("mbist netlist: run of %0d core cycles", end_cycle - start_cycle);
    finish();
  end

  // watchdog
  initial begin
    #100us;
    problem("no result within 100 us");
    finish();
  end

endmodule
