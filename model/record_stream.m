-- ----------------------------------------------------------------------------
-- record_stream.m : trace record stream from encoder to decoder
-- ----------------------------------------------------------------------------

const
  BANKS  : 2;
  ROWS   : 2;
  WINDOW : 2;
  LINK   : 1;

type
  bank_t  : scalarset(BANKS);
  row_t   : scalarset(ROWS);
  state_t : enum { UNKNOWN, CLOSED, OPEN };
  op_t    : enum { ACT, RD, RDA, PREPB, PREAB };
  kind_t  : enum { CMD, ERR, SYNC };

  -- Encoder bank state. gap is a ghost flag: a record of the bank has been
  -- lost since the last one that entered the window.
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

  -- A record or SYNC. was_state and gap are ghost fields that the
  -- decoder only compares against.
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
    gap         : boolean;
    was_state   : state_t;
  end;

  -- Decoder view of a bank. row is undefined until a record carries it,
  -- and tracked says that a record of the bank came after the last SYNC
  -- that reported a loss.
  view_r : record
    state   : state_t;
    row     : row_t;
    group   : boolean;
    tracked : boolean;
  end;

var
  bank         : array[bank_t] of bank_r;
  closed_page  : boolean;
  enable       : boolean;
  loss         : boolean;
  flush        : boolean;
  window       : array[0..WINDOW-1] of item_t;
  window_count : 0..WINDOW;
  sync         : item_t;
  sync_wait    : boolean;
  sync_ahead   : 0..WINDOW;
  link         : array[0..LINK-1] of item_t;
  link_count   : 0..LINK;
  view         : array[bank_t] of view_r;
  view_enable  : boolean;

-- ============================================================================
-- Encoder
-- ============================================================================

procedure Lose(it: item_t);
begin
  if it.kind = SYNC then
    return;
  endif;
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
  window[window_count] := entry;
  window_count := window_count + 1;
end;

procedure LoseWindow();
begin
  for i: 0..WINDOW-1 do
    if i < window_count then
      Lose(window[i]);
    endif;
  endfor;
  undefine window;
  window_count := 0;
end;

procedure PostSync(reset: boolean; lost: boolean; policy: boolean; flushed: boolean);
begin
  if sync_wait then
    sync.reset  := sync.reset | reset;
    sync.loss   := sync.loss | lost;
    sync.policy := sync.policy | policy;
    sync.flush  := sync.flush | flushed;
  else
    undefine sync;
    sync.kind   := SYNC;
    sync.reset  := reset;
    sync.loss   := lost;
    sync.policy := policy;
    sync.flush  := flushed;
    sync_wait   := true;
    sync_ahead  := window_count;
  endif;
  sync.closed_page := closed_page;
  sync.enable      := enable;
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

  -- record, prediction or filter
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
    if op = PREAB then
      it.pend_pre := false;
      it.pend_act := false;
      for c: bank_t do
        bank[c].full := true;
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

-- ============================================================================
-- Decoder
-- ============================================================================

procedure Forget();
begin
  for b: bank_t do
    view[b].state := UNKNOWN;
    view[b].group := false;
    view[b].tracked := false;
    undefine view[b].row;
  endfor;
end;

procedure DecodeBank(it: item_t);
var
  b : bank_t;
begin
  b := it.bank;

  -- no silent loss
  assert !(it.gap & view[b].tracked) "a record of a bank is missing without a loss SYNC";
  view[b].tracked := true;

  -- pending predicted commands
  if view[b].state != UNKNOWN & !view[b].group then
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

procedure Decode(it: item_t);
begin
  if it.kind = SYNC then
    if it.reset | it.loss | it.flush | (it.policy & it.enable != view_enable) then
      Forget();
    endif;
    view_enable := it.enable;
  elsif it.op = PREAB then
    assert view_enable "record of a disabled rank";
    for c: bank_t do
      view[c].state := CLOSED;
      view[c].group := true;
    endfor;
  else
    assert view_enable "record of a disabled rank";
    DecodeBank(it);
  endif;
end;

function Agrees(b: bank_t): boolean;
var
  s : state_t;
begin
  s := view[b].state;
  if s = UNKNOWN then
    return true;
  endif;
  if !view[b].group then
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
-- Start and rules
-- ============================================================================

procedure McReset();
begin
  for b: bank_t do
    bank[b].state    := UNKNOWN;
    bank[b].accessed := false;
    bank[b].row_sent := false;
    bank[b].full     := true;
    bank[b].pend_pre := false;
    bank[b].pend_act := false;
    undefine bank[b].row;
  endfor;
  closed_page := false;
  enable      := true;
  loss        := false;
  flush       := false;
  LoseWindow();
  sync_wait    := false;
  PostSync(true, false, false, false);
end;

startstate
begin
  for b: bank_t do
    bank[b].gap := false;
  endfor;
  undefine window;
  window_count := 0;
  undefine link;
  link_count := 0;
  McReset();
  Forget();
  view_enable := true;
end;

ruleset op: op_t; b: bank_t; r: row_t; late: boolean do
  rule "command"
    (op = ACT | op = PREPB | !late)
  ==>
  begin
    Command(op, b, r, late);
  end;
end;

ruleset page: boolean; on: boolean do
  rule "policy write"
    !sync_wait
  ==>
  begin
    closed_page := page;
    enable      := on;
    Resync(true);
    PostSync(false, false, true, false);
  end;
end;

rule "window to stream"
  link_count < LINK & (sync_wait | window_count > 0)
==>
begin
  if sync_wait & sync_ahead = 0 then
    link[link_count] := sync;
    sync_wait := false;
    undefine sync;
  else
    link[link_count] := window[0];
    for i: 0..WINDOW-1 do
      if i < WINDOW-1 then
        window[i] := window[i+1];
      endif;
    endfor;
    undefine window[WINDOW-1];
    window_count := window_count - 1;
    if sync_wait then
      sync_ahead := sync_ahead - 1;
    endif;
  endif;
  link_count := link_count + 1;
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

rule "decode"
  link_count > 0
==>
var
  it : item_t;
begin
  it := link[0];
  for i: 0..LINK-1 do
    if i < LINK-1 then
      link[i] := link[i+1];
    endif;
  endfor;
  undefine link[LINK-1];
  link_count := link_count - 1;
  Decode(it);
end;

rule "mc reset"
  true
==>
begin
  McReset();
end;

rule "trc reset"
  true
==>
begin
  for i: 0..LINK-1 do
    if i < link_count then
      Lose(link[i]);
    endif;
  endfor;
  undefine link;
  link_count := 0;
  LoseWindow();
  undefine sync;
  sync_wait := false;
  loss      := true;
  flush     := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "decoder holds the encoder bank state once the stream drains"
  (window_count = 0 & link_count = 0 & !sync_wait & !loss) ->
  forall b: bank_t do Agrees(b) endforall;

liveness "stream drains"
  window_count = 0 & link_count = 0 & !sync_wait & !loss;
