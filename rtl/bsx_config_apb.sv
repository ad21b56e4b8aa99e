module bsx_config_apb
  import bsx_pkg::*;
(
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [4:0]  out_shift,
  input  logic [23:0] idle_timeout,
  input  logic        config_write,
  output logic        config_pending,

  output logic        req,
  input  logic        ack,
  input  logic        core_cfg_valid,
  output logic [4:0]  hold_out_shift,
  output logic [23:0] hold_idle_timeout
);

  localparam logic [4:0] MAX_SHIFT = 5'd26;

  logic ack_sync;
  logic valid_sync;
  logic [1:0] settle;
  logic pending;
  logic idle;
  logic start;

  bsx_sync2 #(.WIDTH(2)) u_sync (
    .clk (apb_clk),
    .d   ({core_cfg_valid, ack}),
    .q   ({valid_sync, ack_sync})
  );

  // the settle stages keep this side busy for two cycles after an apb reset, so
  // that an acknowledge to a request cut short by the reset is seen first
  assign idle = !req && !ack_sync && settle[1];
  assign start = idle && core_rst_n && (pending || !valid_sync);

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      settle <= '0;
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (config_write) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (!core_rst_n) begin
        req <= 1'b0;
      end else if (start) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // holding register, read by the core while req is high, so no reset
  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_out_shift <= (out_shift > MAX_SHIFT) ? MAX_SHIFT : out_shift;
      hold_idle_timeout <= idle_timeout;
    end
  end

  assign config_pending = pending || !idle || !valid_sync;

endmodule
