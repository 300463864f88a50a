// FCT source of dll_tx. We look at one VC a cycle and offer its receive count
// as an FCT word when it differs from the count last sent or when the VC is
// due. Every VC falls due in turn within 512 core cycles, and all of them when
// the link enters run, so a lost FCT is repaired well inside the 1024 cycles
// that the far end may wait.
module dll_fct #(
  parameter int VC_COUNT = 8
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   run,
  input  logic [VC_COUNT*12-1:0] rx_credit_count,
  input  logic                   take,
  output logic                   word_valid,
  output logic [35:0]            word
);

  import spfi_pkg::*;

  localparam int VC_BITS = $clog2(VC_COUNT);
  localparam int DUE_INTERVAL = 512 / VC_COUNT;
  localparam int TIMER_BITS = $clog2(DUE_INTERVAL);

  logic run_q;
  logic [VC_BITS-1:0] scan_vc;
  logic [VC_BITS-1:0] due_vc;
  logic [TIMER_BITS-1:0] due_timer;
  logic due_tick;
  logic [VC_COUNT-1:0] due;
  logic [11:0] last_sent [VC_COUNT];

  // Candidate from the VC under the scan
  // The count and its compare with the count last sent are registered a
  // cycle ahead, from the VC that the scan reaches next, because the mux over
  // every VC's count reaches back to rx_buffer. A count one cycle old is safe,
  // since each VC is taken once a round, so no FCT carries an older count than
  // the FCT of its VC before it. The compare misses a word of that VC taken in
  // the same cycle, so the VC is passed over once after such a take.
  logic [VC_BITS-1:0] next_scan_vc;
  logic [11:0] scan_count;
  logic scan_changed;
  logic took;
  logic scan_hit;
  logic load;
  logic [7:0] lane1;
  logic [7:0] lane2;

  assign next_scan_vc = (scan_vc == VC_BITS'(VC_COUNT - 1)) ? '0 : scan_vc + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
      scan_changed <= 1'b0;
      took <= 1'b0;
    end else begin
      scan_count <= rx_credit_count[12*next_scan_vc +: 12];
      scan_changed <= rx_credit_count[12*next_scan_vc +: 12] != last_sent[next_scan_vc];
      took <= take;
    end
  end

  // While any VC is due, only due VCs are taken. Otherwise a VC whose count
  // changes every few cycles takes the word again and again, and the rate at
  // which words leave can lock to the scan so that the same VCs are passed
  // over round after round (a gap of 897 cycles was seen).
  assign scan_hit = due[scan_vc] || (due == '0 && scan_changed && !(took && word[11:8] == 4'(scan_vc)));
  assign load = run && !word_valid && scan_hit;
  assign lane1 = {scan_count[3:0], 4'(scan_vc)};
  assign lane2 = scan_count[11:4];

  dll_bank #(.WIDTH(36)) u_word (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .enable(load),
    .d({4'b0001, crc8_word(K_FCT, lane1, lane2), lane2, lane1, K_FCT}),
    .q(word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!run || take) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end
  end

  // Scan and due timer
  assign due_tick = (due_timer == TIMER_BITS'(DUE_INTERVAL - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      scan_vc <= '0;
      due_vc <= '0;
      due_timer <= '0;
    end else begin
      run_q <= run;
      scan_vc <= next_scan_vc;
      due_timer <= due_tick ? '0 : due_timer + 1'b1;
      if (due_tick) begin
        due_vc <= (due_vc == VC_BITS'(VC_COUNT - 1)) ? '0 : due_vc + 1'b1;
      end
    end
  end

  // Count last sent and due flag of each VC
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    logic sent;

    assign sent = take && (word[11:8] == 4'(v));

    dll_bank #(.WIDTH(12)) u_last_sent (
      .clk(clk),
      .scan_en(scan_en),
      .rst_n(rst_n),
      .enable(sent),
      .d({word[23:16], word[15:12]}),
      .q(last_sent[v])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due[v] <= 1'b0;
      end else if ((run && !run_q) || (due_tick && due_vc == VC_BITS'(v))) begin
        due[v] <= 1'b1;
      end else if (sent) begin
        due[v] <= 1'b0;
      end
    end
  end

endmodule
