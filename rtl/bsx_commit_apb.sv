module bsx_commit_apb
  import bsx_pkg::*;
(
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         commit_write,
  input  logic [9:0]   commit_target,
  input  logic [319:0] stage,
  output logic         commit_idle,
  output logic         commit_failed_set,

  output logic         req,
  input  logic         ack,
  output logic [9:0]   hold_target,
  output logic [319:0] hold_data
);

  logic ack_sync;
  logic [1:0] settle;
  logic busy_q;

  bsx_sync2 u_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // two settle cycles after an apb reset, as in the configuration transfer
  assign commit_idle = !req && !ack_sync && settle[1];

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      settle <= '0;
      req <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      busy_q <= req || ack_sync;
      if (!core_rst_n) begin
        req <= 1'b0;
      end else if (commit_write) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // a core reset between the request and the return of the acknowledge fails
  // the commit, even one whose fifth write was already done, because this side
  // cannot tell the two apart. busy_q covers the cycle in which the acknowledge
  // dropped by the reset arrives together with the reset itself
  assign commit_failed_set = !core_rst_n && (commit_write || req || ack_sync || busy_q);

  // holding register, read by the core while the handshake is busy, so no reset
  always_ff @(posedge apb_clk) begin
    if (commit_write) begin
      hold_target <= commit_target;
      hold_data <= stage;
    end
  end

endmodule
