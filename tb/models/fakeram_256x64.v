module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // +stuck_macro=TEXT plants a stuck read bit in every instance whose path contains TEXT;
  // +stuck_bit=N and +stuck_value=V pick the bit and its value
  reg [8*256-1:0] stuck_name;
  reg [8*256-1:0] path;
  reg stuck;
  reg stuck_value;
  integer stuck_bit;

  function automatic integer text_length(input [8*256-1:0] text);
    integer i;
    begin
      text_length = 0;
      for (i = 0; i < 256; i = i + 1)
        if (text[8*i +: 8] != 8'h00)
          text_length = i + 1;
    end
  endfunction

  function automatic contains(input [8*256-1:0] text, input [8*256-1:0] part);
    integer text_size;
    integer part_size;
    integer offset;
    integer i;
    reg same;
    begin
      contains = 1'b0;
      text_size = text_length(text);
      part_size = text_length(part);
      if (part_size > 0)
        for (offset = 0; offset + part_size <= text_size; offset = offset + 1) begin
          same = 1'b1;
          for (i = 0; i < part_size; i = i + 1)
            if (text[8*(offset + i) +: 8] != part[8*i +: 8])
              same = 1'b0;
          if (same)
            contains = 1'b1;
        end
    end
  endfunction

  initial begin
    stuck = 1'b0;
    stuck_value = 1'b0;
    stuck_bit = 0;
    stuck_name = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      $sformat(path, "%m");
      stuck = contains(path, stuck_name);
      if (!$value$plusargs("stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value))
        stuck_value = 1'b0;
      stuck_bit = stuck_bit % BITS;
      if (stuck)
        $display("%m: read bit %0d stuck at %0d", stuck_bit, stuck_value);
    end
  end

  // the kit's model ORs a write into the old word; here a write replaces it
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (stuck)
        rd_out[stuck_bit] <= stuck_value;
    end

endmodule
