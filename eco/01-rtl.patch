--- a/rtl/top/gap_fill.v
+++ b/rtl/top/gap_fill.v
@@ -4,6 +4,9 @@
     input reset,
     input test_enable,
 
+    // REPLAY_ENABLE: while low, no request is accepted
+    input replay_enable,
+
     // Gap request port
     input gap_valid,
     output reg gap_ready,
@@ -200,7 +203,7 @@
             request_valid <= accept;
             window_valid <= request_valid;
             range_valid <= window_valid & (window_count != 10'd0);
-            gap_ready <= ~accept & ~setup_busy & ~miss_pending & (held_to_send == 10'd0) & ~replay_in_egress;
+            gap_ready <= ~accept & ~setup_busy & ~miss_pending & (held_to_send == 10'd0) & ~replay_in_egress & replay_enable;
             read_in_flight <= read_grant;
 
             if (request_valid)

--- a/rtl/top/publisher.v
+++ b/rtl/top/publisher.v
@@ -404,11 +404,13 @@
     // Gap-fill buffer
     wire [31:0] gap_requests;
     wire [31:0] replay_misses;
+    wire replay_enable;
 
     gap_fill u_gap_fill (
         .clk(clk),
         .reset(core_reset),
         .test_enable(scan_en),
+        .replay_enable(replay_enable),
         .gap_valid(gap_valid),
         .gap_ready(gap_ready),
         .gap_data(gap_data[57:0]),
@@ -462,7 +464,8 @@
         .beats(beat_number[31:0]),
         .gap_requests(gap_requests),
         .replay_misses(replay_misses),
-        .instrument_table(instrument_table)
+        .instrument_table(instrument_table),
+        .replay_enable(replay_enable)
     );
 
 endmodule

--- a/rtl/top/top_ring_node.v
+++ b/rtl/top/top_ring_node.v
@@ -13,7 +13,8 @@
     input [31:0] beats,
     input [31:0] gap_requests,
     input [31:0] replay_misses,
-    output [63:0] instrument_table
+    output [63:0] instrument_table,
+    output reg replay_enable
 );
 
     localparam [31:0] IDENTITY = 32'h4D445031;
@@ -33,7 +34,7 @@
     wire low_flit = ring_in_valid & (flit_index == 2'd2);
     wire high_flit = ring_in_valid & (flit_index == 2'd3);
 
-    // Decode the address flit
+    // Decode the address flit: 0x000 to 0x007 are the status and control registers
     reg addressed;
     reg status_register;
     reg table_register;
@@ -48,16 +49,17 @@
 
     always @(posedge clk) begin
         if (address_flit) begin
-            status_register <= ring_in_data[11:0] <= 12'h006;
+            status_register <= ring_in_data[11:0] <= 12'h007;
             table_register <= ring_in_data[11:2] == 10'h004;
             register_number <= ring_in_data[2:0];
         end
     end
 
-    // Answer in the control flit
+    // Answer in the control flit; REPLAY_ENABLE (0x007) is the one status and control register that takes writes
+    wire control_register = status_register & (register_number == 3'd7);
     wire answer = control_flit & addressed;
     wire write_request = ring_in_data[0];
-    wire refused = answer & ~table_register & (~status_register | write_request);
+    wire refused = answer & ~table_register & (~status_register | (write_request & ~control_register));
 
     reg write_access;
     reg read_access;
@@ -89,6 +91,7 @@
                 3'd4: register_value = beats;
                 3'd5: register_value = gap_requests;
                 3'd6: register_value = replay_misses;
+                3'd7: register_value = {31'd0, replay_enable & status_register};
                 default: register_value = 32'd0;
             endcase
     end
@@ -113,6 +116,14 @@
         end
     end
 
+    // Write REPLAY_ENABLE as the low data flit passes: a write answered by this node leaves read_access low
+    always @(posedge clk) begin
+        if (reset)
+            replay_enable <= 1'b1;
+        else if (low_flit & addressed & control_register & ~read_access)
+            replay_enable <= ring_in_data[0];
+    end
+
     genvar k;
     generate
         for (k = 0; k < 4; k = k + 1) begin : g_table
