-- SIZES

const
  CARRIERS : 1;
  WINDOW : 4;
  MODULUS : 16;            -- counter modulo, stands for 2^16
  FRAMES : 5;              -- frames each carrier sends
  PATTERNS : 32;           -- 2^FRAMES choices of E flags
  FIRST_COUNTER : 13;      -- counters wrap after the third frame
  RESTART_FRAME : 2;       -- frame that may carry S without an E before it
  CONFIG_WRITES : 2;
  PATH_ABORTS : 1;

-- TYPES

type
  carrier_t : scalarset(CARRIERS);
  counter_t : 0..MODULUS-1;
  offset_t : 0..MODULUS-1;
  slot_t : 0..WINDOW-1;
  frame_t : 0..FRAMES-1;
  progress_t : 0..FRAMES;
  path_t : enum { PATH_A, PATH_B };

  fragment_r : record
    s : boolean;
    e : boolean;
  end;

  slot_state_t : enum { EMPTY, RESERVED, PRESENT, STALE };

  slot_r : record
    state : slot_state_t;
    frame : frame_t;       -- data in the bank, set by the present mark
    owner : path_t;        -- mover holding a reserved or stale slot
  end;

  change_t : enum { NO_CHANGE, RESYNC, DISABLE };
  write_t : enum { WRITE_RESYNC, WRITE_DISABLE, WRITE_ENABLE };

  carrier_r : record
    enabled : boolean;
    head_valid : boolean;
    head : counter_t;
    ahead_valid : boolean;
    ahead : counter_t;
    held_change : change_t;
    slot : array [slot_t] of slot_r;
  end;

  mover_phase_t : enum { IDLE, TESTING, WRITING };

  mover_r : record
    phase : mover_phase_t;
    carrier : carrier_t;
    frame : frame_t;
    slot : slot_t;
  end;

  release_r : record
    open : boolean;
    carrier : carrier_t;
    started : boolean;
    last : frame_t;
    count : 0..FRAMES;     -- fragments sent in the open PDU
  end;

  egress_r : record
    any : boolean;
    last : frame_t;        -- newest frame sent since the head was last taken
  end;

  recovery_r : record
    active : boolean;      -- last skip passed an ahead counter
    from : frame_t;        -- frame of that ahead counter
  end;

-- STATE

var
  source : array [carrier_t] of array [frame_t] of fragment_r;
  taken : array [path_t] of array [carrier_t] of progress_t;
  mover : array [path_t] of mover_r;
  board : array [carrier_t] of carrier_r;
  release : release_r;
  sent : array [carrier_t] of egress_r;
  tested : array [carrier_t] of egress_r;
  recovery : array [carrier_t] of recovery_r;
  config_left : 0..CONFIG_WRITES;
  abort_left : 0..PATH_ABORTS;

-- COUNTERS AND SLOTS

function counter_of(f : frame_t) : counter_t;
begin
  return (FIRST_COUNTER + f) % MODULUS;
end;

function slot_of(n : counter_t) : slot_t;
begin
  return n % WINDOW;
end;

function distance(c : carrier_t; n : counter_t) : offset_t;
begin
  return (n - board[c].head + MODULUS) % MODULUS;
end;

function slot_at(c : carrier_t; k : offset_t) : slot_t;
begin
  return (board[c].head + k) % WINDOW;
end;

function state_at(c : carrier_t; k : offset_t) : slot_state_t;
begin
  return board[c].slot[slot_at(c, k)].state;
end;

function start_at(c : carrier_t; k : offset_t) : boolean;
begin
  return source[c][board[c].slot[slot_at(c, k)].frame].s;
end;

function end_at(c : carrier_t; k : offset_t) : boolean;
begin
  return source[c][board[c].slot[slot_at(c, k)].frame].e;
end;

function is_open(c : carrier_t) : boolean;
begin
  return release.open & release.carrier = c;
end;

-- RELEASE CONDITIONS

