--- a/tb/README.rst
+++ b/tb/README.rst
@@ -129,6 +129,71 @@
 the FCT intervals, a VC owes nothing until its next FCT arrives, because the
 count in a lost FCT is unknown to the far end.
 
+FCT take after a link restart
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A waiting FCT must be taken at the second load of the output register at
+most. We check this at the pins after a link restart, when every VC falls due
+at once and the chip sends only due VCs while any is due. The rule is: when the
+VC in front of an FCT's VC in scan order has not yet had its first FCT since
+the restart, at most two other words may come between that FCT and the one
+before it, and when exactly two come, the takes of the two FCTs must be at most
+5 core cycles apart.
+
+The rule follows from the FCT scan, which visits one VC a core cycle. The FCT
+register is free in the cycle after a take, and the VC in front still waits,
+so the scan must have been at the next FCT's VC in that cycle, and that FCT was
+offered two core cycles after the take. At most one load can come before the
+offer, and the load at or after it either takes the FCT or makes it owed, so
+the next load takes it. When two words come between, the first one was
+therefore loaded in the cycle after the take. With the lane FIFO full,
+``lane_tx`` is ready once a PHY cycle, 1 or 2 core cycles apart and never 1
+twice running, so the next two loads follow within 4 more cycles. The scan
+position at the following take gives the span between the takes modulo
+``VC_COUNT``, when the VC in front of the following FCT's VC also still waits.
+An idle or alignment word from the chip within 12 words before the first FCT
+can stretch a gap, so such spans are not judged. For example, FCT 4, ACK, ACK,
+FCT 6, followed by an FCT for VC 3, puts the takes of 4 and 6 six core cycles
+apart, and fails.
+
+The far end asks for the restart while the chip has upstream packets in its TX
+buffer. The chip enters run on the far end's first word after the handshake and
+takes credit from the second, so that a frame starts. From the third word on,
+the far end sends a duplicate start word (sequence number one below its oldest
+frame in flight) in every word. The chip acknowledges each duplicate as it
+arrives, so it has an ACK waiting at almost every load. In eight of the twelve
+restarts the duplicates come only in every third word from the seventh to the
+tenth word on. The chip's first frame word reaches the output register about
+18 core cycles after the chip enters run, and from then on frame words go
+between FCTs and ACK requests arrive behind them (finding E1). The far end logs
+the chip's words from the restart request to 100 words after its own entry
+into run.
+
+Releases 1.0 and 1.1 fail this check, because there an ACK goes ahead of a
+waiting FCT at every load. With a duplicate in every word the chip then sends
+ACK after ACK while FCTs wait.
+
+.. list-table::
+   :header-rows: 1
+
+   * - measure
+     - release 1.2
+     - release 1.1's RTL
+   * - FCTs judged, each offered two cycles after the take before it
+     - 35, all within two words
+     - 37, of which at least 19 came 3 to 12 words later
+   * - spans between takes judged
+     - 7, all within 5 core cycles
+     - 3, of which at least 1 was 6 core cycles
+
+In the FCT-ahead trials of ``ack_latency``, the far end sends a one-word frame
+on one VC, waits 0 to 15 words after its end word and sends the measured
+one-word frame on another VC. The host takes the first packet at once, so the
+chip sends an FCT for its freed words at about the time it is asked for the
+measured frame's ACK. In 4 of the 32 trials the ACK comes right behind an FCT,
+and the worst of them, 152.8 ns (19 core cycles), is the run's figure. The run
+fails if no ACK comes right behind an FCT.
+
 Port checks
 ~~~~~~~~~~~
 
@@ -155,8 +220,10 @@
      - throughput limit
    * - ``ack_latency``
      - 12 single frames with nothing queued and lanes aligned, at walking
