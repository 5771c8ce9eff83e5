-- ============================================================================
-- link_msg.m : link retry protocol, message level
-- ============================================================================

const
  SEQ_COUNT    : 8;      -- 3-bit implicit sequence number
  WINDOW       : 4;      -- unacknowledged flits
  ACK_FORCE    : 2;      -- unacknowledged received flits that force an LLCRD
  CHANNEL_SIZE : 2;
  CREDITS      : 2;      -- credit window of each direction
  HOST_MSGS    : 2;
  BLOCK_MSGS   : 1;
  MAX_ERRORS   : 2;      -- corrupted flits per run, the fairness bound
  MAX_RECOVERY : 0;      -- Recovery entries not forced by the retry limit
                         -- (the Recovery run sets 1 and MAX_ERRORS 0)
  MAX_EARLY_TIMEOUTS : 1;
  RETRY_LIMIT  : 2;
  RETRY_NUMS   : 4;      -- 2-bit retry number in flit header bits 31:30

  -- Rule changes forced by counterexamples.  Setting one to false gives
  -- the rule as first written and reproduces its counterexample.
  FIX_RETRY_NUMBER  : true;  -- RETRY_ACK echoes the latest request's number
  FIX_GROUP_REPLAY  : true;  -- nothing between RETRY_ACK and the replay
  FIX_REPLAY_ACK    : true;  -- replayed flits carry the current ack_seq
  FIX_ACK_FORCE     : true;  -- ACK_FORCE received LLCRDs force an LLCRD
  FIX_LLCRD_RESERVE : true;  -- a data group leaves one entry for an LLCRD

type
  Side      : 0..1;
  Seq       : 0..SEQ_COUNT-1;
  Count     : 0..SEQ_COUNT;
  MsgIndex  : 0..3;
  Credit    : 0..CREDITS;
  RetryNum  : 0..RETRY_NUMS-1;
  FlitKind  : enum { F_HEADER, F_DATA, F_LLCRD, F_RETRY_REQ, F_RETRY_ACK, F_IDLE };

  Flit : record
    kind     : FlitKind;
    msg      : MsgIndex;   -- header and data flits
    slot     : Seq;        -- true sequence number, never read by the receiver
    ackValid : boolean;
    ackSeq   : Seq;
    credit   : Credit;
    eseq     : Seq;        -- RETRY_REQ and RETRY_ACK
    num      : RetryNum;
  end;

  Entry : record
    flit     : Flit;
    received : boolean;    -- the peer accepted this entry in order
  end;

  Channel : record
    count : 0..CHANNEL_SIZE;
    flits : array [0..CHANNEL_SIZE-1] of Flit;
  end;

  Node : record
    -- transmitter
    next      : Seq;
    base      : Seq;
    buffer    : array [Seq] of Entry;
    sent      : 0..4;
    dataOwed  : 0..1;
    credits   : Credit;
    ackOwed   : boolean;
    ackEseq   : Seq;
    ackNum    : RetryNum;
    replaying : boolean;
    gap       : boolean;
    replayPtr : Seq;

    -- receiver
    eseq        : Seq;
    waiting     : boolean;
    reqPending  : boolean;
    reqTries    : 0..RETRY_LIMIT;
    reqNum      : RetryNum;
    retrainReq  : boolean;
    frameOwed   : 0..1;
    delivered   : 0..4;
    ackPending  : boolean;
    everRetry   : boolean;   -- a retryable flit was received since reset
    unacked     : 0..ACK_FORCE;  -- taken since the last ack sent, saturating
    creditsOwed : Credit;
  end;

var
  node       : array [Side] of Node;
  wire       : array [Side] of Channel;   -- wire[s] carries flits sent by s
  errors     : 0..MAX_ERRORS;
  recoveries : 0..MAX_RECOVERY;
  recovery   : boolean;
  earlyTimeouts : 0..MAX_EARLY_TIMEOUTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Peer(s : Side) : Side;
