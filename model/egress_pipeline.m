const
  SLOTS: 3;
  IDS: 4;
  PRIOS: 2;
  WORDS: 2;
  DEPTH: 2;
  RESP: 2;
  SEQS: 2;
  RESERVE: 1;
  ABORTS: 1;
  STRAYS: false;
  RESYNCS: false;
  -- the partner starts with any expected ackID, as after a core reset of the fabric alone
  UNSYNCED_START: false;
  DRAIN: 40;

  -- decisions the model forced; each false setting fails
  BLOCK_ON_RETRY_INPUT: true;
  RESYNC_TO_SAME_IS_NOOP: true;
  RETRY_WAITS_FOR_RELEASE: true;
  UNSYNCED_RETRY_IGNORED: false;
  UNSYNCED_ONE_AT_A_TIME: true;

  -- control choices: none, one message, ack with retry, stray ack, stray retry, resync
  CTL_NONE: 0;
  CTL_ONE: 1;
  CTL_TWO: 2;
  CTL_STRAY_ACK: 3;
  CTL_STRAY_RETRY: CTL_STRAY_ACK + IDS;
  CTL_RESYNC: CTL_STRAY_RETRY + IDS;
  CTL_LAST: CTL_RESYNC + IDS - 1;

  -- partner answers to a packet
  RETRY: 0;
  ACCEPT: 1;
  COALESCE: 2;

type
  slot_t: scalarset(SLOTS);
  slots_t: 0..SLOTS;
  id_t: 0..IDS-1;
  prio_t: 0..PRIOS-1;
  word_t: 0..WORDS-1;
  len_t: 1..WORDS;
  seq_t: 0..SEQS-1;
  depth_t: 0..DEPTH;
  ctl_t: 0..CTL_LAST;
  answer_t: RETRY..COALESCE;

  tag_t: record
    prio: prio_t;
    seq: seq_t;
    len: len_t;
  end;

  txword_t: record
    tag: tag_t;
    idx: word_t;
    sop: boolean;
    eop: boolean;
    abort: boolean;
    id: id_t;
  end;

  desc_t: record
    count: len_t;
    abort: boolean;
    tag: tag_t;
  end;

  read_t: record
    valid: boolean;
    slot: slot_t;
    idx: word_t;
    sop: boolean;
    eop: boolean;
    abort: boolean;
    id: id_t;
  end;

  capture_t: record
    valid: boolean;
    w: txword_t;
  end;

  list_t: record
    nonempty: boolean;
    head: slot_t;
    tail: slot_t;
  end;

  control_t: record
    valid: boolean;
    id: id_t;
  end;

  egress_t: record
    ack_q: control_t;
    retry_q: control_t;
    free: array [slot_t] of boolean;
    desc: array [slot_t] of desc_t;
    sram: array [slot_t] of array [word_t] of tag_t;
    link: array [slot_t] of slot_t;
    list: array [prio_t] of list_t;
    wr_active: boolean;
    wr_slot: slot_t;
    wr_count: word_t;
    rd_active: boolean;
    rd_slot: slot_t;
    rd_word: word_t;
    read: read_t;
    capture: capture_t;
    fifo: array [0..DEPTH-1] of txword_t;
    fifo_count: depth_t;
    tx_valid: boolean;
    tx: txword_t;
    tx_mid: boolean;
    ring: array [id_t] of slot_t;
    rel_ptr: id_t;
    ack_ptr: id_t;
    done_id: id_t;
    next_fetch: id_t;
    synced: boolean;
    retry_pending: boolean;
    retry_from: id_t;
    retry_to: id_t;
    walk_active: boolean;
    walk_rd: boolean;
    walk_ptr: id_t;
    walk_end: id_t;
    requeue_valid: boolean;
    requeue_slot: slot_t;
    abort_hold: boolean;
    abort_slot: slot_t;
    free_valid: boolean;
    free_slot: slot_t;
  end;

  resp_kind_t: enum { ack, retry };

  resp_t: record
    kind: resp_kind_t;
    id: id_t;
  end;

  crossbar_t: record
    mid: boolean;
    tag: tag_t;
    words: len_t;
    abort: boolean;
    seq: array [prio_t] of seq_t;
    aborts_left: 0..ABORTS;
  end;

  partner_t: record
    mid: boolean;
    discard: boolean;
    tag: tag_t;
    idx: word_t;
    id: id_t;
    expect: id_t;
    stopped: boolean;
    resync_due: boolean;
    resp: array [0..RESP-1] of resp_t;
    resp_len: 0..RESP;
    seq: array [prio_t] of seq_t;
    acc: array [id_t] of tag_t;
  end;

