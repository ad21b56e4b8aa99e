--- a/rtl/bsx_tap.sv
+++ b/rtl/bsx_tap.sv
@@ -6,6 +6,7 @@
   input  logic              tms,
   input  logic              tdi,
   output logic              tdo,
+  output logic              tdo_en,
 
   output logic              mbist_start,
   output logic [MACROS-1:0] mbist_select,
@@ -52,6 +53,7 @@
   logic [STATUS_BITS-1:0] dr_capture;
   logic [STATUS_BITS-1:0] status_sync;
   logic tdo_q;
+  logic tdo_en_q;
 
   // state machine
   always_comb begin
@@ -75,25 +77,31 @@
     endcase
   end
 
-  // trst_n acts with tck stopped, so the control flops reset asynchronously
+  // state register
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       state <= TEST_LOGIC_RESET;
+    end else begin
+      state <= next_state;
+    end
+  end
+
+  // Instruction and MBIST_CTRL update on the falling edge in Update-IR and Update-DR, as
+  // IEEE 1149.1 has it. trst_n acts with tck stopped, so these flops reset asynchronously.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
       instruction <= IDCODE;
       mbist_start <= 1'b0;
       mbist_select <= '0;
-    end else begin
-      state <= next_state;
-      if (state == TEST_LOGIC_RESET) begin
-        instruction <= IDCODE;
-        mbist_start <= 1'b0;
-        mbist_select <= '0;
-      end else if (state == UPDATE_IR) begin
-        instruction <= ir_shift;
-      end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
-        mbist_start <= dr_shift[0];
-        mbist_select <= dr_shift[CTRL_BITS-1:1];
-      end
+    end else if (state == TEST_LOGIC_RESET) begin
+      instruction <= IDCODE;
+      mbist_start <= 1'b0;
+      mbist_select <= '0;
+    end else if (state == UPDATE_IR) begin
+      instruction <= ir_shift;
+    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
+      mbist_start <= dr_shift[0];
+      mbist_select <= dr_shift[CTRL_BITS-1:1];
     end
   end
 
@@ -138,19 +146,24 @@
     end
   end
 
-  // tdo changes on the falling edge of tck
+  // tdo and its enable change on the falling edge of tck
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       tdo_q <= 1'b0;
+      tdo_en_q <= 1'b0;
     end else if (state == SHIFT_IR) begin
       tdo_q <= ir_shift[0];
+      tdo_en_q <= 1'b1;
     end else if (state == SHIFT_DR) begin
       tdo_q <= dr_shift[0];
+      tdo_en_q <= 1'b1;
     end else begin
       tdo_q <= 1'b0;
+      tdo_en_q <= 1'b0;
     end
   end
 
   assign tdo = tdo_q;
+  assign tdo_en = tdo_en_q;
 
 endmodule
--- a/rtl/bsx_top.sv
+++ b/rtl/bsx_top.sv
@@ -10,6 +10,7 @@
   input  logic         tms,
   input  logic         tdi,
   output logic         tdo,
+  output logic         tdo_en,
 
   input  logic [63:0]  fh_tdata,
   input  logic [7:0]   fh_tkeep,
@@ -305,6 +306,7 @@
     .tms            (tms),
     .tdi            (tdi),
     .tdo            (tdo),
+    .tdo_en         (tdo_en),
     .mbist_start    (tap_start),
     .mbist_select   (tap_select),
     .status_done    (status_done),
