-- Flow engine memory ordering, message level

const
  NROW: 2;
  NSLOT: 2;
  NPKT: 3;
  NPORT: 2;
  NFLOW: 5;
  QLEN: 4;
  CQ: 4;
  NPEND: 2;
  GIVEUP_LIMIT: 2;
  VMAX: 7;
  NSCEN: 5;

  -- planted faults, 0 in the checked model
  BUG_CHAIN_CLEAR: 0;
  BUG_NO_HOLD: 0;
  BUG_BOUND_RACE: 0;

type
  row_t: 0..NROW-1;
  slot_t: 0..NSLOT-1;
  flow_t: 0..NFLOW-1;
  port_t: 0..NPORT;
  pkt_t: 1..NPKT;
  agent_t: 0..NPKT;
  ver_t: 0..VMAX;
  count_t: 0..2 * NPKT;
  qidx_t: 0..QLEN-1;
  cqidx_t: 0..CQ-1;
  pidx_t: 0..NPEND-1;
  scen_t: 0..NSCEN-1;

  etype_t: enum {E_EMPTY, E_FLOW, E_ALIAS};

  entry_t: record
    etype: etype_t;
    flow: flow_t;
    nport: port_t;
    pslot: slot_t;
    ver: ver_t;
    bound: slot_t;
  end;

  image_t: array [slot_t] of entry_t;
  valid_t: array [slot_t] of boolean;

  key_t: record
    flow: flow_t;
    is_alias: boolean;
    nport: port_t;
  end;

  op_t: enum {RD, WR};
  cqentry_t: record
    op: op_t;
    agent: agent_t;
    slot: slot_t;
    data: entry_t;
    stale: boolean;
  end;
  cqueue_t: record
    n: 0..CQ;
    e: array [cqidx_t] of cqentry_t;
  end;

  lock_t: record
    n: 0..QLEN;
    q: array [qidx_t] of agent_t;
    chained: array [qidx_t] of boolean;
    walk_reading: boolean;
    walk_preempt: boolean;
  end;

  msg_kind_t: enum {M_NONE, M_GRANT, M_DATA, M_CHAIN, M_RRB, M_GIVEUP};
  mbox_t: record
    kind: msg_kind_t;
    img: image_t;
    valid: valid_t;
  end;

  phase_t: enum {PH_MAIN, PH_ALIAS, PH_UNDO};
  ppc_t: enum {P_IDLE, P_LOOKUP, P_WAIT, P_GRANTED, P_READING, P_HAVE, P_POLICY,
               P_HELD, P_DONE};
  verdict_t: enum {V_NONE, V_FORWARD, V_DROP};

  packet_t: record
    active: boolean;
    flow: flow_t;
    reply: boolean;
    rport: port_t;
    pc: ppc_t;
    phase: phase_t;
    row: row_t;
    key: key_t;
    img: image_t;
    valid: valid_t;
    ticket: count_t;
    nport: port_t;
    pslot: slot_t;
    verdict: verdict_t;
  end;

  wpc_t: enum {W_IDLE, W_WAIT, W_GRANTED, W_READING, W_CHECKING, W_HAVE, W_DONE};
  job_t: enum {J_SLICE, J_BOUND, J_CHECK_ALIAS, J_DEL_PRIMARY, J_DEL_ALIAS, J_CHECK_PRIMARY};
  walk_t: record
    pc: wpc_t;
    job: job_t;
    row: row_t;
    slice: slot_t;
    target: row_t;
    giveups: 0..GIVEUP_LIMIT;
    found: slot_t;
    seen_bound: slot_t;
    flow: flow_t;
    nport: port_t;
    pslot: slot_t;
    img: image_t;
  end;

  pend_kind_t: enum {PK_INSERT, PK_DELETE};
  pend_t: record
    valid: boolean;
    kind: pend_kind_t;
    flow: flow_t;
    nport: port_t;
  end;

var
  scen: scen_t;
  mem: array [row_t] of image_t;
  cq: array [row_t] of cqueue_t;
  lk: array [row_t] of lock_t;
  mbox: array [agent_t] of mbox_t;
  pk: array [pkt_t] of packet_t;
  wk: walk_t;
  rrb_valid: boolean;
  rrb_row: row_t;
  rrb_slot: slot_t;
  rrb_e: entry_t;
  pend: array [pidx_t] of pend_t;
  pool_free: array [port_t] of boolean;
  expire_ok: array [flow_t] of boolean;
  -- reference state
  latest: array [flow_t] of ver_t;
  arrived: array [flow_t] of count_t;
  served: array [flow_t] of count_t;
  alias_live: array [flow_t] of array [port_t] of boolean;

-- keys and homes

function translated(f: flow_t): boolean;
begin
  return f <= 1;
end;

function primary_row(f: flow_t): row_t;
begin
  if f = 0 | f = 2 then return 0; end;
  return 1;
end;

-- the alias of a translated flow homes in the other row, so two first packets cross
function alias_row(f: flow_t): row_t;
begin
  return 1 - primary_row(f);
end;

function entry_has_key(e: entry_t; k: key_t): boolean;
begin
  if k.is_alias then
    return e.etype = E_ALIAS & e.flow = k.flow & e.nport = k.nport;
  end;
  return e.etype = E_FLOW & e.flow = k.flow;