begin
  return 1 - s;
end;

function MsgCount(s : Side) : 0..4;
begin
  if s = 0 then return HOST_MSGS; else return BLOCK_MSGS; endif;
end;

-- Host: RwD, Req, RwD.  Block: DRS, NDR.  Runs use the first ones only.
function HasData(s : Side; m : MsgIndex) : boolean;
begin
  return m = 0 | (s = 0 & m = 2);
end;

function Inc(x : Seq) : Seq;
begin
  return (x + 1) % SEQ_COUNT;
end;

function Outstanding(s : Side) : Count;
begin
  return (node[s].next - node[s].base + SEQ_COUNT) % SEQ_COUNT;
end;

function ChannelFree(s : Side) : boolean;
begin
  return wire[s].count < CHANNEL_SIZE;
end;

-- A replay that starts or sits at a data flit is inside a data group.
function Boundary(s : Side) : boolean;
begin
  if node[s].dataOwed != 0 then return false; endif;
  if node[s].replaying & !node[s].gap
     & node[s].buffer[node[s].replayPtr].flit.kind = F_DATA then
    return false;
  endif;
  return true;
end;

function CanSendNew(s : Side) : boolean;
begin
  return !recovery & !node[s].replaying & !node[s].gap & ChannelFree(s);
end;

procedure Push(s : Side; f : Flit);
begin
  assert wire[s].count < CHANNEL_SIZE "channel overflow";
  wire[s].flits[wire[s].count] := f;
  wire[s].count := wire[s].count + 1;
end;

procedure Pop(s : Side);
begin
  for i : 0..CHANNEL_SIZE-2 do
    if i + 1 < wire[s].count then
      wire[s].flits[i] := wire[s].flits[i + 1];
    endif;
  endfor;
  wire[s].count := wire[s].count - 1;
  undefine wire[s].flits[wire[s].count];
end;

procedure Drop(s : Side; position : 0..CHANNEL_SIZE-1);
begin
  for i : 0..CHANNEL_SIZE-2 do
    if i >= position & i + 1 < wire[s].count then
      wire[s].flits[i] := wire[s].flits[i + 1];
    endif;
  endfor;
  wire[s].count := wire[s].count - 1;
  undefine wire[s].flits[wire[s].count];
end;

procedure FillAck(s : Side; var f : Flit);
begin
  node[s].unacked := 0;
  f.ackValid := node[s].everRetry;
  if node[s].everRetry then
    f.ackSeq := (node[s].eseq + SEQ_COUNT - 1) % SEQ_COUNT;
  else
    undefine f.ackSeq;
  endif;
end;

-- Retryable flit into the retry buffer and onto the wire
procedure SendRetryable(s : Side; f : Flit);
var g : Flit;
begin
  g := f;
  g.slot := node[s].next;
  Push(s, g);

  -- Fields that replay rebuilds are left out of the stored copy.
  undefine g.slot;
  if FIX_REPLAY_ACK then
    undefine g.ackValid;
    undefine g.ackSeq;
  endif;
  node[s].buffer[node[s].next].flit := g;
  node[s].buffer[node[s].next].received := false;
  node[s].next := Inc(node[s].next);
end;

-- Free entries up to and including last, if last is inside the window
procedure FreeTo(s : Side; last : Seq);
var freed : Count;
begin
  freed := (last - node[s].base + 1 + SEQ_COUNT) % SEQ_COUNT;
  if freed <= Outstanding(s) then
    for i : 1..SEQ_COUNT do
      if i <= freed then
        assert node[s].buffer[node[s].base].received
          "retry buffer frees a flit the peer never accepted";
        undefine node[s].buffer[node[s].base];
        node[s].base := Inc(node[s].base);
      endif;
    endfor;
  endif;
end;

procedure TakeCredit(s : Side; c : Credit);
begin
  assert node[s].credits + c <= CREDITS "credit returned twice";
  node[s].credits := node[s].credits + c;
end;

