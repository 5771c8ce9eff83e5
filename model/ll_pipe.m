-- ============================================================================
-- ll_pipe.m : ll_ctrl R1, R2 and T1 pipeline, cycle by cycle
-- ============================================================================

const
  SEQ_COUNT     : 4;     -- 2-bit implicit sequence number
  WINDOW        : 3;
  READ_LATENCY  : 5;     -- two stages out, macro, two stages back
  HOST_FLITS    : 3;     -- host: RwD header, its data, Req header
  BLOCK_MSGS    : 1;     -- block: one DRS, header and data
  MAX_HOST_ERRORS  : 1;  -- block flits the host sees corrupted
  MAX_BLOCK_ERRORS : 1;  -- host flits the block sees corrupted
  MAX_TIMEOUTS  : 1;
  ACK_BOUND     : 9;
  AGE_LIMIT     : 10;

  -- false: the order first planned (RETRY_ACK, then idles or an LLCRD while
  -- the first entry is read, then the replay), which reproduces DR-02
  FIX_REPLAY_GAP : true;

type
  Seq      : 0..SEQ_COUNT-1;
  Count    : 0..SEQ_COUNT;
  RetryNum : 0..3;
  Kind     : enum { K_NONE, K_HEADER, K_DATA, K_LLCRD, K_IDLE, K_RETRY_REQ, K_RETRY_ACK, K_BAD };

  Flit : record
    kind     : Kind;
    seq      : Seq;        -- true number of a retryable flit
    replay   : boolean;
    ackValid : boolean;
    ackSeq   : Seq;
    credit   : boolean;
    data     : boolean;    -- header flit followed by a data flit
    eseq     : Seq;
    num      : RetryNum;
  end;

  ReadStage : record
    valid : boolean;
    seq   : Seq;
  end;

var
  -- receive pipeline
  r0 : Flit;
  r1 : Flit;

  -- R2 tables
  eseq        : Seq;
  waiting     : boolean;
  reqPending  : boolean;
  reqNum      : RetryNum;
  frameOwed   : 0..1;
  ackPending  : boolean;
  ackAge      : 0..AGE_LIMIT;   -- oldest unacknowledged H or D, cycles since lnk_rx
  ackContended: boolean;
  reqAge      : 0..AGE_LIMIT;   -- bad flit to its RETRY_REQ
  reqContended: boolean;
  everRetry   : boolean;
  creditsOwed : boolean;
  ackOwed     : boolean;
  ackEseq     : Seq;
  ackNum      : RetryNum;

  -- transmit tables
  next      : Seq;
  base      : Seq;
  kinds     : array [Seq] of Kind;   -- retry buffer contents
  dataOwed  : 0..1;
  sentMsgs  : 0..BLOCK_MSGS;
  replaying : boolean;
  readPtr   : Seq;
  readEnd   : boolean;            -- every entry to replay has been read
  replayHead: Seq;                -- entry that T1 replays next
  fetching  : boolean;            -- first entry being read, RETRY_ACK not yet sent
  reads     : array [1..READ_LATENCY] of ReadStage;

  -- output pipeline
  t1 : Flit;
  t2 : Flit;
  t3 : Flit;

  -- host
  hostNext      : 0..HOST_FLITS;
  hostEseq      : Seq;
  hostWaiting   : boolean;
  hostReqNum    : RetryNum;
  hostReqSent   : boolean;
  hostAckOwed   : boolean;
  hostAckNum    : RetryNum;
  hostReplay    : 0..HOST_FLITS;
  hostReplaying : boolean;
  hostFrame     : 0..1;
  hostEver      : boolean;
  hostErrors    : 0..MAX_HOST_ERRORS;
  blockErrors   : 0..MAX_BLOCK_ERRORS;
  timeouts      : 0..MAX_TIMEOUTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Inc(x : Seq) : Seq;
begin
  return (x + 1) % SEQ_COUNT;
end;

function Outstanding() : Count;
begin
  return (next - base + SEQ_COUNT) % SEQ_COUNT;
end;

function Retryable(k : Kind) : boolean;
begin
  return k = K_HEADER | k = K_DATA | k = K_LLCRD;
end;

function HostKind(i : 0..HOST_FLITS) : Kind;
begin
  if i = 1 then return K_DATA; else return K_HEADER; endif;
end;

procedure Empty(var f : Flit);
begin
  undefine f;
  f.kind := K_NONE;
end;

