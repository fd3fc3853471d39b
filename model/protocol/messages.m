-- Chiton-DMD messages between engines

-- Fault switches, all false in the checked model
const
  FAULT_UPDATE_AT_ONCE         : false;
  FAULT_STRICT_HORIZON         : false;
  FAULT_SAME_TICK_INSERT_ORDER : false;
  FAULT_NO_TIE_DETECT          : false;
  FAULT_NO_BORN_DETECT         : false;
  FAULT_NO_STALE_DETECT        : false;
  FAULT_NO_MIRROR_LIST         : false;
  FAULT_MIRROR_EXCUSES_TIE     : false;
  FAULT_CONFLICT_IN_HEAD_TIME  : false;

-- Allow a particle two events at one tick
const
  SAME_TICK : false;

-- Answer a HORIZON only when it changes the horizon
const
  HEAD_TIME_ON_CHANGE : false;

const
  TMAX  : 2;
  NEVER : 3;
  PMAX  : 2;
  QMAX  : 4;
  WMAX  : 4;
  CHMAX : 4;
  LMAX  : 2;
  MMAX  : 2;

  EA : 1;
  EB : 2;
  EC : 3;

  PJ : 1;
  PI : 2;
  PM : 3;

  IJ : 1;
  IM : 2;
  JJ : 3;

type
  engine_t   : 1..3;
  particle_t : 1..3;
  pair_t     : 1..3;
  shared_t   : 1..2;
  time_t     : 0..TMAX;
  etime_t    : 0..NEVER;
  path_t     : 0..PMAX;
  count_t    : 0..7;

  entry_t : record
    time          : time_t;
    owner         : particle_t;
    partner       : particle_t;
    owner_count   : count_t;
    partner_count : count_t;
    owner_path    : path_t;
    partner_path  : path_t;
    local         : boolean;
    tie           : boolean;
  end;

  kind_t : enum { HALO_UPDATE, HORIZON, HALO_EXPORT, HEAD_TIME };

  message_t : record
    kind     : kind_t;
    particle : particle_t;
    time     : etime_t;
    path     : path_t;
  end;

  logged_t : record
    time       : time_t;
    path_first : path_t;
    path_other : path_t;
  end;

  engine_state_t : record
    path     : array [particle_t] of path_t;
    count    : array [particle_t] of count_t;
    stamp    : array [particle_t] of time_t;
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
    mirror   : array [1..MMAX] of pair_t;
    mirror_count : 0..MMAX;
    mirror_time  : time_t;
    conflict : boolean;
    conflict_time : time_t;
  end;

  log_t : record
    events : array [1..LMAX] of logged_t;
    length : 0..LMAX;
  end;

var
  eng          : array [engine_t] of engine_state_t;
  shared_log   : array [engine_t] of array [shared_t] of log_t;
  oracle       : array [pair_t] of array [path_t] of array [path_t] of etime_t;
  path_start   : array [particle_t] of array [path_t] of time_t;
  router_seen  : array [engine_t] of boolean;
  router_head  : array [engine_t] of etime_t;
  router_round : time_t;
  router_update : etime_t;
  finished     : boolean;
  stopped      : boolean;

-- Static placement: A owns I, B owns J, C owns M

function owner_of(p : particle_t) : engine_t;
begin
  if p = PJ then return EB; endif;
  if p = PM then return EC; endif;
  return EA;
end;

function holds(e : engine_t; p : particle_t) : boolean;
begin
  if e = EA then return true; endif;
  if e = EB then return p = PI | p = PJ; endif;
  return p = PI | p = PM;
end;

function is_copy(e : engine_t; p : particle_t) : boolean;
begin
  return holds(e, p) & owner_of(p) != e;
end;

function last_path(p : particle_t) : path_t;
begin
  if p = PM then return 1; endif;
  return PMAX;
end;

function pair_of(x : particle_t; y : particle_t) : pair_t;
begin
  if x = PM | y = PM then return IM; endif;
  if x = PJ & y = PJ then return JJ; endif;
  return IJ;
