const
  PIXELS: 2;
  SAMPLES: 2;
  FRAGMENTS: 2;
  MASKS: 3;
  CREDITS: 3;
  WRITE_BUFFER_DEPTH: 1;
  TICKETS: 4;

  S_INPUT: 0;
  S_MATCH: 1;
  S_READ: 2;
  S_TILE: 3;
  S_SPLIT: 4;
  S_ALU: 5;
  S_SCATTER: 6;
  S_OUTPUT: 7;
  STAGES: 8;

type
  pixel_t: 0..PIXELS-1;
  sample_t: 0..SAMPLES-1;
  fragment_t: 0..FRAGMENTS-1;
  ticket_t: 0..TICKETS-1;
  stage_t: 0..STAGES-1;
  credit_t: 0..CREDITS;
  queue_index_t: 0..CREDITS-1;
  entry_index_t: 0..WRITE_BUFFER_DEPTH-1;
  entry_count_t: 0..WRITE_BUFFER_DEPTH;
  input_t: 0..PIXELS*MASKS;

  sample_mask_t: array[sample_t] of boolean;

  pixel_state_t: record
    pointers: array[sample_t] of fragment_t;
    values: array[fragment_t] of ticket_t;
  end;

  op_t: record
    valid: boolean;
    pixel: pixel_t;
    samples: sample_mask_t;
    ticket: ticket_t;
    before: pixel_state_t;
    after: pixel_state_t;
  end;

  write_entry_t: record
    pixel: pixel_t;
    state: pixel_state_t;
  end;

var
  stage: array[stage_t] of op_t;
  queue: array[queue_index_t] of op_t;
  queue_count: credit_t;
  write_buffer: array[entry_index_t] of write_entry_t;
  write_count: entry_count_t;
  tile_store: array[pixel_t] of pixel_state_t;
  resident: boolean;
  miss_pending: boolean;
  memory: array[pixel_t] of pixel_state_t;
  credits: credit_t;
  next_ticket: array[pixel_t] of ticket_t;

  -- sequential reference
  reference: array[pixel_t] of pixel_state_t;
  next_apply: array[pixel_t] of ticket_t;

function write_value(ticket: ticket_t; sample: sample_t): ticket_t;
begin
  return (ticket + sample) % TICKETS;
end;

function split(old: pixel_state_t; samples: sample_mask_t): pixel_state_t;
var
  result: pixel_state_t;
  used: array[fragment_t] of boolean;
  moving: array[sample_t] of boolean;
  outside: boolean;
  kept: boolean;
  found: boolean;
begin
  result := old;
  for f: fragment_t do
    used[f] := false;
  end;
  for s: sample_t do
    used[old.pointers[s]] := true;
    moving[s] := false;
  end;

  -- samples that leave a shared fragment
  for f: fragment_t do
    outside := false;
    for s: sample_t do
      if old.pointers[s] = f & !samples[s] then
        outside := true;
      end;
    end;
    kept := false;
    for s: sample_t do
      if old.pointers[s] = f & samples[s] then
        if outside | kept then
          moving[s] := true;
        else
          kept := true;
        end;
      end;
    end;
  end;

  -- new fragments in ascending order
  for s: sample_t do
    if moving[s] then
      found := false;
      for f: fragment_t do
        if !found & !used[f] then
          result.pointers[s] := f;
          used[f] := true;
          found := true;
        end;
      end;
      assert found "no free fragment for a split";
    end;
  end;

  -- free fragments hold nothing
  for f: fragment_t do
    used[f] := false;
  end;
  for s: sample_t do
    used[result.pointers[s]] := true;
  end;
  for f: fragment_t do
    if !used[f] then
      undefine result.values[f];
    end;
  end;
  return result;
end;

function execute(split_state: pixel_state_t; old: pixel_state_t; samples: sample_mask_t; ticket: ticket_t): pixel_state_t;
var
  result: pixel_state_t;
begin
  result := split_state;
  for s: sample_t do
    if samples[s] then
      result.values[split_state.pointers[s]] := write_value(ticket, s);
    else
      result.values[split_state.pointers[s]] := old.values[old.pointers[s]];
    end;
  end;
  return result;
end;

function same_state(a: pixel_state_t; b: pixel_state_t): boolean;
begin
  for s: sample_t do
    if a.pointers[s] != b.pointers[s] then
      return false;
    end;
    if isundefined(a.values[a.pointers[s]]) then
      return false;
    end;
    if a.values[a.pointers[s]] != b.values[b.pointers[s]] then
      return false;
    end;
  end;
  return true;
