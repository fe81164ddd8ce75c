diff --git a/rtl/tororo_kalman.sv b/rtl/tororo_kalman.sv
index 36595ca..0bd2e2d 100644
--- a/rtl/tororo_kalman.sv
+++ b/rtl/tororo_kalman.sv
@@ -1502,9 +1502,12 @@ module tororo_kalman
   assign merge_read = merge_state == MERGE_READ;
   assign merge_write = merge_state == MERGE_DATA;
 
+  // A descriptor written invalid ends the user's track, so that the next valid
+  // descriptor of the index starts a fresh filter.
   always_comb begin
     merge_word = state_data;
     merge_word.descriptor = desc_wr_data;
+    merge_word.tracked = state_data.tracked && desc_wr_data[49];
   end
 
   always_comb begin
