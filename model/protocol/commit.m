-- Chiton-DMD commit pipeline of one engine

-- Fault switches, all false in the checked model
const
  FAULT_UPDATE_AT_ONCE     : false;
  FAULT_FORWARD_UNTAGGED   : false;
  FAULT_CONFIRM_WITH_WALKS : false;
  FAULT_NO_UPDATE_SQUASH   : false;
  FAULT_NO_REREAD          : false;
  FAULT_EARLY_PARTNER_DROP : false;

-- Squash for any waiting update of a peeked particle, whatever its time
const
  SQUASH_ANY_UPDATE : false;

const
  TMAX  : 2;
  NEVER : 3;
  PMAX  : 2;
  QMAX  : 6;
  WMAX  : 5;
  IMAX  : 5;
  CMAX  : 7;

  PA : 1;
  PB : 2;
  PC : 3;

  AB : 1;
  AC : 2;

type
  particle_t : 1..3;
  pair_t     : 1..2;
  time_t     : 0..TMAX;
  etime_t    : 0..NEVER;
  index_t    : 0..PMAX;
  count_t    : 0..CMAX;

  -- a path is the particle's flight after its index-th event, from its start
  path_t : record
    index : index_t;
    start : time_t;
  end;

  entry_t : record
    time          : time_t;
    owner         : particle_t;
    partner       : particle_t;
    owner_count   : count_t;
    partner_count : count_t;
    tag           : boolean;
    owner_path    : path_t;
    partner_path  : path_t;
  end;

  walk_t : record
    particle : particle_t;
    tag      : boolean;
  end;

  walker_t : record
    busy      : boolean;
    particle  : particle_t;
    tag       : boolean;
    own_path  : path_t;
    own_count : count_t;
  end;

  commit_state_t : enum { IDLE, OPEN, REREAD_DONE };

  update_t : record
    time : time_t;
    path : path_t;
  end;

var
  -- particle banks
  path  : array [particle_t] of path_t;
  count : array [particle_t] of count_t;
  now   : time_t;

  -- event queue and insert FIFO
  queue     : array [1..QMAX] of entry_t;
  queued    : 0..QMAX;
  inserts   : array [1..IMAX] of entry_t;
  inserting : 0..IMAX;

  -- walk FIFO and cell walker
  walks   : array [1..WMAX] of walk_t;
  walking : 0..WMAX;
  walker  : walker_t;

  -- commit unit and its forwarding registers
  state     : commit_state_t;
  peek      : entry_t;
  fwd_valid : array [particle_t] of boolean;
  fwd_path  : array [particle_t] of path_t;
  fwd_count : array [particle_t] of count_t;
  reread_ok : boolean;

  -- mesh: one waiting HALO_UPDATE of the copy B
  waiting     : update_t;
  has_waiting : boolean;

  -- physics and the neighbour that owns B
  oracle          : array [pair_t] of array [index_t] of array [time_t] of
                      array [index_t] of array [time_t] of etime_t;
  neighbour_path  : path_t;
  neighbour_start : array [index_t] of time_t;
  echo            : entry_t;
  has_echo        : boolean;

-- Placement: B is a halo copy, A and C are local

function has_pair(i : particle_t; j : particle_t) : boolean;
begin
  return i != j & (i = PA | j = PA);
end;

function second_of(q : pair_t) : particle_t;
begin
  if q = AC then return PC; endif;
  return PB;
end;

function pair_of(i : particle_t; j : particle_t) : pair_t;
begin
  if i = PC | j = PC then return AC; endif;
  return AB;
end;

-- Physics oracle

function oracle_at(i : particle_t; pi : path_t; j : particle_t; pj : path_t) : etime_t;
begin
  if i = PA then
    return oracle[pair_of(i, j)][pi.index][pi.start][pj.index][pj.start];
  endif;
  return oracle[pair_of(i, j)][pj.index][pj.start][pi.index][pi.start];
end;

-- Paths that the banks, the commit registers or the walker hold
function held_valid(p : particle_t; source : 0..2) : boolean;
begin
  if source = 0 then return true; endif;
  if source = 1 then return fwd_valid[p]; endif;
  return walker.busy & walker.particle = p;
end;

function held_path(p : particle_t; source : 0..2) : path_t;
begin
  if source = 0 then return path[p]; endif;
  if source = 1 then return fwd_path[p]; endif;
  return walker.own_path;
end;

