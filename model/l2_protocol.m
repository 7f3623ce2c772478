const
  PARTITIONS: 1;
  TILES: 2;
  DATA_LINES: 1;
  LANDING_SLOTS: 2;
  READ_IDS: 2;
  QUEUE_DEPTH: 2;
  VALUES: 2;

  MASK_LINE: DATA_LINES;
  TILE_LINES: DATA_LINES + 1;
  LINES: PARTITIONS * TILES * TILE_LINES;

type
  partition_t: 0..PARTITIONS-1;
  tile_t: 0..TILES-1;
  index_t: 0..TILE_LINES-1;
  read_count_t: 0..TILE_LINES;
  line_t: 0..LINES-1;
  landing_t: scalarset(LANDING_SLOTS);
  id_t: scalarset(READ_IDS);
  epoch_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  value_t: 0..VALUES-1;

  phase_t: enum { EMPTY, RESIDENT, WRITEBACK, FETCH };
  effect_t: enum { UNCHANGED, DATA, SPLIT };

  copy_t: record
    valid: boolean;
    dirty: boolean;
    data: value_t;
  end;

  slot_t: record
    phase: phase_t;
    tag: tile_t;
    next_tag: tile_t;
    next_read: read_count_t;
    lines: array[index_t] of copy_t;
  end;

  op_t: record
    tile: tile_t;
    index: 0..DATA_LINES-1;
  end;

  landing_entry_t: record
    busy: boolean;
    index: index_t;
  end;

  line_message_t: record
    valid: boolean;
    line: line_t;
    data: value_t;
  end;

  miss_message_t: record
    valid: boolean;
    line: line_t;
    slot: landing_t;
  end;

  partition_state_t: record
    slot: slot_t;
    landing: array[landing_t] of landing_entry_t;
    miss: miss_message_t;
    writeback: line_message_t;
    queue: array[queue_index_t] of op_t;
    queue_count: queue_count_t;
  end;

  read_entry_t: record
    valid: boolean;
    to_cache: boolean;
    partition: partition_t;
    slot: landing_t;
  end;

  l2_request_t: record
    valid: boolean;
    line: line_t;
    id: id_t;
  end;

  mask_cache_t: record
    valid: boolean;
    filling: boolean;
    line: line_t;
    data: value_t;
  end;

  l2_read_t: record
    valid: boolean;
    line: line_t;
    data: value_t;
  end;

var
  partition: array[partition_t] of partition_state_t;

  -- top
  epoch: epoch_t;
  read_table: array[id_t] of read_entry_t;
  l2_request: l2_request_t;
  writeback_buffer: line_message_t;
  mask_cache: mask_cache_t;

  -- l2
  memory: array[line_t] of value_t;
  l2_reads: array[epoch_t] of array[id_t] of l2_read_t;

  -- checking state
  latest: array[line_t] of value_t;
  resets_allowed: boolean;

function line_of(p: partition_t; t: tile_t; i: index_t): line_t;
begin
  return (p * TILES + t) * TILE_LINES + i;
end;

function is_mask_line(line: line_t): boolean;
begin
  return line % TILE_LINES = MASK_LINE;
end;

function owner_of(line: line_t): partition_t;
begin
  return line / (TILES * TILE_LINES);
end;

function tile_of(line: line_t): tile_t;
begin
  return (line / TILE_LINES) % TILES;
end;

function index_of(line: line_t): index_t;
begin
  return line % TILE_LINES;
end;

function resident_copy(line: line_t): boolean;
var
  p: partition_t;
begin
  p := owner_of(line);
  return partition[p].slot.phase != EMPTY &
         partition[p].slot.tag = tile_of(line) &
         partition[p].slot.lines[index_of(line)].valid;
end;

function in_writeback_path(line: line_t): boolean;
begin
  return (partition[owner_of(line)].writeback.valid & partition[owner_of(line)].writeback.line = line) |
         (writeback_buffer.valid & writeback_buffer.line = line);
end;

function current_read_of(line: line_t): boolean;
begin
  for id: id_t do
    if l2_reads[epoch][id].valid & l2_reads[epoch][id].line = line then
      return true;
    end;
  end;
  return false;
end;

function stale_reads(): boolean;
begin
  for id: id_t do
    if l2_reads[1 - epoch][id].valid then
      return true;
    end;
  end;
  return false;
end;

function free_landing(p: partition_t): boolean;
begin
  for k: landing_t do
    if !partition[p].landing[k].busy then
      return true;
    end;
  end;
  return false;
end;

function waiting_for(p: partition_t; t: tile_t): boolean;
begin
  for k: queue_index_t do
    if k < partition[p].queue_count & partition[p].queue[k].tile = t then
      return true;
    end;
  end;
  return false;
end;

