-- Nak to replay transmit pipeline

-- Stages 1 to 5 are the registers that the specification's latency table
-- loads at edges 1 to 5: the replay buffer address register, the macro read
-- data register, the replay beat register at the hub, the header refresh and
-- CRC stage, and the fault injection and stripe register. The lane FIFO
-- write is edge 6.
const
  SEQ_MOD: 12;
  WINDOW: 3;
  BEATS: 8;
  STAGES: 5;
  READ_STAGE: 1;
  WRITE_STAGE: 1;
  NAK_BOUND: 8;
  MAX_AGE: 16;

type
  seq_t: 0 .. SEQ_MOD - 1;
  slot_t: 0 .. WINDOW - 1;
  beat_t: 0 .. BEATS - 1;
  position_t: 0 .. BEATS - 1;
  written_t: 0 .. BEATS;
  stage_t: 1 .. STAGES;
  age_t: 0 .. MAX_AGE;
  offset_t: 0 .. WINDOW;

  kind_t: enum { NOP, DATA, REPLAY };
  event_t: enum { QUIET, ACK_IN, NAK_IN, TIMEOUT };

  beat_record_t: record
    valid: boolean;
    kind: kind_t;
    seq: seq_t;
    beat: beat_t;
    first: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    seq: seq_t;
    written: written_t;
  end;

var
  -- sequence state
  nseq: seq_t;
  oseq: seq_t;
  send: seq_t;
  replaying: boolean;
  replay_start: seq_t;
  slots: array [slot_t] of slot_entry_t;
  header_wait: 0 .. BEATS - 1;

  -- builder
  position: position_t;
  flit_kind: kind_t;
  flit_seq: seq_t;
  flit_first: boolean;

  -- pipeline registers
  stage: array [stage_t] of beat_record_t;

  -- replay request and its latency
  request_pending: boolean;
  request_point: seq_t;
  request_age: age_t;
  boundary_age: age_t;
  fill_age: age_t;
  fill_boundary_age: age_t;
  stall_used: boolean;

  -- lane FIFO write side
  fifo_beat: beat_t;
  fifo_kind: kind_t;
  fifo_seq: seq_t;
  fifo_first_point: seq_t;
  last_new: seq_t;
  last_replay: seq_t;

-- modular distance
function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function unacknowledged(): seq_t;
begin
  return distance(oseq, nseq);
end;

function measuring(): boolean;
begin
  return request_pending | !isundefined(fill_age);
end;

procedure clear_stage(k: stage_t);
begin
  undefine stage[k];
  stage[k].valid := false;
end;

procedure age(var value: age_t);
begin
  if !isundefined(value) then
    assert "latency: counter overflow" value < MAX_AGE;
    value := value + 1;
  end;
end;

procedure acknowledge(upto: seq_t);
begin
  while oseq != upto do
    slots[oseq % WINDOW].valid := false;
    oseq := (oseq + 1) % SEQ_MOD;
  end;
end;

procedure request_replay(point: seq_t);
begin
  send := point;
  replaying := true;
  replay_start := point;
  if !request_pending then
    request_pending := true;
    request_age := 0;
  end;
  request_point := point;
end;