var
  e: egress_t;
  xbar: crossbar_t;
  partner: partner_t;

function inc(j: id_t): id_t;
begin
  return (j + 1) % IDS;
end;

function dec(j: id_t): id_t;
begin
  return (j + IDS - 1) % IDS;
end;

-- a - b modulo the ackID space
function dist(a: id_t; b: id_t): id_t;
begin
  return (a + IDS - b) % IDS;
end;

function free_count(): slots_t;
var n: slots_t;
begin
  n := 0;
  for s: slot_t do
    if e.free[s] then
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

function win_end(): id_t;
begin
  if e.retry_pending then
    return e.retry_from;
  end;
  return e.done_id;
end;

-- ack pointer after the ack now in the input register
function ack_after(): id_t;
begin
  if e.ack_q.valid then
    if dist(e.ack_q.id, e.ack_ptr) < dist(win_end(), e.ack_ptr) then
      return inc(e.ack_q.id);
    end;
  end;
  return e.ack_ptr;
end;

-- priority lists, updated as the RTL does it: all from the old state, with
-- at most a pop or a push at the front, and a push at the back
procedure lists(var o: egress_t; pop: boolean; top: prio_t;
                front: boolean; front_slot: slot_t; front_prio: prio_t;
                back: boolean; back_slot: slot_t; back_prio: prio_t);
var single: boolean;
    pop_q: boolean;
    front_q: boolean;
    back_q: boolean;
begin
  for q: prio_t do
    pop_q := pop & top = q;
    front_q := front & front_prio = q;
    back_q := back & back_prio = q;
    single := o.list[q].nonempty & o.list[q].head = o.list[q].tail;
    e.list[q].nonempty := front_q | back_q | (o.list[q].nonempty & !(pop_q & single));
    if front_q then
      e.list[q].head := front_slot;
    elsif pop_q & !single then
      e.list[q].head := o.link[o.list[q].head];
    elsif (pop_q | !o.list[q].nonempty) & back_q then
      e.list[q].head := back_slot;
    end;
    if back_q then
      e.list[q].tail := back_slot;
    elsif front_q & !o.list[q].nonempty then
      e.list[q].tail := front_slot;
    end;
    if front_q then
      if o.list[q].nonempty then
        e.link[front_slot] := o.list[q].head;
      elsif back_q then
        e.link[front_slot] := back_slot;
      end;
    end;
    if back_q & o.list[q].nonempty & !(pop_q & single) then
      e.link[o.list[q].tail] := back_slot;
    end;
    if pop_q then
      undefine e.link[o.list[q].head];
    end;
    if !e.list[q].nonempty then
      undefine e.list[q].head;
      undefine e.list[q].tail;
    end;
  end;
end;

procedure fifo_push(w: txword_t);
begin
  assert e.fifo_count < DEPTH "transmit FIFO overflow";
  e.fifo[e.fifo_count] := w;
  e.fifo_count := e.fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < e.fifo_count then
      e.fifo[i] := e.fifo[i + 1];
    end;
  end;
  undefine e.fifo[e.fifo_count - 1];
  e.fifo_count := e.fifo_count - 1;
end;

procedure resp_push(k: resp_kind_t; j: id_t);
begin
  assert partner.resp_len < RESP "response queue overflow";
  partner.resp[partner.resp_len].kind := k;
  partner.resp[partner.resp_len].id := j;
  partner.resp_len := partner.resp_len + 1;
end;

procedure resp_pop();
begin
  for i: 0..RESP-2 do
    if i + 1 < partner.resp_len then
      partner.resp[i] := partner.resp[i + 1];
    end;
  end;
  undefine partner.resp[partner.resp_len - 1];
  partner.resp_len := partner.resp_len - 1;
end;

