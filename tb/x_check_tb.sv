module x_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.7407;
  localparam int RESET_CYCLES = 8;
  localparam int HELD_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic tck = 0;
  logic in_reset = 1;
  logic test_mode = 0;
  logic scan_en = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #2.5 apb_clk = ~apb_clk;
  always #10 tck = ~tck;

`ifdef X_CHECK_TOP
  localparam string LEVEL = "bsx_top";
  localparam int CONTROLS = 13;

  // the APB side needs two edges of its own clock to enter reset
  logic reset_clk;
  assign reset_clk = apb_clk;

  logic tms = 1;
  logic tdi = 0;
  logic [3:0] ant_ready = '1;
  wire tdo;
  wire tdo_en;
  wire fh_tready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [511:0] ant_data [4];
  wire [3:0] ant_valid;
  wire [3:0] ant_last;
  wire [35:0] scan_out;

  bsx_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (!in_reset),
    .apb_clk     (apb_clk),
    .apb_rst_n   (!in_reset),
    .tck         (tck),
    .trst_n      (!in_reset),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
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
    .ant0_ready  (ant_ready[0]),
    .ant1_data   (ant_data[1]),
    .ant1_valid  (ant_valid[1]),
    .ant1_last   (ant_last[1]),
    .ant1_ready  (ant_ready[1]),
    .ant2_data   (ant_data[2]),
    .ant2_valid  (ant_valid[2]),
    .ant2_last   (ant_last[2]),
    .ant2_ready  (ant_ready[2]),
    .ant3_data   (ant_data[3]),
    .ant3_valid  (ant_valid[3]),
    .ant3_last   (ant_last[3]),
    .ant3_ready  (ant_ready[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (36'b0),
    .scan_out    (scan_out)
  );

  wire [CONTROLS-1:0] controls = {tdo_en, tdo, ant_last, ant_valid, apb_pslverr, apb_pready, fh_tready};
  string names [CONTROLS] = '{"fh_tready", "apb_pready", "apb_pslverr",
                              "ant0_valid", "ant1_valid", "ant2_valid", "ant3_valid",
                              "ant0_last", "ant1_last", "ant2_last", "ant3_last", "tdo", "tdo_en"};
`else
  localparam string LEVEL = "bsx_part";
  localparam int CONTROLS = 4;

  logic reset_clk;
  assign reset_clk = core_clk;

  wire cr_free;
  wire mb_done;
  wire [12:0] mb_fail;
  wire [511:0] ant_data;
  wire ant_valid;
  wire ant_last;
  wire [7:0] scan_out;

  bsx_part dut (
    .core_clk     (core_clk),
    .rst_n        (!in_reset),
    .bc_valid     (1'b0),
    .bc_beam      (8'b0),
    .bc_coef_i    (9'b0),
    .bc_coef_q    (9'b0),
    .bc_exp       (4'b0),
    .bc_tone      (8'b0),
    .bc_first     (1'b0),
    .bc_last      (1'b0),
    .bc_chunk_end (1'b0),
    .bc_chunk_len (1'b0),
    .bc_shift     (5'b0),
    .dw_valid     (1'b0),
    .dw_addr      (8'b0),
    .dw_sel       (3'b0),
    .dw_data      (64'b0),
    .cr_free      (cr_free),
    .mb_start     (1'b0),
    .mb_sel       (13'b0),
    .mb_done      (mb_done),
    .mb_fail      (mb_fail),
    .ant_data     (ant_data),
    .ant_valid    (ant_valid),
    .ant_last     (ant_last),
    .ant_ready    (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (8'b0),
    .scan_out     (scan_out)
  );

  wire [CONTROLS-1:0] controls = {mb_done, cr_free, ant_last, ant_valid};
  string names [CONTROLS] = '{"ant_valid", "ant_last", "cr_free", "mb_done"};
`endif

  bit checking = 0;
  int unknown_count [CONTROLS];
  string first_seen [CONTROLS];
  longint cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // sampled away from every clock edge of the core
  always @(negedge core_clk)
    if (checking)
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          if (unknown_count[i] == 0)
            first_seen[i] = $sformatf("%b at core cycle %0d%s", controls[i], cycle,
                                      in_reset ? " in reset" : " after reset");
          unknown_count[i]++;
        end

  initial begin
    string unknown;
    int failing;

    repeat (RESET_CYCLES) @(posedge reset_clk);
    checking = 1;
    repeat (HELD_CYCLES) @(posedge reset_clk);
    in_reset = 0;
    repeat (RUN_CYCLES) @(posedge reset_clk);
    @(negedge core_clk);
    checking = 0;

    failing = 0;
    unknown = "";
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_count[i] != 0) begin
        $display("x check %s: %s unknown in %0d samples, first %s", LEVEL, names[i],
                 unknown_count[i], first_seen[i]);
        unknown = {unknown, failing == 0 ? "" : " ", names[i]};
        failing++;
      end
    if (failing == 0)
      $display("x check %s: PASS (%0d control outputs known from reset cycle %0d to %0d cycles after release)",
               LEVEL, CONTROLS, RESET_CYCLES, RUN_CYCLES);
    else
      $error("x check %s: FAIL (%0d of %0d control outputs unknown: %s)", LEVEL, failing, CONTROLS, unknown);
    $finish;
  end

endmodule
