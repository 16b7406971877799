-- SIZES

const
  SOURCES: 2;
  SEQ: 4 * SOURCES;        -- wrapped sequence space, four primitives a source
  WINDOW: SEQ / 2;         -- reach of older()
  SPAN_LIMIT: WINDOW - SOURCES;  -- skid hold, as 2044 is 2048 - 4 at full size
  QUEUE: 2;                -- queue entries and link credits per source
  HEAD: 2;                 -- head-prefetch entries
  MAXQ: 2;                 -- quads per primitive
  OUT: 2;                  -- output buffer entries
  REFILL_LAG: 3;           -- cycles a floor may trail its queue after a pop
  PEND: QUEUE;             -- quads past the link credit counter
  CHOICES: 1 << (2 * SOURCES);  -- beat combinations a cycle

  -- Load floor[u] when a quad is counted into an empty queue. Without this the bound
  -- falls back to the last issued quad during the refill gap.
  FLOOR: true;

  -- Load the bound flops from next-state values. Loaded from the registers instead,
  -- a bound lags its head by a cycle after each pop.
  BOUND_FROM_NEXT: true;

type
  Source: 0..SOURCES-1;
  Seq: 0..SEQ-1;
  Index: 0..MAXQ-1;
  Address: 0..QUEUE-1;
  Kind: enum {IDLE, QUAD, LAST, MARKER};

  -- QUAD is valid, LAST is valid with end, MARKER is end alone
  Beat: record
    kind: Kind;
    seq: Seq;
    index: Index;          -- quad number within its primitive
  end;

  Quad: record
    seq: Seq;
    index: Index;
  end;

  Bounds: array [Source] of Seq;

var
  -- LINK
  link_credit: array [Source] of 0..QUEUE;      -- crossbar counter, updated at E3
  credit_xbar: array [Source] of boolean;       -- crossbar credit flop, E2
  credit_port: array [Source] of boolean;       -- src<u>_credit flop, E1
  input: array [Source] of Beat;                -- link input flop, edge 5

  -- QUEUE
  macro: array [Source] of array [Address] of Quad;
  write_pointer: array [Source] of Address;
  read_pointer: array [Source] of Address;
  occupancy: array [Source] of 0..QUEUE;
  marker: array [Source] of Seq;
  floor: array [Source] of Seq;

  -- HEAD PREFETCH
  read_valid: array [Source] of boolean;        -- read address register, E1
  read_address: array [Source] of Address;
  data_valid: array [Source] of boolean;        -- macro read data, E2
  data: array [Source] of Quad;
  head_count: array [Source] of 0..HEAD;
  head: array [Source] of array [0..HEAD-1] of Quad;

  -- SELECT
  bound: Bounds;
  pop_valid: boolean;                           -- registered pop, E0
  pop_source: Source;

  -- OUTPUT, checked at issue so only its count is kept
  out_count: 0..OUT;

  -- ENGINES
  prim: array [Source] of Seq;                  -- primitive not yet ended
  sent: array [Source] of 0..MAXQ;              -- quads of prim so far

  -- Quads past the link credit counter and not yet issued, and the cycles a floor has
  -- trailed them. Only the checks read these.
  pending_count: array [Source] of 0..PEND;
  pending: array [Source] of array [0..PEND-1] of Quad;
  lag: array [Source] of 0..REFILL_LAG;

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

-- ORDERING RULE

function bound_of(u: Source): Seq;
begin
  if occupancy[u] = 0 then
    return plus(marker[u], SOURCES);
  elsif head_count[u] > 0 then
    return head[u][0].seq;
  else
    return floor[u];
  endif;
end;

-- CROSSBAR

-- The crossbar holds a beat more than SPAN_LIMIT past the oldest bound of all slices.
-- That bound is never newer than this slice's, and its lag only holds more, so the
-- loosest hold is the one against this slice's bound registers.
function held(e: Source): boolean;
var oldest: Seq;
begin
  oldest := bound[0];
  for u: Source do
    if older(bound[u], oldest) then oldest := bound[u]; endif;
  endfor;
  return distance(oldest, prim[e]) > SPAN_LIMIT;
