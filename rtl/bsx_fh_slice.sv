module bsx_fh_slice (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic [63:0] fh_tdata,
  input  logic [7:0]  fh_tkeep,
  input  logic        fh_tlast,
  input  logic        fh_tvalid,
  output logic        fh_tready,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  input  logic        out_ready,

  output logic        pin_accept,
  output logic        pin_starved,
  output logic        empty
);

  // The parser's window muxes start at the output register, so no select of this slice lies
  // on their paths. A beat that meets a stalled output waits in the skid register, and
  // fh_tready is low while the skid register is full.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        pin_beat;
  logic        out_free;
  logic        skid_valid_next;

  assign pin_beat = fh_tvalid && fh_tready;
  assign out_free = !out_valid || out_ready;
  assign skid_valid_next = !out_free && (skid_valid || pin_beat);
  assign empty = !out_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      fh_tready <= 1'b0;
      pin_accept <= 1'b0;
      pin_starved <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || pin_beat;
      end
      skid_valid <= skid_valid_next;
      fh_tready <= enable && !skid_valid_next;
      pin_accept <= pin_beat;
      pin_starved <= fh_tready && !fh_tvalid;
    end
  end

  // output and skid entries
  always_ff @(posedge core_clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : fh_tdata;
      out_keep <= skid_valid ? skid_keep : fh_tkeep;
      out_last <= skid_valid ? skid_last : fh_tlast;
    end
    if (!skid_valid) begin
      skid_data <= fh_tdata;
      skid_keep <= fh_tkeep;
      skid_last <= fh_tlast;
    end
  end

endmodule
