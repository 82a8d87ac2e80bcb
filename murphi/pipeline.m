const
  SAME_CYCLE_CLEAR : true;
  QUBITS : 2;
  QUEUE : 2;
  RETRY_LIMIT : 2;

type
  Qubit : 0..QUBITS-1;
  Slot : 0..QUEUE-1;
  Label : enum { GROUND, EXCITED, LEAKED };
  State : enum { IDLE, PULSING, MEASURING, DRAINING };
  Stage : enum { INTEGRATING, CLASSIFYING };
  Tag : 0..3;

  Descriptor : record
    stage : Stage;
    live : boolean;
    reset : boolean;
    tag : Tag;
    mark : array [Qubit] of boolean;
    after_pulse : array [Qubit] of boolean;
    stale : array [Qubit] of boolean;
  end;

var
  queue : array [Slot] of Descriptor;
  queued : 0..QUEUE;
  state : array [Qubit] of State;
  rounds : array [Qubit] of 0..RETRY_LIMIT;
  failed : array [Qubit] of boolean;
  busy : array [Qubit] of boolean;
  kind_leak : array [Qubit] of boolean;
  measure_valid : boolean;
  completed : array [Qubit] of boolean;
  next_tag : Tag;
  next_record : Tag;
  resets : 0..1;

function integrating() : boolean;
begin
  return exists i : Slot do i < queued & queue[i].stage = INTEGRATING endexists;
end;

-- labels act with their record 17 cycles after the holding edge and the
-- shortest readout is 32, so the previous readout's labels always act before
-- the next readout's last sample
function classifying() : boolean;
begin
  return exists i : Slot do i < queued & queue[i].stage = CLASSIFYING endexists;
end;

function aborts_pending() : boolean;
begin
  return exists i : Slot do i < queued & !queue[i].live endexists;
end;

procedure drop_head();
begin
  for i : Slot do
    if i + 1 < queued then queue[i] := queue[i+1]; endif;
  endfor;
  undefine queue[queued-1];
  queued := queued - 1;
end;

procedure write_record(abort : boolean);
begin
  if queue[0].tag != next_record then error "record lost, repeated or out of order"; endif;
  next_record := (next_record + 1) % 4;
  drop_head();
end;

startstate
begin
  undefine queue;
  queued := 0;
  for q : Qubit do
    state[q] := IDLE;
    rounds[q] := 0;
    failed[q] := false;
    busy[q] := false;
    undefine kind_leak[q];
    completed[q] := false;
  endfor;
  measure_valid := false;
  next_tag := 0;
  next_record := 0;
  resets := 0;
end;

-- one rx_clk edge; the parameters are the inputs seen at that edge
ruleset trigger : boolean; trigger_reset : boolean; last_sample : boolean;
        labels_ready : boolean; label0 : Label; label1 : Label;
        done0 : boolean; done1 : boolean; domain_reset : boolean do

rule "edge"
  (trigger_reset -> trigger)
  & (last_sample -> (integrating() & !classifying()))
  & ((label0 != GROUND | label1 != GROUND) -> labels_ready)
  & (labels_ready -> (queued > 0 & queue[0].live & queue[0].stage = CLASSIFYING))
  & (done0 -> busy[0]) & (done1 -> busy[1])
  & (domain_reset -> resets = 0)
==>
var
  labels : array [Qubit] of Label;
  done : array [Qubit] of boolean;
  accept : boolean;
  fresh : Descriptor;
  requested : array [Qubit] of boolean;
