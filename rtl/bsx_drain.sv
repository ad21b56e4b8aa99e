module bsx_drain (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         write_valid,
  input  logic [7:0]   write_tone,
  input  logic         chunk_end,
  input  logic         chunk_short,
  input  logic         defer,
  output logic         write_bank,
  output logic         read_ce_a,
  output logic         read_ce_b,
  output logic [7:0]   read_addr,
  input  logic [511:0] rdata_a,
  input  logic [511:0] rdata_b,
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_last,
  output logic         beat_end,
  input  logic         beat_ready,
  input  logic         bank_accepted,
  output logic         cr_free
);

  localparam logic [7:0] FULL_FINAL_TONE = 8'd255;
  localparam logic [7:0] SHORT_FINAL_TONE = 8'd203;

  logic [15:0]  record_empty;
  logic [15:0]  record_short;
  logic [15:0]  record_bank;
  logic [3:0]   record_write;
  logic [3:0]   record_drain;
  logic [3:0]   record_release;
  logic         fill_bank;
  logic         fill_written;
  logic         deferred_written;
  logic         release_bank_record;
  logic [255:0] written_a;
  logic [255:0] written_b;
  logic         map_load_a;
  logic         map_load_b;
  logic         map_clk_a;
  logic         map_clk_b;
  logic         drain_bank;
  logic         drain_empty;
  logic         drain_short;
  logic         draining;
  logic [7:0]   next_tone;
  logic         release_bank;
  logic         opening_bank;

  logic         fetch_valid;
  logic [7:0]   fetch_tone;
  logic         fetch_bank;
  logic         fetch_written;
  logic         fetch_end;
  logic         fetch_last;

  logic         hold;
  logic         issue;
  logic         final_tone;
  logic         next_written;
  logic [7:0]   following_tone;
  logic         following_written;
  logic         opening_written;

  // the grid macros give no read data without a read, so a beat that the slice
  // cannot take yet is read again from the same tone on the next cycle.
  assign hold = fetch_valid && !beat_ready;
  assign issue = draining && !hold;
  assign final_tone = next_tone == (drain_short ? SHORT_FINAL_TONE : FULL_FINAL_TONE);

  // the map bit of the next tone is looked up a cycle early, so the 256-way select
  // stays off the path into the macro enables. a full bank keeps its map.
  assign following_tone = next_tone + 8'd1;
  assign following_written = !drain_empty && (drain_bank ? written_b[following_tone] : written_a[following_tone]);
  assign opening_bank = record_bank[record_drain];
  assign opening_written = !record_empty[record_drain] && (opening_bank ? written_b[0] : written_a[0]);

  // grid reads, only for written tones
  assign read_addr = hold ? fetch_tone : next_tone;
  assign read_ce_a = hold ? (fetch_written && !fetch_bank) : (issue && next_written && !drain_bank);
  assign read_ce_b = hold ? (fetch_written && fetch_bank) : (issue && next_written && drain_bank);

  // beat to the output slice
  assign beat_valid = fetch_valid && beat_ready;
  assign beat_last = fetch_last;
  assign beat_end = fetch_end;

  always_comb begin
    if (!fetch_written) begin
      beat_data = '0;
    end else if (fetch_bank) begin
      beat_data = rdata_b;
    end else begin
      beat_data = rdata_a;
    end
  end

  // chunk records, in the order their ends arrive
  // A chunk with no write leaves its zeros to the drain and holds no bank, so the fill bank
  // changes only after a chunk that wrote. A chunk marked defer was set aside by the
  // broadcaster and ends before the open chunk, so it takes the other bank and leaves the fill
  // bank alone. Each record keeps its bank, and is drained in turn and released, with a credit
  // back to the top, once the slice has taken its last beat.
  assign write_bank = defer ? !fill_bank : fill_bank;

  always_ff @(posedge clk) begin
    if (flush) begin
      record_empty <= '1;
      record_short <= '0;
      record_bank <= '0;
      record_write <= '0;
      record_release <= '0;
      fill_written <= 1'b0;
      deferred_written <= 1'b0;
      fill_bank <= 1'b0;
      cr_free <= 1'b0;
    end else begin
      if (write_valid && defer) begin
        deferred_written <= 1'b1;
      end else if (write_valid) begin
        fill_written <= 1'b1;
      end
      if (chunk_end) begin
        record_short[record_write] <= chunk_short;
        record_bank[record_write] <= write_bank;
        record_write <= record_write + 4'd1;
        if (defer) begin
          record_empty[record_write] <= !deferred_written;
          deferred_written <= 1'b0;
        end else begin
          record_empty[record_write] <= !fill_written;
          fill_written <= 1'b0;
          if (fill_written) begin
            fill_bank <= !fill_bank;
          end
        end
      end
      cr_free <= bank_accepted;
      if (cr_free) begin
        record_release <= record_release + 4'd1;
      end
    end
  end

  assign release_bank_record = cr_free && !record_empty[record_release];
  assign release_bank = record_bank[record_release];

  // written-tone maps, clocked only on a write, a release or a flush of their bank
  assign map_load_a = flush || (write_valid && !write_bank) || (release_bank_record && !release_bank);
  assign map_load_b = flush || (write_valid && write_bank) || (release_bank_record && release_bank);

  bsx_clock_gate u_map_gate_a (
    .clk     (clk),
    .enable  (map_load_a),
    .scan_en (scan_en),
    .gclk    (map_clk_a)
  );

  bsx_clock_gate u_map_gate_b (
    .clk     (clk),
    .enable  (map_load_b),
    .scan_en (scan_en),
    .gclk    (map_clk_b)
  );

  always_ff @(posedge map_clk_a) begin
    if (flush || (release_bank_record && !release_bank)) begin
      written_a <= '0;
    end else if (write_valid && !write_bank) begin
      written_a[write_tone] <= 1'b1;
    end
  end

  always_ff @(posedge map_clk_b) begin
    if (flush || (release_bank_record && release_bank)) begin
      written_b <= '0;
    end else if (write_valid && write_bank) begin
      written_b[write_tone] <= 1'b1;
    end
  end

  // tone sequence
  always_ff @(posedge clk) begin
    if (flush) begin
      drain_bank <= 1'b0;
      draining <= 1'b0;
      record_drain <= '0;
      next_tone <= '0;
      next_written <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (!draining && (record_drain != record_write)) begin
        draining <= 1'b1;
      end
      if (!draining) begin
        drain_bank <= opening_bank;
        next_written <= opening_written;
      end else if (issue) begin
        next_written <= following_written;
      end
      if (issue) begin
        next_tone <= following_tone;
      end
      if (issue && final_tone) begin
        draining <= 1'b0;
        record_drain <= record_drain + 4'd1;
        next_tone <= '0;
      end
      if (!hold) begin
        fetch_valid <= issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!draining) begin
      drain_empty <= record_empty[record_drain];
      drain_short <= record_short[record_drain];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      fetch_tone <= next_tone;
      fetch_bank <= drain_bank;
      fetch_written <= next_written;
      fetch_end <= final_tone;
      fetch_last <= final_tone && drain_short;
    end
  end

endmodule