-- link partner sees one word transferred
procedure partner_word(w: txword_t; answer: answer_t);
begin
  if w.sop then
    assert !partner.mid "header inside a packet";
    assert w.idx = 0 "header is not word 0 of its packet";
    partner.mid := true;
    partner.tag := w.tag;
    partner.idx := 0;
    partner.id := w.id;
    if !partner.stopped & !partner.resync_due then
      assert w.id = partner.expect "header with an unexpected ackID";
    end;
    partner.discard := w.id != partner.expect;
  else
    assert partner.mid "word outside a packet";
    assert w.tag = partner.tag & w.idx = partner.idx + 1 "word of another packet or out of order";
    partner.idx := w.idx;
  end;
  assert w.eop = (w.idx = w.tag.len - 1) "end of packet at the wrong word";
  if w.eop then
    partner.mid := false;
    if w.abort then
      -- link layer drops it
    elsif partner.discard then
      -- stopped after a retry, waiting for the retried ackID; after a core
      -- reset the first packet with another ackID is answered by a retry
      if !partner.stopped & partner.resync_due then
        resp_push(retry, partner.expect);
        partner.stopped := true;
      end;
    elsif answer != RETRY then
      assert isundefined(partner.acc[partner.id].prio) "ackID accepted twice";
      assert partner.tag.seq = partner.seq[partner.tag.prio] "priority order broken";
      partner.seq[partner.tag.prio] := (partner.tag.seq + 1) % SEQS;
      partner.acc[partner.id] := partner.tag;
      if answer = COALESCE then
        partner.resp[partner.resp_len - 1].id := partner.id;
      else
        resp_push(ack, partner.id);
      end;
      partner.expect := inc(partner.expect);
      partner.stopped := false;
      partner.resync_due := false;
    else
      resp_push(retry, partner.id);
      partner.stopped := true;
    end;
    undefine partner.tag;
    undefine partner.idx;
    undefine partner.id;
    undefine partner.discard;
  end;
end;

procedure clock(x: 0..5; var alloc: slot_t; abort: boolean; ready: boolean; answer: answer_t; ctl: ctl_t);
var o: egress_t;
    in_valid: boolean;
    in_sop: boolean;
    in_eop: boolean;
    in_slot: slot_t;
    in_idx: word_t;
    in_tag: tag_t;
    in_abort: boolean;
    ack1: id_t;
    wend: id_t;
    empty: boolean;
    in_window: boolean;
    ack_inside: boolean;
    unsynced: boolean;
    resync: boolean;
    target: id_t;
    effect: boolean;
    queues_empty: boolean;
    start: boolean;
    take: boolean;
    top: prio_t;
    room: boolean;
    bypass: boolean;
    read: boolean;
    writing: boolean;
    avail: len_t;
    fetched: boolean;
    fw: txword_t;
    fslot: slot_t;
    abort_free: boolean;
    fill: boolean;
    fill_word: txword_t;
    block: boolean;
    tx_free: boolean;
    transfer: boolean;
    load: boolean;
    from_fifo: boolean;
    head_word: txword_t;
    walk_push: boolean;
    walk_slot: slot_t;
    push_back: boolean;
    t: slot_t;
