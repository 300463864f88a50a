-- Retry, credit and restart protocol of the data link layer, word by word.
-- Left out: data flows from end A to end B only, so A sends no ACK or NACK and
-- B no frames. There is one VC and one word of buffering each way. Payload
-- words are folded into the EOF, whose CRC-16 covers the SOF's VC and sequence
-- number. Restart counts run modulo 2, packet ids modulo 3, and the retry
-- timeout and periodic FCTs may fire at any time. A lane restart flushes both
-- directions at once.

const
  VC_COUNT: 1;
  SEQ_SPACE: 5;             -- sequence numbers modulo 5
  DUPLICATE_RANGE: 2;       -- 1 to 2 below the expected number
  WINDOW: 2;                -- frames in flight
  REGION_WORDS: 3;          -- receive region of each VC
  CREDIT_SPACE: 7;          -- credit counts modulo 7, more than twice a region
  PACKET_IDS: 3;
  CHANNEL_DEPTH: 1;
  RESTART_SPACE: 2;

type
  vc_t: 0..VC_COUNT-1;
  seq_t: 0..SEQ_SPACE-1;
  count_t: 0..CREDIT_SPACE-1;
  id_t: 0..PACKET_IDS-1;
  restart_t: 0..RESTART_SPACE-1;
  cost_t: 0..REGION_WORDS;
  state_t: enum { REQUEST, ANSWER, RUN };
  kind_t: enum { SOF, EOF, ACK, NACK, FCT, RESTART };

  -- SOF: vc, number = sequence; EOF: vc, sequence, number = packet id;
  -- ACK, NACK: number;
  -- FCT: vc, number = count; RESTART: number = restart count, answer flag
  word_t: record
    kind: kind_t;
    bad: boolean;
    vc: vc_t;
    number: 0..7;
    sequence: 0..SEQ_SPACE-1;
    answer: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    words: array [0..CHANNEL_DEPTH-1] of word_t;
  end;

  slot_t: record
    used: boolean;
    vc: vc_t;
    id: id_t;
    delivered: boolean;     -- ghost: B has committed this frame
  end;

  receive_t: enum { IDLE, IN_FRAME, SKIP };

var
  -- links, A to B and B to A
  a_to_b: channel_t;
  b_to_a: channel_t;

  -- end A, the sender
  a_state: state_t;
  a_next: seq_t;
  a_oldest: seq_t;
  a_send: seq_t;
  a_retry: array [seq_t] of slot_t;
  a_mid_frame: boolean;
  a_mid_id: id_t;
  a_mid_vc: vc_t;
  a_mid_seq: seq_t;
  a_limit: array [vc_t] of count_t;
  a_charged: array [vc_t] of count_t;
  a_packet: array [vc_t] of id_t;
  a_fct_due: boolean;
  a_restarts: restart_t;
  a_answering: restart_t;
  a_own_pending: boolean;        -- own request not yet answered
  a_request_turn: boolean;       -- next word in answer is the own request

  -- end B, the receiver
  b_state: state_t;
  b_expected: seq_t;
  b_receive: receive_t;
  b_frame_vc: vc_t;
  b_frame_seq: seq_t;
  b_nack_sent: boolean;
  b_ack_pending: boolean;
  b_ack_seq: seq_t;
  b_nack_pending: boolean;
  b_nack_seq: seq_t;
  b_held: array [vc_t] of cost_t;   -- words of committed packets, one packet at most
  b_count: array [vc_t] of count_t;
  b_fct_due: array [vc_t] of boolean;
  b_restarts: restart_t;
  b_answering: restart_t;
  b_own_pending: boolean;        -- own request not yet answered
  b_request_turn: boolean;       -- next word in answer is the own request

  -- ghost delivery order
  next_delivery: array [vc_t] of id_t;
  lost_ids: array [vc_t] of id_t;

  -- ghost: resets and lane restarts have stopped for good
  settled: boolean;

-- Helpers

function cost(id: id_t): cost_t;
begin
  -- payload of one or two words plus the header word
  return (id % 2) + 2;
end;

function in_flight(): 0..SEQ_SPACE-1;
begin
  return (a_next + SEQ_SPACE - a_oldest) % SEQ_SPACE;
end;

function available(v: vc_t): count_t;
begin
  return (a_limit[v] + CREDIT_SPACE - a_charged[v]) % CREDIT_SPACE;
end;

function behind(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later + SEQ_SPACE - earlier) % SEQ_SPACE;
end;

