-- SIZES
const
  CHILD_COUNT : 2;
  GROUP_COUNT : 1;
  LENGTH : 2;                 -- words of every group
  CREDIT_LIMIT : 1;           -- entries of the egress buffer
  FLIGHT : 3;                 -- operations between issue and retirement in the lanes
  HEADER_DEPTH : 2;           -- result headers waiting for their data
  MISMATCH_LIMIT : 1;
  CLOSE_LIMIT : 1;
  EXTRA_LIMIT : 1;            -- retries and early next-round flits

type
  child_t : 0..CHILD_COUNT-1;
  group_t : 0..GROUP_COUNT-1;
  word_t : 0..LENGTH-1;
  progress_t : 0..LENGTH;
  stream_t : 0..1;
  round_t : 0..1;
  credit_t : 0..CREDIT_LIMIT;
  flight_t : 0..FLIGHT;
  entry_t : 0..FLIGHT-1;
  header_count_t : 0..HEADER_DEPTH;
  header_index_t : 0..HEADER_DEPTH-1;
  mismatch_count_t : 0..MISMATCH_LIMIT;
  close_count_t : 0..CLOSE_LIMIT;
  extra_count_t : 0..EXTRA_LIMIT;

  state_t : enum { CLOSED, OPEN, DRAINING, CLOSING };
  kind_t : enum { UPDATE, DRAIN };

  -- Contents of a slot word, kept as the set of children added into it
  sum_t : record
    junk : boolean;                           -- data from before any round
    present : array [child_t] of boolean;
    round : round_t;                          -- defined when a child is present
  end;

  flit_t : record
    valid : boolean;
    group : group_t;
    word : word_t;
    child : child_t;
    round : round_t;                          -- round of the sender's data
    epoch : boolean;                          -- group epoch at acceptance
  end;

  operation_t : record
    kind : kind_t;
    group : group_t;
    word : word_t;
    first : boolean;
    adds : array [child_t] of boolean;        -- admitted operands
    round : round_t;                          -- round of the admitted operands
    admitted : boolean;
    done : boolean;                           -- passed the add stage
    sum : sum_t;
    replay : boolean;                         -- squashed, not yet written again
    latest : boolean;                         -- the controller's last issued update of the group
  end;

  group_record_t : record
    state : state_t;
    arrived : array [word_t] of array [child_t] of boolean;
    complete : progress_t;
    pending : boolean;
    epoch : boolean;
    round : round_t;                          -- round being collected
  end;

  header_t : record
    group : group_t;
    word : word_t;
    last : boolean;
    round : round_t;
    expected : array [child_t] of boolean;    -- children admitted to the word
  end;

var
  -- CHILDREN AND SOFTWARE
  child_round : array [group_t] of array [child_t] of round_t;
  next_word : array [group_t] of array [child_t] of progress_t;
  extra_count : extra_count_t;
  close_count : close_count_t;

  -- ALIGNER
  stream : array [stream_t] of flit_t;
  older : stream_t;                           -- stream whose head was accepted first
  gap : boolean;                              -- request input ignored after a drain or clear
  request_valid : boolean;
  request_group : group_t;
  request_word : word_t;
  request_clear : boolean;

  -- SLOT CONTROLLER
  groups : array [group_t] of group_record_t;
  sequencer_busy : boolean;
  sequencer_group : group_t;
  sequencer_clear : boolean;
  sequencer_word : word_t;
  credit : credit_t;

  -- LANES
  pipe : array [entry_t] of operation_t;
  flight : flight_t;
  sram : array [group_t] of array [word_t] of sum_t;
  mismatch_count : mismatch_count_t;

  -- TOP RESULT PATH AND EGRESS
  headers : array [header_index_t] of header_t;
  header_count : header_count_t;
  egress_busy : boolean;
  egress_group : group_t;
  egress_word : word_t;
  egress_held : credit_t;

-- HELPERS
function replaying() : boolean;
begin
  return exists i : entry_t do i < flight & pipe[i].replay end;
end;

