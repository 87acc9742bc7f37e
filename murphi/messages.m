-- ============================================================================
-- messages.m
-- Link, dispatch and event-queue messages of the matcher
-- ============================================================================

-- ---- Sizes and planted faults ----------------------------------------------

const
  -- SCOPE selects the link whose frames may be damaged. The ingress clock
  -- may stop in both, and in the egress scope a damaged ingress frame is
  -- always a queue credit frame, which carries the acknowledgement. The
  -- egress scope has one engine and no repair, and the ingress scope a
  -- lossless egress link, to keep each run under five minutes. The trigger
  -- scope is the egress scope with the counter threshold trigger armed and
  -- one fault per run, because with two it had not finished in fifteen
  -- minutes.
  INGRESS           : 1;
  EGRESS            : 2;
  TRIGGER           : 3;
  SCOPE             : INGRESS;

  HEADERS  : 3;    -- headers sent in one run
  MODULUS  : 8;    -- link sequence numbers and cumulative counts wrap here
  ORIGIN   : 6;    -- counts start two short of the wrap
  BRIDGE   : 2;    -- header bridge depth
  WIRE     : 2;    -- frames in flight on the ingress link
  ENGINES  : (SCOPE = INGRESS ? 2 : 1);
  SLOTS    : (SCOPE = INGRESS ? 2 : 1);
  QUEUES   : 2;
  RESERVE  : 1;    -- event pool entries reserved for every queue
  SHARED   : 0;    -- event pool entries shared by all queues
  FAR      : 1;    -- events the far end holds per queue
  FAULTS   : (SCOPE = TRIGGER ? 1 : 2);   -- damaged frames, clock stops,
                                          -- tx retrains and core resets

  REPLAY   : 2;    -- event bridge depth, which is also the replay buffer
  EWIRE    : 2;    -- event frames in flight on the egress link
  EMODULUS : 4;    -- event sequence numbers wrap here
  EORIGIN  : 2;    -- event numbers start two short of the wrap

  -- PLANT selects one protocol fault, 0 is the protocol itself
  PLANT             : 0;
  SILENT_DROP       : 1;
  NO_CREDIT_REPEAT  : 2;
  COUNT_RESET       : 3;
  QUIET_RETRAIN     : 4;
  BUSY_ENGINE       : 5;
  EARLY_FREE        : 6;   -- egress scope
  RESEND_AFTER_ACK  : 7;   -- egress scope
  FAR_TAKES_AHEAD   : 8;   -- egress scope
  NO_TX_REWIND      : 9;   -- egress scope
  QUIET_EVENT_DROP  : 10;  -- egress scope
  RESEND_RECOUNTED  : 11;  -- egress scope
  STATUS_FROZEN     : 12;  -- egress scope
  TRIGGER_OVERTAKEN : 13;  -- trigger scope
  TRIGGER_DROPPED   : 14;  -- trigger scope
  TRIGGER_OWN_QUEUE : 15;  -- trigger scope

type
  count_t  : 0..MODULUS - 1;
  eseq_t   : 0..EMODULUS - 1;
  num_t    : 0..HEADERS - 1;
  numx_t   : 0..HEADERS;
  queue_t  : 0..QUEUES - 1;
  engine_t : 1..ENGINES;
  slot_t   : 1..SLOTS;
  fill_t   : 0..SLOTS;

  -- Event 2n is the completion of header n and 2n + 1 its trigger event, so
  -- the events of every queue must arrive in ascending order.
  event_t  : 0..2 * HEADERS - 1;
  eventx_t : 0..2 * HEADERS;

  frame_kind_t : enum { HEADER_FRAME, CREDIT_FRAME };
  message_t    : enum { DISPATCH, RESUME, REPEAT };
  phase_t      : enum { WALKING, DONE, WAITING };

  frame_st : record
    kind   : frame_kind_t;
    seq    : count_t;
    number : num_t;
    credit : array [queue_t] of count_t;
    ack    : eseq_t;
    ask    : boolean;
  end;

  held_st : record
    event : event_t;
    queue : queue_t;
  end;

  event_frame_st : record
    seq   : eseq_t;
    event : event_t;
    queue : queue_t;
  end;

  status_st : record
    accepted : count_t;
    credit   : count_t;
    resend   : boolean;
    trained  : boolean;
    epoch    : boolean;
  end;

  item_st : record
    number   : num_t;
    phase    : phase_t;
    repaired : boolean;
  end;

  inbox_st : record
    full    : boolean;
    message : message_t;
    number  : num_t;
  end;

  engine_st : record
    busy   : boolean;
    number : num_t;
  end;