function pending_at(q : pair_t; sa : 0..2; sb : 0..2) : boolean;
var pa : path_t;
var pb : path_t;
begin
  if !held_valid(PA, sa) | !held_valid(second_of(q), sb) then return false; endif;
  pa := held_path(PA, sa);
  pb := held_path(second_of(q), sb);
  return isundefined(oracle[q][pa.index][pa.start][pb.index][pb.start]);
end;

function oracle_pending() : boolean;
begin
  return exists q : pair_t do exists sa : 0..2 do exists sb : 0..2 do
           pending_at(q, sa, sb)
         endexists endexists endexists;
end;

-- The value v may be chosen for the first pending pair of paths
function value_allowed(v : etime_t) : boolean;
var pa : path_t;
var pb : path_t;
var other : pair_t;
begin
  for q : pair_t do
    for sa := 0 to 2 do
      for sb := 0 to 2 do
        if pending_at(q, sa, sb) then
          pa := held_path(PA, sa);
          pb := held_path(second_of(q), sb);
          other := AB + AC - q;
          if pa.index = PMAX | pb.index = PMAX then return v = NEVER; endif;
          if v = NEVER then return true; endif;
          if v < pa.start | v < pb.start then return false; endif;
          if pa.index > 0 & pb.index > 0 & pa.start = pb.start & v <= pa.start then return false; endif;
          for jb : index_t do
            for tb : time_t do
              if !isundefined(oracle[other][pa.index][pa.start][jb][tb]) then
                if oracle[other][pa.index][pa.start][jb][tb] = v then return false; endif;
              endif;
            endfor;
          endfor;
          return true;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

function earliest() : etime_t;
var t : etime_t;
begin
  t := oracle_at(PA, path[PA], PB, path[PB]);
  if oracle_at(PA, path[PA], PC, path[PC]) < t then
    t := oracle_at(PA, path[PA], PC, path[PC]);
  endif;
  return t;
end;

function live(x : entry_t) : boolean;
begin
  return count[x.owner] = x.owner_count & count[x.partner] = x.partner_count;
end;

-- Walks and entries that the engine owes

function untagged_in_flight() : boolean;
begin
  if walker.busy then
    if !walker.tag then return true; endif;
  endif;
  for k := 1 to WMAX do
    if k <= walking then
      if !walks[k].tag then return true; endif;
    endif;
  endfor;
  for k := 1 to IMAX do
    if k <= inserting then
      if !inserts[k].tag then return true; endif;
    endif;
  endfor;
  return false;
end;

function decision_point() : boolean;
begin
  return !walker.busy & walking = 0 & inserting = 0;
end;

-- A waiting update that the head must not pass
function update_first() : boolean;
begin
  return has_waiting & (queued = 0 | queue[1].time > waiting.time);
end;

procedure push_walk(p : particle_t; tag : boolean);
begin
  assert walking < WMAX "walk FIFO bound";
  walking := walking + 1;
  walks[walking].particle := p;
  walks[walking].tag := tag;
end;

-- Forget the prediction paths of entries that stay stale, which nothing
-- reads. An entry whose counter is ahead of the bank can still turn live.
procedure tidy();
begin
  for k := 1 to QMAX do
    if k <= queued then
      if queue[k].owner_count < count[queue[k].owner] |
         queue[k].partner_count < count[queue[k].partner] then
        undefine queue[k].owner_path;
        undefine queue[k].partner_path;
      endif;
    endif;
  endfor;
end;

procedure insert(x : entry_t);
var k : 0..QMAX;
begin
  assert queued < QMAX "queue bound";
  k := queued;
  while k > 0 & queue[k].time > x.time do
    queue[k + 1] := queue[k];
    k := k - 1;
  endwhile;
  queue[k + 1] := x;
  queued := queued + 1;
end;

procedure pop_head();
begin
  for k := 1 to QMAX - 1 do
    if k < queued then queue[k] := queue[k + 1]; endif;
  endfor;
  undefine queue[queued];
  queued := queued - 1;
end;

procedure bump(p : particle_t);
begin
  assert count[p] < CMAX "counter bound";
  count[p] := count[p] + 1;
end;

procedure close_peek();
begin
  state := IDLE;
  undefine peek;
  undefine fwd_path;
  undefine fwd_count;
  undefine reread_ok;
  for p : particle_t do fwd_valid[p] := false; endfor;
end;

