-- ----------------------------------------------------------------------------
-- history_pipeline.m : history read, bypass, merge and write-back
-- ----------------------------------------------------------------------------

-- Scaled sizes: an epoch of 4 cycles for 2^14, 4-bit fields for 16 bits, and
-- limits of 2 (tRCD) and 3 (tRC), which stay below one epoch as in the design.
-- Every stored time is kept as its age against the current cycle, which is
-- the same arithmetic as the design's modulo difference.

const
  BANKS   : 2;
  EPOCH   : 4;
  FIELD   : 16;
  EXPIRED : 3;
  T_RCD   : 2;
  T_RC    : 3;

type
  bank_t  : scalarset(BANKS);
  age_t   : 0..FIELD-1;
  count_t : 0..EXPIRED;
  phase_t : 0..EPOCH-1;
  truth_t : 0..EPOCH;
  op_t    : enum { ACT, RD };
  source_t: enum { FROM_C2, FROM_C3, FROM_MACRO };

  -- truth is a ghost: the true distance from the command to the bank's last
  -- ACT, with EPOCH meaning at least one epoch or no ACT since reset.
  command_r : record
    valid : boolean;
    op    : op_t;
    bank  : bank_t;
    truth : truth_t;
  end;

  entry_r : record
    valid : boolean;
    bank  : bank_t;
    act   : age_t;
  end;

var
  macro      : array[bank_t] of age_t;
  count      : array[bank_t] of count_t;
  phase      : phase_t;
  c0         : command_r;
  c1         : command_r;
  read_data  : age_t;
  c2         : entry_r;
  c3         : entry_r;
  last_act   : array[bank_t] of truth_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function Older(age: age_t): age_t;
begin
  return (age + 1) % FIELD;
end;

function Limit(op: op_t): age_t;
begin
  if op = ACT then
    return T_RC;
  endif;
  return T_RCD;
end;

-- ============================================================================
-- One mc_clk edge with a new command at the port
-- ============================================================================

procedure Edge(take: boolean; op: op_t; b: bank_t);
var
  source   : source_t;
  field    : age_t;
  expired  : boolean;
  distance : age_t;
  merged   : entry_r;
  write    : boolean;
  tick     : boolean;
begin
  undefine merged;
  merged.valid := false;

  -- C1 cycle: bypass, check and merge
  if c1.valid then
    if c2.valid & c2.bank = c1.bank then
      source := FROM_C2;
      field  := c2.act;
    elsif c3.valid & c3.bank = c1.bank then
      source := FROM_C3;
      field  := c3.act;
    else
      source := FROM_MACRO;
      if count[c1.bank] != EXPIRED then
        assert !isundefined(read_data) "check reads a history word never written";
        field := read_data;
      endif;
    endif;

    -- A bypassed word was written back a cycle or two ago, so it counts as
    -- age 0 whatever the bank's count still shows.
    expired := source = FROM_MACRO & count[c1.bank] = EXPIRED;

    -- field ages are taken at this cycle, and the command is one cycle old
    if !expired then
      distance := (field + FIELD - 1) % FIELD;
      if c1.truth < EPOCH then
        assert distance = c1.truth "check sees the wrong ACT time";
      else
        assert distance >= EPOCH "an old ACT time aliases into the check range";
      endif;
    else
      assert c1.truth = EPOCH "an expired bank hides a recent ACT";
    endif;

    -- merge
    merged.valid := true;
    merged.bank  := c1.bank;
    if c1.op = ACT then
      merged.act := 1;
    elsif expired | distance > EPOCH then
      merged.act := EPOCH + 1;
    else
      merged.act := field;
    endif;
  endif;

  -- edge: macro write from C2, read of the C0 address, epoch count
  write := c2.valid;
  tick  := phase = EPOCH - 1;
  undefine read_data;
  if c0.valid then
    if !isundefined(macro[c0.bank]) then
      read_data := macro[c0.bank];
    endif;
  endif;
  if write then
    macro[c2.bank] := c2.act;
  endif;
  -- The count restarts at the edge that registers the merged word in C2, a
  -- cycle before the macro write, and at 1 when an epoch boundary falls on
  -- that edge. Restarting at the write itself lets a field reach 2^16 + 2
  -- cycles before its bank expires.
  for x: bank_t do
    if merged.valid & merged.bank = x then
      if tick then
        count[x] := 1;
      else
        count[x] := 0;
      endif;
    elsif tick & count[x] < EXPIRED then
      count[x] := count[x] + 1;
    endif;
    -- An expired word is never read again, so its value is dropped.
    if count[x] = EXPIRED then
      undefine macro[x];
    endif;
  endfor;
  phase := (phase + 1) % EPOCH;

  -- reference distances, counted at the new command's own cycle
  for x: bank_t do
    if last_act[x] < EPOCH then
      last_act[x] := last_act[x] + 1;
    endif;
  endfor;

  -- pipeline registers
  c3 := c2;
  c2 := merged;
  c1 := c0;
  undefine c0;
  c0.valid := false;
  if take then
    c0.valid := true;
    c0.op    := op;
    c0.bank  := b;
    c0.truth := last_act[b];
  endif;

  -- ages move on by one cycle
  for x: bank_t do
    if !isundefined(macro[x]) then
      macro[x] := Older(macro[x]);
    endif;
  endfor;
  if !isundefined(read_data) then
    read_data := Older(read_data);
  endif;
  if c2.valid then
    c2.act := Older(c2.act);
  else
    undefine c2;
    c2.valid := false;
  endif;
  if c3.valid then
    c3.act := Older(c3.act);
  else
    undefine c3;
    c3.valid := false;
  endif;
  if !c1.valid then
    undefine c1;
    c1.valid := false;
  endif;

  if take & op = ACT then
    last_act[b] := 0;
  endif;
end;

-- ============================================================================
-- Rules
-- ============================================================================

startstate
begin
  for x: bank_t do
    undefine macro[x];
    count[x]    := EXPIRED;
    last_act[x] := EPOCH;
  endfor;
  phase := 0;
  undefine c0;
  c0.valid := false;
  undefine c1;
  c1.valid := false;
  undefine read_data;
  undefine c2;
  c2.valid := false;
  undefine c3;
  c3.valid := false;
end;

ruleset op: op_t; b: bank_t do
  rule "command"
    true
  ==>
  begin
    Edge(true, op, b);
  end;
end;

ruleset b: bank_t do
  rule "no command"
    true
  ==>
  begin
    Edge(false, ACT, b);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function Idle(x: bank_t): boolean;
begin
  return !(c0.valid & c0.bank = x) & !(c1.valid & c1.bank = x) &
         !(c2.valid & c2.bank = x) & !(c3.valid & c3.bank = x);
end;

-- Once its commands have left the pipeline, a bank's word holds its last
-- ACT, so no write-back was lost or overtaken. Old words are covered by the
-- check itself, which is where an alias would do harm.
invariant "macro word holds the last update"
  forall x: bank_t do
    (Idle(x) & last_act[x] < EPOCH) ->
      (count[x] != EXPIRED & !isundefined(macro[x]) & macro[x] = last_act[x])
  endforall;