var
  -- ---- Header generator and far end ----
  gen_next     : numx_t;
  gen_high     : numx_t;
  gen_credit   : count_t;
  gen_training : boolean;
  gen_epoch    : boolean;
  credit_due   : boolean;
  far_held     : array [queue_t] of 0..FAR;
  far_taken    : array [queue_t] of count_t;
  far_from     : array [queue_t] of eventx_t;
  far_next     : eseq_t;
  far_ask      : boolean;
  delivered    : 0..HEADERS + 1;
  faults       : 0..FAULTS;

  -- ---- Ingress link ----
  wire         : array [1..WIRE] of frame_st;
  wire_n       : 0..WIRE;

  -- ---- Receiver and header bridge ----
  rx_accepted  : count_t;
  rx_resend    : boolean;
  rx_trained   : boolean;
  rx_epoch     : boolean;
  rx_expect    : numx_t;
  bridge       : array [1..BRIDGE] of num_t;
  bridge_n     : 0..BRIDGE;
  bridge_read  : count_t;
  status       : status_st;
  status_full  : boolean;

  -- ---- Parser, engines and sequencer ----
  rob          : array [slot_t] of item_st;
  rob_n        : fill_t;
  inbox        : array [engine_t] of inbox_st;
  engine       : array [engine_t] of engine_st;

  -- ---- Binding unit and trigger ----
  fired         : numx_t;    -- HEADERS while the trigger is armed
  trigger_queue : queue_t;
  bind_full     : boolean;   -- trigger event held

  -- ---- Event-queue engine ----
  pool         : array [queue_t] of array [1..RESERVE + SHARED] of event_t;
  pool_n       : array [queue_t] of 0..RESERVE + SHARED;
  sent         : array [queue_t] of count_t;
  credit       : array [queue_t] of count_t;

  -- ---- Event bridge, framer and egress link ----
  replay       : array [1..REPLAY] of held_st;
  replay_n     : 0..REPLAY;
  recounted    : array [1..REPLAY] of boolean;
  replay_sent  : 0..REPLAY;
  release_seq  : eseq_t;
  tx_trained   : boolean;
  core_hold    : 0..REPLAY;
  ewire        : array [1..EWIRE] of event_frame_st;
  ewire_n      : 0..EWIRE;

-- ---- Helpers --------------------------------------------------------------------

-- earlier headers on queue 0, so that it holds more than one event
function queue_of(n : num_t) : queue_t;
begin
  return n * QUEUES / HEADERS;
end;

function ahead(a : count_t; b : count_t) : count_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function eahead(a : eseq_t; b : eseq_t) : eseq_t;
begin
  return (a + EMODULUS - b) % EMODULUS;
end;

-- Whether event e belongs on queue q. Every header before the one whose
-- event is being checked has committed, so whether it fired is known.
function on_queue(e : event_t; q : queue_t) : boolean;
begin
  if e % 2 = 0 then
    return queue_of(e / 2) = q;
  endif;
  if fired = HEADERS then
    return false;
  endif;
  return e / 2 = fired & trigger_queue = q;
end;

-- event e on queue q is the next one after those already taken there
function in_turn(e : event_t; q : queue_t) : boolean;
begin
  if e < far_from[q] | !on_queue(e, q) then
    return false;
  endif;
  for k : event_t do
    if k >= far_from[q] & k < e then
      if on_queue(k, q) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function events_due() : 0..HEADERS + 1;
begin
  return (fired = HEADERS ? HEADERS : HEADERS + 1);
end;

function shared_used() : 0..QUEUES * (RESERVE + SHARED);
var
  u : 0..QUEUES * (RESERVE + SHARED);