begin
  o := e;

  -- crossbar word
  in_valid := x != 0;
  in_sop := x >= 1 & x <= 4;
  if in_sop then
    in_tag.prio := (x - 1) / 2;
    in_tag.len := (x - 1) % 2 + 1;
    in_tag.seq := xbar.seq[in_tag.prio];
    in_eop := in_tag.len = 1;
    in_abort := abort;
    in_slot := alloc;
    in_idx := 0;
  elsif in_valid then
    in_tag := xbar.tag;
    in_idx := xbar.words;
    in_eop := in_idx = in_tag.len - 1;
    in_abort := xbar.abort;
    in_slot := o.wr_slot;
  end;

  -- ack and retry registered last cycle
  wend := win_end();
  ack1 := ack_after();
  empty := ack1 = wend;
  in_window := o.retry_q.valid & dist(o.retry_q.id, ack1) < dist(wend, ack1);
  ack_inside := o.ack_q.valid & dist(o.ack_q.id, o.ack_ptr) < dist(wend, o.ack_ptr);
  unsynced := !o.synced & !ack_inside & !UNSYNCED_RETRY_IGNORED;
  resync := o.retry_q.valid & (empty | unsynced);
  if o.retry_pending then
    target := o.retry_to;
  else
    target := o.done_id;
  end;
  if RESYNC_TO_SAME_IS_NOOP & o.retry_q.valid & empty & o.retry_q.id = target then
    resync := false;
  end;
  if ack_inside then
    e.synced := true;
  end;
  e.ack_ptr := ack1;
  if in_window | resync then
    e.retry_pending := true;
    e.retry_to := o.retry_q.id;
    if resync then
      e.retry_from := ack1;
    else
      e.retry_from := o.retry_q.id;
    end;
  end;

  -- retry takes effect between packets, with nothing left to free
  effect := o.retry_pending & !o.tx_mid & (o.rel_ptr = o.ack_ptr | !RETRY_WAITS_FOR_RELEASE)
            & !o.walk_active & !o.retry_q.valid;
  if effect then
    e.retry_pending := false;
    undefine e.retry_from;
    undefine e.retry_to;
    e.walk_active := true;
    e.walk_rd := o.rd_active;
    e.walk_ptr := o.next_fetch;
    e.walk_end := o.retry_from;
    e.next_fetch := o.retry_to;
    e.done_id := o.retry_to;
    if o.retry_from != o.retry_to then
      e.ack_ptr := o.retry_to;
      e.rel_ptr := o.retry_to;
    end;
  end;

  -- fetch start
  queues_empty := !o.list[0].nonempty & !o.list[1].nonempty;
  start := !o.rd_active & !o.retry_pending & !o.walk_active & !queues_empty;
  take := in_sop & !o.rd_active & !o.retry_pending & !o.walk_active & queues_empty;
  if o.list[1].nonempty then
    top := 1;
  else
    top := 0;
  end;

  -- fetch one word, from the crossbar input or from the array
  room := o.fifo_count + (o.read.valid ? 1 : 0) + (o.capture.valid ? 1 : 0) < DEPTH;
  bypass := !effect & room & !o.read.valid & !o.capture.valid & in_valid
            & (take | (o.rd_active & !in_sop & o.rd_slot = in_slot & o.rd_word = in_idx));
  writing := o.wr_active & o.rd_active & o.wr_slot = o.rd_slot;
  if o.rd_active then
    if writing then
      avail := o.wr_count;
    else
      avail := o.desc[o.rd_slot].count;
    end;
  end;
  read := !effect & !in_valid & o.rd_active & room & o.rd_word < avail;
  fetched := bypass | read;

  if bypass then
    fw.tag := in_tag;
    fw.idx := in_idx;
    fw.sop := in_sop;
    fw.eop := in_eop;
    if in_eop then
      fw.abort := in_abort;
    end;
    if in_sop then
      fw.id := o.next_fetch;
    end;
    fslot := in_slot;
  end;
  if read then
    fw.idx := o.rd_word;
    fw.sop := o.rd_word = 0;
    fw.eop := !writing & o.rd_word = o.desc[o.rd_slot].count - 1;
    if fw.eop then
      fw.abort := o.desc[o.rd_slot].abort;
    end;
    if fw.sop then
      fw.id := o.next_fetch;
    end;
    fslot := o.rd_slot;
    undefine e.read;
    e.read.valid := true;
    e.read.slot := o.rd_slot;
    e.read.idx := fw.idx;
    e.read.sop := fw.sop;
    e.read.eop := fw.eop;
    if fw.eop then
      e.read.abort := fw.abort;
    end;
    if fw.sop then
      e.read.id := fw.id;
    end;
  else
    undefine e.read;
    e.read.valid := false;
  end;

  abort_free := false;
  if effect then
    e.rd_active := false;
  elsif start then
    e.rd_active := true;
    e.rd_slot := o.list[top].head;
    e.rd_word := 0;
  elsif take & !(bypass & in_eop) then
    e.rd_active := true;
    e.rd_slot := alloc;
    e.rd_word := bypass ? 1 : 0;
  elsif fetched & fw.eop then
    e.rd_active := false;
  elsif fetched then
    e.rd_word := o.rd_word + 1;
  end;
  if fetched & fw.eop then
    if fw.abort then
      abort_free := true;
    else
      e.ring[o.next_fetch] := fslot;
      e.next_fetch := inc(o.next_fetch);
    end;
  end;
  if !e.rd_active & !e.walk_rd then
    undefine e.rd_slot;
    undefine e.rd_word;
  end;

  -- array read data captured at the pins
  if o.read.valid & !effect then
    undefine e.capture;
    e.capture.valid := true;
    e.capture.w.tag := o.sram[o.read.slot][o.read.idx];
    e.capture.w.idx := o.read.idx;
    e.capture.w.sop := o.read.sop;
    e.capture.w.eop := o.read.eop;
    if o.read.eop then
      e.capture.w.abort := o.read.abort;
    end;
    if o.read.sop then
      e.capture.w.id := o.read.id;
    end;
  else
    undefine e.capture;
    e.capture.valid := false;
  end;

  -- transmit FIFO and output register
  fill := !effect & (o.capture.valid | bypass);
  if o.capture.valid then
    fill_word := o.capture.w;
  elsif bypass then
    fill_word := fw;
  end;
  block := o.retry_pending | o.walk_active | (o.retry_q.valid & BLOCK_ON_RETRY_INPUT)
           | (UNSYNCED_ONE_AT_A_TIME & !o.synced & (o.tx_mid | o.done_id != o.ack_ptr));
  tx_free := !o.tx_valid | ready;
  transfer := o.tx_valid & ready;
  from_fifo := o.fifo_count > 0;
  if from_fifo then
    head_word := o.fifo[0];
  elsif fill then
    head_word := fill_word;
  end;
  load := !effect & tx_free & (from_fifo | fill) & !(head_word.sop & block);
  if load then
    e.tx_valid := true;
    e.tx := head_word;
    if from_fifo then
      fifo_pop();
      if fill then
        fifo_push(fill_word);
      end;
    end;
  else
    if tx_free then
      e.tx_valid := false;
      undefine e.tx;
    end;
    if fill then
      fifo_push(fill_word);
    end;
  end;
  if effect then
    e.fifo_count := 0;
    undefine e.fifo;
  end;
  if load & head_word.sop then
    e.tx_mid := true;
  elsif transfer & o.tx.eop then
    e.tx_mid := false;
  end;
  if transfer & o.tx.eop & !o.tx.abort then
    e.done_id := inc(o.done_id);
  end;
  if transfer then
    partner_word(o.tx, answer);
  end;

  -- requeue walk, newest first
  walk_push := false;
  if o.walk_active then
    if o.walk_rd then
      walk_push := true;
      walk_slot := o.rd_slot;
      e.walk_rd := false;
    elsif o.walk_ptr != o.walk_end then
      walk_push := true;
      walk_slot := o.ring[dec(o.walk_ptr)];
      undefine e.ring[dec(o.walk_ptr)];
      e.walk_ptr := dec(o.walk_ptr);
    else
      e.walk_active := false;
      undefine e.walk_ptr;
      undefine e.walk_end;
    end;
  end;
  e.requeue_valid := walk_push;
  if walk_push then
    e.requeue_slot := walk_slot;
  else
    undefine e.requeue_slot;
  end;
  if !e.rd_active & !e.walk_rd then
    undefine e.rd_slot;
    undefine e.rd_word;
  end;

  -- priority lists; the walk's push arrives a cycle after its ring read
  push_back := in_sop & !take;
  if o.requeue_valid then
    lists(o, start, top, true, o.requeue_slot, o.desc[o.requeue_slot].tag.prio, push_back, alloc, in_tag.prio);
  else
    lists(o, start, top, false, alloc, 0, push_back, alloc, in_tag.prio);
  end;

  -- array write and descriptors
  if in_valid then
    e.sram[in_slot][in_idx] := in_tag;
    if in_sop then
      e.free[alloc] := false;
      e.desc[alloc].tag := in_tag;
      e.wr_slot := alloc;
      e.wr_count := 1 % WORDS;
    else
      e.wr_count := (o.wr_count + 1) % WORDS;
    end;
    e.wr_active := !in_eop;
    if in_eop then
      e.desc[in_slot].count := in_idx + 1;
      e.desc[in_slot].abort := in_abort;
      undefine e.wr_slot;
      undefine e.wr_count;
    end;
  end;

  -- release: one slot a cycle, an aborted packet first
  e.abort_hold := abort_free;
  if abort_free then
    e.abort_slot := fslot;
  else
    undefine e.abort_slot;
  end;
  if o.abort_hold then
    e.free_valid := true;
    e.free_slot := o.abort_slot;
  elsif o.rel_ptr != o.ack_ptr then
    t := o.ring[o.rel_ptr];
    assert !isundefined(partner.acc[o.rel_ptr].prio) "slot freed for a packet the partner has not accepted";
    assert partner.acc[o.rel_ptr] = o.desc[t].tag "ack frees another packet than the one sent with its ackID";
    undefine partner.acc[o.rel_ptr];
    e.free_valid := true;
    e.free_slot := t;
    e.rel_ptr := inc(o.rel_ptr);
    undefine e.ring[o.rel_ptr];
  else
    e.free_valid := false;
    undefine e.free_slot;
  end;
  if o.free_valid then
    e.free[o.free_slot] := true;
    undefine e.desc[o.free_slot];
    undefine e.sram[o.free_slot];
  end;

  -- link control inputs into their registers
  undefine e.ack_q;
  undefine e.retry_q;
  e.ack_q.valid := false;
  e.retry_q.valid := false;
  if ctl = CTL_ONE | ctl = CTL_TWO then
    if partner.resp[0].kind = ack then
      e.ack_q.valid := true;
      e.ack_q.id := partner.resp[0].id;
    else
      e.retry_q.valid := true;
      e.retry_q.id := partner.resp[0].id;
    end;
    if ctl = CTL_TWO then
      e.retry_q.valid := true;
      e.retry_q.id := partner.resp[1].id;
      resp_pop();
    end;
    resp_pop();
  elsif ctl >= CTL_STRAY_ACK & ctl < CTL_STRAY_RETRY then
    e.ack_q.valid := true;
    e.ack_q.id := ctl - CTL_STRAY_ACK;
  elsif ctl >= CTL_STRAY_RETRY & ctl < CTL_RESYNC then
    e.retry_q.valid := true;
    e.retry_q.id := ctl - CTL_STRAY_RETRY;
  elsif ctl >= CTL_RESYNC then
    e.retry_q.valid := true;
    e.retry_q.id := ctl - CTL_RESYNC;
    partner.expect := ctl - CTL_RESYNC;
    partner.stopped := true;
  end;

  -- crossbar state
  -- an aborted packet takes no sequence number, so the order check skips it
  if in_sop then
    if abort then
      xbar.aborts_left := xbar.aborts_left - 1;
    else
      xbar.seq[in_tag.prio] := (in_tag.seq + 1) % SEQS;
    end;
    xbar.tag := in_tag;
    xbar.abort := abort;
  end;
  if in_valid & in_eop then
    xbar.mid := false;
    undefine xbar.abort;
    undefine xbar.tag;
    undefine xbar.words;
  elsif in_valid then
    xbar.mid := true;
    xbar.words := in_idx + 1;
  end;