begin
  labels[0] := label0;
  labels[1] := label1;
  done[0] := done0;
  done[1] := done1;
  measure_valid := false;

  -- domain reset: queue is kept, everything in it is aborted
  -- ready is kept and falls at this edge, so a trigger can still be taken
  -- here and is queued for an abort record
  if domain_reset then
    resets := resets + 1;
    accept := trigger & queued < QUEUE & !integrating() & !aborts_pending();
    for i : Slot do
      if i < queued then queue[i].live := false; endif;
    endfor;
    if accept then
      queue[queued].stage := INTEGRATING;
      queue[queued].live := false;
      queue[queued].reset := trigger_reset;
      queue[queued].tag := next_tag;
      for q : Qubit do
        queue[queued].mark[q] := false;
        queue[queued].after_pulse[q] := false;
        queue[queued].stale[q] := false;
      endfor;
      next_tag := (next_tag + 1) % 4;
      queued := queued + 1;
    endif;
    for q : Qubit do
      if busy[q] then state[q] := DRAINING; else state[q] := IDLE; endif;
      rounds[q] := 0;
      if done[q] then
        busy[q] := false;
        undefine kind_leak[q];
        state[q] := IDLE;
      endif;
    endfor;
  else

    -- trigger acceptance, marks from the state before this edge
    accept := trigger & queued < QUEUE & !integrating() & !aborts_pending();
    if accept then
      fresh.stage := INTEGRATING;
      fresh.live := true;
      fresh.reset := trigger_reset;
      fresh.tag := next_tag;
      next_tag := (next_tag + 1) % 4;
      for q : Qubit do
        fresh.mark[q] := state[q] = MEASURING;
        fresh.after_pulse[q] := completed[q];
        fresh.stale[q] := false;
      endfor;
    endif;

    -- end of integration
    if last_sample then
      for i : Slot do
        if i < queued & queue[i].stage = INTEGRATING then
          queue[i].stage := CLASSIFYING;
        endif;
      endfor;
    endif;

    -- labels of the oldest readout decided, sequencer step
    for q : Qubit do requested[q] := false; endfor;
    if labels_ready then
      for q : Qubit do
        if state[q] = IDLE & queue[0].reset then
          if labels[q] != GROUND then
            requested[q] := true;
            rounds[q] := 1;
          endif;
        elsif state[q] = MEASURING & queue[0].mark[q] then
          if !queue[0].after_pulse[q] | queue[0].stale[q] then
            error "state advanced on a readout that is not the re-measurement";
          endif;
          if labels[q] = GROUND then
            state[q] := IDLE;
          elsif rounds[q] < RETRY_LIMIT then
            requested[q] := true;
            rounds[q] := rounds[q] + 1;
          else
            state[q] := IDLE;
            failed[q] := true;
          endif;
        endif;
        if requested[q] then
          if busy[q] then error "pulse requested on a busy channel"; endif;
          busy[q] := true;
          kind_leak[q] := labels[q] = LEAKED;
          state[q] := PULSING;
          completed[q] := false;
        endif;
      endfor;
    endif;

    -- a new request clears the qubit's mark in every readout accepted so far
    for q : Qubit do
      if requested[q] then
        for i : Slot do
          if i < queued then
            queue[i].mark[q] := false;
            queue[i].stale[q] := true;
          endif;
        endfor;
        if accept then
          fresh.stale[q] := true;
          if SAME_CYCLE_CLEAR then fresh.mark[q] := false; endif;
        endif;
      endif;
    endfor;

    -- pulse completions
    for q : Qubit do
      if done[q] then
        busy[q] := false;
        undefine kind_leak[q];
        if state[q] = PULSING then
          state[q] := MEASURING;
          completed[q] := true;
          measure_valid := true;
        elsif state[q] = DRAINING then
          state[q] := IDLE;
        else
          error "completion without a request";
        endif;
      endif;
    endfor;

    -- record of the oldest readout, abort records first after a reset
    if labels_ready then
      write_record(false);
    elsif queued > 0 & !queue[0].live then
      write_record(true);
    endif;

    if accept then
      queue[queued] := fresh;
      queued := queued + 1;
    endif;

  endif;
end;

endruleset;

invariant "one request in flight per qubit"
  forall q : Qubit do (state[q] = PULSING | state[q] = DRAINING) = busy[q] endforall;

invariant "queue order"
  queued = (next_tag + 4 - next_record) % 4;

cover "readout accepted in the cycle of a pulse request"
  exists i : Slot do i < queued & queue[i].stale[0] & queue[i].stage = INTEGRATING endexists;

cover "retry limit reached"
  failed[0];

cover "leak pulse"
  !isundefined(kind_leak[0]) & kind_leak[0];
