module bsx_grid (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [511:0] samples,
  input  logic         write_valid,
  input  logic [7:0]   write_tone,
  input  logic         write_bank,
  input  logic         read_ce_a,
  input  logic         read_ce_b,
  input  logic [7:0]   read_addr,
  output logic [511:0] rdata_a,
  output logic [511:0] rdata_b,
  input  logic         test_select,
  input  logic [7:0]   test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic         test_wbit,
  input  logic         check,
  input  logic         expect_bit,
  output logic [7:0]   mismatch
);

  logic         write_clk;
  logic [511:0] write_data;
  logic         write_a;
  logic         write_b;
  logic         func_ce_a;
  logic         func_ce_b;
  logic [7:0]   func_addr_a;
  logic [7:0]   func_addr_b;
  logic [127:0] test_wdata;
  logic [7:0]   macro_ce;
  logic [7:0]   macro_clk;
  logic [7:0]   macro_we;
  logic [7:0]   macro_addr [8];
  logic [127:0] macro_wdata [8];

  // grid write register
  bsx_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= samples;
  end

  // bank access, never a write and a read in one bank at once
  assign write_a = write_valid && !write_bank;
  assign write_b = write_valid && write_bank;
  assign func_ce_a = write_a || read_ce_a;
  assign func_ce_b = write_b || read_ce_b;
  assign func_addr_a = write_a ? write_tone : read_addr;
  assign func_addr_b = write_b ? write_tone : read_addr;
  assign test_wdata = {128{test_wbit}};

  // memory clocks
  // A memory takes energy at every clock edge, whatever its ce, so each one is clocked only
  // in cycles with an access.
  for (genvar macro = 0; macro < 8; macro++) begin : macro_gate
    bsx_clock_gate u_gate (
      .clk     (clk),
      .enable  (macro_ce[macro]),
      .scan_en (scan_en),
      .gclk    (macro_clk[macro])
    );
  end

  // bank A
  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_a_collar0 (
    .test_select (test_select),
    .func_ce     (func_ce_a),
    .func_we     (write_a),
    .func_addr   (func_addr_a),
    .func_wdata  (write_data[127:0]),
    .test_ce     (test_ce[0]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[0]),
    .macro_we    (macro_we[0]),
    .macro_addr  (macro_addr[0]),
    .macro_wdata (macro_wdata[0])
  );

  bsx_sram_256x128 u_bank_a_macro0 (
    .clk   (macro_clk[0]),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (rdata_a[127:0])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_a_collar1 (
    .test_select (test_select),
    .func_ce     (func_ce_a),
    .func_we     (write_a),
    .func_addr   (func_addr_a),
    .func_wdata  (write_data[255:128]),
    .test_ce     (test_ce[1]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[1]),
    .macro_we    (macro_we[1]),
    .macro_addr  (macro_addr[1]),
    .macro_wdata (macro_wdata[1])
  );

  bsx_sram_256x128 u_bank_a_macro1 (
    .clk   (macro_clk[1]),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (rdata_a[255:128])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_a_collar2 (
    .test_select (test_select),
    .func_ce     (func_ce_a),
    .func_we     (write_a),
    .func_addr   (func_addr_a),
    .func_wdata  (write_data[383:256]),
    .test_ce     (test_ce[2]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[2]),
    .macro_we    (macro_we[2]),
    .macro_addr  (macro_addr[2]),
    .macro_wdata (macro_wdata[2])
  );

  bsx_sram_256x128 u_bank_a_macro2 (
    .clk   (macro_clk[2]),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (rdata_a[383:256])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_a_collar3 (
    .test_select (test_select),
    .func_ce     (func_ce_a),
    .func_we     (write_a),
    .func_addr   (func_addr_a),
    .func_wdata  (write_data[511:384]),
    .test_ce     (test_ce[3]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[3]),
    .macro_we    (macro_we[3]),
    .macro_addr  (macro_addr[3]),
    .macro_wdata (macro_wdata[3])
  );

  bsx_sram_256x128 u_bank_a_macro3 (
    .clk   (macro_clk[3]),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (rdata_a[511:384])
  );

  // bank B
  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_b_collar0 (
    .test_select (test_select),
    .func_ce     (func_ce_b),
    .func_we     (write_b),
    .func_addr   (func_addr_b),
    .func_wdata  (write_data[127:0]),
    .test_ce     (test_ce[4]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[4]),
    .macro_we    (macro_we[4]),
    .macro_addr  (macro_addr[4]),
    .macro_wdata (macro_wdata[4])
  );

  bsx_sram_256x128 u_bank_b_macro0 (
    .clk   (macro_clk[4]),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (macro_wdata[4]),
    .rdata (rdata_b[127:0])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_b_collar1 (
    .test_select (test_select),
    .func_ce     (func_ce_b),
    .func_we     (write_b),
    .func_addr   (func_addr_b),
    .func_wdata  (write_data[255:128]),
    .test_ce     (test_ce[5]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[5]),
    .macro_we    (macro_we[5]),
    .macro_addr  (macro_addr[5]),
    .macro_wdata (macro_wdata[5])
  );

  bsx_sram_256x128 u_bank_b_macro1 (
    .clk   (macro_clk[5]),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[5]),
    .wdata (macro_wdata[5]),
    .rdata (rdata_b[255:128])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_b_collar2 (
    .test_select (test_select),
    .func_ce     (func_ce_b),
    .func_we     (write_b),
    .func_addr   (func_addr_b),
    .func_wdata  (write_data[383:256]),
    .test_ce     (test_ce[6]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[6]),
    .macro_we    (macro_we[6]),
    .macro_addr  (macro_addr[6]),
    .macro_wdata (macro_wdata[6])
  );

  bsx_sram_256x128 u_bank_b_macro2 (
    .clk   (macro_clk[6]),
    .ce    (macro_ce[6]),
    .we    (macro_we[6]),
    .addr  (macro_addr[6]),
    .wdata (macro_wdata[6]),
    .rdata (rdata_b[383:256])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (128)
  ) u_bank_b_collar3 (
    .test_select (test_select),
    .func_ce     (func_ce_b),
    .func_we     (write_b),
    .func_addr   (func_addr_b),
    .func_wdata  (write_data[511:384]),
    .test_ce     (test_ce[7]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[7]),
    .macro_we    (macro_we[7]),
    .macro_addr  (macro_addr[7]),
    .macro_wdata (macro_wdata[7])
  );

  bsx_sram_256x128 u_bank_b_macro3 (
    .clk   (macro_clk[7]),
    .ce    (macro_ce[7]),
    .we    (macro_we[7]),
    .addr  (macro_addr[7]),
    .wdata (macro_wdata[7]),
    .rdata (rdata_b[511:384])
  );

  // test compare
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      mismatch[macro] <= check && (rdata_a[128*macro +: 128] != {128{expect_bit}});
      mismatch[4+macro] <= check && (rdata_b[128*macro +: 128] != {128{expect_bit}});
    end
  end

endmodule