function releasable(c : carrier_t) : boolean;
begin
  if !board[c].head_valid then
    return false;
  end;
  if state_at(c, 0) != PRESENT then
    return false;
  end;
  if !start_at(c, 0) then
    return false;
  end;
  for k : slot_t do
    if state_at(c, k) != PRESENT then
      return false;
    end;
    if k > 0 & start_at(c, k) then
      return true;
    end;
    if end_at(c, k) then
      return true;
    end;
    if k + 1 >= WINDOW / 2 then
      return true;
    end;
  end;
  return false;
end;

function first_missing(c : carrier_t) : offset_t;
begin
  for k : slot_t do
    if state_at(c, k) = EMPTY then
      return k;
    end;
  end;
  return WINDOW;
end;

function filled_after(c : carrier_t; k : offset_t) : offset_t;
begin
  for j : slot_t do
    if j > k & (state_at(c, j) = RESERVED | state_at(c, j) = PRESENT) then
      return j;
    end;
  end;
  return 0;
end;

function timer_runs(c : carrier_t) : boolean;
var
  k : offset_t;
begin
  if !board[c].head_valid then
    return false;
  end;
  if is_open(c) then
    return state_at(c, 0) != PRESENT;
  end;
  if releasable(c) then
    return false;
  end;
  if board[c].ahead_valid then
    return true;
  end;
  k := first_missing(c);
  return k < WINDOW & filled_after(c, k) != 0;
end;

function orphan_at_head(c : carrier_t) : boolean;
begin
  return !is_open(c) & board[c].head_valid & state_at(c, 0) = PRESENT & !start_at(c, 0);
end;

-- TEST OUTCOMES

function test_retries(p : path_t) : boolean;
var
  c : carrier_t;
  n : counter_t;
  d : offset_t;
begin
  c := mover[p].carrier;
  n := counter_of(mover[p].frame);
  if !board[c].enabled | !board[c].head_valid then
    return false;
  end;
  d := distance(c, n);
  if d < WINDOW then
    return board[c].slot[slot_of(n)].state = STALE;
  end;
  return d < 2 * WINDOW & releasable(c);
end;

function held(c : carrier_t) : boolean;
begin
  return exists p : path_t do
    mover[p].phase = TESTING & mover[p].carrier = c & board[c].enabled
    & board[c].head_valid & distance(c, counter_of(mover[p].frame)) >= WINDOW
    & test_retries(p)
  end;
end;

-- A first copy newer than every counter tested, at most a window past the
-- ahead counter of the last skip.
function follows_recovery(p : path_t) : boolean;
var
  c : carrier_t;
begin
  c := mover[p].carrier;
  return recovery[c].active & tested[c].any & mover[p].frame > tested[c].last
         & mover[p].frame <= recovery[c].from + WINDOW;
end;

-- SCOREBOARD ACTIONS

procedure clear_slot(c : carrier_t; s : slot_t);
begin
  board[c].slot[s].state := EMPTY;
  undefine board[c].slot[s].frame;
  undefine board[c].slot[s].owner;
end;

procedure move_head(c : carrier_t; n : counter_t);
begin
  board[c].head := n;
  if board[c].ahead_valid then
    if (board[c].ahead - n + MODULUS) % MODULUS < WINDOW then
      board[c].ahead_valid := false;
      undefine board[c].ahead;
    end;
  end;
end;

procedure free_head(c : carrier_t);
begin
  clear_slot(c, slot_at(c, 0));
  move_head(c, (board[c].head + 1) % MODULUS);
end;

procedure end_recovery(c : carrier_t);
begin
  recovery[c].active := false;
  undefine recovery[c].from;
end;

-- A fresh head may lie behind frames already sent, so order is checked per head.
procedure forget_sent(c : carrier_t);
begin
  sent[c].any := false;
  undefine sent[c].last;
  tested[c].any := false;
  undefine tested[c].last;
  end_recovery(c);
end;

