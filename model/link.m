-- Bombazine-RTM link protocol

const
  -- scaled sizes
  SEQ : 4;
  PTR : 8;
  WINDOW : 2;
  RX_SIZE : 2;
  QUEUE : 4;
  REPORT_TURNS : 4;
  WIRE : 2;
  REWIND_LIMIT : 2;
  FLUSH : 1;

  -- parts of the protocol in this run
  SLEEP_ON : true;
  RESET_ON : false;
  QUIET_UNTIL_ASLEEP : false;
  DAMAGE_ON : true;
  DATA_DAMAGE_ON : true;

  -- earlier rules, each kept to show the fault it had
  OLD_NAK_EPISODE : false;
  OLD_SLEEP_FLUSH : false;
  OLD_WAKE_WRITE : false;
  OLD_ALIGN_ACKS : false;

  -- rules that the model had to add, false gives the literal reading
  LINKUP_SETS_R : true;
  R_FOLLOWS_A : true;
  HELD_FLIT_WAKES : true;
  FRESH_HANDSHAKE : true;
  RENUMBER_WAITS_FOR_BUFFER : true;

type
  Side : 0..1;
  Number : 0..SEQ-1;
  Pointer : 0..PTR-1;
  Kind : enum { DATA, IDLE, ALIGN, SLEEP_REQ, SLEEP_ACK, SLEEP_DONE, PATTERN };

  Flit : record
    kind : Kind;
    tag : Pointer;
    old : boolean;
    recv : boolean;
    ack : Number;
    aligned : boolean;
    fresh : boolean;
    renumbered : boolean;
    oldest : Number;
  end;

  Wire : record
    count : 0..WIRE;
    flit : array [0..WIRE-1] of Flit;
  end;

  Entry : record
    tag : Pointer;
    old : boolean;
  end;

  State : enum { TRAIN, ALIGNING, ACTIVE, ASLEEP, WAKING };
  Phase : enum { RUN, REQUEST, ENTRY };

  Node : record
    state : State;
    trained : boolean;

    -- TX queue
    w : Pointer;
    s : Pointer;
    a : Pointer;
    r : Number;
    rewinds : 0..REWIND_LIMIT;
    turn : 0..REPORT_TURNS-1;

    -- RX check and buffer
    e : Number;
    d : Number;
    held : 0..RX_SIZE;
    buffer : array [0..RX_SIZE-1] of Entry;
    episode : boolean;

    -- ALIGN phase
    aligned : boolean;
    peer_aligned : boolean;
    sent_aligned : boolean;
    fresh : boolean;
    peer_fresh : boolean;
    peer_oldest : Number;
    renumbered : boolean;
    peer_renumbered : boolean;

    -- idle entry and sleep
    phase : Phase;
    acking : boolean;
    acked : boolean;
    ack_sent : boolean;
    done_sent : boolean;
    done_seen : boolean;
    flush : 0..FLUSH;
    stopped : boolean;
    long : boolean;

    -- router at flit_out, checker only
    next : Pointer;
    restart : boolean;
    switch_pending : boolean;
    start : Pointer;
  end;

var
  node : array [Side] of Node;
  wire : array [Side] of Wire;
  calm : boolean;
  reset_done : boolean;

-- number and pointer arithmetic

function NumberOf(p : Pointer) : Number;
begin
  return p % SEQ;
end;

function Before(n : Number) : Number;
begin
  return (n + SEQ - 1) % SEQ;
end;

function Span(from : Pointer; upto : Pointer) : Pointer;
begin
  return (upto + PTR - from) % PTR;
end;

-- a report n lies in [A - 1, S - 1]
function InWindow(n : Number; a : Pointer; s : Pointer) : boolean;
begin
  return (n + SEQ + 1 - a % SEQ) % SEQ <= Span(a, s);
end;

