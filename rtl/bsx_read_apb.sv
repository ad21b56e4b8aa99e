module bsx_read_apb
  import bsx_pkg::*;
(
  input  logic       apb_clk,
  input  logic       rst_n,
  input  logic       core_rst_n,

  input  logic       read_start,
  input  logic [2:0] read_index,
  output logic       read_done,
  output logic       read_error,

  output logic       req,
  input  logic       ack,
  output logic [2:0] hold_index
);

  logic ack_sync;
  logic [1:0] settle;
  logic waiting;
  logic pending;
  logic idle;
  logic launch;
  logic answered;
  logic abandon;

  bsx_sync2 u_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // a read waits while the acknowledge of the previous one is still high, and
  // for two settle cycles after an apb reset
  assign idle = !req && !ack_sync && settle[1];
  assign pending = waiting || read_start;
  assign launch = pending && idle && core_rst_n;
  assign answered = req && ack_sync && core_rst_n;
  assign abandon = (pending || req) && !core_rst_n;

  assign read_done = answered || abandon;
  assign read_error = abandon;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      settle <= '0;
      waiting <= 1'b0;
      req <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (abandon) begin
        waiting <= 1'b0;
        req <= 1'b0;
      end else if (launch) begin
        waiting <= 1'b0;
        req <= 1'b1;
      end else if (answered) begin
        req <= 1'b0;
      end else if (read_start) begin
        waiting <= 1'b1;
      end
    end
  end

  // register index, read by the core while req is high, so no reset
  always_ff @(posedge apb_clk) begin
    if (read_start) begin
      hold_index <= read_index;
    end
  end

endmodule