procedure apply_change(c : carrier_t; change : change_t);
begin
  for s : slot_t do
    switch board[c].slot[s].state
    case PRESENT:
      clear_slot(c, s);
    case RESERVED:
      board[c].slot[s].state := STALE;
    else
    end;
  end;
  board[c].head_valid := false;
  undefine board[c].head;
  board[c].ahead_valid := false;
  undefine board[c].ahead;
  if change = DISABLE then
    board[c].enabled := false;
  end;
  forget_sent(c);
end;

procedure end_pdu();
var
  c : carrier_t;
begin
  c := release.carrier;
  undefine release;
  release.open := false;
  if board[c].held_change != NO_CHANGE then
    apply_change(c, board[c].held_change);
    board[c].held_change := NO_CHANGE;
  end;
end;

procedure skip(c : carrier_t);
var
  k : offset_t;
  j : offset_t;
  target : counter_t;
  passed : offset_t;
  with_ahead : boolean;
begin
  with_ahead := board[c].ahead_valid;
  end_recovery(c);

  -- Every counter up to the ahead counter was dropped or is still on its way,
  -- so the head passes all of them and the whole window.
  if with_ahead then
    target := (board[c].ahead + 1) % MODULUS;
    for s : slot_t do
      switch board[c].slot[s].state
      case PRESENT:
        clear_slot(c, s);
      case RESERVED:
        board[c].slot[s].state := STALE;
      else
      end;
    end;
    board[c].head := target;
    board[c].ahead_valid := false;
    undefine board[c].ahead;
  else
    k := first_missing(c);
    for i : slot_t do
      if i < k & state_at(c, i) = PRESENT then
        clear_slot(c, slot_at(c, i));
      end;
    end;

    j := 0;
    if k < WINDOW then
      j := filled_after(c, k);
    end;
    if j != 0 then
      target := (board[c].head + j) % MODULUS;
    else
      target := (board[c].head + k) % MODULUS;
    end;

    passed := distance(c, target);
    for i : slot_t do
      if i < passed & state_at(c, i) = RESERVED then
        board[c].slot[slot_at(c, i)].state := STALE;
      end;
    end;
    move_head(c, target);
  end;

  if with_ahead then
    assert tested[c].any & distance(c, counter_of(tested[c].last)) >= MODULUS / 2
           "skip past the ahead counter leaves a tested counter at or after the head";
    recovery[c].active := true;
    recovery[c].from := tested[c].last;
  end;

  if is_open(c) then
    end_pdu();
  end;
end;

procedure reserve(p : path_t; c : carrier_t; n : counter_t);
begin
  board[c].slot[slot_of(n)].state := RESERVED;
  board[c].slot[slot_of(n)].owner := p;
  mover[p].phase := WRITING;
  mover[p].slot := slot_of(n);
end;

procedure drop_unit(p : path_t);
begin
  undefine mover[p];
  mover[p].phase := IDLE;
end;

procedure test(p : path_t);
var
  c : carrier_t;
  n : counter_t;
  d : offset_t;
  f : frame_t;
begin
  c := mover[p].carrier;
  f := mover[p].frame;
  n := counter_of(f);
  if !board[c].enabled then
    drop_unit(p);
    return;
  end;

  -- A fresh head is judged like any other counter, so a stale slot is retried.
  if !board[c].head_valid then
    board[c].head_valid := true;
    board[c].head := n;
  end;

  d := distance(c, n);
  assert !(follows_recovery(p) & d >= WINDOW)
         "new counter after a skip past the ahead counter dropped as ahead or late";
  if !tested[c].any | f > tested[c].last then
    tested[c].any := true;
    tested[c].last := f;
  end;
  if d < WINDOW then
    switch board[c].slot[slot_of(n)].state
    case EMPTY:
      reserve(p, c, n);
    case RESERVED, PRESENT:
      drop_unit(p);
    case STALE:
    end;
  elsif d < MODULUS / 2 then
    if !board[c].ahead_valid then
      board[c].ahead_valid := true;
      board[c].ahead := n;
    elsif (n - board[c].ahead + MODULUS) % MODULUS < MODULUS / 2 then
      board[c].ahead := n;
    end;
    drop_unit(p);
  else
    drop_unit(p);
  end;
