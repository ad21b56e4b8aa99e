module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.7407;
  localparam real TCK_PERIOD = 20.0;
  localparam int MACROS = 56;
  localparam int RUN_LIMIT = 25000;
  localparam int MARCH_CYCLES = 20480;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B5E0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h8;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h9;
  localparam bit [11:0] ADDR_CORE_STATUS = 12'h118;

  // waits in TCK cycles
  localparam int START_WAIT = 950;
  localparam int REPEAT_WAIT = 100;
  localparam int REPEATS = 5;

  // IR scan from Run-Test/Idle, first cycle in bit 0
  localparam bit [9:0] IR_TMS = 10'b0110000011;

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
  wire fh_tready;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic [11:0] apb_paddr = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [511:0] ant_data [4];
  wire [3:0] ant_valid;
  wire [3:0] ant_last;
  wire [35:0] scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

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
    .fh_tdata    (64'b0),
    .fh_tkeep    (8'b0),
    .fh_tlast    (1'b0),
    .fh_tvalid   (1'b0),
    .fh_tready   (fh_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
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

  // macro instances in the final netlists, a slash after the partition instance
  function automatic string instance_name(int bit_index);
    int part;
    int macro;
    case (bit_index)
      0: return "u_front.u_reorder.u_reorder_sram0.u_ram";
      1: return "u_front.u_reorder.u_reorder_sram1.u_ram";
      2: return "u_front.u_desc.u_desc_sram.u_ram";
      3: return "u_front.u_mask.u_list_sram.u_ram";
      default: ;
    endcase
    part = (bit_index - 4) / 13;
    macro = (bit_index - 4) % 13;
    if (macro < 5)
      return $sformatf("u_part%0d/u_dictionary.u_macro%0d.u_ram", part, macro);
    if (macro < 9)
      return $sformatf("u_part%0d/u_grid.u_bank_a_macro%0d.u_ram", part, macro - 5);
    return $sformatf("u_part%0d/u_grid.u_bank_b_macro%0d.u_ram", part, macro - 9);
  endfunction

  // APB read, inputs driven and outputs sampled on the falling edge
  task automatic apb_read(bit [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 1000) begin
      @(negedge apb_clk);
      waited++;
    end
    data = apb_prdata;
    error = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // TAP
  // TMS and TDI change after the falling edge, and TDO is taken at the rising edge
  longint update_cycle = 0;

  task automatic tck_cycle(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(int cycles);
    logic unused;
    repeat (cycles)
      tck_cycle(0, 0, unused);
  endtask

  task automatic ir_scan(bit [3:0] code);
    logic [3:0] captured;
    logic out;
    for (int k = 0; k < 10; k++) begin
      tck_cycle(IR_TMS[k], (k >= 4 && k < 8) ? code[k - 4] : 1'b0, out);
      if (k >= 4 && k < 8)
        captured[k - 4] = out;
    end
    if (captured !== 4'b0001)
      problem($sformatf("instruction capture %b, expected 0001", captured));
  endtask

  // TMS 1, 0, 0, then length - 1 zeros and a one, then 1, 0
  task automatic dr_scan(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tck_cycle(1, 0, out);
    tck_cycle(0, 0, out);
    tck_cycle(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tck_cycle(1, 0, out);
    update_cycle = cycle;
    tck_cycle(0, 0, out);
  endtask

  // run
  longint start_cycle = -1;
  longint end_cycle = -1;

  initial begin
    logic [63:0] data_out;
    logic [31:0] idcode;
    logic [31:0] core_status;
    logic error;
    logic done;
    logic refused;
    logic [MACROS-1:0] select;
    logic [MACROS-1:0] fail_bits;
    int start_wait;
    int reads;
    int waited;
    int run_tck;

    // a subset of macros and another first wait, for the planted faults only
    if (!$value$plusargs("select=%h", select))
      select = '1;
    if (!$value$plusargs("wait_tck=%d", start_wait))
      start_wait = START_WAIT;

    // resets, with trst_n low from power-up
    repeat (10) @(posedge apb_clk);
    apb_rst_n <= 1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1;

    // the run is timed by fh_tready, so the bench waits for it first
    waited = 0;
    while (fh_tready !== 1'b1 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (fh_tready !== 1'b1) begin
      problem($sformatf("fh_tready %b 4000 cycles after reset", fh_tready));
      finish();
    end

    // engine drained
    reads = 0;
    do begin
      apb_read(ADDR_CORE_STATUS, core_status, error);
      reads++;
    end while ((error !== 1'b0 || core_status[1:0] !== 2'b01) && reads < 100);
    if (error !== 1'b0 || core_status[1:0] !== 2'b01) begin
      problem($sformatf("CORE_STATUS 0x%08h, error %b after %0d reads", core_status, error, reads));
      finish();
    end

    // TAP reset, trst_n rising while TCK is high and TMS is 1
    @(posedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 1;
    idle(1);

    // IDCODE
    dr_scan(32, 0, data_out);
    idcode = data_out[31:0];
    if (idcode !== IDCODE_VALUE)
      problem($sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));

    // planted fault for the refused check only (tests/mbist_netlist_faults.sh): the drained-engine
    // register of the front end's netlist is held at busy from here on, so the start must be
    // refused
`ifdef BUSY_ENGINE_FAULT
    force dut.\u_front.engine_idle$_DFF_P_ .QN = 1'b1;
`endif

    // start
    ir_scan(IR_MBIST_CTRL);
    dr_scan(57, {7'b0, select, 1'b1}, data_out);
    start_cycle = update_cycle;
    if (data_out[56:0] !== '0)
      problem($sformatf("MBIST_CTRL gave 0x%015h before the start, expected 0", data_out[56:0]));

    // fh_tready is low for the run and returns when the engine is freed
    fork
      begin
        wait (fh_tready === 1'b0);
        wait (fh_tready === 1'b1);
        end_cycle = cycle;
      end
    join_none

    // wait and status reads
    idle(start_wait);
    ir_scan(IR_MBIST_STATUS);
    reads = 0;
    forever begin
      dr_scan(58, 0, data_out);
      reads++;
      done = data_out[0];
      refused = data_out[1];
      fail_bits = data_out[57:2];
      if (done === 1'b1 || refused !== 1'b0 || reads > REPEATS)
        break;
      idle(REPEAT_WAIT);
    end

    // end of the run
    ir_scan(IR_MBIST_CTRL);
    dr_scan(57, 0, data_out);
    if (data_out[56:0] !== {select, 1'b1})
      problem($sformatf("MBIST_CTRL gave 0x%015h at the end, expected 0x%015h", data_out[56:0], {select, 1'b1}));

    // result
    if (refused !== 1'b0)
      problem($sformatf("refused %b", refused));
    if (done !== 1'b1)
      problem($sformatf("done %b after %0d status reads", done, reads));
    else if (reads > 1)
      problem($sformatf("done at status read %0d, not within the first wait of %0d TCK cycles", reads, start_wait));
    for (int i = 0; i < MACROS; i++)
      if (fail_bits[i] !== 1'b0)
        problem($sformatf("fail bit %0d (%s) is %b", i, instance_name(i), fail_bits[i]));

    // run length from the rising TCK edge into Update-DR to fh_tready
    waited = 0;
    while (end_cycle < 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    run_tck = $rtoi($ceil((end_cycle - start_cycle) * CORE_PERIOD / TCK_PERIOD));
    if (end_cycle < 0)
      problem("fh_tready did not return after the run");
    else if (end_cycle - start_cycle > RUN_LIMIT)
      problem($sformatf("run of %0d core cycles, limit %0d", end_cycle - start_cycle, RUN_LIMIT));
    else if (end_cycle - start_cycle < MARCH_CYCLES)
      problem($sformatf("run of %0d core cycles, shorter than March C- on 2048 words", end_cycle - start_cycle));
    summary = $sformatf("IDCODE 0x%08h, select 0x%014h, run of %0d core cycles (%0d TCK), limit %0d, done at status read %0d after %0d TCK",
                        idcode, select, end_cycle - start_cycle, run_tck, RUN_LIMIT, reads, start_wait);
    $display("mbist netlist: run of %0d core cycles, %0d TCK cycles", end_cycle - start_cycle, run_tck);
    finish();
  end

  // watchdog
  initial begin
    #100us;
    problem("no result within 100 us");
    finish();
  end

endmodule
