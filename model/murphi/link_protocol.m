
const
  CELLS: 7;
  SUBBANKS: 1;
  WORDS: 4;
  LOADED_MAX: 3;
  STAGE_DEPTH: 1;
  CREDITS: 1;
  MAX_CREDITS: 2;
  HOLD_LAST_LOADED: true;

type
  cell_t: scalarset(CELLS);
  position_t: 0..CELLS-1;
  list_t: 0..1;
  subbank_t: 0..SUBBANKS-1;
  word_t: scalarset(WORDS);
  credit_t: 0..MAX_CREDITS;
  fill_t: 0..LOADED_MAX;
  slot_t: 0..LOADED_MAX-1;
  count_t: 0..CELLS;
  stage_index_t: 0..STAGE_DEPTH-1;
  write_index_t: 0..MAX_CREDITS-1;

  request_t: record
    cell: cell_t;
    link: cell_t;
    list: list_t;
  end;

  list_state_t: record
    loaded: array [slot_t] of cell_t;
    fill: fill_t;
    tail: cell_t;
    count: count_t;
    last_loaded: cell_t;
    fetching: boolean;
  end;

  staging_t: record
    entry: array [stage_index_t] of request_t;
    used: 0..STAGE_DEPTH;
  end;

  write_queue_t: record
    entry: array [write_index_t] of request_t;
    used: 0..MAX_CREDITS;
  end;

  -- a list has at most one fetch in flight, so two reads of the one queue
  -- never reach the limit of four outstanding a sub-bank
  read_queue_t: record
    entry: array [list_t] of request_t;
    used: 0..2;
  end;

  response_t: record
    valid: boolean;
    link: cell_t;
  end;

var
  credits_max: credit_t;

  list: array [list_t] of list_state_t;
  enq_sel: list_t;
  deq_sel: list_t;
  write_credit: array [subbank_t] of credit_t;
  write_staging: array [subbank_t] of staging_t;

  write_queue: array [subbank_t] of write_queue_t;
  read_queue: array [subbank_t] of read_queue_t;
  link_memory: array [cell_t] of cell_t;
  response: array [list_t] of response_t;

  word_map: array [cell_t] of word_t;

  order: array [position_t] of cell_t;
  order_length: count_t;
  queued: array [cell_t] of boolean;
  written_link: array [cell_t] of cell_t;
  expected_link: array [list_t] of cell_t;

-- cell map

-- two cells a word and one in the last word, all in one sub-bank, with the
-- map set at reset and held as state so that cells and words stay symmetric

function subbank_of(c: cell_t): subbank_t;
begin
  return 0;
end;

function word_of(c: cell_t): word_t;
begin
  return word_map[c];
end;

function word_filled(w: word_t): boolean;
var
  n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if !isundefined(word_map[c]) then
      if word_map[c] = w then
        n := n + 1;
      end;
    end;
  end;
  return n = 2;
end;

-- queue helpers

function position_of(l: list_t; k: slot_t): count_t;
begin
  return (l + deq_sel) % 2 + 2 * k;
end;

procedure push_staging(s: subbank_t; r: request_t);
begin
  assert write_staging[s].used < STAGE_DEPTH "staging overflow";
  write_staging[s].entry[write_staging[s].used] := r;
  write_staging[s].used := write_staging[s].used + 1;
end;

function pop_staging(s: subbank_t): request_t;
var
  r: request_t;
begin
  r := write_staging[s].entry[0];
  for i: stage_index_t do
    if i + 1 < write_staging[s].used then
      write_staging[s].entry[i] := write_staging[s].entry[i + 1];
    end;
  end;
  undefine write_staging[s].entry[write_staging[s].used - 1];
  write_staging[s].used := write_staging[s].used - 1;
  return r;
end;

procedure push_write(s: subbank_t; r: request_t);
begin
  assert write_queue[s].used < credits_max "request queue overflow";
  write_queue[s].entry[write_queue[s].used] := r;
  write_queue[s].used := write_queue[s].used + 1;
end;

function pop_write(s: subbank_t): request_t;
var
  r: request_t;
begin
  r := write_queue[s].entry[0];
  for i: write_index_t do
    if i + 1 < write_queue[s].used then
      write_queue[s].entry[i] := write_queue[s].entry[i + 1];
    end;
  end;
  undefine write_queue[s].entry[write_queue[s].used - 1];
  write_queue[s].used := write_queue[s].used - 1;
  return r;
end;