end;

procedure mark(p : path_t; drop : boolean);
var
  c : carrier_t;
  s : slot_t;
begin
  c := mover[p].carrier;
  s := mover[p].slot;
  assert board[c].slot[s].owner = p "mark from a mover that does not own the slot";
  switch board[c].slot[s].state
  case RESERVED:
    if drop then
      clear_slot(c, s);
    else
      board[c].slot[s].state := PRESENT;
      board[c].slot[s].frame := mover[p].frame;
      undefine board[c].slot[s].owner;
    end;
  case STALE:
    clear_slot(c, s);
  else
    error "mark on a slot that is neither reserved nor stale";
  end;
  drop_unit(p);
end;

-- START

-- A restart gives a PDU whose E never comes, as a gateway restart would.
ruleset pattern : 0..PATTERNS-1; restart : boolean do
startstate "source"
var
  bits : 0..PATTERNS-1;
begin
  for c : carrier_t do
    bits := pattern;
    for f : frame_t do
      source[c][f].e := bits % 2 = 1;
      bits := bits / 2;
      if f = 0 then
        source[c][f].s := true;
      else
        source[c][f].s := source[c][f - 1].e | restart & f = RESTART_FRAME;
      end;
    end;
    board[c].enabled := true;
    board[c].head_valid := false;
    undefine board[c].head;
    board[c].ahead_valid := false;
    undefine board[c].ahead;
    board[c].held_change := NO_CHANGE;
    for s : slot_t do
      clear_slot(c, s);
    end;
    sent[c].any := false;
    undefine sent[c].last;
    tested[c].any := false;
    undefine tested[c].last;
    end_recovery(c);
  end;
  for p : path_t do
    for c : carrier_t do
      taken[p][c] := 0;
    end;
    drop_unit(p);
  end;
  undefine release;
  release.open := false;
  config_left := CONFIG_WRITES;
  abort_left := PATH_ABORTS;
end;
end;

-- PATHS AND MOVERS

-- Frames between taken and f are lost on this path.
ruleset p : path_t; c : carrier_t; f : frame_t do
rule "path delivers a frame"
  mover[p].phase = IDLE & f >= taken[p][c]
==>
begin
  taken[p][c] := f + 1;
  mover[p].phase := TESTING;
  mover[p].carrier := c;
  mover[p].frame := f;
end;
end;

ruleset p : path_t; c : carrier_t do
rule "path loses the rest"
  mover[p].phase = IDLE & taken[p][c] < FRAMES
==>
begin
  taken[p][c] := FRAMES;
end;
end;

ruleset p : path_t do
rule "mover tests"
  mover[p].phase = TESTING & !test_retries(p)
==>
begin
  test(p);
end;

rule "mover marks present"
  mover[p].phase = WRITING
==>
begin
  mark(p, false);
end;

rule "path abort"
  abort_left > 0 & mover[p].phase != IDLE
==>
begin
  abort_left := abort_left - 1;
  if mover[p].phase = WRITING then
    mark(p, true);
  else
    drop_unit(p);
  end;
end;
end;

-- CONFIGURATION

-- Configuration frames pass through mover A, so it holds no reservation then.
ruleset c : carrier_t; write : write_t do
rule "configuration write"
  config_left > 0 & mover[PATH_A].phase = IDLE & board[c].held_change = NO_CHANGE
  & (write = WRITE_RESYNC
     | write = WRITE_DISABLE & board[c].enabled
     | write = WRITE_ENABLE & !board[c].enabled)
==>
begin
  config_left := config_left - 1;
  switch write
  case WRITE_ENABLE:
    board[c].enabled := true;
  case WRITE_RESYNC:
    if is_open(c) then
      board[c].held_change := RESYNC;
    else
      apply_change(c, RESYNC);
    end;
  case WRITE_DISABLE:
    if is_open(c) then
      board[c].held_change := DISABLE;
    else
      apply_change(c, DISABLE);
    end;
  end;