begin
  u := 0;
  for q : queue_t do
    if pool_n[q] > RESERVE then
      u := u + pool_n[q] - RESERVE;
    endif;
  end;
  return u;
end;

function pool_takes(q : queue_t) : boolean;
begin
  return pool_n[q] < RESERVE | (shared_used() < SHARED & pool_n[q] < RESERVE + SHARED);
end;

function free_engine() : 0..ENGINES;
begin
  for i : engine_t do
    if !engine[i].busy & (!inbox[i].full | PLANT = BUSY_ENGINE) then
      return i;
    endif;
  end;
  return 0;
end;

function resume_waiting() : boolean;
begin
  return rob_n > 0 & rob[1].phase = WAITING;
end;

procedure push_frame(f : frame_st);
begin
  wire_n := wire_n + 1;
  wire[wire_n] := f;
end;

procedure pop_frame();
begin
  for k : 1..WIRE do
    if k < wire_n then
      wire[k] := wire[k + 1];
    endif;
  end;
  undefine wire[wire_n];
  wire_n := wire_n - 1;
end;

procedure bridge_push(n : num_t);
begin
  assert bridge_n < BRIDGE "header bridge overflow";
  bridge_n := bridge_n + 1;
  bridge[bridge_n] := n;
end;

procedure credit_frame();
var
  f : frame_st;
begin
  f.kind := CREDIT_FRAME;
  undefine f.seq;
  undefine f.number;
  for q : queue_t do
    f.credit[q] := (far_taken[q] + FAR) % MODULUS;
  end;
  f.ack := far_next;
  f.ask := far_ask;
  push_frame(f);
end;

procedure push_event_frame(f : event_frame_st);
begin
  ewire_n := ewire_n + 1;
  ewire[ewire_n] := f;
end;

procedure pop_event_frame();
begin
  for k : 1..EWIRE do
    if k < ewire_n then
      ewire[k] := ewire[k + 1];
    endif;
  end;
  undefine ewire[ewire_n];
  ewire_n := ewire_n - 1;
end;

procedure free_oldest();
begin
  for k : 1..REPLAY do
    if k < replay_n then
      replay[k]    := replay[k + 1];
      recounted[k] := recounted[k + 1];
    endif;
  end;
  undefine replay[replay_n];
  recounted[replay_n] := false;
  replay_n    := replay_n - 1;
  release_seq := (release_seq + 1) % EMODULUS;
  if core_hold > 0 then
    core_hold := core_hold - 1;
  endif;
end;

procedure send(i : engine_t; m : message_t; n : num_t);
begin
  assert !inbox[i].full "message to an engine that has not taken the last one";
  inbox[i].full    := true;
  inbox[i].message := m;
  inbox[i].number  := n;
end;

function wrapped(n : 0..HEADERS + BRIDGE) : count_t;
begin
  return (ORIGIN + n) % MODULUS;
end;

-- The generator's header numbers are absolute and the link carries them
-- modulo MODULUS, so a count read from the link status is placed against
-- the highest header sent.
function unwrap_accepted(c : count_t) : numx_t;
begin
  return gen_high - ahead(wrapped(gen_high), c);
end;

function unwrap_credit(c : count_t) : 0..HEADERS + BRIDGE;
begin
  return gen_high + BRIDGE - ahead(wrapped(gen_high + BRIDGE), c);
end;

-- ---- Start state -------------------------------------------------------------------

