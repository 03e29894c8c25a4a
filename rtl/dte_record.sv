// ----------------------------------------------------------------------------
// dte_record.sv : check register, record formation and markers
// ----------------------------------------------------------------------------
module dte_record
  import dte_pkg::*;
#(
  parameter int SUB = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      shadow_valid,
  input  command_t                  shadow_command,
  input  logic [TIME_BITS-1:0]      shadow_time,
  input  logic                      shadow_known,
  input  logic                      shadow_open,
  input  logic                      shadow_full,
  input  logic [ROW_BITS-1:0]       shadow_row,
  input  logic                      shadow_traced,
  input  logic                      shadow_candidate,
  input  logic                      shadow_state_violation,
  input  logic [VIOLATION_BITS-1:0] bank_violations,
  input  logic [VIOLATION_BITS-1:0] rank_violations,

  input  logic                      resync,
  input  logic [4:0]                resync_reason,
  input  logic                      policy_apply,

  output logic                      check_valid,
  output command_t                  check_command,
  output logic [VIOLATION_BITS-1:0] check_violations,

  output logic                      record_valid,
  output record_t                   record,
  output logic                      marker_valid,
  output logic [4:0]                marker_reason,
  output logic [TIME_BITS-1:0]      marker_time,

  output logic                      count_command,
  output logic                      count_predicted,
  output logic                      count_error
);

  localparam logic [7:0] REFRESH_FULL = 8'd255;

  // ==========================================================================
  // C2 register
  // ==========================================================================
  logic                      c2_known;
  logic                      c2_open;
  logic                      c2_full;
  logic [ROW_BITS-1:0]       c2_row;
  logic                      c2_traced;
  logic                      c2_candidate;
  logic [TIME_BITS-1:0]      c2_time;
  logic [VIOLATION_BITS-1:0] violations;

  always_comb begin
    violations          = bank_violations | rank_violations;
    violations[V_STATE] = shadow_state_violation;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid      <= 1'b0;
      check_command    <= '0;
      check_violations <= '0;
      c2_known         <= 1'b0;
      c2_open          <= 1'b0;
      c2_full          <= 1'b0;
      c2_row           <= '0;
      c2_traced        <= 1'b0;
      c2_candidate     <= 1'b0;
    end else begin
      check_valid <= shadow_valid;
      if (shadow_valid) begin
        check_command    <= shadow_command;
        check_violations <= violations;
        c2_known         <= shadow_known;
        c2_open          <= shadow_open;
        c2_full          <= shadow_full;
        c2_row           <= shadow_row;
        c2_traced        <= shadow_traced;
        c2_candidate     <= shadow_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_time <= '0;
    end else begin
      c2_time <= shadow_time;
    end
  end

  // ==========================================================================
  // Marker pipeline
  // ==========================================================================
  // A resynchronization sampled at edge X travels with the pipeline slot of
  // the command taken at X, so the marker leaves beside that command's record
  // and the pending state is cleared between the records of X - 1 and X.
  logic [2:0]      marker_stage;
  logic [1:0]      clear_stage;
  logic [2:0][4:0] reason_stage;
  logic [4:0]      reason_in;

  always_comb begin
    reason_in              = '0;
    reason_in[SYNC_LOSS]   = resync && resync_reason[SYNC_LOSS];
    reason_in[SYNC_FLUSH]  = resync && resync_reason[SYNC_FLUSH];
    reason_in[SYNC_POLICY] = policy_apply;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_stage <= '0;
      clear_stage  <= '0;
      for (int k = 0; k < 3; k++) begin
        reason_stage[k] <= '0;
      end
    end else begin
      marker_stage    <= {marker_stage[1:0], resync || policy_apply};
      clear_stage     <= {clear_stage[0], resync};
      reason_stage[0] <= reason_in;
      reason_stage[1] <= reason_stage[0];
      reason_stage[2] <= reason_stage[1];
    end
  end

  logic clear_pending;

  assign clear_pending = clear_stage[1];

  // ==========================================================================
  // Classification
  // ==========================================================================
  logic [3:0]           op;
  logic                 rank;
  logic [1:0]           index;
  logic [BANK_BITS-1:0] address;
  logic                 is_act;
  logic                 is_column;
  logic                 is_prepb;
  logic                 is_refresh;
  logic                 is_single;
  logic                 is_index_wide;
  logic                 is_rank_wide;
  logic                 refresh_blocked;
  logic                 any_violation;
  logic                 predicted;
  logic                 forms_record;
  logic                 refresh_predicted;
  logic                 refresh_saturates;

  assign op         = check_command.op;
  assign rank       = check_command.rank;
  assign index      = check_command.bank;
  assign address    = {check_command.rank, check_command.bg, check_command.bank};
  assign is_act     = (op == OP_ACT);
  assign is_column  = (op == OP_RD) || (op == OP_RDA) || (op == OP_WR) || (op == OP_WRA);
  assign is_prepb   = (op == OP_PREPB);
  assign is_refresh = (op == OP_REFAB) || (op == OP_REFSB);
  assign is_single  = is_act || is_column || is_prepb;

  assign is_index_wide = (op == OP_PRESB) || (op == OP_REFSB);
  assign is_rank_wide  = (op == OP_PREAB) || (op == OP_REFAB);

  assign any_violation     = |check_violations;
  assign predicted         = check_valid && c2_traced && c2_candidate && !any_violation && !refresh_blocked;
  assign forms_record      = check_valid && c2_traced && !predicted;
  assign refresh_predicted = predicted && is_refresh;

  // ==========================================================================
  // Pending flags and refresh counts
  // ==========================================================================
  logic [BANKS-1:0] pending_pre;
  logic [BANKS-1:0] pending_act;
  logic [1:0][7:0]  refresh_count;
  logic [1:0]       refresh_kind;

  // A count never mixes the two kinds, so a refresh of the other kind is
  // recorded while the count is not 0.
  assign refresh_blocked   = is_refresh && (refresh_count[rank] != 8'd0) && (refresh_kind[rank] != (op == OP_REFSB));
  assign refresh_saturates = refresh_predicted && (refresh_count[rank] == REFRESH_FULL - 8'd1);

  for (genvar b = 0; b < BANKS; b++) begin : g_pending
    logic here;
    logic same_rank;
    logic same_index;
    logic named_wide;

    assign here       = (address == BANK_BITS'(b));
    assign same_rank  = (rank == b[5]);
    assign same_index = same_rank && (index == b[1:0]);
    assign named_wide = (is_index_wide && same_index) || (is_rank_wide && same_rank);

    always_ff @(posedge clk) begin
      if (!rst_n || clear_pending) begin
        pending_pre[b] <= 1'b0;
        pending_act[b] <= 1'b0;
      end else if (here && forms_record && is_single) begin
        pending_pre[b] <= 1'b0;
        pending_act[b] <= 1'b0;
      end else if (named_wide && forms_record) begin
        pending_act[b] <= 1'b0;
      end else if (here && predicted && is_prepb) begin
        pending_pre[b] <= 1'b1;
      end else if (here && predicted && is_act) begin
        pending_act[b] <= 1'b1;
      end
    end
  end

  // Pending ACTs of the banks that a multi-bank record names
  logic [7:0]  index_acts;
  logic [31:0] rank_acts;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      index_acts[g] = pending_act[{rank, 3'(g), index}];
    end
  end

  assign rank_acts = pending_act[32 * int'(rank) +: 32];

  // A record of PREab or REFab leaves the count to the next other record of
  // the rank.
  for (genvar r = 0; r < 2; r++) begin : g_refresh
    logic here;

    assign here = (rank == 1'(r));

    always_ff @(posedge clk) begin
      if (!rst_n || clear_pending) begin
        refresh_count[r] <= 8'd0;
        refresh_kind[r]  <= 1'b0;
      end else if (here && ((forms_record && !is_rank_wide) || refresh_saturates)) begin
        refresh_count[r] <= 8'd0;
      end else if (here && refresh_predicted) begin
        refresh_count[r] <= refresh_count[r] + 8'd1;
        refresh_kind[r]  <= (op == OP_REFSB);
      end
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================
  record_t record_next;
  logic    carries_refresh;

  assign carries_refresh = (refresh_count[rank] != 8'd0);

  always_comb begin
    record_next            = '0;
    record_next.sub        = 1'(SUB);
    record_next.op         = op;
    record_next.bank       = address;
    record_next.time_stamp = c2_time;

    if (refresh_saturates) begin
      record_next.kind          = REC_REFCNT;
      record_next.has_refresh   = 1'b1;
      record_next.refresh_kind  = (op == OP_REFSB);
      record_next.refresh_count = REFRESH_FULL;
    end else begin
      record_next.kind        = any_violation ? REC_ERR : REC_CMD;
      record_next.pred_pre    = is_single && pending_pre[address];
      record_next.pred_act    = is_single && pending_act[address];
      record_next.has_row     = is_act || (is_column && c2_full && c2_open);
      record_next.has_col     = is_column;
      record_next.row_unknown = is_column && !c2_known;
      if (is_act) begin
        record_next.row = check_command.row;
      end else if (is_column && c2_full && c2_open) begin
        record_next.row = c2_row;
      end
      if (is_column) begin
        record_next.col = check_command.col;
      end
      if (is_index_wide) begin
        record_next.pending_acts = {24'd0, index_acts};
      end else if (is_rank_wide) begin
        record_next.pending_acts = rank_acts;
      end
      if (carries_refresh && !is_rank_wide) begin
        record_next.has_refresh   = 1'b1;
        record_next.refresh_kind  = refresh_kind[rank];
        record_next.refresh_count = refresh_count[rank];
      end
      if (any_violation) begin
        record_next.violations = check_violations;
      end
    end
  end

  // ==========================================================================
  // C3 register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid    <= 1'b0;
      record          <= '0;
      marker_valid    <= 1'b0;
      marker_reason   <= '0;
      count_command   <= 1'b0;
      count_predicted <= 1'b0;
      count_error     <= 1'b0;
    end else begin
      record_valid    <= forms_record || refresh_saturates;
      record          <= record_next;
      marker_valid    <= marker_stage[2];
      marker_reason   <= reason_stage[2];
      count_command   <= check_valid;
      count_predicted <= predicted;
      count_error     <= forms_record && any_violation;
    end
  end

  // The record time moves in every cycle, so it is also the marker time
  assign marker_time = record.time_stamp;

endmodule
