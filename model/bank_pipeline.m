const
  WAY_COUNT : 1;
  ENTRY_COUNT : 2;
  FILL_SHARE : 2;
  EVENT_DEPTH : 2;
  COMPLETION_DEPTH : 1;

  -- operations between acceptance and E8. The ordering run sends lookups and
  -- write events only, which lets a fourth operation be in flight.
  IN_FLIGHT : 3;
  ORDERING_RUN : false;

  -- each rule can be turned off to reproduce the hazard it closes
  SAME_BUCKET_HOLD : true;
  LIVE_COMPLETION : true;
  HOLD_BEHIND_EVENTS : true;

  -- host and admission operations wait for every older write event of the
  -- bank, and the order check asks for that, not only on their own bucket
  HOLD_BEHIND_ALL_EVENTS : false;
  ORDER_ACROSS_BUCKETS : false;

type
  Bucket : 0..1;
  Way : 0..WAY_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  Tag : scalarset(2);
  Sub : scalarset(1);
  WriteId : Bucket;
  Mask : array [Sub] of boolean;

  -- bucket 0 holds two keys, bucket 1 one key without a tag, cached from
  -- the start and only looked up, written and aged. Write id 0 writes
  -- bucket 0 and write id 1 bucket 1.
  Key : record
    bucket : Bucket;
    tag : Tag;
  end;

  -- the heat SRAM is kept for its read and write timing, without counters
  WayState : record
    valid : boolean;
    key : Key;
    bitmap : Mask;
  end;

  Row : array [Way] of WayState;

  EntryKind : enum { ENTRY_FREE, ENTRY_FILL, ENTRY_WRITE };

  EntryState : record
    kind : EntryKind;
    key : Key;
    way : Way;
    stale : Mask;
    cancelled : boolean;
    wid : WriteId;
  end;

  Table : array [Entry] of EntryState;

  OpKind : enum { OP_NONE, OP_LOOKUP, OP_INSERT, OP_INVALIDATE,
                  OP_WRITE_START, OP_WRITE_END, OP_COMPLETION, OP_AGE };

  Op : record
    kind : OpKind;
    key : Key;
    bucket : Bucket;
    sub : Sub;
    mask : Mask;
    wid : WriteId;
    tracked : boolean;
    allowed : boolean;
    entry : Entry;
  end;

  Status : enum { RSP_NONE, RSP_HIT, RSP_MISS, RSP_BUSY, RSP_PRESENT, RSP_REFUSED,
                  RSP_INSERTED, RSP_INVALIDATED, RSP_ABSENT };

  Response : record
    status : Status;
    way : Way;
  end;

  Credits : record
    table : 0..1;
    fill : 0..1;
  end;

  -- what the E6 compare registers for one operation
  Compare : record
    covered : boolean;
    write_on_key : boolean;
    write_tag : array [Tag] of boolean;
    write_other : boolean;
    fill_way : array [Way] of boolean;
    fill_on_key : array [Entry] of boolean;
    end_entry : Entry;
    end_found : boolean;
    captured : EntryState;
  end;

  Stage : record
    op : Op;
    compare : Compare;
    stale_read : boolean;
    heat_unknown : boolean;
  end;

  History : record
    valid : boolean;
    bucket : Bucket;
  end;

  Queued : record
    op : Op;
    ahead : 0..EVENT_DEPTH;
  end;

  HostWrite : record
    open : boolean;
    key : Key;
  end;

var
  sram : array [Bucket] of Row;
  table : Table;
  history : array [1..2] of History;
  xbar : Stage;
  request : Stage;
  e6 : Stage;
  e7 : Stage;
  credit_return : Credits;

  events : record
    count : 0..EVENT_DEPTH;
    slot : array [0..EVENT_DEPTH-1] of Op;
  end;
  completions : record
    count : 0..COMPLETION_DEPTH;
    slot : array [0..COMPLETION_DEPTH-1] of Op;
  end;
  host_queue : Queued;
  admission_queue : Queued;
  age_request : Op;
  free_credits : 0..ENTRY_COUNT;
  fill_credits : 0..FILL_SHARE;
  untracked : array [WriteId] of boolean;
  untracked_count : 0..2;

  writes : array [WriteId] of HostWrite;
  completion_sent : array [Entry] of boolean;

