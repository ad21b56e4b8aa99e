module bsx_mbist_collar #(
  parameter int AW = 8,
  parameter int DW = 64
) (
  input  logic          test_select,
  input  logic          func_ce,
  input  logic          func_we,
  input  logic [AW-1:0] func_addr,
  input  logic [DW-1:0] func_wdata,
  input  logic          test_ce,
  input  logic          test_we,
  input  logic [AW-1:0] test_addr,
  input  logic [DW-1:0] test_wdata,
  output logic          macro_ce,
  output logic          macro_we,
  output logic [AW-1:0] macro_addr,
  output logic [DW-1:0] macro_wdata
);

  assign macro_ce = test_select ? test_ce : func_ce;
  assign macro_we = test_select ? test_we : func_we;
  assign macro_addr = test_select ? test_addr : func_addr;
  assign macro_wdata = test_select ? test_wdata : func_wdata;

endmodule
