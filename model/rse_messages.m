-- ============================================================================
-- rse_messages.m : partition and insert engine message protocol
-- ============================================================================
--
-- Scope of the model
--   One partition, its miss register and miss filter, the ins_ port with its
--   pair site, the insert queue, the victim register, the mnt_ handshake, the
--   insert and aging engine, and CLEAR. Normal ops (LOOKUP, PASS and VIOL
--   behave alike here) and exclusive ops run atomically at the partition.
--   A miss is offered on ins_ and may be withdrawn until its beat 0 is taken.
--   The site opens it with a queue grant and keeps the grant when the offer
--   is withdrawn. Misses of the other partitions take queue entries as
--   OTHER entries, which the engine pops without an op here.
--
-- Left out
--   The pipeline, the forwarding buffer and the credits (rse_pipeline.m).
--   Scores, ticks and decay: a word is only its valid, aged and kick fields,
--   and an entry ages when the ageing rule picks it.
--   Beats after beat 0: a started ins_ transfer is one message, INSERT_A and
--   INSERT_B are two. Responses of normal ops, the counters and both resets.
--
-- Sizes
--   3 keys, 2 ways, 2 rows, insert queue of 2, filter of 2, request link of 2,
--   MAX_KICKS 1 (a chain drops its victim at the second kick).
--   Keys 0 and 1 share row 0 in both ways and key 2 uses row 0 of way 0 and
--   row 1 of way 1, so an insert into a full pair of slots kicks.

const
  KEY_COUNT    : 3;
  WAY_COUNT    : 2;
  ROW_COUNT    : 2;
  QUEUE_DEPTH  : 2;
  FILTER_DEPTH : 2;
  LINK_DEPTH   : 2;
  MAX_KICKS    : 1;
  KICK_TOP     : 7;
  OTHER        : KEY_COUNT;

type
  key_t    : 0..KEY_COUNT-1;
  qentry_t : 0..KEY_COUNT;
  way_t    : 0..WAY_COUNT-1;
  row_t    : 0..ROW_COUNT-1;
  kick_t   : 0..KICK_TOP;
  qcount_t : 0..QUEUE_DEPTH;
  fcount_t : 0..FILTER_DEPTH;
  lcount_t : 0..LINK_DEPTH;
  mstat_t  : 0..2;

  slot_t : record
    valid : boolean;
    key   : key_t;
    aged  : boolean;
  end;

  -- request link beats, engine to partition
  req_kind_t : enum { REQ_LOOKUP, REQ_MNT_RISE, REQ_INSERT_A, REQ_INSERT_B, REQ_AGE };

  req_t : record
    kind          : req_kind_t;
    key           : key_t;
    kick          : kick_t;
    exclude_valid : boolean;
    exclude_way   : way_t;
    aged          : boolean;
    row           : row_t;
  end;

  -- ins_ transfer, partition to engine
  ins_t : record
    full   : boolean;
    victim : boolean;
    key    : key_t;
    kick   : kick_t;
    way    : way_t;
    aged   : boolean;
  end;

  entry_t : record
    full : boolean;
    key  : key_t;
    kick : kick_t;
    way  : way_t;
    aged : boolean;
  end;

  rsp_kind_t : enum { RSP_INSERT, RSP_AGE };

  rsp_t : record
    full  : boolean;
    kind  : rsp_kind_t;
    mstat : mstat_t;
    way   : way_t;
  end;

  part_state_t   : enum { PART_NORMAL, PART_DRAIN, PART_READY, PART_WAIT_B, PART_VICTIM };
  engine_state_t : enum { ENG_IDLE, ENG_WAIT_READY, ENG_WAIT_END };
  op_kind_t      : enum { OP_INSERT, OP_AGE };

