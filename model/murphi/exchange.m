-- Reconciliation exchange between chip, host and peer, at packet level.

-- SETTINGS
-- run.sh rewrites the lines marked "case" to select a variant.
const
  BLOCK_IDS     : 8;      -- block numbers, compared modulo this
  BLOCK_BUDGET  : 2;      -- blocks the sifter completes over the whole run
  OUT_DEPTH     : 4;      -- chip to host, events and packets
  IN_DEPTH      : 2;      -- host to chip
  HASH_SLOTS    : 2;
  EARLY_SENDS   : 1;      -- peer packets the host may forward ahead of the chip's own
  REPEATS       : 0;      -- case: peer packets sent again after the chip took them
  TABLE_CHANGES : true;   -- case: host sends one PERM_SELECT and rewrites one permutation
  HOST_RESET    : true;   -- case: one host reset may strike
  DET_RESET     : true;   -- case: one detector reset may strike
  CORE_RESET    : true;   -- case: one core reset may strike
  SETTLE_CHECK  : true;   -- case: prove that every state can still settle
  TAG_AT_PUSH   : false;  -- case: toeplitz takes a TAG once the block is pushed
  EVENTS_KEPT   : true;   -- case: every queued event reaches the host once, across a host reset
  STARTED_LOST  : true;   -- case: a host reset may replace the STARTED of the last cycle
  START_RULE    : 2;      -- case: START after a host reset, 0 next number, 1 one past, 2 past every opened block
  ABANDON_FIRST : true;   -- case: the decoder waits for the ABANDONED events of a host reset
  LATE_SELECT   : false;  -- case: host may send PERM_SELECT after pass 1 of its block
  NO_PASS_CHECK : false;  -- case: recon ignores the pass field (deliberate fault)
  REPLAY        : false;  -- case: events are numbered, and the chip sends REPLAY and its kept events after a reset
  EV_IDS        : 5;      -- case: event numbers, counted modulo this
  EV_DEPTH      : 4;      -- event queue, events not yet written
  KEPT_EVENTS   : 4;      -- case: events written to the host output that the chip keeps for a replay
  STALE_EVENTS  : 0;      -- case: DROPPED events of earlier CONFIG packets queued at the start
  DROP_FEWER    : 0;      -- case: the host drops this many fewer events after REPLAY (deliberate fault)
  FULL_WITNESS  : false;  -- case: stop at a host reset that meets a full output queue and more queued events
  MARKER_WAITS  : true;   -- case: a detector reset's ABANDONED waits for the events queued before it
  MARKER_WITNESS : false; -- case: stop at a host reset that clears a marker still waiting for events
  SEQ_IDS       : 16;     -- ghost event numbers, far beyond the events in flight
  EV_SLOTS      : REPLAY ? EV_DEPTH + KEPT_EVENTS : 1;
  KEPT_SLOTS    : REPLAY ? KEPT_EVENTS : 1;

type
  block_t : 0..BLOCK_IDS-1;
  pass_t  : 1..2;
  step_t  : 0..5;         -- PARITY 1, SYNDROME 1, PARITY 2, SYNDROME 2, TAG
  perm_t  : 0..1;
  sel_t   : 0..2;         -- alternate, A only, B only
  ver_t   : 0..3;
  slot_t  : 0..HASH_SLOTS-1;
  budget_t: 0..BLOCK_BUDGET;
  evnum_t : 0..EV_IDS-1;
  seq_t   : 0..SEQ_IDS-1;

  kind_t : enum {
    K_START, K_PARITY, K_SYNDROME, K_TAG, K_LENGTH, K_TWRITE, K_TCOMMIT, K_SELECT,
    K_STARTED, K_MASK_END, K_ABANDONED, K_DROPPED, K_VFAIL, K_DISCARDED, K_HASH_DONE,
    K_REPLAY, K_CONFIG
  };
  reason_t : enum { R_UNEXPECTED, R_IN_USE, R_MALFORMED };

  msg_t : record
    kind   : kind_t;
    blk    : block_t;
    pass   : pass_t;
    flag   : boolean;     -- tag equal, length valid
    perm   : perm_t;      -- table packets; peer's permutation on PARITY pass 2
    ver    : ver_t;
    sel    : sel_t;
    dkind  : kind_t;      -- dropped packet type
    reason : reason_t;
    late   : boolean;     -- ghost: START or STARTED sent after the host reset
    need   : 0..3;        -- ghost: STARTED events of its block made before this ABANDONED
    seq    : seq_t;       -- ghost: number of a written event, modulo SEQ_IDS
  end;

  out_q_t : record
    n   : 0..OUT_DEPTH;
    m   : array [0..OUT_DEPTH-1] of msg_t;
  end;
  in_q_t : record
    n   : 0..IN_DEPTH;
    m   : array [0..IN_DEPTH-1] of msg_t;
  end;
  -- Without REPLAY both hold one unused entry, to keep the verifier small.
  ev_q_t : record
    n   : 0..EV_SLOTS;
    m   : array [0..EV_SLOTS-1] of msg_t;
  end;
  kept_t : record
    n   : 0..KEPT_SLOTS;
    m   : array [0..KEPT_SLOTS-1] of msg_t;
  end;
  sift_t : enum { S_IDLE, S_RUN };
  phase_t : enum { P_IDLE, P_PAR_SEND, P_PAR_WAIT, P_SYN_SEND, P_SYN_WAIT,
                   P_PERM_WAIT, P_FILL_WAIT, P_TAG_SEND };
  end_t : enum { E_NONE, E_FAIL, E_DISC, E_ABAND };

  hslot_t : record
    used   : boolean;
    blk    : block_t;
    tag_rx : boolean;
    tag_ok : boolean;
    m_rx   : boolean;
    m_ok   : boolean;
    dead   : boolean;
    ev     : end_t;       -- terminal event not yet sent
  end;

  -- host's own view of a block
  hstate_t : enum { H_NONE, H_OPEN, H_SIFTED, H_CLOSED };
  outcome_t : enum { O_NONE, O_KEY, O_FAIL, O_DISC, O_ABAND, O_RESET };  -- O_RESET: closed by the host at a host reset
  hview_t : record
    st      : hstate_t;
    got     : step_t;     -- chip packets received
    fwd     : step_t;     -- peer packets forwarded and not dropped
    early   : boolean;    -- a packet forwarded ahead of the chip's own is unresolved
    eq      : boolean;    -- peer tag equals the chip's
    len     : boolean;
    m_ok    : boolean;
    m_set   : boolean;    -- m chosen, resent unchanged
    uncertain : boolean;  -- its TAG went out before a host reset
    outcome : outcome_t;
    perm    : perm_t;     -- permutation the peer uses in pass 2
    ver     : ver_t;
  end;

  -- chip ghost: what happened to each block
  chip_fate_t : enum { F_NONE, F_LIVE, F_KEY, F_FAIL, F_DISC, F_ABAND };