end;

function ctl_ok(ctl: ctl_t): boolean;
var ack1: id_t;
    wend: id_t;
    j: id_t;
begin
  if ctl = CTL_NONE then
    return true;
  end;
  if ctl = CTL_ONE then
    return partner.resp_len >= 1;
  end;
  if ctl = CTL_TWO then
    return partner.resp_len >= 2 & partner.resp[0].kind = ack & partner.resp[1].kind = retry;
  end;
  -- strays and the resync need a quiet moment to be what they claim
  if e.retry_q.valid then
    return false;
  end;
  wend := win_end();
  ack1 := ack_after();
  if ctl < CTL_STRAY_RETRY then
    j := ctl - CTL_STRAY_ACK;
    return STRAYS & dist(j, ack1) > dist(wend, ack1);
  end;
  -- a retry with an empty window would be a resync
  if ctl < CTL_RESYNC then
    j := ctl - CTL_STRAY_RETRY;
    return STRAYS & e.synced & ack1 != wend & dist(j, ack1) > dist(wend, ack1);
  end;
  return RESYNCS & ack1 = wend & !e.retry_pending & !e.walk_active & partner.resp_len = 0 & !partner.mid;
end;

function xb_ok(x: 0..5; abort: boolean; ready: boolean; ctl: ctl_t): boolean;
begin
  if x = 0 then
    return !abort;
  end;
  if x <= 4 then
    if xbar.mid | free_count() <= reserve((x - 1) / 2) then
      return false;
    end;
    return !abort | xbar.aborts_left > 0;
  end;
  return xbar.mid & !abort;
