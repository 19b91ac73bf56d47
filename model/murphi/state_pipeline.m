const
  WORDS: 2;
  NIBBLES: 3;
  CELLS: WORDS * NIBBLES;
  MAX_COPIES: 2;
  MAX_STATE: MAX_COPIES;
  CLAIM_MAX: 2;
  POOL_SIZE: 4;
  POOL_HALF: POOL_SIZE / 2;
  UPDATE_DEPTH: 1;

type
  cell_t: 0..CELLS-1;
  word_t: 0..WORDS-1;
  nibble_t: 0..NIBBLES-1;
  state_t: 0..MAX_STATE;
  copies_t: 0..MAX_COPIES;
  pool_count_t: 0..POOL_SIZE;
  update_index_t: 0..UPDATE_DEPTH-1;
  word_value_t: array [nibble_t] of state_t;

  op_kind_t: enum { FREE, ADD, REFILL };
  owner_t: enum { UNUSED, POOL, WRITER, QUEUED, LAST_FREED };

  op_t: record
    kind: op_kind_t;
    cell: cell_t;
    word: word_t;
    amount: 1..MAX_COPIES-1;
    stale: boolean;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    data: word_value_t;
    corrupt: boolean;
  end;

  last_write_t: record
    valid: boolean;
    word: word_t;
    data: word_value_t;
  end;

var
  memory: array [word_t] of word_value_t;
  summary: array [word_t] of boolean;
  refilling: array [word_t] of boolean;
  last_refilled: word_t;
  update_queue: array [update_index_t] of op_t;
  update_count: 0..UPDATE_DEPTH;
  stage2: stage_t;
  stage3: stage_t;
  last_write: last_write_t;
  in_pool: array [cell_t] of boolean;
  pool_count: pool_count_t;
  reserved: 0..POOL_SIZE;

  owner: array [cell_t] of owner_t;
  copies_left: array [cell_t] of copies_t;
  expected: array [cell_t] of state_t;
  stale_pending: boolean;
  stale_cell: cell_t;
  env_busy: boolean;

-- cell map

function word_of(c: cell_t): word_t;
begin
  return c / NIBBLES;
end;

function nibble_of(c: cell_t): nibble_t;
begin
  return c % NIBBLES;
end;

function has_free(v: word_value_t): boolean;
begin
  return exists n: nibble_t do v[n] = 0 end;
end;

function pool_fill(): 0..2 * POOL_SIZE;
begin
  return pool_count + reserved;
end;

-- next fit after the word last refilled

function refill_word(): 0..WORDS;
var
  w: word_t;
begin
  for i: 1..WORDS do
    w := (last_refilled + i) % WORDS;
    if summary[w] & !refilling[w] then
      return w;
    end;
  end;
  return WORDS;
end;

function pool_members(): pool_count_t;
var
  k: 0..CELLS;
begin
  k := 0;
  for c: cell_t do
    if in_pool[c] then
      k := k + 1;
    end;
  end;
  return k;
end;

procedure push_update(o: op_t);
begin
  assert update_count < UPDATE_DEPTH "update queue overflow";
  update_queue[update_count] := o;
  update_count := update_count + 1;
end;

procedure push_pool(c: cell_t);
begin
  assert !in_pool[c] "cell pushed into the pool twice";
  assert pool_count < POOL_SIZE "pool overflow";
  in_pool[c] := true;
  pool_count := pool_count + 1;
end;

-- reset, after the state clear

startstate "reset"
  undefine update_queue;
  undefine stage2;
  undefine stage3;
  undefine last_write;
  undefine copies_left;

  for w: word_t do
    for n: nibble_t do
      memory[w][n] := 0;
    end;
    summary[w] := true;
    refilling[w] := false;
  end;
  last_refilled := WORDS - 1;
  update_count := 0;
  stage2.valid := false;
  stage3.valid := false;
  last_write.valid := false;
  pool_count := 0;
  reserved := 0;
  for c: cell_t do
    in_pool[c] := false;
    owner[c] := UNUSED;
    expected[c] := 0;
  end;
  stale_pending := false;
  undefine stale_cell;
  env_busy := false;
end;

-- one clock cycle of the read-modify-write pipeline

rule "clock"
  true
==>
var
  w: word_t;
  n: nibble_t;
  c: cell_t;
  merged: word_value_t;
  result: word_value_t;
  mask: array [nibble_t] of boolean;
  writes: boolean;
  claims: 0..CLAIM_MAX;
  selected: op_t;
  select_valid: boolean;
  target: 0..WORDS;
  read_data: word_value_t;
  read_corrupt: boolean;