end;

function entry_live(e: entry_t): boolean;
begin
  return e.etype != E_EMPTY;
end;

-- lookup in an image, -1 for a miss. A key hidden beyond its bound is an error.
function lookup(img: image_t; valid: valid_t; k: key_t): -1..NSLOT-1;
begin
  if valid[0] & entry_has_key(img[0], k) then return 0; end;
  if valid[0] & img[0].bound = 0 then
    if valid[1] & entry_has_key(img[1], k) then
      error "key sits beyond its home bound";
    end;
    return -1;
  end;
  if valid[1] & entry_has_key(img[1], k) then return 1; end;
  return -1;
end;

function free_slot(img: image_t): -1..NSLOT-1;
begin
  for s: slot_t do
    if img[s].etype = E_EMPTY then return s; end;
  end;
  return -1;
end;

function on_pend(f: flow_t; n: port_t): boolean;
begin
  return exists i: pidx_t do pend[i].valid & pend[i].flow = f & pend[i].nport = n end;
end;

function pend_insert_of(f: flow_t): boolean;
begin
  return exists i: pidx_t do pend[i].valid & pend[i].kind = PK_INSERT & pend[i].flow = f end;
end;

function pend_room(): boolean;
begin
  return exists i: pidx_t do !pend[i].valid end;
end;

procedure pend_add(kind: pend_kind_t; f: flow_t; n: port_t);
var done: boolean;
begin
  done := false;
  for i: pidx_t do
    if !done & !pend[i].valid then
      pend[i].valid := true;
      pend[i].kind := kind;
      pend[i].flow := f;
      pend[i].nport := n;
      done := true;
    end;
  end;
  assert done "in-progress list overflow";
end;

procedure pend_remove(f: flow_t; n: port_t);
var done: boolean;
begin
  done := false;
  for i: pidx_t do
    if !done & pend[i].valid & pend[i].flow = f & pend[i].nport = n then
      undefine pend[i];
      pend[i].valid := false;
      done := true;
    end;
  end;
  assert done "in-progress entry missing";
end;

-- messages

procedure send(a: agent_t; kind: msg_kind_t; img: image_t; valid: valid_t);
begin
  if mbox[a].kind != M_NONE then
    error "mailbox overrun";
  end;
  mbox[a].kind := kind;
  if kind = M_DATA | kind = M_CHAIN | kind = M_RRB then
    mbox[a].img := img;
    mbox[a].valid := valid;
  end;
end;

procedure send_plain(a: agent_t; kind: msg_kind_t);
var img: image_t; valid: valid_t;
begin
  undefine img;
  undefine valid;
  send(a, kind, img, valid);
end;

procedure clear_mbox(a: agent_t);
begin
  undefine mbox[a];
  mbox[a].kind := M_NONE;
end;

-- SDRAM controller, one queue a row

function cq_room(r: row_t; n: 0..CQ): boolean;
begin
  return cq[r].n + n <= CQ;
end;

procedure cq_push(r: row_t; op: op_t; a: agent_t; s: slot_t; d: entry_t);
begin
  assert cq[r].n < CQ "controller queue overflow";
  cq[r].e[cq[r].n].op := op;
  cq[r].e[cq[r].n].agent := a;
  cq[r].e[cq[r].n].stale := false;
  if op = WR then
    cq[r].e[cq[r].n].slot := s;
    cq[r].e[cq[r].n].data := d;
  end;
  cq[r].n := cq[r].n + 1;
end;

-- recent-record buffer, one entry, write-through

procedure rrb_write(r: row_t; s: slot_t; e: entry_t);
begin
  rrb_valid := true;
  rrb_row := r;
  rrb_slot := s;
  rrb_e := e;
end;

procedure write_slot(r: row_t; a: agent_t; s: slot_t; e: entry_t);
begin
  cq_push(r, WR, a, s, e);
  rrb_write(r, s, e);
end;

-- inserts report their home and distance to the walk while it is in their row
procedure note_insert(r: row_t; s: slot_t);
begin
  if wk.pc != W_DONE & wk.row = r & (wk.job != J_SLICE | wk.slice != 0 | wk.pc = W_HAVE)
     & BUG_BOUND_RACE = 0 then
    cover s > wk.found "insert merged into the walk notes";
    if s > wk.found then wk.found := s; end;
  end;
end;

-- lock table

function agent_key(a: agent_t): key_t;
begin
  return pk[a].key;
end;

procedure grant(r: row_t; a: agent_t);
var img: image_t; valid: valid_t; k: key_t;
begin
  if a = 0 then
    send_plain(0, M_GRANT);
    return;
  end;
  k := pk[a].key;
  if rrb_valid & rrb_row = r & entry_has_key(rrb_e, k) then
    undefine img;
    for s: slot_t do valid[s] := false; end;
    img[rrb_slot] := rrb_e;
    valid[rrb_slot] := true;
    cover true "record taken from the recent records";
    send(a, M_RRB, img, valid);
  else
    send_plain(a, M_GRANT);
  end;
end;

procedure lock_append(r: row_t; a: agent_t; chained: boolean);
begin
  assert lk[r].n < QLEN "lock queue overflow";
  lk[r].q[lk[r].n] := a;
  lk[r].chained[lk[r].n] := chained;
  lk[r].n := lk[r].n + 1;