var
  -- CHANNELS
  to_host : out_q_t;
  to_chip : in_q_t;

  -- EVENT QUEUE
  events       : ev_q_t;                      -- not yet written, events sent again first
  kept         : kept_t;                      -- last events written, oldest first
  ev_next      : evnum_t;                     -- number of the next event written
  ev_seq       : seq_t;                       -- ghost: the same modulo SEQ_IDS
  replay_due   : boolean;

  -- MASK QUEUE MARKER
  marker       : boolean;                     -- ABANDONED of a detector reset, not yet written
  marker_blk   : block_t;
  marker_ahead : 0..EV_SLOTS;                 -- queued events still to leave before it

  -- SIFTER
  sift      : sift_t;
  open_blk  : block_t;
  budget    : budget_t;

  -- RECON
  queue_n   : 0..3;
  queue     : array [0..2] of block_t;
  phase     : phase_t;
  cur       : block_t;
  pass2     : boolean;
  awaiting  : boolean;
  sent      : array [block_t] of step_t;      -- chip packets sent per block (ghost)
  used_perm : array [block_t] of perm_t;
  used_ver  : array [block_t] of ver_t;
  late_ev   : array [block_t] of boolean;     -- ABANDONED held in a unit until the reset ends
  fate      : array [block_t] of chip_fate_t;

  -- BANK SLOTS
  banks_free : 0..3;                           -- three slots besides the scratch slot

  -- HASH BUFFER
  hs    : array [slot_t] of hslot_t;
  head  : slot_t;
  tail  : slot_t;

  -- INDEX TABLES
  ready     : array [perm_t] of boolean;
  version   : array [perm_t] of ver_t;
  force_sel : sel_t;
  pend      : boolean;
  pend_sel  : sel_t;
  pend_blk  : block_t;
  stage     : boolean;                         -- command in the index_tables entry register
  stage_m   : msg_t;

  -- RESETS
  host_rst_left : boolean;
  det_rst_left  : boolean;
  core_rst_left : boolean;

  -- HOST AND PEER
  hv          : array [block_t] of hview_t;
  h_running   : boolean;                       -- a START is out or accepted
  h_waiting   : boolean;                       -- a START is out, its STARTED not yet read
  h_next      : block_t;                       -- number for the next START
  h_opened    : block_t;                       -- last block the chip can have opened, from the bases sent
  h_old       : boolean;                       -- a START was out at the host reset, no answer read yet
  h_old_blk   : block_t;
  h_early     : 0..EARLY_SENDS;
  h_repeats   : 0..REPEATS;
  h_rep_out   : boolean;                       -- a repeated packet is on its way
  h_rep_blk   : block_t;
  h_rep_step  : step_t;
  h_ready     : array [perm_t] of boolean;     -- host believes the table is committed
  h_writing   : array [perm_t] of boolean;     -- TABLE_WRITE out, COMMIT not yet
  h_ver       : array [perm_t] of ver_t;
  h_force     : sel_t;
  h_pend      : boolean;
  h_pend_sel  : sel_t;
  h_pend_blk  : block_t;
  h_select    : boolean;                       -- the one PERM_SELECT is still to send
  h_rewrite   : boolean;                       -- the one table rewrite is still to do
  h_restart   : boolean;                       -- host reset over, START not yet sent
  h_expect    : evnum_t;                       -- number of the next event
  h_drop      : 0..EV_IDS-1;                   -- events still to drop after REPLAY
  h_taken     : seq_t;                         -- ghost: events taken, modulo SEQ_IDS
  started_made : array [block_t] of 0..3;      -- ghost: STARTED events made per block
  started_read : array [block_t] of 0..3;      -- ghost: STARTED events the host has taken

-- FUNCTIONS
-- Numbers never wrap in a run, so the modulo-256 window is a plain compare here.
function reached(b : block_t; k : block_t) : boolean;
begin
  return b >= k;
end;

function sel_perm(s : sel_t; b : block_t) : perm_t;
begin
  if s = 0 then return b % 2; elsif s = 1 then return 0; else return 1; endif;
end;

function sel_uses(s : sel_t; p : perm_t) : boolean;
begin
  return s = 0 | (s = 1 & p = 0) | (s = 2 & p = 1);
end;

function chip_in_use(p : perm_t) : boolean;
begin
  return ready[p] & (sel_uses(force_sel, p) | (pend & sel_uses(pend_sel, p)));
end;

function due_perm() : perm_t;
begin
  if pend & reached(cur, pend_blk) then
    return sel_perm(pend_sel, cur);
  else
    return sel_perm(force_sel, cur);
  endif;
end;

procedure clear_msg(var m : msg_t);
begin
  undefine m;
end;

-- The ABANDONED of a detector reset travels with the mask words, so it is no queued event.
function is_event(m : msg_t) : boolean;
begin
  return m.kind != K_PARITY & m.kind != K_SYNDROME & m.kind != K_TAG & m.kind != K_MASK_END &
         m.kind != K_REPLAY & !(m.kind = K_ABANDONED & m.flag);
end;

function new_msg(kind : kind_t; b : block_t) : msg_t;
var m : msg_t;
begin
  undefine m;
  m.kind := kind;
  m.blk := b;
  return m;
end;

procedure write_out(m : msg_t);
begin
  assert to_host.n < OUT_DEPTH "output queue overflow";
  to_host.m[to_host.n] := m;
  to_host.n := to_host.n + 1;
end;

procedure deliver(m : msg_t);
begin
  if REPLAY & is_event(m) then
    assert events.n < EV_DEPTH "event queue overflow";
    events.m[events.n] := m;
    events.n := events.n + 1;
  else
    write_out(m);
  endif;
end;

-- room for one more event from a unit
function event_room() : boolean;
begin
  if REPLAY then return events.n < EV_DEPTH; else return to_host.n < OUT_DEPTH; endif;
end;

-- The decoder holds while three or more events wait.
function decoder_room() : boolean;
begin
  if REPLAY then return events.n < EV_DEPTH - 1; else return to_host.n < OUT_DEPTH; endif;
end;

procedure emit(kind : kind_t; b : block_t);
begin
  deliver(new_msg(kind, b));
end;

procedure emit_pass(kind : kind_t; b : block_t; p : pass_t);
var m : msg_t;
begin
  m := new_msg(kind, b);
  m.pass := p;
  deliver(m);
end;

procedure emit_flag(kind : kind_t; b : block_t; f : boolean);
var m : msg_t;
begin
  m := new_msg(kind, b);
  m.flag := f;
  deliver(m);
end;

