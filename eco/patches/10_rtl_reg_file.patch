--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -202,6 +202,9 @@
   // SOFT RESETS
   // Each pulse lasts 16 cycles from the write; a second write during the
   // pulse does not extend it. BIST holds all three for its whole run.
+  // Revision 1.1: a CONTROL write that clears RUN while it is set starts
+  // the intake reset as a SOFT_RESET write of bit 0 does, so that the time
+  // base takes a new reference before RUN is set again.
   reg [4:0] intake_count;
   reg [4:0] decoder_count;
   reg [4:0] output_count;
@@ -209,6 +212,9 @@
   wire      decoder_pulse;
   wire      output_pulse;
 
+  wire      intake_start;
+
+  assign intake_start  = (write_soft_reset & wr_data[0]) | (write_control & run & ~wr_data[0]);
   assign intake_pulse  = (intake_count != 5'd0);
   assign decoder_pulse = (decoder_count != 5'd0);
   assign output_pulse  = (output_count != 5'd0);
@@ -222,7 +228,7 @@
       decoder_rst   <= 1'b0;
       output_rst    <= 1'b0;
     end else begin
-      if (write_soft_reset && wr_data[0] && !intake_pulse)
+      if (intake_start && !intake_pulse)
         intake_count <= 5'd16;
       else if (intake_pulse)
         intake_count <= intake_count - 5'd1;
@@ -237,7 +243,7 @@
       else if (output_pulse)
         output_count <= output_count - 5'd1;
 
-      intake_rst  <= (write_soft_reset & wr_data[0]) | (intake_pulse & (intake_count != 5'd1)) | bist_reset;
+      intake_rst  <= intake_start | (intake_pulse & (intake_count != 5'd1)) | bist_reset;
       decoder_rst <= (write_soft_reset & wr_data[1]) | (decoder_pulse & (decoder_count != 5'd1)) | bist_reset;
       output_rst  <= (write_soft_reset & wr_data[2]) | (output_pulse & (output_count != 5'd1)) | bist_reset;
     end
