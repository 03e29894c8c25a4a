// ----------------------------------------------------------------------------
// dte_history.sv : per-bank command times and bank timing checks
// ----------------------------------------------------------------------------
module dte_history
  import dte_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PARAM_BITS-1:0]     time_low,
  input  logic [PARAM_BITS-1:0]     t_rcd,
  input  logic [PARAM_BITS-1:0]     t_rp,
  input  logic [PARAM_BITS-1:0]     t_ras,
  input  logic [PARAM_BITS-1:0]     t_rc,
  input  logic [PARAM_BITS-1:0]     t_rtp,
  input  logic [PARAM_BITS-1:0]     t_wr,

  input  logic                      capture_valid,
  input  logic [BANK_BITS-1:0]      capture_address,

  input  logic                      shadow_valid,
  input  logic [3:0]                shadow_op,
  input  logic [BANK_BITS-1:0]      shadow_address,
  input  logic [HISTORY_BITS-1:0]   shadow_time,
  input  logic                      shadow_known,
  input  logic                      shadow_open,

  output logic [VIOLATION_BITS-1:0] bank_violations
);

  // ==========================================================================
  // Entry layout
  // ==========================================================================
  typedef struct packed {
    logic [HISTORY_BITS-1:0] act;
    logic [HISTORY_BITS-1:0] pre;
    logic [HISTORY_BITS-1:0] read;
    logic [HISTORY_BITS-1:0] write;
  } entry_t;

  localparam logic [HISTORY_BITS-1:0] EPOCH = 16'h4000;

  function automatic logic writes_history(input logic [3:0] op);
    return (op == OP_ACT) || (op == OP_RD) || (op == OP_RDA) || (op == OP_WR) || (op == OP_WRA) || (op == OP_PREPB);
  endfunction

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic                 shadow_writes;
  logic [63:0]          read_data;
  logic                 c2_write;
  logic [BANK_BITS-1:0] c2_address;
  entry_t               c2_entry;
  logic                 c3_write;
  logic [BANK_BITS-1:0] c3_address;
  entry_t               c3_entry;

  assign shadow_writes = shadow_valid && writes_history(shadow_op);

  // The read address comes from the C0 register and is sampled at edge 1.
  // The write port is driven from the C2 register and samples it at edge 3.
  dte_rf_64x64 u_history_rf (
    .clk           (clk),
    .read_enable   (capture_valid),
    .read_address  (capture_address),
    .read_data     (read_data),
    .write_enable  (c2_write),
    .write_address (c2_address),
    .write_data    (c2_entry)
  );

  // ==========================================================================
  // Bypass select
  // ==========================================================================
  // The hits are found one cycle early, from the C0 address against the
  // commands then in C1 and C2, so the select is a flop in the read cycle.
  logic hit_c2;
  logic hit_c3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_c2 <= 1'b0;
      hit_c3 <= 1'b0;
    end else begin
      hit_c2 <= capture_valid && shadow_writes && (capture_address == shadow_address);
      hit_c3 <= capture_valid && c2_write && (capture_address == c2_address);
    end
  end

  // Bypass order C2, C3, macro
  entry_t base;

  always_comb begin
    if (hit_c2) begin
      base = c2_entry;
    end else if (hit_c3) begin
      base = c3_entry;
    end else begin
      base = entry_t'(read_data);
    end
  end

  a_hit_c2: assert property (@(posedge clk) disable iff (!rst_n)
    hit_c2 == (shadow_valid && c2_write && (c2_address == shadow_address)));
  a_hit_c3: assert property (@(posedge clk) disable iff (!rst_n)
    hit_c3 == (shadow_valid && c3_write && (c3_address == shadow_address)));

  // ==========================================================================
  // Age counts
  // ==========================================================================
  // An entry taken from a bypass register was written one or two cycles ago,
  // so it is treated as age 0 whatever the bank's count reads.
  logic [BANKS-1:0][1:0] age;
  logic       epoch_tick;
  logic       expired;

  assign epoch_tick = (time_low == '0);
  assign expired    = !hit_c2 && !hit_c3 && (age[shadow_address] == 2'd3);

  // The count restarts at 1 when a tick falls on the write-back edge, so a
  // bank expires no later than 3 x 2^14 cycles after its write-back.
  for (genvar b = 0; b < BANKS; b++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[b] <= 2'd3;
      end else if (shadow_writes && (shadow_address == BANK_BITS'(b))) begin
        age[b] <= {1'b0, epoch_tick};
      end else if (epoch_tick && (age[b] != 2'd3)) begin
        age[b] <= age[b] + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Field ages
  // ==========================================================================
  logic [HISTORY_BITS-1:0] now;
  logic [HISTORY_BITS-1:0] since_act;
  logic [HISTORY_BITS-1:0] since_pre;
  logic [HISTORY_BITS-1:0] since_read;
  logic [HISTORY_BITS-1:0] since_write;

  assign now         = shadow_time;
  assign since_act   = now - base.act;
  assign since_pre   = now - base.pre;
  assign since_read  = now - base.read;
  assign since_write = now - base.write;

  // ==========================================================================
  // Bank checks
  // ==========================================================================
  logic is_act;
  logic is_column;
  logic is_prepb;
  logic checked;

  assign is_act    = (shadow_op == OP_ACT);
  assign is_column = (shadow_op == OP_RD) || (shadow_op == OP_RDA)
                  || (shadow_op == OP_WR) || (shadow_op == OP_WRA);
  assign is_prepb  = (shadow_op == OP_PREPB);
  assign checked   = shadow_valid && shadow_known && !expired;

  always_comb begin
    bank_violations         = '0;
    bank_violations[V_TRP]  = checked && is_act && (since_pre < {2'b00, t_rp});
    bank_violations[V_TRC]  = checked && is_act && (since_act < {2'b00, t_rc});
    bank_violations[V_TRCD] = checked && is_column && (since_act < {2'b00, t_rcd});
    bank_violations[V_TRAS] = checked && is_prepb && shadow_open && (since_act < {2'b00, t_ras});
    bank_violations[V_TRTP] = checked && is_prepb && shadow_open && (since_read < {2'b00, t_rtp});
    bank_violations[V_TWR]  = checked && is_prepb && shadow_open && (since_write < {2'b00, t_wr});
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  // A field 2^14 or more cycles old, or any field of an expired bank, is
  // written back as exactly 2^14 cycles old, so no field ages past 2^16
  // before its bank expires.
  function automatic logic [HISTORY_BITS-1:0] refresh_field(
    input logic                    update,
    input logic                    stale,
    input logic [HISTORY_BITS-1:0] field,
    input logic [HISTORY_BITS-1:0] time_now_low
  );
    if (update) begin
      return time_now_low;
    end
    if (stale) begin
      return time_now_low - EPOCH;
    end
    return field;
  endfunction

  logic   is_read;
  logic   is_write;
  entry_t merged;

  assign is_read  = (shadow_op == OP_RD) || (shadow_op == OP_RDA);
  assign is_write = (shadow_op == OP_WR) || (shadow_op == OP_WRA);

  assign merged.act   = refresh_field(is_act, expired || (since_act[15:14] != 2'b00), base.act, now);
  assign merged.pre   = refresh_field(is_prepb, expired || (since_pre[15:14] != 2'b00), base.pre, now);
  assign merged.read  = refresh_field(is_read, expired || (since_read[15:14] != 2'b00), base.read, now);
  assign merged.write = refresh_field(is_write, expired || (since_write[15:14] != 2'b00), base.write, now);

  // ==========================================================================
  // C2 and C3 registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_write <= 1'b0;
      c3_write <= 1'b0;
    end else begin
      c2_write <= shadow_writes;
      c3_write <= c2_write;
    end
  end

  // Addresses and entries load in every cycle and count only beside their
  // write flags, which saves the hold muxes.
  always_ff @(posedge clk) begin
    c2_address <= shadow_address;
    c2_entry   <= merged;
    c3_address <= c2_address;
    c3_entry   <= c2_entry;
  end

endmodule
