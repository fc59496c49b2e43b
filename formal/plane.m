const
  PLANES: 2;
  PACKETS: 2;
  SLOTS: 2;
  TAGS: 4;
  SKID: 2;
  NET: 2;
  INIT: 1;
  FLOOR_TAGS: 4;
  CUMULATIVE_ACK: false;
  RESTORES: 1;
  DRAIN_COMMAND: false;
  KEEP_HELD_SPACE: true;
  FAILURE: true;
  LOSS: true;

type
  plane_t: 0..PLANES-1;
  packet_t: 0..PACKETS-1;
  conn_t: 0..1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  net_t: scalarset(NET);
  skid_t: 0..SKID-1;
  credit_t: 0..INIT+1;
  state_t: enum { UP, DRAINING, DOWN, RESTORING };

  ringslot_t: record
    inflight: boolean;
    acked: boolean;
    lap: boolean;
    packet: packet_t;
  end;

  word_t: record
    valid: boolean;
    packet: packet_t;
    tag: tag_t;
    stale: boolean;
    held: boolean;
  end;

  message_t: record
    kind: enum { M_NONE, M_DATA, M_ACK, M_LOSS, M_DOWN };
    plane: plane_t;
    packet: packet_t;
    tag: tag_t;
    map1: boolean;
    credit: boolean;
    stale: boolean;
    held: boolean;
  end;

  tracker_t: record
    ring: array [slot_t] of ringslot_t;
    head: tag_t;
    tail: tag_t;
    count: 0..SLOTS;
    draining: boolean;
    drain_ptr: tag_t;
    drain_stop: boolean;
    drain_end: tag_t;
    offer: boolean;
    floor: tag_t;
    floor_count: 0..TAGS;
  end;

  host_t: record
    stage: enum { H_IDLE, H_WAIT, H_SENT };
    mask: array [plane_t] of boolean;
    delivered: boolean;
    lost: boolean;
  end;

var
  state: array [plane_t] of state_t;
  dead: array [plane_t] of boolean;
  credit: array [plane_t] of array [conn_t] of credit_t;
  tracker: array [plane_t] of tracker_t;
  skid: array [plane_t] of array [skid_t] of word_t;
  host: array [packet_t] of host_t;
  net: array [net_t] of message_t;
  withheld: array [plane_t] of 0..SKID;
  port_case: boolean;
  failed: boolean;
  restores: 0..RESTORES;

function conn_of(k: packet_t): conn_t;
begin
  return k;
end;

function slot_of(t: tag_t): slot_t;
begin
  return t % SLOTS;
end;

function lap_of(t: tag_t): boolean;
begin
  return t >= SLOTS;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function live(p: plane_t): boolean;
begin
  return state[p] = UP;
end;

function net_free(): boolean;
begin
  for n: net_t do if net[n].kind = M_NONE then return true; endif; endfor;
  return false;
end;

procedure net_put(m: message_t);
var done: boolean;
begin
  done := false;
  for n: net_t do
    if !done & net[n].kind = M_NONE then net[n] := m; done := true; endif;
  endfor;
  assert done "network full";
end;

procedure net_clear(n: net_t);
begin
  undefine net[n];
  net[n].kind := M_NONE;
end;

-- one-lap rule of the far end: no message may still name a tag that the plane issues again
function tag_referenced(p: plane_t; t: tag_t): boolean;
begin
  for n: net_t do
    if net[n].kind = M_DATA | net[n].kind = M_ACK | net[n].kind = M_LOSS then
      if net[n].plane = p then
        if net[n].tag = t then return true; endif;
        if net[n].kind = M_ACK & net[n].map1 & next_tag(net[n].tag) = t then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- the far end sets the map bit when the next tag has already been received
function acked_next(p: plane_t; t: tag_t): boolean;
begin
  for n: net_t do
    if net[n].kind = M_ACK & net[n].plane = p & net[n].tag = next_tag(t) then return true; endif;
  endfor;
  return false;
end;