-- lane FIFO write and its checks
procedure fifo_write(b: beat_record_t);
begin
  assert "order: flit cut before its last beat" b.beat = fifo_beat;

  if b.beat = 0 then
    fifo_kind := b.kind;
    if b.kind = NOP then
      undefine fifo_seq;
    else
      fifo_seq := b.seq;
    end;
  else
    assert "order: beat of another flit inside a flit" b.kind = fifo_kind;
    if b.kind != NOP then
      assert "order: beat of another flit inside a flit" b.seq = fifo_seq;
    end;
  end;
  fifo_beat := (b.beat + 1) % BEATS;

  switch b.kind
  case DATA:
    undefine last_replay;
    if b.beat = 0 then
      if !isundefined(last_new) then
        assert "order: new flits out of order" b.seq = (last_new + 1) % SEQ_MOD;
      end;
      last_new := b.seq;
    end;

  case REPLAY:
    if b.beat = 0 then
      if b.first then
        assert "order: replay starts at another flit than requested" b.seq = fifo_first_point;
        undefine fifo_first_point;
      else
        assert "order: replayed flit out of order" !isundefined(last_replay);
        assert "order: replayed flit out of order" b.seq = (last_replay + 1) % SEQ_MOD;
      end;
      last_replay := b.seq;
    end;

    if b.first then
      assert "latency: first replayed beat later than the bound after the flit boundary" fill_boundary_age <= NAK_BOUND;
      if fill_age = fill_boundary_age then
        assert "latency: first replayed beat later than the bound after the nak" fill_age <= NAK_BOUND;
        cover "6 cycles from a nak at a flit boundary" fill_age = 6;
        cover "7 cycles from a nak at a flit boundary with a stall" fill_age = 7;
      else
        cover "13 cycles from a nak inside a flit" fill_age = 13;
        cover "14 cycles from a nak inside a flit with a stall" fill_age = 14;
      end;
      undefine fill_age;
      undefine fill_boundary_age;
    end;

  case NOP:
    undefine last_replay;
  end;
end;

startstate "link up"
begin
  nseq := 0;
  oseq := 0;
  send := 0;
  replaying := false;
  undefine replay_start;
  for s: slot_t do
    undefine slots[s];
    slots[s].valid := false;
  end;
  header_wait := 0;

  position := 0;
  undefine flit_kind;
  undefine flit_seq;
  undefine flit_first;

  for k: stage_t do
    clear_stage(k);
  end;

  request_pending := false;
  undefine request_point;
  undefine request_age;
  undefine boundary_age;
  undefine fill_age;
  undefine fill_boundary_age;
  stall_used := false;

  fifo_beat := 0;
  undefine fifo_kind;
  undefine fifo_seq;
  undefine fifo_first_point;
  undefine last_new;
  undefine last_replay;
end;

