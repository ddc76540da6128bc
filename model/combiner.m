-- ====================================================================
-- combiner.m    combiner pipeline, cycle by cycle
-- ====================================================================

const
  ENGINES         : 2;
  GENERATIONS     : 2;
  FAULTS          : 1;
  IDENTITIES      : 2;
  OPERATIONS      : 2;
  MULTIPLY_CYCLES : 1;
  RECORD_UNITS    : 2;

  -- Rules under test. The checked setting is all true. Each false
  -- setting reproduces one case of README.rst section 4.
  ONE_OPERATION_AT_A_TIME    : true;
  CAPTURE_IN_READ_CYCLE      : true;
  DISPATCH_WAITS_FOR_OPEN    : true;
  OPEN_AFTER_WAITING_SEGMENT : true;
  PENDING_BIT                : true;

type
  engine_t   : 0..ENGINES-1;
  source_t   : 0..ENGINES;
  slot_t     : 0..1;
  gen_t      : 0..GENERATIONS-1;
  owner_t    : 0..GENERATIONS;
  identity_t : 0..IDENTITIES-1;
  count_t    : 0..3;
  operation_t : 0..OPERATIONS-1;

  token_t       : enum { TOKEN_J0, TOKEN_HASH_A, TOKEN_HASH_B, TOKEN_TAGREQ_B,
                         TOKEN_TAGREQ_R, TOKEN_REJECT };
  token_state_t : enum { UNSENT, LOADED, TAKEN, ANSWERED };
  phase_t       : enum { PHASE_IDLE, PHASE_READ, PHASE_MULTIPLY, PHASE_WRITE };
  kind_t        : enum { OP_OPEN, OP_J0, OP_HASH, OP_TAGREQ, OP_REJECT };

  -- identity and bytes_covered; len is RECORD_UNITS and seq_lo the same
  -- for every record, and owner is the scoreboard's record number
  control_t : record
    owner    : owner_t;
    identity : identity_t;
    bytes    : count_t;
  end;

  -- accumulator contents as the terms folded in
  accumulator_t : record
    owner : owner_t;
    a   : count_t;
    b   : count_t;
    j0  : count_t;
  end;

  message_t : record
    token    : token_t;
    gen      : gen_t;
    identity : identity_t;
  end;

  operation_state_t : record
    phase    : phase_t;
    kind     : kind_t;
    token    : token_t;
    gen      : gen_t;
    identity : identity_t;
    wait     : 0..MULTIPLY_CYCLES;
    captured : boolean;
    control  : control_t;
    acc      : accumulator_t;
    apply    : boolean;
  end;

var
  -- record control macro (slot 1 holds an unrelated record) and its port
  control      : array [slot_t] of control_t;
  control_data : control_t;
  acc          : accumulator_t;
  acc_data     : accumulator_t;

  -- slot 0 flops
  open         : boolean;
  failed       : boolean;
  done         : boolean;
  tag_pending  : boolean;
  era          : identity_t;

  operations   : array [operation_t] of operation_state_t;

  -- inputs: rec_open and the engines' part registers
  open_pending : boolean;
  open_gen     : gen_t;
  open_request : boolean;
  part_valid   : array [engine_t] of boolean;
  part         : array [engine_t] of message_t;

  -- seg_dispatch record control reads; owed marks a segment of the
  -- previous record accepted up to the rd transfer and not yet read
  read_request : boolean;
  read_slot    : slot_t;
  read_owed    : boolean;
  read_wait    : boolean;
  wait_slot    : slot_t;
  wait_owed    : boolean;
  owed         : boolean;

  -- DPU and scoreboard
  opened       : 0..GENERATIONS;
  current      : gen_t;
  dispatched   : array [gen_t] of boolean;
  faulty       : array [gen_t] of boolean;
  faults_used  : 0..FAULTS;
  identities   : array [gen_t] of identity_t;
  tokens       : array [gen_t] of array [token_t] of token_state_t;
  token_engine : array [gen_t] of array [token_t] of engine_t;

-- ====================================================================
-- Functions
-- ====================================================================

function busy() : boolean;
begin
  return exists i : operation_t do operations[i].phase != PHASE_IDLE end;
end;

function may_issue() : boolean;
begin
  if ONE_OPERATION_AT_A_TIME then
    return !busy();
  end;
  return (exists i : operation_t do operations[i].phase = PHASE_IDLE end) &
         (forall i : operation_t do
            operations[i].phase = PHASE_IDLE | operations[i].phase = PHASE_MULTIPLY
          end);
