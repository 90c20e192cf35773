const
  FILL_SHARE : 1;
  EVENT_DEPTH : 2;
  COMPLETION_DEPTH : 2;

  -- each fix can be turned off to reproduce the hazard it closes
  EVENTS_FIRST : true;
  REFUSE_INSERT_ON_WRITE : true;
  GENERATION_CHECK : true;
  FILL_ENABLE_WAITS : true;
  PER_BANK_UNTRACKED : true;

type
  Key : scalarset(3);
  Sub : scalarset(2);
  WriteId : scalarset(2);
  Entry : 0..1;
  MoverSlot : 0..1;
  Way : 0..1;
  Bank : 0..1;
  Gen : 0..3;
  StaleAge : 0..2;
  Mask : array [Sub] of boolean;

  WayState : record
    valid : boolean;
    key : Key;
    bitmap : Mask;
    fresh : Mask;
  end;

  EntryKind : enum { ENTRY_FREE, ENTRY_FILL, ENTRY_WRITE };

  EntryState : record
    kind : EntryKind;
    key : Key;
    way : Way;
    stale : Mask;
    cancelled : boolean;
    wid : WriteId;
  end;

  EventKind : enum { WRITE_START, WRITE_END };

  Event : record
    kind : EventKind;
    wid : WriteId;
    key : Key;
    mask : Mask;
    pre_reset : boolean;
  end;

  EventQueue : record
    count : 0..EVENT_DEPTH;
    slot : array [0..EVENT_DEPTH-1] of Event;
  end;

  HostWrite : record
    open : boolean;
    bank : Bank;
    key : Key;
    mask : Mask;
    pre_reset : boolean;
  end;

  BankWriteState : enum { NOT_AT_BANK, TRACKED, UNTRACKED };

  BankWrite : record
    state : BankWriteState;
    key : Key;
  end;

  Promotion : record
    busy : boolean;
    entry : Entry;
    age : Gen;
    key : Key;
    way : Way;
    copied : boolean;
    pre_reset : boolean;
  end;

  CompletionSource : enum { FROM_FILL, FROM_OLD_FILL, INJECTED };

  Completion : record
    entry : Entry;
    age : Gen;
    ok : boolean;
    source : CompletionSource;
  end;

var
  ways : array [Way] of WayState;
  table : array [Entry] of EntryState;
  fill_enable : boolean;

  untracked : array [Bank] of array [WriteId] of boolean;
  untracked_count : array [Bank] of 0..2;

  events : array [Bank] of EventQueue;
  completions : record
    count : 0..COMPLETION_DEPTH;
    slot : array [0..COMPLETION_DEPTH-1] of Completion;
  end;

  writes : array [WriteId] of HostWrite;
  at_bank : array [Bank] of array [WriteId] of BankWrite;
  mover : array [MoverSlot] of Promotion;

-- bank state

function set_bank(b : Bank) : Bank;
begin
  if PER_BANK_UNTRACKED then
    return b;
  end;
  return 0;
end;

function hit_way_exists(k : Key) : boolean;
begin
  return exists w : Way do ways[w].valid & ways[w].key = k end;
end;

function covered(k : Key) : boolean;
begin
  return exists e : Entry do table[e].kind != ENTRY_FREE & table[e].key = k end;
end;

function write_entry_for(k : Key) : boolean;
begin
  return exists e : Entry do table[e].kind = ENTRY_WRITE & table[e].key = k end;
end;

function write_at_bank(k : Key) : boolean;
begin
  return exists i : WriteId do
    at_bank[0][i].state != NOT_AT_BANK & at_bank[0][i].key = k
  end;
end;

function untracked_writes(b : Bank) : 0..2;
var n : 0..2;
begin
  n := 0;
  for i : WriteId do
    if at_bank[b][i].state = UNTRACKED then
      n := n + 1;
    end;
  end;
  return n;
end;

function writing(k : Key; s : Sub) : boolean;
begin
  return exists i : WriteId do
    writes[i].open & writes[i].bank = 0 & writes[i].key = k & writes[i].mask[s]
  end;
end;

function fill_count() : 0..2;
var n : 0..2;
begin
  n := 0;
  for e : Entry do
    if table[e].kind = ENTRY_FILL then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entry_exists() : boolean;
