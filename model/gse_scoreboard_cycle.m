-- SIZES

const
  CARRIERS : 1;
  WINDOW : 2;
  MODULUS : 8;             -- counter modulo, stands for 2^16
  FRAMES : 2;              -- frames each carrier sends
  PATTERNS : 4;            -- 2^FRAMES choices of E flags
  FIRST_COUNTER : 7;       -- counters wrap after the first frame
  STRIDE : 1;              -- counters from one frame to the next
  RESTART_FRAME : 1;       -- frame that may carry S without an E before it
  RESERVATIONS : 2;        -- reservations a mover may hold
  QUEUE : 2;               -- ingress units of path A
  QUEUE_B : 1;             -- ingress units of path B
  CONFIG_WRITES : 1;
  PATH_ABORTS : 1;

-- TYPES

type
  carrier_t : 0..CARRIERS-1;
  counter_t : 0..MODULUS-1;
  offset_t : 0..MODULUS-1;
  slot_t : 0..WINDOW-1;
  frame_t : 0..FRAMES-1;
  progress_t : 0..FRAMES;
  entry_t : 0..RESERVATIONS-1;
  unit_t : 0..QUEUE-1;
  count_t : 0..QUEUE;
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

  change_t : enum { NO_CHANGE, RESYNC, DISABLE, ENABLE };

  carrier_r : record
    enabled : boolean;
    head_valid : boolean;
    head : counter_t;
    ahead_valid : boolean;
    ahead : counter_t;
    held_change : change_t;
    slot : array [slot_t] of slot_r;
  end;

  board_t : array [carrier_t] of carrier_r;
  passed_t : array [carrier_t] of array [slot_t] of boolean;

  unit_kind_t : enum { DATA_UNIT, CONFIG_UNIT };

  unit_r : record
    kind : unit_kind_t;
    carrier : carrier_t;
    frame : frame_t;
    change : change_t;
    applied : boolean;     -- configuration written
  end;

  reservation_r : record
    valid : boolean;
    carrier : carrier_t;
    slot : slot_t;
    frame : frame_t;
    read : boolean;        -- last buffer read of its unit issued
    written : boolean;     -- last bank write granted
  end;

  test_result_t : enum { NO_TEST, ACCEPTED, DROPPED, RETRIED };

  -- Units are numbered from the free pointer. The descriptor stage holds the
  -- unit just before the look pointer.
  mover_r : record
    unit : array [unit_t] of unit_r;
    queued : count_t;
    look : count_t;
    described : boolean;   -- descriptor stage holds a unit
    accepted : boolean;    -- its slot is reserved, waiting for the read engine
    reading : boolean;
    read_unit : unit_t;
    owed : count_t;
    behind : count_t;
    reservation : array [entry_t] of reservation_r;
    abort : boolean;       -- synchronized path reset
    flush : boolean;       -- abort seen, reservations still being released
  end;

  release_r : record
    open : boolean;
    carrier : carrier_t;
    started : boolean;
    last : frame_t;
    deferred : boolean;    -- head slot read whole at its open, advanced in this cycle
    deferred_carrier : carrier_t;
    before : boolean;      -- a PDU was open in the cycle before
    before_carrier : carrier_t;
  end;

  egress_r : record
    any : boolean;
    last : frame_t;
  end;

-- STATE

var
  source : array [carrier_t] of array [frame_t] of fragment_r;
  taken : array [path_t] of array [carrier_t] of progress_t;
  mover : array [path_t] of mover_r;
  board : board_t;
  release : release_r;
  sent : array [carrier_t] of egress_r;
  config_left : 0..CONFIG_WRITES;
  abort_left : 0..PATH_ABORTS;

-- COUNTERS AND SLOTS

function counter_of(f : frame_t) : counter_t;
begin
  return (FIRST_COUNTER + f * STRIDE) % MODULUS;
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

function open_before(c : carrier_t) : boolean;
begin
  return release.before & release.before_carrier = c;
end;

