-- Reconciliation pipeline of qkd_core, one core clock cycle per step.

-- SETTINGS
-- run.sh rewrites the lines marked "case" to select a variant.
const
  BLOCK_BUDGET : 2;      -- blocks the sifter completes over the whole run
  QUEUE_DEPTH  : 3;      -- case: recon queue of sifted blocks, two in the frozen RTL
  ABANDON_LOOP : 3;      -- case: queue entries that the abandon list and free-slot loops visit
  TAG_HOLD     : true;   -- case: the host output may hold the TAG packet for any number of cycles
  FULL_WITNESS : false;  -- case: stop at a host reset that meets a full recon queue
  EV_DEPTH     : 4;      -- recon event queue
  STALE_EVENTS : 2;      -- recon events that may wait in the queue when the run starts
  RESET_CYCLES : 6;      -- core cycles that the host stream reset stays high, shortened
  WORK_CYCLES  : 1;      -- cycles of each pass step, shortened
  COMMANDS     : true;   -- case: the host sends table and selection packets
  TABLE_DELAY  : true;   -- case: index_tables sees commands one cycle after recon
  NO_IN_USE    : false;  -- case: index_tables takes every TABLE_WRITE (deliberate fault)
  ABANDON_LATE : true;   -- case: a block completed while recon abandons is abandoned too

type
  slot_t   : 0..3;
  num_t    : 0..7;
  perm_t   : 0..1;
  sel_t    : 0..2;
  qidx_t   : 0..QUEUE_DEPTH-1;
  aidx_t   : 0..3;
  count_t  : 0..WORK_CYCLES;

  rstate_t : enum { ST_IDLE, ST_PASS1, ST_PERM_WAIT, ST_GATHER, ST_PASS2, ST_FILL_WAIT,
                    ST_PUSH, ST_TAG_SEND, ST_DONE_EVENT, ST_ABANDON };
  role_t   : enum { R_FREE, R_SCRATCH, R_SIFT, R_QUEUED, R_CURRENT };
  cmd_t    : enum { C_NONE, C_WRITE_A, C_WRITE_B, C_WRITE_END, C_COMMIT_A, C_COMMIT_B,
                    C_SELECT_ALT, C_SELECT_A, C_SELECT_B };

var
  -- RECON
  state        : rstate_t;
  cur_slot     : slot_t;
  cur_block    : num_t;
  cur_epoch    : 0..1;
  work         : count_t;
  scratch      : slot_t;
  slot_free    : array [slot_t] of boolean;
  queue_count  : 0..QUEUE_DEPTH;
  queue_slot   : array [qidx_t] of slot_t;
  queue_num    : array [qidx_t] of num_t;
  queue_epoch  : array [qidx_t] of 0..1;
  ev_count     : 0..EV_DEPTH;
  abandon_count: 0..4;
  abandon_index: aidx_t;
  abandon_num  : array [aidx_t] of num_t;

  -- SIFTER
  has_slot     : boolean;
  sift_slot    : slot_t;
  open_block   : num_t;
  line_done    : boolean;      -- block_done fires next cycle
  budget       : 0..BLOCK_BUDGET;

  -- INDEX TABLES
  ready        : array [perm_t] of boolean;
  force_sel    : sel_t;
  pend_valid   : boolean;
  pend_sel     : sel_t;
  pend_block   : num_t;
  active_perm  : perm_t;
  wr_active    : boolean;
  wr_perm      : perm_t;
  stage_cmd    : cmd_t;        -- entry register of index_tables
  stage_near   : boolean;
  bus_write    : boolean;      -- the command bus is inside a TABLE_WRITE packet
  stage_rst    : boolean;

  -- HASH BUFFER
  buf_used     : array [slot_t] of boolean;
  buf_block    : array [slot_t] of num_t;
  tail         : slot_t;
  head         : slot_t;

  -- RESETS AND GHOSTS
  rst_left     : 0..RESET_CYCLES;   -- host stream reset high for this many more cycles
  rst_done     : boolean;
  epoch        : 0..1;              -- host resets so far
  role         : array [slot_t] of role_t;
  gather_perm  : perm_t;
  abandoned    : array [num_t] of boolean;
  reported     : array [num_t] of boolean;   -- its ABANDONED is queued
  taken        : array [num_t] of boolean;   -- recon has taken it from the queue