startstate
begin
  gen_next     := 0;
  gen_high     := 0;
  gen_credit   := wrapped(BRIDGE);
  gen_training := false;
  gen_epoch    := false;
  credit_due   := true;
  for q : queue_t do
    far_held[q]   := 0;
    far_taken[q]  := ORIGIN;
    far_from[q]   := 0;
    pool_n[q]     := 0;
    sent[q]       := ORIGIN;
    credit[q]     := ORIGIN;
    for k : 1..RESERVE + SHARED do
      undefine pool[q][k];
    end;
  end;
  fired     := HEADERS;
  undefine trigger_queue;
  bind_full := false;

  far_next  := EORIGIN;
  far_ask   := false;
  delivered := 0;
  faults    := FAULTS;

  for k : 1..REPLAY do
    undefine replay[k];
    recounted[k] := false;
  end;
  replay_n    := 0;
  replay_sent := 0;
  release_seq := EORIGIN;
  tx_trained  := true;
  core_hold   := 0;
  for k : 1..EWIRE do
    undefine ewire[k];
  end;
  ewire_n := 0;

  for k : 1..WIRE do
    undefine wire[k];
  end;
  wire_n := 0;

  rx_accepted := ORIGIN;
  rx_resend   := false;
  rx_trained  := true;
  rx_epoch    := false;
  rx_expect   := 0;
  for k : 1..BRIDGE do
    undefine bridge[k];
  end;
  bridge_n    := 0;
  bridge_read := ORIGIN;
  undefine status;
  status_full := false;

  for s : slot_t do
    undefine rob[s];
  end;
  rob_n := 0;
  for i : engine_t do
    inbox[i].full := false;
    undefine inbox[i].message;
    undefine inbox[i].number;
    engine[i].busy := false;
    undefine engine[i].number;
  end;
end;

-- ---- Header generator and far end ---------------------------------------------------------

rule "generator sends header"
  !gen_training & gen_next < HEADERS & wire_n < WIRE
  & gen_next < unwrap_credit(gen_credit)
==>
var
  f : frame_st;
begin
  f.kind   := HEADER_FRAME;
  f.seq    := wrapped(gen_next);
  f.number := gen_next;
  for q : queue_t do
    undefine f.credit[q];
  end;
  undefine f.ack;
  undefine f.ask;
  push_frame(f);
  gen_next := gen_next + 1;
  if gen_next > gen_high then
    gen_high := gen_next;
  endif;
end;

-- Credit frames go out after every retrain and after events are taken. The
-- periodic repeat is only taken here when a credit frame has been lost,
-- because a repeat of a count already delivered changes nothing.
function credit_lost() : boolean;
begin
  for k : 1..WIRE do
    if k <= wire_n then
      if wire[k].kind = CREDIT_FRAME then
        return false;
      endif;
    endif;
  end;
  for q : queue_t do
    if credit[q] != (far_taken[q] + FAR) % MODULUS then
      return true;
    endif;
  end;
  if release_seq != far_next | far_ask then
    return true;
  endif;
  return false;
end;

rule "far end sends queue credits"
  wire_n < WIRE & !gen_training
  & (credit_due | (PLANT != NO_CREDIT_REPEAT & credit_lost()))
==>
begin
  credit_frame();
  credit_due := false;
end;

rule "generator reads link status"
  status_full
==>
var
  st : status_st;
begin
  st := status;
  status_full := false;
  undefine status;

  gen_credit := st.credit;
  if !st.trained then
    gen_training := true;
  elsif gen_training | st.epoch != gen_epoch then
    gen_training := false;
    gen_epoch    := st.epoch;
    gen_next     := unwrap_accepted(st.accepted);
    credit_due   := true;
  elsif st.resend then
    gen_next := unwrap_accepted(st.accepted);
  endif;
end;

ruleset q : queue_t do
rule "far end takes an event"
  far_held[q] > 0
==>
begin
  far_held[q]  := far_held[q] - 1;
  far_taken[q] := (far_taken[q] + 1) % MODULUS;
  credit_due   := true;
end;
end;

-- The far end sorts an event by the queue number that the egress link
-- writes into it, and a trigger event by its flag.
procedure far_end_takes(f : event_frame_st);
var
  q : queue_t;
begin
  if f.seq = far_next | (PLANT = FAR_TAKES_AHEAD & eahead(f.seq, far_next) <= REPLAY) then
    q := f.queue;
    assert far_held[q] < FAR "far end queue overflow";
    assert in_turn(f.event, q) "event lost, duplicated or out of arrival order";
    far_held[q] := far_held[q] + 1;
    far_from[q] := f.event + 1;
    delivered   := delivered + 1;
    far_next    := (f.seq + 1) % EMODULUS;
    far_ask     := false;
  elsif eahead(far_next, f.seq) = 0 | eahead(far_next, f.seq) > REPLAY then
    far_ask    := true;
    credit_due := true;
  endif;
end;

