-- Chiton-DMD messages between two engines

-- Fault switches, all false in the checked model
const
  FAULT_UPDATE_AT_ONCE : false;
  FAULT_STRICT_HORIZON : false;

-- Allow one particle to meet two partners at the same tick
const
  SAME_TICK : false;

-- Answer a HORIZON only when it changes the horizon
const
  HEAD_TIME_ON_CHANGE : false;

const
  TMAX  : 3;
  NEVER : 4;
  PMAX  : 2;
  QMAX  : 4;
  WMAX  : 3;
  CHMAX : 4;
  LMAX  : 3;

  PA : 1;
  PB : 2;
  PC : 3;

  AB : 1;
  AC : 2;

type
  engine_t   : 1..2;
  particle_t : 1..3;
  pair_t     : 1..2;
  time_t     : 0..TMAX;
  etime_t    : 0..NEVER;
  path_t     : 0..PMAX;
  count_t    : 0..7;

  entry_t : record
    time    : time_t;
    owner   : particle_t;
    partner : particle_t;
    owner_count   : count_t;
    partner_count : count_t;
  end;

  kind_t : enum { HALO_UPDATE, HORIZON, HALO_EXPORT, HEAD_TIME };

  message_t : record
    kind     : kind_t;
    particle : particle_t;
    time     : etime_t;
    path     : path_t;
  end;

  shared_event_t : record
    time   : time_t;
    path_a : path_t;
    path_b : path_t;
  end;

  engine_state_t : record
    path     : array [particle_t] of path_t;
    count    : array [particle_t] of count_t;
    now      : time_t;
    queue    : array [1..QMAX] of entry_t;
    queued   : 0..QMAX;
    walks    : array [1..WMAX] of particle_t;
    walking  : 0..WMAX;
    horizon  : time_t;
    has_horizon : boolean;
    reported : boolean;
    held     : message_t;
    has_held : boolean;
    inbox    : array [1..CHMAX] of message_t;
    inbox_count : 0..CHMAX;
    outbox   : array [1..CHMAX] of message_t;
    outbox_count : 0..CHMAX;
    shared   : array [1..LMAX] of shared_event_t;
    shared_count : 0..LMAX;
  end;

var
  eng          : array [engine_t] of engine_state_t;
  oracle       : array [pair_t] of array [path_t] of array [path_t] of etime_t;
  path_start   : array [particle_t] of array [path_t] of time_t;
  router_seen  : array [engine_t] of boolean;
  router_head  : array [engine_t] of etime_t;
  router_round : time_t;
  router_update : etime_t;
  finished     : boolean;

-- Static placement

function owner_of(p : particle_t) : engine_t;
begin
  if p = PB then return 2; endif;
  return 1;
end;

function holds(e : engine_t; p : particle_t) : boolean;
begin
  return e = 1 | p != PC;
end;

function is_copy(e : engine_t; p : particle_t) : boolean;
begin
  return holds(e, p) & owner_of(p) != e;
end;

function in_border(p : particle_t) : boolean;
begin
  return p != PC;
end;

function other(e : engine_t) : engine_t;
begin
  if e = 1 then return 2; endif;
  return 1;
end;

function pair_of(i : particle_t; j : particle_t) : pair_t;
begin
  if i = PC | j = PC then return AC; endif;
  return AB;
end;

function has_pair(i : particle_t; j : particle_t) : boolean;
begin
  return i != j & (i = PA | j = PA);
end;

function second_of(q : pair_t) : particle_t;
begin
  if q = AC then return PC; endif;
  return PB;
end;

-- Oracle of the physics: the next event time of a pair from both paths

function pair_time(e : engine_t; i : particle_t; j : particle_t) : etime_t;
var q : pair_t;
begin
  q := pair_of(i, j);
  if i = PA then
    return oracle[q][eng[e].path[i]][eng[e].path[j]];
  endif;
  return oracle[q][eng[e].path[j]][eng[e].path[i]];
end;

