module bsx_top
  import bsx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic [63:0]  fh_tdata,
  input  logic [7:0]   fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,
  output logic         fh_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [511:0] ant0_data,
  output logic         ant0_valid,
  output logic         ant0_last,
  input  logic         ant0_ready,

  output logic [511:0] ant1_data,
  output logic         ant1_valid,
  output logic         ant1_last,
  input  logic         ant1_ready,

  output logic [511:0] ant2_data,
  output logic         ant2_valid,
  output logic         ant2_last,
  input  logic         ant2_ready,

  output logic [511:0] ant3_data,
  output logic         ant3_valid,
  output logic         ant3_last,
  input  logic         ant3_ready,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets
  logic rst_n;
  logic apb_rst_sync_n;
  logic apb_core_rst_n;
  logic [PARTS-1:0] part_rst_n;

  // apb side of the crossings
  logic [4:0] out_shift;
  logic [23:0] idle_timeout;
  logic config_write;
  logic config_pending;
  logic config_req;
  logic [4:0] config_hold_shift;
  logic [23:0] config_hold_timeout;
  logic [319:0] stage;
  logic [9:0] commit_target;
  logic commit_write;
  logic commit_idle;
  logic commit_failed_set;
  logic commit_req;
  logic [9:0] commit_hold_target;
  logic [319:0] commit_hold_data;
  logic read_start;
  logic [2:0] read_index;
  logic read_done;
  logic read_error;
  logic read_req;
  logic [2:0] read_hold_index;

  // core side of the crossings
  logic config_ack;
  logic cfg_valid;
  logic [4:0] cfg_out_shift;
  logic [23:0] cfg_idle_timeout;
  logic commit_ack;
  logic cm_valid;
  logic [1:0] cm_part;
  logic cm_set;
  logic [6:0] cm_beam;
  logic [319:0] cm_data;
  logic cm_done;
  logic read_ack;
  logic [15:0] read_data;

  // front end status
  logic engine_idle;
  logic symbol_open;
  logic [15:0] cnt_bad_packet;
  logic [15:0] cnt_truncated;
  logic [15:0] cnt_order;
  logic [15:0] cnt_range;
  logic [15:0] cnt_late;
  logic [15:0] cnt_timeout;

  // broadcast, one copy from the front end
  logic bc_valid;
  logic [7:0] bc_beam;
  logic [COEF_BITS-1:0] bc_coef_i;
  logic [COEF_BITS-1:0] bc_coef_q;
  logic [3:0] bc_exp;
  logic [7:0] bc_tone;
  logic bc_first;
  logic bc_last;
  logic bc_chunk_end;
  logic bc_chunk_len;
  logic [4:0] bc_shift;
  logic bc_defer;
  logic [PARTS-1:0] dw_valid;
  logic [7:0] dw_addr;
  logic [2:0] dw_sel;
  logic [63:0] dw_data;
  logic [PARTS-1:0] cr_free;

  // mbist
  logic tap_start;
  logic [MACROS-1:0] tap_select;
  logic status_done;
  logic status_refused;
  logic [MACROS_TOP-1:0] status_fail_top;
  logic collar_select;
  logic engine_hold;
  logic [MACROS_TOP-1:0] mt_ce;
  logic mt_we;
  logic [10:0] mt_addr;
  logic mt_wbit;
  logic [38:0] mt_rdata0;
  logic [38:0] mt_rdata1;
  logic [63:0] mt_rdata2;
  logic [63:0] mt_rdata3;
  logic [PARTS*MACROS_PART-1:0] mb_sel;
  logic [PARTS-1:0] mb_done;
  logic [MACROS_PART-1:0] mb_fail [PARTS];

  // partition ports, after the broadcast registers
  logic part_bc_valid [PARTS];
  logic [7:0] part_bc_beam [PARTS];
  logic [COEF_BITS-1:0] part_bc_coef_i [PARTS];
  logic [COEF_BITS-1:0] part_bc_coef_q [PARTS];
  logic [3:0] part_bc_exp [PARTS];
  logic [7:0] part_bc_tone [PARTS];
  logic part_bc_first [PARTS];
  logic part_bc_last [PARTS];
  logic part_bc_chunk_end [PARTS];
  logic part_bc_chunk_len [PARTS];
  logic [4:0] part_bc_shift [PARTS];
  logic part_bc_defer [PARTS];
  logic part_dw_valid [PARTS];
  logic [7:0] part_dw_addr [PARTS];
  logic [2:0] part_dw_sel [PARTS];
  logic [63:0] part_dw_data [PARTS];
  logic part_mb_start [PARTS];
  logic [MACROS_PART-1:0] part_mb_sel [PARTS];
  logic part_cr_free [PARTS];
  logic part_mb_done [PARTS];
  logic [MACROS_PART-1:0] part_mb_fail [PARTS];

  bsx_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .apb_clk         (apb_clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (rst_n),
    .apb_rst_sync_n  (apb_rst_sync_n),
    .apb_core_rst_n  (apb_core_rst_n),
    .part_rst_n      (part_rst_n)
  );

  // apb registers and the apb side of the crossings
  bsx_apb_regs u_apb (
    .apb_clk           (apb_clk),
    .rst_n             (apb_rst_sync_n),
    .core_rst_n        (apb_core_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .pstrb             (apb_pstrb),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .out_shift         (out_shift),
    .idle_timeout      (idle_timeout),
    .config_write      (config_write),
    .config_pending    (config_pending),
    .stage             (stage),
    .commit_target     (commit_target),
    .commit_write      (commit_write),
    .commit_idle       (commit_idle),
    .commit_failed_set (commit_failed_set),
    .read_start        (read_start),
    .read_index        (read_index),
    .read_done         (read_done),
    .read_error        (read_error),
    .read_data         (read_data)
  );

  bsx_config_apb u_config_apb (
    .apb_clk           (apb_clk),
    .rst_n             (apb_rst_sync_n),
    .core_rst_n        (apb_core_rst_n),
    .out_shift         (out_shift),
    .idle_timeout      (idle_timeout),
    .config_write      (config_write),
    .config_pending    (config_pending),
    .req               (config_req),
    .ack               (config_ack),
    .core_cfg_valid    (cfg_valid),
    .hold_out_shift    (config_hold_shift),
    .hold_idle_timeout (config_hold_timeout)
  );

  bsx_commit_apb u_commit_apb (
    .apb_clk           (apb_clk),
    .rst_n             (apb_rst_sync_n),
    .core_rst_n        (apb_core_rst_n),
    .commit_write      (commit_write),
    .commit_target     (commit_target),
    .stage             (stage),
    .commit_idle       (commit_idle),
    .commit_failed_set (commit_failed_set),
    .req               (commit_req),
    .ack               (commit_ack),
    .hold_target       (commit_hold_target),
    .hold_data         (commit_hold_data)
  );

  bsx_read_apb u_read_apb (
    .apb_clk    (apb_clk),
    .rst_n      (apb_rst_sync_n),
    .core_rst_n (apb_core_rst_n),
    .read_start (read_start),
    .read_index (read_index),
    .read_done  (read_done),
    .read_error (read_error),
    .req        (read_req),
    .ack        (read_ack),
    .hold_index (read_hold_index)
  );

  // core side of the crossings
  bsx_config_core u_config_core (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .req               (config_req),
    .ack               (config_ack),
    .hold_out_shift    (config_hold_shift),
    .hold_idle_timeout (config_hold_timeout),
    .cfg_valid         (cfg_valid),
    .cfg_out_shift     (cfg_out_shift),
    .cfg_idle_timeout  (cfg_idle_timeout)
  );

  bsx_commit_core u_commit_core (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .req         (commit_req),
    .ack         (commit_ack),
    .hold_target (commit_hold_target),
    .hold_data   (commit_hold_data),
    .cm_valid    (cm_valid),
    .cm_part     (cm_part),
    .cm_set      (cm_set),
    .cm_beam     (cm_beam),
    .cm_data     (cm_data),
    .cm_done     (cm_done)
  );

  bsx_read_core u_read_core (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .req            (read_req),
    .ack            (read_ack),
    .hold_index     (read_hold_index),
    .read_data      (read_data),
    .cnt_bad_packet (cnt_bad_packet),
    .cnt_truncated  (cnt_truncated),
    .cnt_order      (cnt_order),
    .cnt_range      (cnt_range),
    .cnt_late       (cnt_late),
    .cnt_timeout    (cnt_timeout),
    .engine_idle    (engine_idle),
    .symbol_open    (symbol_open),
    .mbist_active   (collar_select),
    .cfg_valid      (cfg_valid)
  );

  // tap and mbist
  bsx_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .mbist_start    (tap_start),
    .mbist_select   (tap_select),
    .status_done    (status_done),
    .status_refused (status_refused),
    .status_fail    ({mb_fail[3], mb_fail[2], mb_fail[1], mb_fail[0], status_fail_top})
  );

  bsx_mbist_top u_mbist (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .tap_start      (tap_start),
    .tap_select     (tap_select),
    .status_done    (status_done),
    .status_refused (status_refused),
    .status_fail    (status_fail_top),
    .engine_idle    (engine_idle),
    .symbol_open    (symbol_open),
    .engine_hold    (engine_hold),
    .collar_select  (collar_select),
    .mt_ce          (mt_ce),
    .mt_we          (mt_we),
    .mt_addr        (mt_addr),
    .mt_wbit        (mt_wbit),
    .mt_rdata0      (mt_rdata0),
    .mt_rdata1      (mt_rdata1),
    .mt_rdata2      (mt_rdata2),
    .mt_rdata3      (mt_rdata3),
    .mb_sel         (mb_sel),
    .mb_done        (mb_done)
  );

  // front end
  bsx_front u_front (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fh_tdata         (fh_tdata),
    .fh_tkeep         (fh_tkeep),
    .fh_tlast         (fh_tlast),
    .fh_tvalid        (fh_tvalid),
    .fh_tready        (fh_tready),
    .cfg_valid        (cfg_valid),
    .cfg_out_shift    (cfg_out_shift),
    .cfg_idle_timeout (cfg_idle_timeout),
    .cm_valid         (cm_valid),
    .cm_part          (cm_part),
    .cm_set           (cm_set),
    .cm_beam          (cm_beam),
    .cm_data          (cm_data),
    .cm_done          (cm_done),
    .bc_valid         (bc_valid),
    .bc_beam          (bc_beam),
    .bc_coef_i        (bc_coef_i),
    .bc_coef_q        (bc_coef_q),
    .bc_exp           (bc_exp),
    .bc_tone          (bc_tone),
    .bc_first         (bc_first),
    .bc_last          (bc_last),
    .bc_chunk_end     (bc_chunk_end),
    .bc_chunk_len     (bc_chunk_len),
    .bc_shift         (bc_shift),
    .bc_defer         (bc_defer),
    .dw_valid         (dw_valid),
    .dw_addr          (dw_addr),
    .dw_sel           (dw_sel),
    .dw_data          (dw_data),
    .cr_free          (cr_free),
    .mbist_active     (collar_select),
    .mbist_hold       (engine_hold),
    .engine_idle      (engine_idle),
    .cnt_bad_packet   (cnt_bad_packet),
    .cnt_truncated    (cnt_truncated),
    .cnt_order        (cnt_order),
    .cnt_range        (cnt_range),
    .cnt_late         (cnt_late),
    .cnt_timeout      (cnt_timeout),
    .symbol_open      (symbol_open),
    .mt_select        (collar_select),
    .mt_ce            (mt_ce),
    .mt_we            (mt_we),
    .mt_addr          (mt_addr),
    .mt_wbit          (mt_wbit),
    .mt_rdata0        (mt_rdata0),
    .mt_rdata1        (mt_rdata1),
    .mt_rdata2        (mt_rdata2),
    .mt_rdata3        (mt_rdata3)
  );

  // partition 0
  bsx_bcast_reg u_bcast0 (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .bc_valid          (bc_valid),
    .bc_beam           (bc_beam),
    .bc_coef_i         (bc_coef_i),
    .bc_coef_q         (bc_coef_q),
    .bc_exp            (bc_exp),
    .bc_tone           (bc_tone),
    .bc_first          (bc_first),
    .bc_last           (bc_last),
    .bc_chunk_end      (bc_chunk_end),
    .bc_chunk_len      (bc_chunk_len),
    .bc_shift          (bc_shift),
    .bc_defer          (bc_defer),
    .dw_valid          (dw_valid[0]),
    .dw_addr           (dw_addr),
    .dw_sel            (dw_sel),
    .dw_data           (dw_data),
    .mb_start          (collar_select),
    .mb_sel            (mb_sel[0*MACROS_PART +: MACROS_PART]),
    .cr_free           (cr_free[0]),
    .mb_done           (mb_done[0]),
    .mb_fail           (mb_fail[0]),
    .part_bc_valid     (part_bc_valid[0]),
    .part_bc_beam      (part_bc_beam[0]),
    .part_bc_coef_i    (part_bc_coef_i[0]),
    .part_bc_coef_q    (part_bc_coef_q[0]),
    .part_bc_exp       (part_bc_exp[0]),
    .part_bc_tone      (part_bc_tone[0]),
    .part_bc_first     (part_bc_first[0]),
    .part_bc_last      (part_bc_last[0]),
    .part_bc_chunk_end (part_bc_chunk_end[0]),
    .part_bc_chunk_len (part_bc_chunk_len[0]),
    .part_bc_shift     (part_bc_shift[0]),
    .part_bc_defer     (part_bc_defer[0]),
    .part_dw_valid     (part_dw_valid[0]),
    .part_dw_addr      (part_dw_addr[0]),
    .part_dw_sel       (part_dw_sel[0]),
    .part_dw_data      (part_dw_data[0]),
    .part_mb_start     (part_mb_start[0]),
    .part_mb_sel       (part_mb_sel[0]),
    .part_cr_free      (part_cr_free[0]),
    .part_mb_done      (part_mb_done[0]),
    .part_mb_fail      (part_mb_fail[0])
  );

  bsx_part u_part0 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n[0]),
    .bc_valid     (part_bc_valid[0]),
    .bc_beam      (part_bc_beam[0]),
    .bc_coef_i    (part_bc_coef_i[0]),
    .bc_coef_q    (part_bc_coef_q[0]),
    .bc_exp       (part_bc_exp[0]),
    .bc_tone      (part_bc_tone[0]),
    .bc_first     (part_bc_first[0]),
    .bc_last      (part_bc_last[0]),
    .bc_chunk_end (part_bc_chunk_end[0]),
    .bc_chunk_len (part_bc_chunk_len[0]),
    .bc_shift     (part_bc_shift[0]),
    .bc_defer     (part_bc_defer[0]),
    .dw_valid     (part_dw_valid[0]),
    .dw_addr      (part_dw_addr[0]),
    .dw_sel       (part_dw_sel[0]),
    .dw_data      (part_dw_data[0]),
    .cr_free      (part_cr_free[0]),
    .mb_start     (part_mb_start[0]),
    .mb_sel       (part_mb_sel[0]),
    .mb_done      (part_mb_done[0]),
    .mb_fail      (part_mb_fail[0]),
    .ant_data     (ant0_data),
    .ant_valid    (ant0_valid),
    .ant_last     (ant0_last),
    .ant_ready    (ant0_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  // partition 1
  bsx_bcast_reg u_bcast1 (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .bc_valid          (bc_valid),
    .bc_beam           (bc_beam),
    .bc_coef_i         (bc_coef_i),
    .bc_coef_q         (bc_coef_q),
    .bc_exp            (bc_exp),
    .bc_tone           (bc_tone),
    .bc_first          (bc_first),
    .bc_last           (bc_last),
    .bc_chunk_end      (bc_chunk_end),
    .bc_chunk_len      (bc_chunk_len),
    .bc_shift          (bc_shift),
    .bc_defer          (bc_defer),
    .dw_valid          (dw_valid[1]),
    .dw_addr           (dw_addr),
    .dw_sel            (dw_sel),
    .dw_data           (dw_data),
    .mb_start          (collar_select),
    .mb_sel            (mb_sel[1*MACROS_PART +: MACROS_PART]),
    .cr_free           (cr_free[1]),
    .mb_done           (mb_done[1]),
    .mb_fail           (mb_fail[1]),
    .part_bc_valid     (part_bc_valid[1]),
    .part_bc_beam      (part_bc_beam[1]),
    .part_bc_coef_i    (part_bc_coef_i[1]),
    .part_bc_coef_q    (part_bc_coef_q[1]),
    .part_bc_exp       (part_bc_exp[1]),
    .part_bc_tone      (part_bc_tone[1]),
    .part_bc_first     (part_bc_first[1]),
    .part_bc_last      (part_bc_last[1]),
    .part_bc_chunk_end (part_bc_chunk_end[1]),
    .part_bc_chunk_len (part_bc_chunk_len[1]),
    .part_bc_shift     (part_bc_shift[1]),
    .part_bc_defer     (part_bc_defer[1]),
    .part_dw_valid     (part_dw_valid[1]),
    .part_dw_addr      (part_dw_addr[1]),
    .part_dw_sel       (part_dw_sel[1]),
    .part_dw_data      (part_dw_data[1]),
    .part_mb_start     (part_mb_start[1]),
    .part_mb_sel       (part_mb_sel[1]),
    .part_cr_free      (part_cr_free[1]),
    .part_mb_done      (part_mb_done[1]),
    .part_mb_fail      (part_mb_fail[1])
  );

  bsx_part u_part1 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n[1]),
    .bc_valid     (part_bc_valid[1]),
    .bc_beam      (part_bc_beam[1]),
    .bc_coef_i    (part_bc_coef_i[1]),
    .bc_coef_q    (part_bc_coef_q[1]),
    .bc_exp       (part_bc_exp[1]),
    .bc_tone      (part_bc_tone[1]),
    .bc_first     (part_bc_first[1]),
    .bc_last      (part_bc_last[1]),
    .bc_chunk_end (part_bc_chunk_end[1]),
    .bc_chunk_len (part_bc_chunk_len[1]),
    .bc_shift     (part_bc_shift[1]),
    .bc_defer     (part_bc_defer[1]),
    .dw_valid     (part_dw_valid[1]),
    .dw_addr      (part_dw_addr[1]),
    .dw_sel       (part_dw_sel[1]),
    .dw_data      (part_dw_data[1]),
    .cr_free      (part_cr_free[1]),
    .mb_start     (part_mb_start[1]),
    .mb_sel       (part_mb_sel[1]),
    .mb_done      (part_mb_done[1]),
    .mb_fail      (part_mb_fail[1]),
    .ant_data     (ant1_data),
    .ant_valid    (ant1_valid),
    .ant_last     (ant1_last),
    .ant_ready    (ant1_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  // partition 2
  bsx_bcast_reg u_bcast2 (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .bc_valid          (bc_valid),
    .bc_beam           (bc_beam),
    .bc_coef_i         (bc_coef_i),
    .bc_coef_q         (bc_coef_q),
    .bc_exp            (bc_exp),
    .bc_tone           (bc_tone),
    .bc_first          (bc_first),
    .bc_last           (bc_last),
    .bc_chunk_end      (bc_chunk_end),
    .bc_chunk_len      (bc_chunk_len),
    .bc_shift          (bc_shift),
    .bc_defer          (bc_defer),
    .dw_valid          (dw_valid[2]),
    .dw_addr           (dw_addr),
    .dw_sel            (dw_sel),
    .dw_data           (dw_data),
    .mb_start          (collar_select),
    .mb_sel            (mb_sel[2*MACROS_PART +: MACROS_PART]),
    .cr_free           (cr_free[2]),
    .mb_done           (mb_done[2]),
    .mb_fail           (mb_fail[2]),
    .part_bc_valid     (part_bc_valid[2]),
    .part_bc_beam      (part_bc_beam[2]),
    .part_bc_coef_i    (part_bc_coef_i[2]),
    .part_bc_coef_q    (part_bc_coef_q[2]),
    .part_bc_exp       (part_bc_exp[2]),
    .part_bc_tone      (part_bc_tone[2]),
    .part_bc_first     (part_bc_first[2]),
    .part_bc_last      (part_bc_last[2]),
    .part_bc_chunk_end (part_bc_chunk_end[2]),
    .part_bc_chunk_len (part_bc_chunk_len[2]),
    .part_bc_shift     (part_bc_shift[2]),
    .part_bc_defer     (part_bc_defer[2]),
    .part_dw_valid     (part_dw_valid[2]),
    .part_dw_addr      (part_dw_addr[2]),
    .part_dw_sel       (part_dw_sel[2]),
    .part_dw_data      (part_dw_data[2]),
    .part_mb_start     (part_mb_start[2]),
    .part_mb_sel       (part_mb_sel[2]),
    .part_cr_free      (part_cr_free[2]),
    .part_mb_done      (part_mb_done[2]),
    .part_mb_fail      (part_mb_fail[2])
  );

  bsx_part u_part2 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n[2]),
    .bc_valid     (part_bc_valid[2]),
    .bc_beam      (part_bc_beam[2]),
    .bc_coef_i    (part_bc_coef_i[2]),
    .bc_coef_q    (part_bc_coef_q[2]),
    .bc_exp       (part_bc_exp[2]),
    .bc_tone      (part_bc_tone[2]),
    .bc_first     (part_bc_first[2]),
    .bc_last      (part_bc_last[2]),
    .bc_chunk_end (part_bc_chunk_end[2]),
    .bc_chunk_len (part_bc_chunk_len[2]),
    .bc_shift     (part_bc_shift[2]),
    .bc_defer     (part_bc_defer[2]),
    .dw_valid     (part_dw_valid[2]),
    .dw_addr      (part_dw_addr[2]),
    .dw_sel       (part_dw_sel[2]),
    .dw_data      (part_dw_data[2]),
    .cr_free      (part_cr_free[2]),
    .mb_start     (part_mb_start[2]),
    .mb_sel       (part_mb_sel[2]),
    .mb_done      (part_mb_done[2]),
    .mb_fail      (part_mb_fail[2]),
    .ant_data     (ant2_data),
    .ant_valid    (ant2_valid),
    .ant_last     (ant2_last),
    .ant_ready    (ant2_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  // partition 3
  bsx_bcast_reg u_bcast3 (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .bc_valid          (bc_valid),
    .bc_beam           (bc_beam),
    .bc_coef_i         (bc_coef_i),
    .bc_coef_q         (bc_coef_q),
    .bc_exp            (bc_exp),
    .bc_tone           (bc_tone),
    .bc_first          (bc_first),
    .bc_last           (bc_last),
    .bc_chunk_end      (bc_chunk_end),
    .bc_chunk_len      (bc_chunk_len),
    .bc_shift          (bc_shift),
    .bc_defer          (bc_defer),
    .dw_valid          (dw_valid[3]),
    .dw_addr           (dw_addr),
    .dw_sel            (dw_sel),
    .dw_data           (dw_data),
    .mb_start          (collar_select),
    .mb_sel            (mb_sel[3*MACROS_PART +: MACROS_PART]),
    .cr_free           (cr_free[3]),
    .mb_done           (mb_done[3]),
    .mb_fail           (mb_fail[3]),
    .part_bc_valid     (part_bc_valid[3]),
    .part_bc_beam      (part_bc_beam[3]),
    .part_bc_coef_i    (part_bc_coef_i[3]),
    .part_bc_coef_q    (part_bc_coef_q[3]),
    .part_bc_exp       (part_bc_exp[3]),
    .part_bc_tone      (part_bc_tone[3]),
    .part_bc_first     (part_bc_first[3]),
    .part_bc_last      (part_bc_last[3]),
    .part_bc_chunk_end (part_bc_chunk_end[3]),
    .part_bc_chunk_len (part_bc_chunk_len[3]),
    .part_bc_shift     (part_bc_shift[3]),
    .part_bc_defer     (part_bc_defer[3]),
    .part_dw_valid     (part_dw_valid[3]),
    .part_dw_addr      (part_dw_addr[3]),
    .part_dw_sel       (part_dw_sel[3]),
    .part_dw_data      (part_dw_data[3]),
    .part_mb_start     (part_mb_start[3]),
    .part_mb_sel       (part_mb_sel[3]),
    .part_cr_free      (part_cr_free[3]),
    .part_mb_done      (part_mb_done[3]),
    .part_mb_fail      (part_mb_fail[3])
  );

  bsx_part u_part3 (
    .core_clk     (core_clk),
    .rst_n        (part_rst_n[3]),
    .bc_valid     (part_bc_valid[3]),
    .bc_beam      (part_bc_beam[3]),
    .bc_coef_i    (part_bc_coef_i[3]),
    .bc_coef_q    (part_bc_coef_q[3]),
    .bc_exp       (part_bc_exp[3]),
    .bc_tone      (part_bc_tone[3]),
    .bc_first     (part_bc_first[3]),
    .bc_last      (part_bc_last[3]),
    .bc_chunk_end (part_bc_chunk_end[3]),
    .bc_chunk_len (part_bc_chunk_len[3]),
    .bc_shift     (part_bc_shift[3]),
    .bc_defer     (part_bc_defer[3]),
    .dw_valid     (part_dw_valid[3]),
    .dw_addr      (part_dw_addr[3]),
    .dw_sel       (part_dw_sel[3]),
    .dw_data      (part_dw_data[3]),
    .cr_free      (part_cr_free[3]),
    .mb_start     (part_mb_start[3]),
    .mb_sel       (part_mb_sel[3]),
    .mb_done      (part_mb_done[3]),
    .mb_fail      (part_mb_fail[3]),
    .ant_data     (ant3_data),
    .ant_valid    (ant3_valid),
    .ant_last     (ant3_last),
    .ant_ready    (ant3_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  // the top's own chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
