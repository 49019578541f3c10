diff -ru a/rtl/fec_pkg.sv b/rtl/fec_pkg.sv
--- a/rtl/fec_pkg.sv	2026-12-23 09:07:49.870470171 +0000
+++ b/rtl/fec_pkg.sv	2026-12-23 09:07:55.679209849 +0000
@@ -68,7 +68,7 @@
   localparam logic [7:0] REG_CW_COUNT = 8'h20;
   localparam logic [7:0] REG_ERR_COUNT = 8'h30;
   localparam logic [7:0] REG_DROP_COUNT = 8'h40;
-  localparam logic [31:0] ID_VALUE = {16'h0FEC, 8'h01, 8'(NUM_CHANNELS)};
+  localparam logic [31:0] ID_VALUE = {16'h0FEC, 8'h02, 8'(NUM_CHANNELS)};
 
   // sequencer states, as STATUS.PWR_STATE reads them
   typedef enum logic [2:0] {
diff -ru a/rtl/ts_out.sv b/rtl/ts_out.sv
--- a/rtl/ts_out.sv	2026-12-23 09:07:49.870414667 +0000
+++ b/rtl/ts_out.sv	2026-12-23 09:07:55.679407990 +0000
@@ -70,6 +70,7 @@
   logic              fire;
   logic              beat_last;
   logic [7:0]        beat_data;
+  logic              error_flag;
   logic [7:0]        raw_byte;
   logic              hit;
   logic [7:0]        prbs_byte;
@@ -130,7 +131,9 @@
   assign raw_byte = word0_q[8 * lane_q +: 8];
   assign hit = left_q != '0 && list_position_q[0] == index_q;
   assign prbs_byte = {prbs_q[2], prbs_q[3], prbs_q[4], prbs_q[5], prbs_q[9], prbs_q[12], prbs_q[13], prbs_q[15]};
-  assign beat_data = header_q ? TS_SYNC_BYTE : raw_byte ^ (hit ? list_value_q[0] : 8'h00) ^ prbs_byte;
+  // transport_error_indicator in the byte after the sync byte
+  assign error_flag = bad_q && index_q == 8'd0;
+  assign beat_data = header_q ? TS_SYNC_BYTE : (raw_byte ^ (hit ? list_value_q[0] : 8'h00) ^ prbs_byte) | {error_flag, 7'd0};
   assign list_pop = fire && !header_q && hit;
 
   assign active_next = take || (active_q && !(fire && beat_last));