-- The ghost need field counts the STARTED events of the block made before this ABANDONED,
-- so that a STARTED of a later block with the same number is not waited for.
procedure emit_abandoned(b : block_t; det : boolean);
var m : msg_t;
begin
  m := new_msg(K_ABANDONED, b);
  m.flag := det;
  m.need := started_made[b];
  deliver(m);
end;

procedure emit_drop(m : msg_t; r : reason_t);
var d : msg_t;
begin
  d := new_msg(K_DROPPED, m.blk);
  d.dkind := m.kind;
  d.reason := r;
  if m.kind = K_PARITY | m.kind = K_SYNDROME then
    d.pass := m.pass;
  endif;
  deliver(d);
end;

procedure send(m : msg_t);
begin
  assert to_chip.n < IN_DEPTH "input queue overflow";
  to_chip.m[to_chip.n] := m;
  to_chip.n := to_chip.n + 1;
end;

procedure pop_in();
begin
  for i : 0..IN_DEPTH-2 do
    to_chip.m[i] := to_chip.m[i+1];
  endfor;
  undefine to_chip.m[IN_DEPTH-1];
  to_chip.n := to_chip.n - 1;
end;

procedure pop_out();
begin
  for i : 0..OUT_DEPTH-2 do
    to_host.m[i] := to_host.m[i+1];
  endfor;
  undefine to_host.m[OUT_DEPTH-1];
  to_host.n := to_host.n - 1;
end;

-- Without REPLAY the host FIFOs lose packets and mask words and the queued events stay in
-- order. This stands for a replay after which the host drops exactly the events it holds.
procedure keep_events();
var q : out_q_t;
begin
  undefine q;
  q.n := 0;
  for i : 0..OUT_DEPTH-1 do
    if i < to_host.n then
      if is_event(to_host.m[i]) then
        q.m[q.n] := to_host.m[i];
        q.n := q.n + 1;
      endif;
    endif;
  endfor;
  to_host := q;
end;

-- The kept events go back ahead of the queued ones and keep their numbers. REPLAY names
-- the first of them.
procedure replay_events();
var q : ev_q_t;
begin
  undefine q;
  q.n := 0;
  for i : 0..KEPT_SLOTS-1 do
    if i < kept.n then
      q.m[q.n] := kept.m[i];
      q.n := q.n + 1;
    endif;
  endfor;
  for i : 0..EV_SLOTS-1 do
    if i < events.n then
      q.m[q.n] := events.m[i];
      q.n := q.n + 1;
    endif;
  endfor;
  events := q;
  ev_next := (ev_next + EV_IDS * KEPT_EVENTS - kept.n) % EV_IDS;
  ev_seq := (ev_seq + SEQ_IDS - kept.n) % SEQ_IDS;
  replay_due := true;
  undefine kept;
  kept.n := 0;
  undefine to_host;
  to_host.n := 0;
end;

procedure keep_written(m : msg_t);
begin
  if kept.n = KEPT_EVENTS then
    for i : 0..KEPT_SLOTS-1 do
      if i < KEPT_SLOTS-1 then kept.m[i] := kept.m[i+1]; endif;
    endfor;
    kept.n := kept.n - 1;
  endif;
  kept.m[kept.n] := m;
  undefine kept.m[kept.n].seq;
  kept.n := kept.n + 1;
end;

-- ghost: a was written before b, within half the ghost range
function before(a : seq_t; b : seq_t) : boolean;
begin
  return (b + SEQ_IDS - a) % SEQ_IDS > 0 & (b + SEQ_IDS - a) % SEQ_IDS <= SEQ_IDS / 2;
end;

-- the STARTED of a START taken in the core cycle just before a host reset
function started_last() : boolean;
begin
  if REPLAY then
    return events.n > 0 & sift = S_RUN &
           events.m[events.n - 1].kind = K_STARTED & events.m[events.n - 1].blk = open_blk;
  else
    return to_host.n > 0 & sift = S_RUN &
           to_host.m[to_host.n - 1].kind = K_STARTED & to_host.m[to_host.n - 1].blk = open_blk;
  endif;
end;

procedure drop_last_out();
begin
  if REPLAY then
    undefine events.m[events.n - 1];
    events.n := events.n - 1;
  else
    undefine to_host.m[to_host.n - 1];
    to_host.n := to_host.n - 1;
  endif;
end;

function started_unread() : boolean;
begin
  return exists i : 0..EV_SLOTS-1 do i < events.n & events.m[i].kind = K_STARTED endexists |
         exists i : 0..OUT_DEPTH-1 do i < to_host.n & to_host.m[i].kind = K_STARTED endexists;
end;

-- four events written and unread in a full output queue, and more queued
function full_at_reset() : boolean;
begin
  return to_host.n = OUT_DEPTH & events.n > 0 &
         forall i : 0..OUT_DEPTH-1 do is_event(to_host.m[i]) endforall;
end;

procedure clear_hview(b : block_t);
begin
  undefine hv[b];
  hv[b].st := H_NONE;
end;

procedure close_hview(b : block_t; o : outcome_t);
begin
  undefine hv[b];
  hv[b].st := H_CLOSED;
  hv[b].outcome := o;
end;

procedure clear_hslot(s : slot_t);
begin
  undefine hs[s];
  hs[s].used := false;
end;

procedure recon_idle();
begin
  phase := P_IDLE;
  undefine cur;
  undefine pass2;
  awaiting := false;
end;

-- the step a peer packet answers
function peer_step(m : msg_t) : step_t;
begin
  switch m.kind
    case K_PARITY:   return (m.pass - 1) * 2;
    case K_SYNDROME: return (m.pass - 1) * 2 + 1;
    else             return 4;
  endswitch;
end;

function fwd_msg(b : block_t; k : step_t) : msg_t;
var m : msg_t;
begin
  undefine m;
  m.blk := b;
  if k = 4 then
    m.kind := K_TAG;
    m.flag := hv[b].eq;
  else
    if k % 2 = 0 then m.kind := K_PARITY; else m.kind := K_SYNDROME; endif;
    m.pass := k / 2 + 1;
    if k = 2 then
      m.perm := hv[b].perm;
      m.ver := hv[b].ver;
    endif;
  endif;
  return m;
end;

-- host's view of the permutation a block gets: a pending selection counts once it is due
function h_perm(b : block_t) : perm_t;
begin
  if h_pend & reached(b, h_pend_blk) then
    return sel_perm(h_pend_sel, b);
  else
    return sel_perm(h_force, b);
  endif;
end;

-- peer packets of a block that may have reached the chip, an early one included
function forwarded(b : block_t) : 0..6;
begin
  if hv[b].early then return hv[b].fwd + 1; else return hv[b].fwd; endif;
end;