procedure FillAck(var f : Flit);
begin
  f.ackValid := everRetry;
  if everRetry then f.ackSeq := (eseq + SEQ_COUNT - 1) % SEQ_COUNT; endif;
end;

-- Free up to and including last when it lies in the window
procedure FreeTo(last : Seq);
var freed : Count;
begin
  freed := (last - base + 1 + SEQ_COUNT) % SEQ_COUNT;
  if freed <= Outstanding() then
    assert freed <= (hostEseq - base + SEQ_COUNT) % SEQ_COUNT
      "retry buffer frees a flit the host never accepted";
    for i : 1..SEQ_COUNT do
      if i <= freed then
        undefine kinds[base];
        base := Inc(base);
      endif;
    endfor;
  endif;
end;

procedure FlushReads();
begin
  for i : 1..READ_LATENCY do
    reads[i].valid := false;
    undefine reads[i].seq;
  endfor;
end;

function ReplayInGroup() : boolean;
begin
  return replaying & !fetching & kinds[replayHead] = K_DATA;
end;

-- ----------------------------------------------------------------------------
-- R2: sequence, ack count and retry state from the registered CRC result
-- ----------------------------------------------------------------------------

procedure StepR2(f : Flit);
begin
  if f.kind = K_NONE then return; endif;

  if f.kind = K_BAD then
    if !waiting then
      waiting := true;
      reqPending := true;
      reqAge := 3;
      reqContended := false;
    endif;
    return;
  endif;

  if waiting then
    if f.kind = K_RETRY_REQ then
      FreeTo((f.eseq + SEQ_COUNT - 1) % SEQ_COUNT);
      ackOwed := true;
      ackEseq := f.eseq;
      ackNum := f.num;
    elsif f.kind = K_RETRY_ACK & f.eseq = eseq & f.num = reqNum & !reqPending then
      waiting := false;
    endif;
    return;
  endif;

  if frameOwed = 1 then
    assert f.kind = K_DATA "block took a non-data flit as data";
  endif;

  switch f.kind
  case K_HEADER, K_DATA, K_LLCRD:
    assert f.seq = eseq "block and host disagree on a sequence number";
    if f.kind != K_DATA & f.ackValid then FreeTo(f.ackSeq); endif;
    eseq := Inc(eseq);
    everRetry := true;
    if f.kind = K_HEADER then
      frameOwed := (f.data ? 1 : 0);
      creditsOwed := true;
    else
      frameOwed := 0;
    endif;
    if f.kind != K_LLCRD & !ackPending then
      ackPending := true;
      ackAge := 3;
      ackContended := false;
    endif;
  case K_IDLE:
  case K_RETRY_REQ:
    FreeTo((f.eseq + SEQ_COUNT - 1) % SEQ_COUNT);
    ackOwed := true;
    ackEseq := f.eseq;
    ackNum := f.num;
  case K_RETRY_ACK:
    error "RETRY_ACK in normal state";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- T1: choice of the next flit
-- ----------------------------------------------------------------------------

-- The flit chosen now is valid at lnk_tx two cycles after T1.
procedure TakeAck();
begin
  if ackPending then
    assert ackContended | ackAge + 2 <= ACK_BOUND
      "acknowledgment later than 9 cycles without contention";
  endif;
  ackPending := false;
end;

procedure SendRetryAck(var f : Flit);
begin
  f.kind := K_RETRY_ACK;
  f.eseq := ackEseq;
  f.num := ackNum;
  undefine ackEseq;
  undefine ackNum;
end;