-- One rule is one core_clk edge. Its parameters are the inputs of the cycle
-- that the edge ends: a rate-matching stall, whether a new DATA flit may
-- start (window aside), and the header or timer event registered at the edge.
ruleset stall: boolean; offer: boolean; event: event_t; offset: offset_t do
  rule "core_clk edge"
    (!stall | !(measuring() & stall_used))
    & (event = QUIET | event = TIMEOUT -> offset = 0)
    & (event = ACK_IN -> header_wait = 0 & offset < unacknowledged())
    & (event = NAK_IN -> header_wait = 0 & offset <= unacknowledged())
    & (event = TIMEOUT -> unacknowledged() > 0)
  ==>
  var issue: beat_record_t;
  var slot: slot_t;
  var point: seq_t;
  begin
    age(request_age);
    age(boundary_age);
    age(fill_age);
    age(fill_boundary_age);

    -- write the stripe register into the lane FIFOs
    if stage[STAGES].valid then
      fifo_write(stage[STAGES]);
    end;

    -- replay buffer access through the address register
    assert "ownership: replay buffer read and write in one cycle"
      !(stage[READ_STAGE].valid & stage[READ_STAGE].kind = REPLAY
        & stage[WRITE_STAGE].valid & stage[WRITE_STAGE].kind = DATA);

    if stage[READ_STAGE].valid & stage[READ_STAGE].kind = REPLAY then
      slot := stage[READ_STAGE].seq % WINDOW;
      if isundefined(slots[slot].seq) then
        error "data: replay reads a beat that is not in the replay buffer";
      elsif slots[slot].seq != stage[READ_STAGE].seq | slots[slot].written <= stage[READ_STAGE].beat then
        error "data: replay reads a beat that is not in the replay buffer";
      end;
    end;

    if stage[WRITE_STAGE].valid & stage[WRITE_STAGE].kind = DATA then
      slot := stage[WRITE_STAGE].seq % WINDOW;
      assert "ownership: beat written into a slot owned by another flit" slots[slot].seq = stage[WRITE_STAGE].seq;
      assert "ownership: beats written out of order" slots[slot].written = stage[WRITE_STAGE].beat;
      slots[slot].written := slots[slot].written + 1;
    end;

    -- advance the pipeline
    for k := STAGES to 2 by -1 do
      stage[k] := stage[k - 1];
    end;
    clear_stage(1);

    -- A stall holds the builder only. Beats already issued move on, because
    -- their FIFO room was counted when they were issued.
    if stall then
      if measuring() then
        stall_used := true;
      end;
    else
      if position = 0 then
        -- flit start decision, which sees a nak registered at the previous edge
        flit_first := false;
        if replaying then
          flit_kind := REPLAY;
          flit_seq := send;
          send := (send + 1) % SEQ_MOD;
          if send = nseq then
            replaying := false;
            undefine replay_start;
          end;
          if request_pending then
            flit_first := true;
            fifo_first_point := request_point;
            fill_age := request_age;
            fill_boundary_age := boundary_age;
            request_pending := false;
            undefine request_point;
            undefine request_age;
            undefine boundary_age;
          end;
        elsif offer & unacknowledged() < WINDOW then
          flit_kind := DATA;
          flit_seq := nseq;
          slot := nseq % WINDOW;
          assert "ownership: slot taken while its flit is unacknowledged" !slots[slot].valid;
          slots[slot].valid := true;
          slots[slot].seq := nseq;
          slots[slot].written := 0;
          nseq := (nseq + 1) % SEQ_MOD;
        else
          flit_kind := NOP;
          undefine flit_seq;
        end;
      end;

      issue.valid := true;
      issue.kind := flit_kind;
      if flit_kind = NOP then
        undefine issue.seq;
      else
        issue.seq := flit_seq;
      end;
      issue.beat := position;
      issue.first := flit_first & position = 0;
      stage[1] := issue;

      position := (position + 1) % BEATS;
      if position = 0 then
        undefine flit_kind;
        undefine flit_seq;
        undefine flit_first;
      end;
    end;

    -- header or timer event registered at this edge
    if header_wait > 0 then
      header_wait := header_wait - 1;
    end;

    switch event
    case ACK_IN:
      header_wait := BEATS - 1;
      acknowledge((oseq + offset + 1) % SEQ_MOD);

    case NAK_IN:
      header_wait := BEATS - 1;
      point := (oseq + offset) % SEQ_MOD;
      acknowledge(point);
      if point = nseq then
        cover "nak with nothing to replay" true;
      elsif !replaying then
        request_replay(point);
      elsif point != replay_start then
        if !isundefined(fill_age) then
          cover "nak later than the replay start during the replay fill" true;
        end;
        request_replay(point);
      else
        if !isundefined(fill_age) then
          cover "nak at the replay start ignored during the replay fill" true;
        end;
      end;

    case TIMEOUT:
      request_replay(oseq);

    case QUIET:
    end;

    -- latency from the flit boundary at which the builder can take the request
    if request_pending & isundefined(boundary_age) & position = 0 then
      boundary_age := 0;
    end;

    if !measuring() then
      stall_used := false;
    end;
  end;
end;

invariant "window: at most WINDOW flits unacknowledged"
  unacknowledged() <= WINDOW;

invariant "replay stays inside the replay buffer"
  replaying
    -> distance(send, nseq) <= WINDOW & distance(replay_start, nseq) <= WINDOW & send != nseq
    | send = nseq;

invariant "ownership: a slot is valid exactly while its flit is unacknowledged"
  forall s: slot_t do
    slots[s].valid
      -> distance(oseq, slots[s].seq) < unacknowledged() & slots[s].seq % WINDOW = s
  end
  & forall k: 0 .. WINDOW - 1 do
    k < unacknowledged() -> slots[(oseq + k) % SEQ_MOD % WINDOW].valid
  end;

invariant "a pending request belongs to a replay"
  request_pending -> replaying;

cover "replay from the flit being built" 
  stage[1].valid & stage[1].kind = REPLAY & stage[2].valid & stage[2].kind = DATA & stage[1].seq = stage[2].seq;
