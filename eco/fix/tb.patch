--- a/tb/README.rst
+++ b/tb/README.rst
@@ -48,9 +48,12 @@
 the tables in tests/cases, and aligns on K28.0 as the chip must. Its data link
 layer sends go-back-N with at most seven frames in flight within the credits
 that the chip grants, acknowledges and checks every received frame, and runs
-the link restart handshake. Its answer to a restart request can be held back
-until a chosen PHY cycle. It counts a frame that runs past its own region as
-a chip error. Faults are armed by word kind and path (towards the chip or from
+the link restart handshake as the specification's table gives it, so while it
+answers with a request of its own still open, every second restart word it
+sends is that request. Its answer to a restart request can be held back until
+a chosen PHY cycle, and its own link reset can be set for a chosen PHY cycle,
+where it acts ahead of the words that arrive in that cycle. It counts a frame
+that runs past its own region as a chip error. Faults are armed by word kind and path (towards the chip or from
 it): a dropped word, a damaged field, a code error, and the single bit that
 turns NACK into ACK at negative disparity. A random fault rate can be set for
 each path.
@@ -198,7 +201,9 @@
 ~~~~~~~~~~~
 
 The host input model sends exactly as many halfwords after ``hin_ready`` falls
-as the skid allows (64), counted at the capturing edge. The host output model
+as the skid allows (64), counted at the capturing edge. For the skid at a reset
+release it can also play a script, one entry a ``hin_clk`` cycle, that sends
+halfwords whatever ``hin_ready`` says. The host output model
 drops ``hout_ready`` at random times unrelated to any clock and fails the run
 on a ninth halfword after the fall. ``hin_ready`` must be low while ``rst_n`` is
 low and while a host-in reset is in progress, and ``hout_valid`` must be low
@@ -259,8 +264,9 @@
      - a full TX region at the head of the hin FIFO with 64 halfwords of skid,
        none lost; each VC's TX region filled exactly while the lanes are down,
        with one more packet of that VC waiting behind it; ``hout`` stalls at
-       random
-     - R8
+       random; skid halfwords at the release of ``rst_n`` and of a host-in
+       reset (see below)
+     - R8, G1
    * - ``resets_mid``
      - ``rst_n``, link reset, host-in reset, host-out reset and ``ready`` low,
        each alone in traffic, twice; an SPI access or a host transfer in the
@@ -306,8 +312,9 @@
      - ``rst_n`` of the chip alone after more than 100 frames each way; the far
        end must see a restart request, and no frame after it may be taken as a
        duplicate; stale restart words on the link at a link reset (model cases 1
-       and 2); ``rst_n`` at four points of the chip's own restart (model case 3)
-     - S1
+       and 2); ``rst_n`` at four points of the chip's own restart (model case 3);
+       link restarts of the two ends that cross (see below)
+     - S1, G2
 
 One-word drain
 ~~~~~~~~~~~~~~
@@ -392,11 +399,72 @@
    * - restarts started by writes at offsets 8, 9 and 10
      - 0, 0, 1
 
