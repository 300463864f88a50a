// Processor side of the host input port
module spfi_host_in (
  input  logic        clock,
  input  logic        ready,
  output logic [15:0] data,
  output logic        valid
);

  import spfi_tb_pkg::*;

  // Settings written by the bench
  int skid_limit = 64;
  int gap_per_100 = 0;
  bit enable = 1'b1;
  int bad_header_length = 0;

  // Statistics
  longint halfwords_sent = 0;
  int     after_fall = 0;
  int     most_after_fall = 0;
  bit     low_episode = 1'b0;

  int current_id = -1;
  int position = 0;
  bit restart_pending = 1'b0;
  bit ready_was_low = 1'b0;
  bit probe_sent = 1'b0;
  int next_vc = 0;
  int recent_ids [256];

  localparam int BAD_PACKET = -2;

  initial begin
    data = '0;
    valid = 1'b0;
    foreach (recent_ids[i])
      recent_ids[i] = -1;
  end

  always @(negedge ready) begin
    low_episode = 1'b1;
    after_fall = 0;
  end

  always @(posedge ready)
    low_episode = 1'b0;

  function automatic bit choose_packet();
    if (bad_header_length > 0) begin
      current_id = BAD_PACKET;
      position = 0;
      return 1'b1;
    end
    for (int step = 0; step < VC_COUNT; step++) begin
      int vc = (next_vc + step) % VC_COUNT;
      if (source[UPSTREAM][vc].size() > 0) begin
        current_id = source[UPSTREAM][vc].pop_front();
        hand_packet(current_id);
        position = 0;
        next_vc = (vc + 1) % VC_COUNT;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] halfword(int id, int index);
    logic [31:0] word;
    if (id == BAD_PACKET)
      return index == 0 ? {4'd15, 6'b0, 6'(bad_header_length - 1)} : 16'(index);
    if (index == 0)
      return packet_header(id);
    word = payload_word(id, (index - 1) / 2);
    return index % 2 == 1 ? word[15:0] : word[31:16];
  endfunction

  // Drop the packet being sent, and allow the loss of every packet that may still sit in the chip's FIFO
  function automatic void abandon();
    foreach (recent_ids[i])
      if (recent_ids[i] >= 0)
        allow_loss(recent_ids[i], LOSS_HOST_IN_RESET);
    if (current_id >= 0)
      allow_loss(current_id, LOSS_HOST_IN_RESET);
    if (current_id == BAD_PACKET)
      bad_header_length = 0;
    current_id = -1;
    restart_pending = 1'b1;
    ready_was_low = 1'b0;
    probe_sent = 1'b0;
  endfunction

  // The halfword on the pins is captured at this edge; the next one is chosen here
  always @(posedge clock) begin
    bit send;
    if (valid && low_episode) begin
      after_fall++;
      if (after_fall > most_after_fall)
        most_after_fall = after_fall;
    end
    send = enable && (!low_episode || after_fall < skid_limit)
           && (gap_per_100 == 0 || int'($urandom_range(99)) >= gap_per_100);
    // After a reset the chip discards halfwords until hin_ready rises again, so
    // one header goes out before that as a probe, and the packet starts over
    if (!ready)
      ready_was_low = 1'b1;
    if (restart_pending && ready_was_low && ready)
      restart_pending = 1'b0;
    if (restart_pending && probe_sent)
      send = 1'b0;
    if (send && current_id == -1)
      send = choose_packet();
    if (send && restart_pending) begin
      data <= halfword(current_id, 0);
      probe_sent = 1'b1;
    end else if (send) begin
      data <= halfword(current_id, position);
      recent_ids[halfwords_sent % 256] = current_id;
      halfwords_sent++;
      position++;
      if (current_id == BAD_PACKET && position > 2 * bad_header_length) begin
        bad_header_length = 0;
        current_id = -1;
      end else if (current_id != BAD_PACKET && position > 2 * packet_length[current_id]) begin
        current_id = -1;
      end
    end
    valid <= send;
  end

endmodule