end;

function sample_mask(input: input_t): sample_mask_t;
var
  result: sample_mask_t;
  code: 0..MASKS;
begin
  code := (input - 1) % MASKS + 1;
  for s: sample_t do
    result[s] := code % 2 = 1;
    code := code / 2;
  end;
  return result;
end;

function ops_in_partition(): credit_t;
var
  count: credit_t;
begin
  count := queue_count;
  for k: stage_t do
    if stage[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function can_evict(): boolean;
begin
  return resident & ops_in_partition() = 0 & write_count = 0;
end;

procedure retire(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure enqueue(op: op_t);
begin
  assert queue_count < CREDITS "pending-op queue overflow";
  queue[queue_count] := op;
  queue_count := queue_count + 1;
end;

procedure dequeue(var op: op_t);
begin
  op := queue[0];
  for k: queue_index_t do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure drain_oldest();
begin
  tile_store[write_buffer[0].pixel] := write_buffer[0].state;
  for k: entry_index_t do
    if k + 1 < write_count then
      write_buffer[k] := write_buffer[k + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_buffer[write_count];
end;

procedure scatter(op: op_t);
var
  merged: boolean;
begin
  merged := false;
  for k: entry_index_t do
    if k < write_count & write_buffer[k].pixel = op.pixel then
      write_buffer[k].state := op.after;
      merged := true;
    end;
  end;
  if !merged then
    assert write_count < WRITE_BUFFER_DEPTH "write buffer overflow";
    write_buffer[write_count].pixel := op.pixel;
    write_buffer[write_count].state := op.after;
    write_count := write_count + 1;
  end;
end;

function buffered(pixel: pixel_t): boolean;
begin
  for k: entry_index_t do
    if k < write_count & write_buffer[k].pixel = pixel then
      return true;
    end;
  end;
  return false;
end;

procedure shift_values(var state: pixel_state_t; offset: ticket_t);
begin
  for f: fragment_t do
    if !isundefined(state.values[f]) then
      state.values[f] := (state.values[f] + TICKETS - offset) % TICKETS;
    end;
  end;
end;

-- tickets only meet in equality tests, so once every accepted op on a pixel has applied,
-- that pixel's tickets and values are renumbered from zero to keep the state space small
procedure renumber();
var
  offset: ticket_t;
begin
  for p: pixel_t do
    if next_ticket[p] = next_apply[p] & next_ticket[p] != 0 then
      offset := next_ticket[p];
      next_ticket[p] := 0;
      next_apply[p] := 0;
      shift_values(reference[p], offset);
      if resident then
        shift_values(tile_store[p], offset);
      else
        shift_values(memory[p], offset);
      end;
      for k: entry_index_t do
        if k < write_count & write_buffer[k].pixel = p then
          shift_values(write_buffer[k].state, offset);
        end;
      end;
      for k: stage_t do
        if stage[k].valid & stage[k].pixel = p & k >= S_SCATTER then
          shift_values(stage[k].after, offset);
        end;
      end;
    end;
  end;
end;

procedure clock(input: input_t; fill_now: boolean; evict_now: boolean);
var
  current: array[stage_t] of op_t;
  alu: op_t;
  splitting: op_t;
  reading: op_t;
  replay: op_t;
  read_stall: boolean;
  drain: boolean;
  replayed: boolean;
  queue_was_empty: boolean;
begin
  current := stage;

  -- alu with one-cycle data forward
  alu := current[S_ALU];
  if alu.valid then
    if current[S_SCATTER].valid & current[S_SCATTER].pixel = alu.pixel then
      alu.before.values := current[S_SCATTER].after.values;
    end;
    assert alu.ticket = next_apply[alu.pixel] "atomic applied out of order";
    assert same_state(alu.before, reference[alu.pixel]) "atomic read stale data or mask";
    reference[alu.pixel] := execute(split(reference[alu.pixel], alu.samples), reference[alu.pixel], alu.samples, alu.ticket);
    next_apply[alu.pixel] := (next_apply[alu.pixel] + 1) % TICKETS;
    alu.after := execute(alu.after, alu.before, alu.samples, alu.ticket);
    assert same_state(alu.after, reference[alu.pixel]) "atomic result differs from the reference";
    undefine alu.before;
    undefine alu.samples;
    undefine alu.ticket;
  end;

  -- split stage with one-cycle mask forward
  splitting := current[S_SPLIT];
  if splitting.valid then
    if current[S_ALU].valid & current[S_ALU].pixel = splitting.pixel then
      splitting.before.pointers := current[S_ALU].after.pointers;
    end;
    splitting.after := split(splitting.before, splitting.samples);
    undefine splitting.after.values;
  end;

  -- tile-read stage takes the newest copy of its pixel
  reading := current[S_TILE];
  if reading.valid then
    if alu.valid & alu.pixel = reading.pixel then
      reading.before := alu.after;
    elsif current[S_SCATTER].valid & current[S_SCATTER].pixel = reading.pixel then
      reading.before := current[S_SCATTER].after;
    elsif current[S_OUTPUT].valid & current[S_OUTPUT].pixel = reading.pixel then
      reading.before := current[S_OUTPUT].after;
    else
      for k: entry_index_t do
        if k < write_count & write_buffer[k].pixel = reading.pixel then
          reading.before := write_buffer[k].state;
        end;
      end;
    end;
  end;

  -- bank pair arbitration
  -- every pixel of the model sits in one bank pair, so a drain and a read always conflict
  drain := false;
  read_stall := false;
  if current[S_SCATTER].valid & write_count = WRITE_BUFFER_DEPTH & !buffered(current[S_SCATTER].pixel) then
    drain := true;
    read_stall := current[S_READ].valid;
  elsif !current[S_READ].valid & write_count > 0 then
    drain := true;
  end;

  -- advance the back of the pipe
  if current[S_OUTPUT].valid then
    credits := credits + 1;
  end;
  stage[S_OUTPUT] := current[S_SCATTER];
  stage[S_SCATTER] := alu;
  stage[S_ALU] := splitting;
  stage[S_SPLIT] := reading;

  if drain then
    drain_oldest();
  end;
  if current[S_SCATTER].valid then
    scatter(current[S_SCATTER]);
  end;

  -- bank read
  if current[S_READ].valid & !read_stall then
    stage[S_TILE] := current[S_READ];
    stage[S_TILE].before := tile_store[current[S_READ].pixel];
  else
    retire(stage[S_TILE]);
  end;

  -- replay and tile-table match
  replayed := false;
  queue_was_empty := queue_count = 0;
  if !read_stall then
    retire(stage[S_READ]);
    if resident & queue_count > 0 then
      dequeue(replay);
      stage[S_READ] := replay;
      replayed := true;
    end;
  end;
  if current[S_MATCH].valid then
    if !read_stall & !replayed & resident & queue_was_empty then
      stage[S_READ] := current[S_MATCH];
    else
      enqueue(current[S_MATCH]);
      if !resident then
        miss_pending := true;
      end;
    end;
  end;
  stage[S_MATCH] := current[S_INPUT];

  -- request input
  if input > 0 then
    credits := credits - 1;
    stage[S_INPUT].valid := true;
    stage[S_INPUT].pixel := (input - 1) / MASKS;
    stage[S_INPUT].samples := sample_mask(input);
    stage[S_INPUT].ticket := next_ticket[stage[S_INPUT].pixel];
    next_ticket[stage[S_INPUT].pixel] := (next_ticket[stage[S_INPUT].pixel] + 1) % TICKETS;
  else
    retire(stage[S_INPUT]);
  end;

  -- tile fill and eviction
  if fill_now then
    tile_store := memory;
    undefine memory;
    resident := true;
    miss_pending := false;
  end;
  if evict_now then
    memory := tile_store;
    undefine tile_store;
    resident := false;
  end;

  renumber();
end;

startstate
begin
  for k: stage_t do
    retire(stage[k]);
  end;
  undefine queue;
  queue_count := 0;
  undefine write_buffer;
  write_count := 0;
  undefine tile_store;
  resident := false;
  miss_pending := false;
  credits := CREDITS;
  for p: pixel_t do
    undefine memory[p];
    for s: sample_t do
      memory[p].pointers[s] := 0;
    end;
    memory[p].values[0] := 0;
    next_ticket[p] := 0;
    next_apply[p] := 0;
  end;
  reference := memory;
end;

ruleset input: input_t; fill_now: boolean; evict_now: boolean do
  rule "clock"
    (input = 0 | credits > 0) &
    (!fill_now | miss_pending) &
    (!evict_now | can_evict())
  ==>
  begin
    clock(input, fill_now, evict_now);
  end;
end;

invariant "credits match ops held"
  credits + ops_in_partition() = CREDITS;

invariant "one write-buffer entry a pixel"
  forall i: entry_index_t do
    forall j: entry_index_t do
      (i < j & j < write_count) -> write_buffer[i].pixel != write_buffer[j].pixel
    end
  end;

liveness "every op completes"
  credits = CREDITS & write_count = 0;