function h_in_use(p : perm_t) : boolean;
begin
  return sel_uses(h_force, p) | (h_pend & sel_uses(h_pend_sel, p));
end;

function host_reset_struck() : boolean;
begin
  return HOST_RESET & !host_rst_left;
end;

function host_settled() : boolean;
begin
  for b : block_t do
    if hv[b].st = H_SIFTED then return false; endif;
  endfor;
  return true;
end;

-- START STATE
-- Tables are loaded and committed before the first START.
startstate
begin
  undefine to_host;
  to_host.n := 0;
  undefine to_chip;
  to_chip.n := 0;
  undefine events;
  events.n := 0;
  if REPLAY then
    for i : 0..EV_DEPTH-1 do
      if i < STALE_EVENTS then
        events.m[i] := new_msg(K_DROPPED, 0);
        events.m[i].dkind := K_CONFIG;
        events.m[i].reason := R_MALFORMED;
        events.n := events.n + 1;
      endif;
    endfor;
  endif;
  undefine kept;
  kept.n := 0;
  ev_next := 0;
  ev_seq := 0;
  replay_due := false;
  marker := false;
  undefine marker_blk;
  marker_ahead := 0;
  h_expect := 0;
  h_drop := 0;
  h_taken := 0;
  sift := S_IDLE;
  undefine open_blk;
  budget := BLOCK_BUDGET;
  queue_n := 0;
  undefine queue;
  recon_idle();
  for b : block_t do
    sent[b] := 0;
    undefine used_perm[b];
    undefine used_ver[b];
    late_ev[b] := false;
    fate[b] := F_NONE;
    started_made[b] := 0;
    started_read[b] := 0;
    clear_hview(b);
  endfor;
  banks_free := 3;
  for s : slot_t do clear_hslot(s); endfor;
  head := 0;
  tail := 0;
  for p : perm_t do
    ready[p] := true;
    version[p] := 0;
    h_ready[p] := true;
    h_writing[p] := false;
    h_ver[p] := 0;
  endfor;
  force_sel := 0;
  pend := false;
  undefine pend_sel;
  undefine pend_blk;
  stage := false;
  undefine stage_m;
  host_rst_left := HOST_RESET;
  det_rst_left := DET_RESET;
  core_rst_left := CORE_RESET;
  h_running := false;
  h_waiting := false;
  h_restart := false;
  h_next := 0;
  h_opened := 0;
  h_old := false;
  undefine h_old_blk;
  h_early := EARLY_SENDS;
  h_repeats := REPEATS;
  h_rep_out := false;
  undefine h_rep_blk;
  undefine h_rep_step;
  h_force := 0;
  h_pend := false;
  undefine h_pend_sel;
  undefine h_pend_blk;
  h_select := TABLE_CHANGES;
  h_rewrite := TABLE_CHANGES;
end;

-- CHIP: SIFTER
-- With numbered events the STARTED can wait in the event queue, so the sifter also waits
-- until the host has read it, as the front end holds det_valid low until then.
rule "sifter completes a block"
  sift = S_RUN & budget > 0 & banks_free > 0 & to_host.n < OUT_DEPTH &
  (!REPLAY | !started_unread())
==>
begin
  banks_free := banks_free - 1;
  assert queue_n < 3 "recon queue overflow";
  queue[queue_n] := open_blk;
  queue_n := queue_n + 1;
  fate[open_blk] := F_LIVE;
  emit(K_MASK_END, open_blk);
  budget := budget - 1;
  open_blk := (open_blk + 1) % BLOCK_IDS;
  sent[open_blk] := 0;
  fate[open_blk] := F_NONE;
  h_opened := open_blk;
end;

-- CHIP: RECON
rule "recon takes the next block"
  phase = P_IDLE & queue_n > 0
==>
begin
  cur := queue[0];
  for q : 0..1 do
    if q + 1 < queue_n then queue[q] := queue[q + 1]; else undefine queue[q]; endif;
  endfor;
  undefine queue[2];
  queue_n := queue_n - 1;
  pass2 := false;
  phase := P_PAR_SEND;
end;

rule "recon sends its PARITY or SYNDROME"
  (phase = P_PAR_SEND | phase = P_SYN_SEND) & to_host.n < OUT_DEPTH
==>
var p : pass_t;
begin
  if pass2 then p := 2; else p := 1; endif;
  if phase = P_PAR_SEND then
    emit_pass(K_PARITY, cur, p);
    phase := P_PAR_WAIT;
  else
    emit_pass(K_SYNDROME, cur, p);
    phase := P_SYN_WAIT;
  endif;
  sent[cur] := sent[cur] + 1;
  awaiting := true;
end;

rule "recon starts pass 2"
  phase = P_PERM_WAIT & ready[due_perm()]
==>
var p : perm_t;
begin
  p := due_perm();
  used_perm[cur] := p;
  used_ver[cur] := version[p];
  if pend & reached(cur, pend_blk) then
    force_sel := pend_sel;
    pend := false;
    undefine pend_sel;
    undefine pend_blk;
  endif;
  pass2 := true;
  phase := P_PAR_SEND;
end;

-- The bank slot of the block becomes the scratch slot and the old scratch slot is freed.
rule "recon pushes into the hash buffer"
  phase = P_FILL_WAIT & !hs[tail].used
==>
begin
  undefine hs[tail];
  hs[tail].used := true;
  hs[tail].blk := cur;
  hs[tail].tag_rx := false;
  hs[tail].tag_ok := false;
  hs[tail].m_rx := false;
  hs[tail].dead := false;
  hs[tail].ev := E_NONE;
  tail := (tail + 1) % HASH_SLOTS;
  banks_free := banks_free + 1;
  phase := P_TAG_SEND;
end;

rule "recon sends its TAG"
  phase = P_TAG_SEND & to_host.n < OUT_DEPTH
==>
begin
  emit(K_TAG, cur);
  sent[cur] := 5;
  recon_idle();
end;

-- CHIP: EVENT QUEUE
-- An event takes its number when both of its words are in the host output queue.
rule "event queue writes to the host output"
  REPLAY & to_host.n < OUT_DEPTH & (replay_due | events.n > 0) & !(marker & marker_ahead = 0)
==>
var m : msg_t;
begin
  -- REPLAY carries its number in the block field, as in the RTL, so EV_IDS must not
  -- exceed BLOCK_IDS.
  if replay_due then
    undefine m;
    m.kind := K_REPLAY;
    m.blk := ev_next;
    write_out(m);
    replay_due := false;
  else
    m := events.m[0];
    for i : 0..EV_SLOTS-1 do
      if i < EV_SLOTS-1 then events.m[i] := events.m[i+1]; endif;
    endfor;
    undefine events.m[EV_SLOTS-1];
    events.n := events.n - 1;
    m.seq := ev_seq;
    write_out(m);
    keep_written(m);
    if marker then marker_ahead := marker_ahead - 1; endif;
    ev_next := (ev_next + 1) % EV_IDS;
    ev_seq := (ev_seq + 1) % SEQ_IDS;
  endif;