-- keys and operation classes

function same_key(a : Key; b : Key) : boolean;
begin
  return a.bucket = b.bucket & (a.bucket = 1 | a.tag = b.tag);
end;

function make_key(b : Bucket; t : Tag) : Key;
var k : Key;
begin
  k.bucket := b;
  if b = 0 then
    k.tag := t;
  else
    undefine k.tag;
  end;
  return k;
end;

function writes_single_port(k : OpKind) : boolean;
begin
  return k = OP_INSERT | k = OP_INVALIDATE | k = OP_WRITE_START | k = OP_COMPLETION;
end;

function reads_single_port(k : OpKind) : boolean;
begin
  return k = OP_LOOKUP | writes_single_port(k);
end;

function writes_heat(k : OpKind) : boolean;
begin
  return k = OP_LOOKUP | k = OP_INSERT | k = OP_AGE;
end;

function writes_row(k : OpKind) : boolean;
begin
  return writes_single_port(k) | writes_heat(k);
end;

function writes_table(k : OpKind) : boolean;
begin
  return k = OP_INSERT | k = OP_INVALIDATE | k = OP_WRITE_START | k = OP_WRITE_END;
end;

function has_response(k : OpKind) : boolean;
begin
  return k = OP_LOOKUP | k = OP_INSERT | k = OP_INVALIDATE;
end;

-- what is compared ignores the contents of invalid ways and free entries

function same_row(a : Row; b : Row) : boolean;
begin
  for w : Way do
    if a[w].valid != b[w].valid then
      return false;
    end;
    if a[w].valid then
      if !same_key(a[w].key, b[w].key) then
        return false;
      end;
      for s : Sub do
        if a[w].bitmap[s] != b[w].bitmap[s] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function same_table(a : Table; b : Table) : boolean;
begin
  for e : Entry do
    if a[e].kind != b[e].kind then
      return false;
    end;
    if a[e].kind != ENTRY_FREE & !same_key(a[e].key, b[e].key) then
      return false;
    end;
    if a[e].kind = ENTRY_WRITE & a[e].wid != b[e].wid then
      return false;
    end;
    if a[e].kind = ENTRY_FILL then
      if a[e].way != b[e].way | a[e].cancelled != b[e].cancelled then
        return false;
      end;
      for s : Sub do
        if a[e].stale[s] != b[e].stale[s] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function same_response(a : Response; b : Response) : boolean;
begin
  if a.status != b.status then
    return false;
  end;
  if a.status = RSP_HIT | a.status = RSP_PRESENT | a.status = RSP_INSERTED
     | a.status = RSP_INVALIDATED then
    return a.way = b.way;
  end;
  return true;
end;

function count_kind(t : Table; k : EntryKind) : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : Entry do
    if t[e].kind = k then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_way(var way : WayState);
begin
  way.valid := false;
  undefine way.key;
  for s : Sub do
    way.bitmap[s] := false;
  end;
end;

procedure free_entry(var entry : EntryState);
begin
  undefine entry;
  entry.kind := ENTRY_FREE;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.op.kind := OP_NONE;
end;

