-- ====================================================================
-- messages.m    record, segment and tag message protocol
-- ====================================================================

const
  SLOTS          : 2;
  ENGINES        : 2;
  GENERATIONS    : 3;
  RECORDS        : 3;
  FAULTS         : 1;
  IDENTITIES     : 2;
  QUEUE_DEPTH    : 1;
  FIFO_DEPTH     : 3;
  PARK_ENTRIES   : 2;
  PARK_UNITS     : 2;
  RECORD_UNITS   : 2;
  COUNT_LIMIT    : 8;

  -- Rules under test. The checked setting is all true. Each false
  -- setting reproduces one case of README.rst section 4.
  DISPATCH_WAITS_FOR_OPEN    : true;
  OPEN_AFTER_WAITING_SEGMENT : true;
  LAST_AFTER_OTHERS          : true;
  REOPEN_AFTER_LAST_OUT      : true;
  MESSAGE_SEQUENCE_CHECK     : true;
  IDENTITY_NOT_SEQ_LO        : true;
  IDENTITY_COUNT             : true;
  IDENTITY_PER_SLOT          : true;
  COUNT_BEFORE_NEXT_OPEN     : true;
  COMPLETE_AT_OR_ABOVE       : true;

type
  slot_t     : scalarset(SLOTS);
  engine_t   : scalarset(ENGINES);
  record_t   : 0..GENERATIONS-1;
  owner_t    : 0..GENERATIONS;
  -- Every record is opened with seq_lo 0, so only the identity tells two
  -- records of a slot apart. 1 is a foreign sequence number.
  seq_t      : 0..1;
  identity_t : 0..IDENTITIES-1;
  session_t  : 0..1;
  count_t    : 0..7;
  units_t    : 1..2;

  -- A = bytes [0,1), B = [1,2) ends the record, W = [0,2) overlaps both
  span_t     : enum { SPAN_A, SPAN_B, SPAN_W };
  fault_t    : enum { FAULT_NONE, FAULT_REJECT, FAULT_OVERLAP };
  message_kind_t : enum { MSG_J0, MSG_HASH, MSG_TAGREQ, MSG_REJECT };

  -- later: accepted while an OPEN was pending
  segment_t : record
    slot       : slot_t;
    session    : session_t;
    seq        : seq_t;
    owner      : owner_t;
    span       : span_t;
    retransmit : boolean;
    large      : boolean;
    oversized  : boolean;
    later      : boolean;
  end;

  -- identity and seq_lo as read at dispatch; uncounted marks a segment
  -- that owes HASH or REJECT and is not yet in the combiner's count
  context_t : record
    segment   : segment_t;
    reject    : boolean;
    failed    : boolean;
    report    : boolean;
    identity  : identity_t;
    seq_lo    : seq_t;
    uncounted : boolean;
  end;

  message_t : record
    kind     : message_kind_t;
    slot     : slot_t;
    identity : identity_t;
    seq_lo   : seq_t;
    owner    : owner_t;
    span     : span_t;
  end;

  parked_t : record
    slot       : slot_t;
    owner      : owner_t;
    span       : span_t;
    retransmit : boolean;
    units      : units_t;
    requested  : boolean;
  end;

  engine_state_t : record
    sd_valid    : boolean;
    sd          : segment_t;
    queue_count : 0..QUEUE_DEPTH;
    queue       : array [0..QUEUE_DEPTH-1] of context_t;
    fifo_count  : 0..FIFO_DEPTH;
    fifo        : array [0..FIFO_DEPTH-1] of message_t;
    park_count  : 0..PARK_ENTRIES;
    park        : array [0..PARK_ENTRIES-1] of parked_t;
  end;

  -- flops, record control and an abstract accumulator; owner is the
  -- scoreboard's record number, not a design field
  slot_state_t : record
    open        : boolean;
    failed      : boolean;
    done        : boolean;
    tag_pending : boolean;
    seq_lo      : seq_t;
    identity    : identity_t;
    owner       : record_t;
    bytes       : count_t;
    acc_a       : count_t;
    acc_b       : count_t;
    acc_j0      : count_t;
  end;

  -- what the DPU knows of the record in each slot
  dpu_slot_t : record
    active      : boolean;
    generation  : 0..GENERATIONS;
    owner       : record_t;
    session     : session_t;
    sent_a      : boolean;
    accepted_a  : boolean;
    sent_b      : boolean;
    accepted_b  : boolean;
    large_b     : boolean;
    oversized_b : boolean;
    sent_w      : boolean;
    retx_b      : boolean;
    last_out    : boolean;
    pending     : count_t;
  end;