end;

procedure lock_pop(r: row_t);
begin
  for i: qidx_t do
    if i + 1 < lk[r].n then
      lk[r].q[i] := lk[r].q[i + 1];
      lk[r].chained[i] := lk[r].chained[i + 1];
    end;
  end;
  undefine lk[r].q[lk[r].n - 1];
  undefine lk[r].chained[lk[r].n - 1];
  lk[r].n := lk[r].n - 1;
  if lk[r].n = 0 then
    undefine lk[r].q;
    undefine lk[r].chained;
  end;
end;

-- only packets chain, and a different key already waiting stops further joins
function may_join(r: row_t; a: agent_t): boolean;
var h: agent_t;
begin
  h := lk[r].q[0];
  if h = 0 | a = 0 then return false; end;
  if pk[h].phase != PH_MAIN | pk[a].phase != PH_MAIN then return false; end;
  if !(pk[h].key = pk[a].key) then return false; end;
  for i: qidx_t do
    if i >= 1 & i < lk[r].n then
      if !lk[r].chained[i] then return false; end;
    end;
  end;
  return true;
end;

procedure mark_walk_read_stale(r: row_t);
begin
  for i: cqidx_t do
    if i < cq[r].n then
      if cq[r].e[i].op = RD & cq[r].e[i].agent = 0 then
        cq[r].e[i].stale := true;
      end;
    end;
  end;
end;

procedure packet_request(r: row_t; a: pkt_t);
begin
  if lk[r].n = 0 then
    lock_append(r, a, false);
    grant(r, a);
  elsif lk[r].q[0] = 0 & lk[r].walk_reading & lk[r].walk_preempt then
    cover true "walk gives a slice up to a packet";
    mark_walk_read_stale(r);
    lk[r].walk_reading := false;
    lock_pop(r);
    send_plain(0, M_GIVEUP);
    lock_append(r, a, false);
    grant(r, a);
  else
    if lk[r].q[0] != 0 then
      cover pk[lk[r].q[0]].key = pk[a].key & !may_join(r, a) "same key queued behind a different key";
      cover pk[a].phase = PH_ALIAS & pk[lk[r].q[0]].phase = PH_MAIN "alias step waits for a first packet's row";
    end;
    lock_append(r, a, may_join(r, a));
  end;
end;

-- the holder leaves, passing its image down a chain or the lock to the next
procedure release(r: row_t; a: agent_t; img: image_t; valid: valid_t);
var next: agent_t;
begin
  if BUG_CHAIN_CLEAR = 1 & !(lk[r].n > 0 & lk[r].q[0] = a) then return; end;
  assert lk[r].n > 0 & lk[r].q[0] = a "release by an agent that does not hold the row";
  lock_pop(r);
  if a = 0 then
    lk[r].walk_reading := false;
    lk[r].walk_preempt := false;
  end;
  if lk[r].n > 0 then
    next := lk[r].q[0];
    if lk[r].chained[0] then
      lk[r].chained[0] := false;
      cover true "lock handed down a chain";
      send(next, M_CHAIN, img, valid);
      if BUG_CHAIN_CLEAR = 1 then
        lock_pop(r);
        if lk[r].n > 0 then
          if !lk[r].chained[0] then grant(r, lk[r].q[0]); end;
        end;
      end;
    else
      grant(r, next);
    end;
  end;
end;

-- verdicts

procedure finish(p: pkt_t; v: verdict_t);
begin
  if v = V_FORWARD & translated(pk[p].flow) & !pk[p].reply then
    assert alias_live[pk[p].flow][pk[p].nport] "translated packet forwarded without its alias";
  end;
  pk[p].verdict := v;
  pk[p].pc := P_DONE;
  undefine pk[p].img;
  undefine pk[p].valid;
  undefine pk[p].row;
  undefine pk[p].key;
  undefine pk[p].ticket;
  undefine pk[p].pslot;
  undefine pk[p].phase;
end;

-- held packets follow the insert they chained behind
procedure settle_held(f: flow_t; v: verdict_t);
begin
  for p: pkt_t do
    if pk[p].active & pk[p].pc = P_HELD & pk[p].flow = f then
      cover v = V_FORWARD "held packet forwarded after the alias";
      cover v = V_DROP "held packet dropped with its insert";
      finish(p, v);
    end;
  end;
end;

procedure take_ticket(p: pkt_t);
begin
  assert pk[p].ticket = served[pk[p].flow] "flow packets served out of arrival order";
  served[pk[p].flow] := served[pk[p].flow] + 1;
end;

function all_valid(): valid_t;
var v: valid_t;
begin
  for s: slot_t do v[s] := true; end;
  return v;
end;

-- start states

procedure set_entry(r: row_t; s: slot_t; t: etype_t; f: flow_t; n: port_t; ps: slot_t; b: slot_t);
begin
  mem[r][s].etype := t;
  mem[r][s].bound := b;
  if t != E_EMPTY then
    mem[r][s].flow := f;
    mem[r][s].nport := n;
    mem[r][s].ver := 0;
    if t = E_ALIAS then mem[r][s].pslot := ps; end;
  end;
end;