-- the RX buffer still holds flits numbered before the partner's reset
function RenumberHeld(i : Side) : boolean;
begin
  if !RESET_ON | !RENUMBER_WAITS_FOR_BUFFER | node[i].held = 0 then
    return false;
  endif;
  if FRESH_HANDSHAKE then
    return node[i].renumbered;
  endif;
  return node[i].fresh | !isundefined(node[i].peer_fresh) & node[i].peer_fresh;
end;

function Peer(i : Side) : Side;
begin
  return 1 - i;
end;

function ClockRuns(i : Side) : boolean;
begin
  return node[i].state != ASLEEP & node[i].state != WAKING;
end;

function Quiescent(i : Side) : boolean;
begin
  return node[i].a = node[i].w & node[i].held = 0;
end;

function DataReady(i : Side) : boolean;
begin
  return node[i].state = ACTIVE & node[i].phase != ENTRY
       & node[i].s != node[i].w & Span(node[i].a, node[i].s) < WINDOW;
end;

-- lockstep reads on the partner's channel
function Reading(i : Side) : boolean;
begin
  if node[i].state = ALIGNING then
    return node[i].aligned;
  endif;
  if node[i].state = ACTIVE then
    if node[i].phase = ENTRY & !OLD_SLEEP_FLUSH then
      return !node[i].done_seen;
    endif;
    return true;
  endif;
  return false;
end;

-- wire queues

procedure Push(i : Side; f : Flit);
begin
  wire[i].flit[wire[i].count] := f;
  wire[i].count := wire[i].count + 1;
end;

procedure Pop(i : Side; var f : Flit);
begin
  f := wire[i].flit[0];
  for j : 0..WIRE-1 do
    if j + 1 < WIRE then
      wire[i].flit[j] := wire[i].flit[j + 1];
    endif;
  endfor;
  undefine wire[i].flit[WIRE - 1];
  wire[i].count := wire[i].count - 1;
end;

procedure EmptyWire(i : Side);
begin
  undefine wire[i].flit;
  wire[i].count := 0;
end;

function LastIs(i : Side; k : Kind) : boolean;
begin
  return wire[i].count > 0 & wire[i].flit[wire[i].count - 1].kind = k;
end;

function WireHolds(i : Side; k : Kind) : boolean;
begin
  return exists j : 0..WIRE-1 do j < wire[i].count & wire[i].flit[j].kind = k endexists;
end;

-- the flit that the partner expects is on its way to it
function GoodNextOnWire(i : Side) : boolean;
begin
  return exists j : 0..WIRE-1 do
    j < wire[i].count & wire[i].flit[j].kind = DATA
    & NumberOf(wire[i].flit[j].tag) = node[Peer(i)].e
  endexists;
end;

-- a receive report on its way to i would move R
function ReportOnWire(i : Side) : boolean;
var q : Side;
begin
  q := Peer(i);
  return exists j : 0..WIRE-1 do
    j < wire[q].count & !isundefined(wire[q].flit[j].ack) & wire[q].flit[j].recv
    & InWindow(wire[q].flit[j].ack, node[i].a, node[i].s)
    & wire[q].flit[j].ack != node[i].r
  endexists;
end;

-- keep the oldest undelivered number of each direction at zero

