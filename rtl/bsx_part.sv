module bsx_part
  import bsx_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   bc_valid,
  input  logic [7:0]             bc_beam,
  input  logic [COEF_BITS-1:0]   bc_coef_i,
  input  logic [COEF_BITS-1:0]   bc_coef_q,
  input  logic [3:0]             bc_exp,
  input  logic [7:0]             bc_tone,
  input  logic                   bc_first,
  input  logic                   bc_last,
  input  logic                   bc_chunk_end,
  input  logic                   bc_chunk_len,
  input  logic [4:0]             bc_shift,
  input  logic                   bc_defer = 1'b0,

  input  logic                   dw_valid,
  input  logic [7:0]             dw_addr,
  input  logic [2:0]             dw_sel,
  input  logic [63:0]            dw_data,

  output logic                   cr_free,

  input  logic                   mb_start,
  input  logic [MACROS_PART-1:0] mb_sel,
  output logic                   mb_done,
  output logic [MACROS_PART-1:0] mb_fail,

  output logic [511:0]           ant_data,
  output logic                   ant_valid,
  output logic                   ant_last,
  input  logic                   ant_ready,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  localparam int LAST_STAGE = 8;

  logic                   reset;
  logic                   flush;

  logic                   beam_valid;
  logic [7:0]             beam;
  logic [COEF_BITS-1:0]   coef_i;
  logic [COEF_BITS-1:0]   coef_q;
  logic [3:0]             exponent;
  logic [7:0]             tone;
  logic                   first;
  logic                   last;
  logic                   chunk_end;
  logic                   chunk_short;
  logic [4:0]             shift;
  logic                   defer;
  logic                   write_valid;
  logic [7:0]             write_addr;
  logic [2:0]             write_sel;
  logic [63:0]            write_data;
  logic                   start_level;
  logic [MACROS_PART-1:0] start_select;

  logic                   valid_pipe [1:LAST_STAGE];
  logic                   last_pipe [1:LAST_STAGE];
  logic                   chunk_end_pipe [1:LAST_STAGE];
  logic                   chunk_short_pipe [1:LAST_STAGE];
  logic [7:0]             tone_pipe [1:LAST_STAGE];
  logic                   defer_pipe [1:LAST_STAGE];
  logic [4:0]             shift_pipe [1:6];
  logic [3:0]             exponent_pipe [1:2];
  logic                   first_pipe [1:2];
  logic [COEF_BITS-1:0]   coef_i_pipe [1:2];
  logic [COEF_BITS-1:0]   coef_q_pipe [1:2];

  logic                   grid_write;
  logic [7:0]             grid_tone;
  logic                   grid_chunk_end;
  logic                   grid_chunk_short;
  logic                   grid_defer;

  logic [319:0]           weights;
  logic                   column_clk;
  logic                   column_busy;
  logic                   shift_clk;
  logic                   shift_load;
  logic                   sample_clk;
  logic                   sample_load;
  logic [511:0]           samples;

  logic                   write_bank;
  logic                   read_ce_a;
  logic                   read_ce_b;
  logic [7:0]             read_addr;
  logic [511:0]           rdata_a;
  logic [511:0]           rdata_b;
  logic                   beat_valid;
  logic [511:0]           beat_data;
  logic                   beat_last;
  logic                   beat_end;
  logic                   beat_ready;
  logic                   ant_end;
  logic                   bank_accepted;

  logic                   test_select;
  logic [MACROS_PART-1:0] test_ce;
  logic                   test_we;
  logic [7:0]             test_addr;
  logic                   test_wbit;
  logic                   check;
  logic                   expect_bit;
  logic [MACROS_PART-1:0] mismatch;

  // port registers, cycle 0
  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beam_valid <= 1'b0;
      chunk_end <= 1'b0;
      write_valid <= 1'b0;
      start_level <= 1'b0;
    end else begin
      beam_valid <= bc_valid;
      chunk_end <= bc_chunk_end;
      write_valid <= dw_valid;
      start_level <= mb_start;
    end
  end

  always_ff @(posedge core_clk) begin
    beam <= bc_beam;
    coef_i <= bc_coef_i;
    coef_q <= bc_coef_q;
    exponent <= bc_exp;
    tone <= bc_tone;
    first <= bc_first;
    last <= bc_last;
    chunk_short <= bc_chunk_len;
    shift <= bc_shift;
    defer <= bc_defer;
    write_addr <= dw_addr;
    write_sel <= dw_sel;
    write_data <= dw_data;
    start_select <= mb_sel;
  end

  // beam delay line, cycles 1 to 8
  always_ff @(posedge core_clk) begin
    if (reset) begin
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        valid_pipe[stage] <= 1'b0;
        chunk_end_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= beam_valid;
      chunk_end_pipe[1] <= chunk_end;
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
        chunk_end_pipe[stage] <= chunk_end_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    last_pipe[1] <= last;
    chunk_short_pipe[1] <= chunk_short;
    tone_pipe[1] <= tone;
    defer_pipe[1] <= defer;
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      last_pipe[stage] <= last_pipe[stage-1];
      chunk_short_pipe[stage] <= chunk_short_pipe[stage-1];
      tone_pipe[stage] <= tone_pipe[stage-1];
      defer_pipe[stage] <= defer_pipe[stage-1];
    end
    shift_pipe[1] <= shift;
    for (int stage = 2; stage <= 6; stage++) begin
      shift_pipe[stage] <= shift_pipe[stage-1];
    end
  end

  // a bubble enters the columns with a zero coefficient and exponent, so it adds nothing
  // to the accumulators and the accumulate loop needs no enable.
  always_ff @(posedge core_clk) begin
    exponent_pipe[1] <= exponent;
    first_pipe[1] <= first;
    coef_i_pipe[1] <= coef_i;
    coef_q_pipe[1] <= coef_q;
    exponent_pipe[2] <= valid_pipe[1] ? exponent_pipe[1] : '0;
    first_pipe[2] <= first_pipe[1] && valid_pipe[1];
    coef_i_pipe[2] <= valid_pipe[1] ? coef_i_pipe[1] : '0;
    coef_q_pipe[2] <= valid_pipe[1] ? coef_q_pipe[1] : '0;
  end

  // grid write stage, cycle 9
  always_ff @(posedge core_clk) begin
    if (reset) begin
      grid_write <= 1'b0;
      grid_chunk_end <= 1'b0;
    end else begin
      grid_write <= valid_pipe[LAST_STAGE] && last_pipe[LAST_STAGE];
      grid_chunk_end <= chunk_end_pipe[LAST_STAGE];
    end
  end

  always_ff @(posedge core_clk) begin
    grid_tone <= tone_pipe[LAST_STAGE];
    grid_chunk_short <= chunk_short_pipe[LAST_STAGE];
    grid_defer <= defer_pipe[LAST_STAGE];
  end

  // dictionary
  bsx_dictionary u_dictionary (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .read_valid  (beam_valid),
    .read_beam   (beam),
    .read_done   (valid_pipe[1]),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_sel   (write_sel),
    .write_data  (write_data),
    .weights     (weights),
    .test_select (test_select),
    .test_ce     (test_ce[4:0]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wbit   (test_wbit),
    .check       (check),
    .expect_bit  (expect_bit),
    .mismatch    (mismatch[4:0])
  );

  // columns, clocked while a beam-tone is between cycles 2 and 7
  assign column_busy = valid_pipe[2] || valid_pipe[3] || valid_pipe[4] || valid_pipe[5] || valid_pipe[6] || valid_pipe[7];

  bsx_clock_gate u_column_gate (
    .clk     (core_clk),
    .enable  (column_busy),
    .scan_en (scan_en),
    .gclk    (column_clk)
  );

  // scaling stage, clocked once a tone: the shift copies as the tone's last beam enters the
  // accumulators, the samples as it leaves them
  assign shift_load = valid_pipe[6] && last_pipe[6];
  assign sample_load = valid_pipe[7] && last_pipe[7];

  bsx_clock_gate u_shift_gate (
    .clk     (core_clk),
    .enable  (shift_load),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  bsx_clock_gate u_sample_gate (
    .clk     (core_clk),
    .enable  (sample_load),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  for (genvar antenna = 0; antenna < COLUMNS; antenna++) begin : column
    bsx_column u_column (
      .clk        (column_clk),
      .shift_clk  (shift_clk),
      .sample_clk (sample_clk),
      .weight     (weights[2*WEIGHT_BITS*antenna +: 2*WEIGHT_BITS]),
      .coef_i     (coef_i_pipe[2]),
      .coef_q     (coef_q_pipe[2]),
      .exponent   (exponent_pipe[2]),
      .first      (first_pipe[2]),
      .shift      (shift_pipe[6]),
      .sample_i   (samples[2*SAMPLE_BITS*antenna +: SAMPLE_BITS]),
      .sample_q   (samples[2*SAMPLE_BITS*antenna + SAMPLE_BITS +: SAMPLE_BITS])
    );
  end

  // grid
  bsx_grid u_grid (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .capture     (valid_pipe[LAST_STAGE] && last_pipe[LAST_STAGE]),
    .samples     (samples),
    .write_valid (grid_write),
    .write_tone  (grid_tone),
    .write_bank  (write_bank),
    .read_ce_a   (read_ce_a),
    .read_ce_b   (read_ce_b),
    .read_addr   (read_addr),
    .rdata_a     (rdata_a),
    .rdata_b     (rdata_b),
    .test_select (test_select),
    .test_ce     (test_ce[12:5]),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wbit   (test_wbit),
    .check       (check),
    .expect_bit  (expect_bit),
    .mismatch    (mismatch[12:5])
  );

  // drain and antenna stream, idle for the whole test run
  assign flush = reset || test_select;

  bsx_drain u_drain (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .flush         (flush),
    .write_valid   (grid_write),
    .write_tone    (grid_tone),
    .chunk_end     (grid_chunk_end),
    .chunk_short   (grid_chunk_short),
    .defer         (grid_defer),
    .write_bank    (write_bank),
    .read_ce_a     (read_ce_a),
    .read_ce_b     (read_ce_b),
    .read_addr     (read_addr),
    .rdata_a       (rdata_a),
    .rdata_b       (rdata_b),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_end      (beat_end),
    .beat_ready    (beat_ready),
    .bank_accepted (bank_accepted),
    .cr_free       (cr_free)
  );

  bsx_output_slice #(
    .WIDTH (514)
  ) u_output_slice (
    .clk       (core_clk),
    .reset     (flush),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   ({beat_end, beat_last, beat_data}),
    .in_ready  (beat_ready),
    .out_valid (ant_valid),
    .out_data  ({ant_end, ant_last, ant_data}),
    .out_ready (ant_ready)
  );

  assign bank_accepted = ant_valid && ant_ready && ant_end;

  // memory test
  bsx_part_mbist u_mbist (
    .clk         (core_clk),
    .reset       (reset),
    .start_level (start_level),
    .select      (start_select),
    .mismatch    (mismatch),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wbit   (test_wbit),
    .check       (check),
    .expect_bit  (expect_bit),
    .done        (mb_done),
    .fail        (mb_fail)
  );

  // scan insertion rewires these
  assign scan_out = '0;

endmodule
