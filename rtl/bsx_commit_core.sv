module bsx_commit_core
  import bsx_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         req,
  output logic         ack,
  input  logic [9:0]   hold_target,
  input  logic [319:0] hold_data,

  output logic         cm_valid,
  output logic [1:0]   cm_part,
  output logic         cm_set,
  output logic [6:0]   cm_beam,
  output logic [319:0] cm_data,
  input  logic         cm_done
);

  logic req_sync;
  logic armed;
  logic accept;

  bsx_sync2 u_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  // a request left high across a core reset was already failed on the apb side
  assign accept = req_sync && !ack && armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      cm_valid <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (accept) begin
        ack <= 1'b1;
        cm_valid <= 1'b1;
      end else begin
        if (cm_done) begin
          cm_valid <= 1'b0;
        end
        if (!cm_valid && !req_sync) begin
          ack <= 1'b0;
        end
      end
    end
  end

  // copy of the commit, qualified by cm_valid
  always_ff @(posedge core_clk) begin
    if (accept) begin
      cm_part <= hold_target[9:8];
      cm_set <= hold_target[7];
      cm_beam <= hold_target[6:0];
      cm_data <= hold_data;
    end
  end

endmodule