var
  -- partition
  table        : array [way_t] of array [row_t] of slot_t;
  part_state   : part_state_t;
  mnt_valid_in : boolean;
  mnt_ready    : boolean;
  held_a       : req_t;
  miss_reg     : entry_t;
  filter       : array [0..FILTER_DEPTH-1] of key_t;
  filter_count : fcount_t;
  part_victim  : entry_t;
  offer        : boolean;

  -- links
  link       : array [0..LINK_DEPTH-1] of req_t;
  link_count : lcount_t;
  ins        : ins_t;
  rsp        : rsp_t;

  -- pair site
  site_grant    : boolean;
  site_open     : boolean;

  -- engine
  queue         : array [0..QUEUE_DEPTH-1] of qentry_t;
  queue_count   : qcount_t;
  reserved      : boolean;
  victim_reg    : entry_t;
  engine_state  : engine_state_t;
  mnt_hold      : boolean;
  op_kind       : op_kind_t;
  op_beats      : array [0..1] of req_t;
  op_rsp_seen   : boolean;
  op_rsp_mstat  : mstat_t;
  op_victim_in  : boolean;
  age_pending   : boolean;
  age_row       : row_t;
  kick_drops    : 0..1;

  -- checker state
  live          : array [key_t] of boolean;
  carried       : entry_t;

-- ============================================================================
-- Hash of the model keys
-- ============================================================================

function key_row (k : key_t; w : way_t) : row_t;
begin
  if k = 2 & w = 1 then
    return 1;
  endif;
  return 0;
end;

-- idx[0][1:0] of the key, used when an insert has no excluded way
function key_evict_way (k : key_t) : way_t;
begin
  if k = 1 then
    return 1;
  endif;
  return 0;
end;

-- ============================================================================
-- Table, filter and link functions
-- ============================================================================

function in_filter (k : key_t) : boolean;
begin
  for i : 0..FILTER_DEPTH-1 do
    if i < filter_count then
      if filter[i] = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure filter_remove (k : key_t);
var
  j : fcount_t;
begin
  j := 0;
  for i : 0..FILTER_DEPTH-1 do
    if i < filter_count then
      if filter[i] != k then
        filter[j] := filter[i];
        j := j + 1;
      endif;
    endif;
  endfor;
  for i : 0..FILTER_DEPTH-1 do
    if i >= j then
      undefine filter[i];
    endif;
  endfor;
  filter_count := j;
end;

-- newest key first, the oldest falls out when full
procedure filter_push (k : key_t);
begin
  for i : 0..FILTER_DEPTH-1 do
    if FILTER_DEPTH-1-i > 0 & FILTER_DEPTH-2-i < filter_count then
      filter[FILTER_DEPTH-1-i] := filter[FILTER_DEPTH-2-i];
    endif;
  endfor;
  filter[0] := k;
  if filter_count < FILTER_DEPTH then
    filter_count := filter_count + 1;
  endif;
  for i : 0..FILTER_DEPTH-1 do
    if i >= filter_count then
      undefine filter[i];
    endif;
  endfor;
end;

function other_queued () : boolean;
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i] = OTHER then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure link_push (beat : req_t);
begin
  assert link_count < LINK_DEPTH "request link overflow";
  link[link_count] := beat;
  link_count := link_count + 1;
end;

procedure link_pop ();
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    else
      undefine link[i];
    endif;
  endfor;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure clear_slot (w : way_t; r : row_t);
begin
  table[w][r].valid := false;
  undefine table[w][r].key;
  undefine table[w][r].aged;
end;

function table_holds (k : key_t) : boolean;
begin
  for w : way_t do
    if table[w][key_row(k, w)].valid & table[w][key_row(k, w)].key = k then
      return true;
    endif;
  endfor;
  return false;
end;

function copies (k : key_t) : 0..8;
var
  n : 0..8;
begin
  n := 0;
  for w : way_t do
    for r : row_t do
      if table[w][r].valid & table[w][r].key = k then
        n := n + 1;
      endif;
    endfor;
  endfor;
  if part_victim.full & part_victim.key = k then
    n := n + 1;
  endif;
  if ins.full & ins.victim & ins.key = k then
    n := n + 1;
  endif;
  if victim_reg.full & victim_reg.key = k then
    n := n + 1;
  endif;
  if carried.full & carried.key = k then
    n := n + 1;
  endif;
  return n;
end;