-- The acknowledgement of a queue credit frame frees every bridge slot below
-- it, and a resend request sends the framer back to the oldest slot still
-- held. The rx to tx crossing is a latest value, so a sample it drops is the
-- same as a credit frame lost on the wire, and it is applied here at once.
procedure take_acknowledgement(ack : eseq_t; ask : boolean);
var
  k      : eseq_t;
  inside : boolean;
begin
  k      := eahead(ack, release_seq);
  inside := k <= replay_n;
  if inside then
    for j : 1..REPLAY do
      if j <= k then
        free_oldest();
      endif;
    end;
    if replay_sent >= k then
      replay_sent := replay_sent - k;
    else
      replay_sent := 0;
    endif;
  endif;
  if ask then
    assert inside "resend asked for an event that has left the bridge";
    if PLANT = RESEND_AFTER_ACK & replay_n > 0 then
      replay_sent := 1;
    elsif PLANT = RESEND_RECOUNTED then
      -- each event is counted a second time once only, which keeps the run short
      for j : 1..REPLAY do
        if j <= replay_sent then
          if !recounted[j] then
            sent[replay[j].queue] := (sent[replay[j].queue] + 1) % MODULUS;
            recounted[j] := true;
          endif;
        endif;
      end;
      replay_sent := 0;
    else
      replay_sent := 0;
    endif;
  endif;
end;

-- ---- Ingress link and receiver ---------------------------------------------------------------

rule "receiver takes frame"
  wire_n > 0
==>
var
  f : frame_st;
begin
  f := wire[1];
  pop_frame();
  if !rx_trained then
    -- the deframer is not aligned yet and sees nothing
  elsif f.kind = CREDIT_FRAME then
    for q : queue_t do
      credit[q] := f.credit[q];
    end;
    take_acknowledgement(f.ack, f.ask);
  elsif f.seq = rx_accepted then
    assert f.number = rx_expect "header lost or duplicated at the bridge";
    bridge_push(f.number);
    rx_accepted := (rx_accepted + 1) % MODULUS;
    rx_expect   := rx_expect + 1;
    rx_resend   := false;
  else
    rx_resend := true;
  endif;
end;

-- A frame whose type cannot be trusted is dropped, and it asks for a resend
-- all the same because the last header of a burst has no successor to show
-- the gap.
rule "frame damaged on the link"
  wire_n > 0 & faults > 0
  & (SCOPE = INGRESS | wire[1].kind = CREDIT_FRAME)
==>
begin
  faults := faults - 1;
  pop_frame();
  if rx_trained & PLANT != SILENT_DROP then
    rx_resend := true;
  endif;
end;

rule "ingress clock stops"
  rx_trained & faults > 0
==>
begin
  faults := faults - 1;
  while wire_n > 0 do
    pop_frame();
  end;
  rx_trained := false;
  rx_resend  := false;
  if PLANT = COUNT_RESET then
    rx_accepted := ORIGIN;
    rx_expect   := 0;
  endif;
end;

-- Training ends with resend request set, because the generator may not
-- have seen the stop and the header it lost may be its last. In the egress
-- scope the receiver trains only on the generator's training sequence, which
-- the generator sends once the link status has shown rx trained clear.
rule "link retrains"
  !rx_trained & (SCOPE = INGRESS | gen_training)
==>
begin
  rx_trained := true;
  rx_epoch   := !rx_epoch;
  rx_resend  := PLANT != QUIET_RETRAIN;
end;

-- After a core reset only the credit epoch, which the model does not carry,
-- waits for the events from before the reset, so the status goes on.
rule "link status sent"
  (PLANT != STATUS_FROZEN | core_hold = 0)
  & (!status_full
     | status.accepted != rx_accepted | status.resend != rx_resend
     | status.trained != rx_trained | status.epoch != rx_epoch
     | status.credit != (bridge_read + BRIDGE) % MODULUS)
==>
begin
  status.accepted := rx_accepted;
  status.credit   := (bridge_read + BRIDGE) % MODULUS;
  status.resend   := rx_resend;
  status.trained  := rx_trained;
  status.epoch    := rx_epoch;
  status_full     := true;
end;

-- ---- Parser, engines and sequencer -------------------------------------------------------------

