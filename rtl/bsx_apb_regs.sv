module bsx_apb_regs
  import bsx_pkg::*;
(
  input  logic         apb_clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic [4:0]   out_shift,
  output logic [23:0]  idle_timeout,
  output logic         config_write,
  input  logic         config_pending,

  output logic [319:0] stage,
  output logic [9:0]   commit_target,
  output logic         commit_write,
  input  logic         commit_idle,
  input  logic         commit_failed_set,

  output logic         read_start,
  output logic [2:0]   read_index,
  input  logic         read_done,
  input  logic         read_error,
  input  logic [15:0]  read_data
);

  localparam int STAGE_WORDS = 10;

  logic [9:0]  word;
  logic        aligned;
  logic        sel_config;
  logic        sel_timeout;
  logic        sel_status;
  logic        sel_commit;
  logic        sel_stage;
  logic        sel_core;
  logic        mapped;
  logic [3:0]  stage_index;
  logic        commit_hold;
  logic        core_read;
  logic        core_in_reset;

  logic        setup;
  logic        captured;
  logic        waiting;
  logic        write_done;

  logic [31:0] stage_word [STAGE_WORDS];
  logic [9:0]  commit_reg;
  logic        commit_failed;
  logic [31:0] read_value;

  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        read_wait;

  // address decode
  assign word = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);
  assign sel_config = aligned && (word == 10'h000);
  assign sel_timeout = aligned && (word == 10'h001);
  assign sel_status = aligned && (word == 10'h002);
  assign sel_commit = aligned && (word == 10'h003);
  assign stage_index = word[3:0];
  assign sel_stage = aligned && (word[9:4] == 6'h01) && (stage_index < 4'(STAGE_WORDS));
  assign sel_core = aligned && (word[9:3] == 7'h08) && (word[2:0] != 3'd7);
  assign mapped = sel_config || sel_timeout || sel_status || sel_commit || sel_stage || sel_core;

  assign core_in_reset = !core_rst_n;
  assign commit_hold = pwrite && (sel_commit || sel_stage);
  assign core_read = !pwrite && sel_core;

  // transfer phases
  // A transfer whose setup phase fell inside the reset is decoded in its first access
  // cycle after the reset instead, so that it never completes with the reset's response.
  assign setup = psel && (!penable || !captured);
  assign waiting = psel && penable && captured && !pready_q;
  assign write_done = psel && penable && pready_q && pwrite;

  // register writes
  assign commit_target[7:0] = pstrb[0] ? pwdata[7:0] : commit_reg[7:0];
  assign commit_target[9:8] = pstrb[1] ? pwdata[9:8] : commit_reg[9:8];
  assign commit_write = write_done && sel_commit;
  assign config_write = write_done && (sel_config || sel_timeout);

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      out_shift <= '0;
      idle_timeout <= 24'h00FFFF;
      commit_reg <= '0;
      commit_failed <= 1'b0;
      for (int i = 0; i < STAGE_WORDS; i++) begin
        stage_word[i] <= '0;
      end
    end else begin
      if (write_done && sel_config && pstrb[0]) begin
        out_shift <= pwdata[4:0];
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (write_done && sel_timeout && pstrb[lane]) begin
          idle_timeout[8*lane +: 8] <= pwdata[8*lane +: 8];
        end
      end
      if (commit_write) begin
        commit_reg <= commit_target;
      end
      for (int i = 0; i < STAGE_WORDS; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_done && sel_stage && (stage_index == 4'(i)) && pstrb[lane]) begin
            stage_word[i][8*lane +: 8] <= pwdata[8*lane +: 8];
          end
        end
      end
      if (commit_failed_set) begin
        commit_failed <= 1'b1;
      end else if (write_done && sel_status && pstrb[0] && pwdata[1]) begin
        commit_failed <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STAGE_WORDS; i++) begin
      stage[32*i +: 32] = stage_word[i];
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    if (sel_config) begin
      read_value[4:0] = out_shift;
    end
    if (sel_timeout) begin
      read_value[23:0] = idle_timeout;
    end
    if (sel_status) begin
      read_value[3:0] = {config_pending, core_in_reset, commit_failed, !commit_idle};
    end
    if (sel_commit) begin
      read_value[9:0] = commit_reg;
    end
    for (int i = 0; i < STAGE_WORDS; i++) begin
      if (sel_stage && (stage_index == 4'(i))) begin
        read_value = stage_word[i];
      end
    end
  end

  // core-backed reads
  assign read_start = setup && core_read && !core_in_reset;
  assign read_index = word[2:0];

  // response, decided in the setup phase and held through wait states
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (setup) begin
      captured <= 1'b1;
    end else if (psel && penable && pready_q) begin
      captured <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      prdata_q <= '0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      read_wait <= 1'b0;
    end else if (setup) begin
      prdata_q <= read_value;
      pready_q <= !(commit_hold && !commit_idle) && !(core_read && !core_in_reset);
      pslverr_q <= !mapped || (core_read && core_in_reset);
      read_wait <= core_read && !core_in_reset;
    end else if (waiting && read_wait) begin
      if (read_done) begin
        prdata_q <= read_error ? 32'h0 : {16'h0, read_data};
        pready_q <= 1'b1;
        pslverr_q <= read_error;
        read_wait <= 1'b0;
      end
    end else if (waiting) begin
      pready_q <= commit_idle;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;

endmodule
