--- a/rtl/tcpr_regfile.sv
+++ b/rtl/tcpr_regfile.sv
@@ -265,6 +265,27 @@
   end
 
   // ===========================================================================
+  // Error flag
+  // ===========================================================================
+
+  // Set by an access that completes with an error, cleared by writing 1 to
+  // CTRL[8]. A write of CTRL never errors, so the two never meet.
+  logic error_flag;
+  logic error_clear;
+
+  assign error_clear = write_access & (word == CTRL_WORD) & apb_pwdata[8];
+
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n) begin
+      error_flag <= 1'b0;
+    end else if (access & apb_pslverr) begin
+      error_flag <= 1'b1;
+    end else if (error_clear) begin
+      error_flag <= 1'b0;
+    end
+  end
+
+  // ===========================================================================
   // Status copies
   // ===========================================================================
 
@@ -324,6 +345,7 @@
       listed = 1'b0;
     end else if (word == CTRL_WORD) begin
       read_value[0] = cfg_busy | queued;
+      read_value[8] = error_flag;
       writable      = 1'b1;
     end else if (word == SCALE_WORD) begin
       read_value[SCALE_W-1:0] = scale;
