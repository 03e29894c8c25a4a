-- ----------------------------------------------------------------------------
-- record_stream.m : trace record stream from encoder to decoder
-- ----------------------------------------------------------------------------

-- The decoder reads each record as it enters the window. It never acts back
-- on the encoder, so reading at entry gives it the same sequence as reading at
-- the stream port, and only the window occupancy is kept to time the drops
-- and the SYNC positions.

const
  BANKS  : 2;
  ROWS   : 2;
  WINDOW : 2;

type
  bank_t  : scalarset(BANKS);
  row_t   : scalarset(ROWS);
  state_t : enum { UNKNOWN, CLOSED, OPEN };
  op_t    : enum { ACT, RD, RDA, PREPB, PREAB };
  kind_t  : enum { CMD, ERR, SYNC };

  -- Encoder bank state. gap is a ghost flag: a record naming the bank was
  -- lost after the last record of the bank that entered the window.
  bank_r : record
    state    : state_t;
    row      : row_t;
    accessed : boolean;
    row_sent : boolean;
    full     : boolean;
    pend_pre : boolean;
    pend_act : boolean;
    gap      : boolean;
  end;

  -- Record as the decoder sees it, with the ghost fields was_state and gap
  item_t : record
    kind        : kind_t;
    op          : op_t;
    bank        : bank_t;
    pend_pre    : boolean;
    pend_act    : boolean;
    has_row     : boolean;
    row         : row_t;
    row_unknown : boolean;
    state_error : boolean;
    reset       : boolean;
    loss        : boolean;
    policy      : boolean;
    flush       : boolean;
    closed_page : boolean;
    enable      : boolean;
    group_act   : array[bank_t] of boolean;
    gap         : boolean;
    was_state   : state_t;
  end;

  -- Decoder view of a bank. row is undefined until a record carries it.
  -- group marks a PREab record since the bank's own last record, with the
  -- state before it and the pending ACT that it carried. tracked marks a
  -- record of the bank since the last SYNC that made the decoder forget.
  view_r : record
    state     : state_t;
    row       : row_t;
    group     : boolean;
    before    : state_t;
    first_act : boolean;
    tracked   : boolean;
  end;

var
  bank         : array[bank_t] of bank_r;
  closed_page  : boolean;
  enable       : boolean;
  loss         : boolean;
  flush        : boolean;
  window_count : 0..WINDOW;
  sync_wait    : boolean;
  sync_ahead   : 0..WINDOW;
  view         : array[bank_t] of view_r;
  view_enable  : boolean;

-- ============================================================================
-- Decoder
-- ============================================================================

procedure Forget();
begin
  for b: bank_t do
    view[b].state   := UNKNOWN;
    view[b].group   := false;
    view[b].tracked := false;
    undefine view[b].row;
    undefine view[b].before;
    undefine view[b].first_act;
  endfor;
end;

procedure DecodeBank(it: item_t);
var
  b : bank_t;
  s : state_t;
begin
  b := it.bank;

  -- no silent loss
  assert !(it.gap & view[b].tracked) "a record of a bank is missing without a loss SYNC";
  view[b].tracked := true;

  -- pending predicted commands
  if view[b].group then
    -- the PRE came before the first PREab record, the ACT after the last
    s := view[b].before;
    if s != UNKNOWN then
      if it.pend_pre then
        assert s = OPEN "predicted PRE of a bank that the decoder held closed";
        s := CLOSED;
      endif;
      if view[b].first_act then
        assert s = CLOSED "ACT on a PREab record of a bank that the decoder held open";
      endif;
    endif;
    if it.pend_act then
      assert !isundefined(view[b].row) "predicted ACT to a row that the decoder never received";
      view[b].state := OPEN;
    endif;
  elsif view[b].state != UNKNOWN then
    if it.pend_pre then
      assert view[b].state = OPEN "predicted PRE of a bank that the decoder holds closed";
      view[b].state := CLOSED;
    endif;
    if it.pend_act then
      assert view[b].state = CLOSED "predicted ACT of a bank that the decoder holds open";
      assert !isundefined(view[b].row) "predicted ACT to a row that the decoder never received";
      view[b].state := OPEN;
    endif;
  endif;
  view[b].group := false;
  undefine view[b].before;
  undefine view[b].first_act;

  -- expected state
  if view[b].state != UNKNOWN then
    assert view[b].state = it.was_state "decoder bank state differs from the encoder";
    switch it.op
    case ACT:
      assert it.state_error = (view[b].state = OPEN) "ACT record against the decoder state";
    case RD, RDA:
      assert it.state_error = (view[b].state = CLOSED) "column record against the decoder state";
      assert !it.row_unknown "row unknown mark on a bank that the decoder holds";
      if it.has_row then
        assert view[b].row = it.row "column record row differs from the decoder";
      endif;
    case PREPB:
      assert !it.state_error "PRE record with a state error";
    endswitch;
  elsif it.op = RD | it.op = RDA then
    if it.has_row then
      view[b].state := OPEN;
      view[b].row   := it.row;
    elsif it.state_error then
      view[b].state := CLOSED;
    else
      assert it.row_unknown "column record without its row to a bank that the decoder does not hold";
    endif;
  endif;

  -- command
  switch it.op
  case ACT:
    view[b].state := OPEN;
    view[b].row   := it.row;
  case RDA, PREPB:
    view[b].state := CLOSED;
  endswitch;