-- FUNCTIONS
function sel_uses(s : sel_t; p : perm_t) : boolean;
begin
  return s = 0 | (s = 1 & p = 0) | (s = 2 & p = 1);
end;

function sel_perm(s : sel_t; b : num_t) : perm_t;
begin
  if s = 0 then return b % 2; elsif s = 1 then return 0; else return 1; endif;
end;

function pend_due() : boolean;
begin
  return pend_valid & cur_block >= pend_block;
end;

function due_perm() : perm_t;
begin
  if pend_due() then return sel_perm(pend_sel, cur_block); endif;
  return sel_perm(force_sel, cur_block);
end;

function in_use(p : perm_t) : boolean;
begin
  return ready[p] & (sel_uses(force_sel, p) | (pend_valid & sel_uses(pend_sel, p)));
end;

function unpushed() : boolean;
begin
  return state = ST_PASS1 | state = ST_PERM_WAIT | state = ST_GATHER | state = ST_PASS2 |
         state = ST_FILL_WAIT | state = ST_PUSH;
end;

function free_slot() : slot_t;
begin
  for s : slot_t do
    if slot_free[s] then return s; endif;
  endfor;
  return 0;
end;

function any_free() : boolean;
begin
  return exists s : slot_t do slot_free[s] endexists;
end;

-- index_tables acting on one command and the stream reset
procedure tables_step(c : cmd_t; near : boolean; rst : boolean; perm_start : boolean);
var p : perm_t; write_ok : boolean;
begin
  -- the in-use check sees the selection before this cycle's pass-2 start
  if c = C_WRITE_A then p := 0; elsif c = C_WRITE_B then p := 1; endif;
  if c = C_WRITE_A | c = C_WRITE_B then
    write_ok := NO_IN_USE | !in_use(p);
  endif;
  if perm_start then
    active_perm := due_perm();
    if pend_due() then
      force_sel := pend_sel;
      pend_valid := false;
      undefine pend_sel;
      undefine pend_block;
    endif;
  endif;
  switch c
    case C_WRITE_A, C_WRITE_B:
      if write_ok then
        wr_active := true;
        wr_perm := p;
        ready[p] := false;
      endif;
    case C_WRITE_END:
      wr_active := false;
      undefine wr_perm;
    case C_COMMIT_A:
      ready[0] := true;
    case C_COMMIT_B:
      ready[1] := true;
    case C_SELECT_ALT, C_SELECT_A, C_SELECT_B:
      pend_valid := true;
      if c = C_SELECT_ALT then pend_sel := 0; elsif c = C_SELECT_A then pend_sel := 1; else pend_sel := 2; endif;
      if near & state != ST_IDLE & state != ST_ABANDON then
        pend_block := cur_block;
      else
        pend_block := open_block;
      endif;
  endswitch;
  if rst then
    wr_active := false;
    undefine wr_perm;
  endif;
end;

-- START STATE
startstate
begin
  state := ST_IDLE;
  undefine cur_slot;
  undefine cur_block;
  undefine cur_epoch;
  work := 0;
  scratch := 3;
  for s : slot_t do
    slot_free[s] := s != 3;
    buf_used[s] := false;
    undefine buf_block[s];
    if s = 3 then role[s] := R_SCRATCH; else role[s] := R_FREE; endif;
  endfor;
  queue_count := 0;
  undefine queue_slot;
  undefine queue_num;
  undefine queue_epoch;
  ev_count := STALE_EVENTS;
  abandon_count := 0;
  abandon_index := 0;
  undefine abandon_num;
  has_slot := false;
  undefine sift_slot;
  open_block := 0;
  line_done := false;
  budget := BLOCK_BUDGET;
  ready[0] := true;
  ready[1] := true;
  force_sel := 0;
  pend_valid := false;
  undefine pend_sel;
  undefine pend_block;
  active_perm := 0;
  wr_active := false;
  undefine wr_perm;
  stage_cmd := C_NONE;
  stage_near := false;
  bus_write := false;
  stage_rst := false;
  tail := 0;
  head := 0;
  rst_left := 0;
  rst_done := false;
  epoch := 0;
  undefine gather_perm;
  for b : num_t do
    abandoned[b] := false;
    reported[b] := false;
    taken[b] := false;
  endfor;
