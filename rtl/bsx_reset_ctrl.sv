module bsx_reset_ctrl
  import bsx_pkg::*;
(
  input  logic             core_clk,
  input  logic             apb_clk,
  input  logic             core_rst_n,
  input  logic             apb_rst_n,
  input  logic             test_mode,
  output logic             core_rst_sync_n,
  output logic             apb_rst_sync_n,
  output logic             apb_core_rst_n,
  output logic [PARTS-1:0] part_rst_n
);

  bsx_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  bsx_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // the apb side watches the core reset pin through a synchronizer of its own,
  // because its asynchronous stages catch a pulse of any width and it releases
  // four apb edges after the pin, later than the core's own synchronizer
  bsx_reset_sync u_core_seen (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_core_rst_n)
  );

  // partition reset ports
  always_ff @(posedge core_clk) begin
    part_rst_n <= {PARTS{core_rst_sync_n}};
  end

endmodule