function table_compare(op : Op; t : Table) : Compare;
var c : Compare;
begin
  undefine c;
  switch op.kind
  case OP_LOOKUP:
    c.covered := exists e : Entry do t[e].kind != ENTRY_FREE & same_key(t[e].key, op.key) end;
  case OP_INSERT:
    c.write_on_key := exists e : Entry do t[e].kind = ENTRY_WRITE & same_key(t[e].key, op.key) end;
    for g : Tag do
      c.write_tag[g] := exists e : Entry do
                          t[e].kind = ENTRY_WRITE & t[e].key.bucket = 0 & t[e].key.tag = g end;
    end;
    c.write_other := exists e : Entry do t[e].kind = ENTRY_WRITE & t[e].key.bucket = 1 end;
    for w : Way do
      c.fill_way[w] := exists e : Entry do
                         t[e].kind = ENTRY_FILL & t[e].key.bucket = op.bucket & t[e].way = w end;
    end;
  case OP_INVALIDATE:
    for e : Entry do
      c.fill_on_key[e] := t[e].kind = ENTRY_FILL & same_key(t[e].key, op.key) & !t[e].cancelled;
    end;
  case OP_WRITE_START:
    for e : Entry do
      c.fill_on_key[e] := t[e].kind = ENTRY_FILL & same_key(t[e].key, op.key);
    end;
  case OP_WRITE_END:
    c.end_found := false;
    for e : Entry do
      if t[e].kind = ENTRY_WRITE & t[e].wid = op.wid & same_key(t[e].key, op.key) then
        c.end_entry := e;
        c.end_found := true;
      end;
    end;
  case OP_COMPLETION:
    c.captured := t[op.entry];
  else
  end;
  return c;
end;

function has_write(c : Compare; k : Key) : boolean;
begin
  if k.bucket = 1 then
    return c.write_other;
  end;
  return c.write_tag[k.tag];
end;

-- one operation on its bucket row and the table
--
-- compare is what the operation registered at E6, live is the table in the
-- update cycle
procedure execute(op : Op; compare : Compare; var row : Row; var live : Table;
                  var rsp : Response; var back : Credits);
var found : boolean;
    chosen : boolean;
    victim : Way;
    eligible : array [Way] of boolean;
    source : EntryState;
    way : Way;
begin
  undefine rsp;
  rsp.status := RSP_NONE;
  back.table := 0;
  back.fill := 0;

  switch op.kind
  case OP_LOOKUP:
    if compare.covered then
      rsp.status := RSP_BUSY;
    else
      rsp.status := RSP_MISS;
      for w : Way do
        if row[w].valid & same_key(row[w].key, op.key) & row[w].bitmap[op.sub] then
          rsp.status := RSP_HIT;
          rsp.way := w;
        end;
      end;
    end;

  case OP_INSERT:
    rsp.status := RSP_REFUSED;
    for w : Way do
      if row[w].valid & same_key(row[w].key, op.key) then
        rsp.status := RSP_PRESENT;
        rsp.way := w;
      end;
    end;
    if rsp.status = RSP_REFUSED & op.allowed & !compare.write_on_key then

      -- victim choice
      for w : Way do
        eligible[w] := !compare.fill_way[w] & !(row[w].valid & has_write(compare, row[w].key));
      end;
      chosen := false;
      for w : Way do
        if !chosen & eligible[w] & !row[w].valid then
          victim := w;
          chosen := true;
        end;
      end;
      for w : Way do
        if !chosen & eligible[w] then
          victim := w;
          chosen := true;
        end;
      end;

      if chosen then
        assert !(exists e : Entry do
                   live[e].kind = ENTRY_FILL & live[e].key.bucket = op.bucket & live[e].way = victim end)
               & !(row[victim].valid & exists e : Entry do
                     live[e].kind = ENTRY_WRITE & same_key(live[e].key, row[victim].key) end)
               "way reallocated while a fill or write is in flight";
        clear_way(row[victim]);
        row[victim].valid := true;
        row[victim].key := op.key;

        found := false;
        for e : Entry do
          if !found & live[e].kind = ENTRY_FREE then
            live[e].kind := ENTRY_FILL;
            live[e].key := op.key;
            live[e].way := victim;
            live[e].cancelled := false;
            for s : Sub do
              live[e].stale[s] := false;
            end;
            found := true;
          end;
        end;
        assert found "no free entry for a fill";
        rsp.status := RSP_INSERTED;
        rsp.way := victim;
      end;
    end;
    if op.allowed & rsp.status != RSP_INSERTED then
      back.table := 1;
      back.fill := 1;
    end;

  case OP_INVALIDATE:
    rsp.status := RSP_ABSENT;
    for w : Way do
      if row[w].valid & same_key(row[w].key, op.key) then
        for e : Entry do
          if compare.fill_on_key[e] then
            live[e].cancelled := true;
          end;
        end;
        clear_way(row[w]);
        rsp.status := RSP_INVALIDATED;
        rsp.way := w;
      end;
    end;

  case OP_WRITE_START:
    for w : Way do
      if row[w].valid & same_key(row[w].key, op.key) then
        for s : Sub do
          if op.mask[s] then
            row[w].bitmap[s] := false;
          end;
        end;
      end;
    end;
    for e : Entry do
      if compare.fill_on_key[e] then
        for s : Sub do
          if op.mask[s] then
            live[e].stale[s] := true;
          end;
        end;
      end;
    end;
    if op.tracked then
      found := false;
      for e : Entry do
        if !found & live[e].kind = ENTRY_FREE then
          live[e].kind := ENTRY_WRITE;
          live[e].key := op.key;
          live[e].wid := op.wid;
          found := true;
        end;
      end;
      assert found "no free entry for a tracked write";
    end;

  case OP_WRITE_END:
    assert compare.end_found "unexpected write end";
    free_entry(live[compare.end_entry]);
    back.table := 1;

  case OP_COMPLETION:
    assert compare.captured.kind = ENTRY_FILL "completion without a fill";
    if LIVE_COMPLETION then
      source := live[op.entry];
    else
      source := compare.captured;
    end;
    way := compare.captured.way;
    if !source.cancelled & exists s : Sub do !source.stale[s] end then
      for s : Sub do
        row[way].bitmap[s] := !source.stale[s];
      end;
    else
      clear_way(row[way]);
    end;
    free_entry(live[op.entry]);
    back.table := 1;
    back.fill := 1;

  case OP_AGE:

  else
    error "no operation";
  end;