end;
end;

-- RELEASE

ruleset c : carrier_t do
rule "release opens"
  !release.open & releasable(c)
  & (held(c) | !exists other : carrier_t do held(other) & releasable(other) end)
==>
begin
  release.open := true;
  release.carrier := c;
  release.started := false;
  release.count := 0;
end;

rule "gap timeout"
  timer_runs(c)
==>
begin
  skip(c);
end;

rule "orphan tail freed"
  orphan_at_head(c)
==>
begin
  free_head(c);
end;
end;

rule "release sends the head slot"
  release.open & state_at(release.carrier, 0) = PRESENT
==>
var
  c : carrier_t;
  f : frame_t;
begin
  c := release.carrier;
  f := board[c].slot[slot_at(c, 0)].frame;
  if release.started & source[c][f].s then
    end_pdu();
  else
    assert counter_of(f) = board[c].head "slot holds data of another counter";
    assert !sent[c].any | f > sent[c].last "frame sent twice or out of order";
    if release.started then
      assert f = release.last + 1 "PDU skips a frame";
    else
      assert source[c][f].s "PDU opened without S";
      release.started := true;
    end;
    sent[c].any := true;
    sent[c].last := f;
    release.last := f;
    release.count := release.count + 1;
    free_head(c);
    if source[c][f].e then
      end_pdu();
    end;
  end;
end;

-- PROPERTIES

invariant "one owner per slot"
  forall c : carrier_t do forall s : slot_t do
    (board[c].slot[s].state = RESERVED | board[c].slot[s].state = STALE)
    -> (mover[board[c].slot[s].owner].phase = WRITING
        & mover[board[c].slot[s].owner].carrier = c
        & mover[board[c].slot[s].owner].slot = s)
  end end;

invariant "every reservation has its slot"
  forall p : path_t do
    mover[p].phase = WRITING
    -> ((board[mover[p].carrier].slot[mover[p].slot].state = RESERVED
         | board[mover[p].carrier].slot[mover[p].slot].state = STALE)
        & board[mover[p].carrier].slot[mover[p].slot].owner = p)
  end;

invariant "present data belongs to its counter"
  forall c : carrier_t do forall s : slot_t do
    board[c].slot[s].state = PRESENT
    -> (board[c].head_valid
        & slot_of(counter_of(board[c].slot[s].frame)) = s
        & distance(c, counter_of(board[c].slot[s].frame)) < WINDOW)
  end end;

invariant "ahead counter beyond the window"
  forall c : carrier_t do
    board[c].ahead_valid
    -> (board[c].head_valid & distance(c, board[c].ahead) >= WINDOW
        & distance(c, board[c].ahead) < MODULUS / 2)
  end;

cover "PDU longer than the window sent past it"
  release.open & release.count > WINDOW;

cover "fragment held while its carrier is full"
  exists c : carrier_t do held(c) end;

cover "skip past an ahead counter"
  exists c : carrier_t do recovery[c].active end;

-- QUIESCENCE

-- Traffic is over and nothing waits but an incomplete PDU at the head. A
-- state where no other rule can fire must be one of these.
rule "quiescent"
  !release.open
  & forall p : path_t do
      mover[p].phase = IDLE
      & forall c : carrier_t do taken[p][c] = FRAMES end
    end
  & forall c : carrier_t do
      board[c].held_change = NO_CHANGE & !board[c].ahead_valid
      & !releasable(c) & !orphan_at_head(c)
      & forall s : slot_t do
          board[c].slot[s].state = EMPTY | board[c].slot[s].state = PRESENT
        end
      & (board[c].head_valid
         -> forall k : slot_t do
              k > 0 & state_at(c, k) = PRESENT -> state_at(c, k - 1) = PRESENT
            end)
    end
==>
begin
end;
