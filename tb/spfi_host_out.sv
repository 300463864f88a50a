// Processor side of the host output port
module spfi_host_out (
  input  logic        clock,
  input  logic [15:0] data,
  input  logic        valid,
  output logic        ready
);

  import spfi_tb_pkg::*;

  // Settings written by the bench
  int      stall_per_100 = 0;
  realtime stall_ns = 200.0;
  bit      hold = 1'b0;
  bit      reset_window = 1'b0;
  bit      check_stop = 1'b1;
  bit      armed = 1'b0;
  bit      log_headers = 1'b0;

  // Statistics
  longint halfwords_taken = 0;
  int     after_fall = 0;
  int     most_after_fall = 0;
  int     partial_drops = 0;
  bit     low_episode = 1'b0;
  realtime header_times [$];
  int      header_vcs [$];

  bit          in_packet = 1'b0;
  int          vc = 0;
  int          length = 0;
  int          position = 0;
  int          candidates [$];
  logic [15:0] low_half = '0;

  initial ready = 1'b1;

  // Stalls at random times, unrelated to any clock. The loop sleeps while no stall is asked
  // for and while a hold lasts, because each of its wakes is a time step of the whole chip.
  initial forever begin
    if (ready && !hold && stall_per_100 == 0)
      wait (hold || stall_per_100 > 0);
    if (!ready && hold)
      wait (!hold);
    #(7.0 + $urandom_range(300) / 10.0);
    if (hold) begin
      ready = 1'b0;
    end else if (stall_per_100 > 0 && int'($urandom_range(99)) < stall_per_100) begin
      ready = 1'b0;
      #(stall_ns * (1 + $urandom_range(99)) / 100.0);
      ready = hold ? 1'b0 : 1'b1;
    end else begin
      ready = 1'b1;
    end
  end

  always @(negedge ready) begin
    low_episode = 1'b1;
    after_fall = 0;
  end

  always @(posedge ready)
    low_episode = 1'b0;

  function automatic logic [15:0] expected_half(int id, int index);
    logic [31:0] word = payload_word(id, index / 2);
    return index % 2 == 0 ? word[15:0] : word[31:16];
  endfunction

  function automatic void start_packet(logic [15:0] header);
    in_packet = 1'b1;
    vc = int'(header[15:12]);
    length = int'(header[5:0]) + 1;
    position = 0;
    candidates.delete();
    if (log_headers) begin
      header_times.push_back($realtime);
      header_vcs.push_back(vc);
    end
    if (header[11:6] != 0)
      bench_error($sformatf("hout header %04h has reserved bits set", header));
    if (vc < VC_COUNT)
      foreach (expected[DOWNSTREAM][vc][i])
        if (i < 8 && packet_length[expected[DOWNSTREAM][vc][i]] == length)
          candidates.push_back(expected[DOWNSTREAM][vc][i]);
  endfunction

  // Keeps the packets that the halfwords so far could belong to
  function automatic bit still_matches(logic [15:0] halfword);
    int kept [$];
    foreach (candidates[i])
      if (halfword == expected_half(candidates[i], position))
        kept.push_back(candidates[i]);
    if (kept.size() == 0)
      return 1'b0;
    candidates = kept;
    return 1'b1;
  endfunction

  // After a host-out reset the rest of a packet is dropped, and the next halfword is a header
  function automatic void take(logic [15:0] halfword);
    halfwords_taken++;
    if (in_packet && reset_window && !still_matches(halfword)) begin
      if (candidates.size() > 0)
        allow_loss(candidates[0], LOSS_HOST_OUT_RESET);
      partial_drops++;
      in_packet = 1'b0;
    end
    if (!in_packet) begin
      start_packet(halfword);
      return;
    end
    if (position % 2 == 0)
      low_half = halfword;
    else if (vc < VC_COUNT)
      staged[DOWNSTREAM][position / 2] = {halfword, low_half};
    position++;
    if (position == 2 * length) begin
      in_packet = 1'b0;
      deliver(DOWNSTREAM, vc, length);
    end
  endfunction

  // Nothing on hout is taken before the first reset has acted, because the chip may start in any state
  always @(posedge clock)
    if (valid === 1'b1 && armed) begin
      if (low_episode) begin
        after_fall++;
        if (after_fall > most_after_fall)
          most_after_fall = after_fall;
        if (check_stop && after_fall == 9)
          bench_error("hout sent more than eight halfwords after hout_ready fell");
      end
      take(data);
    end

endmodule
