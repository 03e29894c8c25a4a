// ----------------------------------------------------------------------------
// ammolite_dte.sv : DDR5 command trace encoder, top level
// ----------------------------------------------------------------------------
module ammolite_dte
  import dte_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  // mc_clk domain, west
  input  logic         mc_clk,
  input  logic         mc_rst_n,

  input  logic         cmd0_valid,
  input  logic [3:0]   cmd0_op,
  input  logic         cmd0_rank,
  input  logic [2:0]   cmd0_bg,
  input  logic [1:0]   cmd0_bank,
  input  logic [17:0]  cmd0_row,
  input  logic [10:0]  cmd0_col,

  input  logic         cmd1_valid,
  input  logic [3:0]   cmd1_op,
  input  logic         cmd1_rank,
  input  logic [2:0]   cmd1_bg,
  input  logic [1:0]   cmd1_bank,
  input  logic [17:0]  cmd1_row,
  input  logic [10:0]  cmd1_col,

  // mc_clk domain, east
  output logic [3:0]   trig_out,

  // trc_clk domain, east
  input  logic         trc_clk,
  input  logic         trc_rst_n,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // apb_clk domain, north
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, north
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================
  logic mc_root;
  logic trc_root;
  logic apb_root;
  logic mc_reset_n;
  logic trc_reset_n;
  logic apb_reset_n;

  dte_clock_mux u_mc_clock_mux (
    .func_clk  (mc_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mc_root)
  );

  dte_clock_mux u_trc_clock_mux (
    .func_clk  (trc_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (trc_root)
  );

  dte_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_root)
  );

  dte_reset_sync u_mc_reset_sync (
    .clk       (mc_root),
    .rst_n_in  (mc_rst_n),
    .rst_n_out (mc_reset_n)
  );

  dte_reset_sync u_trc_reset_sync (
    .clk       (trc_root),
    .rst_n_in  (trc_rst_n),
    .rst_n_out (trc_reset_n)
  );

  dte_reset_sync u_apb_reset_sync (
    .clk       (apb_root),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_reset_n)
  );

  // ==========================================================================
  // Timebase and registers
  // ==========================================================================
  logic [TIME_BITS-1:0] time_now;
  policy_t              policy;
  logic                 policy_apply;
  timing_t              timing;
  trigger_t [3:0]       triggers;
  logic [15:0]          idle_close;

  logic                 bus_request;
  logic                 bus_write;
  logic [11:0]          bus_address;
  logic [31:0]          bus_write_data;
  logic                 bus_acknowledge;
  logic [31:0]          bus_read_data;
  logic                 bus_error;

  logic [1:0]           count_command;
  logic [1:0]           count_predicted;
  logic [1:0]           count_error;
  logic [1:0]           count_record;
  logic [1:0]           count_loss;
  logic                 count_packet;
  logic                 buffer_empty;
  logic                 buffer_full;
  logic [8:0]           buffer_level;

  dte_timebase u_timebase (
    .clk      (mc_root),
    .rst_n    (mc_reset_n),
    .time_now (time_now)
  );

  dte_apb_bridge u_apb_bridge (
    .apb_clk         (apb_root),
    .apb_rst_n       (apb_reset_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .mc_rst_n        (mc_reset_n),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_acknowledge (bus_acknowledge),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error)
  );

  dte_regs u_regs (
    .clk             (mc_root),
    .rst_n           (mc_reset_n),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_acknowledge (bus_acknowledge),
    .bus_read_data   (bus_read_data),
    .bus_error       (bus_error),
    .policy          (policy),
    .policy_apply    (policy_apply),
    .timing          (timing),
    .triggers        (triggers),
    .idle_close      (idle_close),
    .count_command   (count_command),
    .count_predicted (count_predicted),
    .count_error     (count_error),
    .count_record    (count_record),
    .count_loss      (count_loss),
    .count_packet    (count_packet),
    .buffer_empty    (buffer_empty),
    .buffer_full     (buffer_full),
    .buffer_level    (buffer_level)
  );

  // ==========================================================================
  // Subchannel pipelines
  // ==========================================================================
  logic                      resync;
  logic [4:0]                resync_reason;

  logic [1:0]                record_valid;
  record_t [1:0]             record;
  logic [1:0]                marker_valid;
  logic [4:0]                marker_reason [2];
  logic [TIME_BITS-1:0]      marker_time [2];

  logic [1:0]                check_valid;
  command_t [1:0]            check_command;
  logic [VIOLATION_BITS-1:0] check_violations [2];

  dte_subchannel #(.SUB(0)) u_subchannel0 (
    .clk              (mc_root),
    .rst_n            (mc_reset_n),
    .scan_en          (scan_en),
    .in_valid         (cmd0_valid),
    .in_op            (cmd0_op),
    .in_rank          (cmd0_rank),
    .in_bg            (cmd0_bg),
    .in_bank          (cmd0_bank),
    .in_row           (cmd0_row),
    .in_col           (cmd0_col),
    .time_now         (time_now),
    .policy           (policy),
    .policy_apply     (policy_apply),
    .timing           (timing),
    .resync           (resync),
    .resync_reason    (resync_reason),
    .record_valid     (record_valid[0]),
    .record           (record[0]),
    .marker_valid     (marker_valid[0]),
    .marker_reason    (marker_reason[0]),
    .marker_time      (marker_time[0]),
    .check_valid      (check_valid[0]),
    .check_command    (check_command[0]),
    .check_violations (check_violations[0]),
    .count_command    (count_command[0]),
    .count_predicted  (count_predicted[0]),
    .count_error      (count_error[0])
  );

  dte_subchannel #(.SUB(1)) u_subchannel1 (
    .clk              (mc_root),
    .rst_n            (mc_reset_n),
    .scan_en          (scan_en),
    .in_valid         (cmd1_valid),
    .in_op            (cmd1_op),
    .in_rank          (cmd1_rank),
    .in_bg            (cmd1_bg),
    .in_bank          (cmd1_bank),
    .in_row           (cmd1_row),
    .in_col           (cmd1_col),
    .time_now         (time_now),
    .policy           (policy),
    .policy_apply     (policy_apply),
    .timing           (timing),
    .resync           (resync),
    .resync_reason    (resync_reason),
    .record_valid     (record_valid[1]),
    .record           (record[1]),
    .marker_valid     (marker_valid[1]),
    .marker_reason    (marker_reason[1]),
    .marker_time      (marker_time[1]),
    .check_valid      (check_valid[1]),
    .check_command    (check_command[1]),
    .check_violations (check_violations[1]),
    .count_command    (count_command[1]),
    .count_predicted  (count_predicted[1]),
    .count_error      (count_error[1])
  );

  // ==========================================================================
  // Triggers
  // ==========================================================================
  dte_trigger u_trigger (
    .clk              (mc_root),
    .rst_n            (mc_reset_n),
    .triggers         (triggers),
    .check_valid      (check_valid),
    .check_command    (check_command),
    .check_violations (check_violations),
    .trig_out         (trig_out)
  );

  // ==========================================================================
  // Ordering window and packer
  // ==========================================================================
  logic          flush;
  logic [1:0]    merge_valid;
  record_t [1:0] merge_record;
  logic          merge_ready;

  logic          packet_valid;
  logic [255:0]  packet_data;
  logic          packet_ready;

  dte_window #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_window (
    .clk           (mc_root),
    .rst_n         (mc_reset_n),
    .scan_en       (scan_en),
    .time_now      (time_now),
    .policy        (policy),
    .record_valid  (record_valid),
    .record        (record),
    .marker_valid  (marker_valid),
    .marker_reason (marker_reason),
    .marker_time   (marker_time),
    .flush         (flush),
    .resync        (resync),
    .resync_reason (resync_reason),
    .merge_valid   (merge_valid),
    .merge_record  (merge_record),
    .merge_ready   (merge_ready),
    .count_record  (count_record),
    .count_loss    (count_loss)
  );

  dte_packer u_packer (
    .clk          (mc_root),
    .rst_n        (mc_reset_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .idle_close   (idle_close),
    .merge_valid  (merge_valid),
    .merge_record (merge_record),
    .merge_ready  (merge_ready),
    .packet_valid (packet_valid),
    .packet_data  (packet_data),
    .packet_ready (packet_ready),
    .count_packet (count_packet)
  );

  // ==========================================================================
  // Trace buffer and drain
  // ==========================================================================
  logic         drain_request;
  logic         drain_valid;
  logic [255:0] drain_data;

  logic         fifo_write;
  logic [255:0] fifo_write_data;
  logic         fifo_full;
  logic         fifo_read;
  logic [255:0] fifo_read_data;
  logic         fifo_empty;

  dte_trace_buffer u_trace_buffer (
    .clk           (mc_root),
    .rst_n         (mc_reset_n),
    .flush         (flush),
    .packet_valid  (packet_valid),
    .packet_data   (packet_data),
    .packet_ready  (packet_ready),
    .drain_request (drain_request),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .buffer_empty  (buffer_empty),
    .buffer_full   (buffer_full),
    .buffer_level  (buffer_level)
  );

  dte_drain u_drain (
    .clk             (mc_root),
    .rst_n           (mc_reset_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .buffer_empty    (buffer_empty),
    .drain_request   (drain_request),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .fifo_full       (fifo_full)
  );

  // ==========================================================================
  // Clock crossing and stream output
  // ==========================================================================
  dte_async_fifo u_async_fifo (
    .write_clk   (mc_root),
    .write_rst_n (mc_reset_n),
    .scan_en     (scan_en),
    .write       (fifo_write),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .flush       (flush),
    .read_clk    (trc_root),
    .read_rst_n  (trc_reset_n),
    .read        (fifo_read),
    .read_data   (fifo_read_data),
    .empty       (fifo_empty)
  );

  dte_axis_out u_axis_out (
    .clk        (trc_root),
    .rst_n      (trc_reset_n),
    .scan_en    (scan_en),
    .fifo_empty (fifo_empty),
    .fifo_read  (fifo_read),
    .fifo_data  (fifo_read_data),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tlast      (m_axis_tlast),
    .tready     (m_axis_tready)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the layout, so the outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