function can_apply(p: partition_t; op: op_t): boolean;
begin
  return partition[p].slot.phase != EMPTY &
         partition[p].slot.phase != WRITEBACK &
         partition[p].slot.tag = op.tile &
         partition[p].slot.lines[op.index].valid &
         partition[p].slot.lines[MASK_LINE].valid;
end;

function older_on_line(p: partition_t; position: queue_index_t): boolean;
begin
  for k: queue_index_t do
    if k < position &
       partition[p].queue[k].tile = partition[p].queue[position].tile &
       partition[p].queue[k].index = partition[p].queue[position].index then
      return true;
    end;
  end;
  return false;
end;

procedure clear_copy(var copy: copy_t);
begin
  undefine copy;
  copy.valid := false;
end;

procedure update_line(p: partition_t; index: index_t);
var
  line: line_t;
begin
  line := line_of(p, partition[p].slot.tag, index);
  partition[p].slot.lines[index].data := (partition[p].slot.lines[index].data + 1) % VALUES;
  partition[p].slot.lines[index].dirty := true;
  latest[line] := partition[p].slot.lines[index].data;
end;

-- a split rewrites the mask word and writes the new fragment into the data line, so it
-- dirties both lines. an atomic that changes nothing (a failed compare) leaves both clean.
procedure apply(p: partition_t; op: op_t; effect: effect_t);
begin
  assert can_apply(p, op) "atomic applied before its line and masks landed";
  assert partition[p].slot.lines[op.index].data = latest[line_of(p, op.tile, op.index)] "atomic sees a stale line";
  assert partition[p].slot.lines[MASK_LINE].data = latest[line_of(p, op.tile, MASK_LINE)] "atomic sees stale masks";
  if effect != UNCHANGED then
    update_line(p, op.index);
  end;
  if effect = SPLIT then
    update_line(p, MASK_LINE);
  end;
end;

procedure remove_op(p: partition_t; position: queue_index_t);
begin
  for k: queue_index_t do
    if k >= position & k + 1 < partition[p].queue_count then
      partition[p].queue[k] := partition[p].queue[k + 1];
    end;
  end;
  partition[p].queue_count := partition[p].queue_count - 1;
  undefine partition[p].queue[partition[p].queue_count];
end;

procedure deliver_fill(p: partition_t; slot: landing_t; data: value_t);
var
  index: index_t;
  line: line_t;
  complete: boolean;
begin
  if !partition[p].landing[slot].busy then
    error "fill for a landing slot with no read";
  end;
  index := partition[p].landing[slot].index;
  line := line_of(p, partition[p].slot.tag, index);
  assert partition[p].slot.phase = FETCH "fill outside a tile fetch";
  assert data = latest[line] "fill returns stale data";
  partition[p].slot.lines[index].valid := true;
  partition[p].slot.lines[index].dirty := false;
  partition[p].slot.lines[index].data := data;
  undefine partition[p].landing[slot];
  partition[p].landing[slot].busy := false;

  complete := true;
  for i: index_t do
    if !partition[p].slot.lines[i].valid then
      complete := false;
    end;
  end;
  if complete then
    partition[p].slot.phase := RESIDENT;
    undefine partition[p].slot.next_tag;
    undefine partition[p].slot.next_read;
  end;
end;

procedure reset_partition(p: partition_t);
begin
  undefine partition[p];
  partition[p].slot.phase := EMPTY;
  for i: index_t do
    clear_copy(partition[p].slot.lines[i]);
  end;
  for k: landing_t do
    partition[p].landing[k].busy := false;
  end;
  partition[p].miss.valid := false;
  partition[p].writeback.valid := false;
  partition[p].queue_count := 0;
end;

procedure reset_top();
begin
  undefine read_table;
  for id: id_t do
    read_table[id].valid := false;
  end;
  undefine l2_request;
  l2_request.valid := false;
  undefine writeback_buffer;
  writeback_buffer.valid := false;
  undefine mask_cache;
  mask_cache.valid := false;
  mask_cache.filling := false;
end;

startstate
begin
  for p: partition_t do
    reset_partition(p);
  end;
  reset_top();
  epoch := 0;
  undefine l2_reads;
  for e: epoch_t do
    for id: id_t do
      l2_reads[e][id].valid := false;
    end;
  end;
  for line: line_t do
    memory[line] := 0;
  end;
  latest := memory;
  resets_allowed := true;
end;

-- partition: atomics and the pending-op queue
ruleset p: partition_t; t: tile_t; index: 0..DATA_LINES-1; effect: effect_t do
  rule "atomic arrives"
    partition[p].queue_count < QUEUE_DEPTH
  ==>
  var
    op: op_t;
    queued: boolean;
  begin
    op.tile := t;
    op.index := index;
    queued := false;
    for k: queue_index_t do
      if k < partition[p].queue_count & partition[p].queue[k].tile = t & partition[p].queue[k].index = index then
        queued := true;
      end;
    end;
    if can_apply(p, op) & !queued then
      apply(p, op, effect);
    else
      partition[p].queue[partition[p].queue_count] := op;
      partition[p].queue_count := partition[p].queue_count + 1;
    end;
  end;
