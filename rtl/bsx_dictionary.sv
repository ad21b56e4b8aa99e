module bsx_dictionary (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [7:0]   read_beam,
  input  logic         read_done,
  input  logic         write_valid,
  input  logic [7:0]   write_addr,
  input  logic [2:0]   write_sel,
  input  logic [63:0]  write_data,
  output logic [319:0] weights,
  input  logic         test_select,
  input  logic [4:0]   test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic         test_wbit,
  input  logic         check,
  input  logic         expect_bit,
  output logic [4:0]   mismatch
);

  logic         read_clk;
  logic [4:0]   func_ce;
  logic [4:0]   func_we;
  logic [7:0]   func_addr;
  logic [63:0]  test_wdata;
  logic [4:0]   macro_ce;
  logic [4:0]   macro_clk;
  logic [4:0]   macro_we;
  logic [7:0]   macro_addr [5];
  logic [63:0]  macro_wdata [5];
  logic [63:0]  rdata [5];

  // functional access
  assign func_addr = write_valid ? write_addr : read_beam;
  assign test_wdata = {64{test_wbit}};

  always_comb begin
    for (int macro = 0; macro < 5; macro++) begin
      func_we[macro] = write_valid && (write_sel == 3'(macro));
      func_ce[macro] = read_valid || func_we[macro];
    end
  end

  // memory clocks, running only in cycles with an access
  for (genvar macro = 0; macro < 5; macro++) begin : macro_gate
    bsx_clock_gate u_gate (
      .clk     (clk),
      .enable  (macro_ce[macro]),
      .scan_en (scan_en),
      .gclk    (macro_clk[macro])
    );
  end

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_collar0 (
    .test_select (test_select),
    .func_ce     (func_ce[0]),
    .func_we     (func_we[0]),
    .func_addr   (func_addr),
    .func_wdata  (write_data),
    .test_ce     (test_ce[0]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[0]),
    .macro_we    (macro_we[0]),
    .macro_addr  (macro_addr[0]),
    .macro_wdata (macro_wdata[0])
  );

  bsx_sram_256x64 u_macro0 (
    .clk   (macro_clk[0]),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (rdata[0])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_collar1 (
    .test_select (test_select),
    .func_ce     (func_ce[1]),
    .func_we     (func_we[1]),
    .func_addr   (func_addr),
    .func_wdata  (write_data),
    .test_ce     (test_ce[1]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[1]),
    .macro_we    (macro_we[1]),
    .macro_addr  (macro_addr[1]),
    .macro_wdata (macro_wdata[1])
  );

  bsx_sram_256x64 u_macro1 (
    .clk   (macro_clk[1]),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (rdata[1])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_collar2 (
    .test_select (test_select),
    .func_ce     (func_ce[2]),
    .func_we     (func_we[2]),
    .func_addr   (func_addr),
    .func_wdata  (write_data),
    .test_ce     (test_ce[2]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[2]),
    .macro_we    (macro_we[2]),
    .macro_addr  (macro_addr[2]),
    .macro_wdata (macro_wdata[2])
  );

  bsx_sram_256x64 u_macro2 (
    .clk   (macro_clk[2]),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (rdata[2])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_collar3 (
    .test_select (test_select),
    .func_ce     (func_ce[3]),
    .func_we     (func_we[3]),
    .func_addr   (func_addr),
    .func_wdata  (write_data),
    .test_ce     (test_ce[3]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[3]),
    .macro_we    (macro_we[3]),
    .macro_addr  (macro_addr[3]),
    .macro_wdata (macro_wdata[3])
  );

  bsx_sram_256x64 u_macro3 (
    .clk   (macro_clk[3]),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (rdata[3])
  );

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_collar4 (
    .test_select (test_select),
    .func_ce     (func_ce[4]),
    .func_we     (func_we[4]),
    .func_addr   (func_addr),
    .func_wdata  (write_data),
    .test_ce     (test_ce[4]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .macro_ce    (macro_ce[4]),
    .macro_we    (macro_we[4]),
    .macro_addr  (macro_addr[4]),
    .macro_wdata (macro_wdata[4])
  );

  bsx_sram_256x64 u_macro4 (
    .clk   (macro_clk[4]),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (macro_wdata[4]),
    .rdata (rdata[4])
  );

  // read register beside the macros
  bsx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    weights <= {rdata[4], rdata[3], rdata[2], rdata[1], rdata[0]};
  end

  // test compare
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 5; macro++) begin
      mismatch[macro] <= check && (rdata[macro] != {64{expect_bit}});
    end
  end

endmodule
