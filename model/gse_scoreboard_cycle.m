-- SIZES

const
  CARRIERS : 1;
  WINDOW : 2;
  MODULUS : 8;             -- counter modulo, stands for 2^16
  FRAMES : 3;              -- frames each carrier sends
  PATTERNS : 8;            -- 2^FRAMES choices of E flags
  FIRST_COUNTER : 7;       -- counters wrap after the first frame
  RESTART_FRAME : 1;       -- frame that may carry S without an E before it
  RESERVATIONS : 2;        -- reservations a mover may hold
  CONFIG_WRITES : 2;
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

  unit_kind_t : enum { NO_UNIT, DATA_UNIT, CONFIG_UNIT };

  unit_r : record
    kind : unit_kind_t;
    carrier : carrier_t;
    frame : frame_t;
    change : change_t;
  end;

  reservation_r : record
    valid : boolean;
    carrier : carrier_t;
    slot : slot_t;
    frame : frame_t;
    written : boolean;     -- last bank write granted
  end;

  mover_r : record
    unit : unit_r;
    reservation : array [entry_t] of reservation_r;
    aborting : boolean;    -- synchronized path reset seen
  end;

  release_r : record
    open : boolean;
    carrier : carrier_t;
    started : boolean;
    last : frame_t;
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

-- A configuration write that mover A makes in this cycle
function config_write_to(c : carrier_t) : boolean;
begin
  return mover[PATH_A].unit.kind = CONFIG_UNIT & !mover[PATH_A].aborting
         & mover[PATH_A].unit.carrier = c & board[c].held_change = NO_CHANGE;
end;

function head_changing_write(c : carrier_t) : boolean;
begin
  return config_write_to(c) & !is_open(c) & mover[PATH_A].unit.change != ENABLE;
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

procedure apply_change(var nb : board_t; var passed : passed_t; c : carrier_t;
                       change : change_t);
begin
  if change = ENABLE then
    nb[c].enabled := true;
    return;
  end;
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
begin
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
  elsif board[c].ahead_valid then
    target := (board[c].ahead - WINDOW + 1 + MODULUS) % MODULUS;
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

procedure send_head(var nb : board_t; c : carrier_t);
var
  f : frame_t;
begin
  f := board[c].slot[slot_at(c, 0)].frame;
  assert counter_of(f) = board[c].head "slot holds data of another counter";
  assert !sent[c].any | f > sent[c].last "frame sent twice or out of order";
  if release.started then
    assert f = release.last + 1 "PDU skips a frame";
  else
    assert source[c][f].s "PDU opened without S";
  end;
  sent[c].any := true;
  sent[c].last := f;
  clear_slot(nb, c, slot_at(c, 0));
  move_head(nb, c, (board[c].head + 1) % MODULUS);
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
  mover[p].reservation[i].written := false;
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

procedure drop_unit(p : path_t);
begin
  undefine mover[p].unit;
  mover[p].unit.kind := NO_UNIT;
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
    drop_unit(p);
    for i : entry_t do
      undefine mover[p].reservation[i];
      mover[p].reservation[i].valid := false;
    end;
    mover[p].aborting := false;
  end;
  undefine release;
  release.open := false;
  config_left := CONFIG_WRITES;
  abort_left := PATH_ABORTS;
end;
end;

-- CROSSING AND BANK EVENTS BETWEEN CORE EDGES

-- Frames between taken and f are lost on this path.
ruleset p : path_t; c : carrier_t; f : frame_t do
rule "unit crosses"
  mover[p].unit.kind = NO_UNIT & !mover[p].aborting & f >= taken[p][c]
==>
begin
  taken[p][c] := f + 1;
  mover[p].unit.kind := DATA_UNIT;
  mover[p].unit.carrier := c;
  mover[p].unit.frame := f;
end;
end;

ruleset p : path_t; c : carrier_t do
rule "path loses the rest"
  taken[p][c] < FRAMES & mover[p].unit.kind = NO_UNIT
==>
begin
  taken[p][c] := FRAMES;
end;
end;

ruleset c : carrier_t; change : change_t do
rule "configuration frame crosses"
  config_left > 0 & change != NO_CHANGE & mover[PATH_A].unit.kind = NO_UNIT
  & !mover[PATH_A].aborting
==>
begin
  config_left := config_left - 1;
  mover[PATH_A].unit.kind := CONFIG_UNIT;
  mover[PATH_A].unit.carrier := c;
  mover[PATH_A].unit.change := change;
end;
end;

ruleset p : path_t do
rule "last bank write granted"
  mover[p].reservation[0].valid & !mover[p].reservation[0].written
==>
begin
  mover[p].reservation[0].written := true;
end;

rule "path reset"
  abort_left > 0 & !mover[p].aborting
==>
begin
  abort_left := abort_left - 1;
  mover[p].aborting := true;
end;

rule "path leaves reset"
  mover[p].aborting & reservations(p) = 0
==>
begin
  mover[p].aborting := false;
end;
end;

-- CORE CLOCK EDGE
--
-- action: 0 release idle or stalled, 1 to CARRIERS opens carrier action - 1,
-- CARRIERS + 1 reads the head slot of the open PDU. timeout: 0 none, else the
-- carrier whose gap timer reaches the timeout. orphan_waits: a carrier left
-- out of the model takes this cycle's orphan free.

ruleset action : 0..CARRIERS+1; timeout : 0..CARRIERS; orphan_waits : boolean do
rule "core cycle"
  (action = 0
   | action <= CARRIERS & !release.open & releasable(action - 1)
     & !head_changing_write(action - 1)
   | action = CARRIERS + 1 & release.open
     & state_at(release.carrier, 0) = PRESENT
     & !(release.started & start_at(release.carrier, 0)))
  & (timeout = 0 | timer_runs(timeout - 1))
