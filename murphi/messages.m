const
  IGNORE_FOUND_PARTNER : true;
  KEEP_TRIGGER_PORT : true;
  HOLD_REQUEST_TO_ACK : true;
  KEEP_WRITE_SLOT : true;
  QUALIFY_VERDICT : true;
  RECEIVER_ANSWERS : true;

  STOPS : 1;
  STOPS_EACH : 1;
  STOP_REQUESTS : 1;
  TRIGGERS : 3;
  PULSES : 2;
  RX_READS : 2;
  TX_ACCESSES : 2;
  FIFO : 2;
  QUEUE : 2;

type
  Domain : enum { RX, TX, REG };
  Channel : enum { CSR_RX, CSR_TX, PULSE };
  Monitor : enum { SEEN, STALE, COUNTED, FOUND };
  Gate : enum { OPEN, SHUT_VERDICT, SHUT_REQUEST };
  SenderPhase : enum { S_IDLE, S_REQ, S_DROP };
  ReceiverPhase : enum { R_IDLE, R_SERVE, R_ACKED };

  Id : 0..3;
  Tag : 0..TRIGGERS;
  Pointer : 0..2*FIFO-1;
  Count : 0..QUEUE;

  Sender : record
    phase : SenderPhase;
    id : Id;
    write : boolean;
    orphan : boolean;
    user : boolean;
  end;

  Receiver : record
    phase : ReceiverPhase;
    id : Id;
    abort : boolean;
    data : Id;
    seen_low : boolean;
    held : boolean;
  end;

  Entry : record
    tag : Tag;
    live : boolean;
  end;

  Result : record
    tag : Tag;
    abort : boolean;
  end;

var
  clock : array [Domain] of boolean;
  gate : array [Domain] of Gate;
  closing : array [Domain] of boolean;
  domain_reset : array [Domain] of boolean;
  own_stop : array [Domain] of boolean;
  fresh : array [Domain] of boolean;
  moved : array [Domain] of array [Domain] of boolean;
  monitor : array [Domain] of array [Domain] of Monitor;
  ignore : array [Domain] of array [Domain] of boolean;
  stop_request : array [Domain] of boolean;
  stops : 0..STOPS;
  stopped : array [Domain] of 0..STOPS_EACH;
  stop_requests : 0..STOP_REQUESTS;
  quiet : boolean;

  sender : array [Channel] of Sender;
  receiver : array [Channel] of Receiver;
  issued : array [Channel] of 0..4;

  host_busy : boolean;
  host_channel : Channel;

  playing : boolean;
  stopped_in_pulse : boolean;
  plays : array [Id] of 0..2;
  slot_valid : boolean;
  slot_value : Id;
  memory : Id;
  last_write : Id;

  trigger_ready : boolean;
  trigger_port : Tag;
  queue : array [0..QUEUE-1] of Entry;
  queued : Count;
  accepted : Tag;
  fifo : array [0..FIFO-1] of Result;
  write_pointer : Pointer;
  read_pointer : Pointer;
  read_pointer_rx : Pointer;
  write_pointer_reg : Pointer;
  port_valid : boolean;
  port : Result;
  delivered : Tag;

  late_verdict : boolean;

function sending(c : Channel) : Domain;
begin
  if c = PULSE then return RX; else return REG; endif;
end;

function receiving(c : Channel) : Domain;
begin
  switch c
    case CSR_RX: return RX;
    case CSR_TX: return TX;
    else return TX;
  endswitch;
end;

function gated(d : Domain) : boolean;
begin
  return clock[d] & gate[d] = OPEN;
end;

-- a domain stopped on request keeps its clock, so its monitors report
function verdict(o : Domain; d : Domain) : boolean;
begin
  return o != d & monitor[o][d] = FOUND & (!domain_reset[o] | gate[o] = SHUT_REQUEST);
end;

function holds(o : Domain; d : Domain) : boolean;
begin
  return verdict(o, d) & !(IGNORE_FOUND_PARTNER & ignore[d][o]);
end;

function request_high(c : Channel) : boolean;
begin
  return sender[c].phase = S_REQ;
end;

function fifo_count(w : Pointer; r : Pointer) : 0..2*FIFO;
begin
  return (w + 2*FIFO - r) % (2*FIFO);
end;

function aborts_pending() : boolean;
begin
  return exists i : 0..QUEUE-1 do i < queued & !queue[i].live endexists;
end;

function in_flight() : 0..QUEUE+1;
begin
  if isundefined(trigger_port) then return queued; else return queued + 1; endif;