-       phases; prints the worst latency
-     - latency limit
+       phases; 32 more frames, each behind a one-word frame on another VC, so
+       that in some of them an FCT goes just ahead of the ACK (see below);
+       prints the worst latency over all 44
+     - latency limit, E4
    * - ``link_errors``
      - one drop and one damage of each of data, SOF, EOF, ACK, NACK, FCT and
        alignment words each way, where NACKs are first made to happen by a
@@ -184,8 +251,10 @@
        4096 words each way; twelve seven-word packets 1.2 us or more apart on VC 1,
        each of which raises the count by 8 and every second one changes only
        bit 3 of it, at least ten of which must have their FCTs timed; one-word
-       packets drained back to back on every VC (see below)
-     - R6, R7, S3, R2, F6
+       packets drained back to back on every VC (see below); twelve far end
+       link restarts with frames to send and duplicate start words, after
+       which the FCTs that wait must meet the take bound (see below)
+     - R6, R7, S3, R2, F6, E1
    * - ``host_skid``
      - a full TX region at the head of the hin FIFO with 64 halfwords of skid,
        none lost; each VC's TX region filled exactly while the lanes are down,
@@ -445,6 +514,14 @@
 (up to 504 cycles) fails the check by far, although the design's proven bound
 (609 cycles) would allow such a delay.
 
+The FCT take check judges an FCT only when the scan's position is known from
+the FCTs that still wait. By the time the first frame word reaches the output
+register after a restart, four to six of the nine FCTs have gone, and in this
+run no FCT that a frame word passed over had its offer known. The check
+therefore does not catch a flag that only ACK and NACK loads set (finding E1),
+which passes the bench. The frame-word case is counted in the log line ``FCT
+takes``, and the take proof on ``dll_tx`` covers it.
+
 Some changes to the RTL cannot be seen from the pins, and mutants of them
 survive this bench:
 
@@ -581,3 +658,7 @@
 add 104 us of simulated time to that run (551 us where it was 447 us) and 22%
 to its instruction count (callgrind), about 1.1 s of Verilator time in the
 sign-off bench run.
+
+Release 1.2's cases came last. The FCT take restarts add 49 us to ``credits``
+(325 us where it was 276 us), and the FCT-ahead trials add 34 us to
+``ack_latency`` (61 us where it was 27 us).
--- a/tb/spfi_far_end.sv
+++ b/tb/spfi_far_end.sv
@@ -38,6 +38,9 @@
   int  sof_repeats = 0;
   int  stale_nacks = 0;
   longint answer_from = 0;
+  int  duplicate_sofs = 0;
+  int  duplicate_gap = 0;
+  bit  take_watch = 1'b0;
   realtime fct_refresh_limit_ns = 1024 * 8.333 + 16 * PHY_PERIOD_NS;
   realtime fct_prompt_limit_ns = 8 * VC_COUNT * 8.333 + 16 * PHY_PERIOD_NS;
 
@@ -93,6 +96,14 @@
   realtime longest_fct_gap_ns = 0.0;
   realtime longest_fct_wait_ns = 0.0;
   int     fct_waits_timed = 0;
+  bit     ack_behind_fct [256] = '{default: 1'b0};
+  word_kind_t last_kind_received = WORD_IDLE;
+  word_kind_t take_kinds [$];
+  int     take_vcs [$];
+  int     take_pairs = 0;
+  int     take_spans = 0;
+  int     frame_passes = 0;
+  int     frame_passes_before_ack = 0;
 
   // Lane layer state
   logic [9:0] out_history [4][HISTORY];
@@ -136,6 +147,8 @@
   bit         frame_is_resend = 1'b0;
   bit         sof_repeated = 1'b0;
   int         next_vc = 0;
+  int         run_words = 0;
+  int         duplicate_wait = 0;
   logic [11:0] credit_count [VC_COUNT] = '{default: '0};
   logic [11:0] credit_charged [VC_COUNT] = '{default: '0};
 
