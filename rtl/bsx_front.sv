module bsx_front
  import bsx_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [63:0]  fh_tdata,
  input  logic [7:0]   fh_tkeep,
  input  logic         fh_tlast,
  input  logic         fh_tvalid,
  output logic         fh_tready,

  input  logic         cfg_valid,
  input  logic [4:0]   cfg_out_shift,
  input  logic [23:0]  cfg_idle_timeout,

  input  logic         cm_valid,
  input  logic [1:0]   cm_part,
  input  logic         cm_set,
  input  logic [6:0]   cm_beam,
  input  logic [319:0] cm_data,
  output logic         cm_done,

  output logic         bc_valid,
  output logic [7:0]   bc_beam,
  output logic [8:0]   bc_coef_i,
  output logic [8:0]   bc_coef_q,
  output logic [3:0]   bc_exp,
  output logic [7:0]   bc_tone,
  output logic         bc_first,
  output logic         bc_last,
  output logic         bc_chunk_end,
  output logic         bc_chunk_len,
  output logic [4:0]   bc_shift,
  output logic         bc_defer,

  output logic [3:0]   dw_valid,
  output logic [7:0]   dw_addr,
  output logic [2:0]   dw_sel,
  output logic [63:0]  dw_data,

  input  logic [3:0]   cr_free,

  input  logic         mbist_active,
  input  logic         mbist_hold,
  output logic         engine_idle,
  output logic [15:0]  cnt_bad_packet,
  output logic [15:0]  cnt_truncated,
  output logic [15:0]  cnt_order,
  output logic [15:0]  cnt_range,
  output logic [15:0]  cnt_late,
  output logic [15:0]  cnt_timeout,
  output logic         symbol_open,

  input  logic         mt_select,
  input  logic [3:0]   mt_ce,
  input  logic         mt_we,
  input  logic [10:0]  mt_addr,
  input  logic         mt_wbit,
  output logic [38:0]  mt_rdata0,
  output logic [38:0]  mt_rdata1,
  output logic [63:0]  mt_rdata2,
  output logic [63:0]  mt_rdata3
);

  // queue and symbol state clear, also held through an MBIST run
  logic clear;
  logic reset;

  always_ff @(posedge core_clk) begin
    clear <= !rst_n || mbist_active;
    reset <= !rst_n;
  end

  // input slice
  logic        slice_valid;
  logic [63:0] slice_data;
  logic [7:0]  slice_keep;
  logic        slice_last;
  logic        slice_ready;
  logic        pin_accept;
  logic        pin_starved;
  logic        slice_empty;

  bsx_fh_slice u_slice (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .enable      (cfg_valid && !clear && !mbist_hold),
    .fh_tdata    (fh_tdata),
    .fh_tkeep    (fh_tkeep),
    .fh_tlast    (fh_tlast),
    .fh_tvalid   (fh_tvalid),
    .fh_tready   (fh_tready),
    .out_valid   (slice_valid),
    .out_data    (slice_data),
    .out_keep    (slice_keep),
    .out_last    (slice_last),
    .out_ready   (slice_ready && !clear),
    .pin_accept  (pin_accept),
    .pin_starved (pin_starved),
    .empty       (slice_empty)
  );

  // parser
  logic [63:0] front;
  logic        mask_low_we;
  logic        mask_high_we;
  logic        mask_keep;
  logic        mask_ready;
  logic        count_valid;
  logic [7:0]  count;
  logic        list_abort;
  logic        slot_free;
  logic [3:0]  slot_we;
  logic        slot_push;
  logic [1:0]  slot_kind;
  logic        slot_first;
  logic [7:0]  slot_count;
  logic [10:0] slot_size;
  logic [8:0]  slot_prb;
  logic        slot_set;
  logic        parser_idle;

  // The slice is not popped during a clear, and the parser's clear overrides every register
  // that a beat would change, so its valid is not gated by the clear's wide fan-out.
  bsx_parser u_parser (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .in_valid         (slice_valid),
    .in_data          (slice_data),
    .in_keep          (slice_keep),
    .in_last          (slice_last),
    .in_ready         (slice_ready),
    .pin_accept       (pin_accept),
    .pin_starved      (pin_starved),
    .cfg_idle_timeout (cfg_idle_timeout),
    .front            (front),
    .mask_low_we      (mask_low_we),
    .mask_high_we     (mask_high_we),
    .mask_keep        (mask_keep),
    .mask_ready       (mask_ready),
    .count_valid      (count_valid),
    .count            (count),
    .list_abort       (list_abort),
    .slot_free        (slot_free),
    .slot_we          (slot_we),
    .slot_push        (slot_push),
    .slot_kind        (slot_kind),
    .slot_first       (slot_first),
    .slot_count       (slot_count),
    .slot_size        (slot_size),
    .slot_prb         (slot_prb),
    .slot_set         (slot_set),
    .symbol_open      (symbol_open),
    .idle             (parser_idle),
    .cnt_bad_packet   (cnt_bad_packet),
    .cnt_truncated    (cnt_truncated),
    .cnt_order        (cnt_order),
    .cnt_range        (cnt_range),
    .cnt_late         (cnt_late),
    .cnt_timeout      (cnt_timeout)
  );

  // mask unpacker and beam lists
  logic        list_read;
  logic [7:0]  list_read_addr;
  logic        list_read_grant;
  logic [63:0] list_rdata;
  logic [8:0]  list_written;
  logic [8:0]  list_consumed;
  logic        mask_busy;

  bsx_mask_unpack u_mask (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .clear           (clear),
    .front           (front),
    .mask_low_we     (mask_low_we),
    .mask_high_we    (mask_high_we),
    .mask_keep       (mask_keep),
    .mask_ready      (mask_ready),
    .count_valid     (count_valid),
    .count           (count),
    .list_abort      (list_abort),
    .list_read       (list_read),
    .list_read_addr  (list_read_addr),
    .list_read_grant (list_read_grant),
    .list_rdata      (list_rdata),
    .list_written    (list_written),
    .list_consumed   (list_consumed),
    .busy            (mask_busy),
    .mt_select       (mt_select),
    .mt_ce           (mt_ce[3]),
    .mt_we           (mt_we),
    .mt_addr         (mt_addr[7:0]),
    .mt_wbit         (mt_wbit),
    .mt_rdata        (mt_rdata3)
  );

  // bfp unpacker
  logic        start_request;
  logic [10:0] start_size;
  logic        start_grant;
  logic [10:0] start_base;
  logic        prb_abort;
  logic        word_valid;
  logic        word_bank;
  logic [10:0] word_row;
  logic [28:0] word_data;
  logic        word_end;
  logic        word_accept;
  logic        desc_request;
  logic [31:0] desc_request_data;
  logic        desc_busy;
  logic        unpack_busy;

  bsx_bfp_unpack u_unpack (
    .core_clk        (core_clk),
    .clear           (clear),
    .front           (front),
    .slot_we         (slot_we),
    .slot_push       (slot_push),
    .slot_kind       (slot_kind),
    .slot_first      (slot_first),
    .slot_count      (slot_count),
    .slot_size       (slot_size),
    .slot_prb        (slot_prb),
    .slot_set        (slot_set),
    .slot_free       (slot_free),
    .list_read       (list_read),
    .list_read_addr  (list_read_addr),
    .list_read_grant (list_read_grant),
    .list_rdata      (list_rdata),
    .list_written    (list_written),
    .list_consumed   (list_consumed),
    .start_request   (start_request),
    .start_size      (start_size),
    .start_grant     (start_grant),
    .start_base      (start_base),
    .prb_abort       (prb_abort),
    .word_valid      (word_valid),
    .word_bank       (word_bank),
    .word_row        (word_row),
    .word_data       (word_data),
    .word_end        (word_end),
    .word_accept     (word_accept),
    .desc_write      (desc_request),
    .desc_data       (desc_request_data),
    .desc_busy       (desc_busy),
    .busy            (unpack_busy)
  );

  // reorder store
  logic        desc_write;
  logic [31:0] desc_data;
  logic        desc_full;
  logic        read_bank;
  logic        read_issue;
  logic [10:0] read_row;
  logic        read_free;
  logic        read_withhold;
  logic        read_release;
  logic [28:0] read_data;
  logic        reorder_empty;

  bsx_reorder u_reorder (
    .core_clk          (core_clk),
    .clear             (clear),
    .start_request     (start_request),
    .start_size        (start_size),
    .start_grant       (start_grant),
    .start_base        (start_base),
    .prb_abort         (prb_abort),
    .word_valid        (word_valid),
    .word_bank         (word_bank),
    .word_row          (word_row),
    .word_data         (word_data),
    .word_end          (word_end),
    .word_accept       (word_accept),
    .desc_request      (desc_request),
    .desc_request_data (desc_request_data),
    .desc_busy         (desc_busy),
    .desc_write        (desc_write),
    .desc_data         (desc_data),
    .desc_full         (desc_full),
    .read_bank         (read_bank),
    .read_issue        (read_issue),
    .read_row          (read_row),
    .read_free         (read_free),
    .read_withhold     (read_withhold),
    .read_release      (read_release),
    .read_data         (read_data),
    .empty             (reorder_empty),
    .mt_select         (mt_select),
    .mt_ce             (mt_ce[1:0]),
    .mt_we             (mt_we),
    .mt_addr           (mt_addr),
    .mt_wbit           (mt_wbit),
    .mt_rdata0         (mt_rdata0),
    .mt_rdata1         (mt_rdata1)
  );

  // descriptor queue
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic        desc_empty;

  bsx_desc_queue u_desc (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .write      (desc_write),
    .write_data (desc_data),
    .full       (desc_full),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (head_pop),
    .empty      (desc_empty),
    .mt_select  (mt_select),
    .mt_ce      (mt_ce[2]),
    .mt_we      (mt_we),
    .mt_addr    (mt_addr[7:0]),
    .mt_wbit    (mt_wbit),
    .mt_rdata   (mt_rdata2)
  );

  // broadcaster
  logic broadcaster_idle;

  // credit returns
  // The pulses come from the broadcast registers above each partition, up to 500 um away,
  // so they are registered once more here before the counters add them.
  logic [PARTS-1:0] credit_return;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      credit_return <= '0;
    end else begin
      credit_return <= cr_free;
    end
  end

  bsx_broadcaster u_broadcaster (
    .core_clk         (core_clk),
    .reset            (reset),
    .clear            (clear),
    .commit_hold      (mbist_hold),
    .cfg_out_shift    (cfg_out_shift),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (head_pop),
    .read_bank        (read_bank),
    .read_issue       (read_issue),
    .read_row         (read_row),
    .read_free        (read_free),
    .read_withhold    (read_withhold),
    .read_release     (read_release),
    .read_data        (read_data),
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
    .cr_free          (credit_return),
    .idle             (broadcaster_idle)
  );

  // drained engine
  // A commit that waits or runs keeps the engine busy, so an MBIST start is refused until cm_done.
  // The reset leaves every queue empty, so the flag leaves reset set and a start bit that is still
  // high is taken in the first cycle after the release.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      engine_idle <= 1'b1;
    end else begin
      engine_idle <= slice_empty && parser_idle && !mask_busy && !unpack_busy && reorder_empty && desc_empty && broadcaster_idle && !cm_valid;
    end
  end

endmodule
