--- a/formal/fct_bound.sby
+++ b/formal/fct_bound.sby
@@ -1,8 +1,15 @@
+# The _w12 tasks take a waiting FCT within W = 12 cycles, the take bound of
+# release 1.2's dll_tx (take_owed.sby), for bounds of 2W + 9, 2W + 513 and
+# 3W + 513. change72_w12 keeps the drain of change72.
 [tasks]
 due
 resend
 change
 change72
+due_w12
+resend_w12
+change_w12
+change72_w12
 
 [options]
 due: mode prove
@@ -13,18 +20,34 @@
 change: depth 110
 change72: mode bmc
 change72: depth 130
+due_w12: mode prove
+due_w12: depth 110
+resend_w12: mode prove
+resend_w12: depth 110
+change_w12: mode prove
+change_w12: depth 110
+change72_w12: mode bmc
+change72_w12: depth 130
 
 [engines]
 due: smtbmc yices
 resend: smtbmc yices
 change: smtbmc yices
 change72: smtbmc yices
+due_w12: smtbmc yices
+resend_w12: smtbmc yices
+change_w12: smtbmc yices
+change72_w12: smtbmc yices
 
 [script]
 due: read_slang -G TAKE_WAIT=32 -G DRAIN_GAP=0 -G DUE_BOUND=73 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
 resend: read_slang -G TAKE_WAIT=32 -G DRAIN_GAP=0 -G DUE_BOUND=73 -G RESEND_BOUND=577 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
 change: read_slang -G TAKE_WAIT=32 -G DRAIN_GAP=0 -G DUE_BOUND=73 -G CHANGE_SLACK=32 -G CHANGE_BOUND=609 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
 change72: read_slang -G TAKE_WAIT=6 -G CHANGE_BOUND=72 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
+due_w12: read_slang -G TAKE_WAIT=12 -G DRAIN_GAP=0 -G DUE_BOUND=33 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
+resend_w12: read_slang -G TAKE_WAIT=12 -G DRAIN_GAP=0 -G DUE_BOUND=33 -G RESEND_BOUND=537 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
+change_w12: read_slang -G TAKE_WAIT=12 -G DRAIN_GAP=0 -G DUE_BOUND=33 -G CHANGE_SLACK=12 -G CHANGE_BOUND=549 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
+change72_w12: read_slang -G TAKE_WAIT=12 -G CHANGE_BOUND=72 spfi_pkg.sv dll_fct.sv dll_bank_enable.sv fct_bound.sv --top fct_bound
 prep -top fct_bound
 due: flatten
 due: cutpoint w:u_fct.scan_changed
@@ -32,6 +55,12 @@
 resend: cutpoint w:u_fct.scan_changed
 change: flatten
 change: cutpoint w:u_fct.scan_changed
+due_w12: flatten
+due_w12: cutpoint w:u_fct.scan_changed
+resend_w12: flatten
+resend_w12: cutpoint w:u_fct.scan_changed
+change_w12: flatten
+change_w12: cutpoint w:u_fct.scan_changed
 techmap t:$shiftx
 setundef -zero
 
--- a/formal/fct_bound.sv
+++ b/formal/fct_bound.sv
@@ -197,7 +197,7 @@
       assert (armed || finished || !loaded);
       assert (!armed || watching);
       if (armed) begin
-        assert (age <= 10'(CHANGE_BOUND));
+        change_bound: assert (age <= 10'(CHANGE_BOUND));
       end
       if (armed && CHANGE_SLACK > 0) begin
         if (loaded) begin
--- a/formal/take_bound.sv
+++ b/formal/take_bound.sv
@@ -249,6 +249,13 @@
   end
 
   // Take latency
+  // An FCT waits in each cycle in which dll_fct offers it (fct_ready) with the
+  // link up and the lanes not cleared, and dll_tx neither takes it nor clears
+  // the link. wait_cycles counts those cycles in a row, so a take within
+  // TAKE_BOUND means at most TAKE_BOUND - 1 of them in a row: the FCT leaves
+  // in the TAKE_BOUND-th cycle of its wait at the latest, counting the first
+  // as 1. fct_bound.sv's TAKE_WAIT counts the same way. A loss of alignment,
+  // a lane clear or a link clear ends the wait, and the next one starts at 1.
   logic waiting;
   logic [5:0] wait_cycles = '0;
 
@@ -264,8 +271,15 @@
 
   always_comb begin
     if (started) begin
-      assert (wait_cycles < 6'(TAKE_BOUND));
+      take_wait: assert (wait_cycles < 6'(TAKE_BOUND));
     end
   end
 
+  // The window's count of enabled cycles stops at its span. Induction may
+  // start it above the span, where it wraps to 0 and grants the debt of a
+  // fresh stretch in the middle of one.
+  always_comb begin
+    assert (int'(u_tx_window.enabled_cycles) <= WINDOW + TX_SETTLE);
+  end
+
 endmodule
--- a/formal/take_owed.sby
+++ b/formal/take_owed.sby
@@ -0,0 +1,40 @@
+# Take bound of the patched dll_tx, in which an FCT passed over at one load
+# goes at the next, at W = 12 under the lane rates of take_bound.sv. A wait of
+# 11 cycles must be reached, and so must a wait of 12 with release 1.1's
+# dll_tx, which the release11 task reads from $RELEASE_RTL (make sets it to the
+# checkout's rtl/).
+[tasks]
+w12 proof
+w11 refuted
+release11 refuted
+
+[options]
+proof: mode prove
+proof: depth 16
+refuted: mode bmc
+refuted: depth 40
+
+[engines]
+smtbmc yices
+
+[script]
+w12: read_slang -G TAKE_BOUND=12 spfi_pkg.sv dll_bank_enable.sv retry_sram_free.sv rate_window.sv dll_fct.sv dll_rx.sv dll_tx.sv take_bound.sv --top take_bound
+w11: read_slang -G TAKE_BOUND=11 spfi_pkg.sv dll_bank_enable.sv retry_sram_free.sv rate_window.sv dll_fct.sv dll_rx.sv dll_tx.sv take_bound.sv --top take_bound
+release11: read_slang -G TAKE_BOUND=12 spfi_pkg.sv dll_bank_enable.sv retry_sram_free.sv rate_window.sv dll_fct.sv dll_rx.sv dll_tx.sv take_bound.sv --top take_bound
+prep -top take_bound
+flatten
+cutpoint w:u_tx.u_fct.scan_changed
+setundef -undriven -anyseq
+techmap t:$shiftx
+setundef -zero
+
+[files]
+../rtl/spfi_pkg.sv
+../rtl/dll_fct.sv
+../rtl/dll_rx.sv
+~release11: ../rtl/dll_tx.sv
+release11: dll_tx.sv ${RELEASE_RTL}/dll_tx.sv
+dll_bank_enable.sv
+retry_sram_free.sv
+rate_window.sv
+take_bound.sv
