const
  SLOTS: 3;
  IDS: 4;
  PRIOS: 2;
  SEQS: 2;
  RESERVE: 1;
  WINDOW: 3;
  LINK: 3;
  CTRL: 3;
  SHARE: 1;
  RESETS: 1;
  STRAYS: 1;
  SPURIOUS: 1;
  ABORTS: 1;

  -- known-bad variants, each of which must fail
  REPLAY_IN_ORDER: false;
  UNSYNCED_RETRY_IGNORED: false;
  STALE_LINK: false;

type
  slot_t: scalarset(SLOTS);
  slots_t: 0..SLOTS;
  id_t: 0..IDS-1;
  prio_t: 0..PRIOS-1;
  seq_t: 0..SEQS-1;
  epoch_t: 0..RESETS;

  packet_t: record
    prio: prio_t;
    seq: seq_t;
    epoch: epoch_t;
    abort: boolean;
  end;

  position_t: 0..SLOTS-1;

  queue_t: record
    len: slots_t;
    slot: array [position_t] of slot_t;
  end;

  link_kind_t: enum { packet, aborted };

  link_t: record
    kind: link_kind_t;
    id: id_t;
    slot: slot_t;
    packet: packet_t;
  end;

  ctrl_kind_t: enum { ack, retry };

  ctrl_t: record
    kind: ctrl_kind_t;
    id: id_t;
    slot: slot_t;
    packet: packet_t;
  end;

  slot_state_t: enum { free, queued, sent };
  egress_state_t: enum { running, sweeping };
  partner_state_t: enum { normal, stopped };

var
  -- egress
  e_state: egress_state_t;
  state: array [slot_t] of slot_state_t;
  content: array [slot_t] of packet_t;
  queue: array [prio_t] of queue_t;
  replay: queue_t;
  ring: array [id_t] of slot_t;
  ack_ptr: id_t;
  next_id: id_t;
  synced: boolean;

  -- ghost state for the checks
  outstanding: array [id_t] of boolean;
  accepted: array [slot_t] of boolean;
  source_seq: array [prio_t] of seq_t;
  epoch: epoch_t;

  -- links
  link: array [0..LINK-1] of link_t;
  link_len: 0..LINK;
  ctrl: array [0..CTRL-1] of ctrl_t;
  ctrl_len: 0..CTRL;

  -- link partner
  p_state: partner_state_t;
  p_resync: boolean;
  p_announce: boolean;
  p_epoch: epoch_t;
  p_expect: id_t;
  p_share: array [prio_t] of 0..SHARE;
  p_token: boolean;
  p_seq: array [prio_t] of seq_t;

  resets_left: 0..RESETS;
  strays_left: 0..STRAYS;
  spurious_left: 0..SPURIOUS;
  aborts_left: 0..ABORTS;

function window_size(): id_t;
begin
  return (next_id + IDS - ack_ptr) % IDS;
end;

function in_window(j: id_t): boolean;
begin
  return (j + IDS - ack_ptr) % IDS < window_size();
end;

function free_count(): slots_t;
var n: slots_t;
begin
  n := 0;
  for s: slot_t do
    if state[s] = free then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserve(p: prio_t): slots_t;
begin
  if p = 0 then
    return RESERVE;
  end;
  return 0;
end;

procedure push_back(var q: queue_t; s: slot_t);
begin
  assert q.len < SLOTS "queue overflow";
  q.slot[q.len] := s;
  q.len := q.len + 1;
end;

procedure push_front(var q: queue_t; s: slot_t);
var i: slots_t;
begin
  assert q.len < SLOTS "queue overflow";
  i := q.len;
  while i > 0 do
    q.slot[i] := q.slot[i - 1];
    i := i - 1;
  end;
  q.slot[0] := s;
  q.len := q.len + 1;
end;

procedure pop_front(var q: queue_t; var s: slot_t);
var i: slots_t;
begin
  s := q.slot[0];
  i := 0;
  while i + 1 < q.len do
    q.slot[i] := q.slot[i + 1];
    i := i + 1;
  end;
  undefine q.slot[q.len - 1];
  q.len := q.len - 1;