end;

-- the effect of an atomic is chosen when it applies, which keeps it out of the queue state
ruleset p: partition_t; position: queue_index_t; effect: effect_t do
  rule "replay"
    position < partition[p].queue_count &
    can_apply(p, partition[p].queue[position]) &
    !older_on_line(p, position)
  ==>
  begin
    apply(p, partition[p].queue[position], effect);
    remove_op(p, position);
  end;
end;

-- partition: tile miss, victim writeback, fetch
ruleset p: partition_t; position: queue_index_t do
  rule "tile miss"
    position < partition[p].queue_count &
    (partition[p].slot.phase = EMPTY |
     (partition[p].slot.phase = RESIDENT &
      partition[p].slot.tag != partition[p].queue[position].tile &
      !waiting_for(p, partition[p].slot.tag)))
  ==>
  var
    dirty: boolean;
  begin
    dirty := false;
    if partition[p].slot.phase = RESIDENT then
      for i: 0..DATA_LINES-1 do
        if partition[p].slot.lines[i].dirty then
          dirty := true;
        end;
      end;
    end;
    partition[p].slot.next_tag := partition[p].queue[position].tile;
    if dirty then
      partition[p].slot.lines[MASK_LINE].dirty := true;
      partition[p].slot.phase := WRITEBACK;
    else
      partition[p].slot.phase := FETCH;
      partition[p].slot.tag := partition[p].slot.next_tag;
      partition[p].slot.next_read := 0;
      for i: index_t do
        clear_copy(partition[p].slot.lines[i]);
      end;
    end;
  end;
end;

ruleset p: partition_t; index: index_t do
  rule "send writeback"
    partition[p].slot.phase = WRITEBACK &
    !partition[p].writeback.valid &
    partition[p].slot.lines[index].valid &
    partition[p].slot.lines[index].dirty
  ==>
  begin
    partition[p].writeback.valid := true;
    partition[p].writeback.line := line_of(p, partition[p].slot.tag, index);
    partition[p].writeback.data := partition[p].slot.lines[index].data;
    clear_copy(partition[p].slot.lines[index]);
  end;
end;

-- reads start only once every writeback of the victim has left on wb_
ruleset p: partition_t do
  rule "victim written back"
    partition[p].slot.phase = WRITEBACK &
    !partition[p].writeback.valid &
    forall i: index_t do !(partition[p].slot.lines[i].valid & partition[p].slot.lines[i].dirty) end
  ==>
  begin
    partition[p].slot.phase := FETCH;
    partition[p].slot.tag := partition[p].slot.next_tag;
    partition[p].slot.next_read := 0;
    for i: index_t do
      clear_copy(partition[p].slot.lines[i]);
    end;
  end;
end;

-- the mask line is read first, then the data lines
ruleset p: partition_t; slot: landing_t do
  rule "send miss"
    partition[p].slot.phase = FETCH &
    partition[p].slot.next_read < TILE_LINES &
    !partition[p].miss.valid &
    !partition[p].landing[slot].busy
  ==>
  var
    index: index_t;
  begin
    if partition[p].slot.next_read = 0 then
      index := MASK_LINE;
    else
      index := partition[p].slot.next_read - 1;
    end;
    partition[p].landing[slot].busy := true;
    partition[p].landing[slot].index := index;
    partition[p].miss.valid := true;
    partition[p].miss.line := line_of(p, partition[p].slot.tag, index);
    partition[p].miss.slot := slot;
    partition[p].slot.next_read := partition[p].slot.next_read + 1;
  end;
end;

-- top: miss requests
ruleset p: partition_t do
  rule "mask cache hit"
    partition[p].miss.valid &
    is_mask_line(partition[p].miss.line) &
    mask_cache.valid &
    mask_cache.line = partition[p].miss.line
  ==>
  begin
    deliver_fill(p, partition[p].miss.slot, mask_cache.data);
    undefine partition[p].miss;
    partition[p].miss.valid := false;
  end;
end;

