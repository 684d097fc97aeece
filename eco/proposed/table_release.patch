--- a/rtl/srlr_slice_ctrl.sv
+++ b/rtl/srlr_slice_ctrl.sv
@@ -889,6 +889,11 @@
         unseen          <= 1'b0;
         capture_pending <= 1'b0;
         kill_count      <= 6'(KILL_CYCLES);
+        // The slice before may still be waiting for its table release. The kill drops its last
+        // results anyway, so its table is freed here instead of being lost to this slice's release.
+        if (release_pending) begin
+          table_release[release_table] <= 1'b1;
+        end
         release_pending <= 1'b1;
         release_count   <= 5'd24;
         release_table   <= cur.table_sel;
