module bsx_march #(
  parameter int AW = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          abort,
  output logic [AW-1:0] addr,
  output logic          ce,
  output logic          we,
  output logic          wbit,
  output logic          expect_bit,
  output logic          check,
  output logic          done
);

  // elements of March C-
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic          running;
  logic [2:0]    element;
  logic          second_op;
  logic [AW-1:0] address;
  logic          finishing;

  logic          single_op;
  logic          descending;
  logic          read_op;
  logic          read_value;
  logic          address_end;
  logic          element_end;
  logic          next_descending;
  logic [AW-1:0] address_up;
  logic [AW-1:0] address_down;

  // operation decode
  assign single_op = (element == WRITE_ZERO) || (element == READ_ZERO);
  assign descending = (element == DOWN_ZERO_ONE) || (element == DOWN_ONE_ZERO);
  assign read_op = (element != WRITE_ZERO) && !second_op;
  assign read_value = !((element == UP_ZERO_ONE) || (element == DOWN_ZERO_ONE) || (element == READ_ZERO));
  assign address_end = descending ? (address == '0) : (address == '1);
  assign element_end = address_end && (single_op || second_op);
  assign next_descending = (element == UP_ONE_ZERO) || (element == DOWN_ZERO_ONE);

  // next address each way
  // Each bit flips when every lower bit is one (up) or zero (down). Written per bit, so
  // that synthesis builds wide gates rather than one shared add-subtract ripple chain.
  always_comb begin
    for (int i = 0; i < AW; i++) begin
      address_up[i] = address[i] ^ ((address & AW'((1 << i) - 1)) == AW'((1 << i) - 1));
      address_down[i] = address[i] ^ ((address & AW'((1 << i) - 1)) == '0);
    end
  end

  assign addr = address;
  assign ce = running;
  assign we = running && !read_op;
  assign wbit = (element == WRITE_ZERO) ? 1'b0 : !read_value;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      running <= 1'b0;
      element <= WRITE_ZERO;
      second_op <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= WRITE_ZERO;
      second_op <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          running <= (element != READ_ZERO);
          element <= element + 3'd1;
          address <= next_descending ? '1 : '0;
        end else if (descending) begin
          address <= address_down;
        end else begin
          address <= address_up;
        end
      end
    end
  end

  // read data arrives a cycle after the read, so the compare strobe follows it
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      check <= 1'b0;
      expect_bit <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      check <= running && read_op;
      expect_bit <= read_value;
      finishing <= running && element_end && (element == READ_ZERO);
      done <= done || finishing;
    end
  end

endmodule