function pair_known(e : engine_t; i : particle_t; j : particle_t) : boolean;
var q : pair_t;
begin
  q := pair_of(i, j);
  if i = PA then
    return !isundefined(oracle[q][eng[e].path[i]][eng[e].path[j]]);
  endif;
  return !isundefined(oracle[q][eng[e].path[j]][eng[e].path[i]]);
end;

function walk_partner(e : engine_t; w : particle_t; j : particle_t) : boolean;
begin
  return holds(e, w) & holds(e, j) & has_pair(w, j) & !(is_copy(e, w) & is_copy(e, j));
end;

function walk_ready(e : engine_t) : boolean;
var w : particle_t;
begin
  w := eng[e].walks[1];
  for j : particle_t do
    if walk_partner(e, w, j) & !pair_known(e, w, j) then return false; endif;
  endfor;
  return true;
end;

function needs_oracle(e : engine_t; q : pair_t; a : path_t; b : path_t) : boolean;
var w : particle_t;
begin
  if eng[e].walking = 0 then return false; endif;
  w := eng[e].walks[1];
  for j : particle_t do
    if walk_partner(e, w, j) & pair_of(w, j) = q &
       eng[e].path[PA] = a & eng[e].path[second_of(q)] = b then
      return true;
    endif;
  endfor;
  return false;
end;

-- Queue and walk list

procedure push_walk(e : engine_t; p : particle_t);
begin
  assert eng[e].walking < WMAX "walk list bound";
  eng[e].walking := eng[e].walking + 1;
  eng[e].walks[eng[e].walking] := p;
end;

procedure insert(e : engine_t; x : entry_t);
var k : 0..QMAX;
begin
  assert eng[e].queued < QMAX "queue bound";
  k := eng[e].queued;
  while k > 0 & eng[e].queue[k].time > x.time do
    eng[e].queue[k + 1] := eng[e].queue[k];
    k := k - 1;
  endwhile;
  eng[e].queue[k + 1] := x;
  eng[e].queued := eng[e].queued + 1;
end;

procedure pop_head(e : engine_t);
begin
  for k := 1 to QMAX - 1 do
    if k < eng[e].queued then
      eng[e].queue[k] := eng[e].queue[k + 1];
    endif;
  endfor;
  undefine eng[e].queue[eng[e].queued];
  eng[e].queued := eng[e].queued - 1;
end;

procedure send(e : engine_t; m : message_t);
begin
  assert eng[e].outbox_count < CHMAX "outbox bound";
  eng[e].outbox_count := eng[e].outbox_count + 1;
  eng[e].outbox[eng[e].outbox_count] := m;
end;

procedure deliver(e : engine_t; m : message_t);
begin
  assert eng[e].inbox_count < CHMAX "inbox bound";
  eng[e].inbox_count := eng[e].inbox_count + 1;
  eng[e].inbox[eng[e].inbox_count] := m;
end;

function head_live(e : engine_t) : boolean;
var x : entry_t;
begin
  x := eng[e].queue[1];
  return eng[e].count[x.owner] = x.owner_count & eng[e].count[x.partner] = x.partner_count;
end;

-- Write-back of one particle, as a commit or a halo update

procedure write_back(e : engine_t; p : particle_t; new_path : path_t; t : time_t);
begin
  if isundefined(path_start[p][new_path]) then
    path_start[p][new_path] := t;
  else
    assert path_start[p][new_path] = t "both engines start a path at the same time";
  endif;
  eng[e].path[p] := new_path;
  eng[e].count[p] := (eng[e].count[p] + 1) % 8;
end;

-- A copy must not miss an event of its owner that lies before time t

function copies_current(e : engine_t; t : time_t) : boolean;
var q : path_t;
begin
  for p : particle_t do
    if is_copy(e, p) then
      q := eng[owner_of(p)].path[p];
      if q > eng[e].path[p] then
        if path_start[p][eng[e].path[p] + 1] < t then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- No pair that the engine holds has an event before time t

function none_missed(e : engine_t; t : time_t) : boolean;
begin
  for i : particle_t do
    for j : particle_t do
      if walk_partner(e, i, j) then
        if pair_known(e, i, j) then
          if pair_time(e, i, j) < t then return false; endif;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure commit(e : engine_t; x : entry_t);
