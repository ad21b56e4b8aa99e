module bsx_output_slice #(
  parameter int WIDTH = 514,
  parameter int GROUP_BITS = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic [WIDTH-1:0] next_data;

  // in_valid counts only while in_ready is high
  assign out_free = !out_valid || out_ready;
  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // output register, one clock gate for every group of bits
  // out_ready then drives a few gate enables instead of the enable of every output
  // register, which keeps the ready pin's paths short and alike at both corners.
  assign next_data = spare_valid ? spare_data : in_data;

  for (genvar group = 0; group < GROUPS; group++) begin : out_group
    localparam int LOW = group * GROUP_BITS;
    localparam int BITS = (WIDTH - LOW < GROUP_BITS) ? WIDTH - LOW : GROUP_BITS;

    logic            group_clk;
    logic [BITS-1:0] data;

    bsx_clock_gate u_gate (
      .clk     (clk),
      .enable  (out_free),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      data <= next_data[LOW +: BITS];
    end

    assign out_data[LOW +: BITS] = data;
  end

endmodule
