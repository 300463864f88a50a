// FCT take latency probe, bound into spfi_core outside the bench. It counts
// the cycles from a waiting FCT word to its take while the link is up and the
// lanes are not cleared, and prints the longest wait with what went ahead.
module fct_take_probe (
  input logic clk,
  input logic link_up,
  input logic lane_clear,
  input logic fct_ready,
  input logic fct_take,
  input logic load,
  input logic take_ack,
  input logic take_nack,
  input logic take_queue
);

  int waited = 0;
  int blocked = 0;
  int acks = 0;
  int nacks = 0;
  int frame_words = 0;
  int worst = 0;
  int worst_blocked = 0;
  int worst_acks = 0;
  int worst_nacks = 0;
  int worst_frame_words = 0;
  longint takes = 0;

  always @(posedge clk) begin
    if (fct_take) begin
      takes++;
      if (waited + 1 > worst) begin
        worst = waited + 1;
        worst_blocked = blocked;
        worst_acks = acks;
        worst_nacks = nacks;
        worst_frame_words = frame_words;
      end
    end
    if (fct_ready && !fct_take && link_up && !lane_clear) begin
      waited++;
      blocked += int'(!load);
      acks += int'(take_ack);
      nacks += int'(take_nack);
      frame_words += int'(take_queue);
    end else begin
      waited = 0;
      blocked = 0;
      acks = 0;
      nacks = 0;
      frame_words = 0;
    end
  end

  final $display("PROBE fct_take_cycles %0d worst over %0d takes, ahead of it: output blocked %0d, ACK %0d, NACK %0d, frame words %0d",
                 worst, takes, worst_blocked, worst_acks, worst_nacks, worst_frame_words);

endmodule

bind spfi_core fct_take_probe u_fct_take_probe (
  .clk(u_dll_tx.clk),
  .link_up(u_dll_tx.link_up),
  .lane_clear(u_lane_tx.lane_clear),
  .fct_ready(u_dll_tx.fct_ready),
  .fct_take(u_dll_tx.fct_take),
  .load(u_dll_tx.load),
  .take_ack(u_dll_tx.take_ack),
  .take_nack(u_dll_tx.take_nack),
  .take_queue(u_dll_tx.take_queue)
);
