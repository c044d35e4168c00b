-- Replay, ack/nak and credit messages

-- The ratio of sequence space to window is the design's 256 to 64.
const
  SEQ_MOD: 12;
  WINDOW: 3;
  PAYLOAD_MOD: 24;
  QUEUES: 1;
  POOL: 3;
  TOTAL_MOD: 4;
  FORWARD_DEPTH: 3;
  REVERSE_DEPTH: 2;

type
  seq_t: 0 .. SEQ_MOD - 1;
  slot_t: 0 .. WINDOW - 1;
  payload_t: 0 .. PAYLOAD_MOD - 1;
  queue_t: 0 .. QUEUES - 1;
  total_t: 0 .. TOTAL_MOD - 1;
  forward_count_t: 0 .. FORWARD_DEPTH;
  reverse_count_t: 0 .. REVERSE_DEPTH;

  flit_t: record
    seq: seq_t;
    payload: payload_t;
    queue: queue_t;
  end;

  ack_type_t: enum { ACK_NONE, ACK, NAK };

  header_t: record
    ack_type: ack_type_t;
    ack_seq: seq_t;
    total: array [queue_t] of total_t;
  end;

  slot_entry_t: record
    valid: boolean;
    seq: seq_t;
    payload: payload_t;
    queue: queue_t;
  end;

var
  -- transmitter at A
  nseq: seq_t;
  oseq: seq_t;
  send: seq_t;
  replaying: boolean;
  replay_start: seq_t;
  next_payload: payload_t;
  buffer: array [slot_t] of slot_entry_t;
  consumed: array [queue_t] of total_t;
  far_total: array [queue_t] of total_t;

  -- receiver at B
  eseq: seq_t;
  accepted_any: boolean;
  gap: boolean;
  nak_pending: boolean;
  naks_in_gap: 0 .. 2;
  expected_payload: payload_t;
  returned: array [queue_t] of total_t;

  -- lanes from A to B and from B to A
  forward: array [0 .. FORWARD_DEPTH - 1] of flit_t;
  forward_count: forward_count_t;
  reverse: array [0 .. REVERSE_DEPTH - 1] of header_t;
  reverse_count: reverse_count_t;

-- modular distances
function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function total_distance(first: total_t; last: total_t): total_t;
begin
  return (last + TOTAL_MOD - first) % TOTAL_MOD;
end;

function unacknowledged(): seq_t;
begin
  return distance(oseq, nseq);
end;

function available(q: queue_t): total_t;
begin
  return (POOL + far_total[q] + TOTAL_MOD - consumed[q]) % TOTAL_MOD;
end;

-- new flits that B has not accepted yet
function in_transit(q: queue_t): 0 .. WINDOW;
var count: 0 .. WINDOW;
begin
  count := 0;
  for s: slot_t do
    if buffer[s].valid then
      if buffer[s].queue = q & distance(eseq, buffer[s].seq) < distance(eseq, nseq) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function quiescent(): boolean;
begin
  return forward_count = 0
       & reverse_count = 0
       & oseq = nseq
       & !nak_pending
       & forall q: queue_t do far_total[q] = returned[q] end;
end;

-- lane queues
procedure push_flit(seq: seq_t; payload: payload_t; q: queue_t);
begin
  forward[forward_count].seq := seq;
  forward[forward_count].payload := payload;
  forward[forward_count].queue := q;
  forward_count := forward_count + 1;
end;

procedure pop_flit();
begin
  for i: 0 .. FORWARD_DEPTH - 2 do
    forward[i] := forward[i + 1];
  end;
  undefine forward[FORWARD_DEPTH - 1];
  forward_count := forward_count - 1;
end;

procedure pop_header();
begin
  for i: 0 .. REVERSE_DEPTH - 2 do
    reverse[i] := reverse[i + 1];
  end;
  undefine reverse[REVERSE_DEPTH - 1];
  reverse_count := reverse_count - 1;
end;

-- transmitter steps
procedure start_replay(point: seq_t);
begin
  send := point;
  replaying := true;
  replay_start := point;
end;

