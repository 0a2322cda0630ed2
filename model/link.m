-- Host link protocol

const
  SEQ_MOD: 4;
  REPLAY_DEPTH: 2;
  CHAN_DEPTH: 1;
  CREDIT_MOD: 4;
  POSTED_CAP: 1;
  NONPOSTED_CAP: 1;
  CPL_QUEUE: 1;
  RETRAIN_MAX: 1;
  ID_MOD: 4;
  FPGA: 0;
  HOST: 1;

  FAULT_LIMIT: 2;
  WRITE_LIMIT: 2;
  READ_LIMIT: 1;

  -- Switches for the counterexamples. The released model has both true.
  REPLAY_TIMER: true;
  TAG_QUARANTINE: true;

  -- Register writes toward the FPGA; false in the released run (time)
  HOST_WRITES: false;

type
  Side: 0..1;
  Seq: 0..SEQ_MOD-1;
  Credit: 0..CREDIT_MOD-1;
  Id: 0..ID_MOD-1;
  Epoch: 0..1;
  Slot: 0..REPLAY_DEPTH-1;

  LinkState: enum {DOWN, TRAINING, STATUS, ACTIVE, RETRAIN};
  PacketClass: enum {POSTED, NONPOSTED, COMPLETION};
  FlitKind: enum {PACKET, ACK, NAK, CREDIT_UPDATE, STATUS_FLIT};
  NakState: enum {NAK_IDLE, NAK_DUE, NAK_SENT};

  -- id exists only in the model. A posted packet carries its write number
  -- counted from the next write the far end expects, so the expected number
  -- is always 0 and the states do not multiply by it. A read request and its
  -- completion carry the era (count of link downs) in which the read was
  -- issued, of which the epoch is the low bit.
  Packet: record
    class: PacketClass;
    id: Id;
    epoch: Epoch;
  end;

  Flit: record
    kind: FlitKind;
    seq: Seq;
    packet: Packet;
    expected: Seq;
    postedLimit: Credit;
    nonpostedLimit: Credit;
    cold: boolean;
  end;

  Channel: record
    count: 0..CHAN_DEPTH;
    flits: array [0..CHAN_DEPTH-1] of Flit;
  end;

  Node: record
    state: LinkState;
    gotStatus: boolean;
    cold: boolean;
    retrains: 0..RETRAIN_MAX;

    -- transmitter
    oldest: Seq;
    next: Seq;
    send: Seq;
    replay: array [Slot] of Packet;
    postedUsed: Credit;
    postedLimit: Credit;
    nonpostedUsed: Credit;
    nonpostedLimit: Credit;

    -- receiver
    expected: Seq;
    nak: NakState;
    postedFull: boolean;
    postedFreed: Credit;
    nonpostedFull: boolean;
    nonpostedFreed: Credit;
  end;

var
  node: array [Side] of Node;
  channel: array [Side] of Channel;
  faults: 0..FAULT_LIMIT;

  -- FPGA read requester and write source
  era: Id;
  readOwned: array [Epoch] of boolean;
  readStale: array [Epoch] of boolean;
  readQueued: boolean;
  queuesEnabled: boolean;
  nextWrite: Id;
  hostRebooted: boolean;
  writesLeft: 0..WRITE_LIMIT;
  readsLeft: 0..READ_LIMIT;

  -- host bridge
  hostRequest: Packet;
  completions: array [0..CPL_QUEUE-1] of Packet;
  completionCount: 0..CPL_QUEUE;
  nextRegWrite: Id;

-- Modulo helpers

function distance(from: Seq; upto: Seq): Seq;
begin
  return (upto + SEQ_MOD - from) % SEQ_MOD;
end;

function within(x: Seq; low: Seq; high: Seq): boolean;
begin
  return distance(low, x) <= distance(low, high);
end;

function inc(x: Seq): Seq;
begin
  return (x + 1) % SEQ_MOD;
end;

function creditInc(x: Credit): Credit;
begin
  return (x + 1) % CREDIT_MOD;
end;

-- Spends one credit unless used + 1 - limit is ahead of the limit
function creditOk(used: Credit; limit: Credit): boolean;
var d: Credit;
begin
  d := (used + 1 + CREDIT_MOD - limit) % CREDIT_MOD;
  return d = 0 | d >= CREDIT_MOD / 2;
end;

function linkUp(s: Side): boolean;
begin
  return node[s].state = STATUS | node[s].state = ACTIVE;
end;

function training(s: Side): boolean;
begin
  return node[s].state = TRAINING | node[s].state = RETRAIN;