procedure Rotate(i : Side);
var k : Pointer;
var q : Side;
begin
  k := node[i].a;
  q := Peer(i);
  if k != 0 then
    node[i].w := Span(k, node[i].w);
    node[i].s := Span(k, node[i].s);
    node[i].a := 0;
    node[i].r := (node[i].r + SEQ - k % SEQ) % SEQ;

    node[q].e := (node[q].e + SEQ - k % SEQ) % SEQ;
    node[q].d := (node[q].d + SEQ - k % SEQ) % SEQ;
    for j : 0..RX_SIZE-1 do
      if j < node[q].held then
        node[q].buffer[j].tag := Span(k, node[q].buffer[j].tag);
      endif;
    endfor;
    if !isundefined(node[q].next) then
      node[q].next := Span(k, node[q].next);
    endif;
    if !isundefined(node[q].start) then
      node[q].start := Span(k, node[q].start);
    endif;
    if !isundefined(node[q].peer_oldest) then
      node[q].peer_oldest := (node[q].peer_oldest + SEQ - k % SEQ) % SEQ;
    endif;

    for j : 0..WIRE-1 do
      if j < wire[i].count then
        if wire[i].flit[j].kind = DATA then
          wire[i].flit[j].tag := Span(k, wire[i].flit[j].tag);
        endif;
        if !isundefined(wire[i].flit[j].oldest) then
          wire[i].flit[j].oldest := (wire[i].flit[j].oldest + SEQ - k % SEQ) % SEQ;
        endif;
      endif;
      if j < wire[q].count then
        if !isundefined(wire[q].flit[j].ack) then
          wire[q].flit[j].ack := (wire[q].flit[j].ack + SEQ - k % SEQ) % SEQ;
        endif;
      endif;
    endfor;
  endif;
end;

procedure Normalize();
begin
  Rotate(0);
  Rotate(1);
end;

-- state changes

procedure ClearSleep(i : Side);
begin
  node[i].phase := RUN;
  undefine node[i].acking;
  undefine node[i].acked;
  undefine node[i].ack_sent;
  undefine node[i].done_sent;
  undefine node[i].done_seen;
  undefine node[i].flush;
  undefine node[i].long;
  node[i].stopped := false;
end;

procedure ClearAlign(i : Side);
begin
  undefine node[i].aligned;
  undefine node[i].peer_aligned;
  undefine node[i].sent_aligned;
  undefine node[i].peer_fresh;
  undefine node[i].renumbered;
  undefine node[i].peer_renumbered;
  undefine node[i].peer_oldest;
end;

procedure EnterAlign(i : Side);
begin
  node[i].state := ALIGNING;
  node[i].aligned := false;
  node[i].peer_aligned := false;
  node[i].sent_aligned := false;
  if RESET_ON & FRESH_HANDSHAKE then
    node[i].renumbered := false;
    node[i].peer_renumbered := false;
  endif;
end;

procedure EnterTrain(i : Side);
begin
  node[i].state := TRAIN;
  node[i].trained := false;
  EmptyWire(Peer(i));
  ClearSleep(i);
  ClearAlign(i);
end;

procedure EnterEntry(i : Side);
begin
  node[i].phase := ENTRY;
  node[i].acking := false;
  node[i].acked := false;
  node[i].done_sent := false;
  node[i].done_seen := false;
  node[i].flush := 0;
  if OLD_SLEEP_FLUSH then
    node[i].ack_sent := false;
  endif;
end;

procedure Wake(i : Side);
begin
  node[i].state := WAKING;
  ClearSleep(i);
end;

procedure Gate(i : Side);
begin
  assert node[i].held = 0 "a side gates with flits in its RX buffer";
  EmptyWire(i);
  ClearSleep(i);
  node[i].stopped := !OLD_SLEEP_FLUSH;
  if node[i].a != node[i].w & HELD_FLIT_WAKES then
    node[i].state := WAKING;
    node[i].stopped := false;
  else
    node[i].state := ASLEEP;
    node[i].long := false;
  endif;
end;

procedure Renumber(i : Side; oldest : Number);
begin
  node[i].e := oldest;
  node[i].d := (oldest + 2 * SEQ - 1 - node[i].held) % SEQ;
end;

procedure LinkUp(i : Side);
begin
  node[i].state := ACTIVE;
  node[i].phase := RUN;
  node[i].s := node[i].a;
  node[i].rewinds := 0;
  if LINKUP_SETS_R then
    node[i].r := Before(NumberOf(node[i].a));
  endif;
  if RESET_ON then
    if node[i].fresh | !FRESH_HANDSHAKE & node[i].peer_fresh then
      Renumber(i, node[i].peer_oldest);
    endif;
    node[i].fresh := false;
  endif;
  ClearAlign(i);
end;

-- acknowledgment field of a good flit