end;

-- fifo records, then the queue, then the port register, must hold exactly
-- the tags from delivered to accepted, in order
function records_kept() : boolean;
var next : 0..TRIGGERS+1;
var n : 0..2*FIFO;
begin
  next := delivered;
  n := fifo_count(write_pointer, read_pointer);
  for i : 0..FIFO-1 do
    if i < n then
      if fifo[(read_pointer + i) % FIFO].tag != next then return false; endif;
      next := next + 1;
    endif;
  endfor;
  for i : 0..QUEUE-1 do
    if i < queued then
      if queue[i].tag != next then return false; endif;
      next := next + 1;
    endif;
  endfor;
  if !isundefined(trigger_port) then
    if trigger_port != next then return false; endif;
    next := next + 1;
  endif;
  return next = accepted;
end;

-- a verdict from a partner that the domain itself found stopped is ignored
-- until that verdict falls
procedure update_ignore();
begin
  for o : Domain do
    for d : Domain do
      if IGNORE_FOUND_PARTNER & o != d then
        ignore[o][d] := monitor[o][d] = FOUND | (ignore[o][d] & verdict(d, o));
      endif;
    endfor;
  endfor;
end;

-- first samples after the own clock returns: a partner count that moved
-- during the stop restarts that monitor
procedure resample(d : Domain);
begin
  for o : Domain do
    if moved[d][o] & monitor[d][o] != SEEN then
      if clock[o] then monitor[d][o] := SEEN; else monitor[d][o] := STALE; endif;
    endif;
    moved[d][o] := false;
  endfor;
  fresh[d] := true;
  update_ignore();
end;

-- domain reset assertion
procedure enter_reset(d : Domain);
begin
  domain_reset[d] := true;
  switch d
    case RX:
      for i : 0..QUEUE-1 do
        if i < queued then queue[i].live := false; endif;
      endfor;
      if !KEEP_TRIGGER_PORT then undefine trigger_port; endif;
      sender[PULSE].user := false;
      receiver[CSR_RX].held := false;
    case TX:
      if playing & !stopped_in_pulse then
        error "pulse cut short while tx_clk runs";
      endif;
      playing := false;
      receiver[PULSE].held := false;
      receiver[CSR_TX].held := false;
      if !KEEP_WRITE_SLOT then
        slot_valid := false;
        undefine slot_value;
      endif;
    case REG:
      host_busy := false;
      undefine host_channel;
      sender[CSR_RX].user := false;
      sender[CSR_TX].user := false;
  endswitch;
  update_ignore();
end;

-- the kept port levels fall at the edge at which released falls, or at the
-- first gated edge after a finding, which comes before the gate closes
procedure ports_fall(d : Domain);
begin
  switch d
    case RX:
      trigger_ready := false;
    case REG:
      port_valid := false;
      undefine port;
  endswitch;
end;

procedure clear_sender(c : Channel);
begin
  sender[c].phase := S_IDLE;
  undefine sender[c].id;
  undefine sender[c].write;
  sender[c].orphan := false;
  sender[c].user := false;
end;

procedure answer(c : Channel; abort : boolean; data : Id);
begin
  receiver[c].phase := R_ACKED;
  receiver[c].abort := abort;
  if abort then undefine receiver[c].data; else receiver[c].data := data; endif;
  receiver[c].held := false;
end;

startstate
begin
  for d : Domain do
    clock[d] := true;
    gate[d] := OPEN;
    closing[d] := false;
    domain_reset[d] := false;
    own_stop[d] := false;
    fresh[d] := true;
    stopped[d] := 0;
    stop_request[d] := false;
    for o : Domain do
      moved[d][o] := false;
      monitor[d][o] := SEEN;
      ignore[d][o] := false;
    endfor;
  endfor;
  stops := 0;
  stop_requests := 0;
  quiet := false;

  for c : Channel do
    clear_sender(c);
    receiver[c].phase := R_IDLE;
    undefine receiver[c].id;
    undefine receiver[c].abort;
    undefine receiver[c].data;
    receiver[c].seen_low := true;
    receiver[c].held := false;
    issued[c] := 0;
  endfor;

  host_busy := false;
  undefine host_channel;

  playing := false;
  stopped_in_pulse := false;
  for i : Id do plays[i] := 0; endfor;
  slot_valid := false;
  undefine slot_value;
  memory := 0;
  last_write := 0;

  trigger_ready := false;
  undefine trigger_port;
  undefine queue;
  queued := 0;
  accepted := 0;
  undefine fifo;
  write_pointer := 0;
  read_pointer := 0;
  read_pointer_rx := 0;
  write_pointer_reg := 0;
  port_valid := false;
  undefine port;
  delivered := 0;

  late_verdict := false;