-- an insert for the key is on its way to the partition
function insert_pending (k : key_t) : boolean;
begin
  if miss_reg.full & miss_reg.key = k then
    return true;
  endif;
  if ins.full & !ins.victim & ins.key = k then
    return true;
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i] = k then
        return true;
      endif;
    endif;
  endfor;
  if engine_state != ENG_IDLE & op_kind = OP_INSERT then
    if op_beats[0].key = k then
      return true;
    endif;
  endif;
  if part_state = PART_WAIT_B & held_a.key = k then
    return true;
  endif;
  for i : 0..LINK_DEPTH-1 do
    if i < link_count then
      if link[i].kind = REQ_INSERT_A & link[i].key = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- ============================================================================
-- Partition: request link
-- ============================================================================

procedure part_lookup (k : key_t);
var
  hit : boolean;
begin
  hit := false;
  for w : way_t do
    if table[w][key_row(k, w)].valid & table[w][key_row(k, w)].key = k then
      hit := true;
      table[w][key_row(k, w)].aged := false;
    endif;
  endfor;

  if !hit then
    if in_filter(k) then
      -- mstat 2, filtered
    elsif miss_reg.full then
      -- mstat 3, register busy
    else
      miss_reg.full := true;
      miss_reg.key := k;
      filter_push(k);
    endif;
  endif;
end;

procedure part_insert (a : req_t; b : req_t);
var
  k      : key_t;
  done   : boolean;
  v      : way_t;
  r      : row_t;
  mstat  : mstat_t;
  way    : way_t;
begin
  k := a.key;
  filter_remove(k);

  -- the reinserted victim lands in the table from here on
  if carried.full then
    assert carried.key = k "reinsert of another key";
    undefine carried;
    carried.full := false;
  endif;

  done := false;
  way := 0;
  mstat := 0;

  -- step 1: key already present
  if table_holds(k) then
    done := true;
    mstat := 1;
  endif;

  -- step 2: first free or aged way, skipping the excluded one
  for w : way_t do
    if !done & !(a.exclude_valid & a.exclude_way = w) then
      r := key_row(k, w);
      if !table[w][r].valid | table[w][r].aged then
        if table[w][r].valid then
          live[table[w][r].key] := false;
        endif;
        table[w][r].valid := true;
        table[w][r].key := k;
        table[w][r].aged := b.aged;
        live[k] := true;
        way := w;
        mstat := 0;
        done := true;
      endif;
    endif;
  endfor;

  -- step 3: evict
  if !done then
    if a.exclude_valid then
      v := (a.exclude_way + 1) % WAY_COUNT;
    else
      v := key_evict_way(k);
    endif;
    r := key_row(k, v);
    assert table[v][r].valid "evicting an empty way";
    part_victim.full := true;
    part_victim.key := table[v][r].key;
    part_victim.aged := table[v][r].aged;
    part_victim.way := v;
    if a.kick < KICK_TOP then
      part_victim.kick := a.kick + 1;
    else
      part_victim.kick := KICK_TOP;
    endif;
    table[v][r].key := k;
    table[v][r].aged := b.aged;
    live[k] := true;
    way := v;
    mstat := 2;
  endif;

  assert !rsp.full "response register overrun";
  rsp.full := true;
  rsp.kind := RSP_INSERT;
  rsp.mstat := mstat;
  rsp.way := way;
end;

procedure part_age (r : row_t);
begin
  for w : way_t do
    if table[w][r].valid & table[w][r].aged then
      live[table[w][r].key] := false;
      clear_slot(w, r);
    endif;
  endfor;

  assert !rsp.full "response register overrun";
  rsp.full := true;
  rsp.kind := RSP_AGE;
  rsp.mstat := 0;
  undefine rsp.way;
end;

procedure part_finish ();
begin
  if part_victim.full then
    part_state := PART_VICTIM;
  else
    mnt_ready := false;
    part_state := PART_NORMAL;
  endif;
end;

rule "partition takes a request beat"
  link_count > 0
==>
var
  beat : req_t;