procedure TakeAck(i : Side; f : Flit);
var n : Number;
begin
  if isundefined(f.ack) then
    return;
  endif;
  n := f.ack;
  if InWindow(n, node[i].a, node[i].s) then
    if f.recv then
      if n != node[i].r then
        node[i].r := n;
        node[i].rewinds := 0;
      endif;
    else
      node[i].a := (node[i].a + (n + SEQ + 1 - node[i].a % SEQ) % SEQ) % PTR;
      if R_FOLLOWS_A & !InWindow(node[i].r, node[i].a, node[i].s) then
        node[i].r := Before(NumberOf(node[i].a));
        node[i].rewinds := 0;
      endif;
    endif;
  endif;
end;

procedure Accept(i : Side; f : Flit);
begin
  if NumberOf(f.tag) = node[i].e then
    assert node[i].held < RX_SIZE "the window overflows the RX buffer";
    node[i].buffer[node[i].held].tag := f.tag;
    if RESET_ON then
      node[i].buffer[node[i].held].old := f.old;
    endif;
    node[i].held := node[i].held + 1;
    node[i].e := (node[i].e + 1) % SEQ;
    if OLD_NAK_EPISODE then
      node[i].episode := false;
    endif;
  endif;
end;

-- a good flit read by the RX flit path in the ACTIVE state
procedure ActiveFlit(i : Side; f : Flit);
begin
  if f.kind = PATTERN then
    EnterTrain(i);
    return;
  endif;

  if f.kind != ALIGN | OLD_ALIGN_ACKS then
    TakeAck(i, f);
  endif;

  switch node[i].phase
  case RUN:
    switch f.kind
    case DATA:
      Accept(i, f);
    case IDLE, ALIGN, SLEEP_ACK:
      -- SLEEP_ACK can follow a request that was given up
    case SLEEP_DONE:
      if !OLD_SLEEP_FLUSH then
        error "unexpected message while active";
      endif;
    case SLEEP_REQ:
      if Quiescent(i) then
        EnterEntry(i);
        node[i].acking := true;
      endif;
    else
      error "unexpected message while active";
    endswitch;

  case REQUEST:
    switch f.kind
    case DATA:
      Accept(i, f);
    case IDLE, ALIGN:
    case SLEEP_REQ:
      if Quiescent(i) then
        EnterEntry(i);
        node[i].acking := true;
      endif;
    case SLEEP_ACK:
      EnterEntry(i);
      node[i].acked := true;
    case SLEEP_DONE:
      -- under the earlier rule the partner sends SLEEP_DONE straight after SLEEP_ACK
      if !OLD_SLEEP_FLUSH then
        error "unexpected message while requesting sleep";
      endif;
      EnterEntry(i);
      node[i].acked := true;
      node[i].done_seen := true;
    else
      error "unexpected message while requesting sleep";
    endswitch;

  case ENTRY:
    switch f.kind
    case DATA:
      EnterTrain(i);
    case IDLE, SLEEP_REQ:
    case SLEEP_ACK:
      node[i].acked := true;
    case SLEEP_DONE:
      node[i].done_seen := true;
    else
      error "unexpected message in idle entry";
    endswitch;
  endswitch;
end;

procedure AlignFlit(i : Side; f : Flit);
begin
  switch f.kind
  case PATTERN:
  case ALIGN:
    if !node[i].aligned then
      node[i].aligned := true;
      return;
    endif;
    if f.aligned then
      node[i].peer_aligned := true;
    endif;
    if RESET_ON then
      node[i].peer_fresh := f.fresh;
      node[i].peer_oldest := f.oldest;
      if FRESH_HANDSHAKE & f.fresh then
        Renumber(i, f.oldest);
        node[i].renumbered := true;
      endif;
      if FRESH_HANDSHAKE & f.renumbered then
        node[i].peer_renumbered := true;
      endif;
    endif;
    if OLD_ALIGN_ACKS then
      TakeAck(i, f);
    endif;
  case IDLE, DATA:
    if OLD_ALIGN_ACKS & node[i].aligned then
      TakeAck(i, f);
    endif;
  case SLEEP_REQ:
    -- the partner went active first and repeats its request
  else
    error "unexpected message in the ALIGN phase";
  endswitch;