end;

-- ONE CORE CYCLE
-- Inputs of the cycle: a command word, a peer packet for recon, a sifter line that ends a
-- block, a pop of the recon event port, a hash pop, the start of a host reset, and the host
-- output taking recon's TAG packet.
ruleset c : cmd_t; peer : boolean; line : boolean; pop : boolean; hash_pop : boolean;
        rst_start : boolean; near : boolean; out_ready : boolean do
  rule "core clock"
    -- a write packet ends before another table packet, and commands pause during a reset
    !(bus_write & c != C_NONE & c != C_WRITE_END) & !(!bus_write & c = C_WRITE_END) &
    !(rst_left > 0 & c != C_NONE) & !(!COMMANDS & c != C_NONE) &
    !(rst_start & (rst_done | rst_left > 0)) & !(rst_start & c != C_NONE) &
    !(line & (budget = 0 | line_done | rst_left > 0 | rst_start | !has_slot)) &
    !(pop & (ev_count = 0 | rst_left > 0 | rst_start)) &
    !(hash_pop & !buf_used[head]) &
    !(peer & !(state = ST_PASS1 | state = ST_PASS2)) &
    !(near & !(c = C_SELECT_ALT | c = C_SELECT_A | c = C_SELECT_B)) &
    !(out_ready & state != ST_TAG_SEND) & !(!out_ready & state = ST_TAG_SEND & !TAG_HOLD)
  ==>
  var host_rst : boolean;
      old_queue : 0..QUEUE_DEPTH;
      was_unpushed : boolean;
      abandon : boolean;
      block_done : boolean;
      late_done : boolean;
      done_slot : slot_t;
      done_num : num_t;
      take : boolean;
      queue_pop : boolean;
      perm_start : boolean;
      nfree : array [slot_t] of boolean;
      ev_room : boolean;
      ev_push : boolean;
  begin
    ev_push := false;
    host_rst := rst_left > 0 | rst_start;
    old_queue := queue_count;
    was_unpushed := unpushed();
    block_done := line_done;
    if block_done then
      done_slot := sift_slot;
      done_num := (open_block + 7) % 8;
    endif;

    -- recon event queue: one push per cycle at most
    ev_room := ev_count < EV_DEPTH | pop;

    -- ABANDON
    abandon := host_rst & state != ST_ABANDON &
               (unpushed() | queue_count != 0 | state = ST_TAG_SEND | state = ST_DONE_EVENT);
    queue_pop := state = ST_IDLE & queue_count != 0 & !host_rst;
    perm_start := state = ST_PERM_WAIT & ready[due_perm()];

    if FULL_WITNESS & rst_start & queue_count = QUEUE_DEPTH then
      error "a host reset meets a full recon queue";
    endif;

    -- SLOT FREE FLAGS
    -- The ghost roles follow every queue entry, while the free flags follow the RTL's loop
    -- over ABANDON_LOOP entries, so a slot that a short loop leaks breaks "one role".
    nfree := slot_free;
    take := !host_rst & any_free() & !has_slot & budget > 0;
    if take then
      nfree[free_slot()] := false;
      role[free_slot()] := R_SIFT;
    endif;
    -- sifter returns its slot on a reset
    if host_rst & has_slot then
      nfree[sift_slot] := true;
      role[sift_slot] := R_FREE;
    endif;
    if state = ST_PUSH & !host_rst then
      nfree[scratch] := true;
      role[scratch] := R_FREE;
    endif;
    if abandon then
      if unpushed() then
        nfree[cur_slot] := true;
        role[cur_slot] := R_FREE;
        abandoned[cur_block] := true;
      endif;
      for q : qidx_t do
        if q < queue_count then
          if q < ABANDON_LOOP then nfree[queue_slot[q]] := true; endif;
          role[queue_slot[q]] := R_FREE;
          abandoned[queue_num[q]] := true;
        endif;
      endfor;
    endif;

    -- The abandon window runs from the reset's first cycle until the last ABANDONED event is
    -- queued. Without it, a block completed there is queued and reconciled after the reset
    -- once the event queue holds recon in ST_ABANDON past the reset.
    late_done := ABANDON_LATE & block_done & (abandon | state = ST_ABANDON);
    if late_done then
      nfree[done_slot] := true;
      role[done_slot] := R_FREE;
      abandoned[done_num] := true;
    endif;

    -- ABANDON LIST
    -- Unused entries hold the sifter's block_num, as in the RTL.
    if abandon then
      for a : aidx_t do abandon_num[a] := (open_block + 7) % 8; endfor;
      if was_unpushed then abandon_num[0] := cur_block; endif;
      for q : qidx_t do
        if q < queue_count & q < ABANDON_LOOP then
          abandon_num[q + (was_unpushed ? 1 : 0)] := queue_num[q];
        endif;
      endfor;
      abandon_index := 0;
    elsif late_done then
      abandon_num[(abandon_index + abandon_count) % 4] := done_num;
    endif;

    -- QUEUE
    if block_done & !late_done then
      role[done_slot] := R_QUEUED;
    endif;
    if abandon then
      undefine queue_slot;
      undefine queue_num;
      undefine queue_epoch;
      if block_done & !late_done then
        queue_count := 1;
        queue_slot[0] := done_slot;
        queue_num[0] := done_num;
        queue_epoch[0] := epoch;
      else
        queue_count := 0;
      endif;
    elsif queue_pop then
      cur_slot := queue_slot[0];
      cur_block := queue_num[0];
      cur_epoch := queue_epoch[0];
      role[cur_slot] := R_CURRENT;
      assert !taken[cur_block] & !abandoned[cur_block] &
             forall b : num_t do b >= cur_block | taken[b] | abandoned[b] endforall
        "a sifted block is skipped or taken twice";
      taken[cur_block] := true;
      assert !(block_done & queue_count = QUEUE_DEPTH) "recon queue overflow";
      for q : qidx_t do
        if q + 1 < queue_count then
          queue_slot[q] := queue_slot[q + 1];
          queue_num[q] := queue_num[q + 1];
          queue_epoch[q] := queue_epoch[q + 1];
        else
          undefine queue_slot[q];
          undefine queue_num[q];
          undefine queue_epoch[q];
        endif;
      endfor;
      if block_done then
        queue_slot[queue_count - 1] := done_slot;
        queue_num[queue_count - 1] := done_num;
        queue_epoch[queue_count - 1] := epoch;
      else
        queue_count := queue_count - 1;
      endif;
    elsif block_done & !late_done then
      assert queue_count < QUEUE_DEPTH "recon queue overflow";
      queue_slot[queue_count] := done_slot;
      queue_num[queue_count] := done_num;
      queue_epoch[queue_count] := epoch;
      queue_count := queue_count + 1;
    endif;

    -- MAIN SEQUENCE
    if late_done & !abandon then abandon_count := abandon_count + 1; endif;
    if abandon then
      abandon_count := old_queue;
      if was_unpushed then abandon_count := abandon_count + 1; endif;
      if late_done then abandon_count := abandon_count + 1; endif;
      state := ST_ABANDON;
    else
      switch state
        case ST_IDLE:
          if queue_pop then
            state := ST_PASS1;
            work := WORK_CYCLES;
          endif;
        case ST_PASS1:
          if work > 0 then work := work - 1;
          elsif peer then state := ST_PERM_WAIT; endif;
        case ST_PERM_WAIT:
          if perm_start then
            state := ST_GATHER;
            gather_perm := due_perm();
            work := WORK_CYCLES;
          endif;
        case ST_GATHER:
          if work > 0 then work := work - 1; else state := ST_PASS2; work := WORK_CYCLES; undefine gather_perm; endif;
        case ST_PASS2:
          if work > 0 then work := work - 1;
          elsif peer then state := ST_FILL_WAIT; endif;
        case ST_FILL_WAIT:
          if !buf_used[tail] then state := ST_PUSH; endif;
        case ST_PUSH:
          if !host_rst then
            buf_used[tail] := true;
            buf_block[tail] := cur_block;
            tail := (tail + 1) % 4;
            role[cur_slot] := R_SCRATCH;
            scratch := cur_slot;
          endif;
          state := ST_TAG_SEND;
        case ST_TAG_SEND:
          if out_ready then state := ST_DONE_EVENT; endif;
        case ST_DONE_EVENT:
          if ev_room then
            ev_push := true;
            state := ST_IDLE;
            undefine cur_slot;
            undefine cur_block;
            undefine cur_epoch;
            work := 0;
          endif;
        case ST_ABANDON:
          if abandon_count != 0 & ev_room then
            ev_push := true;
            assert abandoned[abandon_num[abandon_index]] & !reported[abandon_num[abandon_index]]
              "ABANDONED for a live block or sent twice";
            reported[abandon_num[abandon_index]] := true;
            abandon_index := (abandon_index + 1) % 4;
            abandon_count := abandon_count - 1;
          endif;
          if abandon_count = 0 then
            assert forall b : num_t do !abandoned[b] | reported[b] endforall "ABANDONED lost";
            state := ST_IDLE;
            undefine cur_slot;
            undefine cur_block;
            undefine cur_epoch;
            work := 0;
          endif;
      endswitch;
    endif;
    if ev_push & !pop then ev_count := ev_count + 1;
    elsif pop & !ev_push then ev_count := ev_count - 1; endif;

    -- INDEX TABLES
    if TABLE_DELAY then
      tables_step(stage_cmd, stage_near, stage_rst, perm_start);
      stage_cmd := c;
      stage_near := near;
      stage_rst := host_rst;
    else
      tables_step(c, near, host_rst, perm_start);
    endif;

    -- SIFTER
    if host_rst then
      has_slot := false;
      undefine sift_slot;
    elsif take then
      has_slot := true;
      sift_slot := free_slot();
    endif;
    line_done := line;
    if line then
      budget := budget - 1;
      has_slot := false;
      open_block := (open_block + 1) % 8;
    endif;
    slot_free := nfree;

    -- HASH
    if hash_pop then
      buf_used[head] := false;
      undefine buf_block[head];
      head := (head + 1) % 4;
    endif;

    -- COMMAND BUS
    if c = C_WRITE_A | c = C_WRITE_B then bus_write := true; endif;
    if c = C_WRITE_END | rst_start then bus_write := false; endif;

    -- RESET
    if rst_start then
      rst_left := RESET_CYCLES - 1;
      rst_done := true;
      epoch := 1;
    elsif rst_left > 0 then
      rst_left := rst_left - 1;
    endif;
  end;