function skid_count(p: plane_t): 0..SKID;
var c: 0..SKID;
begin
  c := 0;
  for i: skid_t do if skid[p][i].valid then c := c + 1; endif; endfor;
  return c;
end;

function port_tag_held(p: plane_t; t: tag_t): boolean;
begin
  return skid[p][0].valid & skid[p][0].held & skid[p][0].tag = t;
end;

function eligible(p: plane_t; k: packet_t): boolean;
begin
  if !live(p) then return false; endif;
  if host[k].stage = H_WAIT then
    if host[k].mask[p] then return false; endif;
  endif;
  if credit[p][conn_of(k)] < 1 then return false; endif;
  if tracker[p].count >= SLOTS then return false; endif;
  if skid_count(p) + withheld[p] >= SKID then return false; endif;
  return !tag_referenced(p, tracker[p].tail);
end;

-- credit floor after a restore
function credit_allowed(p: plane_t; t: tag_t): boolean;
begin
  if !live(p) then return false; endif;
  if tracker[p].floor_count < FLOOR_TAGS then
    return (t + TAGS - tracker[p].floor) % TAGS < tracker[p].floor_count;
  endif;
  return true;
end;

procedure mark(p: plane_t; t: tag_t);
var s: slot_t;
begin
  s := slot_of(t);
  if tracker[p].ring[s].inflight & tracker[p].ring[s].lap = lap_of(t) & !tracker[p].ring[s].acked then
    assert host[tracker[p].ring[s].packet].delivered | host[tracker[p].ring[s].packet].lost
      "slot retired for a packet that was neither delivered nor reported lost";
    tracker[p].ring[s].acked := true;
  endif;
end;

-- a held word whose credit is allowed, or whose tag is issued again while it waits, sets
-- port_case, which has an invariant of its own
procedure return_credit(p: plane_t; k: packet_t; t: tag_t; stale: boolean; held: boolean);
begin
  if credit_allowed(p, t) & held then
    port_case := true;
  elsif credit_allowed(p, t) then
    assert !stale "credit of a packet sent before the restore returned";
    assert credit[p][conn_of(k)] < INIT "credit above its initial value";
    credit[p][conn_of(k)] := credit[p][conn_of(k)] + 1;
  endif;
end;

procedure start_drain(p: plane_t);
begin
  state[p] := DRAINING;
  tracker[p].draining := true;
  tracker[p].drain_ptr := tracker[p].head;
  tracker[p].drain_stop := false;
  undefine tracker[p].drain_end;
  -- the port register keeps its word, the entries behind it are dropped. a word held over
  -- a restore keeps their space until it is taken
  for i: skid_t do
    if i > 0 then
      if KEEP_HELD_SPACE & skid[p][i].valid & skid[p][0].held then withheld[p] := withheld[p] + 1; endif;
      undefine skid[p][i];
      skid[p][i].valid := false;
    endif;
  endfor;
end;

-- tags are compared modulo TAGS only, so an idle plane with no floor and nothing on the
-- network is moved back to tag 0 to merge states that differ in the ring position alone
procedure settle(p: plane_t);
begin
  if tracker[p].count = 0 & !tracker[p].draining & !tracker[p].offer &
     tracker[p].floor_count >= FLOOR_TAGS & skid_count(p) = 0 & withheld[p] = 0 then
    for n: net_t do
      if net[n].kind != M_NONE & net[n].kind != M_DOWN & net[n].plane = p then return; endif;
    endfor;
    tracker[p].head := 0;
    tracker[p].tail := 0;
    undefine tracker[p].floor;
  endif;
end;