@@ -225,6 +238,8 @@
   function automatic void enter_run();
     link_state = STATE_RUN;
     own_request_open = 1'b0;
+    run_words = 0;
+    duplicate_wait = 0;
     for (int vc = 0; vc < VC_COUNT; vc++)
       fct_force[vc] = 1'b1;
   endfunction
@@ -425,6 +440,76 @@
       end
   endfunction
 
+  // FCT takes after a link restart, judged on the words logged while take_watch was set. When the
+  // VC in front of an FCT's VC in scan order still owes its first FCT, the scan was at that FCT's VC
+  // in the cycle after the take before it, so the FCT was offered two cycles after that take. The
+  // rule and its derivation are in SpFi chip testbench, FCT take after a link restart.
+  function automatic bit owes_first(int vc, int index, int first [VC_COUNT]);
+    return first[(vc + VC_COUNT - 1) % VC_COUNT] > index;
+  endfunction
+
+  function automatic bit steady_words(int from, int to);
+    for (int i = from < 0 ? 0 : from; i <= to; i++)
+      if (take_kinds[i] == WORD_IDLE || take_kinds[i] == WORD_ALIGN || take_kinds[i] == WORD_CODE_ERROR)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void check_fct_takes(string what);
+    int start = 0;
+    int fcts [$];
+    int first [VC_COUNT];
+    foreach (take_kinds[i])
+      if (take_kinds[i] == WORD_RESTART)
+        start = i + 1;
+    foreach (first[vc])
+      first[vc] = take_kinds.size();
+    for (int i = start; i < take_kinds.size(); i++)
+      if (take_kinds[i] == WORD_FCT) begin
+        if (first[take_vcs[i]] == take_kinds.size())
+          first[take_vcs[i]] = i;
+        fcts.push_back(i);
+      end
+    foreach (first[vc])
+      if (first[vc] == take_kinds.size())
+        bench_error($sformatf("%s: no FCT for VC %0d in %0d words after the restart", what, vc,
+                              take_kinds.size() - start));
+    for (int k = 0; k + 1 < fcts.size(); k++) begin
+      int after = fcts[k];
+      int next = fcts[k + 1];
+      int words = 0;
+      if (!owes_first(take_vcs[next], next, first))
+        continue;
+      for (int i = after + 1; i < next; i++)
+        if (take_kinds[i] != WORD_IDLE && take_kinds[i] != WORD_ALIGN)
+          words++;
+      take_pairs++;
+      if (words > 2) begin
+        bench_error($sformatf("%s: FCT for VC %0d came %0d words after the FCT for VC %0d, offered two cycles after it",
+                              what, take_vcs[next], words, take_vcs[after]));
+        continue;
+      end
+      if (k + 2 < fcts.size() && owes_first(take_vcs[fcts[k + 2]], fcts[k + 2], first)
+          && steady_words(after - 12, fcts[k + 2])) begin
+        int span = (take_vcs[fcts[k + 2]] - take_vcs[next] + VC_COUNT) % VC_COUNT;
+        if (words == 2) begin
+          take_spans++;
+          if (span > 5)
+            bench_error($sformatf("%s: FCT for VC %0d passed over twice (%s, %s after the FCT for VC %0d, %0d core cycles)",
+                                  what, take_vcs[next], take_kinds[after + 1].name(), take_kinds[after + 2].name(),
+                                  take_vcs[after], span));
+        end
+
+        // A frame word loaded two cycles after the take passed the offered FCT, which must go next
+        if (words == 1 && span == 4 && take_kinds[after + 1] inside {WORD_SOF, WORD_DATA, WORD_EOF}) begin
+          frame_passes++;
+          if (next + 1 < take_kinds.size() && take_kinds[next + 1] == WORD_ACK)
+            frame_passes_before_ack++;
+        end
+      end
+    end
+  endfunction
+
   function automatic void receive_fct(logic [35:0] word);
     int vc = int'(word[11:8]);
     logic [11:0] count = {word[23:16], word[15:12]};