endruleset;

-- INVARIANTS
invariant "every bank slot has one role"
  forall s : slot_t do
    (slot_free[s] = (role[s] = R_FREE)) &
    (role[s] != R_SCRATCH | s = scratch)
  endforall;

invariant "the sifter writes its own slot"
  !has_slot | role[sift_slot] = R_SIFT;

invariant "recon reads its own slot"
  !(unpushed()) | role[cur_slot] = R_CURRENT;

invariant "queued blocks own their slots"
  forall q : qidx_t do q >= queue_count | role[queue_slot[q]] = R_QUEUED endforall;

invariant "no bank slot is leaked"
  forall s : slot_t do
    (role[s] != R_QUEUED | exists q : qidx_t do q < queue_count & queue_slot[q] = s endexists) &
    (role[s] != R_SIFT | ((has_slot | line_done) & sift_slot = s)) &
    (role[s] != R_CURRENT | (unpushed() & cur_slot = s))
  endforall;

invariant "one scratch slot"
  role[scratch] = R_SCRATCH;

invariant "the gather reads a ready table that no write touches"
  state != ST_GATHER |
  (ready[gather_perm] & active_perm = gather_perm & !(wr_active & wr_perm = gather_perm));

invariant "no block from before a host reset is reconciled after it"
  !(unpushed()) | cur_epoch = epoch;

invariant "hash-buffer slots hold distinct blocks"
  forall s : slot_t do forall t : slot_t do
    s = t | !buf_used[s] | !buf_used[t] | buf_block[s] != buf_block[t]
  endforall endforall;