startstate
begin
  for p: plane_t do
    state[p] := UP;
    dead[p] := false;
    for c: conn_t do credit[p][c] := INIT; endfor;
    undefine tracker[p];
    for s: slot_t do
      tracker[p].ring[s].inflight := false;
    endfor;
    tracker[p].head := 0;
    tracker[p].tail := 0;
    tracker[p].count := 0;
    tracker[p].draining := false;
    tracker[p].offer := false;
    tracker[p].floor_count := TAGS;
    for i: skid_t do undefine skid[p][i]; skid[p][i].valid := false; endfor;
    withheld[p] := 0;
  endfor;
  for k: packet_t do
    undefine host[k];
    host[k].stage := H_IDLE;
    host[k].delivered := false;
    host[k].lost := false;
  endfor;
  for n: net_t do net_clear(n); endfor;
  port_case := false;
  failed := false;
  restores := 0;
end;

-- selection, debit, tag and landing at W
ruleset k: packet_t; p: plane_t do
rule "select"
  (host[k].stage = H_IDLE | (host[k].stage = H_WAIT & p = 1)) & eligible(p, k)
==>
var t: tag_t; s: slot_t; i: 0..SKID;
begin
  t := tracker[p].tail;
  s := slot_of(t);
  if port_tag_held(p, t) then port_case := true; endif;
  assert !tracker[p].ring[s].inflight "tag names two packets";
  credit[p][conn_of(k)] := credit[p][conn_of(k)] - 1;
  tracker[p].tail := next_tag(t);
  if tracker[p].floor_count < TAGS then tracker[p].floor_count := tracker[p].floor_count + 1; endif;
  tracker[p].ring[s].inflight := true;
  tracker[p].ring[s].acked := false;
  tracker[p].ring[s].lap := lap_of(t);
  tracker[p].ring[s].packet := k;
  tracker[p].count := tracker[p].count + 1;
  i := skid_count(p);
  skid[p][i].valid := true;
  skid[p][i].packet := k;
  skid[p][i].tag := t;
  skid[p][i].stale := false;
  skid[p][i].held := false;
  undefine host[k].mask;
  host[k].stage := H_SENT;
  for q: plane_t do settle(q); endfor;
end;
end;

-- the MAC takes the port register
ruleset p: plane_t do
rule "mac takes"
  skid[p][0].valid & net_free()
==>
var m: message_t;
begin
  undefine m;
  m.kind := M_DATA;
  m.plane := p;
  m.packet := skid[p][0].packet;
  m.tag := skid[p][0].tag;
  m.stale := skid[p][0].stale;
  m.held := skid[p][0].held;
  net_put(m);
  if skid[p][0].held then withheld[p] := 0; endif;
  for i: skid_t do
    if i < SKID - 1 then skid[p][i] := skid[p][i + 1]; endif;
  endfor;
  undefine skid[p][SKID - 1];
  skid[p][SKID - 1].valid := false;
  for q: plane_t do settle(q); endfor;
end;
end;

-- the far end
ruleset n: net_t do
rule "delivered"
  net[n].kind = M_DATA
==>
begin
  host[net[n].packet].delivered := true;
  net[n].kind := M_ACK;
  net[n].map1 := acked_next(net[n].plane, net[n].tag);
  net[n].credit := true;
  for q: plane_t do settle(q); endfor;
end;

rule "lost and reported"
  net[n].kind = M_DATA & LOSS & net[n].plane = 0 & !dead[net[n].plane]
==>
begin
  host[net[n].packet].lost := true;
  net[n].kind := M_LOSS;
  net[n].credit := true;
  for q: plane_t do settle(q); endfor;
end;

rule "lost silently"
  net[n].kind = M_DATA & dead[net[n].plane]
==>
begin
  net_clear(n);
  for q: plane_t do settle(q); endfor;
end;
end;

-- plane 1 never fails, loses a word or is commanded, and takes every reissue
ruleset p: plane_t do
rule "plane fails"
  p = 0 & FAILURE & state[p] = UP & !dead[p] & !failed & net_free()
==>
var m: message_t;
begin
  dead[p] := true;
  failed := true;
  undefine m;
  m.kind := M_DOWN;
  m.plane := p;
  net_put(m);
  for q: plane_t do settle(q); endfor;
end;

rule "drain command"
  p = 0 & DRAIN_COMMAND & state[p] = UP