end;

function has_pair(x : particle_t; y : particle_t) : boolean;
begin
  if x = y then return x = PJ; endif;
  return x = PI | y = PI;
end;

function first_of(q : pair_t) : particle_t;
begin
  if q = JJ then return PJ; endif;
  return PI;
end;

function other_of(q : pair_t) : particle_t;
begin
  if q = IM then return PM; endif;
  return PJ;
end;

function shares_pair(e : engine_t; x : particle_t; y : particle_t) : boolean;
begin
  return is_copy(e, x) | is_copy(e, y);
end;

-- Oracle of the physics: the next event time of a pair from both paths

function path_b(e : engine_t; q : pair_t) : path_t;
begin
  if q = JJ then return 0; endif;
  return eng[e].path[other_of(q)];
end;

function pair_time(e : engine_t; x : particle_t; y : particle_t) : etime_t;
var q : pair_t;
begin
  q := pair_of(x, y);
  return oracle[q][eng[e].path[first_of(q)]][path_b(e, q)];
end;

function pair_known(e : engine_t; x : particle_t; y : particle_t) : boolean;
var q : pair_t;
begin
  q := pair_of(x, y);
  return !isundefined(oracle[q][eng[e].path[first_of(q)]][path_b(e, q)]);
end;

function walk_partner(e : engine_t; w : particle_t; y : particle_t) : boolean;
begin
  return holds(e, w) & holds(e, y) & has_pair(w, y) & !(is_copy(e, w) & is_copy(e, y));
end;

function walk_ready(e : engine_t) : boolean;
var w : particle_t;
begin
  w := eng[e].walks[1];
  for y : particle_t do
    if walk_partner(e, w, y) & !pair_known(e, w, y) then return false; endif;
  endfor;
  return true;
end;

function needs_oracle(e : engine_t; q : pair_t; a : path_t; b : path_t) : boolean;
var w : particle_t;
begin
  if eng[e].walking = 0 then return false; endif;
  w := eng[e].walks[1];
  for y : particle_t do
    if walk_partner(e, w, y) & pair_of(w, y) = q &
       eng[e].path[first_of(q)] = a & path_b(e, q) = b then
      return true;
    endif;
  endfor;
  return false;
end;

-- Two events of one path of a particle at the same tick

function same_tick_clash(q : pair_t; a : path_t; b : path_t; v : etime_t) : boolean;
begin
  for r : pair_t do
    if r != q then
      for c : path_t do
        if q != JJ & r != JJ then
          if !isundefined(oracle[r][a][c]) & oracle[r][a][c] = v then return true; endif;
        elsif q = JJ & r = IJ then
          if !isundefined(oracle[r][c][a]) & oracle[r][c][a] = v then return true; endif;
        elsif q = IJ & r = JJ then
          if c = 0 & !isundefined(oracle[r][b][c]) & oracle[r][b][c] = v then return true; endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- Queue and walk list

-- Walks and oracle choices go first. A walk reads only its own engine and
-- defined oracle entries, so running it ahead of other steps loses no order
-- and saves the checker their interleavings.
function settled() : boolean;
begin
  return forall e : engine_t do eng[e].walking = 0 endforall;
end;

procedure push_walk(e : engine_t; p : particle_t);
begin
  assert eng[e].walking < WMAX "walk list bound";
  eng[e].walking := eng[e].walking + 1;
  eng[e].walks[eng[e].walking] := p;
end;

-- Rank within one tick: shared, shared and tied, local
function rank(x : entry_t) : 0..3;
begin
  if FAULT_SAME_TICK_INSERT_ORDER then return 0; endif;
  if x.local then return 2; endif;
  if x.tie then return 1; endif;
  return 0;
end;

procedure insert(e : engine_t; x : entry_t);
var k : 0..QMAX;
begin
  assert eng[e].queued < QMAX "queue bound";
  k := eng[e].queued;
  while k > 0 & (eng[e].queue[k].time > x.time |
                 (eng[e].queue[k].time = x.time & rank(eng[e].queue[k]) > rank(x))) do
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

