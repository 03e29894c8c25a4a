// ----------------------------------------------------------------------------
// dte_regs.sv : register file and counters
// ----------------------------------------------------------------------------
module dte_regs
  import dte_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // handshake with the APB bridge
  input  logic           bus_request,
  input  logic           bus_write,
  input  logic [11:0]    bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           bus_acknowledge,
  output logic [31:0]    bus_read_data,
  output logic           bus_error,

  // configuration
  output policy_t        policy,
  output logic           policy_apply,
  output timing_t        timing,
  output trigger_t [3:0] triggers,
  output logic [15:0]    idle_close,

  // events and status
  input  logic [1:0]     count_command,
  input  logic [1:0]     count_predicted,
  input  logic [1:0]     count_error,
  input  logic [1:0]     count_record,
  input  logic [1:0]     count_loss,
  input  logic           count_packet,
  input  logic           buffer_empty,
  input  logic           buffer_full,
  input  logic [8:0]     buffer_level
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_POLICY           = 12'h004;
  localparam logic [11:0] ADDR_IDLE_CLOSE       = 12'h008;
  localparam logic [11:0] ADDR_T_RCD            = 12'h010;
  localparam logic [11:0] ADDR_T_RP             = 12'h014;
  localparam logic [11:0] ADDR_T_RAS            = 12'h018;
  localparam logic [11:0] ADDR_T_RC             = 12'h01C;
  localparam logic [11:0] ADDR_T_RRD_S          = 12'h020;
  localparam logic [11:0] ADDR_T_RRD_L          = 12'h024;
  localparam logic [11:0] ADDR_T_FAW            = 12'h028;
  localparam logic [11:0] ADDR_T_CCD_S          = 12'h02C;
  localparam logic [11:0] ADDR_T_CCD_L          = 12'h030;
  localparam logic [11:0] ADDR_T_WTR_S          = 12'h034;
  localparam logic [11:0] ADDR_T_WTR_L          = 12'h038;
  localparam logic [11:0] ADDR_T_RTP            = 12'h03C;
  localparam logic [11:0] ADDR_T_WR             = 12'h040;
  localparam logic [11:0] ADDR_T_RFC            = 12'h044;
  localparam logic [11:0] ADDR_T_RFCSB          = 12'h048;
  localparam logic [11:0] ADDR_T_REFI_MAX       = 12'h04C;
  localparam logic [11:0] ADDR_TRIGGER          = 12'h080;
  localparam logic [11:0] ADDR_COUNT_COMMAND0   = 12'h100;
  localparam logic [11:0] ADDR_COUNT_COMMAND1   = 12'h104;
  localparam logic [11:0] ADDR_COUNT_PREDICTED0 = 12'h108;
  localparam logic [11:0] ADDR_COUNT_PREDICTED1 = 12'h10C;
  localparam logic [11:0] ADDR_COUNT_ERROR      = 12'h110;
  localparam logic [11:0] ADDR_COUNT_RECORD     = 12'h114;
  localparam logic [11:0] ADDR_COUNT_LOSS       = 12'h118;
  localparam logic [11:0] ADDR_COUNT_PACKET     = 12'h11C;
  localparam logic [11:0] ADDR_STATUS           = 12'h120;

  localparam logic [31:0] ID_VALUE     = 32'h4454_4502;
  localparam logic [7:0]  POLICY_RESET = 8'hF6;

  // ==========================================================================
  // Request handshake
  // ==========================================================================
  logic request_seen;
  logic access;
  logic write_access;

  dte_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (bus_request),
    .q   (request_seen)
  );

  // The access is done once, in the cycle before the acknowledge rises. It is
  // also blocked in reset, where the acknowledge is held low, to keep the
  // read data still while the bridge may be sampling them.
  assign access       = rst_n && request_seen && !bus_acknowledge;
  assign write_access = access && bus_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_acknowledge <= 1'b0;
    end else begin
      bus_acknowledge <= request_seen;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [7:0] policy_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_bits  <= POLICY_RESET;
      policy_apply <= 1'b0;
      idle_close   <= 16'h0040;
      timing       <= TIMING_RESET;
    end else begin
      policy_apply <= 1'b0;

      if (write_access) begin
        case (bus_address)
          ADDR_POLICY: begin
            policy_bits  <= bus_write_data[7:0];
            policy_apply <= 1'b1;
          end
          ADDR_IDLE_CLOSE: idle_close       <= bus_write_data[15:0];
          ADDR_T_RCD:      timing.t_rcd      <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RP:       timing.t_rp       <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RAS:      timing.t_ras      <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RC:       timing.t_rc       <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RRD_S:    timing.t_rrd_s    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RRD_L:    timing.t_rrd_l    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_FAW:      timing.t_faw      <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_CCD_S:    timing.t_ccd_s    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_CCD_L:    timing.t_ccd_l    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_WTR_S:    timing.t_wtr_s    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_WTR_L:    timing.t_wtr_l    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RTP:      timing.t_rtp      <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_WR:       timing.t_wr       <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RFC:      timing.t_rfc      <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_RFCSB:    timing.t_rfcsb    <= bus_write_data[PARAM_BITS-1:0];
          ADDR_T_REFI_MAX: timing.t_refi_max <= bus_write_data[PARAM_BITS-1:0];
          default: begin
          end
        endcase
      end
    end
  end

  assign policy.reserved        = '0;
  assign policy.trace_enable    = policy_bits[7:4];
  assign policy.refresh_predict = policy_bits[3:2];
  assign policy.act_predict     = policy_bits[1];
  assign policy.closed_page     = policy_bits[0];

  // ==========================================================================
  // Trigger definitions
  // ==========================================================================
  // Four words per definition, at ADDR_TRIGGER + 16n + 4k
  logic        trigger_select;
  logic [31:0] trigger_words [4][4];

  assign trigger_select = (bus_address[11:6] == ADDR_TRIGGER[11:6]) && (bus_address[1:0] == 2'b00);

  for (genvar n = 0; n < 4; n++) begin : g_trigger
    logic definition_write;

    assign definition_write = write_access && trigger_select && (bus_address[5:4] == 2'(n));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        triggers[n].enable      <= (n == 0);
        triggers[n].match       <= '0;
        triggers[n].mask        <= '0;
        triggers[n].violations  <= (n == 0) ? 16'hFFFF : 16'h0000;
        triggers[n].row_compare <= 1'b0;
        triggers[n].row         <= '0;
      end else if (definition_write) begin
        case (bus_address[3:2])
          2'd0: begin
            triggers[n].enable <= bus_write_data[31];
            triggers[n].match  <= bus_write_data[10:0];
          end
          2'd1: begin
            triggers[n].mask <= bus_write_data[10:0];
          end
          2'd2: begin
            triggers[n].violations <= bus_write_data[VIOLATION_BITS-1:0];
          end
          default: begin
            triggers[n].row_compare <= bus_write_data[31];
            triggers[n].row         <= bus_write_data[ROW_BITS-1:0];
          end
        endcase
      end
    end

    assign trigger_words[n][0] = {triggers[n].enable, 20'b0, triggers[n].match};
    assign trigger_words[n][1] = {21'b0, triggers[n].mask};
    assign trigger_words[n][2] = {16'b0, triggers[n].violations};
    assign trigger_words[n][3] = {triggers[n].row_compare, 13'b0, triggers[n].row};
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // Event pulses are registered before the adders to keep the producers'
  // paths short. A read can therefore miss the events of the last cycle.
  logic [1:0]  command_event;
  logic [1:0]  predicted_event;
  logic [1:0]  error_event;
  logic [1:0]  record_event;
  logic [1:0]  loss_event;
  logic        packet_event;

  logic [31:0] command_count [2];
  logic [31:0] predicted_count [2];
  logic [31:0] error_count;
  logic [31:0] record_count;
  logic [31:0] loss_count;
  logic [31:0] packet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_event   <= '0;
      predicted_event <= '0;
      error_event     <= '0;
      record_event    <= '0;
      loss_event      <= '0;
      packet_event    <= 1'b0;
    end else begin
      command_event   <= count_command;
      predicted_event <= count_predicted;
      error_event     <= count_error;
      record_event    <= count_record;
      loss_event      <= count_loss;
      packet_event    <= count_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count[0]   <= '0;
      command_count[1]   <= '0;
      predicted_count[0] <= '0;
      predicted_count[1] <= '0;
      error_count        <= '0;
      record_count       <= '0;
      loss_count         <= '0;
      packet_count       <= '0;
    end else begin
      command_count[0]   <= command_count[0] + 32'(command_event[0]);
      command_count[1]   <= command_count[1] + 32'(command_event[1]);
      predicted_count[0] <= predicted_count[0] + 32'(predicted_event[0]);
      predicted_count[1] <= predicted_count[1] + 32'(predicted_event[1]);
      error_count        <= error_count + 32'(error_event[0]) + 32'(error_event[1]);
      record_count       <= record_count + 32'(record_event[0]) + 32'(record_event[1]);
      loss_count         <= loss_count + 32'(loss_event[0]) + 32'(loss_event[1]);
      packet_count       <= packet_count + 32'(packet_event);
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;

    case (bus_address)
      ADDR_ID:               read_value = ID_VALUE;
      ADDR_POLICY:           read_value = 32'(policy_bits);
      ADDR_IDLE_CLOSE:       read_value = 32'(idle_close);
      ADDR_T_RCD:            read_value = 32'(timing.t_rcd);
      ADDR_T_RP:             read_value = 32'(timing.t_rp);
      ADDR_T_RAS:            read_value = 32'(timing.t_ras);
      ADDR_T_RC:             read_value = 32'(timing.t_rc);
      ADDR_T_RRD_S:          read_value = 32'(timing.t_rrd_s);
      ADDR_T_RRD_L:          read_value = 32'(timing.t_rrd_l);
      ADDR_T_FAW:            read_value = 32'(timing.t_faw);
      ADDR_T_CCD_S:          read_value = 32'(timing.t_ccd_s);
      ADDR_T_CCD_L:          read_value = 32'(timing.t_ccd_l);
      ADDR_T_WTR_S:          read_value = 32'(timing.t_wtr_s);
      ADDR_T_WTR_L:          read_value = 32'(timing.t_wtr_l);
      ADDR_T_RTP:            read_value = 32'(timing.t_rtp);
      ADDR_T_WR:             read_value = 32'(timing.t_wr);
      ADDR_T_RFC:            read_value = 32'(timing.t_rfc);
      ADDR_T_RFCSB:          read_value = 32'(timing.t_rfcsb);
      ADDR_T_REFI_MAX:       read_value = 32'(timing.t_refi_max);
      ADDR_COUNT_COMMAND0:   read_value = command_count[0];
      ADDR_COUNT_COMMAND1:   read_value = command_count[1];
      ADDR_COUNT_PREDICTED0: read_value = predicted_count[0];
      ADDR_COUNT_PREDICTED1: read_value = predicted_count[1];
      ADDR_COUNT_ERROR:      read_value = error_count;
      ADDR_COUNT_RECORD:     read_value = record_count;
      ADDR_COUNT_LOSS:       read_value = loss_count;
      ADDR_COUNT_PACKET:     read_value = packet_count;
      ADDR_STATUS:           read_value = {7'b0, buffer_level, 14'b0, buffer_full, buffer_empty};
      default:               mapped     = 1'b0;
    endcase

    if (trigger_select) begin
      read_value = trigger_words[bus_address[5:4]][bus_address[3:2]];
      mapped     = 1'b1;
    end
  end

  // Read data have no reset for the same reason.
  always_ff @(posedge clk) begin
    if (access) begin
      bus_read_data <= (mapped && !bus_write) ? read_value : 32'h0;
      bus_error     <= !mapped;
    end
  end

endmodule
