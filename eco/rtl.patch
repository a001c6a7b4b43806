--- a/rtl/attn_ring_node.sv
+++ b/rtl/attn_ring_node.sv
@@ -10,11 +10,13 @@
     input  logic        fill_overlength,
     input  logic        compute_rst_n,
     input  logic        row_in_flight,
-    output logic [1:0]  clear_req,
-    input  logic [1:0]  clear_ack
+    input  logic        compute_reset_seen,
+    output logic [2:0]  clear_req,
+    input  logic [2:0]  clear_ack
 );
 
     localparam logic [15:0] node_id = 16'ha771;
+    localparam logic [15:0] revision = 16'h0001;
 
     logic        header_q;
     logic        execute_q;
@@ -23,10 +25,10 @@
     logic        out_valid_q;
     logic [15:0] out_data_q;
     logic [15:0] scratch_q;
-    logic [1:0]  req_q;
+    logic [2:0]  req_q;
     logic [1:0]  pending_q;
-    logic [3:0]  status_sync;
-    logic [1:0]  ack_sync;
+    logic [4:0]  status_sync;
+    logic [2:0]  ack_sync;
     logic [15:0] status;
     logic [15:0] read_data;
     logic [15:0] header_out;
@@ -37,8 +39,8 @@
     logic        here;
     logic        write_strobe;
     logic        scratch_write;
-    logic [1:0]  clear_write;
-    logic [1:0]  raise;
+    logic [2:0]  clear_write;
+    logic [2:0]  raise;
     logic        scratch_clk;
 
     // status crossings
@@ -66,7 +68,13 @@
         .q   (status_sync[3])
     );
 
-    for (genvar i = 0; i < 2; i++) begin : g_ack
+    sync_2ff u_reset_seen_sync (
+        .clk (ring_clk),
+        .d   (compute_reset_seen),
+        .q   (status_sync[4])
+    );
+
+    for (genvar i = 0; i < 3; i++) begin : g_ack
         sync_2ff u_ack_sync (
             .clk (ring_clk),
             .d   (clear_ack[i]),
@@ -74,7 +82,7 @@
         );
     end
 