end;

-- clocks

ruleset d : Domain do

  rule "clock stops"
    clock[d] & !quiet & stops < STOPS & stopped[d] < STOPS_EACH
  ==>
  begin
    clock[d] := false;
    stopped[d] := stopped[d] + 1;
    fresh[d] := false;
    stops := stops + 1;
    for o : Domain do
      if o != d & monitor[o][d] = SEEN then monitor[o][d] := STALE; endif;
      moved[d][o] := o != d & clock[o];
    endfor;
    if d = TX & playing then stopped_in_pulse := true; endif;
  end;

  rule "clock returns"
    !clock[d] & !quiet
  ==>
  begin
    clock[d] := true;
    for o : Domain do
      if o != d & !clock[o] then moved[o][d] := true; endif;
    endfor;
    if QUALIFY_VERDICT then resample(d); endif;
  end;

  rule "monitor resamples"
    clock[d] & !fresh[d]
  ==>
  begin
    resample(d);
  end;

  -- a partner counted at least 100 ns of the stop, so the return is seen
  rule "own stop found"
    clock[d] & own_stop[d]
  ==>
  begin
    own_stop[d] := false;
    if !domain_reset[d] then
      ports_fall(d);
      enter_reset(d);
    endif;
  end;

  rule "verdict lands"
    !domain_reset[d] & exists o : Domain do holds(o, d) endexists
  ==>
  begin
    if own_stop[d] & clock[d] then late_verdict := true; endif;
    if gated(d) & !own_stop[d] then
      error "verdict lands on a running domain after its release";
    endif;
    if gate[d] = OPEN then closing[d] := true; endif;
    enter_reset(d);
  end;

  -- the verdict reaches the gate enable through a synchronizer on the
  -- domain's own clock, so the gate closes at one of its edges
  rule "gate closes after verdict"
    clock[d] & closing[d]
  ==>
  begin
    closing[d] := false;
    if gate[d] = OPEN then
      ports_fall(d);
      gate[d] := SHUT_VERDICT;
    endif;
  end;

  rule "reset released"
    clock[d] & domain_reset[d] & !own_stop[d] & fresh[d] & gate[d] != SHUT_REQUEST & !closing[d]
    & forall o : Domain do
        o = d
        | (!holds(o, d)
           & (!clock[o] | (monitor[o][d] = SEEN & monitor[d][o] = SEEN))
           & (clock[o] | monitor[d][o] != STALE))
      endforall
  ==>
  begin
    gate[d] := OPEN;
    domain_reset[d] := false;
    update_ignore();
  end;

  rule "stop requested"
    d != REG & !quiet & !stop_request[d] & stop_requests < STOP_REQUESTS
    & clock[REG] & !domain_reset[REG]
  ==>
  begin
    stop_request[d] := true;
    stop_requests := stop_requests + 1;
  end;

  rule "run requested"
    d != REG & !quiet & stop_request[d] & clock[REG] & !domain_reset[REG]
  ==>
  begin
    stop_request[d] := false;
  end;

  rule "gate opens on run"
    clock[d] & gate[d] = SHUT_REQUEST & !stop_request[d]
  ==>
  begin
    gate[d] := SHUT_VERDICT;
  end;

  rule "drained, gate closes"
    gated(d) & stop_request[d] & !domain_reset[d] & !own_stop[d]
    & (d = RX -> (in_flight() = 0 & !trigger_ready))
    & (d = TX -> (!playing & !slot_valid))
  ==>
  begin
    gate[d] := SHUT_REQUEST;
    enter_reset(d);
  end;

endruleset;

-- monitors, on the ungated clock of the observer

ruleset o : Domain; d : Domain do

  rule "monitor counts"
    o != d & clock[o] & !clock[d] & monitor[o][d] = STALE
  ==>
  begin
    monitor[o][d] := COUNTED;
    own_stop[d] := true;
  end;

  -- a monitor frozen near its threshold by its own stop must not fire on
  -- samples from before the stop
  rule "monitor finds stop"
    o != d & clock[o] & monitor[o][d] = COUNTED
    & (QUALIFY_VERDICT -> fresh[o])
  ==>
  begin
    monitor[o][d] := FOUND;
    update_ignore();
  end;

  rule "monitor sees count move"
    o != d & clock[o] & clock[d] & monitor[o][d] != SEEN
  ==>
  begin
    monitor[o][d] := SEEN;
    update_ignore();
  end;