end;

-- A periodic ack or credit update that repeats what the far end already
-- holds changes nothing there, so the model sends only those that do.
-- An end that is not yet active still needs one to leave STATUS.

function ackNews(s: Side): boolean;
begin
  return node[1-s].state != ACTIVE
       | node[1-s].oldest != node[s].expected;
end;

function creditNews(): boolean;
begin
  return node[FPGA].state != ACTIVE
       | node[FPGA].postedLimit != (node[HOST].postedFreed + POSTED_CAP) % CREDIT_MOD
       | node[FPGA].nonpostedLimit != (node[HOST].nonpostedFreed + NONPOSTED_CAP) % CREDIT_MOD;
end;

-- Channel access

function room(s: Side): boolean;
begin
  return channel[s].count < CHAN_DEPTH;
end;

-- Holds back a control flit while one of its kind is still queued
function queued(s: Side; k: FlitKind): boolean;
begin
  for i: 0..CHAN_DEPTH-1 do
    if i < channel[s].count then
      if channel[s].flits[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push(s: Side; f: Flit);
begin
  assert channel[s].count < CHAN_DEPTH "channel overflow";
  channel[s].flits[channel[s].count] := f;
  channel[s].count := channel[s].count + 1;
end;

procedure pop(s: Side);
begin
  for i: 0..CHAN_DEPTH-1 do
    if i < CHAN_DEPTH - 1 then
      channel[s].flits[i] := channel[s].flits[i+1];
    end;
  end;
  undefine channel[s].flits[CHAN_DEPTH-1];
  channel[s].count := channel[s].count - 1;
end;

procedure flush(s: Side);
begin
  undefine channel[s].flits;
  channel[s].count := 0;
end;

-- Canonical form
--
-- Every rule compares sequence numbers and credit counts only modulo, so
-- rotating each counter space to start at 0 keeps the behaviour and merges
-- states that differ only in the absolute count.

function rotate(x: Seq; shift: Seq): Seq;
begin
  return (x + SEQ_MOD - shift) % SEQ_MOD;
end;

function rotateCredit(x: Credit; shift: Credit): Credit;
begin
  return (x + CREDIT_MOD - shift) % CREDIT_MOD;
end;

procedure rotateSeqs(d: Side);
var shift: Seq;
var saved: array [Slot] of Packet;
begin
  shift := node[d].oldest;
  if shift = 0 then
    return;
  end;
  node[d].oldest := rotate(node[d].oldest, shift);
  node[d].next := rotate(node[d].next, shift);
  node[d].send := rotate(node[d].send, shift);
  node[1-d].expected := rotate(node[1-d].expected, shift);
  saved := node[d].replay;
  for j: Slot do
    node[d].replay[j] := saved[(j + shift) % REPLAY_DEPTH];
  end;
  for i: 0..CHAN_DEPTH-1 do
    if i < channel[d].count then
      switch channel[d].flits[i].kind
      case PACKET:
        channel[d].flits[i].seq := rotate(channel[d].flits[i].seq, shift);
      case STATUS_FLIT:
        channel[d].flits[i].seq := rotate(channel[d].flits[i].seq, shift);
      else
      end;
    end;
    if i < channel[1-d].count then
      switch channel[1-d].flits[i].kind
      case ACK, NAK:
        channel[1-d].flits[i].seq := rotate(channel[1-d].flits[i].seq, shift);
      case STATUS_FLIT:
        channel[1-d].flits[i].expected := rotate(channel[1-d].flits[i].expected, shift);
      else
      end;
    end;
  end;
end;

procedure rotateCredits();
var posted: Credit;
var nonposted: Credit;
begin
  posted := node[FPGA].postedUsed;
  nonposted := node[FPGA].nonpostedUsed;
  node[FPGA].postedUsed := 0;
  node[FPGA].postedLimit := rotateCredit(node[FPGA].postedLimit, posted);
  node[HOST].postedFreed := rotateCredit(node[HOST].postedFreed, posted);
  node[FPGA].nonpostedUsed := 0;
  node[FPGA].nonpostedLimit := rotateCredit(node[FPGA].nonpostedLimit, nonposted);
  node[HOST].nonpostedFreed := rotateCredit(node[HOST].nonpostedFreed, nonposted);
  for i: 0..CHAN_DEPTH-1 do
    if i < channel[HOST].count then
      if channel[HOST].flits[i].kind = CREDIT_UPDATE
         | channel[HOST].flits[i].kind = STATUS_FLIT then
        channel[HOST].flits[i].postedLimit :=
          rotateCredit(channel[HOST].flits[i].postedLimit, posted);
        channel[HOST].flits[i].nonpostedLimit :=
          rotateCredit(channel[HOST].flits[i].nonpostedLimit, nonposted);
      end;
    end;
  end;
end;

procedure normalise();
begin
  for d: Side do
    rotateSeqs(d);
  end;
  rotateCredits();
end;

-- Transmitter

procedure drop(s: Side; upto: Seq);
begin
  while node[s].oldest != upto do
    undefine node[s].replay[node[s].oldest % REPLAY_DEPTH];
    node[s].oldest := inc(node[s].oldest);
    node[s].retrains := 0;
  end;
  if !within(node[s].send, node[s].oldest, node[s].next) then
    node[s].send := node[s].oldest;
  end;
end;

procedure sendNew(s: Side; p: Packet);
var f: Flit;
begin
  node[s].replay[node[s].next % REPLAY_DEPTH] := p;
  undefine f;
  f.kind := PACKET;
  f.seq := node[s].next;
  f.packet := p;
  push(s, f);
  node[s].next := inc(node[s].next);
  node[s].send := node[s].next;
end;

function canSendNew(s: Side): boolean;
begin
  return node[s].state = ACTIVE & node[s].send = node[s].next
       & distance(node[s].oldest, node[s].next) < REPLAY_DEPTH & room(s);
end;

-- Link state changes

procedure errorReads();
begin
  for e: Epoch do
    if readOwned[e] then
      readOwned[e] := false;
      -- A request that never got a sequence number has no completion to wait for
      readStale[e] := TAG_QUARANTINE & !readQueued;
    end;
  end;
  readQueued := false;
end;

procedure enterTraining(s: Side; next: LinkState);
begin
  node[s].state := next;
  node[s].gotStatus := false;
  node[s].nak := NAK_IDLE;
end;

procedure linkDown(s: Side);
begin
  enterTraining(s, DOWN);
  node[s].retrains := 0;
  if s = FPGA then
    errorReads();
    era := (era + 1) % ID_MOD;
  end;
end;

procedure startRetrain(s: Side);
begin
  if node[s].oldest != node[s].next & node[s].retrains = RETRAIN_MAX then
    linkDown(s);
  else
    if node[s].oldest != node[s].next then
      node[s].retrains := node[s].retrains + 1;
    end;
    enterTraining(s, RETRAIN);
  end;
end;

procedure coldStart(s: Side);
begin
  node[s].oldest := 0;
  node[s].next := 0;
  node[s].send := 0;
  undefine node[s].replay;
  node[s].expected := 0;
  node[s].retrains := 0;
  if s = FPGA then
    node[s].postedUsed := 0;
    node[s].postedLimit := 0;
    node[s].nonpostedUsed := 0;
    node[s].nonpostedLimit := 0;
    errorReads();
    for e: Epoch do
      readStale[e] := false;
    end;
    queuesEnabled := false;
    nextWrite := 0;
    hostRebooted := false;
  else
    node[s].postedFull := false;
    node[s].postedFreed := 0;
    node[s].nonpostedFull := false;
    node[s].nonpostedFreed := 0;
    nextRegWrite := 0;
    undefine hostRequest;
    undefine completions;
    completionCount := 0;
  end;
end;

procedure applyStatus(s: Side; f: Flit);
begin
  if node[s].cold | f.cold then
    coldStart(s);
  else
    if !within(f.expected, node[s].oldest, node[s].next) then
      error "status: far next expected outside the replay window";
    end;
    if distance(node[s].expected, f.seq) > REPLAY_DEPTH then
      error "status: far next transmit outside the receive window";
    end;
    drop(s, f.expected);
    node[s].send := node[s].oldest;
    if s = FPGA then
      node[s].postedLimit := f.postedLimit;
      node[s].nonpostedLimit := f.nonpostedLimit;
    end;
  end;
  node[s].gotStatus := true;
end;

-- Receiver

-- Counts the posted packets from s one nearer to delivery
procedure renumber(s: Side);
begin
  for i: Slot do
    if !isundefined(node[s].replay[i].class) then
      if node[s].replay[i].class = POSTED then
        node[s].replay[i].id := (node[s].replay[i].id + ID_MOD - 1) % ID_MOD;
      end;
    end;
  end;
  for i: 0..CHAN_DEPTH-1 do
    if i < channel[s].count then
      if channel[s].flits[i].kind = PACKET then
        if channel[s].flits[i].packet.class = POSTED then
          channel[s].flits[i].packet.id :=
            (channel[s].flits[i].packet.id + ID_MOD - 1) % ID_MOD;
        end;
      end;
    end;
  end;
end;

procedure deliver(s: Side; p: Packet);
begin
  if s = HOST then
    switch p.class
    case POSTED:
      if hostRebooted then
        error "write from before the host reboot landed after it";
      end;
      if p.id != 0 then
        error "posted write lost, repeated or out of order";
      end;
      renumber(FPGA);
      nextWrite := (nextWrite + ID_MOD - 1) % ID_MOD;
      if node[s].postedFull then
        error "host posted buffer overflow";
      end;
      node[s].postedFull := true;
    case NONPOSTED:
      if node[s].nonpostedFull then
        error "host non-posted buffer overflow";
      end;
      node[s].nonpostedFull := true;
      hostRequest := p;
    else
      error "host received a completion";
    end;
  else
    switch p.class
    case POSTED:
      if p.id != 0 then
        error "register write lost, repeated or out of order";
      end;
      renumber(HOST);
      nextRegWrite := (nextRegWrite + ID_MOD - 1) % ID_MOD;
      queuesEnabled := true;
    case COMPLETION:
      if readOwned[p.epoch] then
        if p.id != era then
          error "completion delivered to a read it does not belong to";
        end;
        readOwned[p.epoch] := false;
      elsif readStale[p.epoch] then
        readStale[p.epoch] := false;
      elsif p.epoch != era % 2 & !TAG_QUARANTINE then
        -- old epoch, dropped
      else
        error "completion for a tag with no read";
      end;
    else
      error "FPGA received a read request";
    end;
  end;
end;

procedure receivePacket(s: Side; f: Flit);
begin
  if f.seq = node[s].expected then
    deliver(s, f.packet);
    node[s].expected := inc(node[s].expected);
    node[s].nak := NAK_IDLE;
  elsif distance(f.seq, node[s].expected) <= REPLAY_DEPTH then
    -- duplicate of a delivered packet, dropped
  else
    if distance(node[s].expected, f.seq) >= REPLAY_DEPTH then
      error "packet outside the receive window";
    end;
    if node[s].nak = NAK_IDLE then
      node[s].nak := NAK_DUE;
    end;
  end;
end;

procedure receiveAckNak(s: Side; f: Flit);
var upto: Seq;
begin
  if f.kind = ACK then
    upto := inc(f.seq);
  else
    upto := f.seq;
  end;
  if !within(upto, node[s].oldest, node[s].next) then
    error "ack or nak outside the replay window";
  end;
  drop(s, upto);
  if f.kind = NAK then
    node[s].send := upto;
  end;
end;

procedure receive(s: Side; f: Flit);
begin
  if f.kind = STATUS_FLIT then
    if node[s].state = STATUS & !node[s].gotStatus then
      applyStatus(s, f);
    end;
    -- a repeat, or the far end still waiting for ours: dropped
    return;
  end;

  if node[s].state = STATUS then
    if !node[s].gotStatus then
      if f.kind = PACKET | f.kind = NAK then
        error "packet or nak before the status exchange";
      end;
      -- ack or credit update from a far end that has our status: dropped
      return;
    end;
    node[s].state := ACTIVE;
    node[s].cold := false;
  end;

  switch f.kind
  case PACKET:
    receivePacket(s, f);
  case ACK, NAK:
    receiveAckNak(s, f);
  case CREDIT_UPDATE:
    if s = HOST then
      error "credit update from the FPGA";
    end;
    node[s].postedLimit := f.postedLimit;
    node[s].nonpostedLimit := f.nonpostedLimit;
  end;
end;

function drained(): boolean;
begin
  return node[FPGA].state = ACTIVE & node[HOST].state = ACTIVE
    & forall s: Side do
        node[s].oldest = node[s].next & channel[s].count = 0
      end
    & !node[HOST].postedFull & !node[HOST].nonpostedFull & completionCount = 0
    & node[FPGA].postedLimit = (node[HOST].postedFreed + POSTED_CAP) % CREDIT_MOD
    & node[FPGA].postedUsed = node[HOST].postedFreed
    & node[FPGA].nonpostedUsed = node[HOST].nonpostedFreed
    & node[FPGA].nonpostedLimit = (node[HOST].nonpostedFreed + NONPOSTED_CAP) % CREDIT_MOD
    & !readQueued
    & forall e: Epoch do !readOwned[e] & !readStale[e] end;
end;

-- Start: both ends powered up cold

startstate "power up"
  undefine node;
  faults := FAULT_LIMIT;
  era := 0;
  hostRebooted := false;
  writesLeft := WRITE_LIMIT;
  readsLeft := READ_LIMIT;
  for e: Epoch do
    readOwned[e] := false;
    readStale[e] := false;
  end;
  readQueued := false;
  nextWrite := 0;
  nextRegWrite := 0;
  for s: Side do
    node[s].state := TRAINING;
    node[s].gotStatus := false;
    node[s].cold := true;
    node[s].nak := NAK_IDLE;
    coldStart(s);
    flush(s);
  end;
end;

-- Traffic sources and sinks

rule "FPGA issues a read"
  node[FPGA].state = ACTIVE & queuesEnabled
  & !readOwned[era % 2] & !readStale[era % 2] & !readQueued & readsLeft > 0
==>
begin
  readsLeft := readsLeft - 1;
  readOwned[era % 2] := true;
  readQueued := true;
  normalise();
end;

rule "FPGA sends a memory write"
  canSendNew(FPGA) & queuesEnabled & writesLeft > 0
  & creditOk(node[FPGA].postedUsed, node[FPGA].postedLimit)
==>
var p: Packet;
begin
  writesLeft := writesLeft - 1;
  undefine p;
  p.class := POSTED;
  p.id := nextWrite;
  nextWrite := (nextWrite + 1) % ID_MOD;
  node[FPGA].postedUsed := creditInc(node[FPGA].postedUsed);
  sendNew(FPGA, p);
  normalise();
end;

rule "FPGA sends a read request"
  canSendNew(FPGA) & readQueued
  & creditOk(node[FPGA].nonpostedUsed, node[FPGA].nonpostedLimit)
==>
var p: Packet;
begin
  p.class := NONPOSTED;
  p.id := era;
  p.epoch := era % 2;
  readQueued := false;
  node[FPGA].nonpostedUsed := creditInc(node[FPGA].nonpostedUsed);
  sendNew(FPGA, p);
  normalise();
end;

rule "host sends a register write"
  HOST_WRITES & canSendNew(HOST)
==>
var p: Packet;
begin
  undefine p;
  p.class := POSTED;
  p.id := nextRegWrite;
  nextRegWrite := (nextRegWrite + 1) % ID_MOD;
  sendNew(HOST, p);
  normalise();
end;

rule "host serves a read request"
  node[HOST].nonpostedFull & completionCount < CPL_QUEUE
==>
begin
  hostRequest.class := COMPLETION;
  completions[completionCount] := hostRequest;
  completionCount := completionCount + 1;
  undefine hostRequest;
  node[HOST].nonpostedFull := false;
  node[HOST].nonpostedFreed := creditInc(node[HOST].nonpostedFreed);
  normalise();
end;

rule "host sends a completion"
  canSendNew(HOST) & completionCount > 0
==>
begin
  sendNew(HOST, completions[0]);
  for i: 0..CPL_QUEUE-1 do
    if i < CPL_QUEUE - 1 then
      completions[i] := completions[i+1];
    end;
  end;
  undefine completions[CPL_QUEUE-1];
  completionCount := completionCount - 1;
  normalise();
end;

rule "new round of traffic"
  drained() & writesLeft = 0 & readsLeft = 0
==>
begin
  writesLeft := WRITE_LIMIT;
  readsLeft := READ_LIMIT;
  normalise();
end;

rule "host enables the queues"
  !HOST_WRITES & node[FPGA].state = ACTIVE & node[HOST].state = ACTIVE & !queuesEnabled
==>
begin
  queuesEnabled := true;
  normalise();
end;

rule "host drains a posted write"
  node[HOST].postedFull
==>
begin
  node[HOST].postedFull := false;
  node[HOST].postedFreed := creditInc(node[HOST].postedFreed);
  normalise();
end;

ruleset s: Side do

  -- Transmitter

  rule "replay a packet"
    node[s].state = ACTIVE & node[s].send != node[s].next & room(s)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := PACKET;
    f.seq := node[s].send;
    f.packet := node[s].replay[node[s].send % REPLAY_DEPTH];
    push(s, f);
    node[s].send := inc(node[s].send);
    normalise();
  end;

  -- The timer restarts only when an ack frees a packet or a replay starts, never on a send,
  -- so it can expire while new packets or a replay are still going out
  rule "replay timer expires"
    REPLAY_TIMER & node[s].state = ACTIVE & node[s].oldest != node[s].next
  ==>
  begin
    node[s].send := node[s].oldest;
    normalise();
  end;

  rule "send an ack"
    linkUp(s) & node[s].gotStatus & room(s) & !queued(s, ACK) & ackNews(s)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := ACK;
    f.seq := (node[s].expected + SEQ_MOD - 1) % SEQ_MOD;
    push(s, f);
    normalise();
  end;

  rule "send a nak"
    linkUp(s) & node[s].gotStatus & node[s].nak = NAK_DUE & room(s)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := NAK;
    f.seq := node[s].expected;
    push(s, f);
    node[s].nak := NAK_SENT;
    normalise();
  end;

  rule "send a credit update"
    s = HOST & linkUp(s) & node[s].gotStatus & room(s) & !queued(s, CREDIT_UPDATE)
    & creditNews()
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := CREDIT_UPDATE;
    f.postedLimit := (node[s].postedFreed + POSTED_CAP) % CREDIT_MOD;
    f.nonpostedLimit := (node[s].nonpostedFreed + NONPOSTED_CAP) % CREDIT_MOD;
    push(s, f);
    normalise();
  end;

  rule "send a status flit"
    node[s].state = STATUS & room(s) & !queued(s, STATUS_FLIT)
  ==>
  var f: Flit;
  begin
    undefine f;
    f.kind := STATUS_FLIT;
    f.cold := node[s].cold;
    f.seq := node[s].next;
    f.expected := node[s].expected;
    if s = HOST then
      f.postedLimit := (node[s].postedFreed + POSTED_CAP) % CREDIT_MOD;
      f.nonpostedLimit := (node[s].nonpostedFreed + NONPOSTED_CAP) % CREDIT_MOD;
    end;
    push(s, f);
    normalise();
  end;

  -- Receiver

  rule "receive a flit"
    channel[1-s].count > 0
  ==>
  var f: Flit;
  begin
    f := channel[1-s].flits[0];
    pop(1-s);
    if linkUp(s) then
      receive(s, f);
    end;
    normalise();
  end;

  rule "receive a flit with a CRC error"
    faults > 0 & channel[1-s].count > 0
  ==>
  begin
    faults := faults - 1;
    if node[s].state = ACTIVE & node[s].nak = NAK_IDLE then
      node[s].nak := NAK_DUE;
    end;
    pop(1-s);
    normalise();
  end;

  rule "lose a flit"
    faults > 0 & channel[1-s].count > 0
  ==>
  begin
    faults := faults - 1;
    pop(1-s);
    normalise();
  end;

  -- Link state

  rule "far end stops sending flits"
    linkUp(s) & !linkUp(1-s)
  ==>
  begin
    startRetrain(s);
    normalise();
  end;

  rule "errors or lock loss start a retrain"
    faults > 0 & linkUp(s)
  ==>
  begin
    faults := faults - 1;
    startRetrain(s);
    normalise();
  end;

  rule "retrain timeout or receive clock stopped"
    faults > 0 & node[s].state != DOWN
  ==>
  begin
    faults := faults - 1;
    linkDown(s);
    normalise();
  end;

  rule "restart training after link down"
    node[s].state = DOWN
  ==>
  begin
    node[s].state := TRAINING;
    normalise();
  end;

end;

rule "training completes"
  training(FPGA) & training(HOST)
==>
begin
  for s: Side do
    node[s].state := STATUS;
    node[s].gotStatus := false;
    flush(s);
  end;
  normalise();
end;

rule "host bridge reset"
  faults > 0
==>
begin
  faults := faults - 1;
  enterTraining(HOST, DOWN);
  node[HOST].cold := true;
  coldStart(HOST);
  hostRebooted := true;
  flush(FPGA);
  flush(HOST);
  normalise();
end;

rule "faults stop"
  faults > 0
==>
begin
  faults := 0;
  normalise();
end;

-- Properties

invariant "replay window"
  forall s: Side do
    distance(node[s].oldest, node[s].next) <= REPLAY_DEPTH
    & within(node[s].send, node[s].oldest, node[s].next)
  end;

invariant "a tag has at most one owner"
  forall e: Epoch do !(readOwned[e] & readStale[e]) end;

invariant "active ends agree on sequence numbers"
  (node[FPGA].state = ACTIVE & node[HOST].state = ACTIVE)
  ->
  forall s: Side do
    within(node[1-s].expected, node[s].oldest, node[s].next)
  end;

liveness "link drains"
  drained();