begin
  return exists e : Entry do table[e].kind = ENTRY_FREE end;
end;

function lowest_free_entry() : Entry;
begin
  for e : Entry do
    if table[e].kind = ENTRY_FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

function lowest_free_slot() : MoverSlot;
begin
  for m : MoverSlot do
    if !mover[m].busy then
      return m;
    end;
  end;
  error "no free mover slot";
end;

function eligible(w : Way) : boolean;
begin
  if exists e : Entry do table[e].kind = ENTRY_FILL & table[e].way = w end then
    return false;
  end;
  if ways[w].valid & write_entry_for(ways[w].key) then
    return false;
  end;
  return true;
end;

function victim_allowed(v : Way) : boolean;
begin
  if !eligible(v) then
    return false;
  end;
  for w : Way do
    if !ways[w].valid & eligible(w) then
      return w = v;
    end;
  end;
  return true;
end;

function host_may_issue() : boolean;
begin
  return !EVENTS_FIRST | events[0].count = 0;
end;

function idle_since_reset() : boolean;
begin
  return !(exists i : WriteId do writes[i].open & writes[i].pre_reset end)
    & !(exists m : MoverSlot do mover[m].busy & mover[m].pre_reset end)
    & !(exists i : 0..COMPLETION_DEPTH-1 do
          i < completions.count & completions.slot[i].source = FROM_OLD_FILL end)
    & !(exists b : Bank do exists i : 0..EVENT_DEPTH-1 do
          i < events[b].count & events[b].slot[i].pre_reset end end);
end;

-- ids are kept as the number of fills the entry has started since, so the
-- absolute generation never enters the state
procedure new_generation(e : Entry);
begin
  for m : MoverSlot do
    if mover[m].busy & mover[m].entry = e then
      mover[m].age := (mover[m].age + 1) % 4;
    end;
  end;
  for i : 0..COMPLETION_DEPTH-1 do
    if i < completions.count & completions.slot[i].entry = e then
      completions.slot[i].age := (completions.slot[i].age + 1) % 4;
    end;
  end;
end;

procedure clear_way(w : Way);
begin
  ways[w].valid := false;
  undefine ways[w].key;
  for s : Sub do
    ways[w].bitmap[s] := false;
    ways[w].fresh[s] := false;
  end;
end;

procedure free_entry(e : Entry);
begin
  undefine table[e];
  table[e].kind := ENTRY_FREE;
end;

-- backing data moves on at write start and again at write end, so a copy taken
-- while a write is open is never current afterwards
procedure data_changes(k : Key; m : Mask);
begin
  for w : Way do
    if ways[w].valid & ways[w].key = k then
      for s : Sub do
        if m[s] then
          ways[w].fresh[s] := false;
        end;
      end;
    end;
  end;
end;

procedure push_event(b : Bank; ev : Event);
begin
  events[b].slot[events[b].count] := ev;
  events[b].count := events[b].count + 1;
end;

procedure pop_event(b : Bank);
begin
  for i : 0..EVENT_DEPTH-1 do
    if i < EVENT_DEPTH-1 then
      events[b].slot[i] := events[b].slot[i+1];
    end;
  end;
  undefine events[b].slot[EVENT_DEPTH-1];
  events[b].count := events[b].count - 1;
end;

procedure push_completion(c : Completion);
begin
  completions.slot[completions.count] := c;
  completions.count := completions.count + 1;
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

-- bank effect of a write start, tracked or not
procedure start_effect(k : Key; m : Mask);
begin
  for w : Way do
    if ways[w].valid & ways[w].key = k then
      for s : Sub do
        if m[s] then
          ways[w].bitmap[s] := false;
        end;
      end;
    end;
  end;
  for e : Entry do
    if table[e].kind = ENTRY_FILL & table[e].key = k then
      for s : Sub do
        if m[s] then
          table[e].stale[s] := true;
        end;
      end;
    end;
  end;
end;

procedure check_new_start(b : Bank; i : WriteId);
begin
  assert at_bank[b][i].state = NOT_AT_BANK "write id reused at the bank";
  assert !untracked[set_bank(b)][i] "write id already untracked";