procedure TakeRetryReq(s : Side; f : Flit);
begin
  if (f.eseq - node[s].base + SEQ_COUNT) % SEQ_COUNT > Outstanding(s) then
    error "RETRY_REQ outside the retry window";
  endif;
  FreeTo(s, (f.eseq + SEQ_COUNT - 1) % SEQ_COUNT);

  node[s].ackOwed := true;
  node[s].ackEseq := f.eseq;
  if FIX_RETRY_NUMBER then node[s].ackNum := f.num; endif;
end;

procedure EnterWait(s : Side);
begin
  node[s].waiting := true;
  node[s].reqPending := true;
  node[s].reqTries := 0;
end;

-- Receiver in normal state, good flit
procedure Accept(s : Side; f : Flit);
var p : Side;
begin
  p := Peer(s);

  -- framing first, so a flit owed as data is data whatever it holds
  if node[s].frameOwed != 0 then
    assert f.kind = F_DATA "flit inside a data group is not data";
    assert f.slot = node[s].eseq "implicit sequence number disagrees";
    assert f.msg + 1 = node[s].delivered "data flit of the wrong message";
    node[p].buffer[f.slot].received := true;
    node[s].frameOwed := 0;
    node[s].eseq := Inc(node[s].eseq);
    node[s].ackPending := true;
    node[s].everRetry := true;
    if node[s].unacked < ACK_FORCE then node[s].unacked := node[s].unacked + 1; endif;
    return;
  endif;

  switch f.kind
  case F_HEADER, F_LLCRD:
    assert f.slot = node[s].eseq "implicit sequence number disagrees";
    node[p].buffer[f.slot].received := true;
    if f.ackValid then FreeTo(s, f.ackSeq); endif;
    TakeCredit(s, f.credit);
    node[s].eseq := Inc(node[s].eseq);
    node[s].everRetry := true;
    if node[s].unacked < ACK_FORCE then node[s].unacked := node[s].unacked + 1; endif;
    if f.kind = F_HEADER then
      assert f.msg = node[s].delivered "message out of order, lost or duplicated";
      node[s].delivered := node[s].delivered + 1;
      assert node[s].creditsOwed < CREDITS "more messages than credits";
      node[s].creditsOwed := node[s].creditsOwed + 1;
      node[s].ackPending := true;
      if HasData(p, f.msg) then node[s].frameOwed := 1; endif;
    endif;
  case F_DATA:
    error "data flit outside a data group";
  case F_RETRY_REQ:
    TakeRetryReq(s, f);
  case F_RETRY_ACK:
    error "RETRY_ACK in normal state";
  case F_IDLE:
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Transmitter rules
-- ----------------------------------------------------------------------------