procedure set_packet(p: pkt_t; f: flow_t; reply: boolean; n: port_t);
begin
  pk[p].active := true;
  pk[p].flow := f;
  pk[p].reply := reply;
  pk[p].rport := n;
  pk[p].pc := P_IDLE;
  pk[p].verdict := V_NONE;
  pk[p].nport := 0;
end;

ruleset sc: scen_t do
startstate "scenario"
begin
  undefine mem; undefine cq; undefine lk; undefine mbox; undefine pk; undefine wk;
  undefine rrb_row; undefine rrb_slot; undefine rrb_e; undefine pend;
  scen := sc;
  for r: row_t do
    for s: slot_t do
      mem[r][s].etype := E_EMPTY;
      mem[r][s].bound := 0;
    end;
    cq[r].n := 0;
    lk[r].n := 0;
    lk[r].walk_reading := false;
    lk[r].walk_preempt := false;
  end;
  for a: agent_t do mbox[a].kind := M_NONE; end;
  for p: pkt_t do pk[p].active := false; end;
  rrb_valid := false;
  for i: pidx_t do pend[i].valid := false; end;
  for n: port_t do pool_free[n] := n != 0; end;
  for f: flow_t do
    expire_ok[f] := false;
    latest[f] := 0;
    arrived[f] := 0;
    served[f] := 0;
    for n: port_t do alias_live[f][n] := false; end;
  end;

  switch sc
  case 0:
    -- two translated first packets whose rows cross, a second packet of the first flow
    set_packet(1, 0, false, 0);
    set_packet(2, 1, false, 0);
    set_packet(3, 0, false, 0);
  case 1:
    -- the alias row is full, so the first packet undoes its primary
    set_entry(1, 0, E_FLOW, 3, 0, 0, 1);
    set_entry(1, 1, E_FLOW, 4, 0, 0, 0);
    set_packet(1, 0, false, 0);
    set_packet(2, 0, false, 0);
    set_packet(3, 3, false, 0);
    expire_ok[4] := true;
  case 2:
    -- an established translation, both directions, expired by the walk
    set_entry(0, 0, E_FLOW, 0, 1, 0, 0);
    set_entry(1, 0, E_ALIAS, 0, 1, 0, 0);
    pool_free[1] := false;
    alias_live[0][1] := true;
    set_packet(1, 0, false, 0);
    set_packet(2, 0, true, 1);
    set_packet(3, 0, false, 0);
    expire_ok[0] := true;
  case 3:
    -- broken pairs: flow 0 lost its alias, flow 1 lost its primary
    set_entry(0, 0, E_FLOW, 0, 1, 0, 1);
    set_entry(0, 1, E_ALIAS, 1, 2, 0, 0);
    pool_free[1] := false;
    pool_free[2] := false;
    set_packet(1, 1, true, 2);
    set_packet(2, 2, false, 0);
    set_packet(3, 2, false, 0);
  case 4:
    -- a hole left by a delete, a new key inserted while the walk lowers bounds
    set_entry(0, 0, E_FLOW, 0, 1, 0, 1);
    set_entry(1, 0, E_ALIAS, 0, 1, 0, 0);
    pool_free[1] := false;
    alias_live[0][1] := true;
    set_packet(1, 2, false, 0);
    set_packet(2, 0, false, 0);
    set_packet(3, 2, false, 0);
  endswitch;

  wk.pc := W_IDLE;
  wk.job := J_SLICE;
  wk.row := 0;
  wk.slice := 0;
  wk.giveups := 0;
  wk.found := 0;
end;
endruleset;

-- packets

ruleset p: pkt_t do

rule "arrive"
  pk[p].active & pk[p].pc = P_IDLE
  & forall q: pkt_t do q >= p | !pk[q].active | pk[q].flow != pk[p].flow
                       | pk[q].reply != pk[p].reply | pk[q].pc != P_IDLE end
  & cq_room(alias_row(pk[p].flow), 1)
==>
begin
  if pk[p].reply then
    -- reply reads its alias without a lock
    pk[p].row := alias_row(pk[p].flow);
    pk[p].key.flow := pk[p].flow;
    pk[p].key.is_alias := true;
    pk[p].key.nport := pk[p].rport;
    cq_push(pk[p].row, RD, p, 0, mem[0][0]);
    pk[p].pc := P_LOOKUP;
  else
    pk[p].phase := PH_MAIN;
    pk[p].row := primary_row(pk[p].flow);
    pk[p].key.flow := pk[p].flow;
    pk[p].key.is_alias := false;
    pk[p].key.nport := 0;
    pk[p].ticket := arrived[pk[p].flow];
    arrived[pk[p].flow] := arrived[pk[p].flow] + 1;
    pk[p].pc := P_WAIT;
    packet_request(pk[p].row, p);
  end;
end;

rule "receive"
  pk[p].active & mbox[p].kind != M_NONE
