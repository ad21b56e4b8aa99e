module bsx_part_mbist
  import bsx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start_level,
  input  logic [MACROS_PART-1:0] select,
  input  logic [MACROS_PART-1:0] mismatch,
  output logic                   test_select,
  output logic [MACROS_PART-1:0] test_ce,
  output logic                   test_we,
  output logic [7:0]             test_addr,
  output logic                   test_wbit,
  output logic                   check,
  output logic                   expect_bit,
  output logic                   done,
  output logic [MACROS_PART-1:0] fail
);

  logic [MACROS_PART-1:0] selected;
  logic                   march_start;
  logic                   march_abort;
  logic                   march_ce;
  logic                   march_done;

  // run follows the start level
  assign march_start = start_level && !test_select;
  assign march_abort = test_select && !start_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      test_select <= 1'b0;
      selected <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      test_select <= start_level;
      done <= test_select && start_level && march_done;
      if (march_start) begin
        selected <= select;
        fail <= '0;
      end else begin
        fail <= fail | (mismatch & selected);
      end
    end
  end

  bsx_march #(
    .AW (8)
  ) u_march (
    .clk        (clk),
    .rst_n      (!reset),
    .start      (march_start),
    .abort      (march_abort),
    .addr       (test_addr),
    .ce         (march_ce),
    .we         (test_we),
    .wbit       (test_wbit),
    .expect_bit (expect_bit),
    .check      (check),
    .done       (march_done)
  );

  assign test_ce = selected & {MACROS_PART{march_ce}};

endmodule