end;

function source_valid(source : source_t) : boolean;
begin
  if source = ENGINES then
    return open_request;
  end;
  return part_valid[source];
end;

function writes_control(i : operation_t) : boolean;
begin
  return operations[i].phase = PHASE_WRITE & operations[i].apply &
         (operations[i].kind = OP_OPEN | operations[i].kind = OP_HASH);
end;

function writes_acc(i : operation_t) : boolean;
begin
  return operations[i].phase = PHASE_WRITE & operations[i].apply &
         (operations[i].kind = OP_OPEN | operations[i].kind = OP_HASH |
          operations[i].kind = OP_J0);
end;

function full_record(value : accumulator_t) : boolean;
begin
  return value.owner = current & value.a = 1 & value.b = 1 & value.j0 = 1;
end;

function kind_of(token : token_t) : kind_t;
begin
  switch token
    case TOKEN_J0:
      return OP_J0;
    case TOKEN_HASH_A, TOKEN_HASH_B:
      return OP_HASH;
    case TOKEN_TAGREQ_B, TOKEN_TAGREQ_R:
      return OP_TAGREQ;
  else
    return OP_REJECT;
  end;
end;

function waiting() : boolean;
begin
  return exists g : gen_t do
           tokens[g][TOKEN_TAGREQ_B] = TAKEN | tokens[g][TOKEN_TAGREQ_R] = TAKEN
         end;
end;

-- ====================================================================
-- Tag broadcast
-- ====================================================================

procedure broadcast(fail : boolean; value : accumulator_t);
begin
  for g : gen_t do
    for t : token_t do
      if (t = TOKEN_TAGREQ_B | t = TOKEN_TAGREQ_R) & tokens[g][t] = TAKEN then
        if g != current | control[0].owner != current then
          error "TAGREQ answered for another record";
        end;
        if fail then
          if !faulty[g] then
            error "correct record answered with a failure";
          end;
        else
          if !done | !full_record(value) then
            error "tag broadcast is not the complete record";
          end;
        end;
        tokens[g][t] := ANSWERED;
      end;
    end;
  end;
end;

-- ====================================================================
-- Operation steps
-- ====================================================================

procedure decide(i : operation_t);
begin
  alias op : operations[i] do
    switch op.kind
      case OP_OPEN:
        op.apply := true;
      case OP_J0, OP_HASH:
        op.apply := op.control.identity = op.identity & open & !failed & !done;
      case OP_REJECT:
        op.apply := op.control.identity = op.identity & open & !done;
      case OP_TAGREQ:
        op.apply := true;
        if op.control.owner != op.gen then
          error "TAGREQ of a replaced record";
        end;
    end;

    -- open_hold: the OPEN ends here without a write and is sent again
    if op.kind = OP_OPEN & OPEN_AFTER_WAITING_SEGMENT & owed then
      undefine op;
      op.phase := PHASE_IDLE;
      open_request := true;
      return;
    end;

    -- a slot that is open with the era's identity steps the era
    if op.kind = OP_OPEN then
      if open & !isundefined(op.control.identity) then
        if op.control.identity = era then
          era := (era + 1) % IDENTITIES;
        end;
      end;
      op.identity := era;
    end;

    if op.apply & (op.kind = OP_OPEN | op.kind = OP_HASH) then
      op.phase := PHASE_MULTIPLY;
      op.wait := MULTIPLY_CYCLES;
    else
      op.phase := PHASE_WRITE;
    end;
  end;
end;

procedure write_back(i : operation_t);
var value : accumulator_t;
begin
  alias op : operations[i] do
    if writes_acc(i) & op.kind != OP_OPEN & op.acc != acc then
      error "accumulator update lost";
    end;
    if writes_control(i) & op.kind != OP_OPEN & op.control != control[0] then
      error "record control update lost";
    end;

    switch op.kind
      case OP_OPEN:
        control[0].owner := op.gen;
        control[0].identity := op.identity;
        control[0].bytes := 0;
        identities[op.gen] := op.identity;
        acc.owner := op.gen;
        acc.a := 0;
        acc.b := 0;
        acc.j0 := 0;
        open := true;
        failed := false;
        done := false;
        tag_pending := false;
        open_pending := false;
        undefine open_gen;

      case OP_J0:
        if op.apply then
          acc := op.acc;
          acc.j0 := op.acc.j0 + 1;
        end;

      case OP_HASH:
        if op.apply then
          value := op.acc;
          if op.token = TOKEN_HASH_A then
            value.a := value.a + 1;
          else
            value.b := value.b + 1;
          end;
          acc := value;
          control[0].bytes := op.control.bytes + 1;
          if control[0].bytes = RECORD_UNITS then
            done := true;
            if value.j0 = 0 then
              error "record completed before its E_K(J0) was added";
            end;
            if tag_pending then
              tag_pending := false;
              broadcast(false, value);
            end;
          end;
        end;

      case OP_REJECT:
        if op.apply then
          failed := true;
          if tag_pending then
            tag_pending := false;
            broadcast(true, op.acc);
          end;
        end;

      case OP_TAGREQ:
        if done then
          broadcast(false, op.acc);
        elsif failed | !open then
          broadcast(true, op.acc);
        elsif PENDING_BIT then
          tag_pending := true;
        end;
    end;

    undefine op;
    op.phase := PHASE_IDLE;
  end;
