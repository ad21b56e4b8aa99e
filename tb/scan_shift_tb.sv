module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int WIDTH = 36;
  localparam string LEVEL = "bsx_top";
`else
  localparam int WIDTH = 8;
  localparam string LEVEL = "bsx_part";
`endif
  localparam real SHIFT_PERIOD = 5.0;
  localparam real CORE_PERIOD = 0.7407;
  parameter int CAPTURE_CYCLES = 6;
  localparam int GATED_CYCLES = 16;

  logic             clock = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

`ifdef SCAN_TOP
  wire tdo;
  wire fh_tready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [511:0] ant_data [4];
  wire [3:0] ant_valid;
  wire [3:0] ant_last;

  bsx_top dut (
    .core_clk    (clock),
    .core_rst_n  (1'b0),
    .apb_clk     (clock),
    .apb_rst_n   (1'b0),
    .tck         (1'b0),
    .trst_n      (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire cr_free;
  wire mb_done;
  wire [12:0] mb_fail;
  wire [511:0] ant_data;
  wire ant_valid;
  wire ant_last;

  bsx_part dut (
    .core_clk     (clock),
    .rst_n        (1'b0),
    .bc_valid     (1'b0),
    .bc_beam      (8'b0),
    .bc_coef_i    ('0),
    .bc_coef_q    ('0),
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
    .mb_sel       ('0),
    .mb_done      (mb_done),
    .mb_fail      (mb_fail),
    .ant_data     (ant_data),
    .ant_valid    (ant_valid),
    .ant_last     (ant_last),
    .ant_ready    (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // chain table
  // Each line of the +chains file gives a scan_in bit, its chain's flop count and the
  // chain's inversion from scan_in to scan_out.
  int length [WIDTH];
  bit parity [WIDTH];
  bit listed [WIDTH];
  int longest;
  int table_errors;

  initial begin
    string path;
    int handle;
    int bit_index;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("scan shift %s: FAIL (no +chains file)", LEVEL);
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("scan shift %s: FAIL (cannot read %s)", LEVEL, path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d", bit_index, flops, inverted) == 3) begin
      if (bit_index < 0 || bit_index >= WIDTH || listed[bit_index] || flops <= 0) begin
        table_errors++;
        continue;
      end
      length[bit_index] = flops;
      parity[bit_index] = inverted[0];
      listed[bit_index] = 1'b1;
      longest = flops > longest ? flops : longest;
    end
    $fclose(handle);
  end

  // tester
  // Data goes in while the clock is low, and scan_out is strobed at the end of each shift
  // cycle, after the partition's end latches have passed the last flop's value.
  logic [WIDTH-1:0] sent [$];
  int checked [WIDTH];
  int errors;
  realtime last_capture_edge;
  int strobes_after_capture;

  task automatic shift(input int cycles, input int from);
    for (int t = 0; t < cycles; t++) begin
      scan_in = WIDTH'({$urandom, $urandom});
      sent.push_back(scan_in);
      #(SHIFT_PERIOD / 4) clock = 1'b1;
      #(SHIFT_PERIOD / 2) clock = 1'b0;
      #(SHIFT_PERIOD / 4);
      if (last_capture_edge > 0) begin
        strobes_after_capture++;
        strobe_spacing: assert ($realtime - last_capture_edge >= CAPTURE_CYCLES * CORE_PERIOD)
          else begin
            errors++;
            $error("scan_out strobed %0.3f ns after the capture edge", $realtime - last_capture_edge);
          end
      end
      for (int c = 0; c < WIDTH; c++) begin
        int shifts;
        logic expected;
        shifts = sent.size() - from;
        if (shifts < length[c]) begin
          continue;
        end
        expected = sent[sent.size() - length[c]][c] ^ parity[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("scan_out[%0d] after %0d shifts: %b, expected %b", c, shifts, scan_out[c], expected);
          end
        end
      end
    end
  endtask

  initial begin
    int chains;
    #1;
    foreach (listed[c]) begin
      chains += listed[c];
    end
    if (chains != WIDTH || table_errors != 0) begin
      $error("scan shift %s: FAIL (%0d of %0d scan_in bits in the chain table, %0d bad lines)",
             LEVEL, chains, WIDTH, table_errors);
      $finish;
    end

    // flush
    shift(2 * longest + 2, 0);

    // capture
    // The tester drops scan_en, gives a launch and a capture pulse at the core period and
    // raises scan_en. Its next strobe of scan_out ends the following shift cycle, which is
    // what the multicycle paths to scan_out in capture mode rest on. The chains are then
    // flushed again with fresh data.
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    repeat (2) begin
      clock = 1'b1;
      #(CORE_PERIOD / 2) clock = 1'b0;
      last_capture_edge = $realtime - CORE_PERIOD / 2;
      #(CORE_PERIOD / 2);
    end
    scan_en = 1'b1;
    shift(longest + 2, sent.size());

    // test mode off
    // The chains go on shifting their random data, so a scan output that test_mode does
    // not hold low shows ones within these cycles.
    test_mode = 1'b0;
    repeat (GATED_CYCLES) begin
      #(SHIFT_PERIOD / 4) clock = 1'b1;
      #(SHIFT_PERIOD / 2) clock = 1'b0;
      #(SHIFT_PERIOD / 4);
      if (scan_out !== '0) begin
        errors++;
        $display("scan_out %b with test_mode low", scan_out);
      end
    end

    for (int c = 0; c < WIDTH; c++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits checked", c, length[c], parity[c], checked[c]);
    end
    if (errors == 0 && strobes_after_capture > 0) begin
      $display("scan shift %s: PASS (%0d chains, longest %0d, shifted twice around a capture)", LEVEL, WIDTH, longest);
    end else begin
      $error("scan shift %s: FAIL (%0d mismatches)", LEVEL, errors);
    end
    $finish;
  end

endmodule