-- Drop the tagged walk in the walker and every tagged walk and entry
procedure squash();
var n : 0..WMAX;
begin
  if walker.busy then
    if walker.tag then
      undefine walker;
      walker.busy := false;
    endif;
  endif;
  n := 0;
  for k := 1 to WMAX do
    if k <= walking then
      if !walks[k].tag then
        n := n + 1;
        walks[n] := walks[k];
      endif;
    endif;
  endfor;
  for k := 1 to WMAX do
    if k > n then undefine walks[k]; endif;
  endfor;
  walking := n;
  n := 0;
  for k := 1 to IMAX do
    if k <= inserting then
      if !inserts[k].tag then
        n := n + 1;
        inserts[n] := inserts[k];
      endif;
    endif;
  endfor;
  for k := 1 to IMAX do
    if k > n then undefine inserts[k]; endif;
  endfor;
  inserting := n;
  close_peek();
end;

-- The copy must not lag an event of its owner before time t
function copy_current(t : time_t) : boolean;
begin
  if neighbour_path.index > path[PB].index then
    return neighbour_start[path[PB].index + 1] >= t;
  endif;
  return neighbour_path = path[PB];
end;

startstate
begin
  undefine queue;
  undefine inserts;
  undefine walks;
  undefine walker;
  undefine peek;
  undefine fwd_path;
  undefine fwd_count;
  undefine reread_ok;
  undefine waiting;
  undefine oracle;
  undefine neighbour_start;
  undefine echo;

  for p : particle_t do
    path[p].index := 0;
    path[p].start := 0;
    count[p] := 1;
    fwd_valid[p] := false;
  endfor;
  now := 0;
  queued := 0;
  inserting := 0;
  walking := 0;
  walker.busy := false;
  state := IDLE;
  has_waiting := false;
  neighbour_path.index := 0;
  neighbour_path.start := 0;
  neighbour_start[0] := 0;
  has_echo := false;

  -- load walks
  push_walk(PA, false);
  push_walk(PB, false);
  push_walk(PC, false);
end;

-- Physics: a pair's next event, chosen as soon as the banks or the commit
-- registers hold its two paths, ahead of every other rule. A pair that has
-- just met is not timed to meet again at the same tick, and one particle
-- never meets two partners at the same tick.

ruleset v : etime_t do
  rule "oracle"
    value_allowed(v)
  ==>
  var done : boolean;
  var pa : path_t;
  var pb : path_t;
  begin
    done := false;
    for q : pair_t do
      for sa := 0 to 2 do
        for sb := 0 to 2 do
          if !done then
            if pending_at(q, sa, sb) then
              pa := held_path(PA, sa);
              pb := held_path(second_of(q), sb);
              oracle[q][pa.index][pa.start][pb.index][pb.start] := v;
              done := true;
            endif;
          endif;
        endfor;
      endfor;
    endfor;
  end;
end;

-- Cell walker, prediction unit and running minimum

rule "walker reads the walked particle"
  !walker.busy & walking > 0 & !oracle_pending()
==>
var p : particle_t;
begin
  p := walks[1].particle;
  walker.busy := true;
  walker.particle := p;
  walker.tag := walks[1].tag;
  if (walker.tag | FAULT_FORWARD_UNTAGGED) & fwd_valid[p] then
    walker.own_path := fwd_path[p];
    walker.own_count := fwd_count[p];
  else
    walker.own_path := path[p];
    walker.own_count := count[p];
  endif;
  for k := 1 to WMAX - 1 do
    if k < walking then walks[k] := walks[k + 1]; endif;
  endfor;
  undefine walks[walking];
  walking := walking - 1;
end;

-- Read the partners and emit the soonest event. Tagged reads of a peeked
-- particle take the commit registers.
rule "walker reads the partners"
  walker.busy & !oracle_pending()
==>
var rp : path_t;
var rc : count_t;
var t : etime_t;
var best : etime_t;
var x : entry_t;
begin
  best := NEVER;
  for j : particle_t do
    if has_pair(walker.particle, j) then
      if (walker.tag | FAULT_FORWARD_UNTAGGED) & fwd_valid[j] then
        rp := fwd_path[j];
        rc := fwd_count[j];
      else
        rp := path[j];
        rc := count[j];
      endif;
      t := oracle_at(walker.particle, walker.own_path, j, rp);
      if t < best then
        best := t;
        x.partner := j;
        x.partner_count := rc;
        x.partner_path := rp;
      endif;
    endif;
  endfor;
  if best != NEVER then
    if best < now then x.time := now; else x.time := best; endif;
    x.owner := walker.particle;
    x.owner_count := walker.own_count;
    x.owner_path := walker.own_path;
    x.tag := walker.tag;
    assert inserting < IMAX "insert FIFO bound";
    inserting := inserting + 1;
    inserts[inserting] := x;
  endif;
  undefine walker;
  walker.busy := false;