procedure push(var channel: channel_t; kind: kind_t; vc: vc_t; number: 0..7; answer: boolean);
begin
  assert channel.count < CHANNEL_DEPTH "push into a full channel";
  channel.words[channel.count].kind := kind;
  channel.words[channel.count].bad := false;
  channel.words[channel.count].vc := vc;
  channel.words[channel.count].number := number;
  channel.words[channel.count].answer := answer;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel.count then
      channel.words[i] := channel.words[i + 1];
    endif;
  end;
  channel.count := channel.count - 1;
  undefine channel.words[channel.count];
end;

procedure flush(var channel: channel_t);
begin
  channel.count := 0;
  undefine channel.words;
end;

-- Link state clearing

procedure clear_a();
var
  s: seq_t;
begin
  -- frames in flight not yet delivered may still arrive, older ones are gone
  for v: vc_t do
    next_delivery[v] := a_packet[v];
    lost_ids[v] := 0;
  end;
  s := a_oldest;
  while s != a_next do
    if !a_retry[s].delivered then
      if lost_ids[a_retry[s].vc] = 0 then
        next_delivery[a_retry[s].vc] := a_retry[s].id;
      endif;
      lost_ids[a_retry[s].vc] := lost_ids[a_retry[s].vc] + 1;
    endif;
    s := (s + 1) % SEQ_SPACE;
  end;

  for v: vc_t do
    a_limit[v] := 0;
    a_charged[v] := 0;
  end;
  for s: seq_t do
    a_retry[s].used := false;
    undefine a_retry[s].vc;
    undefine a_retry[s].id;
    undefine a_retry[s].delivered;
  end;
  a_next := 0;
  a_oldest := 0;
  a_send := 0;
  a_mid_frame := false;
  undefine a_mid_id;
  undefine a_mid_vc;
  undefine a_mid_seq;
  a_fct_due := false;
end;

procedure clear_b();
begin
  b_expected := 0;
  b_receive := IDLE;
  undefine b_frame_vc;
  undefine b_frame_seq;
  b_nack_sent := false;
  b_ack_pending := false;
  undefine b_ack_seq;
  b_nack_pending := false;
  undefine b_nack_seq;
  for v: vc_t do
    b_count[v] := REGION_WORDS - b_held[v];
    b_fct_due[v] := false;
  end;
end;

-- Handshake entry, shared by both ends

procedure enter_run_a();
begin
  a_state := RUN;
  a_own_pending := false;
  a_request_turn := false;
  undefine a_answering;
  a_fct_due := true;
end;

procedure enter_run_b();
begin
  b_state := RUN;
  b_own_pending := false;
  b_request_turn := false;
  undefine b_answering;
  for v: vc_t do
    b_fct_due[v] := true;
  end;
end;

-- Frame freeing at A

procedure free_through(last: seq_t);
var
  s: seq_t;
begin
  s := a_oldest;
  while s != (last + 1) % SEQ_SPACE do
    assert a_retry[s].used "free of an empty retry slot";
    assert a_retry[s].delivered "frame freed before delivery";
    a_retry[s].used := false;
    undefine a_retry[s].vc;
    undefine a_retry[s].id;
    undefine a_retry[s].delivered;
    s := (s + 1) % SEQ_SPACE;
  end;
  a_oldest := s;
  if behind(a_send, a_oldest) > in_flight() then
    a_send := a_oldest;
  endif;
end;

-- NACK request at B, once per error

procedure frame_error();
begin
  if !b_nack_sent then
    b_nack_pending := true;
    b_nack_seq := b_expected;
    b_nack_sent := true;
  endif;
end;

procedure commit_frame(id: id_t);
var
  v: vc_t;
  skipped: id_t;
begin
  v := b_frame_vc;
  assert b_held[v] + cost(id) <= REGION_WORDS "credit overrun";
  b_held[v] := b_held[v] + cost(id);

  -- delivery order per VC, frames lost at a link restart may be missing
  skipped := (id + PACKET_IDS - next_delivery[v]) % PACKET_IDS;
  assert skipped <= lost_ids[v] "packet delivered out of order or twice";
  if lost_ids[v] > skipped then
    lost_ids[v] := lost_ids[v] - skipped - 1;
  else
    lost_ids[v] := 0;
  endif;
  next_delivery[v] := (id + 1) % PACKET_IDS;

  if a_retry[b_frame_seq].used then
    if a_retry[b_frame_seq].vc = v & a_retry[b_frame_seq].id = id then
      a_retry[b_frame_seq].delivered := true;
    endif;
  endif;

  -- a NACK still waiting asks for this frame, so it is withdrawn
  b_ack_pending := true;
  b_ack_seq := b_frame_seq;
  b_nack_pending := false;
  undefine b_nack_seq;
  b_nack_sent := false;
  b_expected := (b_expected + 1) % SEQ_SPACE;