==>
begin
  start_drain(p);
  for q: plane_t do settle(q); endfor;
end;

rule "up command"
  p = 0 & (state[p] = DRAINING | state[p] = DOWN) & restores < RESTORES
==>
begin
  restores := restores + 1;
  if state[p] = DRAINING then
    tracker[p].drain_stop := true;
    tracker[p].drain_end := tracker[p].tail;
  endif;
  state[p] := RESTORING;
  dead[p] := false;
  tracker[p].floor := tracker[p].tail;
  tracker[p].floor_count := 0;
  -- ghost: everything sent before the restore is stale
  for n: net_t do
    if net[n].kind != M_NONE & net[n].kind != M_DOWN then
      if net[n].plane = p then net[n].stale := true; endif;
    endif;
  endfor;
  for i: skid_t do
    if skid[p][i].valid then
      skid[p][i].stale := true;
      skid[p][i].held := true;
    endif;
  endfor;
  for q: plane_t do settle(q); endfor;
end;

rule "restore done"
  state[p] = RESTORING
==>
begin
  state[p] := UP;
  for c: conn_t do credit[p][c] := INIT; endfor;
  for k: packet_t do
    if host[k].stage = H_WAIT then host[k].mask[p] := false; endif;
  endfor;
  for q: plane_t do settle(q); endfor;
end;

rule "down"
  state[p] = DRAINING & tracker[p].count = 0 & !tracker[p].offer
==>
begin
  state[p] := DOWN;
  tracker[p].draining := false;
  undefine tracker[p].drain_ptr;
  for q: plane_t do settle(q); endfor;
end;

-- drain engine
rule "drain step"
  tracker[p].draining & !tracker[p].offer &
  !(tracker[p].drain_stop & tracker[p].drain_ptr = tracker[p].drain_end) &
  tracker[p].drain_ptr != tracker[p].tail
==>
var s: slot_t; t: tag_t;
begin
  t := tracker[p].drain_ptr;
  s := slot_of(t);
  if tracker[p].ring[s].inflight & tracker[p].ring[s].lap = lap_of(t) & !tracker[p].ring[s].acked then
    tracker[p].offer := true;
  else
    tracker[p].drain_ptr := next_tag(t);
  endif;
  for q: plane_t do settle(q); endfor;
end;

rule "drain done after up"
  tracker[p].draining & tracker[p].drain_stop & !tracker[p].offer &
  tracker[p].drain_ptr = tracker[p].drain_end
==>
begin
  tracker[p].draining := false;
  tracker[p].drain_stop := false;
  undefine tracker[p].drain_ptr;
  undefine tracker[p].drain_end;
  for q: plane_t do settle(q); endfor;
end;

rule "intake takes reissue"
  tracker[p].offer
==>
var s: slot_t; t: tag_t; k: packet_t;
begin
  t := tracker[p].drain_ptr;
  s := slot_of(t);
  tracker[p].offer := false;
  tracker[p].drain_ptr := next_tag(t);
  -- an ACK that marked the slot after the offer withdraws it
  if tracker[p].ring[s].inflight & tracker[p].ring[s].lap = lap_of(t) & !tracker[p].ring[s].acked then
    k := tracker[p].ring[s].packet;
    assert host[k].stage = H_SENT "reissue of a packet not in flight";
    tracker[p].ring[s].acked := true;
    host[k].stage := H_WAIT;
    for q: plane_t do host[k].mask[q] := false; endfor;
    if !live(p) then host[k].mask[p] := true; endif;
  endif;
  for q: plane_t do settle(q); endfor;
end;

rule "retire"
  tracker[p].count > 0 &
  tracker[p].ring[slot_of(tracker[p].head)].acked
==>
var s: slot_t;
begin
  s := slot_of(tracker[p].head);
  undefine tracker[p].ring[s];
  tracker[p].ring[s].inflight := false;
  tracker[p].head := next_tag(tracker[p].head);
  tracker[p].count := tracker[p].count - 1;
  for q: plane_t do settle(q); endfor;
