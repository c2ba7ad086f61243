-- SIZES
const
  WORD_COUNT : 2;             -- slot words, word w in bank w mod 2
  DISTANCE : 7;               -- edges from the slot read (P1) to the checked write (P8)
  ROUND_LIMIT : 3;            -- updates to one word between two drains
  MISMATCH_LIMIT : 2;
  DRAINS : true;              -- drains issued between rounds
  REPLAY_LIMIT : 7;
  CHOICES : 2 * WORD_COUNT;   -- 0 bubble, then an update or a drain of each word
  -- The replays enter one an edge, and each squash adds DISTANCE edges of hold.
  HOLD_LIMIT : REPLAY_LIMIT + DISTANCE * MISMATCH_LIMIT;

type
  word_t : 0..WORD_COUNT-1;
  bank_t : 0..1;
  value_t : 0..3;             -- sums modulo 4, every update adds one
  count_t : 0..ROUND_LIMIT;
  stage_t : 0..8;             -- P0 to P8
  age_t : 1..DISTANCE;
  replay_count_t : 0..REPLAY_LIMIT;
  replay_index_t : 0..REPLAY_LIMIT-1;
  mismatch_count_t : 0..MISMATCH_LIMIT;
  choice_t : 0..CHOICES;
  hold_count_t : 0..HOLD_LIMIT;
  kind_t : enum { UPDATE, DRAIN };

  operation_t : record
    valid : boolean;
    kind : kind_t;
    word : word_t;
    index : count_t;          -- updates to the word issued up to this one; a drain's expected sum
    first : boolean;          -- stored flag of the update
    partial : value_t;        -- slot read of P1, held to P3
    sum : value_t;            -- from P3 on
    fail : boolean;           -- mismatch registered at P5, verdict at P7
    mismatched : boolean;     -- first-mismatch bit of its sequence number
    replayed : boolean;
  end;

  slot_t : record
    valid : boolean;
    bank : bank_t;
  end;

var
  -- TOP
  issue_register : operation_t;
  distribution : operation_t;
  history : array [age_t] of slot_t;          -- banks of the last seven issue slots
  mismatch_count : mismatch_count_t;

  -- LANE
  pipe : array [stage_t] of operation_t;
  replay : array [replay_index_t] of operation_t;
  replay_count : replay_count_t;
  hold : boolean;                             -- sts_hold
  hold_cycles : hold_count_t;
  sram : array [word_t] of value_t;

  -- REFERENCE
  issued : array [word_t] of count_t;         -- updates issued since the word's last drain
  written : array [word_t] of count_t;        -- updates written since the word's last drain

-- HELPERS
function bank_of(w : word_t) : bank_t;
begin
  return w % 2;
end;

procedure empty(var op : operation_t);
begin
  undefine op;
  op.valid := false;
end;

function is_update(op : operation_t) : boolean;
begin
  return op.valid & op.kind = UPDATE;
end;

-- The update in P7 has its verdict: it and every younger update in P1 to P6 are
-- squashed at this edge.
function squashing() : boolean;
begin
  return is_update(pipe[7]) & pipe[7].fail;
end;

function chosen_word(choice : choice_t) : word_t;
begin
  return (choice - 1) % WORD_COUNT;
end;

function choice_allowed(choice : choice_t; inject : boolean) : boolean;
var
  w : word_t;
begin
  if inject then
    if squashing() | !is_update(pipe[4]) | mismatch_count = MISMATCH_LIMIT then
      return false;
    end;
  end;
  if choice = 0 then
    return true;
  end;
  if hold then
    return false;
  end;
  w := chosen_word(choice);
  -- bank rule against slot n - 7
  if history[DISTANCE].valid & history[DISTANCE].bank = bank_of(w) then
    return false;
  end;
  if choice <= WORD_COUNT then
    return issued[w] < ROUND_LIMIT;
  end;
  -- a drain once every update to the word has been written
  return DRAINS & issued[w] > 0 & written[w] = issued[w];
end;

-- Forwarding source for an update entering P3: the youngest valid update of the
-- same word in P3 to P8, that is among the six operations ahead of it. Returns 9
-- when there is none.
function forwarding_stage(w : word_t) : 3..9;
begin
  for k := 3 to 8 do
    if is_update(pipe[k]) & pipe[k].word = w then
      return k;
    end;
  end;
  return 9;
end;

function in_flight(w : word_t) : 0..20;
var
  count : 0..20;
begin
  count := 0;
  if is_update(issue_register) & issue_register.word = w then
    count := count + 1;
  end;
  if is_update(distribution) & distribution.word = w then
    count := count + 1;
  end;
  for k := 0 to 7 do
    if is_update(pipe[k]) & pipe[k].word = w then
      count := count + 1;
    end;
  end;
  for r : replay_index_t do
    if r < replay_count & replay[r].word = w then
      count := count + 1;
    end;
  end;
  return count;
end;

-- START
startstate "after reset"
begin
  empty(issue_register);
  empty(distribution);
  for k : stage_t do
    empty(pipe[k]);
  end;
  for a : age_t do
    undefine history[a];
    history[a].valid := false;
  end;
  for r : replay_index_t do
    empty(replay[r]);
  end;
  replay_count := 0;
  hold := false;
  hold_cycles := 0;
  mismatch_count := 0;
  for w : word_t do
    sram[w] := 3;             -- stale contents, never read by a first update
    issued[w] := 0;
    written[w] := 0;
  end;
