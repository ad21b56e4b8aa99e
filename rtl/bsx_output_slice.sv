module bsx_output_slice #(
  parameter int WIDTH = 514,
  parameter int CONTROL_BITS = 2,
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

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;
  localparam int GROUPS = (DATA_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                    spare_valid;
  logic                    out_free;
  logic                    out_idle_or_scan;
  logic                    spare_load;
  logic [CONTROL_BITS-1:0] spare_control;
  logic [CONTROL_BITS-1:0] next_control;
  logic [CONTROL_BITS-1:0] out_control;
  logic                    control_load;
  logic                    control_clk;

  // in_valid counts only while in_ready is high
  assign out_free = !out_valid || out_ready;
  assign out_idle_or_scan = !out_valid || scan_en;
  assign in_ready = !spare_valid;
  assign spare_load = in_valid && !spare_valid;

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

  // control bits (last, end), reset apart from the data so that they are known from reset on
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_control <= in_data[WIDTH-1 -: CONTROL_BITS];
    end
  end

  assign next_control = spare_valid ? spare_control : in_data[WIDTH-1 -: CONTROL_BITS];

  // out_ready reaches the gate's enable, never the register's input
  assign control_load = reset || out_free;

  bsx_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_load),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      out_control <= '0;
    end else begin
      out_control <= next_control;
    end
  end

  assign out_data[WIDTH-1 -: CONTROL_BITS] = out_control;

  // spare and output data, one clock gate for every group of bits
  // The spare is clocked only when a beat arrives while it is empty. The output gates open
  // whenever the register is free, so out_ready reaches a few gate enables instead of the enable
  // of every output register, which keeps the ready pin's paths short and alike at both corners.
  for (genvar group = 0; group < GROUPS; group++) begin : data_group
    localparam int LOW = group * GROUP_BITS;
    localparam int BITS = (DATA_BITS - LOW < GROUP_BITS) ? DATA_BITS - LOW : GROUP_BITS;

    logic            spare_clk;
    logic            out_clk;
    logic [BITS-1:0] spare;
    logic [BITS-1:0] data;

    bsx_clock_gate u_spare_gate (
      .clk     (clk),
      .enable  (spare_load),
      .scan_en (scan_en),
      .gclk    (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= in_data[LOW +: BITS];
    end

    // The gate opens when out_free or scan_en is high. Ready goes to the gate's enable alone,
    // and the register term and scan_en share its test enable, which the gate ORs in, so that
    // ready reaches the gate through no further logic.
    bsx_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_ready),
      .scan_en (out_idle_or_scan),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      data <= spare_valid ? spare : in_data[LOW +: BITS];
    end

    assign out_data[LOW +: BITS] = data;
  end

endmodule