==>
var kind: msg_kind_t; slot: -1..NSLOT-1;
begin
  kind := mbox[p].kind;
  switch pk[p].pc
  case P_LOOKUP:
    if kind != M_DATA then error "reply lookup: unexpected message"; end;
    slot := lookup(mbox[p].img, mbox[p].valid, pk[p].key);
    if slot = -1 then
      clear_mbox(p);
      finish(p, V_DROP);
      return;
    end;
    pk[p].pslot := mbox[p].img[slot].pslot;
    pk[p].phase := PH_MAIN;
    pk[p].row := primary_row(pk[p].flow);
    pk[p].key.is_alias := false;
    pk[p].key.nport := 0;
    pk[p].ticket := arrived[pk[p].flow];
    arrived[pk[p].flow] := arrived[pk[p].flow] + 1;
    pk[p].pc := P_WAIT;
    clear_mbox(p);
    packet_request(pk[p].row, p);
    return;
  case P_WAIT:
    if kind = M_GRANT then
      pk[p].pc := P_GRANTED;
    elsif kind = M_RRB | kind = M_CHAIN then
      if pk[p].phase = PH_ALIAS then error "alias insert: unexpected record"; end;
      if kind = M_CHAIN & pk[p].phase = PH_UNDO then error "undo step: chained record"; end;
      pk[p].img := mbox[p].img;
      pk[p].valid := mbox[p].valid;
      pk[p].pc := P_HAVE;
    else
      error "waiting for a lock: unexpected message";
    end;
  case P_READING:
    if kind != M_DATA then error "reading: unexpected message"; end;
    pk[p].img := mbox[p].img;
    pk[p].valid := mbox[p].valid;
    pk[p].pc := P_HAVE;
  else
    error "packet: unexpected message";
  endswitch;
  clear_mbox(p);
end;

rule "issue read"
  pk[p].active & pk[p].pc = P_GRANTED & cq_room(pk[p].row, 1)
==>
begin
  cq_push(pk[p].row, RD, p, 0, mem[0][0]);
  undefine pk[p].img;
  undefine pk[p].valid;
  pk[p].pc := P_READING;
end;

-- main lookup and update
rule "update"
  pk[p].active & pk[p].pc = P_HAVE & pk[p].phase = PH_MAIN & cq_room(pk[p].row, 1)
==>
var slot: -1..NSLOT-1; e: entry_t; r: row_t; f: flow_t;
begin
  r := pk[p].row;
  f := pk[p].flow;
  slot := lookup(pk[p].img, pk[p].valid, pk[p].key);

  if slot = -1 then
    if !(pk[p].valid = all_valid()) then
      -- a partial image cannot place a key, so read the row under the lock
      pk[p].pc := P_GRANTED;
    elsif pk[p].reply then
      take_ticket(p);
      release(r, p, pk[p].img, pk[p].valid);
      finish(p, V_DROP);
    else
      pk[p].pc := P_POLICY;
    end;
    return;
  end;

  e := pk[p].img[slot];
  if pk[p].reply & (slot != pk[p].pslot | e.nport != pk[p].rport) then
    cover true "stale reply dropped";
    take_ticket(p);
    release(r, p, pk[p].img, pk[p].valid);
    finish(p, V_DROP);
    return;
  end;

  assert e.ver = latest[f] "record is not the latest";
  take_ticket(p);
  e.ver := e.ver + 1;
  latest[f] := e.ver;
  pk[p].img[slot] := e;
  write_slot(r, p, slot, e);
  release(r, p, pk[p].img, pk[p].valid);
  if translated(f) & !pk[p].reply then
    pk[p].nport := e.nport;
    if pend_insert_of(f) & BUG_NO_HOLD = 0 then
      pk[p].pc := P_HELD;
      undefine pk[p].img;
      undefine pk[p].valid;
      return;
    end;
  end;
  finish(p, V_FORWARD);
end;

-- first packet, lock kept through the policy, which permits here
ruleset n: port_t do
rule "policy permit"
  pk[p].active & pk[p].pc = P_POLICY & cq_room(pk[p].row, 2)
  & (translated(pk[p].flow) -> (n != 0 & pool_free[n]) | (n = 0 & !exists m: port_t do m != 0 & pool_free[m] end))
  & (!translated(pk[p].flow) -> n = 0)
==>
var slot: -1..NSLOT-1; e: entry_t; r: row_t; f: flow_t;
begin
  r := pk[p].row;
  f := pk[p].flow;
  slot := free_slot(pk[p].img);
  take_ticket(p);

  if translated(f) & (n = 0 | !pend_room()) then
    release(r, p, pk[p].img, pk[p].valid);
    finish(p, V_DROP);
    return;
  end;
  if slot = -1 then
    release(r, p, pk[p].img, pk[p].valid);
    finish(p, V_DROP);
    return;
  end;

  -- raise the home bound first, then place the entry
  if slot = 1 & pk[p].img[0].bound < 1 then
    pk[p].img[0].bound := 1;
    write_slot(r, p, 0, pk[p].img[0]);
  end;
  e.etype := E_FLOW;
  e.flow := f;
  e.ver := 0;
  e.bound := pk[p].img[slot].bound;
  latest[f] := 0;
  if translated(f) then
    e.nport := n;
    pool_free[n] := false;
    pend_add(PK_INSERT, f, n);
    pk[p].nport := n;
  else
    e.nport := 0;
  end;
  pk[p].img[slot] := e;
  write_slot(r, p, slot, e);
  note_insert(r, slot);
  release(r, p, pk[p].img, pk[p].valid);

  if translated(f) then
    -- alias as a request of its own
    pk[p].phase := PH_ALIAS;
    pk[p].pslot := slot;
    pk[p].row := alias_row(f);
    pk[p].key.is_alias := true;
    pk[p].key.nport := n;
    pk[p].pc := P_WAIT;
    undefine pk[p].img;
    undefine pk[p].valid;
    packet_request(pk[p].row, p);
  else
    finish(p, V_FORWARD);
  end;