end;

startstate
begin
  undefine a_to_b;
  undefine b_to_a;
  a_to_b.count := 0;
  b_to_a.count := 0;
  for v: vc_t do
    a_packet[v] := 0;
    next_delivery[v] := 0;
    b_held[v] := 0;
  end;
  a_oldest := 0;
  a_next := 0;
  clear_a();
  clear_b();
  for v: vc_t do
    lost_ids[v] := 0;
  end;
  a_state := REQUEST;
  b_state := REQUEST;
  a_own_pending := true;
  b_own_pending := true;
  a_request_turn := false;
  b_request_turn := false;
  a_restarts := 1;
  b_restarts := 1;
  undefine a_answering;
  undefine b_answering;
  settled := false;
end;

-- End A transmit

ruleset v: vc_t do
  rule "A starts a new frame"
    a_state = RUN & !a_mid_frame & a_send = a_next & in_flight() < WINDOW &
    available(v) >= cost(a_packet[v]) & a_to_b.count < CHANNEL_DEPTH
  ==>
  begin
    a_retry[a_next].used := true;
    a_retry[a_next].vc := v;
    a_retry[a_next].id := a_packet[v];
    a_retry[a_next].delivered := false;
    a_charged[v] := (a_charged[v] + cost(a_packet[v])) % CREDIT_SPACE;
    push(a_to_b, SOF, v, a_next, false);
    a_mid_frame := true;
    a_mid_id := a_packet[v];
    a_mid_vc := v;
    a_mid_seq := a_next;
    a_packet[v] := (a_packet[v] + 1) % PACKET_IDS;
    a_next := (a_next + 1) % SEQ_SPACE;
    a_send := a_next;
  end;
end;

rule "A resends a frame"
  a_state = RUN & !a_mid_frame & a_send != a_next & a_to_b.count < CHANNEL_DEPTH
==>
begin
  assert a_retry[a_send].used "resend of an empty slot";
  push(a_to_b, SOF, a_retry[a_send].vc, a_send, false);
  a_mid_frame := true;
  a_mid_id := a_retry[a_send].id;
  a_mid_vc := a_retry[a_send].vc;
  a_mid_seq := a_send;
  a_send := (a_send + 1) % SEQ_SPACE;
end;

rule "A ends the frame"
  a_mid_frame & a_to_b.count < CHANNEL_DEPTH
==>
begin
  push(a_to_b, EOF, a_mid_vc, a_mid_id, false);
  a_to_b.words[a_to_b.count - 1].sequence := a_mid_seq;
  a_mid_frame := false;
  undefine a_mid_id;
  undefine a_mid_vc;
  undefine a_mid_seq;
end;

rule "A retry timeout"
  a_state = RUN & in_flight() > 0 & a_send != a_oldest
==>
begin
  a_send := a_oldest;
end;

rule "A sends its own FCT"
  a_state = RUN & (a_fct_due | a_to_b.count = 0) & a_to_b.count < CHANNEL_DEPTH
==>
begin
  push(a_to_b, FCT, 0, 0, false);
  a_fct_due := false;
end;

-- An end in answer with its own request open sends answers and its own
-- request in turn, starting with an answer. The far end may have gone to run on
-- one of those answers, and it must still see the request.
rule "A sends a link restart word"
  a_state != RUN & a_to_b.count < CHANNEL_DEPTH
==>
begin
  if a_state = REQUEST | a_request_turn then
    push(a_to_b, RESTART, 0, a_restarts, false);
  else
    push(a_to_b, RESTART, 0, a_answering, true);
  endif;
  if a_state = ANSWER & a_own_pending then
    a_request_turn := !a_request_turn;
  endif;
end;

-- End A receive

rule "A receives a word"
  b_to_a.count > 0
==>
var
  word: word_t;
  distance: seq_t;
