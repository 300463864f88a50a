// FCT take latency of dll_tx driving the real lane_tx, with both clocks running
module take_lane #(
  parameter int VC_COUNT = 9,
  parameter int TAKE_BOUND = 32,
  parameter int RX_LEAD = 2,
  parameter int REALIGN_CYCLES = 16,
  parameter int ALIGNED_CYCLES = 16,
  parameter int ALIGNMENT_GAP = 16,
  parameter int START_WORDS = 0,
  parameter int WINDOW = 20
) (
  input logic [1:0]             jitter,
  input logic [35:0]            rx_word_next,
  input logic                   rx_valid_next,
  input logic                   rx_error_next,
  input logic                   frame_overrun_next,
  input logic                   link_reset_next,
  input logic                   aligned_next,
  input logic                   clear_next,
  input logic                   phy_release_next,
  input logic [VC_COUNT*12-1:0] rx_credit_count
);

  logic clk_core;
  logic phy_clk;
  logic phy_seen;
  logic first_step;

  clock_source u_clocks (
    .jitter(jitter),
    .clk_core(clk_core),
    .phy_clk(phy_clk),
    .phy_seen(phy_seen),
    .first_step(first_step)
  );

  // Core-side inputs are register outputs
  logic started = 1'b0;
  logic [35:0] rx_word = '0;
  logic rx_valid = 1'b0;
  logic rx_error = 1'b0;
  logic frame_overrun = 1'b0;
  logic link_reset_request = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    rx_word <= rx_word_next;
    rx_valid <= rx_valid_next;
    rx_error <= rx_error_next;
    frame_overrun <= frame_overrun_next;
    link_reset_request <= link_reset_next;
  end

  // Lane resets and alignment as in the lane_tx rate proof. The lanes stay
  // aligned, and stay unaligned, for at least two alignment windows.
  localparam bit FROM_RESET = START_WORDS == 0;

  logic lanes_aligned = 1'b0;
  logic lane_clear = FROM_RESET;
  logic phy_rst_n = !FROM_RESET;
  logic [1:0] phy_seen_core = FROM_RESET ? 2'b00 : 2'b11;
  logic [4:0] unaligned_cycles = FROM_RESET ? 5'd0 : 5'(REALIGN_CYCLES);
  logic [4:0] aligned_cycles = '0;
  logic realign_ok;
  logic aligned_q = 1'b0;
  logic clear_q = 1'b1;

  assign realign_ok = unaligned_cycles >= 5'(REALIGN_CYCLES);

  always_ff @(posedge clk_core) begin
    lanes_aligned <= aligned_next && !lane_clear && (lanes_aligned || realign_ok);
    aligned_q <= lanes_aligned;
    clear_q <= lane_clear;
    if (lanes_aligned) begin
      unaligned_cycles <= '0;
    end else if (!realign_ok) begin
      unaligned_cycles <= unaligned_cycles + 1'b1;
    end
    if (!lanes_aligned) begin
      aligned_cycles <= '0;
    end else if (aligned_cycles != 5'(ALIGNED_CYCLES)) begin
      aligned_cycles <= aligned_cycles + 1'b1;
    end
    phy_seen_core <= {phy_seen_core[0], phy_rst_n};
    if (phy_seen_core[1] && !clear_next) begin
      lane_clear <= 1'b0;
    end
  end

  always_ff @(posedge phy_clk) begin
    if (phy_release_next) begin
      phy_rst_n <= 1'b1;
    end
  end

  always_comb begin
    if (lanes_aligned && aligned_cycles != 5'(ALIGNED_CYCLES)) begin
      assume (aligned_next);
    end
  end

  // Data link layer. The script frees the FCT source's word_valid, the frame
  // queue count, the restart handshake's acceptance, the CRC-16 register and
  // the sequence compares of dll_rx, so every value that they can take is
  // covered.
  logic rx_ack_valid;
  logic [7:0] rx_ack_seq;
  logic rx_nack_valid;
  logic [7:0] rx_nack_seq;
  logic rx_restart_valid;
  logic rx_restart_answer;
  logic [7:0] rx_restart_count;
  logic rx_other_valid;
  logic send_ack;
  logic [7:0] send_ack_seq;
  logic send_nack;
  logic [7:0] send_nack_seq;
  logic link_up;
  logic link_clear;
  logic [35:0] tx_word;
  logic tx_valid;
  logic tx_ready;

  dll_rx u_rx (
    .clk(clk_core),
    .scan_en(1'b0),
    .rst_n(started),
    .rx_word(rx_word),
    .rx_valid(rx_valid),
    .rx_error(rx_error),
    .lanes_aligned(lanes_aligned),
    .link_up(link_up),
    .link_clear(link_clear),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_seq(rx_ack_seq),
    .rx_nack_valid(rx_nack_valid),
    .rx_nack_seq(rx_nack_seq),
    .rx_restart_valid(rx_restart_valid),
    .rx_restart_answer(rx_restart_answer),
    .rx_restart_count(rx_restart_count),
    .rx_other_valid(rx_other_valid),
    .send_ack(send_ack),
    .send_ack_seq(send_ack_seq),
    .send_nack(send_nack),
    .send_nack_seq(send_nack_seq),
    .fct_valid(),
    .fct_vc(),
    .fct_count(),
    .frame_start(),
    .frame_vc(),
    .frame_write(),
    .frame_data(),
    .frame_commit(),
    .frame_abort(),
    .frame_length(),
    .frame_overrun(frame_overrun),
    .crc_error(),
    .seq_error(),
    .credit_error()
  );

  dll_tx #(.VC_COUNT(VC_COUNT)) u_tx (
    .clk(clk_core),
    .scan_en(1'b0),
    .rst_n(started),
    .grant_valid(1'b0),
    .grant_vc('0),
    .grant_length('0),
    .grant_take(),
    .read_data('0),
    .read_valid(1'b0),
    .read_last(1'b0),
    .read_ready(),
    .rx_ack_valid(rx_ack_valid),
    .rx_ack_seq(rx_ack_seq),
    .rx_nack_valid(rx_nack_valid),
    .rx_nack_seq(rx_nack_seq),
    .rx_restart_valid(rx_restart_valid),
    .rx_restart_answer(rx_restart_answer),
    .rx_restart_count(rx_restart_count),
    .rx_other_valid(rx_other_valid),
    .send_ack(send_ack),
    .send_ack_seq(send_ack_seq),
    .send_nack(send_nack),
    .send_nack_seq(send_nack_seq),
    .rx_credit_count(rx_credit_count),
    .lanes_aligned(lanes_aligned),
    .link_reset_request(link_reset_request),
    .link_reset_busy(),
    .link_up(link_up),
    .link_clear(link_clear),
    .restart_count(),
    .far_restart_count(),
    .far_restart(),
    .tx_word(tx_word),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .retry_timeout(16'hFFFF),
    .resend(),
    .lost_frames()
  );

  // Lane transmitter
  logic [39:0] tx_data;

  lane_tx u_lane_tx (
    .clk(clk_core),
    .scan_en(1'b0),
    .rst_n(1'b1),
    .lane_clear(lane_clear),
    .tx_word(tx_word),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .lanes_aligned(lanes_aligned),
    .phy_clk(phy_clk),
    .phy_rst_n(phy_rst_n),
    .tx_data(tx_data)
  );

  // The script cuts the alignment counter of lane_tx, as in the lane_tx rate
  // proof
  logic alignment_now;
  logic [4:0] since_alignment = '0;

  assign alignment_now = u_lane_tx.aligned && u_lane_tx.send_alignment;

  always_ff @(posedge phy_clk) begin
    if (alignment_now || !u_lane_tx.aligned) begin
      since_alignment <= '0;
    end else if (since_alignment != 5'h1f) begin
      since_alignment <= since_alignment + 1'b1;
    end
  end

  always_comb begin
    if (alignment_now) begin
      assume (since_alignment >= 5'(ALIGNMENT_GAP - 1));
    end
  end

  // lane_rx: words only while aligned and at most RX_LEAD ahead of the PHY
  // cycles, as proved on the lane FIFO
  logic rx_held;

  rate_window #(
    .WINDOW(WINDOW),
    .LIMIT(RX_LEAD)
  ) u_rx_window (
    .clk(clk_core),
    .enable(1'b1),
    .add(rx_valid),
    .subtract(phy_seen),
    .held(rx_held)
  );

  always_comb begin
    if (rx_valid) begin
      assume (aligned_q && !clear_q);
    end
    assume (rx_held);
  end

  // Far end: two good SOFs have at least two other words between them
  logic good_sof;
  logic [1:0] since_sof = 2'd2;

  assign good_sof = rx_valid && u_rx.kind == 3'd1 && u_rx.good;

  always_ff @(posedge clk_core) begin
    if (!lanes_aligned) begin
      since_sof <= 2'd2;
    end else if (good_sof) begin
      since_sof <= '0;
    end else if (rx_valid && since_sof != 2'd2) begin
      since_sof <= since_sof + 1'b1;
    end
  end

  always_comb begin
    if (good_sof) begin
      assume (since_sof == 2'd2);
    end
  end

  // Invariants for induction, those of the lane_tx rate proof first
  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
    end
  endfunction

  logic [3:0] wr_binary;
  logic [3:0] rd_binary;
  logic [3:0] rd_at_wr_stage;
  logic [3:0] rd_at_wr;
  logic [3:0] wr_at_rd_stage;
  logic [3:0] wr_at_rd;
  logic aligned_stage;

  assign wr_binary = u_lane_tx.u_fifo.wr_binary;
  assign rd_binary = u_lane_tx.u_fifo.rd_binary;
  assign rd_at_wr_stage = gray_to_binary(u_lane_tx.u_fifo.u_rd_gray_sync.stage1);
  assign rd_at_wr = gray_to_binary(u_lane_tx.u_fifo.u_rd_gray_sync.q);
  assign wr_at_rd_stage = gray_to_binary(u_lane_tx.u_fifo.u_wr_gray_sync.stage1);
  assign wr_at_rd = gray_to_binary(u_lane_tx.u_fifo.u_wr_gray_sync.q);
  assign aligned_stage = u_lane_tx.u_aligned_sync.stage1;

  always_comb begin
    assert (u_lane_tx.u_fifo.wr_gray == (wr_binary ^ (wr_binary >> 1)));
    assert (u_lane_tx.u_fifo.rd_gray == (rd_binary ^ (rd_binary >> 1)));
    assert (4'(wr_binary - rd_binary) <= 4'd8);
    assert (4'(wr_binary - rd_at_wr) <= 4'd8);
    assert (4'(rd_binary - rd_at_wr) <= 4'd2);
    assert (4'(rd_binary - rd_at_wr_stage) <= 4'd1);
    assert (4'(rd_at_wr_stage - rd_at_wr) <= 4'd1);
    assert (4'(wr_at_rd - rd_binary) <= 4'(wr_binary - rd_binary));
    assert (4'(wr_at_rd_stage - wr_at_rd) <= 4'(wr_binary - wr_at_rd));
    assert (4'(wr_binary - wr_at_rd_stage) <= 4'd2);
    assert (4'(wr_binary - wr_at_rd) <= 4'd4);
    if (!lane_clear) begin
      assert (phy_rst_n);
    end
    if (!phy_rst_n) begin
      assert (rd_binary == '0 && wr_binary == '0);
    end
    assert (!lanes_aligned || !lane_clear);
    if (lanes_aligned && aligned_cycles >= 5'd3) begin
      assert (aligned_stage);
    end
    if (lanes_aligned && aligned_cycles >= 5'd5) begin
      assert (u_lane_tx.aligned);
    end
    if (!lanes_aligned && unaligned_cycles >= 5'd3) begin
      assert (!aligned_stage);
    end
    if (!lanes_aligned && unaligned_cycles >= 5'd5) begin
      assert (!u_lane_tx.aligned);
      assert (4'(wr_binary - rd_binary) <= 4'd7);
    end
    if (!lanes_aligned && unaligned_cycles >= 5'd7) begin
      assert (rd_at_wr == rd_binary && rd_at_wr_stage == rd_binary);
    end
  end

  // Window counter and data link layer state
  always_comb begin
    assert (int'(u_rx_window.enabled_cycles) <= WINDOW);
    if (started) begin
      assert (u_rx.queue_count <= 3'd4);
      assert (u_rx.queue_write == 2'(u_rx.queue_read + u_rx.queue_count[1:0]));
      assert (u_tx.link_state != 2'd3);
      if (!aligned_q) begin
        assert (u_rx.queue_count == '0);
      end
    end
  end

  // A run starts from reset, or with START_WORDS above 0 just before the
  // lanes realign after a loss, with that many words left in the FIFO and both
  // halves settled
  if (!FROM_RESET) begin : g_start
    always_comb begin
      if (first_step) begin
        assume (wr_binary == 4'(START_WORDS) && rd_binary == '0);
        assume (u_lane_tx.u_fifo.wr_gray == (wr_binary ^ (wr_binary >> 1)));
        assume (u_lane_tx.u_fifo.rd_gray == '0);
        assume (u_lane_tx.u_fifo.u_rd_gray_sync.stage1 == '0 && u_lane_tx.u_fifo.u_rd_gray_sync.q == '0);
        assume (u_lane_tx.u_fifo.u_wr_gray_sync.stage1 == u_lane_tx.u_fifo.wr_gray);
        assume (u_lane_tx.u_fifo.u_wr_gray_sync.q == u_lane_tx.u_fifo.wr_gray);
        assume (!aligned_stage && !u_lane_tx.aligned);
      end
    end
  end

  // Take latency
  logic waiting;
  logic [5:0] wait_cycles = '0;

  assign waiting = u_tx.fct_ready && link_up && !lane_clear && !u_tx.clear_now && !u_tx.fct_take;

  always_ff @(posedge clk_core) begin
    if (waiting) begin
      wait_cycles <= wait_cycles + 1'b1;
    end else begin
      wait_cycles <= '0;
    end
  end

  always_comb begin
    assert (wait_cycles < 6'(TAKE_BOUND));
  end

endmodule