begin
  env_busy := false;

  -- stage 3, modify
  writes := false;
  for i: nibble_t do
    mask[i] := false;
  end;
  if stage3.valid then
    w := stage3.op.word;
    result := stage3.data;
    assert forall i: nibble_t do stage3.data[i] = memory[w][i] end "stage 3 works on a stale word";

    switch stage3.op.kind
    case FREE:
      c := stage3.op.cell;
      n := nibble_of(c);
      if stage3.op.stale then
        stale_pending := false;
        undefine stale_cell;
      end;
      if in_pool[c] then
        assert stage3.op.stale "valid free of a claimed cell";
      else
        assert !stage3.op.stale "stale free reached a cell taken again";
        assert result[n] > 0 "free of a free cell";
        if result[n] = 1 then
          assert owner[c] = LAST_FREED "state reached 0 with copies left";
          if pool_fill() < POOL_HALF then
            push_pool(c);
            owner[c] := POOL;
            expected[c] := 1;
          else
            result[n] := 0;
            owner[c] := UNUSED;
          end;
        else
          result[n] := result[n] - 1;
        end;
        mask[n] := true;
      end;

    case ADD:
      c := stage3.op.cell;
      n := nibble_of(c);
      assert result[n] + stage3.op.amount <= MAX_STATE "state overflow";
      result[n] := result[n] + stage3.op.amount;
      mask[n] := true;

    case REFILL:
      claims := 0;
      for i: nibble_t do
        if result[i] = 0 & claims < CLAIM_MAX then
          c := w * NIBBLES + i;
          assert owner[c] = UNUSED "cell handed out twice";
          result[i] := 1;
          mask[i] := true;
          claims := claims + 1;
          push_pool(c);
          owner[c] := POOL;
          expected[c] := 1;
        end;
      end;
      reserved := reserved - CLAIM_MAX;
      refilling[w] := false;
    end;

    writes := exists i: nibble_t do mask[i] end;
  end;

  -- stage 2, read data and forward merge
  if stage2.valid then
    if last_write.valid & last_write.word = stage2.op.word then
      merged := last_write.data;
    else
      assert !stage2.corrupt "read met a write of its word";
      merged := stage2.data;
    end;
    if writes & stage3.op.word = stage2.op.word then
      merged := result;
    end;
  end;

  -- stage 1, select and read address
  -- a refill takes the slot ahead of the update queue while the pool is
  -- under half full, and otherwise only when the queue is empty
  select_valid := false;
  target := refill_word();
  if target < WORDS & pool_fill() + CLAIM_MAX <= POOL_SIZE
     & (pool_fill() < POOL_HALF | update_count = 0) then
    selected.kind := REFILL;
    selected.word := target;
    select_valid := true;
    refilling[target] := true;
    last_refilled := target;
    reserved := reserved + CLAIM_MAX;
  elsif update_count > 0 then
    selected := update_queue[0];
    for i: update_index_t do
      if i + 1 < update_count then
        update_queue[i] := update_queue[i + 1];
      end;
    end;
    undefine update_queue[update_count - 1];
    update_count := update_count - 1;
    select_valid := true;
  end;

  -- clock edge
  -- a read that meets a write of its word returns a corrupt word
  read_corrupt := false;
  if select_valid then
    if writes & stage3.op.word = selected.word then
      read_corrupt := true;
    else
      read_data := memory[selected.word];
    end;
  end;

  if stage3.valid then
    for i: nibble_t do
      if mask[i] then
        memory[w][i] := result[i];
      end;
    end;
    summary[w] := has_free(result);
  end;

  if writes then
    last_write.valid := true;
    last_write.word := w;
    last_write.data := result;
  else
    undefine last_write;
    last_write.valid := false;
  end;

  if stage2.valid then
    stage3.valid := true;
    stage3.op := stage2.op;
    stage3.data := merged;
    undefine stage3.corrupt;
  else
    undefine stage3;
    stage3.valid := false;
  end;

  undefine stage2;
  stage2.valid := select_valid;
  if select_valid then
    stage2.op := selected;
    stage2.corrupt := read_corrupt;
    if !read_corrupt then
      stage2.data := read_data;
    end;
  end;
end;

-- writer and readers, one action a cycle
-- the writer never takes a cell with a stale free pending, because a stale
-- free that reaches a cell taken again cannot be told from a valid free

ruleset c: cell_t do
  rule "writer takes a pool cell"
    in_pool[c] & !env_busy & !(stale_pending & stale_cell = c)
  ==>
  begin
    in_pool[c] := false;
    pool_count := pool_count - 1;
    env_busy := true;
    assert owner[c] = POOL "pool held a cell it does not own";
    owner[c] := WRITER;
  end;

  ruleset copies: 1..MAX_COPIES do
    rule "enqueue"
      owner[c] = WRITER & (copies = 1 | update_count < UPDATE_DEPTH) & !env_busy
    ==>
    var
      o: op_t;
    begin
      if copies > 1 then
        o.kind := ADD;
        o.cell := c;
        o.word := word_of(c);
        o.amount := copies - 1;
        o.stale := false;
        push_update(o);
      end;
      owner[c] := QUEUED;
      env_busy := true;
      copies_left[c] := copies;
      expected[c] := copies;
    end;
  end;

  rule "free"
    owner[c] = QUEUED & update_count < UPDATE_DEPTH & !env_busy
  ==>
  var
    o: op_t;
  begin
    o.kind := FREE;
    o.cell := c;
    o.word := word_of(c);
    o.stale := false;
    push_update(o);
    env_busy := true;
    copies_left[c] := copies_left[c] - 1;
    expected[c] := expected[c] - 1;
    if copies_left[c] = 0 then
      owner[c] := LAST_FREED;
      undefine copies_left[c];
    end;
  end;

  rule "stale free of a claimed cell"
    owner[c] = POOL & !stale_pending & update_count < UPDATE_DEPTH & !env_busy
  ==>
  var
    o: op_t;
  begin
    o.kind := FREE;
    o.cell := c;
    o.word := word_of(c);
    o.stale := true;
    push_update(o);
    env_busy := true;
    stale_pending := true;
    stale_cell := c;
  end;
end;

-- ownership

invariant "pool cells are owned by the pool"
  forall c: cell_t do
    in_pool[c] -> owner[c] = POOL
  end;

invariant "pool count"
  pool_count = pool_members();

invariant "free cells are unclaimed"
  forall c: cell_t do
    (owner[c] = UNUSED) -> !in_pool[c]
  end;

-- states against the copies

invariant "idle states match the copies"
  (!stage2.valid & !stage3.valid & update_count = 0)
  -> forall c: cell_t do
       memory[word_of(c)][nibble_of(c)] = expected[c]
     end;

-- deadlock, and no free cell left behind by the refills

liveness "every cell can be claimed"
  forall c: cell_t do owner[c] != UNUSED end;
