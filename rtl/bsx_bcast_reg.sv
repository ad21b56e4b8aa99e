module bsx_bcast_reg
  import bsx_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   bc_valid,
  input  logic [7:0]             bc_beam,
  input  logic [COEF_BITS-1:0]   bc_coef_i,
  input  logic [COEF_BITS-1:0]   bc_coef_q,
  input  logic [3:0]             bc_exp,
  input  logic [7:0]             bc_tone,
  input  logic                   bc_first,
  input  logic                   bc_last,
  input  logic                   bc_chunk_end,
  input  logic                   bc_chunk_len,
  input  logic [4:0]             bc_shift,
  input  logic                   bc_defer,
  input  logic                   dw_valid,
  input  logic [7:0]             dw_addr,
  input  logic [2:0]             dw_sel,
  input  logic [63:0]            dw_data,
  input  logic                   mb_start,
  input  logic [MACROS_PART-1:0] mb_sel,
  output logic                   cr_free,
  output logic                   mb_done,
  output logic [MACROS_PART-1:0] mb_fail,

  output logic                   part_bc_valid,
  output logic [7:0]             part_bc_beam,
  output logic [COEF_BITS-1:0]   part_bc_coef_i,
  output logic [COEF_BITS-1:0]   part_bc_coef_q,
  output logic [3:0]             part_bc_exp,
  output logic [7:0]             part_bc_tone,
  output logic                   part_bc_first,
  output logic                   part_bc_last,
  output logic                   part_bc_chunk_end,
  output logic                   part_bc_chunk_len,
  output logic [4:0]             part_bc_shift,
  output logic                   part_bc_defer,
  output logic                   part_dw_valid,
  output logic [7:0]             part_dw_addr,
  output logic [2:0]             part_dw_sel,
  output logic [63:0]            part_dw_data,
  output logic                   part_mb_start,
  output logic [MACROS_PART-1:0] part_mb_sel,
  input  logic                   part_cr_free,
  input  logic                   part_mb_done,
  input  logic [MACROS_PART-1:0] part_mb_fail
);

  // strobes and status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_bc_valid <= 1'b0;
      part_bc_chunk_end <= 1'b0;
      part_dw_valid <= 1'b0;
      part_mb_start <= 1'b0;
      cr_free <= 1'b0;
      mb_done <= 1'b0;
      mb_fail <= '0;
    end else begin
      part_bc_valid <= bc_valid;
      part_bc_chunk_end <= bc_chunk_end;
      part_dw_valid <= dw_valid;
      part_mb_start <= mb_start;
      cr_free <= part_cr_free;
      mb_done <= part_mb_done;
      mb_fail <= part_mb_fail;
    end
  end

  // fields, qualified by the strobes
  always_ff @(posedge core_clk) begin
    part_bc_beam <= bc_beam;
    part_bc_coef_i <= bc_coef_i;
    part_bc_coef_q <= bc_coef_q;
    part_bc_exp <= bc_exp;
    part_bc_tone <= bc_tone;
    part_bc_first <= bc_first;
    part_bc_last <= bc_last;
    part_bc_chunk_len <= bc_chunk_len;
    part_bc_defer <= bc_defer;
    part_bc_shift <= bc_shift;
    part_dw_addr <= dw_addr;
    part_dw_sel <= dw_sel;
    part_dw_data <= dw_data;
    part_mb_sel <= mb_sel;
  end

endmodule