procedure StepT1(s2mReady : boolean; var f : Flit);
var boundary : boolean;
begin
  Empty(f);
  boundary := dataOwed = 0 & !ReplayInGroup();

  if dataOwed = 1 then
    f.kind := K_DATA;
    f.seq := next;
    f.credit := false;
    kinds[next] := K_DATA;
    next := Inc(next);
    dataOwed := 0;

  elsif ackOwed & boundary then
    FlushReads();
    ackOwed := false;
    fetching := false;
    replaying := ackEseq != next;
    if replaying then
      readPtr := ackEseq;
      replayHead := ackEseq;
      readEnd := false;
      fetching := FIX_REPLAY_GAP;
    else
      undefine readPtr;
      undefine replayHead;
      readEnd := true;
    endif;
    if fetching then
      f.kind := K_IDLE;
    else
      SendRetryAck(f);
    endif;

  elsif fetching & reads[READ_LATENCY - 1].valid then
    fetching := false;
    SendRetryAck(f);

  elsif replaying & reads[READ_LATENCY].valid then
    f.kind := kinds[reads[READ_LATENCY].seq];
    f.seq := reads[READ_LATENCY].seq;
    f.replay := true;
    if f.kind != K_DATA then FillAck(f); f.credit := false; endif;
    if f.kind = K_HEADER then f.data := true; endif;
    if f.kind = K_HEADER | f.kind = K_LLCRD then TakeAck(); endif;
    replayHead := Inc(replayHead);
    if replayHead = next then
      replaying := false;
      FlushReads();
      undefine readPtr;
      undefine replayHead;
    endif;

  elsif reqPending & boundary & !replaying then
    assert reqContended | reqAge + 2 <= ACK_BOUND
      "RETRY_REQ later than 9 cycles without contention";
    f.kind := K_RETRY_REQ;
    f.eseq := eseq;
    reqNum := (reqNum + 1) % 4;
    f.num := reqNum;
    reqPending := false;

  elsif replaying then
    if !FIX_REPLAY_GAP & (ackPending | creditsOwed) & Outstanding() < WINDOW then
      f.kind := K_LLCRD;
      f.seq := next;
      FillAck(f);
      f.credit := creditsOwed;
      kinds[next] := K_LLCRD;
      next := Inc(next);
      TakeAck();
      creditsOwed := false;
    else
      f.kind := K_IDLE;
    endif;

  elsif s2mReady & sentMsgs < BLOCK_MSGS & Outstanding() + 2 < WINDOW then
    f.kind := K_HEADER;
    f.seq := next;
    FillAck(f);
    f.credit := creditsOwed;
    kinds[next] := K_HEADER;
    next := Inc(next);
    f.data := true;
    dataOwed := 1;
    sentMsgs := sentMsgs + 1;
    TakeAck();
    creditsOwed := false;

  elsif (ackPending | creditsOwed) & Outstanding() < WINDOW then
    f.kind := K_LLCRD;
    f.seq := next;
    FillAck(f);
    f.credit := creditsOwed;
    kinds[next] := K_LLCRD;
    next := Inc(next);
    TakeAck();
    creditsOwed := false;

  else
    f.kind := K_IDLE;
  endif;
end;

-- Read pipeline toward T1, one read a cycle while entries remain
procedure StepReads();
begin
  for i := READ_LATENCY to 2 by -1 do
    reads[i] := reads[i - 1];
  endfor;
  if replaying & !readEnd then
    reads[1].valid := true;
    reads[1].seq := readPtr;
    readPtr := Inc(readPtr);
    if readPtr = next then readEnd := true; endif;
  else
    reads[1].valid := false;
    undefine reads[1].seq;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Host: receiver checks the block's output, transmitter feeds lnk_rx
-- ----------------------------------------------------------------------------

function HostInGroup() : boolean;
begin
  if hostReplaying then return HostKind(hostReplay) = K_DATA; endif;
  return hostNext = 1;
end;

procedure HostTakes(f : Flit; corrupt : boolean);
begin
  if f.kind = K_NONE then return; endif;

  if corrupt then
    hostErrors := hostErrors + 1;
    if !hostWaiting then
      hostWaiting := true;
      hostReqSent := false;
    endif;
    return;
  endif;

  if hostWaiting then
    if f.kind = K_RETRY_ACK & f.eseq = hostEseq & f.num = hostReqNum & hostReqSent then
      hostWaiting := false;
    endif;
    return;
  endif;

  if hostFrame = 1 then
    assert f.kind = K_DATA "host took a non-data flit as data";
  endif;

  if Retryable(f.kind) then
    assert f.seq = hostEseq "DR-02: block flit out of sequence at the host";
    hostEseq := Inc(hostEseq);
    hostEver := true;
    hostFrame := (f.kind = K_HEADER & f.data ? 1 : 0);
  else
    assert f.kind != K_RETRY_ACK "RETRY_ACK at the host in normal state";
    if f.kind = K_RETRY_REQ then
      hostAckOwed := true;
      hostAckNum := f.num;
      hostReplay := f.eseq;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One link cycle
-- ----------------------------------------------------------------------------

