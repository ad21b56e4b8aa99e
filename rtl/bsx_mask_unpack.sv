module bsx_mask_unpack (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        clear,

  input  logic [63:0] front,
  input  logic        mask_low_we,
  input  logic        mask_high_we,
  input  logic        mask_keep,
  output logic        mask_ready,
  output logic        count_valid,
  output logic [7:0]  count,
  input  logic        list_abort,

  input  logic        list_read,
  input  logic [7:0]  list_read_addr,
  output logic        list_read_grant,
  output logic [63:0] list_rdata,
  output logic [8:0]  list_written,
  input  logic [8:0]  list_consumed,
  output logic        busy,

  input  logic        mt_select,
  input  logic        mt_ce,
  input  logic        mt_we,
  input  logic [7:0]  mt_addr,
  input  logic        mt_wbit,
  output logic [63:0] mt_rdata
);

  logic [63:0]  mask_low;
  logic [127:0] remaining;
  logic [127:0] below;
  logic [127:0] lowest;
  logic [6:0]   index;
  logic         any;
  logic         encoding;
  logic         counting;
  logic         pairing;
  logic         merging;
  logic         summing;
  logic [4:0]   partial [8];
  logic [5:0]   pairs [4];
  logic [6:0]   quads [2];
  logic [63:0]  entries;
  logic [2:0]   entry;
  logic         write_pending;
  logic [8:0]   write_pointer;
  logic [8:0]   prb_start;
  logic [8:0]   used;
  logic         room;

  // lowest remaining beam
  // The prefix is built in seven doubling steps so that the clear loop stays shallow.
  logic [127:0] prefix [8];

  always_comb begin
    prefix[0] = {remaining[126:0], 1'b0};
    for (int level = 0; level < 7; level++) begin
      prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
    end
  end

  assign below = prefix[7];

  assign lowest = remaining & ~below;
  assign any = |remaining;

  always_comb begin
    index = 7'd0;
    for (int b = 0; b < 128; b++) begin
      index = index | ({7{lowest[b]}} & 7'(b));
    end
  end

  assign used = write_pointer - list_consumed;
  // A prb needs at most 16 words. The room flag may lag the reader by a cycle, which only delays a mask.
  always_ff @(posedge core_clk) begin
    room <= used <= 9'd240;
  end

  assign mask_ready = !encoding && !write_pending && (room || !mask_keep);
  assign list_written = write_pointer;
  assign busy = encoding || write_pending || counting || pairing || merging || summing || count_valid;

  always_ff @(posedge core_clk) begin
    if (mask_low_we) begin
      mask_low <= front;
    end
  end

  // beam list
  always_ff @(posedge core_clk) begin
    if (clear) begin
      encoding <= 1'b0;
      write_pending <= 1'b0;
      write_pointer <= 9'd0;
      entry <= 3'd0;
    end else if (list_abort) begin
      encoding <= 1'b0;
      write_pending <= 1'b0;
      write_pointer <= prb_start;
      entry <= 3'd0;
    end else begin
      if (write_pending) begin
        write_pointer <= write_pointer + 9'd1;
      end
      write_pending <= 1'b0;
      if (mask_high_we) begin
        encoding <= mask_keep;
        prb_start <= write_pointer;
        entry <= 3'd0;
      end else if (encoding && any) begin
        entry <= entry + 3'd1;
        write_pending <= (entry == 3'd7);
      end else if (encoding) begin
        encoding <= 1'b0;
        write_pending <= (entry != 3'd0);
        entry <= 3'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (mask_high_we) begin
      remaining <= {front, mask_low};
    end else if (encoding && any) begin
      remaining <= remaining & below;
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (encoding && any && (entry == 3'(slot))) begin
        entries[8*slot +: 8] <= {1'b0, index};
      end
    end
  end

  // active beam count
  // The sum takes three cycles of two-operand adds, since all eight partials in one cycle
  // missed setup at SS. The parser takes no new mask before count_valid, so the stages hold
  // one mask at a time. An empty mask skips the sum and gives its zero in the next cycle, so
  // that a prb with no beam costs the front end four cycles rather than eight.
  logic mask_zero;

  assign mask_zero = (mask_low == 64'd0) && (front == 64'd0);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      counting <= 1'b0;
      pairing <= 1'b0;
      merging <= 1'b0;
      summing <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      counting <= mask_high_we && !mask_zero;
      pairing <= counting;
      merging <= pairing;
      summing <= merging;
      count_valid <= summing || (mask_high_we && mask_zero);
    end
  end

  function automatic logic [4:0] ones(logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int b = 0; b < 16; b++) begin
      total = total + 5'(bits[b]);
    end
    return total;
  endfunction

  always_ff @(posedge core_clk) begin
    if (counting) begin
      for (int g = 0; g < 8; g++) begin
        partial[g] <= ones(remaining[16*g +: 16]);
      end
    end
    if (pairing) begin
      for (int p = 0; p < 4; p++) begin
        pairs[p] <= 6'(partial[2*p]) + 6'(partial[2*p + 1]);
      end
    end
    if (merging) begin
      quads[0] <= 7'(pairs[0]) + 7'(pairs[1]);
      quads[1] <= 7'(pairs[2]) + 7'(pairs[3]);
    end
    if (summing) begin
      count <= 8'(quads[0]) + 8'(quads[1]);
    end else if (mask_high_we) begin
      count <= 8'd0;
    end
  end

  // beam-list memory
  logic        func_ce;
  logic [7:0]  func_addr;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        memory_clk;

  assign list_read_grant = list_read && !write_pending;
  assign func_ce = write_pending || list_read;
  assign func_addr = write_pending ? write_pointer[7:0] : list_read_addr;

  bsx_mbist_collar #(
    .AW (8),
    .DW (64)
  ) u_list_collar (
    .test_select (mt_select),
    .func_ce     (func_ce),
    .func_we     (write_pending),
    .func_addr   (func_addr),
    .func_wdata  (entries),
    .test_ce     (mt_ce),
    .test_we     (mt_we),
    .test_addr   (mt_addr),
    .test_wdata  ({64{mt_wbit}}),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata)
  );

  // memory clock, running only in cycles with an access
  bsx_clock_gate u_list_gate (
    .clk     (core_clk),
    .enable  (macro_ce),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  bsx_sram_256x64 u_list_sram (
    .clk   (memory_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (list_rdata)
  );

  assign mt_rdata = list_rdata;

endmodule