procedure deliver(e : engine_t; m : message_t);
begin
  assert eng[e].inbox_count < CHMAX "inbox bound";
  eng[e].inbox_count := eng[e].inbox_count + 1;
  eng[e].inbox[eng[e].inbox_count] := m;
end;

-- The router forwards a message as it is sent. A later forward would only
-- reorder it against steps that neither read nor write it.
procedure send(e : engine_t; m : message_t);
var u : message_t;
begin
  if m.kind = HALO_EXPORT then
    u := m;
    u.kind := HALO_UPDATE;
    for f : engine_t do
      if is_copy(f, m.particle) then deliver(f, u); endif;
    endfor;
    if m.time < router_update then router_update := m.time; endif;
  elsif m.kind = HEAD_TIME then
    assert !router_seen[e] "second HEAD_TIME for one HORIZON";
    router_seen[e] := true;
    router_head[e] := m.time;
  else
    error "unexpected outbound message";
  endif;
end;

function entry_live(e : engine_t; x : entry_t) : boolean;
begin
  return eng[e].count[x.owner] = x.owner_count & eng[e].count[x.partner] = x.partner_count;
end;

function head_live(e : engine_t) : boolean;
begin
  return entry_live(e, eng[e].queue[1]);
end;

-- A held update that the head does not precede blocks the head
function update_first(e : engine_t) : boolean;
begin
  return eng[e].has_held & (FAULT_UPDATE_AT_ONCE | eng[e].queue[1].time > eng[e].held.time);
end;

-- Detection at the head, for a live and for a stale head

function conflict_live(e : engine_t; x : entry_t) : boolean;
begin
  if FAULT_SAME_TICK_INSERT_ORDER then return false; endif;
  if !FAULT_NO_TIE_DETECT & x.tie then return true; endif;
  if !FAULT_NO_BORN_DETECT & !x.local &
     (eng[e].stamp[x.owner] = x.time | eng[e].stamp[x.partner] = x.time) then
    return true;
  endif;
  return false;
end;

function mirror_of(e : engine_t; x : entry_t) : boolean;
begin
  if FAULT_NO_MIRROR_LIST | eng[e].mirror_count = 0 | eng[e].mirror_time != x.time then
    return false;
  endif;

  -- A tied head stays a conflict, because the mirror of its own pair sorts
  -- ahead of it and the tied partner's event would be lost with it.
  if x.tie & !FAULT_MIRROR_EXCUSES_TIE then return false; endif;
  for k := 1 to MMAX do
    if k <= eng[e].mirror_count & eng[e].mirror[k] = pair_of(x.owner, x.partner) then
      return true;
    endif;
  endfor;
  return false;
end;

function moved_once_at(e : engine_t; p : particle_t; entry_count : count_t; t : time_t) : boolean;
begin
  return eng[e].count[p] = (entry_count + 1) % 8 & eng[e].stamp[p] = t;
end;

function conflict_stale(e : engine_t; x : entry_t) : boolean;
begin
  if FAULT_SAME_TICK_INSERT_ORDER | FAULT_NO_STALE_DETECT | x.local then return false; endif;
  if mirror_of(e, x) then return false; endif;
  return moved_once_at(e, x.owner, x.owner_count, x.time) |
         moved_once_at(e, x.partner, x.partner_count, x.time);
end;

procedure raise_conflict(e : engine_t; t : time_t);
begin
  eng[e].conflict := true;
  eng[e].conflict_time := t;
end;

-- Write-back of one particle, as a commit or a halo update

procedure write_back(e : engine_t; p : particle_t; new_path : path_t; t : time_t);
begin
  assert new_path <= last_path(p) "path bound";
  if isundefined(path_start[p][new_path]) then
    path_start[p][new_path] := t;
  else
    assert path_start[p][new_path] = t "engines start a path at the same time";
  endif;
  eng[e].path[p] := new_path;
  eng[e].count[p] := (eng[e].count[p] + 1) % 8;
  eng[e].stamp[p] := t;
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
  for x : particle_t do
    for y : particle_t do
      if walk_partner(e, x, y) then
        if pair_known(e, x, y) then
          if pair_time(e, x, y) < t then return false; endif;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure export(e : engine_t; p : particle_t; t : time_t);
