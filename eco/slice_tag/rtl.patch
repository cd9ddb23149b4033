--- a/rtl/snowcap_slice_loader.sv
+++ b/rtl/snowcap_slice_loader.sv
@@ -90,7 +90,8 @@
 
     assign start = !loading && settled && allowed && |free;
 
-    // Load state
+    // Load state. Every buffer that the free test marks free loses its valid bit, so that a buffer the loader never
+    // chooses cannot keep a tag until its age reaches the 2048 limit of the modular stream comparisons.
     always_ff @(posedge clk) begin
         if (rst) begin
             loading <= 1'b0;
@@ -107,16 +108,17 @@
                 load_buffer <= free_pick;
                 beat_count <= '0;
                 sl_ready <= 1'b1;
-                tag_valid <= tag_valid & ~free_pick;
+                tag_valid <= tag_valid & ~free;
             end else if (slice_done) begin
                 loading <= 1'b0;
                 load_stream <= load_stream + 1'b1;
                 beat_count <= '0;
                 sl_ready <= 1'b0;
-                tag_valid <= tag_valid | load_buffer;
+                tag_valid <= (tag_valid | load_buffer) & ~free;
             end else begin
                 beat_count <= beat_count + {7'd0, beat_taken};
                 sl_ready <= loading && !(last_beat_open && beat_accept);
+                tag_valid <= tag_valid & ~free;
             end
         end
     end