end;

-- CHIP: INDEX TABLES
-- Commands reach index_tables one step after the other units.
rule "index_tables takes its command"
  stage & (!REPLAY | event_room())
==>
var p : perm_t;
begin
  if stage_m.kind != K_SELECT then p := stage_m.perm; endif;
  switch stage_m.kind
    case K_TWRITE:
      if chip_in_use(p) then
        emit_drop(stage_m, R_IN_USE);
      else
        ready[p] := false;
        version[p] := stage_m.ver;
      endif;
    case K_TCOMMIT:
      ready[p] := true;
    case K_SELECT:
      pend := true;
      pend_sel := stage_m.sel;
      pend_blk := stage_m.blk;
  endswitch;
  stage := false;
  undefine stage_m;
end;

-- CHIP: HASH
rule "hash finishes the head block"
  hs[head].used & !hs[head].dead & hs[head].tag_ok & hs[head].m_rx & event_room()
==>
begin
  emit(K_HASH_DONE, hs[head].blk);
  fate[hs[head].blk] := F_KEY;
  clear_hslot(head);
  head := (head + 1) % HASH_SLOTS;
end;

ruleset s : slot_t do
  rule "hash sends a terminal event"
    hs[s].used & hs[s].ev != E_NONE & event_room() &
    !exists k : 0..HASH_SLOTS-1 do
      k < (s + HASH_SLOTS - head) % HASH_SLOTS & hs[(head + k) % HASH_SLOTS].ev != E_NONE
    endexists
  ==>
  begin
    switch hs[s].ev
      case E_FAIL:  emit(K_VFAIL, hs[s].blk);
      case E_DISC:  emit(K_DISCARDED, hs[s].blk);
      case E_ABAND: emit_abandoned(hs[s].blk, false);
    endswitch;
    hs[s].ev := E_NONE;
  end;
endruleset;

rule "hash drops the dead head"
  hs[head].used & hs[head].dead & hs[head].ev = E_NONE
==>
begin
  clear_hslot(head);
  head := (head + 1) % HASH_SLOTS;
end;

-- ABANDONED events that a unit held through a host reset
ruleset b : block_t do
  rule "unit sends a held ABANDONED"
    late_ev[b] & event_room()
  ==>
  begin
    emit_abandoned(b, false);
    late_ev[b] := false;
  end;
endruleset;

-- CHIP: COMMAND DECODE
-- The decoder holds while a unit has an event waiting for the event queue. Recon and the
-- hash load the ABANDONED events of a host reset back to back during the reset, so every
-- one of them is queued before the decoder takes the first packet after it.
rule "chip takes a host packet"
  to_chip.n > 0 & !stage & decoder_room() &
  (!ABANDON_FIRST | !exists b : block_t do late_ev[b] endexists &
                    !exists s : slot_t do hs[s].used & hs[s].ev = E_ABAND endexists)
==>
var m : msg_t; reply : msg_t; p : pass_t; s : slot_t; found : boolean; step : step_t;
begin
  m := to_chip.m[0];
  pop_in();
  switch m.kind
    case K_START:
      if sift = S_IDLE then
        sift := S_RUN;
        open_blk := m.blk;
        sent[m.blk] := 0;
        fate[m.blk] := F_NONE;
        reply := new_msg(K_STARTED, m.blk);
        reply.late := m.late;
        deliver(reply);
        started_made[m.blk] := started_made[m.blk] + 1;
      else
        emit_drop(m, R_UNEXPECTED);
      endif;

    case K_PARITY, K_SYNDROME:
      if phase != P_IDLE & pass2 then p := 2; else p := 1; endif;
      if phase != P_IDLE & awaiting & m.blk = cur & (m.pass = p | NO_PASS_CHECK) &
         ((m.kind = K_PARITY & phase = P_PAR_WAIT) | (m.kind = K_SYNDROME & phase = P_SYN_WAIT)) then
        step := peer_step(m);
        assert sent[cur] > step "peer packet taken before the chip sent its own";
        assert sent[cur] = step + 1 "peer packet of an earlier step taken again";
        if m.kind = K_PARITY & m.pass = 2 then
          assert m.perm = used_perm[cur] & m.ver = used_ver[cur] "peer and chip use different permutations";
        endif;
        awaiting := false;
        if m.kind = K_PARITY then
          phase := P_SYN_SEND;
        elsif pass2 then
          phase := P_FILL_WAIT;
        else
          phase := P_PERM_WAIT;
        endif;
      else
        emit_drop(m, R_UNEXPECTED);
      endif;

    case K_TAG, K_LENGTH:
      found := false;
      for k : slot_t do
        if !found & hs[k].used & hs[k].blk = m.blk then
          found := true;
          s := k;
        endif;
      endfor;
      if m.kind = K_TAG then
        if found & !hs[s].tag_rx & (TAG_AT_PUSH | sent[m.blk] = 5) then
          assert sent[m.blk] = 5 "peer TAG taken before the chip sent its own";
          hs[s].tag_rx := true;
          if !hs[s].dead then
            if m.flag then
              hs[s].tag_ok := true;
            else
              hs[s].dead := true;
              hs[s].ev := E_FAIL;
              fate[m.blk] := F_FAIL;
            endif;
          endif;
        else
          emit_drop(m, R_UNEXPECTED);
        endif;
      else
        if found & !hs[s].m_rx then
          hs[s].m_rx := true;
          hs[s].m_ok := m.flag;
          if !hs[s].dead & !m.flag then
            hs[s].dead := true;
            hs[s].ev := E_DISC;
            fate[m.blk] := F_DISC;
          endif;
        else
          emit_drop(m, R_UNEXPECTED);
        endif;
      endif;

    case K_TWRITE, K_TCOMMIT, K_SELECT:
      stage := true;
      stage_m := m;
  endswitch;
end;

-- RESETS
-- Host reset: both host FIFOs and the decoder clear, and queued events stay. Blocks that
-- have not passed the tag comparison are abandoned, and units send their ABANDONED events
-- once the reset has ended. The host resets the host domain only once its table and
-- selection packets have been taken, because the chip acknowledges none of them.
-- The reset clears a marker in the mask queue without an event. While the sifter still
-- holds its marker (marker_late) the reset sends ABANDONED for the block instead.
ruleset lose_started : boolean; marker_late : boolean do
rule "host reset"
  host_rst_left & !stage & !h_writing[0] & !h_writing[1] &
  !exists i : 0..IN_DEPTH-1 do
    i < to_chip.n & (to_chip.m[i].kind = K_TWRITE | to_chip.m[i].kind = K_TCOMMIT | to_chip.m[i].kind = K_SELECT)
  endexists &
  (!lose_started | (STARTED_LOST & EVENTS_KEPT & started_last())) &
  (!marker_late | marker)
