// ----------------------------------------------------------------------------
// dte_reference_pkg.sv : encoder reference model and trace decoder
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
package dte_reference_pkg;
  import dte_pkg::*;

  // ==========================================================================
  // Constants and failure reporting
  // ==========================================================================
  localparam longint NEVER      = -(longint'(1) <<< 40);
  localparam longint CHECK_SPAN = longint'(1) <<< 14;
  localparam longint IDLE_SPAN  = longint'(1) <<< 16;
  localparam longint LATER      = longint'(1) <<< 60;

  // SYNC reasons, as bits 8:4 of the header
  localparam int REASON_FLUSH  = 0;
  localparam int REASON_IDLE   = 1;
  localparam int REASON_POLICY = 2;
  localparam int REASON_LOSS   = 3;
  localparam int REASON_RESET  = 4;

  localparam bit [15:0] POLICY_RESET = 16'h00F6;

  // What ends the hold of a merged SYNC
  localparam int HOLD_OPEN  = 0;
  localparam int HOLD_FULL  = 1;
  localparam int HOLD_SYNC  = 2;
  localparam int HOLD_FLUSH = 3;
  localparam int HOLD_END   = 4;

  localparam byte OUTCOME_PENDING   = -1;
  localparam byte OUTCOME_FILTERED  = 0;
  localparam byte OUTCOME_PREDICTED = 1;
  localparam byte OUTCOME_RECORDED  = 2;

  int unsigned failures    = 0;
  int unsigned print_limit = 60;
  bit          verbose     = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= print_limit) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    if (verbose) $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit is_column(bit [3:0] op);
    return op == OP_RD || op == OP_RDA || op == OP_WR || op == OP_WRA;
  endfunction

  function automatic bit is_single(bit [3:0] op);
    return op <= OP_PREPB;
  endfunction

  function automatic bit is_multi(bit [3:0] op);
    return op == OP_PRESB || op == OP_PREAB || op == OP_REFAB || op == OP_REFSB;
  endfunction

  // PREab and REFab records leave the refresh count for the next record of the rank
  function automatic bit carries_count(bit [3:0] op);
    return op != OP_PREAB && op != OP_REFAB;
  endfunction

  // Bank k of a multi-bank command: bank group k of the index, or {bg, bank} = k of the rank
  function automatic int named_bank(bit [3:0] op, bit rank, bit [1:0] index, int k);
    if (op == OP_PRESB || op == OP_REFSB) return {rank, 3'(k), index};
    return {rank, 5'(k)};
  endfunction

  function automatic int named_count(bit [3:0] op);
    return (op == OP_PRESB || op == OP_REFSB) ? 8 : 32;
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_ACT:   return "ACT";
      OP_RD:    return "RD";
      OP_RDA:   return "RDA";
      OP_WR:    return "WR";
      OP_WRA:   return "WRA";
      OP_PREPB: return "PREpb";
      OP_PRESB: return "PREsb";
      OP_PREAB: return "PREab";
      OP_REFAB: return "REFab";
      OP_REFSB: return "REFsb";
      default:  return $sformatf("OP%0d", op);
    endcase
  endfunction

  // ==========================================================================
  // Commands and records
  // ==========================================================================
  typedef struct packed {
    longint     ts;
    bit         sub;
    bit [3:0]   op;
    bit         rank;
    bit [2:0]   bg;
    bit [1:0]   index;
    bit [17:0]  row;
    bit [10:0]  col;
    bit [15:0]  violations;
    bit         known;
    bit         open;
    bit         accessed;
    bit [17:0]  stored_row;
  } command_entry_t;

  typedef struct packed {
    bit [3:0]   kind;
    longint     ts;
    longint     delta;
    bit         sub;
    bit [3:0]   op;
    bit [5:0]   bank;
    bit         rank;
    bit         pend_pre;
    bit         pend_act;
    bit         has_long;
    bit         has_row;
    bit         has_col;
    bit         has_refresh;
    bit [17:0]  row;
    bit [10:0]  col;
    bit         row_unknown;
    bit         refresh_kind;
    bit [7:0]   refresh_count;
    bit [31:0]  pending_acts;
    bit [15:0]  violations;
    bit [4:0]   reasons;
    bit [15:0]  policy;
    bit [15:0]  dropped;
  } trace_record_t;

  function automatic command_t make_command(bit [3:0] op, bit rank, bit [2:0] bg, bit [1:0] index,
                                            bit [17:0] row = 0, bit [10:0] col = 0);
    command_t c;
    c.op   = op;
    c.rank = rank;
    c.bg   = bg;
    c.bank = index;
    c.row  = row;
    c.col  = col;
    return c;
  endfunction

  function automatic string record_text(trace_record_t r);
    string text;
    case (r.kind)
      REC_SYNC: return $sformatf("SYNC time=%0d reasons=%05b policy=0x%04h dropped=%0d",
                                 r.ts, r.reasons, r.policy, r.dropped);
      REC_REFCNT: return $sformatf("REFCNT ts=%0d s%0d rank=%0d kind=%0d count=%0d",
                                   r.ts, r.sub, r.rank, r.refresh_kind, r.refresh_count);
      default: ;
    endcase
    text = $sformatf("%s ts=%0d s%0d %s bank=0x%02h pre=%0d act=%0d",
                     r.kind == REC_ERR ? "ERR" : (r.kind == REC_CMD ? "CMD" : "TYPE?"),
                     r.ts, r.sub, op_name(r.op), r.bank, r.pend_pre, r.pend_act);
    if (r.has_row)     text = {text, $sformatf(" row=0x%05h", r.row)};
    if (r.has_col)     text = {text, $sformatf(" col=0x%03h", r.col)};
    if (r.row_unknown) text = {text, " row-unknown"};
    if (r.has_refresh) text = {text, $sformatf(" ref=%0d/%0d", r.refresh_kind, r.refresh_count)};
    if (is_multi(r.op)) text = {text, $sformatf(" acts=0x%08h", r.pending_acts)};
    if (r.kind == REC_ERR) text = {text, $sformatf(" viol=0x%04h", r.violations)};
    return text;
  endfunction

  function automatic string command_text(command_entry_t c);
    return $sformatf("ts=%0d s%0d %s rank=%0d bg=%0d bank=%0d row=0x%05h col=0x%03h viol=0x%04h",
                     c.ts, c.sub, op_name(c.op), c.rank, c.bg, c.index, c.row, c.col, c.violations);
  endfunction

  // Fields that the reference fixes for each record kind
  function automatic bit same_record(trace_record_t a, trace_record_t b);
    if (a.kind != b.kind || a.ts != b.ts || a.sub != b.sub) return 0;
    if (a.kind == REC_REFCNT)
      return a.rank == b.rank && a.refresh_kind == b.refresh_kind && a.refresh_count == b.refresh_count;
    if (a.op != b.op || a.bank != b.bank || a.pend_pre != b.pend_pre || a.pend_act != b.pend_act) return 0;
    if (a.has_row != b.has_row || a.has_col != b.has_col || a.has_refresh != b.has_refresh) return 0;
    if (a.has_row && a.row != b.row) return 0;
    if (a.has_col && a.col != b.col) return 0;
    if (a.row_unknown != b.row_unknown) return 0;
    if (a.has_refresh && (a.refresh_kind != b.refresh_kind || a.refresh_count != b.refresh_count)) return 0;
    if (is_multi(a.op) && a.pending_acts != b.pending_acts) return 0;
    if (a.kind == REC_ERR && a.violations != b.violations) return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Bank state and legality rules
  // ==========================================================================
  class dram_model;
    timing_t   timing;

    bit        known       [2][64];
    bit        open        [2][64];
    bit        accessed    [2][64];
    bit [17:0] row         [2][64];

    longint    bank_act    [2][64];
    longint    bank_pre    [2][64];
    longint    bank_rd     [2][64];
    longint    bank_wr     [2][64];

    longint    group_act   [2][2][8];
    longint    group_col   [2][2][8];
    longint    group_wr    [2][2][8];
    longint    recent_act  [2][2][4];

    longint    index_act   [2][2][4];
    longint    index_rd    [2][2][4];
    longint    index_wr    [2][2][4];
    longint    index_presb [2][2][4];
    longint    index_pre   [2][2][4];
    longint    index_refsb [2][2][4];

    longint    rank_act    [2][2];
    longint    rank_rd     [2][2];
    longint    rank_wr     [2][2];
    longint    rank_preab  [2][2];
    longint    rank_pre    [2][2];
    longint    rank_refab  [2][2];

    function new();
      timing = TIMING_RESET;
      clear();
    endfunction

    function void clear();
      foreach (known[s, b]) begin
        known[s][b]    = 0;
        open[s][b]     = 0;
        accessed[s][b] = 0;
        row[s][b]      = 0;
        bank_act[s][b] = NEVER;
        bank_pre[s][b] = NEVER;
        bank_rd[s][b]  = NEVER;
        bank_wr[s][b]  = NEVER;
      end
      foreach (group_act[s, r, g]) begin
        group_act[s][r][g] = NEVER;
        group_col[s][r][g] = NEVER;
        group_wr[s][r][g]  = NEVER;
      end
      foreach (index_act[s, r, i]) begin
        recent_act[s][r][i]  = NEVER;
        index_act[s][r][i]   = NEVER;
        index_rd[s][r][i]    = NEVER;
        index_wr[s][r][i]    = NEVER;
        index_presb[s][r][i] = NEVER;
        index_pre[s][r][i]   = NEVER;
        index_refsb[s][r][i] = NEVER;
      end
      foreach (rank_act[s, r]) begin
        rank_act[s][r]   = NEVER;
        rank_rd[s][r]    = NEVER;
        rank_wr[s][r]    = NEVER;
        rank_preab[s][r] = NEVER;
        rank_pre[s][r]   = NEVER;
        rank_refab[s][r] = NEVER;
      end
    endfunction

    static function bit near(longint earlier, longint now, logic [PARAM_BITS-1:0] limit);
      longint distance;
      distance = now - earlier;
      return distance < CHECK_SPAN && distance < longint'(limit);
    endfunction

    // A refresh stamp stays valid while fewer than three multiples of 2^14 lie
    // among the cycle counts from stamp + 2 to now + 1
    static function bit refresh_valid(longint stamp, longint now);
      if (stamp == NEVER) return 0;
      return (now + 1) / CHECK_SPAN - (stamp + 1) / CHECK_SPAN < 3;
    endfunction

    // Index overdue when neither valid stamp is near and one of them is late
    function bit refresh_overdue(bit sub, bit rank, bit [1:0] index, longint now);
      longint stamps [2];
      bit     near_any;
      bit     late_any;
      stamps[0] = rank_refab[sub][rank];
      stamps[1] = index_refsb[sub][rank][index];
      near_any  = 0;
      late_any  = 0;
      foreach (stamps[k]) begin
        if (!refresh_valid(stamps[k], now)) continue;
        if (now - stamps[k] <= longint'(timing.t_refi_max)) near_any = 1;
        else late_any = 1;
      end
      return !near_any && late_any;
    endfunction

    function bit [15:0] check(bit sub, bit [3:0] op, bit rank, bit [2:0] bg, bit [1:0] index, longint now);
      bit [15:0] v;
      int        b;
      bit        kn;
      v  = 0;
      b  = {rank, bg, index};
      kn = known[sub][b];
      case (op)
        OP_ACT: begin
          if (kn && open[sub][b]) v[V_STATE] = 1;
          if ((kn && near(bank_pre[sub][b], now, timing.t_rp)) ||
              near(index_presb[sub][rank][index], now, timing.t_rp) ||
              near(rank_preab[sub][rank], now, timing.t_rp)) v[V_TRP] = 1;
          if (kn && near(bank_act[sub][b], now, timing.t_rc)) v[V_TRC] = 1;
          if (near(group_act[sub][rank][bg], now, timing.t_rrd_l)) v[V_TRRD] = 1;
          for (int g = 0; g < 8; g++)
            if (g != bg && near(group_act[sub][rank][g], now, timing.t_rrd_s)) v[V_TRRD] = 1;
          if (near(recent_act[sub][rank][3], now, timing.t_faw)) v[V_TFAW] = 1;
          if (near(rank_refab[sub][rank], now, timing.t_rfc) ||
              near(index_refsb[sub][rank][index], now, timing.t_rfcsb)) v[V_TRFC] = 1;
        end
        OP_RD, OP_RDA, OP_WR, OP_WRA: begin
          if (kn && !open[sub][b]) v[V_STATE] = 1;
          if (kn && near(bank_act[sub][b], now, timing.t_rcd)) v[V_TRCD] = 1;
          if (near(group_col[sub][rank][bg], now, timing.t_ccd_l)) v[V_TCCD] = 1;
          for (int g = 0; g < 8; g++)
            if (g != bg && near(group_col[sub][rank][g], now, timing.t_ccd_s)) v[V_TCCD] = 1;
          if (op == OP_RD || op == OP_RDA) begin
            if (near(group_wr[sub][rank][bg], now, timing.t_wtr_l)) v[V_TWTR] = 1;
            for (int g = 0; g < 8; g++)
              if (g != bg && near(group_wr[sub][rank][g], now, timing.t_wtr_s)) v[V_TWTR] = 1;
          end
        end
        OP_PREPB: begin
          if (kn && open[sub][b]) begin
            if (near(bank_act[sub][b], now, timing.t_ras)) v[V_TRAS] = 1;
            if (near(bank_rd[sub][b], now, timing.t_rtp))  v[V_TRTP] = 1;
            if (near(bank_wr[sub][b], now, timing.t_wr))   v[V_TWR]  = 1;
          end
        end
        OP_PRESB: begin
          if (near(index_act[sub][rank][index], now, timing.t_ras)) v[V_TRAS] = 1;
          if (near(index_rd[sub][rank][index], now, timing.t_rtp))  v[V_TRTP] = 1;
          if (near(index_wr[sub][rank][index], now, timing.t_wr))   v[V_TWR]  = 1;
        end
        OP_PREAB: begin
          if (near(rank_act[sub][rank], now, timing.t_ras)) v[V_TRAS] = 1;
          if (near(rank_rd[sub][rank], now, timing.t_rtp))  v[V_TRTP] = 1;
          if (near(rank_wr[sub][rank], now, timing.t_wr))   v[V_TWR]  = 1;
        end
        OP_REFAB: begin
          for (int k = 0; k < 32; k++)
            if (known[sub][{rank, 5'(k)}] && open[sub][{rank, 5'(k)}]) v[V_STATE] = 1;
          if (near(rank_pre[sub][rank], now, timing.t_rp)) v[V_TRP] = 1;
          if (near(rank_refab[sub][rank], now, timing.t_rfc)) v[V_TRFC] = 1;
          for (int i = 0; i < 4; i++)
            if (near(index_refsb[sub][rank][i], now, timing.t_rfcsb)) v[V_TRFC] = 1;
          for (int i = 0; i < 4; i++)
            if (refresh_overdue(sub, rank, 2'(i), now)) v[V_TREFI] = 1;
        end
        OP_REFSB: begin
          for (int g = 0; g < 8; g++)
            if (known[sub][{rank, 3'(g), index}] && open[sub][{rank, 3'(g), index}]) v[V_STATE] = 1;
          if (near(index_pre[sub][rank][index], now, timing.t_rp)) v[V_TRP] = 1;
          if (near(rank_refab[sub][rank], now, timing.t_rfc) ||
              near(index_refsb[sub][rank][index], now, timing.t_rfcsb)) v[V_TRFC] = 1;
          if (refresh_overdue(sub, rank, index, now)) v[V_TREFI] = 1;
        end
        default: ;
      endcase
      return v;
    endfunction

    function void update(bit sub, bit [3:0] op, bit rank, bit [2:0] bg, bit [1:0] index,
                         bit [17:0] act_row, longint now);
      int b;
      b = {rank, bg, index};
      case (op)
        OP_ACT: begin
          known[sub][b]    = 1;
          open[sub][b]     = 1;
          accessed[sub][b] = 0;
          row[sub][b]      = act_row;
          bank_act[sub][b] = now;
          group_act[sub][rank][bg] = now;
          recent_act[sub][rank][3] = recent_act[sub][rank][2];
          recent_act[sub][rank][2] = recent_act[sub][rank][1];
          recent_act[sub][rank][1] = recent_act[sub][rank][0];
          recent_act[sub][rank][0] = now;
          index_act[sub][rank][index] = now;
          rank_act[sub][rank] = now;
        end
        OP_RD, OP_RDA, OP_WR, OP_WRA: begin
          if (op == OP_RD || op == OP_RDA) begin
            bank_rd[sub][b] = now;
            index_rd[sub][rank][index] = now;
            rank_rd[sub][rank] = now;
          end else begin
            bank_wr[sub][b] = now;
            index_wr[sub][rank][index] = now;
            rank_wr[sub][rank] = now;
            group_wr[sub][rank][bg] = now;
          end
          group_col[sub][rank][bg] = now;
          if (op == OP_RDA || op == OP_WRA) begin
            known[sub][b] = 1;
            open[sub][b]  = 0;
          end else if (known[sub][b] && open[sub][b]) begin
            accessed[sub][b] = 1;
          end
        end
        OP_PREPB: begin
          known[sub][b] = 1;
          open[sub][b]  = 0;
          bank_pre[sub][b] = now;
          index_pre[sub][rank][index] = now;
          rank_pre[sub][rank] = now;
        end
        OP_PRESB: begin
          for (int g = 0; g < 8; g++) begin
            known[sub][{rank, 3'(g), index}] = 1;
            open[sub][{rank, 3'(g), index}]  = 0;
          end
          index_presb[sub][rank][index] = now;
          index_pre[sub][rank][index] = now;
          rank_pre[sub][rank] = now;
        end
        OP_PREAB: begin
          for (int k = 0; k < 32; k++) begin
            known[sub][{rank, 5'(k)}] = 1;
            open[sub][{rank, 5'(k)}]  = 0;
          end
          for (int i = 0; i < 4; i++) index_pre[sub][rank][i] = now;
          rank_preab[sub][rank] = now;
          rank_pre[sub][rank] = now;
        end
        OP_REFAB: begin
          for (int k = 0; k < 32; k++) begin
            known[sub][{rank, 5'(k)}] = 1;
            open[sub][{rank, 5'(k)}]  = 0;
          end
          rank_refab[sub][rank] = now;
        end
        OP_REFSB: begin
          for (int g = 0; g < 8; g++) begin
            known[sub][{rank, 3'(g), index}] = 1;
            open[sub][{rank, 3'(g), index}]  = 0;
          end
          index_refsb[sub][rank][index] = now;
        end
        default: ;
      endcase
    endfunction

    function command_entry_t take(bit sub, command_t c, longint now);
      command_entry_t e;
      int b;
      b = {c.rank, c.bg, c.bank};
      e.ts         = now;
      e.sub        = sub;
      e.op         = c.op;
      e.rank       = c.rank;
      e.bg         = c.bg;
      e.index      = c.bank;
      e.row        = c.row;
      e.col        = c.col;
      e.violations = check(sub, c.op, c.rank, c.bg, c.bank, now);
      e.known      = known[sub][b];
      e.open       = open[sub][b];
      e.accessed   = accessed[sub][b];
      e.stored_row = row[sub][b];
      update(sub, c.op, c.rank, c.bg, c.bank, c.row, now);
      return e;
    endfunction
  endclass

  // ==========================================================================
  // Record formation
  // ==========================================================================
  class record_former;
    bit [15:0] policy;
    bit        full       [2][64];
    bit        row_sent   [2][64];
    bit        pend_pre   [2][64];
    bit        pend_act   [2][64];
    bit [7:0]  ref_count  [2][2];
    bit        ref_kind   [2][2];
    bit [1:0]  next_index [2][2];
    longint    predicted  [2];
    longint    errors;
    longint    formed;

    function new(bit [15:0] word);
      policy = word;
      resync(0);
      predicted[0] = 0;
      predicted[1] = 0;
      errors = 0;
      formed = 0;
    endfunction

    function void resync(bit keep_pending);
      foreach (full[s, b]) begin
        full[s][b]     = 1;
        row_sent[s][b] = 0;
        if (!keep_pending) begin
          pend_pre[s][b] = 0;
          pend_act[s][b] = 0;
        end
      end
      foreach (ref_count[s, r]) begin
        if (!keep_pending) begin
          ref_count[s][r]  = 0;
          ref_kind[s][r]   = 0;
          next_index[s][r] = 0;
        end
      end
    endfunction

    function record_former copy();
      record_former other;
      other = new(policy);
      foreach (full[s, b]) begin
        other.full[s][b]     = full[s][b];
        other.row_sent[s][b] = row_sent[s][b];
        other.pend_pre[s][b] = pend_pre[s][b];
        other.pend_act[s][b] = pend_act[s][b];
      end
      foreach (ref_count[s, r]) begin
        other.ref_count[s][r]  = ref_count[s][r];
        other.ref_kind[s][r]   = ref_kind[s][r];
        other.next_index[s][r] = next_index[s][r];
      end
      other.predicted[0] = predicted[0];
      other.predicted[1] = predicted[1];
      other.errors       = errors;
      other.formed       = formed;
      return other;
    endfunction

    // State that decides the records still to come
    function bit same_state(record_former other);
      if (policy != other.policy) return 0;
      foreach (full[s, b])
        if (full[s][b] != other.full[s][b] || row_sent[s][b] != other.row_sent[s][b] ||
            pend_pre[s][b] != other.pend_pre[s][b] || pend_act[s][b] != other.pend_act[s][b]) return 0;
      foreach (ref_count[s, r])
        if (ref_count[s][r] != other.ref_count[s][r] || ref_kind[s][r] != other.ref_kind[s][r] ||
            next_index[s][r] != other.next_index[s][r]) return 0;
      return 1;
    endfunction

    function void switch_policy(bit [15:0] word);
      resync(1);
      policy = word;
    endfunction

    function byte form(command_entry_t c, output trace_record_t r, output bit has_record);
      policy_t p;
      int      b;
      bit      enabled;
      bit      predict;
      p = policy_t'(policy);
      b = {c.rank, c.bg, c.index};
      r = '0;
      has_record = 0;
      enabled = p.trace_enable[2 * c.sub + c.rank];

      // Filtered commands forget the row and leave the refresh index
      if (!enabled) begin
        if (c.op == OP_ACT) row_sent[c.sub][b] = 0;
        return OUTCOME_FILTERED;
      end

      // Prediction; a refresh uses no bank field, so no bank flag applies to it
      predict = 0;
      if (c.violations == 0) begin
        case (c.op)
          OP_ACT:   predict = c.known && !full[c.sub][b] && p.act_predict && !c.open &&
                              row_sent[c.sub][b] && c.stored_row == c.row;
          OP_PREPB: predict = c.known && !full[c.sub][b] && p.closed_page && c.open && c.accessed;
          OP_REFAB: predict = p.refresh_predict == 2'd1 &&
                              (ref_count[c.sub][c.rank] == 0 || !ref_kind[c.sub][c.rank]);
          OP_REFSB: predict = p.refresh_predict == 2'd2 && c.index == next_index[c.sub][c.rank] &&
                              (ref_count[c.sub][c.rank] == 0 || ref_kind[c.sub][c.rank]);
          default:  predict = 0;
        endcase
      end
      if (c.op == OP_REFSB) next_index[c.sub][c.rank] = c.index + 2'd1;

      if (predict) begin
        predicted[c.sub]++;
        case (c.op)
          OP_ACT:   pend_act[c.sub][b] = 1;
          OP_PREPB: pend_pre[c.sub][b] = 1;
          default: begin
            ref_count[c.sub][c.rank] = ref_count[c.sub][c.rank] + 8'd1;
            ref_kind[c.sub][c.rank]  = c.op == OP_REFSB;
            if (ref_count[c.sub][c.rank] == 8'd255) begin
              r.kind          = REC_REFCNT;
              r.ts            = c.ts;
              r.sub           = c.sub;
              r.rank          = c.rank;
              r.refresh_kind  = ref_kind[c.sub][c.rank];
              r.refresh_count = 8'd255;
              ref_count[c.sub][c.rank] = 0;
              has_record = 1;
              formed++;
            end
          end
        endcase
        return OUTCOME_PREDICTED;
      end

      // Command or error record
      r.kind = c.violations != 0 ? REC_ERR : REC_CMD;
      r.ts   = c.ts;
      r.sub  = c.sub;
      r.op   = c.op;
      r.bank = 6'(b);
      r.rank = c.rank;
      if (is_single(c.op)) begin
        r.pend_pre = pend_pre[c.sub][b];
        r.pend_act = pend_act[c.sub][b];
        pend_pre[c.sub][b] = 0;
        pend_act[c.sub][b] = 0;
      end
      if (c.op == OP_ACT) begin
        r.has_row = 1;
        r.row     = c.row;
        row_sent[c.sub][b] = 1;
      end
      if (is_column(c.op)) begin
        r.has_col     = 1;
        r.col         = c.col;
        r.row_unknown = !c.known;
        if (full[c.sub][b] && c.known && c.open) begin
          r.has_row = 1;
          r.row     = c.stored_row;
          row_sent[c.sub][b] = 1;
        end
      end
      if (is_multi(c.op)) begin
        for (int k = 0; k < named_count(c.op); k++) begin
          r.pending_acts[k] = pend_act[c.sub][named_bank(c.op, c.rank, c.index, k)];
          pend_act[c.sub][named_bank(c.op, c.rank, c.index, k)] = 0;
        end
      end
      if (ref_count[c.sub][c.rank] != 0 && carries_count(c.op)) begin
        r.has_refresh   = 1;
        r.refresh_kind  = ref_kind[c.sub][c.rank];
        r.refresh_count = ref_count[c.sub][c.rank];
        ref_count[c.sub][c.rank] = 0;
      end
      if (is_single(c.op)) full[c.sub][b] = 0;
      r.violations = c.violations;
      if (c.violations != 0) errors++;
      formed++;
      has_record = 1;
      return OUTCOME_RECORDED;
    endfunction
  endclass

  // ==========================================================================
  // One mc_clk reset epoch: commands, reference records, policy history
  // ==========================================================================
  class trace_epoch;
    int             number;
    dram_model      dram;
    record_former   former;
    command_entry_t log [$];
    byte            outcome [$];
    bit             matched [$];
    int             slot [longint];
    int             act_list [2][64][$];
    int             pre_list [2][64][$];
    int             rank_list [2][2][$];
    int             formed_upto;
    trace_record_t  expected [$];
    longint         policy_time [$];
    bit [15:0]      policy_word [$];
    longint         switch_time [$];
    bit [15:0]      switch_word [$];
    longint         commands [2];
    longint         dropped;
    longint         packets;
    bit             flushed;

    function new(int n);
      number      = n;
      dram        = new();
      former      = new(POLICY_RESET);
      formed_upto = 0;
      commands[0] = 0;
      commands[1] = 0;
      dropped     = 0;
      packets     = 0;
      flushed     = 0;
      policy_time.push_back(0);
      policy_word.push_back(POLICY_RESET);
    endfunction

    function void add(command_entry_t c);
      int position;
      position = log.size();
      log.push_back(c);
      outcome.push_back(OUTCOME_PENDING);
      matched.push_back(0);
      slot[c.ts * 2 + c.sub] = position;
      if (c.op == OP_ACT) act_list[c.sub][{c.rank, c.bg, c.index}].push_back(position);
      if (c.op == OP_PREPB) pre_list[c.sub][{c.rank, c.bg, c.index}].push_back(position);
      if (c.op == OP_REFAB || c.op == OP_REFSB) rank_list[c.sub][c.rank].push_back(position);
      commands[c.sub]++;
    endfunction

    // Policy word in force from time ts, for the filters of the decoder
    function void record_policy(longint ts, bit [15:0] word);
      int k;
      k = policy_time.size();
      while (k > 0 && policy_time[k - 1] > ts) k--;
      policy_time.insert(k, ts);
      policy_word.insert(k, word);
    endfunction

    // A POLICY write acts at ts, and the commands from ts on are formed with its word
    function void schedule_policy(longint ts, bit [15:0] word);
      switch_time.push_back(ts);
      switch_word.push_back(word);
      record_policy(ts, word);
    endfunction

    function void apply_policy(longint limit);
      while (switch_time.size() > 0 && switch_time[0] <= limit) begin
        former.switch_policy(switch_word[0]);
        void'(switch_time.pop_front());
        void'(switch_word.pop_front());
      end
    endfunction

    function void advance(longint limit, bit inclusive);
      trace_record_t r;
      bit            has_record;
      while (formed_upto < log.size() &&
             (log[formed_upto].ts < limit || (inclusive && log[formed_upto].ts == limit))) begin
        apply_policy(log[formed_upto].ts);
        outcome[formed_upto] = former.form(log[formed_upto], r, has_record);
        if (has_record) expected.push_back(r);
        formed_upto++;
      end
    endfunction

    // Records that the former would give from here if a POLICY write of word acted at
    // switch_ts and a loss or flush resynchronization followed at sync_ts: below counts
    // those under sync_ts still unmatched, after holds the later ones up to limit.
    function record_former project(longint switch_ts, bit [15:0] word, longint sync_ts, longint limit,
                                   output longint below, ref trace_record_t after [$]);
      record_former  f;
      trace_record_t r;
      bit            has_record;
      bit            switched;
      int            k;
      f        = former.copy();
      below    = expected.size();
      switched = 0;
      k        = formed_upto;
      after.delete();
      while (k < log.size() && log[k].ts < sync_ts) begin
        if (!switched && log[k].ts >= switch_ts) begin
          f.switch_policy(word);
          switched = 1;
        end
        void'(f.form(log[k], r, has_record));
        if (has_record) below++;
        k++;
      end
      if (!switched && switch_ts <= sync_ts) begin
        f.policy = word;
        switched = 1;
      end
      f.resync(0);
      while (k < log.size() && log[k].ts <= limit) begin
        if (!switched && log[k].ts >= switch_ts) begin
          f.switch_policy(word);
          switched = 1;
        end
        void'(f.form(log[k], r, has_record));
        if (has_record) after.push_back(r);
        k++;
      end
      return f;
    endfunction

    function void advance_all();
      advance(LATER, 1);
    endfunction

    function bit [15:0] policy_at(longint ts);
      for (int k = policy_time.size() - 1; k >= 0; k--)
        if (policy_time[k] <= ts) return policy_word[k];
      return POLICY_RESET;
    endfunction

    function bit traced(command_entry_t c);
      bit [15:0] word;
      word = policy_at(c.ts);
      return word[4 + 2 * c.sub + c.rank];
    endfunction

    function void list_unmatched(longint lo, longint hi, int limit);
      int shown;
      shown = 0;
      foreach (log[k])
        if (!matched[k] && log[k].ts >= lo && log[k].ts <= hi && shown < limit) begin
          $display("    not reproduced: %s outcome %0d", command_text(log[k]), outcome[k]);
          shown++;
        end
    endfunction

    function longint reproduced(longint lo, longint hi);
      longint count;
      count = 0;
      foreach (log[k])
        if (matched[k] && log[k].ts >= lo && log[k].ts <= hi) count++;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Stream decoder: beats, packets, records, commands
  // ==========================================================================
  typedef struct {
    int        epoch;
    longint    lo;
    longint    hi;
    bit [15:0] value;
    bit        ended;
    bit        done;
    longint    taken;
  } policy_write_t;

  class stream_decoder;
    trace_epoch    epochs [$];
    int            active;
    bit            timebase;
    longint        now_ts;
    longint        last_key;
    longint        last_entry_ts;
    longint        missing;
    longint        first_missing;

    bit            held;
    bit [127:0]    held_beat;
    bit            cut_allowed;
    bit            want_flush_sync;

    bit            row_known   [2][64];
    bit [17:0]     row_value   [2][64];
    longint        act_after   [2][64];
    longint        pre_after   [2][64];
    longint        pre_limit   [2][64];
    int            act_cursor  [2][64];
    int            pre_cursor  [2][64];
    longint        rank_after  [2][2];
    int            rank_cursor [2][2];
    bit [1:0]      next_index  [2][2];

    policy_write_t writes [$];
    int            flush_epochs [$];

    longint        beats;
    longint        packets;
    longint        records;
    longint        cut_packets;
    longint        sync_count [5];
    longint        dropped_total;
    longint        last_loss_ts;
    bit            capture;
    trace_record_t seen [$];

    // A SYNC with reasons policy and loss or flush does not tell when the write acted,
    // so it is held, with the records behind it, until they leave one time that fits
    bit            deferring;
    trace_record_t deferred_sync;
    bit            deferred_ahead;
    int            deferred_write;
    longint        deferred_before;
    longint        deferred_ts;
    trace_record_t deferred [$];
    longint        retimed;
    longint        merged;

    bit            loss_due;
    longint        counted_since;
    bit            hide_loss_sync;

    function new();
      active          = -1;
      timebase        = 0;
      held            = 0;
      cut_allowed     = 0;
      want_flush_sync = 0;
      beats           = 0;
      packets         = 0;
      records         = 0;
      cut_packets     = 0;
      dropped_total   = 0;
      last_loss_ts    = -1;
      capture         = 0;
      missing         = 0;
      deferring       = 0;
      retimed         = 0;
      merged          = 0;
      loss_due        = 0;
      counted_since   = 0;
      hide_loss_sync  = 0;
      for (int k = 0; k < 5; k++) sync_count[k] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Events reported by the testbench
    // ------------------------------------------------------------------------
    // A packet may be cut from the assertion until the first whole packet after the release
    function void trc_reset_event();
      cut_allowed = 1;
    endfunction

    function void trc_release_event(int epoch);
      want_flush_sync = 1;
      flush_epochs.push_back(epoch);
    endfunction

    // The SYNC can arrive before the access completes, so a write is open from its start
    function int policy_write_start(int epoch, longint lo, bit [15:0] value);
      policy_write_t w;
      w.epoch = epoch;
      w.lo    = lo;
      w.hi    = lo + 4000;
      w.value = value;
      w.ended = 0;
      w.done  = 0;
      w.taken = -1;
      writes.push_back(w);
      return writes.size() - 1;
    endfunction

    function void policy_write_end(int k, longint hi, bit error);
      if (error) begin
        if (writes[k].done) fail($sformatf("POLICY write of 0x%04h with PSLVERR gave a SYNC at %0d", writes[k].value, writes[k].taken));
        writes[k].done = 1;
        return;
      end
      writes[k].hi    = hi;
      writes[k].ended = 1;
      if (writes[k].done && writes[k].taken > hi)
        fail($sformatf("POLICY write of 0x%04h took effect at %0d, after its access ended at %0d", writes[k].value, writes[k].taken, hi));
    endfunction

    // ------------------------------------------------------------------------
    // Beats and packets
    // ------------------------------------------------------------------------
    function void beat(bit [127:0] data, bit last);
      bit released;
      beats++;
      if (!last) begin
        if (held) begin
          if (!cut_allowed) fail("two first beats in a row with no trace reset between them");
          cut_packets++;
        end
        held      = 1;
        held_beat = data;
      end else begin
        if (!held) begin
          fail("a last beat arrived with no first beat");
          return;
        end
        held = 0;
        released = want_flush_sync;
        packet({data, held_beat});
        if (released) cut_allowed = 0;
      end
    endfunction

    function void packet(bit [255:0] data);
      int            position;
      int            length;
      bit [15:0]     header;
      bit [15:0]     units [8];
      bit            any;
      packets++;
      position = 0;
      any      = 0;
      while (position < 16) begin
        header = data[16 * position +: 16];
        if (header == 0) begin
          for (int k = position; k < 16; k++)
            if (data[16 * k +: 16] != 0) fail($sformatf("unit %0d after padding is 0x%04h", k, data[16 * k +: 16]));
          break;
        end
        length = int'(header[11:9]) + 1;
        if (position + length > 16) begin
          fail($sformatf("record of %0d units at unit %0d straddles the packet", length, position));
          break;
        end
        for (int k = 0; k < 8; k++) units[k] = k < length ? data[16 * (position + k) +: 16] : 16'h0;
        decode(units, length);
        any = 1;
        position += length;
      end
      if (!any) fail("packet holds no record");
      if (active >= 0 && active < epochs.size()) epochs[active].packets++;
    endfunction

    // ------------------------------------------------------------------------
    // Record fields
    // ------------------------------------------------------------------------
    function void decode(bit [15:0] units [8], int length);
      trace_record_t r;
      bit [15:0]     h;
      int            k;
      bit            has_address;
      bit [15:0]     address;
      bit [15:0]     refresh;
      string         raw;
      raw = "";
      for (int u = 0; u < length; u++) raw = {raw, $sformatf(" %04h", units[u])};
      r = '0;
      h = units[0];
      r.kind = h[15:12];
      records++;
      case (r.kind)
        REC_CMD, REC_ERR: begin
          r.sub         = h[8];
          r.op          = h[7:4];
          r.has_long    = h[3];
          r.has_row     = h[2];
          r.has_col     = h[1];
          r.has_refresh = h[0];
          r.bank        = units[1][15:10];
          r.rank        = units[1][15];
          r.pend_pre    = units[1][9];
          r.pend_act    = units[1][8];
          r.delta       = longint'(units[1][7:0]);
          k = 2;
          if (r.has_long) begin
            r.delta = r.delta | (longint'(units[k]) << 8);
            k++;
          end
          if (r.has_row) begin
            r.row[15:0] = units[k];
            k++;
          end
          has_address = r.has_row || r.has_col;
          if (has_address) begin
            address = units[k];
            k++;
            r.row[17:16]  = address[15:14];
            r.row_unknown = address[13];
            r.col         = address[10:0];
            if (address[12:11] != 0) fail($sformatf("address unit 0x%04h has bits 12:11 set", address));
            if (!r.has_row && address[15:14] != 0) fail("row bits in an address unit without has_row");
            if (!r.has_col && address[10:0] != 0) fail("column bits in an address unit without has_col");
          end
          if (r.has_refresh) begin
            refresh = units[k];
            k++;
            r.refresh_kind  = refresh[15];
            r.refresh_count = refresh[7:0];
            if (refresh[14:8] != 0) fail($sformatf("refresh unit 0x%04h has bits 14:8 set", refresh));
            if (refresh[7:0] == 0) fail("refresh unit with a count of 0");
          end
          if (r.op == OP_PRESB || r.op == OP_REFSB) begin
            r.pending_acts = {24'h0, units[k][7:0]};
            if (units[k][15:8] != 0) fail($sformatf("pending unit 0x%04h has bits 15:8 set", units[k]));
            k++;
          end
          if (r.op == OP_PREAB || r.op == OP_REFAB) begin
            r.pending_acts = {units[k + 1], units[k]};
            k += 2;
          end
          if (is_multi(r.op) && (r.pend_pre || r.pend_act)) fail($sformatf("%s record with bits 9:8 of unit 1 set", op_name(r.op)));
          if (r.kind == REC_ERR) begin
            r.violations = units[length - 1];
            k++;
            if (r.violations == 0) fail("ERR record with an empty violation bitmap");
            if (r.violations[15:13] != 0) fail($sformatf("violation bitmap 0x%04h has bits 15:13 set", r.violations));
          end
          if (k != length) fail($sformatf("%s record: header gives %0d units, flags give %0d (units%s)",
                                          r.kind == REC_ERR ? "ERR" : "CMD", length, k, raw));
        end
        REC_SYNC: begin
          if (length != 5) fail($sformatf("SYNC record of %0d units", length));
          if (h[3:0] != 0) fail($sformatf("SYNC header 0x%04h has bits 3:0 set", h));
          r.reasons = h[8:4];
          r.ts      = {32'h0, units[2], units[1]};
          r.policy  = units[3];
          r.dropped = units[4];
          if (r.reasons == 0) fail("SYNC record without a reason");
          if (r.policy[15:8] != 0) fail($sformatf("SYNC policy word 0x%04h has reserved bits set", r.policy));
        end
        REC_REFCNT: begin
          r.sub          = h[8];
          r.rank         = h[7];
          r.refresh_kind = h[6];
          r.has_long     = h[3];
          if (h[5:4] != 0 || h[2:0] != 0) fail($sformatf("REFCNT header 0x%04h has reserved bits set", h));
          if (length != (r.has_long ? 3 : 2)) fail($sformatf("REFCNT record of %0d units", length));
          r.refresh_count = units[1][15:8];
          r.delta = longint'(units[1][7:0]);
          if (r.has_long) r.delta = r.delta | (longint'(units[2]) << 8);
          if (r.refresh_count != 8'd255) fail($sformatf("REFCNT count %0d", r.refresh_count));
        end
        default: begin
          fail($sformatf("record type %0d (header 0x%04h)", r.kind, h));
          return;
        end
      endcase
      if (r.kind != REC_SYNC) begin
        if (r.has_long != (r.delta >= 256)) fail($sformatf("has_long is %0d for delta %0d", r.has_long, r.delta));
        if (r.delta >= 2 * IDLE_SPAN) fail($sformatf("delta %0d reaches 2^17", r.delta));
      end
      consume(r);
    endfunction

    // ------------------------------------------------------------------------
    // Stream order and reference comparison
    // ------------------------------------------------------------------------
    static function longint order_key(trace_record_t r);
      return r.ts * 4 + (r.kind == REC_SYNC ? 0 : 1 + r.sub);
    endfunction

    // A SYNC that waited when the flush began leaves ahead of the flush SYNC
    function void consume(trace_record_t r);
      bit ahead;
      ahead = 0;
      // Bad case: the loss SYNC after a SYNC that counted drops goes missing
      if (hide_loss_sync && loss_due && r.kind == REC_SYNC && r.reasons == 5'(1 << REASON_LOSS)) return;
      if (r.kind == REC_SYNC) begin
        for (int k = 0; k < 5; k++)
          if (r.reasons[k] && (k == REASON_RESET || !r.reasons[REASON_RESET])) sync_count[k]++;
        dropped_total += r.dropped;
      end
      if (want_flush_sync) begin
        if (r.kind == REC_SYNC && ((r.reasons[REASON_FLUSH] && r.reasons[REASON_LOSS]) || r.reasons[REASON_RESET])) begin
          want_flush_sync = 0;
        end else if (r.kind == REC_SYNC && !r.reasons[REASON_FLUSH]) begin
          ahead = 1;
        end else begin
          want_flush_sync = 0;
          fail($sformatf("record ahead of the flush SYNC after a trace reset: %s", record_text(r)));
        end
      end

      // Records behind a held SYNC
      if (deferring) begin
        if (r.kind != REC_SYNC) begin
          deferred_ts = deferred_ts + r.delta;
          r.ts = deferred_ts;
          deferred.push_back(r);
          if (deferred.size() >= 512) resolve(HOLD_FULL, r);
          else if (deferred.size() % 16 == 0) resolve(HOLD_OPEN, r);
          return;
        end
        // A SYNC that may itself be merged with a write bounds the records missing before it
        if (r.reasons[REASON_RESET]) resolve(HOLD_FULL, r);
        else if (ahead || r.reasons[REASON_FLUSH] || (r.reasons[REASON_POLICY] && r.reasons[REASON_LOSS]))
          resolve(HOLD_FLUSH, r);
        else resolve(HOLD_SYNC, r);
      end

      if (r.kind != REC_SYNC) data_record(r);
      else if (!defer(r, ahead)) sync_record(r, r.ts, ahead);
    endfunction

    // ------------------------------------------------------------------------
    // SYNC merged with a POLICY write
    // ------------------------------------------------------------------------
    function bit defer(trace_record_t r, bit ahead);
      int target;
      if (!r.reasons[REASON_POLICY] || !(r.reasons[REASON_LOSS] || r.reasons[REASON_FLUSH]) ||
          r.reasons[REASON_RESET] || !timebase) return 0;
      target = active;
      if (r.reasons[REASON_FLUSH])
        foreach (flush_epochs[k])
          if (flush_epochs[k] > target && flush_epochs[k] < epochs.size()) target = flush_epochs[k];
      if (target != active) return 0;
      deferred_write = -1;
      foreach (writes[k])
        if (deferred_write < 0 && !writes[k].done && writes[k].epoch == epochs[active].number &&
            writes[k].value == r.policy) deferred_write = k;
      if (deferred_write < 0) return 0;
      deferring       = 1;
      deferred_sync   = r;
      deferred_ahead  = ahead;
      deferred_before = now_ts;
      deferred_ts     = r.ts;
      deferred.delete();
      return 1;
    endfunction

    // True when a write acting at switch_ts gives the held SYNC's count, every held record,
    // and what ends the hold: the count of the next SYNC, or no further record at the end.
    // As for any record, one dropped beside it in its own cycle starts a new loss.
    function bit explains(longint switch_ts, int ending, trace_record_t next, output record_former state);
      trace_epoch    ep;
      trace_record_t after [$];
      longint        limit;
      longint        below;
      longint        allowed;
      longint        dropped;
      longint        first_dropped;
      int            k;
      ep    = epochs[active];
      limit = deferred_ts;
      if (ending == HOLD_SYNC || ending == HOLD_FLUSH) limit = next.ts - 1;
      if (ending == HOLD_END) limit = LATER;
      state   = ep.project(switch_ts, deferred_sync.policy, deferred_sync.ts, limit, below, after);
      allowed = missing + below > 65535 ? 65535 : missing + below;
      if (deferred_sync.reasons[REASON_FLUSH] || deferred_ahead) begin
        if (deferred_sync.dropped > allowed) return 0;
      end else if (deferred_sync.dropped != allowed) begin
        return 0;
      end
      k       = 0;
      dropped = 0;
      foreach (deferred[j]) begin
        while (k < after.size() && order_key(after[k]) < order_key(deferred[j])) begin
          if (dropped == 0) first_dropped = after[k].ts;
          dropped++;
          k++;
        end
        if (dropped > 0 && deferred[j].ts != first_dropped) return 0;
        if (k >= after.size() || order_key(after[k]) != order_key(deferred[j]) || !same_record(after[k], deferred[j]))
          return 0;
        k++;
      end
      dropped = dropped + after.size() - k;
      if (dropped > 65535) dropped = 65535;
      case (ending)
        HOLD_SYNC:  if (next.dropped != dropped) return 0;
        HOLD_FLUSH: if (next.dropped > dropped) return 0;
        HOLD_END:   if (dropped != 0) return 0;
        default: ;
      endcase
      return 1;
    endfunction

    function bit fits_own_time(longint fits [$]);
      foreach (fits[k]) if (fits[k] == deferred_sync.ts) return 1;
      return 0;
    endfunction

    // The held records are replayed behind the SYNC once the times that fit them leave one
    // future. The write's own time is preferred, then the latest before it, then the
    // earliest after it. When none fits, the SYNC's time is taken and its checks report.
    function void resolve(int ending, trace_record_t next);
      longint       first;
      longint       last;
      longint       chosen;
      longint       fits [$];
      record_former states [$];
      record_former state;
      bit           agree;
      bit           below_only;
      policy_write_t w;
      w     = writes[deferred_write];
      first = w.lo > deferred_before ? w.lo : deferred_before;
      last  = w.hi;
      if (!w.ended && epochs[active].log.size() > 0 && epochs[active].log[$].ts + 1 < last)
        last = epochs[active].log[$].ts + 1;
      if (ending == HOLD_OPEN && (!w.ended || deferred_ts <= w.hi + 16)) return;
      for (longint t = first; t <= last; t++)
        if (explains(t, ending, next, state)) begin
          fits.push_back(t);
          states.push_back(state);
        end
      agree = 1;
      foreach (states[k]) if (!states[k].same_state(states[0])) agree = 0;
      if (ending == HOLD_OPEN && fits.size() > 0 && !agree) return;

      chosen     = deferred_sync.ts;
      below_only = fits.size() > 0;
      foreach (fits[k]) if (fits[k] >= deferred_sync.ts) below_only = 0;
      if (fits.size() > 0 && !fits_own_time(fits)) begin
        chosen = fits[0];
        foreach (fits[k]) if (fits[k] < deferred_sync.ts) chosen = fits[k];
      end
      merged++;
      if (below_only) retimed++;
      note($sformatf("held SYNC at %0d: POLICY write fits %0d times from %0d, taken at %0d",
                     deferred_sync.ts, fits.size(), fits.size() > 0 ? fits[0] : -1, chosen));

      deferring = 0;
      sync_record(deferred_sync, chosen, deferred_ahead);
      foreach (deferred[k]) data_record(deferred[k]);
      deferred.delete();
    endfunction

    // switch_ts is the time at which a POLICY write carried by the SYNC acted
    function void sync_record(trace_record_t r, longint switch_ts, bit ahead);
      trace_epoch ep;
      bit         loss;
      bit         flush;
      bit         found;
      longint     allowed;
      if (r.reasons[REASON_RESET]) seen.delete();
      if (capture) seen.push_back(r);
      if (verbose) note(record_text(r));

      // Reset: the next epoch begins
      if (r.reasons[REASON_RESET]) begin
        if (r.ts != 0) fail($sformatf("reset SYNC with time %0d", r.ts));
        if (r.dropped != 0) fail($sformatf("reset SYNC with %0d dropped records: %s", r.dropped, record_text(r)));
        if (r.policy != POLICY_RESET) fail($sformatf("reset SYNC with policy 0x%04h", r.policy));
        if (active + 1 >= epochs.size()) begin
          fail("reset SYNC with no mc_clk reset before it");
          return;
        end
        active++;
        begin_epoch();
        timebase      = 1;
        now_ts        = 0;
        last_key      = 0;
        last_entry_ts = 0;
        missing       = 0;
        loss_due      = 0;
        counted_since = 0;
        return;
      end
      // A flush can discard the reset SYNC of a later epoch, and its SYNC then gives the time
      if (r.reasons[REASON_FLUSH]) begin
        int target;
        target = active;
        foreach (flush_epochs[k])
          if (flush_epochs[k] > target && flush_epochs[k] < epochs.size()) target = flush_epochs[k];
        if (target != active) begin
          note($sformatf("flush SYNC opens epoch %0d", target));
          active        = target;
          begin_epoch();
          timebase      = 1;
          now_ts        = r.ts;
          last_key      = r.ts * 4;
          last_entry_ts = r.ts;
          missing       = 0;
          loss_due      = 0;
          counted_since = 0;
        end
      end
      if (!timebase) begin
        fail($sformatf("SYNC before the reset SYNC: %s", record_text(r)));
        return;
      end
      ep = epochs[active];

      // Order and idle distance
      if (r.ts < now_ts) fail($sformatf("SYNC time %0d is before the previous record at %0d", r.ts, now_ts));
      if (r.ts * 4 < last_key) fail($sformatf("SYNC at %0d after a record of the same cycle", r.ts));
      if (r.reasons[REASON_IDLE]) begin
        if (r.ts - last_entry_ts < IDLE_SPAN - 16 || r.ts - last_entry_ts > IDLE_SPAN + 64)
          fail($sformatf("idle SYNC at %0d, %0d cycles after the previous record", r.ts, r.ts - last_entry_ts));
      end else if (r.ts - last_entry_ts > IDLE_SPAN + 64) begin
        fail($sformatf("gap of %0d cycles before a SYNC without an idle SYNC", r.ts - last_entry_ts));
      end

      // Policy write
      if (r.reasons[REASON_POLICY]) begin
        found = 0;
        foreach (writes[k])
          if (!found && !writes[k].done && writes[k].epoch == ep.number &&
              switch_ts >= writes[k].lo && switch_ts <= writes[k].hi && writes[k].value == r.policy) begin
            writes[k].done  = 1;
            writes[k].taken = switch_ts;
            found = 1;
          end
        if (!found) begin
          fail($sformatf("policy SYNC matches no POLICY write: %s", record_text(r)));
          foreach (writes[k])
            if (writes[k].epoch == ep.number && !writes[k].done)
              $display("    open POLICY write of 0x%04h between timestamps %0d and %0d", writes[k].value, writes[k].lo, writes[k].hi);
        end
        ep.schedule_policy(switch_ts, r.policy);
      end

      // Dropped records
      ep.advance(r.ts, 0);
      while (ep.expected.size() > 0) begin
        if (missing == 0) first_missing = ep.expected[0].ts;
        missing++;
        void'(ep.expected.pop_front());
      end
      loss  = r.reasons[REASON_LOSS];
      flush = r.reasons[REASON_FLUSH];
      if (loss || flush) last_loss_ts = r.ts;
      // The count covers the uncounted records below the SYNC time, so a later drop belongs
      // to the next SYNC. A flush discards records uncounted, ahead of its SYNC too.
      allowed = missing > 65535 ? 65535 : missing;
      if (flush || ahead) begin
        if (r.dropped > allowed)
          fail($sformatf("SYNC at %0d with a flush counts %0d dropped records, %0d below its time are missing",
                         r.ts, r.dropped, missing));
      end else if (r.dropped != allowed) begin
        fail($sformatf("SYNC at %0d counts %0d dropped records, %0d below its time are missing (first at %0d)",
                       r.ts, r.dropped, missing, missing > 0 ? first_missing : r.ts));
      end
      if (loss && !flush && r.dropped == 0 && counted_since == 0)
        fail($sformatf("loss SYNC at %0d, and no SYNC since the last resynchronization counted a dropped record", r.ts));
      if (flush) ep.flushed = 1;
      ep.dropped += r.dropped;

      // A SYNC that counts drops without resynchronizing is followed by the SYNC that does
      if (loss || flush) begin
        loss_due      = 0;
        counted_since = 0;
      end else begin
        if (missing > 0) loss_due = 1;
        counted_since += r.dropped;
      end

      // Policy word of the other SYNC records, the newest written. A write that ended
      // before a flush SYNC lost its own SYNC in the flush, and the flush SYNC gives its
      // word. Any other write is still to give its SYNC.
      ep.apply_policy(r.ts);
      if (!r.reasons[REASON_POLICY] && r.policy != ep.former.policy) begin
        found = 0;
        foreach (writes[k])
          if (!found && !writes[k].done && writes[k].epoch == ep.number && writes[k].value == r.policy &&
              writes[k].lo <= r.ts + 4000) found = 1;
        if (!found) fail($sformatf("SYNC carries policy 0x%04h, 0x%04h is in force", r.policy, ep.former.policy));
      end
      if (flush)
        foreach (writes[k])
          if (writes[k].epoch == ep.number && !writes[k].done && writes[k].ended && writes[k].hi <= r.ts) begin
            writes[k].done  = 1;
            ep.former.policy = writes[k].value;
            ep.record_policy(r.ts, writes[k].value);
          end

      // Resynchronization
      if (loss || flush) begin
        ep.former.resync(0);
        resync(r.ts);
      end
      now_ts        = r.ts;
      last_entry_ts = r.ts;
      last_key      = r.ts * 4;
      missing       = 0;
    endfunction

    function void data_record(trace_record_t r);
      trace_epoch ep;
      longint     key;
      if (!timebase) begin
        fail($sformatf("record before the reset SYNC: %s", record_text(r)));
        return;
      end
      ep   = epochs[active];
      r.ts = now_ts + r.delta;
      key  = order_key(r);
      if (capture) seen.push_back(r);
      if (verbose) note(record_text(r));
      if (key <= last_key)
        fail($sformatf("record out of order: %s", record_text(r)));
      if (loss_due) begin
        fail($sformatf("record between a SYNC that counted dropped records and the loss SYNC: %s", record_text(r)));
        loss_due = 0;
      end
      if (r.ts - last_entry_ts > IDLE_SPAN + 64)
        fail($sformatf("gap of %0d cycles without an idle SYNC before %s", r.ts - last_entry_ts, record_text(r)));

      ep.advance(r.ts, 1);
      while (ep.expected.size() > 0 && order_key(ep.expected[0]) < key) begin
        if (missing == 0) first_missing = ep.expected[0].ts;
        missing++;
        void'(ep.expected.pop_front());
      end
      // Report a gap once, then compare on from here
      if (missing > 0 && r.ts != first_missing) begin
        fail($sformatf("record at %0d follows %0d records dropped from %0d with no SYNC: %s",
                       r.ts, missing, first_missing, record_text(r)));
        missing = 0;
      end
      if (ep.expected.size() == 0 || order_key(ep.expected[0]) != key) begin
        fail($sformatf("record that the reference did not form: %s", record_text(r)));
      end else begin
        if (!same_record(ep.expected[0], r)) begin
          fail($sformatf("record differs\n    expected %s\n    decoded  %s", record_text(ep.expected[0]), record_text(r)));
          if (failures <= print_limit) show_history(ep, r);
        end
        void'(ep.expected.pop_front());
      end
      reconstruct(ep, r);
      now_ts        = r.ts;
      last_entry_ts = r.ts;
      last_key      = key;
    endfunction

    // Commands that named the bank of a record since the bank's previous record
    function void show_history(trace_epoch ep, trace_record_t r);
      command_entry_t c;
      bit             names;
      for (int k = 0; k < ep.log.size(); k++) begin
        c = ep.log[k];
        if (c.sub != r.sub || c.ts > r.ts || c.ts <= pre_after[r.sub][r.bank] || c.rank != r.bank[5]) continue;
        case (c.op)
          OP_PRESB, OP_REFSB: names = c.index == r.bank[1:0];
          OP_PREAB, OP_REFAB: names = 1;
          default:            names = {c.rank, c.bg, c.index} == r.bank;
        endcase
        if (names) $display("      %s, outcome %0d", command_text(c), ep.outcome[k]);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Command reconstruction from the trace alone
    // ------------------------------------------------------------------------
    function void begin_epoch();
      resync(-1);
      foreach (act_cursor[s, b]) begin
        act_cursor[s][b] = 0;
        pre_cursor[s][b] = 0;
      end
      foreach (rank_cursor[s, r]) rank_cursor[s][r] = 0;
    endfunction

    // Loss, flush and reset. A policy SYNC keeps the rows, because pending ACT flags carried
    // past it still refer to them.
    function void resync(longint ts);
      foreach (row_known[s, b]) begin
        row_known[s][b] = 0;
        act_after[s][b] = ts - 1;
        pre_after[s][b] = ts - 1;
        pre_limit[s][b] = LATER;
      end
      foreach (next_index[s, r]) begin
        next_index[s][r] = 0;
        rank_after[s][r] = ts - 1;
      end
    endfunction

    // A pending PRE comes before the multi-bank records of its bank, a pending ACT after them
    function void reconstruct(trace_epoch ep, trace_record_t r);
      int             position;
      command_entry_t c;
      int             b;
      int             nb;
      longint         slot_key;
      if (r.kind == REC_REFCNT) begin
        check_refresh(ep, r.sub, r.rank, r.ts, 255, r.refresh_kind, 1);
        rank_after[r.sub][r.rank] = r.ts;
        return;
      end
      slot_key = r.ts * 2 + r.sub;
      if (!ep.slot.exists(slot_key)) begin
        fail($sformatf("no command was taken at the time of %s", record_text(r)));
        return;
      end
      position = ep.slot[slot_key];
      c = ep.log[position];
      b = r.bank;
      if (c.op != r.op || {c.rank, c.bg, c.index} != r.bank ||
          (c.op == OP_ACT && r.row != c.row) || (is_column(c.op) && r.col != c.col))
        fail($sformatf("decoded command differs\n    offered %s\n    decoded %s", command_text(c), record_text(r)));
      if (!ep.traced(c)) fail($sformatf("record of a command whose trace is disabled: %s", record_text(r)));

      // Predicted commands that this record accounts for
      if (is_single(c.op)) begin
        check_pres(ep, r.sub, b, r.ts, r.pend_pre);
        check_acts(ep, r.sub, b, r.ts, r.pend_act);
      end
      if (is_multi(c.op)) begin
        for (int k = 0; k < named_count(c.op); k++) begin
          nb = named_bank(c.op, c.rank, c.index, k);
          check_acts(ep, r.sub, nb, r.ts, r.pending_acts[k]);
          act_after[r.sub][nb] = r.ts;
          if (pre_limit[r.sub][nb] == LATER) pre_limit[r.sub][nb] = r.ts;
        end
      end
      if (carries_count(c.op)) begin
        check_refresh(ep, r.sub, c.rank, r.ts, r.has_refresh ? int'(r.refresh_count) : 0, r.refresh_kind, 0);
        rank_after[r.sub][c.rank] = r.ts;
      end
      if (ep.matched[position]) fail($sformatf("command decoded twice: %s", command_text(c)));
      ep.matched[position] = 1;

      // What the trace now tells about the bank
      if (c.op == OP_ACT) begin
        row_known[r.sub][b] = 1;
        row_value[r.sub][b] = r.row;
      end
      if (is_column(c.op)) begin
        if (r.has_row) begin
          row_known[r.sub][b] = 1;
          row_value[r.sub][b] = r.row;
        end
        if (c.known && c.open) begin
          if (!row_known[r.sub][b])
            fail($sformatf("column command to an open bank whose row the trace never gave: %s", record_text(r)));
          else if (row_value[r.sub][b] != c.stored_row)
            fail($sformatf("trace gives row 0x%05h for bank 0x%02h, row 0x%05h is open",
                           row_value[r.sub][b], b, c.stored_row));
        end
      end
      if (c.op == OP_REFSB) next_index[r.sub][c.rank] = c.index + 2'd1;
      if (is_single(c.op)) begin
        act_after[r.sub][b] = r.ts;
        pre_after[r.sub][b] = r.ts;
        pre_limit[r.sub][b] = LATER;
      end
    endfunction

    function void check_pres(trace_epoch ep, bit sub, int b, longint ts, bit want);
      int found [$];
      int position;
      while (pre_cursor[sub][b] < ep.pre_list[sub][b].size() && ep.log[ep.pre_list[sub][b][pre_cursor[sub][b]]].ts < ts) begin
        position = ep.pre_list[sub][b][pre_cursor[sub][b]];
        pre_cursor[sub][b]++;
        if (ep.log[position].ts <= pre_after[sub][b] || ep.matched[position] || !ep.traced(ep.log[position])) continue;
        found.push_back(position);
      end
      if (found.size() != int'(want)) begin
        fail($sformatf("s%0d bank 0x%02h before %0d: trace gives %0d predicted PRE, %0d unrecorded PRE were taken",
                       sub, b, ts, want, found.size()));
        return;
      end
      foreach (found[k]) begin
        if (ep.log[found[k]].ts >= pre_limit[sub][b])
          fail($sformatf("predicted PRE after a multi-bank record of its bank: %s", command_text(ep.log[found[k]])));
        ep.matched[found[k]] = 1;
      end
    endfunction

    // A predicted ACT opened the row that the trace last gave for the bank, even when a
    // filtered ACT opened another row since and the record that carries the flag gives that one
    function void check_acts(trace_epoch ep, bit sub, int b, longint ts, bit want);
      int             found [$];
      int             position;
      command_entry_t c;
      while (act_cursor[sub][b] < ep.act_list[sub][b].size() && ep.log[ep.act_list[sub][b][act_cursor[sub][b]]].ts < ts) begin
        position = ep.act_list[sub][b][act_cursor[sub][b]];
        act_cursor[sub][b]++;
        if (ep.log[position].ts <= act_after[sub][b] || ep.matched[position] || !ep.traced(ep.log[position])) continue;
        found.push_back(position);
      end
      if (found.size() != int'(want)) begin
        fail($sformatf("s%0d bank 0x%02h before %0d: trace gives %0d predicted ACT, %0d unrecorded ACT were taken",
                       sub, b, ts, want, found.size()));
        return;
      end
      foreach (found[k]) begin
        c = ep.log[found[k]];
        if (!row_known[sub][b])
          fail($sformatf("ACT predicted from a row that the trace never gave: %s", command_text(c)));
        else if (row_value[sub][b] != c.row)
          fail($sformatf("predicted ACT decodes to row 0x%05h: %s", row_value[sub][b], command_text(c)));
        ep.matched[found[k]] = 1;
      end
    endfunction

    function void check_refresh(trace_epoch ep, bit sub, bit rank, longint ts, int count, bit kind, bit inclusive);
      int             found [$];
      int             position;
      command_entry_t c;
      int             cursor;
      cursor = rank_cursor[sub][rank];
      while (cursor < ep.rank_list[sub][rank].size() &&
             (ep.log[ep.rank_list[sub][rank][cursor]].ts < ts ||
              (inclusive && ep.log[ep.rank_list[sub][rank][cursor]].ts == ts))) begin
        position = ep.rank_list[sub][rank][cursor];
        cursor++;
        if (ep.log[position].ts <= rank_after[sub][rank] || ep.matched[position]) continue;
        if (!ep.traced(ep.log[position])) continue;
        found.push_back(position);
      end
      rank_cursor[sub][rank] = cursor;
      if (found.size() != count) begin
        fail($sformatf("s%0d rank %0d before %0d: trace gives %0d predicted refreshes, %0d were taken",
                       sub, rank, ts, count, found.size()));
        return;
      end
      foreach (found[k]) begin
        c = ep.log[found[k]];
        if (c.op != (kind ? OP_REFSB : OP_REFAB))
          fail($sformatf("trace gives a predicted %s, %s was taken", kind ? "REFsb" : "REFab", command_text(c)));
        else if (kind && c.index != next_index[sub][rank])
          fail($sformatf("predicted REFsb decodes to index %0d: %s", next_index[sub][rank], command_text(c)));
        if (kind) next_index[sub][rank] = next_index[sub][rank] + 2'd1;
        ep.matched[found[k]] = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Settled stream
    // ------------------------------------------------------------------------
    function void check_settled(string where);
      trace_epoch ep;
      if (deferring) resolve(HOLD_END, deferred_sync);
      if (loss_due) begin
        fail($sformatf("%s: a SYNC counted dropped records and no loss SYNC followed", where));
        loss_due = 0;
      end
      if (active != epochs.size() - 1) begin
        fail($sformatf("%s: the stream is in epoch %0d, the encoder in epoch %0d", where, active, epochs.size() - 1));
        return;
      end
      ep = epochs[active];
      ep.advance_all();
      if (missing != 0)
        fail($sformatf("%s: %0d records dropped from %0d with no loss SYNC", where, missing, first_missing));
      if (ep.expected.size() != 0) begin
        fail($sformatf("%s: %0d formed records never arrived, first %s", where, ep.expected.size(),
                       record_text(ep.expected[0])));
        ep.expected.delete();
      end
      if (held) fail($sformatf("%s: an unfinished packet is held", where));
      foreach (writes[k])
        if (!writes[k].done && writes[k].epoch == ep.number)
          fail($sformatf("%s: POLICY write of 0x%04h gave no SYNC", where, writes[k].value));
    endfunction
  endclass

  // ==========================================================================
  // Traffic: legal DDR5-like commands with optional faults
  // ==========================================================================
  class traffic_source;
    dram_model dram;
    int unsigned state;
    int        idle_permille;
    int        fault_permille;
    int        new_row_sixteenths;
    int        auto_precharge_eighths;
    bit        use_writes;
    bit        quiet [2];
    longint    refresh_interval;
    longint    fallbacks;

    int        remaining   [2][64];
    bit        write_bank  [2][64];
    bit [17:0] home_row    [2][64];
    longint    last_col    [2];
    longint    last_wr     [2];
    longint    refresh_due [2][2];
    bit        draining    [2][2];
    bit        write_phase [2];
    longint    phase_end   [2];

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
      idle_permille          = 0;
      fault_permille         = 0;
      new_row_sixteenths     = 1;
      auto_precharge_eighths = 1;
      use_writes             = 1;
      refresh_interval       = 3000;
      fallbacks              = 0;
      quiet[0]               = 0;
      quiet[1]               = 0;
      foreach (home_row[s, b]) home_row[s][b] = 18'(next_random());
      restart(0);
    endfunction

    function int unsigned next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next_random() % limit);
    endfunction

    function void restart(longint now);
      foreach (remaining[s, b]) begin
        remaining[s][b]  = 0;
        write_bank[s][b] = 0;
      end
      for (int s = 0; s < 2; s++) begin
        last_col[s]    = NEVER;
        last_wr[s]     = NEVER;
        write_phase[s] = 0;
        phase_end[s]   = now + 150;
        for (int r = 0; r < 2; r++) begin
          refresh_due[s][r] = now + refresh_interval / 2 + 700 * r + 350 * s;
          draining[s][r]    = 0;
        end
      end
    endfunction

    function command_t random_command();
      command_t c;
      c.op   = 4'(below(16));
      c.rank = 1'(below(2));
      c.bg   = 3'(below(8));
      c.bank = 2'(below(4));
      c.row  = below(2) == 0 ? home_row[0][{c.rank, c.bg, c.bank}] : 18'(next_random());
      c.col  = 11'(next_random());
      return c;
    endfunction

    function bit next(bit sub, longint now, output command_t c);
      int start;
      int b;
      bit [3:0] op;
      c = '0;
      if (quiet[sub]) return 0;
      if (idle_permille > 0 && below(1000) < idle_permille) return 0;
      if (fault_permille > 0 && below(1000) < fault_permille) begin
        c = random_command();
        c.row = home_row[sub][{c.rank, c.bg, c.bank}];
        return 1;
      end

      // Refresh, one rank at a time
      for (int r = 0; r < 2; r++)
        if (!draining[sub][r] && now >= refresh_due[sub][r] && !draining[sub][1 - r]) draining[sub][r] = 1;
      for (int r = 0; r < 2; r++) begin
        if (draining[sub][r]) begin
          bit closed;
          closed = 1;
          for (int k = 0; k < 32; k++) if (dram.open[sub][{1'(r), 5'(k)}]) closed = 0;
          if (closed && dram.check(sub, OP_REFAB, 1'(r), 0, 0, now) == 0) begin
            draining[sub][r]    = 0;
            refresh_due[sub][r] = now + refresh_interval;
            c = make_command(OP_REFAB, 1'(r), 0, 0);
            return 1;
          end
        end
      end

      // Write and read phases
      if (now >= phase_end[sub]) begin
        write_phase[sub] = use_writes ? !write_phase[sub] : 0;
        phase_end[sub]   = now + (write_phase[sub] ? 60 : 180);
      end

      // Column command
      if (now - last_col[sub] >= longint'(dram.timing.t_ccd_s)) begin
        start = below(64);
        for (int k = 0; k < 64; k++) begin
          b = (start + k) % 64;
          if (remaining[sub][b] == 0 || !dram.open[sub][b]) continue;
          op = write_bank[sub][b] ? OP_WR : OP_RD;
          if (op == OP_RD && now - last_wr[sub] < longint'(dram.timing.t_wtr_l)) continue;
          if (remaining[sub][b] == 1 && below(8) < auto_precharge_eighths) op = op == OP_WR ? OP_WRA : OP_RDA;
          if (dram.check(sub, op, 1'(b >> 5), 3'(b >> 2), 2'(b), now) != 0) continue;
          remaining[sub][b]--;
          last_col[sub] = now;
          if (op == OP_WR || op == OP_WRA) last_wr[sub] = now;
          c = make_command(op, 1'(b >> 5), 3'(b >> 2), 2'(b), 0, 11'(next_random()));
          return 1;
        end
      end

      // Precharge of a finished bank
      start = below(64);
      for (int k = 0; k < 64; k++) begin
        b = (start + k) % 64;
        if (!dram.open[sub][b] || remaining[sub][b] != 0) continue;
        if (dram.check(sub, OP_PREPB, 1'(b >> 5), 3'(b >> 2), 2'(b), now) != 0) continue;
        c = make_command(OP_PREPB, 1'(b >> 5), 3'(b >> 2), 2'(b));
        return 1;
      end

      // Activate
      start = below(64);
      for (int k = 0; k < 64; k++) begin
        b = (start + k) % 64;
        if (dram.open[sub][b] || draining[sub][b >> 5]) continue;
        if (dram.check(sub, OP_ACT, 1'(b >> 5), 3'(b >> 2), 2'(b), now) != 0) continue;
        if (below(16) < new_row_sixteenths) home_row[sub][b] = 18'(next_random());
        remaining[sub][b]  = 1 + below(3);
        write_bank[sub][b] = write_phase[sub];
        c = make_command(OP_ACT, 1'(b >> 5), 3'(b >> 2), 2'(b), home_row[sub][b]);
        return 1;
      end

      // Nothing legal is due: a command that names no bank
      fallbacks++;
      c = make_command(4'(10 + below(6)), 1'(below(2)), 3'(below(8)), 2'(below(4)));
      return 1;
    endfunction
  endclass

endpackage
