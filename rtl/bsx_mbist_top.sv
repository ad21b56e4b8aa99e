module bsx_mbist_top
  import bsx_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic                          tap_start,
  input  logic [MACROS-1:0]             tap_select,
  output logic                          status_done,
  output logic                          status_refused,
  output logic [MACROS_TOP-1:0]         status_fail,

  input  logic                          engine_idle,
  input  logic                          symbol_open,
  output logic                          engine_hold,
  output logic                          collar_select,
  output logic [MACROS_TOP-1:0]         mt_ce,
  output logic                          mt_we,
  output logic [10:0]                   mt_addr,
  output logic                          mt_wbit,
  input  logic [38:0]                   mt_rdata0,
  input  logic [38:0]                   mt_rdata1,
  input  logic [63:0]                   mt_rdata2,
  input  logic [63:0]                   mt_rdata3,

  output logic [PARTS*MACROS_PART-1:0]  mb_sel,
  input  logic [PARTS-1:0]              mb_done
);

  logic start_level;
  logic start_prev;
  logic start_rise;
  logic start_fall;
  logic pending;
  logic [1:0] settle;
  logic decide;
  logic drained;
  logic accept;
  logic [MACROS-1:0] select;

  logic [10:0] march_addr;
  logic march_ce;
  logic march_we;
  logic march_wbit;
  logic march_expect;
  logic march_check;
  logic march_done;
  logic march_abort;
  logic march_start;
  logic [1:0] done_delay;
  logic run_done;
  logic low_words;

  logic check_q;
  logic expect_q;
  logic [MACROS_TOP-1:0] compare;
  logic [4:0] mismatch0;
  logic [4:0] mismatch1;
  logic [7:0] mismatch2;
  logic [7:0] mismatch3;

  // start level from the tap
  bsx_sync2 u_start_sync (
    .clk (core_clk),
    .d   (tap_start),
    .q   (start_level)
  );

  assign start_rise = start_level && !start_prev;
  assign start_fall = !start_level && start_prev;

  // A start first holds the fronthaul and any new commit, then waits until the registered
  // engine_idle shows every beat and commit taken before the hold, and only then is decided.
  // An open symbol also refuses it, since the run would cut the symbol on the antenna streams.
  assign decide = pending && (settle == 2'd3) && start_level;
  assign drained = engine_idle && !symbol_open;
  assign accept = decide && drained;
  assign engine_hold = pending || collar_select;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !pending) begin
      settle <= 2'd0;
    end else begin
      settle <= settle + 2'd1;
    end
  end

  // select is held by the tap, and is copied only after the start edge has crossed
  always_ff @(posedge core_clk) begin
    if (accept) begin
      select <= tap_select;
    end
  end

  assign mb_sel = select[MACROS-1:MACROS_TOP];

  // the engine starts a cycle after the accept, away from the engine_idle path
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      march_start <= 1'b0;
    end else begin
      march_start <= accept;
    end
  end

  // done waits two cycles for the last compare to reach status_fail, so that the
  // fail bits are stable when the tap sees done
  always_ff @(posedge core_clk) begin
    if (!rst_n || accept || march_start) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[0], march_done};
    end
  end

  assign run_done = collar_select && done_delay[1] && (&mb_done);

  // run control
  // collar_select is the collar select of the top's macros, mbist_active toward
  // the front end and mb_start toward the partitions
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_prev <= 1'b0;
      pending <= 1'b0;
      collar_select <= 1'b0;
      status_done <= 1'b0;
      status_refused <= 1'b0;
    end else begin
      start_prev <= start_level;
      if (start_rise) begin
        pending <= 1'b1;
      end else if ((settle == 2'd3) || start_fall) begin
        pending <= 1'b0;
      end
      if (accept) begin
        collar_select <= 1'b1;
      end else if (start_fall || run_done) begin
        collar_select <= 1'b0;
      end
      if (start_rise) begin
        status_done <= 1'b0;
      end else if (run_done) begin
        status_done <= 1'b1;
      end
      if (decide && !drained) begin
        status_refused <= 1'b1;
      end else if (start_fall) begin
        status_refused <= 1'b0;
      end
    end
  end

  // one 2048-word engine sweeps all four macros over the common collar bus, and
  // the 256-word macros are enabled only while the upper address bits are zero,
  // which is march c- on their own 256 words in the same order
  assign march_abort = collar_select && start_fall;

  bsx_march #(.AW(11)) u_march (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .start      (march_start),
    .abort      (march_abort),
    .addr       (march_addr),
    .ce         (march_ce),
    .we         (march_we),
    .wbit       (march_wbit),
    .expect_bit (march_expect),
    .check      (march_check),
    .done       (march_done)
  );

  assign low_words = (march_addr[10:8] == 3'b000);

  // collar inputs from flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mt_ce <= '0;
    end else begin
      mt_ce[0] <= march_ce && select[0];
      mt_ce[1] <= march_ce && select[1];
      mt_ce[2] <= march_ce && select[2] && low_words;
      mt_ce[3] <= march_ce && select[3] && low_words;
    end
  end

  always_ff @(posedge core_clk) begin
    mt_we <= march_we;
    mt_addr <= march_addr;
    mt_wbit <= march_wbit;
  end

  // compare, one cycle behind the engine's strobe for the collar flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      compare <= '0;
    end else begin
      check_q <= march_check;
      compare <= mt_ce;
    end
  end

  always_ff @(posedge core_clk) begin
    expect_q <= march_expect;
  end

  // the compare takes two cycles, byte groups first, because the read data
  // comes late from the macros' output flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch0 <= '0;
      mismatch1 <= '0;
      mismatch2 <= '0;
      mismatch3 <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        mismatch0[g] <= check_q && compare[0] && (mt_rdata0[8*g +: 8] != {8{expect_q}});
        mismatch1[g] <= check_q && compare[1] && (mt_rdata1[8*g +: 8] != {8{expect_q}});
      end
      mismatch0[4] <= check_q && compare[0] && (mt_rdata0[38:32] != {7{expect_q}});
      mismatch1[4] <= check_q && compare[1] && (mt_rdata1[38:32] != {7{expect_q}});
      for (int g = 0; g < 8; g++) begin
        mismatch2[g] <= check_q && compare[2] && (mt_rdata2[8*g +: 8] != {8{expect_q}});
        mismatch3[g] <= check_q && compare[3] && (mt_rdata3[8*g +: 8] != {8{expect_q}});
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || accept) begin
      status_fail <= '0;
    end else begin
      status_fail[0] <= status_fail[0] || (|mismatch0);
      status_fail[1] <= status_fail[1] || (|mismatch1);
      status_fail[2] <= status_fail[2] || (|mismatch2);
      status_fail[3] <= status_fail[3] || (|mismatch3);
    end
  end

endmodule