function stale_flit_queued(g : group_t) : boolean;
begin
  return exists s : stream_t do stream[s].valid & stream[s].group = g & stream[s].epoch != groups[g].epoch end;
end;

function result_pending(g : group_t) : boolean;
begin
  return exists i : header_index_t do i < header_count & headers[i].group = g end;
end;

procedure clear_sum(var value : sum_t);
begin
  undefine value;
  value.junk := false;
  for c : child_t do
    value.present[c] := false;
  end;
end;

function empty_sum(value : sum_t) : boolean;
begin
  return !value.junk & forall c : child_t do !value.present[c] end;
end;

-- Flits accepted before this carry the old epoch and are dropped as closed.
procedure reopen(g : group_t);
begin
  groups[g].state := OPEN;
  groups[g].epoch := !groups[g].epoch;
  groups[g].complete := 0;
  groups[g].round := 1 - groups[g].round;
end;

-- Children still in the given round move to the next one.
procedure advance_children(g : group_t; r : round_t);
begin
  for c : child_t do
    if child_round[g][c] = r then
      child_round[g][c] := 1 - r;
      next_word[g][c] := 0;
    end;
  end;
end;

procedure accept_flit(s : stream_t; g : group_t; w : word_t; c : child_t; r : round_t);
begin
  stream[s].valid := true;
  stream[s].group := g;
  stream[s].word := w;
  stream[s].child := c;
  stream[s].round := r;
  stream[s].epoch := groups[g].epoch;
  older := (stream[1 - s].valid ? 1 - s : s);
end;

procedure pop_stream(s : stream_t);
begin
  undefine stream[s];
  stream[s].valid := false;
end;

procedure push_operation(op : operation_t);
begin
  if flight = FLIGHT then
    error "lane pipeline overrun";
  end;
  pipe[flight] := op;
  flight := flight + 1;
end;

-- CONTROLLER HEADER STAGE
-- The scoreboard read, forwarding and write of one operation act as one step in
-- issue order, because the forwarding covers every operation still in flight. The
-- flags reach the lanes at a fixed latency, before the add stage needs them.
procedure issue_update(a : flit_t; b : flit_t);
var
  g : group_t;
  w : word_t;
  op : operation_t;
  incoming : array [stream_t] of flit_t;
  before : boolean;
  after : boolean;
  counted : boolean;
begin
  incoming[0] := a;
  incoming[1] := b;
  g := (a.valid ? a.group : b.group);
  w := (a.valid ? a.word : b.word);
  -- Only an update to an open group that is not yet complete holds its drain or close.
  counted := groups[g].state = OPEN & groups[g].complete < LENGTH;

  undefine op;
  op.kind := UPDATE;
  op.group := g;
  op.word := w;
  op.done := false;
  op.replay := false;
  op.latest := counted;
  op.admitted := false;
  op.first := forall c : child_t do !groups[g].arrived[w][c] end;
  for c : child_t do
    op.adds[c] := false;
  end;

  before := forall c : child_t do groups[g].arrived[w][c] end;
  for s : stream_t do
    if incoming[s].valid then
      if groups[g].state = OPEN & incoming[s].epoch = groups[g].epoch
         & !groups[g].arrived[w][incoming[s].child] then
        if incoming[s].round != groups[g].round then
          error "contribution of another round admitted";
        end;
        groups[g].arrived[w][incoming[s].child] := true;
        op.adds[incoming[s].child] := true;
        op.admitted := true;
        op.round := incoming[s].round;
      end;
    end;
  end;
  after := forall c : child_t do groups[g].arrived[w][c] end;
  if after & !before then
    groups[g].complete := groups[g].complete + 1;
  end;

  if counted then
    for i : entry_t do
      if i < flight & pipe[i].kind = UPDATE & pipe[i].group = g then
        pipe[i].latest := false;
      end;
    end;
    groups[g].pending := true;
  end;
  push_operation(op);
end;

procedure issue_drain(g : group_t; w : word_t);
var
  op : operation_t;
  h : header_t;
