// ----------------------------------------------------------------------------
// dte_window.sv : per-subchannel ordering window and merge
// ----------------------------------------------------------------------------
module dte_window
  import dte_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [TIME_BITS-1:0] time_now,
  input  policy_t              policy,
  input  logic [1:0]           record_valid,
  input  record_t [1:0]        record,
  input  logic [1:0]           marker_valid,
  input  logic [4:0]           marker_reason [2],
  input  logic [TIME_BITS-1:0] marker_time [2],
  input  logic                 flush,
  output logic                 resync,
  output logic [4:0]           resync_reason,
  output logic [1:0]           merge_valid,
  output record_t [1:0]        merge_record,
  input  logic                 merge_ready,
  output logic [1:0]           count_record,
  output logic [1:0]           count_loss
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  function automatic int ceiling_log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int POINTER_BITS = ceiling_log2(WINDOW_DEPTH);
  localparam int COUNT_BITS   = ceiling_log2(WINDOW_DEPTH + 1);
  localparam int BACKLOG_BITS = ceiling_log2(WINDOW_DEPTH + 2) + 1;

  // Arrival numbers order the stored records and the waiting SYNC. At most
  // 2 * WINDOW_DEPTH + 1 numbers are live, so one more bit keeps the modular
  // compare exact.
  localparam int ARRIVAL_BITS = ceiling_log2(2 * WINDOW_DEPTH + 1) + 1;

  // Records reach the window at most this many cycles after their timestamp,
  // so an idle SYNC placed this late is never later than a record in flight.
  localparam logic [TIME_BITS-1:0] IDLE_MARGIN = 32'd8;
  localparam logic [TIME_BITS-1:0] IDLE_STEP   = TIME_BITS'(IDLE_SYNC_CYCLES);
  localparam logic [TIME_BITS-1:0] IDLE_LIMIT  = IDLE_STEP + IDLE_MARGIN;

  localparam logic [COUNT_BITS-1:0]   DEPTH_COUNT = COUNT_BITS'(WINDOW_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY  = POINTER_BITS'(WINDOW_DEPTH - 1);

  // ==========================================================================
  // Stored record
  // ==========================================================================
  typedef struct packed {
    logic [ARRIVAL_BITS-1:0]   arrival;
    logic [3:0]                kind;
    logic [3:0]                op;
    logic [BANK_BITS-1:0]      bank;
    logic                      pred_pre;
    logic                      pred_act;
    logic                      has_row;
    logic                      has_col;
    logic                      row_unknown;
    logic [ROW_BITS-1:0]       row;
    logic [COL_BITS-1:0]       col;
    logic                      has_refresh;
    logic                      refresh_kind;
    logic [7:0]                refresh_count;
    logic [31:0]               pending_acts;
    logic [VIOLATION_BITS-1:0] violations;
    logic [TIME_BITS-1:0]      time_stamp;
  } entry_t;

  typedef enum logic [1:0] {
    MODE_NORMAL = 2'd0,
    MODE_LOSS   = 2'd1,
    MODE_AWAIT  = 2'd2,
    MODE_FLUSH  = 2'd3
  } mode_t;

  // The subchannel and the SYNC fields of an arriving record are not stored,
  // and the arrival number does not leave the window.
  // verilator lint_off UNUSEDSIGNAL
  function automatic entry_t make_entry(input record_t value, input logic [ARRIVAL_BITS-1:0] arrival);
    entry_t entry;
    entry.arrival       = arrival;
    entry.kind          = value.kind;
    entry.op            = value.op;
    entry.bank          = value.bank;
    entry.pred_pre      = value.pred_pre;
    entry.pred_act      = value.pred_act;
    entry.has_row       = value.has_row;
    entry.has_col       = value.has_col;
    entry.row_unknown   = value.row_unknown;
    entry.row           = value.row;
    entry.col           = value.col;
    entry.has_refresh   = value.has_refresh;
    entry.refresh_kind  = value.refresh_kind;
    entry.refresh_count = value.refresh_count;
    entry.pending_acts  = value.pending_acts;
    entry.violations    = value.violations;
    entry.time_stamp    = value.time_stamp;
    return entry;
  endfunction

  function automatic record_t make_record(input entry_t entry, input logic sub);
    record_t value;
    value               = '0;
    value.kind          = entry.kind;
    value.sub           = sub;
    value.op            = entry.op;
    value.bank          = entry.bank;
    value.pred_pre      = entry.pred_pre;
    value.pred_act      = entry.pred_act;
    value.has_row       = entry.has_row;
    value.has_col       = entry.has_col;
    value.row_unknown   = entry.row_unknown;
    value.row           = entry.row;
    value.col           = entry.col;
    value.has_refresh   = entry.has_refresh;
    value.refresh_kind  = entry.refresh_kind;
    value.refresh_count = entry.refresh_count;
    value.pending_acts  = entry.pending_acts;
    value.violations    = entry.violations;
    value.time_stamp    = entry.time_stamp;
    return value;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
  endfunction

  // True when arrival number first is not after second (modular)
  function automatic logic not_after(input logic [ARRIVAL_BITS-1:0] first,
                                     input logic [ARRIVAL_BITS-1:0] second);
    logic [ARRIVAL_BITS-1:0] difference;
    difference = second - first;
    return !difference[ARRIVAL_BITS-1];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  mode_t                   mode;
  logic                    await_flush;
  logic [ARRIVAL_BITS-1:0] arrival_now;
  logic [TIME_BITS-1:0]    last_time;
  logic [15:0]             loss_total;
  logic [15:0]             loss_later;

  logic                    slot_valid;
  logic [4:0]              slot_reason;
  logic [TIME_BITS-1:0]    slot_time;
  logic [ARRIVAL_BITS-1:0] slot_arrival;
  logic [15:0]             slot_policy;

  logic [COUNT_BITS-1:0]   fill [2];
  logic [POINTER_BITS-1:0] read_pointer [2];
  logic [POINTER_BITS-1:0] read_pointer_next [2];
  logic [POINTER_BITS-1:0] write_pointer [2];
  logic [BACKLOG_BITS-1:0] loss_backlog [2];
  logic [COUNT_BITS-1:0]   ahead [2];

  entry_t                  entries [2][WINDOW_DEPTH];
  entry_t                  head [2];
  entry_t                  second [2];
  logic                    head_valid [2];
  logic                    second_valid [2];
  logic                    full [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head[s]         = entries[s][read_pointer[s]];
      second[s]       = entries[s][read_pointer_next[s]];
      head_valid[s]   = (fill[s] != '0);
      second_valid[s] = (fill[s] > COUNT_BITS'(1));
      full[s]         = (fill[s] == DEPTH_COUNT);
    end
  end

  // ==========================================================================
  // Markers and drops
  // ==========================================================================
  logic                 marker;
  logic [4:0]           marker_cause;
  logic [TIME_BITS-1:0] marker_stamp;
  logic                 flushing;
  logic                 await_end;
  logic                 blocking;
  logic                 windows_empty;
  logic                 loss_end;
  logic                 idle_due;
  logic                 full_drop;
  logic [1:0]           accept;
  logic [1:0]           drop;
  logic [TIME_BITS-1:0] idle_elapsed;
  logic                 place;
  logic [4:0]           place_reason;
  logic                 merge_slot;
  logic                 retime_slot;
  logic                 stored_any;

  assign marker       = marker_valid[0];
  assign marker_cause = marker_reason[0];
  assign marker_stamp = marker_time[0];

  assign flushing      = flush || (mode == MODE_FLUSH);
  assign windows_empty = !head_valid[0] && !head_valid[1];

  assign await_end = (mode == MODE_AWAIT) && marker &&
                     (await_flush ? marker_cause[SYNC_FLUSH] : marker_cause[SYNC_LOSS]);

  assign blocking = flushing || (mode == MODE_LOSS) || ((mode == MODE_AWAIT) && !await_end);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drop[s]   = record_valid[s] && (blocking || full[s]);
      accept[s] = record_valid[s] && !drop[s];
    end
  end

  assign full_drop    = (record_valid[0] && full[0]) || (record_valid[1] && full[1]);
  assign loss_end     = (mode == MODE_LOSS) && !flush && windows_empty && !slot_valid && !marker;

  assign idle_elapsed = time_now - last_time;
  assign idle_due     = (mode == MODE_NORMAL) && !flush && windows_empty && !slot_valid && !marker &&
                        (idle_elapsed >= IDLE_LIMIT);

  // ==========================================================================
  // Merge selection
  // ==========================================================================
  // Every stored record arrived in an earlier cycle, so nothing still to
  // arrive is older than it. The oldest stored entries can therefore leave
  // without looking at the records arriving now. A waiting SYNC that is not
  // the oldest entry holds lane 1 empty, which saves its compares.
  logic       load;
  logic       pick0_slot;
  logic       pick0_head0;
  logic       pick0_head1;
  logic       pick1_head0;
  logic       pick1_second0;
  logic       pick1_head1;
  logic       pick1_second1;
  logic [1:0] lane_valid;
  logic [1:0] pop [2];
  logic       slot_leaves;

  assign load = !merge_valid[0] || merge_ready;

  always_comb begin
    pick0_slot    = 1'b0;
    pick0_head0   = 1'b0;
    pick0_head1   = 1'b0;
    pick1_head0   = 1'b0;
    pick1_second0 = 1'b0;
    pick1_head1   = 1'b0;
    pick1_second1 = 1'b0;

    if (slot_valid &&
        (!head_valid[0] || not_after(slot_arrival, head[0].arrival)) &&
        (!head_valid[1] || not_after(slot_arrival, head[1].arrival))) begin
      pick0_slot = 1'b1;
    end else if (head_valid[0] && (!head_valid[1] || not_after(head[0].arrival, head[1].arrival))) begin
      pick0_head0 = 1'b1;
    end else if (head_valid[1]) begin
      pick0_head1 = 1'b1;
    end

    if (pick0_slot) begin
      if (head_valid[0] && (!head_valid[1] || not_after(head[0].arrival, head[1].arrival))) begin
        pick1_head0 = 1'b1;
      end else if (head_valid[1]) begin
        pick1_head1 = 1'b1;
      end
    end else if (pick0_head0 && !slot_valid) begin
      if (second_valid[0] && (!head_valid[1] || not_after(second[0].arrival, head[1].arrival))) begin
        pick1_second0 = 1'b1;
      end else if (head_valid[1]) begin
        pick1_head1 = 1'b1;
      end
    end else if (pick0_head1 && !slot_valid) begin
      if (head_valid[0] && (!second_valid[1] || not_after(head[0].arrival, second[1].arrival))) begin
        pick1_head0 = 1'b1;
      end else if (second_valid[1]) begin
        pick1_second1 = 1'b1;
      end
    end
  end

  assign lane_valid[0] = !flushing && (pick0_slot || pick0_head0 || pick0_head1);
  assign lane_valid[1] = !flushing && (pick1_head0 || pick1_second0 || pick1_head1 || pick1_second1);
  assign slot_leaves   = load && !flushing && pick0_slot;

  always_comb begin
    pop[0] = '0;
    pop[1] = '0;
    if (load && !flushing) begin
      pop[0] = 2'(pick0_head0) + 2'(pick1_head0) + 2'(pick1_second0);
      pop[1] = 2'(pick0_head1) + 2'(pick1_head1) + 2'(pick1_second1);
    end
  end

  record_t slot_record;
  record_t lane_record [2];

  always_comb begin
    slot_record             = '0;
    slot_record.kind        = REC_SYNC;
    slot_record.sync_reason = slot_reason;
    slot_record.policy_word = slot_policy;
    slot_record.loss_count  = loss_total;
    slot_record.time_stamp  = slot_time;
  end

  always_comb begin
    if (pick0_slot) begin
      lane_record[0] = slot_record;
    end else if (pick0_head0) begin
      lane_record[0] = make_record(head[0], 1'b0);
    end else begin
      lane_record[0] = make_record(head[1], 1'b1);
    end

    if (pick1_head0) begin
      lane_record[1] = make_record(head[0], 1'b0);
    end else if (pick1_second0) begin
      lane_record[1] = make_record(second[0], 1'b0);
    end else if (pick1_head1) begin
      lane_record[1] = make_record(head[1], 1'b1);
    end else begin
      lane_record[1] = make_record(second[1], 1'b1);
    end
  end

  // ==========================================================================
  // Window storage
  // ==========================================================================
  for (genvar s = 0; s < 2; s++) begin : g_sub
    entry_t arriving;

    assign arriving = make_entry(record[s], arrival_now);

    for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
      logic   entry_load;
      logic   entry_clock;
      entry_t entry_value;

      assign entry_load = accept[s] && (write_pointer[s] == POINTER_BITS'(e));

      dte_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (!rst_n) begin
          entry_value <= '0;
        end else begin
          entry_value <= arriving;
        end
      end

      assign entries[s][e] = entry_value;
    end

    // Pointers and fill
    always_ff @(posedge clk) begin
      if (!rst_n || flushing) begin
        fill[s]              <= '0;
        read_pointer[s]      <= '0;
        read_pointer_next[s] <= POINTER_BITS'(1 % WINDOW_DEPTH);
        write_pointer[s]     <= '0;
      end else begin
        fill[s] <= fill[s] - COUNT_BITS'(pop[s]) + COUNT_BITS'(accept[s]);
        if (pop[s] == 2'd1) begin
          read_pointer[s]      <= read_pointer_next[s];
          read_pointer_next[s] <= step(read_pointer_next[s]);
        end else if (pop[s] == 2'd2) begin
          read_pointer[s]      <= step(read_pointer_next[s]);
          read_pointer_next[s] <= step(step(read_pointer_next[s]));
        end
        if (accept[s]) begin
          write_pointer[s] <= step(write_pointer[s]);
        end
      end
    end

    // Entries ahead of the SYNC
    // The stored records older than the waiting SYNC are counted because a
    // flush must split its drops between that SYNC and the next one.
    always_ff @(posedge clk) begin
      if (!rst_n || flushing) begin
        ahead[s] <= '0;
      end else if (place && !merge_slot) begin
        ahead[s] <= fill[s] - COUNT_BITS'(pop[s]);
      end else if (slot_leaves) begin
        ahead[s] <= '0;
      end else if (slot_valid) begin
        ahead[s] <= ahead[s] - COUNT_BITS'(pop[s]);
      end
    end

    // Loss pulses
    // A flush discards a whole window in one cycle, so the pulses for the
    // count register are spread over the following cycles.
    logic [BACKLOG_BITS-1:0] loss_pending;

    always_comb begin
      loss_pending = loss_backlog[s] + BACKLOG_BITS'(drop[s]);
      if (flush) begin
        loss_pending = loss_pending + BACKLOG_BITS'(fill[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loss_backlog[s] <= '0;
        count_loss[s]   <= 1'b0;
        count_record[s] <= 1'b0;
      end else begin
        loss_backlog[s] <= loss_pending - BACKLOG_BITS'(loss_pending != '0);
        count_loss[s]   <= (loss_pending != '0);
        count_record[s] <= accept[s];
      end
    end
  end

  // ==========================================================================
  // Loss counts
  // ==========================================================================
  // loss_total belongs to the waiting SYNC, or to the next one when none
  // waits. A record dropped at or behind a waiting SYNC goes to loss_later,
  // because its timestamp is not below the SYNC time, and loss_later moves to
  // loss_total when the SYNC leaves, or when the awaited loss or flush marker
  // merges into the SYNC and moves its time past those records. Both
  // outcomes are summed before the merge selection is known, which then only
  // picks one of them.
  logic [1:0]  drop_arriving;
  logic [16:0] flush_early;
  logic [16:0] flush_late;
  logic [16:0] stay_early;
  logic [16:0] stay_late;
  logic [16:0] stay_total;
  logic [16:0] stay_later;
  logic [16:0] retime_total;
  logic [16:0] leave_total;
  logic [15:0] leave_later;

  assign drop_arriving = 2'(drop[0]) + 2'(drop[1]);

  always_comb begin
    flush_early = '0;
    flush_late  = '0;
    if (flush && slot_valid) begin
      flush_early = 17'(ahead[0]) + 17'(ahead[1]);
      flush_late  = 17'(fill[0] - ahead[0]) + 17'(fill[1] - ahead[1]);
    end else if (flush) begin
      flush_early = 17'(fill[0]) + 17'(fill[1]);
    end
  end

  // SYNC stays or none waits
  always_comb begin
    stay_early = flush_early;
    stay_late  = flush_late;
    if (slot_valid || place) begin
      stay_late = stay_late + 17'(drop_arriving);
    end else begin
      stay_early = stay_early + 17'(drop_arriving);
    end
    stay_total = {1'b0, loss_total} + stay_early;
    stay_later = {1'b0, loss_later} + stay_late;
    // The records in loss_later were dropped before the awaited marker, so
    // they lie below its time; a record dropped beside it stays later.
    retime_total = stay_total + {1'b0, loss_later};
  end

  // SYNC leaves, never during a flush
  always_comb begin
    leave_total = {1'b0, loss_later};
    leave_later = '0;
    if (place) begin
      leave_later = 16'(drop_arriving);
    end else begin
      leave_total = leave_total + 17'(drop_arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_total <= '0;
      loss_later <= '0;
    end else if (slot_leaves) begin
      loss_total <= leave_total[16] ? 16'hFFFF : leave_total[15:0];
      loss_later <= leave_later;
    end else if (retime_slot) begin
      loss_total <= (retime_total[16] || stay_total[16]) ? 16'hFFFF : retime_total[15:0];
      loss_later <= stay_late[16] ? 16'hFFFF : stay_late[15:0];
    end else begin
      loss_total <= stay_total[16] ? 16'hFFFF : stay_total[15:0];
      loss_later <= stay_later[16] ? 16'hFFFF : stay_later[15:0];
    end
  end

  // ==========================================================================
  // Mode and resynchronization
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= MODE_NORMAL;
      await_flush   <= 1'b0;
      resync        <= 1'b0;
      resync_reason <= '0;
    end else begin
      resync        <= 1'b0;
      resync_reason <= '0;
      if (flush) begin
        mode <= MODE_FLUSH;
      end else begin
        case (mode)
          MODE_NORMAL: begin
            if (full_drop) begin
              mode <= MODE_LOSS;
            end
          end
          MODE_LOSS: begin
            if (loss_end) begin
              mode                     <= MODE_AWAIT;
              await_flush              <= 1'b0;
              resync                   <= 1'b1;
              resync_reason[SYNC_LOSS] <= 1'b1;
            end
          end
          MODE_AWAIT: begin
            if (await_end) begin
              mode <= MODE_NORMAL;
            end
          end
          default: begin
            mode                      <= MODE_AWAIT;
            await_flush               <= 1'b1;
            resync                    <= 1'b1;
            resync_reason[SYNC_LOSS]  <= 1'b1;
            resync_reason[SYNC_FLUSH] <= 1'b1;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // SYNC slot
  // ==========================================================================
  always_comb begin
    place_reason = '0;
    if (marker) begin
      place_reason = marker_cause;
    end else if (idle_due) begin
      place_reason[SYNC_IDLE] = 1'b1;
    end
  end

  assign place      = marker || idle_due;
  assign merge_slot  = place && slot_valid && !slot_leaves;
  assign retime_slot = merge_slot && await_end;
  assign stored_any  = accept[0] || accept[1] || (place && !merge_slot);

  // A flush keeps a waiting SYNC. It leaves in the first cycle after the
  // flush, while the windows are empty and ahead of the flush SYNC, so a
  // reset SYNC with time 0 survives a trc_rst_n that overlaps mc_rst_n.
  // A SYNC placed while the window awaits the marker of a loss or flush
  // resynchronization (a policy write that acted before it) merges with
  // that marker when it is still waiting, and then takes the marker's time:
  // the records dropped in between lie below that time and are counted by
  // the merged SYNC.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= 1'b1;
      slot_reason  <= 5'(1 << SYNC_RESET);
      slot_time    <= '0;
      slot_arrival <= '0;
      slot_policy  <= policy;
    end else if (merge_slot) begin
      slot_reason <= slot_reason | place_reason;
      slot_policy <= policy;
      if (retime_slot) begin
        slot_time <= marker_stamp;
      end
    end else if (place) begin
      slot_valid   <= 1'b1;
      slot_reason  <= place_reason;
      slot_time    <= marker ? marker_stamp : last_time + IDLE_STEP;
      slot_arrival <= arrival_now;
      slot_policy  <= policy;
    end else if (slot_leaves) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_now <= ARRIVAL_BITS'(1);
    end else if (stored_any) begin
      arrival_now <= arrival_now + 1'b1;
    end
  end

  // ==========================================================================
  // Merge register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      last_time   <= '0;
    end else if (flushing) begin
      merge_valid <= '0;
    end else if (load) begin
      merge_valid <= lane_valid;
      if (lane_valid[1]) begin
        last_time <= lane_record[1].time_stamp;
      end else if (lane_valid[0]) begin
        last_time <= lane_record[0].time_stamp;
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic    lane_clock;
    record_t lane_value;

    dte_clock_gate u_gate (
      .clk       (clk),
      .enable    ((load && lane_valid[l]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (!rst_n) begin
        lane_value <= '0;
      end else begin
        lane_value <= lane_record[l];
      end
    end

    assign merge_record[l] = lane_value;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [TIME_BITS-1:0] lane0_step;
  logic [TIME_BITS-1:0] lane1_step;

  assign lane0_step = lane_record[0].time_stamp - last_time;
  assign lane1_step = lane_record[1].time_stamp - lane_record[0].time_stamp;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && lane_valid[0]) || !lane0_step[TIME_BITS-1]);
      assert (!(load && lane_valid[1]) || !lane1_step[TIME_BITS-1]);
      assert (!lane_valid[1] || lane_valid[0]);
      assert (marker_valid[0] == marker_valid[1]);
      assert (!(record_valid[0] && record_valid[1]) || (record[0].time_stamp == record[1].time_stamp));
    end
  end

endmodule
