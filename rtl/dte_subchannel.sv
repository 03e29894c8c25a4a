// ----------------------------------------------------------------------------
// dte_subchannel.sv : command pipeline of one subchannel
// ----------------------------------------------------------------------------
module dte_subchannel
  import dte_pkg::*;
#(
  parameter int SUB = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [3:0]                in_op,
  input  logic                      in_rank,
  input  logic [2:0]                in_bg,
  input  logic [1:0]                in_bank,
  input  logic [ROW_BITS-1:0]       in_row,
  input  logic [COL_BITS-1:0]       in_col,

  input  logic [TIME_BITS-1:0]      time_now,
  // verilator lint_off UNUSEDSIGNAL
  input  policy_t                   policy,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      policy_apply,
  input  timing_t                   timing,
  input  logic                      resync,
  input  logic [4:0]                resync_reason,

  output logic                      record_valid,
  output record_t                   record,
  output logic                      marker_valid,
  output logic [4:0]                marker_reason,
  output logic [TIME_BITS-1:0]      marker_time,

  output logic                      check_valid,
  output command_t                  check_command,
  output logic [VIOLATION_BITS-1:0] check_violations,

  output logic                      count_command,
  output logic                      count_predicted,
  output logic                      count_error
);

  // ==========================================================================
  // C0 port register
  // ==========================================================================
  logic                 capture_valid;
  command_t             capture_command;
  logic [TIME_BITS-1:0] capture_time;

  dte_cmd_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_op           (in_op),
    .in_rank         (in_rank),
    .in_bg           (in_bg),
    .in_bank         (in_bank),
    .in_row          (in_row),
    .in_col          (in_col),
    .time_now        (time_now),
    .capture_valid   (capture_valid),
    .capture_command (capture_command),
    .capture_time    (capture_time)
  );

  // ==========================================================================
  // C1 bank shadow
  // ==========================================================================
  logic                 shadow_valid;
  command_t             shadow_command;
  logic [TIME_BITS-1:0] shadow_time;
  logic                 shadow_known;
  logic                 shadow_open;
  logic                 shadow_full;
  logic [ROW_BITS-1:0]  shadow_row;
  logic                 shadow_traced;
  logic                 shadow_candidate;
  logic                 shadow_state_violation;

  dte_shadow #(.SUB(SUB)) u_shadow (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .capture_valid          (capture_valid),
    .capture_command        (capture_command),
    .capture_time           (capture_time),
    .policy                 (policy),
    .policy_apply           (policy_apply),
    .resync                 (resync),
    .shadow_valid           (shadow_valid),
    .shadow_command         (shadow_command),
    .shadow_time            (shadow_time),
    .shadow_known           (shadow_known),
    .shadow_open            (shadow_open),
    .shadow_full            (shadow_full),
    .shadow_row             (shadow_row),
    .shadow_traced          (shadow_traced),
    .shadow_candidate       (shadow_candidate),
    .shadow_state_violation (shadow_state_violation)
  );

  // ==========================================================================
  // C2 timing checks
  // ==========================================================================
  logic [VIOLATION_BITS-1:0] bank_violations;
  logic [VIOLATION_BITS-1:0] rank_violations;

  dte_history u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .time_low        (time_now[PARAM_BITS-1:0]),
    .t_rcd           (timing.t_rcd),
    .t_rp            (timing.t_rp),
    .t_ras           (timing.t_ras),
    .t_rc            (timing.t_rc),
    .t_rtp           (timing.t_rtp),
    .t_wr            (timing.t_wr),
    .capture_valid   (capture_valid),
    .capture_address ({capture_command.rank, capture_command.bg, capture_command.bank}),
    .shadow_valid    (shadow_valid),
    .shadow_op       (shadow_command.op),
    .shadow_address  ({shadow_command.rank, shadow_command.bg, shadow_command.bank}),
    .shadow_time     (shadow_time[HISTORY_BITS-1:0]),
    .shadow_known    (shadow_known),
    .shadow_open     (shadow_open),
    .bank_violations (bank_violations)
  );

  dte_rank_timing u_rank_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .timing          (timing),
    .shadow_valid    (shadow_valid),
    .shadow_op       (shadow_command.op),
    .shadow_rank     (shadow_command.rank),
    .shadow_bg       (shadow_command.bg),
    .shadow_bank     (shadow_command.bank),
    .shadow_time     (shadow_time[HISTORY_BITS-1:0]),
    .time_low        (time_now[PARAM_BITS-1:0]),
    .rank_violations (rank_violations)
  );

  // ==========================================================================
  // C2 check register and C3 record
  // ==========================================================================
  dte_record #(.SUB(SUB)) u_record (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .shadow_valid           (shadow_valid),
    .shadow_command         (shadow_command),
    .shadow_time            (shadow_time),
    .shadow_known           (shadow_known),
    .shadow_open            (shadow_open),
    .shadow_full            (shadow_full),
    .shadow_row             (shadow_row),
    .shadow_traced          (shadow_traced),
    .shadow_candidate       (shadow_candidate),
    .shadow_state_violation (shadow_state_violation),
    .bank_violations        (bank_violations),
    .rank_violations        (rank_violations),
    .resync                 (resync),
    .resync_reason          (resync_reason),
    .policy_apply           (policy_apply),
    .check_valid            (check_valid),
    .check_command          (check_command),
    .check_violations       (check_violations),
    .record_valid           (record_valid),
    .record                 (record),
    .marker_valid           (marker_valid),
    .marker_reason          (marker_reason),
    .marker_time            (marker_time),
    .count_command          (count_command),
    .count_predicted        (count_predicted),
    .count_error            (count_error)
  );

endmodule