var
  engines        : array [engine_t] of engine_state_t;
  slots          : array [slot_t] of slot_state_t;
  dpu            : array [slot_t] of dpu_slot_t;
  fault          : array [slot_t] of array [record_t] of fault_t;
  outstanding    : array [slot_t] of array [identity_t] of 0..COUNT_LIMIT;
  era            : identity_t;    -- IDENTITY_PER_SLOT off only
  opening        : boolean;
  open_slot      : slot_t;
  open_owner     : record_t;
  open_session   : session_t;
  records_opened : 0..RECORDS;
  faults_used    : 0..FAULTS;

-- ====================================================================
-- Functions
-- ====================================================================

function ends_record(span : span_t) : boolean;
begin
  return span != SPAN_A;
end;

function hash_units(span : span_t) : count_t;
begin
  if span = SPAN_W then
    return 2;
  end;
  return 1;
end;

function park_used(e : engine_t) : count_t;
var total : count_t;
begin
  total := 0;
  for i : 0..PARK_ENTRIES-1 do
    if i < engines[e].park_count then
      total := total + engines[e].park[i].units;
    end;
  end;
  return total;
end;

function drained() : boolean;
begin
  return !opening &
         forall e : engine_t do
           !engines[e].sd_valid & engines[e].queue_count = 0 &
           engines[e].fifo_count = 0 & engines[e].park_count = 0
         end;
end;

-- open_hold: a segment of the slot accepted up to the rd transfer is
-- still waiting for its check
function open_hold() : boolean;
begin
  return opening &
         exists e : engine_t do
           engines[e].sd_valid & engines[e].sd.slot = open_slot &
           !engines[e].sd.later
         end;
end;

function next_identity(value : identity_t) : identity_t;
begin
  return (value + 1) % IDENTITIES;
end;

-- With IDENTITY_PER_SLOT off, one era serves every slot, and a step of it
-- waits for the segments of every slot that carry the value stepped onto.
function open_identity() : identity_t;
begin
  alias st : slots[open_slot] do
    if !IDENTITY_PER_SLOT then
      if st.open & st.identity = era then
        return next_identity(era);
      end;
      return era;
    end;
    if st.open then
      return next_identity(st.identity);
    end;
    return 0;
  end;
end;

-- segments of the slot that owe HASH or REJECT still carry the identity
-- the OPEN would take
function identity_busy() : boolean;
begin
  if !IDENTITY_PER_SLOT then
    return open_identity() != era &
           exists s : slot_t do outstanding[s][open_identity()] > 0 end;
  end;
  return outstanding[open_slot][open_identity()] > 0;
end;

function open_deferred() : boolean;
begin
  return (OPEN_AFTER_WAITING_SEGMENT & open_hold()) |
         (IDENTITY_COUNT & identity_busy());
end;

procedure present(e : engine_t; s : slot_t; seq : seq_t; owner : owner_t;
                  span : span_t; retransmit : boolean; large : boolean;
                  oversized : boolean);
begin
  engines[e].sd_valid := true;
  engines[e].sd.slot := s;
  engines[e].sd.session := 0;
  if dpu[s].active then
    engines[e].sd.session := dpu[s].session;
  end;
  engines[e].sd.seq := seq;
  engines[e].sd.owner := owner;
  engines[e].sd.span := span;
  engines[e].sd.retransmit := retransmit;
  engines[e].sd.large := large;
  engines[e].sd.oversized := oversized;
  engines[e].sd.later := opening & s = open_slot;
  if dpu[s].active & owner = dpu[s].owner & ends_record(span) then
    dpu[s].pending := dpu[s].pending + 1;
  end;
end;

