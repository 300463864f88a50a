--- a/rtl/dll_tx.sv
+++ b/rtl/dll_tx.sv
@@ -585,6 +585,8 @@
   logic [35:0] fct_word;
   logic fct_take;
   logic last_fct;
+  logic fct_owed;
+  logic fct_passed;
   logic take_ack;
   logic take_nack;
   logic take_queue;
@@ -609,6 +611,10 @@
         tx_load = 1'b1;
         tx_word_d = {4'b0001, restart_lane3, crc8_word(K_RESTART, restart_lane1, restart_lane3), restart_lane1,
                      K_RESTART};
+      end else if (fct_ready && fct_owed) begin
+        fct_take = 1'b1;
+        tx_load = 1'b1;
+        tx_word_d = fct_word;
       end else if (ack_ready) begin
         take_ack = 1'b1;
         tx_load = 1'b1;
@@ -631,6 +637,22 @@
 
   assign queue_pop = take_queue;
 
+  // FCT owed
+  // A load that passes over an offered FCT owes it the next load, ahead of
+  // any ACK, NACK or frame word. This bounds the FCT's wait to two loads
+  // whatever the rate of received frames.
+  assign fct_passed = fct_ready && (take_ack || take_nack || take_queue);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fct_owed <= 1'b0;
+    end else if (clear_now || fct_take) begin
+      fct_owed <= 1'b0;
+    end else if (fct_passed) begin
+      fct_owed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_valid <= 1'b0;
