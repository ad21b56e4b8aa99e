module bsx_reorder (
  input  logic        core_clk,
  input  logic        clear,

  input  logic        start_request,
  input  logic [10:0] start_size,
  output logic        start_grant,
  output logic [10:0] start_base,
  input  logic        prb_abort,

  input  logic        word_valid,
  input  logic        word_bank,
  input  logic [10:0] word_row,
  input  logic [28:0] word_data,
  input  logic        word_end,
  output logic        word_accept,

  input  logic        desc_request,
  input  logic [31:0] desc_request_data,
  output logic        desc_busy,
  output logic        desc_write,
  output logic [31:0] desc_data,
  input  logic        desc_full,

  input  logic        read_bank,
  input  logic        read_issue,
  input  logic [10:0] read_row,
  input  logic        read_free,
  input  logic        read_withhold,
  input  logic        read_release,
  output logic [28:0] read_data,

  output logic        empty,

  input  logic        mt_select,
  input  logic [1:0]  mt_ce,
  input  logic        mt_we,
  input  logic [10:0] mt_addr,
  input  logic        mt_wbit,
  output logic [38:0] mt_rdata0,
  output logic [38:0] mt_rdata1
);

  localparam int DEPTH = 2;

  // row placement, one circular buffer of 2048 rows across both banks
  // Rows are taken when a prb starts and given back if it is aborted, so that the end of a prb
  // does not lie on the path into the counters. Rows given back count a cycle late, which only
  // delays a start.
  logic [10:0] fill;
  logic [11:0] room;
  logic [10:0] prb_base;
  logic [10:0] prb_size;
  logic [11:0] returned;
  logic [11:0] withheld;

  assign start_grant = start_request && ({1'b0, start_size} <= room);
  assign start_base = fill;

  // Rows freed while an older prb is set aside are withheld until it is freed too, so the
  // writer never wraps onto the rows that prb still holds.
  always_ff @(posedge core_clk) begin
    if (clear) begin
      fill <= 11'd0;
      room <= 12'd2048;
      returned <= 12'd0;
      withheld <= 12'd0;
    end else begin
      if (start_grant) begin
        fill <= fill + start_size;
      end else if (prb_abort) begin
        fill <= prb_base;
      end
      room <= room - (start_grant ? {1'b0, start_size} : 12'd0) + returned;
      returned <= (prb_abort ? {1'b0, prb_size} : 12'd0) + {11'b0, read_free && !read_withhold}
                  + (read_release ? withheld : 12'd0);
      if (read_release) begin
        withheld <= 12'd0;
      end else if (read_free && read_withhold) begin
        withheld <= withheld + 12'd1;
      end
    end
    if (start_grant) begin
      prb_base <= fill;
      prb_size <= start_size;
    end
  end

  // write queues, one a bank
  // A bank is written in every cycle in which the broadcaster does not read it. The broadcaster's
  // read decision and bank are both known from its registers, so this choice is a short path.
  logic        entry_end [2][DEPTH];
  logic [10:0] entry_row [2][DEPTH];
  logic [28:0] entry_data [2][DEPTH];
  logic        head [2];
  logic        tail [2];
  logic [1:0]  count [2];
  logic [1:0]  push;
  logic [1:0]  pop;
  logic [1:0]  space;
  logic [1:0]  end_written;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pop[b] = (count[b] != 2'd0) && !(read_issue && (read_bank == 1'(b)));
      space[b] = (count[b] != 2'(DEPTH)) || pop[b];
      push[b] = word_valid && (word_bank == 1'(b)) && space[b];
      end_written[b] = pop[b] && entry_end[b][head[b]];
    end
  end

  assign word_accept = word_valid && space[word_bank];

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (clear) begin
        head[b] <= 1'b0;
        tail[b] <= 1'b0;
        count[b] <= 2'd0;
      end else begin
        if (push[b]) begin
          tail[b] <= !tail[b];
        end
        if (pop[b]) begin
          head[b] <= !head[b];
        end
        count[b] <= count[b] + {1'b0, push[b]} - {1'b0, pop[b]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (push[b]) begin
        entry_end[b][tail[b]] <= word_end;
        entry_row[b][tail[b]] <= word_row;
        entry_data[b][tail[b]] <= word_data;
      end
    end
  end

  // descriptor release
  // The last word of a prb in each bank carries an end mark. The descriptor waits until both
  // marks have been written, so the broadcaster never enters a prb with a word still queued.
  logic [1:0] marks [2];
  logic       pending_valid;
  logic       pending_ready;

  assign pending_ready = desc_data[31] || ((marks[0] != 2'd0) && (marks[1] != 2'd0));
  assign desc_write = pending_valid && pending_ready && !desc_full;
  assign desc_busy = pending_valid;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      pending_valid <= 1'b0;
      marks[0] <= 2'd0;
      marks[1] <= 2'd0;
    end else begin
      if (desc_request) begin
        pending_valid <= 1'b1;
      end else if (desc_write) begin
        pending_valid <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        marks[b] <= marks[b] + {1'b0, end_written[b]} - {1'b0, desc_write && !desc_data[31]};
      end
    end
    if (desc_request) begin
      desc_data <= desc_request_data;
    end
  end

  // macro ports, a read or a write a bank and cycle
  logic        port_ce [2];
  logic        port_we [2];
  logic [10:0] port_addr [2];
  logic [28:0] port_wdata [2];
  logic        read_select;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (clear) begin
        port_ce[b] <= 1'b0;
        port_we[b] <= 1'b0;
      end else begin
        port_ce[b] <= pop[b] || (read_issue && (read_bank == 1'(b)));
        port_we[b] <= pop[b];
      end
      port_addr[b] <= pop[b] ? entry_row[b][head[b]] : read_row;
      port_wdata[b] <= entry_data[b][head[b]];
    end
    read_select <= port_ce[1] && !port_we[1];
  end

  // memories
  logic        macro_ce [2];
  logic        macro_we [2];
  logic [10:0] macro_addr [2];
  logic [38:0] macro_wdata [2];
  logic [38:0] macro_rdata [2];

  bsx_mbist_collar #(
    .AW (11),
    .DW (39)
  ) u_reorder_collar0 (
    .test_select (mt_select),
    .func_ce     (port_ce[0]),
    .func_we     (port_we[0]),
    .func_addr   (port_addr[0]),
    .func_wdata  ({10'b0, port_wdata[0]}),
    .test_ce     (mt_ce[0]),
    .test_we     (mt_we),
    .test_addr   (mt_addr),
    .test_wdata  ({39{mt_wbit}}),
    .macro_ce    (macro_ce[0]),
    .macro_we    (macro_we[0]),
    .macro_addr  (macro_addr[0]),
    .macro_wdata (macro_wdata[0])
  );

  bsx_sram_2048x39 u_reorder_sram0 (
    .clk   (core_clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  bsx_mbist_collar #(
    .AW (11),
    .DW (39)
  ) u_reorder_collar1 (
    .test_select (mt_select),
    .func_ce     (port_ce[1]),
    .func_we     (port_we[1]),
    .func_addr   (port_addr[1]),
    .func_wdata  ({10'b0, port_wdata[1]}),
    .test_ce     (mt_ce[1]),
    .test_we     (mt_we),
    .test_addr   (mt_addr),
    .test_wdata  ({39{mt_wbit}}),
    .macro_ce    (macro_ce[1]),
    .macro_we    (macro_we[1]),
    .macro_addr  (macro_addr[1]),
    .macro_wdata (macro_wdata[1])
  );

  bsx_sram_2048x39 u_reorder_sram1 (
    .clk   (core_clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  assign read_data = read_select ? macro_rdata[1][28:0] : macro_rdata[0][28:0];
  assign mt_rdata0 = macro_rdata[0];
  assign mt_rdata1 = macro_rdata[1];

  assign empty = (room == 12'd2048) && (returned == 12'd0) && (withheld == 12'd0) && (count[0] == 2'd0) && (count[1] == 2'd0) && !pending_valid;

  // freed rows never outnumber filled rows
  always_ff @(posedge core_clk) begin
    if (!clear) begin
      assert (room <= 12'd2048);
      assert ((marks[0] != 2'd3) && (marks[1] != 2'd3));
    end
  end

endmodule