procedure push(e : engine_t; kind : message_kind_t; c : context_t);
var n : 0..FIFO_DEPTH;
begin
  n := engines[e].fifo_count;
  engines[e].fifo[n].kind := kind;
  engines[e].fifo[n].slot := c.segment.slot;
  -- TAGREQ has no identity check
  engines[e].fifo[n].identity := 0;
  if kind != MSG_TAGREQ then
    engines[e].fifo[n].identity := c.identity;
  end;
  if !IDENTITY_NOT_SEQ_LO then
    engines[e].fifo[n].seq_lo := c.seq_lo;
  end;
  engines[e].fifo[n].owner := c.segment.owner;
  engines[e].fifo[n].span := c.segment.span;
  engines[e].fifo_count := n + 1;
end;

procedure count_segment(e : engine_t; i : 0..QUEUE_DEPTH-1);
begin
  alias c : engines[e].queue[i] do
    c.uncounted := false;
    outstanding[c.segment.slot][c.identity] :=
      outstanding[c.segment.slot][c.identity] + 1;
  end;
end;

-- DPU bookkeeping when a segment leaves on ct
procedure leaves(s : slot_t; owner : owner_t; span : span_t; retransmit : boolean);
begin
  if dpu[s].active & owner = dpu[s].owner then
    if ends_record(span) then
      dpu[s].pending := dpu[s].pending - 1;
    end;
    if span = SPAN_B & !retransmit then
      dpu[s].last_out := true;
    end;
  end;
end;

-- ====================================================================
-- Tag broadcast
-- ====================================================================

procedure release(e : engine_t; i : 0..PARK_ENTRIES-1; fail : boolean);
begin
  alias p : engines[e].park[i]; st : slots[p.slot] do
    if p.owner != st.owner then
      error "parked segment released by the answer for another record";
    end;
    if fail then
      if fault[p.slot][p.owner] = FAULT_NONE then
        error "segment of a correct record released with a failure";
      end;
    else
      if !st.done then
        error "tag released before the record completed";
      end;
      if fault[p.slot][p.owner] != FAULT_OVERLAP &
         (st.acc_a != 1 | st.acc_b != 1 | st.acc_j0 != 1) then
        error "tag released does not cover the record exactly once";
      end;
    end;
    leaves(p.slot, p.owner, p.span, p.retransmit);
  end;
end;