end;

procedure DecodeGroup(it: item_t);
begin
  for c: bank_t do
    if it.group_act[c] & view[c].state != UNKNOWN then
      assert !isundefined(view[c].row) "predicted ACT to a row that the decoder never received";
    endif;
    if !view[c].group then
      view[c].group     := true;
      view[c].before    := view[c].state;
      view[c].first_act := it.group_act[c];
    endif;
    view[c].state := CLOSED;
  endfor;
end;

-- Records behind a merged SYNC may come from before its last policy write,
-- so every reason but idle makes the decoder forget.
procedure Decode(it: item_t);
begin
  if it.kind = SYNC then
    if it.reset | it.loss | it.flush | it.policy then
      Forget();
    endif;
    view_enable := it.enable;
  elsif !view_enable then
    -- a rank that the newest policy word disables teaches nothing
  elsif it.op = PREAB then
    DecodeGroup(it);
  else
    DecodeBank(it);
  endif;
end;

-- A pending PRE that waits after a PREab record was set before it, so it no
-- longer moves the decoder's state.
function Agrees(b: bank_t): boolean;
var
  s : state_t;
begin
  s := view[b].state;
  if s = UNKNOWN then
    return true;
  endif;
  if view[b].group then
    if bank[b].pend_act then
      s := OPEN;
    endif;
  else
    if bank[b].pend_pre then
      if s != OPEN then
        return false;
      endif;
      s := CLOSED;
    endif;
    if bank[b].pend_act then
      if s != CLOSED then
        return false;
      endif;
      s := OPEN;
    endif;
  endif;
  if s != bank[b].state then
    return false;
  endif;
  if isundefined(view[b].row) then
    return s != OPEN;
  endif;
  return !isundefined(bank[b].row) & view[b].row = bank[b].row;
end;

-- ============================================================================
-- Encoder
-- ============================================================================

procedure Lose(it: item_t);
begin
  if it.op = PREAB then
    for c: bank_t do
      bank[c].gap := true;
    endfor;
  else
    bank[it.bank].gap := true;
  endif;
end;

procedure Enter(it: item_t);
var
  entry : item_t;
begin
  if !loss & window_count = WINDOW then
    loss := true;
  endif;
  if loss then
    Lose(it);
    return;
  endif;
  entry := it;
  if it.op != PREAB then
    entry.gap := bank[it.bank].gap;
    bank[it.bank].gap := false;
  endif;
  window_count := window_count + 1;
  Decode(entry);
end;

-- A SYNC goes behind every record in the window. A new one merges into a
-- waiting SYNC and keeps its place. The waiting SYNC has already made the
-- decoder forget, and the records behind it were handled after an earlier
-- policy write, so only a newer word that disables the rank changes what the
-- decoder holds.
procedure PostSync(reset: boolean; lost: boolean; policy: boolean; flushed: boolean);
var
  it : item_t;
begin
  if sync_wait then
    view_enable := enable;
    if !enable then
      Forget();
    endif;
    return;
  endif;
  undefine it;
  it.kind        := SYNC;
  it.reset       := reset;
  it.loss        := lost;
  it.policy      := policy;
  it.flush       := flushed;
  it.closed_page := closed_page;
  it.enable      := enable;
  sync_wait      := true;
  sync_ahead     := window_count;
  Decode(it);
end;

procedure Resync(keep_pending: boolean);
begin
  for b: bank_t do
    bank[b].full     := true;
    bank[b].row_sent := false;
    if !keep_pending then
      bank[b].pend_pre := false;
      bank[b].pend_act := false;
    endif;
  endfor;
end;

function Predicted(op: op_t; b: bank_t; r: row_t): boolean;
begin
  if !enable | bank[b].state = UNKNOWN | bank[b].full then
    return false;
  endif;
  if op = ACT & bank[b].state = CLOSED & bank[b].row_sent then
    return bank[b].row = r;
  endif;
  return op = PREPB & closed_page & bank[b].state = OPEN & bank[b].accessed;