var a : path_t;
var b : path_t;
var m : message_t;
begin
  assert x.time >= eng[e].now "commits in time order";
  assert copies_current(e, x.time) "copy behind its owner at a commit";
  assert none_missed(e, x.time) "earlier event missed";

  -- log the shared event
  if pair_of(x.owner, x.partner) = AB then
    a := eng[e].path[PA];
    b := eng[e].path[PB];
    assert eng[e].shared_count < LMAX "shared log bound";
    eng[e].shared_count := eng[e].shared_count + 1;
    eng[e].shared[eng[e].shared_count].time := x.time;
    eng[e].shared[eng[e].shared_count].path_a := a;
    eng[e].shared[eng[e].shared_count].path_b := b;
  endif;

  -- write both particles, a copy included
  eng[e].now := x.time;
  write_back(e, x.owner, eng[e].path[x.owner] + 1, x.time);
  write_back(e, x.partner, eng[e].path[x.partner] + 1, x.time);

  -- export local border particles, owner first
  for k := 1 to 2 do
    if k = 1 then m.particle := x.owner; else m.particle := x.partner; endif;
    if !is_copy(e, m.particle) & in_border(m.particle) then
      m.kind := HALO_EXPORT;
      m.time := x.time;
      m.path := eng[e].path[m.particle];
      send(e, m);
    endif;
  endfor;

  push_walk(e, x.owner);
  push_walk(e, x.partner);
end;

procedure apply_update(e : engine_t);
var m : message_t;
begin
  m := eng[e].held;
  assert m.time >= eng[e].now "halo update applied after a later local event";
  assert forall k : 1..QMAX do
    (k <= eng[e].queued & eng[e].count[eng[e].queue[k].owner] = eng[e].queue[k].owner_count &
     eng[e].count[eng[e].queue[k].partner] = eng[e].queue[k].partner_count) -> eng[e].queue[k].time > m.time
  endforall "halo update applied before an earlier local event";
  assert m.path >= eng[e].path[m.particle] "halo update older than the copy";
  if m.path = eng[e].path[m.particle] then
    eng[e].count[m.particle] := (eng[e].count[m.particle] + 1) % 8;
  else
    write_back(e, m.particle, m.path, m.time);
  endif;
  undefine eng[e].held;
  eng[e].has_held := false;
  push_walk(e, m.particle);
end;