==>
begin
  host_rst_left := false;

  -- chip
  if REPLAY & FULL_WITNESS & full_at_reset() then
    error "a host reset meets a full output queue and more queued events";
  endif;
  if REPLAY & MARKER_WITNESS & marker & marker_ahead > 0 then
    error "a host reset clears a marker that waits for queued events";
  endif;
  if marker then
    if marker_late then late_ev[marker_blk] := true; endif;
    marker := false;
    undefine marker_blk;
    marker_ahead := 0;
  endif;
  if lose_started then
    started_made[open_blk] := started_made[open_blk] - 1;
    drop_last_out();
  endif;
  if REPLAY then
    replay_events();
  elsif EVENTS_KEPT then
    keep_events();
  else
    undefine to_host;
    to_host.n := 0;
    for b : block_t do started_read[b] := started_made[b]; endfor;
  endif;
  undefine to_chip;
  to_chip.n := 0;
  if sift = S_RUN then
    late_ev[open_blk] := true;
    sift := S_IDLE;
    undefine open_blk;
  endif;
  if phase != P_IDLE & phase != P_TAG_SEND then
    late_ev[cur] := true;
    fate[cur] := F_ABAND;
    banks_free := banks_free + 1;
  endif;
  for q : 0..2 do
    if q < queue_n then
      late_ev[queue[q]] := true;
      fate[queue[q]] := F_ABAND;
      banks_free := banks_free + 1;
    endif;
  endfor;
  queue_n := 0;
  undefine queue;
  recon_idle();
  for s : slot_t do
    if hs[s].used & !hs[s].dead & !hs[s].tag_ok then
      hs[s].dead := true;
      hs[s].ev := E_ABAND;
      fate[hs[s].blk] := F_ABAND;
    endif;
  endfor;

  -- host: whatever was in flight is gone, and blocks still in reconciliation are void
  h_old := h_waiting;
  if h_waiting then h_old_blk := h_next; else undefine h_old_blk; endif;
  if h_running then
    if START_RULE = 1 then
      h_next := (h_next + 1) % BLOCK_IDS;
    elsif START_RULE = 2 then
      h_next := (h_opened + 1) % BLOCK_IDS;
    endif;
  endif;
  h_running := false;
  h_waiting := false;
  h_restart := true;
  h_rep_out := false;
  undefine h_rep_blk;
  undefine h_rep_step;

  -- A block whose equal TAG went out, early or not, may have passed the comparison in
  -- the chip. It stays open, and without the chip's TAG (and so L2) its m can only be 0.
  for b : block_t do
    if hv[b].st = H_OPEN |
       (hv[b].st = H_SIFTED & !(hv[b].eq & (hv[b].fwd = 5 | (hv[b].fwd = 4 & hv[b].early)))) then
      close_hview(b, O_RESET);
    elsif hv[b].st = H_SIFTED then
      if hv[b].got < 5 then
        hv[b].m_set := true;
        hv[b].m_ok := false;
      endif;
      hv[b].uncertain := true;
      hv[b].early := false;
      hv[b].fwd := 5;
      hv[b].len := false;
    endif;
  endfor;
end;
endruleset;

-- Detector reset: the open block is abandoned behind its mask words. With numbered events
-- the marker counts the events queued before it and leaves once they have. Without them
-- events enter the output at once, so the marker can too.
rule "detector reset"
  det_rst_left & sift = S_RUN & ((REPLAY & MARKER_WAITS) | to_host.n < OUT_DEPTH)
==>
begin
  det_rst_left := false;
  if REPLAY & MARKER_WAITS then
    marker := true;
    marker_blk := open_blk;
    marker_ahead := events.n;
  else
    emit_abandoned(open_blk, true);
  endif;
  sift := S_IDLE;
  undefine open_blk;
end;

rule "arbiter sends the marker"
  marker & marker_ahead = 0 & to_host.n < OUT_DEPTH
==>
begin
  emit_abandoned(marker_blk, true);
  marker := false;
  undefine marker_blk;
end;

-- Core reset: everything clears, no event is sent, tables must be loaded again. The host
-- stream reset stays high for two cycles after it, so REPLAY follows with number 0.
rule "core reset"
  core_rst_left
==>
begin
  core_rst_left := false;
  undefine to_host;
  to_host.n := 0;
  marker := false;
  undefine marker_blk;
  marker_ahead := 0;
  if REPLAY then
    undefine events;
    events.n := 0;
    undefine kept;
    kept.n := 0;
    ev_next := 0;
    ev_seq := 0;
    replay_due := true;
    h_expect := 0;
    h_drop := 0;
    h_taken := 0;
  endif;
  undefine to_chip;
  to_chip.n := 0;
  sift := S_IDLE;
  undefine open_blk;
  queue_n := 0;
  undefine queue;
  recon_idle();
  banks_free := 3;
  for s : slot_t do clear_hslot(s); endfor;
  head := 0;
  tail := 0;
  for b : block_t do
    late_ev[b] := false;
    started_made[b] := 0;
    started_read[b] := 0;
    if fate[b] = F_LIVE then fate[b] := F_ABAND; endif;
    if hv[b].st = H_OPEN | hv[b].st = H_SIFTED then
      close_hview(b, O_ABAND);
    endif;
  endfor;
  for p : perm_t do
    ready[p] := false;
    h_ready[p] := false;
    h_writing[p] := false;
  endfor;
  force_sel := 0;
  pend := false;
  undefine pend_sel;
  undefine pend_blk;
  stage := false;
  undefine stage_m;
  h_running := false;
  h_waiting := false;
  h_old := false;
  undefine h_old_blk;
  h_restart := false;
  h_rep_out := false;
  undefine h_rep_blk;
  undefine h_rep_step;
  h_force := 0;
  h_pend := false;
  undefine h_pend_sel;
  undefine h_pend_blk;
  h_select := false;
end;

-- HOST
-- After a host reset START goes before every other packet, even with no block left to sift.
rule "host sends START"
  !h_running & to_chip.n < IN_DEPTH & (budget > 0 | h_restart) &
  hv[h_next].st != H_OPEN & hv[h_next].st != H_SIFTED
==>
var m : msg_t;
begin
  undefine m;
  m.kind := K_START;
  m.blk := h_next;
  m.late := host_reset_struck();
  send(m);
  h_running := true;
  h_waiting := true;
  h_opened := h_next;
  h_restart := false;
end;