end;

-- link partner: the answer is a choice only when a packet ends that it may
-- take; an ack may be merged into the ack waiting before it
function partner_ok(ready: boolean; answer: answer_t; ctl: ctl_t): boolean;
var decides: boolean;
begin
  if ctl >= CTL_RESYNC & ready then
    return false;
  end;
  if ready & e.tx_valid & partner.resync_due & !partner.stopped then
    if e.tx.eop & !e.tx.abort & ((e.tx.sop & e.tx.id != partner.expect) | (!e.tx.sop & partner.mid & partner.discard)) then
      return answer = ACCEPT & partner.resp_len < RESP;
    end;
  end;
  decides := false;
  if ready & e.tx_valid then
    if e.tx.eop & !e.tx.abort then
      if e.tx.sop then
        decides := !partner.stopped | e.tx.id = partner.expect;
      else
        decides := partner.mid & !partner.discard;
      end;
    end;
  end;
  if !decides then
    return answer = ACCEPT;
  end;
  if answer = COALESCE then
    return partner.resp_len > 0 & partner.resp[partner.resp_len - 1].kind = ack;
  end;
  return partner.resp_len < RESP;
end;

ruleset start: id_t do
startstate
begin
  undefine e;
  e.ack_q.valid := false;
  e.retry_q.valid := false;
  for s: slot_t do
    e.free[s] := true;
  end;
  for p: prio_t do
    e.list[p].nonempty := false;
    xbar.seq[p] := 0;
    partner.seq[p] := 0;
  end;
  e.wr_active := false;
  e.rd_active := false;
  e.read.valid := false;
  e.capture.valid := false;
  e.fifo_count := 0;
  e.tx_valid := false;
  e.tx_mid := false;
  e.rel_ptr := 0;
  e.ack_ptr := 0;
  e.done_id := 0;
  e.next_fetch := 0;
  e.synced := false;
  e.retry_pending := false;
  e.walk_active := false;
  e.walk_rd := false;
  e.requeue_valid := false;
  e.abort_hold := false;
  e.free_valid := false;

  xbar.mid := false;
  undefine xbar.tag;
  undefine xbar.words;
  undefine xbar.abort;
  xbar.aborts_left := ABORTS;

  partner.mid := false;
  undefine partner.discard;
  undefine partner.tag;
  undefine partner.idx;
  undefine partner.id;
  if UNSYNCED_START then
    partner.expect := start;
  else
    partner.expect := 0;
  end;
  partner.stopped := false;
  partner.resync_due := UNSYNCED_START;
  undefine partner.resp;
  partner.resp_len := 0;
  undefine partner.acc;