end;

-- crossbar

function held(op : Op) : boolean;
begin
  if xbar.op.kind = OP_COMPLETION | request.op.kind = OP_COMPLETION then
    return true;
  end;
  if SAME_BUCKET_HOLD & op.kind != OP_COMPLETION then
    if writes_table(xbar.op.kind) & xbar.op.bucket = op.bucket then
      return true;
    end;
    if writes_table(request.op.kind) & request.op.bucket = op.bucket then
      return true;
    end;
  end;
  if reads_single_port(op.kind) & writes_single_port(request.op.kind) then
    return true;
  end;
  return false;
end;

function held_behind_events(q : Queued) : boolean;
begin
  if HOLD_BEHIND_ALL_EVENTS then
    return q.ahead > 0;
  end;
  return HOLD_BEHIND_EVENTS
    & exists i : 0..EVENT_DEPTH-1 do i < events.count & events.slot[i].bucket = q.op.bucket end;
end;

procedure pop_event();
begin
  for i : 0..EVENT_DEPTH-1 do
    if i < EVENT_DEPTH-1 then
      events.slot[i] := events.slot[i+1];
    end;
  end;
  undefine events.slot[EVENT_DEPTH-1];
  events.count := events.count - 1;
  if host_queue.op.kind != OP_NONE & host_queue.ahead > 0 then
    host_queue.ahead := host_queue.ahead - 1;
  end;
  if admission_queue.op.kind != OP_NONE & admission_queue.ahead > 0 then
    admission_queue.ahead := admission_queue.ahead - 1;
  end;
end;

procedure pop_completion();
begin
  for i : 0..COMPLETION_DEPTH-1 do
    if i < COMPLETION_DEPTH-1 then
      completions.slot[i] := completions.slot[i+1];
    end;
  end;
  undefine completions.slot[COMPLETION_DEPTH-1];
  completions.count := completions.count - 1;
end;

procedure check_order(q : Queued);
begin
  for i : 0..EVENT_DEPTH-1 do
    if i < q.ahead then
      assert !ORDER_ACROSS_BUCKETS & events.slot[i].bucket != q.op.bucket
        "host command overtook an older write event";
    end;
  end;
end;