end;
end;

-- feedback front
ruleset n: net_t do
rule "feedback"
  net[n].kind = M_ACK | net[n].kind = M_LOSS | net[n].kind = M_DOWN
==>
var p: plane_t; t: tag_t;
begin
  p := net[n].plane;
  if net[n].kind = M_DOWN then
    if live(p) then start_drain(p); endif;
  else
    t := net[n].tag;
    if CUMULATIVE_ACK & net[n].kind = M_ACK then
      while tracker[p].ring[slot_of(t)].inflight & tracker[p].ring[slot_of(t)].lap = lap_of(t) &
            t != tracker[p].head do
        mark(p, t);
        t := (t + TAGS - 1) % TAGS;
      endwhile;
      mark(p, t);
      t := net[n].tag;
    else
      mark(p, t);
    endif;
    if net[n].kind = M_ACK & net[n].map1 then mark(p, next_tag(t)); endif;
    if net[n].credit then return_credit(p, net[n].packet, t, net[n].stale, net[n].held); endif;
  endif;
  net_clear(n);
  for q: plane_t do settle(q); endfor;
end;
end;

-- the queue manager sends the next packet once the last copy is gone
ruleset k: packet_t do
rule "packet complete"
  host[k].stage = H_SENT & (host[k].delivered | host[k].lost) &
  forall p: plane_t do
    forall s: slot_t do !(tracker[p].ring[s].inflight & tracker[p].ring[s].packet = k) endforall &
    forall i: skid_t do !(skid[p][i].valid & skid[p][i].packet = k) endforall
  endforall &
  forall n: net_t do !(net[n].kind = M_DATA & net[n].packet = k) endforall
==>
begin
  host[k].stage := H_IDLE;
  host[k].delivered := false;
  host[k].lost := false;
  for q: plane_t do settle(q); endfor;
end;
end;

invariant "ring count matches the slots in flight"
  forall p: plane_t do
    tracker[p].count = (tracker[p].tail + TAGS - tracker[p].head) % TAGS
  endforall;

invariant "every packet not yet delivered is held by exactly one ring slot"
  forall k: packet_t do
    (host[k].stage = H_SENT & !host[k].delivered & !host[k].lost) ->
      exists p: plane_t do exists s: slot_t do
        tracker[p].ring[s].inflight & !tracker[p].ring[s].acked & tracker[p].ring[s].packet = k
      endexists endexists
  endforall;

invariant "no packet is held unacknowledged by two slots"
  forall k: packet_t do forall p: plane_t do forall q: plane_t do forall s: slot_t do forall r: slot_t do
    (tracker[p].ring[s].inflight & !tracker[p].ring[s].acked & tracker[p].ring[s].packet = k &
     tracker[q].ring[r].inflight & !tracker[q].ring[r].acked & tracker[q].ring[r].packet = k)
    -> (p = q & s = r)
  endforall endforall endforall endforall endforall;

function owed(p: plane_t; c: conn_t): 0..PACKETS + NET;
var total: 0..PACKETS + NET;
begin
  total := 0;
  for i: skid_t do
    if skid[p][i].valid & !skid[p][i].stale then
      if conn_of(skid[p][i].packet) = c then total := total + 1; endif;
    endif;
  endfor;
  for n: net_t do
    if (net[n].kind = M_DATA | ((net[n].kind = M_ACK | net[n].kind = M_LOSS) & net[n].credit)) &
       net[n].plane = p & !net[n].stale then
      if conn_of(net[n].packet) = c then total := total + 1; endif;
    endif;
  endfor;
  return total;
end;

invariant "credit plus credit owed is the initial credit"
  forall p: plane_t do forall c: conn_t do
    (state[p] = UP & !dead[p] & !tracker[p].draining) -> credit[p][c] + owed(p, c) = INIT
  endforall endforall;

invariant "port register word across restores returns no stale credit"
  !port_case;