@@ -520,6 +605,7 @@
         if (!ack_timed[word[15:8]]) begin
           ack_launch_time[word[15:8]] = cycle_time[first_cycle % 64] - PHY_PERIOD_NS;
           ack_timed[word[15:8]] = 1'b1;
+          ack_behind_fct[word[15:8]] = last_kind_received == WORD_FCT;
         end
         receive_ack(word[15:8], 1'b0);
       end
@@ -633,6 +719,19 @@
         answer_start_cycle = cycle;
       return restart_word(received_restart_count, 1'b1);
     end
+
+    // Duplicate start words, which the chip acknowledges again as each arrives. The first two words
+    // after the restart stay FCTs, because the chip enters run on the first and needs the credit of
+    // the second before it can start a frame.
+    run_words++;
+    if (duplicate_sofs > 0 && run_words > 2) begin
+      if (duplicate_wait == 0) begin
+        duplicate_sofs--;
+        duplicate_wait = duplicate_gap;
+        return sof_word(0, 8'(tx_oldest - 1));
+      end
+      duplicate_wait--;
+    end
     if (ack_release.size() > 0 && ack_release[0] <= cycle) begin
       logic [7:0] value;
       while (ack_release.size() > 0 && ack_release[0] <= cycle) begin
@@ -852,6 +951,10 @@
   function automatic void receive_with_faults(logic [35:0] word, longint first_cycle);
     word_kind_t kind = word_kind(word);
     check_align_gap(kind);
+    if (take_watch) begin
+      take_kinds.push_back(kind);
+      take_vcs.push_back(kind == WORD_FCT ? int'(word[11:8]) : -1);
+    end
     if (fault_due(1, kind)) begin
       fault_t fault = fault_for(1, kind);
       faults_in[kind]++;
@@ -868,6 +971,7 @@
       word = damage_fields(word);
     end
     receive_word(word, first_cycle);
+    last_kind_received = kind;
   endfunction
 
   // Lane layer, transmit
--- a/tb/spfi_tb.sv
+++ b/tb/spfi_tb.sv
@@ -496,12 +496,54 @@
           worst = latency;
       end
     end
-    $display("ack latency: worst %0.1f ns over 12 frames", worst);
+    fct_ahead_of_ack(worst);
+    $display("ack latency: worst %0.1f ns over %0d frames", worst, 12 + FCT_AHEAD_TRIALS);
     if (worst > 0.0)
       $display("FIGURE ack_latency_core_cycles %0d", int'($ceil(worst / core_period_ns)));
     wait_drained("ack latency", 50);
   endtask
 
+  // ACKs with an FCT just ahead of them. A one-word frame on another VC goes first, and the host takes
+  // it at once, so the chip sends an FCT for its freed words about when the ACK of the measured frame
+  // is asked for. The gap between the two frames walks over 16 PHY cycles in two rounds, so that in some
+  // trials the FCT takes the PHY cycle in front of the ACK. Their latencies count in the figure.
+  localparam int FCT_AHEAD_TRIALS = 32;
+
+  task automatic fct_ahead_of_ack(inout realtime worst);
+    int ahead = 0;
+    realtime worst_ahead = 0.0;
+    for (int trial = 0; trial < FCT_AHEAD_TRIALS; trial++) begin
+      logic [7:0] seq;
+      int eofs = far.words_sent[WORD_EOF];
+      #(600.0 + $urandom_range(400) / 10.0);
+      void'(new_packet(DOWNSTREAM, (trial + 1) % VC_COUNT, 1));
+      for (int i = 0; i < 100 && far.words_sent[WORD_EOF] == eofs; i++)
+        wait_words(1);
+      wait_words(trial % 16);
+      seq = far.tx_next;
+      far.ack_timed[seq] = 1'b0;
+      void'(new_packet(DOWNSTREAM, (trial + 5) % VC_COUNT, 1));
+      for (int i = 0; i < 200 && !far.ack_timed[seq]; i++)
+        pause(50.0);
+      if (!far.ack_timed[seq]) begin
+        bench_error($sformatf("ack latency: no ACK for frame %0d behind a frame of another VC", seq));
+      end else begin
+        realtime latency = far.ack_launch_time[seq] - far.eof_drive_time[seq];
+        if (latency > worst)
+          worst = latency;
+        if (far.ack_behind_fct[seq]) begin
+          ahead++;
+          if (latency > worst_ahead)
+            worst_ahead = latency;
+        end
+      end
+    end
+    $display("ack latency: %0d of %0d ACKs came right behind an FCT, worst of them %0.1f ns", ahead,
+             FCT_AHEAD_TRIALS, worst_ahead);
+    if (ahead == 0)
+      bench_error("ack latency: no ACK came right behind an FCT");
+  endtask
+
   task automatic test_link_errors();
     word_kind_t kinds [7] = '{WORD_DATA, WORD_SOF, WORD_EOF, WORD_ACK, WORD_NACK, WORD_FCT, WORD_ALIGN};
     logic [31:0] crc_errors;
@@ -803,8 +845,50 @@
     end
 
     one_word_drain();
+    fct_takes_at_restart();
     expect_counter(REG_CREDIT_ERRORS, "CREDIT_ERRORS", 1'b0);
-    check_restart_losses(1);
+    check_restart_losses(1 + TAKE_RESTARTS);
+  endtask
+
+  // FCT takes after far end link restarts. Every VC falls due as the chip enters run, so nine FCTs
+  // wait at once, while the chip starts a frame on the credit of the far end's second word and the
+  // far end sends duplicate start words, each of which the chip acknowledges at once. With one
+  // duplicate in every word the chip has an ACK to send at almost every load, and with one in every
+  // third word a frame word often goes after an FCT and an ACK request arrives behind it. The far
+  // end logs the chip's words and holds the FCTs to the take bound (check_fct_takes).
+  localparam int TAKE_RESTARTS = 12;
+
+  task automatic fct_takes_at_restart();
+    int frame_passes_before = far.frame_passes;
+    for (int trial = 0; trial < TAKE_RESTARTS; trial++) begin
+      for (int vc = 0; vc < VC_COUNT; vc++)
+        if (source[UPSTREAM][vc].size() == 0)
+          queue_packets(UPSTREAM, vc, 1, 24, 40);
+      #(1500.0 + 53.0 * trial);
+      allow_loss_of_handed(UPSTREAM, LOSS_LINK_RESTART);
+      far.take_kinds.delete();
+      far.take_vcs.delete();
+      far.take_watch = 1'b1;
+      far.duplicate_gap = 0;
+      far.duplicate_sofs = 60;
+      far.restart_request = 1'b1;
+      wait_far_state(FAR_REQUEST, "FCT takes, far end restart");
+      wait_far_state(FAR_RUN, "FCT takes, far end restart");
+
+      // Sparse duplicates once the chip's first frame can have started
+      if (trial % 3 != 0) begin
+        wait_words(7 + trial % 4);
+        far.duplicate_gap = 2;
+        far.duplicate_sofs = 20;
+      end
+      wait_words(100);
+      far.take_watch = 1'b0;
+      far.duplicate_sofs = 0;
+      far.check_fct_takes($sformatf("FCT takes, restart %0d", trial));
+    end
+    $display("FCT takes: %0d FCTs offered two cycles after a take, %0d spans timed, %0d frame words passed an offered FCT (%0d before an ACK)",
+             far.take_pairs, far.take_spans, far.frame_passes - frame_passes_before, far.frame_passes_before_ack);
+    wait_drained("credits, FCT takes", 60);
   endtask
 
   // One-word packets drained back to back on every VC with hout always ready, for the FCT scan.