begin
  word := b_to_a.words[0];
  pop(b_to_a);

  if !word.bad then
    -- restart handshake
    if word.kind = RESTART & !word.answer then
      if a_state != ANSWER then
        clear_a();
        a_own_pending := a_state = REQUEST;
        a_state := ANSWER;
      endif;
      a_answering := word.number;
    elsif word.kind = RESTART then
      if a_state != RUN & (!a_own_pending | word.number = a_restarts) then
        enter_run_a();
      endif;
    elsif a_state = ANSWER & !a_own_pending then
      enter_run_a();
    endif;

    -- acknowledgements and credit
    if a_state = RUN & word.kind = ACK then
      distance := behind(word.number, a_oldest);
      if distance < in_flight() then
        free_through(word.number);
      else
        assert distance = SEQ_SPACE - 1 "ACK of a frame not in flight";
      endif;
    elsif a_state = RUN & word.kind = NACK then
      distance := behind(word.number, a_oldest);
      if distance <= in_flight() then
        if distance > 0 then
          free_through((word.number + SEQ_SPACE - 1) % SEQ_SPACE);
        endif;
        a_send := word.number;
      else
        assert distance = SEQ_SPACE - 1 "NACK of a frame not in flight";
      endif;
    elsif a_state = RUN & word.kind = FCT then
      a_limit[word.vc] := word.number;
    elsif word.kind = SOF | word.kind = EOF then
      error "frame word at the sender";
    endif;
  endif;
end;

-- End B transmit

rule "B sends a link restart word"
  b_state != RUN & b_to_a.count < CHANNEL_DEPTH
==>
begin
  if b_state = REQUEST | b_request_turn then
    push(b_to_a, RESTART, 0, b_restarts, false);
  else
    push(b_to_a, RESTART, 0, b_answering, true);
  endif;
  if b_state = ANSWER & b_own_pending then
    b_request_turn := !b_request_turn;
  endif;
end;

rule "B sends an ACK"
  b_state = RUN & b_ack_pending & b_to_a.count < CHANNEL_DEPTH
==>
begin
  push(b_to_a, ACK, 0, b_ack_seq, false);
  b_ack_pending := false;
  undefine b_ack_seq;
end;

rule "B sends a NACK"
  b_state = RUN & !b_ack_pending & b_nack_pending & b_to_a.count < CHANNEL_DEPTH
==>
begin
  push(b_to_a, NACK, 0, b_nack_seq, false);
  b_nack_pending := false;
  undefine b_nack_seq;
end;

ruleset v: vc_t do
  rule "B sends an FCT"
    b_state = RUN & !b_ack_pending & !b_nack_pending &
    (b_fct_due[v] | b_to_a.count = 0) & b_to_a.count < CHANNEL_DEPTH
  ==>
  begin
    push(b_to_a, FCT, v, b_count[v], false);
    b_fct_due[v] := false;
  end;
end;

-- End B receive

rule "B receives a word"
  a_to_b.count > 0
==>
var
  word: word_t;
  distance: seq_t;
begin
  word := a_to_b.words[0];
  pop(a_to_b);

  if word.bad then
    if b_state = RUN then
      if b_receive = IN_FRAME | word.kind = SOF then
        frame_error();
        b_receive := SKIP;
        undefine b_frame_vc;
        undefine b_frame_seq;
      endif;
    endif;
  else
    -- restart handshake
    if word.kind = RESTART & !word.answer then
      if b_state != ANSWER then
        clear_b();
        b_own_pending := b_state = REQUEST;
        b_state := ANSWER;
      endif;
      b_answering := word.number;
    elsif word.kind = RESTART then
      if b_state != RUN & (!b_own_pending | word.number = b_restarts) then
        enter_run_b();
      endif;
    elsif b_state = ANSWER & !b_own_pending then
      enter_run_b();
    endif;

    -- frames
    if b_state = RUN & word.kind = SOF then
      if b_receive = IN_FRAME then
        frame_error();
      endif;
      distance := behind(b_expected, word.number);
      if distance = 0 then
        b_receive := IN_FRAME;
        b_frame_vc := word.vc;
        b_frame_seq := word.number;
      elsif distance <= DUPLICATE_RANGE then
        b_ack_pending := true;
        b_ack_seq := (b_expected + SEQ_SPACE - 1) % SEQ_SPACE;
        b_receive := SKIP;
        undefine b_frame_vc;
        undefine b_frame_seq;
      else
        frame_error();
        b_receive := SKIP;
        undefine b_frame_vc;
        undefine b_frame_seq;
      endif;
    elsif b_state = RUN & word.kind = EOF then
      if b_receive = IN_FRAME & word.vc = b_frame_vc & word.sequence = b_frame_seq then
        commit_frame(word.number);
      elsif b_receive = IN_FRAME then
        frame_error();
      endif;
      b_receive := IDLE;
      undefine b_frame_vc;
      undefine b_frame_seq;
    elsif word.kind = ACK | word.kind = NACK then
      error "acknowledgement at the receiver";
    endif;
  endif;