procedure push_read(s: subbank_t; r: request_t);
begin
  read_queue[s].entry[read_queue[s].used] := r;
  read_queue[s].used := read_queue[s].used + 1;
end;

function pop_read(s: subbank_t): request_t;
var
  r: request_t;
begin
  r := read_queue[s].entry[0];
  if read_queue[s].used = 2 then
    read_queue[s].entry[0] := read_queue[s].entry[1];
  end;
  undefine read_queue[s].entry[read_queue[s].used - 1];
  read_queue[s].used := read_queue[s].used - 1;
  return r;
end;

function write_queued_to_word(s: subbank_t; w: word_t): boolean;
begin
  for i: write_index_t do
    if i < write_queue[s].used then
      if word_of(write_queue[s].entry[i].cell) = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_may_issue(s: subbank_t): boolean;
begin
  return read_queue[s].used > 0
    & !write_queued_to_word(s, word_of(read_queue[s].entry[0].cell));
end;

-- the link of a cell is dropped once no fetch may read it, and a new tail
-- has no link, so that a read of either shows as an error

procedure forget_link(c: cell_t);
begin
  if !queued[c]
     & forall l: list_t do list[l].count = 0 | list[l].last_loaded != c end then
    undefine written_link[c];
    undefine link_memory[c];
  end;
end;

-- a credit returns in the cycle its entry issues, because a later return
-- only delays the next send, which the model may already delay at will

procedure return_credit(s: subbank_t);
begin
  assert write_credit[s] < credits_max "credit beyond the queue depth";
  write_credit[s] := write_credit[s] + 1;
end;

-- a link write is granted against a credit and enters the bank's write queue
-- at once, since link reads and writes take equal time from the top

procedure grant_write(s: subbank_t);
var
  r: request_t;
begin
  r := pop_staging(s);
  write_credit[s] := write_credit[s] - 1;
  push_write(s, r);
end;

-- reset

ruleset k: CREDITS..CREDITS do
  startstate "reset"
    undefine list;
    undefine write_staging;
    undefine write_queue;
    undefine read_queue;
    undefine link_memory;
    undefine response;
    undefine order;
    undefine word_map;
    undefine written_link;
    undefine expected_link;

    credits_max := k;
    enq_sel := 0;
    deq_sel := 0;
    for l: list_t do
      list[l].fill := 0;
      list[l].count := 0;
      list[l].fetching := false;
      response[l].valid := false;
    end;
    for s: subbank_t do
      write_credit[s] := k;
      write_staging[s].used := 0;
      write_queue[s].used := 0;
      read_queue[s].used := 0;
    end;
    order_length := 0;
    for c: cell_t do
      queued[c] := false;
      for w: word_t do
        if isundefined(word_map[c]) & !word_filled(w) then
          word_map[c] := w;
        end;
      end;
    end;
  end;
end;

-- enqueue

-- a cell loaded directly sends no link write, because its list reads links
-- only from its last loaded cell on, and the old tail lies before that cell

function loads_directly(l: list_t): boolean;
begin
  return list[l].count = list[l].fill & list[l].fill < LOADED_MAX;
end;

ruleset c: cell_t do
  rule "enqueue"
    !queued[c]
    & (loads_directly(enq_sel) | write_staging[subbank_of(list[enq_sel].tail)].used < STAGE_DEPTH)
  ==>
  var
    l: list_t;
    r: request_t;
  begin
    l := enq_sel;

    if loads_directly(l) then
      list[l].loaded[list[l].fill] := c;
      list[l].fill := list[l].fill + 1;
      list[l].last_loaded := c;
    else
      r.cell := list[l].tail;
      r.link := c;
      push_staging(subbank_of(r.cell), r);
      written_link[r.cell] := c;
    end;

    list[l].tail := c;
    list[l].count := list[l].count + 1;
    enq_sel := 1 - l;

    order[order_length] := c;
    order_length := order_length + 1;
    queued[c] := true;
    if forall k: list_t do list[k].count = 0 | list[k].last_loaded != c end then
      undefine written_link[c];
      undefine link_memory[c];
    end;
  end;
end;

-- next-head fetch

-- a fetch is granted only with every link write staged for its sub-bank.
-- Those writes reach the bank in the cycle of the read and are queued ahead
-- of it, so the read waits for a write of its word.