begin
  if groups[g].state != DRAINING | !sequencer_busy | sequencer_clear | sequencer_group != g | sequencer_word != w then
    error "drain header in an unexpected state";
  end;
  if header_count = HEADER_DEPTH then
    error "result header queue overrun";
  end;

  h.group := g;
  h.word := w;
  h.last := (w = LENGTH - 1);
  h.round := groups[g].round;
  h.expected := groups[g].arrived[w];
  headers[header_count] := h;
  header_count := header_count + 1;

  for c : child_t do
    groups[g].arrived[w][c] := false;
  end;

  undefine op;
  op.kind := DRAIN;
  op.group := g;
  op.word := w;
  op.done := false;
  op.replay := false;
  op.latest := false;
  push_operation(op);

  if w = LENGTH - 1 then
    sequencer_busy := false;
    undefine sequencer_group;
    undefine sequencer_clear;
    undefine sequencer_word;
  else
    sequencer_word := w + 1;
  end;
end;

procedure issue_clear(g : group_t; w : word_t);
begin
  if groups[g].state != CLOSING | !sequencer_busy | !sequencer_clear | sequencer_group != g | sequencer_word != w then
    error "clear header in an unexpected state";
  end;
  for c : child_t do
    groups[g].arrived[w][c] := false;
  end;
  if w = LENGTH - 1 then
    sequencer_busy := false;
    undefine sequencer_group;
    undefine sequencer_clear;
    undefine sequencer_word;
    groups[g].state := CLOSED;
    groups[g].complete := 0;
  else
    sequencer_word := w + 1;
  end;
end;

-- RESULT PAIRING AND EGRESS
procedure deliver(value : sum_t);
var
  h : header_t;
begin
  if header_count = 0 then
    error "drained word without a result header";
  end;
  h := headers[0];
  for i : header_index_t do
    if i + 1 < header_count then
      headers[i] := headers[i + 1];
    end;
  end;
  header_count := header_count - 1;
  undefine headers[header_count];

  if egress_held = CREDIT_LIMIT then
    error "result flit without a free egress entry";
  end;
  egress_held := egress_held + 1;

  if egress_busy then
    if h.group != egress_group | h.word != egress_word then
      error "result flits out of word order";
    end;
  elsif h.word != 0 then
    error "result flits out of word order";
  end;
  if h.last then
    egress_busy := false;
    undefine egress_group;
    undefine egress_word;
  else
    egress_busy := true;
    egress_group := h.group;
    egress_word := h.word + 1;
  end;

  if value.junk then
    error "drained word holds data from before the round";
  end;
  for c : child_t do
    if value.present[c] != h.expected[c] then
      error "drained word differs from the admitted contributions";
    end;
    if !value.present[c] then
      error "drained word misses a child of the mask";
    end;
  end;
  if value.round != h.round then
    error "contribution of another round drained";
  end;

  if h.last then
    advance_children(h.group, h.round);
    reopen(h.group);
  end;
end;

-- START
startstate "reset and configured"
begin
  undefine child_round;
  undefine next_word;
  undefine stream;
  undefine groups;
  undefine pipe;
  undefine sram;
  undefine headers;

  for g : group_t do
    for c : child_t do
      child_round[g][c] := 0;
      next_word[g][c] := 0;
    end;
    groups[g].state := OPEN;
    groups[g].complete := 0;
    groups[g].pending := false;
    groups[g].epoch := false;
    groups[g].round := 0;
    for w : word_t do
      for c : child_t do
        groups[g].arrived[w][c] := false;
      end;
      clear_sum(sram[g][w]);
      sram[g][w].junk := true;
    end;
  end;
  extra_count := 0;
  close_count := 0;

  for s : stream_t do
    stream[s].valid := false;
  end;
  older := 0;
  gap := false;
  request_valid := false;

  sequencer_busy := false;
  credit := CREDIT_LIMIT;

  flight := 0;
  mismatch_count := 0;

  header_count := 0;
  egress_busy := false;
  egress_held := 0;
end;

