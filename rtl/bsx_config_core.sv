module bsx_config_core
  import bsx_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        req,
  output logic        ack,
  input  logic [4:0]  hold_out_shift,
  input  logic [23:0] hold_idle_timeout,

  output logic        cfg_valid,
  output logic [4:0]  cfg_out_shift,
  output logic [23:0] cfg_idle_timeout
);

  logic req_sync;
  logic armed;
  logic accept;

  bsx_sync2 u_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  // a request still high from before a core reset is ignored until it has been
  // seen low, because the apb side gives it up during the reset
  assign accept = req_sync && !ack && armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_out_shift <= '0;
      cfg_idle_timeout <= 24'h00FFFF;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (accept) begin
        ack <= 1'b1;
        cfg_valid <= 1'b1;
        cfg_out_shift <= hold_out_shift;
        cfg_idle_timeout <= hold_idle_timeout;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