begin
  beat := link[0];
  link_pop();

  switch beat.kind
  case REQ_LOOKUP:
    if mnt_valid_in | part_state != PART_NORMAL then
      error "normal op during an exclusive op";
    endif;
    part_lookup(beat.key);

  case REQ_MNT_RISE:
    if mnt_valid_in | part_state != PART_NORMAL then
      error "mnt_valid raised twice";
    endif;
    mnt_valid_in := true;
    part_state := PART_DRAIN;

  case REQ_INSERT_A:
    if part_state != PART_READY then
      error "INSERT_A without mnt_ready";
    endif;
    held_a := beat;
    part_state := PART_WAIT_B;

  case REQ_INSERT_B:
    if part_state != PART_WAIT_B then
      error "INSERT_B without INSERT_A";
    endif;
    mnt_valid_in := false;
    part_insert(held_a, beat);
    undefine held_a;
    part_finish();

  case REQ_AGE:
    if part_state != PART_READY then
      error "AGE without mnt_ready";
    endif;
    mnt_valid_in := false;
    part_age(beat.row);
    part_finish();
  endswitch;
end;

-- Pipeline and forwarding buffer are empty by now. mnt_ready rises at least
-- one cycle after mnt_valid is seen, and an untaken miss offer is withdrawn
-- at the first edge, so no offer is left when it rises.
rule "partition raises mnt_ready"
  part_state = PART_DRAIN & !offer
==>
begin
  mnt_ready := true;
  part_state := PART_READY;
end;

-- ============================================================================
-- Partition: ins_ port
-- ============================================================================

-- ins_valid for a miss, only while no exclusive op is seen
rule "partition offers its miss"
  miss_reg.full & !offer & part_state = PART_NORMAL
==>
begin
  offer := true;
end;

rule "partition withdraws an untaken miss"
  offer & part_state != PART_NORMAL
==>
begin
  offer := false;
end;

-- The victim waits for a started transfer, never for an offer
rule "site takes the victim"
  part_state = PART_VICTIM & part_victim.full & !offer & !site_open & !ins.full
==>
begin
  ins.full := true;
  ins.victim := true;
  ins.key := part_victim.key;
  ins.kick := part_victim.kick;
  ins.way := part_victim.way;
  ins.aged := part_victim.aged;
  undefine part_victim;
  part_victim.full := false;
end;

rule "partition ends the exclusive op"
  part_state = PART_VICTIM & !part_victim.full & !ins.full
==>
begin
  mnt_ready := false;
  part_state := PART_NORMAL;
end;

-- ============================================================================
-- Engine: normal ops
-- ============================================================================

ruleset k : key_t do
  rule "engine sends a normal op"
    !mnt_hold & link_count < LINK_DEPTH
  ==>
  var
    beat : req_t;
  begin
    undefine beat;
    beat.kind := REQ_LOOKUP;
    beat.key := k;
    link_push(beat);
  end;
end;

-- ============================================================================
-- Engine: pair site, ins_ port and insert queue
-- ============================================================================

-- The site's request lags the port, so a grant may find its miss withdrawn.
-- One entry is reserved at a time over both sites.
rule "queue grants the site"
  miss_reg.full & !site_grant & !site_open & !reserved & queue_count < QUEUE_DEPTH
==>
begin
  site_grant := true;
  reserved := true;
end;

-- at most one such entry, which is enough to refill the queue behind a pop
rule "queue takes a miss of another site"
  !reserved & queue_count < QUEUE_DEPTH & !other_queued()
==>
begin
  queue[queue_count] := OTHER;
  queue_count := queue_count + 1;
end;

rule "site opens the miss"
  site_grant & offer & !site_open & !ins.full
==>
begin
  site_grant := false;
  site_open := true;
end;

rule "site takes beat 0 of the miss"
  site_open & offer
==>
begin
  if mnt_ready then
    error "first beat taken while mnt_ready is high";
  endif;
  site_open := false;
  offer := false;
  ins.full := true;
  ins.victim := false;
  ins.key := miss_reg.key;
  undefine ins.kick;
  undefine ins.way;
  undefine ins.aged;
  undefine miss_reg;
  miss_reg.full := false;
end;

-- ins_ready is a register, so the site can open a miss that is withdrawn
-- in the same cycle. It closes the transfer and keeps the grant.
rule "site cancels a withdrawn miss"
  site_open & !offer
==>
begin
  site_open := false;
  site_grant := true;
end;