end;
endruleset;

rule "alias insert"
  pk[p].active & pk[p].pc = P_HAVE & pk[p].phase = PH_ALIAS & cq_room(pk[p].row, 2)
==>
var slot: -1..NSLOT-1; e: entry_t; r: row_t; f: flow_t;
begin
  r := pk[p].row;
  f := pk[p].flow;
  if lookup(pk[p].img, pk[p].valid, pk[p].key) != -1 then
    error "alias already present";
  end;
  slot := free_slot(pk[p].img);
  if slot = -1 then
    cover true "alias with no room";
    -- no room, so delete the primary again under its own lock
    release(r, p, pk[p].img, pk[p].valid);
    pk[p].phase := PH_UNDO;
    pk[p].row := primary_row(f);
    pk[p].key.is_alias := false;
    pk[p].key.nport := 0;
    pk[p].ticket := arrived[f];
    arrived[f] := arrived[f] + 1;
    pk[p].pc := P_WAIT;
    undefine pk[p].img;
    undefine pk[p].valid;
    packet_request(pk[p].row, p);
    return;
  end;
  if slot = 1 & pk[p].img[0].bound < 1 then
    pk[p].img[0].bound := 1;
    write_slot(r, p, 0, pk[p].img[0]);
  end;
  e.etype := E_ALIAS;
  e.flow := f;
  e.nport := pk[p].nport;
  e.pslot := pk[p].pslot;
  e.ver := 0;
  e.bound := pk[p].img[slot].bound;
  pk[p].img[slot] := e;
  write_slot(r, p, slot, e);
  note_insert(r, slot);
  alias_live[f][pk[p].nport] := true;
  release(r, p, pk[p].img, pk[p].valid);
  pend_remove(f, pk[p].nport);
  finish(p, V_FORWARD);
  settle_held(f, V_FORWARD);
end;

rule "undo primary"
  pk[p].active & pk[p].pc = P_HAVE & pk[p].phase = PH_UNDO & cq_room(pk[p].row, 1)
==>
var slot: -1..NSLOT-1; e: entry_t; r: row_t; f: flow_t; n: port_t;
begin
  r := pk[p].row;
  f := pk[p].flow;
  n := pk[p].nport;
  slot := lookup(pk[p].img, pk[p].valid, pk[p].key);
  if slot = -1 then error "primary vanished while its insert was in progress"; end;
  if pk[p].img[slot].nport != n then error "primary changed while its insert was in progress"; end;
  take_ticket(p);
  e := pk[p].img[slot];
  e.etype := E_EMPTY;
  undefine e.flow;
  undefine e.nport;
  undefine e.pslot;
  undefine e.ver;
  pk[p].img[slot] := e;
  write_slot(r, p, slot, e);
  release(r, p, pk[p].img, pk[p].valid);
  pool_free[n] := true;
  pend_remove(f, n);
  finish(p, V_DROP);
  settle_held(f, V_DROP);
end;

endruleset;

-- controller serves each row in order

ruleset r: row_t do
rule "serve"
  cq[r].n > 0
==>
var head: cqentry_t; img: image_t; a: agent_t;
begin
  head := cq[r].e[0];
  for i: cqidx_t do
    if i + 1 < cq[r].n then cq[r].e[i] := cq[r].e[i + 1]; end;
  end;
  undefine cq[r].e[cq[r].n - 1];
  cq[r].n := cq[r].n - 1;

  if head.op = WR then
    mem[r][head.slot] := head.data;
  elsif !head.stale then
    a := head.agent;
    img := mem[r];
    if a = 0 then
      if wk.pc = W_READING & lk[r].n > 0 & lk[r].q[0] = 0 then
        lk[r].walk_reading := false;
      elsif wk.pc != W_CHECKING then
        error "walk read response with no walk read outstanding";
      end;
    end;
    send(a, M_DATA, img, all_valid());
  end;
end;
endruleset;

-- aging walk

function walk_target(): row_t;
begin
  switch wk.job
  case J_SLICE, J_BOUND: return wk.row;
  case J_CHECK_ALIAS, J_DEL_ALIAS: return alias_row(wk.flow);
  else return primary_row(wk.flow);
  endswitch;
end;

procedure walk_next_slice();
begin
  wk.giveups := 0;
  if wk.job = J_SLICE & wk.slice < NSLOT - 1 then
    wk.slice := wk.slice + 1;
  elsif wk.job = J_SLICE then
    wk.job := J_BOUND;
  else
    wk.job := J_SLICE;
    wk.slice := 0;
    wk.found := 0;
    undefine wk.seen_bound;
    if wk.row = NROW - 1 then
      wk.pc := W_DONE;
      undefine wk;
      wk.pc := W_DONE;
      return;
    end;
    wk.row := wk.row + 1;
  end;
  wk.pc := W_IDLE;
end;