+Skid at a reset release
+~~~~~~~~~~~~~~~~~~~~~~~
+
+After a host-in reset or ``rst_n``, ``hin_port`` waits for 32 consecutive
+``hin_clk`` cycles with ``hin_valid`` low before it raises ``hin_ready``. The
+halfword captured at the edge at which the host side leaves reset must not count
+as a quiet cycle, and that edge cannot be seen at the pins. So the host model
+sends a script while ``hin_ready`` is low: one skid halfword (0xF000, the header
+of a VC not below ``VC_COUNT``), 31 quiet cycles and four more skid halfwords.
+A chip that counts the halfword at the release edge as quiet raises
+``hin_ready`` as the four arrive and takes one of them as a header.
+
+The first skid halfword walks over the edges around the release:
+
+* ``rst_n`` is held low for 100 ns and released 1.5, 4.5 or 7.5 ns after a
+  rising edge of ``hin_clk``, and the halfword comes at the first, second or
+  third rising edge after the release (nine trials).
+* A ``CONTROL`` write starts a host-in reset, and the halfword comes at the
+  second to the seventh rising edge after ``hin_ready`` falls (six trials). The
+  model first sees the fall at the first edge.
+
+In every trial ``hin_ready`` must stay low for at least 32 ``hin_clk`` cycles
+after the last skid halfword. Once it is high the host sends a packet, of 3
+words after the last ``rst_n`` and of 1 to 6 words after each host-in reset, and
+each must arrive whole. ``HOST_DROPS`` must read 0 at the end.
+
+Link restarts that cross
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+When the link reset bit is set while the far end's request words are still
+arriving, the chip enters request and, at the next of those words, answer with
+its own request still open. If none of its own requests has left by then, the
+far end never learns of it and goes to run on the chip's answer. The
+specification's link restart table therefore has an end in answer with its own
+request open send its request in every second restart word, starting with an
+answer.
+
+Each trial plans the PHY cycle in which the far end's own link reset acts and
+places the chip's ``CONTROL`` write so that its 48th rising edge of ``spi_sclk``
+comes at an offset after the start of that cycle. The 13 offsets run from 54 to
+210 ns in 13 ns steps, so they fall at different phases of the PHY clock and
+cover the time in which the far end's requests reach the chip (offsets of about
+56 to 216 ns). A trial counts as inside that time when the far end gets answers
+from the chip both before and after the chip's first request, and at least six
+must.
+
+The mirror case has the far end's own reset act less than a word before the
+chip's request reaches it, so that the far end enters answer with its own
+request open before any request of its own has left. A link reset of the chip
+alone first gives the PHY cycle in which its first request reaches the far end,
+counted from the write. The far end's reset then acts one cycle before, in and
+one cycle after that cycle, and in at least one trial the chip's first request
+must arrive in the cycle of the reset.
+
+After every trial the far end must be in run and must have had an FCT from the
+chip after the chip's last link restart word, within 256 words of the write.
+Otherwise the link has hung and the run stops there. At the end ``STATUS`` must
+show the link up, ``CONTROL`` bit 0 must read 0, ``RESTARTS`` must show the
+far end's count and the chip's, one higher for each of the 17 writes, and a
+packet on every VC each way must arrive.
+
 Message model cases
 ~~~~~~~~~~~~~~~~~~~
 
 The specification's model results list the faults that the Murphi message model
-found in earlier drafts. Cases 1, 2, 3, 5 and 6 are directed cases of one run
+found in earlier drafts. Cases 1, 2, 3, 5, 6 and 7 are directed cases of one run
 each, and case 4 is checked in ``spi``. Cases 1 and 2 need
 words to stay on the link for a while, so the far end can hold back the words it
 sends (``link_hold``) and let a chosen number through (``link_release``), in
@@ -446,6 +514,11 @@
        NACK ``e``, eight times in upstream traffic. Frame ``e`` is freed by then,
        so ``RESENDS`` must not move, no frame may arrive twice and no packet may
        be lost.
+   * - 7, requests that cross
+     - ``onesided_reset``
+     - The chip's link reset is set while the far end's request words still
+       arrive, and the far end's own link reset as the chip's request arrives
+       (link restarts that cross, above). Both ends must return to run.
 
 Case 4 (the count coming round to a stale answer) is prevented by ``CONTROL``
 ignoring writes while the own request is open, which the ``spi`` run checks up
@@ -659,6 +732,16 @@
 to its instruction count (callgrind), about 1.1 s of Verilator time in the
 sign-off bench run.
 
-Release 1.2's cases came last. The FCT take restarts add 49 us to ``credits``
-(325 us where it was 276 us), and the FCT-ahead trials add 34 us to
+Release 1.2's cases came after that. The FCT take restarts add 49 us to
+``credits`` (325 us where it was 276 us), and the FCT-ahead trials add 34 us to
 ``ack_latency`` (61 us where it was 27 us).
+
+Release 1.3's cases came last. The skid at a reset release adds 55 us of
+simulated time to ``host_skid`` (197 us where it was 142 us), and the link
+restarts that cross add 122 us to ``onesided_reset`` (325 us where it was
+203 us), most of it in the 17 ``CONTROL`` writes. In sign-off bench runs with
+``-j 2`` on two CPUs of a machine whose other CPUs were busy, the twelve runs
+took 17.1 s of Verilator time before these cases, and 17.8 s and 18.9 s in two
+runs after them. The load moves such totals by several percent, so both builds
+were also run side by side as above. There ``host_skid`` takes 1.42 s where it
+took 1.08 s, and ``onesided_reset`` 2.41 s where it took 1.54 s.
--- a/tb/spfi_far_end.sv
+++ b/tb/spfi_far_end.sv
@@ -28,6 +28,7 @@
   bit  send_enable = 1'b1;
   bit  drain_hold [VC_COUNT] = '{default: 1'b0};
   bit  restart_request = 1'b0;
