
const
  CELLS: 5;
  SUBBANKS: 1;
  STAGE_DEPTH: 1;
  CREDITS: 1;
  MAX_CREDITS: 2;
  HOLD_LAST_LOADED: true;

type
  cell_t: 0..CELLS-1;
  list_t: 0..1;
  subbank_t: 0..SUBBANKS-1;
  word_t: 0..2;
  kind_t: enum { LINK_READ, LINK_WRITE };
  credit_t: 0..MAX_CREDITS;
  fill_t: 0..2;
  count_t: 0..CELLS;
  stage_index_t: 0..STAGE_DEPTH-1;
  queue_index_t: 0..MAX_CREDITS-1;

  request_t: record
    cell: cell_t;
    link: cell_t;
    list: list_t;
  end;

  list_state_t: record
    loaded: array [fill_t] of cell_t;
    fill: fill_t;
    tail: cell_t;
    count: count_t;
    last_loaded: cell_t;
    fetching: boolean;
    staged_writes: count_t;
  end;

  staging_t: record
    entry: array [stage_index_t] of request_t;
    used: 0..STAGE_DEPTH;
  end;

  bank_queue_t: record
    entry: array [queue_index_t] of request_t;
    used: 0..MAX_CREDITS;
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
  credit: array [kind_t] of array [subbank_t] of credit_t;
  staging: array [kind_t] of array [subbank_t] of staging_t;

  bank_queue: array [kind_t] of array [subbank_t] of bank_queue_t;
  link_memory: array [cell_t] of cell_t;
  response: array [list_t] of response_t;

  order: array [cell_t] of cell_t;
  order_length: count_t;
  queued: array [cell_t] of boolean;
  written_link: array [cell_t] of cell_t;
  expected_link: array [list_t] of cell_t;

-- cell map
-- cells 0 and 1 share word 0, cells 2 and 3 word 1, cell 4 has word 2

function subbank_of(c: cell_t): subbank_t;
begin
  return c % SUBBANKS;
end;

function word_of(c: cell_t): word_t;
begin
  return c / 2;
end;

-- queue helpers

function position_of(l: list_t; k: fill_t): count_t;
begin
  return (l + deq_sel) % 2 + 2 * k;
end;

procedure push_staging(k: kind_t; s: subbank_t; r: request_t);
begin
  assert staging[k][s].used < STAGE_DEPTH "staging overflow";
  staging[k][s].entry[staging[k][s].used] := r;
  staging[k][s].used := staging[k][s].used + 1;
end;

function pop_staging(k: kind_t; s: subbank_t): request_t;
var
  r: request_t;
begin
  r := staging[k][s].entry[0];
  for i: stage_index_t do
    if i + 1 < staging[k][s].used then
      staging[k][s].entry[i] := staging[k][s].entry[i + 1];
    end;
  end;
  undefine staging[k][s].entry[staging[k][s].used - 1];
  staging[k][s].used := staging[k][s].used - 1;
  return r;
end;

procedure push_bank(k: kind_t; s: subbank_t; r: request_t);
begin
  assert bank_queue[k][s].used < credits_max "request queue overflow";
  bank_queue[k][s].entry[bank_queue[k][s].used] := r;
  bank_queue[k][s].used := bank_queue[k][s].used + 1;
end;

function pop_bank(k: kind_t; s: subbank_t): request_t;
var
  r: request_t;
begin
  r := bank_queue[k][s].entry[0];
  for i: queue_index_t do
    if i + 1 < bank_queue[k][s].used then
      bank_queue[k][s].entry[i] := bank_queue[k][s].entry[i + 1];
    end;
  end;
  undefine bank_queue[k][s].entry[bank_queue[k][s].used - 1];
  bank_queue[k][s].used := bank_queue[k][s].used - 1;
  return r;
end;

function write_queued_to_word(s: subbank_t; w: word_t): boolean;
begin
  for i: queue_index_t do
    if i < bank_queue[LINK_WRITE][s].used then
      if word_of(bank_queue[LINK_WRITE][s].entry[i].cell) = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_may_issue(s: subbank_t): boolean;
begin
  return bank_queue[LINK_READ][s].used > 0
    & !write_queued_to_word(s, word_of(bank_queue[LINK_READ][s].entry[0].cell));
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

procedure return_credit(k: kind_t; s: subbank_t);
begin
  assert credit[k][s] < credits_max "credit beyond the queue depth";
  credit[k][s] := credit[k][s] + 1;
end;

-- reset

