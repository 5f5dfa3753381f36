-- Lookup pipeline and update sequencer, one rule firing per core cycle

const
  PIPES: 2;
  BANKS: 2;
  POOL_ENTRIES: 2;
  ROB_SLOTS: 3;
  DRAIN_WAIT: 12;

  -- no lookup, a deep one or a shallow one on each pipe, 3 ^ PIPES
  INPUT_CHOICES: 9;

type
  pipe_t: 0..PIPES - 1;
  bank_t: scalarset(BANKS);
  slot_t: 0..ROB_SLOTS - 1;
  version_t: scalarset(3);
  request_t: enum { NO_LOOKUP, DEEP_LOOKUP, SHALLOW_LOOKUP };

  -- L1 entry 0 is deep and is moved between the two buckets. Entry 1 is
  -- shallow and never written. Bucket b is row 0 of bank b, and its content
  -- is the version of the L1 entry written to point at it. Banks and
  -- versions are scalarsets so that symmetric states are stored once.
  deep_entry_t: record
    bucket: bank_t;
    version: version_t;
  end;

  lookup_t: record
    valid: boolean;
    deep: boolean;
    slot: slot_t;
    target: deep_entry_t;
  end;

  first_stage_t: enum { STAGE_EMPTY, STAGE_LOOKUP, STAGE_WRITE };
  rob_state_t: enum { SLOT_FREE, SLOT_WAITING, SLOT_DONE };
  update_phase_t: enum { BUCKET_PENDING, L1_PENDING, L1_SLOT, L1_WRITING };

  pipe_state_t: record
    -- partition
    l1: deep_entry_t;
    first_stage: first_stage_t;
    first_deep: boolean;
    first_slot: slot_t;
    entry_stage: lookup_t;
    decode_stage: lookup_t;
    request_stage: lookup_t;
    credits: 0..POOL_ENTRIES;
    rob: array [slot_t] of rob_state_t;
    rob_head: slot_t;
    rob_count: 0..ROB_SLOTS;

    -- top, pool entries oldest first
    pool: array [0..POOL_ENTRIES - 1] of deep_entry_t;
    pool_slot: array [0..POOL_ENTRIES - 1] of slot_t;
    pool_count: 0..POOL_ENTRIES;
    result_stage: slot_t;
  end;

var
  pipes: array [pipe_t] of pipe_state_t;
  buckets: array [bank_t] of version_t;
  -- Each bank's grant order starts at this pipe, which moves on by one
  -- every cycle. Bank b starts at pipe b mod PIPES, so the pipe is
  -- (cycle + b) mod PIPES without arithmetic on the scalarset.
  first_pipe: array [bank_t] of pipe_t;

  -- sequencer
  enabled: boolean;
  update_phase: update_phase_t;
  since_slot: 1..DRAIN_WAIT;
  pending_entry: deep_entry_t;

  -- One core reset is allowed, so that the liveness check cannot reach its
  -- goal only through a reset.
  reset_allowed: boolean;

function request_of(inputs: 0..INPUT_CHOICES - 1; p: pipe_t): request_t;
var
  code: 0..INPUT_CHOICES - 1;
begin
  code := inputs;
  for k: pipe_t do
    if k < p then
      code := code / 3;
    endif;
  endfor;
  if code % 3 = 0 then
    return NO_LOOKUP;
  elsif code % 3 = 1 then
    return DEEP_LOOKUP;
  else
    return SHALLOW_LOOKUP;
  endif;
end;

function write_slot(): boolean;
begin
  return update_phase = L1_SLOT;
end;

function port_ready(p: pipe_t): boolean;
begin
  return enabled & !write_slot() & pipes[p].rob_count < ROB_SLOTS & pipes[p].credits > 0;
end;

function holds_entry(p: pipe_t; b: bank_t): boolean;
begin
  for i: 0..POOL_ENTRIES - 1 do
    if i < pipes[p].pool_count then
      if pipes[p].pool[i].bucket = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function command_wanted(): boolean;
begin
  return !enabled | update_phase = L1_PENDING
         | (update_phase = BUCKET_PENDING & since_slot = DRAIN_WAIT);
end;

procedure clear_lookup(var stage: lookup_t);
begin
  stage.valid := false;
  undefine stage.deep;
  undefine stage.slot;
  undefine stage.target;
end;

procedure empty_pipe(p: pipe_t);
begin
  pipes[p].first_stage := STAGE_EMPTY;
  undefine pipes[p].first_deep;
  undefine pipes[p].first_slot;
  clear_lookup(pipes[p].entry_stage);
  clear_lookup(pipes[p].decode_stage);
  clear_lookup(pipes[p].request_stage);
  pipes[p].credits := POOL_ENTRIES;
  for s: slot_t do
    pipes[p].rob[s] := SLOT_FREE;
  endfor;
  pipes[p].rob_head := 0;
  pipes[p].rob_count := 0;
  undefine pipes[p].pool;
  undefine pipes[p].pool_slot;
  pipes[p].pool_count := 0;
  undefine pipes[p].result_stage;
