-- SIZES

const
  ENGINES: 2;
  SLICES: 2;
  SEQ: 4 * ENGINES;        -- wrapped sequence space, four primitives an engine
  WINDOW: SEQ / 2;         -- reach of older()
  SPAN_LIMIT: WINDOW - ENGINES;  -- skid hold, as 2044 is 2048 - 4 at full size
  QUEUE: 2;                -- queue entries and link credits per link
  HEAD: 1;                 -- head-prefetch entries
  SKID: 2;                 -- skid entries and engine credits per engine
  MAXQ: 1;                 -- quads per primitive
  PEND: SKID + QUEUE;      -- quads sent and not yet issued per link

  -- Hold a skid head more than SPAN_LIMIT past the oldest bound. Turning this off also
  -- turns off the checks on bounds, which mean nothing without the hold.
  HOLD: true;

  -- Stop the engines before the order checks lose track of the live sequences. The
  -- hold keeps them well inside, so only the runs that break the hold set this.
  STAY_IN_SPACE: false;

type
  Engine: 0..ENGINES-1;
  Slice: 0..SLICES-1;
  Seq: 0..SEQ-1;
  Index: 0..MAXQ-1;
  Kind: enum {IDLE, QUAD, LAST, MARKER};

  -- QUAD is valid, LAST is valid with end, MARKER is end alone
  Beat: record
    kind: Kind;
    seq: Seq;
    index: Index;          -- quad number within its primitive and slice
    slice: Slice;
  end;

  Quad: record
    seq: Seq;
    index: Index;
  end;

  Queue: record
    marker: Seq;
    floor: Seq;
    occupancy: 0..QUEUE;
    prefetched: 0..HEAD;   -- entries from 0 that sit in the head file
    entry: array [0..QUEUE-1] of Quad;
  end;

  Bounds: array [Engine] of Seq;

var
  -- ENGINES
  prim: array [Engine] of Seq;                          -- primitive not yet ended
  sent: array [Engine] of array [Slice] of 0..MAXQ;     -- quads of prim per slice
  credits: array [Engine] of 0..SKID;

  -- CROSSBAR
  reset_credits: array [Engine] of 0..SKID;             -- still to return after reset
  skid_count: array [Engine] of 0..SKID;
  skid: array [Engine] of array [0..SKID-1] of Beat;
  link_credit: array [Engine] of array [Slice] of 0..QUEUE;
  oldest: Seq;                                          -- oldest bound of all slices

  -- SLICES
  queue: array [Slice] of array [Engine] of Queue;

  -- Quads sent and not yet issued, in send order, and the oldest primitive that is not
  -- ended or has a quad still to issue. Only the checks read them.
  pending_count: array [Engine] of array [Slice] of 0..PEND;
  pending: array [Engine] of array [Slice] of array [0..PEND-1] of Quad;
  incomplete: Seq;
  lapped: array [Engine] of boolean;                    -- prim a whole SEQ past incomplete

-- SEQUENCE ARITHMETIC

function older(a: Seq; b: Seq): boolean;
begin
  return (a + SEQ - b) % SEQ >= WINDOW;
end;

function distance(a: Seq; b: Seq): 0..SEQ-1;
begin
  return (b + SEQ - a) % SEQ;
end;

function plus(a: Seq; n: 0..SEQ): Seq;
begin
  return (a + n) % SEQ;
end;

function not_newer(a: Seq; b: Seq): boolean;
begin
  return a = b | older(a, b);
end;

-- CHECKED ORDER

-- The live sequences span more than the window, because engines run ahead of the
-- hold by a skid FIFO, so the checks order them from the oldest incomplete primitive.
function before(a: Seq; b: Seq): boolean;
begin
  return distance(incomplete, a) < distance(incomplete, b);
end;

function reach(e: Engine): 0..SEQ;
begin
  return lapped[e] ? SEQ : distance(incomplete, prim[e]);
end;

-- ended, with every quad issued
function complete(p: Seq): boolean;
var e: Engine;
begin
  e := p % ENGINES;
  if prim[e] = p & !lapped[e] then
    return false;
  endif;
  for k: Slice do
    for i: 0..PEND-1 do
      if i < pending_count[e][k] then
        if pending[e][k][i].seq = p then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure advance_incomplete();
