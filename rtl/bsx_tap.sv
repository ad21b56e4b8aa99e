module bsx_tap
  import bsx_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              tdo_en,

  output logic              mbist_start,
  output logic [MACROS-1:0] mbist_select,
  input  logic              status_done,
  input  logic              status_refused,
  input  logic [MACROS-1:0] status_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;

  // version 1, part 0xb5e0, manufacturer left at 0 until chip integration assigns it
  localparam logic [31:0] IDCODE_VALUE = 32'h1B5E0001;

  localparam int CTRL_BITS = MACROS + 1;
  localparam int STATUS_BITS = MACROS + 2;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] dr_shifted;
  logic [STATUS_BITS-1:0] dr_capture;
  logic [STATUS_BITS-1:0] status_sync;
  logic tdo_q;
  logic tdo_en_q;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // state register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction and MBIST_CTRL update on the falling edge in Update-IR and Update-DR, as
  // IEEE 1149.1 has it. trst_n acts with tck stopped, so these flops reset asynchronously.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      mbist_start <= 1'b0;
      mbist_select <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      mbist_start <= 1'b0;
      mbist_select <= '0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
      mbist_start <= dr_shift[0];
      mbist_select <= dr_shift[CTRL_BITS-1:1];
    end
  end

  // status from the core domain
  bsx_sync2 #(.WIDTH(STATUS_BITS)) u_status_sync (
    .clk (tck),
    .d   ({status_fail, status_refused, status_done}),
    .q   (status_sync)
  );

  // data registers share one shift register, entered at the selected length
  always_comb begin
    dr_shifted = {1'b0, dr_shift[STATUS_BITS-1:1]};
    case (instruction)
      IDCODE:       dr_shifted[31] = tdi;
      MBIST_CTRL:   dr_shifted[CTRL_BITS-1] = tdi;
      MBIST_STATUS: dr_shifted[STATUS_BITS-1] = tdi;
      default:      dr_shifted[0] = tdi;
    endcase
  end

  always_comb begin
    case (instruction)
      IDCODE:       dr_capture = {{(STATUS_BITS-32){1'b0}}, IDCODE_VALUE};
      MBIST_CTRL:   dr_capture = {1'b0, mbist_select, mbist_start};
      MBIST_STATUS: dr_capture = status_sync;
      default:      dr_capture = '0;
    endcase
  end

  // shift registers are loaded in the capture states before use, so no reset
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // tdo and its enable change on the falling edge of tck
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
      tdo_en_q <= 1'b1;
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
      tdo_en_q <= 1'b1;
    end else begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