end;

procedure rob_write(p: pipe_t; slot: slot_t);
begin
  assert pipes[p].rob[slot] = SLOT_WAITING "result for a ROB slot that is not waiting";
  pipes[p].rob[slot] := SLOT_DONE;
end;

-- The bucket write takes its bank's port ahead of the pools, so
-- arbitration runs after it has been decided. Every stage reads the state
-- from the start of the cycle and the stages are updated from the ROB
-- backwards, so each moves into a register that has just been emptied.
ruleset inputs: 0..INPUT_CHOICES - 1; go: boolean do
rule "core clock"
  (command_wanted() | !go)
  & forall p: pipe_t do port_ready(p) | request_of(inputs, p) = NO_LOOKUP endforall
==>
var
  bucket_write: boolean;
  write_bank: bank_t;
  slot_cycle: boolean;
  bank_granted: array [pipe_t] of array [bank_t] of boolean;
  granted: array [pipe_t] of boolean;
  taken: array [pipe_t] of 0..POOL_ENTRIES - 1;
  candidate: pipe_t;
  found: boolean;
  accept: array [pipe_t] of boolean;
  tail: slot_t;
begin
  for p: pipe_t do
    accept[p] := request_of(inputs, p) != NO_LOOKUP;
  endfor;

  -- sequencer
  bucket_write := false;
  slot_cycle := write_slot();
  if !enabled then
    if go then
      enabled := true;
    endif;
  elsif update_phase = BUCKET_PENDING then
    if go & since_slot = DRAIN_WAIT then
      for b: bank_t do
        if b != pipes[0].l1.bucket then
          write_bank := b;
        endif;
      endfor;
      for v: version_t do
        if v != pipes[0].l1.version & v != buckets[write_bank] then
          pending_entry.version := v;
        endif;
      endfor;
      pending_entry.bucket := write_bank;
      bucket_write := true;
      update_phase := L1_PENDING;
    endif;
  elsif update_phase = L1_PENDING then
    if go then
      update_phase := L1_SLOT;
    endif;
  elsif update_phase = L1_SLOT then
    update_phase := L1_WRITING;
  else
    update_phase := BUCKET_PENDING;
  endif;

  -- bank grants
  for p: pipe_t do
    for b: bank_t do
      bank_granted[p][b] := false;
    endfor;
  endfor;
  for b: bank_t do
    found := false;
    if bucket_write then
      found := write_bank = b;
    endif;
    for k: pipe_t do
      candidate := (first_pipe[b] + k) % PIPES;
      if !found & holds_entry(candidate, b) then
        found := true;
        bank_granted[candidate][b] := true;
      endif;
    endfor;
  endfor;

  -- Each pipe takes its oldest entry whose bank granted it. The other banks
  -- that granted the pipe stay idle this cycle.
  for p: pipe_t do
    granted[p] := false;
    for i: 0..POOL_ENTRIES - 1 do
      if !granted[p] & i < pipes[p].pool_count then
        if bank_granted[p][pipes[p].pool[i].bucket] then
          granted[p] := true;
          taken[p] := i;
          assert buckets[pipes[p].pool[i].bucket] = pipes[p].pool[i].version "lookup reads a bucket that its L1 entry no longer points to";
        endif;
      endif;
    endfor;
  endfor;
  if bucket_write then
    buckets[write_bank] := pending_entry.version;
  endif;
  for b: bank_t do
    first_pipe[b] := (first_pipe[b] + 1) % PIPES;
  endfor;

  for p: pipe_t do
    alias pipe: pipes[p] do
      -- ROB retire
      if pipe.rob[pipe.rob_head] = SLOT_DONE then
        pipe.rob[pipe.rob_head] := SLOT_FREE;
        pipe.rob_head := (pipe.rob_head + 1) % ROB_SLOTS;
        pipe.rob_count := pipe.rob_count - 1;
      endif;

      -- deep result return
      if !isundefined(pipe.result_stage) then
        rob_write(p, pipe.result_stage);
        undefine pipe.result_stage;
      endif;

      -- request pool
      if granted[p] then
        pipe.result_stage := pipe.pool_slot[taken[p]];
        for i: 1..POOL_ENTRIES - 1 do
          if taken[p] < i & i < pipe.pool_count then
            pipe.pool[i - 1] := pipe.pool[i];
            pipe.pool_slot[i - 1] := pipe.pool_slot[i];
          endif;
        endfor;
        pipe.pool_count := pipe.pool_count - 1;
        undefine pipe.pool[pipe.pool_count];
        undefine pipe.pool_slot[pipe.pool_count];
        pipe.credits := pipe.credits + 1;
      endif;
      if pipe.request_stage.valid then
        assert pipe.pool_count < POOL_ENTRIES "request pool written when full";
        pipe.pool[pipe.pool_count] := pipe.request_stage.target;
        pipe.pool_slot[pipe.pool_count] := pipe.request_stage.slot;
        pipe.pool_count := pipe.pool_count + 1;
      endif;

      -- decode
      clear_lookup(pipe.request_stage);
      if pipe.decode_stage.valid then
        if pipe.decode_stage.deep then
          pipe.request_stage := pipe.decode_stage;
        else
          rob_write(p, pipe.decode_stage.slot);
          pipe.credits := pipe.credits + 1;
        endif;
      endif;
      pipe.decode_stage := pipe.entry_stage;

      -- L1 read or write
      clear_lookup(pipe.entry_stage);
      if pipe.first_stage = STAGE_LOOKUP then
        pipe.entry_stage.valid := true;
        pipe.entry_stage.deep := pipe.first_deep;
        pipe.entry_stage.slot := pipe.first_slot;
        if pipe.first_deep then
          pipe.entry_stage.target := pipe.l1;
        endif;
      elsif pipe.first_stage = STAGE_WRITE then
        pipe.l1 := pending_entry;
      endif;

      -- port
      pipe.first_stage := STAGE_EMPTY;
      undefine pipe.first_deep;
      undefine pipe.first_slot;
      if slot_cycle then
        pipe.first_stage := STAGE_WRITE;
      elsif accept[p] then
        tail := (pipe.rob_head + pipe.rob_count) % ROB_SLOTS;
        assert pipe.rob[tail] = SLOT_FREE "ROB slot allocated twice";
        pipe.rob[tail] := SLOT_WAITING;
        pipe.rob_count := pipe.rob_count + 1;
        pipe.credits := pipe.credits - 1;
        pipe.first_stage := STAGE_LOOKUP;
        pipe.first_deep := request_of(inputs, p) = DEEP_LOOKUP;
        pipe.first_slot := tail;
      endif;
    end;
  endfor;

  if slot_cycle then
    since_slot := 1;
  elsif update_phase = L1_WRITING | update_phase = BUCKET_PENDING then
    if since_slot < DRAIN_WAIT then
      since_slot := since_slot + 1;
    endif;
  else
    undefine since_slot;
  endif;
  if update_phase = BUCKET_PENDING then
    undefine pending_entry;
  endif;