end;

-- Event queue: untagged entries are inserted in order, tagged ones wait
rule "queue inserts"
  inserting > 0 & !inserts[1].tag & !oracle_pending()
==>
begin
  insert(inserts[1]);
  for k := 1 to IMAX - 1 do
    if k < inserting then inserts[k] := inserts[k + 1]; endif;
  endfor;
  undefine inserts[inserting];
  inserting := inserting - 1;
  tidy();
end;

-- Commit unit: peek, drop stale heads, compute and start the tagged walks

rule "peek drops an owner-stale head"
  state = IDLE & queued > 0 & count[queue[1].owner] != queue[1].owner_count & !oracle_pending()
==>
begin
  pop_head();
end;

rule "peek drops a partner-stale head"
  state = IDLE & queued > 0 & (FAULT_EARLY_PARTNER_DROP | decision_point()) &
  !update_first() & !oracle_pending() &
  count[queue[1].owner] = queue[1].owner_count &
  count[queue[1].partner] != queue[1].partner_count
==>
var o : particle_t;
begin
  o := queue[1].owner;
  pop_head();
  push_walk(o, false);
end;

rule "peek opens"
  state = IDLE & queued > 0 & live(queue[1]) & !update_first() & !oracle_pending()
==>
var x : entry_t;
begin
  x := queue[1];
  peek := x;
  state := OPEN;
  for k := 1 to 2 do
    if k = 1 then
      fwd_path[x.owner].index := path[x.owner].index + 1;
      fwd_path[x.owner].start := x.time;
      fwd_count[x.owner] := count[x.owner] + 1;
      fwd_valid[x.owner] := true;
    else
      fwd_path[x.partner].index := path[x.partner].index + 1;
      fwd_path[x.partner].start := x.time;
      fwd_count[x.partner] := count[x.partner] + 1;
      fwd_valid[x.partner] := true;
    endif;
  endfor;
  push_walk(x.owner, true);
  push_walk(x.partner, true);
end;

-- Confirm: read both counters again once every earlier walk has landed
rule "counters read again"
  state = OPEN & queued > 0 & queue[1] = peek & !oracle_pending() &
  (FAULT_CONFIRM_WITH_WALKS | !untagged_in_flight()) &
  (FAULT_NO_UPDATE_SQUASH | !has_waiting | waiting.time >= peek.time) &
  !(SQUASH_ANY_UPDATE & has_waiting & (peek.owner = PB | peek.partner = PB))
==>
begin
  reread_ok := live(peek);
  state := REREAD_DONE;
end;

rule "pop and write back"
  state = REREAD_DONE & (reread_ok | FAULT_NO_REREAD) & queued > 0 & queue[1] = peek &
  !oracle_pending() &
  (FAULT_CONFIRM_WITH_WALKS | !untagged_in_flight()) &
  (FAULT_NO_UPDATE_SQUASH | !has_waiting | waiting.time >= peek.time) &
  !(SQUASH_ANY_UPDATE & has_waiting & (peek.owner = PB | peek.partner = PB))
==>
var x : entry_t;
begin
  x := peek;
  assert x.time >= now "commits in time order";
  assert live(x) "popped entry is live";
  assert copy_current(x.time) "copy lags its owner at a commit";
  assert !has_waiting | waiting.time >= x.time "commit passes an earlier halo update";
  assert earliest() >= x.time "earlier event missed";

  -- shared event: the neighbour commits it from the same paths
  if pair_of(x.owner, x.partner) = AB then
    if has_echo then
      assert echo.owner_path = path[PA] & echo.partner_path = path[PB] & echo.time = x.time
        "shared event applied from other paths than the neighbour's";
      has_echo := false;
      undefine echo;
    else
      assert neighbour_path = path[PB] "shared event applied from other paths than the neighbour's";
      assert !has_waiting "halo update waiting at a shared event";
      neighbour_path := fwd_path[PB];
      neighbour_start[neighbour_path.index] := x.time;
      waiting.time := x.time;
      waiting.path := neighbour_path;
      has_waiting := true;
    endif;
  endif;

  pop_head();
  now := x.time;
  path[x.owner] := fwd_path[x.owner];
  bump(x.owner);
  path[x.partner] := fwd_path[x.partner];
  bump(x.partner);

  -- confirm: tagged walks and entries become ordinary
  if walker.busy then walker.tag := false; endif;
  for k := 1 to WMAX do
    if k <= walking then walks[k].tag := false; endif;
  endfor;
  for k := 1 to IMAX do
    if k <= inserting then inserts[k].tag := false; endif;
  endfor;
  close_peek();
  tidy();
