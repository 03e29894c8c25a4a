// ----------------------------------------------------------------------------
// dte_pkg.sv : shared types, codes and sizes
// ----------------------------------------------------------------------------
package dte_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SUBCHANNELS    = 2;
  localparam int BANKS          = 64;
  localparam int BANK_BITS      = 6;
  localparam int ROW_BITS       = 18;
  localparam int COL_BITS       = 11;
  localparam int TIME_BITS      = 32;
  localparam int HISTORY_BITS   = 16;
  localparam int UNIT_BITS      = 16;
  localparam int PACKET_UNITS   = 16;
  localparam int PACKET_BITS    = 256;
  localparam int BUFFER_PACKETS = 256;
  localparam int FIFO_PACKETS   = 4;
  localparam int PARAM_BITS     = 14;
  localparam int VIOLATION_BITS = 16;

  // ==========================================================================
  // Command codes
  // ==========================================================================
  localparam logic [3:0] OP_ACT   = 4'd0;
  localparam logic [3:0] OP_RD    = 4'd1;
  localparam logic [3:0] OP_RDA   = 4'd2;
  localparam logic [3:0] OP_WR    = 4'd3;
  localparam logic [3:0] OP_WRA   = 4'd4;
  localparam logic [3:0] OP_PREPB = 4'd5;
  localparam logic [3:0] OP_PRESB = 4'd6;
  localparam logic [3:0] OP_PREAB = 4'd7;
  localparam logic [3:0] OP_REFAB = 4'd8;
  localparam logic [3:0] OP_REFSB = 4'd9;

  // ==========================================================================
  // Violation bitmap
  // ==========================================================================
  localparam int V_STATE = 0;
  localparam int V_TRCD  = 1;
  localparam int V_TRP   = 2;
  localparam int V_TRAS  = 3;
  localparam int V_TRC   = 4;
  localparam int V_TRRD  = 5;
  localparam int V_TFAW  = 6;
  localparam int V_TCCD  = 7;
  localparam int V_TWTR  = 8;
  localparam int V_TRTP  = 9;
  localparam int V_TWR   = 10;
  localparam int V_TRFC  = 11;
  localparam int V_TREFI = 12;

  // ==========================================================================
  // Record types and sync reasons
  // ==========================================================================
  localparam logic [3:0] REC_PAD    = 4'd0;
  localparam logic [3:0] REC_CMD    = 4'd1;
  localparam logic [3:0] REC_ERR    = 4'd2;
  localparam logic [3:0] REC_SYNC   = 4'd3;
  localparam logic [3:0] REC_REFCNT = 4'd4;

  localparam int SYNC_RESET  = 0;
  localparam int SYNC_LOSS   = 1;
  localparam int SYNC_POLICY = 2;
  localparam int SYNC_IDLE   = 3;
  localparam int SYNC_FLUSH  = 4;

  localparam int IDLE_SYNC_CYCLES = 1 << 16;

  // ==========================================================================
  // Decoded command
  // ==========================================================================
  typedef struct packed {
    logic [3:0]          op;
    logic                rank;
    logic [2:0]          bg;
    logic [1:0]          bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
  } command_t;

  // ==========================================================================
  // Policy word
  // ==========================================================================
  typedef struct packed {
    logic [7:0] reserved;
    logic [3:0] trace_enable;
    logic [1:0] refresh_predict;
    logic       act_predict;
    logic       closed_page;
  } policy_t;

  // ==========================================================================
  // Timing parameters, mc_clk cycles
  // ==========================================================================
  typedef struct packed {
    logic [PARAM_BITS-1:0] t_rcd;
    logic [PARAM_BITS-1:0] t_rp;
    logic [PARAM_BITS-1:0] t_ras;
    logic [PARAM_BITS-1:0] t_rc;
    logic [PARAM_BITS-1:0] t_rrd_s;
    logic [PARAM_BITS-1:0] t_rrd_l;
    logic [PARAM_BITS-1:0] t_faw;
    logic [PARAM_BITS-1:0] t_ccd_s;
    logic [PARAM_BITS-1:0] t_ccd_l;
    logic [PARAM_BITS-1:0] t_wtr_s;
    logic [PARAM_BITS-1:0] t_wtr_l;
    logic [PARAM_BITS-1:0] t_rtp;
    logic [PARAM_BITS-1:0] t_wr;
    logic [PARAM_BITS-1:0] t_rfc;
    logic [PARAM_BITS-1:0] t_rfcsb;
    logic [PARAM_BITS-1:0] t_refi_max;
  } timing_t;

  // ==========================================================================
  // Trigger definition
  // ==========================================================================
  typedef struct packed {
    logic                      enable;
    logic [10:0]               match;
    logic [10:0]               mask;
    logic [VIOLATION_BITS-1:0] violations;
    logic                      row_compare;
    logic [ROW_BITS-1:0]       row;
  } trigger_t;

  // ==========================================================================
  // Record as it enters the ordering window
  // ==========================================================================
  typedef struct packed {
    logic [3:0]                kind;
    logic                      sub;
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
    logic [4:0]                sync_reason;
    logic [15:0]               policy_word;
    logic [15:0]               loss_count;
    logic [TIME_BITS-1:0]      time_stamp;
  } record_t;

  // ==========================================================================
  // Timing parameters out of reset
  // ==========================================================================
  // Fields in the order of timing_t, from t_rcd to t_refi_max
  localparam timing_t TIMING_RESET = {
    14'd13,
    14'd13,
    14'd26,
    14'd39,
    14'd2,
    14'd4,
    14'd11,
    14'd2,
    14'd4,
    14'd6,
    14'd12,
    14'd6,
    14'd30,
    14'd236,
    14'd104,
    14'd12480
  };

endpackage