ruleset s : Side do

  rule "send header flit"
    CanSendNew(s) & !node[s].ackOwed & node[s].dataOwed = 0
    & node[s].sent < MsgCount(s) & node[s].credits > 0
    & Outstanding(s) + (HasData(s, node[s].sent) ? 2 : 1)
      <= (FIX_LLCRD_RESERVE ? WINDOW - 1 : WINDOW)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := F_HEADER;
    f.msg := node[s].sent;
    FillAck(s, f);
    f.credit := node[s].creditsOwed;
    node[s].creditsOwed := 0;
    node[s].ackPending := false;
    node[s].credits := node[s].credits - 1;
    if HasData(s, node[s].sent) then node[s].dataOwed := 1; endif;
    node[s].sent := node[s].sent + 1;
    SendRetryable(s, f);
  end;

  -- The window was reserved with the header.
  rule "send data flit"
    CanSendNew(s) & node[s].dataOwed = 1
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := F_DATA;
    f.msg := node[s].sent - 1;
    f.credit := 0;
    f.ackValid := false;
    node[s].dataOwed := 0;
    SendRetryable(s, f);
  end;

  rule "send LLCRD"
    CanSendNew(s) & !node[s].ackOwed & node[s].dataOwed = 0
    & (node[s].ackPending | node[s].creditsOwed > 0
       | FIX_ACK_FORCE & node[s].unacked >= ACK_FORCE)
    & Outstanding(s) < WINDOW
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := F_LLCRD;
    FillAck(s, f);
    f.credit := node[s].creditsOwed;
    node[s].creditsOwed := 0;
    node[s].ackPending := false;
    SendRetryable(s, f);
  end;

  rule "send RETRY_REQ"
    !recovery & node[s].reqPending & Boundary(s) & ChannelFree(s)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := F_RETRY_REQ;
    f.eseq := node[s].eseq;
    f.credit := 0;
    f.ackValid := false;
    if FIX_RETRY_NUMBER then
      node[s].reqNum := (node[s].reqNum + 1) % RETRY_NUMS;
      f.num := node[s].reqNum;
    endif;
    node[s].reqPending := false;
    if node[s].reqTries < RETRY_LIMIT then
      node[s].reqTries := node[s].reqTries + 1;
    endif;
    Push(s, f);
  end;

  rule "send RETRY_ACK"
    !recovery & node[s].ackOwed & Boundary(s) & ChannelFree(s)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := F_RETRY_ACK;
    f.eseq := node[s].ackEseq;
    f.credit := 0;
    f.ackValid := false;
    if FIX_RETRY_NUMBER then f.num := node[s].ackNum; endif;
    node[s].ackOwed := false;
    undefine node[s].ackEseq;
    undefine node[s].ackNum;
    node[s].replayPtr := f.eseq;
    node[s].replaying := f.eseq != node[s].next;
    node[s].gap := node[s].replaying & !FIX_GROUP_REPLAY;
    if !node[s].replaying then undefine node[s].replayPtr; endif;
    Push(s, f);
  end;

  -- One idle stands for any number, since idles carry nothing.  Idles
  -- ahead of the RETRY_ACK are discarded by a waiting receiver, so only
  -- those behind it are modelled.
  rule "send idle in replay gap"
    !recovery & node[s].gap & ChannelFree(s)
  ==>
  var f : Flit;
  begin
    undefine f;
    f.kind := F_IDLE;
    f.credit := 0;
    f.ackValid := false;
    node[s].gap := false;
    Push(s, f);
  end;

  rule "first replayed flit ready"
    node[s].gap
  ==>
  begin
    node[s].gap := false;
  end;

  rule "replay flit"
    !recovery & node[s].replaying & !node[s].gap & ChannelFree(s)
    & (!node[s].ackOwed | node[s].buffer[node[s].replayPtr].flit.kind = F_DATA)
  ==>
  var f : Flit;
  begin
    assert !isundefined(node[s].buffer[node[s].replayPtr].flit.kind)
      "replay of a freed entry";
    f := node[s].buffer[node[s].replayPtr].flit;
    f.slot := node[s].replayPtr;
    if FIX_REPLAY_ACK & (f.kind = F_HEADER | f.kind = F_LLCRD) then
      FillAck(s, f);
    endif;
    Push(s, f);
    node[s].replayPtr := Inc(node[s].replayPtr);
    if node[s].replayPtr = node[s].next then
      node[s].replaying := false;
      undefine node[s].replayPtr;
    endif;
  end;

end;

-- ----------------------------------------------------------------------------
-- Receiver rules
-- ----------------------------------------------------------------------------