var m : message_t;
begin
  if !is_copy(e, p) then
    undefine m;
    m.kind := HALO_EXPORT;
    m.particle := p;
    m.time := t;
    m.path := eng[e].path[p];
    send(e, m);
  endif;
end;

procedure commit(e : engine_t; x : entry_t);
var q : pair_t;
var n : 0..LMAX;
begin
  assert x.time >= eng[e].now "commits in time order";
  assert copies_current(e, x.time) "copy behind its owner at a commit";
  assert none_missed(e, x.time) "earlier event missed";
  assert eng[e].path[x.owner] = x.owner_path & eng[e].path[x.partner] = x.partner_path
    "stale entry taken as live";
  q := pair_of(x.owner, x.partner);

  -- log the shared event with the paths before it
  if shares_pair(e, x.owner, x.partner) then
    n := shared_log[e][q].length;
    assert n < LMAX "shared log bound";
    shared_log[e][q].events[n + 1].time := x.time;
    shared_log[e][q].events[n + 1].path_first := eng[e].path[first_of(q)];
    shared_log[e][q].events[n + 1].path_other := eng[e].path[other_of(q)];
    shared_log[e][q].length := n + 1;
  endif;

  -- keep the shared pairs of this tick
  if eng[e].mirror_count > 0 & eng[e].mirror_time != x.time then
    undefine eng[e].mirror;
    eng[e].mirror_count := 0;
    undefine eng[e].mirror_time;
  endif;
  if shares_pair(e, x.owner, x.partner) then
    if eng[e].mirror_count = MMAX then
      for k := 1 to MMAX - 1 do
        eng[e].mirror[k] := eng[e].mirror[k + 1];
      endfor;
    else
      eng[e].mirror_count := eng[e].mirror_count + 1;
    endif;
    eng[e].mirror[eng[e].mirror_count] := q;
    eng[e].mirror_time := x.time;
  endif;

  -- write both particles, a copy included, and export the local border ones
  eng[e].now := x.time;
  write_back(e, x.owner, eng[e].path[x.owner] + 1, x.time);
  if x.partner != x.owner then
    write_back(e, x.partner, eng[e].path[x.partner] + 1, x.time);
  endif;
  export(e, x.owner, x.time);
  if x.partner != x.owner then
    export(e, x.partner, x.time);
  endif;

  push_walk(e, x.owner);
  if x.partner != x.owner then
    push_walk(e, x.partner);
  endif;
end;

procedure apply_update(e : engine_t);
var m : message_t;
begin
  m := eng[e].held;
  assert m.time >= eng[e].now "halo update applied after a later local event";
  assert forall k : 1..QMAX do
    (k <= eng[e].queued & entry_live(e, eng[e].queue[k])) -> eng[e].queue[k].time > m.time
  endforall "halo update applied before an earlier local event";
  assert m.path >= eng[e].path[m.particle] "halo update older than the copy";
  if m.path = eng[e].path[m.particle] then
    eng[e].count[m.particle] := (eng[e].count[m.particle] + 1) % 8;
    eng[e].stamp[m.particle] := m.time;
  else
    write_back(e, m.particle, m.path, m.time);
  endif;
  undefine eng[e].held;
  eng[e].has_held := false;
  push_walk(e, m.particle);
end;