procedure walk_job_done();
begin
  undefine wk.flow;
  undefine wk.nport;
  undefine wk.pslot;
  wk.giveups := 0;
  wk.job := J_SLICE;
  walk_next_slice();
end;

procedure walk_release(r: row_t);
begin
  release(r, 0, wk.img, all_valid());
  undefine wk.img;
end;

rule "walk request"
  wk.pc = W_IDLE & cq_room(walk_target(), 1)
==>
var r: row_t;
begin
  if wk.job = J_BOUND & wk.seen_bound <= wk.found then
    walk_next_slice();
    return;
  end;
  r := walk_target();
  wk.target := r;
  if wk.job = J_CHECK_ALIAS | wk.job = J_CHECK_PRIMARY then
    -- pair checks read the other half without a lock
    cq_push(r, RD, 0, 0, mem[0][0]);
    wk.pc := W_CHECKING;
    return;
  end;
  if lk[r].n = 0 then
    lock_append(r, 0, false);
    lk[r].walk_preempt := wk.giveups < GIVEUP_LIMIT;
    lk[r].walk_reading := true;
    cq_push(r, RD, 0, 0, mem[0][0]);
    wk.pc := W_READING;
  elsif wk.giveups < GIVEUP_LIMIT then
    wk.giveups := wk.giveups + 1;
  else
    cover true "walk queues after repeated give-ups";
    -- after repeated give-ups the walk queues like a packet and keeps the row
    lock_append(r, 0, false);
    wk.pc := W_WAIT;
  end;
end;

rule "walk read"
  wk.pc = W_GRANTED & cq_room(wk.target, 1)
==>
begin
  cq_push(wk.target, RD, 0, 0, mem[0][0]);
  lk[wk.target].walk_reading := true;
  lk[wk.target].walk_preempt := false;
  wk.pc := W_READING;
end;

rule "walk receive"
  mbox[0].kind != M_NONE
==>
var kind: msg_kind_t;
begin
  kind := mbox[0].kind;
  switch wk.pc
  case W_WAIT:
    if kind != M_GRANT then error "walk waiting: unexpected message"; end;
    wk.pc := W_GRANTED;
  case W_READING:
    if kind = M_GIVEUP then
      if wk.giveups >= GIVEUP_LIMIT then error "walk preempted past its give-up limit"; end;
      wk.giveups := wk.giveups + 1;
      wk.pc := W_IDLE;
    elsif kind = M_DATA then
      wk.img := mbox[0].img;
      wk.pc := W_HAVE;
    else
      error "walk reading: unexpected message";
    end;
  case W_CHECKING:
    if kind != M_DATA then error "walk pair check: unexpected message"; end;
    wk.img := mbox[0].img;
    wk.pc := W_HAVE;
  else
    error "walk: unexpected message";
  endswitch;
  clear_mbox(0);
end;

-- a slice of one slot, with expiry a free choice where the start state allows it
ruleset expire: boolean do
rule "walk slice"
  wk.pc = W_HAVE & wk.job = J_SLICE & cq_room(wk.target, 1)
  & (expire -> (wk.img[wk.slice].etype = E_FLOW & expire_ok[wk.img[wk.slice].flow]
                & !pend_insert_of(wk.img[wk.slice].flow)
                & (translated(wk.img[wk.slice].flow) -> pend_room())))
==>
var e: entry_t; r: row_t; s: slot_t; f: flow_t; n: port_t;
begin
  r := wk.target;
  s := wk.slice;
  e := wk.img[s];
  if s = 0 then wk.seen_bound := e.bound; end;

  if expire then
    f := e.flow;
    n := e.nport;
    e.etype := E_EMPTY;
    undefine e.flow;
    undefine e.nport;
    undefine e.pslot;
    undefine e.ver;
    wk.img[s] := e;
    write_slot(r, 0, s, e);
    walk_release(r);
    if translated(f) then
      pend_add(PK_DELETE, f, n);
      wk.job := J_DEL_ALIAS;
      wk.flow := f;
      wk.nport := n;
      wk.pc := W_IDLE;
      return;
    end;
    walk_next_slice();
    return;
  end;

  if e.etype != E_EMPTY & s > wk.found then
    wk.found := s;
  end;
  walk_release(r);

  if e.etype = E_FLOW & translated(e.flow) & !on_pend(e.flow, e.nport) then
    wk.job := J_CHECK_ALIAS;
    wk.flow := e.flow;
    wk.nport := e.nport;
    wk.pslot := s;
    wk.pc := W_IDLE;
    return;
  end;
  if e.etype = E_ALIAS & !on_pend(e.flow, e.nport) then
    wk.job := J_CHECK_PRIMARY;
    wk.flow := e.flow;
    wk.nport := e.nport;
    wk.pslot := e.pslot;
    wk.pc := W_IDLE;
    return;
  end;
  walk_next_slice();
end;
endruleset;

-- bounds are lowered after the last slice to the notes, inserts merged
rule "walk bound"
  wk.pc = W_HAVE & wk.job = J_BOUND & cq_room(wk.target, 1)
==>
var e: entry_t; r: row_t;
begin
  r := wk.target;
  e := wk.img[0];
  if e.bound > wk.found then
    cover true "bound lowered";
    e.bound := wk.found;
    wk.img[0] := e;
    write_slot(r, 0, 0, e);
  end;
  walk_release(r);
  walk_next_slice();