endruleset;

rule "quiet from here"
  !quiet
==>
begin
  quiet := true;
end;

-- four-phase channels, sender side kept logic

ruleset c : Channel do

  rule "sender reset keeps request"
    gated(sending(c)) & domain_reset[sending(c)]
    & sender[c].phase = S_REQ & !sender[c].orphan
  ==>
  begin
    if HOLD_REQUEST_TO_ACK then
      sender[c].orphan := true;
    else
      sender[c].phase := S_DROP;
    endif;
  end;

  rule "sender sees acknowledge"
    gated(sending(c)) & sender[c].phase = S_REQ & receiver[c].phase = R_ACKED
  ==>
  begin
    if sender[c].user & !sender[c].orphan & !domain_reset[sending(c)] then
      if receiver[c].id != sender[c].id then
        error "request answered with another request's reply";
      endif;
      if c != PULSE & !receiver[c].abort & !sender[c].write then
        if receiver[c].data != receiver[c].id then
          error "read returns wrong data";
        endif;
      endif;
      sender[c].user := false;
      if c != PULSE then
        host_busy := false;
        undefine host_channel;
      endif;
    endif;
    sender[c].phase := S_DROP;
  end;

  rule "sender sees acknowledge low"
    gated(sending(c)) & sender[c].phase = S_DROP & receiver[c].phase != R_ACKED
  ==>
  begin
    clear_sender(c);
  end;

  -- without the receiver's answer the sender must see the receiver's reset
  rule "sender sees receiver reset"
    !RECEIVER_ANSWERS & gated(sending(c)) & sender[c].phase = S_REQ
    & domain_reset[receiving(c)]
  ==>
  begin
    if sender[c].user & c != PULSE then
      host_busy := false;
      undefine host_channel;
    endif;
    sender[c].user := false;
    sender[c].phase := S_DROP;
  end;

  -- receiver side kept logic

  rule "receiver sees request"
    gated(receiving(c)) & receiver[c].phase = R_IDLE & request_high(c)
    & ((domain_reset[receiving(c)] & RECEIVER_ANSWERS)
       | (!domain_reset[receiving(c)] & !own_stop[receiving(c)] & (RECEIVER_ANSWERS | receiver[c].seen_low)
          & (c = PULSE -> (!stop_request[TX] & !playing))))
  ==>
  begin
    receiver[c].id := sender[c].id;
    if domain_reset[receiving(c)] then
      answer(c, true, 0);
    else
      receiver[c].phase := R_SERVE;
      receiver[c].held := true;
      if c = PULSE then
        if plays[sender[c].id] > 0 then error "pulse replayed"; endif;
        plays[sender[c].id] := plays[sender[c].id] + 1;
        playing := true;
        stopped_in_pulse := false;
      endif;
    endif;
  end;

  rule "receiver sees request low"
    !RECEIVER_ANSWERS & gated(receiving(c)) & receiver[c].phase = R_IDLE
    & !request_high(c) & !receiver[c].seen_low
  ==>
  begin
    receiver[c].seen_low := true;
  end;

  rule "receiver lost its request"
    gated(receiving(c)) & receiver[c].phase = R_SERVE & !receiver[c].held
  ==>
  begin
    if RECEIVER_ANSWERS then
      answer(c, true, 0);
    else
      receiver[c].phase := R_IDLE;
      undefine receiver[c].id;
      receiver[c].seen_low := false;
    endif;
  end;

  rule "receiver lowers acknowledge"
    gated(receiving(c)) & receiver[c].phase = R_ACKED & !request_high(c)
  ==>
  begin
    receiver[c].phase := R_IDLE;
    undefine receiver[c].id;
    undefine receiver[c].abort;
    undefine receiver[c].data;
    receiver[c].seen_low := true;
  end;

endruleset;

-- rx: triggers, records, pulse requests, register reads

-- ready is raised only while the sequencer has a trigger left, which prunes
-- the states that differ only in an unused ready
rule "trigger ready rises"
  gated(RX) & !domain_reset[RX] & !own_stop[RX] & !stop_request[RX] & !trigger_ready
  & accepted < TRIGGERS & isundefined(trigger_port) & queued < QUEUE & !aborts_pending()
  & FIFO - fifo_count(write_pointer, read_pointer_rx) > in_flight()
==>
begin
  trigger_ready := true;
end;

