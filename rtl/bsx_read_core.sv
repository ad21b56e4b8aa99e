module bsx_read_core
  import bsx_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        req,
  output logic        ack,
  input  logic [2:0]  hold_index,
  output logic [15:0] read_data,

  input  logic [15:0] cnt_bad_packet,
  input  logic [15:0] cnt_truncated,
  input  logic [15:0] cnt_order,
  input  logic [15:0] cnt_range,
  input  logic [15:0] cnt_late,
  input  logic [15:0] cnt_timeout,
  input  logic        engine_idle,
  input  logic        symbol_open,
  input  logic        mbist_active,
  input  logic        cfg_valid
);

  logic req_sync;
  logic armed;
  logic accept;
  logic [15:0] selected;

  bsx_sync2 u_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  always_comb begin
    case (hold_index)
      3'd0: selected = cnt_bad_packet;
      3'd1: selected = cnt_truncated;
      3'd2: selected = cnt_order;
      3'd3: selected = cnt_range;
      3'd4: selected = cnt_late;
      3'd5: selected = cnt_timeout;
      default: selected = {12'h000, cfg_valid, mbist_active, symbol_open, engine_idle};
    endcase
  end

  // a request left high across a core reset was already answered with an error
  assign accept = req_sync && !ack && armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (accept) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // read by the apb side while ack is high, so no reset
  always_ff @(posedge core_clk) begin
    if (accept) begin
      read_data <= selected;
    end
  end

endmodule