==>
var
  nb : board_t;
  passed : passed_t;
  moved : array [carrier_t] of boolean;
  pdu_ends : boolean;
  orphan_done : boolean;
  head_set_by_a : boolean;
  head_set_carrier : carrier_t;
  head_set_counter : counter_t;
  reserved_by_a : boolean;
  reserved_carrier : carrier_t;
  reserved_slot : slot_t;
  c : carrier_t;
  n : counter_t;
  d : offset_t;
  s : slot_t;
  drop : boolean;
  f : frame_t;
  accept : boolean;
  finish : boolean;
begin
  nb := board;
  for i : carrier_t do
    moved[i] := false;
    for j : slot_t do
      passed[i][j] := false;
    end;
  end;
  pdu_ends := false;

  -- RELEASE
  if release.open then
    c := release.carrier;
    if timeout = c + 1 then
      pdu_ends := true;
    elsif state_at(c, 0) = PRESENT & release.started & start_at(c, 0) then
      pdu_ends := true;
    elsif action = CARRIERS + 1 then
      f := board[c].slot[slot_at(c, 0)].frame;
      send_head(nb, c);
      moved[c] := true;
      release.started := true;
      release.last := f;
      if source[c][f].e then
        pdu_ends := true;
      end;
    end;
  end;

  -- CONFIGURATION
  for i : carrier_t do
    if board[i].held_change != NO_CHANGE & !is_open(i) then
      apply_change(nb, passed, i, board[i].held_change);
      nb[i].held_change := NO_CHANGE;
      moved[i] := true;
    end;
  end;
  if mover[PATH_A].unit.kind = CONFIG_UNIT & !mover[PATH_A].aborting then
    c := mover[PATH_A].unit.carrier;
    if board[c].held_change = NO_CHANGE then
      if is_open(c) & mover[PATH_A].unit.change != ENABLE then
        nb[c].held_change := mover[PATH_A].unit.change;
      else
        apply_change(nb, passed, c, mover[PATH_A].unit.change);
        if mover[PATH_A].unit.change != ENABLE then
          moved[c] := true;
        end;
      end;
      drop_unit(PATH_A);
    end;
  end;

  -- GAP SKIP
  if timeout != 0 then
    if !moved[timeout - 1] then
      skip(nb, passed, timeout - 1);
      moved[timeout - 1] := true;
    end;
  end;

  -- ORPHAN TAIL
  orphan_done := orphan_waits;
  for i : carrier_t do
    if !orphan_done & orphan_at_head(i) & !moved[i] then
      clear_slot(nb, i, slot_at(i, 0));
      move_head(nb, i, (board[i].head + 1) % MODULUS);
      moved[i] := true;
      orphan_done := true;
    end;
  end;

  -- TEST AND SET, A BEFORE B
  head_set_by_a := false;
  reserved_by_a := false;
  for p : path_t do
    if mover[p].unit.kind = DATA_UNIT & !mover[p].aborting
       & reservations(p) < RESERVATIONS then
      c := mover[p].unit.carrier;
      n := counter_of(mover[p].unit.frame);
      accept := false;
      finish := true;
      if moved[c] then
        finish := false;
      elsif !board[c].enabled then
        finish := true;
      elsif !board[c].head_valid then
        if p = PATH_B & head_set_by_a & head_set_carrier = c then
          finish := n = head_set_counter;
        else
          nb[c].head_valid := true;
          nb[c].head := n;
          if p = PATH_A then
            head_set_by_a := true;
            head_set_carrier := c;
            head_set_counter := n;
          end;
          if board[c].slot[slot_of(n)].state = STALE then
            finish := false;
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
            finish := false;
          else
          end;
        elsif d < 2 * WINDOW & releasable(c) then
          finish := false;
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
        take_reservation(p, c, s, mover[p].unit.frame);
        if p = PATH_A then
          reserved_by_a := true;
          reserved_carrier := c;
          reserved_slot := s;
        end;
      end;
      if finish then
        drop_unit(p);
      end;
    end;
  end;

  -- PRESENT MARKS
  for p : path_t do
    if mover[p].reservation[0].valid
       & (mover[p].reservation[0].written | mover[p].aborting) then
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
    if mover[p].aborting then
      drop_unit(p);
    end;
  end;

  -- END OF CYCLE
  if pdu_ends then
    undefine release;
    release.open := false;
  elsif action >= 1 & action <= CARRIERS then
    release.open := true;
    release.carrier := action - 1;
    release.started := false;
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

cover "copies of one counter tested in one cycle"
  forall p : path_t do
    mover[p].unit.kind = DATA_UNIT & !mover[p].aborting & reservations(p) < RESERVATIONS
  end
  & mover[PATH_A].unit.carrier = mover[PATH_B].unit.carrier
  & mover[PATH_A].unit.frame = mover[PATH_B].unit.frame;

cover "fragment held while its carrier is full"
  exists p : path_t do
    mover[p].unit.kind = DATA_UNIT & !mover[p].aborting
    & board[mover[p].unit.carrier].head_valid
    & distance(mover[p].unit.carrier, counter_of(mover[p].unit.frame)) >= WINDOW
    & distance(mover[p].unit.carrier, counter_of(mover[p].unit.frame)) < 2 * WINDOW
    & releasable(mover[p].unit.carrier)
  end;

-- Traffic is over and nothing waits but an incomplete PDU at the head.
liveness "quiescent with nothing stuck"
  !release.open
  & forall p : path_t do
      mover[p].unit.kind = NO_UNIT & reservations(p) = 0 & !mover[p].aborting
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