end;

-- CLOCK EDGE
ruleset choice : choice_t; inject : boolean do
  rule "clock edge"
    choice_allowed(choice, inject)
  ==>
  var
    next : array [stage_t] of operation_t;
    squash : boolean;
    queue : array [replay_index_t] of operation_t;
    queued : replay_count_t;
    source : 3..9;
    value : value_t;
    w : word_t;
    hold_next : boolean;
    writer : operation_t;
  begin
    squash := squashing();
    for k : stage_t do
      empty(next[k]);
    end;

    -- CHECKED WRITE AT P8
    if !squash then
      next[8] := pipe[7];
      next[8].fail := false;
    end;
    writer := next[8];
    if is_update(writer) then
      w := writer.word;
      if writer.index != written[w] + 1 then
        error "update written out of order, twice or after a lost one";
      end;
      if writer.sum != writer.index then
        error "written sum differs from the updates issued to the word";
      end;
      sram[w] := writer.sum;
      written[w] := writer.index;
    end;

    -- P2 TO P7, SQUASH
    -- The squashed updates replay oldest first. A verdict comes seven edges after
    -- its update entered P1, so no earlier replay is still queued.
    if squash then
      if replay_count > 0 then
        error "squash while replays are still queued";
      end;
      queue[0] := pipe[7];
      queued := 1;
    else
      queued := 0;
    end;
    for k := 6 to 1 by -1 do
      if squash & is_update(pipe[k]) then
        queue[queued] := pipe[k];
        queued := queued + 1;
      else
        next[k + 1] := pipe[k];
      end;
    end;
    if squash then
      for r : replay_index_t do
        if r < queued then
          replay[r] := queue[r];
          replay[r].replayed := true;
          undefine replay[r].partial;
          undefine replay[r].sum;
          undefine replay[r].fail;
        end;
      end;
      replay_count := queued;
    end;

    -- ADD STAGE P3
    if next[3].valid then
      alias op : next[3] do
        if op.kind = DRAIN then
          if op.partial != op.index then
            error "drained word differs from the updates issued to it";
          end;
        else
          source := forwarding_stage(op.word);
          if op.first then
            value := 0;
          elsif source < 9 then
            value := pipe[source].sum;
          else
            value := op.partial;
          end;
          op.sum := (value + 1) % 4;
        end;
        undefine op.partial;
      end;
    end;

    -- COMPARE AT P5
    if next[5].valid & next[5].kind = UPDATE then
      next[5].fail := false;
      if inject then
        mismatch_count := mismatch_count + 1;
        -- a second mismatch writes the update poisoned
        if !next[5].mismatched then
          next[5].fail := true;
          next[5].mismatched := true;
        end;
      end;
    end;

    -- SLOT READ AT P1
    if replay_count > 0 then
      next[1] := replay[0];
      for r : replay_index_t do
        if r + 1 < replay_count then
          replay[r] := replay[r + 1];
        end;
      end;
      replay_count := replay_count - 1;
      empty(replay[replay_count]);
    elsif !hold then
      next[1] := pipe[0];
    end;
    if next[1].valid then
      w := next[1].word;
      if is_update(writer) & bank_of(writer.word) = bank_of(w) then
        error "slot read and write of one bank in one cycle";
      end;
      next[1].partial := sram[w];
    end;

    -- HOLD
    hold_next := hold;
    if is_update(next[7]) & next[7].fail then
      hold_next := true;
    elsif hold & replay_count = 0 & !squash & is_update(writer) & writer.replayed
          & !exists k : stage_t do k >= 1 & k <= 7 & is_update(next[k]) & next[k].replayed end then
      hold_next := false;
    end;

    -- P0 AND THE TOP
    if hold then
      next[0] := pipe[0];
    else
      next[0] := distribution;
      distribution := issue_register;
      empty(issue_register);
      for a := DISTANCE to 2 by -1 do
        history[a] := history[a - 1];
      end;
      undefine history[1];
      history[1].valid := false;
      if choice > 0 then
        w := chosen_word(choice);
        history[1].valid := true;
        history[1].bank := bank_of(w);
        issue_register.valid := true;
        issue_register.word := w;
        issue_register.replayed := false;
        issue_register.mismatched := false;
        if choice <= WORD_COUNT then
          issue_register.kind := UPDATE;
          issue_register.first := (issued[w] = 0);
          issued[w] := issued[w] + 1;
          issue_register.index := issued[w];
        else
          issue_register.kind := DRAIN;
          issue_register.index := issued[w];
          issued[w] := 0;
          written[w] := 0;
        end;
      end;
    end;

    pipe := next;
    hold := hold_next;
    if !hold then
      hold_cycles := 0;
    elsif hold_cycles = HOLD_LIMIT then
      error "hold does not end";
    else
      hold_cycles := hold_cycles + 1;
    end;
  end;
end;

-- PROPERTIES
invariant "no drain enters the pipeline during a replay"
  !(pipe[1].valid & pipe[1].kind = DRAIN & (replay_count > 0 | exists k : stage_t do k >= 2 & k <= 7 & is_update(pipe[k]) & pipe[k].replayed end));

invariant "every issued update is written or in flight exactly once"
  forall w : word_t do in_flight(w) = issued[w] - written[w] end;