function report(t : etime_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := HEAD_TIME;
  m.particle := PI;
  m.time := t;
  m.path := 0;
  return m;
end;

-- Shared event lists of two neighbours agree on their common length

function logs_agree(e : engine_t; f : engine_t; q : shared_t) : boolean;
begin
  for k := 1 to LMAX do
    if k <= shared_log[e][q].length & k <= shared_log[f][q].length then
      if shared_log[e][q].events[k].time != shared_log[f][q].events[k].time |
         shared_log[e][q].events[k].path_first != shared_log[f][q].events[k].path_first |
         shared_log[e][q].events[k].path_other != shared_log[f][q].events[k].path_other then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

startstate
begin
  undefine eng;
  undefine shared_log;
  undefine oracle;
  undefine path_start;
  for p : particle_t do
    path_start[p][0] := 0;
  endfor;

  -- every held particle is loaded at tick 0 and walked
  for e : engine_t do
    eng[e].now := 0;
    eng[e].queued := 0;
    eng[e].walking := 0;
    eng[e].has_horizon := false;
    eng[e].horizon := 0;
    eng[e].reported := false;
    eng[e].has_held := false;
    eng[e].inbox_count := 0;
    eng[e].mirror_count := 0;
    eng[e].conflict := false;
    for p : particle_t do
      if holds(e, p) then
        eng[e].path[p] := 0;
        eng[e].count[p] := 1;
        eng[e].stamp[p] := 0;
        push_walk(e, p);
      endif;
    endfor;
    for q : shared_t do
      shared_log[e][q].length := 0;
    endfor;
  endfor;

  -- the first horizon is the start time
  for e : engine_t do
    eng[e].inbox_count := 1;
    eng[e].inbox[1].kind := HORIZON;
    eng[e].inbox[1].particle := PI;
    eng[e].inbox[1].time := 0;
    eng[e].inbox[1].path := 0;
    router_seen[e] := false;
  endfor;
  router_round := 0;
  router_update := NEVER;
  finished := false;
  stopped := false;
end;

-- Choose a pair's next event when a walk first needs it. A pair that has
-- just met is not timed to meet again at the same tick, because the commit
-- leaves it separating. No event falls on the load tick 0. Without
-- SAME_TICK no path of a particle has two events at one tick, and no event
-- falls on the tick at which a path starts.

ruleset q : pair_t; a : path_t; b : path_t; v : etime_t do
  rule "oracle"
    isundefined(oracle[q][a][b]) &
    (exists e : engine_t do needs_oracle(e, q, a, b) endexists) &
    ((a = last_path(first_of(q)) | (q != JJ & b = last_path(other_of(q)))) -> v = NEVER) &
    (v = NEVER | (v > 0 & v >= path_start[first_of(q)][a] &
                  (q = JJ | v >= path_start[other_of(q)][b]))) &
    (v = NEVER | q = JJ | a = 0 | b = 0 |
     path_start[first_of(q)][a] != path_start[other_of(q)][b] |
     v > path_start[first_of(q)][a]) &
    (SAME_TICK | v = NEVER |
     (v > path_start[first_of(q)][a] &
      (q = JJ | v > path_start[other_of(q)][b]) &
      !same_tick_clash(q, a, b, v)))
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
  var t : etime_t;
  var shared : boolean;
  var x : entry_t;
  begin
    w := eng[e].walks[1];
    best := NEVER;
    undefine x;
    for y : particle_t do
      if walk_partner(e, w, y) then
        t := pair_time(e, w, y);
        if t != NEVER & t < eng[e].now then t := eng[e].now; endif;
        shared := shares_pair(e, w, y);
        if t < best then
          best := t;
          x.partner := y;
          x.local := !shared;
          x.tie := false;
        elsif t = best & t != NEVER & !FAULT_SAME_TICK_INSERT_ORDER & shared then
          if x.local then
            x.partner := y;
            x.local := false;
          else
            x.tie := true;
          endif;
        endif;
      endif;
    endfor;
    if best != NEVER then
      x.time := best;
      x.owner := w;
      x.owner_count := eng[e].count[w];
      x.partner_count := eng[e].count[x.partner];
      x.owner_path := eng[e].path[w];
      x.partner_path := eng[e].path[x.partner];
      if FAULT_SAME_TICK_INSERT_ORDER then
        x.local := false;
        x.tie := false;
      endif;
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
    settled() & eng[e].inbox_count > 0 &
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

  -- Decision point: no walk in flight, and no error stop
  rule "apply held update"
    settled() & !eng[e].conflict & eng[e].has_held &
    (eng[e].queued = 0 | update_first(e))
  ==>
  begin
    apply_update(e);
  end;

  rule "drop stale head"
    settled() & !eng[e].conflict & eng[e].has_horizon &
    eng[e].queued > 0 & !head_live(e) & !update_first(e)
  ==>
  var x : entry_t;
  begin
    x := eng[e].queue[1];
    if conflict_stale(e, x) then
      raise_conflict(e, x.time);
    else
      pop_head(e);
      if eng[e].count[x.owner] = x.owner_count then
        push_walk(e, x.owner);
      endif;
    endif;
  end;

  rule "commit head"
    settled() & !eng[e].conflict & eng[e].has_horizon &
    eng[e].queued > 0 & head_live(e) & !update_first(e) &
    (eng[e].queue[1].time < eng[e].horizon |
     (!FAULT_STRICT_HORIZON & eng[e].queue[1].time = eng[e].horizon))
  ==>
  var x : entry_t;
  begin
    x := eng[e].queue[1];
    if conflict_live(e, x) then
      raise_conflict(e, x.time);
    else
      pop_head(e);
      commit(e, x);
    endif;
  end;

  -- An engine stopped by an error reports as well
  rule "report head time"
    settled() & eng[e].has_horizon & !eng[e].reported &
    (eng[e].conflict |
     (!(eng[e].has_held & (eng[e].queued = 0 | update_first(e))) &
      (eng[e].queued = 0 |
       (head_live(e) &
        (eng[e].queue[1].time > eng[e].horizon |
         (FAULT_STRICT_HORIZON & eng[e].queue[1].time = eng[e].horizon))))))
  ==>
  begin
    eng[e].reported := true;
    if eng[e].queued = 0 then
      send(e, report(eng[e].horizon));
    else
      send(e, report(eng[e].queue[1].time));
    endif;
  end;

end;

-- Host: once every engine has reported, stop on an error or send the next
-- horizon

rule "new horizon"
  settled() & !finished & !stopped & forall e : engine_t do router_seen[e] endforall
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
  for e : engine_t do
    router_seen[e] := false;
  endfor;
  undefine router_head;
  router_update := NEVER;
  if !FAULT_CONFLICT_IN_HEAD_TIME & exists e : engine_t do eng[e].conflict endexists then
    stopped := true;
  elsif next = NEVER then
    finished := true;
  else
    assert next >= router_round "horizon moved back";
    router_round := next;
    undefine m;
    m.kind := HORIZON;
    m.particle := PI;
    m.time := next;
    m.path := 0;
    for e : engine_t do
      deliver(e, m);
    endfor;
  endif;
end;

-- The run ends here and nowhere else. Every other state must enable a rule,
-- which the checker's deadlock detection tests.
rule "run over"
  finished | stopped
==>
begin
end;

-- Invariants

invariant "neighbours log the same shared events"
  logs_agree(EA, EB, IJ) & logs_agree(EA, EC, IM);

invariant "run ends with every shared event applied by both engines"
  finished ->
    (forall e : engine_t do
       eng[e].inbox_count = 0 & !eng[e].has_held & eng[e].walking = 0
     endforall &
     shared_log[EA][IJ].length = shared_log[EB][IJ].length &
     shared_log[EA][IM].length = shared_log[EC][IM].length);

invariant "run ends with no live entry"
  finished -> forall e : engine_t do
    forall k : 1..QMAX do
      k <= eng[e].queued -> !entry_live(e, eng[e].queue[k])
    endforall
  endforall;

invariant "no conflict without two events at one tick"
  !SAME_TICK -> forall e : engine_t do !eng[e].conflict endforall;

invariant "copies never ahead of their owner"
  forall e : engine_t do
    forall p : particle_t do
      is_copy(e, p) ->
        (eng[e].path[p] <= eng[owner_of(p)].path[p] |
         path_start[p][eng[e].path[p]] >= eng[owner_of(p)].now)
    endforall
  endforall;