rule "engine takes an ins_ transfer"
  ins.full
==>
begin
  if ins.victim then
    if engine_state != ENG_WAIT_END | op_kind != OP_INSERT then
      error "victim outside an insert";
    endif;
    if victim_reg.full | op_victim_in then
      error "second victim for one insert";
    endif;
    op_victim_in := true;
    if ins.kick > MAX_KICKS then
      live[ins.key] := false;
      kick_drops := 1;
    else
      victim_reg.full := true;
      victim_reg.key := ins.key;
      victim_reg.kick := ins.kick;
      victim_reg.way := ins.way;
      victim_reg.aged := ins.aged;
    endif;
  else
    if !reserved | queue_count >= QUEUE_DEPTH then
      error "miss entry without a reserved queue entry";
    endif;
    reserved := false;
    queue[queue_count] := ins.key;
    queue_count := queue_count + 1;
  endif;
  undefine ins;
  ins.full := false;
end;

-- ============================================================================
-- Engine: insert and aging engine
-- ============================================================================

ruleset r : row_t do
  rule "aging timer expires"
    !age_pending
  ==>
  begin
    age_pending := true;
    age_row := r;
  end;
end;

procedure queue_pop ();
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- An OTHER head is inserted into another partition
rule "engine pops an entry of another partition"
  engine_state = ENG_IDLE & !victim_reg.full & !age_pending
  & queue_count > 0 & queue[0] = OTHER
==>
begin
  queue_pop();
end;

-- victim first, then AGE, then the queue head
rule "engine raises mnt_valid"
  engine_state = ENG_IDLE & !mnt_ready & link_count < LINK_DEPTH
  & (victim_reg.full | age_pending | (queue_count > 0 & queue[0] != OTHER))
==>
var
  beat : req_t;
begin
  undefine op_beats;
  undefine beat;

  if victim_reg.full then
    op_kind := OP_INSERT;
    op_beats[0].kind := REQ_INSERT_A;
    op_beats[0].key := victim_reg.key;
    op_beats[0].kick := victim_reg.kick;
    op_beats[0].exclude_valid := true;
    op_beats[0].exclude_way := victim_reg.way;
    op_beats[1].kind := REQ_INSERT_B;
    op_beats[1].aged := victim_reg.aged;
    carried := victim_reg;
    undefine victim_reg;
    victim_reg.full := false;
  elsif age_pending then
    op_kind := OP_AGE;
    op_beats[0].kind := REQ_AGE;
    op_beats[0].row := age_row;
    age_pending := false;
    undefine age_row;
  else
    op_kind := OP_INSERT;
    op_beats[0].kind := REQ_INSERT_A;
    op_beats[0].key := queue[0];
    op_beats[0].kick := 0;
    op_beats[0].exclude_valid := false;
    op_beats[1].kind := REQ_INSERT_B;
    op_beats[1].aged := false;
    queue_pop();
  endif;

  mnt_hold := true;
  beat.kind := REQ_MNT_RISE;
  link_push(beat);
  engine_state := ENG_WAIT_READY;
end;

-- beats on the request link, mnt_valid falls with the last one
rule "engine sends the exclusive op"
  engine_state = ENG_WAIT_READY & mnt_ready
  & link_count + (op_kind = OP_INSERT ? 2 : 1) <= LINK_DEPTH
==>
begin
  link_push(op_beats[0]);
  if op_kind = OP_INSERT then
    link_push(op_beats[1]);
  endif;
  op_rsp_seen := false;
  op_victim_in := false;
  engine_state := ENG_WAIT_END;
end;

rule "engine takes a response"
  rsp.full
==>
begin
  if engine_state != ENG_WAIT_END | op_rsp_seen then
    error "response outside an exclusive op";
  endif;
  if (rsp.kind = RSP_AGE) != (op_kind = OP_AGE) then
    error "response of the wrong kind";
  endif;
  op_rsp_seen := true;
  op_rsp_mstat := rsp.mstat;
  undefine rsp;
  rsp.full := false;
end;

-- response, victim and mnt_ready low may be seen in any order
rule "engine ends the exclusive op"
  engine_state = ENG_WAIT_END & op_rsp_seen & !mnt_ready
  & (op_rsp_mstat != 2 | op_victim_in)