rule "trigger ready falls"
  gated(RX) & trigger_ready & (domain_reset[RX] | stop_request[RX])
==>
begin
  trigger_ready := false;
end;

-- ready is kept, so a trigger can be taken at a gated edge inside an rx reset
rule "trigger accepted"
  gated(RX) & trigger_ready & accepted < TRIGGERS
==>
begin
  if !isundefined(trigger_port) then error "trigger taken over a trigger"; endif;
  trigger_port := accepted;
  accepted := accepted + 1;
  trigger_ready := false;
end;

rule "trigger enters queue"
  gated(RX) & !isundefined(trigger_port)
==>
begin
  queue[queued].tag := trigger_port;
  queue[queued].live := !domain_reset[RX];
  queued := queued + 1;
  undefine trigger_port;
end;

rule "record written"
  gated(RX) & !domain_reset[RX] & !own_stop[RX] & queued > 0
==>
begin
  if fifo_count(write_pointer, read_pointer) >= FIFO then
    error "record written into a full fifo";
  endif;
  fifo[write_pointer % FIFO].tag := queue[0].tag;
  fifo[write_pointer % FIFO].abort := !queue[0].live;
  write_pointer := (write_pointer + 1) % (2*FIFO);
  for i : 0..QUEUE-2 do
    if i + 1 < queued then queue[i] := queue[i+1]; endif;
  endfor;
  undefine queue[queued-1];
  queued := queued - 1;
end;

rule "read pointer reaches rx"
  gated(RX) & read_pointer_rx != read_pointer
==>
begin
  read_pointer_rx := read_pointer;
end;

rule "pulse requested"
  gated(RX) & !domain_reset[RX] & !own_stop[RX]
  & sender[PULSE].phase = S_IDLE & !sender[PULSE].user & issued[PULSE] < PULSES
==>
begin
  sender[PULSE].phase := S_REQ;
  sender[PULSE].id := issued[PULSE];
  sender[PULSE].write := false;
  sender[PULSE].user := true;
  issued[PULSE] := issued[PULSE] + 1;
end;

rule "rx answers register read"
  gated(RX) & !domain_reset[RX] & !own_stop[RX] & receiver[CSR_RX].phase = R_SERVE
  & receiver[CSR_RX].held
==>
begin
  answer(CSR_RX, false, receiver[CSR_RX].id);
end;

-- tx: pulse line, write slot, pulse memory reads

rule "pulse ends"
  gated(TX) & !domain_reset[TX] & !own_stop[TX] & playing & receiver[PULSE].held
==>
begin
  playing := false;
  stopped_in_pulse := false;
  answer(PULSE, false, 0);
end;

rule "tx posts write"
  gated(TX) & !domain_reset[TX] & !own_stop[TX] & receiver[CSR_TX].phase = R_SERVE
  & receiver[CSR_TX].held & sender[CSR_TX].write & !slot_valid
==>
begin
  slot_valid := true;
  slot_value := receiver[CSR_TX].id;
  last_write := receiver[CSR_TX].id;
  answer(CSR_TX, false, 0);
end;

rule "write slot empties"
  gated(TX) & !domain_reset[TX] & !own_stop[TX] & slot_valid & !playing
==>
begin
  memory := slot_value;
  slot_valid := false;
  undefine slot_value;
end;

rule "tx answers memory read"
  gated(TX) & !domain_reset[TX] & !own_stop[TX] & receiver[CSR_TX].phase = R_SERVE
  & receiver[CSR_TX].held & !sender[CSR_TX].write & !playing & !slot_valid
==>
begin
  if memory != last_write then error "read misses an acknowledged write"; endif;
  answer(CSR_TX, false, receiver[CSR_TX].id);
end;

-- reg: host accesses and the result port

ruleset c : Channel; write : boolean do

  rule "host access starts"
    c != PULSE & gated(REG) & !domain_reset[REG] & !own_stop[REG] & !host_busy
    & issued[c] < (c = CSR_RX ? RX_READS : TX_ACCESSES) & (write -> c = CSR_TX)
    & (monitor[REG][receiving(c)] = FOUND | domain_reset[receiving(c)]
       | sender[c].phase = S_IDLE)
  ==>
  begin
    if monitor[REG][receiving(c)] = FOUND | domain_reset[receiving(c)] then
      issued[c] := issued[c] + 1;
    elsif sender[c].phase = S_IDLE then
      sender[c].phase := S_REQ;
      sender[c].id := issued[c];
      sender[c].write := write;
      sender[c].user := true;
      issued[c] := issued[c] + 1;
      host_busy := true;
      host_channel := c;
    endif;
  end;