procedure issue(op : Op; var stage : Stage);
begin
  undefine stage;
  stage.op := op;

  switch op.kind
  case OP_WRITE_START:
    if free_credits > 0 then
      free_credits := free_credits - 1;
      stage.op.tracked := true;
    else
      assert !untracked[op.wid] "write id already untracked";
      untracked[op.wid] := true;
      untracked_count := untracked_count + 1;
      stage.op.tracked := false;
    end;
  case OP_INSERT:
    stage.op.allowed := free_credits > 0 & fill_credits > 0 & untracked_count = 0;
    if stage.op.allowed then
      free_credits := free_credits - 1;
      fill_credits := fill_credits - 1;
    end;
  else
  end;
end;

procedure grant(var granted : Stage; var retired : boolean);
var op : Op;
    done : boolean;
begin
  clear_stage(granted);
  done := false;
  retired := false;

  if events.count > 0 then
    op := events.slot[0];
    if op.kind = OP_WRITE_END & untracked[op.wid] then
      untracked[op.wid] := false;
      untracked_count := untracked_count - 1;
      pop_event();
      retired := true;
    elsif !held(op) then
      pop_event();
      issue(op, granted);
      done := true;
    end;
  end;

  if !done & completions.count > 0 then
    if !held(completions.slot[0]) then
      op := completions.slot[0];
      pop_completion();
      issue(op, granted);
      done := true;
    end;
  end;

  if !done & host_queue.op.kind != OP_NONE then
    if !held(host_queue.op) & !held_behind_events(host_queue) then
      check_order(host_queue);
      op := host_queue.op;
      undefine host_queue;
      host_queue.op.kind := OP_NONE;
      issue(op, granted);
      done := true;
    end;
  end;

  if !done & admission_queue.op.kind != OP_NONE then
    if !held(admission_queue.op) & !held_behind_events(admission_queue) then
      check_order(admission_queue);
      op := admission_queue.op;
      undefine admission_queue;
      admission_queue.op.kind := OP_NONE;
      issue(op, granted);
      done := true;
    end;
  end;

  if !done & age_request.kind != OP_NONE then
    if !held(age_request) then
      op := age_request;
      undefine age_request;
      age_request.kind := OP_NONE;
      issue(op, granted);
    end;
  end;
end;

-- bank

function history_hit(bucket : Bucket) : boolean;
begin
  return (history[1].valid & history[1].bucket = bucket)
       | (history[2].valid & history[2].bucket = bucket);
end;

-- An operation reads its bucket at E6 and updates it at E8. A write that
-- lands on the bucket at its E6 edge or the edge after is held in a history
-- register until E8, and the newest write is what the SRAM holds now, so the
-- update takes the present bucket contents once that is checked.
procedure clock();
var rsp : Response;
    back : Credits;
    row : Row;
    live : Table;
    serial_rsp : Response;
    serial_back : Credits;
    serial_row : Row;
    serial_table : Table;
    writing : boolean;
    next_e6 : Stage;
    granted : Stage;
    retired : boolean;