end;
endruleset;

-- A core reset empties every pipeline and queue and keeps the tables. The
-- command that was executing is sent again after the ENABLE, and the drain
-- wait is treated as passed because no lookup survives the reset. The grant
-- rotation runs on, which covers any phase that the RTL restarts from.
rule "core reset"
  reset_allowed
==>
begin
  reset_allowed := false;
  for p: pipe_t do
    empty_pipe(p);
  endfor;
  enabled := false;
  if update_phase = L1_SLOT | update_phase = L1_WRITING then
    update_phase := L1_PENDING;
  endif;
  if update_phase = BUCKET_PENDING then
    since_slot := DRAIN_WAIT;
  else
    undefine since_slot;
  endif;
end;

startstate "tables loaded"
var
  numbered: 0..BANKS;
begin
  undefine buckets;
  for b: bank_t do
    for v: version_t do
      if isundefined(buckets[b])
         & forall other: bank_t do isundefined(buckets[other]) | buckets[other] != v endforall then
        buckets[b] := v;
      endif;
    endfor;
  endfor;
  numbered := 0;
  for b: bank_t do
    first_pipe[b] := numbered % PIPES;
    numbered := numbered + 1;
  endfor;
  for p: pipe_t do
    empty_pipe(p);
    for b: bank_t do
      pipes[p].l1.bucket := b;
      pipes[p].l1.version := buckets[b];
    endfor;
  endfor;
  enabled := true;
  update_phase := BUCKET_PENDING;
  since_slot := DRAIN_WAIT;
  undefine pending_entry;
  reset_allowed := true;
end;

invariant "L1 copies agree"
  forall p: pipe_t do pipes[p].l1 = pipes[0].l1 endforall;

invariant "credits cover the pool"
  forall p: pipe_t do pipes[p].pool_count <= POOL_ENTRIES - pipes[p].credits endforall;

liveness "every pipe drains and gets its credits back"
  forall p: pipe_t do pipes[p].rob_count = 0 & pipes[p].credits = POOL_ENTRIES endforall;