end;

-- a copy that no fill can still mark valid is never read, so it is dropped to
-- keep equal states equal
procedure normalize();
begin
  for w : Way do
    for s : Sub do
      if !(ways[w].valid
           & (ways[w].bitmap[s]
              | exists e : Entry do
                  table[e].kind = ENTRY_FILL & table[e].way = w
                  & !table[e].cancelled & !table[e].stale[s] end)) then
        ways[w].fresh[s] := false;
      end;
    end;
  end;
  if !mover[0].busy & mover[1].busy then
    mover[0] := mover[1];
    undefine mover[1];
    mover[1].busy := false;
  end;
end;

startstate
begin
  for w : Way do
    clear_way(w);
  end;
  for e : Entry do
    free_entry(e);
  end;
  fill_enable := false;
  for b : Bank do
    for i : WriteId do
      untracked[b][i] := false;
      undefine at_bank[b][i];
      at_bank[b][i].state := NOT_AT_BANK;
    end;
    untracked_count[b] := 0;
    undefine events[b];
    events[b].count := 0;
  end;
  undefine completions;
  completions.count := 0;
  for i : WriteId do
    undefine writes[i];
    writes[i].open := false;
  end;
  for m : MoverSlot do
    undefine mover[m];
    mover[m].busy := false;
  end;
end;

-- host commands

ruleset k : Key; s : Sub do
  rule "host lookup"
    host_may_issue()
  ==>
  begin
    if !covered(k) then
      for w : Way do
        if ways[w].valid & ways[w].key = k & ways[w].bitmap[s] then
          assert ways[w].fresh[s] & !writing(k, s) "stale hit";
        end;
      end;
    end;
  end;
end;

ruleset k : Key; v : Way do
  rule "host insert allocates"
    host_may_issue()
    & fill_enable
    & !hit_way_exists(k)
    & (!REFUSE_INSERT_ON_WRITE | !write_entry_for(k))
    & untracked_count[0] = 0
    & fill_count() < FILL_SHARE
    & free_entry_exists()
    & exists m : MoverSlot do !mover[m].busy end
    & victim_allowed(v)
  ==>
  var e : Entry;
      m : MoverSlot;
  begin
    e := lowest_free_entry();
    m := lowest_free_slot();
    if ways[v].valid then
      assert !write_at_bank(ways[v].key) "way reallocated under a host write";
    end;
    clear_way(v);
    ways[v].valid := true;
    ways[v].key := k;

    new_generation(e);
    table[e].kind := ENTRY_FILL;
    table[e].key := k;
    table[e].way := v;
    table[e].cancelled := false;
    for s : Sub do
      table[e].stale[s] := false;
    end;

    mover[m].busy := true;
    mover[m].entry := e;
    mover[m].age := 0;
    mover[m].key := k;
    mover[m].way := v;
    mover[m].pre_reset := false;
    mover[m].copied := false;
    normalize();
  end;
end;

ruleset k : Key do
  rule "host invalidate"
    host_may_issue() & hit_way_exists(k)
  ==>
  begin
    for w : Way do
      if ways[w].valid & ways[w].key = k then
        for e : Entry do
          if table[e].kind = ENTRY_FILL & table[e].way = w then
            table[e].cancelled := true;
          end;
        end;
        clear_way(w);
      end;
    end;
    normalize();
  end;
end;

-- write path

ruleset i : WriteId; k : Key; s : Sub; whole : boolean do
  rule "write start"
    !writes[i].open & events[0].count < EVENT_DEPTH
  ==>
  var ev : Event;
  begin
    writes[i].open := true;
    writes[i].bank := 0;
    writes[i].key := k;
    writes[i].pre_reset := false;
    for t : Sub do
      writes[i].mask[t] := whole | t = s;
    end;
    data_changes(k, writes[i].mask);

    undefine ev;
    ev.kind := WRITE_START;
    ev.wid := i;
    ev.key := k;
    ev.mask := writes[i].mask;
    ev.pre_reset := false;
    push_event(0, ev);
    normalize();
  end;
end;