-- a read waits while any writeback sits in the top, so it cannot pass one inside l2
ruleset p: partition_t; id: id_t do
  rule "l2 read allocated"
    partition[p].miss.valid &
    !(is_mask_line(partition[p].miss.line) & mask_cache.valid & mask_cache.line = partition[p].miss.line) &
    !(is_mask_line(partition[p].miss.line) & mask_cache.filling) &
    !read_table[id].valid &
    !l2_request.valid &
    !writeback_buffer.valid
  ==>
  begin
    read_table[id].valid := true;
    read_table[id].to_cache := is_mask_line(partition[p].miss.line);
    read_table[id].partition := p;
    read_table[id].slot := partition[p].miss.slot;
    if is_mask_line(partition[p].miss.line) then
      undefine mask_cache;
      mask_cache.valid := false;
      mask_cache.filling := true;
      mask_cache.line := partition[p].miss.line;
    end;
    l2_request.valid := true;
    l2_request.line := partition[p].miss.line;
    l2_request.id := id;
    undefine partition[p].miss;
    partition[p].miss.valid := false;
  end;
end;

-- top: writebacks, write-through for mask lines
ruleset p: partition_t do
  rule "writeback accepted by top"
    partition[p].writeback.valid &
    !writeback_buffer.valid
  ==>
  begin
    writeback_buffer := partition[p].writeback;
    if is_mask_line(writeback_buffer.line) then
      if mask_cache.filling & mask_cache.line = writeback_buffer.line then
        error "writeback of a mask line that is being filled";
      end;
      if mask_cache.valid & mask_cache.line = writeback_buffer.line then
        mask_cache.data := writeback_buffer.data;
      end;
    end;
    undefine partition[p].writeback;
    partition[p].writeback.valid := false;
  end;
end;

-- l2 ports
rule "l2_req transfer"
  l2_request.valid
==>
begin
  if l2_reads[epoch][l2_request.id].valid then
    error "read id reused while a read with that id is outstanding";
  end;
  if in_writeback_path(l2_request.line) then
    error "read sent while a writeback of its line waits";
  end;
  l2_reads[epoch][l2_request.id].valid := true;
  l2_reads[epoch][l2_request.id].line := l2_request.line;
  l2_reads[epoch][l2_request.id].data := memory[l2_request.line];
  undefine l2_request;
  l2_request.valid := false;
end;

rule "l2_wb transfer"
  writeback_buffer.valid
==>
begin
  if current_read_of(writeback_buffer.line) then
    error "writeback of a line with a read outstanding";
  end;
  memory[writeback_buffer.line] := writeback_buffer.data;
  undefine writeback_buffer;
  writeback_buffer.valid := false;
end;

-- fills return in any order and are never held off
ruleset e: epoch_t; id: id_t do
  rule "l2_fill transfer"
    l2_reads[e][id].valid
  ==>
  var
    entry: read_entry_t;
    data: value_t;
  begin
    if e = epoch then
      data := l2_reads[e][id].data;
      if !read_table[id].valid then
        error "fill for an id with no read";
      end;
      entry := read_table[id];
      if entry.to_cache then
        assert mask_cache.filling & mask_cache.line = l2_reads[e][id].line "mask fill with no cache entry waiting";
        mask_cache.valid := true;
        mask_cache.filling := false;
        mask_cache.data := data;
      end;
      deliver_fill(entry.partition, entry.slot, data);
      undefine read_table[id];
      read_table[id].valid := false;
    end;
    undefine l2_reads[e][id];
    l2_reads[e][id].valid := false;
  end;
end;

-- core reset, taken as assertion and release in one step
-- the single epoch bit tells only the last two epochs apart, so the model assumes that
-- every read of the previous epoch has returned before the core reset asserts again
rule "core reset"
  resets_allowed & !stale_reads()
==>
begin
  for p: partition_t do
    reset_partition(p);
  end;
  reset_top();
  for id: id_t do
    undefine l2_reads[epoch][id].data;
  end;
  epoch := 1 - epoch;
  latest := memory;
end;

rule "no further core resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

invariant "one owner a line and it holds the latest data"
  forall line: line_t do
    (resident_copy(line) ->
       !in_writeback_path(line) &
       partition[owner_of(line)].slot.lines[index_of(line)].data = latest[line]) &
    ((partition[owner_of(line)].writeback.valid & partition[owner_of(line)].writeback.line = line) ->
       !(writeback_buffer.valid & writeback_buffer.line = line) &
       partition[owner_of(line)].writeback.data = latest[line]) &
    ((writeback_buffer.valid & writeback_buffer.line = line) -> writeback_buffer.data = latest[line]) &
    ((!resident_copy(line) & !in_writeback_path(line)) -> memory[line] = latest[line])
  end;

invariant "mask cache never holds an old line"
  mask_cache.valid ->
    (mask_cache.data = latest[mask_cache.line] |
     resident_copy(mask_cache.line) |
     (partition[owner_of(mask_cache.line)].writeback.valid &
      partition[owner_of(mask_cache.line)].writeback.line = mask_cache.line));

liveness "every queued atomic completes"
  !resets_allowed &
  forall p: partition_t do partition[p].queue_count = 0 end;