-- The peer's packet k of a block goes out once the chip's own packet k has arrived.
ruleset b : block_t do
  ruleset eq : boolean do
    rule "host forwards a peer packet"
      hv[b].st = H_SIFTED & !hv[b].early & hv[b].fwd < hv[b].got & hv[b].fwd < 5 &
      !hv[b].uncertain & !h_restart & to_chip.n < IN_DEPTH & (eq | hv[b].fwd = 4)
    ==>
    begin
      if hv[b].fwd = 2 then
        hv[b].perm := h_perm(b);
        hv[b].ver := h_ver[hv[b].perm];
      endif;
      if hv[b].fwd = 4 then hv[b].eq := eq; endif;
      send(fwd_msg(b, hv[b].fwd));
      hv[b].fwd := hv[b].fwd + 1;
    end;

    rule "host forwards a peer packet early"
      hv[b].st = H_SIFTED & !hv[b].early & hv[b].fwd = hv[b].got & hv[b].fwd < 5 & h_early > 0 &
      !hv[b].uncertain & !h_restart & to_chip.n < IN_DEPTH & (eq | hv[b].fwd = 4)
    ==>
    begin
      if hv[b].fwd = 2 then
        hv[b].perm := h_perm(b);
        hv[b].ver := h_ver[hv[b].perm];
      endif;
      if hv[b].fwd = 4 then hv[b].eq := eq; endif;
      send(fwd_msg(b, hv[b].fwd));
      hv[b].early := true;
      h_early := h_early - 1;
    end;
  endruleset;

  -- The peer's pass-1 packet of the type that pass 2 now waits for comes again. The chip
  -- has already taken it and must drop it (UNEXPECTED).
  rule "host sends a taken peer packet again"
    hv[b].st = H_SIFTED & (hv[b].fwd = 2 | hv[b].fwd = 3) & h_repeats > 0 & !hv[b].uncertain &
    !h_restart & to_chip.n < IN_DEPTH
  ==>
  begin
    send(fwd_msg(b, hv[b].fwd - 2));
    h_repeats := h_repeats - 1;
    h_rep_out := true;
    h_rep_blk := b;
    h_rep_step := hv[b].fwd - 2;
  end;

  ruleset ok : boolean do
    rule "host sends LENGTH"
      hv[b].st = H_SIFTED & (hv[b].got = 5 | hv[b].uncertain) & !hv[b].len & !h_restart &
      to_chip.n < IN_DEPTH &
      (!hv[b].m_set | ok = hv[b].m_ok)
    ==>
    var m : msg_t;
    begin
      undefine m;
      m.kind := K_LENGTH;
      m.blk := b;
      m.flag := ok;
      send(m);
      hv[b].len := true;
      hv[b].m_ok := ok;
      hv[b].m_set := true;
    end;
  endruleset;
endruleset;

ruleset p : perm_t do
  rule "host writes a permutation"
    (h_rewrite | !h_ready[p]) & !h_writing[p] & !(h_ready[p] & h_in_use(p)) & !h_restart &
    to_chip.n < IN_DEPTH
  ==>
  var m : msg_t;
  begin
    if h_ready[p] then h_rewrite := false; endif;
    undefine m;
    m.kind := K_TWRITE;
    m.blk := 0;
    m.perm := p;
    m.ver := (h_ver[p] + 1) % 4;
    h_ver[p] := m.ver;
    h_ready[p] := false;
    h_writing[p] := true;
    send(m);
  end;

  rule "host commits a permutation"
    h_writing[p] & !h_restart & to_chip.n < IN_DEPTH
  ==>
  var m : msg_t;
  begin
    undefine m;
    m.kind := K_TCOMMIT;
    m.blk := 0;
    m.perm := p;
    h_writing[p] := false;
    h_ready[p] := true;
    send(m);
  end;
endruleset;

-- The selection names a block whose peer pass-1 syndromes have not been forwarded. A block
-- further ahead than the next START number acts like the next one, so it is left out.
ruleset s : sel_t; b : block_t do
  rule "host sends PERM_SELECT"
    h_select & !h_pend & !h_restart & to_chip.n < IN_DEPTH &
    (LATE_SELECT | (hv[b].st = H_NONE & b = h_next) |
     ((hv[b].st = H_OPEN | hv[b].st = H_SIFTED) & forwarded(b) < 2)) &
    (LATE_SELECT | forall c : block_t do
       !(reached(c, b) & (hv[c].st = H_OPEN | hv[c].st = H_SIFTED) & forwarded(c) >= 2) endforall)
  ==>
  var m : msg_t;
  begin
    undefine m;
    m.kind := K_SELECT;
    m.blk := b;
    m.sel := s;
    h_select := false;
    h_pend := true;
    h_pend_sel := s;
    h_pend_blk := b;
    send(m);
  end;
endruleset;

rule "host reads a chip packet"
  to_host.n > 0