begin
  -- E6 latches the address and registers the compare before this edge's write
  next_e6 := request;
  if next_e6.op.kind != OP_NONE then
    if next_e6.op.kind = OP_COMPLETION then
      next_e6.op.bucket := table[next_e6.op.entry].key.bucket;
    end;
    assert !(reads_single_port(next_e6.op.kind) & writes_single_port(e7.op.kind))
      "single-port SRAM read and written in one cycle";
    next_e6.compare := table_compare(next_e6.op, table);
    next_e6.stale_read := false;
    next_e6.heat_unknown := writes_heat(next_e6.op.kind) & writes_heat(e7.op.kind)
                            & e7.op.bucket = next_e6.op.bucket;
  end;

  -- E8 bucket update
  writing := false;
  back.table := 0;
  back.fill := 0;
  if e7.op.kind != OP_NONE then
    assert !e7.stale_read | history_hit(e7.op.bucket) "stale bucket read not forwarded";
    assert !e7.heat_unknown | history_hit(e7.op.bucket) "heat read in the cycle that writes it";
    row := sram[e7.op.bucket];
    live := table;
    execute(e7.op, e7.compare, row, live, rsp, back);

    -- every earlier operation has written its bucket and table by this edge,
    -- so executing the operation whole on the present contents gives the
    -- result of serial execution in grant order
    serial_row := sram[e7.op.bucket];
    serial_table := table;
    execute(e7.op, table_compare(e7.op, table), serial_row, serial_table, serial_rsp, serial_back);
    if has_response(e7.op.kind) then
      assert same_response(rsp, serial_rsp) "response differs from serial order";
    end;
    if writes_row(e7.op.kind) then
      assert same_row(row, serial_row) "bucket differs from serial order";
      writing := true;
    end;
    assert same_table(live, serial_table) "table differs from serial order";
    table := live;
    if e7.op.kind = OP_COMPLETION then
      completion_sent[e7.op.entry] := false;
    end;
  end;

  -- credits returned at E8 reach the crossbar counters one edge later
  free_credits := free_credits + credit_return.table;
  fill_credits := fill_credits + credit_return.fill;
  credit_return := back;

  grant(granted, retired);

  -- holds only look at the two previous slots, so after two empty slots a
  -- waiting operation must be granted, unless the event turn went to an
  -- untracked write end
  if xbar.op.kind = OP_NONE & request.op.kind = OP_NONE then
    assert granted.op.kind != OP_NONE | retired
           | (events.count = 0 & completions.count = 0 & host_queue.op.kind = OP_NONE
              & admission_queue.op.kind = OP_NONE & age_request.kind = OP_NONE)
      "operation waits with no hold";
  end;

  -- writes of the last two edges
  history[2] := history[1];
  undefine history[1];
  history[1].valid := writing;
  if writing then
    sram[e7.op.bucket] := row;
    history[1].bucket := e7.op.bucket;
    if e6.op.kind != OP_NONE & e6.op.bucket = e7.op.bucket then
      e6.stale_read := true;
    end;
    if next_e6.op.kind != OP_NONE & next_e6.op.bucket = e7.op.bucket then
      next_e6.stale_read := true;
    end;
  end;

  e7 := e6;
  e6 := next_e6;
  request := xbar;
  xbar := granted;
end;

-- accounting

function reserves_entry(op : Op) : boolean;
begin
  return (op.kind = OP_WRITE_START & op.tracked) | (op.kind = OP_INSERT & op.allowed);
end;

function reserves_fill(op : Op) : boolean;
begin
  return op.kind = OP_INSERT & op.allowed;
end;

function reserved(a : boolean; b : boolean; c : boolean; d : boolean) : 0..4;
var n : 0..4;
begin
  n := 0;
  if a then
    n := n + 1;
  end;
  if b then
    n := n + 1;
  end;
  if c then
    n := n + 1;
  end;
  if d then
    n := n + 1;
  end;
  return n;
end;