end;

function may_send(e: Source; kind: Kind): boolean;
begin
  return kind = IDLE
    | (kind = QUAD & link_credit[e] > 0 & sent[e] < MAXQ & !held(e))
    | (kind = LAST & link_credit[e] > 0 & sent[e] < MAXQ & !held(e))
    | (kind = MARKER & !held(e));
end;

function beat_of(choice: 0..CHOICES-1; u: Source): Kind;
var n: 0..3;
var scale: 1..CHOICES;
begin
  scale := 1;
  for v: Source do
    if v < u then scale := scale * 4; endif;
  endfor;
  n := (choice / scale) % 4;
  switch n
    case 0: return IDLE;
    case 1: return QUAD;
    case 2: return LAST;
    else return MARKER;
  endswitch;
end;

-- CHECKS AT ISSUE

-- The issued quad must be the oldest one its engine still has here, and no other
-- engine may still deliver an older one.
procedure check_issue(s: Source; q: Quad);
begin
  if pending_count[s] = 0 then
    error "quad issued twice";
  endif;
  if pending[s][0].seq != q.seq | pending[s][0].index != q.index then
    error "quad lost or out of send order";
  endif;
  for i: 0..PEND-1 do
    if i + 1 < PEND then pending[s][i] := pending[s][i + 1]; endif;
  endfor;
  undefine pending[s][PEND - 1];
  pending_count[s] := pending_count[s] - 1;

  for u: Source do
    if u != s then
      if !older(q.seq, prim[u]) then
        error "quad issued ahead of an unended older primitive";
      endif;
      for i := 0 to PEND - 1 do
        if i < pending_count[u] then
          if !older(q.seq, pending[u][i].seq) then
            error "quad issued ahead of an older quad";
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

-- STATE

startstate
begin
  for u: Source do
    link_credit[u] := QUEUE;
    credit_xbar[u] := false;
    credit_port[u] := false;
    input[u].kind := IDLE;
    undefine input[u].seq;
    undefine input[u].index;

    undefine macro[u];
    write_pointer[u] := 0;
    read_pointer[u] := 0;
    occupancy[u] := 0;
    marker[u] := (u + SEQ - SOURCES) % SEQ;
    if FLOOR then
      undefine floor[u];
    else
      floor[u] := marker[u];
    endif;

    read_valid[u] := false;
    undefine read_address[u];
    data_valid[u] := false;
    undefine data[u];
    head_count[u] := 0;
    undefine head[u];

    bound[u] := u;
    prim[u] := u;
    sent[u] := 0;
    pending_count[u] := 0;
    undefine pending[u];
    lag[u] := 0;
  endfor;
  pop_valid := false;
  undefine pop_source;
  out_count := 0;
end;

-- CLOCK