end;
end;

-- every free slot looks the same, so the header takes the first one found
ruleset x: 1..4; abort: boolean; ready: boolean; answer: answer_t; ctl: CTL_NONE..CTL_TWO do
  rule "cycle with a header"
    xb_ok(x, abort, ready, ctl) & partner_ok(ready, answer, ctl) & ctl_ok(ctl)
  ==>
  var alloc: slot_t;
  begin
    undefine alloc;
    for s: slot_t do
      if e.free[s] & isundefined(alloc) then
        alloc := s;
      end;
    end;
    clock(x, alloc, abort, ready, answer, ctl);
  end;
end;

ruleset x: 0..5; ready: boolean; answer: answer_t; ctl: CTL_NONE..CTL_TWO do
  rule "cycle"
    (x = 0 | x = 5) & xb_ok(x, false, ready, ctl) & partner_ok(ready, answer, ctl) & ctl_ok(ctl)
  ==>
  var alloc: slot_t;
  begin
    undefine alloc;
    clock(x, alloc, false, ready, answer, ctl);
  end;
end;

-- strays and the resync come in cycles without a crossbar word
ruleset ready: boolean; answer: answer_t; ctl: CTL_STRAY_ACK..CTL_LAST do
  rule "cycle with a stray ack or retry, or a resync"
    xb_ok(0, false, ready, ctl) & partner_ok(ready, answer, ctl) & ctl_ok(ctl)
  ==>
  var alloc: slot_t;
  begin
    undefine alloc;
    clock(0, alloc, false, ready, answer, ctl);
  end;