end;

-- ====================================================================
-- Clock
-- ====================================================================

ruleset pick : source_t do
  rule "clock"
    source_valid(pick) |
    (pick = 0 & forall s : source_t do !source_valid(s) end)
  ==>
  var issue      : boolean;
      grant      : boolean;
      slot_free  : operation_t;
      write_ctl  : boolean;
      write_acc  : boolean;
  begin
    -- port use in this cycle
    issue := source_valid(pick) & may_issue();
    write_ctl := exists i : operation_t do writes_control(i) end;
    write_acc := exists i : operation_t do writes_acc(i) end;
    if issue & (write_ctl | write_acc) then
      error "macro read and write in one cycle";
    end;
    grant := read_request & !read_wait & !issue & !write_ctl &
             !(DISPATCH_WAITS_FOR_OPEN & open_pending & read_slot = 0 &
               !read_owed);

    -- captures of the previous cycle's read data
    if read_wait then
      if wait_slot = 0 & isundefined(control_data.owner) then
        error "dispatcher read data lost";
      elsif wait_slot = 0 & wait_owed then
        if control_data.owner != current - 1 then
          error "dispatcher read the new record for a segment of the old one";
        end;
        owed := false;
      elsif wait_slot = 0 then
        if control_data.owner != current | !open then
          error "dispatcher read a stale record control word";
        end;
        dispatched[current] := true;
      end;
      read_wait := false;
      undefine wait_slot;
      undefine wait_owed;
    end;

    for i : operation_t do
      alias op : operations[i] do
        if op.phase = PHASE_READ & CAPTURE_IN_READ_CYCLE then
          op.control := control_data;
          op.acc := acc_data;
          op.captured := true;
        elsif op.phase = PHASE_MULTIPLY & !op.captured then
          op.control := control_data;
          op.acc := acc_data;
          op.captured := true;
        end;
      end;
    end;

    -- operations advance
    for i : operation_t do
      alias op : operations[i] do
        switch op.phase
          case PHASE_READ:
            if CAPTURE_IN_READ_CYCLE then
              decide(i);
            else
              op.phase := PHASE_MULTIPLY;
              op.wait := MULTIPLY_CYCLES;
              op.apply := true;
            end;
          case PHASE_MULTIPLY:
            if !CAPTURE_IN_READ_CYCLE & op.apply & op.wait = MULTIPLY_CYCLES then
              decide(i);
              if op.phase = PHASE_MULTIPLY then
                op.wait := MULTIPLY_CYCLES - 1;
              end;
            elsif op.wait > 1 then
              op.wait := op.wait - 1;
            else
              op.phase := PHASE_WRITE;
            end;
          case PHASE_WRITE:
            write_back(i);
          case PHASE_IDLE:
        end;
      end;
    end;
    if write_ctl then
      undefine control_data;
    end;
    if write_acc then
      undefine acc_data;
    end;

    -- issue: read record control, accumulator and powers
    if issue then
      slot_free := 0;
      for i : operation_t do
        if operations[i].phase = PHASE_IDLE then
          slot_free := i;
        end;
      end;
      alias op : operations[slot_free] do
        op.phase := PHASE_READ;
        op.captured := false;
        if pick = ENGINES then
          op.kind := OP_OPEN;
          op.gen := open_gen;
          op.token := TOKEN_J0;
          open_request := false;
        else
          op.kind := kind_of(part[pick].token);
          op.token := part[pick].token;
          op.gen := part[pick].gen;
          op.identity := part[pick].identity;
          if op.gen = current & open_pending then
            error "message issued before its record's OPEN";
          end;
          tokens[op.gen][op.token] := TAKEN;
          part_valid[pick] := false;
          undefine part[pick];
        end;
      end;
      control_data := control[0];
      acc_data := acc;
    end;

    -- dispatcher read in a free cycle
    if grant then
      control_data := control[read_slot];
      read_wait := true;
      wait_slot := read_slot;
      wait_owed := read_owed;
      read_request := false;
      undefine read_slot;
      undefine read_owed;
    end;
  end;