begin
  for i: 0..SEQ-1 do
    if complete(incomplete) then
      incomplete := plus(incomplete, 1);
      for e: Engine do lapped[e] := false; endfor;
    endif;
  endfor;
end;

function in_space(e: Engine): boolean;
begin
  return reach(e) + ENGINES <= SEQ;
end;

-- ORDERING RULE

function bound(k: Slice; u: Engine): Seq;
begin
  alias q: queue[k][u] do
    if q.occupancy = 0 then
      return plus(q.marker, ENGINES);
    elsif q.prefetched > 0 then
      return q.entry[0].seq;
    else
      return q.floor;
    endif;
  end;
end;

function bounds(k: Slice): Bounds;
var b: Bounds;
begin
  for u: Engine do b[u] := bound(k, u); endfor;
  return b;
end;

function oldest_of(b: Bounds): Seq;
var m: Seq;
begin
  m := b[0];
  for u: Engine do
    if older(b[u], m) then m := b[u]; endif;
  endfor;
  return m;
end;

function oldest_bound(): Seq;
var m: Seq;
begin
  m := oldest_of(bounds(0));
  for k: Slice do
    if older(oldest_of(bounds(k)), m) then m := oldest_of(bounds(k)); endif;
  endfor;
  return m;
end;

function eligible(k: Slice; s: Engine; b: Bounds): boolean;
begin
  if queue[k][s].prefetched = 0 then
    return false;
  endif;
  for u: Engine do
    if u != s & !older(b[s], b[u]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- Every rule that changes a slice checks that no bound moved backward and that each
-- bound is at most every quad its engine has in the queue. Without the hold the
-- sequences of one engine soon span more than the window and fail these checks at
-- once, so that variant skips them to reach the overtaking between engines.
procedure check_bounds(k: Slice; before: Bounds);
var after: Bounds;
begin
  after := bounds(k);
  if HOLD & older(oldest_of(after), oldest_of(before)) then
    error "oldest bound of a slice moved backward";
  endif;
  for u: Engine do
    if HOLD & !not_newer(before[u], after[u]) then
      error "bound moved backward";
    endif;
    for i: 0..QUEUE-1 do
      if i < queue[k][u].occupancy then
        if HOLD & !not_newer(after[u], queue[k][u].entry[i].seq) then
          error "bound newer than a quad in its queue";
        endif;
      endif;
    endfor;
  endfor;
end;

-- No other engine may still deliver an older quad to this slice, nor send one.
procedure check_order(k: Slice; s: Engine; seq: Seq);
begin
  for u: Engine do
    if u != s then
      if distance(incomplete, seq) >= reach(u) then
        error "quad issued ahead of an unended older primitive";
      endif;
      for i: 0..PEND-1 do
        if i < pending_count[u][k] then
          if !before(seq, pending[u][k][i].seq) then
            error "quad issued ahead of an older quad";
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

-- ENGINES

function quads_sent(e: Engine): 0..MAXQ * SLICES;
var n: 0..MAXQ * SLICES;
begin
  n := 0;
  for k: Slice do n := n + sent[e][k]; endfor;
  return n;
end;

procedure send(e: Engine; kind: Kind; k: Slice);
begin
  if skid_count[e] = SKID then
    error "beat without engine credit";
  endif;
  credits[e] := credits[e] - 1;
  if lapped[e] then
    error "sequence space too small for the checks";
  endif;
  alias b: skid[e][skid_count[e]] do
    b.kind := kind;
    b.seq := prim[e];
    if kind != MARKER then
      b.index := sent[e][k];
      b.slice := k;
    endif;
  end;
  skid_count[e] := skid_count[e] + 1;

  if kind != MARKER then
    pending[e][k][pending_count[e][k]].seq := prim[e];
    pending[e][k][pending_count[e][k]].index := sent[e][k];
    pending_count[e][k] := pending_count[e][k] + 1;
    sent[e][k] := sent[e][k] + 1;
  endif;
  if kind != QUAD then
    if !in_space(e) then
      error "sequence space too small for the checks";
    endif;
    prim[e] := plus(prim[e], ENGINES);
    lapped[e] := prim[e] = incomplete;
    for j: Slice do sent[e][j] := 0; endfor;
    advance_incomplete();
  endif;
end;

procedure empty(var b: Beat);
begin
  b.kind := IDLE;
  undefine b.seq;
  undefine b.index;
  undefine b.slice;
end;

-- SLICE

procedure receive(k: Slice; s: Engine; b: Beat);
var before: Bounds;
begin
  before := bounds(k);

  alias q: queue[k][s] do
    if b.seq != plus(q.marker, ENGINES) then
      error "beat is not of the next primitive";
    endif;
    if b.kind != MARKER then
      if q.occupancy = QUEUE then
        error "quad without link credit";
      endif;
      if q.occupancy = 0 then
        q.floor := b.seq;
      endif;
      q.entry[q.occupancy].seq := b.seq;
      q.entry[q.occupancy].index := b.index;
      q.occupancy := q.occupancy + 1;
    endif;
    if b.kind != QUAD then
      q.marker := b.seq;
    endif;
  end;

  check_bounds(k, before);
end;

-- STATE

startstate
begin
  for e: Engine do
    prim[e] := e;
    credits[e] := 0;
    reset_credits[e] := SKID;
    lapped[e] := false;
    skid_count[e] := 0;
    for i: 0..SKID-1 do empty(skid[e][i]); endfor;
    for k: Slice do
      sent[e][k] := 0;
      link_credit[e][k] := QUEUE;
      pending_count[e][k] := 0;
      undefine pending[e][k];
    endfor;
  endfor;

  for k: Slice do
    for u: Engine do
      queue[k][u].marker := (u + SEQ - ENGINES) % SEQ;
      undefine queue[k][u].floor;
      queue[k][u].occupancy := 0;
      queue[k][u].prefetched := 0;
      undefine queue[k][u].entry;
    endfor;
  endfor;
  oldest := 0;
  incomplete := 0;
end;

-- ENGINE RULES

-- The last quad a primitive may have must carry the end, so the engine never runs out
-- of ways to end it.
ruleset e: Engine; k: Slice do
  rule "engine sends a quad"
    credits[e] > 0 & quads_sent(e) + 1 < MAXQ & (!lapped[e] | !STAY_IN_SPACE)
  ==>
  begin
    send(e, QUAD, k);
  end;

  rule "engine sends the last quad"
    credits[e] > 0 & quads_sent(e) < MAXQ & (in_space(e) | !STAY_IN_SPACE)
  ==>
  begin
    send(e, LAST, k);
  end;
endruleset;

ruleset e: Engine do
  rule "engine ends an empty primitive"
    credits[e] > 0 & quads_sent(e) = 0 & (in_space(e) | !STAY_IN_SPACE)
  ==>
  begin
    send(e, MARKER, 0);
  end;

  rule "reset credit"
    reset_credits[e] > 0
  ==>
  begin
    reset_credits[e] := reset_credits[e] - 1;
    if credits[e] = SKID then
      error "engine credit beyond SKID";
    endif;
    credits[e] := credits[e] + 1;
  end;
endruleset;

-- CROSSBAR RULES

function may_pop(s: Engine): boolean;
begin
  return skid_count[s] > 0
    & (skid[s][0].kind = MARKER | link_credit[s][skid[s][0].slice] > 0)
    & (distance(oldest, skid[s][0].seq) <= SPAN_LIMIT | !HOLD);
end;

-- The slices report their oldest bounds through flops and the crossbar registers the
-- oldest of them, so the register may lag any number of steps. It loads only the
-- value of the moment, because an older mix of the slices' values would hold more
-- beats and allow no pop that this value does not.
rule "crossbar takes the oldest bound"
  oldest != oldest_bound()
==>
begin
  if HOLD & older(oldest_bound(), oldest) then
    error "oldest bound moved backward";
  endif;
  oldest := oldest_bound();
end;

-- A beat popped into the link output flops is written to every queue two cycles later,
-- the same on every link, so the pop writes the queues at once. Engine and link
-- credits come back at once too, which only gives the engines more freedom.
ruleset s: Engine do
  rule "skid pop"
    may_pop(s)
  ==>
  var head: Beat;
  var marker: Beat;
  begin
    head := skid[s][0];
    for i: 0..SKID-1 do
      if i + 1 < SKID then skid[s][i] := skid[s][i + 1]; endif;
    endfor;
    empty(skid[s][SKID - 1]);
    skid_count[s] := skid_count[s] - 1;
    if credits[s] = SKID then
      error "engine credit beyond SKID";
    endif;
    credits[s] := credits[s] + 1;

    -- quad to its slice, marker to the others
    marker.kind := MARKER;
    marker.seq := head.seq;
    for j: Slice do
      if head.kind != MARKER & j = head.slice then
        link_credit[s][j] := link_credit[s][j] - 1;
        receive(j, s, head);
      elsif head.kind != QUAD then
        receive(j, s, marker);
      endif;
    endfor;
  end;
endruleset;

-- SLICE RULES

ruleset k: Slice; s: Engine do
  rule "head refill"
    queue[k][s].prefetched < queue[k][s].occupancy & queue[k][s].prefetched < HEAD
  ==>
  var before: Bounds;
  begin
    before := bounds(k);
    queue[k][s].prefetched := queue[k][s].prefetched + 1;
    undefine queue[k][s].floor;
    check_bounds(k, before);
  end;

  rule "issue"
    eligible(k, s, bounds(k))
  ==>
  var before: Bounds;
  begin
    before := bounds(k);
    for u: Engine do
      if u != s & eligible(k, u, before) then
        error "two heads eligible";
      endif;
    endfor;
    check_order(k, s, queue[k][s].entry[0].seq);

    alias q: queue[k][s]; p: pending[s][k] do
      if p[0].seq != q.entry[0].seq | p[0].index != q.entry[0].index then
        error "quad lost or out of send order";
      endif;
      for i: 0..PEND-1 do
        if i + 1 < PEND then p[i] := p[i + 1]; endif;
      endfor;
      undefine p[PEND - 1];
      pending_count[s][k] := pending_count[s][k] - 1;

      -- floor is dead while the head file holds an entry or the queue is empty
      q.floor := q.entry[0].seq;
      for i: 0..QUEUE-1 do
        if i + 1 < QUEUE then q.entry[i] := q.entry[i + 1]; endif;
      endfor;
      undefine q.entry[QUEUE - 1];
      q.occupancy := q.occupancy - 1;
      q.prefetched := q.prefetched - 1;
      if q.occupancy = 0 | q.prefetched > 0 then
        undefine q.floor;
      endif;
    end;

    if link_credit[s][k] = QUEUE then
      error "link credit beyond QUEUE";
    endif;
    link_credit[s][k] := link_credit[s][k] + 1;

    check_bounds(k, before);
    advance_incomplete();
  end;
endruleset;

-- CREDIT OWNERSHIP

invariant "engine credits conserved"
  forall e: Engine do
    credits[e] + reset_credits[e] + skid_count[e] = SKID
  endforall;

invariant "link credits conserved"
  forall s: Engine do forall k: Slice do
    link_credit[s][k] + queue[k][s].occupancy = QUEUE
  endforall endforall;

invariant "oldest bound not newer than a bound"
  !HOLD | forall k: Slice do forall u: Engine do
    not_newer(oldest, bound(k, u))
  endforall endforall;

-- DATA

function quads_held(e: Engine; k: Slice): 0..PEND + 1;
var n: 0..PEND + 1;
begin
  n := queue[k][e].occupancy;
  for i: 0..SKID-1 do
    if i < skid_count[e] then
      if skid[e][i].kind != MARKER & skid[e][i].slice = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every quad held once"
  forall e: Engine do forall k: Slice do
    quads_held(e, k) = pending_count[e][k]
  endforall endforall;

-- DEADLOCK

function drained(): boolean;
begin
  return forall e: Engine do forall k: Slice do pending_count[e][k] = 0 endforall endforall;
end;

-- Draining means engines end what they have open and then send only empty primitives.
-- Those moves are finite while a quad waits, because no pop gets more than SPAN_LIMIT
-- past it and the engines then run out of credit, so if one of them is always enabled
-- while quads remain, every state can drain.
function drain_move(): boolean;
begin
  return exists e: Engine do
      may_pop(e)
      | credits[e] > 0 & quads_sent(e) < MAXQ & (in_space(e) | !STAY_IN_SPACE)
      | reset_credits[e] > 0
    endexists
    | oldest != oldest_bound()
    | exists k: Slice do exists s: Engine do
        queue[k][s].prefetched < queue[k][s].occupancy & queue[k][s].prefetched < HEAD
        | eligible(k, s, bounds(k))
      endexists endexists;
end;

invariant "a drain move while quads remain"
  drained() | drain_move();

liveness "every quad can be issued"
  drained();
