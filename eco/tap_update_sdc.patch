--- a/flow/bsx_top/bsx_top.sdc
+++ b/flow/bsx_top/bsx_top.sdc
@@ -105,10 +105,10 @@
 # tap
 set_input_delay {*}$jtag -max 10000 [get_ports {tms tdi}]
 set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
-# tdo changes on the falling edge of tck (IEEE 1149.1, TDO timing), so its budget counts from that edge
+# tdo and its enable change on the falling edge of tck (IEEE 1149.1, TDO timing), so their budget counts from that edge
-# and the next device samples it at the following rising edge
+# and the next device samples them at the following rising edge
-set_output_delay {*}$jtag -clock_fall -max 10000 [get_ports tdo]
-set_output_delay {*}$jtag -clock_fall -min 0 [get_ports tdo]
+set_output_delay {*}$jtag -clock_fall -max 10000 [get_ports {tdo tdo_en}]
+set_output_delay {*}$jtag -clock_fall -min 0 [get_ports {tdo tdo_en}]
 # trst_n resets the tap asynchronously and may rise only with tck stopped or tms high, so recovery
 # and removal are timed against tck
 set_input_delay {*}$jtag -max [expr {0.4 * $tck_period}] [get_ports trst_n]