rule "parser dispatches header"
  bridge_n > 0 & rob_n < SLOTS & free_engine() != 0
  & !resume_waiting()
==>
var
  n : num_t;
begin
  n := bridge[1];
  for k : 1..BRIDGE do
    if k < bridge_n then
      bridge[k] := bridge[k + 1];
    endif;
  end;
  undefine bridge[bridge_n];
  bridge_n    := bridge_n - 1;
  bridge_read := (bridge_read + 1) % MODULUS;

  rob_n := rob_n + 1;
  rob[rob_n].number   := n;
  rob[rob_n].phase    := WALKING;
  rob[rob_n].repaired := false;
  send(free_engine(), DISPATCH, n);
end;

ruleset i : engine_t do
rule "engine takes message"
  inbox[i].full
==>
begin
  assert !engine[i].busy "engine got a message while walking";
  if inbox[i].message != DISPATCH then
    assert rob_n > 0 & rob[1].number = inbox[i].number & rob[1].phase = WALKING
      "repair message for an item that is not the waiting head";
  endif;
  engine[i].busy   := true;
  engine[i].number := inbox[i].number;
  inbox[i].full := false;
  undefine inbox[i].message;
  undefine inbox[i].number;
end;

rule "engine reports result"
  engine[i].busy
==>
var
  n     : num_t;
  found : boolean;
begin
  n := engine[i].number;
  engine[i].busy := false;
  undefine engine[i].number;

  found := false;
  for s : slot_t do
    if s <= rob_n then
      if rob[s].number = n then
        assert rob[s].phase = WALKING "result for an item that is not walking";
        rob[s].phase := DONE;
        found := true;
      endif;
    endif;
  end;
  assert found "result for an item that is not in flight";
end;
end;

-- The stale check itself is the commit model's job. Here every first result
-- may commit, resume or repeat, and a repaired one commits. The trigger is
-- armed once per run, and any committed header may fire it, with the trigger
-- queue taken as either queue (fire = QUEUES commits without firing). Which
-- counter value fires it is left out.
ruleset choice : message_t; fire : 0..QUEUES do
rule "sequencer commits head"
  rob_n > 0 & rob[1].phase = DONE
  & (choice = DISPATCH | (!rob[1].repaired & SCOPE = INGRESS))
  & (choice != DISPATCH | pool_takes(queue_of(rob[1].number)))
  & (fire = QUEUES | (SCOPE = TRIGGER & choice = DISPATCH & fired = HEADERS))
  & (!bind_full | PLANT = TRIGGER_OVERTAKEN)
==>
var
  q : queue_t;
begin
  if choice = DISPATCH then
    q := queue_of(rob[1].number);
    pool_n[q] := pool_n[q] + 1;
    pool[q][pool_n[q]] := 2 * rob[1].number;
    if fire != QUEUES then
      fired         := rob[1].number;
      trigger_queue := fire;
      bind_full     := true;
    endif;
    for s : slot_t do
      if s < rob_n then
        rob[s] := rob[s + 1];
      endif;
    end;
    undefine rob[rob_n];
    rob_n := rob_n - 1;
  else
    rob[1].phase := WAITING;
  endif;
end;
end;

rule "repair walk starts"
  resume_waiting() & free_engine() != 0
==>
begin
  rob[1].phase    := WALKING;
  rob[1].repaired := true;
  send(free_engine(), RESUME, rob[1].number);
end;

-- ---- Binding unit -------------------------------------------------------------------------------

function trigger_target() : queue_t;
begin
  return (PLANT = TRIGGER_OWN_QUEUE ? queue_of(fired) : trigger_queue);
end;

-- The trigger event follows its completion into the event-queue engine and
-- waits in the binding unit while the trigger queue is full. Nothing is
-- committed behind it until it has left.
rule "binding passes trigger event"
  bind_full & (pool_takes(trigger_target()) | PLANT = TRIGGER_DROPPED)
==>
var
  q : queue_t;
begin
  q := trigger_target();
  if pool_takes(q) then
    pool_n[q] := pool_n[q] + 1;
    pool[q][pool_n[q]] := 2 * fired + 1;
    bind_full := false;
  elsif PLANT = TRIGGER_DROPPED then
    bind_full := false;
  endif;