end;

rule "walk pair job"
  wk.pc = W_HAVE & wk.job != J_SLICE & wk.job != J_BOUND & cq_room(wk.target, 1)
==>
var r: row_t; k: key_t; slot: -1..NSLOT-1; e: entry_t; f: flow_t; n: port_t;
begin
  r := wk.target;
  f := wk.flow;
  n := wk.nport;
  k.flow := f;
  k.nport := n;

  switch wk.job
  case J_CHECK_ALIAS:
    k.is_alias := true;
    slot := lookup(wk.img, all_valid(), k);
    undefine wk.img;
    if slot = -1 & !on_pend(f, n) then
      cover true "primary found without its alias";
      pend_add(PK_DELETE, f, n);
      wk.job := J_DEL_PRIMARY;
      wk.pc := W_IDLE;
      wk.giveups := 0;
      return;
    end;
  case J_CHECK_PRIMARY:
    e := wk.img[wk.pslot];
    undefine wk.img;
    if !(e.etype = E_FLOW & e.flow = f & e.nport = n) & !on_pend(f, n) then
      cover true "alias found without its primary";
      pend_add(PK_DELETE, f, n);
      wk.job := J_DEL_ALIAS;
      wk.pc := W_IDLE;
      wk.giveups := 0;
      return;
    end;
  case J_DEL_PRIMARY, J_DEL_ALIAS:
    k.is_alias := wk.job = J_DEL_ALIAS;
    if !k.is_alias then k.nport := 0; end;
    slot := lookup(wk.img, all_valid(), k);
    if slot != -1 then
      if !k.is_alias & wk.img[slot].nport != n then error "primary changed under a delete"; end;
      e := wk.img[slot];
      e.etype := E_EMPTY;
      undefine e.flow;
      undefine e.nport;
      undefine e.pslot;
      undefine e.ver;
      wk.img[slot] := e;
      write_slot(r, 0, slot, e);
      if k.is_alias then alias_live[f][n] := false; end;
      cover wk.job = J_DEL_PRIMARY "pair check deletes a primary";
      cover wk.job = J_DEL_ALIAS "alias deleted";
    end;
    walk_release(r);
    -- the port goes back only once both halves are gone
    pool_free[n] := true;
    pend_remove(f, n);
  endswitch;
  walk_job_done();
end;

-- the end state idles
rule "idle"
  wk.pc = W_DONE & forall p: pkt_t do !pk[p].active | pk[p].pc = P_DONE end
==>
begin
end;

-- properties, on the table as it stands once the accepted writes land

function effective(r: row_t; s: slot_t): entry_t;
var e: entry_t;
begin
  e := mem[r][s];
  for i: cqidx_t do
    if i < cq[r].n then
      if cq[r].e[i].op = WR & cq[r].e[i].slot = s then e := cq[r].e[i].data; end;
    end;
  end;
  return e;
end;

invariant "one writer per row"
  forall r: row_t do
    (wk.pc = W_HAVE & wk.target = r & wk.job != J_CHECK_ALIAS & wk.job != J_CHECK_PRIMARY ? 1 : 0)
    + (pk[1].active & (pk[1].pc = P_HAVE | pk[1].pc = P_POLICY) & pk[1].row = r ? 1 : 0)
    + (pk[2].active & (pk[2].pc = P_HAVE | pk[2].pc = P_POLICY) & pk[2].row = r ? 1 : 0)
    + (pk[3].active & (pk[3].pc = P_HAVE | pk[3].pc = P_POLICY) & pk[3].row = r ? 1 : 0)
    <= 1
  end;

function key_once(): boolean;
var a: entry_t; b: entry_t;
begin
  for r: row_t do
    a := effective(r, 0);
    b := effective(r, 1);
    if a.etype != E_EMPTY & b.etype = a.etype then
      if b.flow = a.flow & (a.etype = E_ALIAS -> b.nport = a.nport) then return false; end;
    end;
  end;
  return true;
end;

function within_bound(): boolean;
var a: entry_t; b: entry_t;
begin
  for r: row_t do
    a := effective(r, 0);
    b := effective(r, 1);
    if b.etype != E_EMPTY & a.bound < 1 then return false; end;
  end;
  return true;
end;

function port_unused(n: port_t): boolean;
var e: entry_t;
begin
  for r: row_t do
    for s: slot_t do
      e := effective(r, s);
      if e.etype != E_EMPTY then
        if e.nport = n then return false; end;
      end;
    end;
  end;
  return !exists i: pidx_t do pend[i].valid & pend[i].nport = n end;
end;

function rrb_coherent(): boolean;
begin
  if !rrb_valid then return true; end;
  return rrb_e = effective(rrb_row, rrb_slot);
end;

invariant "a key is stored once" key_once();
invariant "a displaced key is within its home bound" within_bound();
invariant "a free NAT port is used nowhere"
  forall n: port_t do (n != 0 & pool_free[n]) -> port_unused(n) end;
invariant "recent record matches the table" rrb_coherent();

liveness "every packet gets a verdict"
  forall p: pkt_t do !pk[p].active | pk[p].pc = P_DONE end & wk.pc = W_DONE;