-- choice: 0 nothing, 1 next host flit, 2 host RETRY_REQ, 3 host RETRY_ACK
ruleset choice : 0..3; bad : boolean; ready : boolean; s2mReady : boolean;
        hostCorrupts : boolean; timer : boolean do
  rule "link cycle"
    (!bad | blockErrors < MAX_BLOCK_ERRORS & choice != 0)
    & (!hostCorrupts | hostErrors < MAX_HOST_ERRORS & ready & t3.kind != K_NONE)
    & (!timer | timeouts < MAX_TIMEOUTS & waiting & !reqPending)
    & (choice != 1 | !hostAckOwed & (hostReplaying | hostNext < HOST_FLITS))
    & (choice != 2 | hostWaiting & !hostReqSent & !HostInGroup())
    & (choice != 3 | hostAckOwed & !HostInGroup())
  ==>
  var input : Flit;
      chosen : Flit;
  begin
    -- host flit at lnk_rx this cycle
    Empty(input);
    if choice = 1 then
      if hostReplaying then
        input.kind := HostKind(hostReplay);
        input.seq := hostReplay % SEQ_COUNT;
        hostReplay := hostReplay + 1;
        if hostReplay = hostNext then hostReplaying := false; endif;
      else
        input.kind := HostKind(hostNext);
        input.seq := hostNext % SEQ_COUNT;
        hostNext := hostNext + 1;
      endif;
      if input.kind = K_HEADER then
        input.data := input.seq = 0;
        input.ackValid := hostEver;
        if hostEver then input.ackSeq := (hostEseq + SEQ_COUNT - 1) % SEQ_COUNT; endif;
        input.credit := false;
      endif;
    elsif choice = 2 then
      input.kind := K_RETRY_REQ;
      input.eseq := hostEseq;
      hostReqNum := (hostReqNum + 1) % 4;
      input.num := hostReqNum;
      hostReqSent := true;
    elsif choice = 3 then
      input.kind := K_RETRY_ACK;
      input.eseq := hostReplay % SEQ_COUNT;
      input.num := hostAckNum;
      hostAckOwed := false;
      hostReplaying := hostReplay < hostNext;
    endif;
    if bad then
      blockErrors := blockErrors + 1;
      Empty(input);
      input.kind := K_BAD;
    endif;

    -- host takes lnk_tx when ready
    if ready then HostTakes(t3, hostCorrupts); endif;

    -- ack age and contention
    if ackPending then
      if ackAge < AGE_LIMIT then ackAge := ackAge + 1; endif;
      -- A full retry buffer holds the LLCRD back as well.
      if !ready | dataOwed = 1 | replaying | ackOwed | reqPending
         | Outstanding() = WINDOW then
        ackContended := true;
      endif;
      assert ackContended | ackAge + 2 <= ACK_BOUND
        "acknowledgment later than 9 cycles without contention";
    endif;
    if reqPending then
      if reqAge < AGE_LIMIT then reqAge := reqAge + 1; endif;
      if !ready | dataOwed = 1 | replaying | ackOwed then
        reqContended := true;
      endif;
    endif;

    -- retry timer
    -- a resend is outside the latency bound
    if timer then
      timeouts := timeouts + 1;
      reqPending := true;
      reqContended := true;
    endif;

    -- transmit side, held while lnk_tx_ready is low
    if ready then
      t3 := t2;
      t2 := t1;
      StepT1(s2mReady, chosen);
      t1 := chosen;
      StepReads();
    endif;

    -- receive side never stalls
    StepR2(r1);
    r1 := r0;
    r0 := input;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  undefine kinds;
  Empty(r0); Empty(r1); Empty(t1); Empty(t2); Empty(t3);
  eseq := 0;
  waiting := false;
  reqPending := false;
  reqNum := 0;
  frameOwed := 0;
  ackPending := false;
  ackAge := 0;
  ackContended := false;
  reqAge := 0;
  reqContended := false;
  everRetry := false;
  creditsOwed := false;
  ackOwed := false;
  undefine ackEseq;
  undefine ackNum;
  next := 0;
  base := 0;
  dataOwed := 0;
  sentMsgs := 0;
  replaying := false;
  undefine readPtr;
  readEnd := true;
  undefine replayHead;
  fetching := false;
  FlushReads();
  hostNext := 0;
  hostEseq := 0;
  hostWaiting := false;
  hostReqNum := 0;
  hostReqSent := false;
  hostAckOwed := false;
  hostAckNum := 0;
  hostReplay := 0;
  hostReplaying := false;
  hostFrame := 0;
  hostEver := false;
  hostErrors := 0;
  blockErrors := 0;
  timeouts := 0;
end;

invariant "window never exceeded"
  Outstanding() <= WINDOW;