end;

-- a flit reaches the FIFO write side of side i
procedure Arrive(i : Side; f : Flit; bad : boolean);
var writes : boolean;
begin
  if OLD_WAKE_WRITE | OLD_SLEEP_FLUSH then
    writes := !node[i].stopped;
  else
    writes := ClockRuns(i) & !node[i].stopped;
  endif;

  if !writes then
    assert bad | f.kind = IDLE | f.kind = ALIGN | f.kind = PATTERN
      "a FIFO that is off drops a flit that matters";
    return;
  endif;

  if !ClockRuns(i) then
    error "FIFO overrun: written while its reader is gated";
  endif;

  if node[i].phase = ENTRY & !OLD_SLEEP_FLUSH & !bad & f.kind = SLEEP_DONE then
    node[i].stopped := true;
  endif;

  switch node[i].state
  case TRAIN:
  case ALIGNING:
    if !bad then
      AlignFlit(i, f);
    endif;
  case ACTIVE:
    if bad then
      if OLD_NAK_EPISODE then
        node[i].episode := true;
      endif;
      if node[i].phase = ENTRY then
        EnterTrain(i);
      endif;
    else
      ActiveFlit(i, f);
    endif;
  endswitch;
end;

-- building flits

procedure Stamp(i : Side; var f : Flit; report : boolean);
begin
  -- data flows from side 0 only, so side 0 has nothing to acknowledge
  if i = 0 then
    return;
  endif;
  if REPORT_TURNS = 1 then
    f.recv := report;
  else
    f.recv := node[i].turn = 0;
  endif;
  if OLD_NAK_EPISODE then
    f.recv := f.recv | node[i].episode;
  endif;
  if f.recv then
    f.ack := Before(node[i].e);
  else
    f.ack := node[i].d;
  endif;
  node[i].turn := (node[i].turn + 1) % REPORT_TURNS;
end;

function ControlKind(i : Side) : Kind;
begin
  switch node[i].phase
  case RUN:
    return IDLE;
  case REQUEST:
    return SLEEP_REQ;
  case ENTRY:
    if node[i].done_sent then
      return IDLE;
    endif;
    if node[i].acked | node[i].done_seen then
      return SLEEP_DONE;
    endif;
    if OLD_SLEEP_FLUSH & node[i].ack_sent then
      return SLEEP_DONE;
    endif;
    if node[i].acking then
      return SLEEP_ACK;
    endif;
    return IDLE;
  endswitch;
end;

function ControlReady(i : Side) : boolean;
begin
  return node[i].phase != ENTRY | !node[i].done_sent | node[i].flush < FLUSH;
end;

startstate "both sides train"
begin
  undefine node;
  for i : Side do
    node[i].state := TRAIN;
    node[i].trained := false;
    node[i].w := 0;
    node[i].s := 0;
    node[i].a := 0;
    node[i].r := SEQ - 1;
    node[i].rewinds := 0;
    node[i].turn := 0;
    node[i].e := 0;
    node[i].d := SEQ - 1;
    node[i].held := 0;
    node[i].next := 0;
    if OLD_NAK_EPISODE then
      node[i].episode := false;
    endif;
    if RESET_ON then
      node[i].fresh := true;
      node[i].restart := false;
      node[i].switch_pending := false;
    endif;
    ClearSleep(i);
  endfor;
  undefine wire;
  wire[0].count := 0;
  wire[1].count := 0;
  calm := !DAMAGE_ON;
  reset_done := false;
end;

rule "no more damage"
  !calm
==>
begin
  calm := true;
end;