procedure broadcast(s : slot_t; fail : boolean);
var kept : 0..PARK_ENTRIES;
begin
  for e : engine_t do
    kept := 0;
    for i : 0..PARK_ENTRIES-1 do
      if i < engines[e].park_count then
        if engines[e].park[i].slot = s & engines[e].park[i].requested then
          release(e, i, fail);
        else
          engines[e].park[kept] := engines[e].park[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i : 0..PARK_ENTRIES-1 do
      if i >= kept then
        undefine engines[e].park[i];
      end;
    end;
    engines[e].park_count := kept;
  end;
end;

-- ====================================================================
-- Combiner operations
-- ====================================================================

-- a message of an earlier opening of the slot
function stale(m : message_t) : boolean;
begin
  if !MESSAGE_SEQUENCE_CHECK then
    return false;
  end;
  if IDENTITY_NOT_SEQ_LO then
    return m.identity != slots[m.slot].identity;
  end;
  return m.seq_lo != slots[m.slot].seq_lo;
end;

procedure complete(s : slot_t);
begin
  slots[s].done := true;
  if slots[s].acc_j0 = 0 then
    error "record completed before its E_K(J0) was added";
  end;
  if slots[s].tag_pending then
    slots[s].tag_pending := false;
    broadcast(s, false);
  end;
end;

procedure add_partial(m : message_t);
var complete_now : boolean;
begin
  alias st : slots[m.slot] do
    if !st.open | stale(m) | st.failed then
      return;
    end;
    if COMPLETE_AT_OR_ABOVE & st.done then
      return;
    end;
    if m.owner != st.owner then
      error "partial of a replaced record added to the new record";
    end;

    if m.kind = MSG_J0 then
      st.acc_j0 := st.acc_j0 + 1;
      return;
    end;

    if m.span != SPAN_B then
      st.acc_a := st.acc_a + 1;
    end;
    if m.span != SPAN_A then
      st.acc_b := st.acc_b + 1;
    end;
    if m.span = SPAN_W then
      st.acc_j0 := st.acc_j0 + 1;
    end;
    st.bytes := st.bytes + hash_units(m.span);
    if COMPLETE_AT_OR_ABOVE then
      complete_now := st.bytes >= RECORD_UNITS;
    else
      complete_now := st.bytes = RECORD_UNITS;
    end;
    if !st.done & complete_now then
      complete(m.slot);
    end;
  end;
end;

procedure tag_request(e : engine_t; m : message_t);
var found : boolean;
begin
  found := false;
  for i : 0..PARK_ENTRIES-1 do
    if !found & i < engines[e].park_count then
      if engines[e].park[i].slot = m.slot & !engines[e].park[i].requested then
        engines[e].park[i].requested := true;
        found := true;
      end;
    end;
  end;
  if !found then
    error "TAGREQ with no segment parked for it";
  end;

  alias st : slots[m.slot] do
    if m.owner != st.owner then
      error "TAGREQ of a replaced record";
    end;
    if st.done then
      broadcast(m.slot, false);
    elsif st.failed | !st.open then
      broadcast(m.slot, true);
    else
      st.tag_pending := true;
    end;
  end;
end;

procedure reject_record(m : message_t);
begin
  alias st : slots[m.slot] do
    if !st.open | stale(m) | st.done then
      return;
    end;
    st.failed := true;
    if st.tag_pending then
      st.tag_pending := false;
      broadcast(m.slot, true);
    end;
  end;
end;

-- ====================================================================
-- DPU
-- ====================================================================

procedure open_record(s : slot_t; session : session_t);
var generation : 0..GENERATIONS;
begin
  generation := 0;
  if dpu[s].active then
    generation := dpu[s].generation;
  end;
  undefine dpu[s];
  dpu[s].active := true;
  dpu[s].generation := generation + 1;
  dpu[s].owner := generation;
  dpu[s].session := session;
  dpu[s].sent_a := false;
  dpu[s].accepted_a := false;
  dpu[s].sent_b := false;
  dpu[s].accepted_b := false;
  dpu[s].sent_w := false;
  dpu[s].retx_b := false;
  dpu[s].last_out := false;
  dpu[s].pending := 0;
  fault[s][generation] := FAULT_NONE;
  if session = 1 then
    fault[s][generation] := FAULT_REJECT;
  end;

  -- every descriptor held now was accepted up to the transfer
  for e : engine_t do
    if engines[e].sd_valid then
      engines[e].sd.later := false;
    end;
  end;

  opening := true;
  open_slot := s;
  open_owner := generation;
  open_session := session;
  records_opened := records_opened + 1;
end;

-- A slot may be reopened while first-send segments of its record that do
-- not end it are still held in the dispatcher.
function may_open(s : slot_t) : boolean;
begin
  if opening | records_opened = RECORDS then
    return false;
  end;
  if !dpu[s].active then
    return true;
  end;
  return dpu[s].generation < GENERATIONS & dpu[s].last_out &
         (!REOPEN_AFTER_LAST_OUT | dpu[s].pending = 0);
end;

ruleset s : slot_t do

  rule "rd accepted"
    may_open(s)
  ==>
  begin
    open_record(s, 0);
  end;

  rule "rd accepted for a session never committed"
    may_open(s) & faults_used < FAULTS
  ==>
  begin
    faults_used := faults_used + 1;
    open_record(s, 1);
  end;

  ruleset e : engine_t do

    rule "present first-send A"
      dpu[s].active & !dpu[s].sent_a & !engines[e].sd_valid
    ==>
    begin
      dpu[s].sent_a := true;
      dpu[s].accepted_a := true;
      present(e, s, 0, dpu[s].owner, SPAN_A, false, false, false);
    end;

    rule "present first-send A with a foreign sequence number"
      dpu[s].active & !dpu[s].sent_a & !engines[e].sd_valid &
      faults_used < FAULTS
    ==>
    begin
      faults_used := faults_used + 1;
      fault[s][dpu[s].owner] := FAULT_REJECT;
      dpu[s].sent_a := true;
      dpu[s].accepted_a := true;
      present(e, s, 1, dpu[s].owner, SPAN_A, false, false, false);
    end;

    ruleset large : boolean do
      rule "present first-send B"
        dpu[s].active & !dpu[s].sent_b & !engines[e].sd_valid &
        (!LAST_AFTER_OTHERS | dpu[s].accepted_a)
      ==>
      begin
        dpu[s].sent_b := true;
        dpu[s].large_b := large;
        dpu[s].oversized_b := false;
        present(e, s, 0, dpu[s].owner, SPAN_B, false, large, false);
      end;
    end;

    rule "present oversized first-send B"
      dpu[s].active & !dpu[s].sent_b & !engines[e].sd_valid &
      (!LAST_AFTER_OTHERS | dpu[s].accepted_a) & faults_used < FAULTS
    ==>
    begin
      faults_used := faults_used + 1;
      fault[s][dpu[s].owner] := FAULT_REJECT;
      dpu[s].sent_b := true;
      dpu[s].large_b := true;
      dpu[s].oversized_b := true;
      present(e, s, 0, dpu[s].owner, SPAN_B, false, true, true);
    end;

    rule "present first-send W overlapping A and B"
      dpu[s].active & dpu[s].accepted_a & !dpu[s].sent_w &
      !engines[e].sd_valid & faults_used < FAULTS
    ==>
    begin
      faults_used := faults_used + 1;
      fault[s][dpu[s].owner] := FAULT_OVERLAP;
      dpu[s].sent_w := true;
      present(e, s, 0, dpu[s].owner, SPAN_W, false, true, false);
    end;

    rule "retransmit B"
      dpu[s].active & dpu[s].accepted_b & !dpu[s].retx_b &
      !engines[e].sd_valid
    ==>
    begin
      dpu[s].retx_b := true;
      present(e, s, 0, dpu[s].owner, SPAN_B, true,
              dpu[s].large_b, dpu[s].oversized_b);
    end;

    rule "present segment for a slot never opened"
      !dpu[s].active & !engines[e].sd_valid & faults_used < FAULTS
    ==>
    begin
      faults_used := faults_used + 1;
      present(e, s, 1, GENERATIONS, SPAN_A, false, false, false);
    end;

  end;
end;

-- ====================================================================
-- Dispatch
-- ====================================================================

-- A segment accepted after the rd transfer of its slot's pending OPEN
-- waits for the OPEN. One accepted up to the transfer is checked against
-- the record it was accepted for.
ruleset e : engine_t do
  rule "dispatch"
    engines[e].sd_valid & engines[e].queue_count < QUEUE_DEPTH &
    !(DISPATCH_WAITS_FOR_OPEN & opening & open_slot = engines[e].sd.slot &
      engines[e].sd.later)
  ==>
  var c : context_t;
  begin
    alias seg : engines[e].sd; st : slots[engines[e].sd.slot] do
      c.segment := seg;
      c.reject := !st.open | seg.seq != st.seq_lo | seg.session = 1 |
                  seg.oversized;
      c.failed := st.open & st.failed;
      c.report := c.reject & !seg.retransmit &
                  (!MESSAGE_SEQUENCE_CHECK | st.open);
      c.identity := 0;
      if st.open then
        c.identity := st.identity;
        if !IDENTITY_NOT_SEQ_LO then
          c.seq_lo := st.seq_lo;
        end;
      end;
      c.uncounted := c.report | (!seg.retransmit & !c.reject & !c.failed);

      if c.reject & seg.seq = 0 & seg.owner != GENERATIONS &
         seg.session = 0 & !seg.oversized then
        error "segment of a correct record rejected at dispatch";
      end;

      -- a stray first-send segment fails the record it lands on
      if c.report & st.open & seg.owner = GENERATIONS then
        fault[seg.slot][st.owner] := FAULT_REJECT;
      end;

      if dpu[seg.slot].active & seg.owner = dpu[seg.slot].owner &
         seg.span = SPAN_B & !seg.retransmit then
        dpu[seg.slot].accepted_b := true;
      end;
    end;

    engines[e].queue[engines[e].queue_count] := c;
    engines[e].queue_count := engines[e].queue_count + 1;
    engines[e].sd_valid := false;
    undefine engines[e].sd;
  end;
end;

-- ====================================================================
-- Engines
-- ====================================================================

function hashed(c : context_t) : boolean;
begin
  return !c.segment.retransmit & !c.reject & !c.failed;
end;

function parks(c : context_t) : boolean;
begin
  return ends_record(c.segment.span) & !c.reject;
end;

function park_units(c : context_t) : units_t;
begin
  if c.segment.large then
    return 2;
  end;
  return 1;
end;

function messages_needed(c : context_t) : count_t;
var needed : count_t;
begin
  needed := 0;
  if c.report then
    needed := needed + 1;
  end;
  if hashed(c) & c.segment.span != SPAN_B then
    needed := needed + 1;
  end;
  if hashed(c) then
    needed := needed + 1;
  end;
  if parks(c) then
    needed := needed + 1;
  end;
  return needed;
end;

-- The segment waits for room in the message FIFO and in the park buffer
-- before any of its plaintext is taken.
function can_run(e : engine_t) : boolean;
begin
  if engines[e].queue_count = 0 then
    return false;
  end;
  alias c : engines[e].queue[0] do
    if engines[e].fifo_count + messages_needed(c) > FIFO_DEPTH then
      return false;
    end;
    if parks(c) then
      return engines[e].park_count < PARK_ENTRIES &
             park_used(e) + park_units(c) <= PARK_UNITS;
    end;
  end;
  return true;
end;

ruleset e : engine_t do
  rule "engine runs its next segment"
    can_run(e)
  ==>
  var c : context_t;
  begin
    -- The count is taken as late as the design allows, here or at the
    -- next OPEN's write, so that an OPEN is deferred as rarely as it can be.
    if engines[e].queue[0].uncounted then
      count_segment(e, 0);
    end;
    c := engines[e].queue[0];

    if c.report then
      push(e, MSG_REJECT, c);
    end;
    if hashed(c) & c.segment.span != SPAN_B then
      push(e, MSG_J0, c);
    end;
    if hashed(c) then
      push(e, MSG_HASH, c);
    end;

    if parks(c) then
      alias p : engines[e].park[engines[e].park_count] do
        p.slot := c.segment.slot;
        p.owner := c.segment.owner;
        p.span := c.segment.span;
        p.retransmit := c.segment.retransmit;
        p.units := park_units(c);
        p.requested := false;
      end;
      engines[e].park_count := engines[e].park_count + 1;
      push(e, MSG_TAGREQ, c);
    else
      leaves(c.segment.slot, c.segment.owner, c.segment.span,
             c.segment.retransmit);
    end;

    for i : 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH-1 then
        engines[e].queue[i] := engines[e].queue[i+1];
      end;
    end;
    undefine engines[e].queue[QUEUE_DEPTH-1];
    engines[e].queue_count := engines[e].queue_count - 1;
  end;
end;

-- ====================================================================
-- Combiner
-- ====================================================================

-- An OPEN whose identity is still carried by segments of its slot, or
-- that meets open_hold, ends without a write and is sent again. Each
-- attempt answers a held tag request of the slot with the failure.
rule "combiner defers OPEN"
  opening & open_deferred() & slots[open_slot].tag_pending
==>
begin
  slots[open_slot].tag_pending := false;
  broadcast(open_slot, true);
end;

rule "combiner OPEN"
  opening & !open_deferred()
==>
begin
  alias st : slots[open_slot] do
    if st.tag_pending then
      st.tag_pending := false;
      broadcast(open_slot, true);
    end;
    st.identity := open_identity();
    if !IDENTITY_PER_SLOT then
      era := st.identity;
    end;
    st.open := true;
    st.failed := open_session = 1;
    st.done := false;
    st.seq_lo := 0;
    st.owner := open_owner;
    st.bytes := 0;
    st.acc_a := 0;
    st.acc_b := 0;
    st.acc_j0 := 0;
  end;

  for e : engine_t do
    if engines[e].sd_valid then
      engines[e].sd.later := false;
    end;
  end;

  -- every segment checked before this write is counted before the next
  -- OPEN's decide step
  if COUNT_BEFORE_NEXT_OPEN then
    for e : engine_t do
      for i : 0..QUEUE_DEPTH-1 do
        if i < engines[e].queue_count & engines[e].queue[i].uncounted then
          count_segment(e, i);
        end;
      end;
    end;
  end;

  opening := false;
  undefine open_slot;
  undefine open_owner;
  undefine open_session;
end;

ruleset e : engine_t do
  rule "combiner takes a message"
    engines[e].fifo_count > 0
  ==>
  var m : message_t;
  begin
    m := engines[e].fifo[0];
    for i : 0..FIFO_DEPTH-2 do
      engines[e].fifo[i] := engines[e].fifo[i+1];
    end;
    undefine engines[e].fifo[FIFO_DEPTH-1];
    engines[e].fifo_count := engines[e].fifo_count - 1;

    switch m.kind
      case MSG_J0, MSG_HASH:
        add_partial(m);
      case MSG_TAGREQ:
        tag_request(e, m);
      case MSG_REJECT:
        reject_record(m);
    end;
    if m.kind = MSG_HASH | m.kind = MSG_REJECT then
      outstanding[m.slot][m.identity] := outstanding[m.slot][m.identity] - 1;
    end;
  end;
end;

-- ====================================================================
-- End of run
-- ====================================================================

rule "drained"
  drained()
==>
begin
end;

-- ====================================================================
-- Start state and properties
-- ====================================================================

startstate
begin
  for e : engine_t do
    engines[e].sd_valid := false;
    undefine engines[e].sd;
    engines[e].queue_count := 0;
    undefine engines[e].queue;
    engines[e].fifo_count := 0;
    undefine engines[e].fifo;
    engines[e].park_count := 0;
    undefine engines[e].park;
  end;
  for s : slot_t do
    undefine slots[s];
    slots[s].open := false;
    slots[s].failed := false;
    slots[s].done := false;
    slots[s].tag_pending := false;
    slots[s].seq_lo := 0;
    slots[s].identity := 0;
    undefine dpu[s];
    dpu[s].active := false;
    for g : record_t do
      fault[s][g] := FAULT_NONE;
    end;
    for v : identity_t do
      outstanding[s][v] := 0;
    end;
  end;
  era := 0;
  opening := false;
  undefine open_slot;
  undefine open_owner;
  undefine open_session;
  records_opened := 0;
  faults_used := 0;
end;

-- a checked segment of the slot that carries the identity and still owes
-- a HASH or REJECT, read from the queues rather than the counts
function carried(s : slot_t; v : identity_t) : boolean;
begin
  return exists e : engine_t do
           exists i : 0..QUEUE_DEPTH-1 do
             i < engines[e].queue_count &
             engines[e].queue[i].segment.slot = s &
             engines[e].queue[i].identity = v &
             !engines[e].queue[i].uncounted &
             (engines[e].queue[i].report | hashed(engines[e].queue[i]))
           end |
           exists j : 0..FIFO_DEPTH-1 do
             j < engines[e].fifo_count &
             (engines[e].fifo[j].kind = MSG_HASH |
              engines[e].fifo[j].kind = MSG_REJECT) &
             engines[e].fifo[j].slot = s & engines[e].fifo[j].identity = v
           end
         end;
end;

invariant "an OPEN is deferred only by segments of its own slot"
  (opening & IDENTITY_COUNT & identity_busy()) ->
    carried(open_slot, open_identity());

invariant "tag pending only on an open record awaiting completion"
  forall s : slot_t do
    slots[s].tag_pending -> (slots[s].open & !slots[s].done & !slots[s].failed)
  end;

invariant "every requested parked segment is answered"
  forall e : engine_t do
    forall i : 0..PARK_ENTRIES-1 do
      (i < engines[e].park_count & engines[e].park[i].requested) ->
        slots[engines[e].park[i].slot].tag_pending
    end
  end;

liveness "parked segments can always drain and a pending OPEN be written"
  !opening & forall e : engine_t do engines[e].park_count = 0 end;