+  longint restart_at = -1;
   bit  realign_request = 1'b0;
   int  damage_in_resend = 0;
   int  damage_out_resend = 0;
@@ -104,6 +105,12 @@
   int     take_spans = 0;
   int     frame_passes = 0;
   int     frame_passes_before_ack = 0;
+  longint last_restart_cycle = 0;
+  longint last_fct_cycle = 0;
+  longint first_request_cycle = -1;
+  int     chip_requests = 0;
+  int     chip_answers_before = 0;
+  int     chip_answers_after = 0;
 
   // Lane layer state
   logic [9:0] out_history [4][HISTORY];
@@ -133,6 +140,7 @@
   logic [7:0] own_restart_count = 8'd1;
   logic [7:0] received_restart_count = 8'd0;
   bit         own_request_open = 1'b1;
+  bit         request_turn = 1'b0;
   logic [7:0] tx_next = 8'd0;
   logic [7:0] tx_oldest = 8'd0;
   logic [7:0] send_seq = 8'd0;
@@ -235,6 +243,18 @@
     end
   endfunction
 
+  function automatic void start_own_request();
+    own_restart_count++;
+    own_request_open = 1'b1;
+    clear_link_state();
+    link_state = STATE_REQUEST;
+  endfunction
+
+  function automatic void enter_answer();
+    link_state = STATE_ANSWER;
+    request_turn = 1'b0;
+  endfunction
+
   function automatic void enter_run();
     link_state = STATE_RUN;
     own_request_open = 1'b0;
@@ -538,15 +558,24 @@
     bit answer = word[24];
     logic [7:0] count = word[15:8];
     bit own_answer = answer && own_request_open && count == own_restart_count;
-    if (!answer)
+    last_restart_cycle = cycle;
+    if (!answer) begin
       received_restart_count = count;
+      if (chip_requests == 0)
+        first_request_cycle = cycle;
+      chip_requests++;
+    end else if (chip_requests == 0) begin
+      chip_answers_before++;
+    end else begin
+      chip_answers_after++;
+    end
     case (link_state)
       STATE_REQUEST:
         if (own_answer)
           enter_run();
         else if (!answer) begin
           clear_link_state();
-          link_state = STATE_ANSWER;
+          enter_answer();
         end
       STATE_ANSWER:
         if (answer && (!own_request_open || own_answer))
@@ -555,7 +584,7 @@
         if (!answer) begin
           clear_link_state();
           restarts_from_chip++;
-          link_state = STATE_ANSWER;
+          enter_answer();
         end
     endcase
   endfunction