-- CHILD TRAFFIC
-- A child sends its words in order, each on either stream.
ruleset g : group_t; c : child_t; s : stream_t do
  rule "child sends its next word"
    !stream[s].valid & next_word[g][c] < LENGTH
  ==>
  begin
    accept_flit(s, g, next_word[g][c], c, child_round[g][c]);
    next_word[g][c] := next_word[g][c] + 1;
  end;
end;

ruleset g : group_t; c : child_t; w : word_t; s : stream_t do

  rule "child retries a word"
    !stream[s].valid & w < next_word[g][c] & extra_count < EXTRA_LIMIT
  ==>
  begin
    extra_count := extra_count + 1;
    accept_flit(s, g, w, c, child_round[g][c]);
  end;

  rule "child sends next-round data early"
    !stream[s].valid & w < next_word[g][c] & extra_count < EXTRA_LIMIT
  ==>
  begin
    extra_count := extra_count + 1;
    accept_flit(s, g, w, c, 1 - child_round[g][c]);
  end;

end;

-- SOFTWARE
ruleset g : group_t do

  rule "software closes a group"
    groups[g].state = OPEN & close_count < CLOSE_LIMIT
  ==>
  begin
    close_count := close_count + 1;
    groups[g].state := CLOSING;
  end;

  -- Software restarts the collective once the old round's results are out. A flit
  -- waits in the top for far fewer cycles than a close and an open take over the
  -- bus, so none accepted before an earlier reopen is still queued.
  rule "software opens a group"
    groups[g].state = CLOSED & !result_pending(g) & !stale_flit_queued(g)
  ==>
  begin
    advance_children(g, groups[g].round);
    reopen(g);
  end;

end;

-- ALIGNER
rule "aligner issues a drain or clear"
  request_valid & !gap & !replaying() & flight < FLIGHT
==>
begin
  request_valid := false;
  gap := true;
  if request_clear then
    issue_clear(request_group, request_word);
  else
    issue_drain(request_group, request_word);
  end;
  undefine request_group;
  undefine request_word;
  undefine request_clear;
end;

-- Covers both an update in the cycle after a drain and a bank bubble there.
rule "aligner lets the request cycle pass"
  gap
==>
begin
  gap := false;
end;

rule "aligner issues an update"
  (stream[0].valid | stream[1].valid) & (!request_valid | gap) & !replaying() & flight < FLIGHT
==>
var
  none : flit_t;
  head : stream_t;
begin
  gap := false;
  undefine none;
  none.valid := false;
  -- Two flits of one child are never paired: the older goes alone, so a later copy
  -- can only be dropped as a duplicate.
  if stream[0].valid & stream[1].valid & stream[0].group = stream[1].group & stream[0].word = stream[1].word
     & stream[0].child != stream[1].child then
    issue_update(stream[0], stream[1]);
    pop_stream(0);
    pop_stream(1);
    older := 0;
  else
    if stream[0].valid & stream[1].valid then
      head := older;
    elsif stream[0].valid then
      head := 0;
    else
      head := 1;
    end;
    if head = 0 then
      issue_update(stream[0], none);
    else
      issue_update(none, stream[1]);
    end;
    pop_stream(head);
    older := (stream[1 - head].valid ? 1 - head : 0);
  end;
end;

-- CONTROLLER
-- The lowest complete group drains first.
rule "controller starts a drain"
  !sequencer_busy & credit > 0
  & exists g : group_t do
      groups[g].state = OPEN & groups[g].complete = LENGTH & !groups[g].pending
    end
==>
var
  chosen : group_t;
  found : boolean;
begin
  found := false;
  for g : group_t do
    if !found & groups[g].state = OPEN & groups[g].complete = LENGTH & !groups[g].pending then
      chosen := g;
      found := true;
    end;
  end;
  groups[chosen].state := DRAINING;
  sequencer_busy := true;
  sequencer_group := chosen;
  sequencer_clear := false;
  sequencer_word := 0;
end;

ruleset g : group_t do
  rule "controller starts clearing a closed group"
    !sequencer_busy & groups[g].state = CLOSING & !groups[g].pending
  ==>
  begin
    sequencer_busy := true;
    sequencer_group := g;
    sequencer_clear := true;
    sequencer_word := 0;
  end;