ruleset i : Side do

  -- router side

  rule "router presents a flit"
    i = 0 & Span(node[i].a, node[i].w) < QUEUE
    & !(QUIET_UNTIL_ASLEEP & node[i].phase = ENTRY)
    & !(QUIET_UNTIL_ASLEEP & node[i].state = ASLEEP & node[Peer(i)].state != ASLEEP)
  ==>
  begin
    node[i].w := (node[i].w + 1) % PTR;
    if node[i].state = ASLEEP then
      Wake(i);
    endif;
    if node[i].state = ACTIVE & node[i].phase = REQUEST then
      ClearSleep(i);
    endif;
    Normalize();
  end;

  rule "router takes a flit"
    node[i].held > 0
  ==>
  var t : Entry;
  begin
    t := node[i].buffer[0];
    for j : 0..RX_SIZE-1 do
      if j + 1 < RX_SIZE then
        node[i].buffer[j] := node[i].buffer[j + 1];
      endif;
    endfor;
    undefine node[i].buffer[RX_SIZE - 1];
    node[i].held := node[i].held - 1;
    node[i].d := (node[i].d + 1) % SEQ;

    if RESET_ON & t.old then
      assert node[i].switch_pending & t.tag = node[i].next
        "a flit from before the partner's reset is delivered out of order";
      node[i].next := (t.tag + 1) % PTR;
    elsif RESET_ON & node[i].switch_pending then
      assert t.tag = node[i].start "the partner's first flit after its reset is not delivered first";
      node[i].switch_pending := false;
      node[i].next := (t.tag + 1) % PTR;
    elsif RESET_ON & node[i].restart then
      assert Span(t.tag, node[i].next) <= WINDOW "a flit is lost across this side's reset";
      node[i].restart := false;
      node[i].next := (t.tag + 1) % PTR;
    else
      assert t.tag = node[i].next "a flit is delivered twice, out of order or after a loss";
      node[i].next := (t.tag + 1) % PTR;
    endif;
    Normalize();
  end;

  -- sending

  rule "send pattern"
    node[i].state = TRAIN & wire[i].count < WIRE & !LastIs(i, PATTERN)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := PATTERN;
    Push(i, f);
  end;

  -- a flit carries the receive report in one turn of REPORT_TURNS, or by choice when 1
  ruleset report : boolean do

    rule "send ALIGN"
      node[i].state = ALIGNING & wire[i].count < WIRE & (REPORT_TURNS = 1 | !report)
    ==>
    var f : Flit;
    begin
      undefine f;
      f.kind := ALIGN;
      f.aligned := node[i].aligned & (FRESH_HANDSHAKE | !RenumberHeld(i));
      if RESET_ON then
        f.fresh := node[i].fresh;
        if FRESH_HANDSHAKE then
          f.renumbered := node[i].renumbered & !RenumberHeld(i);
        endif;
        f.oldest := NumberOf(node[i].a);
      endif;
      Stamp(i, f, report);
      if f.aligned then
        node[i].sent_aligned := true;
      endif;
      Push(i, f);
    end;

    rule "send data"
      wire[i].count < WIRE & (REPORT_TURNS = 1 | !report) & DataReady(i)
    ==>
    var f : Flit;
    begin
      undefine f;
      f.kind := DATA;
      f.tag := node[i].s;
      if RESET_ON then
        f.old := false;
      endif;
      Stamp(i, f, report);
      node[i].s := (node[i].s + 1) % PTR;
      Push(i, f);
    end;

    rule "send control"
      node[i].state = ACTIVE & wire[i].count < WIRE & (REPORT_TURNS = 1 | !report)
      & !DataReady(i) & ControlReady(i)
    ==>
    var f : Flit;
    begin
      undefine f;
      f.kind := ControlKind(i);
      Stamp(i, f, report);
      if node[i].phase = ENTRY then
        if f.kind = SLEEP_DONE then
          node[i].done_sent := true;
        elsif node[i].done_sent then
          node[i].flush := node[i].flush + 1;
        endif;
        if OLD_SLEEP_FLUSH & f.kind = SLEEP_ACK then
          node[i].ack_sent := true;
        endif;
      endif;
      Push(i, f);
    end;

  endruleset;

  -- receiving

  rule "receive a flit"
    wire[Peer(i)].count > 0
  ==>
  var f : Flit;
  begin
    Pop(Peer(i), f);
    Arrive(i, f, false);
    Normalize();
  end;

  rule "receive a damaged flit"
    wire[Peer(i)].count > 0 & !calm
    & (DATA_DAMAGE_ON | wire[Peer(i)].flit[0].kind != DATA)
  ==>
  var f : Flit;
  begin
    Pop(Peer(i), f);
    Arrive(i, f, true);
    Normalize();
  end;

  -- rewind, taken once R has stood still for longer than the round trip
  rule "rewind"
    node[i].state = ACTIVE
    & (node[i].r + 1) % SEQ != NumberOf(node[i].s)
    & !GoodNextOnWire(i) & !ReportOnWire(i)
    & (!calm | Before(node[Peer(i)].e) = node[i].r)
  ==>
  var back : Pointer;
  begin
    back := (node[i].a + (node[i].r + 1 + SEQ - node[i].a % SEQ) % SEQ) % PTR;
    assert Span(node[i].a, back) <= Span(node[i].a, node[i].s) "a rewind moves S past the flits sent";
    node[i].s := back;
    if node[i].rewinds + 1 = REWIND_LIMIT then
      EnterTrain(i);
    else
      node[i].rewinds := node[i].rewinds + 1;
    endif;
  end;

  -- training and ALIGN phase

  -- a round lasts longer than any flit sent before training takes to arrive
  rule "lane maps exchanged"
    i = 0 & node[0].state = TRAIN & node[1].state = TRAIN
    & !node[0].trained & !node[1].trained
  ==>
  begin
    node[0].trained := true;
    node[1].trained := true;
    EmptyWire(0);
    EmptyWire(1);
  end;

  rule "enter ALIGN phase"
    node[i].state = TRAIN & node[i].trained
  ==>
  begin
    EnterAlign(i);
  end;

  rule "link up"
    node[i].state = ALIGNING & node[i].aligned & node[i].peer_aligned & node[i].sent_aligned
    & !RenumberHeld(i)
    & !(RESET_ON & FRESH_HANDSHAKE & node[i].fresh & !node[i].peer_renumbered)
  ==>
  begin
    LinkUp(i);
    Normalize();
  end;

  -- the 4096-cycle limit, once the partner can no longer send ALIGN flits
  rule "ALIGN phase times out"
    node[i].state = ALIGNING & !WireHolds(Peer(i), ALIGN)
    & (node[Peer(i)].state = ACTIVE
       | node[Peer(i)].state = TRAIN & !node[Peer(i)].trained)
  ==>
  begin
    EnterTrain(i);
  end;

  -- idle entry and sleep

  rule "request sleep"
    SLEEP_ON & node[i].state = ACTIVE & node[i].phase = RUN & Quiescent(i)
  ==>
  begin
    node[i].phase := REQUEST;
  end;

  -- own flush has left once the partner has read everything up to it
  rule "gate"
    node[i].state = ACTIVE & node[i].phase = ENTRY
    & node[i].done_sent & node[i].flush = FLUSH
    & (node[i].done_seen | OLD_SLEEP_FLUSH)
    & !WireHolds(i, SLEEP_DONE)
  ==>
  begin
    Gate(i);
  end;

  -- 64 cycles asleep outlast the partner's flush
  rule "asleep long enough"
    node[i].state = ASLEEP & !node[i].long
    & !(node[Peer(i)].state = ACTIVE & node[Peer(i)].phase = ENTRY)
  ==>
  begin
    node[i].long := true;
  end;

  rule "wake on activity"
    node[i].state = ASLEEP & node[i].long & ClockRuns(Peer(i))
  ==>
  begin
    Wake(i);
  end;

  rule "wake on CTRL.wake"
    node[i].state = ASLEEP
    & !(QUIET_UNTIL_ASLEEP & node[Peer(i)].state != ASLEEP)
  ==>
  begin
    Wake(i);
  end;

  rule "channel regions awake"
    node[i].state = WAKING
  ==>
  begin
    EnterAlign(i);
  end;