==>
begin
  engine_state := ENG_IDLE;
  undefine op_kind;
  undefine op_beats;
  undefine op_rsp_seen;
  undefine op_rsp_mstat;
  undefine op_victim_in;
  -- a kick chain keeps normal ops held until its last insert
  if !victim_reg.full then
    mnt_hold := false;
  endif;
end;

-- ============================================================================
-- Engine: CLEAR
-- ============================================================================

-- CLEAR is sent only after the insert engine and the queue have been idle,
-- so no entry is reserved and no miss transfer has started. An offer whose
-- request has not reached the queue yet may still stand, and CLEAR drops it
-- with the miss register.
function clear_allowed () : boolean;
begin
  return engine_state = ENG_IDLE & !mnt_hold & !age_pending & queue_count = 0
         & !victim_reg.full & !reserved & !site_grant & !site_open & !ins.full
         & !rsp.full & link_count = 0 & part_state = PART_NORMAL;
end;

rule "engine sends CLEAR"
  clear_allowed()
==>
begin
  offer := false;
  undefine miss_reg;
  miss_reg.full := false;
  undefine filter;
  filter_count := 0;
  for w : way_t do
    for r : row_t do
      clear_slot(w, r);
    endfor;
  endfor;
  for k : key_t do
    live[k] := false;
  endfor;
end;

-- ============================================================================
-- Time
-- ============================================================================

ruleset w : way_t; r : row_t do
  rule "entry ages"
    table[w][r].valid & !table[w][r].aged
  ==>
  begin
    table[w][r].aged := true;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for w : way_t do
    for r : row_t do
      undefine table[w][r];
      table[w][r].valid := false;
    endfor;
  endfor;
  part_state := PART_NORMAL;
  mnt_valid_in := false;
  mnt_ready := false;
  undefine held_a;
  undefine miss_reg;
  miss_reg.full := false;
  undefine filter;
  filter_count := 0;
  undefine part_victim;
  part_victim.full := false;
  offer := false;

  site_grant := false;
  site_open := false;

  undefine link;
  link_count := 0;
  undefine ins;
  ins.full := false;
  undefine rsp;
  rsp.full := false;

  undefine queue;
  queue_count := 0;
  reserved := false;
  undefine victim_reg;
  victim_reg.full := false;
  engine_state := ENG_IDLE;
  mnt_hold := false;
  undefine op_kind;
  undefine op_beats;
  undefine op_rsp_seen;
  undefine op_rsp_mstat;
  undefine op_victim_in;
  age_pending := false;
  undefine age_row;
  kick_drops := 0;

  for k : key_t do
    live[k] := false;
  endfor;
  undefine carried;
  carried.full := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- one owner per key, and no entry lost except by aging or a kick drop
invariant "ownership"
  forall k : key_t do
    copies(k) = (live[k] ? 1 : 0)
  end;

invariant "mnt_ready only for the engine's own op"
  mnt_ready -> mnt_hold;

-- a filtered key always has its insert still to come
invariant "filter holds only pending keys"
  forall k : key_t do
    in_filter(k) -> insert_pending(k)
  end;

liveness "quiet reachable"
  engine_state = ENG_IDLE & !mnt_hold & !age_pending
  & queue_count = 0 & !victim_reg.full & !miss_reg.full
  & !ins.full & !rsp.full & link_count = 0
  & part_state = PART_NORMAL & filter_count = 0
  & !offer & !site_grant & !site_open & !reserved;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "kick dropped" kick_drops = 1;
cover "second kick of a chain" victim_reg.full & victim_reg.kick = 1;
cover "victim behind a miss transfer" part_state = PART_VICTIM & ins.full & !ins.victim;
cover "queue full with a miss waiting" queue_count = QUEUE_DEPTH & miss_reg.full;
cover "victim sent while a grant is kept" site_grant & ins.full & ins.victim;
cover "miss withdrawn under mnt_ready" mnt_ready & miss_reg.full & !offer & queue_count = QUEUE_DEPTH;
cover "CLEAR with a miss offered" clear_allowed() & offer;