ruleset s : Side do

  rule "receive good flit"
    !recovery & wire[Peer(s)].count > 0
  ==>
  var f : Flit;
  begin
    f := wire[Peer(s)].flits[0];
    Pop(Peer(s));

    if !node[s].waiting then
      Accept(s, f);
    else
      -- retry-wait takes only retry control flits
      if f.kind = F_RETRY_REQ then
        TakeRetryReq(s, f);
      elsif f.kind = F_RETRY_ACK & f.eseq = node[s].eseq
            & (!FIX_RETRY_NUMBER | f.num = node[s].reqNum)
            & !node[s].reqPending then
        node[s].waiting := false;
        node[s].reqTries := 0;
        node[s].retrainReq := false;
      endif;
    endif;
  end;

  rule "receive corrupted flit"
    !recovery & wire[Peer(s)].count > 0 & errors < MAX_ERRORS
  ==>
  begin
    Pop(Peer(s));
    errors := errors + 1;
    if !node[s].waiting then EnterWait(s); endif;
  end;

  -- The timeout is long against the wire delay, so it never expires while
  -- the request or an acknowledgment is on the wire.  It expires early,
  -- while the peer still holds the acknowledgment back, a bounded number
  -- of times.
  rule "retry timer expires"
    !recovery & node[s].waiting & !node[s].reqPending
    & node[s].reqTries > 0 & !node[s].retrainReq
    & !exists i : 0..CHANNEL_SIZE-1 do
        i < wire[s].count & wire[s].flits[i].kind = F_RETRY_REQ
      endexists
    & !exists i : 0..CHANNEL_SIZE-1 do
        i < wire[Peer(s)].count & wire[Peer(s)].flits[i].kind = F_RETRY_ACK
      endexists
    & (!node[Peer(s)].ackOwed | earlyTimeouts < MAX_EARLY_TIMEOUTS)
  ==>
  begin
    if node[Peer(s)].ackOwed then earlyTimeouts := earlyTimeouts + 1; endif;
    if node[s].reqTries < RETRY_LIMIT then
      node[s].reqPending := true;
    else
      node[s].retrainReq := true;
    endif;
  end;

end;

-- ----------------------------------------------------------------------------
-- Recovery
-- ----------------------------------------------------------------------------

rule "enter Recovery"
  !recovery & (recoveries < MAX_RECOVERY | node[0].retrainReq | node[1].retrainReq)
==>
begin
  recovery := true;
  if recoveries < MAX_RECOVERY then recoveries := recoveries + 1; endif;
end;

ruleset s : Side; position : 0..CHANNEL_SIZE-1 do
  rule "flit lost in Recovery"
    recovery & position < wire[s].count
  ==>
  begin
    Drop(s, position);
  end;
end;

rule "exit Recovery"
  recovery
==>
begin
  recovery := false;
  for s : Side do
    node[s].retrainReq := false;
    EnterWait(s);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------

function Done() : boolean;
begin
  return node[1].delivered = HOST_MSGS & node[0].delivered = BLOCK_MSGS
       & node[0].frameOwed = 0 & node[1].frameOwed = 0
       & !node[0].waiting & !node[1].waiting
       & !node[0].replaying & !node[1].replaying
       & wire[0].count = 0 & wire[1].count = 0 & !recovery;
end;

rule "quiet after traffic"
  Done()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  undefine node;
  undefine wire;
  for s : Side do
    node[s].next := 0;
    node[s].base := 0;
    node[s].sent := 0;
    node[s].dataOwed := 0;
    node[s].credits := CREDITS;
    node[s].ackOwed := false;
    node[s].replaying := false;
    node[s].gap := false;
    node[s].eseq := 0;
    node[s].waiting := false;
    node[s].reqPending := false;
    node[s].reqTries := 0;
    node[s].reqNum := 0;
    node[s].retrainReq := false;
    node[s].frameOwed := 0;
    node[s].delivered := 0;
    node[s].ackPending := false;
    node[s].everRetry := false;
    node[s].unacked := 0;
    node[s].creditsOwed := 0;
    wire[s].count := 0;
  endfor;
  errors := 0;
  recoveries := 0;
  recovery := false;
  earlyTimeouts := 0;
end;

invariant "window never exceeded"
  forall s : Side do Outstanding(s) <= WINDOW endforall;

invariant "receiver never ahead of sender"
  forall s : Side do node[s].delivered <= node[Peer(s)].sent endforall;

liveness "every message delivered both ways"
  Done();