==>
var m : msg_t; b : block_t;
begin
  m := to_host.m[0];
  pop_out();

  -- EVENT NUMBERS
  if m.kind = K_REPLAY then
    h_drop := (h_expect + EV_IDS - m.blk) % EV_IDS;
    if h_drop > DROP_FEWER then h_drop := h_drop - DROP_FEWER; else h_drop := 0; endif;
    h_expect := m.blk;
    return;
  endif;
  if REPLAY & is_event(m) then
    h_expect := (h_expect + 1) % EV_IDS;
    if h_drop > 0 then
      assert before(m.seq, h_taken) "event lost";
      h_drop := h_drop - 1;
      return;
    endif;
    assert !before(m.seq, h_taken) "event taken twice";
    assert m.seq = h_taken "event lost";
    h_taken := (h_taken + 1) % SEQ_IDS;
  endif;

  b := m.blk;
  switch m.kind
    -- A START that was out at a host reset may still be answered after it, ahead of the
    -- answer to the next START. That block is void, as the reset abandoned it.
    case K_STARTED:
      assert hv[b].st = H_NONE | hv[b].st = H_CLOSED "block number in flight twice";
      started_read[b] := started_read[b] + 1;
      if h_old & b = h_old_blk then
        assert !m.late "STARTED taken for the wrong START";
        h_old := false;
        close_hview(b, O_RESET);
      else
        assert h_waiting & b = h_next "STARTED without a START";
        assert m.late = host_reset_struck() "STARTED taken for the wrong START";
        h_old := false;
        h_waiting := false;
        h_next := (b + 1) % BLOCK_IDS;
        hv[b].st := H_OPEN;
        hv[b].got := 0;
        hv[b].fwd := 0;
        hv[b].early := false;
        hv[b].eq := false;
        hv[b].len := false;
        hv[b].m_ok := false;
        hv[b].m_set := false;
        hv[b].uncertain := false;
        hv[b].outcome := O_NONE;
      endif;

    case K_MASK_END:
      assert hv[b].st = H_OPEN "mask words of a block that is not open";
      hv[b].st := H_SIFTED;
      assert hv[(b + 1) % BLOCK_IDS].st = H_NONE | hv[(b + 1) % BLOCK_IDS].st = H_CLOSED "block number in flight twice";
      hv[(b + 1) % BLOCK_IDS].st := H_OPEN;
      hv[(b + 1) % BLOCK_IDS].got := 0;
      hv[(b + 1) % BLOCK_IDS].fwd := 0;
      hv[(b + 1) % BLOCK_IDS].early := false;
      hv[(b + 1) % BLOCK_IDS].eq := false;
      hv[(b + 1) % BLOCK_IDS].len := false;
      hv[(b + 1) % BLOCK_IDS].m_ok := false;
      hv[(b + 1) % BLOCK_IDS].m_set := false;
      hv[(b + 1) % BLOCK_IDS].uncertain := false;
      hv[(b + 1) % BLOCK_IDS].outcome := O_NONE;
      h_next := (b + 2) % BLOCK_IDS;

    case K_PARITY, K_SYNDROME, K_TAG:
      -- mask words and reconciliation packets may pass each other
      assert (hv[b].st = H_SIFTED | hv[b].st = H_OPEN) & !hv[b].uncertain "chip packet for a block the host has closed";
      if m.kind = K_TAG then
        assert hv[b].got = 4 "TAG out of order";
        hv[b].got := 5;
      else
        assert hv[b].got = peer_step(m) "chip packet out of order";
        hv[b].got := hv[b].got + 1;
      endif;
      -- a later chip packet shows that an early peer packet was taken
      if hv[b].early & hv[b].got > hv[b].fwd + 1 then
        hv[b].early := false;
        hv[b].fwd := hv[b].fwd + 1;
      endif;
      if hv[b].got = 3 & h_pend & reached(b, h_pend_blk) then
        h_force := h_pend_sel;
        h_pend := false;
        undefine h_pend_sel;
        undefine h_pend_blk;
      endif;

    case K_DROPPED:
      switch m.dkind
        case K_PARITY, K_SYNDROME, K_TAG, K_LENGTH:
          if m.dkind = K_LENGTH then
            assert hv[b].st = H_CLOSED | hv[b].uncertain "a conforming LENGTH was dropped";
          elsif h_rep_out & b = h_rep_blk & m.dkind != K_TAG &
             h_rep_step = (m.pass - 1) * 2 + (m.dkind = K_SYNDROME ? 1 : 0) then
            h_rep_out := false;
            undefine h_rep_blk;
            undefine h_rep_step;
          elsif hv[b].st = H_SIFTED & (hv[b].early | hv[b].uncertain) then
            hv[b].early := false;
          else
            assert hv[b].st = H_CLOSED "a conforming peer packet was dropped";
          endif;
        case K_TWRITE:
          error "a TABLE_WRITE to a permutation the host thought free was dropped";
        case K_START:
          error "START dropped";
      endswitch;

    -- Blocks that the host closed at a host reset get their first outcome after it. A reset
    -- can also lose the STARTED or the mask words that opened a block, so after one the
    -- host ignores ABANDONED for a block it never saw open. ABANDONED after HASH_DONE
    -- drops the key.
    -- A detector reset's ABANDONED (flag set) always finds its block open.
    case K_ABANDONED:
      if hv[b].st = H_OPEN | hv[b].st = H_SIFTED then
        -- cause detector reset: the segment has ended
        if m.flag & hv[b].st = H_OPEN then h_running := false; endif;
        close_hview(b, O_ABAND);
      elsif hv[b].st = H_CLOSED then
        assert !m.flag & (hv[b].outcome = O_RESET | (hv[b].outcome = O_KEY & host_reset_struck())) "outcome for a block the host has closed";
        close_hview(b, O_ABAND);
      else
        assert !m.flag & host_reset_struck() "ABANDONED for a block the host never opened";
      endif;
      assert started_read[b] >= m.need "ABANDONED ahead of the STARTED of its block";

    case K_VFAIL:
      assert hv[b].st = H_SIFTED | (hv[b].st = H_CLOSED & hv[b].outcome = O_RESET) "outcome for a block the host has closed";
      assert hv[b].st = H_CLOSED | !hv[b].eq "VERIFY_FAILED on an equal tag";
      close_hview(b, O_FAIL);

    case K_DISCARDED:
      assert hv[b].st = H_SIFTED | (hv[b].st = H_CLOSED & hv[b].outcome = O_RESET) "outcome for a block the host has closed";
      assert hv[b].st = H_CLOSED | hv[b].uncertain | (hv[b].len & !hv[b].m_ok) "DISCARDED without a void LENGTH";
      close_hview(b, O_DISC);

    case K_HASH_DONE:
      assert hv[b].st = H_SIFTED & hv[b].eq & (hv[b].uncertain | (hv[b].len & hv[b].m_ok)) "key for a block the host did not clear";
      close_hview(b, O_KEY);
  endswitch;
end;

-- Everything is settled: this rule keeps the final state from reading as a deadlock.
rule "all settled"
  to_host.n = 0 & to_chip.n = 0 & events.n = 0 & !replay_due & !marker & !stage & phase = P_IDLE & queue_n = 0 &
  host_settled() &
  !exists s : slot_t do hs[s].used endexists &
  !exists b : block_t do late_ev[b] endexists
==>
begin
end;

-- INVARIANTS
invariant "bank slots add up"
  banks_free + queue_n + (phase != P_IDLE & phase != P_TAG_SEND ? 1 : 0) + (sift = S_RUN ? 0 : 0) <= 3;

invariant "a hash slot holds a block once"
  forall s : slot_t do forall t : slot_t do
    s = t | !hs[s].used | !hs[t].used | hs[s].blk != hs[t].blk
  endforall endforall;

invariant "recon works on a live block"
  phase = P_IDLE | phase = P_TAG_SEND | fate[cur] = F_LIVE;

-- The host may drop a key whose HASH_DONE a reset has lost, but never keeps one that
-- the chip did not deliver.
invariant "the host keeps only delivered keys"
  forall b : block_t do
    hv[b].st != H_CLOSED | hv[b].outcome != O_KEY | fate[b] = F_KEY
  endforall;

-- Once the host has read everything and dropped its repeats, it has taken every event written.
invariant "no written event is lost"
  !REPLAY | to_host.n != 0 | replay_due | h_drop != 0 | !before(h_taken, ev_seq);

liveness "the exchange can always settle"
  !SETTLE_CHECK |
  (to_host.n = 0 & to_chip.n = 0 & events.n = 0 & !replay_due & !marker & phase = P_IDLE & queue_n = 0 &
   host_settled());