endruleset;

-- core reset of one side, once, at any offset between the two numberings;
-- the reset side's own E is read only when ALIGN acknowledgments count
ruleset i : Side; own : Number; expect : Number do
  rule "core reset"
    RESET_ON & !reset_done & (expect = 0 | OLD_ALIGN_ACKS)
  ==>
  var q : Side;
  begin
    q := Peer(i);
    reset_done := true;

    for j : 0..WIRE-1 do
      if j < wire[i].count & wire[i].flit[j].kind = DATA then
        wire[i].flit[j].old := true;
      endif;
    endfor;
    for j : 0..RX_SIZE-1 do
      if j < node[q].held then
        node[q].buffer[j].old := true;
      endif;
    endfor;
    node[q].switch_pending := true;
    node[q].start := own;

    node[i].w := own;
    node[i].s := own;
    node[i].a := own;
    node[i].r := Before(NumberOf(own));
    node[i].rewinds := 0;
    node[i].turn := 0;
    node[i].e := expect;
    node[i].d := Before(expect);
    node[i].held := 0;
    undefine node[i].buffer;
    node[i].fresh := true;
    node[i].restart := true;
    EnterTrain(i);
    Normalize();
  end;
endruleset;

-- cases the run must reach

cover "window closed and RX buffer full"
  Span(node[0].a, node[0].s) = WINDOW & node[1].held = RX_SIZE;

