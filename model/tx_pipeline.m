-- Bombazine-RTM TX send pipeline

const
  -- scaled sizes
  SEQ : 4;
  PTR : 8;
  QUEUE : 4;
  WINDOW : 2;

  -- false sends every flit through the SRAM, to show why the bypass is there
  BYPASS_WHEN_EMPTY : true;

  -- false lets a rewind or link-up in the cycle of a delivery report leave S below A
  S_FOLLOWS_A : true;

type
  Number : 0..SEQ-1;
  Pointer : 0..PTR-1;
  Count : 0..QUEUE;

  -- a tag is the flit's position in the router's stream, modulo PTR
  Stage : record
    valid : boolean;
    tag : Pointer;
  end;

  Word : record
    valid : boolean;
    seq : Pointer;
    tag : Pointer;
  end;

var
  -- router at flit_in
  credits : Count;
  pending : Count;
  made : Pointer;

  -- T1 to T4
  land : Stage;
  t2 : Stage;
  bypass : Word;
  read : Word;
  flit : Word;

  -- TX queue
  w : Pointer;
  s : Pointer;
  a : Pointer;
  memory : array [0..QUEUE-1] of Pointer;
  active : boolean;

  -- partner's RX check, checker only
  e : Pointer;

function Span(from : Pointer; upto : Pointer) : Pointer;
begin
  return (upto + PTR - from) % PTR;
end;

function Add(p : Pointer; k : Pointer) : Pointer;
begin
  return (p + k) % PTR;
end;

procedure Empty(var x : Word);
begin
  x.valid := false;
  undefine x.seq;
  undefine x.tag;
end;

startstate "after reset"
begin
  credits := QUEUE;
  pending := 0;
  made := 0;
  land.valid := false;
  undefine land.tag;
  t2.valid := false;
  undefine t2.tag;
  Empty(bypass);
  Empty(read);
  Empty(flit);
  w := 0;
  s := 0;
  a := 0;
  undefine memory;
  active := false;
  e := 0;
end;

-- one core_clk edge, with the inputs of the cycle as parameters:
-- present (router flit), delivered (report D = A - 1 + delivered),
-- back (rewind to A + back - 1 when not 0), lose (the flit sent is damaged)
-- and link (0 stays, 1 leaves active, 2 link-up)
ruleset present : boolean; delivered : 0..WINDOW; back : 0..WINDOW+1;
        lose : boolean; link : 0..2 do
  rule "clock edge"
    (!present | credits > 0)
    & Span(a, e) >= delivered
    & (back = 0 | active & link = 0 & Add(a, back - 1) != s
       & Span(a, Add(a, back - 1)) < Span(a, s)
       & Span(a, Add(a, back - 1)) <= Span(a, e))
    & (link != 1 | active) & (link != 2 | !active)
    & (!lose | flit.valid)
  ==>
  var go : boolean;
  var take_bypass : boolean;
  var take_read : boolean;
  var next_bypass : Word;
  var next_read : Word;
  var next_flit : Word;
  var next_s : Pointer;
  var freed : Pointer;
  begin
    -- partner takes the flit register
    cover "partner drops a replayed flit" flit.valid & !lose & flit.seq % SEQ != e % SEQ;
    if flit.valid & !lose & flit.seq % SEQ = e % SEQ then
      assert flit.seq = e "the partner accepts a flit of an earlier round";
      assert flit.tag = e "the partner accepts a flit out of order";
      e := Add(e, 1);
    endif;

    -- T4 loads the bypass register or the SRAM word
    assert !(bypass.valid & read.valid) "bypass and SRAM word meet at T4";
    Empty(next_flit);
    if active & bypass.valid then
      next_flit := bypass;
    elsif active & read.valid then
      next_flit := read;
    endif;
    if next_flit.valid then
      assert !isundefined(next_flit.tag) "a flit is sent from an SRAM entry never written";
      assert next_flit.tag = next_flit.seq "a flit is sent with another flit's data";
    endif;

    -- T3 decides between bypass, SRAM read and nothing
    go := active & Span(a, s) < WINDOW;
    take_bypass := go & s = w & t2.valid & BYPASS_WHEN_EMPTY;
    take_read := go & s != w;
    if !BYPASS_WHEN_EMPTY & go & s = w & t2.valid then
      take_read := true;
    endif;
    Empty(next_bypass);
    Empty(next_read);
    next_s := s;
    if take_bypass then
      next_bypass.valid := true;
      next_bypass.seq := w;
      next_bypass.tag := t2.tag;
      next_s := Add(s, 1);
    endif;
    -- the macro returns the old word when T3 writes the entry it reads
    if take_read then
      next_read.valid := true;
      next_read.seq := s;
      if !isundefined(memory[s % QUEUE]) then
        next_read.tag := memory[s % QUEUE];
      endif;
      next_s := Add(s, 1);
    endif;

    cover "bypass" take_bypass;
    cover "write and read in one cycle" take_read & t2.valid;
    cover "rewind with a read in flight" back != 0 & read.valid;
    cover "rewind in the cycle of a read" back != 0 & take_read;

    -- T3 writes the queue
    if t2.valid then
      assert Span(a, w) < QUEUE "a write overruns an undelivered entry";
      memory[w % QUEUE] := t2.tag;
      w := Add(w, 1);
    endif;

    -- rewind and link-up win over the send order
    if back != 0 then
      next_s := Add(a, back - 1);
    endif;
    if link = 1 then
      active := false;
    elsif link = 2 then
      active := true;
      next_s := a;
    endif;

    -- delivery report frees entries and queues their credits
    freed := 0;
    if delivered > 0 & delivered <= Span(a, s) then
      freed := delivered;
    endif;
    cover "report frees the entry being read" read.valid & Span(a, read.seq) < freed;
    cover "report ignored" delivered > Span(a, s);
    cover "rewind in the cycle of a report" back != 0 & freed > 0;
    cover "link-up in the cycle of a report" link = 2 & freed > 0;

    -- return one credit a cycle
    if pending > 0 then
      credits := credits + 1;
      pending := pending - 1;
    endif;
    pending := pending + freed;
    a := Add(a, freed);
    if S_FOLLOWS_A & Span(a, next_s) > WINDOW then
      next_s := a;
    endif;

    -- router and T1 to T2
    t2 := land;
    if present then
      land.valid := true;
      land.tag := made;
      made := Add(made, 1);
      credits := credits - 1;
    else
      land.valid := false;
      undefine land.tag;
    endif;

    s := next_s;
    bypass := next_bypass;
    read := next_read;
    flit := next_flit;
  end;
endruleset;

cover "queue full" Span(a, w) = QUEUE;

invariant "credits add up to the queue"
  credits + pending + Span(a, w)
  + (land.valid ? 1 : 0) + (t2.valid ? 1 : 0) = QUEUE;

invariant "S between A and W within the window"
  Span(a, s) <= Span(a, w) & Span(a, s) <= WINDOW;

invariant "partner stays within the window"
  Span(a, e) <= WINDOW;

liveness "queue can drain"
  a = w & a = e & !land.valid & !t2.valid & !bypass.valid & !read.valid & !flit.valid
  & active;