endruleset;

-- an access to a stopped or resetting domain ends with an error from status
ruleset c : Channel do

  rule "host access gives up"
    c != PULSE & gated(REG) & !domain_reset[REG] & !own_stop[REG] & sender[c].user
    & (monitor[REG][receiving(c)] = FOUND | domain_reset[receiving(c)])
  ==>
  begin
    sender[c].user := false;
    host_busy := false;
    undefine host_channel;
    if sender[c].phase = S_REQ then
      if HOLD_REQUEST_TO_ACK then
        sender[c].orphan := true;
      else
        sender[c].phase := S_DROP;
      endif;
    endif;
  end;

endruleset;

rule "write pointer reaches reg"
  gated(REG) & write_pointer_reg != write_pointer
==>
begin
  write_pointer_reg := write_pointer;
end;

rule "port register loads"
  gated(REG) & !domain_reset[REG] & !own_stop[REG] & !port_valid & write_pointer_reg != read_pointer
==>
begin
  port := fifo[read_pointer % FIFO];
  port_valid := true;
end;

rule "port register withdrawn"
  gated(REG) & domain_reset[REG] & port_valid
==>
begin
  ports_fall(REG);
end;

-- the read pointer steps on valid and ready without the qualifier
rule "record transferred"
  gated(REG) & port_valid
==>
begin
  if port.tag != delivered then error "record repeated or out of order"; endif;
  delivered := delivered + 1;
  read_pointer := (read_pointer + 1) % (2*FIFO);
  port_valid := false;
  undefine port;
end;

-- safety

invariant "one record per trigger, in order"
  records_kept();

invariant "no acknowledge without a request"
  forall c : Channel do
    receiver[c].phase = R_ACKED -> sender[c].phase != S_IDLE
  endforall;

invariant "no request withdrawn before its acknowledge"
  forall c : Channel do
    (receiver[c].phase = R_SERVE & receiver[c].held) -> sender[c].phase = S_REQ
  endforall;

invariant "acknowledged write kept"
  slot_valid | memory = last_write;

invariant "pulse only from an open channel"
  playing -> receiver[PULSE].held;

-- progress once clocks and stop requests no longer change

liveness "running domain leaves reset"
  !quiet | forall d : Domain do
    (clock[d] & !stop_request[d]) -> !domain_reset[d]
  endforall;

liveness "every trigger recorded and taken"
  !quiet | !clock[RX] | !clock[REG] | delivered = accepted;

liveness "every host access ends"
  !quiet | !clock[REG] | !host_busy;

liveness "pulse requests complete"
  !quiet | !clock[RX] | !clock[TX] | stop_request[RX] | stop_request[TX]
  | sender[PULSE].phase = S_IDLE;

liveness "register channels return to idle"
  !quiet | forall c : Channel do
    c = PULSE | !clock[REG] | !clock[receiving(c)] | stop_request[receiving(c)]
    | sender[c].phase = S_IDLE
  endforall;

-- scenarios reached

cover "rx returns alone, held by a frozen tx verdict"
  STOPS < 3 | clock[RX] & !clock[TX] & !clock[REG] & domain_reset[RX] & verdict(TX, RX);

cover "rx and tx return, held by a frozen reg verdict"
  STOPS < 3 | clock[RX] & clock[TX] & !clock[REG] & verdict(REG, RX) & verdict(REG, TX);

cover "verdict lands after the clock returned"
  late_verdict;

cover "stale acknowledge waits for a reset register port"
  RX_READS = 0 | sender[CSR_RX].orphan & receiver[CSR_RX].phase = R_ACKED;

cover "orphaned pulse request while its pulse plays"
  PULSES = 0 | sender[PULSE].orphan & playing;

cover "memory read orphaned while it waits"
  TX_ACCESSES = 0 | sender[CSR_TX].orphan & receiver[CSR_TX].phase = R_SERVE;

cover "trigger in the port register across an rx reset"
  TRIGGERS = 0 | !isundefined(trigger_port) & domain_reset[RX];

cover "trigger can be taken inside an rx reset"
  TRIGGERS = 0 | gated(RX) & domain_reset[RX] & trigger_ready & accepted < TRIGGERS;

cover "record can be transferred inside a reg reset"
  TRIGGERS = 0 | gated(REG) & domain_reset[REG] & port_valid;

cover "posted write waiting across a tx reset"
  TX_ACCESSES = 0 | slot_valid & domain_reset[TX];