-- One rule is one clock edge. Its free inputs are the beats that the crossbar puts in
-- the link input flops and the depth slice's ready, which matters only with a quad in
-- the output buffer.
ruleset choice: 0..CHOICES-1; ready: boolean do
  rule "clock"
    (out_count > 0 | !ready)
    & forall u: Source do may_send(u, beat_of(choice, u)) endforall
  ==>
  var
    beats: array [Source] of Kind;
    eligible: array [Source] of boolean;
    older_pair: array [Source] of array [Source] of boolean;
    issue: boolean;
    issuer: Source;
    issued: Quad;
    counted: boolean;
    request: array [Source] of boolean;
    next_out_count: 0..OUT;
    next_occupancy: 0..QUEUE;
    next_head_count: 0..HEAD;
    lagging: Bounds;
  begin
    for u: Source do lagging[u] := bound_of(u); endfor;
    for u: Source do beats[u] := beat_of(choice, u); endfor;

    -- eligibility from registered heads and bounds
    for a: Source do
      for b: Source do
        if a < b then
          older_pair[a][b] := older(bound[a], bound[b]);
          older_pair[b][a] := !older_pair[a][b];
        endif;
      endfor;
    endfor;
    issue := false;
    for s: Source do
      eligible[s] := head_count[s] > 0;
      for u: Source do
        if u != s & !older_pair[s][u] then
          eligible[s] := false;
        endif;
      endfor;
      if eligible[s] then
        if issue then
          error "two heads eligible";
        endif;
        if bound[s] != head[s][0].seq then
          error "eligible head is not its own bound";
        endif;
        issue := true;
        issuer := s;
      endif;
    endfor;

    -- room from registered state only
    if out_count = OUT then
      issue := false;
    endif;

    -- refill requests from registered state
    for u: Source do
      request[u] := occupancy[u] > head_count[u]
                    + (read_valid[u] ? 1 : 0) + (data_valid[u] ? 1 : 0)
                    & head_count[u] + (read_valid[u] ? 1 : 0) + (data_valid[u] ? 1 : 0) < HEAD;
    endfor;

    -- OUTPUT BUFFER
    next_out_count := out_count;
    if out_count > 0 & ready then
      next_out_count := next_out_count - 1;
    endif;
    if issue then
      issued := head[issuer][0];
      check_issue(issuer, issued);
      next_out_count := next_out_count + 1;
    endif;
    out_count := next_out_count;

    -- CREDIT RETURN
    for u: Source do
      if credit_xbar[u] then
        if link_credit[u] = QUEUE then
          error "link credit beyond QUEUE";
        endif;
        link_credit[u] := link_credit[u] + 1;
      endif;
      credit_xbar[u] := credit_port[u];
      credit_port[u] := pop_valid & pop_source = u;
    endfor;
    pop_valid := issue;
    if issue then
      pop_source := issuer;
    else
      undefine pop_source;
    endif;

    for u: Source do
      -- HEAD FILE, shift on pop and write at E3
      next_head_count := head_count[u];
      if issue & issuer = u then
        for i: 0..HEAD-1 do
          if i + 1 < HEAD then head[u][i] := head[u][i + 1]; endif;
        endfor;
        undefine head[u][HEAD - 1];
        next_head_count := next_head_count - 1;
      endif;
      if data_valid[u] then
        if next_head_count = HEAD then
          error "head file overflow";
        endif;
        head[u][next_head_count] := data[u];
        next_head_count := next_head_count + 1;
      endif;
      head_count[u] := next_head_count;

      -- MACRO READ at E2
      data_valid[u] := read_valid[u];
      if read_valid[u] then
        if input[u].kind = QUAD | input[u].kind = LAST then
          if write_pointer[u] = read_address[u] then
            error "macro read meets a write to the same address";
          endif;
        endif;
        if isundefined(macro[u][read_address[u]].seq) then
          error "macro read of an unwritten entry";
        endif;
        data[u] := macro[u][read_address[u]];
        undefine macro[u][read_address[u]];
      else
        undefine data[u];
      endif;

      -- READ ADDRESS at E1
      read_valid[u] := request[u];
      if request[u] then
        read_address[u] := read_pointer[u];
        read_pointer[u] := (read_pointer[u] + 1) % QUEUE;
      else
        undefine read_address[u];
      endif;

      -- QUEUE WRITE at edge 6
      counted := input[u].kind = QUAD | input[u].kind = LAST;
      next_occupancy := occupancy[u];
      if issue & issuer = u then
        next_occupancy := next_occupancy - 1;
      endif;
      if input[u].kind != IDLE & input[u].seq != plus(marker[u], SOURCES) then
        error "beat is not of the next primitive";
      endif;
      if counted then
        if next_occupancy = QUEUE then
          error "quad without link credit";
        endif;
        if !isundefined(macro[u][write_pointer[u]].seq) then
          error "macro write over an unread entry";
        endif;
        macro[u][write_pointer[u]].seq := input[u].seq;
        macro[u][write_pointer[u]].index := input[u].index;
        write_pointer[u] := (write_pointer[u] + 1) % QUEUE;
      endif;
      if counted & next_occupancy = 0 & FLOOR then
        floor[u] := input[u].seq;
      elsif issue & issuer = u then
        floor[u] := issued.seq;
      endif;
      if counted then
        next_occupancy := next_occupancy + 1;
      endif;
      occupancy[u] := next_occupancy;
      if input[u].kind = LAST | input[u].kind = MARKER then
        marker[u] := input[u].seq;
      endif;

      -- LINK INPUT at edge 5
      input[u].kind := beats[u];
      if beats[u] = IDLE then
        undefine input[u].seq;
        undefine input[u].index;
      else
        input[u].seq := prim[u];
        if beats[u] = MARKER then
          undefine input[u].index;
        else
          input[u].index := sent[u];
          link_credit[u] := link_credit[u] - 1;
          pending[u][pending_count[u]].seq := prim[u];
          pending[u][pending_count[u]].index := sent[u];
          pending_count[u] := pending_count[u] + 1;
          sent[u] := sent[u] + 1;
        endif;
        if beats[u] != QUAD then
          prim[u] := plus(prim[u], SOURCES);
          sent[u] := 0;
        endif;
      endif;
    endfor;

    -- BOUND REGISTERS
    for u: Source do
      if !isundefined(floor[u]) & FLOOR & (occupancy[u] = 0 | head_count[u] > 0) then
        undefine floor[u];
      endif;
      -- Without the floor the bound falls back by design, and only the order checks
      -- judge that variant.
      if FLOOR & bound_of(u) != bound[u] & !older(bound[u], bound_of(u)) then
        error "bound moved backward";
      endif;
      if BOUND_FROM_NEXT then
        bound[u] := bound_of(u);
      else
        bound[u] := lagging[u];
      endif;

      if FLOOR & occupancy[u] > 0 & head_count[u] = 0 & bound[u] != pending[u][0].seq then
        if lag[u] = REFILL_LAG then
          error "floor trails its queue past the refill";
        endif;
        lag[u] := lag[u] + 1;
      else
        lag[u] := 0;
      endif;
    endfor;
  end;
