diff --git a/rtl/ldpc_meet_arb.v b/rtl/ldpc_meet_arb.v
index 7d30b5a..8863371 100644
--- a/rtl/ldpc_meet_arb.v
+++ b/rtl/ldpc_meet_arb.v
@@ -297,20 +297,25 @@ module ldpc_meet_arb #(
     reg [11:0] pos_owned;
     reg [11:0] pos_loaded_newest;
 
+    wire [11:0] pos_load_mask = pos_loaded ? (12'd1 << pos_loaded_index) : 12'd0;
+    wire [11:0] pos_release_mask = pos_unpacked ? (12'd1 << pos_unpacked_index) : 12'd0;
+
+    // An abort frees the aborted frame's positions, including one loaded in
+    // this cycle, and still takes the unpacker's release of the same cycle.
     always @(posedge clk) begin
         if (rst) begin
             pos_owned <= 12'd0;
             pos_loaded_newest <= 12'd0;
         end else begin
             if (frame_abort) begin
-                pos_owned <= pos_owned & ~pos_loaded_newest;
+                pos_owned <= pos_owned & ~pos_loaded_newest & ~pos_release_mask;
             end else begin
-                pos_owned <= (pos_owned | (pos_loaded ? (12'd1 << pos_loaded_index) : 12'd0)) & ~(pos_unpacked ? (12'd1 << pos_unpacked_index) : 12'd0);
+                pos_owned <= (pos_owned | pos_load_mask) & ~pos_release_mask;
             end
             if (frame_accept) begin
                 pos_loaded_newest <= 12'd0;
             end else if (pos_loaded) begin
-                pos_loaded_newest <= pos_loaded_newest | (12'd1 << pos_loaded_index);
+                pos_loaded_newest <= pos_loaded_newest | pos_load_mask;
             end
         end
     end
diff --git a/rtl/ldpc_ring_node.v b/rtl/ldpc_ring_node.v
index b2d136f..e8ec1cf 100644
--- a/rtl/ldpc_ring_node.v
+++ b/rtl/ldpc_ring_node.v
@@ -1,7 +1,8 @@
 // Register ring node with the offset and the counter snapshot crossing to and from clk.
 // A packet is collected bit by bit and, when its 30th bit arrives, loaded changed or unchanged
 // into the output shift register, so every bit leaves exactly 30 ring_clk cycles after it came.
-// One four-phase handshake carries the offset to clk and a counter snapshot back, over and over.
+// After a ring reset the node frames again only behind 29 zero bits, so it never starts on a
+// data bit. One four-phase handshake carries the offset to clk and a counter snapshot back.
 module ldpc_ring_node #(
     parameter CNU_COUNT = 4
 ) (
@@ -26,6 +27,27 @@ module ldpc_ring_node #(
 
     localparam [15:0] ID_VALUE = 16'h4C00 + 16'(CNU_COUNT);
 
+    // Last 29 bits sampled, in reset too
+    reg [28:0] recent_bits;
+
+    always @(posedge ring_clk) begin
+        recent_bits <= {recent_bits[27:0], ring_in};
+    end
+
+    // A packet can hold at most 28 zeros between its start bit and a later 1, so a 1 after
+    // 29 zeros is a start bit. Until the node has seen that after a reset, a 1 may be the
+    // middle of a packet that began before or during the reset, and it is not framed.
+    reg  framing;
+    wire quiet = (recent_bits == 29'd0);
+
+    always @(posedge ring_clk) begin
+        if (ring_rst) begin
+            framing <= 1'b0;
+        end else if (quiet) begin
+            framing <= 1'b1;
+        end
+    end
+
     // Packet collection
     reg        receiving;
     reg [4:0]  bit_count;
@@ -40,7 +62,7 @@ module ldpc_ring_node #(
             packet_bits <= 29'd0;
         end else begin
             if (!receiving) begin
-                if (ring_in) begin
+                if (ring_in & (framing | quiet)) begin
                     receiving <= 1'b1;
                     bit_count <= 5'd1;
                     packet_bits <= {1'b1, 28'd0};
@@ -104,13 +126,13 @@ module ldpc_ring_node #(
         end
     end
 
-    // Output shift register
+    // Output shift register. It has no reset and keeps shifting zeros in through a ring reset,
+    // so a packet that has begun to leave goes out whole instead of being cut into a shorter
+    // one that the zeros behind it would complete. It is all zeros from the 30th reset edge on.
     reg [29:0] out_shift;
 
     always @(posedge ring_clk) begin
-        if (ring_rst) begin
-            out_shift <= 30'd0;
-        end else if (last_bit) begin
+        if (last_bit & !ring_rst) begin
             out_shift <= packet_out;
         end else begin
             out_shift <= {1'b0, out_shift[29:1]};
@@ -165,19 +187,24 @@ module ldpc_ring_node #(
         .q   (acknowledge_ring)
     );
 
+    // A clk reset lowers the acknowledge only once the request has fallen, as the handshake
+    // would. Cut earlier, the snapshot reloads while the ring side may still copy it, and a
+    // short reset gives a low pulse that the ring side can take as the end of its handshake,
+    // after which the two sides stay one request apart.
     always @(posedge clk) begin
         if (rst) begin
-            acknowledge <= 1'b0;
+            acknowledge <= acknowledge & request_clk;
             offset_clk <= 2'd1;
         end else if (request_clk & !acknowledge) begin
             acknowledge <= 1'b1;
             offset_clk <= offset_held;
-        end else if (!request_clk & acknowledge) begin
+        end else if (!request_clk) begin
             acknowledge <= 1'b0;
         end
     end
 
-    // Snapshot registers hold still while the ring copies them, so no reset
+    // The snapshot loads only while the acknowledge is low, so it holds still from the ring
+    // side's first sight of the acknowledge until its request falls, through a clk reset too
     always @(posedge clk) begin
         if (request_clk & !acknowledge) begin
             snap_frames_decoded <= frames_decoded;
diff --git a/rtl/ldpc_tile.v b/rtl/ldpc_tile.v
index 1c19df6..a2e4e36 100644
--- a/rtl/ldpc_tile.v
+++ b/rtl/ldpc_tile.v
@@ -39,12 +39,20 @@ module ldpc_tile #(
         .rst_out  (rst)
     );
 
-    ldpc_reset_sync u_ring_rst_sync (
-        .clk      (ring_clk),
-        .rst_n_in (ring_rst_n),
-        .rst_out  (ring_rst)
+    // The ring reset is synchronized in both directions. Every ring register
+    // takes it synchronously, and the node's output register keeps its content
+    // through it, so an assertion that reached them between clock edges could
+    // fall inside their setup window and load a mix of old and new bits.
+    wire ring_rst_n_synced;
+
+    ldpc_sync u_ring_rst_sync (
+        .clk (ring_clk),
+        .d   (ring_rst_n),
+        .q   (ring_rst_n_synced)
     );
 
+    assign ring_rst = !ring_rst_n_synced;
+
     // Packer and loader
     wire         frame_accept;
     wire         frame_abort;
