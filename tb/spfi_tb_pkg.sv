// Shared state of the SpFi testbench: code tables, link words, PHY lanes and scoreboard
package spfi_tb_pkg;

  // VC_COUNT must equal the chip's; the rest of the bench follows from it
  localparam int VC_COUNT = 9;
  localparam int REGION_WORDS = 512 / ((VC_COUNT + 3) / 4);
  localparam int MAX_IN_FLIGHT = 7;

  // Packet directions
  localparam int UPSTREAM = 0;
  localparam int DOWNSTREAM = 1;

  // K characters
  localparam logic [7:0] K_SOF = 8'hFB;
  localparam logic [7:0] K_EOF = 8'hFD;
  localparam logic [7:0] K_ACK = 8'h7C;
  localparam logic [7:0] K_NACK = 8'h9C;
  localparam logic [7:0] K_FCT = 8'hDC;
  localparam logic [7:0] K_RESTART = 8'h3C;
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_ALIGN = 8'h1C;

  // Word kinds
  typedef enum int {
    WORD_IDLE, WORD_ALIGN, WORD_DATA, WORD_SOF, WORD_EOF, WORD_ACK, WORD_NACK,
    WORD_FCT, WORD_RESTART, WORD_CODE_ERROR
  } word_kind_t;
  localparam int WORD_KINDS = 10;

  // Faults that the far end can make
  typedef enum int {FAULT_DROP, FAULT_DAMAGE, FAULT_CODE, FAULT_NACK_TO_ACK, FAULT_K_TO_DATA} fault_t;

  // Reasons a packet may go missing
  typedef enum int {
    LOSS_NONE, LOSS_LINK_RESTART, LOSS_HOST_IN_RESET, LOSS_HOST_OUT_RESET, LOSS_CHIP_RESET
  } loss_reason_t;
  localparam int LOSS_REASONS = 5;

  // 8b/10b tables from the reference model
  logic [11:0] encode_table [1024];
  logic [11:0] decode_table [1024];

  // PHY lanes
  logic        phy_ready_request = 1'b1;
  logic        symbol_clock = 1'b0;
  logic [39:0] symbols_to_chip;
  logic [39:0] symbols_from_chip = '0;
  localparam realtime PHY_PERIOD_NS = 16.0;
  localparam realtime PHY_OUTPUT_DELAY_NS = 7.2;

  // Scoreboard
  int          packet_vc [$];
  int          packet_length [$];
  int          packet_direction [$];
  bit          packet_handed [$];
  loss_reason_t packet_may_lose [$];
  loss_reason_t packet_other_reset [$];
  // Queues are kept for all 16 VC numbers. Verilator 5.046 returns 0 from pop_front on an array of
  // queues whose size is not a power of two (12 VCs), so the arrays are never sized by VC_COUNT.
  localparam int VC_NUMBERS = 16;
  int          expected [2][VC_NUMBERS][$];
  int          source [2][VC_NUMBERS][$];
  int          handed_words [2][VC_NUMBERS] = '{default: '{default: 0}};
  longint      delivered_words [2] = '{0, 0};
  int          delivered_packets [2] = '{0, 0};
  int          lost_packets [2][LOSS_REASONS] = '{default: '{default: 0}};
  logic [31:0] staged [2][64];
  int          error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL %0t: %s", $time, message);
  endfunction

  // CRCs

  function automatic logic [7:0] crc8_octet(logic [7:0] crc, logic [7:0] octet);
    crc = crc ^ octet;
    for (int i = 0; i < 8; i++)
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [7:0] crc8(logic [7:0] seed, logic [7:0] first, logic [7:0] second);
    return crc8_octet(crc8_octet(seed, first), second);
  endfunction

  function automatic logic [15:0] crc16_octet(logic [15:0] crc, logic [7:0] octet);
    crc = crc ^ {octet, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    for (int lane = 0; lane < 4; lane++)
      crc = crc16_octet(crc, word[8*lane +: 8]);
    return crc;
  endfunction

  // Link words

  function automatic logic [35:0] control_word(logic [7:0] k, logic [7:0] lane1, logic [7:0] lane2,
                                               logic [7:0] lane3);
    return {4'b0001, lane3, lane2, lane1, k};
  endfunction

  function automatic logic [35:0] sof_word(int vc, logic [7:0] seq);
    logic [7:0] lane1 = {4'h0, 4'(vc)};
    return control_word(K_SOF, lane1, seq, crc8(K_SOF, lane1, seq));
  endfunction

  function automatic logic [35:0] eof_word(logic [15:0] crc, int length);
    return control_word(K_EOF, crc[7:0], crc[15:8], {2'b00, 6'(length - 1)});
  endfunction

  function automatic logic [35:0] ack_word(logic [7:0] seq);
    return control_word(K_ACK, seq, crc8(K_ACK, seq, 8'h00), 8'h00);
  endfunction

  function automatic logic [35:0] nack_word(logic [7:0] seq);
    return control_word(K_NACK, seq, crc8(K_NACK, seq, 8'h00), 8'h00);
  endfunction

  function automatic logic [35:0] fct_word(int vc, logic [11:0] count);
    logic [7:0] lane1 = {count[3:0], 4'(vc)};
    return control_word(K_FCT, lane1, count[11:4], crc8(K_FCT, lane1, count[11:4]));
  endfunction

  function automatic logic [35:0] restart_word(logic [7:0] count, bit answer);
    logic [7:0] lane3 = {7'b0, answer};
    return control_word(K_RESTART, count, crc8(K_RESTART, count, lane3), lane3);
  endfunction

  function automatic logic [35:0] idle_word();
    return {4'b1111, {4{K_IDLE}}};
  endfunction

  function automatic logic [35:0] align_word();
    return {4'b1111, {4{K_ALIGN}}};
  endfunction

  function automatic word_kind_t word_kind(logic [35:0] word);
    if (word[35:32] == 4'b0000)
      return WORD_DATA;
    if (word == idle_word())
      return WORD_IDLE;
    if (word == align_word())
      return WORD_ALIGN;
    if (word[35:32] != 4'b0001)
      return WORD_CODE_ERROR;
    case (word[7:0])
      K_SOF: return WORD_SOF;
      K_EOF: return WORD_EOF;
      K_ACK: return WORD_ACK;
      K_NACK: return WORD_NACK;
      K_FCT: return WORD_FCT;
      K_RESTART: return WORD_RESTART;
      default: return WORD_CODE_ERROR;
    endcase
  endfunction

  // CRC-8 check of a control word; EOF and data words have none
  function automatic bit control_crc_good(logic [35:0] word);
    logic [7:0] lane1 = word[15:8];
    logic [7:0] lane2 = word[23:16];
    logic [7:0] lane3 = word[31:24];
    case (word_kind(word))
      WORD_SOF, WORD_FCT: return crc8(word[7:0], lane1, lane2) == lane3;
      WORD_ACK, WORD_NACK, WORD_RESTART: return crc8(word[7:0], lane1, lane3) == lane2;
      default: return 1'b1;
    endcase
  endfunction

  // 8b/10b

  // Running disparity after a symbol, by the sub-block rules of the code
  function automatic bit disparity_after(logic [9:0] symbol, bit positive);
    int ones6 = $countones(symbol[5:0]);
    int ones4 = $countones(symbol[9:6]);
    if (ones6 > 3 || symbol[5:0] == 6'b111000)
      positive = 1'b1;
    else if (ones6 < 3 || symbol[5:0] == 6'b000111)
      positive = 1'b0;
    if (ones4 > 2 || symbol[9:6] == 4'b1100)
      positive = 1'b1;
    else if (ones4 < 2 || symbol[9:6] == 4'b0011)
      positive = 1'b0;
    return positive;
  endfunction

  // Returns {disparity after, symbol}
  function automatic logic [10:0] encode_symbol(bit k, logic [7:0] octet, bit positive);
    logic [11:0] entry = encode_table[{k, positive, octet}];
    if (!entry[11])
      bench_error($sformatf("no 8b/10b code for k=%0d octet %02h", k, octet));
    return {disparity_after(entry[9:0], positive), entry[9:0]};
  endfunction

  // Returns {disparity after, error, k, octet}
  function automatic logic [10:0] decode_symbol(logic [9:0] symbol, bit positive);
    logic [11:0] entry = decode_table[symbol];
    bit legal = entry[11] && (positive ? entry[8] : entry[9]);
    return {disparity_after(symbol, positive), !legal, entry[10], entry[7:0]};
  endfunction

  // Every data octet and K character of the code, encoded from both disparities, must decode back
  function automatic void check_code_tables();
    for (int index = 0; index < 1024; index++) begin
      logic [10:0] encoded;
      logic [10:0] decoded;
      if (!encode_table[index][11])
        continue;
      encoded = encode_symbol(index[9], index[7:0], index[8]);
      decoded = decode_symbol(encoded[9:0], index[8]);
      if (decoded != {encoded[10], 1'b0, index[9], index[7:0]})
        bench_error($sformatf("8b/10b tables: %03h encodes to %03h, which decodes to %03h",
                              index, encoded[9:0], decoded));
    end
    if (!encode_table[{2'b10, K_IDLE}][11] || !encode_table[{2'b10, K_ALIGN}][11])
      bench_error("8b/10b tables: K28.5 or K28.0 missing, tests/cases not read");
  endfunction

  // Packets

  function automatic logic [31:0] payload_word(int id, int index);
    logic [31:0] value = 32'(id) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic logic [15:0] packet_header(int id);
    return {4'(packet_vc[id]), 6'b0, 6'(packet_length[id] - 1)};
  endfunction

  // Words that a packet costs in its VC's region stay counted from the time it is handed to a sender
  // until the scoreboard takes it off its queue, delivered or lost
  function automatic void hand_packet(int id);
    packet_handed[id] = 1'b1;
    handed_words[packet_direction[id]][packet_vc[id]] += packet_length[id] + 1;
  endfunction

  function automatic void retire_packet(int direction, int vc);
    int id = expected[direction][vc].pop_front();
    if (packet_handed[id])
      handed_words[direction][vc] -= packet_length[id] + 1;
  endfunction

  function automatic int new_packet(int direction, int vc, int length);
    int id = packet_vc.size();
    packet_vc.push_back(vc);
    packet_length.push_back(length);
    packet_direction.push_back(direction);
    packet_handed.push_back(1'b0);
    packet_may_lose.push_back(LOSS_NONE);
    packet_other_reset.push_back(LOSS_NONE);
    expected[direction][vc].push_back(id);
    source[direction][vc].push_back(id);
    return id;
  endfunction

  function automatic void queue_packets(int direction, int vc, int count, int shortest, int longest);
    repeat (count)
      void'(new_packet(direction, vc, shortest + int'($urandom_range(longest - shortest))));
  endfunction

  function automatic int pending_packets(int direction);
    int total = 0;
    for (int vc = 0; vc < VC_COUNT; vc++)
      foreach (expected[direction][vc][i])
        if (packet_may_lose[expected[direction][vc][i]] == LOSS_NONE)
          total++;
    return total;
  endfunction

  function automatic int unsent_packets(int direction);
    int total = 0;
    for (int vc = 0; vc < VC_COUNT; vc++)
      total += source[direction][vc].size();
    return total;
  endfunction

  // The last reset other than a link restart that allowed a packet's loss
  function automatic void note_reason(int id, loss_reason_t reason);
    if (reason != LOSS_LINK_RESTART)
      packet_other_reset[id] = reason;
  endfunction

  // Every packet already handed to a sender may now be lost, and a later loss is blamed on this event
  function automatic void allow_loss_of_handed(int direction, loss_reason_t reason);
    for (int vc = 0; vc < VC_COUNT; vc++)
      foreach (expected[direction][vc][i])
        if (packet_handed[expected[direction][vc][i]]) begin
          packet_may_lose[expected[direction][vc][i]] = reason;
          note_reason(expected[direction][vc][i], reason);
        end
  endfunction

  function automatic void allow_loss(int id, loss_reason_t reason);
    if (packet_may_lose[id] == LOSS_NONE)
      packet_may_lose[id] = reason;
    note_reason(id, reason);
  endfunction

  // A loss that another reset also allowed is blamed on that reset, so that only losses that nothing
  // but a link restart explains are held against LOST_FRAMES. The packet that the host was sending at a
  // host-in reset is one such: it never becomes a frame, yet it stays outstanding until a later packet
  // of its VC arrives, which may be after the next link restart.
  function automatic loss_reason_t loss_blame(int id);
    if (packet_may_lose[id] == LOSS_LINK_RESTART && packet_other_reset[id] != LOSS_NONE)
      return packet_other_reset[id];
    return packet_may_lose[id];
  endfunction

  function automatic bit staged_packet_is(int direction, int id, int length);
    if (packet_length[id] != length)
      return 1'b0;
    for (int i = 0; i < length; i++)
      if (staged[direction][i] != payload_word(id, i))
        return 1'b0;
    return 1'b1;
  endfunction

  // A received packet must be the oldest outstanding one of its VC, after any that may be lost
  function automatic void deliver(int direction, int vc, int length);
    string name = direction == UPSTREAM ? "upstream" : "downstream";
    if (vc >= VC_COUNT) begin
      bench_error($sformatf("%s packet on VC %0d", name, vc));
      return;
    end
    while (expected[direction][vc].size() > 0) begin
      int id = expected[direction][vc][0];
      if (staged_packet_is(direction, id, length))
        break;
      if (packet_may_lose[id] == LOSS_NONE) begin
        bench_error($sformatf("%s VC %0d: got %0d words starting %08h, expected packet %0d of %0d words",
                              name, vc, length, staged[direction][0], id, packet_length[id]));
        retire_packet(direction, vc);
        return;
      end
      lost_packets[direction][loss_blame(id)]++;
      retire_packet(direction, vc);
    end
    if (expected[direction][vc].size() == 0) begin
      bench_error($sformatf("%s VC %0d: unexpected packet of %0d words starting %08h",
                            name, vc, length, staged[direction][0]));
      return;
    end
    retire_packet(direction, vc);
    delivered_packets[direction]++;
    delivered_words[direction] += length;
  endfunction

  // Packets still outstanding at the end are lost unless a reset allowed it
  function automatic void final_accounting();
    for (int direction = 0; direction < 2; direction++)
      for (int vc = 0; vc < VC_COUNT; vc++)
        while (expected[direction][vc].size() > 0) begin
          int id = expected[direction][vc].pop_front();
          if (packet_may_lose[id] != LOSS_NONE)
            lost_packets[direction][loss_blame(id)]++;
          else
            bench_error($sformatf("%s VC %0d: packet %0d of %0d words never arrived",
                                  direction == UPSTREAM ? "upstream" : "downstream", vc, id,
                                  packet_length[id]));
        end
  endfunction

endpackage
