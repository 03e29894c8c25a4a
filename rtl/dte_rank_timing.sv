// ----------------------------------------------------------------------------
// dte_rank_timing.sv : rank, bank group and index timing checks
// ----------------------------------------------------------------------------
module dte_rank_timing
  import dte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  timing_t                   timing,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                      shadow_valid,
  input  logic [3:0]                shadow_op,
  input  logic                      shadow_rank,
  input  logic [2:0]                shadow_bg,
  input  logic [1:0]                shadow_bank,
  input  logic [HISTORY_BITS-1:0]   shadow_time,
  input  logic [PARAM_BITS-1:0]     time_low,

  output logic [VIOLATION_BITS-1:0] rank_violations
);

  // ==========================================================================
  // Event stamps
  // ==========================================================================
  // Each event keeps the low 16 bits of its time and a 2-bit count of the
  // 2^14-cycle epochs since, saturating at 3. The rule is the one used for the
  // history entries, so a stamp that is not expired is less than 2^16 cycles
  // old and its distance is exact, and an expired stamp passes every check.
  typedef struct packed {
    logic [1:0]              age;
    logic [HISTORY_BITS-1:0] time_low;
  } stamp_t;

  // Stamp numbers
  localparam int ACT_INDEX    = 0;    // 8, 4 x rank + index
  localparam int PRE_INDEX    = 8;    // 8, PRE of any kind
  localparam int PRESB_INDEX  = 16;   // 8
  localparam int READ_INDEX   = 24;   // 8
  localparam int WRITE_INDEX  = 32;   // 8
  localparam int REFSB_INDEX  = 40;   // 8
  localparam int PREAB        = 48;   // 2, rank
  localparam int REFAB        = 50;   // 2, rank
  localparam int FAW          = 52;   // 8, 4 x rank + k, newest first
  localparam int ACT_GROUP    = 60;   // 16, 8 x rank + group
  localparam int ACT_OTHER    = 76;   // 2, rank
  localparam int COLUMN_GROUP = 78;   // 16, 8 x rank + group
  localparam int WRITE_GROUP  = 94;   // 16, 8 x rank + group
  localparam int COLUMN_LAST  = 110;  // 2, rank
  localparam int COLUMN_OTHER = 112;  // 2, rank
  localparam int WRITE_LAST   = 114;  // 2, rank
  localparam int WRITE_OTHER  = 116;  // 2, rank
  localparam int STAMPS       = 118;

  function automatic logic [1:0] next_age(input logic [1:0] age, input logic tick);
    if (tick && (age != 2'd3)) begin
      return age + 2'd1;
    end
    return age;
  endfunction

  function automatic logic recent(
    input stamp_t                  stamp,
    input logic [HISTORY_BITS-1:0] current,
    input logic [PARAM_BITS-1:0]   limit
  );
    logic [HISTORY_BITS-1:0] distance;
    distance = current - stamp.time_low;
    return (stamp.age != 2'd3) && (distance < {2'b00, limit});
  endfunction

  function automatic logic beyond(
    input stamp_t                  stamp,
    input logic [HISTORY_BITS-1:0] current,
    input logic [PARAM_BITS-1:0]   limit
  );
    logic [HISTORY_BITS-1:0] distance;
    distance = current - stamp.time_low;
    return distance > {2'b00, limit};
  endfunction

  // ==========================================================================
  // Command decode
  // ==========================================================================
  logic [3:0] op;
  logic       rank;
  logic [2:0] group;
  logic [1:0] index;
  logic [3:0] rank_group;
  logic [2:0] rank_index;
  logic       is_act;
  logic       is_read;
  logic       is_write;
  logic       is_column;
  logic       is_prepb;
  logic       is_presb;
  logic       is_preab;
  logic       is_refab;
  logic       is_refsb;

  assign op         = shadow_op;
  assign rank       = shadow_rank;
  assign group      = shadow_bg;
  assign index      = shadow_bank;
  assign rank_group = {rank, group};
  assign rank_index = {rank, index};
  assign is_act     = shadow_valid && (op == OP_ACT);
  assign is_read    = shadow_valid && ((op == OP_RD) || (op == OP_RDA));
  assign is_write   = shadow_valid && ((op == OP_WR) || (op == OP_WRA));
  assign is_column  = is_read || is_write;
  assign is_prepb   = shadow_valid && (op == OP_PREPB);
  assign is_presb   = shadow_valid && (op == OP_PRESB);
  assign is_preab   = shadow_valid && (op == OP_PREAB);
  assign is_refab   = shadow_valid && (op == OP_REFAB);
  assign is_refsb   = shadow_valid && (op == OP_REFSB);

  // ==========================================================================
  // Stamp loads
  // ==========================================================================
  stamp_t [STAMPS-1:0] stamp;
  logic   [STAMPS-1:0] load;
  stamp_t [STAMPS-1:0] load_value;
  logic                epoch_tick;
  stamp_t              fresh;
  logic [1:0][2:0]     act_last_group;
  logic [1:0][2:0]     column_last_group;
  logic [1:0][2:0]     write_last_group;

  assign epoch_tick = (time_low == '0);
  assign fresh      = '{age: {1'b0, epoch_tick}, time_low: shadow_time};

  always_comb begin
    load       = '0;
    load_value = {STAMPS{fresh}};

    // Rank and bank index
    for (int k = 0; k < 8; k++) begin
      logic here;
      logic same_rank;
      here      = (rank_index == 3'(k));
      same_rank = (rank == 1'(k / 4));
      load[ACT_INDEX + k]   = is_act && here;
      load[PRE_INDEX + k]   = ((is_prepb || is_presb) && here) || (is_preab && same_rank);
      load[PRESB_INDEX + k] = is_presb && here;
      load[READ_INDEX + k]  = is_read && here;
      load[WRITE_INDEX + k] = is_write && here;
      load[REFSB_INDEX + k] = is_refsb && here;
    end

    // Rank
    for (int r = 0; r < 2; r++) begin
      logic here;
      here = (rank == 1'(r));
      load[PREAB + r] = is_preab && here;
      load[REFAB + r] = is_refab && here;

      // The four latest ACTs move down by one at every ACT of the rank
      for (int k = 0; k < 4; k++) begin
        load[FAW + 4 * r + k] = is_act && here;
        if (k > 0) begin
          load_value[FAW + 4 * r + k] = '{age: next_age(stamp[FAW + 4 * r + k - 1].age, epoch_tick),
                                          time_low: stamp[FAW + 4 * r + k - 1].time_low};
        end
      end

      // The newest ACT leaves its place as the latest outside the new group
      load[ACT_OTHER + r]       = is_act && here && (group != act_last_group[r]);
      load_value[ACT_OTHER + r] = '{age: next_age(stamp[FAW + 4 * r].age, epoch_tick),
                                    time_low: stamp[FAW + 4 * r].time_low};

      // Latest column command and write, and the latest outside their group
      load[COLUMN_LAST + r]        = is_column && here;
      load[COLUMN_OTHER + r]       = is_column && here && (group != column_last_group[r]);
      load_value[COLUMN_OTHER + r] = '{age: next_age(stamp[COLUMN_LAST + r].age, epoch_tick),
                                       time_low: stamp[COLUMN_LAST + r].time_low};
      load[WRITE_LAST + r]         = is_write && here;
      load[WRITE_OTHER + r]        = is_write && here && (group != write_last_group[r]);
      load_value[WRITE_OTHER + r]  = '{age: next_age(stamp[WRITE_LAST + r].age, epoch_tick),
                                       time_low: stamp[WRITE_LAST + r].time_low};
    end

    // Rank and bank group
    for (int q = 0; q < 16; q++) begin
      logic here;
      here = (rank_group == 4'(q));
      load[ACT_GROUP + q]    = is_act && here;
      load[COLUMN_GROUP + q] = is_column && here;
      load[WRITE_GROUP + q]  = is_write && here;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_last_group    <= '0;
      column_last_group <= '0;
      write_last_group  <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (is_act && (rank == 1'(r))) begin
          act_last_group[r] <= group;
        end
        if (is_column && (rank == 1'(r))) begin
          column_last_group[r] <= group;
        end
        if (is_write && (rank == 1'(r))) begin
          write_last_group[r] <= group;
        end
      end
    end
  end

  // ==========================================================================
  // Stamp registers
  // ==========================================================================
  // Reset only expires a stamp. Its time sits behind a clock gate, which
  // also opens during reset as every gate of the domain must.
  for (genvar s = 0; s < STAMPS; s++) begin : g_stamp
    logic                    stamp_clk;
    logic [HISTORY_BITS-1:0] time_q;
    logic [1:0]              age_q;

    dte_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      time_q <= load_value[s].time_low;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_q <= 2'd3;
      end else if (load[s]) begin
        age_q <= load_value[s].age;
      end else begin
        age_q <= next_age(age_q, epoch_tick);
      end
    end

    assign stamp[s] = '{age: age_q, time_low: time_q};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Index checks, one per bank index of the command's rank. PREsb and REFsb
  // select one of them, and PREab and REFab take all four.
  logic [3:0] act_ras;
  logic [3:0] read_rtp;
  logic [3:0] write_wr;
  logic [3:0] pre_rp;
  logic [3:0] refsb_rfcsb;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      act_ras[i]     = recent(stamp[ACT_INDEX + 4 * int'(rank) + i], shadow_time, timing.t_ras);
      read_rtp[i]    = recent(stamp[READ_INDEX + 4 * int'(rank) + i], shadow_time, timing.t_rtp);
      write_wr[i]    = recent(stamp[WRITE_INDEX + 4 * int'(rank) + i], shadow_time, timing.t_wr);
      pre_rp[i]      = recent(stamp[PRE_INDEX + 4 * int'(rank) + i], shadow_time, timing.t_rp);
      refsb_rfcsb[i] = recent(stamp[REFSB_INDEX + 4 * int'(rank) + i], shadow_time, timing.t_rfcsb);
    end
  end

  // Latest event outside the command's group
  stamp_t act_outside;
  stamp_t column_outside;
  stamp_t write_outside;

  assign act_outside    = (act_last_group[rank] != group) ? stamp[FAW + 4 * int'(rank)] : stamp[ACT_OTHER + int'(rank)];
  assign column_outside = (column_last_group[rank] != group) ? stamp[COLUMN_LAST + int'(rank)] : stamp[COLUMN_OTHER + int'(rank)];
  assign write_outside  = (write_last_group[rank] != group) ? stamp[WRITE_LAST + int'(rank)] : stamp[WRITE_OTHER + int'(rank)];

  logic refab_rfc;

  assign refab_rfc = recent(stamp[REFAB + int'(rank)], shadow_time, timing.t_rfc);

  // Refresh interval of each bank index. The index was last refreshed by the
  // later of the rank's REFab and its own REFsb. Rather than comparing the
  // two distances, the index is overdue when neither valid stamp is within
  // tREFI_MAX and at least one of them is beyond it, so an expired stamp
  // counts as no refresh at all.
  stamp_t     refab_stamp;
  logic       refab_near;
  logic       refab_late;
  logic [3:0] refsb_near;
  logic [3:0] refsb_late;
  logic [3:0] refi_overdue;

  assign refab_stamp = stamp[REFAB + int'(rank)];
  assign refab_near  = (refab_stamp.age != 2'd3) && !beyond(refab_stamp, shadow_time, timing.t_refi_max);
  assign refab_late  = (refab_stamp.age != 2'd3) && beyond(refab_stamp, shadow_time, timing.t_refi_max);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stamp_t refsb_stamp;
      refsb_stamp     = stamp[REFSB_INDEX + 4 * int'(rank) + i];
      refsb_near[i]   = (refsb_stamp.age != 2'd3) && !beyond(refsb_stamp, shadow_time, timing.t_refi_max);
      refsb_late[i]   = (refsb_stamp.age != 2'd3) && beyond(refsb_stamp, shadow_time, timing.t_refi_max);
      refi_overdue[i] = !refab_near && !refsb_near[i] && (refab_late || refsb_late[i]);
    end
  end

  always_comb begin
    rank_violations = '0;

    // ACT
    if (is_act) begin
      rank_violations[V_TRP]  = recent(stamp[PRESB_INDEX + int'(rank_index)], shadow_time, timing.t_rp)
                             || recent(stamp[PREAB + int'(rank)], shadow_time, timing.t_rp);
      rank_violations[V_TRRD] = recent(stamp[ACT_GROUP + int'(rank_group)], shadow_time, timing.t_rrd_l)
                             || recent(act_outside, shadow_time, timing.t_rrd_s);
      rank_violations[V_TFAW] = recent(stamp[FAW + 4 * int'(rank) + 3], shadow_time, timing.t_faw);
      rank_violations[V_TRFC] = refab_rfc || refsb_rfcsb[index];
    end

    // Column commands
    if (is_column) begin
      rank_violations[V_TCCD] = recent(stamp[COLUMN_GROUP + int'(rank_group)], shadow_time, timing.t_ccd_l)
                             || recent(column_outside, shadow_time, timing.t_ccd_s);
    end
    if (is_read) begin
      rank_violations[V_TWTR] = recent(stamp[WRITE_GROUP + int'(rank_group)], shadow_time, timing.t_wtr_l)
                             || recent(write_outside, shadow_time, timing.t_wtr_s);
    end

    // PREsb, PREab
    if (is_presb) begin
      rank_violations[V_TRAS] = act_ras[index];
      rank_violations[V_TRTP] = read_rtp[index];
      rank_violations[V_TWR]  = write_wr[index];
    end
    if (is_preab) begin
      rank_violations[V_TRAS] = |act_ras;
      rank_violations[V_TRTP] = |read_rtp;
      rank_violations[V_TWR]  = |write_wr;
    end

    // REFab, REFsb
    if (is_refab) begin
      rank_violations[V_TRP]   = |pre_rp;
      rank_violations[V_TRFC]  = refab_rfc || (|refsb_rfcsb);
      rank_violations[V_TREFI] = |refi_overdue;
    end
    if (is_refsb) begin
      rank_violations[V_TRP]   = pre_rp[index];
      rank_violations[V_TRFC]  = refab_rfc || refsb_rfcsb[index];
      rank_violations[V_TREFI] = refi_overdue[index];
    end
  end

  // A newer ACT never has counted more epochs than an older one
  for (genvar r = 0; r < 2; r++) begin : g_faw_order
    a_faw_order: assert property (@(posedge clk) disable iff (!rst_n)
      (stamp[FAW + 4 * r].age <= stamp[FAW + 4 * r + 1].age)
      && (stamp[FAW + 4 * r + 1].age <= stamp[FAW + 4 * r + 2].age)
      && (stamp[FAW + 4 * r + 2].age <= stamp[FAW + 4 * r + 3].age));
  end

endmodule