end;

-- deadlock: from every state a willing crossbar and partner empty the
-- egress within DRAIN cycles; the state is put back afterwards
function drained(): boolean;
begin
  return forall s: slot_t do e.free[s] end
         & !e.tx_valid & e.fifo_count = 0 & !e.read.valid & !e.capture.valid
         & !e.retry_pending & !e.walk_active & !e.requeue_valid & !e.abort_hold & !e.free_valid;
end;

rule "egress drains"
  true
==>
var saved_e: egress_t;
    saved_xbar: crossbar_t;
    saved_partner: partner_t;
    alloc: slot_t;
    n: 0..DRAIN;
    x: 0..5;
    ctl: ctl_t;
begin
  saved_e := e;
  saved_xbar := xbar;
  saved_partner := partner;
  undefine alloc;
  n := 0;
  while !drained() do
    assert n < DRAIN "egress does not drain";
    if xbar.mid then
      x := 5;
    else
      x := 0;
    end;
    if partner.resp_len > 0 then
      ctl := CTL_ONE;
    else
      ctl := CTL_NONE;
    end;
    if partner_ok(true, ACCEPT, ctl) then
      clock(x, alloc, false, true, ACCEPT, ctl);
    else
      clock(x, alloc, false, false, ACCEPT, ctl);
    end;
    n := n + 1;
  end;
  e := saved_e;
  xbar := saved_xbar;
  partner := saved_partner;
end;

-- ownership: every slot is in exactly one place
function places(s: slot_t): 0..10;
var n: 0..10;
    t: slot_t;
    k: slots_t;
    j: id_t;
begin
  n := 0;
  if e.free[s] then
    n := n + 1;
  end;
  for p: prio_t do
    if e.list[p].nonempty then
      t := e.list[p].head;
      k := 0;
      while k < SLOTS & !isundefined(t) do
        if t = s then
          n := n + 1;
        end;
        if t = e.list[p].tail then
          undefine t;
        else
          t := e.link[t];
        end;
        k := k + 1;
      end;
    end;
  end;
  if (e.rd_active | (e.walk_active & e.walk_rd)) & e.rd_slot = s then
    n := n + 1;
  end;
  j := e.rel_ptr;
  while j != e.next_fetch do
    if e.ring[j] = s then
      n := n + 1;
    end;
    j := inc(j);
  end;
  if e.walk_active then
    j := e.walk_end;
    while j != e.walk_ptr do
      if e.ring[j] = s then
        n := n + 1;
      end;
      j := inc(j);
    end;
  end;
  if e.requeue_valid & e.requeue_slot = s then
    n := n + 1;
  end;
  if e.abort_hold & e.abort_slot = s then
    n := n + 1;
  end;
  if e.free_valid & e.free_slot = s then
    n := n + 1;
  end;
  return n;
end;

function list_ends(p: prio_t): boolean;
var t: slot_t;
    k: slots_t;
begin
  t := e.list[p].head;
  k := 1;
  while true do
    if e.free[t] | e.desc[t].tag.prio != p then
      return false;
    end;
    if t = e.list[p].tail then
      return true;
    end;
    if k = SLOTS then
      return false;
    end;
    t := e.link[t];
    k := k + 1;
  end;
end;

invariant "every slot is in exactly one place"
  forall s: slot_t do
    places(s) = 1
  end;

invariant "priority lists end at their tail"
  forall p: prio_t do
    !e.list[p].nonempty | list_ends(p)
  end;

invariant "pointers in order"
  dist(e.ack_ptr, e.rel_ptr) <= dist(e.done_id, e.rel_ptr)
  & dist(e.done_id, e.rel_ptr) <= dist(e.next_fetch, e.rel_ptr)
  & dist(e.next_fetch, e.rel_ptr) <= SLOTS;

invariant "retry inside the window"
  !e.retry_pending | dist(e.retry_from, e.ack_ptr) <= dist(e.done_id, e.ack_ptr);