end;

-- Squash: the head moved, a counter failed, or a waiting update comes first
rule "squash"
  state != IDLE & !oracle_pending() &
  ((queued = 0 | queue[1] != peek) |
   (state = REREAD_DONE & !reread_ok & !FAULT_NO_REREAD) |
   (!FAULT_NO_UPDATE_SQUASH & has_waiting & waiting.time < peek.time) |
   (SQUASH_ANY_UPDATE & has_waiting & (peek.owner = PB | peek.partner = PB)))
==>
begin
  squash();
end;

-- Mesh: a waiting update of the copy is applied at a decision point with no
-- peek open, once the head is later than the update
rule "halo update applied"
  has_waiting & state = IDLE & decision_point() & !oracle_pending() &
  (FAULT_UPDATE_AT_ONCE | update_first())
==>
begin
  assert waiting.time >= now "halo update applied after a later local event";
  assert forall k : 1..QMAX do
    (k <= queued & live(queue[k])) -> queue[k].time > waiting.time
  endforall "halo update applied before an earlier local event";
  assert waiting.path.index >= path[PB].index "halo update older than the copy";
  path[PB] := waiting.path;
  bump(PB);
  undefine waiting;
  has_waiting := false;
  push_walk(PB, false);
  tidy();
end;

-- Neighbour: commits the shared event, which this engine must commit too
rule "neighbour commits the shared event"
  !has_waiting & !has_echo & neighbour_path = path[PB] & neighbour_path.index < PMAX &
  !oracle_pending() &
  oracle_at(PA, path[PA], PB, path[PB]) != NEVER &
  earliest() >= oracle_at(PA, path[PA], PB, path[PB]) &
  oracle_at(PA, path[PA], PB, path[PB]) >= now
==>
var t : time_t;
begin
  t := oracle_at(PA, path[PA], PB, path[PB]);
  has_echo := true;
  echo.time := t;
  echo.owner := PA;
  echo.partner := PB;
  echo.owner_count := 0;
  echo.partner_count := 0;
  echo.tag := false;
  echo.owner_path := path[PA];
  echo.partner_path := path[PB];
  neighbour_path.index := neighbour_path.index + 1;
  neighbour_path.start := t;
  neighbour_start[neighbour_path.index] := t;
  waiting.time := t;
  waiting.path := neighbour_path;
  has_waiting := true;
end;

-- Neighbour: B meets a particle of its own, before any event here.
-- The update may come before the open peek's event, which a horizon from a
-- correct router rules out, so the squash is exercised too.
ruleset u : time_t do
  rule "neighbour moves the copy"
    !has_waiting & !has_echo & neighbour_path = path[PB] & neighbour_path.index < PMAX &
    !oracle_pending() &
    u >= now & u >= neighbour_path.start & u < earliest()
  ==>
  begin
    neighbour_path.index := neighbour_path.index + 1;
    neighbour_path.start := u;
    neighbour_start[neighbour_path.index] := u;
    waiting.time := u;
    waiting.path := neighbour_path;
    has_waiting := true;
  end;
end;

rule "queue drained"
  state = IDLE & decision_point() & !has_waiting & queued = 0
==>
begin
end;

-- Invariants

invariant "a live entry was predicted from the banks"
  forall k : 1..QMAX do
    (k <= queued & live(queue[k])) ->
      (queue[k].owner_path = path[queue[k].owner] & queue[k].partner_path = path[queue[k].partner])
  endforall;

invariant "each particle owns at most one live entry"
  forall k : 1..QMAX do
    forall m : 1..QMAX do
      (k < m & m <= queued & live(queue[k]) & live(queue[m])) -> queue[k].owner != queue[m].owner
    endforall
  endforall;

invariant "forwarding holds the open peek's particles only"
  forall p : particle_t do
    fwd_valid[p] -> (state != IDLE & (p = peek.owner | p = peek.partner))
  endforall;

invariant "settled engine heads its earliest event"
  (state = IDLE & decision_point() & !has_waiting & !oracle_pending()) ->
    ((queued = 0 -> earliest() = NEVER) &
     ((queued > 0 & live(queue[1])) -> queue[1].time = (earliest() < now ? now : earliest())));

invariant "copy never ahead of its owner"
  path[PB].index < neighbour_path.index | path[PB] = neighbour_path;

liveness "engine settles"
  state = IDLE & decision_point() & !has_waiting;