ruleset l: list_t do
  rule "fetch"
    list[l].count > list[l].fill
    & list[l].fill < LOADED_MAX
    & !list[l].fetching
    & write_staging[subbank_of(list[l].last_loaded)].used <= write_credit[subbank_of(list[l].last_loaded)]
  ==>
  var
    r: request_t;
    s: subbank_t;
  begin
    r.cell := list[l].last_loaded;
    r.list := l;
    s := subbank_of(r.cell);

    for i: stage_index_t do
      if write_staging[s].used > 0 then
        grant_write(s);
      end;
    end;

    push_read(s, r);
    list[l].fetching := true;
    expected_link[l] := written_link[r.cell];
  end;
end;

-- link write grants without a fetch

ruleset s: subbank_t do
  rule "write grant"
    write_staging[s].used > 0 & write_credit[s] > 0
  ==>
  begin
    grant_write(s);
  end;
end;

-- one cycle of a link sub-bank

ruleset s: subbank_t do
  rule "subbank cycle"
    write_queue[s].used > 0 | read_may_issue(s)
  ==>
  var
    w: request_t;
    r: request_t;
    read_issued: boolean;
    write_issued: boolean;
  begin
    read_issued := read_may_issue(s);
    write_issued := write_queue[s].used > 0;
    if read_issued & write_issued then
      assert word_of(read_queue[s].entry[0].cell) != word_of(write_queue[s].entry[0].cell)
        "read and write of one word in one cycle";
    end;

    if read_issued then
      r := pop_read(s);
      assert !response[r.list].valid "second response for one list";
      assert !isundefined(link_memory[r.cell]) "fetch of a link that was never written";
      response[r.list].valid := true;
      response[r.list].link := link_memory[r.cell];
    end;

    if write_issued then
      w := pop_write(s);
      link_memory[w.cell] := w.link;
      return_credit(s);
    end;
  end;
end;

-- link read response

ruleset l: list_t do
  rule "response"
    response[l].valid
  ==>
  var
    c: cell_t;
    old: cell_t;
    p: count_t;
  begin
    assert list[l].fetching "response without a fetch";
    assert list[l].fill < LOADED_MAX "response into a full list";
    old := list[l].last_loaded;
    c := response[l].link;
    assert !isundefined(c) "fetch returned an unwritten link";
    assert c = expected_link[l] "fetch returned a link other than the last written";
    p := position_of(l, list[l].fill);
    assert p < order_length & order[p] = c "fetch loaded a cell out of order";

    list[l].loaded[list[l].fill] := c;
    list[l].fill := list[l].fill + 1;
    list[l].last_loaded := c;
    list[l].fetching := false;
    undefine expected_link[l];
    response[l].valid := false;
    undefine response[l].link;
    forget_link(old);
  end;
end;

-- dequeue

-- with HOLD_LAST_LOADED, the last loaded cell of a list with unloaded cells
-- stays until its link has been read, so that it cannot be reused and relinked
-- while its fetch is pending

rule "dequeue"
  list[deq_sel].fill > 0
  & !(HOLD_LAST_LOADED & list[deq_sel].fill = 1 & list[deq_sel].count > 1)
==>
var
  l: list_t;
  c: cell_t;
begin
  l := deq_sel;
  c := list[l].loaded[0];
  assert order_length > 0 & order[0] = c "dequeue out of order";

  for k: slot_t do
    if k + 1 < list[l].fill then
      list[l].loaded[k] := list[l].loaded[k + 1];
    end;
  end;
  undefine list[l].loaded[list[l].fill - 1];
  list[l].fill := list[l].fill - 1;
  list[l].count := list[l].count - 1;
  if list[l].count = 0 then
    undefine list[l].tail;
    undefine list[l].last_loaded;
  end;
  deq_sel := 1 - l;

  for i: position_t do
    if i + 1 < order_length then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_length - 1];
  order_length := order_length - 1;
  queued[c] := false;
  forget_link(c);
end;

-- ownership and order

invariant "loaded cells follow the queue order"
  forall l: list_t do
    forall k: slot_t do
      k < list[l].fill -> (position_of(l, k) < order_length & order[position_of(l, k)] = list[l].loaded[k])
    end
  end;

invariant "list counts add up"
  list[0].count + list[1].count = order_length;

invariant "a cell is queued at most once"
  forall i: position_t do
    forall j: position_t do
      (i < j & j < order_length) -> order[i] != order[j]
    end
  end;

-- deadlock

liveness "the queue drains"
  order_length = 0
  & forall s: subbank_t do
      write_staging[s].used = 0 & write_queue[s].used = 0 & read_queue[s].used = 0
    end;