end;

rule "controller requests the next drain or clear"
  sequencer_busy & !request_valid & (sequencer_clear | credit > 0)
==>
begin
  request_valid := true;
  request_group := sequencer_group;
  request_word := sequencer_word;
  request_clear := sequencer_clear;
  if !sequencer_clear then
    credit := credit - 1;
  end;
end;

-- LANES
-- The oldest operation not past the add stage goes next. During a replay only the
-- squashed updates go, and the operations behind them are held.
function next_operation() : flight_t;
var
  i : flight_t;
begin
  i := FLIGHT;
  for j : entry_t do
    if i = FLIGHT & j < flight & !pipe[j].done then
      i := j;
    end;
  end;
  return i;
end;

function may_advance(i : flight_t) : boolean;
begin
  if i = FLIGHT then
    return false;
  end;
  return !replaying() | pipe[i].replay;
end;

rule "lane passes an operation through the add stage"
  may_advance(next_operation())
==>
var
  i : flight_t;
  value : sum_t;
  source : flight_t;
begin
  i := next_operation();
  alias op : pipe[i] do
    if op.kind = DRAIN then
      for j : entry_t do
        if j < i & pipe[j].kind = UPDATE & pipe[j].group = op.group & pipe[j].word = op.word & pipe[j].admitted then
          error "drain read before the last update to its word was written";
        end;
      end;
      op.done := true;
      deliver(sram[op.group][op.word]);
    else
      if op.first then
        clear_sum(value);
      else
        source := FLIGHT;
        for j : entry_t do
          if j < i & pipe[j].kind = UPDATE & pipe[j].group = op.group & pipe[j].word = op.word then
            source := j;
          end;
        end;
        if source = FLIGHT then
          value := sram[op.group][op.word];
        else
          value := pipe[source].sum;
        end;
      end;
      for c : child_t do
        if op.adds[c] then
          if value.present[c] then
            error "contribution added twice";
          end;
          if !empty_sum(value) & !value.junk & value.round != op.round then
            error "contributions of two rounds added into one word";
          end;
          value.present[c] := true;
          value.round := op.round;
        end;
      end;
      op.sum := value;
      op.done := true;
    end;
  end;
end;

-- A first mismatch squashes the update and every younger one past the add stage.
-- Drains are not squashed.
ruleset i : entry_t do
  rule "lane mismatch and squash"
    i < flight & pipe[i].kind = UPDATE & pipe[i].done & mismatch_count < MISMATCH_LIMIT
  ==>
  begin
    mismatch_count := mismatch_count + 1;
    for j : entry_t do
      if j >= i & j < flight & pipe[j].kind = UPDATE & pipe[j].done then
        pipe[j].done := false;
        undefine pipe[j].sum;
        pipe[j].replay := true;
      end;
    end;
  end;
end;

rule "lane writes the oldest operation"
  flight > 0 & pipe[0].done
==>
var
  op : operation_t;
begin
  op := pipe[0];
  for i : entry_t do
    if i + 1 < flight then
      pipe[i] := pipe[i + 1];
    end;
  end;
  flight := flight - 1;
  undefine pipe[flight];

  if op.kind = UPDATE then
    sram[op.group][op.word] := op.sum;
    if op.latest then
      groups[op.group].pending := false;
    end;
  end;
end;

-- EGRESS
rule "egress consumes a flit and returns its credit"
  egress_held > 0
==>
begin
  egress_held := egress_held - 1;
  credit := credit + 1;
end;

-- PROPERTIES
invariant "credits are conserved"
  credit + (request_valid & !request_clear ? 1 : 0) + header_count + egress_held = CREDIT_LIMIT;

liveness "every complete group drains and every closed group clears"
  flight = 0 & !sequencer_busy
  & forall g : group_t do
      groups[g].state != DRAINING & groups[g].state != CLOSING
      & !(groups[g].state = OPEN & groups[g].complete = LENGTH)
    end;