ruleset i : WriteId do
  rule "write end"
    writes[i].open & writes[i].bank = 0 & events[0].count < EVENT_DEPTH
  ==>
  var ev : Event;
  begin
    data_changes(writes[i].key, writes[i].mask);
    undefine ev;
    ev.kind := WRITE_END;
    ev.wid := i;
    ev.key := writes[i].key;
    ev.pre_reset := writes[i].pre_reset;
    push_event(0, ev);
    undefine writes[i];
    writes[i].open := false;
    normalize();
  end;
end;

-- the second bank is reduced to its event queue and untracked set, with a
-- table that is always full, and its writes start only while the first bank
-- has none open
ruleset i : WriteId do
  rule "write start, other bank"
    !writes[i].open & events[1].count < EVENT_DEPTH
    & events[0].count = 0
    & !(exists j : WriteId do writes[j].open & writes[j].bank = 0 end)
  ==>
  var ev : Event;
  begin
    writes[i].open := true;
    writes[i].bank := 1;
    writes[i].pre_reset := false;
    undefine ev;
    ev.kind := WRITE_START;
    ev.wid := i;
    ev.pre_reset := false;
    push_event(1, ev);
    normalize();
  end;
end;

ruleset i : WriteId do
  rule "write end, other bank"
    writes[i].open & writes[i].bank = 1 & events[1].count < EVENT_DEPTH
  ==>
  var ev : Event;
  begin
    undefine ev;
    ev.kind := WRITE_END;
    ev.wid := i;
    ev.pre_reset := writes[i].pre_reset;
    push_event(1, ev);
    undefine writes[i];
    writes[i].open := false;
    normalize();
  end;
end;

-- crossbar and bank take write events

rule "bank takes write start"
  events[0].count > 0 & events[0].slot[0].kind = WRITE_START
==>
var ev : Event;
    e : Entry;
begin
  ev := events[0].slot[0];
  pop_event(0);
  check_new_start(0, ev.wid);
  start_effect(ev.key, ev.mask);
  if free_entry_exists() then
    e := lowest_free_entry();
    table[e].kind := ENTRY_WRITE;
    table[e].key := ev.key;
    table[e].wid := ev.wid;
    at_bank[0][ev.wid].state := TRACKED;
  else
    untracked[set_bank(0)][ev.wid] := true;
    untracked_count[0] := untracked_count[0] + 1;
    at_bank[0][ev.wid].state := UNTRACKED;
  end;
  at_bank[0][ev.wid].key := ev.key;
  normalize();
end;

rule "bank takes write end"
  events[0].count > 0 & events[0].slot[0].kind = WRITE_END
==>
var ev : Event;
    found : boolean;
begin
  ev := events[0].slot[0];
  pop_event(0);
  if untracked[set_bank(0)][ev.wid] then
    untracked[set_bank(0)][ev.wid] := false;
    assert untracked_count[0] > 0 "untracked count underflow";
    untracked_count[0] := untracked_count[0] - 1;
    undefine at_bank[0][ev.wid];
    at_bank[0][ev.wid].state := NOT_AT_BANK;
  else
    found := false;
    for e : Entry do
      if table[e].kind = ENTRY_WRITE & table[e].wid = ev.wid & table[e].key = ev.key then
        free_entry(e);
        found := true;
      end;
    end;
    if found then
      undefine at_bank[0][ev.wid];
      at_bank[0][ev.wid].state := NOT_AT_BANK;
    else
      assert ev.pre_reset "unexpected write end";
    end;
  end;
  normalize();
end;

rule "other bank takes write event"
  events[1].count > 0
==>
var ev : Event;
begin
  ev := events[1].slot[0];
  pop_event(1);
  if ev.kind = WRITE_START then
    check_new_start(1, ev.wid);
    untracked[set_bank(1)][ev.wid] := true;
    untracked_count[1] := untracked_count[1] + 1;
    at_bank[1][ev.wid].state := UNTRACKED;
  elsif untracked[set_bank(1)][ev.wid] then
    untracked[set_bank(1)][ev.wid] := false;
    assert untracked_count[1] > 0 "untracked count underflow";
    untracked_count[1] := untracked_count[1] - 1;
    at_bank[1][ev.wid].state := NOT_AT_BANK;
  else
    assert ev.pre_reset "unexpected write end";
  end;
  normalize();