@@ -610,7 +639,10 @@
         receive_ack(word[15:8], 1'b0);
       end
       WORD_NACK: receive_ack(word[15:8], 1'b1);
-      WORD_FCT: receive_fct(word);
+      WORD_FCT: begin
+        last_fct_cycle = cycle;
+        receive_fct(word);
+      end
       default: ;
     endcase
   endfunction
@@ -717,6 +749,14 @@
         return idle_word();
       if (answer_start_cycle < answer_from)
         answer_start_cycle = cycle;
+
+      // With its own request still open, every second restart word is that request, so that a
+      // request which met the chip's own on the link still reaches the chip
+      if (own_request_open && request_turn) begin
+        request_turn = 1'b0;
+        return restart_word(own_restart_count, 1'b0);
+      end
+      request_turn = own_request_open;
       return restart_word(received_restart_count, 1'b1);
     end
 
@@ -1091,16 +1131,17 @@
   always @(posedge clock) begin
     logic [39:0] symbols;
     cycle_time[cycle % 64] = $realtime;
+
+    // A planned link reset acts ahead of the words that arrive in its cycle
+    if (cycle == restart_at && !own_request_open)
+      start_own_request();
     receive_symbols(rx_symbols);
     check_fct_refresh();
     drain_one();
 
     if (restart_request && !own_request_open) begin
       restart_request = 1'b0;
-      own_restart_count++;
-      own_request_open = 1'b1;
-      clear_link_state();
-      link_state = STATE_REQUEST;
+      start_own_request();
     end
     if (link_state == STATE_RUN && in_flight() > 0 && !resend_pending) begin
       timeout_count++;
--- a/tb/spfi_host_in.sv
+++ b/tb/spfi_host_in.sv
@@ -14,6 +14,14 @@
   bit enable = 1'b1;
   int bad_header_length = 0;
 
+  // Skid halfwords at a reset. Once armed, the script starts at the first edge at which ready is
+  // low, and each entry says whether a halfword goes out for the next edge, whatever ready says.
+  bit script [$];
+  bit script_armed = 1'b0;
+  longint edge_count = 0;
+  longint script_last_edge = -1;
+  longint script_ready_edge = -1;
+
   // Statistics
   longint halfwords_sent = 0;
   int     after_fall = 0;
@@ -30,6 +38,9 @@
 
   localparam int BAD_PACKET = -2;
 
+  // Header of a VC that is not below VC_COUNT
+  localparam logic [15:0] SKID_HALFWORD = 16'hF000;
+
   initial begin
     data = '0;
     valid = 1'b0;
@@ -92,12 +103,15 @@
   // The halfword on the pins is captured at this edge; the next one is chosen here
   always @(posedge clock) begin
     bit send;
+    edge_count++;
+    if (ready && script_last_edge >= 0 && script_ready_edge < 0)
+      script_ready_edge = edge_count;
     if (valid && low_episode) begin
       after_fall++;
       if (after_fall > most_after_fall)
         most_after_fall = after_fall;
     end
-    send = enable && (!low_episode || after_fall < skid_limit)
+    send = enable && script.size() == 0 && (!low_episode || after_fall < skid_limit)
            && (gap_per_100 == 0 || int'($urandom_range(99)) >= gap_per_100);
     // After a reset the chip discards halfwords until hin_ready rises again, so
     // one header goes out before that as a probe, and the packet starts over
@@ -125,6 +139,17 @@
       end
     end
     valid <= send;
+
+    // Scripted skid
+    if (!ready)
+      script_armed = 1'b0;
+    if (!script_armed && script.size() > 0) begin
+      send = script.pop_front();
+      if (send)
+        script_last_edge = edge_count + 1;
+      data <= SKID_HALFWORD;
+      valid <= send;
+    end
   end
 
 endmodule
--- a/tb/spfi_tb.sv
+++ b/tb/spfi_tb.sv
@@ -986,6 +986,86 @@
     host_out.stall_per_100 = 0;
     wait_drained("hout stalls", 60);
     $display("host skid: %0d halfwords at most after hout_ready fell", host_out.most_after_fall);
+    skid_at_release();
+  endtask
+
+  // Skid halfwords at the release of rst_n and of a host-in reset. The hin_clk edge at which the
+  // host side leaves reset cannot be seen at the pins, so the first skid halfword walks over the
+  // edges around it. The host is then quiet for 31 cycles and sends four more, all while hin_ready
+  // is low, and hin_ready must stay low until 32 quiet cycles have followed the last of them.
+  localparam int SKID_QUIET_CYCLES = 31;
+
+  function automatic void load_skid(input int first, input bit armed);
+    host_in.script.delete();
+    repeat (first)
+      host_in.script.push_back(1'b0);
+    host_in.script.push_back(1'b1);
+    repeat (SKID_QUIET_CYCLES)
+      host_in.script.push_back(1'b0);
+    repeat (4)
+      host_in.script.push_back(1'b1);
+    host_in.script_armed = armed;
+    host_in.script_last_edge = -1;
+    host_in.script_ready_edge = -1;
+  endfunction
+
+  task automatic check_skid(input string what, inout int fewest_quiet);
+    longint quiet;
+    for (int i = 0; i < 20 && (host_in.script.size() > 0 || host_in.script_ready_edge < 0); i++)
+      pause(100.0);
+    if (host_in.script_ready_edge < 0) begin
+      bench_error($sformatf("%s: hin_ready still low 2 us after the skid", what));
+      return;
+    end
+    quiet = host_in.script_ready_edge - host_in.script_last_edge - 1;
+    if (quiet < 0)
+      bench_error($sformatf("%s: hin_ready rose %0d hin_clk cycles before the last skid halfword", what, -quiet));
+    else if (quiet < 32)
+      bench_error($sformatf("%s: hin_ready rose after %0d quiet hin_clk cycles", what, quiet));
+    if (quiet < fewest_quiet)
+      fewest_quiet = int'(quiet);
+  endtask
+
+  task automatic skid_at_release();
+    logic [31:0] drops;
+    int fewest_quiet = 1000;
+
+    // rst_n released at three phases of hin_clk, with the first skid halfword at each of the
+    // first three rising edges after the release
+    for (int trial = 0; trial < 9; trial++) begin
+      realtime phase = 1.5 + 3.0 * (trial / 3);
+      realtime rise = HOST_PHASE_NS + 10.0 * $ceil(($realtime + 300.0 - HOST_PHASE_NS) / 10.0);
+      #(rise + phase - 100.0 - $realtime);
+      fork
+        reset_pulse(100.0);
+        begin
+          #(95.0 - phase);
+          load_skid(trial % 3, 1'b0);
+        end
+      join
+      check_skid($sformatf("skid at the release of rst_n, phase %0.1f ns, edge %0d", phase, 1 + trial % 3),
+                 fewest_quiet);
+    end
+    void'(new_packet(UPSTREAM, 1, 3));
+    wait_link_up("after the skid at the release of rst_n");
+    host_out.reset_window = 1'b0;
+
+    // Host-in resets, with the first skid halfword at each of the second to the seventh edge after
+    // hin_ready fell. The packet after each must be taken whole.
+    for (int first = 0; first < 6; first++) begin
+      for (int i = 0; i < 50 && (unsent_packets(UPSTREAM) > 0 || host_in.current_id != -1); i++)
+        pause(100.0);
+      load_skid(first, 1'b1);
+      spi_write(REG_CONTROL, CONTROL_HOST_IN);
+      check_skid($sformatf("skid at the release of a host-in reset, edge %0d after the fall", first + 2),
+                 fewest_quiet);
+      void'(new_packet(UPSTREAM, first % VC_COUNT, 1 + first));
+    end
+    spi_read(REG_HOST_DROPS, drops);
+    if (drops[15:0] != 0)
+      bench_error($sformatf("skid at a reset release: HOST_DROPS reads %0d", drops[15:0]));
+    $display("skid at a reset release: hin_ready rose after %0d quiet hin_clk cycles at least", fewest_quiet);
+    wait_drained("skid at a reset release", 20);
   endtask
 
   // A register reset bit reads 1 until its reset completes
@@ -1785,6 +1865,7 @@
     stale_answer_case();
     stale_request_case();
     reset_in_restart_case();
+    crossing_restarts();
   endtask
 
   // Message model case 1. The chip resets its link again while answers to its previous request are
@@ -1847,6 +1928,102 @@
     end
   endtask
 
+  // Link restarts that cross. In each trial the chip's link reset write is handed to clk_core at a
+  // planned offset from the PHY cycle in which the far end starts a restart of its own or, for the
+  // mirror case, the far end starts one in a planned PHY cycle near the arrival of the chip's first
+  // request. A link that does not come back is a hang, which stops the run.
+  localparam int CROSSING_TRIALS = 13;
+  localparam int CROSSING_WAIT_WORDS = 256;
+
+  task automatic crossing_trial(input realtime write_offset, input bit far_restart, input longint far_offset,
+                                input string what, output longint start_cycle);
+    realtime last_edge = far.cycle_time[int'((far.cycle + 63) % 64)];
+    realtime start_time;
+    bit up = 1'b0;
+    start_cycle = far.cycle + 320;
+    start_time = last_edge + real'(start_cycle - far.cycle + 1) * PHY_PERIOD_NS;
+    far.chip_requests = 0;
+    far.chip_answers_before = 0;
+    far.chip_answers_after = 0;
+    far.first_request_cycle = -1;
+    if (far_restart)
+      far.restart_at = start_cycle + far_offset;
+    allow_loss_of_handed(UPSTREAM, LOSS_LINK_RESTART);
+
+    // The write is handed over after its 48th rising edge of spi_sclk
+    spi_write(REG_CONTROL, CONTROL_LINK, start_time + write_offset - 4700.0);
+    for (int i = 0; i < CROSSING_WAIT_WORDS / 4 && !up; i++) begin
+      wait_words(4);
+      up = far.chip_requests > 0 && far.link_state == FAR_RUN && far.aligned && far.cycle > far.restart_at
+           && far.last_fct_cycle > far.last_restart_cycle;
+    end
+    if (!up) begin
+      string state = far.link_state.name();
+      int requests = far.chip_requests;
+      int answers = far.chip_answers_before + far.chip_answers_after;
+      logic [31:0] status;
+      logic [31:0] control;
+      logic [31:0] restarts;
+      spi_read(REG_STATUS, status);
+      spi_read(REG_CONTROL, control);
+      spi_read(REG_RESTARTS, restarts);
+      bench_error($sformatf("%s: link hung, far end in %s %0d words after the write, %0d requests and %0d answers from the chip",
+                            what, state, CROSSING_WAIT_WORDS, requests, answers));
+      bench_error($sformatf("%s: STATUS %08h, CONTROL %08h, RESTARTS %08h", what, status, control, restarts));
+      finish_bench();
+    end
+  endtask
+
+  task automatic crossing_restarts();
+    logic [31:0] restarts;
+    logic [7:0] count;
+    longint start_cycle;
+    longint arrival;
+    int in_window = 0;
+    int mirrors = 0;
+    spi_read(REG_RESTARTS, restarts);
+    count = restarts[7:0];
+
+    // The chip's write walks in 13 ns steps over the far end's requests arriving at the chip, which
+    // last until the chip's first answer reaches the far end. A trial is in that window when the
+    // chip answered the far end both before and after its own first request.
+    for (int trial = 0; trial < CROSSING_TRIALS; trial++) begin
+      realtime offset = 54.0 + 13.0 * trial;
+      crossing_trial(offset, 1'b1, 0, $sformatf("crossing restarts, write %0.0f ns after the far end's reset", offset),
+                     start_cycle);
+      count++;
+      if (far.chip_answers_before > 0 && far.chip_answers_after > 0)
+        in_window++;
+    end
+
+    // Mirror case. A link reset of the chip alone gives the PHY cycle in which its first request
+    // reaches the far end, counted from the write. The far end's own reset then acts one cycle
+    // before, in and one cycle after that cycle, and in it the reset comes just ahead of the request.
+    crossing_trial(0.0, 1'b0, 0, "crossing restarts, chip alone", start_cycle);
+    count++;
+    arrival = far.first_request_cycle - start_cycle;
+    for (int step = -1; step <= 1; step++) begin
+      crossing_trial(0.0, 1'b1, arrival + step,
+                     $sformatf("crossing restarts, far end reset %0d cycles after the write", arrival + step), start_cycle);
+      count++;
+      if (far.first_request_cycle == far.restart_at)
+        mirrors++;
+    end
+
+    $display("crossing restarts: %0d of %0d writes while the far end's requests arrived, %0d far end resets as the chip's arrived",
+             in_window, CROSSING_TRIALS, mirrors);
+    if (in_window < CROSSING_TRIALS / 2)
+      bench_error($sformatf("crossing restarts: only %0d of %0d writes came while the far end's requests arrived",
+                            in_window, CROSSING_TRIALS));
+    if (mirrors == 0)
+      bench_error("crossing restarts: the far end never restarted in the cycle in which the chip's request arrived");
+    spi_expect(REG_STATUS, 32'h7, 32'h7, "crossing restarts, STATUS");
+    spi_expect(REG_CONTROL, 32'h1, 32'h0, "crossing restarts, CONTROL");
+    spi_expect(REG_RESTARTS, 32'hFFFF, {16'h0, far.own_restart_count, count}, "crossing restarts, RESTARTS");
+    queue_both(0, VC_COUNT - 1, per_vc(1), 1, 16);
+    wait_drained("crossing restarts", 40);
+  endtask
+
   // Run
 
   task automatic finish_bench();
