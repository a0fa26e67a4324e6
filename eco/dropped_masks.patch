--- a/rtl/nse_output_buffer.sv	2026-12-21 22:15:17.289902502 +0000
+++ b/rtl/nse_output_buffer.sv	2026-12-21 22:15:17.513424413 +0000
@@ -78,6 +78,14 @@
 
   assign send_status = status_array[send_tone];
 
+  // DROPPED MASKS
+  // A vector is dropped where it was present as received and not kept
+  logic [3:0] foreign_dropped;
+  logic [3:0] own_dropped;
+
+  assign foreign_dropped = send_status[19:16] & ~send_status[30:27];
+  assign own_dropped = send_status[23:20] & ~send_status[34:31];
+
   // SRAM INPUT REGISTERS
   logic [1:0]   write_hit;
   logic [1:0]   read_hit;
@@ -163,7 +171,7 @@
     beat_user <= stage2_status;
     beat_last <= stage2_last;
     if (stage2_status) begin
-      beat_data <= {84'd0, send_status[42:27], 1'b0, send_status[26:0]};
+      beat_data <= {76'd0, own_dropped, foreign_dropped, send_status[42:27], 1'b0, send_status[26:0]};
     end else begin
       beat_data <= sram_read_data[stage2_sram];
     end