end;

procedure free_slot(s: slot_t);
begin
  state[s] := free;
  undefine content[s];
  undefine accepted[s];
end;

procedure send_ack(j: id_t; s: slot_t; pkt: packet_t);
begin
  assert ctrl_len < CTRL "control link overflow";
  ctrl[ctrl_len].kind := ack;
  ctrl[ctrl_len].id := j;
  ctrl[ctrl_len].slot := s;
  ctrl[ctrl_len].packet := pkt;
  ctrl_len := ctrl_len + 1;
end;

procedure send_retry(j: id_t);
begin
  assert ctrl_len < CTRL "control link overflow";
  ctrl[ctrl_len].kind := retry;
  ctrl[ctrl_len].id := j;
  ctrl_len := ctrl_len + 1;
end;

-- ack j: frees the oldest outstanding packet up to and including j
procedure egress_ack(j: id_t);
var i: id_t;
    t: slot_t;
    last: boolean;
begin
  if in_window(j) then
    assert outstanding[j] "ack taken for an ackID that is not outstanding";
    i := ack_ptr;
    last := false;
    while !last do
      t := ring[i];
      assert accepted[t] "ack frees a packet that the partner has not accepted";
      free_slot(t);
      undefine ring[i];
      outstanding[i] := false;
      last := i = j;
      i := (i + 1) % IDS;
    end;
    ack_ptr := (j + 1) % IDS;
    synced := true;
  else
    assert !outstanding[j] "ack ignored for an outstanding ackID";
  end;
end;

-- outstanding packets from ackID first on go back to their queues, oldest in front
procedure requeue(first: id_t);
var i: id_t;
    t: slot_t;
    last: boolean;
begin
  i := (next_id + IDS - 1) % IDS;
  last := false;
  while !last do
    t := ring[i];
    state[t] := queued;
    undefine accepted[t];
    if REPLAY_IN_ORDER then
      push_front(replay, t);
    else
      push_front(queue[content[t].prio], t);
    end;
    undefine ring[i];
    outstanding[i] := false;
    last := i = first;
    i := (i + IDS - 1) % IDS;
  end;
end;

-- retry j: j and later go back to their queues; until the first ack inside
-- the window after reset, every outstanding packet goes back and j is next
procedure egress_retry(j: id_t);
begin
  if ack_ptr = next_id then
    next_id := j;
    ack_ptr := j;
  elsif !synced & !UNSYNCED_RETRY_IGNORED then
    requeue(ack_ptr);
    next_id := j;
    ack_ptr := j;
  elsif in_window(j) then
    assert outstanding[j] "retry taken for an ackID that is not outstanding";
    requeue(j);
    next_id := j;
  else
    assert !outstanding[j] "retry ignored for an outstanding ackID";
  end;
end;