procedure acknowledge(upto: seq_t);
begin
  while oseq != upto do
    buffer[oseq % WINDOW].valid := false;
    oseq := (oseq + 1) % SEQ_MOD;
  end;
end;

-- receiver steps
procedure schedule_nak();
begin
  if !gap then
    gap := true;
    nak_pending := true;
  end;
end;

startstate "link up"
begin
  nseq := 0;
  oseq := 0;
  send := 0;
  replaying := false;
  undefine replay_start;
  next_payload := 0;
  for s: slot_t do
    undefine buffer[s];
    buffer[s].valid := false;
  end;
  for q: queue_t do
    consumed[q] := 0;
    far_total[q] := 0;
    returned[q] := 0;
  end;

  eseq := 0;
  accepted_any := false;
  gap := false;
  nak_pending := false;
  naks_in_gap := 0;
  expected_payload := 0;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
end;

-- new DATA flit from A
ruleset q: queue_t do
  rule "A sends a new flit"
    !replaying & unacknowledged() < WINDOW & available(q) > 0 & forward_count < FORWARD_DEPTH
  ==>
  var slot: slot_t;
  begin
    slot := nseq % WINDOW;
    assert "ownership: slot written while its flit is unacknowledged" !buffer[slot].valid;
    buffer[slot].valid := true;
    buffer[slot].seq := nseq;
    buffer[slot].payload := next_payload;
    buffer[slot].queue := q;

    push_flit(nseq, next_payload, q);
    consumed[q] := (consumed[q] + 1) % TOTAL_MOD;
    nseq := (nseq + 1) % SEQ_MOD;
    send := nseq;
    next_payload := (next_payload + 1) % PAYLOAD_MOD;
  end;
end;

-- A flit acknowledged during a replay is still sent again. Its slot keeps the
-- flit, because no new flit is written until the replay ends.
rule "A replays a flit"
  replaying & forward_count < FORWARD_DEPTH
==>
var slot: slot_t;
begin
  slot := send % WINDOW;
  assert "ownership: replay reads a slot that holds another flit" buffer[slot].seq = send;
  push_flit(send, buffer[slot].payload, buffer[slot].queue);
  send := (send + 1) % SEQ_MOD;
  if send = nseq then
    replaying := false;
    undefine replay_start;
  end;
end;

-- The timer may fire at any point while a flit is unacknowledged, which
-- covers every REPLAY_TIMEOUT, including values below the round trip.
rule "A replay timeout"
  oseq != nseq
==>
begin
  if replaying then
    cover "timeout during a replay" true;
  end;
  start_replay(oseq);
end;

-- header from B at A
rule "A takes a header that passes CRC"
  reverse_count > 0
==>
var header: header_t;
var offset: seq_t;
begin
  header := reverse[0];
  pop_header();

  -- credit totals
  for q: queue_t do
    if total_distance(far_total[q], header.total[q]) > POOL then
      error "credit total moved backwards";
    end;
    far_total[q] := header.total[q];
  end;

  -- ack or nak
  switch header.ack_type
  case ACK:
    offset := distance(oseq, header.ack_seq);
    if offset < unacknowledged() then
      acknowledge((header.ack_seq + 1) % SEQ_MOD);
    elsif offset = SEQ_MOD - 1 then
      cover "repeated ack" true;
    else
      error "ack outside the window";
    end;

  case NAK:
    offset := distance(oseq, header.ack_seq);
    if offset > unacknowledged() then
      error "nak outside the window";
    end;
    if replaying then
      if distance(replay_start, header.ack_seq) > WINDOW then
        error "nak before the replay start";
      end;
    end;

    acknowledge(header.ack_seq);
    if header.ack_seq = nseq then
      cover "nak with nothing to replay" true;
    elsif !replaying then
      start_replay(header.ack_seq);
    elsif header.ack_seq != replay_start then
      cover "nak later than the replay start" true;
      start_replay(header.ack_seq);
    elsif send = replay_start then
      cover "nak at the replay start ignored" true;
    else
      cover "nak at the replay start ignored after the start was sent again" true;
    end;

  case ACK_NONE:
  end;
end;