function report(e : engine_t; t : etime_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := HEAD_TIME;
  m.particle := PA;
  m.time := t;
  m.path := 0;
  return m;
end;

startstate
begin
  undefine eng;
  undefine oracle;
  undefine path_start;
  for p : particle_t do
    path_start[p][0] := 0;
  endfor;

  -- every held particle is loaded and walked
  for e : engine_t do
    eng[e].now := 0;
    eng[e].queued := 0;
    eng[e].walking := 0;
    eng[e].has_horizon := false;
    eng[e].horizon := 0;
    eng[e].reported := false;
    eng[e].has_held := false;
    eng[e].inbox_count := 0;
    eng[e].outbox_count := 0;
    eng[e].shared_count := 0;
    for p : particle_t do
      if holds(e, p) then
        eng[e].path[p] := 0;
        eng[e].count[p] := 1;
        push_walk(e, p);
      endif;
    endfor;
  endfor;

  -- the first horizon is the start time
  for e : engine_t do
    eng[e].inbox_count := 1;
    eng[e].inbox[1].kind := HORIZON;
    eng[e].inbox[1].particle := PA;
    eng[e].inbox[1].time := 0;
    eng[e].inbox[1].path := 0;
  endfor;
  router_seen[1] := false;
  router_seen[2] := false;
  router_round := 0;
  router_update := NEVER;
  finished := false;
end;

-- Choose a pair's next event when a walk first needs it. A pair that has
-- just met is not timed to meet again at the same tick, because the commit
-- leaves it separating.

ruleset q : pair_t; a : path_t; b : path_t; v : etime_t do
  rule "oracle"
    isundefined(oracle[q][a][b]) &
    (exists e : engine_t do needs_oracle(e, q, a, b) endexists) &
    ((a = PMAX | b = PMAX) -> v = NEVER) &
    (v = NEVER | (v >= path_start[PA][a] & v >= path_start[second_of(q)][b])) &
    (v = NEVER | a = 0 | b = 0 | path_start[PA][a] != path_start[second_of(q)][b] |
     v > path_start[PA][a]) &
    (SAME_TICK | v = NEVER |
     forall c : path_t do
       isundefined(oracle[AB + AC - q][a][c]) | oracle[AB + AC - q][a][c] != v
     endforall)
  ==>
  begin
    oracle[q][a][b] := v;
  end;
end;

ruleset e : engine_t do

  -- Walk the first particle of the walk list and insert its soonest event
  rule "walk"
    eng[e].walking > 0 & walk_ready(e)
  ==>
  var w : particle_t;
  var best : etime_t;
  var x : entry_t;
  begin
    w := eng[e].walks[1];
    best := NEVER;
    for j : particle_t do
      if walk_partner(e, w, j) then
        if pair_time(e, w, j) < best then
          best := pair_time(e, w, j);
          x.partner := j;
        endif;
      endif;
    endfor;
    if best != NEVER then
      if best < eng[e].now then x.time := eng[e].now; else x.time := best; endif;
      x.owner := w;
      x.owner_count := eng[e].count[w];
      x.partner_count := eng[e].count[x.partner];
      insert(e, x);
    endif;
    for k := 1 to WMAX - 1 do
      if k < eng[e].walking then eng[e].walks[k] := eng[e].walks[k + 1]; endif;
    endfor;
    undefine eng[e].walks[eng[e].walking];
    eng[e].walking := eng[e].walking - 1;
  end;

  -- Take one inbound message; a horizon passes a held update
  rule "receive"
    eng[e].inbox_count > 0 &
    (eng[e].inbox[1].kind = HORIZON | !eng[e].has_held)
  ==>
  var m : message_t;
  begin
    m := eng[e].inbox[1];
    for k := 1 to CHMAX - 1 do
      if k < eng[e].inbox_count then eng[e].inbox[k] := eng[e].inbox[k + 1]; endif;
    endfor;
    undefine eng[e].inbox[eng[e].inbox_count];
    eng[e].inbox_count := eng[e].inbox_count - 1;

    if m.kind = HORIZON then
      assert m.time != NEVER "horizon without a time";
      assert !eng[e].has_horizon | m.time >= eng[e].horizon "horizon moved back";
      if !HEAD_TIME_ON_CHANGE | !eng[e].has_horizon | m.time != eng[e].horizon then
        eng[e].reported := false;
      endif;
      eng[e].horizon := m.time;
      eng[e].has_horizon := true;
    elsif m.kind = HALO_UPDATE then
      assert is_copy(e, m.particle) "halo update of a particle that is not a copy here";
      eng[e].held := m;
      eng[e].has_held := true;
    else
      error "unexpected inbound message";
    endif;
  end;

  -- Decision point: no walk in flight
  rule "apply held update"
    eng[e].walking = 0 & eng[e].has_held &
    (FAULT_UPDATE_AT_ONCE | eng[e].queued = 0 | eng[e].queue[1].time > eng[e].held.time)
  ==>
  begin
    apply_update(e);
  end;

  rule "drop stale head"
    eng[e].walking = 0 & eng[e].has_horizon & eng[e].queued > 0 & !head_live(e) &
    !(eng[e].has_held & (FAULT_UPDATE_AT_ONCE | eng[e].queue[1].time > eng[e].held.time))
  ==>
  var x : entry_t;
  begin
    x := eng[e].queue[1];
    pop_head(e);
    if eng[e].count[x.owner] = x.owner_count then
      push_walk(e, x.owner);
    endif;
  end;

  rule "commit head"
    eng[e].walking = 0 & eng[e].has_horizon & eng[e].queued > 0 & head_live(e) &
    !(eng[e].has_held & (FAULT_UPDATE_AT_ONCE | eng[e].queue[1].time > eng[e].held.time)) &
    (eng[e].queue[1].time < eng[e].horizon |
     (!FAULT_STRICT_HORIZON & eng[e].queue[1].time = eng[e].horizon))
  ==>
  var x : entry_t;
  begin
    x := eng[e].queue[1];
    pop_head(e);
    commit(e, x);
  end;

  rule "report head time"
    eng[e].walking = 0 & eng[e].has_horizon & !eng[e].reported &
    !(eng[e].has_held & (FAULT_UPDATE_AT_ONCE | eng[e].queued = 0 | eng[e].queue[1].time > eng[e].held.time)) &
    (eng[e].queued = 0 |
     (head_live(e) &
      (eng[e].queue[1].time > eng[e].horizon |
       (FAULT_STRICT_HORIZON & eng[e].queue[1].time = eng[e].horizon))))
  ==>
  begin
    eng[e].reported := true;
    if eng[e].queued = 0 then
      send(e, report(e, eng[e].horizon));
    else
      send(e, report(e, eng[e].queue[1].time));
    endif;
  end;

  -- Router: forward one outbound message of engine e
  rule "route"
    eng[e].outbox_count > 0
  ==>
  var m : message_t;
  begin
    m := eng[e].outbox[1];
    for k := 1 to CHMAX - 1 do
      if k < eng[e].outbox_count then eng[e].outbox[k] := eng[e].outbox[k + 1]; endif;
    endfor;
    undefine eng[e].outbox[eng[e].outbox_count];
    eng[e].outbox_count := eng[e].outbox_count - 1;

    if m.kind = HALO_EXPORT then
      m.kind := HALO_UPDATE;
      deliver(other(e), m);
      if m.time < router_update then router_update := m.time; endif;
    elsif m.kind = HEAD_TIME then
      assert !router_seen[e] "second HEAD_TIME for one HORIZON";
      router_seen[e] := true;
      router_head[e] := m.time;
    else
      error "unexpected outbound message";
    endif;
  end;

end;

-- Router: a new horizon once both engines have reported

rule "new horizon"
  !finished & router_seen[1] & router_seen[2]
==>
var next : etime_t;
var m : message_t;
begin
  next := router_update;
  for e : engine_t do
    -- a report equal to the horizon comes from an empty queue
    if router_head[e] != router_round & router_head[e] < next then
      next := router_head[e];
    endif;
  endfor;
  router_seen[1] := false;
  router_seen[2] := false;
  undefine router_head;
  router_update := NEVER;
  if next = NEVER then
    finished := true;
  else
    assert next >= router_round "horizon moved back";
    router_round := next;
    undefine m;
    m.kind := HORIZON;
    m.particle := PA;
    m.time := next;
    m.path := 0;
    deliver(1, m);
    deliver(2, m);
  endif;
end;

rule "finished"
  finished
==>
begin
end;

-- Invariants

invariant "one shared event list"
  forall k : 1..LMAX do
    (k <= eng[1].shared_count & k <= eng[2].shared_count) -> eng[1].shared[k] = eng[2].shared[k]
  endforall;

invariant "run ends with every shared event applied by both engines"
  finished -> (eng[1].shared_count = eng[2].shared_count &
               eng[1].inbox_count = 0 & eng[2].inbox_count = 0 &
               !eng[1].has_held & !eng[2].has_held &
               eng[1].walking = 0 & eng[2].walking = 0);

invariant "run ends with no live entry"
  finished -> forall e : engine_t do
    forall k : 1..QMAX do
      k <= eng[e].queued ->
        (eng[e].count[eng[e].queue[k].owner] != eng[e].queue[k].owner_count |
         eng[e].count[eng[e].queue[k].partner] != eng[e].queue[k].partner_count)
    endforall
  endforall;

invariant "copies never ahead of their owner"
  forall e : engine_t do
    forall p : particle_t do
      is_copy(e, p) ->
        (eng[e].path[p] <= eng[owner_of(p)].path[p] |
         path_start[p][eng[e].path[p]] >= eng[owner_of(p)].now)
    endforall
  endforall;

liveness "run finishes" finished;