cover "retrain with flits unacknowledged"
  node[0].state = TRAIN & node[0].s != node[0].a;

cover "sleep requests collide"
  !SLEEP_ON | exists i : Side do
    node[i].state = ACTIVE & node[i].phase = ENTRY & node[i].acking & node[i].acked
  endexists;

cover "request given up after SLEEP_ACK"
  !SLEEP_ON | node[0].state = ACTIVE & node[0].phase = RUN & node[0].a != node[0].w
  & node[1].state = ACTIVE & node[1].phase = ENTRY;

cover "flit held through idle entry"
  !SLEEP_ON | node[0].state = ACTIVE & node[0].phase = ENTRY & node[0].a != node[0].w;

cover "both sides asleep"
  !SLEEP_ON | node[0].state = ASLEEP & node[1].state = ASLEEP;

cover "partner-started wake"
  !SLEEP_ON | exists i : Side do
    node[i].state = WAKING & ClockRuns(Peer(i))
  endexists;

cover "partner holds flits from before the reset"
  !RESET_ON | exists i : Side do
    node[i].switch_pending & node[i].held > 0
  endexists;

cover "renumbering with flits of the old numbering buffered"
  !RESET_ON | !FRESH_HANDSHAKE | exists i : Side do
    node[i].state = ALIGNING & node[i].renumbered & node[i].held > 0
  endexists;

-- properties

invariant "queue pointers in order"
  forall i : Side do
    Span(node[i].a, node[i].s) <= Span(node[i].a, node[i].w)
    & Span(node[i].a, node[i].w) <= QUEUE
    & Span(node[i].a, node[i].s) <= WINDOW
  endforall;

invariant "D trails E by the buffer"
  forall i : Side do
    node[i].d = (node[i].e + 2 * SEQ - 1 - node[i].held) % SEQ
  endforall;

invariant "asleep with nothing undelivered"
  forall i : Side do
    node[i].state = ASLEEP -> Quiescent(i)
  endforall;

invariant "lockstep reads only while the partner's clock runs"
  forall i : Side do
    Reading(i) -> ClockRuns(Peer(i))
  endforall;

liveness "link can drain and come up"
  calm & forall i : Side do
    node[i].state = ACTIVE & node[i].phase = RUN & Quiescent(i)
  endforall;
