// ----------------------------------------------------------------------------
// dte_packer.sv : record formatting and 256-bit packet assembly
// ----------------------------------------------------------------------------
module dte_packer
  import dte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic [15:0]            idle_close,
  input  logic [1:0]             merge_valid,
  input  record_t [1:0]          merge_record,
  output logic                   merge_ready,
  output logic                   packet_valid,
  output logic [PACKET_BITS-1:0] packet_data,
  input  logic                   packet_ready,
  output logic                   count_packet
);

  // ==========================================================================
  // Record formatting
  // ==========================================================================
  localparam int RECORD_UNITS = 7;

  typedef logic [RECORD_UNITS-1:0][UNIT_BITS-1:0] units_t;

  typedef struct packed {
    logic [2:0] length;
    units_t     units;
  } formatted_t;

  function automatic formatted_t format(input record_t value, input logic [TIME_BITS-1:0] delta);
    formatted_t                result;
    logic                      has_long;
    logic                      has_address;
    logic                      index_wide;
    logic                      rank_wide;
    logic [2:0]                optional_count;
    logic [4:0][UNIT_BITS-1:0] optional;
    logic [UNIT_BITS-1:0]      address_unit;

    result   = '0;
    has_long = (delta[TIME_BITS-1:8] != '0);

    case (value.kind)
      REC_SYNC: begin
        result.length   = 3'd5;
        result.units[0] = {REC_SYNC, 3'd4,
                           value.sync_reason[SYNC_RESET],
                           value.sync_reason[SYNC_LOSS],
                           value.sync_reason[SYNC_POLICY],
                           value.sync_reason[SYNC_IDLE],
                           value.sync_reason[SYNC_FLUSH],
                           4'd0};
        result.units[1] = value.time_stamp[15:0];
        result.units[2] = value.time_stamp[31:16];
        result.units[3] = value.policy_word;
        result.units[4] = value.loss_count;
      end

      REC_REFCNT: begin
        result.length   = has_long ? 3'd3 : 3'd2;
        result.units[0] = {REC_REFCNT, has_long ? 3'd2 : 3'd1, value.sub, value.bank[BANK_BITS-1],
                           value.refresh_kind, 2'd0, has_long, 3'd0};
        result.units[1] = {value.refresh_count, delta[7:0]};
        if (has_long) begin
          result.units[2] = delta[23:8];
        end
      end

      default: begin
        has_address    = value.has_row || value.has_col;
        index_wide     = (value.op == OP_PRESB) || (value.op == OP_REFSB);
        rank_wide      = (value.op == OP_PREAB) || (value.op == OP_REFAB);
        address_unit   = {value.has_row ? value.row[17:16] : 2'd0, value.row_unknown, 2'd0,
                          value.has_col ? value.col : 11'd0};
        optional       = '0;
        optional_count = '0;

        // Optional units in record order, before the long delta is inserted
        if (value.has_row) begin
          optional[optional_count] = value.row[15:0];
          optional_count           = optional_count + 3'd1;
        end
        if (has_address) begin
          optional[optional_count] = address_unit;
          optional_count           = optional_count + 3'd1;
        end
        if (value.has_refresh) begin
          optional[optional_count] = {value.refresh_kind, 7'd0, value.refresh_count};
          optional_count           = optional_count + 3'd1;
        end
        if (index_wide) begin
          optional[optional_count] = {8'd0, value.pending_acts[7:0]};
          optional_count           = optional_count + 3'd1;
        end
        if (rank_wide) begin
          optional[optional_count] = value.pending_acts[15:0];
          optional_count           = optional_count + 3'd1;
          optional[optional_count] = value.pending_acts[31:16];
          optional_count           = optional_count + 3'd1;
        end
        if (value.kind == REC_ERR) begin
          optional[optional_count] = value.violations;
          optional_count           = optional_count + 3'd1;
        end

        result.length   = 3'd2 + optional_count + 3'(has_long);
        result.units[0] = {value.kind, result.length - 3'd1, value.sub, value.op,
                           has_long, value.has_row, value.has_col, value.has_refresh};
        result.units[1] = {value.bank, value.pred_pre, value.pred_act, delta[7:0]};
        if (has_long) begin
          result.units[6:2] = {optional[3:0], delta[23:8]};
        end else begin
          result.units[6:2] = optional;
        end
      end
    endcase

    return result;
  endfunction

  function automatic logic [PACKET_BITS-1:0] place(input units_t units, input logic [3:0] offset);
    return PACKET_BITS'(units) << {offset, 4'd0};
  endfunction

  // The whole packer moves only when the trace buffer can take a packet, so
  // a closing packet never waits in the output register.
  logic advance;

  assign advance     = packet_ready;
  assign merge_ready = packet_ready;

  // ==========================================================================
  // Stage 1: deltas, units and lengths
  // ==========================================================================
  logic [TIME_BITS-1:0] reference_time;
  logic [TIME_BITS-1:0] delta [2];
  formatted_t           formatted [2];

  logic [1:0]           stage_valid;
  units_t               stage_units [2];
  logic [2:0]           stage_length [2];
  logic [3:0]           stage_total;

  assign delta[0]     = merge_record[0].time_stamp - reference_time;
  assign delta[1]     = merge_record[1].time_stamp - merge_record[0].time_stamp;
  assign formatted[0] = format(merge_record[0], delta[0]);
  assign formatted[1] = format(merge_record[1], delta[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      reference_time <= '0;
    end else if (flush) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= merge_valid;
      if (merge_valid[1]) begin
        reference_time <= merge_record[1].time_stamp;
      end else if (merge_valid[0]) begin
        reference_time <= merge_record[0].time_stamp;
      end
    end
  end

  logic stage_clock;

  dte_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    ((advance && merge_valid[0]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (!rst_n) begin
      stage_units[0]  <= '0;
      stage_units[1]  <= '0;
      stage_length[0] <= '0;
      stage_length[1] <= '0;
      stage_total     <= '0;
    end else begin
      stage_units[0]  <= formatted[0].units;
      stage_units[1]  <= merge_valid[1] ? formatted[1].units : '0;
      stage_length[0] <= formatted[0].length;
      stage_length[1] <= merge_valid[1] ? formatted[1].length : 3'd0;
      stage_total     <= 4'(formatted[0].length) + (merge_valid[1] ? 4'(formatted[1].length) : 4'd0);
    end
  end

  // ==========================================================================
  // Stage 2: placement and close
  // ==========================================================================
  // Records are 2 to 7 units long. When the first record does not fit, the
  // two records together (at most 14 units) fit the next packet, and when
  // the second does not fit, it starts the next packet alone. A close on idle
  // needs a cycle without records. At most one packet therefore closes in a
  // cycle.
  logic [3:0]             fill;
  logic [PACKET_BITS-1:0] packet;
  logic [15:0]            idle_count;

  logic                   first;
  logic                   second;
  logic [4:0]             first_end;
  logic [4:0]             second_end;
  logic [4:0]             pair_end;
  logic                   first_fits;
  logic                   pair_fits;
  logic [3:0]             first_offset;
  logic [3:0]             second_offset;
  logic [PACKET_BITS-1:0] first_placed;
  logic [PACKET_BITS-1:0] second_placed;
  logic [PACKET_BITS-1:0] old_word;
  logic [PACKET_BITS-1:0] new_word;
  logic [16:0]            idle_next;
  logic                   idle_fire;
  logic                   close_on_record;
  logic                   close;
  logic [3:0]             fill_next;

  assign first  = stage_valid[0];
  assign second = stage_valid[1];

  assign first_end  = 5'(fill) + 5'(stage_length[0]);
  assign pair_end   = 5'(fill) + 5'(stage_total);
  assign second_end = second ? pair_end : first_end;
  assign first_fits = (first_end <= 5'd16);
  assign pair_fits  = (pair_end <= 5'd16);

  assign first_offset  = first_fits ? fill : 4'd0;
  assign second_offset = !first_fits ? 4'(stage_length[0]) : pair_fits ? first_end[3:0] : 4'd0;

  assign first_placed  = first ? place(stage_units[0], first_offset) : '0;
  assign second_placed = second ? place(stage_units[1], second_offset) : '0;

  assign old_word = packet | (first_fits ? first_placed : '0) | ((first_fits && pair_fits) ? second_placed : '0);
  assign new_word = (!first_fits ? first_placed : '0) | (!(first_fits && pair_fits) ? second_placed : '0);

  assign idle_next       = 17'(idle_count) + 17'd1;
  assign idle_fire       = !first && (fill != 4'd0) && (idle_close != 16'd0) && (idle_next >= 17'(idle_close));
  assign close_on_record = first && (!first_fits || (second && !pair_fits) || (second_end == 5'd16));
  assign close           = close_on_record || idle_fire;

  always_comb begin
    if (!first) begin
      fill_next = idle_fire ? 4'd0 : fill;
    end else if (!first_fits) begin
      fill_next = stage_total;
    end else if (second && !pair_fits) begin
      fill_next = 4'(stage_length[1]);
    end else if (second_end == 5'd16) begin
      fill_next = 4'd0;
    end else begin
      fill_next = second_end[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill         <= '0;
      idle_count   <= '0;
      packet_valid <= 1'b0;
      count_packet <= 1'b0;
    end else begin
      count_packet <= packet_valid && packet_ready;
      if (advance) begin
        fill         <= fill_next;
        packet_valid <= close;
        if (first || (fill_next == 4'd0)) begin
          idle_count <= '0;
        end else if (idle_next[16] == 1'b0) begin
          idle_count <= idle_next[15:0];
        end
      end
    end
  end

  logic packet_clock;
  logic output_clock;

  dte_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    ((advance && (first || idle_fire)) || flush || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    if (!rst_n || flush) begin
      packet <= '0;
    end else if (close) begin
      packet <= new_word;
    end else begin
      packet <= old_word;
    end
  end

  dte_clock_gate u_output_gate (
    .clk       (clk),
    .enable    ((advance && close) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      packet_data <= '0;
    end else begin
      packet_data <= old_word;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!first || (stage_length[0] >= 3'd2));
      assert (!second || (stage_length[1] >= 3'd2));
      assert (!(first && !first_fits) || (stage_total <= 4'd14));
      assert (!(close_on_record && idle_fire));
      assert (!(advance && merge_valid[0] && (merge_record[0].kind != REC_SYNC)) || (delta[0][31:24] == 8'd0));
      assert (!(advance && merge_valid[1] && (merge_record[1].kind != REC_SYNC)) || (delta[1][31:24] == 8'd0));
    end
  end

endmodule
