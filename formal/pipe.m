const
  PLANES: 2;
  TOTAL: 1;
  SPACE: 1;
  QDEPTH: 2;
  SKIPWAIT: 2;
  WAITMAX: 5;
  NO_X_MERGE: false;
  NO_LATE_TERM: false;
  NO_REENTRY_HOLD: false;
  NO_FEEDBACK_TERM: false;
  LANE_TERM_ONLY: false;
  IDLE_EVENTS: 1;

type
  plane_t: scalarset(PLANES);
  desc_t: scalarset(2);
  credit_t: -1..4;
  space_t: -1..SPACE;
  conn_t: 0..0;
  rec_t: 0..2;
  wait_t: 0..WAITMAX;
  slot_t: 0..QDEPTH-1;
  stage_t: 0..3;
  write_t: 0..2;

  event_t: record
    kind: enum { EV_ACK, EV_CMD, EV_ECN };
    plane: plane_t;
    rec: rec_t;
  end;

  selop_t: record
    valid: boolean;
    desc: desc_t;
    value: array [plane_t] of credit_t;
    credit_s: array [plane_t] of credit_t;
    space_s: array [plane_t] of space_t;
    shared: boolean;
    event: event_t;
    event_value: credit_t;
  end;

  laneop_t: record
    valid: boolean;
    event: event_t;
    value: credit_t;
  end;

  bankwrite_t: record
    valid: boolean;
    plane: plane_t;
    rec: conn_t;
    value: credit_t;
    feedback: boolean;
  end;

  writes_t: array [write_t] of bankwrite_t;

  entry_t: record
    state: enum { D_FREE, D_PIPE, D_PARKED };
    conn: conn_t;
    blocker: boolean;
    retry: boolean;
    woken: boolean;
    space_reason: boolean;
    credit_seen: boolean;
  end;

  fbentry_t: record
    valid: boolean;
    event: event_t;
    wait: wait_t;
  end;

var
  bank: array [plane_t] of array [conn_t] of credit_t;
  ref: array [plane_t] of array [conn_t] of credit_t;
  owed: array [plane_t] of array [conn_t] of 0..TOTAL;
  reserved: array [plane_t] of 0..SPACE;
  entry: array [desc_t] of entry_t;
  oldest: desc_t;
  stage_i: record valid: boolean; desc: desc_t; end;
  stage_r: record valid: boolean; desc: desc_t; end;
  sel: array [stage_t] of selop_t;
  lane: array [stage_t] of laneop_t;
  wnow: writes_t;
  hist: array [0..1] of writes_t;
  fbq: array [slot_t] of fbentry_t;
  cmd_left: 0..1;
  idle_left: 0..IDLE_EVENTS;
  fb_last: boolean;

-- record 0 is the busy connection (macro 0 row 0), record 1 an idle one in macro 1,
-- record 2 an idle one in macro 0 row 1; only record 0 carries credit
function macro_of(r: rec_t): 0..1;
begin
  if r = 1 then return 1; else return 0; endif;
end;

function row_of(r: rec_t): 0..1;
begin
  if r = 2 then return 1; else return 0; endif;
end;

function merged(v: credit_t; p: plane_t; r: rec_t; w: writes_t): credit_t;
var result: credit_t;
begin
  result := v;
  for i: write_t do
    if w[i].valid & w[i].plane = p & r < 1 then
      if w[i].rec = r then result := w[i].value; endif;
    endif;
  endfor;
  return result;
end;

function apply_event(v: credit_t; e: event_t): credit_t;
begin
  if e.kind = EV_ACK then return v + 1; endif;
  if e.kind = EV_CMD then return 0; endif;
  return v;
end;

function read_bank(p: plane_t; r: rec_t; late: boolean): credit_t;
begin
  if r >= 1 then return 0; endif;
  if late then return merged(bank[p][r], p, r, wnow); endif;
  return bank[p][r];
end;