function queued_count(s: slot_t): 0..PRIOS*SLOTS+SLOTS;
var n: 0..PRIOS*SLOTS+SLOTS;
begin
  n := 0;
  for p: prio_t do
    for i: position_t do
      if i < queue[p].len then
        if queue[p].slot[i] = s then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: position_t do
    if i < replay.len then
      if replay.slot[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ring_count(s: slot_t): 0..IDS;
var n: 0..IDS;
begin
  n := 0;
  for j: id_t do
    if outstanding[j] then
      if ring[j] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued_with_prio(s: slot_t; p: prio_t): boolean;
begin
  if state[s] != queued then
    return false;
  end;
  return content[s].prio = p;
end;

startstate
begin
  e_state := running;
  for s: slot_t do
    state[s] := free;
    undefine content[s];
    undefine accepted[s];
  end;
  for p: prio_t do
    queue[p].len := 0;
    undefine queue[p].slot;
    source_seq[p] := 0;
    p_share[p] := 0;
    p_seq[p] := 0;
  end;
  replay.len := 0;
  undefine replay.slot;
  undefine ring;
  for j: id_t do
    outstanding[j] := false;
  end;
  ack_ptr := 0;
  next_id := 0;
  synced := false;
  epoch := 0;
  link_len := 0;
  undefine link;
  ctrl_len := 0;
  undefine ctrl;
  p_state := normal;
  p_resync := false;
  p_announce := false;
  p_epoch := 0;
  p_expect := 0;
  p_token := false;
  resets_left := RESETS;
  strays_left := STRAYS;
  spurious_left := SPURIOUS;
  aborts_left := ABORTS;
end;

-- crossbar delivers a packet into a free slot
ruleset s: slot_t; p: prio_t; a: boolean do
  rule "packet arrives"
    e_state = running & state[s] = free & free_count() > reserve(p) & (!a | aborts_left > 0)
  ==>
  begin
    if a then
      aborts_left := aborts_left - 1;
    end;
    state[s] := queued;
    content[s].prio := p;
    content[s].seq := source_seq[p];
    content[s].epoch := epoch;
    content[s].abort := a;
    if !a then
      source_seq[p] := (source_seq[p] + 1) % SEQS;
    end;
    push_back(queue[p], s);
  end;
end;

-- highest waiting priority goes first
rule "egress transmits"
  e_state = running & link_len < LINK & window_size() < WINDOW
  & (replay.len > 0 | exists p: prio_t do queue[p].len > 0 end)
==>
var s: slot_t;
    p: prio_t;
begin
  if replay.len > 0 then
    pop_front(replay, s);
  else
    p := PRIOS - 1;
    while queue[p].len = 0 do
      p := p - 1;
    end;
    pop_front(queue[p], s);
  end;
  link[link_len].id := next_id;
  link[link_len].packet := content[s];
  if content[s].abort then
    link[link_len].kind := aborted;
    free_slot(s);
  else
    link[link_len].kind := packet;
    link[link_len].slot := s;
    ring[next_id] := s;
    outstanding[next_id] := true;
    state[s] := sent;
    accepted[s] := false;
    next_id := (next_id + 1) % IDS;
  end;
  link_len := link_len + 1;
end;

rule "egress takes an ack or retry"
  ctrl_len > 0
==>
var m: ctrl_t;
begin
  m := ctrl[0];
  for i: 0..CTRL-2 do
    if i + 1 < ctrl_len then
      ctrl[i] := ctrl[i + 1];
    end;
  end;
  undefine ctrl[ctrl_len - 1];
  ctrl_len := ctrl_len - 1;
  if m.kind = ack then
    if in_window(m.id) then
      assert ring[m.id] = m.slot & content[m.slot] = m.packet "ack frees another packet than the one sent with its ackID";
    end;
    egress_ack(m.id);
  else
    -- the link layer restarts from the retry, so nothing it sent before reaches the partner
    if !STALE_LINK then
      link_len := 0;
      undefine link;
    end;
    p_state := normal;
    egress_retry(m.id);
  end;
end;

-- an ack or retry from nowhere, outside the window
ruleset j: id_t; k: ctrl_kind_t do
  rule "stray ack or retry"
    strays_left > 0 & !outstanding[j] & (k = ack | (ack_ptr != next_id & synced))
  ==>
  begin
    strays_left := strays_left - 1;
    if k = ack then
      egress_ack(j);
    else
      egress_retry(j);
    end;
  end;
end;

-- partner takes the next packet off the link; it may merge its ack into
-- the ack still waiting at the end of the control link
ruleset spurious: boolean; merge: boolean do
  rule "partner receives"
    link_len > 0 & ctrl_len < CTRL
    & (!spurious | (spurious_left > 0 & link[0].kind = packet
                    & link[0].id = p_expect & p_share[link[0].packet.prio] < SHARE))
    & (!merge | (!spurious & ctrl_len > 0 & ctrl[ctrl_len - 1].kind = ack
                 & link[0].kind = packet & link[0].id = p_expect))
  ==>
  var m: link_t;
      p: prio_t;
  begin
    m := link[0];
    for i: 0..LINK-2 do
      if i + 1 < link_len then
        link[i] := link[i + 1];
      end;
    end;
    undefine link[link_len - 1];
    link_len := link_len - 1;

    -- after a retry everything is discarded until the link layer restarts
    if p_state = stopped then
    elsif m.kind = aborted then
      if !p_resync then
        assert m.id = p_expect "aborted packet with an unexpected ackID";
      end;
    elsif m.id != p_expect then
      -- after a core reset the first packet with another ackID is answered by a retry naming the expected one
      if p_resync then
        send_retry(p_expect);
        p_state := stopped;
      else
        error "packet with an unexpected ackID";
      end;
    else
      p := m.packet.prio;
      if p_share[p] = SHARE | spurious then
        if spurious then
          spurious_left := spurious_left - 1;
        end;
        send_retry(m.id);
        p_state := stopped;
      else
        if m.packet.epoch = epoch then
          assert state[m.slot] = sent & content[m.slot] = m.packet "partner accepts a packet the egress does not hold as sent";
          accepted[m.slot] := true;
          p_resync := false;
        end;
        -- packets lost at a reset leave a gap in the order
        if m.packet.epoch != p_epoch then
          for q: prio_t do
            undefine p_seq[q];
          end;
          p_epoch := m.packet.epoch;
        end;
        if !isundefined(p_seq[p]) then
          assert m.packet.seq = p_seq[p] "priority order broken";
        end;
        p_seq[p] := (m.packet.seq + 1) % SEQS;
        p_share[p] := p_share[p] + 1;
        if p = PRIOS - 1 then
          p_token := true;
        end;
        if merge then
          ctrl[ctrl_len - 1].id := m.id;
          ctrl[ctrl_len - 1].slot := m.slot;
          ctrl[ctrl_len - 1].packet := m.packet;
        else
          send_ack(m.id, m.slot, m.packet);
        end;
        p_expect := (p_expect + 1) % IDS;
      end;
    end;
  end;
end;

-- priority 0 drains only after priority 1 got through (the R6 partner)
rule "partner drains priority 1"
  p_share[PRIOS - 1] > 0
==>
begin
  p_share[PRIOS - 1] := p_share[PRIOS - 1] - 1;
end;

rule "partner drains priority 0"
  p_share[0] > 0 & p_token
==>
begin
  p_share[0] := p_share[0] - 1;
  p_token := false;
end;

-- core reset of the fabric alone; the partner keeps its ackIDs and may or
-- may not resynchronise before the fabric sends again
ruleset announce: boolean do
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := epoch + 1;
  e_state := sweeping;
  for s: slot_t do
    free_slot(s);
  end;
  for p: prio_t do
    queue[p].len := 0;
    undefine queue[p].slot;
  end;
  replay.len := 0;
  undefine replay.slot;
  undefine ring;
  for j: id_t do
    outstanding[j] := false;
  end;
  ack_ptr := 0;
  next_id := 0;
  synced := false;
  p_resync := true;
  p_announce := announce;
end;
end;

-- a resynchronising retry on the partner's own account
rule "partner resynchronises"
  p_announce & p_state = normal & ctrl_len < CTRL
==>
begin
  send_retry(p_expect);
  p_announce := false;
  p_state := stopped;
end;

-- rx_ready stays low for the sweep, so nothing reaches the egress; every
-- packet, ack and retry from before the reset has arrived by its end
rule "route sweep ends"
  e_state = sweeping & ctrl_len = 0 & link_len = 0
==>
begin
  e_state := running;
end;

invariant "every slot has exactly one owner"
  forall s: slot_t do
    (state[s] = free & queued_count(s) = 0 & ring_count(s) = 0)
    | (state[s] = queued & queued_count(s) = 1 & ring_count(s) = 0)
    | (state[s] = sent & queued_count(s) = 0 & ring_count(s) = 1)
  end;

invariant "queued slot in the queue of its own priority"
  forall p: prio_t do
    forall i: position_t do
      i >= queue[p].len | queued_with_prio(queue[p].slot[i], p)
    end
  end;

invariant "outstanding ackIDs form the window"
  forall j: id_t do
    outstanding[j] = in_window(j)
  end;

invariant "window within its limit"
  window_size() <= WINDOW;

liveness "priority 1 gets through"
  forall s: slot_t do
    state[s] = free | content[s].prio = 0
  end;

liveness "egress drains"
  forall s: slot_t do
    state[s] = free
  end;