ruleset k: CREDITS..CREDITS do
  startstate "reset"
    undefine list;
    undefine staging;
    undefine bank_queue;
    undefine link_memory;
    undefine response;
    undefine order;
    undefine written_link;
    undefine expected_link;

    credits_max := k;
    enq_sel := 0;
    deq_sel := 0;
    for l: list_t do
      list[l].fill := 0;
      list[l].count := 0;
      list[l].fetching := false;
      list[l].staged_writes := 0;
      response[l].valid := false;
    end;
    for t: kind_t do
      for s: subbank_t do
        credit[t][s] := k;
        staging[t][s].used := 0;
        bank_queue[t][s].used := 0;
      end;
    end;
    order_length := 0;
    for c: cell_t do
      queued[c] := false;
    end;
  end;
end;

-- enqueue

ruleset c: cell_t do
  rule "enqueue"
    !queued[c]
    & (list[enq_sel].count = 0 | staging[LINK_WRITE][subbank_of(list[enq_sel].tail)].used < STAGE_DEPTH)
  ==>
  var
    l: list_t;
    r: request_t;
  begin
    l := enq_sel;

    if list[l].count > 0 then
      r.cell := list[l].tail;
      r.link := c;
      r.list := l;
      push_staging(LINK_WRITE, subbank_of(r.cell), r);
      list[l].staged_writes := list[l].staged_writes + 1;
      written_link[r.cell] := c;
    end;

    if list[l].count = list[l].fill & list[l].fill < 2 then
      list[l].loaded[list[l].fill] := c;
      list[l].fill := list[l].fill + 1;
      list[l].last_loaded := c;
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

ruleset l: list_t do
  rule "fetch"
    list[l].count > list[l].fill
    & list[l].fill < 2
    & !list[l].fetching
    & list[l].staged_writes = 0
    & staging[LINK_READ][subbank_of(list[l].last_loaded)].used < STAGE_DEPTH
  ==>
  var
    r: request_t;
  begin
    r.cell := list[l].last_loaded;
    r.list := l;
    push_staging(LINK_READ, subbank_of(r.cell), r);
    list[l].fetching := true;
    expected_link[l] := written_link[r.cell];
  end;
end;

-- requests leave the top against a credit

ruleset k: kind_t; s: subbank_t do
  rule "send"
    staging[k][s].used > 0 & credit[k][s] > 0
  ==>
  var
    r: request_t;
  begin
    r := pop_staging(k, s);
    credit[k][s] := credit[k][s] - 1;
    push_bank(k, s, r);
    if k = LINK_WRITE then
      list[r.list].staged_writes := list[r.list].staged_writes - 1;
    end;
  end;
end;

-- one cycle of a link sub-bank

ruleset s: subbank_t do
  rule "subbank cycle"
    bank_queue[LINK_WRITE][s].used > 0 | read_may_issue(s)
  ==>
  var
    w: request_t;
    r: request_t;
    read_issued: boolean;
    write_issued: boolean;
  begin
    read_issued := read_may_issue(s);
    write_issued := bank_queue[LINK_WRITE][s].used > 0;
    if read_issued & write_issued then
      assert word_of(bank_queue[LINK_READ][s].entry[0].cell) != word_of(bank_queue[LINK_WRITE][s].entry[0].cell)
        "read and write of one word in one cycle";
    end;

    if read_issued then
      r := pop_bank(LINK_READ, s);
      assert !response[r.list].valid "second response for one list";
      assert !isundefined(link_memory[r.cell]) "fetch of a link that was never written";
      response[r.list].valid := true;
      response[r.list].link := link_memory[r.cell];
      return_credit(LINK_READ, s);
    end;

    if write_issued then
      w := pop_bank(LINK_WRITE, s);
      link_memory[w.cell] := w.link;
      return_credit(LINK_WRITE, s);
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
    assert list[l].fill < 2 "response into a full list";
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

  if list[l].fill = 2 then
    list[l].loaded[0] := list[l].loaded[1];
  end;
  undefine list[l].loaded[list[l].fill - 1];
  list[l].fill := list[l].fill - 1;
  list[l].count := list[l].count - 1;
  if list[l].count = 0 then
    undefine list[l].tail;
    undefine list[l].last_loaded;
  end;
  deq_sel := 1 - l;

  for i: cell_t do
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
    forall k: fill_t do
      k < list[l].fill -> (position_of(l, k) < order_length & order[position_of(l, k)] = list[l].loaded[k])
    end
  end;

invariant "list counts add up"
  list[0].count + list[1].count = order_length;

invariant "a cell is queued at most once"
  forall i: cell_t do
    forall j: cell_t do
      (i < j & j < order_length) -> order[i] != order[j]
    end
  end;

-- deadlock

liveness "the queue drains"
  order_length = 0
  & forall s: subbank_t do
      staging[LINK_WRITE][s].used = 0 & bank_queue[LINK_WRITE][s].used = 0
      & staging[LINK_READ][s].used = 0 & bank_queue[LINK_READ][s].used = 0
    end;