function arrival_ok(a: 0..1): boolean;
begin
  if a = 1 then return true; endif;
  return exists d: desc_t do entry[d].state = D_FREE endexists;
end;

function event_ok(f: 0..3; p: plane_t): boolean;
begin
  if f = 1 then return owed[p][0] > 0; endif;
  if f = 2 then return cmd_left > 0; endif;
  if f = 3 then return idle_left > 0; endif;
  return true;
end;

function other_of(d: desc_t): desc_t;
begin
  for o: desc_t do
    if o != d then return o; endif;
  endfor;
  return d;
end;

function write_pending(): boolean;
begin
  for i: write_t do if wnow[i].valid then return true; endif; endfor;
  return false;
end;

procedure clear_write(var w: bankwrite_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_sel(var s: selop_t);
begin
  undefine s;
  s.valid := false;
  s.shared := false;
end;

procedure clear_lane(var l: laneop_t);
begin
  undefine l;
  l.valid := false;
end;

startstate
begin
  undefine bank;
  for p: plane_t do
    for c: conn_t do
      bank[p][c] := TOTAL;
      ref[p][c] := TOTAL;
      owed[p][c] := 0;
    endfor;
    reserved[p] := 0;
  endfor;
  for d: desc_t do
    undefine entry[d];
    entry[d].state := D_FREE;
  endfor;
  undefine oldest;
  undefine stage_i; stage_i.valid := false;
  undefine stage_r; stage_r.valid := false;
  for s: stage_t do
    clear_sel(sel[s]);
    clear_lane(lane[s]);
  endfor;
  for i: write_t do
    clear_write(wnow[i]);
    clear_write(hist[0][i]);
    clear_write(hist[1][i]);
  endfor;
  for q: slot_t do
    undefine fbq[q];
    fbq[q].valid := false;
  endfor;
  cmd_left := 1;
  idle_left := IDLE_EVENTS;
  fb_last := false;
end;

-- eligibility at X
function x_credit_ok(p: plane_t): boolean;
var
  c: conn_t;
  v: credit_t;
  late_feedback: boolean;
begin
  c := entry[sel[3].desc].conn;
  v := sel[3].credit_s[p];
  -- a feedback write at E+4 on this record replaces the S value, because a record write can lower the credit
  late_feedback := false;
  for i: write_t do
    if wnow[i].valid & wnow[i].plane = p & wnow[i].rec = c & wnow[i].feedback & !NO_FEEDBACK_TERM &
       (i = 2 | !LANE_TERM_ONLY) then
      v := wnow[i].value;
      late_feedback := true;
    endif;
  endfor;
  if !late_feedback & wnow[0].valid & wnow[0].plane = p & wnow[0].rec = c & !NO_LATE_TERM then
    v := v - 1;
  endif;
  return v >= 1;
end;

function x_space_ok(p: plane_t): boolean;
var v: credit_t;
begin
  v := sel[3].space_s[p];
  if wnow[0].valid & wnow[0].plane = p & !NO_LATE_TERM then v := v - 1; endif;
  return v >= 1;
end;

function x_blocked(): boolean;
var d: desc_t; other: desc_t;
begin
  d := sel[3].desc;
  other := other_of(d);
  return entry[d].blocker &
         (entry[other].state = D_PARKED | (entry[other].state = D_PIPE & entry[other].retry & !NO_REENTRY_HOLD));
end;

function x_dispatches(): boolean;
begin
  return sel[3].valid & !x_blocked() & exists p: plane_t do x_credit_ok(p) & x_space_ok(p) endexists;
end;

-- a plane choice without effect is tied to another plane choice, so that a successor is
-- fired once, or twice in a cycle without dispatch, event or retire
function choice_ok(pick: plane_t; fb: 0..3; fb_plane: plane_t; retire: boolean; retire_plane: plane_t): boolean;
begin
  if x_dispatches() then return x_credit_ok(pick) & x_space_ok(pick); endif;
  if fb > 0 then return pick = fb_plane; endif;
  if retire then return pick = retire_plane; endif;
  return true;
end;

-- a read at the edge of a write returns either value, which matters only when a record of
-- the busy connection is read
function late_read_ok(): boolean;
begin
  return write_pending() &
         (stage_r.valid | exists q: slot_t do fbq[q].valid & fbq[q].event.rec < 1 endexists);
end;

-- arrival 0 a new descriptor, 1 none
-- event 0 none, 1 ACK, 2 record write, 3 score event on an idle row, each on plane fb_plane
-- planes and descriptors are scalarsets, so rumur merges states that differ only in their numbering
ruleset arrival: 0..1; fb: 0..3; fb_plane: plane_t; retire: boolean; retire_plane: plane_t; pick: plane_t;
        late_read: boolean do
rule "cycle"
  (fb = 0 -> fb_plane = pick) & (!retire -> retire_plane = pick) & (fb = 0 | !fb_last) &
  (!retire | reserved[retire_plane] > 0) & event_ok(fb, fb_plane) & arrival_ok(arrival) &
  (!late_read | late_read_ok()) & choice_ok(pick, fb, fb_plane, retire, retire_plane)
==>
var
  x: selop_t;
  d: desc_t;
  c: conn_t;
  base: array [plane_t] of credit_t;
  credit_ok: array [plane_t] of boolean;
  space_ok: array [plane_t] of boolean;
  eligible: array [plane_t] of boolean;
  any_eligible: boolean;
  blocked: boolean;
  dispatched: boolean;
  parked_now: boolean;
  parked_desc: desc_t;
  wnext: writes_t;
  v: credit_t;
  ev_base: credit_t;
  wake_conn: array [conn_t] of boolean;
  wake_space: boolean;
  wake_order: boolean;
  issue: 0..QDEPTH;
  can_share: boolean;
  can_lane: boolean;
  shared_event: boolean;
  lane_event: boolean;
  skip: boolean;
  next_i: record valid: boolean; desc: desc_t; end;
  new_sel_d: selop_t;
  new_lane_d: laneop_t;
  e: event_t;
  count: 0..QDEPTH;
  other: desc_t;
  chosen: boolean;
  cand: desc_t;
  target: plane_t;
  seen: boolean;
  reserved_before: array [plane_t] of 0..SPACE;
begin
  for p: plane_t do reserved_before[p] := reserved[p]; endfor;
  for i: write_t do clear_write(wnext[i]); endfor;
  for cc: conn_t do wake_conn[cc] := false; endfor;
  wake_space := false;
  wake_order := false;
  dispatched := false;
  parked_now := false;
  undefine parked_desc;

  -- X: eligibility, argmax, debit
  x := sel[3];
  if x.valid then
    d := x.desc;
    c := entry[d].conn;
    other := other_of(d);
    any_eligible := false;
    for p: plane_t do
      if NO_X_MERGE then
        base[p] := x.value[p];
      else
        base[p] := merged(x.value[p], p, c, wnow);
      endif;
      credit_ok[p] := x_credit_ok(p);
      space_ok[p] := x_space_ok(p);
      eligible[p] := credit_ok[p] & space_ok[p];
      if eligible[p] then any_eligible := true; endif;
    endfor;
    if x.shared then
      if x.event.rec < 1 then
        assert merged(x.event_value, x.event.plane, x.event.rec, wnow) = ref[x.event.plane][x.event.rec]
          "shared event merged value differs from the record";
      endif;
    endif;
    blocked := x_blocked();

    if any_eligible & !blocked then
      target := pick;
      assert eligible[target] "picked plane not eligible";
      assert !entry[d].blocker "descriptor overtakes an older one of its connection";
      assert base[target] = ref[target][c] "merged credit differs from the record";
      assert ref[target][c] >= 1 "debit overdraws the credit";
      assert reserved[target] < SPACE "ring or skid space over-reserved";
      dispatched := true;
      ref[target][c] := ref[target][c] - 1;
      owed[target][c] := owed[target][c] + 1;
      reserved[target] := reserved[target] + 1;
      wnext[0].valid := true;
      wnext[0].plane := target;
      wnext[0].rec := c;
      wnext[0].value := base[target] - 1;
      wnext[0].feedback := false;
      undefine entry[d];
      entry[d].state := D_FREE;
      oldest := other;
      if entry[other].state != D_FREE & entry[other].blocker then
        entry[other].blocker := false;
        wake_order := true;
      endif;
    else
      parked_now := true;
      parked_desc := d;
      entry[d].state := D_PARKED;
      entry[d].woken := false;
      entry[d].retry := false;
      entry[d].space_reason := false;
      for p: plane_t do
        if credit_ok[p] & !space_ok[p] then entry[d].space_reason := true; endif;
      endfor;
    endif;

    -- event that shared the selection's read
    if x.shared then
      e := x.event;
      ev_base := merged(x.event_value, e.plane, e.rec, wnow);
      if e.rec < 1 then
        ref[e.plane][e.rec] := apply_event(ref[e.plane][e.rec], e);
        if e.kind = EV_ACK then wake_conn[e.rec] := true; endif;
        if dispatched & e.plane = target & e.rec = c then
          wnext[0].value := apply_event(wnext[0].value, e);
          wnext[0].feedback := true;
        else
          wnext[1].valid := true;
          wnext[1].plane := e.plane;
          wnext[1].rec := e.rec;
          wnext[1].value := apply_event(ev_base, e);
          wnext[1].feedback := true;
        endif;
      endif;
    endif;
  endif;

  -- X of the feedback lane
  if lane[3].valid then
    e := lane[3].event;
    if e.rec < 1 then
      ev_base := merged(lane[3].value, e.plane, e.rec, wnow);
      assert ev_base = ref[e.plane][e.rec] "lane merged value differs from the record";
      ref[e.plane][e.rec] := apply_event(ref[e.plane][e.rec], e);
      if e.kind = EV_ACK then wake_conn[e.rec] := true; endif;
      wnext[2].valid := true;
      wnext[2].plane := e.plane;
      wnext[2].rec := e.rec;
      wnext[2].value := apply_event(ev_base, e);
      wnext[2].feedback := true;
    endif;
  endif;

  -- ring and skid retire
  if retire then
    reserved[retire_plane] := reserved[retire_plane] - 1;
    wake_space := true;
  endif;

  -- wakes
  -- a wake seen while the descriptor is between I and X is kept and applied when it parks
  for dd: desc_t do
    seen := false;
    if entry[dd].state != D_FREE then
      seen := wake_conn[entry[dd].conn] | wake_space | wake_order;
    endif;
    if parked_now & dd = parked_desc then
      entry[dd].woken := entry[dd].credit_seen | seen;
      entry[dd].credit_seen := false;
    elsif entry[dd].state = D_PARKED then
      if wake_conn[entry[dd].conn] | (wake_space & entry[dd].space_reason) | wake_order then
        entry[dd].woken := true;
      endif;
    elsif entry[dd].state = D_PIPE & seen then
      entry[dd].credit_seen := true;
    endif;
  endfor;

  -- feedback queue issue against the descriptor now in R
  issue := QDEPTH;
  shared_event := false;
  lane_event := false;
  for q: slot_t do
    if issue = QDEPTH & fbq[q].valid then
      e := fbq[q].event;
      if stage_r.valid then
        c := entry[stage_r.desc].conn;
        can_share := macro_of(e.rec) = macro_of(c) & row_of(e.rec) = row_of(c);
        can_lane := macro_of(e.rec) != macro_of(c);
      else
        can_share := false;
        can_lane := true;
      endif;
      if can_share then issue := q; shared_event := true; endif;
      if !can_share & can_lane then issue := q; lane_event := true; endif;
    endif;
  endfor;

  -- new D stage entries, read at this edge
  clear_sel(new_sel_d);
  clear_lane(new_lane_d);
  if stage_r.valid then
    c := entry[stage_r.desc].conn;
    new_sel_d.valid := true;
    new_sel_d.desc := stage_r.desc;
    for p: plane_t do
      new_sel_d.value[p] := read_bank(p, c, late_read);
    endfor;
    new_sel_d.shared := false;
  endif;
  if shared_event then
    new_sel_d.shared := true;
    new_sel_d.event := fbq[issue].event;
    new_sel_d.event_value := read_bank(fbq[issue].event.plane, fbq[issue].event.rec, late_read);
  endif;
  if lane_event then
    new_lane_d.valid := true;
    new_lane_d.event := fbq[issue].event;
    new_lane_d.value := read_bank(fbq[issue].event.plane, fbq[issue].event.rec, late_read);
  endif;

  -- queue compaction and wait counters
  if issue < QDEPTH then
    for q: slot_t do
      if q >= issue & q < QDEPTH - 1 then fbq[q] := fbq[q + 1]; endif;
    endfor;
    undefine fbq[QDEPTH - 1];
    fbq[QDEPTH - 1].valid := false;
  endif;
  for q: slot_t do
    if fbq[q].valid then
      assert fbq[q].wait < WAITMAX "feedback entry waits too long";
      fbq[q].wait := fbq[q].wait + 1;
    endif;
  endfor;
  skip := (fbq[0].valid & fbq[0].wait >= SKIPWAIT);

  -- intake: parked before new, one a cycle
  undefine next_i;
  next_i.valid := false;
  chosen := false;
  if !skip then
    for k: 0..1 do
      if !isundefined(oldest) then
        if k = 0 then cand := oldest; else cand := other_of(oldest); endif;
        -- a woken entry re-enters once no older entry of its connection is parked
        if !chosen & entry[cand].state = D_PARKED & entry[cand].woken &
           !(entry[cand].blocker & entry[other_of(cand)].state = D_PARKED) then
          if !(parked_now & cand = parked_desc) then
            chosen := true;
            next_i.valid := true;
            next_i.desc := cand;
            entry[cand].state := D_PIPE;
            entry[cand].retry := true;
            entry[cand].woken := false;
            entry[cand].space_reason := false;
            entry[cand].credit_seen := false;
          endif;
        endif;
      endif;
    endfor;
    if !chosen & arrival < 1 then
      for dd2: desc_t do
        if !chosen & entry[dd2].state = D_FREE then
          chosen := true;
          next_i.valid := true;
          next_i.desc := dd2;
          other := other_of(dd2);
          entry[dd2].state := D_PIPE;
          entry[dd2].conn := arrival;
          entry[dd2].retry := false;
          entry[dd2].woken := false;
          entry[dd2].space_reason := false;
          entry[dd2].credit_seen := false;
          entry[dd2].blocker := entry[other].state != D_FREE & entry[other].conn = arrival;
          if entry[other].state != D_FREE then oldest := other; else oldest := dd2; endif;
        endif;
      endfor;
    endif;
  endif;

  -- feedback arrival
  count := 0;
  for q: slot_t do if fbq[q].valid then count := count + 1; endif; endfor;
  fb_last := fb > 0 & count < QDEPTH;
  if fb > 0 & count < QDEPTH then
    undefine e;
    e.plane := fb_plane;
    if fb = 1 then
      e.kind := EV_ACK; e.rec := 0;
      owed[e.plane][0] := owed[e.plane][0] - 1;
    elsif fb = 2 then
      e.kind := EV_CMD; e.rec := 0;
      cmd_left := 0;
    else
      e.kind := EV_ECN; e.rec := 2;
      idle_left := idle_left - 1;
    endif;
    fbq[count].valid := true;
    fbq[count].event := e;
    fbq[count].wait := 0;
  endif;

  -- edge: bank write, stage shift, merges at G and S
  for i: write_t do
    if wnow[i].valid then bank[wnow[i].plane][wnow[i].rec] := wnow[i].value; endif;
  endfor;

  sel[3] := sel[2];
  if sel[3].valid then
    for p: plane_t do
      sel[3].value[p] := merged(sel[3].value[p], p, entry[sel[3].desc].conn, wnow);
      sel[3].credit_s[p] := sel[3].value[p];
      sel[3].space_s[p] := SPACE - reserved_before[p];
    endfor;
  endif;
  if sel[3].shared then
    sel[3].event_value := merged(sel[3].event_value, sel[3].event.plane, sel[3].event.rec, wnow);
  endif;
  lane[3] := lane[2];
  if lane[3].valid then
    lane[3].value := merged(lane[3].value, lane[3].event.plane, lane[3].event.rec, wnow);
  endif;

  sel[2] := sel[1];
  if sel[2].valid then
    for p: plane_t do
      v := sel[2].value[p];
      v := merged(v, p, entry[sel[2].desc].conn, hist[1]);
      v := merged(v, p, entry[sel[2].desc].conn, hist[0]);
      v := merged(v, p, entry[sel[2].desc].conn, wnow);
      sel[2].value[p] := v;
    endfor;
  endif;
  if sel[2].shared then
    v := sel[2].event_value;
    v := merged(v, sel[2].event.plane, sel[2].event.rec, hist[1]);
    v := merged(v, sel[2].event.plane, sel[2].event.rec, hist[0]);
    v := merged(v, sel[2].event.plane, sel[2].event.rec, wnow);
    sel[2].event_value := v;
  endif;
  lane[2] := lane[1];
  if lane[2].valid then
    v := lane[2].value;
    v := merged(v, lane[2].event.plane, lane[2].event.rec, hist[1]);
    v := merged(v, lane[2].event.plane, lane[2].event.rec, hist[0]);
    v := merged(v, lane[2].event.plane, lane[2].event.rec, wnow);
    lane[2].value := v;
  endif;

  sel[1] := sel[0];
  lane[1] := lane[0];
  sel[0] := new_sel_d;
  lane[0] := new_lane_d;
  stage_r := stage_i;
  stage_i := next_i;

  hist[1] := hist[0];
  hist[0] := wnow;
  wnow := wnext;
end;
end;

invariant "credit never negative"
  forall p: plane_t do forall c: conn_t do ref[p][c] >= 0 & bank[p][c] >= 0 endforall endforall;

invariant "quiet banks equal the records"
  (forall s: stage_t do !sel[s].valid & !lane[s].valid endforall &
   forall i: write_t do !wnow[i].valid & !hist[0][i].valid & !hist[1][i].valid endforall)
  -> forall p: plane_t do forall c: conn_t do bank[p][c] = ref[p][c] endforall endforall;

function wake_pending(dd: desc_t): boolean;
begin
  for p: plane_t do
    if owed[p][0] > 0 then return true; endif;
    if entry[dd].space_reason & reserved[p] > 0 then return true; endif;
  endfor;
  for q: slot_t do
    if fbq[q].valid & fbq[q].event.kind = EV_ACK then return true; endif;
  endfor;
  for s: stage_t do
    if lane[s].valid & lane[s].event.kind = EV_ACK then return true; endif;
    if sel[s].valid & sel[s].shared & sel[s].event.kind = EV_ACK then return true; endif;
  endfor;
  return false;
end;

invariant "every parked descriptor can still be woken"
  forall dd: desc_t do
    (entry[dd].state = D_PARKED & !entry[dd].woken) ->
      (wake_pending(dd) | (entry[dd].blocker & entry[other_of(dd)].state != D_FREE))
  endforall;