end;

-- ====================================================================
-- Inputs between clock edges
-- ====================================================================

-- with_owed: a descriptor of the previous record, accepted up to the
-- transfer, still waits for its check
ruleset with_owed : boolean do
  rule "rd accepted"
    !open_pending & opened < GENERATIONS & (!with_owed | opened > 0) &
    (opened = 0 |
     ((tokens[current][TOKEN_TAGREQ_B] = ANSWERED |
       (faulty[current] & tokens[current][TOKEN_HASH_B] = UNSENT)) &
      tokens[current][TOKEN_TAGREQ_R] != LOADED &
      tokens[current][TOKEN_TAGREQ_R] != TAKEN))
  ==>
  begin
    open_pending := true;
    open_request := true;
    open_gen := opened;
    current := opened;
    opened := opened + 1;
    owed := with_owed;
  end;
end;

-- A descriptor that waits for the pending OPEN is not a candidate, so it
-- raises no request.
ruleset slot : slot_t do
  rule "dispatcher asks for a record control read"
    !read_request & !read_wait &
    (slot = 1 |
     (opened > 0 & !dispatched[current] &
      !(DISPATCH_WAITS_FOR_OPEN & open_pending)))
  ==>
  begin
    read_request := true;
    read_slot := slot;
    read_owed := false;
  end;
end;

rule "dispatcher asks for a read for a segment of the previous record"
  !read_request & !read_wait & owed
==>
begin
  read_request := true;
  read_slot := 0;
  read_owed := true;
end;

ruleset e : engine_t; g : gen_t; t : token_t do
  rule "engine presents a message"
    !part_valid[e] & dispatched[g] & tokens[g][t] = UNSENT &
    (g = current | t = TOKEN_J0 | t = TOKEN_HASH_A | t = TOKEN_REJECT) &
    (t != TOKEN_HASH_A |
     (tokens[g][TOKEN_J0] = TAKEN & token_engine[g][TOKEN_J0] = e)) &
    (t != TOKEN_TAGREQ_B |
     (tokens[g][TOKEN_HASH_B] = TAKEN & token_engine[g][TOKEN_HASH_B] = e)) &
    (t != TOKEN_REJECT | faults_used < FAULTS)
  ==>
  begin
    if t = TOKEN_REJECT then
      faults_used := faults_used + 1;
      faulty[g] := true;
    end;
    part_valid[e] := true;
    part[e].token := t;
    part[e].gen := g;
    part[e].identity := identities[g];
    tokens[g][t] := LOADED;
    token_engine[g][t] := e;
  end;
end;

-- ====================================================================
-- Start state and properties
-- ====================================================================

startstate
begin
  control[0].owner := 0;
  control[0].identity := 0;
  control[0].bytes := 0;
  control[1].owner := GENERATIONS;
  control[1].identity := 1;
  control[1].bytes := 1;
  undefine control_data;
  undefine acc;
  undefine acc_data;
  open := false;
  failed := false;
  done := false;
  tag_pending := false;
  era := 0;
  for i : operation_t do
    undefine operations[i];
    operations[i].phase := PHASE_IDLE;
  end;
  open_pending := false;
  undefine open_gen;
  open_request := false;
  for e : engine_t do
    part_valid[e] := false;
    undefine part[e];
  end;
  read_request := false;
  undefine read_slot;
  undefine read_owed;
  read_wait := false;
  undefine wait_slot;
  undefine wait_owed;
  owed := false;
  opened := 0;
  current := 0;
  faults_used := 0;
  for g : gen_t do
    dispatched[g] := false;
    faulty[g] := false;
    for t : token_t do
      tokens[g][t] := UNSENT;
    end;
  end;
  undefine token_engine;
  undefine identities;
end;

invariant "a waiting TAGREQ is held by the pending bit"
  (!busy() & waiting()) -> tag_pending;

invariant "pending bit only on a record awaiting completion"
  tag_pending -> (open & !done & !failed);

invariant "rd_ready low until OPEN is written"
  open_pending -> (open_request | busy());

liveness "every TAGREQ is answered and every OPEN written"
  !waiting() & !open_pending;