end;

procedure Command(op: op_t; b: bank_t; r: row_t; late: boolean);
var
  it        : item_t;
  bad_state : boolean;
begin
  -- state rule
  bad_state := (op = ACT & bank[b].state = OPEN) |
               ((op = RD | op = RDA) & bank[b].state = CLOSED);

  -- filter, prediction or record
  if !enable then
    if op = ACT then
      bank[b].row_sent := false;
    endif;
  elsif !bad_state & !late & Predicted(op, b, r) then
    if op = ACT then
      assert !bank[b].pend_act "two predicted ACTs of one bank between its records";
      bank[b].pend_act := true;
    else
      assert !bank[b].pend_pre "two predicted PREs of one bank between its records";
      bank[b].pend_pre := true;
    endif;
  else
    undefine it;
    if bad_state | late then
      it.kind := ERR;
    else
      it.kind := CMD;
    endif;
    it.op          := op;
    it.bank        := b;
    it.state_error := bad_state;
    it.has_row     := false;
    it.row_unknown := false;
    it.pend_pre    := false;
    it.pend_act    := false;
    if op = PREAB then
      for c: bank_t do
        it.group_act[c]  := bank[c].pend_act;
        bank[c].pend_act := false;
      endfor;
    else
      it.pend_pre := bank[b].pend_pre;
      it.pend_act := bank[b].pend_act;
      bank[b].pend_pre := false;
      bank[b].pend_act := false;
      if op = ACT then
        it.has_row := true;
        it.row     := r;
      elsif op = RD | op = RDA then
        if bank[b].full & bank[b].state = OPEN then
          it.has_row := true;
          it.row     := bank[b].row;
        endif;
        it.row_unknown := bank[b].state = UNKNOWN;
      endif;
      if it.has_row then
        bank[b].row_sent := true;
      endif;
      bank[b].full := false;
      it.was_state := bank[b].state;
    endif;
    Enter(it);
  endif;

  -- bank state update
  switch op
  case ACT:
    bank[b].state    := OPEN;
    bank[b].row      := r;
    bank[b].accessed := false;
  case RD:
    if bank[b].state = OPEN then
      bank[b].accessed := true;
    endif;
  case RDA, PREPB:
    bank[b].state    := CLOSED;
    bank[b].accessed := false;
  case PREAB:
    for c: bank_t do
      bank[c].state    := CLOSED;
      bank[c].accessed := false;
    endfor;
  endswitch;
end;

procedure McReset();
begin
  for b: bank_t do
    bank[b].state    := UNKNOWN;
    bank[b].accessed := false;
    bank[b].row_sent := false;
    bank[b].full     := true;
    bank[b].pend_pre := false;
    bank[b].pend_act := false;
    bank[b].gap      := false;
    undefine bank[b].row;
  endfor;
  closed_page  := false;
  enable       := true;
  loss         := false;
  flush        := false;
  window_count := 0;
  sync_wait    := false;
  PostSync(true, false, false, false);
end;

-- ============================================================================
-- Rules
-- ============================================================================

startstate
begin
  view_enable := true;
  McReset();
end;

ruleset op: op_t; b: bank_t; r: row_t; late: boolean do
  rule "command"
    true
  ==>
  begin
    Command(op, b, r, late);
  end;
end;

ruleset page: boolean; on: boolean do
  rule "policy write"
    true
  ==>
  begin
    closed_page := page;
    enable      := on;
    Resync(true);
    PostSync(false, false, true, false);
  end;
end;

rule "window to stream"
  sync_wait | window_count > 0
==>
begin
  if sync_wait & sync_ahead = 0 then
    sync_wait := false;
  else
    window_count := window_count - 1;
    if sync_wait then
      sync_ahead := sync_ahead - 1;
    endif;
  endif;
end;

rule "resynchronize after loss"
  loss & window_count = 0 & !sync_wait
==>
begin
  Resync(false);
  loss := false;
  PostSync(false, true, false, flush);
  flush := false;
end;

rule "mc reset"
  true
==>
begin
  McReset();
end;

-- Records already read by the decoder are flushed too. The flush SYNC makes
-- the decoder forget every bank, so reading them early changes nothing.
rule "trc reset"
  true
==>
begin
  for b: bank_t do
    bank[b].gap := true;
  endfor;
  window_count := 0;
  sync_wait    := false;
  loss         := true;
  flush        := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "decoder holds the encoder bank state outside a loss"
  !loss -> forall b: bank_t do Agrees(b) endforall;

liveness "stream drains"
  window_count = 0 & !sync_wait & !loss;