end;

-- ---- Event-queue engine and event bridge --------------------------------------------------------

-- An event is counted against its queue's credit once, when it enters the
-- event bridge. A resend is not counted again. In the ingress scope the
-- egress link is lossless, and an event reaches the far end and is
-- acknowledged in the step that puts it into the bridge.
ruleset q : queue_t do
rule "event enters the bridge on credit"
  pool_n[q] > 0 & replay_n < REPLAY
  & ahead(credit[q], sent[q]) >= 1 & ahead(credit[q], sent[q]) <= FAR
==>
var
  e : event_t;
  f : event_frame_st;
begin
  e := pool[q][1];
  for k : 1..RESERVE + SHARED do
    if k < pool_n[q] then
      pool[q][k] := pool[q][k + 1];
    endif;
  end;
  undefine pool[q][pool_n[q]];
  pool_n[q] := pool_n[q] - 1;
  sent[q]   := (sent[q] + 1) % MODULUS;

  replay_n := replay_n + 1;
  replay[replay_n].event := e;
  replay[replay_n].queue := q;

  if SCOPE = INGRESS then
    f.seq   := release_seq;
    f.event := e;
    f.queue := q;
    far_end_takes(f);
    free_oldest();
  endif;
end;
end;

-- ---- Framer and egress link ----------------------------------------------------------------------

-- The bridge slot of an event is freed only by an acknowledgement that
-- covers it, so a damaged frame can be sent again from the bridge.
rule "framer sends event frame"
  tx_trained & replay_sent < replay_n & ewire_n < EWIRE
==>
var
  f : event_frame_st;
begin
  f.seq   := (release_seq + replay_sent) % EMODULUS;
  f.event := replay[replay_sent + 1].event;
  f.queue := replay[replay_sent + 1].queue;
  push_event_frame(f);
  replay_sent := replay_sent + 1;
  if PLANT = EARLY_FREE & replay_sent = 1 then
    free_oldest();
    replay_sent := 0;
  endif;
end;

rule "event frame damaged on the link"
  SCOPE != INGRESS & ewire_n > 0 & faults > 0
==>
begin
  faults := faults - 1;
  pop_event_frame();
  if PLANT != QUIET_EVENT_DROP then
    far_ask    := true;
    credit_due := true;
  endif;
end;

-- Every frame on the wire is lost, and the framer goes back to the oldest
-- unacknowledged event after training, because the far end cannot tell
-- that anything was lost.
rule "egress link retrains"
  SCOPE != INGRESS & tx_trained & faults > 0
==>
begin
  faults := faults - 1;
  while ewire_n > 0 do
    pop_event_frame();
  end;
  tx_trained := false;
end;

rule "egress training ends"
  !tx_trained
==>
begin
  tx_trained := true;
  if PLANT != NO_TX_REWIND then
    replay_sent := 0;
  endif;
end;

-- Only the hold of the link status after a core reset is modeled. What the
-- reset clears in the core is left out, and the events in the event bridge
-- stand for those written before it, which must be acknowledged first.
rule "core reset"
  SCOPE != INGRESS & faults > 0 & core_hold = 0 & replay_n > 0
==>
begin
  faults    := faults - 1;
  core_hold := replay_n;
end;

-- An event frame is accepted only with the next sequence number. An older
-- number is a resend of an event already taken and is dropped quietly, and
-- a newer one shows a gap, so it is dropped and a resend is asked for.
rule "far end takes event frame"
  ewire_n > 0
==>
var
  f : event_frame_st;
begin
  f := ewire[1];
  pop_event_frame();
  far_end_takes(f);
end;

-- ---- Properties ----------------------------------------------------------------------------------

invariant "pool within its size"
  forall q : queue_t do pool_n[q] <= RESERVE + SHARED end
  & shared_used() <= SHARED;

invariant "send pointer within the bridge"
  replay_sent <= replay_n;

invariant "engine ownership"
  forall i : engine_t do
    forall j : engine_t do
      (i != j & engine[i].busy & engine[j].busy) -> engine[i].number != engine[j].number
    end
  end;

liveness "every event arrives" delivered = events_due();
