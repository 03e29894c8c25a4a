// ----------------------------------------------------------------------------
// dte_shadow.sv : bank-state shadow and command prediction
// ----------------------------------------------------------------------------
module dte_shadow
  import dte_pkg::*;
#(
  parameter int SUB = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 capture_valid,
  input  command_t             capture_command,
  input  logic [TIME_BITS-1:0] capture_time,

  // verilator lint_off UNUSEDSIGNAL
  input  policy_t              policy,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 policy_apply,
  input  logic                 resync,

  output logic                 shadow_valid,
  output command_t             shadow_command,
  output logic [TIME_BITS-1:0] shadow_time,
  output logic                 shadow_known,
  output logic                 shadow_open,
  output logic                 shadow_full,
  output logic [ROW_BITS-1:0]  shadow_row,
  output logic                 shadow_traced,
  output logic                 shadow_candidate,
  output logic                 shadow_state_violation
);

  // ==========================================================================
  // Policy copy
  // ==========================================================================
  // The copy is loaded at the edge that samples policy_apply, so the first
  // command handled under the new word is the one taken at that same edge.
  logic [3:0] trace_enable;
  logic [1:0] refresh_predict;
  logic       act_predict;
  logic       closed_page;

  always_ff @(posedge clk) begin
    if (!rst_n || policy_apply) begin
      trace_enable    <= policy.trace_enable;
      refresh_predict <= policy.refresh_predict;
      act_predict     <= policy.act_predict;
      closed_page     <= policy.closed_page;
    end
  end

  logic resync_any;

  assign resync_any = resync || policy_apply;

  // ==========================================================================
  // Command decode
  // ==========================================================================
  logic [3:0]           op;
  logic [BANK_BITS-1:0] address;
  logic                 is_act;
  logic                 is_column;
  logic                 is_auto;
  logic                 is_prepb;
  logic                 is_presb;
  logic                 is_preab;
  logic                 is_refab;
  logic                 is_refsb;
  logic                 is_single;
  logic                 traced;

  assign op        = capture_command.op;
  assign address   = {capture_command.rank, capture_command.bg, capture_command.bank};
  assign is_act    = (op == OP_ACT);
  assign is_column = (op == OP_RD) || (op == OP_RDA) || (op == OP_WR) || (op == OP_WRA);
  assign is_auto   = (op == OP_RDA) || (op == OP_WRA);
  assign is_prepb  = (op == OP_PREPB);
  assign is_presb  = (op == OP_PRESB);
  assign is_preab  = (op == OP_PREAB);
  assign is_refab  = (op == OP_REFAB);
  assign is_refsb  = (op == OP_REFSB);
  assign is_single = is_act || is_column || is_prepb;
  assign traced    = trace_enable[2 * SUB + int'(capture_command.rank)];

  // Banks named
  logic [BANKS-1:0] named_single;
  logic [BANKS-1:0] named_close;
  logic [BANKS-1:0] named_act;
  logic [BANKS-1:0] named_column;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic same_rank;
      logic same_index;
      same_rank       = (capture_command.rank == b[5]);
      same_index      = same_rank && (capture_command.bank == b[1:0]);
      named_single[b] = capture_valid && is_single && (address == b[5:0]);
      named_act[b]    = named_single[b] && is_act;
      named_column[b] = named_single[b] && is_column;
      named_close[b]  = (named_single[b] && (is_auto || is_prepb))
                     || (capture_valid && (is_presb || is_refsb) && same_index)
                     || (capture_valid && (is_preab || is_refab) && same_rank);
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================
  logic [BANKS-1:0]               known;
  logic [BANKS-1:0]               open;
  logic [BANKS-1:0]               accessed;
  logic [BANKS-1:0]               full;
  logic [BANKS-1:0]               row_sent;
  logic [BANKS-1:0][ROW_BITS-1:0] row;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        known[b]    <= 1'b0;
        open[b]     <= 1'b0;
        accessed[b] <= 1'b0;
      end else if (named_act[b]) begin
        known[b]    <= 1'b1;
        open[b]     <= 1'b1;
        accessed[b] <= 1'b0;
      end else if (named_close[b]) begin
        known[b]    <= 1'b1;
        open[b]     <= 1'b0;
        accessed[b] <= 1'b0;
      end else if (named_column[b] && open[b]) begin
        accessed[b] <= 1'b1;
      end
    end

    // A resynchronization overrides the update of the command before it,
    // because that command is handled ahead of the resynchronization.
    always_ff @(posedge clk) begin
      if (!rst_n || resync_any) begin
        full[b] <= 1'b1;
      end else if (named_single[b] && traced) begin
        full[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || resync_any) begin
        row_sent[b] <= 1'b0;
      end else if (named_act[b]) begin
        row_sent[b] <= traced;
      end else if (named_column[b] && traced && full[b] && open[b]) begin
        row_sent[b] <= 1'b1;
      end
    end

    // Stored row
    logic                row_clk;
    logic [ROW_BITS-1:0] row_q;

    dte_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (named_act[b] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= capture_command.row;
      end
    end

    assign row[b] = row_q;

    a_open_known: assert property (@(posedge clk) disable iff (!rst_n) (!open[b] || known[b]));

  end

  // ==========================================================================
  // Expected refresh index
  // ==========================================================================
  // The index follows each REFsb of a traced subchannel and rank, whether
  // predicted, recorded or in breach of a rule. A filtered REFsb forms no
  // record and leaves it, so that a decoder rebuilds the index from the
  // trace alone, and a policy resynchronization keeps it.
  logic [1:0][1:0] refresh_index;

  for (genvar r = 0; r < 2; r++) begin : g_rank
    always_ff @(posedge clk) begin
      if (!rst_n || resync) begin
        refresh_index[r] <= 2'd0;
      end else if (capture_valid && is_refsb && traced && (capture_command.rank == 1'(r))) begin
        refresh_index[r] <= capture_command.bank + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Lookup and prediction
  // ==========================================================================
  logic                known_selected;
  logic                open_selected;
  logic                accessed_selected;
  logic                full_selected;
  logic                row_sent_selected;
  logic [ROW_BITS-1:0] row_selected;
  logic                row_match;
  logic                index_match;
  logic                predict_act;
  logic                predict_pre;
  logic                predict_refab;
  logic                predict_refsb;
  logic                candidate;

  assign known_selected    = known[address];
  assign open_selected     = open[address];
  assign accessed_selected = accessed[address];
  assign full_selected     = full[address];
  assign row_sent_selected = row_sent[address];
  assign row_selected      = row[address];
  assign row_match         = (row_selected == capture_command.row);
  assign index_match       = (capture_command.bank == refresh_index[capture_command.rank]);

  assign predict_act   = is_act && act_predict && !open_selected && row_sent_selected && row_match;
  assign predict_pre   = is_prepb && closed_page && open_selected && accessed_selected;
  assign predict_refab = is_refab && (refresh_predict == 2'd1);
  assign predict_refsb = is_refsb && (refresh_predict == 2'd2) && index_match;
  assign candidate     = traced && ((known_selected && !full_selected && (predict_act || predict_pre))
                                 || predict_refab || predict_refsb);

  // State rule
  logic [1:0]      rank_open;
  logic [1:0][3:0] index_open;
  logic            state_violation;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rank_open[r] = |open[32 * r +: 32];
      for (int i = 0; i < 4; i++) begin
        index_open[r][i] = 1'b0;
        for (int g = 0; g < 8; g++) begin
          index_open[r][i] = index_open[r][i] || open[32 * r + 4 * g + i];
        end
      end
    end
  end

  assign state_violation = (is_act && open_selected)
                        || (is_column && known_selected && !open_selected)
                        || (is_refab && rank_open[capture_command.rank])
                        || (is_refsb && index_open[capture_command.rank][capture_command.bank]);

  // ==========================================================================
  // C1 register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid           <= 1'b0;
      shadow_command         <= '0;
      shadow_known           <= 1'b0;
      shadow_open            <= 1'b0;
      shadow_full            <= 1'b0;
      shadow_row             <= '0;
      shadow_traced          <= 1'b0;
      shadow_candidate       <= 1'b0;
      shadow_state_violation <= 1'b0;
    end else begin
      shadow_valid <= capture_valid;
      if (capture_valid) begin
        shadow_command         <= capture_command;
        shadow_known           <= known_selected;
        shadow_open            <= open_selected;
        shadow_full            <= full_selected;
        shadow_row             <= row_selected;
        shadow_traced          <= traced;
        shadow_candidate       <= candidate;
        shadow_state_violation <= state_violation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_time <= '0;
    end else begin
      shadow_time <= capture_time;
    end
  end

endmodule
