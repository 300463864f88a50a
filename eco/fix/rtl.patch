--- a/rtl/dll_tx.sv
+++ b/rtl/dll_tx.sv
@@ -89,6 +89,8 @@
   logic answer_accepted;
   logic other_accepted;
   logic enter_answer;
+  logic request_turn;
+  logic own_turn;
   logic clear_now;
   logic [7:0] in_flight;
 
@@ -596,8 +598,24 @@
   logic [7:0] restart_lane3;
 
   assign load = !tx_valid || tx_ready;
-  assign restart_lane1 = (link_state == REQUEST) ? restart_count : answer_count;
-  assign restart_lane3 = {7'd0, link_state == ANSWER};
+
+  // While this end answers with its own request still open, every other
+  // restart word it sends is that request. A request that met the far end's
+  // own on the link then still reaches it, whichever end started first.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_turn <= 1'b0;
+    end else if (link_state != ANSWER || !own_request) begin
+      request_turn <= 1'b0;
+    end else if (load && !clear_now) begin
+      request_turn <= !request_turn;
+    end
+  end
+
+  assign own_turn = link_state == ANSWER && own_request && request_turn;
+
+  assign restart_lane1 = (link_state == REQUEST || own_turn) ? restart_count : answer_count;
+  assign restart_lane3 = {7'd0, link_state == ANSWER && !own_turn};
 
   always_comb begin
     take_ack = 1'b0;
--- a/rtl/hin_port.sv
+++ b/rtl/hin_port.sv
@@ -28,9 +28,12 @@
     pad_data_q <= pad_data;
   end
 
+  // pad_valid_q reads as valid in reset. The halfword sampled at the edge
+  // that releases the reset is cleared by it, and must not count as an idle
+  // cycle of the skid.
   always_ff @(posedge hin_clk or negedge hin_rst_n) begin
     if (!hin_rst_n) begin
-      pad_valid_q <= 1'b0;
+      pad_valid_q <= 1'b1;
     end else begin
       pad_valid_q <= pad_valid;
     end