function deferred_on(c : carrier_t) : boolean;
begin
  return release.deferred & release.deferred_carrier = c;
end;

function capacity(p : path_t) : count_t;
begin
  if p = PATH_B then
    return QUEUE_B;
  end;
  return QUEUE;
end;

function reservations(p : path_t) : 0..RESERVATIONS;
var
  count : 0..RESERVATIONS;
begin
  count := 0;
  for i : entry_t do
    if mover[p].reservation[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- MOVER STAGES (REGISTERED STATE)

function stopped(p : path_t) : boolean;
begin
  return mover[p].abort | mover[p].flush;
end;

function described_kind(p : path_t) : unit_kind_t;
begin
  return mover[p].unit[mover[p].look - 1].kind;
end;

-- Nothing is tested while a configuration unit is in the read engine.
function config_busy(p : path_t) : boolean;
begin
  return mover[p].reading & mover[p].unit[mover[p].read_unit].kind = CONFIG_UNIT;
end;

function tests(p : path_t) : boolean;
begin
  return mover[p].described & !mover[p].accepted & described_kind(p) = DATA_UNIT
         & !stopped(p) & reservations(p) < RESERVATIONS & !config_busy(p);
end;

-- RELEASE CONDITIONS (REGISTERED STATE)

function releasable(c : carrier_t) : boolean;
begin
  if !board[c].head_valid | board[c].held_change != NO_CHANGE then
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

-- The slot after a head that is being advanced holds a whole PDU.
function next_releasable(c : carrier_t) : boolean;
begin
  return board[c].head_valid & board[c].held_change = NO_CHANGE
         & state_at(c, 1) = PRESENT & start_at(c, 1) & end_at(c, 1);
end;

function may_open(c : carrier_t) : boolean;
begin
  if release.open then
    return false;
  end;
  if deferred_on(c) then
    return next_releasable(c);
  end;
  return releasable(c);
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
  return !open_before(c) & !is_open(c) & board[c].head_valid
         & state_at(c, 0) = PRESENT & !start_at(c, 0);
end;

-- NEXT-STATE UPDATES

procedure clear_slot(var nb : board_t; c : carrier_t; s : slot_t);
begin
  nb[c].slot[s].state := EMPTY;
  undefine nb[c].slot[s].frame;
  undefine nb[c].slot[s].owner;
end;

procedure move_head(var nb : board_t; c : carrier_t; n : counter_t);
begin
  nb[c].head := n;
  if nb[c].ahead_valid then
    if (nb[c].ahead - n + MODULUS) % MODULUS < WINDOW then
      nb[c].ahead_valid := false;
      undefine nb[c].ahead;
    end;
  end;
end;

-- A fresh head may lie behind frames already sent, so order is checked per head.
procedure forget_sent(c : carrier_t);
begin
  sent[c].any := false;
  undefine sent[c].last;
end;

procedure head_change(var moved : array [carrier_t] of boolean; c : carrier_t);
begin
  assert !moved[c] "two head changes of one carrier in one cycle";
  moved[c] := true;
end;

procedure apply_change(var nb : board_t; var passed : passed_t; c : carrier_t;
                       change : change_t);
begin
  for s : slot_t do
    switch board[c].slot[s].state
    case PRESENT:
      clear_slot(nb, c, s);
    case RESERVED:
      nb[c].slot[s].state := STALE;
      passed[c][s] := true;
    else
    end;
  end;
  nb[c].head_valid := false;
  undefine nb[c].head;
  nb[c].ahead_valid := false;
  undefine nb[c].ahead;
  if change = DISABLE then
    nb[c].enabled := false;
  end;
  forget_sent(c);
end;

procedure skip(var nb : board_t; var passed : passed_t; c : carrier_t);
var
  k : offset_t;
  j : offset_t;
  target : counter_t;
  span : offset_t;
  with_ahead : boolean;
begin
  with_ahead := board[c].ahead_valid;

  -- Every counter up to the ahead counter was dropped or is still on its way,
  -- so the head passes all of them and the whole window.
  if with_ahead then
    target := (board[c].ahead + 1) % MODULUS;
    for s : slot_t do
      switch board[c].slot[s].state
      case PRESENT:
        clear_slot(nb, c, s);
      case RESERVED:
        nb[c].slot[s].state := STALE;
        passed[c][s] := true;
      else
      end;
    end;
    nb[c].head := target;
    nb[c].ahead_valid := false;
    undefine nb[c].ahead;
  else
    k := first_missing(c);
    for i : slot_t do
      if i < k & state_at(c, i) = PRESENT then
        clear_slot(nb, c, slot_at(c, i));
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

    span := distance(c, target);
    for i : slot_t do
      if i < span & state_at(c, i) = RESERVED then
        nb[c].slot[slot_at(c, i)].state := STALE;
        passed[c][slot_at(c, i)] := true;
      end;
    end;
    move_head(nb, c, target);
  end;

  if with_ahead then
    assert (board[c].ahead - nb[c].head + MODULUS) % MODULUS >= MODULUS / 2
           "skip past the ahead counter leaves it at or after the head";
  end;
end;

-- Slot k after the head goes out on egress; its advance may come later.
procedure send_slot(c : carrier_t; k : offset_t; first : boolean; previous : frame_t);
var
  f : frame_t;
begin
  assert board[c].head_valid & state_at(c, k) = PRESENT "read of a slot that is not present";
  f := board[c].slot[slot_at(c, k)].frame;
  assert counter_of(f) = (board[c].head + k) % MODULUS "slot holds data of another counter";
  assert !sent[c].any | f > sent[c].last "frame sent twice or out of order";
  if first then
    assert source[c][f].s "PDU opened without S";
  else
    assert f = previous + 1 "PDU skips a frame";
  end;
  sent[c].any := true;
  sent[c].last := f;
end;

procedure advance(var nb : board_t; var moved : array [carrier_t] of boolean;
                  var stepped : array [carrier_t] of boolean;
                  var advances : 0..2; c : carrier_t);
begin
  assert board[c].head_valid & state_at(c, 0) = PRESENT "advance of a head slot that is not present";
  assert advances = 0 "two advances in one cycle";
  advances := advances + 1;
  clear_slot(nb, c, slot_at(c, 0));
  move_head(nb, c, (board[c].head + 1) % MODULUS);
  head_change(moved, c);
  stepped[c] := true;
end;

procedure take_reservation(p : path_t; c : carrier_t; s : slot_t; f : frame_t);
var
  i : 0..RESERVATIONS;
begin
  i := reservations(p);
  mover[p].reservation[i].valid := true;
  mover[p].reservation[i].carrier := c;
  mover[p].reservation[i].slot := s;
  mover[p].reservation[i].frame := f;
  mover[p].reservation[i].read := false;
  mover[p].reservation[i].written := false;
end;

-- The read engine takes kept units in the order of their reservations.
procedure reservation_read(p : path_t);
var
  marked : boolean;
begin
  marked := false;
  for i : entry_t do
    if !marked & mover[p].reservation[i].valid & !mover[p].reservation[i].read then
      mover[p].reservation[i].read := true;
      marked := true;
    end;
  end;
end;

procedure retire_oldest(p : path_t);
begin
  for i : entry_t do
    if i + 1 < RESERVATIONS then
      mover[p].reservation[i] := mover[p].reservation[i + 1];
    end;
  end;
  undefine mover[p].reservation[RESERVATIONS - 1];
  mover[p].reservation[RESERVATIONS - 1].valid := false;
end;

procedure clear_unit(p : path_t; u : unit_t);
begin
  undefine mover[p].unit[u];
end;

procedure push_unit(p : path_t; kind : unit_kind_t; c : carrier_t);
var
  u : unit_t;
begin
  u := mover[p].queued;
  mover[p].unit[u].kind := kind;
  mover[p].unit[u].carrier := c;
  mover[p].queued := mover[p].queued + 1;
end;

-- The free pointer steps past the oldest unit.
procedure free_unit(p : path_t);
begin
  for u : unit_t do
    if u + 1 < QUEUE then
      mover[p].unit[u] := mover[p].unit[u + 1];
    end;
  end;
  clear_unit(p, QUEUE - 1);
  mover[p].queued := mover[p].queued - 1;
  if mover[p].look > 0 then
    mover[p].look := mover[p].look - 1;
  end;
  if mover[p].reading then
    mover[p].read_unit := mover[p].read_unit - 1;
  end;
end;

procedure stop_read(p : path_t);
begin
  mover[p].reading := false;
  undefine mover[p].read_unit;
end;

-- START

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
      board[c].slot[s].state := EMPTY;
      undefine board[c].slot[s].frame;
      undefine board[c].slot[s].owner;
    end;
    sent[c].any := false;
    undefine sent[c].last;
  end;
  for p : path_t do
    for c : carrier_t do
      taken[p][c] := 0;
    end;
    undefine mover[p];
    mover[p].queued := 0;
    mover[p].look := 0;
    mover[p].described := false;
    mover[p].accepted := false;
    mover[p].reading := false;
    mover[p].owed := 0;
    mover[p].behind := 0;
    for i : entry_t do
      mover[p].reservation[i].valid := false;
    end;
    mover[p].abort := false;
    mover[p].flush := false;
  end;
  undefine release;
  release.open := false;
  release.deferred := false;
  release.before := false;
  config_left := CONFIG_WRITES;
  abort_left := PATH_ABORTS;
end;
end;

-- CROSSING AND BANK EVENTS BETWEEN CORE EDGES

-- Frames between taken and f are lost on this path.
ruleset p : path_t; c : carrier_t; f : frame_t do
rule "unit crosses"
  mover[p].queued < capacity(p) & f >= taken[p][c]
==>
begin
  taken[p][c] := f + 1;
  push_unit(p, DATA_UNIT, c);
  mover[p].unit[mover[p].queued - 1].frame := f;
end;
end;

ruleset p : path_t; c : carrier_t do
rule "path loses the rest"
  taken[p][c] < FRAMES
==>
begin
  taken[p][c] := FRAMES;
end;
end;

ruleset c : carrier_t; change : change_t do
rule "configuration frame crosses"
  config_left > 0 & change != NO_CHANGE & mover[PATH_A].queued < QUEUE
==>
begin
  config_left := config_left - 1;
  push_unit(PATH_A, CONFIG_UNIT, c);
  mover[PATH_A].unit[mover[PATH_A].queued - 1].change := change;
  mover[PATH_A].unit[mover[PATH_A].queued - 1].applied := false;
end;
end;

ruleset p : path_t do
rule "last bank write granted"
  mover[p].reservation[0].valid & mover[p].reservation[0].read
  & !mover[p].reservation[0].written & !stopped(p)
==>
begin
  mover[p].reservation[0].written := true;
end;

rule "path reset"
  abort_left > 0 & !mover[p].abort
==>
begin
  abort_left := abort_left - 1;
  mover[p].abort := true;
end;

rule "path leaves reset"
  mover[p].abort
==>
begin
  mover[p].abort := false;
end;
end;

-- CORE CLOCK EDGE
--
-- action: 0 release idle or stalled, 1 to CARRIERS opens carrier action - 1
-- without finishing a slot, CARRIERS + 1 reads the head slot of the open PDU,
-- CARRIERS + 2 to 2 * CARRIERS + 1 opens carrier action - CARRIERS - 2 and
-- reads its first slot whole in the opening cycle. timeout: 0 none, else the
-- carrier whose gap timer reaches the timeout. orphan_waits: a carrier left
-- out of the model takes this cycle's orphan free. last_read: the read engine
-- of a path issues the last buffer read of its unit.

ruleset action : 0..2*CARRIERS+1; timeout : 0..CARRIERS; orphan_waits : boolean;
        last_read_a : boolean; last_read_b : boolean do
rule "core cycle"
  (action = 0
   | action <= CARRIERS & may_open(action - 1)
   | action = CARRIERS + 1 & release.open & !release.deferred
     & state_at(release.carrier, 0) = PRESENT
     & !(release.started & start_at(release.carrier, 0))
   | action >= CARRIERS + 2 & may_open(action - CARRIERS - 2))
  & (timeout = 0 | timer_runs(timeout - 1))
  & (!last_read_a | mover[PATH_A].reading & !stopped(PATH_A))
  & (!last_read_b | mover[PATH_B].reading & !stopped(PATH_B))
==>
var
  nb : board_t;
  passed : passed_t;
  moved : array [carrier_t] of boolean;
  stepped : array [carrier_t] of boolean;
  advances : 0..2;
  pdu_ends : boolean;
  opening : boolean;
  whole : boolean;
  bypass : boolean;
  open_carrier : carrier_t;
  open_frame : frame_t;
  open_ends : boolean;
  orphan_done : boolean;
  head_set_by_a : boolean;
  head_set_carrier : carrier_t;
  head_set_counter : counter_t;
  reserved_by_a : boolean;
  reserved_carrier : carrier_t;
  reserved_slot : slot_t;
  stop : array [path_t] of boolean;
  held : array [path_t] of 0..RESERVATIONS;
  finish : array [path_t] of boolean;
  result : array [path_t] of test_result_t;
  c : carrier_t;
  n : counter_t;
  d : offset_t;
  s : slot_t;
  u : unit_t;
  drop : boolean;
  f : frame_t;
  accept : boolean;
  decided : boolean;
  pop : boolean;
  read_free : boolean;
  job_ready : boolean;
  take : boolean;
  described_done : boolean;
  load : boolean;
begin
  nb := board;
  for i : carrier_t do
    moved[i] := false;
    stepped[i] := false;
    for j : slot_t do
      passed[i][j] := false;
    end;
  end;
  advances := 0;
  pdu_ends := false;
  for p : path_t do
    stop[p] := stopped(p);
    held[p] := reservations(p);
    result[p] := NO_TEST;
    finish[p] := p = PATH_A & last_read_a | p = PATH_B & last_read_b;
    if finish[p] & mover[p].unit[mover[p].read_unit].kind = CONFIG_UNIT then
      finish[p] := board[mover[p].unit[mover[p].read_unit].carrier].held_change = NO_CHANGE;
    end;
  end;

  -- RELEASE
  -- A slot read whole in the opening cycle is advanced in the next cycle.
  if release.deferred then
    advance(nb, moved, stepped, advances, release.deferred_carrier);
  end;

  if release.open & !release.deferred then
    c := release.carrier;
    if timeout = c + 1 then
      pdu_ends := true;
    elsif state_at(c, 0) = PRESENT & release.started & start_at(c, 0) then
      assert board[c].slot[slot_at(c, 0)].frame != release.last "PDU ended by a slot it sent";
      pdu_ends := true;
    elsif action = CARRIERS + 1 then
      f := board[c].slot[slot_at(c, 0)].frame;
      send_slot(c, 0, !release.started, release.last);
      advance(nb, moved, stepped, advances, c);
      release.started := true;
      release.last := f;
      if source[c][f].e then
        pdu_ends := true;
      end;
    end;
  end;

  -- While the head is advanced from the deferred flop, the open goes to the
  -- slot after it.
  opening := action != 0 & action != CARRIERS + 1;
  whole := action >= CARRIERS + 2;
  if opening then
    if whole then
      open_carrier := action - CARRIERS - 2;
    else
      open_carrier := action - 1;
    end;
    c := open_carrier;
    bypass := deferred_on(c);
    assert board[c].held_change = NO_CHANGE "open of a carrier with a change held";
    if bypass then
      assert state_at(c, 1) = PRESENT & start_at(c, 1) & end_at(c, 1)
             "bypass open of a slot without S and E";
    end;
    if whole then
      if bypass then
        d := 1;
      else
        d := 0;
      end;
      open_frame := board[c].slot[slot_at(c, d)].frame;
      send_slot(c, d, true, open_frame);
      open_ends := source[c][open_frame].e
                   | d = 0 & state_at(c, 1) = PRESENT & start_at(c, 1);
    end;
  end;

  -- CONFIGURATION
  for i : carrier_t do
    if board[i].held_change != NO_CHANGE & !open_before(i) then
      apply_change(nb, passed, i, board[i].held_change);
      nb[i].held_change := NO_CHANGE;
      head_change(moved, i);
    end;
  end;
  if finish[PATH_A] & mover[PATH_A].unit[mover[PATH_A].read_unit].kind = CONFIG_UNIT then
    u := mover[PATH_A].read_unit;
    c := mover[PATH_A].unit[u].carrier;
    assert !mover[PATH_A].unit[u].applied "configuration frame applied twice";
    mover[PATH_A].unit[u].applied := true;
    if mover[PATH_A].unit[u].change = ENABLE then
      nb[c].enabled := true;
    else
      nb[c].held_change := mover[PATH_A].unit[u].change;
    end;
  end;

  -- GAP SKIP
  if timeout != 0 then
    if !moved[timeout - 1] then
      skip(nb, passed, timeout - 1);
      head_change(moved, timeout - 1);
    end;
  end;

  -- ORPHAN TAIL
  orphan_done := orphan_waits;
  for i : carrier_t do
    if !orphan_done & orphan_at_head(i) & !moved[i] then
      clear_slot(nb, i, slot_at(i, 0));
      move_head(nb, i, (board[i].head + 1) % MODULUS);
      head_change(moved, i);
      orphan_done := true;
    end;
  end;

  -- TEST AND SET, A BEFORE B
  head_set_by_a := false;
  reserved_by_a := false;
  for p : path_t do
    if tests(p) then
      u := mover[p].look - 1;
      c := mover[p].unit[u].carrier;
      n := counter_of(mover[p].unit[u].frame);
      accept := false;
      decided := true;
      -- Under an advance only the counter of the head slot sees its class
      -- change, so only that one retries.
      if moved[c] & !(stepped[c] & slot_of(n) != slot_at(c, 0)) then
        decided := false;
      elsif !board[c].enabled then
        decided := true;
      elsif !board[c].head_valid then
        if p = PATH_B & head_set_by_a & head_set_carrier = c then
          decided := n = head_set_counter;
        else
          nb[c].head_valid := true;
          nb[c].head := n;
          if p = PATH_A then
            head_set_by_a := true;
            head_set_carrier := c;
            head_set_counter := n;
          end;
          if board[c].slot[slot_of(n)].state = STALE then
            decided := false;
          else
            accept := true;
          end;
        end;
      else
        d := distance(c, n);
        if d < WINDOW then
          switch board[c].slot[slot_of(n)].state
          case EMPTY:
            accept := !(p = PATH_B & reserved_by_a & reserved_carrier = c
                        & reserved_slot = slot_of(n));
          case STALE:
            decided := false;
          else
          end;
        elsif d < 2 * WINDOW & (releasable(c) | open_before(c)) then
          decided := false;
        elsif d < MODULUS / 2 then
          if !nb[c].ahead_valid then
            nb[c].ahead_valid := true;
            nb[c].ahead := n;
          elsif (n - nb[c].ahead + MODULUS) % MODULUS < MODULUS / 2 then
            nb[c].ahead := n;
          end;
        end;
      end;

      if accept then
        s := slot_of(n);
        nb[c].slot[s].state := RESERVED;
        nb[c].slot[s].owner := p;
        take_reservation(p, c, s, mover[p].unit[u].frame);
        if p = PATH_A then
          reserved_by_a := true;
          reserved_carrier := c;
          reserved_slot := s;
        end;
        result[p] := ACCEPTED;
      elsif decided then
        result[p] := DROPPED;
      else
        result[p] := RETRIED;
      end;
    end;
  end;

  -- PRESENT MARKS
  for p : path_t do
    if mover[p].reservation[0].valid
       & (mover[p].reservation[0].written | stop[p]) then
      c := mover[p].reservation[0].carrier;
      s := mover[p].reservation[0].slot;
      drop := !mover[p].reservation[0].written;
      assert board[c].slot[s].owner = p "mark from a mover that does not own the slot";
      switch board[c].slot[s].state
      case RESERVED:
        -- A head change in this cycle that passes the slot beats the mark.
        if passed[c][s] | drop then
          clear_slot(nb, c, s);
        else
          nb[c].slot[s].state := PRESENT;
          nb[c].slot[s].frame := mover[p].reservation[0].frame;
          undefine nb[c].slot[s].owner;
        end;
      case STALE:
        clear_slot(nb, c, s);
      else
        error "mark on a slot that is neither reserved nor stale";
      end;
      retire_oldest(p);
    end;
  end;

  -- DESCRIPTOR STAGE, READ ENGINE AND UNIT FREE
  for p : path_t do
    pop := mover[p].queued > 0 & (mover[p].owed > 0 | mover[p].abort);
    if stop[p] then
      -- A stop rewinds the look pointer to the free pointer, so every unit
      -- not yet freed is tested again.
      mover[p].described := false;
      mover[p].accepted := false;
      stop_read(p);
      mover[p].owed := 0;
      mover[p].behind := 0;
      mover[p].look := 0;
    else
      if pop then
        assert !(mover[p].reading & mover[p].read_unit = 0) "unit freed while it is read";
        assert !(mover[p].described & mover[p].look = 1) "unit freed before its test is over";
      end;
      read_free := !mover[p].reading | finish[p];
      -- A configuration unit goes to the read engine only once every unit
      -- before it is freed.
      job_ready := mover[p].described
                   & (mover[p].accepted
                      | described_kind(p) = CONFIG_UNIT & !mover[p].reading & mover[p].owed = 0);
      take := read_free & (job_ready | result[p] = ACCEPTED);
      described_done := result[p] = DROPPED | take;

      if mover[p].reading & !finish[p] then
        if pop then
          mover[p].owed := mover[p].owed - 1;
        end;
        if result[p] = DROPPED then
          mover[p].behind := mover[p].behind + 1;
        end;
      else
        mover[p].owed := mover[p].owed + mover[p].behind;
        if finish[p] then
          mover[p].owed := mover[p].owed + 1;
        end;
        if result[p] = DROPPED then
          mover[p].owed := mover[p].owed + 1;
        end;
        if pop then
          mover[p].owed := mover[p].owed - 1;
        end;
        mover[p].behind := 0;
      end;

      if finish[p] & mover[p].unit[mover[p].read_unit].kind = DATA_UNIT then
        reservation_read(p);
      end;
      if take then
        mover[p].reading := true;
        mover[p].read_unit := mover[p].look - 1;
      elsif finish[p] then
        stop_read(p);
      end;

      mover[p].accepted := mover[p].described & !described_done
                           & (mover[p].accepted | result[p] = ACCEPTED);
      load := mover[p].look < mover[p].queued & (!mover[p].described | described_done);
      mover[p].described := load | mover[p].described & !described_done;
      if load then
        mover[p].look := mover[p].look + 1;
      end;
    end;
    if pop then
      free_unit(p);
    end;
    mover[p].flush := mover[p].abort | mover[p].flush & held[p] > 0;
  end;

  -- END OF CYCLE
  release.before := release.open | opening;
  if release.open then
    release.before_carrier := release.carrier;
  elsif opening then
    release.before_carrier := open_carrier;
  else
    undefine release.before_carrier;
  end;
  release.deferred := false;
  undefine release.deferred_carrier;
  if pdu_ends then
    release.open := false;
    undefine release.carrier;
    undefine release.started;
    undefine release.last;
  elsif opening then
    release.carrier := open_carrier;
    if whole then
      release.deferred := true;
      release.deferred_carrier := open_carrier;
      release.open := !open_ends;
      if open_ends then
        undefine release.carrier;
        undefine release.started;
        undefine release.last;
      else
        release.started := true;
        release.last := open_frame;
      end;
    else
      release.open := true;
      release.started := false;
      undefine release.last;
    end;
  end;
  board := nb;
end;
end;

-- PROPERTIES

invariant "one owner per slot"
  forall c : carrier_t do forall s : slot_t do
    (board[c].slot[s].state = RESERVED | board[c].slot[s].state = STALE)
    -> exists i : entry_t do
         mover[board[c].slot[s].owner].reservation[i].valid
         & mover[board[c].slot[s].owner].reservation[i].carrier = c
         & mover[board[c].slot[s].owner].reservation[i].slot = s
       end
  end end;

invariant "every reservation has its slot"
  forall p : path_t do forall i : entry_t do
    mover[p].reservation[i].valid
    -> ((board[mover[p].reservation[i].carrier].slot[mover[p].reservation[i].slot].state = RESERVED
         | board[mover[p].reservation[i].carrier].slot[mover[p].reservation[i].slot].state = STALE)
        & board[mover[p].reservation[i].carrier].slot[mover[p].reservation[i].slot].owner = p)
  end end;

invariant "a reservation marks the slot of its own counter"
  forall p : path_t do forall i : entry_t do
    mover[p].reservation[i].valid
    -> mover[p].reservation[i].slot = slot_of(counter_of(mover[p].reservation[i].frame))
  end end;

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

invariant "look pointer between the free and write pointers"
  forall p : path_t do
    mover[p].look <= mover[p].queued
    & (mover[p].described -> mover[p].look > 0)
    & (mover[p].accepted -> mover[p].described)
    & (mover[p].reading -> (mover[p].read_unit < mover[p].look
                            & (mover[p].described -> mover[p].read_unit + 1 < mover[p].look)))
  end;

-- Units before the read engine are owed, and dropped units after it are behind.
invariant "units owed are exactly the units done"
  forall p : path_t do
    mover[p].reading
    -> (mover[p].owed = mover[p].read_unit
        & mover[p].behind + mover[p].read_unit + 1 + (mover[p].described ? 1 : 0) = mover[p].look)
  end
  & forall p : path_t do
    !mover[p].reading
    -> (mover[p].behind = 0
        & mover[p].owed + (mover[p].described ? 1 : 0) = mover[p].look)
  end;

invariant "a deferred advance frees a present head slot"
  release.deferred
  -> (board[release.deferred_carrier].head_valid
      & state_at(release.deferred_carrier, 0) = PRESENT);

cover "copies of one counter tested in one cycle"
  forall p : path_t do tests(p) end
  & mover[PATH_A].unit[mover[PATH_A].look - 1].carrier
    = mover[PATH_B].unit[mover[PATH_B].look - 1].carrier
  & mover[PATH_A].unit[mover[PATH_A].look - 1].frame
    = mover[PATH_B].unit[mover[PATH_B].look - 1].frame;

cover "accepted unit waits for the read engine"
  exists p : path_t do mover[p].accepted end;

cover "dropped copy behind a unit still read"
  exists p : path_t do mover[p].behind > 0 end;

cover "done unit left to be tested again after a stop"
  exists p : path_t do
    mover[p].abort & mover[p].owed > 0 & mover[p].look > mover[p].owed
  end;

cover "whole PDU next to a head advanced from the deferred flop"
  exists c : carrier_t do
    deferred_on(c) & !release.open & next_releasable(c)
  end;

cover "PDU stays open across its deferred advance"
  release.deferred & release.open;

-- Traffic is over and nothing waits but an incomplete PDU at the head.
liveness "quiescent with nothing stuck"
  !release.open & !release.deferred
  & forall p : path_t do
      mover[p].queued = 0 & !mover[p].described & !mover[p].reading
      & mover[p].owed = 0 & reservations(p) = 0 & !mover[p].abort & !mover[p].flush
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
    end;
