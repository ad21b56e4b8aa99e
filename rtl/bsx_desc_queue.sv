module bsx_desc_queue (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        write,
  input  logic [31:0] write_data,
  output logic        full,

  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop,
  output logic        empty,

  input  logic        mt_select,
  input  logic        mt_ce,
  input  logic        mt_we,
  input  logic [7:0]  mt_addr,
  input  logic        mt_wbit,
  output logic [63:0] mt_rdata
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [31:0] write_word;
  logic        read_pending;
  logic        returning;
  logic        stored;
  logic [63:0] rdata;

  assign stored = write_pointer != read_pointer;
  assign full = (write_pointer[8] != read_pointer[8]) && (write_pointer[7:0] == read_pointer[7:0]);
  assign empty = !stored && !head_valid && !read_pending && !returning && !write_pending;

  // writes take the port first, so a read is held off in the cycle before a write
  always_ff @(posedge core_clk) begin
    if (clear) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      returning <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_pending <= write;
      if (write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      read_pending <= 1'b0;
      if (!write && stored && !head_valid && !read_pending && !returning) begin
        read_pending <= 1'b1;
        read_pointer <= read_pointer + 9'd1;
      end
      returning <= read_pending;
      if (returning) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      write_address <= write_pointer[7:0];
      write_word <= write_data;
    end
    if (!write && stored && !head_valid && !read_pending && !returning) begin
      read_address <= read_pointer[7:0];
    end
    if (returning) begin
      head_data <= rdata[31:0];
    end
  end

  // descriptor memory
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        memory_clk;

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_desc_collar (
    .test_select (mt_select),
    .func_ce     (write_pending || read_pending),
    .func_we     (write_pending),
    .func_addr   (write_pending ? write_address : read_address),
    .func_wdata  ({32'b0, write_word}),
    .test_ce     (mt_ce),
    .test_we     (mt_we),
    .test_addr   (mt_addr),
    .test_wdata  ({64{mt_wbit}}),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata)
  );

  // memory clock, running only in cycles with an access
  bsx_clock_gate u_desc_gate (
    .clk     (core_clk),
    .enable  (macro_ce),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  bsx_sram_256x64 u_desc_sram (
    .clk   (memory_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata)
  );

  assign mt_rdata = rdata;

endmodule