-    assign status = {12'd0, status_sync[3], ~status_sync[2], status_sync[1:0]};
+    assign status = {11'd0, status_sync[4:3], ~status_sync[2], status_sync[1:0]};
 
     // header decode
     assign kind = in_data[15:14];
@@ -113,6 +121,7 @@
             4'h0: read_data = status;
             4'h2: read_data = scratch_q;
             4'h3: read_data = node_id;
+            4'h4: read_data = revision;
             default: read_data = 16'd0;
         endcase
     end
@@ -131,7 +140,7 @@
     // register writes
     assign write_strobe = in_valid & header_q & execute_q & write_q;
     assign scratch_write = write_strobe & (address_q == 4'h2);
-    assign clear_write = {2{write_strobe & (address_q == 4'h1)}} & in_data[1:0];
+    assign clear_write = {3{write_strobe & (address_q == 4'h1)}} & in_data[2:0];
 
     clock_gate u_scratch_gate (
         .clk         (ring_clk),
@@ -148,16 +157,20 @@
         end
     end
 
-    // clear handshake; a write during the return to zero waits until the ack has fallen
-    assign raise = ~req_q & ~ack_sync & (clear_write | pending_q);
+    // clear handshakes; a flag write during the return to zero waits until the ack has fallen
+    assign raise[1:0] = ~req_q[1:0] & ~ack_sync[1:0] & (clear_write[1:0] | pending_q);
+
+    // A reset-seen clear while its handshake is busy is dropped, not held, because a held clear could
+    // erase a reset that came after the write.
+    assign raise[2] = ~req_q[2] & ~ack_sync[2] & clear_write[2];
 
     always_ff @(posedge ring_clk) begin
         if (!ring_rst_n) begin
-            req_q <= 2'b00;
+            req_q <= 3'b000;
             pending_q <= 2'b00;
         end else begin
             req_q <= raise | (req_q & ~ack_sync);
-            pending_q <= ~req_q & ack_sync & (clear_write | pending_q);
+            pending_q <= ~req_q[1:0] & ack_sync[1:0] & (clear_write[1:0] | pending_q);
         end
     end
 
--- a/rtl/attn_sram_seq.sv
+++ b/rtl/attn_sram_seq.sv
@@ -13,10 +13,11 @@
     output logic [1:0][7:0]  sram_addr,
     output logic [511:0]     sram_wdata,
     output logic [1:0]       sram_read,
-    input  logic [1:0]       clear_req,
-    output logic [1:0]       clear_ack,
+    input  logic [2:0]       clear_req,
+    output logic [2:0]       clear_ack,
     output logic             fill_dropped,
-    output logic             fill_overlength
+    output logic             fill_overlength,
+    output logic             compute_reset_seen
 );
 
     typedef enum logic [1:0] {
@@ -59,9 +60,12 @@
     logic [1:0]         we_q;
     logic               dropped_q;
     logic               overlength_q;
-    logic [1:0]         clear_sync;
-    logic [1:0]         clear_seen_q;
-    logic [1:0]         clear_pulse;
+    logic [2:0]         clear_sync;
+    logic [2:0]         clear_seen_q;
+    logic [2:0]         clear_pulse;
+    logic [2:0]         seen_hold_q;
+    logic               seen_set;
+    logic               reset_seen_q;
 
     logic               fill_beat;
     logic               accept_first;
@@ -345,8 +349,8 @@
     assign word_available = word_available_q;
     assign fill_credit = credit_q & rst_n;
 
-    // error flags, cleared from the ring by a four-phase handshake
-    for (genvar i = 0; i < 2; i++) begin : g_clear
+    // error and reset flags, cleared from the ring by a four-phase handshake
+    for (genvar i = 0; i < 3; i++) begin : g_clear
         sync_2ff u_clear_sync (
             .clk (clk),
             .d   (clear_req[i]),
@@ -374,4 +378,23 @@
     assign fill_dropped = dropped_q;
     assign fill_overlength = overlength_q;
 
+    // compute reset seen
+    // The set is held for four cycles after the reset ends, which covers the clear synchronizer's two
+    // to three edges, so that a clear requested before the reset ended is acknowledged without effect.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            seen_hold_q <= 3'd4;
+        end else begin
+            seen_hold_q <= seen_hold_q - {2'd0, |seen_hold_q};
+        end
+    end
+
+    assign seen_set = ~rst_n | (|seen_hold_q);
+
+    always_ff @(posedge clk) begin
+        reset_seen_q <= seen_set | (reset_seen_q & ~clear_pulse[2]);
+    end
+
+    assign compute_reset_seen = reset_seen_q;
+
 endmodule
--- a/rtl/attn_top.sv
+++ b/rtl/attn_top.sv
@@ -48,10 +48,11 @@
     logic [3:0][127:0] value_data;
     logic              result_valid;
     logic [255:0]      result_data;
-    logic [1:0]        clear_req;
-    logic [1:0]        clear_ack;
+    logic [2:0]        clear_req;
+    logic [2:0]        clear_ack;
     logic              fill_dropped;
     logic              fill_overlength;
+    logic              compute_reset_seen;
 
     // reset synchronizers
     sync_2ff u_rst_sync (
@@ -103,9 +104,10 @@
         .sram_wdata      (sram_wdata),
         .sram_read       (sram_read),
         .clear_req       (clear_req),
-        .clear_ack       (clear_ack),
-        .fill_dropped    (fill_dropped),
-        .fill_overlength (fill_overlength)
+        .clear_ack          (clear_ack),
+        .fill_dropped       (fill_dropped),
+        .fill_overlength    (fill_overlength),
+        .compute_reset_seen (compute_reset_seen)
     );
 
     // value buffers, buffer 0 in srams 0 to 3 and buffer 1 in srams 4 to 7
@@ -498,10 +500,11 @@
         .out_data        (ring_out_data),
         .fill_dropped    (fill_dropped),
         .fill_overlength (fill_overlength),
-        .compute_rst_n   (rst_sync_n),
-        .row_in_flight   (row_in_flight),
-        .clear_req       (clear_req),
-        .clear_ack       (clear_ack)
+        .compute_rst_n      (rst_sync_n),
+        .row_in_flight      (row_in_flight),
+        .compute_reset_seen (compute_reset_seen),
+        .clear_req          (clear_req),
+        .clear_ack          (clear_ack)
     );
 
     // scan chains are stitched by the flow