rule "A drops a header that fails CRC"
  reverse_count > 0
==>
begin
  pop_header();
end;

-- DATA flit from A at B
rule "B takes a flit that passes CRC"
  forward_count > 0
==>
var flit: flit_t;
var ahead: seq_t;
begin
  flit := forward[0];
  pop_flit();
  ahead := distance(eseq, flit.seq);

  -- The specification splits the sequence space in halves. Only a flit up to
  -- WINDOW - 1 ahead or WINDOW behind can arrive, so any other is an error.
  if ahead = 0 then
    assert "data: accepted payload differs from the one sent" flit.payload = expected_payload;
    expected_payload := (expected_payload + 1) % PAYLOAD_MOD;
    eseq := (eseq + 1) % SEQ_MOD;
    accepted_any := true;
    gap := false;
    nak_pending := false;
    naks_in_gap := 0;
    returned[flit.queue] := (returned[flit.queue] + 1) % TOTAL_MOD;
  elsif ahead < WINDOW then
    cover "flit ahead of the expected one dropped" true;
    schedule_nak();
  elsif ahead >= SEQ_MOD - WINDOW then
    cover "duplicate dropped" true;
  else
    error "flit outside the receive window";
  end;
end;

rule "B drops a DATA flit that fails CRC"
  forward_count > 0
==>
begin
  pop_flit();
  schedule_nak();
end;

-- A NOP carries no sequence number, so B sees only its CRC failure.
rule "B drops a NOP that fails CRC"
  !gap
==>
begin
  schedule_nak();
end;

-- header from B, with acks withheld by a script entry or not
ruleset withhold: boolean do
  rule "B sends a header"
    reverse_count < REVERSE_DEPTH & !(withhold & nak_pending)
  ==>
  begin
    if nak_pending then
      assert "bounded nak: second nak for one gap" naks_in_gap = 0;
      reverse[reverse_count].ack_type := NAK;
      reverse[reverse_count].ack_seq := eseq;
      nak_pending := false;
      naks_in_gap := naks_in_gap + 1;
    elsif accepted_any & !withhold then
      reverse[reverse_count].ack_type := ACK;
      reverse[reverse_count].ack_seq := (eseq + SEQ_MOD - 1) % SEQ_MOD;
    else
      reverse[reverse_count].ack_type := ACK_NONE;
    end;
    for q: queue_t do
      reverse[reverse_count].total[q] := returned[q];
    end;
    reverse_count := reverse_count + 1;
  end;
end;

-- windows
invariant "window: at most WINDOW flits unacknowledged"
  unacknowledged() <= WINDOW;

invariant "order: B expects a flit between OSEQ and NSEQ"
  distance(oseq, eseq) <= unacknowledged();

invariant "replay stays inside the replay buffer"
  replaying
    -> distance(send, nseq) <= WINDOW & distance(replay_start, nseq) <= WINDOW & send != nseq
    | send = nseq;

-- replay buffer
invariant "ownership: a slot is valid exactly while its flit is unacknowledged"
  forall s: slot_t do
    buffer[s].valid
      -> distance(oseq, buffer[s].seq) < unacknowledged() & buffer[s].seq % WINDOW = s
  end
  & forall k: 0 .. WINDOW - 1 do
    k < unacknowledged() -> buffer[(oseq + k) % SEQ_MOD % WINDOW].valid
  end;

-- naks
invariant "bounded nak: a nak waits only while its gap is open"
  nak_pending -> gap;

-- credits
invariant "credits: every credit is held in exactly one place"
  forall q: queue_t do
    available(q) + in_transit(q) + total_distance(far_total[q], returned[q]) = POOL
  end;

invariant "credits: available credits stay within the pool"
  forall q: queue_t do available(q) <= POOL end;

invariant "credits: every credit is back at quiescence"
  quiescent() -> forall q: queue_t do available(q) = POOL end;

-- progress
liveness "the link can always drain"
  quiescent();

cover "window of flits in flight" forward_count = FORWARD_DEPTH;
cover "window full" unacknowledged() = WINDOW;
cover "replay with the window full" replaying & unacknowledged() = WINDOW;