endruleset;

-- CREDIT OWNERSHIP

invariant "link credits conserved"
  forall u: Source do
    link_credit[u] + (credit_xbar[u] ? 1 : 0) + (credit_port[u] ? 1 : 0)
    + (pop_valid & pop_source = u ? 1 : 0)
    + (input[u].kind = QUAD | input[u].kind = LAST ? 1 : 0)
    + occupancy[u] = QUEUE
  endforall;

-- DATA

invariant "every quad held once"
  forall u: Source do
    pending_count[u] = occupancy[u] + (input[u].kind = QUAD | input[u].kind = LAST ? 1 : 0)
  endforall;

-- ORDER

-- A bound newer than one of its own quads in the slice would let a newer quad pass it.
-- Without the floor this fails at once, so that variant skips it to reach the overtaking.
invariant "bound below every quad in the slice"
  !FLOOR
  | forall u: Source do forall i: 0..PEND-1 do
      i >= pending_count[u] | bound[u] = pending[u][i].seq | older(bound[u], pending[u][i].seq)
    endforall endforall;

-- DEADLOCK

function drained(): boolean;
begin
  return out_count = 0 & forall u: Source do pending_count[u] = 0 endforall;
end;

-- Draining means ready held high and engines ending their primitives with markers.
-- Those ends are finite while a quad waits, because the hold stops them, so if one of
-- these moves is always open while quads remain, every state can drain.
function drain_move(): boolean;
begin
  return out_count > 0
    | exists u: Source do
        input[u].kind != IDLE | read_valid[u] | data_valid[u]
        | occupancy[u] > head_count[u]
        | !held(u)
        | head_count[u] > 0
          & forall v: Source do v = u | older(bound[u], bound[v]) endforall
      endexists;
end;

invariant "a drain move while quads remain"
  drained() | drain_move();