function untracked_writes() : 0..2;
var n : 0..2;
begin
  n := 0;
  for i : WriteId do
    if untracked[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function drained() : boolean;
begin
  return xbar.op.kind = OP_NONE & request.op.kind = OP_NONE
    & e6.op.kind = OP_NONE & e7.op.kind = OP_NONE;
end;

function room() : boolean;
var n : 0..12;
begin
  n := events.count + completions.count;
  if host_queue.op.kind != OP_NONE then
    n := n + 1;
  end;
  if admission_queue.op.kind != OP_NONE then
    n := n + 1;
  end;
  if age_request.kind != OP_NONE then
    n := n + 1;
  end;
  if xbar.op.kind != OP_NONE then
    n := n + 1;
  end;
  if request.op.kind != OP_NONE then
    n := n + 1;
  end;
  if e6.op.kind != OP_NONE then
    n := n + 1;
  end;
  if e7.op.kind != OP_NONE then
    n := n + 1;
  end;
  return n < IN_FLIGHT;
end;

procedure host_arrives(kind : OpKind; k : Key; s : Sub);
begin
  undefine host_queue;
  host_queue.op.kind := kind;
  host_queue.op.key := k;
  host_queue.op.bucket := k.bucket;
  if kind = OP_LOOKUP then
    host_queue.op.sub := s;
  end;
  host_queue.ahead := events.count;
end;

startstate
begin
  for b : Bucket do
    for w : Way do
      clear_way(sram[b][w]);
    end;
  end;
  sram[1][0].valid := true;
  sram[1][0].key.bucket := 1;
  for s : Sub do
    sram[1][0].bitmap[s] := true;
  end;
  for e : Entry do
    free_entry(table[e]);
    completion_sent[e] := false;
  end;
  for h : 1..2 do
    undefine history[h];
    history[h].valid := false;
  end;
  clear_stage(xbar);
  clear_stage(request);
  clear_stage(e6);
  clear_stage(e7);
  credit_return.table := 0;
  credit_return.fill := 0;

  undefine events;
  events.count := 0;
  undefine completions;
  completions.count := 0;
  undefine host_queue;
  host_queue.op.kind := OP_NONE;
  undefine admission_queue;
  admission_queue.op.kind := OP_NONE;
  undefine age_request;
  age_request.kind := OP_NONE;
  free_credits := ENTRY_COUNT;
  fill_credits := FILL_SHARE;
  for i : WriteId do
    untracked[i] := false;
    undefine writes[i];
    writes[i].open := false;
  end;
  untracked_count := 0;
end;

rule "clock"
  true
==>
begin
  clock();
end;

-- sources offer operations between edges, and the crossbar can grant one at
-- the next edge

ruleset t : Tag; s : Sub; kind : OpKind do
  rule "host command arrives"
    room() & host_queue.op.kind = OP_NONE
    & has_response(kind) & (kind = OP_LOOKUP | !ORDERING_RUN)
  ==>
  begin
    host_arrives(kind, make_key(0, t), s);
  end;
end;

ruleset s : Sub do
  rule "host lookup arrives, other bucket"
    room() & host_queue.op.kind = OP_NONE
  ==>
  var k : Key;
  begin
    undefine k;
    k.bucket := 1;
    host_arrives(OP_LOOKUP, k, s);
  end;
end;

ruleset t : Tag do
  rule "admission insert arrives"
    !ORDERING_RUN & room() & admission_queue.op.kind = OP_NONE
  ==>
  begin
    undefine admission_queue;
    admission_queue.op.kind := OP_INSERT;
    admission_queue.op.key := make_key(0, t);
    admission_queue.op.bucket := 0;
    admission_queue.ahead := events.count;
  end;
end;

ruleset b : Bucket do
  rule "age request"
    !ORDERING_RUN & room() & age_request.kind = OP_NONE
  ==>
  begin
    age_request.kind := OP_AGE;
    age_request.bucket := b;
  end;
end;

ruleset b : Bucket; t : Tag; s : Sub do
  rule "write start arrives"
    room() & events.count < EVENT_DEPTH & !writes[b].open
  ==>
  var op : Op;
  begin
    writes[b].open := true;
    writes[b].key := make_key(b, t);
    undefine op;
    op.kind := OP_WRITE_START;
    op.key := writes[b].key;
    op.bucket := b;
    for u : Sub do
      op.mask[u] := u = s;
    end;
    op.wid := b;
    events.slot[events.count] := op;
    events.count := events.count + 1;
  end;
end;

ruleset i : WriteId do
  rule "write end arrives"
    room() & events.count < EVENT_DEPTH & writes[i].open
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := OP_WRITE_END;
    op.key := writes[i].key;
    op.bucket := writes[i].key.bucket;
    op.wid := i;
    events.slot[events.count] := op;
    events.count := events.count + 1;
    undefine writes[i];
    writes[i].open := false;
  end;
end;

-- an error completion takes the same path as a cancelled or all-stale fill
ruleset e : Entry do
  rule "completion arrives"
    !ORDERING_RUN & room() & completions.count < COMPLETION_DEPTH
    & table[e].kind = ENTRY_FILL & !completion_sent[e]
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := OP_COMPLETION;
    op.entry := e;
    completions.slot[completions.count] := op;
    completions.count := completions.count + 1;
    completion_sent[e] := true;
  end;
end;

-- credits

invariant "table credits"
  count_kind(table, ENTRY_FREE)
    = free_credits + credit_return.table
      + reserved(reserves_entry(xbar.op), reserves_entry(request.op),
                 reserves_entry(e6.op), reserves_entry(e7.op));

invariant "fill credits"
  count_kind(table, ENTRY_FILL) + fill_credits + credit_return.fill
    + reserved(reserves_fill(xbar.op), reserves_fill(request.op),
               reserves_fill(e6.op), reserves_fill(e7.op))
    = FILL_SHARE;

invariant "untracked count"
  untracked_count = untracked_writes();

-- ownership

invariant "fill owns its way"
  forall e : Entry do
    table[e].kind = ENTRY_FILL ->
      (table[e].cancelled -> !sram[table[e].key.bucket][table[e].way].valid)
      & (!table[e].cancelled ->
           sram[table[e].key.bucket][table[e].way].valid
           & same_key(sram[table[e].key.bucket][table[e].way].key, table[e].key))
  end;

invariant "one fill per way"
  forall e : Entry do forall f : Entry do
    (e != f & table[e].kind = ENTRY_FILL & table[f].kind = ENTRY_FILL
     & table[e].key.bucket = table[f].key.bucket)
      -> table[e].way != table[f].way
  end end;

invariant "one way per key"
  forall b : Bucket do forall v : Way do forall w : Way do
    (v != w & sram[b][v].valid & sram[b][w].valid) -> !same_key(sram[b][v].key, sram[b][w].key)
  end end end;

invariant "one entry per write"
  forall e : Entry do forall f : Entry do
    (e != f & table[e].kind = ENTRY_WRITE & table[f].kind = ENTRY_WRITE)
      -> table[e].wid != table[f].wid
  end end;

-- the hazards are reached, those with inserts and completions in the full
-- run only

cover "lookup hits"
  e7.op.kind = OP_LOOKUP & !e7.compare.covered
  & exists w : Way do
      sram[e7.op.bucket][w].valid & same_key(sram[e7.op.bucket][w].key, e7.op.key)
      & sram[e7.op.bucket][w].bitmap[e7.op.sub]
    end;

cover "write start held behind an insert of its key"
  ORDERING_RUN
  | xbar.op.kind = OP_INSERT & xbar.op.allowed
  & events.count > 0 & events.slot[0].kind = OP_WRITE_START
  & same_key(events.slot[0].key, xbar.op.key);

cover "insert held behind an insert to its full bucket"
  ORDERING_RUN
  | xbar.op.kind = OP_INSERT & xbar.op.allowed
  & (forall w : Way do sram[xbar.op.bucket][w].valid end)
  & host_queue.op.kind = OP_INSERT & host_queue.op.bucket = xbar.op.bucket
  & !same_key(host_queue.op.key, xbar.op.key)
  & fill_credits > 0 & free_credits > 0;

cover "write end held behind its own start"
  xbar.op.kind = OP_WRITE_START
  & events.count > 0 & events.slot[0].kind = OP_WRITE_END & events.slot[0].wid = xbar.op.wid;

cover "completion one slot after a write start on its key"
  ORDERING_RUN
  | xbar.op.kind = OP_COMPLETION & request.op.kind = OP_WRITE_START
  & table[xbar.op.entry].kind = ENTRY_FILL
  & same_key(table[xbar.op.entry].key, request.op.key);

cover "host command held for a write event behind a held one"
  host_queue.op.kind != OP_NONE & events.count = 2 & host_queue.ahead = 2
  & events.slot[0].bucket != host_queue.op.bucket
  & events.slot[1].bucket = host_queue.op.bucket;

cover "write end or age in a blocked slot"
  (xbar.op.kind = OP_WRITE_END | xbar.op.kind = OP_AGE) & writes_single_port(e6.op.kind);

cover "untracked write"
  untracked_count > 0;