end;

-- completions

procedure take_completion(c : Completion);
var matched : boolean;
begin
  if GENERATION_CHECK then
    matched := table[c.entry].kind = ENTRY_FILL & c.age = 0;
  else
    matched := table[c.entry].kind != ENTRY_FREE;
  end;

  if !matched then
    assert c.source != FROM_FILL "unexpected completion";
  else
    alias t : table[c.entry] do
      if t.kind = ENTRY_FILL then
        if c.ok & !t.cancelled & exists s : Sub do !t.stale[s] end then
          assert ways[t.way].valid & ways[t.way].key = t.key "fill lost its way";
          for s : Sub do
            ways[t.way].bitmap[s] := !t.stale[s];
          end;
        else
          clear_way(t.way);
        end;
      end;
    end;
    free_entry(c.entry);
  end;
end;

rule "bank takes completion"
  completions.count > 0
==>
var c : Completion;
begin
  c := completions.slot[0];
  pop_completion();
  take_completion(c);
  normalize();
end;

-- data mover

ruleset m : MoverSlot do
  rule "mover copies"
    mover[m].busy & !mover[m].copied
  ==>
  begin
    mover[m].copied := true;
    alias w : ways[mover[m].way] do
      for s : Sub do
        w.fresh[s] := w.valid & w.key = mover[m].key;
      end;
    end;
    normalize();
  end;
end;

ruleset m : MoverSlot; ok : boolean do
  rule "mover completes"
    mover[m].busy
    & (!ok | mover[m].copied)
    & completions.count < COMPLETION_DEPTH
  ==>
  var c : Completion;
  begin
    c.entry := mover[m].entry;
    c.age := mover[m].age;
    c.ok := ok;
    if mover[m].pre_reset then
      c.source := FROM_OLD_FILL;
    else
      c.source := FROM_FILL;
    end;
    push_completion(c);
    undefine mover[m];
    mover[m].busy := false;
    normalize();
  end;
end;

-- duplicate, stale and foreign completions, never newer than the entry's
-- last fill and never the id of a fill that is still in flight
ruleset e : Entry; older : StaleAge do
  rule "stray completion"
    !(older = 0 & table[e].kind = ENTRY_FILL)
  ==>
  var c : Completion;
  begin
    c.entry := e;
    c.age := older;
    c.ok := true;
    c.source := INJECTED;
    take_completion(c);
    normalize();
  end;
end;

-- software and reset

rule "software sets fill enable"
  !fill_enable & (!FILL_ENABLE_WAITS | idle_since_reset())
==>
begin
  fill_enable := true;
end;

-- Generations restart from zero, so an id from before the reset can stand at
-- any distance from the new ones. With fills held off until the mover is idle
-- that distance is never used, and one value is enough.
ruleset old0 : Gen; old1 : Gen do
  rule "engine reset"
    FILL_ENABLE_WAITS -> (old0 = 0 & old1 = 0)
  ==>
  begin
    for w : Way do
      clear_way(w);
    end;
    for e : Entry do
      free_entry(e);
    end;
    fill_enable := false;
    for b : Bank do
      for i : WriteId do
        untracked[b][i] := false;
        undefine at_bank[b][i];
        at_bank[b][i].state := NOT_AT_BANK;
      end;
      untracked_count[b] := 0;
      undefine events[b];
      events[b].count := 0;
    end;
    undefine completions;
    completions.count := 0;
    for i : WriteId do
      if writes[i].open then
        writes[i].pre_reset := true;
      end;
    end;
    for m : MoverSlot do
      if mover[m].busy then
        mover[m].pre_reset := true;
        mover[m].age := (mover[m].age + (mover[m].entry = 0 ? old0 : old1)) % 4;
      end;
    end;
    normalize();
  end;
end;

-- ownership

invariant "fill owns its way"
  forall e : Entry do
    table[e].kind = ENTRY_FILL ->
      (table[e].cancelled -> !ways[table[e].way].valid)
      & (!table[e].cancelled ->
           ways[table[e].way].valid & ways[table[e].way].key = table[e].key)
  end;