end;

-- Host drains B

ruleset v: vc_t do
  rule "host reads a packet from B"
    b_held[v] > 0
  ==>
  begin
    b_count[v] := (b_count[v] + b_held[v]) % CREDIT_SPACE;
    b_held[v] := 0;
    b_fct_due[v] := true;
  end;
end;

-- Faults on the link

rule "word from A lost"
  a_to_b.count > 0
==>
begin
  pop(a_to_b);
end;

rule "word from B lost"
  b_to_a.count > 0
==>
begin
  pop(b_to_a);
end;

-- A damaged control word is ignored like a lost one, so only frame words are
-- damaged here
rule "word from A damaged"
  a_to_b.count > 0 & !a_to_b.words[0].bad &
  (a_to_b.words[0].kind = SOF | a_to_b.words[0].kind = EOF)
==>
begin
  a_to_b.words[0].bad := true;
  undefine a_to_b.words[0].vc;
  undefine a_to_b.words[0].number;
  undefine a_to_b.words[0].sequence;
  undefine a_to_b.words[0].answer;
end;

-- Restarts. The link reset bit reads 1 and ignores writes while the own
-- request is unanswered, so the restart count cannot wrap past a stale answer.

rule "A link reset"
  !settled & !a_own_pending
==>
begin
  clear_a();
  a_state := REQUEST;
  a_own_pending := true;
  a_request_turn := false;
  a_restarts := (a_restarts + 1) % RESTART_SPACE;
  undefine a_answering;
end;

rule "B link reset"
  !settled & !b_own_pending
==>
begin
  clear_b();
  b_state := REQUEST;
  b_own_pending := true;
  b_request_turn := false;
  b_restarts := (b_restarts + 1) % RESTART_SPACE;
  undefine b_answering;
end;

-- The restart count returns to 0 at rst_n and counts the restart that follows.
-- The PHY and lanes are reset too, so words in flight either way are lost.

rule "A power-on reset"
  !settled
==>
begin
  flush(a_to_b);
  flush(b_to_a);
  clear_a();
  a_state := REQUEST;
  a_own_pending := true;
  a_request_turn := false;
  a_restarts := 1;
  undefine a_answering;
end;

rule "B power-on reset"
  !settled
==>
begin
  flush(a_to_b);
  flush(b_to_a);
  for v: vc_t do
    b_held[v] := 0;
  end;
  clear_b();
  b_state := REQUEST;
  b_own_pending := true;
  b_request_turn := false;
  b_restarts := 1;
  undefine b_answering;
end;

rule "A lane restart"
  !settled
==>
begin
  flush(a_to_b);
  flush(b_to_a);
  a_mid_frame := false;
  undefine a_mid_id;
  undefine a_mid_vc;
  undefine a_mid_seq;
  a_send := a_oldest;
end;

rule "B lane restart"
  !settled
==>
begin
  flush(a_to_b);
  flush(b_to_a);
  b_receive := IDLE;
  undefine b_frame_vc;
  undefine b_frame_seq;
end;

-- Ghost end of resets

rule "resets stop"
  !settled
==>
begin
  settled := true;
end;

-- Properties

invariant "frames in flight within the window"
  in_flight() <= WINDOW;

invariant "request turn only in answer with the own request open"
  (a_request_turn -> a_state = ANSWER & a_own_pending) &
  (b_request_turn -> b_state = ANSWER & b_own_pending);

invariant "sender credit within the region"
  a_state != RUN | forall v: vc_t do available(v) <= REGION_WORDS end;

-- A reset leads back here from any state through a fresh handshake, so it would
-- hide a hang. The property therefore holds only after "resets stop", which can
-- fire in every state and disables every reset and lane restart, and every
-- reachable state must recover without one. Word loss and damage stay enabled,
-- because the search also takes the paths that lose nothing.
liveness "link returns to an idle, credited state without a reset"
  settled & a_state = RUN & b_state = RUN & in_flight() = 0 & !a_mid_frame &
  a_to_b.count = 0 & b_to_a.count = 0 &
  forall v: vc_t do b_held[v] = 0 & available(v) = REGION_WORDS end;