invariant "one fill per way"
  forall e : Entry do forall f : Entry do
    (e != f & table[e].kind = ENTRY_FILL & table[f].kind = ENTRY_FILL)
      -> table[e].way != table[f].way
  end end;

invariant "one way per key"
  forall v : Way do forall w : Way do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].key != ways[w].key
  end end;

invariant "write entry has its write"
  forall e : Entry do
    table[e].kind = ENTRY_WRITE -> at_bank[0][table[e].wid].state = TRACKED
  end;

invariant "tracked write has one entry"
  forall i : WriteId do
    at_bank[0][i].state = TRACKED ->
      exists e : Entry do
        table[e].kind = ENTRY_WRITE & table[e].wid = i
        & forall f : Entry do
            (f != e & table[f].kind = ENTRY_WRITE) -> table[f].wid != i
          end
      end
  end;

invariant "untracked count"
  forall b : Bank do
    untracked_count[b] = untracked_writes(b)
  end;

invariant "fill share"
  fill_count() <= FILL_SHARE;

invariant "promotion names a live fill"
  forall m : MoverSlot do
    (mover[m].busy & !mover[m].pre_reset) ->
      table[mover[m].entry].kind = ENTRY_FILL
      & mover[m].age = 0
      & table[mover[m].entry].way = mover[m].way
      & table[mover[m].entry].key = mover[m].key
  end;

invariant "completion names a live fill"
  forall i : 0..COMPLETION_DEPTH-1 do
    (i < completions.count & completions.slot[i].source = FROM_FILL) ->
      table[completions.slot[i].entry].kind = ENTRY_FILL
      & completions.slot[i].age = 0
  end;

invariant "fill entry has its promotion"
  forall e : Entry do
    table[e].kind = ENTRY_FILL ->
      (exists m : MoverSlot do
         mover[m].busy & !mover[m].pre_reset & mover[m].entry = e & mover[m].age = 0 end)
      | (exists i : 0..COMPLETION_DEPTH-1 do
           i < completions.count & completions.slot[i].source = FROM_FILL
           & completions.slot[i].entry = e & completions.slot[i].age = 0 end)
  end;

invariant "write entry has its write end to come"
  forall e : Entry do
    table[e].kind = ENTRY_WRITE ->
      (writes[table[e].wid].open & writes[table[e].wid].bank = 0
       & writes[table[e].wid].key = table[e].key)
      | (exists i : 0..EVENT_DEPTH-1 do
           i < events[0].count & events[0].slot[i].kind = WRITE_END
           & events[0].slot[i].wid = table[e].wid end)
  end;

-- the hazards are reached

cover "untracked write"
  untracked_count[0] > 0;

cover "fill with one stale sub-block"
  exists e : Entry do
    table[e].kind = ENTRY_FILL
    & (exists s : Sub do table[e].stale[s] end)
    & (exists s : Sub do !table[e].stale[s] end)
  end;

cover "cancelled fill"
  exists e : Entry do table[e].kind = ENTRY_FILL & table[e].cancelled end;

cover "hit"
  exists w : Way do exists s : Sub do
    ways[w].valid & ways[w].bitmap[s] & !covered(ways[w].key)
  end end;

cover "hit in a full bucket with a fill in flight"
  ways[0].valid & ways[1].valid
  & (exists w : Way do exists s : Sub do ways[w].bitmap[s] end end)
  & exists e : Entry do table[e].kind = ENTRY_FILL end;

cover "write end from before a reset"
  exists i : 0..EVENT_DEPTH-1 do
    i < events[0].count & events[0].slot[i].kind = WRITE_END & events[0].slot[i].pre_reset
  end;

cover "promotion from before a reset"
  exists m : MoverSlot do mover[m].busy & mover[m].pre_reset end;

cover "write id reused across banks"
  exists i : WriteId do
    at_bank[1][i].state = UNTRACKED & at_bank[0][i].state != NOT_AT_BANK
  end;

-- deadlock

liveness "write events and completions are taken and the table drains"
  events[0].count = 0 & events[1].count = 0 & completions.count = 0
  & (forall e : Entry do table[e].kind = ENTRY_FREE end)
  & untracked_count[0] = 0 & untracked_count[1] = 0;
